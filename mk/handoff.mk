# HAND-OFF OF BOTH LEVELS
# Every view that chip integration takes, gathered from the final layouts into one folder
# with a list of what was built.
ifndef TOP_VIEWS
include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/bobbin_tpf_handoff.mk
endif

# Release 1.1 takes the top from the ECO layout. Release 1.0's views stay buildable with
# make handoff-1.0, which writes them to a folder of their own.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF := build/handoff_1_0
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)
HANDOFF_TOP_ODB := $(TOP_FINAL_ODB)
else
HANDOFF := build/handoff
HANDOFF_TOP_VIEWS := $(ECO_VIEWS)
HANDOFF_TOP_ODB := $(ECO_FINAL_ODB)
endif
HANDOFF_LANE := $(HANDOFF)/tpf_lane
HANDOFF_TOP := $(HANDOFF)/bobbin_tpf
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

HANDOFF_LANE_FILES := $(addprefix $(HANDOFF_LANE)/tpf_lane,.gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/bobbin_tpf,.gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# LANE VIEWS
$(HANDOFF_LANE)/tpf_lane.%: $(LANE_VIEWS)/tpf_lane.%
	mkdir -p $(HANDOFF_LANE)
	cp $< $@

$(HANDOFF_LANE)/tpf_lane_%.lib: $(LANE_VIEWS)/tpf_lane_%.lib
	mkdir -p $(HANDOFF_LANE)
	cp $< $@

# Each mode's constraints are read on the final layout and written back with the port
# budgets resolved against its clock tree, so they stand without the sign-off helpers.
$(HANDOFF_LANE)/tpf_lane_%.sdc: $(LANE_VIEWS)/tpf_lane.spef constraints/tpf_lane_%.sdc constraints/tpf_lane_flow.sdc \
  flow/common/write_mode_sdc.tcl
	mkdir -p $(HANDOFF_LANE)
	MODE_LIBERTY="$(call lane_liberty,SS) $(LANE_MACRO_LIB)" LAYOUT_ODB=$(LANE_FINAL_ODB) \
	LAYOUT_SPEF=$(LANE_VIEWS)/tpf_lane.spef MODE_SDC=constraints/tpf_lane_$*.sdc MODE_SDC_OUT=$@ \
	$(PNR_RUN) flow/common/write_mode_sdc.tcl > $(HANDOFF)/tpf_lane_$*_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/tpf_lane_$*_sdc.log; rm -f $@; exit 1; }

# TOP VIEWS
$(HANDOFF_TOP)/bobbin_tpf.%: $(HANDOFF_TOP_VIEWS)/bobbin_tpf.%
	mkdir -p $(HANDOFF_TOP)
	cp $< $@

$(HANDOFF_TOP)/bobbin_tpf_%.lib: $(HANDOFF_TOP_VIEWS)/bobbin_tpf_%.lib
	mkdir -p $(HANDOFF_TOP)
	cp $< $@

$(HANDOFF_TOP)/bobbin_tpf_%.sdc: $(HANDOFF_TOP_VIEWS)/bobbin_tpf.spef constraints/bobbin_tpf_%.sdc $(TOP_SDC) \
  $(TOP_LANE_VIEWS)/tpf_lane_SS.lib flow/common/write_mode_sdc.tcl
	mkdir -p $(HANDOFF_TOP)
	MODE_LIBERTY="$(call top_views_liberty,SS)" LAYOUT_ODB=$(HANDOFF_TOP_ODB) \
	LAYOUT_SPEF=$(HANDOFF_TOP_VIEWS)/bobbin_tpf.spef MODE_SDC=constraints/bobbin_tpf_$*.sdc MODE_SDC_OUT=$@ \
	$(PNR_RUN) flow/common/write_mode_sdc.tcl > $(HANDOFF)/bobbin_tpf_$*_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/bobbin_tpf_$*_sdc.log; rm -f $@; exit 1; }

# LIST
$(HANDOFF)/handoff.txt: $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES)
	commit=$$(git rev-parse --short=7 HEAD); \
	changed=$$(git status --porcelain --untracked-files=no | cut -c4- | tr '\n' ' '); \
	cd $(HANDOFF) && { \
	  echo "Hand-off views of bobbin_tpf release $(HANDOFF_RELEASE), commit $$commit"; \
	  if [ -n "$$changed" ]; then echo "Tracked files changed since that commit when this list was written: $$changed"; fi; \
	  echo; \
	  for file in $(patsubst $(HANDOFF)/%,%,$^); do \
	    printf '%-32s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16); \
	  done; \
	} > handoff.txt
	cat $@

handoff: $(HANDOFF)/handoff.txt

handoff-1.0:
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.0

.PHONY: handoff handoff-1.0
