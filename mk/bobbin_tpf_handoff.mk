# TOP LEVEL: VIEWS AND HAND-OFF OF bobbin_tpf
ifndef TOP_RESULTS
include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/bobbin_tpf.mk
endif

TOP_VIEWS = $(TOP_BUILD)/views
TOP_FINAL_ODB = $(TOP_RESULTS)/6_final.odb
TOP_FINAL_SPEF = $(TOP_FINAL)/bobbin_tpf.spef

# Extracted from the final DEF as the sign-off extracts it, with the kit's cut resistances.
$(TOP_FINAL_SPEF): $(TOP_FINAL)/bobbin_tpf.def $(TOP_LANE_LEF) flow/common/extract.tcl
	LAYOUT_LEFS="$(TOP_IMAGE_LEFS)" LAYOUT_DEF=$< LAYOUT_RCX_RULES=$(TOP_PLATFORM)/rcx_patterns.rules LAYOUT_SPEF=$@ \
	$(EXTRACT_RUN) flow/common/extract.tcl > $(TOP_FINAL)/extract.log 2>&1 || { tail -n 20 $(TOP_FINAL)/extract.log; exit 1; }

# LIBRARIES
# Kit cells of one corner in the flow's Vt order, then the lane's own view of that corner.
top_views_liberty = $(foreach vt,$(TOP_VT_LIST),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
  $(TOP_LANE_VIEWS)/tpf_lane_$(1).lib

# VIEWS
# Each corner is written in a session of its own with only that corner loaded, from
# constraints without the driving cell, which would otherwise be counted into every arc.
# The model constraints follow the mode's and take the checks off the reset ports.
TOP_VIEWS_MODEL_SDC = constraints/bobbin_tpf_model.sdc

$(TOP_VIEWS)/bobbin_tpf_views.sdc: $(TOP_SDC)
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS)/bobbin_tpf_%.lib: $(TOP_FINAL_ODB) $(TOP_FINAL_SPEF) $(TOP_LANE_VIEWS)/tpf_lane_%.lib \
  $(TOP_VIEWS)/bobbin_tpf_views.sdc $(TOP_VIEWS_MODEL_SDC) flow/bobbin_tpf/views.tcl
	TOP_VIEWS_LIBERTY="$(call top_views_liberty,$*)" TOP_VIEWS_ODB=$(TOP_FINAL_ODB) \
	TOP_VIEWS_SPEF=$(TOP_FINAL_SPEF) TOP_VIEWS_SDC="$(TOP_VIEWS)/bobbin_tpf_views.sdc $(TOP_VIEWS_MODEL_SDC)" \
	TOP_VIEWS_CORNER=$* TOP_VIEWS_LIB_OUT=$@.part \
	$(PNR_RUN) flow/bobbin_tpf/views.tcl > $(TOP_VIEWS)/bobbin_tpf_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_VIEWS)/bobbin_tpf_$*.log; exit 1; }
	mv $@.part $@

# The abstract blocks the L alone and leaves the notch free (mk/abstract.mk).
$(TOP_VIEWS)/bobbin_tpf.lef: $(ABSTRACT_LEF)
	mkdir -p $(TOP_VIEWS)
	cp $< $@

top-views: $(TOP_VIEWS)/bobbin_tpf.lef $(TOP_VIEWS)/bobbin_tpf_SS.lib $(TOP_VIEWS)/bobbin_tpf_TT.lib \
  $(TOP_VIEWS)/bobbin_tpf_FF.lib

# HAND-OFF
# Netlist, parasitics and constraints as the final stage wrote them, and the merged GDS.
$(TOP_VIEWS)/bobbin_tpf.v: $(TOP_RESULTS)/6_final.v
	mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/bobbin_tpf.spef: $(TOP_FINAL_SPEF)
	mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/bobbin_tpf.sdc: $(TOP_RESULTS)/6_final.sdc
	mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/bobbin_tpf.gds: $(TOP_FINAL)/bobbin_tpf.gds
	mkdir -p $(TOP_VIEWS)
	cp $< $@

top-handoff: top-views $(TOP_VIEWS)/bobbin_tpf.v $(TOP_VIEWS)/bobbin_tpf.spef $(TOP_VIEWS)/bobbin_tpf.sdc \
  $(TOP_VIEWS)/bobbin_tpf.gds

.PHONY: top-views top-handoff
