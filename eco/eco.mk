# MIN_COUNT ECO
# The release 1.1 layout (build/flow) is the start. The patched copy of the
# sources is synthesized with the base's settings, and the cones of the new
# and changed registers are copied into a copy of the base's final database.
ECO_WORK = $(CURDIR)/build/eco
ECO_SRC = build/eco/src
ECO_FLOW = $(ECO_WORK)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/dubbo_dca/base
ECO_STAGE = $(PYTHON) eco/stage.py $(ECO_WORK)/stages
ECO_OPENROAD = openroad -exit -no_init -threads 8
ECO_CONFIG = signoff/dubbo_dca_min_count.toml
BASE_FINAL = $(FLOW_RESULTS)/6_final.odb

.PHONY: eco-src eco-synth eco-cones eco-netlist eco-place eco-route eco-antennas eco-final

# PATCHED COPY
eco-src:
	$(ECO_STAGE) src --inputs eco/min_count.patch eco/design.py 'rtl/*.sv' 'tb/*.sv' 'model/*.py' design.json \
		--results $(ECO_WORK)/design.json -- bash -c '\
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && \
		cp -r rtl tb model design.json $(ECO_SRC)/ && \
		patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < eco/min_count.patch && \
		(cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases) && \
		$(PYTHON) eco/design.py $(ECO_SRC) $(ECO_WORK)/design.json'

# SYNTHESIS
# The base's configuration with the patched RTL.
eco-synth: eco-src
	$(ECO_STAGE) synth --after src --inputs flow/config.mk flow/sdc/func.sdc --results $(ECO_RESULTS)/1_2_yosys.v -- bash -c '\
		rm -rf $(ECO_FLOW) && mkdir -p $(ECO_FLOW) && \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_FLOW) \
			VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv | LC_ALL=C sort | tr "\n" " ")" synth'

# CONES
# The patch changes the read data register's low twelve bits (MIN_COUNT is
# read there) and the class memory's enable register. Every register that the
# base lacks is new.
export ECO_CHANGED = u_back_end.u_class_model.mem_en$$* $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11,u_regs.rdata?\[$(bit)?\]*)
export ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(VIEWS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

eco-cones: eco-synth
	$(ECO_STAGE) cones --after synth --inputs eco/eco.mk eco/registers.tcl eco/cones.tcl $(BASE_FINAL) \
		--results $(ECO_WORK)/cones/cones.txt -- bash -c '\
		rm -rf $(ECO_WORK)/cones && mkdir -p $(ECO_WORK)/cones && cd $(ECO_WORK)/cones && \
		ECO_BASE=$(BASE_FINAL) ECO_BASE_REGISTERS=base_registers.txt \
			openroad -exit -no_init $(CURDIR)/eco/registers.tcl > registers.log 2>&1 && \
		ECO_NETLIST=$(ECO_RESULTS)/1_2_yosys.v ECO_BASE_REGISTERS=base_registers.txt \
			ECO_CONES=cones.txt openroad -exit -no_init $(CURDIR)/eco/cones.tcl > cones.log 2>&1; \
		status=$$?; grep "^cones:" cones.log; tail -3 cones.log | grep -i error; exit $$status'

# NETLIST
eco-netlist: eco-cones
	$(ECO_STAGE) netlist --after cones --inputs eco/netlist.tcl $(FLOW_RESULTS)/3_3_scan_chains.txt \
		--results $(ECO_WORK)/netlist/1_netlist.odb -- bash -c '\
		rm -rf $(ECO_WORK)/netlist && mkdir -p $(ECO_WORK)/netlist && cd $(ECO_WORK)/netlist && \
		ECO_BASE=$(BASE_FINAL) ECO_CONES=../cones/cones.txt ECO_CHAINS=$(FLOW_RESULTS)/3_3_scan_chains.txt ECO_OUT=. \
			openroad -exit -no_init $(CURDIR)/eco/netlist.tcl > netlist.log 2>&1; \
		status=$$?; grep "^eco" netlist.log; tail -3 netlist.log | grep -i error; exit $$status'

# PLACEMENT AND REPAIR
eco-place: eco-netlist
	$(ECO_STAGE) place --after netlist --inputs eco/place.tcl scripts/load_design.tcl flow/sdc/func.sdc flow/scripts/parasitics.tcl \
		--results $(ECO_WORK)/place/2_placed.odb -- bash -c '\
		rm -rf $(ECO_WORK)/place && mkdir -p $(ECO_WORK)/place && cd $(ECO_WORK)/place && cp ../netlist/cells.txt ../netlist/touched_nets.txt . && \
		DCA_ODB=../netlist/1_netlist.odb DCA_SDC=$(CURDIR)/flow/sdc/func.sdc DCA_PARASITICS=placement ECO_OUT=. \
			SLEW_MARGIN=15 CAP_MARGIN=15 $(ECO_OPENROAD) $(CURDIR)/eco/place.tcl > place.log 2>&1; \
		status=$$?; grep "^eco place" place.log; tail -3 place.log | grep -i error; exit $$status'

# ROUTING
eco-route: eco-place
	$(ECO_STAGE) route --after place --inputs eco/route.tcl eco/routing.tcl flow/scripts/fastroute.tcl \
		--results $(ECO_WORK)/route/3_routed.odb -- bash -c '\
		rm -rf $(ECO_WORK)/route && mkdir -p $(ECO_WORK)/route && cd $(ECO_WORK)/route && cp ../place/touched_nets.txt . && \
		ECO_ODB=../place/2_placed.odb ECO_OUT=. ECO_FASTROUTE=$(CURDIR)/flow/scripts/fastroute.tcl \
			$(ECO_OPENROAD) $(CURDIR)/eco/route.tcl > route.log 2>&1; \
		status=$$?; grep "^eco route\|Number of violations" route.log | tail -4; tail -3 route.log | grep -i error; exit $$status'

# ANTENNAS
eco-antennas: eco-route
	$(ECO_STAGE) antennas --after route --inputs eco/antennas.tcl \
		--results $(ECO_WORK)/antennas/4_antennas.odb -- bash -c '\
		rm -rf $(ECO_WORK)/antennas && mkdir -p $(ECO_WORK)/antennas && cd $(ECO_WORK)/antennas && \
		ECO_ODB=../route/3_routed.odb ECO_OUT=. ECO_FASTROUTE=$(CURDIR)/flow/scripts/fastroute.tcl \
			$(ECO_OPENROAD) $(CURDIR)/eco/antennas.tcl > antennas.log 2>&1; \
		status=$$?; grep "^eco antennas\|ANT-0002" antennas.log; tail -3 antennas.log | grep -i error; exit $$status'
	cat $(ECO_WORK)/place/cells.txt $(ECO_WORK)/antennas/cells.txt > $(ECO_WORK)/cells.txt

# FINISHING
# The flow's own final report and GDS merge run on the routed ECO database,
# which takes the place of its fill stage.
eco-final: eco-antennas
	$(ECO_STAGE) final --after antennas --inputs $(FLOW_RESULTS)/6_final.sdc \
		--results $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds -- bash -c '\
		cp $(ECO_WORK)/antennas/4_antennas.odb $(ECO_RESULTS)/6_1_fill.odb && \
		cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_FLOW) \
			FLOORPLAN_DATA=$(FLOW_WORK)/floorplan do-6_report do-gds'
	cp $(ECO_WORK)/netlist/scan_chains.txt $(ECO_RESULTS)/eco_scan_chains.txt

# HAND-OFF VIEWS
# The views of the ECO build are made by the base's rules from its own
# final database. Its LEF is held to release 1.1's, and its timing models and
# constraints are committed in eco/views.
ECO_VIEWS = $(ECO_FLOW)/views
ECO_VIEWS_ARGS = FLOW_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS)

.PHONY: eco-views eco-views-commit eco-signoff eco-checks eco-ci

eco-views: eco-final
	$(MAKE) --no-print-directory -j1 views-build $(ECO_VIEWS_ARGS)

eco-views-commit:
	mkdir -p eco/views
	cd $(ECO_VIEWS) && cp $(filter-out dubbo_dca.lef,$(VIEWS_COMMITTED)) $(CURDIR)/eco/views/

# OWN CHECKS
# As on the base: the four-state run of the patched RTL, scan shift through
# the chains with the new flops, the clock report, loop slack and TopMetal2.
ECO_CHECK_ARGS = CHECK_LOGS=$(ECO_FLOW)/checks CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_GDS=$(ECO_RESULTS)/6_final.gds \
	CHECK_PARASITICS=build/signoff/dubbo_dca-min_count/parasitics XCHECK_DESIGN=build/eco/design.json

eco-checks:
	status=0; \
	$(MAKE) -k xcheck clock-report loop-slack no-topmetal2 $(ECO_CHECK_ARGS) || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_RESULTS)/eco_scan_chains.txt \
		SCAN_WORK=$(ECO_FLOW)/scan || status=1; \
	exit $$status

# SIGN-OFF OF THE ECO BUILD
eco-signoff: eco-final
	status=0; \
	$(MAKE) eco-views || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# The patched copy's model tests and function checks, as CI runs them.
eco-ci: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q model/test_model.py
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants

# PICTURE
# The ECO build's layout with every added cell marked.
define ECO_MARKS_TCL
read_db $(ECO_RESULTS)/6_final.odb
write_def $(ECO_WORK)/picture.def
set block [ord::get_db_block]
set units [expr {double([$$block getDbUnitsPerMicron])}]
set cells [open $(ECO_WORK)/cells.txt]
set marks [open $(ECO_WORK)/marks.txt w]
foreach line [split [string trim [read $$cells]] "\n"] {
  lassign [regexp -all -inline {\S+} $$line] kind name master
  if {$$kind ne "added" || [string match *fill* $$master]} continue
  set box [[$$block findInst $$name] getBBox]
  puts $$marks "[expr {[$$box xMin] / $$units}] [expr {[$$box yMin] / $$units}] [expr {[$$box xMax] / $$units}] [expr {[$$box yMax] / $$units}]"
}
close $$marks
endef

.PHONY: eco-picture
eco-picture:
	$(file >$(ECO_WORK)/marks.tcl,$(ECO_MARKS_TCL))
	openroad -exit -no_init $(ECO_WORK)/marks.tcl > $(ECO_WORK)/marks.log 2>&1
	klayout -b -r scripts/layout_picture.py -rd def=$(ECO_WORK)/picture.def -rd png=$(ECO_WORK)/layout.png \
		-rd lefs="$(PICTURE_LEFS)" -rd marks=$(ECO_WORK)/marks.txt
