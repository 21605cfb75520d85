# SPARE CHECK OF THE BASE
# The check reads a level's final database and the plan table that its placement hook wrote.
# No target here names a layout file as a prerequisite, so a layout is never built from here,
# and a missing or stale file fails the check itself.
BASE_LANE_SPARES = $(BASE_LANE_BUILD)/spares
BASE_LANE_SPARE_ODB = $(BASE_LANE_BUILD)/flow/results/asap7/tpf_lane/base/6_final.odb
BASE_LANE_SPARE_PLAN = $(BASE_LANE_BUILD)/flow/reports/asap7/tpf_lane/base/spares.csv
BASE_LANE_SPARE_REACH = 25
BASE_LANE_SPARE_FLOP_REACH = 30
BASE_LANE_SPARE_CASE_GROUP = spare_phy0
BASE_LANE_SPARE_CASE_PREFIX = lane_spares

BASE_TOP_SPARES = $(BASE_TOP_BUILD)/spares
BASE_TOP_SPARE_ODB = $(BASE_TOP_BUILD)/flow/results/asap7/bobbin_tpf/base/6_final.odb
BASE_TOP_SPARE_PLAN = $(BASE_TOP_BUILD)/flow/reports/asap7/bobbin_tpf/base/spares.csv
BASE_TOP_SPARE_REACH = 40
BASE_TOP_SPARE_FLOP_REACH = 40
BASE_TOP_SPARE_CASE_GROUP = spare_channel3
BASE_TOP_SPARE_CASE_PREFIX = top_spares

# spare_check LEVEL,PLAN: the check on the final layout of LEVEL (LANE or TOP)
spare_check = LAYOUT_ODB=$(BASE_$(1)_SPARE_ODB) SPARE_PLAN=$(2) SPARE_REACH=$(BASE_$(1)_SPARE_REACH) \
  SPARE_FLOP_REACH=$(BASE_$(1)_SPARE_FLOP_REACH) $(PNR_RUN) flow/common/spare_check.tcl

# spare_checked COMMAND,LOG: the result lines, or the findings and last lines on a failure
define spare_checked
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then \
	  grep -E '^(Group|Reach|Flop reach|Spare list|SPARES)' $(2); \
	else \
	  grep -m 40 '^FAIL' $(2); tail -n 3 $(2); exit 1; \
	fi
endef

.PHONY: base-check-spares base-check-spares-lane base-check-spares-top base-spare-lists base-check-spares-cases \
  base-check-spares-lane-cases base-check-spares-top-cases

base-check-spares: base-check-spares-lane base-check-spares-top

base-check-spares-lane:
	$(call spare_checked,$(call spare_check,LANE,$(BASE_LANE_SPARE_PLAN)),$(BASE_LANE_SPARES)/spare_check.log)

base-check-spares-top:
	$(call spare_checked,$(call spare_check,TOP,$(BASE_TOP_SPARE_PLAN)),$(BASE_TOP_SPARES)/spare_check.log)

# SPARE LISTS
# Written only by a passing check, so that a failing layout leaves no list behind.
base-spare-lists:
	@rm -f $(BASE_LANE_SPARES)/spare_list.csv $(BASE_TOP_SPARES)/spare_list.csv
	$(call spare_checked,SPARE_LIST=$(BASE_LANE_SPARES)/spare_list.part $(call spare_check,LANE,$(BASE_LANE_SPARE_PLAN)),$(BASE_LANE_SPARES)/spare_list.log)
	mv $(BASE_LANE_SPARES)/spare_list.part $(BASE_LANE_SPARES)/spare_list.csv
	$(call spare_checked,SPARE_LIST=$(BASE_TOP_SPARES)/spare_list.part $(call spare_check,TOP,$(BASE_TOP_SPARE_PLAN)),$(BASE_TOP_SPARES)/spare_list.log)
	mv $(BASE_TOP_SPARES)/spare_list.part $(BASE_TOP_SPARES)/spare_list.csv

# BAD INPUTS
# Each mutation in tests/cases/spares/ is sourced after the database is read and changes the
# level's case group. Three more cases change the plan: a clock that is no port, a missing row
# and a plan newer than the layout. A changed plan takes the layout's time, so that only the
# last of these is stale.
cases: base-check-spares-cases

base-check-spares-cases: base-check-spares-lane-cases base-check-spares-top-cases

# spare_case LEVEL,NAME,COMMAND,TEXT: the command must fail and print TEXT.
define spare_case
	@mkdir -p $(BASE_$(1)_SPARES)/cases
	@if $(3) > $(BASE_$(1)_SPARES)/cases/$(2).log 2>&1; then \
	  echo "CASE FAIL $(BASE_$(1)_SPARE_CASE_PREFIX)_$(2): the bad input passed"; tail -n 5 $(BASE_$(1)_SPARES)/cases/$(2).log; exit 1; \
	elif ! grep -q -F -e '$(4)' $(BASE_$(1)_SPARES)/cases/$(2).log; then \
	  echo "CASE FAIL $(BASE_$(1)_SPARE_CASE_PREFIX)_$(2): failed without the expected finding"; tail -n 5 $(BASE_$(1)_SPARES)/cases/$(2).log; exit 1; \
	else \
	  echo "CASE PASS $(BASE_$(1)_SPARE_CASE_PREFIX)_$(2): rejected, $$(grep -m1 -F -e '$(4)' $(BASE_$(1)_SPARES)/cases/$(2).log)"; \
	fi
endef

# spare_mutation LEVEL,NAME,TEXT: the mutation tests/cases/spares/NAME.tcl on the level's case group
spare_mutation = $(call spare_case,$(1),$(2),SPARE_CASE_GROUP=$(BASE_$(1)_SPARE_CASE_GROUP) \
  SPARE_MUTATION=tests/cases/spares/$(2).tcl $(call spare_check,$(1),$(BASE_$(1)_SPARE_PLAN)),$(3))

# spare_plan_case LEVEL,NAME,SED,TEXT: the plan changed by a sed script
define spare_plan_case
	@mkdir -p $(BASE_$(1)_SPARES)/cases
	sed '$(3)' $(BASE_$(1)_SPARE_PLAN) > $(BASE_$(1)_SPARES)/cases/$(2).csv
	@if cmp -s $(BASE_$(1)_SPARE_PLAN) $(BASE_$(1)_SPARES)/cases/$(2).csv; then \
	  echo "CASE FAIL $(BASE_$(1)_SPARE_CASE_PREFIX)_$(2): the plan was not changed"; exit 1; \
	fi
	touch -r $(BASE_$(1)_SPARE_ODB) $(BASE_$(1)_SPARES)/cases/$(2).csv
	$(call spare_case,$(1),$(2),$(call spare_check,$(1),$(BASE_$(1)_SPARES)/cases/$(2).csv),$(4))
endef

# spare_cases LEVEL: every case on the level
define spare_cases
	$(call spare_mutation,$(1),remove_group,group $(BASE_$(1)_SPARE_CASE_GROUP) is missing)
	$(call spare_mutation,$(1),floating_input,$(BASE_$(1)_SPARE_CASE_GROUP)_nand0 input B floats)
	$(call spare_mutation,$(1),pair_split,$(BASE_$(1)_SPARE_CASE_GROUP)_ff1/SI is not reached from)
	$(call spare_mutation,$(1),second_load,$(BASE_$(1)_SPARE_CASE_GROUP)_ff0 QN also feeds case_second_load/A)
	$(call spare_mutation,$(1),clock_swap,$(BASE_$(1)_SPARE_CASE_GROUP)_ff0 CLK comes from clk_core)
	$(call spare_mutation,$(1),resized_gate,$(BASE_$(1)_SPARE_CASE_GROUP)_nand0 is NAND2x2_ASAP7_75t_L)
	$(call spare_mutation,$(1),unfixed_gate,$(BASE_$(1)_SPARE_CASE_GROUP)_xor0 is PLACED)
	$(call spare_mutation,$(1),dont_touch_cleared,$(BASE_$(1)_SPARE_CASE_GROUP)_buf0 is not dont_touch)
	$(call spare_plan_case,$(1),unknown_clock,/^$(BASE_$(1)_SPARE_CASE_GROUP)$(spare_comma)/ s/$(spare_comma)clk_[a-z]*$(spare_comma)/$(spare_comma)clk_none$(spare_comma)/,which is no input port)
	$(call spare_plan_case,$(1),missing_row,/^$(BASE_$(1)_SPARE_CASE_GROUP)$(spare_comma)/d,$(BASE_$(1)_SPARE_CASE_GROUP)_inv0 (INVx2_ASAP7_75t_L) is in no planned group)
	@mkdir -p $(BASE_$(1)_SPARES)/cases
	cp $(BASE_$(1)_SPARE_PLAN) $(BASE_$(1)_SPARES)/cases/stale_plan.csv
	touch -d @$$(( $$(stat -c %Y $(BASE_$(1)_SPARE_ODB)) + 60 )) $(BASE_$(1)_SPARES)/cases/stale_plan.csv
	$(call spare_case,$(1),stale_plan,$(call spare_check,$(1),$(BASE_$(1)_SPARES)/cases/stale_plan.csv),is newer than)
	$(call spare_case,$(1),no_plan,$(call spare_check,$(1),$(BASE_$(1)_SPARES)/cases/absent.csv),SPARES FAIL: no file)
endef
spare_comma := ,

base-check-spares-lane-cases:
	$(call spare_cases,LANE)

base-check-spares-top-cases:
	$(call spare_cases,TOP)
