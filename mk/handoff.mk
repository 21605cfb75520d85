# HAND-OFF OF BOTH LEVELS
# Every view that chip integration takes, gathered from the final layouts into one folder
# with a list of what was built.
ifndef TOP_VIEWS
include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/bobbin_tpf_handoff.mk
endif

# RELEASES
# Release 2.2 is ECO 2 on release 2.1's top, with release 2.1's lane. Release 2.1 is the 1.2 GHz
# grade's base with spare cells and release 2.0 the grade. Their levels are built in makes of
# their own (mk/release_2_2.mk, mk/spares_2_1.mk, mk/grade_1200.mk), so their views are taken as
# those build folders hold them, and make eco2-handoff, base-lane-handoff, base-top-handoff,
# grade-lane-handoff and grade-top-handoff write them. Release 2.1 adds each level's spare list,
# and release 2.2 the top's list marked used and free and the changed-mask list. Release 1.1
# takes the top from the ECO layout. Releases 2.1, 2.0, 1.1 and 1.0 stay buildable with make
# handoff-2.1, handoff-2.0, handoff-1.1 and handoff-1.0.
HANDOFF_RELEASE ?= 2.2

ifeq ($(HANDOFF_RELEASE),2.2)
HANDOFF := build/handoff
HANDOFF_GRADE_LANE := build/tpf_lane_1200_spares
HANDOFF_GRADE_TOP := build/bobbin_tpf_1200_eco2
HANDOFF_LANE_TARGET := base-lane-handoff
HANDOFF_TOP_TARGET := eco2-handoff
HANDOFF_TOP_CONSTRAINTS := constraints/eco2
else ifeq ($(HANDOFF_RELEASE),2.1)
HANDOFF := build/handoff_2_1
HANDOFF_GRADE_LANE := build/tpf_lane_1200_spares
HANDOFF_GRADE_TOP := build/bobbin_tpf_1200_spares
HANDOFF_LANE_TARGET := base-lane-handoff
HANDOFF_TOP_TARGET := base-top-handoff
else ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF := build/handoff_2_0
HANDOFF_GRADE_LANE := build/tpf_lane_1200
HANDOFF_GRADE_TOP := build/bobbin_tpf_1200
HANDOFF_LANE_TARGET := grade-lane-handoff
HANDOFF_TOP_TARGET := grade-top-handoff
endif

ifneq ($(filter 2.0 2.1 2.2,$(HANDOFF_RELEASE)),)
HANDOFF_CONSTRAINTS := constraints/grade_1200
HANDOFF_LANE_VIEWS := $(HANDOFF_GRADE_LANE)/views
HANDOFF_LANE_ODB := $(HANDOFF_GRADE_LANE)/flow/results/asap7/tpf_lane/base/6_final.odb
HANDOFF_TOP_VIEWS := $(HANDOFF_GRADE_TOP)/views
HANDOFF_TOP_LEF := $(HANDOFF_GRADE_TOP)/abstract/bobbin_tpf.lef
HANDOFF_TOP_ODB := $(HANDOFF_GRADE_TOP)/flow/results/asap7/bobbin_tpf/base/6_final.odb
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF := build/handoff_1_1
HANDOFF_TOP_VIEWS := $(ECO_VIEWS)
HANDOFF_TOP_ODB := $(ECO_FINAL_ODB)
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF := build/handoff_1_0
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)
HANDOFF_TOP_ODB := $(TOP_FINAL_ODB)
else
$(error Releases 2.2, 2.1, 2.0, 1.1 and 1.0 have a hand-off, $(HANDOFF_RELEASE) has none)
endif

ifeq ($(filter 2.0 2.1 2.2,$(HANDOFF_RELEASE)),)
HANDOFF_CONSTRAINTS := constraints
HANDOFF_LANE_VIEWS := $(LANE_VIEWS)
HANDOFF_LANE_ODB := $(LANE_FINAL_ODB)
HANDOFF_TOP_LEF := $(HANDOFF_TOP_VIEWS)/bobbin_tpf.lef
endif
HANDOFF_TOP_CONSTRAINTS ?= $(HANDOFF_CONSTRAINTS)

# FILES
HANDOFF_LANE := $(HANDOFF)/tpf_lane
HANDOFF_TOP := $(HANDOFF)/bobbin_tpf
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

HANDOFF_LANE_COPIES := $(addprefix $(HANDOFF_LANE)/tpf_lane,.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_LANE_SDC := $(HANDOFF_MODES:%=$(HANDOFF_LANE)/tpf_lane_%.sdc)
HANDOFF_LANE_FILES := $(HANDOFF_LANE_COPIES) $(HANDOFF_LANE_SDC)

HANDOFF_TOP_COPIES := $(addprefix $(HANDOFF_TOP)/bobbin_tpf,.gds .v .spef $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_TOP_SDC := $(HANDOFF_MODES:%=$(HANDOFF_TOP)/bobbin_tpf_%.sdc)
HANDOFF_TOP_FILES := $(HANDOFF_TOP)/bobbin_tpf.gds $(HANDOFF_TOP)/bobbin_tpf.lef \
  $(filter-out %.gds,$(HANDOFF_TOP_COPIES)) $(HANDOFF_TOP_SDC)

# Spare lists of release 2.1, written from each level's final layout by the spare check.
# Release 2.2 keeps the lane's and gives the top's marked used and free, with the changed masks.
ifneq ($(filter 2.1 2.2,$(HANDOFF_RELEASE)),)
HANDOFF_LANE_FILES += $(HANDOFF_LANE)/tpf_lane_spares.csv
HANDOFF_TOP_FILES += $(HANDOFF_TOP)/bobbin_tpf_spares.csv

$(HANDOFF_LANE)/tpf_lane_spares.csv: $(HANDOFF_GRADE_LANE)/spares/spare_list.csv
	mkdir -p $(dir $@)
	cp $< $@
endif

ifeq ($(HANDOFF_RELEASE),2.1)
HANDOFF_SPARE_LISTS := base-spare-lists

$(HANDOFF_TOP)/bobbin_tpf_spares.csv: $(HANDOFF_GRADE_TOP)/spares/spare_list.csv
	mkdir -p $(dir $@)
	cp $< $@
endif

ifeq ($(HANDOFF_RELEASE),2.2)
ECO2_SPARE_LIST ?= build/bobbin_tpf_1200_eco2/spares/spare_list.csv
ECO2_MASK_LIST ?= build/bobbin_tpf_1200_eco2/handoff_masks/changed_masks.csv
HANDOFF_SPARE_LISTS := base-spare-lists eco2-check-spares eco2-mask-list
HANDOFF_TOP_FILES += $(HANDOFF_TOP)/bobbin_tpf_changed_masks.csv

$(HANDOFF_TOP)/bobbin_tpf_spares.csv: $(ECO2_SPARE_LIST)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/bobbin_tpf_changed_masks.csv: $(ECO2_MASK_LIST)
	mkdir -p $(dir $@)
	cp $< $@
endif

HANDOFF_LANE_SOURCES := $(HANDOFF_LANE_COPIES:$(HANDOFF_LANE)/%=$(HANDOFF_LANE_VIEWS)/%)
HANDOFF_TOP_SOURCES := $(HANDOFF_TOP_COPIES:$(HANDOFF_TOP)/%=$(HANDOFF_TOP_VIEWS)/%) $(HANDOFF_TOP_LEF)

# A folder that last held another release, or views from other folders, is written anew.
# The stamp changes only when its text does, so an unchanged hand-off is not copied again.
HANDOFF_STAMP := $(HANDOFF)/release.txt
HANDOFF_STAMP_TEXT := release $(HANDOFF_RELEASE) from $(HANDOFF_LANE_VIEWS) $(HANDOFF_LANE_ODB) \
  $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_LEF) $(HANDOFF_TOP_ODB) $(HANDOFF_CONSTRAINTS)

$(HANDOFF_STAMP): handoff-stamp
	@mkdir -p $(HANDOFF)
	@echo '$(HANDOFF_STAMP_TEXT)' | cmp -s - $@ || echo '$(HANDOFF_STAMP_TEXT)' > $@

# LANE VIEWS
$(HANDOFF_LANE_COPIES): $(HANDOFF_LANE)/%: $(HANDOFF_LANE_VIEWS)/% $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_LANE)
	cp $< $@

# Each mode's constraints are read on the final layout and written back with the port
# budgets resolved against its clock tree, so they stand without the sign-off helpers.
$(HANDOFF_LANE_SDC): $(HANDOFF_LANE)/tpf_lane_%.sdc: $(HANDOFF_LANE_VIEWS)/tpf_lane.spef \
  $(HANDOFF_CONSTRAINTS)/tpf_lane_%.sdc $(HANDOFF_CONSTRAINTS)/tpf_lane_flow.sdc flow/common/write_mode_sdc.tcl \
  $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_LANE)
	MODE_LIBERTY="$(call lane_liberty,SS) $(LANE_MACRO_LIB)" LAYOUT_ODB=$(HANDOFF_LANE_ODB) \
	LAYOUT_SPEF=$(HANDOFF_LANE_VIEWS)/tpf_lane.spef MODE_SDC=$(HANDOFF_CONSTRAINTS)/tpf_lane_$*.sdc MODE_SDC_OUT=$@ \
	$(PNR_RUN) flow/common/write_mode_sdc.tcl > $(HANDOFF)/tpf_lane_$*_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/tpf_lane_$*_sdc.log; rm -f $@; exit 1; }

# TOP VIEWS
$(HANDOFF_TOP_COPIES): $(HANDOFF_TOP)/%: $(HANDOFF_TOP_VIEWS)/% $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_TOP)
	cp $< $@

$(HANDOFF_TOP)/bobbin_tpf.lef: $(HANDOFF_TOP_LEF) $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_TOP)
	cp $< $@

# The top is timed with the lane's slow view of the same release.
HANDOFF_TOP_LIBERTY = $(filter-out %/tpf_lane_SS.lib,$(call top_views_liberty,SS)) $(HANDOFF_LANE_VIEWS)/tpf_lane_SS.lib

$(HANDOFF_TOP_SDC): $(HANDOFF_TOP)/bobbin_tpf_%.sdc: $(HANDOFF_TOP_VIEWS)/bobbin_tpf.spef \
  $(HANDOFF_TOP_CONSTRAINTS)/bobbin_tpf_%.sdc $(HANDOFF_CONSTRAINTS)/bobbin_tpf.sdc $(HANDOFF_LANE_VIEWS)/tpf_lane_SS.lib \
  flow/common/write_mode_sdc.tcl $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_TOP)
	MODE_LIBERTY="$(HANDOFF_TOP_LIBERTY)" LAYOUT_ODB=$(HANDOFF_TOP_ODB) \
	LAYOUT_SPEF=$(HANDOFF_TOP_VIEWS)/bobbin_tpf.spef MODE_SDC=$(HANDOFF_TOP_CONSTRAINTS)/bobbin_tpf_$*.sdc MODE_SDC_OUT=$@ \
	$(PNR_RUN) flow/common/write_mode_sdc.tcl > $(HANDOFF)/bobbin_tpf_$*_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/bobbin_tpf_$*_sdc.log; rm -f $@; exit 1; }

# GRADE VIEWS
# No rule of this make writes the grade's views, so every one of them must exist and be
# no older than the final layout it was written from. The top's layout must be no older
# than the lane's, whose views it was built with.
# $(call handoff_current,LAYOUT,FILES,TARGET)
handoff_current = for file in $(1) $(2); do \
    [ -f $$file ] || { echo "HANDOFF FAIL: no $$file, make $(3) writes it"; exit 1; }; \
  done; \
  for file in $(2); do \
    if [ $$file -ot $(1) ]; then echo "HANDOFF FAIL: $$file is older than $(1), make $(3) writes it again"; exit 1; fi; \
  done

handoff-check:
ifneq ($(filter 2.0 2.1 2.2,$(HANDOFF_RELEASE)),)
	@$(call handoff_current,$(HANDOFF_LANE_ODB),$(HANDOFF_LANE_SOURCES),$(HANDOFF_LANE_TARGET))
	@$(call handoff_current,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SOURCES),$(HANDOFF_TOP_TARGET))
	@$(call handoff_current,$(HANDOFF_LANE_ODB),$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_TARGET))
	@echo "HANDOFF release $(HANDOFF_RELEASE): every view of both levels is current"
endif

# LIST
$(HANDOFF)/handoff.txt: $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES) | handoff-check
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

handoff: $(HANDOFF_SPARE_LISTS) handoff-check $(HANDOFF)/handoff.txt

handoff-2.1 handoff-2.0 handoff-1.1 handoff-1.0:
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=$(patsubst handoff-%,%,$@)

# BAD INPUTS
# A grade view older than its layout, and one that is missing
HANDOFF_CASES := build/handoff_cases

# handoff_expect_fail NAME,COMMAND,PATTERN: the command must fail and print PATTERN.
define handoff_expect_fail
	@if ( $(2) ) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; tail -n 20 $(HANDOFF_CASES)/$(1).log; exit 1; \
	elif ! grep -q -e '$(strip $(3))' $(HANDOFF_CASES)/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected miss"; tail -n 10 $(HANDOFF_CASES)/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(strip $(3))' $(HANDOFF_CASES)/$(1).log)"; \
	fi
endef

handoff-cases:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)/views
	touch -d '1 hour ago' $(HANDOFF_CASES)/views/tpf_lane.v
	touch $(HANDOFF_CASES)/6_final.odb $(HANDOFF_CASES)/views/tpf_lane.lef
	$(call handoff_expect_fail,handoff_old_view,$(call handoff_current,$(HANDOFF_CASES)/6_final.odb,\
	  $(HANDOFF_CASES)/views/tpf_lane.lef $(HANDOFF_CASES)/views/tpf_lane.v,grade-lane-handoff),\
	  HANDOFF FAIL: $(HANDOFF_CASES)/views/tpf_lane.v is older than)
	$(call handoff_expect_fail,handoff_missing_view,$(call handoff_current,$(HANDOFF_CASES)/6_final.odb,\
	  $(HANDOFF_CASES)/views/tpf_lane.lef $(HANDOFF_CASES)/views/tpf_lane.gds,grade-lane-handoff),\
	  HANDOFF FAIL: no $(HANDOFF_CASES)/views/tpf_lane.gds)

cases: handoff-cases

.PHONY: handoff handoff-2.0 handoff-1.1 handoff-1.0 handoff-check handoff-stamp handoff-cases
