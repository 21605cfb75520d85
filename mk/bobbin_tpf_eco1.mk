# ECO 1 OF THE TOP LEVEL (BOBBIN_TPF_ECO1)
# The frozen RTL, benches, unit tests and models are copied under build/ and the patches in
# eco/ are applied there in name order. rtl/ and tb/ stay as released.
ifndef TOOLS_DIR
include tools/tools.mk
endif

ECO_BUILD ?= build/bobbin_tpf_eco1
ECO_SRC ?= $(ECO_BUILD)/src
# Release 1.1's patches by name: later releases add theirs in eco/ without changing this copy.
RELEASE_1_1_PATCHES := eco/10_bond_ctrl.patch eco/20_bond_unit.patch eco/30_py_model.patch \
  eco/40_top_bench.patch eco/50_bond_cycle.patch
ECO_PATCHES := $(RELEASE_1_1_PATCHES)
ECO_COPIED := rtl tb model tests/model tests/unit
ECO_FROZEN_FILES := $(foreach dir,$(ECO_COPIED),$(shell find $(dir) -type f))

# The copy is made beside the last one, and only files whose content changed replace
# theirs, so that a patch of the benches leaves the patched RTL's dates, and the layout
# built from it, alone.
$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_FROZEN_FILES)
	rm -rf $(ECO_SRC).next
	mkdir -p $(ECO_SRC).next/tests $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC).next/
	cp -r tests/model tests/unit $(ECO_SRC).next/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).next < $$patch || exit 1; \
	  echo $$patch >> $(ECO_SRC).next/applied.txt; \
	done
	rsync -rc --delete --exclude applied.txt $(ECO_SRC).next/ $(ECO_SRC)/
	mv $(ECO_SRC).next/applied.txt $@
	rm -rf $(ECO_SRC).next

eco-src: $(ECO_SRC)/applied.txt

# SYNTHESIS OF THE PATCHED RTL
# The top's own script and settings. Its netlist is the reference for equivalence.
ECO_SYNTH_DIR = $(ECO_BUILD)/synth_depth$(TOP_INPUT_DEPTH)
ECO_NETLIST = $(ECO_SYNTH_DIR)/bobbin_tpf.v
ECO_RTL = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(TOP_RTL)))

$(ECO_RTL): $(ECO_SRC)/applied.txt ;

$(ECO_NETLIST): $(ECO_RTL) $(TOP_SDC) $(TOP_LANE_LIB) $(TOP_LANE_LEF) tools/synth_top.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	TOP_STDCELL_LIB_DIR=$(TOP_PLATFORM)/lib/NLDM \
	TOP_VT_LIST='$(TOP_VT_LIST)' \
	TOP_INPUT_DEPTH=$(TOP_INPUT_DEPTH) \
	TOP_SYNTH_DIR=$(ECO_SYNTH_DIR) \
	TOP_LANE_LIB=$(TOP_LANE_LIB) \
	TOP_RTL='$(ECO_RTL)' \
	TOP_SDC=$(TOP_SDC) \
	TOP_THREADS=$(THREADS) \
	$(TOP_SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -A3 -i "^cells\|registers\|worst" $(ECO_SYNTH_DIR)/synth.log | head -20

eco-synth: $(ECO_NETLIST)

.PHONY: eco-src eco-synth

# ECO STAGE
# A netlist and placement edit on release 1.0's routed and filled top, its 5_route.odb. The
# result is the ECO's own 5_route.odb, from which the flow's final stage writes the layout.
ECO_WORK = $(abspath $(ECO_BUILD)/flow)
ECO_RESULTS = $(ECO_WORK)/results/asap7/bobbin_tpf/base
ECO_STAGE = $(ECO_BUILD)/eco
ECO_ROUTE_THREADS ?= 8

ECO_FLOW = $(FLOW_MAKE) \
  DESIGN_CONFIG=$(CURDIR)/flow/bobbin_tpf/config.mk \
  PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(ECO_WORK) \
  TOP_NETLIST=$(abspath $(ECO_NETLIST)) \
  TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
  TOP_LANE_LIB=$(abspath $(TOP_LANE_LIB)) \
  TOP_LANE_LIB_FAST=$(abspath $(TOP_LANE_LIB_FAST)) \
  DONT_USE_CELLS='$(TOP_FLOW_DONT_USE)'

$(ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(ECO_NETLIST) \
  flow/bobbin_tpf/eco1.tcl flow/bobbin_tpf/layer_rc.tcl
	rm -rf $(ECO_WORK) $(ECO_STAGE)
	mkdir -p $(ECO_RESULTS) $(ECO_STAGE)
	ECO_SLOW_LIBERTY="$(call top_views_liberty,SS)" ECO_FAST_LIBERTY="$(call top_views_liberty,FF)" \
	ECO_START=$(TOP_RESULTS)/5_route.odb ECO_OUT=$@ ECO_DIR=$(ECO_STAGE) \
	ECO_FLOW_SDC=$(TOP_SDC) ECO_LAYER_RC=flow/bobbin_tpf/layer_rc.tcl PLATFORM_DIR=$(TOP_PLATFORM) \
	ECO_RCX_RULES=$(TOP_PLATFORM)/rcx_patterns.rules \
	ECO_SCAN_CHAIN=21 ECO_SCAN_FIRST_STAGES='*.capture*' ECO_WINDOW_X=3.0 ECO_WINDOW_Y=0.7 \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	$(call pnr_run_threads,$(ECO_ROUTE_THREADS)) flow/bobbin_tpf/eco1.tcl > $(ECO_STAGE)/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_STAGE)/eco.log; exit 1; }
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	grep "^ECO" $(ECO_STAGE)/eco.log

$(ECO_RESULTS)/5_route.sdc: $(ECO_RESULTS)/5_route.odb
	test -f $@

eco-stage: $(ECO_RESULTS)/5_route.odb

# FINAL LAYOUT AND GDS
ECO_FINAL = $(ECO_BUILD)/final

$(ECO_FINAL)/bobbin_tpf.gds: $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(TOP_LANE_GDS)
	$(ECO_FLOW) $(TOP_LATE_CORNERS) ADDITIONAL_GDS=$(abspath $(TOP_LANE_GDS)) GDS_ALLOW_EMPTY='fake.*' do-finish do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/bobbin_tpf.def
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_FINAL)/bobbin_tpf.def $(addprefix $(ECO_RESULTS)/6_final.,odb def v sdc): $(ECO_FINAL)/bobbin_tpf.gds
	test -f $@

eco-final: $(ECO_FINAL)/bobbin_tpf.gds

.PHONY: eco-stage eco-final

# PARASITICS AND VIEWS
# As for release 1.0: extraction from the final DEF with the kit's cut resistances, one
# corner a session for the Liberty views, and the abstract with the notch free.
ECO_FINAL_ODB = $(ECO_RESULTS)/6_final.odb
ECO_FINAL_SPEF = $(ECO_FINAL)/bobbin_tpf.spef
ECO_VIEWS = $(ECO_BUILD)/views
ECO_ABSTRACT = $(ECO_BUILD)/abstract

$(ECO_FINAL_SPEF): $(ECO_FINAL)/bobbin_tpf.def $(TOP_LANE_LEF) flow/common/extract.tcl
	LAYOUT_LEFS="$(TOP_IMAGE_LEFS)" LAYOUT_DEF=$< LAYOUT_RCX_RULES=$(TOP_PLATFORM)/rcx_patterns.rules LAYOUT_SPEF=$@ \
	$(EXTRACT_RUN) flow/common/extract.tcl > $(ECO_FINAL)/extract.log 2>&1 || { tail -n 20 $(ECO_FINAL)/extract.log; exit 1; }

$(ECO_VIEWS)/bobbin_tpf_views.sdc: $(TOP_SDC)
	mkdir -p $(ECO_VIEWS)
	grep -v set_driving_cell $< > $@

$(ECO_VIEWS)/bobbin_tpf_%.lib: $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(TOP_LANE_VIEWS)/tpf_lane_%.lib \
  $(ECO_VIEWS)/bobbin_tpf_views.sdc $(TOP_VIEWS_MODEL_SDC) flow/bobbin_tpf/views.tcl
	TOP_VIEWS_LIBERTY="$(call top_views_liberty,$*)" TOP_VIEWS_ODB=$(ECO_FINAL_ODB) \
	TOP_VIEWS_SPEF=$(ECO_FINAL_SPEF) TOP_VIEWS_SDC="$(ECO_VIEWS)/bobbin_tpf_views.sdc $(TOP_VIEWS_MODEL_SDC)" \
	TOP_VIEWS_CORNER=$* TOP_VIEWS_LIB_OUT=$@.part \
	$(PNR_RUN) flow/bobbin_tpf/views.tcl > $(ECO_VIEWS)/bobbin_tpf_$*.log 2>&1 \
	  || { tail -n 30 $(ECO_VIEWS)/bobbin_tpf_$*.log; exit 1; }
	mv $@.part $@

# The abstract's rules are the top's, run on the ECO layout in a folder of its own.
ECO_ABSTRACT_MAKE = $(MAKE) --no-print-directory ABSTRACT_BUILD=$(ECO_ABSTRACT) \
  ABSTRACT_ODB=$(ECO_FINAL_ODB) ABSTRACT_DEF=$(ECO_RESULTS)/6_final.def

ifneq ($(ABSTRACT_BUILD),$(ECO_ABSTRACT))
$(ECO_ABSTRACT)/bobbin_tpf.lef: $(ECO_FINAL_ODB) flow/bobbin_tpf/abstract.tcl scripts/abstract_outline.py
	$(ECO_ABSTRACT_MAKE) top-abstract
endif

$(ECO_VIEWS)/bobbin_tpf.lef: $(ECO_ABSTRACT)/bobbin_tpf.lef
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/bobbin_tpf.v: $(ECO_RESULTS)/6_final.v
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/bobbin_tpf.spef: $(ECO_FINAL_SPEF)
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/bobbin_tpf.sdc: $(ECO_RESULTS)/6_final.sdc
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/bobbin_tpf.gds: $(ECO_FINAL)/bobbin_tpf.gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

eco-views: $(addprefix $(ECO_VIEWS)/bobbin_tpf,.lef _SS.lib _TT.lib _FF.lib)

eco-handoff: eco-views $(addprefix $(ECO_VIEWS)/bobbin_tpf.,v spef sdc gds)

# Abstract checks on the ECO layout
eco-check-abstract: $(ECO_ABSTRACT)/bobbin_tpf.lef
	$(ECO_ABSTRACT_MAKE) top-check-abstract top-abstract-readback

# ROUTED PICTURE
$(ECO_FINAL)/bobbin_tpf_routed.png: $(ECO_FINAL)/bobbin_tpf.def flow/common/layout_image.tcl
	IMAGE_LEF='$(TOP_IMAGE_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=1200 \
	$(IMAGE_RUN) flow/common/layout_image.tcl > $(ECO_FINAL)/image.log 2>&1

eco-image: $(ECO_FINAL)/bobbin_tpf_routed.png

.PHONY: eco-views eco-handoff eco-check-abstract eco-image

# INTEGRATION TABLES
# The pin and clock tables of release 1.1, from the ECO layout and the lane's.
eco-integration-tables: eco-final $(ECO_FINAL_SPEF)
	$(MAKE) --no-print-directory integration-tables PIN_TOP_ODB=$(ECO_FINAL_ODB) \
	  CLOCK_TOP_NETLIST=$(ECO_RESULTS)/6_final.v CLOCK_TOP_SPEF=$(ECO_FINAL_SPEF) \
	  INTEGRATION_BUILD=$(ECO_BUILD)/integration

.PHONY: eco-integration-tables
