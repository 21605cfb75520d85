SHELL := /bin/bash

include tools/tools.mk
include mk/tpf_lane.mk
include mk/bobbin_tpf.mk
include mk/abstract.mk
include mk/bobbin_tpf_handoff.mk
include mk/model.mk
include mk/checks.mk
include mk/scan_flat.mk
include mk/views_check.mk
include mk/bobbin_tpf_eco1.mk
include mk/eco1_unit.mk
include mk/eco1_model.mk
include mk/eco1_checks.mk
include mk/handoff.mk
include mk/integration.mk
include mk/bench_seeds.mk
include mk/grade_1200.mk
include mk/grade_1200_edge.mk
include mk/grade_1200_checks.mk
include mk/formal.mk
include mk/spares_2_1.mk
include mk/release_2_2.mk

SIGNOFF ?= signoff
JOBS ?= 4
SIGNOFF_OUT := build/signoff

.DEFAULT_GOAL := test
.PHONY: test check-model unit bench-lane bench-top early-lane early-top

# CI CHECKS
# Everything that a landing must pass: models, unit tests, the sign-off bench groups, the lane
# flow through placement with its checks and equivalence, and the early sign-off of release
# 1.0's levels, then release 1.1's model tests, controller unit bench and bench group on the
# patched sources. Each later release adds its own below. CI runs them as parallel jobs, so a
# target that reads what another builds names it as a prerequisite.
test: check-model unit bench-lane bench-top lane-report lane-check-floorplan lane-check-memory \
  lane-equivalence early-lane early-top eco-model-test eco-unit bench-eco1

check-model:
	$(PYTHON) -m pytest -q tests/model

unit:
	tests/unit/lane/run_lane.sh
	tests/unit/packer/run_packer.sh
	tests/unit/top/run_top.sh
	tests/unit/bond/run_bond.sh

bench-lane:
	$(SIGNOFF) run signoff/tpf_lane.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/tpf_lane.bench

bench-top:
	$(SIGNOFF) run signoff/bobbin_tpf.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/bobbin_tpf.bench

early-lane: lane-report
	$(SIGNOFF) run signoff/tpf_lane.toml --early $(LANE_BUILD)/place/tpf_lane_placed.def -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/tpf_lane.early

early-top: lane-views top-place
	$(SIGNOFF) run signoff/bobbin_tpf.toml --early $(TOP_RESULTS)/3_place.def -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/bobbin_tpf.early

# PLACEMENT GATE
# The placed lane fails CI on an unconstrained endpoint, a constraint that
# matches nothing, an illegal or loose macro, or an unconnected supply.
.PHONY: lane-gate
test: lane-gate top-check-floorplan

lane-gate: $(LANE_RESULTS)/3_place.odb flow/common/placement_gate.tcl
	GATE_LIBERTY="$(call lane_liberty,SS) $(LANE_MACRO_LIB)" GATE_ODB=$(LANE_RESULTS)/3_place.odb \
	GATE_SDC=$(LANE_FLOW_SDC) GATE_RC=$(LANE_RC) \
	$(PNR_RUN) flow/common/placement_gate.tcl 2>&1 | tail -n 25; test $${PIPESTATUS[0]} -eq 0

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level,
# and the project's own checks. Runs outside CI; one whole sign-off run at a
# time, since a run takes most of the machine's memory at the top.
# Releases 2.1 and 2.2 go first, so that their layouts are judged before the older releases
# are rebuilt and compared with their records.
.PHONY: signoff signoff-lane signoff-top
signoff: signoff-2.1 signoff-2.2 signoff-lane signoff-top checks scan-flush-lane scan-flush-top flat-timing \
  lane-check-floorplan lane-check-memory top-check-floorplan check-views top-check-abstract \
  top-abstract-readback

# Layouts that the own checks read
check-vt: lane-report top-place
check-channels: top-place
check-layers: lane-final top-final
flat-timing: $(LANE_FINAL_SPEF) $(TOP_FINAL_SPEF)

# BAD INPUTS
# Each own check against the inputs that it must reject.
.PHONY: cases
cases: checks-cases scan-flush-case scan-flush-top-case flat-timing-case top-check-floorplan-case check-views-case \
  integration-cases top-check-abstract-case grade-checks-cases

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-lane: lane-final lane-handoff lane-check-scan
	$(SIGNOFF) run signoff/tpf_lane.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tpf_lane_full

signoff-top: signoff-lane top-final top-handoff
	$(SIGNOFF) run signoff/bobbin_tpf.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bobbin_tpf_full

# RELEASE 1.1
# The ECO level starts from release 1.0's routed top, after that level has passed.
.PHONY: signoff-eco1 bench-eco1
signoff: signoff-eco1 eco-checks
cases: eco-checks-cases

# Own checks on the ECO layout, once it and its views are built
eco-checks: | eco-final eco-handoff

signoff-eco1: signoff-top eco-src eco-final eco-handoff
	$(SIGNOFF) run signoff/bobbin_tpf_eco1.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bobbin_tpf_eco1_full

bench-eco1: eco-src
	$(SIGNOFF) run signoff/bobbin_tpf_eco1.toml --only lock,design,bench -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/bobbin_tpf_eco1.bench

model: eco-model

# RELEASE 2.0: SPEED GRADE AT 1.2 GHZ
# The grade's levels after release 1.1's, and the check that release 1.0 and 1.1 rebuilt
# unchanged.
.PHONY: signoff-1.0 signoff-1.1 signoff-2.0
test: bench-grade-lane bench-grade-top
signoff: signoff-2.0 check-release-layouts
cases: check-release-layouts-case

# Per-release targets, each with its own checks
signoff-1.0: signoff-lane signoff-top checks scan-flush-lane scan-flush-top flat-timing lane-check-floorplan \
  lane-check-memory top-check-floorplan check-views top-check-abstract top-abstract-readback
signoff-1.1: signoff-eco1 eco-checks check-release-layouts
signoff-2.0: signoff-grade-top grade-checks

# RELEASE 2.1: THE GRADE'S BASE WITH SPARE CELLS
# The base's levels after release 2.0's, with the checks that releases 1.0, 1.1 and 2.0 rebuilt
# unchanged.
.PHONY: signoff-2.1
test: bench-base-lane bench-base-top
signoff: check-release-2-0-layouts
cases: check-release-2-0-layouts-case base-check-spares-cases base-checks-cases base-edge-timing-case

signoff-2.1: signoff-base-top base-checks base-check-spares base-edge-timing

# RELEASE 2.2: ECO 2 ON THE BASE
# The ECO level after the base, with every own check on the ECO layout, the spare check in its
# ECO form, the changed-mask list and the check that the base rebuilt unchanged.
.PHONY: signoff-2.2
signoff: check-release-2-1-layouts
cases: check-release-2-1-layouts-case eco2-checks-cases eco2-check-spares-cases eco2-mask-list-cases eco2-unit-case

signoff-2.2: signoff-eco2 eco2-checks eco2-check-spares eco2-mask-list eco2-unit

# CI: THE LATER LEVELS
# The early sign-off of every level after release 1.0's, with the delivered lane's placement
# gate, floorplan check and equivalence, and the bench, coverage and mutant groups of both
# delivered levels (bench-base-lane, bench-eco2). Each recipe builds one release's folders in
# order, so that no two jobs build in one folder. A level that CI places is judged on its placed
# DEF and the other tops on their synthesized netlist, except release 2.2's ECO level: its
# constraints name spare cells that only its own layout holds, so CI takes the base top to GDS
# and judges the ECO's final DEF.
.PHONY: early-eco1 early-grade early-base
test: early-eco1 early-grade early-base bench-eco2

early-eco1: $(ECO_NETLIST)
	$(SIGNOFF) run signoff/bobbin_tpf_eco1.toml --early $(ECO_NETLIST) -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/bobbin_tpf_eco1.early

early-grade: grade-src
	$(GRADE_LANE_MAKE) lane-report lane-views
	$(SIGNOFF) run signoff/tpf_lane_1200.toml --early $(GRADE_LANE_BUILD)/place/tpf_lane_placed.def -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/tpf_lane_1200.early
	$(GRADE_TOP_MAKE) top-synth
	$(SIGNOFF) run signoff/bobbin_tpf_1200.toml --early $(GRADE_TOP_BUILD)/synth_depth1/bobbin_tpf.v -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/bobbin_tpf_1200.early

early-base: grade-src eco2-src
	$(BASE_LANE_MAKE) lane-report lane-check-floorplan lane-gate lane-equivalence lane-final lane-views
	$(SIGNOFF) run signoff/tpf_lane_1200_spares.toml --early $(BASE_LANE_BUILD)/place/tpf_lane_placed.def -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/tpf_lane_1200_spares.early
	$(MAKE) --no-print-directory base-budget-views
	$(BASE_TOP_MAKE) top-place
	$(SIGNOFF) run signoff/bobbin_tpf_1200_spares.toml --early $(BASE_TOP_BUILD)/flow/results/asap7/bobbin_tpf/base/3_place.def \
	  -j $(JOBS) --out $(SIGNOFF_OUT)/bobbin_tpf_1200_spares.early
	$(BASE_TOP_MAKE) top-final
	$(MAKE) --no-print-directory eco2-final
	$(SIGNOFF) run signoff/bobbin_tpf_1200_eco2.toml --early $(ECO2_FINAL)/bobbin_tpf.def -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/bobbin_tpf_1200_eco2.early
