# OWN CHECKS ON THE ECO 2 LAYOUT
# The base's own checks and its lane edge timing, each run by the grade's target in a make of
# its own with the ECO level's folders. The lanes are release 2.1's, and the checks that read
# RTL read the level's patched copy. Nothing here builds a layout.
ECO2_CHECKS_TOP ?= $(ECO2_BUILD)
ECO2_CHECKS_BUILD ?= $(ECO2_CHECKS_TOP)/checks
ECO2_CASES = $(ECO2_CHECKS_BUILD)/cases
ECO2_LEVEL := signoff/bobbin_tpf_1200_eco2.toml

# The ECO adds, removes and moves no cell, so its floorplan and placement are release 2.1's.
# The ECO level keeps no copy of 2_floorplan.def and 3_place.def, and the checks that read
# them take the base's files.
ECO2_CHECKS_MAKE = $(MAKE) --no-print-directory GRADE_LANE_BUILD=$(BASE_LANE_BUILD) \
  GRADE_TOP_BUILD=$(ECO2_CHECKS_TOP) GRADE_SRC=$(ECO2_SRC) GRADE_PATCHES='$(RELEASE_2_2_PATCHES)' \
  GRADE_CHECKS_BUILD=$(ECO2_CHECKS_BUILD) GRADE_CHAIN_TABLE=$(BASE_CHAIN_TABLE) \
  GRADE_LANE_FLOORPLAN_LIMITS="--add-placed 'spare_*' --chain-limit 927" GRADE_CHAIN21_FLOPS=$(BASE_CHAIN21_FLOPS) \
  GRADE_TOP_FLOORPLAN_DEF=$(BASE_TOP_RESULTS)/2_floorplan.def GRADE_TOP_PLACED_DEF=$(BASE_TOP_RESULTS)/3_place.def

# CHECKS
ECO2_CHECK_TARGETS := $(addprefix eco2-,check-xcheck check-loop check-vt check-channels check-layers \
  check-lane-floorplan check-top-floorplan check-lane-pins scan-flush-lane scan-flush-top check-views check-abstract)

.PHONY: eco2-checks eco2-checks-cases eco2-timing-constraints eco2-check-memory eco2-flat-timing eco2-edge-timing \
  $(ECO2_CHECK_TARGETS)

eco2-checks: $(ECO2_CHECK_TARGETS) eco2-check-memory eco2-flat-timing eco2-edge-timing

$(ECO2_CHECK_TARGETS):
	$(ECO2_CHECKS_MAKE) $(patsubst eco2-%,grade-%,$@)

# The grade's search covers the lane's files. The ECO top's sources, netlists and views are
# searched as well.
ECO2_TOP_RESULTS = $(ECO2_CHECKS_TOP)/flow/results/asap7/bobbin_tpf/base
ECO2_MEMORY_FILES = $(ECO2_SRC)/rtl $(ECO2_CHECKS_TOP)/synth_depth1/bobbin_tpf.v \
  $(addprefix $(ECO2_TOP_RESULTS)/6_final.,v sdc) $(ECO2_CHECKS_TOP)/final/bobbin_tpf.def \
  $(foreach corner,SS TT FF,$(ECO2_CHECKS_TOP)/views/bobbin_tpf_$(corner).lib) $(ECO2_CHECKS_TOP)/abstract/bobbin_tpf.lef

eco2-check-memory:
	$(ECO2_CHECKS_MAKE) grade-check-memory
	$(GRADE_MEMORY_CHECK) $(ECO2_MEMORY_FILES)

# TIMING CONSTRAINTS
# Flat and edge timing read the level's mode SDCs in the order that sign-off reads them, the
# grade's with the ECO's own bound on the hold bit. The lane's files are copied beside them,
# because the timing scripts source a lane file only from its own folder.
ECO2_TIMING_CONSTRAINTS = $(ECO2_CHECKS_BUILD)/constraints
ECO2_TIMING_CONSTRAINTS_PATH = $(shell realpath -m -s --relative-to=$(CURDIR) $(ECO2_TIMING_CONSTRAINTS))
eco2_mode_sdc = $(PYTHON) -c "import sys, tomllib; level = tomllib.load(open(sys.argv[1], 'rb')); \
  print(*[' '.join(mode['sdc']) for mode in level.get('mode', []) if mode['name'] == sys.argv[2]])"

eco2-timing-constraints:
	rm -rf $(ECO2_TIMING_CONSTRAINTS)
	mkdir -p $(ECO2_TIMING_CONSTRAINTS)
	cp $(GRADE_CONSTRAINTS)/tpf_lane_*.sdc $(ECO2_TIMING_CONSTRAINTS)/
	@for mode in func shift; do \
	  files=$$($(eco2_mode_sdc) $(ECO2_LEVEL) $$mode) || exit 1; \
	  [ -n "$$files" ] || { echo "ECO2 CHECKS FAIL: $(ECO2_LEVEL) has no $$mode mode"; exit 1; }; \
	  for file in $$files; do \
	    [ -f $$file ] || { echo "ECO2 CHECKS FAIL: no $$file" >&2; exit 1; }; \
	    echo "source $(CURDIR)/$$file"; \
	  done > $(ECO2_TIMING_CONSTRAINTS)/bobbin_tpf_$$mode.sdc || exit 1; \
	  echo "$$mode: $$files"; \
	done

eco2-flat-timing: eco2-timing-constraints
	$(ECO2_CHECKS_MAKE) GRADE_CONSTRAINTS=$(ECO2_TIMING_CONSTRAINTS_PATH) grade-flat-timing

# LANE EDGE TIMING
# Strict, with release 2.1's allow list
ECO2_EDGE_OUT = $(ECO2_CHECKS_BUILD)/edge

eco2-edge-timing: eco2-timing-constraints
	EDGE_STRICT=1 EDGE_ALLOW=$(BASE_EDGE_ALLOW) $(MAKE) --no-print-directory grade-edge-timing \
	  GRADE_LANE_BUILD=$(BASE_LANE_BUILD) GRADE_TOP_BUILD=$(ECO2_CHECKS_TOP) \
	  GRADE_CONSTRAINTS=$(ECO2_TIMING_CONSTRAINTS_PATH) GRADE_EDGE_OUT=$(ECO2_EDGE_OUT)

# BAD INPUTS
# The grade's cases of every check whose input the ECO changes: its patched RTL, its netlists,
# final DEF, views and abstract. The floorplan, channel, lane pin and memory cases read only
# release 2.1's files, so base-checks-cases covers them.
ECO2_CASE_TARGETS := $(addprefix eco2-,check-xcheck-case check-loop-case check-vt-case scan-flush-case \
  check-views-case check-abstract-case)

.PHONY: $(ECO2_CASE_TARGETS) eco2-check-layers-case eco2-scan-flush-top-case eco2-flush-verdict-case \
  eco2-flat-timing-case eco2-edge-timing-case

eco2-checks-cases: $(ECO2_CASE_TARGETS) eco2-check-layers-case eco2-scan-flush-top-case eco2-flush-verdict-case \
  eco2-flat-timing-case eco2-edge-timing-case

$(ECO2_CASE_TARGETS):
	$(ECO2_CHECKS_MAKE) $(patsubst eco2-%,grade-%,$@)

# eco2_expect_fail NAME,COMMAND,PATTERN: the command must fail and print PATTERN.
define eco2_expect_fail
	@mkdir -p $(ECO2_CASES)
	@if $(2) > $(ECO2_CASES)/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; tail -n 20 $(ECO2_CASES)/$(1).log; exit 1; \
	elif ! grep -q -e '$(3)' $(ECO2_CASES)/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected miss"; tail -n 10 $(ECO2_CASES)/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(3)' $(ECO2_CASES)/$(1).log)"; \
	fi
endef

# A wire of the ECO's final top on M8, above the top's signal layers
ECO2_FINAL_DEF = $(ECO2_CHECKS_TOP)/final/bobbin_tpf.def

eco2-check-layers-case:
	mkdir -p $(ECO2_CASES)/layout
	awk '/^NETS / { nets = 1 } nets && !done && sub(/ROUTED M3 \(/, "ROUTED M8 (") { done = 1 } { print }' \
	  $(ECO2_FINAL_DEF) > $(ECO2_CASES)/layout/top_m8.def
	$(call eco2_expect_fail,layers_top,$(PYTHON) scripts/check_layers.py --def $(ECO2_CASES)/layout/top_m8.def \
	  --lef $(GRADE_TECH_LEF) --signal-top M7 --supply-top M9,MISS: signal net .* uses M8)

# An inverter added to chain 22 of the ECO netlist, the clk_reg chain that holds the sticky
# bit's spare flop. The table passes it and the flush must not.
ECO2_FLUSH_CASE = $(ECO2_CASES)/flush
ECO2_FINAL_NETLIST = $(ECO2_TOP_RESULTS)/6_final.v
ECO2_SCAN_FLUSH_RUN = SEEDS=1 THREADS=$(THREADS) CELL_LIB_DIR=$(SCAN_FLAT_KIT)/lib/NLDM

eco2-scan-flush-top-case:
	mkdir -p $(ECO2_FLUSH_CASE)
	$(PYTHON) tests/cases/scan/break_chain.py --top bobbin_tpf --clock clk_reg --mode invert \
	  $(ECO2_FINAL_NETLIST) $(ECO2_FLUSH_CASE)/chain22_inverted.v
	$(call eco2_expect_fail,flush_chain22_inverted,CHAIN_TABLE=$(BASE_CHAIN_TABLE) $(ECO2_SCAN_FLUSH_RUN) \
	  tests/scan/run_flush.sh bobbin_tpf $(ECO2_FLUSH_CASE)/chain22_inverted $(ECO2_FLUSH_CASE)/chain22_inverted.v \
	  $(BASE_LANE_FINAL_NETLIST),FLUSH FAIL: chain 22 settled to)

# The lane bench with its verdict falling through to $fatal after FLUSH PASS, as it did
# before release 2.2. Its runs return every chain and exit cleanly, so only the failure line
# in the log can fail them.
ECO2_VERDICT_CASE = $(ECO2_CASES)/flush_verdict

eco2-flush-verdict-case:
	rm -rf $(ECO2_VERDICT_CASE)
	mkdir -p $(ECO2_VERDICT_CASE)/tests
	cp -r tests/scan $(ECO2_VERDICT_CASE)/tests/
	ln -s $(CURDIR)/models $(ECO2_VERDICT_CASE)/models
	patch -s -d $(ECO2_VERDICT_CASE) -p1 < tests/cases/eco2_own/verdict_falls_through.patch
	$(call eco2_expect_fail,flush_verdict,$(ECO2_SCAN_FLUSH_RUN) $(ECO2_VERDICT_CASE)/tests/scan/run_flush.sh \
	  tpf_lane $(ECO2_VERDICT_CASE)/out $(BASE_LANE_FINAL_NETLIST),seed 1: .*%Fatal.*FLUSH FAIL: tpf_lane)

# The grade's case at 500 ps, then the ECO layout timed with the grade's constraints alone.
# Without the ECO's bound the path from the hold bit to the sticky bit is timed as a plain
# clk_phy to clk_reg path, whose nearest edges lie 0.4 ps apart, and setup must fail.
eco2-flat-timing-case:
	$(ECO2_CHECKS_MAKE) grade-flat-timing-case
	$(call eco2_expect_fail,flat_grade_constraints,$(ECO2_CHECKS_MAKE) grade-flat-timing FLAT_CORNERS=SS \
	  FLAT_MODES=func FLAT_OUT=$(abspath $(ECO2_CASES))/flat_grade_constraints,FLAT FAIL: SS func setup slack)

# Release 2.1's cases with the ECO's top
eco2-edge-timing-case:
	$(MAKE) --no-print-directory base-edge-timing-case BASE_TOP_BUILD=$(ECO2_CHECKS_TOP) BASE_EDGE_OUT=$(ECO2_EDGE_OUT)
