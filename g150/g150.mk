# 150 MHZ GRADE
# The MIN_COUNT design with the speed patch (g150/speed.patch) applied to a
# copy of the patched sources, implemented from its RTL on the base's
# floorplan files at 6.666 ns, with the low-power build's clock sizing. Each
# stage is kept while the content of its inputs and of every earlier stage's
# inputs is unchanged (eco/stage.py).
G150_WORK = $(CURDIR)/build/g150
G150_SRC = build/g150/src
G150_FLOW = $(G150_WORK)/flow
G150_RESULTS = $(G150_FLOW)/results/ihp-sg13g2/dubbo_dca/base
G150_CONFIG = signoff/dubbo_dca_150.toml
G150_SDC = g150/sdc/func.sdc
# Empty for the trial of the MIN_COUNT design as it stands.
G150_PATCH ?= g150/speed.patch
G150_STAGE = $(PYTHON) eco/stage.py $(G150_WORK)/stages
G150_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/g150/config.mk WORK_HOME=$(G150_FLOW)
G150_CLOCK_SCRIPTS = $(LP_CLOCK_SCRIPTS) lp/scripts/clock_sizing.tcl g150/scripts/post_cts.tcl g150/scripts/gate_placement.tcl \
	g150/scripts/clock_balance.tcl

.PHONY: g150-src g150-synth g150-floorplan g150-place g150-cts g150-grt g150-route g150-final

# PATCHED COPY
g150-src: eco-src
	$(G150_STAGE) src --inputs $(G150_PATCH) eco/design.py g150/design.py '$(ECO_SRC)/**' \
		--results $(G150_WORK)/design.json -- bash -c '\
		rm -rf $(G150_SRC) && mkdir -p $(G150_WORK) && cp -r $(ECO_SRC) $(G150_SRC) && \
		$(if $(G150_PATCH),patch --no-backup-if-mismatch -s -p1 -d $(G150_SRC) < $(G150_PATCH) &&) \
		$(PYTHON) eco/design.py $(G150_SRC) $(G150_WORK)/design.json && \
		$(PYTHON) g150/design.py $(G150_WORK)/design.json'

# SYNTHESIS
g150-synth: g150-src
	$(G150_STAGE) synth --after src --inputs g150/config.mk lp/config.mk flow/config.mk $(G150_SDC) \
		--results $(G150_RESULTS)/1_synth.odb -- bash -c '\
		rm -rf $(G150_FLOW) && mkdir -p $(G150_FLOW) && $(G150_ORFS) synth'

# FLOORPLAN
# The outline, macro sites, pin sites and power grid are the base's.
g150-floorplan: g150-synth
	$(G150_STAGE) floorplan --after synth --inputs $(FLOW_WORK)/floorplan/outline.mk $(FLOW_WORK)/floorplan/macros.tcl \
		$(FLOW_WORK)/floorplan/pins.tcl flow/scripts/pdn.tcl flow/scripts/scan_replace.tcl flow/scripts/tracks.tcl \
		flow/scripts/cut_rows.tcl flow/scripts/parasitics.tcl flow/scripts/fastroute.tcl \
		--results $(G150_FLOW)/floorplan.odb -- bash -c '\
		mkdir -p $(G150_FLOW)/floorplan && \
		cp $(FLOW_WORK)/floorplan/outline.mk $(FLOW_WORK)/floorplan/macros.tcl $(FLOW_WORK)/floorplan/pins.tcl $(G150_FLOW)/floorplan/ && \
		$(G150_ORFS) do-floorplan && cp -p $(G150_RESULTS)/2_floorplan.odb $(G150_FLOW)/floorplan.odb'

g150-place: g150-floorplan
	$(G150_STAGE) place --after floorplan --inputs flow/scripts/scan_stitch.tcl flow/scripts/check_place.tcl \
		--results $(G150_RESULTS)/3_place.odb -- $(G150_ORFS) do-place

# CLOCK TREE
g150-cts: g150-place
	$(G150_STAGE) cts --after place --inputs $(G150_CLOCK_SCRIPTS) \
		--results $(G150_RESULTS)/4_cts.odb -- $(G150_ORFS) do-cts

# ROUTING
g150-grt: g150-cts
	$(G150_STAGE) grt --after cts --inputs flow/scripts/pre_global_route.tcl g150/scripts/pre_global_route.tcl g150/scripts/scan_enable.tcl \
		--results $(G150_RESULTS)/5_1_grt.odb -- $(G150_ORFS) do-grt

# The routed ECO is the low-power build's, with the case analysis on scan_en
# lifted around its repairs, and it runs in a session of its own on the
# routed database (g150/scripts/route_session.tcl). Both are set here rather
# than in g150/config.mk, whose content every stage from synthesis depends on.
g150-route: g150-grt
	$(G150_STAGE) route --after grt --inputs flow/scripts/route_eco.tcl flow/scripts/extract.tcl lp/scripts/route_eco.tcl \
		g150/scripts/route_eco.tcl g150/scripts/scan_enable.tcl g150/scripts/route_session.tcl \
		--results $(G150_RESULTS)/5_route.odb -- bash -c '\
		rm -f $(G150_RESULTS)/5_2_route_eco.done && \
		$(G150_ORFS) POST_DETAIL_ROUTE_TCL= do-5_2_route && \
		$(G150_ORFS) RUN_SCRIPT=$(CURDIR)/g150/scripts/route_session.tcl RUN_LOG_NAME_STEM=5_2_route_eco run && \
		test -f $(G150_RESULTS)/5_2_route_eco.done && \
		$(G150_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc'

g150-final: g150-route
	$(G150_STAGE) final --after route --results $(G150_RESULTS)/6_final.odb $(G150_RESULTS)/6_final.gds -- \
		$(G150_ORFS) do-finish do-gds

# HAND-OFF VIEWS
# Made by the base's rules from this build's final database, with this
# build's SDC. The LEF is held to release 1.1's, and the timing models and
# constraints are committed in g150/views. The explicit rule for the func
# SDC takes the place of the base's pattern rule, which reads flow/sdc.
G150_VIEWS = $(G150_FLOW)/views
G150_VIEWS_ARGS = FLOW_RESULTS=$(G150_RESULTS) VIEWS_DIR=$(G150_VIEWS)

.PHONY: g150-views g150-views-commit g150-checks g150-signoff g150-ci

$(G150_VIEWS)/dubbo_dca_func.sdc: $(G150_SDC) scripts/write_handoff_sdc.tcl $(VIEWS_ODB) $(VIEW)_slow.spef $(VIEW)_fast.spef | $(VIEWS_LOGS)
	DCA_ODB=$(VIEWS_ODB) DCA_SDC=$< DCA_HANDOFF=$@ DCA_LOGS=$(VIEWS_LOGS) $(VIEWS_PARASITICS) \
		$(VIEWS_OPENROAD) scripts/write_handoff_sdc.tcl > $(VIEWS_LOGS)/sdc_func.log 2>&1 || { rm -f $@; tail -40 $(VIEWS_LOGS)/sdc_func.log; exit 1; }
	grep -e '^kind' -e '^clock' -e '^PASS' $(VIEWS_LOGS)/sdc_func.log

g150-views: g150-final
	$(MAKE) --no-print-directory -j1 views-build $(G150_VIEWS_ARGS)

g150-views-commit:
	mkdir -p g150/views
	cd $(G150_VIEWS) && cp $(filter-out dubbo_dca.lef,$(VIEWS_COMMITTED)) $(CURDIR)/g150/views/

# OWN CHECKS
# As on the base, with this build's SDC.
G150_CHECK_ARGS = CHECK_LOGS=$(G150_FLOW)/checks CHECK_FLOORPLAN=$(G150_FLOW)/floorplan.odb \
	CHECK_ODB=$(G150_RESULTS)/6_final.odb CHECK_GDS=$(G150_RESULTS)/6_final.gds \
	CHECK_PARASITICS=build/signoff/dubbo_dca-150/parasitics XCHECK_DESIGN=build/g150/design.json FUNC_SDC=$(G150_SDC)

g150-checks:
	status=0; \
	$(MAKE) -k own-checks $(G150_CHECK_ARGS) || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(G150_RESULTS)/6_final.v SCAN_CHAINS=$(G150_RESULTS)/3_3_scan_chains.txt \
		SCAN_WORK=$(G150_FLOW)/scan || status=1; \
	exit $$status

# SIGN-OFF OF THE 150 MHZ GRADE
g150-signoff: g150-final
	status=0; \
	$(MAKE) g150-views || status=1; \
	signoff run $(G150_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) g150-checks || status=1; \
	exit $$status

g150-ci: g150-src
	signoff run $(G150_CONFIG) --only lock,design,bench,coverage,mutants

# JUDGING A TRIAL
# Endpoints below zero by class, the loop's worst path, the clock report and
# the power at the workload, at CTS (placement parasitics) or at global
# route. Sign-off's power check, run on the judged database, simulates the
# workload on its netlist and writes the activity before it stops at the
# extraction, which finds no routed net. The power report then takes that
# activity by name.
G150_JUDGE ?= grt
G150_JUDGE_ODB = $(G150_RESULTS)/$(if $(filter cts,$(G150_JUDGE)),4_cts.odb,5_1_grt.odb)
G150_JUDGE_ENV = DCA_ODB=$(G150_JUDGE_ODB) DCA_SDC=$(G150_SDC) \
	DCA_PARASITICS=$(if $(filter cts,$(G150_JUDGE)),placement,global_routing)
G150_JUDGE_LOGS = $(G150_WORK)/judge
G150_JUDGE_NAME = dubbo_dca-150-judge

.PHONY: g150-judge
g150-judge:
	mkdir -p $(G150_JUDGE_LOGS)
	$(G150_JUDGE_ENV) openroad -exit -no_init -threads 4 scripts/slack_classes.tcl > $(G150_JUDGE_LOGS)/classes_$(G150_JUDGE).log 2>&1
	$(G150_JUDGE_ENV) openroad -exit -no_init -threads 4 scripts/timing_report.tcl > $(G150_JUDGE_LOGS)/timing_$(G150_JUDGE).log 2>&1
	$(G150_JUDGE_ENV) DCA_TYPICAL=1 DCA_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) DCA_INSERTION_LIMIT=$(CHECK_INSERTION_LIMIT) \
		DCA_SRAM_EARLY_RANGE="$(CHECK_SRAM_EARLY)" openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
		> $(G150_JUDGE_LOGS)/clock_$(G150_JUDGE).log 2>&1 || true
	sed -e '0,/^name = .*/s//name = "$(G150_JUDGE_NAME)"/' -e 's|^odb = .*|odb = "$(G150_JUDGE_ODB)"|' $(G150_CONFIG) \
		> $(G150_JUDGE_LOGS)/power.toml
	rm -f build/signoff/$(G150_JUDGE_NAME)/activity/activity.tcl
	signoff run $(G150_JUDGE_LOGS)/power.toml --only power > $(G150_JUDGE_LOGS)/activity_$(G150_JUDGE).log 2>&1 || true
	$(G150_JUDGE_ENV) DCA_ANNOTATE=1 DCA_ACTIVITY=build/signoff/$(G150_JUDGE_NAME)/activity/activity.tcl \
		openroad -exit -no_init -threads 4 scripts/clock_power.tcl > $(G150_JUDGE_LOGS)/power_$(G150_JUDGE).log 2>&1
	sed -n '/^class /,/^below zero/p' $(G150_JUDGE_LOGS)/classes_$(G150_JUDGE).log
	grep -h "^worst\|^tns\|accumulate loop" $(G150_JUDGE_LOGS)/timing_$(G150_JUDGE).log
	grep -h "^clk \|^cfg_clk\|SRAM clocks lead\|PASS\|FAIL" $(G150_JUDGE_LOGS)/clock_$(G150_JUDGE).log
	grep -h "annotated\|^clock network\|^sequential\|^combinational\|^macros\|^total" $(G150_JUDGE_LOGS)/power_$(G150_JUDGE).log
