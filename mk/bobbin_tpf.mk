# TOP LEVEL: SYNTHESIS, FLOORPLAN AND PLACEMENT OF bobbin_tpf
ifndef TOOLS_DIR
include tools/tools.mk
endif

TOP_BUILD ?= build/bobbin_tpf
TOP_INPUT_DEPTH ?= 1
TOP_VT_LIST ?= LVT SLVT

# Lane views from the lane's own build, copied first because that build rewrites them in
# place. The slow Liberty is the one used up to placement.
TOP_LANE_VIEWS ?= build/tpf_lane/views
TOP_LANE_LEF_SOURCE ?= $(TOP_LANE_VIEWS)/tpf_lane.lef
TOP_LANE_LIB_SOURCE ?= $(TOP_LANE_VIEWS)/tpf_lane_SS.lib
TOP_LANE_LIB_FAST_SOURCE ?= $(TOP_LANE_VIEWS)/tpf_lane_FF.lib
TOP_LANE_LEF = $(TOP_BUILD)/lane_views/tpf_lane.lef
TOP_LANE_LIB = $(TOP_BUILD)/lane_views/tpf_lane_SS.lib
TOP_LANE_LIB_FAST = $(TOP_BUILD)/lane_views/tpf_lane_FF.lib

TOP_RTL ?= $(wildcard rtl/*.sv)
TOP_SDC = constraints/bobbin_tpf.sdc
TOP_CONFIG = flow/bobbin_tpf/config.mk
TOP_SYNTH_DIR = $(TOP_BUILD)/synth_depth$(TOP_INPUT_DEPTH)
TOP_NETLIST = $(TOP_SYNTH_DIR)/bobbin_tpf.v

TOP_WORK = $(abspath $(TOP_BUILD)/flow)
TOP_RESULTS = $(TOP_WORK)/results/asap7/bobbin_tpf/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/bobbin_tpf/base

TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_IMAGE_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(TOP_LANE_LEF))

# The platform resets DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 and the
# other flops without a scan twin stay out, and SDFH is free for sizing after the swap.
TOP_FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL*
TOP_FLOW = $(FLOW_MAKE) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(TOP_WORK) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
  TOP_LANE_LIB=$(abspath $(TOP_LANE_LIB)) \
  TOP_LANE_LIB_FAST=$(abspath $(TOP_LANE_LIB_FAST)) \
  DONT_USE_CELLS='$(TOP_FLOW_DONT_USE)' \
  POST_PDN_TCL=$(CURDIR)/flow/bobbin_tpf/post_pdn.tcl \
  POST_DETAIL_PLACE_TCL=$(CURDIR)/flow/bobbin_tpf/post_detail_place.tcl \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-clean

# LANE VIEWS
$(TOP_LANE_LEF): $(TOP_LANE_LEF_SOURCE)
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_LANE_LIB): $(TOP_LANE_LIB_SOURCE)
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_LANE_LIB_FAST): $(TOP_LANE_LIB_FAST_SOURCE)
	mkdir -p $(dir $@)
	cp $< $@

# SYNTHESIS
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_LANE_LIB) $(TOP_LANE_LEF) tools/synth_top.tcl
	mkdir -p $(TOP_SYNTH_DIR)
	TOP_STDCELL_LIB_DIR=$(TOP_PLATFORM)/lib/NLDM \
	TOP_VT_LIST='$(TOP_VT_LIST)' \
	TOP_INPUT_DEPTH=$(TOP_INPUT_DEPTH) \
	TOP_SYNTH_DIR=$(TOP_SYNTH_DIR) \
	TOP_LANE_LIB=$(TOP_LANE_LIB) \
	TOP_RTL='$(TOP_RTL)' \
	TOP_SDC=$(TOP_SDC) \
	TOP_THREADS=$(THREADS) \
	$(TOP_SYNTH_RUN) > $(TOP_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1)
	grep -A3 -i "^cells\|registers\|worst" $(TOP_SYNTH_DIR)/synth.log | head -20

# FLOORPLAN
# Lanes, pins, scan flops and the power grid, saved as 2_floorplan.odb and .def.
# A new netlist clears every later stage.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

TOP_FLOORPLAN_HOOKS := $(TOP_CONFIG) flow/bobbin_tpf/config.mk flow/bobbin_tpf/floorplan.tcl flow/bobbin_tpf/pins.tcl \
  flow/bobbin_tpf/post_floorplan.tcl flow/common/scan_swap.tcl flow/bobbin_tpf/pdn.tcl \
  flow/bobbin_tpf/post_pdn.tcl flow/bobbin_tpf/area_report.tcl

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_FLOORPLAN_HOOKS)
	$(TOP_FLOW) clean_floorplan floorplan
	TOP_IMAGE_LEFS='$(TOP_IMAGE_LEFS)' \
	TOP_IMAGE_DEF=$(TOP_RESULTS)/2_floorplan.def \
	TOP_IMAGE_PREFIX=$(abspath $(TOP_BUILD))/2_floorplan \
	TOP_IMAGE_CONGESTION=0 \
	$(IMAGE_RUN) flow/bobbin_tpf/images.tcl
	cat $(TOP_REPORTS)/bobbin_tpf_2_floorplan.rpt

$(TOP_RESULTS)/2_floorplan.def: $(TOP_RESULTS)/2_floorplan.odb
	test -f $@

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# PLACEMENT
# Global and detailed placement with the flow's repair, saved as 3_place.odb and .def.
# A level built by these rules with hooks of its own names them in TOP_EXTRA_PLACE_HOOKS.
TOP_EXTRA_PLACE_HOOKS ?=
TOP_PLACE_HOOKS := flow/bobbin_tpf/band_regions.tcl flow/bobbin_tpf/scan_chains.tcl \
  flow/bobbin_tpf/post_detail_place.tcl flow/bobbin_tpf/layer_rc.tcl $(TOP_EXTRA_PLACE_HOOKS)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_HOOKS)
	$(TOP_FLOW) clean_place place
	TOP_IMAGE_LEFS='$(TOP_IMAGE_LEFS)' \
	TOP_IMAGE_DEF=$(TOP_RESULTS)/3_place.def \
	TOP_IMAGE_PREFIX=$(abspath $(TOP_BUILD))/3_place \
	TOP_IMAGE_CONGESTION=1 \
	$(IMAGE_RUN) flow/bobbin_tpf/images.tcl
	cat $(TOP_REPORTS)/bobbin_tpf_3_place.rpt $(TOP_REPORTS)/bobbin_tpf_3_place_timing.rpt

$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb
	test -f $@

top-place: $(TOP_RESULTS)/3_place.odb

# FLOORPLAN AND SCAN TARGETS
# Pin sides as planned, lanes upright, and every chain no longer than the longest lane
# chain. The lanes' own chains are read from the lane's final layout, which is only made
# when missing, so that this check never rebuilds the lane.
TOP_LANE_DEF ?= build/tpf_lane/final/tpf_lane.def
TOP_CHECK_LEFS = $(TOP_IMAGE_LEFS) $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef
# The first side that matches a pin counts, so the right edge's scan ports stand before the
# left edge's. An opening bracket is written [[] in these patterns.
TOP_CHECK_SIDES = --notch-pins clk_reg rst_reg_n 'reg_*' \
  --right-pins 'scan_*[[][89]]' 'scan_*[[]1[0-5]]' 'scan_*[[]20]' \
  --left-pins 'trace_*' clk_core rst_core_n 'scan_*' --bottom-pins 'phy_*' clk_phy rst_phy_n

top-check-floorplan: $(TOP_RESULTS)/2_floorplan.def $(TOP_RESULTS)/3_place.def | $(TOP_LANE_DEF)
	$(PYTHON) scripts/check_floorplan.py --config flow/bobbin_tpf/config.mk \
	  --floorplan $(TOP_RESULTS)/2_floorplan.def --placed $(TOP_RESULTS)/3_place.def --lef $(TOP_CHECK_LEFS) \
	  --macro-rule upright $(TOP_CHECK_SIDES) --top-layer M7 --supply-layer M9 \
	  --block-def $(TOP_LANE_DEF) --block-limit

# An L with a pin on the wrong edge, a chain longer than its block's, a chain on two
# clocks, a cut chain and a flop on no chain
TOP_CHECK_CASE = $(PYTHON) scripts/check_floorplan.py --config tests/cases/floorplan/top_bad.mk \
  --floorplan tests/cases/floorplan/top_bad.def --placed tests/cases/floorplan/top_bad.def \
  --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  tests/cases/floorplan/top_bad_block.lef --macro-rule upright --notch-pins 'reg_*' --left-pins 'clk_*' 'scan_*' \
  --top-layer M7 --supply-layer M9 --block-def tests/cases/floorplan/top_bad_block.def --block-limit

top-check-floorplan-case:
	$(call expect_miss,floorplan_side,$(TOP_CHECK_CASE),MISS: pin reg_x is on the right edge)
	$(call expect_miss,floorplan_long_chain,$(TOP_CHECK_CASE),MISS: chain 1 holds 3 flops)
	$(call expect_miss,floorplan_two_clocks,$(TOP_CHECK_CASE),MISS: chain 2 holds flops of clk_a and clk_b)
	$(call expect_miss,floorplan_cut_chain,$(TOP_CHECK_CASE),MISS: chain 3 after f6 reaches 0 scan inputs)
	$(call expect_miss,floorplan_no_chain,$(TOP_CHECK_CASE),MISS: 1 scan flops are on no chain)

.PHONY: top-check-floorplan top-check-floorplan-case

# CLOCK TREE
# Slow and fast corner from here on. The tree's own options are the tool layer's.
TOP_LATE_CORNERS = CORNERS='slow fast'

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_LANE_LIB_FAST) flow/bobbin_tpf/post_cts.tcl $(TOP_SDC)
	$(TOP_FLOW) $(TOP_LATE_CORNERS) CTS_ARGS='$(TOP_CTS_ARGS)' do-cts
	cat $(TOP_REPORTS)/bobbin_tpf_4_cts.rpt

top-cts: $(TOP_RESULTS)/4_cts.odb

# ROUTING
# The router takes its own thread count.
TOP_ROUTE_THREADS ?= 8

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) $(TOP_LATE_CORNERS) do-5_1_grt
	$(TOP_FLOW) $(TOP_LATE_CORNERS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route
	$(TOP_FLOW) $(TOP_LATE_CORNERS) do-5_3_fillcell do-5_route.sdc
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb

top-route: $(TOP_RESULTS)/5_route.odb

# FINAL LAYOUT AND GDS
# The lanes' GDS is merged into the top's, with the register files inside them left empty.
TOP_LANE_GDS_SOURCE ?= build/tpf_lane/final/tpf_lane.gds
TOP_LANE_GDS = $(TOP_BUILD)/lane_views/tpf_lane.gds
TOP_FINAL = $(TOP_BUILD)/final

$(TOP_LANE_GDS): $(TOP_LANE_GDS_SOURCE)
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_FINAL)/bobbin_tpf.gds: $(TOP_RESULTS)/5_route.odb $(TOP_LANE_GDS)
	$(TOP_FLOW) $(TOP_LATE_CORNERS) ADDITIONAL_GDS=$(abspath $(TOP_LANE_GDS)) GDS_ALLOW_EMPTY='fake.*' do-finish do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/bobbin_tpf.def
	cp $(TOP_RESULTS)/6_final.gds $@

# Files of the final stage
$(TOP_FINAL)/bobbin_tpf.def $(addprefix $(TOP_RESULTS)/6_final.,odb def v sdc spef gds): $(TOP_FINAL)/bobbin_tpf.gds
	test -f $@

top-final: $(TOP_FINAL)/bobbin_tpf.gds

# Routed picture, small enough for the run records
$(TOP_FINAL)/bobbin_tpf_routed.png: $(TOP_FINAL)/bobbin_tpf.def flow/common/layout_image.tcl
	IMAGE_LEF='$(TOP_IMAGE_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=1200 \
	$(IMAGE_RUN) flow/common/layout_image.tcl > $(TOP_FINAL)/image.log 2>&1

top-image: $(TOP_FINAL)/bobbin_tpf_routed.png

.PHONY: top-route top-final top-image

top-clean:
	rm -rf $(TOP_WORK) $(TOP_BUILD)/synth_depth* $(TOP_BUILD)/lane_views
