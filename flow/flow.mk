# LAYOUT FLOW
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dubbo_dca/base
FLOW_CONFIG = $(CURDIR)/flow/config.mk
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

.PHONY: synth floorplan place cts grt route eco final views power-sources early check-floorplan

# ORFS copies the SDC only when it synthesizes, so a newer SDC is copied here.
synth:
	$(ORFS) synth
	if [ flow/sdc/func.sdc -nt $(FLOW_RESULTS)/1_synth.sdc ]; then cp flow/sdc/func.sdc $(FLOW_RESULTS)/1_synth.sdc; fi
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/synth.v

# The outline and the macro and pin sites come from the synthesized area. The
# core was frozen at RTL freeze from the first full run (core 1876.80 x
# 1330.56 um, die 1896.96 x 1353.24 um), so only utilization is measured now.
export DCA_FROZEN_CORE = 1876.80 1330.56
floorplan: synth
	mkdir -p $(FLOW_WORK)/floorplan
	cd $(FLOW_WORK)/floorplan && openroad -exit -no_init -threads 4 -python \
		$(CURDIR)/flow/scripts/floorplan.py $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/floorplan
	$(ORFS) floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/floorplan.odb

place: floorplan
	$(ORFS) 3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_WORK)/placed.odb

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

# The routed database is repaired against its own extraction and routed again.
# The result replaces 5_route.odb, so that finish streams it, and it is redone
# only after a new route.
ECO_ODB = $(FLOW_RESULTS)/5_4_eco.odb

eco: route
	if [ ! $(ECO_ODB) -nt $(FLOW_RESULTS)/5_3_fillcell.odb ]; then \
		rm -f $(ECO_ODB) && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco && \
		test -s $(ECO_ODB) && \
		cp $(ECO_ODB) $(FLOW_RESULTS)/5_route.odb; \
	fi

final: eco
	$(ORFS) finish
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/final.odb

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own, because with both
# corners loaded the fast view takes the slow clock-to-output delays.
views: final
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	test -s $(FLOW_RESULTS)/dubbo_dca_slow.lib
	test -s $(FLOW_RESULTS)/dubbo_dca_fast.lib
	test -s $(FLOW_RESULTS)/dubbo_dca.lef

power-sources: final
	openroad -exit -no_init -python scripts/power_sources.py $(FLOW_WORK)/final.odb signoff/dubbo_dca.sources.toml

early:
	signoff run signoff/dubbo_dca.toml --early $(FLOW_WORK)/placed.odb

check-floorplan:
	openroad -exit -no_init -python scripts/check_floorplan.py $(FLOW_WORK)/placed.odb flow/config.mk

# SCAN
SCAN_NETLIST ?= $(FLOW_WORK)/scan/placed.v

$(FLOW_WORK)/scan/placed.v: $(FLOW_WORK)/placed.odb
	mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' > $(@D)/write_netlist.tcl
	openroad -exit -no_init $(@D)/write_netlist.tcl

.PHONY: scan-check
scan-check: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(FLOW_RESULTS)/3_3_scan_chains.txt --work $(FLOW_WORK)/scan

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
