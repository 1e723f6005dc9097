# DESIGN
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = dubbo_dca
export DESIGN_NICKNAME = dubbo_dca
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/func.sdc
# Hooks read the SDCs by these names, because SDC_FILE is unset after the tree.
export DCA_FUNC_SDC = $(PROJECT_DIR)/flow/sdc/func.sdc
export DCA_SHIFT_SDC = $(PROJECT_DIR)/flow/sdc/shift.sdc
export DCA_SCRIPTS = $(FLOW_SCRIPTS)

export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES = 8

# PARASITICS
# Wire and via parasitics per layer and corner, fitted to the sign-off
# extraction, for every estimate from the floorplan on.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# The generic ABC pass of yosys's synth (with scorr) ran for over 15 minutes
# at 5,000 flops. The Liberty pass that follows maps every gate anyway, so
# the generic one is skipped.
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 7142
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline, macro sites and pin sites are written by floorplan.py from the
# synthesized netlist, so the floorplan stage fails until that has run.
export FLOORPLAN_DATA = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DATA)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DATA)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DATA)/pins.tcl
export DCA_MACRO_HALO = 20
export MACRO_PLACE_HALO = $(DCA_MACRO_HALO) $(DCA_MACRO_HALO)
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# The heaviest nets extract 10 to 25% above their global-route estimate
# (coupling and detours), so every repair_design keeps 15% from the limits.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Sizing during global placement stays virtual, so the placed netlist still
# has the floorplan's area. Repair comes after placement.
export GPL_KEEP_OVERFLOW = 0
# Scan chains are stitched on the placed flops, and the placement checks run
# at the end of the stitch script.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# CLOCK TREE
# Buffers stand up to 200 um apart on the trunk, so that the tree has few
# levels across the 1.9 mm die. Registers are clustered by eight within
# 125 um. Within the builder's 50 um the clusters held five registers on
# average, and the 2,342 ungated registers of the mended RTL needed a
# seventh level of the tree (612 buffers against 428, and 0.1 ns more
# insertion, run final 9). Nets left with more than eight loads, and sinks
# that a macro separates from their net's driver, are split after the tree
# is built (clock_split.tcl). CTS_ARGS replaces the flow's own flags, so
# every setting is given there.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 125 -distance_between_buffers 200 -balance_levels
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export DCA_SRAM_CLOCK_EARLY = 0.6
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Gated trees whose registers arrive more than this before the register mean
# get buffers ahead of their gate (clock_balance.tcl).
export DCA_BALANCE_WINDOW ?= 0.08
# Leaf nets further than this from the register mean are moved or delayed,
# and a late leaf moves to a net no further away than DCA_CLOCK_MOVE_REACH (um).
export DCA_LEAF_WINDOW ?= 0.10
export DCA_CLOCK_MOVE_REACH ?= 300
# SRAM inputs driven from farther than this (um) get a buffer at the pin row.
export DCA_SRAM_DRIVER_REACH ?= 100
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.06
export DCA_ECO_SETUP_MARGIN = 0.12

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export OR_SEED = 17
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
# The routed design is repaired against its own extraction in the routing
# session, so that only the nets that the repair changes are routed again.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_eco.tcl
export DCA_ECO_ROUNDS = 3

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
