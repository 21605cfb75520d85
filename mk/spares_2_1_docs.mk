# PICTURE AND FIX MEASUREMENTS OF THE BASE
# Both read the base's final layouts as the build folders hold them and build nothing, so a
# missing or stale layout fails the script that reads it.
BASE_LANE_REPORTS = $(BASE_LANE_BUILD)/flow/reports/asap7/tpf_lane/base
BASE_TOP_REPORTS = $(BASE_TOP_BUILD)/flow/reports/asap7/bobbin_tpf/base
BASE_TOP_RESULTS = $(BASE_TOP_BUILD)/flow/results/asap7/bobbin_tpf/base
BASE_LANE_RESULTS = $(BASE_LANE_BUILD)/flow/results/asap7/tpf_lane/base

.PHONY: base-top-spare-image base-spare-fixes base-spare-fixes-lane base-spare-fixes-top

# SPARE PICTURE
BASE_SPARE_IMAGE = $(BASE_TOP_BUILD)/final/bobbin_tpf_spares.png
BASE_SPARE_IMAGE_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BASE_TOP_BUILD)/lane_views/tpf_lane.lef

base-top-spare-image:
	@mkdir -p $(dir $(BASE_SPARE_IMAGE))
	@rm -f $(BASE_SPARE_IMAGE)
	IMAGE_LEF='$(BASE_SPARE_IMAGE_LEFS)' IMAGE_DEF=$(BASE_TOP_BUILD)/final/bobbin_tpf.def \
	SPARE_PLAN=$(BASE_TOP_REPORTS)/spares.csv SPARE_LANE_PLAN=$(BASE_LANE_REPORTS)/spares.csv \
	IMAGE_PNG=$(abspath $(BASE_SPARE_IMAGE)) IMAGE_WIDTH=1200 \
	$(IMAGE_RUN) flow/common/spare_image.tcl > $(BASE_TOP_BUILD)/final/spare_image.log 2>&1 \
	  || { tail -n 5 $(BASE_TOP_BUILD)/final/spare_image.log; exit 1; }
	grep '^Spare image' $(BASE_TOP_BUILD)/final/spare_image.log

# WORKED FIXES
# Each level's final database with its routed parasitics, setup at SS and hold at FF, under
# the grade's functional constraints. The fixes are made in memory and timed with placement
# parasitics from the flow's layer values.
spare_fixes = FIX_LEVEL=$(1) FIX_SLOW_LIBERTY='$(call flat_liberty,SS) $(2)' \
  FIX_FAST_LIBERTY='$(call flat_liberty,FF) $(subst _SS,_FF,$(2))' FIX_ODB=$(3) FIX_SPEF=$(4) \
  FIX_SDC=$(5) FIX_RC=$(6) PLATFORM_DIR=$(TOP_PLATFORM) SPARES_TCL=flow/common/spares.tcl \
  FIX_REPORT=$(7) $(PNR_RUN) flow/common/spare_fixes.tcl

# spare_fixes_run COMMAND,LOG,REPORT: the result lines, or the last lines on a failure
define spare_fixes_run
	@mkdir -p $(dir $(2))
	@rm -f $(3)
	@if $(1) > $(2) 2>&1; then \
	  grep -E '^(CONE|GROUP|ROUTE|REFERENCE|TAP|PAIR|SOURCE|SCAN|HOLD|PATH .*: cells|FIXES)' $(2); \
	else \
	  tail -n 5 $(2); exit 1; \
	fi
endef

BASE_LANE_FIXES = $(BASE_LANE_BUILD)/spares/fixes_lane.txt
BASE_TOP_FIXES = $(BASE_TOP_BUILD)/spares/fixes_top.txt

base-spare-fixes: base-spare-fixes-lane base-spare-fixes-top

base-spare-fixes-lane:
	$(call spare_fixes_run,$(call spare_fixes,lane,,$(BASE_LANE_RESULTS)/6_final.odb,$(BASE_LANE_BUILD)/final/tpf_lane.spef,$(GRADE_CONSTRAINTS)/tpf_lane_func.sdc,flow/tpf_lane/layer_rc.tcl,$(BASE_LANE_FIXES)),$(BASE_LANE_BUILD)/spares/fixes_lane.log,$(BASE_LANE_FIXES))

base-spare-fixes-top:
	$(call spare_fixes_run,$(call spare_fixes,top,$(BASE_LANE_BUILD)/views/tpf_lane_SS.lib,$(BASE_TOP_RESULTS)/6_final.odb,$(BASE_TOP_BUILD)/final/bobbin_tpf.spef,$(GRADE_CONSTRAINTS)/bobbin_tpf_func.sdc,flow/bobbin_tpf/layer_rc.tcl,$(BASE_TOP_FIXES)),$(BASE_TOP_BUILD)/spares/fixes_top.log,$(BASE_TOP_FIXES))
