LANE_MK_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))))/..)
include $(LANE_MK_ROOT)/tools/tools.mk

# PATHS
LANE_BUILD := build/tpf_lane
# Constraints and flow configuration of the level; a speed grade gives its own on make's
# command line.
LANE_FLOW_SDC := constraints/tpf_lane_flow.sdc
LANE_FUNC_SDC := constraints/tpf_lane_func.sdc
LANE_CONFIG := flow/tpf_lane/config.mk
LANE_EXTRA_HOOKS :=
# The starting utilisation that the floorplan check holds the sized core to
LANE_CHECK_UTILISATION := --utilisation 52 --tolerance 1
# The most flops on a chain that the floorplan check allows
LANE_CHECK_CHAIN_LIMIT := 923
LANE_SYNTH_DIR := $(LANE_BUILD)/synth
LANE_FLOW := $(LANE_BUILD)/flow
LANE_RESULTS := $(LANE_FLOW)/results/asap7/tpf_lane/base
LANE_VIEWS := $(LANE_BUILD)/views
LANE_KIT := $(FLOW_HOME)/platforms/asap7
LANE_LIB_DIR := $(LANE_KIT)/lib/NLDM
LANE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/tpf_lane.json'))['files']))")

# MEMORY VIEWS
include $(LANE_BUILD)/memory_views.mk

$(LANE_BUILD)/memory_views.mk: designs/tpf_lane.json scripts/memory_views.py scripts/check_memory_release.py
	$(PYTHON) scripts/memory_views.py --design designs/tpf_lane.json --kit $(LANE_KIT) --models models \
	  --prefix LANE --make $@ --json $(LANE_BUILD)/memory_views.json

# LIBRARIES
# Standard cells of one corner, LVT first, then SLVT.
lane_liberty = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(wildcard $(LANE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))

LANE_TECH_LEF := $(LANE_KIT)/lef/asap7_tech_1x_201209.lef
LANE_CELL_LEF := $(LANE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(LANE_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
LANE_RC := $(LANE_KIT)/setRC.tcl

# SYNTHESIS
lane-synth: $(LANE_SYNTH_DIR)/tpf_lane.v

$(LANE_SYNTH_DIR)/tpf_lane.v: $(LANE_RTL) $(LANE_FLOW_SDC) tools/synth.tcl $(LANE_BUILD)/memory_views.mk
	mkdir -p $(LANE_SYNTH_DIR)
	LANE_SYNTH_DIR=$(LANE_SYNTH_DIR) LANE_RTL="$(LANE_RTL)" LANE_SDC=$(LANE_FLOW_SDC) \
	LANE_LIBERTY="$(call lane_liberty,SS)" LANE_MACRO_LIBERTY="$(LANE_MACRO_LIB)" \
	LANE_LEF="$(LANE_TECH_LEF) $(LANE_CELL_LEF) $(LANE_MACRO_LEF)" \
	LANE_DONT_USE='$(LANE_SYNTH_DONT_USE)' LANE_THREADS=$(THREADS) \
	$(LANE_SYNTH_RUN) > $(LANE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(LANE_SYNTH_DIR)/synth.log; exit 1; }
	tail -n 12 $(LANE_SYNTH_DIR)/synth.log

# FLOORPLAN SIZE
$(LANE_FLOW)/floorplan_size.mk: $(LANE_SYNTH_DIR)/tpf_lane.v flow/tpf_lane/floorplan.tcl
	mkdir -p $(LANE_FLOW)
	LANE_NETLIST=$(LANE_SYNTH_DIR)/tpf_lane.v LANE_TECH_LEF=$(LANE_TECH_LEF) LANE_CELL_LEF="$(LANE_CELL_LEF)" \
	LANE_MACRO_LEF="$(LANE_MACRO_LEF)" LANE_SITE=asap7sc7p5t LANE_FLOORPLAN_SIZE=$@ \
	$(PNR_RUN) flow/tpf_lane/floorplan.tcl > $(LANE_FLOW)/floorplan_size.log 2>&1 \
	  || { tail -n 30 $(LANE_FLOW)/floorplan_size.log; exit 1; }
	grep -E "^(Scan netlist|Core)" $(LANE_FLOW)/floorplan_size.log

# FLOW STAGES
# Each stage restarts from the database of the stage before it.
LANE_FLOW_RUN = $(LANE_FLOW_MAKE) DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) WORK_HOME=$(abspath $(LANE_FLOW)) \
  LANE_BUILD=$(abspath $(LANE_BUILD))
LANE_FLOORPLAN_HOOKS := $(LANE_CONFIG) $(LANE_EXTRA_HOOKS) flow/tpf_lane/config.mk flow/tpf_lane/pins.tcl flow/tpf_lane/macro_place.tcl \
  flow/tpf_lane/pdn.tcl flow/common/scan_swap.tcl

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_SYNTH_DIR)/tpf_lane.v
	mkdir -p $(LANE_RESULTS)
	cp $< $@

$(LANE_RESULTS)/1_2_yosys.sdc: $(LANE_FLOW_SDC)
	mkdir -p $(LANE_RESULTS)
	cp $< $@

$(LANE_RESULTS)/1_synth.odb: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc $(LANE_BUILD)/memory_views.mk \
  $(LANE_FLOW)/floorplan_size.mk
	$(LANE_FLOW_RUN) do-1_synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(LANE_FLOW)/floorplan_size.mk $(LANE_FLOORPLAN_HOOKS)
	$(LANE_FLOW_RUN) do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb flow/common/scan_stitch.tcl flow/tpf_lane/layer_rc.tcl
	$(LANE_FLOW_RUN) do-place
	cat $(LANE_FLOW)/logs/asap7/tpf_lane/base/3_3_place_gp.log | grep "^Scan chain"

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb flow/tpf_lane/pre_cts.tcl flow/tpf_lane/post_cts.tcl \
  $(LANE_FLOW_SDC)
	$(LANE_FLOW_RUN) do-cts

# The router takes its own thread count.
LANE_ROUTE_THREADS ?= 8

$(LANE_RESULTS)/5_3_fillcell.odb: $(LANE_RESULTS)/4_cts.odb
	$(LANE_FLOW_RUN) NUM_CORES=$(LANE_ROUTE_THREADS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc

# ECO
# A scripted round on the routed and filled layout, which repairs what extracted timing
# still misses and otherwise passes the layout on unchanged. Its output is the flow's
# 5_route.odb, from which the final stages start.
LANE_ECO := $(LANE_BUILD)/eco
LANE_ECO_HOLD_MARGIN ?= 0

$(LANE_RESULTS)/5_4_eco.odb: $(LANE_RESULTS)/5_3_fillcell.odb flow/tpf_lane/eco.tcl
	mkdir -p $(LANE_ECO)
	LANE_SLOW_LIBERTY="$(call lane_liberty,SS) $(LANE_MACRO_LIB)" \
	LANE_FAST_LIBERTY="$(call lane_liberty,FF) $(LANE_MACRO_LIB)" \
	LANE_ECO_IN=$< LANE_ECO_OUT=$@ LANE_ECO_DIR=$(LANE_ECO) LANE_ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) \
	LANE_FLOW_SDC=$(LANE_FLOW_SDC) LANE_LAYER_RC=flow/tpf_lane/layer_rc.tcl PLATFORM_DIR=$(LANE_KIT) \
	LANE_RCX_RULES=$(LANE_KIT)/rcx_patterns.rules \
	LANE_FILL_CELLS="$(foreach vt,L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
	  DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))" \
	$(call pnr_run_threads,$(LANE_ROUTE_THREADS)) flow/tpf_lane/eco.tcl > $(LANE_ECO)/eco.log 2>&1 \
	  || { tail -n 30 $(LANE_ECO)/eco.log; exit 1; }
	grep "^ECO" $(LANE_ECO)/eco.log

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_4_eco.odb
	cp $< $@

# FINAL LAYOUT AND GDS
$(LANE_RESULTS)/6_final.def: $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW_RUN) do-finish

# The final stage writes its database, netlist and SPEF with the DEF.
$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef: $(LANE_RESULTS)/6_final.def
	test -f $@

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.def
	$(LANE_FLOW_RUN) do-gds

LANE_FINAL := $(LANE_BUILD)/final

$(LANE_FINAL)/tpf_lane.def: $(LANE_RESULTS)/6_final.def
	mkdir -p $(LANE_FINAL)
	cp $< $@

$(LANE_FINAL)/tpf_lane.gds: $(LANE_RESULTS)/6_final.gds
	mkdir -p $(LANE_FINAL)
	cp $< $@

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-route: $(LANE_RESULTS)/5_3_fillcell.odb
lane-eco: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_FINAL)/tpf_lane.def $(LANE_FINAL)/tpf_lane.gds

# ROUTED PICTURE
$(LANE_BUILD)/tpf_lane_routed.png: $(LANE_FINAL)/tpf_lane.def flow/common/layout_image.tcl
	IMAGE_LEF="$(LANE_TECH_LEF) $(LANE_CELL_LEF) $(LANE_MACRO_LEF)" IMAGE_DEF=$< \
	IMAGE_PNG=$@ IMAGE_WIDTH=400 $(IMAGE_RUN) flow/common/layout_image.tcl > $(LANE_BUILD)/final/image.log 2>&1

lane-image: $(LANE_BUILD)/tpf_lane_routed.png

# PLACEMENT REPORT AND PICTURE
$(LANE_BUILD)/place/timing.txt: $(LANE_RESULTS)/3_place.odb flow/tpf_lane/place_report.tcl $(LANE_FLOW_SDC)
	mkdir -p $(LANE_BUILD)/place
	LANE_LIBERTY="$(call lane_liberty,SS) $(LANE_MACRO_LIB)" LANE_ODB=$(LANE_RESULTS)/3_place.odb \
	LANE_SDC=$(LANE_FUNC_SDC) LANE_RC=$(LANE_RC) LANE_DEF=$(LANE_BUILD)/place/tpf_lane_placed.def \
	$(PNR_RUN) flow/tpf_lane/place_report.tcl > $@ 2>&1 || { tail -n 30 $@; exit 1; }
	grep -E "^(wns|tns|worst slack|Design area)" $@

$(LANE_BUILD)/place/tpf_lane_floorplan.def: $(LANE_RESULTS)/2_floorplan.odb flow/common/write_def.tcl
	mkdir -p $(LANE_BUILD)/place
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(PNR_RUN) flow/common/write_def.tcl > $(LANE_BUILD)/place/floorplan_def.log 2>&1

$(LANE_BUILD)/tpf_lane_placed.png: $(LANE_BUILD)/place/timing.txt flow/common/layout_image.tcl
	IMAGE_LEF="$(LANE_TECH_LEF) $(LANE_CELL_LEF) $(LANE_MACRO_LEF)" IMAGE_DEF=$(LANE_BUILD)/place/tpf_lane_placed.def \
	IMAGE_PNG=$@ $(IMAGE_RUN) flow/common/layout_image.tcl > $(LANE_BUILD)/place/image.log 2>&1

lane-report: $(LANE_BUILD)/place/timing.txt $(LANE_BUILD)/tpf_lane_placed.png

# CHECKS
lane-check-floorplan: $(LANE_BUILD)/place/timing.txt $(LANE_BUILD)/place/tpf_lane_floorplan.def
	$(PYTHON) scripts/check_floorplan.py --config flow/tpf_lane/config.mk \
	  --floorplan $(LANE_BUILD)/place/tpf_lane_floorplan.def --placed $(LANE_BUILD)/place/tpf_lane_placed.def \
	  --lef $(LANE_TECH_LEF) $(LANE_CELL_LEF) $(LANE_MACRO_LEF) $(LANE_CHECK_UTILISATION) \
	  --top-pins 'clk_*' 'rst_*' 'wr_*' 'bond_*' 'scan_*' --bottom-pins 'phy_*' --top-layer M6 --chain-limit $(LANE_CHECK_CHAIN_LIMIT)

# The files searched are those present when it runs, so it waits for the placement and the views.
lane-check-memory: $(LANE_BUILD)/memory_views.mk lane-report lane-views
	$(PYTHON) scripts/check_memory_release.py rtl models constraints designs flow mk scripts signoff tools \
	  $(wildcard $(LANE_BUILD)/*.mk $(LANE_SYNTH_DIR)/*.v $(LANE_RESULTS)/*.v $(LANE_RESULTS)/*.sdc \
	  $(LANE_BUILD)/place/*.def $(LANE_VIEWS)/*.lef $(LANE_VIEWS)/*.lib)

# Scan chains of the final layout, traced port to port.
lane-check-scan: $(LANE_FINAL)/tpf_lane.def flow/common/scan_check.tcl
	LAYOUT_ODB=$(LANE_RESULTS)/6_final.odb SCAN_CHAIN_CLOCKS="clk_core clk_phy" SCAN_FIRST_STAGES='*_sync.capture*' \
	  $(PNR_RUN) flow/common/scan_check.tcl > $(LANE_BUILD)/final/scan_check.log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/final/scan_check.log; exit 1; }
	tail -n 3 $(LANE_BUILD)/final/scan_check.log

# EQUIVALENCE
# The placed netlist, scan chains included, against the RTL with scan_en held low.
# LANE_EQUIV_STAGE=6_final takes the routed netlist instead.
LANE_EQUIV := $(realpath build)/$(patsubst build/%,%,$(LANE_BUILD))/equiv
LANE_EQUIV_STAGE ?= 3_place

lane-equivalence: $(LANE_RESULTS)/$(LANE_EQUIV_STAGE).odb flow/common/write_netlist.tcl tools/equiv_lane.yaml
	rm -rf $(LANE_EQUIV)
	mkdir -p $(LANE_EQUIV)/in
	$(call lane_reference,$(call lane_liberty,SS) $(LANE_MACRO_LIB),$(LANE_EQUIV)/in/ref.v) $(LANE_RTL) \
	  > $(LANE_EQUIV)/reference.log 2>&1 || { tail -n 20 $(LANE_EQUIV)/reference.log; exit 1; }
	LAYOUT_ODB=$(LANE_RESULTS)/$(LANE_EQUIV_STAGE).odb LAYOUT_NETLIST=$(LANE_EQUIV)/in/netlist.v LAYOUT_REMOVE_PORTS='scan_out*' \
	  $(PNR_RUN) flow/common/write_netlist.tcl > $(LANE_EQUIV)/netlist.log 2>&1
	$(call lane_equiv_job,$(call lane_liberty,SS) $(LANE_MACRO_LIB),$(LANE_EQUIV)/job.yaml)
	cd $(LANE_EQUIV) && $(LANE_EQUIV_RUN) job.yaml > equiv.log 2>&1 || { tail -n 5 equiv.log; exit 1; }
	tail -n 1 $(LANE_EQUIV)/equiv.log

# VIEWS FOR THE TOP
# Each corner is written in a session of its own, from constraints without the driving
# cell, which would otherwise be counted into every arc. All views come from the final
# layout and its extracted parasitics.
LANE_FINAL_ODB := $(LANE_RESULTS)/6_final.odb
LANE_FINAL_SPEF := $(LANE_FINAL)/tpf_lane.spef

# Extracted from the final DEF as the sign-off extracts it, with the kit's cut resistances.
$(LANE_FINAL_SPEF): $(LANE_FINAL)/tpf_lane.def flow/common/extract.tcl
	LAYOUT_LEFS="$(LANE_TECH_LEF) $(LANE_CELL_LEF) $(LANE_MACRO_LEF)" LAYOUT_DEF=$< \
	LAYOUT_RCX_RULES=$(LANE_KIT)/rcx_patterns.rules LAYOUT_SPEF=$@ \
	$(EXTRACT_RUN) flow/common/extract.tcl > $(LANE_FINAL)/extract.log 2>&1 || { tail -n 20 $(LANE_FINAL)/extract.log; exit 1; }

$(LANE_VIEWS)/tpf_lane_views.sdc: $(LANE_FLOW_SDC)
	mkdir -p $(LANE_VIEWS)
	grep -v set_driving_cell $< > $@

$(LANE_VIEWS)/tpf_lane_%.lib: $(LANE_FINAL)/tpf_lane.def $(LANE_FINAL_SPEF) $(LANE_VIEWS)/tpf_lane_views.sdc flow/tpf_lane/views.tcl
	LANE_LIBERTY="$(call lane_liberty,$*) $(LANE_MACRO_LIB)" LANE_ODB=$(LANE_FINAL_ODB) LANE_SPEF=$(LANE_FINAL_SPEF) \
	LANE_SDC=$(LANE_VIEWS)/tpf_lane_views.sdc LANE_CORNER=$* LANE_LIB_OUT=$@ \
	$(PNR_RUN) flow/tpf_lane/views.tcl > $(LANE_VIEWS)/tpf_lane_$*.log 2>&1 || { tail -n 30 $(LANE_VIEWS)/tpf_lane_$*.log; exit 1; }

$(LANE_VIEWS)/tpf_lane.lef: $(LANE_FINAL)/tpf_lane.def flow/common/abstract.tcl
	mkdir -p $(LANE_VIEWS)
	LAYOUT_ODB=$(LANE_FINAL_ODB) LAYOUT_LEF=$@ $(PNR_RUN) flow/common/abstract.tcl > $(LANE_VIEWS)/tpf_lane_lef.log 2>&1

lane-views: $(LANE_VIEWS)/tpf_lane.lef $(LANE_VIEWS)/tpf_lane_SS.lib $(LANE_VIEWS)/tpf_lane_TT.lib $(LANE_VIEWS)/tpf_lane_FF.lib

# HAND-OFF
# Netlist and constraints as the final stage wrote them, the extracted parasitics and the GDS.
$(LANE_VIEWS)/tpf_lane.v: $(LANE_FINAL)/tpf_lane.def
	cp $(LANE_RESULTS)/6_final.v $@

$(LANE_VIEWS)/tpf_lane.spef: $(LANE_FINAL_SPEF)
	cp $< $@

$(LANE_VIEWS)/tpf_lane.sdc: $(LANE_FINAL)/tpf_lane.def
	cp $(LANE_RESULTS)/6_final.sdc $@

$(LANE_VIEWS)/tpf_lane.gds: $(LANE_FINAL)/tpf_lane.gds
	cp $< $@

lane-handoff: lane-views $(LANE_VIEWS)/tpf_lane.v $(LANE_VIEWS)/tpf_lane.spef $(LANE_VIEWS)/tpf_lane.sdc \
  $(LANE_VIEWS)/tpf_lane.gds

.PHONY: lane-synth lane-floorplan lane-place lane-report lane-check-floorplan lane-check-memory lane-equivalence \
  lane-views lane-cts lane-route lane-eco lane-final lane-image lane-handoff lane-check-scan
