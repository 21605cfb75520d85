# OWN CHECKS ON THE ECO 1 LAYOUT
# Each check runs in the standalone make include that defines it, so that no layout target
# of the main Makefile can be reached from here.
ECO_CHECKS_BUILD ?= $(ECO_BUILD)/checks
ECO_CHECKS_SRC = $(ECO_CHECKS_BUILD)/src
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def
ECO_CHAIN_TABLE ?= tests/scan/bobbin_tpf_chains.csv

.PHONY: eco-checks eco-checks-cases eco-checks-src eco-check-xcheck eco-check-loop eco-check-layout \
  eco-check-floorplan eco-scan-flush eco-flat-timing eco-check-views eco-checks-abstract \
  eco-check-xcheck-case eco-check-loop-case eco-scan-flush-case eco-flat-timing-case eco-check-views-case

eco-checks: eco-check-xcheck eco-check-loop eco-check-layout eco-check-floorplan eco-scan-flush \
  eco-flat-timing eco-check-views eco-checks-abstract

eco-checks-cases: eco-check-xcheck-case eco-check-loop-case eco-scan-flush-case eco-flat-timing-case \
  eco-check-views-case

# PATCHED SOURCES
# A copy of its own, so that the checks never disturb the copy that synthesis read
eco-checks-src:
	$(MAKE) --no-print-directory -f mk/bobbin_tpf_eco1.mk eco-src ECO_SRC=$(ECO_CHECKS_SRC)

# FOUR-STATE X CHECK
# Release 1.0's runs of both harnesses on the patched RTL, then the top's runs on the ECO's
# synthesized netlist and on its final netlist, each with the lane's netlist of the same
# stage. The lane's netlist runs are left out, since they read release 1.0's controller.
ECO_XCHECK_OUT = $(ECO_CHECKS_BUILD)/xcheck
ECO_XCHECK_SYNTH = $(ECO_NETLIST):$(CHECK_LANE_NETLIST)
ECO_XCHECK_FINAL = $(ECO_FINAL_NETLIST):$(SCAN_FLAT_LANE_NETLIST)

eco-check-xcheck: eco-checks-src
	@passed=0; \
	failed=0; \
	for run in "tpf_lane --seed 1" "tpf_lane --seed 2" "bobbin_tpf --seed 1 +resets=both" \
	  "bobbin_tpf --seed 2 +resets=core" "bobbin_tpf --seed 3 +resets=phy" "bobbin_tpf --seed 4 +resets=reg" \
	  "bobbin_tpf --seed 5 +resets=all" "bobbin_tpf --seed 6 -G INPUT_DEPTH=2" \
	  "bobbin_tpf --seed 7 -G INPUT_DEPTH=3"; do \
	  set -- $$run; \
	  design=$$1; \
	  shift; \
	  if $(XCHECK_RUN) $$design $(ECO_XCHECK_OUT)/rtl $(ECO_CHECKS_SRC)/rtl "$$@"; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for stage in synth final; do \
	  case $$stage in synth) netlists=$(ECO_XCHECK_SYNTH);; final) netlists=$(ECO_XCHECK_FINAL);; esac; \
	  for run in "--seed 1 +resets=both" "--seed 2 +resets=core" "--seed 3 +resets=phy" \
	    "--seed 4 +resets=reg" "--seed 5 +resets=all"; do \
	    if $(XCHECK_NETLIST_RUN) bobbin_tpf $(ECO_XCHECK_OUT)/$$stage $$netlists $$run; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "xcheck: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BONDING LOOP
eco-check-loop: eco-checks-src
	THREADS=$(THREADS) tests/loop/run_loop.sh $(abspath $(ECO_CHECKS_SRC))/rtl $(abspath $(ECO_CHECKS_BUILD))/loop

# THRESHOLD MIX, CHANNELS AND LAYERS
# The ECO has no placed DEF of its own, so the top's threshold mix and channels are read
# from its final DEF. The lane's inputs stay release 1.0's.
ECO_CHECKS_MAKE = $(MAKE) --no-print-directory -f mk/checks.mk CHECKS_BUILD=$(ECO_CHECKS_BUILD)/checks \
  CHECK_TOP_NETLIST=$(ECO_NETLIST) CHECK_TOP_DEF=$(ECO_FINAL_DEF) CHECK_TOP_ROUTED_DEF=$(ECO_FINAL_DEF)

eco-check-layout:
	$(ECO_CHECKS_MAKE) check-vt check-channels check-layers

# FLOORPLAN AND SCAN
# The options of top-check-floorplan on the final DEF, which serves as both the floorplan
# and the placement, since the ECO starts from the routed top.
eco-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --config flow/bobbin_tpf/config.mk \
	  --floorplan $(ECO_FINAL_DEF) --placed $(ECO_FINAL_DEF) --lef $(TOP_CHECK_LEFS) \
	  --macro-rule upright $(TOP_CHECK_SIDES) --top-layer M7 --supply-layer M9 \
	  --block-def $(TOP_LANE_DEF) --block-limit

# SCAN FLUSH AND FLAT TIMING
ECO_SCAN_FLAT_MAKE = $(MAKE) --no-print-directory -f mk/scan_flat.mk SCAN_FLAT_BUILD=$(ECO_CHECKS_BUILD)/scanflat \
  SCAN_FLAT_TOP_NETLIST=$(ECO_FINAL_NETLIST) SCAN_FLAT_TOP_SPEF=$(ECO_FINAL_SPEF)

eco-scan-flush:
	CHAIN_TABLE=$(ECO_CHAIN_TABLE) $(ECO_SCAN_FLAT_MAKE) scan-flush-top

eco-flat-timing:
	$(ECO_SCAN_FLAT_MAKE) flat-timing

# LIBERTY VIEWS
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory -f mk/views_check.mk VIEWS_CHECK_BUILD=$(ECO_CHECKS_BUILD)/views \
  VIEWS_CHECK_TOP='$(foreach corner,SS TT FF,$(ECO_VIEWS)/bobbin_tpf_$(corner).lib)'

eco-check-views:
	$(ECO_VIEWS_MAKE) check-views

# ABSTRACT
# eco-check-abstract reads the main Makefile, where the ECO layout is remade from its
# sources when they are newer. It runs only if the layout is current, so that a changed
# patch stops the checks instead of starting the layout flow.
eco-checks-abstract:
	@$(MAKE) --no-print-directory -q $(ECO_FINAL)/bobbin_tpf.gds \
	  || { echo "ECO CHECKS FAIL: the ECO layout is older than its sources"; exit 1; }
	$(MAKE) --no-print-directory eco-check-abstract

# BAD INPUTS
ECO_CASES = $(ECO_CHECKS_BUILD)/cases
eco_comma := ,

# eco_expect_fail NAME,COMMAND,PATTERN: the command must fail and print PATTERN.
define eco_expect_fail
	@mkdir -p $(ECO_CASES)
	@if $(2) > $(ECO_CASES)/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; tail -n 20 $(ECO_CASES)/$(1).log; exit 1; \
	elif ! grep -q -e '$(3)' $(ECO_CASES)/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected miss"; tail -n 10 $(ECO_CASES)/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(3)' $(ECO_CASES)/$(1).log)"; \
	fi
endef

# The release 1.0 cases on the patched RTL and the ECO's synthesized netlist, the power-up
# case also on the final netlist, and the new flag's D input tied to its own output, which
# keeps its unknown power-up value.
ECO_XCHECK_CASE = $(ECO_CASES)/xcheck

eco-check-xcheck-case: eco-checks-src
	rm -rf $(ECO_XCHECK_CASE)
	mkdir -p $(ECO_XCHECK_CASE)
	cp -r $(ECO_CHECKS_SRC)/rtl $(ECO_XCHECK_CASE)/rtl
	patch -s -d $(ECO_XCHECK_CASE) -p1 < tests/cases/xcheck/word_count_no_reset.patch
	$(call eco_expect_fail,xcheck_top,$(XCHECK_RUN) bobbin_tpf $(ECO_XCHECK_CASE)/out $(ECO_XCHECK_CASE)/rtl \
	  --seed 1,XCHECK FAIL bobbin_tpf)
	$(PYTHON) tests/cases/xcheck/drop_netlist_reset.py --netlist $(CHECK_LANE_NETLIST) \
	  --out $(ECO_XCHECK_CASE)/tpf_lane.v --flops 'u_buffer.word_count[' --reset core_rst_q
	$(call eco_expect_fail,xcheck_top_netlist,$(XCHECK_NETLIST_RUN) bobbin_tpf $(ECO_XCHECK_CASE)/out \
	  $(ECO_NETLIST):$(ECO_XCHECK_CASE)/tpf_lane.v --seed 1,UNKNOWN trace_tready)
	$(call eco_expect_fail,xcheck_top_power_up,$(XCHECK_NETLIST_RUN) bobbin_tpf $(ECO_XCHECK_CASE)/out \
	  $(ECO_XCHECK_SYNTH) --seed 1 +powerup_ns=16,UNKNOWN trace_tready)
	$(call eco_expect_fail,xcheck_final_power_up,$(XCHECK_NETLIST_RUN) bobbin_tpf $(ECO_XCHECK_CASE)/out \
	  $(ECO_XCHECK_FINAL) --seed 1 +powerup_ns=16,UNKNOWN trace_tready)
	sed '/u_bond_ctrl.ready_dropped\$$_DFF_P_ /,/;/ s/\.D([^()]*)/.D(\\u_bond_ctrl.ready_dropped )/' \
	  $(ECO_FINAL_NETLIST) > $(ECO_XCHECK_CASE)/flag_held.v
	@if cmp -s $(ECO_FINAL_NETLIST) $(ECO_XCHECK_CASE)/flag_held.v; then \
	  echo "CASE FAIL xcheck_flag_held: no D input of u_bond_ctrl.ready_dropped found"; exit 1; \
	fi
	$(call eco_expect_fail,xcheck_flag_held,$(XCHECK_NETLIST_RUN) bobbin_tpf $(ECO_XCHECK_CASE)/out \
	  $(ECO_XCHECK_CASE)/flag_held.v:$(SCAN_FLAT_LANE_NETLIST) --seed 1,UNKNOWN phy_tx_data)

# The loop's extra ready stage on the patched RTL
ECO_LOOP_CASE = $(ECO_CASES)/loop

eco-check-loop-case: eco-checks-src
	rm -rf $(ECO_LOOP_CASE)
	mkdir -p $(ECO_LOOP_CASE)
	cp -r $(ECO_CHECKS_SRC)/rtl $(ECO_LOOP_CASE)/rtl
	patch -s -d $(ECO_LOOP_CASE) -p1 < tests/cases/loop/extra_ready_stage.patch
	$(call eco_expect_fail,loop,THREADS=$(THREADS) CYCLES=50000 tests/loop/run_loop.sh \
	  $(abspath $(ECO_LOOP_CASE))/rtl $(abspath $(ECO_LOOP_CASE))/out,6 loop edges from lane)

# Release 1.0's chain table on the ECO netlist, the release 1.1 table with chain 21 marked
# as inverting, and the ECO netlist with an inverter added to chain 21, which the table
# passes and the flush must not.
ECO_FLUSH_CASE = $(ECO_CASES)/flush
ECO_SCAN_FLUSH_RUN = SEEDS=1 THREADS=$(THREADS) CELL_LIB_DIR=$(SCAN_FLAT_KIT)/lib/NLDM tests/scan/run_flush.sh

eco-scan-flush-case:
	mkdir -p $(ECO_FLUSH_CASE)
	sed 's/^21,\(``clk_phy``\),160,no,/21,\1,160,yes,/' $(ECO_CHAIN_TABLE) > $(ECO_FLUSH_CASE)/chains_inverting.csv
	$(PYTHON) tests/cases/scan/break_chain.py --top bobbin_tpf --clock clk_phy --mode invert \
	  $(ECO_FINAL_NETLIST) $(ECO_FLUSH_CASE)/chain21_inverted.v
	$(call eco_expect_fail,flush_table_1_0,CHAIN_TABLE=tests/cases/eco1/bobbin_tpf_chains_1_0.csv \
	  $(ECO_SCAN_FLUSH_RUN) bobbin_tpf $(ECO_FLUSH_CASE)/table_1_0 $(ECO_FINAL_NETLIST) \
	  $(SCAN_FLAT_LANE_NETLIST),TABLE FAIL: chain 21 (clk_phy) holds 160 scan flops$(eco_comma) the table gives 159)
	$(call eco_expect_fail,flush_table_inverting,CHAIN_TABLE=$(ECO_FLUSH_CASE)/chains_inverting.csv \
	  $(ECO_SCAN_FLUSH_RUN) bobbin_tpf $(ECO_FLUSH_CASE)/table_inverting $(ECO_FINAL_NETLIST) \
	  $(SCAN_FLAT_LANE_NETLIST),TABLE FAIL: chain 21 (clk_phy) of 160 scan flops does not invert)
	$(call eco_expect_fail,flush_chain21_inverted,CHAIN_TABLE=$(ECO_CHAIN_TABLE) $(ECO_SCAN_FLUSH_RUN) bobbin_tpf \
	  $(ECO_FLUSH_CASE)/chain21_inverted $(ECO_FLUSH_CASE)/chain21_inverted.v \
	  $(SCAN_FLAT_LANE_NETLIST),FLUSH FAIL: chain 21 settled to)

# Flat timing of the ECO layout with the fast clocks at 500 ps
eco-flat-timing-case:
	$(ECO_SCAN_FLAT_MAKE) flat-timing-case

# An ECO view cut short and one that is missing, each against the slow ECO view
eco-check-views-case:
	mkdir -p $(ECO_CASES)/views
	head -n 20000 $(ECO_VIEWS)/bobbin_tpf_SS.lib > $(ECO_CASES)/views/cut_SS.lib
	$(call eco_expect_fail,views_cut,$(VIEWS_CHECK_RUN) $(ECO_CASES)/views/cut_SS.lib \
	  $(ECO_VIEWS)/bobbin_tpf_SS.lib,VIEWS FAIL: .*cut_SS.lib: \(group .* is not closed\|expected\))
	$(call eco_expect_fail,views_missing,$(VIEWS_CHECK_RUN) $(ECO_VIEWS)/bobbin_tpf_SS.lib \
	  $(ECO_CASES)/views/absent_FF.lib,no such file)
