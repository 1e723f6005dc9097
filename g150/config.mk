# The 150 MHz grade: the MIN_COUNT design with its speed patch, on the
# low-power build's settings and clock sizing. Everything not set here is the
# low-power build's or the base's.
G150_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(G150_DIR)/../lp/config.mk

export VERILOG_FILES = $(sort $(wildcard $(G150_DIR)/../build/g150/src/rtl/*.sv))
export SDC_FILE = $(G150_DIR)/sdc/func.sdc
export DCA_FUNC_SDC = $(G150_DIR)/sdc/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 6666

export NUM_CORES = 7

# CLOCK TREE
# The low-power build's sizing, with the gates beside their roots and this
# build's balance (g150/scripts/post_cts.tcl).
export POST_CTS_TCL = $(G150_DIR)/scripts/post_cts.tcl

# ROUTING
# Case analysis on scan_en is lifted around every repair_design from here on.
export PRE_GLOBAL_ROUTE_TCL = $(G150_DIR)/scripts/pre_global_route.tcl
