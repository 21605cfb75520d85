LANE_CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LANE_ROOT := $(abspath $(LANE_CONFIG_DIR)/../..)
LANE_BUILD ?= $(LANE_ROOT)/build/tpf_lane

export DESIGN_NAME = tpf_lane
export DESIGN_NICKNAME = tpf_lane
export PLATFORM = asap7

# SYNTHESIS
# The netlist and its SDC are placed in the results folder by mk/tpf_lane.mk, so the
# flow starts at 1_synth.
export VERILOG_FILES = $(wildcard $(LANE_ROOT)/rtl/tpf_lane*.sv)
export SYNTH_NETLIST_FILES = $(LANE_BUILD)/synth/tpf_lane.v
export SDC_FILE = $(LANE_ROOT)/constraints/tpf_lane_flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# MEMORIES
# The view list comes from scripts/memory_views.py.
include $(LANE_BUILD)/memory_views.mk
export LANE_MACROS
export ADDITIONAL_LEFS = $(LANE_MACRO_LEF)
export ADDITIONAL_LIBS = $(LANE_MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# DIE_AREA and CORE_AREA come from floorplan.tcl, sized on the scan netlist.
include $(LANE_BUILD)/flow/floorplan_size.mk
export IO_CONSTRAINTS = $(LANE_CONFIG_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_CONFIG_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 1
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LANE_CONFIG_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CORNERS
# Repair sees the slow and the fast corner together. The register file has one view,
# which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_MACRO_LIB)
export LAYER_PARASITICS_FILE = $(LANE_CONFIG_DIR)/layer_rc.tcl

# SCAN CHAINS
# Stitched by location after the global placement with pins placed.
export POST_GLOBAL_PLACE_TCL = $(LANE_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = clk_core clk_phy
export SCAN_FIRST_STAGES = *_sync.capture*
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L

# CLOCK TREE
# Skew is bounded, or the tree builder spends it on data paths and the port registers
# drift from the mean arrival. Repair waits for the constraints read after the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20
export PRE_CTS_TCL = $(LANE_CONFIG_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LANE_CONFIG_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_FLOW_SDC = $(LANE_ROOT)/constraints/tpf_lane_flow.sdc

# REPAIR
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
