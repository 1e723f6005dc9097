# LAYOUT FLOW
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dubbo_dca/base
FLOW_CONFIG = $(CURDIR)/flow/config.mk
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

STAGE_DATES = $(PYTHON) scripts/stage_dates.py

.PHONY: synth floorplan place cts grt route final power-sources early check-floorplan

# Results whose stage inputs are unchanged in content are kept, whatever the
# dates of a fresh checkout, and the rest are redone (scripts/stage_dates.py).
# ORFS copies the SDC only when it synthesizes, so a newer SDC is copied here.
synth:
	mkdir -p $(FLOW_WORK)
	$(STAGE_DATES) restore $(FLOW_WORK)
	$(ORFS) synth
	if [ flow/sdc/func.sdc -nt $(FLOW_RESULTS)/1_synth.sdc ]; then cp flow/sdc/func.sdc $(FLOW_RESULTS)/1_synth.sdc; fi
	cmp -s $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/synth.v || cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/synth.v
	$(STAGE_DATES) record $(FLOW_WORK) synth

# The outline and the macro and pin sites come from the synthesized area. The
# core was frozen at RTL freeze from the first full run (core 1876.80 x
# 1330.56 um, die 1896.96 x 1353.24 um), so only utilization is measured now.
# A site file replaces the last one only when its content changes, because
# the flow redoes the floorplan after a newer pin or macro file.
export DCA_FROZEN_CORE = 1876.80 1330.56
# The channels between facing SRAMs keep the logic that release 1.1's netlist
# gave them (mom3/mom4, mom0/mom1, mom2/model, um2).
export DCA_FROZEN_CHANNELS = 18269 24294 25666
floorplan: synth
	mkdir -p $(FLOW_WORK)/floorplan $(FLOW_WORK)/floorplan.new
	cd $(FLOW_WORK)/floorplan.new && openroad -exit -no_init -threads 4 -python \
		$(CURDIR)/flow/scripts/floorplan.py $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/floorplan.new
	for file in $(FLOW_WORK)/floorplan.new/*; do \
		cmp -s $$file $(FLOW_WORK)/floorplan/$$(basename $$file) || cp $$file $(FLOW_WORK)/floorplan/; \
	done
	$(ORFS) floorplan
	cp -p $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/floorplan.odb
	$(STAGE_DATES) record $(FLOW_WORK) floorplan

place: floorplan
	$(ORFS) 3_3_place_gp
	cp -p $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_WORK)/placed.odb
	$(STAGE_DATES) record $(FLOW_WORK) place

cts: place
	$(ORFS) cts
	$(STAGE_DATES) record $(FLOW_WORK) cts

grt: cts
	$(ORFS) grt
	$(STAGE_DATES) record $(FLOW_WORK) grt

# The router and the routed ECO run in sessions of their own (see
# flow/scripts/route_session.tcl). The stage is redone when the global route
# or a routing script is newer than its result.
ROUTE_SCRIPTS = flow/scripts/route_eco.tcl flow/scripts/route_session.tcl flow/scripts/extract.tcl
route: grt
	if [ ! -f $(FLOW_RESULTS)/5_route.odb ] || \
	   [ -n "$$(find $(FLOW_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS) -newer $(FLOW_RESULTS)/5_route.odb)" ]; then \
		rm -f $(FLOW_RESULTS)/5_2_route_eco.done && \
		$(ORFS) POST_DETAIL_ROUTE_TCL= do-5_2_route && \
		$(ORFS) DCA_ROUTE_ECO=$(CURDIR)/flow/scripts/route_eco.tcl RUN_SCRIPT=$(CURDIR)/flow/scripts/route_session.tcl \
			RUN_LOG_NAME_STEM=5_2_route_eco run && \
		test -f $(FLOW_RESULTS)/5_2_route_eco.done && \
		$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc; \
	fi
	$(STAGE_DATES) record $(FLOW_WORK) route

final: route
	$(ORFS) finish
	cp -p $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/final.odb
	$(STAGE_DATES) record $(FLOW_WORK) final

power-sources: final
	openroad -exit -no_init -python scripts/power_sources.py $(FLOW_WORK)/final.odb signoff/dubbo_dca.sources.toml

early:
	signoff run signoff/dubbo_dca.toml --early $(FLOW_WORK)/placed.odb

check-floorplan:
	openroad -exit -no_init -python scripts/check_floorplan.py $(FLOW_WORK)/placed.odb flow/config.mk

# SCAN
SCAN_NETLIST ?= $(FLOW_WORK)/scan/placed.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/3_3_scan_chains.txt
SCAN_WORK ?= $(FLOW_WORK)/scan

$(FLOW_WORK)/scan/placed.v: $(FLOW_WORK)/placed.odb
	mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' > $(@D)/write_netlist.tcl
	openroad -exit -no_init $(@D)/write_netlist.tcl

.PHONY: scan-check
scan-check: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --work $(SCAN_WORK)

# PICTURE
PICTURE_ODB ?= $(FLOW_WORK)/placed.odb
PICTURE_PNG ?= $(FLOW_WORK)/layout.png
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

.PHONY: picture
picture:
	echo 'read_db $(PICTURE_ODB); write_def $(FLOW_WORK)/picture.def' > $(FLOW_WORK)/picture.tcl
	openroad -exit -no_init $(FLOW_WORK)/picture.tcl
	klayout -b -r scripts/layout_picture.py -rd def=$(FLOW_WORK)/picture.def -rd png=$(PICTURE_PNG) -rd lefs="$(PICTURE_LEFS)"
