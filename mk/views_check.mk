# OWN CHECKS: LIBERTY VIEWS OF BOTH LEVELS
ifndef TOOLS_DIR
include tools/tools.mk
endif
ifeq ($(filter %tpf_lane.mk,$(MAKEFILE_LIST)),)
include mk/tpf_lane.mk
endif
ifeq ($(filter %bobbin_tpf_handoff.mk,$(MAKEFILE_LIST)),)
include mk/bobbin_tpf_handoff.mk
endif

VIEWS_CHECK_BUILD ?= build/views_check

# Views under test, slowest corner first, each list replaceable on the command line
VIEWS_CHECK_TOP ?= $(foreach corner,SS TT FF,$(TOP_VIEWS)/bobbin_tpf_$(corner).lib)
VIEWS_CHECK_LANE ?= $(foreach corner,SS TT FF,$(LANE_VIEWS)/tpf_lane_$(corner).lib)

# The lane's resets arrive synchronised in their own clocks, so only the top's are named.
VIEWS_TOP_ASYNCHRONOUS = rst_core_n rst_phy_n rst_reg_n
VIEWS_CHECK_RUN = $(PYTHON) scripts/check_views.py

# views_expect_miss NAME,COMMAND,PATTERN: the command must fail and print PATTERN.
define views_expect_miss
	@mkdir -p $(VIEWS_CHECK_BUILD)/cases
	@if $(2) > $(VIEWS_CHECK_BUILD)/cases/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; tail -n 20 $(VIEWS_CHECK_BUILD)/cases/$(1).log; exit 1; \
	elif ! grep -q -e '$(3)' $(VIEWS_CHECK_BUILD)/cases/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected miss"; tail -n 10 $(VIEWS_CHECK_BUILD)/cases/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(3)' $(VIEWS_CHECK_BUILD)/cases/$(1).log)"; \
	fi
endef

.PHONY: check-views check-views-case

check-views: $(VIEWS_CHECK_TOP) $(VIEWS_CHECK_LANE) scripts/check_views.py
	@failed=0; \
	$(VIEWS_CHECK_RUN) $(addprefix --asynchronous ,$(VIEWS_TOP_ASYNCHRONOUS)) $(VIEWS_CHECK_TOP) \
	  || failed=$$((failed + 1)); \
	$(VIEWS_CHECK_RUN) $(VIEWS_CHECK_LANE) || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# BAD VIEWS
# Top views written from the mode constraints alone, a fast view from a session that read
# the slow Liberty last, one from a session with both corners defined, a view that is
# missing and one cut short. Each is checked against the slow view that make writes. Where
# the cut falls decides whether the parser finds an open group or a statement cut short.
VIEWS_CASE = $(VIEWS_CHECK_BUILD)/case
VIEWS_CASE_SLOW = $(TOP_VIEWS)/bobbin_tpf_SS.lib
VIEWS_CASE_MODEL_SDC = $(VIEWS_CASE)/bobbin_tpf_views.sdc $(TOP_VIEWS_MODEL_SDC)

# views_case_write CORNER,LIBERTY,SDC,OUTPUT
views_case_write = TOP_VIEWS_LIBERTY="$(2)" TOP_VIEWS_ODB=$(TOP_FINAL_ODB) TOP_VIEWS_SPEF=$(TOP_FINAL_SPEF) \
  TOP_VIEWS_SDC="$(3)" TOP_VIEWS_CORNER=$(1) TOP_VIEWS_LIB_OUT=$(4) \
  $(PNR_RUN) flow/bobbin_tpf/views.tcl > $(4).log 2>&1 || { tail -n 30 $(4).log; exit 1; }

check-views-case: $(TOP_FINAL_ODB) $(TOP_FINAL_SPEF) $(foreach corner,SS TT FF,$(TOP_LANE_VIEWS)/tpf_lane_$(corner).lib) \
  $(VIEWS_CASE_SLOW) $(TOP_SDC) $(TOP_VIEWS_MODEL_SDC) flow/bobbin_tpf/views.tcl tests/cases/views/two_corners.tcl \
  scripts/check_views.py
	rm -rf $(VIEWS_CASE)
	mkdir -p $(VIEWS_CASE)/mode_only
	grep -v set_driving_cell $(TOP_SDC) > $(VIEWS_CASE)/bobbin_tpf_views.sdc
	$(call views_case_write,SS,$(call top_views_liberty,SS),$(VIEWS_CASE)/bobbin_tpf_views.sdc,$(VIEWS_CASE)/mode_only/bobbin_tpf_SS.lib)
	$(call views_case_write,TT,$(call top_views_liberty,TT),$(VIEWS_CASE)/bobbin_tpf_views.sdc,$(VIEWS_CASE)/mode_only/bobbin_tpf_TT.lib)
	$(call views_case_write,FF,$(call top_views_liberty,FF),$(VIEWS_CASE)/bobbin_tpf_views.sdc,$(VIEWS_CASE)/mode_only/bobbin_tpf_FF.lib)
	$(call views_case_write,FF,$(call top_views_liberty,FF) $(call top_views_liberty,SS),$(VIEWS_CASE_MODEL_SDC),$(VIEWS_CASE)/slow_last_FF.lib)
	VIEWS_SLOW_LIBERTY="$(call top_views_liberty,SS)" VIEWS_FAST_LIBERTY="$(call top_views_liberty,FF)" \
	TOP_VIEWS_ODB=$(TOP_FINAL_ODB) TOP_VIEWS_SPEF=$(TOP_FINAL_SPEF) TOP_VIEWS_SDC="$(VIEWS_CASE_MODEL_SDC)" \
	TOP_VIEWS_LIB_OUT=$(VIEWS_CASE)/two_corners_FF.lib $(PNR_RUN) tests/cases/views/two_corners.tcl \
	  > $(VIEWS_CASE)/two_corners_FF.lib.log 2>&1 || { tail -n 30 $(VIEWS_CASE)/two_corners_FF.lib.log; exit 1; }
	head -n 20000 $(VIEWS_CASE_SLOW) > $(VIEWS_CASE)/cut_SS.lib
	$(call views_expect_miss,views_reset_checks,$(VIEWS_CHECK_RUN) $(addprefix --asynchronous ,$(VIEWS_TOP_ASYNCHRONOUS)) \
	  $(foreach corner,SS TT FF,$(VIEWS_CASE)/mode_only/bobbin_tpf_$(corner).lib),rst_core_n carries hold_rising to clk_core)
	$(call views_expect_miss,views_slow_last,$(VIEWS_CHECK_RUN) $(VIEWS_CASE_SLOW) \
	  $(VIEWS_CASE)/slow_last_FF.lib,rising_edge from clk_.* not faster than)
	$(call views_expect_miss,views_two_corners,$(VIEWS_CHECK_RUN) $(VIEWS_CASE_SLOW) \
	  $(VIEWS_CASE)/two_corners_FF.lib,minimum_period from clk_.* not faster than)
	$(call views_expect_miss,views_missing,$(VIEWS_CHECK_RUN) $(VIEWS_CASE_SLOW) $(VIEWS_CASE)/absent_FF.lib,no such file)
	$(call views_expect_miss,views_cut,$(VIEWS_CHECK_RUN) $(VIEWS_CASE)/cut_SS.lib $(VIEWS_CASE_SLOW),VIEWS FAIL: .*cut_SS.lib: \(group .* is not closed\|expected\))
