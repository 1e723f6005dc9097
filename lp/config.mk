# The design with its clock tree sized for power. Everything not set here is
# the base's.
LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_DIR)/../flow/config.mk

export NUM_CORES = 7

# CLOCK TREE
# The tree is built as in the base and then sized (post_cts.tcl).
export POST_CTS_TCL = $(LP_DIR)/scripts/post_cts.tcl
