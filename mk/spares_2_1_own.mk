# OWN CHECKS OF THE SPARE-CELL BASE
# The grade's own checks and its lane edge timing, each run by the grade's target in a make of
# its own with the base's build folders. GRADE_SRC stays the grade's, since the base's top is
# synthesized from that copy. Nothing here builds a layout.
BASE_CHAIN_TABLE := tests/scan/bobbin_tpf_1200_spares_chains.csv
BASE_CHAIN21_FLOPS = $(shell sed -n 's/^21,``clk_phy``,\([0-9]*\),.*/\1/p' $(BASE_CHAIN_TABLE))

BASE_CHECKS_MAKE = $(MAKE) --no-print-directory GRADE_LANE_BUILD=$(BASE_LANE_BUILD) GRADE_TOP_BUILD=$(BASE_TOP_BUILD) \
  GRADE_SRC=$(GRADE_SRC) GRADE_CHECKS_BUILD=$(BASE_TOP_BUILD)/checks GRADE_CHAIN_TABLE=$(BASE_CHAIN_TABLE) \
  GRADE_LANE_FLOORPLAN_LIMITS="--add-placed 'spare_*' --chain-limit 927" GRADE_CHAIN21_FLOPS=$(BASE_CHAIN21_FLOPS)

# CHECKS
BASE_CHECK_TARGETS := $(addprefix base-,check-xcheck check-loop check-vt check-channels check-layers \
  check-lane-floorplan check-top-floorplan check-lane-pins check-memory scan-flush-lane scan-flush-top flat-timing \
  check-views check-abstract)

# The bonding loop's case reads the grade's RTL alone, so grade-checks-cases covers it.
BASE_CASE_TARGETS := $(addprefix base-,check-xcheck-case check-vt-case check-channels-case check-layers-case \
  check-floorplan-case check-lane-pins-case check-memory-case scan-flush-case flat-timing-case check-views-case \
  check-abstract-case)

.PHONY: base-checks base-checks-cases $(BASE_CHECK_TARGETS) $(BASE_CASE_TARGETS)

base-checks:
	$(BASE_CHECKS_MAKE) grade-checks

base-checks-cases:
	$(BASE_CHECKS_MAKE) $(patsubst base-%,grade-%,$(BASE_CASE_TARGETS))

$(BASE_CHECK_TARGETS) $(BASE_CASE_TARGETS):
	$(BASE_CHECKS_MAKE) $(patsubst base-%,grade-%,$@)

# LANE EDGE TIMING
# In strict mode every port group must hold its budget and its minimum at SS and FF, unless
# the allow list names it.
BASE_EDGE_OUT := build/spares_2_1_edge
BASE_EDGE_ALLOW := constraints/spares_2_1/edge_allow.txt

# $(call base_edge_make,ALLOW_LIST) OPTIONS
base_edge_make = EDGE_STRICT=1 EDGE_ALLOW=$(1) $(MAKE) --no-print-directory grade-edge-timing \
  GRADE_LANE_BUILD=$(BASE_LANE_BUILD) GRADE_TOP_BUILD=$(BASE_TOP_BUILD)

.PHONY: base-edge-timing base-edge-timing-case

base-edge-timing:
	$(call base_edge_make,$(BASE_EDGE_ALLOW)) GRADE_EDGE_OUT=$(BASE_EDGE_OUT)

# BAD INPUTS
# The lane's bond_cmd budget cut from 500 to 300 ps in a copy of the grade's constraints, and
# an allow list line without its reason
BASE_EDGE_CASE = $(BASE_EDGE_OUT)/case
base_comma := ,

# base_edge_fail NAME,COMMAND,PATTERN: the command must fail and print PATTERN.
define base_edge_fail
	@if $(2) > $(BASE_EDGE_CASE)/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; tail -n 20 $(BASE_EDGE_CASE)/$(1).log; exit 1; \
	elif ! grep -q -e '$(3)' $(BASE_EDGE_CASE)/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected miss"; tail -n 10 $(BASE_EDGE_CASE)/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(3)' $(BASE_EDGE_CASE)/$(1).log)"; \
	fi
endef

base-edge-timing-case:
	rm -rf $(BASE_EDGE_CASE)
	mkdir -p $(BASE_EDGE_CASE)/constraints
	cp -r $(GRADE_CONSTRAINTS) $(BASE_EDGE_CASE)/constraints/
	patch -s -d $(BASE_EDGE_CASE) -p1 < tests/cases/spares_2_1/bond_cmd_300.patch
	$(call base_edge_fail,edge_bond_cmd_300,$(call base_edge_make,$(BASE_EDGE_ALLOW)) \
	  GRADE_EDGE_OUT=$(BASE_EDGE_CASE)/bond_cmd_300 GRADE_EDGE_SESSIONS=SS.func \
	  GRADE_EDGE_LANE_CONSTRAINTS=$(BASE_EDGE_CASE)/$(GRADE_CONSTRAINTS),^EDGE FAIL: SS func: bond_cmd clk_phy:)
	$(call base_edge_fail,edge_allow_no_reason,$(call base_edge_make,tests/cases/spares_2_1/edge_allow_no_reason.txt) \
	  GRADE_EDGE_OUT=$(BASE_EDGE_CASE)/allow_no_reason GRADE_EDGE_SESSIONS=SS.func,line 1 is not a port$(base_comma) a clock)
