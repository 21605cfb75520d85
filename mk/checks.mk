# OWN CHECKS: TARGETS THAT THE SIGN-OFF COMMAND DOES NOT MEASURE
ifndef TOOLS_DIR
include tools/tools.mk
endif

CHECKS_BUILD ?= build/checks
CHECKS_KIT ?= $(FLOW_HOME)/platforms/asap7
CHECKS_TECH_LEF ?= $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef

# Layouts under test, each replaceable on the command line
CHECK_LANE_NETLIST ?= build/tpf_lane/synth/tpf_lane.v
CHECK_LANE_DEF ?= build/tpf_lane/place/tpf_lane_placed.def
CHECK_LANE_ROUTED_DEF ?= build/tpf_lane/final/tpf_lane.def
CHECK_LANE_LEF ?= build/bobbin_tpf/lane_views/tpf_lane.lef
CHECK_TOP_NETLIST ?= build/bobbin_tpf/synth_depth1/bobbin_tpf.v
CHECK_TOP_DEF ?= build/bobbin_tpf/flow/results/asap7/bobbin_tpf/base/3_place.def
CHECK_TOP_ROUTED_DEF ?= build/bobbin_tpf/flow/results/asap7/bobbin_tpf/base/6_final.def

# expect_miss NAME,COMMAND,PATTERN: the command must fail and print PATTERN.
define expect_miss
	@mkdir -p $(CHECKS_BUILD)/cases
	@if $(2) > $(CHECKS_BUILD)/cases/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; cat $(CHECKS_BUILD)/cases/$(1).log; exit 1; \
	elif ! grep -q -e '$(3)' $(CHECKS_BUILD)/cases/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected miss"; tail -n 5 $(CHECKS_BUILD)/cases/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(3)' $(CHECKS_BUILD)/cases/$(1).log)"; \
	fi
endef

# patched_rtl DIR,PATCH: a copy of rtl/ under DIR with one patch applied
define patched_rtl
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -s -d $(1) -p1 < $(2)
endef

.PHONY: checks checks-cases check-xcheck check-loop check-vt check-channels check-layers \
  check-xcheck-case check-loop-case check-vt-case check-channels-case check-layers-case

checks: check-xcheck check-loop check-vt check-channels check-layers
checks-cases: check-xcheck-case check-loop-case check-vt-case check-channels-case check-layers-case

# FOUR-STATE X CHECK
# The RTL runs first, then the netlists. The top's netlist holds every lane as a black box,
# so the lane's netlist goes with it and the whole chip runs as gates.
XCHECK_OUT = $(CHECKS_BUILD)/xcheck
XCHECK_KIT_MODELS ?= $(CHECKS_KIT)/verilog/stdcell
XCHECK_NETLIST_RUN = XCHECK_KIT_MODELS=$(XCHECK_KIT_MODELS) $(XCHECK_RUN) --netlist
XCHECK_TOP_NETLISTS = $(CHECK_TOP_NETLIST):$(CHECK_LANE_NETLIST)

check-xcheck:
	@passed=0; \
	failed=0; \
	for run in "tpf_lane --seed 1" "tpf_lane --seed 2" "bobbin_tpf --seed 1 +resets=both" \
	  "bobbin_tpf --seed 2 +resets=core" "bobbin_tpf --seed 3 +resets=phy" "bobbin_tpf --seed 4 +resets=reg" \
	  "bobbin_tpf --seed 5 +resets=all" "bobbin_tpf --seed 6 -G INPUT_DEPTH=2" \
	  "bobbin_tpf --seed 7 -G INPUT_DEPTH=3"; do \
	  set -- $$run; \
	  design=$$1; \
	  shift; \
	  if $(XCHECK_RUN) $$design $(XCHECK_OUT) rtl "$$@"; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for run in "tpf_lane $(CHECK_LANE_NETLIST) --seed 1" "tpf_lane $(CHECK_LANE_NETLIST) --seed 2" \
	  "bobbin_tpf $(XCHECK_TOP_NETLISTS) --seed 1 +resets=both" \
	  "bobbin_tpf $(XCHECK_TOP_NETLISTS) --seed 2 +resets=core" \
	  "bobbin_tpf $(XCHECK_TOP_NETLISTS) --seed 3 +resets=phy" \
	  "bobbin_tpf $(XCHECK_TOP_NETLISTS) --seed 4 +resets=reg" \
	  "bobbin_tpf $(XCHECK_TOP_NETLISTS) --seed 5 +resets=all"; do \
	  set -- $$run; \
	  design=$$1; \
	  netlists=$$2; \
	  shift 2; \
	  if $(XCHECK_NETLIST_RUN) $$design $(XCHECK_OUT) $$netlists "$$@"; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "xcheck: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The netlist cases take the reset off the lane's word counter at its D inputs, as the
# RTL patch does. The last case releases the data path 16 ns after power-up, before the
# register reset has acted, which only the netlist shows.
XCHECK_CASE = $(CHECKS_BUILD)/xcheck_case
XCHECK_CASE_LANE = $(XCHECK_CASE)/tpf_lane.v

check-xcheck-case:
	$(call patched_rtl,$(XCHECK_CASE),tests/cases/xcheck/word_count_no_reset.patch)
	$(call expect_miss,xcheck_lane,$(XCHECK_RUN) tpf_lane $(XCHECK_CASE)/out $(XCHECK_CASE)/rtl --seed 1,UNKNOWN wr_space)
	$(call expect_miss,xcheck_top,$(XCHECK_RUN) bobbin_tpf $(XCHECK_CASE)/out $(XCHECK_CASE)/rtl --seed 1,XCHECK FAIL bobbin_tpf)
	$(PYTHON) tests/cases/xcheck/drop_netlist_reset.py --netlist $(CHECK_LANE_NETLIST) --out $(XCHECK_CASE_LANE) \
	  --flops 'u_buffer.word_count[' --reset core_rst_q
	$(call expect_miss,xcheck_lane_netlist,$(XCHECK_NETLIST_RUN) tpf_lane $(XCHECK_CASE)/out $(XCHECK_CASE_LANE) \
	  --seed 1,UNKNOWN wr_space)
	$(call expect_miss,xcheck_top_netlist,$(XCHECK_NETLIST_RUN) bobbin_tpf $(XCHECK_CASE)/out \
	  $(CHECK_TOP_NETLIST):$(XCHECK_CASE_LANE) --seed 1,UNKNOWN trace_tready)
	$(call expect_miss,xcheck_top_power_up,$(XCHECK_NETLIST_RUN) bobbin_tpf $(XCHECK_CASE)/out \
	  $(XCHECK_TOP_NETLISTS) --seed 1 +powerup_ns=16,UNKNOWN trace_tready)

# BONDING LOOP
check-loop:
	THREADS=$(THREADS) tests/loop/run_loop.sh $(CURDIR)/rtl $(CURDIR)/$(CHECKS_BUILD)/loop

LOOP_CASE = $(CHECKS_BUILD)/loop_case

check-loop-case:
	$(call patched_rtl,$(LOOP_CASE),tests/cases/loop/extra_ready_stage.patch)
	$(call expect_miss,loop,THREADS=$(THREADS) CYCLES=50000 tests/loop/run_loop.sh $(CURDIR)/$(LOOP_CASE)/rtl \
	  $(CURDIR)/$(LOOP_CASE)/out,6 loop edges from lane)

# THRESHOLD MIX
check-vt:
	@failed=0; \
	for design in $(CHECK_LANE_NETLIST) $(CHECK_LANE_DEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_DEF); do \
	  $(PYTHON) scripts/check_vt_mix.py $$design || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

check-vt-case:
	$(call expect_miss,vt_mix,$(PYTHON) scripts/check_vt_mix.py tests/cases/vt_mix/slvt_heavy.v,VT FAIL slvt_heavy: SLVT 57)

# LANE CHANNELS
check-channels:
	$(PYTHON) scripts/check_channels.py --def $(CHECK_TOP_DEF) --lef $(CHECK_LANE_LEF) --lanes 8 --limit 12

check-channels-case:
	$(call expect_miss,channels,$(PYTHON) scripts/check_channels.py --def tests/cases/channels/wide_channel.def \
	  --lef tests/cases/channels/tpf_lane.lef,MISS: channel u_lane4 to u_lane5)

# ROUTING LAYERS
# Lane signals and supplies stop at M6. Top signals stop at M7, and its supply mesh may add M8 and M9.
check-layers:
	@failed=0; \
	$(PYTHON) scripts/check_layers.py --def $(CHECK_LANE_ROUTED_DEF) --lef $(CHECKS_TECH_LEF) \
	  --signal-top M6 --supply-top M6 || failed=$$((failed + 1)); \
	$(PYTHON) scripts/check_layers.py --def $(CHECK_TOP_ROUTED_DEF) --lef $(CHECKS_TECH_LEF) \
	  --signal-top M7 --supply-top M9 || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

check-layers-case:
	$(call expect_miss,layers,$(PYTHON) scripts/check_layers.py --def tests/cases/layers/lane_above_m6.def \
	  --lef $(CHECKS_TECH_LEF) --signal-top M6 --supply-top M6,MISS: signal net long_wire uses M7)
