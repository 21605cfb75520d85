# RELEASE 2.2: ECO 2 ON THE BASE, LINK_STATUS BIT 2 READY_DROP (BOBBIN_TPF_1200_ECO2)
# A metal-only change on release 2.1's routed top: the spare cells of the base take the new
# logic, and only M1 to M4 and V1 to V3 change. The lanes are release 2.1's, untouched. No input
# of releases 1.0 to 2.1 changes.
ifndef BASE_TOP_BUILD
include mk/spares_2_1.mk
endif

ECO2_BUILD := build/bobbin_tpf_1200_eco2
ECO2_CONSTRAINTS := constraints/eco2
ECO2_FLOW_DIR := flow/bobbin_tpf_1200_eco2
ECO2_BASE_RESULTS := $(BASE_TOP_BUILD)/flow/results/asap7/bobbin_tpf/base
ECO2_SPARES := $(ECO2_FLOW_DIR)/used_spares.csv
ECO2_MOVED := $(ECO2_FLOW_DIR)/moved_pins.csv
ECO2_SDC := $(ECO2_CONSTRAINTS)/bobbin_tpf_eco2.sdc

# SOURCES
# Release 2.1's sources (the frozen files with release 1.1's patches) and release 2.2's
# patches, copied under the level's build folder by release 1.1's rule. rtl/, tb/ and the
# earlier patches stay as released.
ECO2_PATCHES := $(filter-out $(RELEASE_1_1_PATCHES),$(sort $(wildcard eco/*.patch)))
RELEASE_2_2_PATCHES := $(GRADE_PATCHES) $(ECO2_PATCHES)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_TOP_RTL := $(addprefix $(ECO2_SRC)/rtl/,$(notdir $(wildcard rtl/*.sv)))

.PHONY: eco2-src eco2-synth

eco2-src:
	$(MAKE) --no-print-directory -f mk/bobbin_tpf_eco1.mk eco-src ECO_SRC=$(ECO2_SRC) \
	  ECO_PATCHES='$(RELEASE_2_2_PATCHES)'

# SYNTHESIS OF THE PATCHED RTL
# The base's script, settings and lane views. The netlist is the reference for equivalence
# only: the layout is release 2.1's with the spare cells rewired.
ECO2_SYNTH_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(ECO2_BUILD) \
  TOP_SDC=$(GRADE_CONSTRAINTS)/bobbin_tpf.sdc TOP_CONFIG=flow/bobbin_tpf_1200_spares/config.mk \
  TOP_RTL='$(ECO2_TOP_RTL)' TOP_LANE_VIEWS=$(BASE_LANE_BUILD)/views \
  TOP_LANE_LIB_SOURCE=$(BASE_BUDGET)/tpf_lane_SS.lib TOP_LANE_LIB_FAST_SOURCE=$(BASE_BUDGET)/tpf_lane_FF.lib
ECO2_NETLIST := $(ECO2_BUILD)/synth_depth1/bobbin_tpf.v

eco2-synth: eco2-src
	$(ECO2_SYNTH_MAKE) top-synth

# ECO STAGE
# A scratch session from release 2.1's final DEF routes the changed nets on M2 to M4 with every
# other net held as special wiring, and the splice puts their wiring into that DEF. A net that
# only gains loads keeps its wiring and gains a branch. The spliced DEF becomes the final stage's
# database of the level's own flow folder.
ECO2_WORK = $(abspath $(ECO2_BUILD)/flow)
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/bobbin_tpf/base
ECO2_STAGE := $(ECO2_BUILD)/eco
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_START_DEF := $(BASE_TOP_BUILD)/final/bobbin_tpf.def
ECO2_LANE_VIEWS := $(BASE_TOP_BUILD)/lane_views
ECO2_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(ECO2_LANE_VIEWS)/tpf_lane.lef)
ECO2_ROUTE_THREADS ?= 8
ECO2_SCRIPTS := $(addprefix $(ECO2_FLOW_DIR)/,edits.tcl route.tcl used_spares.csv moved_pins.csv)

$(ECO2_STAGE)/scratch.def: $(ECO2_START_DEF) $(ECO2_SCRIPTS)
	rm -rf $(ECO2_STAGE)
	mkdir -p $(ECO2_STAGE)
	ECO2_LEFS="$(ECO2_LEFS)" ECO2_START_DEF=$(ECO2_START_DEF) ECO2_EDITS=$(ECO2_FLOW_DIR)/edits.tcl \
	ECO2_SPARES=$(ECO2_SPARES) ECO2_MOVED=$(ECO2_MOVED) ECO2_DIR=$(ECO2_STAGE) \
	$(call pnr_run_threads,$(ECO2_ROUTE_THREADS)) $(ECO2_FLOW_DIR)/route.tcl > $(ECO2_STAGE)/route.log 2>&1 \
	  || { tail -n 30 $(ECO2_STAGE)/route.log; exit 1; }
	grep "^ECO2\|violations are left\|GRT-0018" $(ECO2_STAGE)/route.log

$(ECO2_STAGE)/bobbin_tpf.def: $(ECO2_STAGE)/scratch.def scripts/def_splice.py
	$(PYTHON) scripts/def_splice.py --base $(ECO2_START_DEF) --scratch $< \
	  --rerouted $(ECO2_STAGE)/rerouted.txt --branched $(ECO2_STAGE)/branched.txt \
	  --output $@ --report $(ECO2_STAGE)/changed_nets.csv --marks $(ECO2_STAGE)/new_wiring.txt

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_STAGE)/bobbin_tpf.def $(ECO2_FLOW_DIR)/load.tcl $(ECO2_BASE_RESULTS)/6_1_fill.sdc $(ECO2_SDC)
	mkdir -p $(ECO2_RESULTS)
	ECO2_LEFS="$(ECO2_LEFS)" ECO2_DEF=$< ECO2_ODB=$@ \
	$(PNR_RUN) $(ECO2_FLOW_DIR)/load.tcl > $(ECO2_STAGE)/load.log 2>&1 || { tail -n 20 $(ECO2_STAGE)/load.log; exit 1; }
	cat $(ECO2_BASE_RESULTS)/6_1_fill.sdc $(ECO2_SDC) > $(ECO2_RESULTS)/6_1_fill.sdc

$(ECO2_RESULTS)/6_1_fill.sdc: $(ECO2_RESULTS)/6_1_fill.odb
	test -f $@

.PHONY: eco2-route eco2-stage
eco2-route: $(ECO2_STAGE)/bobbin_tpf.def
eco2-stage: $(ECO2_RESULTS)/6_1_fill.odb

# FINAL STAGE AND GDS
# The base's flow configuration and lane views; the lanes' GDS is release 2.1's.
ECO2_FLOW = $(FLOW_MAKE) \
  DESIGN_CONFIG=$(CURDIR)/$(ECO2_FLOW_DIR)/config.mk \
  PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(ECO2_WORK) \
  TOP_NETLIST=$(abspath $(BASE_TOP_BUILD)/synth_depth1/bobbin_tpf.v) \
  TOP_LANE_LEF=$(abspath $(ECO2_LANE_VIEWS)/tpf_lane.lef) \
  TOP_LANE_LIB=$(abspath $(ECO2_LANE_VIEWS)/tpf_lane_SS.lib) \
  TOP_LANE_LIB_FAST=$(abspath $(ECO2_LANE_VIEWS)/tpf_lane_FF.lib) \
  DONT_USE_CELLS='$(TOP_FLOW_DONT_USE)'

# Not in the hand-off make, whose release 1.0 rules serve the same files
ifneq ($(TOP_BUILD),$(ECO2_BUILD))
$(ECO2_FINAL)/bobbin_tpf.gds: $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_LANE_VIEWS)/tpf_lane.gds
	$(ECO2_FLOW) CORNERS='slow fast' ADDITIONAL_GDS=$(abspath $(ECO2_LANE_VIEWS)/tpf_lane.gds) GDS_ALLOW_EMPTY='fake.*' \
	  do-6_report do-gds
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/bobbin_tpf.def
	cp $(ECO2_RESULTS)/6_final.gds $@

$(ECO2_FINAL)/bobbin_tpf.def $(addprefix $(ECO2_RESULTS)/6_final.,odb def v sdc gds): $(ECO2_FINAL)/bobbin_tpf.gds
	test -f $@
endif

.PHONY: eco2-final
eco2-final: $(ECO2_FINAL)/bobbin_tpf.gds

# VIEWS AND HAND-OFF OF THE ECO LAYOUT
# Release 1.0's rules in a make of their own with the level's folders. The route stage and the
# copies made for synthesis are taken as built (-o), so that this make never reaches back into
# the layout flow, while a newer final layout still brings the views up to date. The views'
# constraints are the grade's with the ECO's own.
ECO2_FLOW_SDC := $(ECO2_BUILD)/constraints/bobbin_tpf.sdc
ECO2_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(ECO2_BUILD) TOP_SDC=$(ECO2_FLOW_SDC) \
  TOP_CONFIG=$(ECO2_FLOW_DIR)/config.mk TOP_RTL='$(ECO2_TOP_RTL)' TOP_LANE_VIEWS=$(BASE_LANE_BUILD)/views \
  ABSTRACT_BUILD=$(ECO2_BUILD)/abstract \
  $(addprefix -o ,$(ECO2_RESULTS)/5_route.odb $(ECO2_NETLIST) \
    $(addprefix $(ECO2_BUILD)/lane_views/tpf_lane,.gds .lef _SS.lib _FF.lib))

$(ECO2_FLOW_SDC): $(GRADE_CONSTRAINTS)/bobbin_tpf.sdc $(ECO2_SDC)
	mkdir -p $(dir $@)
	cat $^ > $@

.PHONY: eco2-handoff
eco2-handoff: eco2-synth eco2-final $(ECO2_FLOW_SDC)
	$(ECO2_TOP_MAKE) top-handoff

# RELEASE 2.1 KEPT
# The rebuilt base lane and top must equal release 2.1's layouts by the hashes taken from the
# rebuild of its release commit (runs/release_2_1.rst).
RELEASE_2_1_HASHES := runs/release_2_1.sha256

.PHONY: check-release-2-1-layouts check-release-2-1-layouts-case

check-release-2-1-layouts: base-lane-final base-top-final
	sha256sum --check $(RELEASE_2_1_HASHES)

# A hash list with one changed digit must fail.
check-release-2-1-layouts-case:
	@mkdir -p build/checks/cases
	@if sha256sum --check tests/cases/eco2/release_2_1_changed.sha256 > build/checks/cases/release_2_1_layouts.log 2>&1; then \
	  echo "CASE FAIL release_2_1_layouts: the changed hash passed"; exit 1; \
	elif ! grep -q "tpf_lane_1200_spares/final/tpf_lane.def: FAILED" build/checks/cases/release_2_1_layouts.log; then \
	  echo "CASE FAIL release_2_1_layouts: failed without the expected miss"; cat build/checks/cases/release_2_1_layouts.log; exit 1; \
	else \
	  echo "CASE PASS release_2_1_layouts: rejected, $$(grep -m1 FAILED build/checks/cases/release_2_1_layouts.log)"; \
	fi

# SIGN-OFF OF THE ECO LEVEL
# On a built base: the level's own layout, views and sign-off run.
.PHONY: signoff-eco2 bench-eco2
signoff-eco2: eco2-src eco2-synth eco2-final eco2-handoff
	$(SIGNOFF) run signoff/bobbin_tpf_1200_eco2.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bobbin_tpf_1200_eco2_full

# The sign-off groups that CI runs
bench-eco2: eco2-src
	$(SIGNOFF) run signoff/bobbin_tpf_1200_eco2.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/bobbin_tpf_1200_eco2.bench

# PICTURE
# The whole top and the cone, from x 110 to 185 um and y 62 to 96 um
ECO2_IMAGE := $(ECO2_FINAL)/bobbin_tpf_eco2.png
ECO2_CONE_IMAGE := $(ECO2_FINAL)/bobbin_tpf_eco2_cone.png

.PHONY: eco2-image
eco2-image: $(ECO2_FINAL)/bobbin_tpf.def
	IMAGE_LEF='$(ECO2_LEFS)' IMAGE_DEF=$(ECO2_FINAL)/bobbin_tpf.def IMAGE_MARKS=$(ECO2_STAGE)/new_wiring.txt \
	IMAGE_SPARES=$(ECO2_SPARES) IMAGE_PNG=$(abspath $(ECO2_IMAGE)) IMAGE_CONE_PNG=$(abspath $(ECO2_CONE_IMAGE)) \
	IMAGE_AREA='110 62 185 96' $(IMAGE_RUN) $(ECO2_FLOW_DIR)/image.tcl > $(ECO2_FINAL)/image.log 2>&1 \
	  || { tail -n 5 $(ECO2_FINAL)/image.log; exit 1; }
	grep '^ECO2 image' $(ECO2_FINAL)/image.log

# NEW PATHS ON THE ECO LAYOUT
# The slack of the ECO's paths with the extracted parasitics, for the run record.
.PHONY: eco2-paths
eco2-paths: $(ECO2_FINAL)/bobbin_tpf.def
	PATHS_SLOW_LIBERTY="$(call eco2_liberty,SS)" PATHS_FAST_LIBERTY="$(call eco2_liberty,FF)" \
	PATHS_ODB=$(ECO2_RESULTS)/6_final.odb PATHS_SPEF=$(ECO2_FINAL)/bobbin_tpf.spef \
	PATHS_SDC="$(GRADE_CONSTRAINTS)/bobbin_tpf_func.sdc $(ECO2_SDC)" PATHS_REPORT=$(ECO2_STAGE)/paths.txt \
	$(PNR_RUN) $(ECO2_FLOW_DIR)/paths.tcl > $(ECO2_STAGE)/paths.log 2>&1 || { tail -n 20 $(ECO2_STAGE)/paths.log; exit 1; }
	cat $(ECO2_STAGE)/paths.txt

# PLAN FIGURES
# Route lengths, changed nets and estimated slack of the ECO's paths on release 2.1's routed
# top, for the plan. Nothing is written back.
eco2_liberty = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
  $(BASE_LANE_BUILD)/views/tpf_lane_$(1).lib

.PHONY: eco2-plan
eco2-plan:
	mkdir -p $(ECO2_BUILD)/plan
	PLAN_SLOW_LIBERTY="$(call eco2_liberty,SS)" PLAN_FAST_LIBERTY="$(call eco2_liberty,FF)" \
	PLAN_ODB=$(ECO2_BASE_RESULTS)/6_final.odb PLAN_SDC="$(GRADE_CONSTRAINTS)/bobbin_tpf_func.sdc $(ECO2_SDC)" \
	PLATFORM_DIR=$(TOP_PLATFORM) PLAN_RC=flow/bobbin_tpf/layer_rc.tcl PLAN_EDITS=$(ECO2_FLOW_DIR)/edits.tcl PLAN_SPARES=$(ECO2_SPARES) \
	PLAN_MOVED=$(ECO2_MOVED) PLAN_REPORT=$(ECO2_BUILD)/plan/plan.txt \
	$(PNR_RUN) $(ECO2_FLOW_DIR)/plan.tcl > $(ECO2_BUILD)/plan/plan.log 2>&1 || { tail -n 20 $(ECO2_BUILD)/plan/plan.log; exit 1; }
	grep -v "^SPARE" $(ECO2_BUILD)/plan/plan.txt

include mk/release_2_2_unit.mk
include mk/release_2_2_masks.mk
include mk/release_2_2_own.mk
