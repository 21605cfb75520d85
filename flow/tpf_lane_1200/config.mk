# SPEED GRADE 1.2 GHZ (TPF_LANE_1200)
# Release 1.0's lane flow with the grade's constraints, laid out in release 1.0's outline.
GRADE_CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LANE_BUILD ?= $(abspath $(GRADE_CONFIG_DIR)/../..)/build/tpf_lane_1200

include $(GRADE_CONFIG_DIR)/../tpf_lane/config.mk

export SDC_FILE = $(LANE_ROOT)/constraints/grade_1200/tpf_lane_flow.sdc
export LANE_FLOW_SDC = $(SDC_FILE)

# FLOORPLAN
# Release 1.0's 62.37 um square is a fixed outline, so the grade's netlist is not sized
# into a die of its own; the floorplan check reports its starting utilisation there.
export DIE_AREA = 0 0 62.370 62.370
export CORE_AREA = 1.080 1.080 61.290 61.290

# PINS
export FOOTPRINT_TCL = $(GRADE_CONFIG_DIR)/pins.tcl
export LANE_PIN_TABLE = $(GRADE_CONFIG_DIR)/release_1_0_pins.csv
