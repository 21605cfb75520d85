# DESIGN
export DESIGN_NAME = bobbin_tpf
export DESIGN_NICKNAME = bobbin_tpf
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow/bobbin_tpf

# The netlist and constraints come from top-synth; the lane views from the lane's build.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/bobbin_tpf.sdc
export TOP_FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(TOP_LANE_LIB)

# LIBRARIES
# Slow corner only up to placement, LVT first so that it sets flops, tie and fill cells.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# FLOORPLAN
# The L is drawn around the lane row read from the lane's abstract: eight lanes 10 um apart
# with 8.64 um to each side edge, 2.16 um of PHY wiring below them, a band of 28 um above
# them for the stripe bus, and a left arm of 100 x 77 um above the band. The notch to the
# right of the arm holds another block. Heights round up to whole rows of 0.27 um.
export LANE_CHANNEL = 10
export LANE_ROW_Y = 2.16
LANE_SIDE_MARGIN = 8.64
BAND_HEIGHT = 28
ARM_WIDTH = 100
ARM_HEIGHT = 77
CORE_MARGIN = 1.08

LANE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TOP_LANE_LEF))
ifeq ($(words $(LANE_SIZE)),0)
$(error no SIZE read from the lane abstract '$(TOP_LANE_LEF)')
endif
TOP_OUTLINE := $(shell echo $(LANE_SIZE) | awk -v channel=$(LANE_CHANNEL) -v side=$(LANE_SIDE_MARGIN) \
  -v row_y=$(LANE_ROW_Y) -v band=$(BAND_HEIGHT) -v arm_w=$(ARM_WIDTH) -v arm_h=$(ARM_HEIGHT) \
  '{ row = 0.27; width = 2 * side + 8 * $$1 + 7 * channel; \
     notch = row * int((row_y + $$2 + band) / row + 0.999); top = notch + row * int(arm_h / row + 0.999); \
     printf "%.3f %.3f %.3f %.3f", width, notch, arm_w, top }')
DIE_WIDTH = $(word 1,$(TOP_OUTLINE))
NOTCH_Y = $(word 2,$(TOP_OUTLINE))
NOTCH_X = $(word 3,$(TOP_OUTLINE))
DIE_HEIGHT = $(word 4,$(TOP_OUTLINE))
CORE_INSET = $(shell awk 'BEGIN { m = $(CORE_MARGIN); printf "%.3f %.3f %.3f %.3f %.3f %.3f", \
  m, $(DIE_WIDTH) - m, $(NOTCH_Y) - m, $(NOTCH_X) - m, $(DIE_HEIGHT) - m, m }')

export DIE_AREA = 0 0 $(DIE_WIDTH) 0 $(DIE_WIDTH) $(NOTCH_Y) $(NOTCH_X) $(NOTCH_Y) $(NOTCH_X) $(DIE_HEIGHT) 0 $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(word 2,$(CORE_INSET)) $(CORE_MARGIN) \
  $(word 2,$(CORE_INSET)) $(word 3,$(CORE_INSET)) $(word 4,$(CORE_INSET)) $(word 3,$(CORE_INSET)) \
  $(word 4,$(CORE_INSET)) $(word 5,$(CORE_INSET)) $(CORE_MARGIN) $(word 5,$(CORE_INSET))
export TOP_DIE_OUTLINE = $(DIE_AREA)

export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ROUTING LAYERS
# Signals stop at M7, and M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TOP_PLACE_SETUP_MARGIN = 10

# Eight rows above each lane for its band stage, about a quarter full.
export BAND_STRIP_ROWS = 8
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/band_regions.tcl

# SCAN CHAINS
# The top's own flops after global placement. Lane chains pass through. clk_core has five
# chains of about 841 flops, because no chain may be longer than the lane's clk_phy chain of
# 923, which sets the shift time.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_chains.tcl
export TOP_SCAN_CHAINS = 16 clk_core 17 clk_core 18 clk_core 19 clk_core 20 clk_core 21 clk_phy 22 clk_reg
export TOP_SCAN_CHAIN_LIMIT = 923
# Ports on the right edge: the chains of lanes 4 to 7 and chain 20, which takes the band east
# of the packer. With the lane ports on the left edge, the feed-throughs to lanes 5 to 7 were
# the worst setup paths after placement.
export TOP_SCAN_EAST_CHAINS = 8 9 10 11 12 13 14 15 20
export TOP_SCAN_FIRST_STAGES = *.capture*
export TOP_SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L

# CLOCK TREE
# Both corners from the tree onwards (the make include sets CORNERS for those stages), the
# lanes' fast view with the kit's. The tree counts the lanes' own insertion delay from their
# views, so their flops and the top's are clocked together.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_LANE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_LANE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# REPAIR
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# RUN
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
