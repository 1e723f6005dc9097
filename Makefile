SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dubbo_dca.toml
# --release for the release run
SIGNOFF_ARGS ?=

.PHONY: all ci model proof cases bench mutants early check-floorplan signoff clean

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

# CONTINUOUS INTEGRATION
ci: model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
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
	rm -rf build/flow build/lp build/signoff
