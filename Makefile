SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dubbo_dca.toml
# --release for the release run
SIGNOFF_ARGS ?=

.PHONY: all ci model proof cases bench bench-lags mutants early check-floorplan signoff clean

all: place

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include lp/lp.mk

# MODEL AND CASES
model: proof
	$(PYTHON) -m pytest -q model/test_model.py

proof:
	$(PYTHON) model/prove_reciprocal.py

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The registration cases again at the largest LAGS, on the sign-off bench's
# build settings and SRAM models. The signoff bench run writes those models,
# so it runs first.
BENCH_LAGS := 15
BENCH_LAGS_CASES := offsets flush geometry moments bright
BENCH_LAGS_OUT ?= build/bench-lags
BENCH_LAGS_FOLDER := tests/cases/lags$(BENCH_LAGS)
RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

bench-lags:
	$(PYTHON) model/gen_cases.py --lags $(BENCH_LAGS) --out $(BENCH_LAGS_FOLDER) $(addprefix --case ,$(BENCH_LAGS_CASES))
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BENCH_LAGS_OUT)/signoff
	rm -rf $(BENCH_LAGS_OUT)/obj
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_LAGS -GLAGS=$(BENCH_LAGS) \
		--Mdir $(BENCH_LAGS_OUT)/obj --cc --main --exe --prefix Vbench --top-module dubbo_dca_tb -o bench \
		--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
		-Itb -Irtl -I. $(BENCH_LAGS_OUT)/signoff/bench/models.sv $(RTL_FILES) tb/dubbo_dca_tb.sv
	$(MAKE) -s -C $(BENCH_LAGS_OUT)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
	status=0; \
	for name in $(BENCH_LAGS_CASES); do \
		log=$(BENCH_LAGS_OUT)/$$name.log; \
		$(BENCH_LAGS_OUT)/obj/bench +verilator+seed+1 +test=$$name +cases=$(BENCH_LAGS_FOLDER) \
			+period_ns=7.142 > $$log 2>&1 || status=1; \
		if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			echo "PASS  $$name at LAGS $(BENCH_LAGS)"; \
		else \
			echo "FAIL  $$name at LAGS $(BENCH_LAGS), see $$log"; status=1; \
		fi; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) bench-lags
	$(MAKE) lp-ci
	$(MAKE) reset-crossings
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) scan-check

# SIGN-OFF
# Every level is rebuilt from the RTL, then the hand-off views, the sign-off
# command and the project's own checks run. The low-power build runs beside
# the base on its own threads (lp/lp.mk), once the base's site files exist,
# and writes its log to build/lp/lp-signoff.log. Each runs to the end before
# the target fails, so a failing view check still leaves a sign-off report.
signoff:
	$(MAKE) floorplan
	mkdir -p build/lp
	status=0; \
	$(MAKE) lp-signoff > build/lp/lp-signoff.log 2>&1 & low_power=$$!; \
	if $(MAKE) final; then \
		$(MAKE) views-build || status=1; \
		signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) -k own-checks || status=1; \
		$(MAKE) scan-check SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	else \
		status=1; \
	fi; \
	wait $$low_power || status=1; \
	grep -h "^SIGNOFF\|^PASS \|^FAIL \|^Error" build/lp/lp-signoff.log; \
	exit $$status

clean:
	rm -rf build/flow build/lp build/signoff build/bench-lags
