# OWN CHECKS ON THE 1.2 GHZ GRADE
# Each check runs in the standalone make include that defines it, or as a plain command on the
# grade's files, so that no layout target of either grade level can be reached from here. A
# file that a check reads and that is older than the layout it was written from stops that
# check.
GRADE_CHECKS_BUILD ?= $(GRADE_TOP_BUILD)/checks
GRADE_CHECKS_SRC = $(GRADE_CHECKS_BUILD)/src
GRADE_CASES = $(GRADE_CHECKS_BUILD)/cases
# Release 1.1's chain table, whose lengths the grade's stitching gives again
GRADE_CHAIN_TABLE ?= tests/scan/bobbin_tpf_chains.csv
GRADE_LANE_PIN_TABLE = flow/tpf_lane_1200/release_1_0_pins.csv

# Lane files
GRADE_LANE_RESULTS = $(GRADE_LANE_BUILD)/flow/results/asap7/tpf_lane/base
GRADE_LANE_NETLIST = $(GRADE_LANE_BUILD)/synth/tpf_lane.v
GRADE_LANE_PLACED_DEF = $(GRADE_LANE_BUILD)/place/tpf_lane_placed.def
GRADE_LANE_FINAL_NETLIST = $(GRADE_LANE_RESULTS)/6_final.v
GRADE_LANE_FINAL_DEF = $(GRADE_LANE_BUILD)/final/tpf_lane.def
GRADE_LANE_FINAL_SPEF = $(GRADE_LANE_BUILD)/final/tpf_lane.spef
GRADE_LANE_VIEW_LIBS = $(foreach corner,SS TT FF,$(GRADE_LANE_BUILD)/views/tpf_lane_$(corner).lib)

# Top files
GRADE_TOP_RESULTS = $(GRADE_TOP_BUILD)/flow/results/asap7/bobbin_tpf/base
GRADE_TOP_NETLIST = $(GRADE_TOP_BUILD)/synth_depth1/bobbin_tpf.v
GRADE_TOP_FLOORPLAN_DEF = $(GRADE_TOP_RESULTS)/2_floorplan.def
GRADE_TOP_PLACED_DEF = $(GRADE_TOP_RESULTS)/3_place.def
GRADE_TOP_FINAL_NETLIST = $(GRADE_TOP_RESULTS)/6_final.v
GRADE_TOP_FINAL_DEF = $(GRADE_TOP_BUILD)/final/bobbin_tpf.def
GRADE_TOP_FINAL_SPEF = $(GRADE_TOP_BUILD)/final/bobbin_tpf.spef
GRADE_TOP_LANE_LEF = $(GRADE_TOP_BUILD)/lane_views/tpf_lane.lef
GRADE_TOP_VIEW_LIBS = $(foreach corner,SS TT FF,$(GRADE_TOP_BUILD)/views/bobbin_tpf_$(corner).lib)

GRADE_KIT = $(FLOW_HOME)/platforms/asap7
GRADE_TECH_LEF = $(GRADE_KIT)/lef/asap7_tech_1x_201209.lef
GRADE_CELL_LEFS = $(foreach vt,L SL,$(GRADE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GRADE_MACRO_LEF = $(GRADE_KIT)/lef/fakeregfile_64x64.lef

.PHONY: grade-checks grade-checks-cases grade-checks-src grade-check-xcheck grade-check-loop grade-check-vt \
  grade-check-channels grade-check-layers grade-check-lane-floorplan grade-check-top-floorplan grade-check-lane-pins \
  grade-check-memory grade-scan-flush-lane grade-scan-flush-top grade-flat-timing grade-check-views \
  grade-check-abstract grade-check-xcheck-case grade-check-loop-case grade-check-vt-case grade-check-channels-case \
  grade-check-layers-case grade-check-floorplan-case grade-check-lane-pins-case grade-check-memory-case \
  grade-scan-flush-case grade-flat-timing-case grade-check-views-case grade-check-abstract-case

grade-checks: grade-check-xcheck grade-check-loop grade-check-vt grade-check-channels grade-check-layers \
  grade-check-lane-floorplan grade-check-top-floorplan grade-check-lane-pins grade-check-memory grade-scan-flush-lane \
  grade-scan-flush-top grade-flat-timing grade-check-views grade-check-abstract

grade-checks-cases: grade-check-xcheck-case grade-check-loop-case grade-check-vt-case grade-check-channels-case \
  grade-check-layers-case grade-check-floorplan-case grade-check-lane-pins-case grade-check-memory-case \
  grade-scan-flush-case grade-flat-timing-case grade-check-views-case grade-check-abstract-case

# grade_current SOURCE,FILES: each of FILES exists and is not older than SOURCE, the layout
# it was written from
define grade_current
	@for file in $(1) $(2); do \
	  [ -f $$file ] || { echo "GRADE CHECKS FAIL: no $$file"; exit 1; }; \
	done; \
	for file in $(2); do \
	  if [ $(1) -nt $$file ]; then echo "GRADE CHECKS FAIL: $$file is older than $(1)"; exit 1; fi; \
	done
endef

# PATCHED SOURCES
# The checks read the copy that synthesis read. A fresh copy from rtl/ and the grade's patches
# must match it, so that a changed patch stops the checks.
grade-checks-src:
	$(MAKE) --no-print-directory -f mk/bobbin_tpf_eco1.mk eco-src ECO_SRC=$(GRADE_CHECKS_SRC) \
	  ECO_PATCHES='$(GRADE_PATCHES)'
	@diff -r -q $(GRADE_CHECKS_SRC)/rtl $(GRADE_SRC)/rtl \
	  || { echo "GRADE CHECKS FAIL: $(GRADE_SRC)/rtl differs from rtl/ with the grade's patches"; exit 1; }

# FOUR-STATE X CHECK
# Release 1.0's runs of both harnesses on the grade's RTL, then both harnesses on the
# synthesized netlists and on the final netlists. The lane harness takes its commands from
# the controller in rtl/, release 1.0's, in its netlist runs.
GRADE_XCHECK_OUT = $(GRADE_CHECKS_BUILD)/xcheck
GRADE_XCHECK_SYNTH = $(GRADE_TOP_NETLIST):$(GRADE_LANE_NETLIST)
GRADE_XCHECK_FINAL = $(GRADE_TOP_FINAL_NETLIST):$(GRADE_LANE_FINAL_NETLIST)

grade-check-xcheck: grade-checks-src
	@passed=0; \
	failed=0; \
	for run in "tpf_lane --seed 1" "tpf_lane --seed 2" "bobbin_tpf --seed 1 +resets=both" \
	  "bobbin_tpf --seed 2 +resets=core" "bobbin_tpf --seed 3 +resets=phy" "bobbin_tpf --seed 4 +resets=reg" \
	  "bobbin_tpf --seed 5 +resets=all" "bobbin_tpf --seed 6 -G INPUT_DEPTH=2" \
	  "bobbin_tpf --seed 7 -G INPUT_DEPTH=3"; do \
	  set -- $$run; \
	  design=$$1; \
	  shift; \
	  if $(XCHECK_RUN) $$design $(GRADE_XCHECK_OUT)/rtl $(GRADE_SRC)/rtl "$$@"; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for stage in synth final; do \
	  case $$stage in \
	    synth) lane=$(GRADE_LANE_NETLIST); netlists=$(GRADE_XCHECK_SYNTH);; \
	    final) lane=$(GRADE_LANE_FINAL_NETLIST); netlists=$(GRADE_XCHECK_FINAL);; \
	  esac; \
	  for run in "tpf_lane $$lane --seed 1" "tpf_lane $$lane --seed 2" \
	    "bobbin_tpf $$netlists --seed 1 +resets=both" "bobbin_tpf $$netlists --seed 2 +resets=core" \
	    "bobbin_tpf $$netlists --seed 3 +resets=phy" "bobbin_tpf $$netlists --seed 4 +resets=reg" \
	    "bobbin_tpf $$netlists --seed 5 +resets=all"; do \
	    set -- $$run; \
	    design=$$1; \
	    source=$$2; \
	    shift 2; \
	    if $(XCHECK_NETLIST_RUN) $$design $(GRADE_XCHECK_OUT)/$$stage $$source "$$@"; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "xcheck: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BONDING LOOP
grade-check-loop: grade-checks-src
	THREADS=$(THREADS) tests/loop/run_loop.sh $(abspath $(GRADE_SRC))/rtl $(abspath $(GRADE_CHECKS_BUILD))/loop

# THRESHOLD MIX, CHANNELS AND LAYERS
# mk/checks.mk holds the netlists and placed DEFs to the SLVT share. The final DEFs follow,
# since repair after placement may add SLVT cells.
GRADE_CHECKS_MAKE = $(MAKE) --no-print-directory -f mk/checks.mk CHECKS_BUILD=$(GRADE_CHECKS_BUILD)/checks \
  CHECK_LANE_NETLIST=$(GRADE_LANE_NETLIST) CHECK_LANE_DEF=$(GRADE_LANE_PLACED_DEF) \
  CHECK_LANE_ROUTED_DEF=$(GRADE_LANE_FINAL_DEF) CHECK_LANE_LEF=$(GRADE_TOP_LANE_LEF) \
  CHECK_TOP_NETLIST=$(GRADE_TOP_NETLIST) CHECK_TOP_DEF=$(GRADE_TOP_PLACED_DEF) \
  CHECK_TOP_ROUTED_DEF=$(GRADE_TOP_FINAL_DEF)

grade-check-vt:
	$(call grade_current,$(GRADE_LANE_RESULTS)/3_place.odb,$(GRADE_LANE_PLACED_DEF))
	$(GRADE_CHECKS_MAKE) check-vt
	@failed=0; \
	for design in $(GRADE_LANE_FINAL_DEF) $(GRADE_TOP_FINAL_DEF); do \
	  $(PYTHON) scripts/check_vt_mix.py $$design || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

grade-check-channels:
	$(GRADE_CHECKS_MAKE) check-channels

grade-check-layers:
	$(call grade_current,$(GRADE_LANE_RESULTS)/6_final.def,$(GRADE_LANE_FINAL_DEF))
	$(call grade_current,$(GRADE_TOP_RESULTS)/6_final.def,$(GRADE_TOP_FINAL_DEF))
	$(GRADE_CHECKS_MAKE) check-layers

# FLOORPLAN AND SCAN TARGETS
# The options of lane-check-floorplan and top-check-floorplan on the grade's DEFs. Both
# grade configurations include release 1.0's, whose settings the script reads. The lane's
# starting utilisation is reported only, since its outline is fixed.
GRADE_LANE_FLOORPLAN_DEF = $(GRADE_CHECKS_BUILD)/floorplan/tpf_lane_floorplan.def

$(GRADE_LANE_FLOORPLAN_DEF): $(GRADE_LANE_RESULTS)/2_floorplan.odb flow/common/write_def.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(PNR_RUN) flow/common/write_def.tcl > $(@D)/lane_floorplan_def.log 2>&1 \
	  || { tail -n 20 $(@D)/lane_floorplan_def.log; exit 1; }

# The lane's chain limit. A level that adds cells after its floorplan counts them in with
# --add-placed.
GRADE_LANE_FLOORPLAN_LIMITS ?= --chain-limit 923
GRADE_LANE_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/tpf_lane/config.mk \
  --floorplan $(GRADE_LANE_FLOORPLAN_DEF) --lef $(GRADE_TECH_LEF) $(GRADE_CELL_LEFS) $(GRADE_MACRO_LEF) \
  --top-pins 'clk_*' 'rst_*' 'wr_*' 'bond_*' 'scan_*' --bottom-pins 'phy_*' --top-layer M6 $(GRADE_LANE_FLOORPLAN_LIMITS)

grade-check-lane-floorplan: $(GRADE_LANE_FLOORPLAN_DEF)
	$(call grade_current,$(GRADE_LANE_RESULTS)/3_place.odb,$(GRADE_LANE_PLACED_DEF))
	$(GRADE_LANE_FLOORPLAN_CHECK) --placed $(GRADE_LANE_PLACED_DEF)

GRADE_TOP_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/bobbin_tpf/config.mk \
  --floorplan $(GRADE_TOP_FLOORPLAN_DEF) --lef $(GRADE_TECH_LEF) $(GRADE_CELL_LEFS) $(GRADE_TOP_LANE_LEF) \
  $(GRADE_MACRO_LEF) --macro-rule upright $(TOP_CHECK_SIDES) --top-layer M7 --supply-layer M9 \
  --block-def $(GRADE_LANE_FINAL_DEF) --block-limit

grade-check-top-floorplan:
	$(GRADE_TOP_FLOORPLAN_CHECK) --placed $(GRADE_TOP_PLACED_DEF)

# Every signal pin of the final lane where release 1.0's lane has it
grade-check-lane-pins:
	$(PYTHON) scripts/lane_pins.py $(GRADE_LANE_FINAL_DEF) --compare $(GRADE_LANE_PIN_TABLE)

# MEMORY RELEASE
# The search of lane-check-memory over the grade lane's files
GRADE_MEMORY_CHECK = $(PYTHON) scripts/check_memory_release.py rtl models constraints designs flow mk scripts \
  signoff tools

grade-check-memory: $(GRADE_LANE_BUILD)/memory_views.mk $(GRADE_LANE_NETLIST)
	$(GRADE_MEMORY_CHECK) $(wildcard $(GRADE_LANE_BUILD)/*.mk $(GRADE_LANE_BUILD)/synth/*.v \
	  $(GRADE_LANE_RESULTS)/*.v $(GRADE_LANE_RESULTS)/*.sdc $(GRADE_LANE_BUILD)/place/*.def \
	  $(GRADE_LANE_BUILD)/views/*.lef $(GRADE_LANE_BUILD)/views/*.lib)

# SCAN FLUSH AND FLAT TIMING
GRADE_SCAN_FLAT_MAKE = $(MAKE) --no-print-directory -f mk/scan_flat.mk SCAN_FLAT_BUILD=$(GRADE_CHECKS_BUILD)/scanflat \
  SCAN_FLAT_LANE_NETLIST=$(GRADE_LANE_FINAL_NETLIST) SCAN_FLAT_LANE_SPEF=$(GRADE_LANE_FINAL_SPEF) \
  SCAN_FLAT_TOP_NETLIST=$(GRADE_TOP_FINAL_NETLIST) SCAN_FLAT_TOP_SPEF=$(GRADE_TOP_FINAL_SPEF) \
  FLAT_CONSTRAINTS=$(CURDIR)/$(GRADE_CONSTRAINTS)

grade-scan-flush-lane:
	$(GRADE_SCAN_FLAT_MAKE) scan-flush-lane

grade-scan-flush-top:
	CHAIN_TABLE=$(GRADE_CHAIN_TABLE) $(GRADE_SCAN_FLAT_MAKE) scan-flush-top

grade-flat-timing:
	$(call grade_current,$(GRADE_LANE_FINAL_DEF),$(GRADE_LANE_FINAL_SPEF))
	$(call grade_current,$(GRADE_TOP_FINAL_DEF),$(GRADE_TOP_FINAL_SPEF))
	$(GRADE_SCAN_FLAT_MAKE) flat-timing

# LIBERTY VIEWS
GRADE_VIEWS_MAKE = $(MAKE) --no-print-directory -f mk/views_check.mk VIEWS_CHECK_BUILD=$(GRADE_CHECKS_BUILD)/views \
  VIEWS_CHECK_TOP='$(GRADE_TOP_VIEW_LIBS)' VIEWS_CHECK_LANE='$(GRADE_LANE_VIEW_LIBS)'

grade-check-views:
	$(call grade_current,$(GRADE_LANE_FINAL_SPEF),$(GRADE_LANE_VIEW_LIBS))
	$(call grade_current,$(GRADE_TOP_FINAL_SPEF),$(GRADE_TOP_VIEW_LIBS))
	$(GRADE_VIEWS_MAKE) check-views

# ABSTRACT
# The top's abstract is written by grade-top-handoff. The checks read it only once it is
# current, so that they never write it themselves.
GRADE_ABSTRACT_MAKE = $(MAKE) --no-print-directory -f mk/abstract.mk ABSTRACT_BUILD=$(GRADE_TOP_BUILD)/abstract \
  ABSTRACT_ODB=$(GRADE_TOP_RESULTS)/6_final.odb ABSTRACT_DEF=$(GRADE_TOP_RESULTS)/6_final.def

grade-check-abstract:
	@$(GRADE_ABSTRACT_MAKE) -q $(GRADE_TOP_BUILD)/abstract/bobbin_tpf.lef \
	  || { echo "GRADE CHECKS FAIL: the grade's abstract is missing or older than its layout"; exit 1; }
	$(GRADE_ABSTRACT_MAKE) top-check-abstract top-abstract-readback

# BAD INPUTS
grade_comma := ,

# grade_expect_fail NAME,COMMAND,PATTERN: the command must fail and print PATTERN.
define grade_expect_fail
	@mkdir -p $(GRADE_CASES)
	@if $(2) > $(GRADE_CASES)/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; tail -n 20 $(GRADE_CASES)/$(1).log; exit 1; \
	elif ! grep -q -e '$(3)' $(GRADE_CASES)/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected miss"; tail -n 10 $(GRADE_CASES)/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(3)' $(GRADE_CASES)/$(1).log)"; \
	fi
endef

# grade_patched_rtl DIR,PATCH: a copy of the grade's RTL under DIR with one patch applied
define grade_patched_rtl
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(GRADE_SRC)/rtl $(1)/rtl
	patch -s -d $(1) -p1 < $(2)
endef

# Release 1.0's cases on the grade's RTL and netlists, the power-up case on the final
# netlists too, and release 1.1's flag held at its unknown power-up value in the final netlist
GRADE_XCHECK_CASE = $(GRADE_CASES)/xcheck

grade-check-xcheck-case: grade-checks-src
	$(call grade_patched_rtl,$(GRADE_XCHECK_CASE),tests/cases/xcheck/word_count_no_reset.patch)
	$(call grade_expect_fail,xcheck_lane,$(XCHECK_RUN) tpf_lane $(GRADE_XCHECK_CASE)/out $(GRADE_XCHECK_CASE)/rtl \
	  --seed 1,UNKNOWN wr_space)
	$(call grade_expect_fail,xcheck_top,$(XCHECK_RUN) bobbin_tpf $(GRADE_XCHECK_CASE)/out $(GRADE_XCHECK_CASE)/rtl \
	  --seed 1,XCHECK FAIL bobbin_tpf)
	$(PYTHON) tests/cases/xcheck/drop_netlist_reset.py --netlist $(GRADE_LANE_NETLIST) \
	  --out $(GRADE_XCHECK_CASE)/tpf_lane.v --flops 'u_buffer.word_count[' --reset core_rst_q
	$(call grade_expect_fail,xcheck_lane_netlist,$(XCHECK_NETLIST_RUN) tpf_lane $(GRADE_XCHECK_CASE)/out \
	  $(GRADE_XCHECK_CASE)/tpf_lane.v --seed 1,UNKNOWN wr_space)
	$(call grade_expect_fail,xcheck_top_netlist,$(XCHECK_NETLIST_RUN) bobbin_tpf $(GRADE_XCHECK_CASE)/out \
	  $(GRADE_TOP_NETLIST):$(GRADE_XCHECK_CASE)/tpf_lane.v --seed 1,UNKNOWN trace_tready)
	$(call grade_expect_fail,xcheck_top_power_up,$(XCHECK_NETLIST_RUN) bobbin_tpf $(GRADE_XCHECK_CASE)/out \
	  $(GRADE_XCHECK_SYNTH) --seed 1 +powerup_ns=16,UNKNOWN trace_tready)
	$(call grade_expect_fail,xcheck_final_power_up,$(XCHECK_NETLIST_RUN) bobbin_tpf $(GRADE_XCHECK_CASE)/out \
	  $(GRADE_XCHECK_FINAL) --seed 1 +powerup_ns=16,UNKNOWN trace_tready)
	sed '/u_bond_ctrl.ready_dropped\$$_DFF_P_ /,/;/ s/\.D([^()]*)/.D(\\u_bond_ctrl.ready_dropped )/' \
	  $(GRADE_TOP_FINAL_NETLIST) > $(GRADE_XCHECK_CASE)/flag_held.v
	@if cmp -s $(GRADE_TOP_FINAL_NETLIST) $(GRADE_XCHECK_CASE)/flag_held.v; then \
	  echo "CASE FAIL xcheck_flag_held: no D input of u_bond_ctrl.ready_dropped found"; exit 1; \
	fi
	$(call grade_expect_fail,xcheck_flag_held,$(XCHECK_NETLIST_RUN) bobbin_tpf $(GRADE_XCHECK_CASE)/out \
	  $(GRADE_XCHECK_CASE)/flag_held.v:$(GRADE_LANE_FINAL_NETLIST) --seed 1,UNKNOWN phy_tx_data)

GRADE_LOOP_CASE = $(GRADE_CASES)/loop

grade-check-loop-case: grade-checks-src
	$(call grade_patched_rtl,$(GRADE_LOOP_CASE),tests/cases/loop/extra_ready_stage.patch)
	$(call grade_expect_fail,loop,THREADS=$(THREADS) CYCLES=50000 tests/loop/run_loop.sh \
	  $(abspath $(GRADE_LOOP_CASE))/rtl $(abspath $(GRADE_LOOP_CASE))/out,6 loop edges from lane)

# Every buffer and inverter of the final top in SLVT, a wire of the final lane on M7 and
# three lanes moved 2 um to the right, which widens one channel to 12.2 um
grade-check-vt-case:
	mkdir -p $(GRADE_CASES)/layout
	sed '/^COMPONENTS /,/^END COMPONENTS/ s/^\(    - \S* \(BUF\|INV\)\S*_ASAP7_75t_\)L /\1SL /' \
	  $(GRADE_TOP_FINAL_DEF) > $(GRADE_CASES)/layout/slvt_buffers.def
	$(call grade_expect_fail,vt_mix,$(PYTHON) scripts/check_vt_mix.py \
	  $(GRADE_CASES)/layout/slvt_buffers.def,VT FAIL bobbin_tpf: SLVT)

grade-check-layers-case:
	mkdir -p $(GRADE_CASES)/layout
	awk '/^NETS / { nets = 1 } nets && !done && sub(/ROUTED M3 \(/, "ROUTED M7 (") { done = 1 } { print }' \
	  $(GRADE_LANE_FINAL_DEF) > $(GRADE_CASES)/layout/lane_m7.def
	$(call grade_expect_fail,layers,$(PYTHON) scripts/check_layers.py --def $(GRADE_CASES)/layout/lane_m7.def \
	  --lef $(GRADE_TECH_LEF) --signal-top M6 --supply-top M6,MISS: signal net .* uses M7)

grade-check-channels-case:
	mkdir -p $(GRADE_CASES)/layout
	$(PYTHON) tests/cases/grade_1200/move_def.py $(GRADE_TOP_PLACED_DEF) $(GRADE_CASES)/layout/wide_channel.def \
	  --component u_lane5 --component u_lane6 --component u_lane7 --dx 2
	$(call grade_expect_fail,channels,$(PYTHON) scripts/check_channels.py --def $(GRADE_CASES)/layout/wide_channel.def \
	  --lef $(GRADE_TOP_LANE_LEF) --lanes 8 --limit 12,MISS: channel u_lane4 to u_lane5)

# phy_ready of the lane moved to its top edge and clk_reg of the top out of the notch to the
# left edge, each in a copy of the placed DEF
grade-check-floorplan-case: $(GRADE_LANE_FLOORPLAN_DEF)
	mkdir -p $(GRADE_CASES)/floorplan
	$(PYTHON) tests/cases/grade_1200/move_def.py $(GRADE_LANE_PLACED_DEF) $(GRADE_CASES)/floorplan/lane_phy_ready.def \
	  --pin phy_ready --dy 62.286
	$(call grade_expect_fail,floorplan_lane_side,$(GRADE_LANE_FLOORPLAN_CHECK) \
	  --placed $(GRADE_CASES)/floorplan/lane_phy_ready.def,MISS: pin phy_ready is on the top edge)
	$(PYTHON) tests/cases/grade_1200/move_def.py $(GRADE_TOP_PLACED_DEF) $(GRADE_CASES)/floorplan/top_clk_reg.def \
	  --pin clk_reg --to 0 93.612
	$(call grade_expect_fail,floorplan_top_side,$(GRADE_TOP_FLOORPLAN_CHECK) \
	  --placed $(GRADE_CASES)/floorplan/top_clk_reg.def,MISS: pin clk_reg is on the left edge)

# One pin of the final lane one track to the right
grade-check-lane-pins-case:
	mkdir -p $(GRADE_CASES)/pins
	$(PYTHON) tests/cases/grade_1200/move_def.py $(GRADE_LANE_FINAL_DEF) $(GRADE_CASES)/pins/tpf_lane.def \
	  --pin 'bond_cmd[0]' --tracks 1
	$(call grade_expect_fail,lane_pins,$(PYTHON) scripts/lane_pins.py $(GRADE_CASES)/pins/tpf_lane.def \
	  --compare $(GRADE_LANE_PIN_TABLE),PINS FAIL: bond_cmd\[0\] stands at)

# The lane's netlist with its first register file of a withdrawn shape. The shape's name is
# read from the check itself, the one file that may spell it.
grade-check-memory-case:
	mkdir -p $(GRADE_CASES)/memory
	shape=$$($(PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); import check_memory_release; \
	  print(check_memory_release.WITHDRAWN[0])"); \
	sed "0,/^  fakeregfile_64x64 / s//  $$shape /" $(GRADE_LANE_NETLIST) > $(GRADE_CASES)/memory/tpf_lane.v
	$(call grade_expect_fail,memory_release,$(GRADE_MEMORY_CHECK) \
	  $(GRADE_CASES)/memory/tpf_lane.v,FAIL: 1 references to withdrawn memory shapes)

# Release 1.0's broken chains in the grade lane and top, the top's with the chain table set,
# release 1.0's table and the table with chain 21 marked as inverting
GRADE_FLUSH_CASE = $(GRADE_CASES)/flush
GRADE_CHAIN21_FLOPS ?= 160
GRADE_SCAN_FLUSH_RUN = SEEDS=1 THREADS=$(THREADS) CELL_LIB_DIR=$(SCAN_FLAT_KIT)/lib/NLDM tests/scan/run_flush.sh

grade-scan-flush-case:
	$(GRADE_SCAN_FLAT_MAKE) scan-flush-case
	CHAIN_TABLE=$(GRADE_CHAIN_TABLE) $(GRADE_SCAN_FLAT_MAKE) scan-flush-top-case
	mkdir -p $(GRADE_FLUSH_CASE)
	sed 's/^21,\(``clk_phy``\),$(GRADE_CHAIN21_FLOPS),no,/21,\1,$(GRADE_CHAIN21_FLOPS),yes,/' $(GRADE_CHAIN_TABLE) > $(GRADE_FLUSH_CASE)/chains_inverting.csv
	$(call grade_expect_fail,flush_table_1_0,CHAIN_TABLE=tests/cases/eco1/bobbin_tpf_chains_1_0.csv \
	  $(GRADE_SCAN_FLUSH_RUN) bobbin_tpf $(GRADE_FLUSH_CASE)/table_1_0 $(GRADE_TOP_FINAL_NETLIST) \
	  $(GRADE_LANE_FINAL_NETLIST),TABLE FAIL: chain 21 (clk_phy) holds $(GRADE_CHAIN21_FLOPS) scan flops$(grade_comma) the table gives 159)
	$(call grade_expect_fail,flush_table_inverting,CHAIN_TABLE=$(GRADE_FLUSH_CASE)/chains_inverting.csv \
	  $(GRADE_SCAN_FLUSH_RUN) bobbin_tpf $(GRADE_FLUSH_CASE)/table_inverting $(GRADE_TOP_FINAL_NETLIST) \
	  $(GRADE_LANE_FINAL_NETLIST),TABLE FAIL: chain 21 (clk_phy) of $(GRADE_CHAIN21_FLOPS) scan flops does not invert)

# Flat timing of the grade layouts with the fast clocks at 500 ps
GRADE_FLAT_CASE = $(GRADE_CASES)/flat

grade-flat-timing-case:
	rm -rf $(GRADE_FLAT_CASE)
	mkdir -p $(GRADE_FLAT_CASE)/constraints
	cp -r $(GRADE_CONSTRAINTS) $(GRADE_FLAT_CASE)/constraints/
	patch -s -d $(GRADE_FLAT_CASE) -p1 < tests/cases/grade_1200/short_period.patch
	$(call grade_expect_fail,flat_short_period,$(GRADE_SCAN_FLAT_MAKE) flat-timing FLAT_CORNERS=SS FLAT_MODES=func \
	  FLAT_CONSTRAINTS=$(abspath $(GRADE_FLAT_CASE))/$(GRADE_CONSTRAINTS) \
	  FLAT_OUT=$(GRADE_FLAT_CASE)/flat,FLAT FAIL: SS func setup slack)

# A lane view and a top view each cut in half, and a view that is missing, each against the
# slow view of its level
grade_cut_view = head -n $$(( $$(wc -l < $(1)) / 2 )) $(1) > $(2)

grade-check-views-case:
	mkdir -p $(GRADE_CASES)/views
	$(call grade_cut_view,$(GRADE_LANE_BUILD)/views/tpf_lane_SS.lib,$(GRADE_CASES)/views/cut_lane_SS.lib)
	$(call grade_expect_fail,views_lane_cut,$(VIEWS_CHECK_RUN) $(GRADE_CASES)/views/cut_lane_SS.lib \
	  $(GRADE_LANE_BUILD)/views/tpf_lane_SS.lib,VIEWS FAIL: .*cut_lane_SS.lib: \(group .* is not closed\|expected\))
	$(call grade_cut_view,$(GRADE_TOP_BUILD)/views/bobbin_tpf_SS.lib,$(GRADE_CASES)/views/cut_top_SS.lib)
	$(call grade_expect_fail,views_top_cut,$(VIEWS_CHECK_RUN) $(GRADE_CASES)/views/cut_top_SS.lib \
	  $(GRADE_TOP_BUILD)/views/bobbin_tpf_SS.lib,VIEWS FAIL: .*cut_top_SS.lib: \(group .* is not closed\|expected\))
	$(call grade_expect_fail,views_missing,$(VIEWS_CHECK_RUN) $(GRADE_LANE_BUILD)/views/tpf_lane_SS.lib \
	  $(GRADE_CASES)/views/absent_FF.lib,no such file)

# The abstract's own cases on the grade's layout, once its abstract is current
grade-check-abstract-case:
	@$(GRADE_ABSTRACT_MAKE) -q $(GRADE_TOP_BUILD)/abstract/bobbin_tpf.lef \
	  || { echo "GRADE CHECKS FAIL: the grade's abstract is missing or older than its layout"; exit 1; }
	$(GRADE_ABSTRACT_MAKE) top-check-abstract-case
