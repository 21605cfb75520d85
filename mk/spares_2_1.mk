# RELEASE 2.1: THE GRADE'S PRODUCTION BASE WITH SPARE CELLS
# TPF_LANE_1200_SPARES and BOBBIN_TPF_1200_SPARES are built by release 1.0's make rules in a
# make of their own, like the grade, with the base's build folders and flow configurations on
# the command line. Constraints, RTL and benches are the grade's. No input of release 1.0's,
# 1.1's or 2.0's builds changes.
ifndef GRADE_CONSTRAINTS
include mk/grade_1200.mk
endif

BASE_LANE_BUILD := build/tpf_lane_1200_spares
BASE_TOP_BUILD := build/bobbin_tpf_1200_spares
BASE_CONSTRAINTS := constraints/spares_2_1

# LANE
BASE_LANE_HOOKS := flow/tpf_lane_1200/config.mk flow/tpf_lane_1200/pins.tcl flow/tpf_lane_1200/release_1_0_pins.csv \
  flow/tpf_lane_1200_spares/spares.tcl flow/common/spares.tcl
BASE_LANE_MAKE = $(MAKE) --no-print-directory LANE_BUILD=$(BASE_LANE_BUILD) \
  LANE_FLOW_SDC=$(CURDIR)/$(GRADE_CONSTRAINTS)/tpf_lane_flow.sdc \
  LANE_FUNC_SDC=$(CURDIR)/$(GRADE_CONSTRAINTS)/tpf_lane_func.sdc \
  LANE_CONFIG=flow/tpf_lane_1200_spares/config.mk LANE_CHECK_UTILISATION="--add-placed 'spare_*'" \
  LANE_CHECK_CHAIN_LIMIT=927 LANE_EXTRA_HOOKS='$(BASE_LANE_HOOKS)'

BASE_LANE_TARGETS := base-lane-synth base-lane-floorplan base-lane-place base-lane-cts base-lane-route base-lane-final \
  base-lane-views base-lane-handoff base-lane-report base-lane-check-floorplan base-lane-check-scan \
  base-lane-equivalence base-lane-image

.PHONY: $(BASE_LANE_TARGETS)

$(BASE_LANE_TARGETS):
	$(BASE_LANE_MAKE) $(patsubst base-%,%,$@)

# BUDGET VIEWS OF THE LANE
# The top's repair sees each lane port through a view whose arcs are moved by the lane's own
# slacks through that port with its ports at their budgets (scripts/budget_views.py), so that
# the top holds its share of every port within the lane's budget at SS and FF. Hold moves carry
# a margin for the hold that the flat chip reads worse than the top's run (doc/lane_budgets.rst).
BASE_BUDGET_HOLD_MARGIN := 10
# The lane's slacks come from the lane level of the edge timing on the base lane's final
# layout. Sign-off, the flat timing and the hand-off read the lane's real views.
ifndef SCAN_FLAT_MK
include mk/scan_flat.mk
endif
BASE_BUDGET := $(BASE_LANE_BUILD)/budget_views
BASE_LANE_FINAL_NETLIST := $(BASE_LANE_BUILD)/flow/results/asap7/tpf_lane/base/6_final.v
BASE_LANE_FINAL_SPEF := $(BASE_LANE_BUILD)/final/tpf_lane.spef

$(BASE_BUDGET)/%/lane_slacks.tsv: $(BASE_LANE_FINAL_SPEF) $(GRADE_CONSTRAINTS)/tpf_lane_func.sdc \
  flow/common/lane_edge_timing.tcl
	mkdir -p $(dir $@)
	EDGE_LEVEL=lane EDGE_CORNER=$* EDGE_MODE=func EDGE_REPORT_DIR=$(abspath $(dir $@)) \
	EDGE_LIBERTY="$(call flat_liberty,$*)" EDGE_LANE_NETLIST=$(BASE_LANE_FINAL_NETLIST) \
	EDGE_LANE_SPEF=$(BASE_LANE_FINAL_SPEF) EDGE_LANE_SDC=$(GRADE_CONSTRAINTS)/tpf_lane_func.sdc \
	$(FLAT_TIMING_RUN) flow/common/lane_edge_timing.tcl > $(dir $@)/lane.log 2>&1 \
	  || { tail -n 20 $(dir $@)/lane.log; exit 1; }
	grep "^EDGE" $(dir $@)/lane.log

$(BASE_BUDGET)/tpf_lane_SS.lib: $(BASE_LANE_BUILD)/views/tpf_lane_SS.lib $(BASE_BUDGET)/SS/lane_slacks.tsv scripts/budget_views.py
	$(PYTHON) scripts/budget_views.py --liberty $< --slacks $(BASE_BUDGET)/SS/lane_slacks.tsv --view slow --hold-margin $(BASE_BUDGET_HOLD_MARGIN) --output $@

$(BASE_BUDGET)/tpf_lane_FF.lib: $(BASE_LANE_BUILD)/views/tpf_lane_FF.lib $(BASE_BUDGET)/FF/lane_slacks.tsv scripts/budget_views.py
	$(PYTHON) scripts/budget_views.py --liberty $< --slacks $(BASE_BUDGET)/FF/lane_slacks.tsv --view fast --hold-margin $(BASE_BUDGET_HOLD_MARGIN) --output $@

.PHONY: base-budget-views
base-budget-views: $(BASE_BUDGET)/tpf_lane_SS.lib $(BASE_BUDGET)/tpf_lane_FF.lib

# TOP
# The grade's RTL copy and constraints; the base lane's views, with its budget views for
# synthesis and repair.
BASE_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(BASE_TOP_BUILD) \
  TOP_SDC=$(GRADE_CONSTRAINTS)/bobbin_tpf.sdc TOP_CONFIG=flow/bobbin_tpf_1200_spares/config.mk \
  TOP_RTL='$(GRADE_TOP_RTL)' TOP_LANE_VIEWS=$(BASE_LANE_BUILD)/views \
  TOP_LANE_LIB_SOURCE=$(BASE_BUDGET)/tpf_lane_SS.lib TOP_LANE_LIB_FAST_SOURCE=$(BASE_BUDGET)/tpf_lane_FF.lib \
  TOP_LANE_GDS_SOURCE=$(BASE_LANE_BUILD)/final/tpf_lane.gds TOP_LANE_DEF=$(BASE_LANE_BUILD)/final/tpf_lane.def \
  TOP_EXTRA_PLACE_HOOKS='flow/bobbin_tpf_1200_spares/spares.tcl flow/common/spares.tcl' \
  ABSTRACT_BUILD=$(BASE_TOP_BUILD)/abstract

BASE_TOP_TARGETS := base-top-synth base-top-floorplan base-top-place base-top-cts base-top-route \
  base-top-final base-top-image base-top-handoff base-top-check-floorplan

.PHONY: $(BASE_TOP_TARGETS)

$(BASE_TOP_TARGETS): grade-src
	$(BASE_TOP_MAKE) $(patsubst base-%,%,$@)

# SIGN-OFF OF THE BASE
.PHONY: signoff-base-lane signoff-base-top bench-base-lane bench-base-top

signoff-base-lane: base-lane-report base-lane-final base-lane-handoff base-lane-check-scan
	$(SIGNOFF) run signoff/tpf_lane_1200_spares.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tpf_lane_1200_spares_full

signoff-base-top: signoff-base-lane base-budget-views base-top-final base-top-handoff
	$(SIGNOFF) run signoff/bobbin_tpf_1200_spares.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bobbin_tpf_1200_spares_full

# RELEASE 2.0 KEPT
# The rebuilt grade lane and top must equal release 2.0's layouts by the hashes taken from the
# rebuild of its release commit (runs/release_2_0.rst).
RELEASE_2_0_HASHES := runs/release_2_0.sha256

.PHONY: check-release-2-0-layouts check-release-2-0-layouts-case

check-release-2-0-layouts: grade-lane-final grade-top-final
	sha256sum --check $(RELEASE_2_0_HASHES)

# A hash list with one changed digit must fail.
check-release-2-0-layouts-case:
	@mkdir -p build/checks/cases
	@if sha256sum --check tests/cases/spares_2_1/release_2_0_changed.sha256 > build/checks/cases/release_2_0_layouts.log 2>&1; then \
	  echo "CASE FAIL release_2_0_layouts: the changed hash passed"; exit 1; \
	elif ! grep -q "bobbin_tpf_1200/final/bobbin_tpf.def: FAILED" build/checks/cases/release_2_0_layouts.log; then \
	  echo "CASE FAIL release_2_0_layouts: failed without the expected miss"; cat build/checks/cases/release_2_0_layouts.log; exit 1; \
	else \
	  echo "CASE PASS release_2_0_layouts: rejected, $$(grep -m1 FAILED build/checks/cases/release_2_0_layouts.log)"; \
	fi

# The sign-off groups that CI runs: lock, design and bench of both base levels, with coverage
# and mutants at the delivered lane
bench-base-lane:
	$(SIGNOFF) run signoff/tpf_lane_1200_spares.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/tpf_lane_1200_spares.bench

bench-base-top: grade-src
	$(SIGNOFF) run signoff/bobbin_tpf_1200_spares.toml --only lock,design,bench -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/bobbin_tpf_1200_spares.bench

# OWN CHECKS OF THE BASE
include mk/spares_2_1_checks.mk
include mk/spares_2_1_own.mk
include mk/spares_2_1_docs.mk
