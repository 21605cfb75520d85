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
TOP_LANE_LEF = $(TOP_BUILD)/lane_views/tpf_lane.lef
TOP_LANE_LIB = $(TOP_BUILD)/lane_views/tpf_lane_SS.lib

TOP_RTL ?= $(wildcard rtl/*.sv)
TOP_SDC = constraints/bobbin_tpf.sdc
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
  DESIGN_CONFIG=$(CURDIR)/flow/bobbin_tpf/config.mk \
  PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(TOP_WORK) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
  TOP_LANE_LIB=$(abspath $(TOP_LANE_LIB)) \
  DONT_USE_CELLS='$(TOP_FLOW_DONT_USE)' \
  POST_PDN_TCL=$(CURDIR)/flow/bobbin_tpf/post_pdn.tcl \
  POST_DETAIL_PLACE_TCL=$(CURDIR)/flow/bobbin_tpf/post_detail_place.tcl \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-clean

# LANE VIEWS
$(TOP_LANE_LEF): $(TOP_LANE_LEF_SOURCE)
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_LANE_LIB): $(TOP_LANE_LIB_SOURCE)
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

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) clean_floorplan floorplan
	TOP_IMAGE_LEFS='$(TOP_IMAGE_LEFS)' \
	TOP_IMAGE_DEF=$(TOP_RESULTS)/2_floorplan.def \
	TOP_IMAGE_PREFIX=$(abspath $(TOP_BUILD))/2_floorplan \
	TOP_IMAGE_CONGESTION=0 \
	$(IMAGE_RUN) flow/bobbin_tpf/images.tcl
	cat $(TOP_REPORTS)/bobbin_tpf_2_floorplan.rpt

# PLACEMENT
# Global and detailed placement with the flow's repair, saved as 3_place.odb and .def.
top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) clean_place place
	TOP_IMAGE_LEFS='$(TOP_IMAGE_LEFS)' \
	TOP_IMAGE_DEF=$(TOP_RESULTS)/3_place.def \
	TOP_IMAGE_PREFIX=$(abspath $(TOP_BUILD))/3_place \
	TOP_IMAGE_CONGESTION=1 \
	$(IMAGE_RUN) flow/bobbin_tpf/images.tcl
	cat $(TOP_REPORTS)/bobbin_tpf_3_place.rpt $(TOP_REPORTS)/bobbin_tpf_3_place_timing.rpt

top-clean:
	rm -rf $(TOP_WORK) $(TOP_BUILD)/synth_depth* $(TOP_BUILD)/lane_views
