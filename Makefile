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
include eco/eco.mk
include lp/lp.mk
include g150/g150.mk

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
	$(MAKE) eco-ci
	$(MAKE) lp-ci
	$(MAKE) g150-ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) scan-check

# SIGN-OFF
# Every level is rebuilt from the RTL, then the hand-off views, the sign-off
# command and the project's own checks run. The MIN_COUNT ECO build follows
# on the base's final database, with its own views, sign-off and checks. The
# low-power build runs beside the base on its own threads (lp/lp.mk), once
# the base's site files and the patched copy exist, and writes its log to
# build/lp/lp-signoff.log. The 150 MHz grade (g150/g150.mk) starts when the
# base's layout is done, so that at most three flows share the machine, and
# writes its log to build/g150/g150-signoff.log. Each runs to the end before
# the target fails, so a failing view check still leaves a sign-off report.
signoff:
	$(MAKE) floorplan eco-src
	mkdir -p build/lp build/g150
	status=0; grade=; \
	$(MAKE) lp-signoff > build/lp/lp-signoff.log 2>&1 & low_power=$$!; \
	if $(MAKE) final; then \
		$(MAKE) g150-signoff > build/g150/g150-signoff.log 2>&1 & grade=$$!; \
		$(MAKE) views-build || status=1; \
		signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) -k own-checks || status=1; \
		$(MAKE) scan-check SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
		$(MAKE) eco-signoff || status=1; \
	else \
		status=1; \
	fi; \
	wait $$low_power || status=1; \
	if [ -n "$$grade" ]; then wait $$grade || status=1; else status=1; fi; \
	grep -h "^SIGNOFF\|^PASS \|^FAIL \|^Error" build/lp/lp-signoff.log; \
	grep -h "^SIGNOFF\|^PASS \|^FAIL \|^Error" build/g150/g150-signoff.log; \
	exit $$status

clean:
	rm -rf build/flow build/eco build/lp build/signoff
