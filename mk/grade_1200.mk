# SPEED GRADE 1.2 GHZ: TPF_LANE_1200 AND BOBBIN_TPF_1200
# Each grade level is built by the rules of its release 1.0 level in a make of its own, with
# the grade's build folder, constraints and flow configuration on the command line. No input
# of release 1.0's or 1.1's builds changes.
ifndef TOOLS_DIR
include tools/tools.mk
endif

GRADE_CONSTRAINTS := constraints/grade_1200
GRADE_LANE_BUILD := build/tpf_lane_1200
GRADE_TOP_BUILD := build/bobbin_tpf_1200

# LANE
GRADE_LANE_MAKE = $(MAKE) --no-print-directory LANE_BUILD=$(GRADE_LANE_BUILD) \
  LANE_FLOW_SDC=$(CURDIR)/$(GRADE_CONSTRAINTS)/tpf_lane_flow.sdc \
  LANE_FUNC_SDC=$(CURDIR)/$(GRADE_CONSTRAINTS)/tpf_lane_func.sdc \
  LANE_CONFIG=flow/tpf_lane_1200/config.mk LANE_CHECK_UTILISATION= \
  LANE_EXTRA_HOOKS='flow/tpf_lane_1200/pins.tcl flow/tpf_lane_1200/release_1_0_pins.csv'

.PHONY: grade-lane-synth grade-lane-place grade-lane-cts grade-lane-route grade-lane-final grade-lane-views \
  grade-lane-handoff grade-lane-report grade-lane-check-floorplan grade-lane-check-scan grade-lane-equivalence \
  grade-lane-image

grade-lane-synth grade-lane-place grade-lane-cts grade-lane-route grade-lane-final grade-lane-views \
grade-lane-handoff grade-lane-report grade-lane-check-floorplan grade-lane-check-scan grade-lane-equivalence \
grade-lane-image:
	$(GRADE_LANE_MAKE) $(patsubst grade-%,%,$@)

# TOP SOURCES
# Release 1.1's RTL and benches: the frozen sources with every patch in eco/, copied under
# the grade's build folder by the ECO level's own rule. A timing patch of the grade alone would
# go in grade_1200/ and be applied after them.
GRADE_SRC := $(GRADE_TOP_BUILD)/src
GRADE_PATCHES := $(RELEASE_1_1_PATCHES) $(sort $(wildcard grade_1200/*.patch))
GRADE_TOP_RTL := $(addprefix $(GRADE_SRC)/rtl/,$(notdir $(wildcard rtl/*.sv)))

grade-src:
	$(MAKE) --no-print-directory -f mk/bobbin_tpf_eco1.mk eco-src ECO_SRC=$(GRADE_SRC) ECO_PATCHES='$(GRADE_PATCHES)'

# TOP
GRADE_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(GRADE_TOP_BUILD) \
  TOP_SDC=$(GRADE_CONSTRAINTS)/bobbin_tpf.sdc TOP_CONFIG=flow/bobbin_tpf_1200/config.mk \
  TOP_RTL='$(GRADE_TOP_RTL)' TOP_LANE_VIEWS=$(GRADE_LANE_BUILD)/views \
  TOP_LANE_GDS_SOURCE=$(GRADE_LANE_BUILD)/final/tpf_lane.gds TOP_LANE_DEF=$(GRADE_LANE_BUILD)/final/tpf_lane.def \
  ABSTRACT_BUILD=$(GRADE_TOP_BUILD)/abstract

GRADE_TOP_TARGETS := grade-top-synth grade-top-floorplan grade-top-place grade-top-cts grade-top-route \
  grade-top-final grade-top-image grade-top-handoff grade-top-check-floorplan

.PHONY: grade-src $(GRADE_TOP_TARGETS)

$(GRADE_TOP_TARGETS): grade-src
	$(GRADE_TOP_MAKE) $(patsubst grade-%,%,$@)

# SIGN-OFF OF THE GRADE
# The lane first, since the top reads its views and its sign-off report.
.PHONY: signoff-grade-lane signoff-grade-top bench-grade-lane bench-grade-top

signoff-grade-lane: grade-lane-report grade-lane-final grade-lane-handoff grade-lane-check-scan
	$(SIGNOFF) run signoff/tpf_lane_1200.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tpf_lane_1200_full

signoff-grade-top: signoff-grade-lane grade-top-final grade-top-handoff
	$(SIGNOFF) run signoff/bobbin_tpf_1200.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bobbin_tpf_1200_full

# The sign-off bench groups of both grade levels, as CI runs them
bench-grade-lane:
	$(SIGNOFF) run signoff/tpf_lane_1200.toml --only lock,design,bench -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/tpf_lane_1200.bench

bench-grade-top: grade-src
	$(SIGNOFF) run signoff/bobbin_tpf_1200.toml --only lock,design,bench -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/bobbin_tpf_1200.bench

# RELEASE 1.0 AND 1.1 KEPT
# The rebuilt release 1.0 lane and top and the ECO layout must equal release 1.1's by the
# hashes kept with its record.
RELEASE_HASHES := runs/release_1_1.sha256

.PHONY: check-release-layouts check-release-layouts-case

check-release-layouts: lane-final top-final eco-final
	sha256sum --check $(RELEASE_HASHES)

# A hash list with one changed digit must fail.
check-release-layouts-case:
	@mkdir -p build/checks/cases
	@if sha256sum --check tests/cases/grade_1200/release_1_1_changed.sha256 > build/checks/cases/release_layouts.log 2>&1; then \
	  echo "CASE FAIL release_layouts: the changed hash passed"; exit 1; \
	elif ! grep -q "bobbin_tpf_eco1/final/bobbin_tpf.def: FAILED" build/checks/cases/release_layouts.log; then \
	  echo "CASE FAIL release_layouts: failed without the expected miss"; cat build/checks/cases/release_layouts.log; exit 1; \
	else \
	  echo "CASE PASS release_layouts: rejected, $$(grep -m1 FAILED build/checks/cases/release_layouts.log)"; \
	fi

# The grade lane's chains traced with the write counters named as synchroniser first
# stages, which no chain follows by the flop they feed, must fail.
.PHONY: grade-lane-check-scan-case
cases: grade-lane-check-scan-case

grade-lane-check-scan-case:
	@mkdir -p $(GRADE_LANE_BUILD)/cases
	@if LAYOUT_ODB=$(GRADE_LANE_BUILD)/flow/results/asap7/tpf_lane/base/6_final.odb SCAN_CHAIN_CLOCKS="clk_core clk_phy" \
	  SCAN_FIRST_STAGES='*u_buffer.word_count*' $(PNR_RUN) flow/common/scan_check.tcl \
	  > $(GRADE_LANE_BUILD)/cases/scan_check.log 2>&1; then \
	  echo "CASE FAIL lane_scan_first_stage: the bad input passed"; exit 1; \
	elif ! grep -q "FAIL: first stage u_buffer.word_count" $(GRADE_LANE_BUILD)/cases/scan_check.log; then \
	  echo "CASE FAIL lane_scan_first_stage: failed without the expected miss"; \
	  tail -n 5 $(GRADE_LANE_BUILD)/cases/scan_check.log; exit 1; \
	else \
	  echo "CASE PASS lane_scan_first_stage: rejected, $$(grep -m1 'FAIL: first stage' $(GRADE_LANE_BUILD)/cases/scan_check.log)"; \
	fi
