# OWN CHECKS
CHECK_LOGS ?= $(FLOW_WORK)/checks
CHECK_FLOORPLAN ?= $(FLOW_WORK)/floorplan.odb
CHECK_ODB ?= $(FLOW_RESULTS)/6_final.odb
# Sign-off extraction, one SPEF for each corner.
CHECK_PARASITICS ?= build/signoff/dubbo_dca/parasitics
CHECK_GDS ?= $(FLOW_RESULTS)/6_final.gds
# Clock tree targets of the specification, at the slow corner.
CHECK_SKEW_LIMIT ?= 0.45
CHECK_INSERTION_LIMIT ?= 1.9
CHECK_SRAM_EARLY ?= 0.5 0.8
# A drop-in build matches another build's mean clk arrival (empty: none).
CHECK_INSERTION_MATCH ?=
FUNC_SDC = flow/sdc/func.sdc
SHIFT_SDC = flow/sdc/shift.sdc
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_TIMING = DCA_ODB=$(CHECK_ODB) DCA_PARASITICS=$(CHECK_PARASITICS) openroad -exit -no_init -threads 4

# A check passes only when its script exits 0 and prints its PASS line, so a
# crash that leaves no verdict fails.
define run_check
	@mkdir -p $(CHECK_LOGS)
	@$(1) > $(CHECK_LOGS)/$(2).log 2>&1; status=$$?; \
	grep -v -e '^\[INFO' -e '^OpenROAD ' -e '^Features included' -e '^This program is licensed' -e '^Components of this program' $(CHECK_LOGS)/$(2).log; \
	[ $$status -eq 0 ] && grep -q '^PASS ' $(CHECK_LOGS)/$(2).log
endef

.PHONY: own-checks xcheck utilization clock-report loop-slack no-topmetal2 reset-crossings

own-checks: xcheck utilization clock-report loop-slack no-topmetal2 reset-crossings

XCHECK_DESIGN ?= design.json

xcheck:
	$(call run_check,$(PYTHON) scripts/xcheck.py tests/xcheck_tb.sv $(CHECK_LOGS)/xcheck $(XCHECK_DESIGN),xcheck)

utilization:
	$(call run_check,$(PYTHON) scripts/check_utilization.py $(CHECK_FLOORPLAN),utilization)

clock-report:
	$(call run_check,DCA_TYPICAL=1 DCA_SDC=$(FUNC_SDC) DCA_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) DCA_INSERTION_LIMIT=$(CHECK_INSERTION_LIMIT) DCA_SRAM_EARLY_RANGE="$(CHECK_SRAM_EARLY)" DCA_INSERTION_MATCH="$(CHECK_INSERTION_MATCH)" $(CHECK_TIMING) scripts/clock_report.tcl,clock_report)

loop-slack:
	$(call run_check,DCA_SDC=$(FUNC_SDC) $(CHECK_TIMING) scripts/loop_slack.tcl,loop_slack_func)
	$(call run_check,DCA_SDC=$(SHIFT_SDC) DCA_EXCEPTIONS_ONLY=1 $(CHECK_TIMING) scripts/loop_slack.tcl,loop_slack_shift)

no-topmetal2:
	$(call run_check,$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(CHECK_GDS),no_topmetal2)

# Scan inputs are held in functional mode.
RESET_CROSSINGS_WORK ?= build/checks/reset_crossings
RESET_CROSSINGS_NETLIST ?=
RESET_CROSSINGS_OPTIONS = --tie scan_mode=0 --tie scan_en=0

reset-crossings:
	$(call run_check,$(PYTHON) scripts/check_reset_crossings.py $(RESET_CROSSINGS_OPTIONS) $(if $(RESET_CROSSINGS_NETLIST),--netlist $(RESET_CROSSINGS_NETLIST)) $(RESET_CROSSINGS_WORK),reset_crossings)
