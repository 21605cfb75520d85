# SPARE-CELL BASE OF THE 1.2 GHZ GRADE (TPF_LANE_1200_SPARES)
# The grade's lane flow, in release 1.0's outline with release 1.0's pins, with four spare
# groups inserted after global placement and before the scan stitch.
BASE_CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LANE_BUILD ?= $(abspath $(BASE_CONFIG_DIR)/../..)/build/tpf_lane_1200_spares

include $(BASE_CONFIG_DIR)/../tpf_lane_1200/config.mk

# SPARES AND SCAN CHAINS
# Each group's flop pair is stitched as one unit, named as a first stage for the stitch.
export POST_GLOBAL_PLACE_TCL = $(BASE_CONFIG_DIR)/spares.tcl
export SPARES_TCL = $(LANE_ROOT)/flow/common/spares.tcl
export SCAN_STITCH_TCL = $(LANE_ROOT)/flow/common/scan_stitch.tcl
export SCAN_FIRST_STAGES = *_sync.capture* spare_*_ff0
