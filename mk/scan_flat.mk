# OWN CHECKS ON LAYOUTS: SCAN FLUSH AND FLAT TIMING
SCAN_FLAT_MK := $(lastword $(MAKEFILE_LIST))
ifndef TOOLS_DIR
include tools/tools.mk
endif

SCAN_FLAT_BUILD ?= build/scanflat
SCAN_FLAT_KIT ?= $(FLOW_HOME)/platforms/asap7
SCAN_FLAT_MACRO_LIB ?= $(SCAN_FLAT_KIT)/lib/NLDM/fakeregfile_64x64.lib

# Final layouts under test, each replaceable on the command line
SCAN_FLAT_LANE_NETLIST ?= build/tpf_lane/flow/results/asap7/tpf_lane/base/6_final.v
SCAN_FLAT_LANE_SPEF ?= build/tpf_lane/final/tpf_lane.spef
SCAN_FLAT_TOP_NETLIST ?= build/bobbin_tpf/flow/results/asap7/bobbin_tpf/base/6_final.v
SCAN_FLAT_TOP_SPEF ?= build/bobbin_tpf/final/bobbin_tpf.spef

# expect_fail NAME,COMMAND,PATTERN: the command must fail and print PATTERN.
define expect_fail
	@mkdir -p $(SCAN_FLAT_BUILD)/cases
	@if $(2) > $(SCAN_FLAT_BUILD)/cases/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; tail -n 20 $(SCAN_FLAT_BUILD)/cases/$(1).log; exit 1; \
	elif ! grep -q -e '$(3)' $(SCAN_FLAT_BUILD)/cases/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected miss"; tail -n 10 $(SCAN_FLAT_BUILD)/cases/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(3)' $(SCAN_FLAT_BUILD)/cases/$(1).log)"; \
	fi
endef

.PHONY: scan-flush-lane scan-flush-top scan-flush-top-placed scan-flush-case scan-flush-top-case flat-timing \
  flat-timing-placed flat-timing-case

# SCAN FLUSH
# Shift mode at 100 MHz: a walking 1 and a random sequence of twice the length through every
# chain, against the scan flop count of its clock domain.
SCAN_FLUSH_RUN = THREADS=$(THREADS) CELL_LIB_DIR=$(SCAN_FLAT_KIT)/lib/NLDM tests/scan/run_flush.sh

scan-flush-lane:
	$(SCAN_FLUSH_RUN) tpf_lane $(SCAN_FLAT_BUILD)/flush_lane $(SCAN_FLAT_LANE_NETLIST)

scan-flush-top:
	$(SCAN_FLUSH_RUN) bobbin_tpf $(SCAN_FLAT_BUILD)/flush_top $(SCAN_FLAT_TOP_NETLIST) $(SCAN_FLAT_LANE_NETLIST)

# Two links of the clk_core chain swapped, the clk_phy chain cut, and an inverter added to
# the clk_core chain
SCAN_CASE = $(SCAN_FLAT_BUILD)/flush_case

scan-flush-case:
	mkdir -p $(SCAN_CASE)
	$(PYTHON) tests/cases/scan/break_chain.py --top tpf_lane --clock clk_core --mode swap \
	  $(SCAN_FLAT_LANE_NETLIST) $(SCAN_CASE)/swapped.v
	$(PYTHON) tests/cases/scan/break_chain.py --top tpf_lane --clock clk_phy --mode cut \
	  $(SCAN_FLAT_LANE_NETLIST) $(SCAN_CASE)/cut.v
	$(PYTHON) tests/cases/scan/break_chain.py --top tpf_lane --clock clk_core --mode invert \
	  $(SCAN_FLAT_LANE_NETLIST) $(SCAN_CASE)/inverted.v
	$(call expect_fail,flush_swapped,SEEDS=1 $(SCAN_FLUSH_RUN) tpf_lane $(SCAN_CASE)/swapped \
	  $(SCAN_CASE)/swapped.v,FLUSH FAIL: chain 0 shifts through)
	$(call expect_fail,flush_cut,SEEDS=1 $(SCAN_FLUSH_RUN) tpf_lane $(SCAN_CASE)/cut \
	  $(SCAN_CASE)/cut.v,FLUSH FAIL: chain 1 returned no walking 1)
	$(call expect_fail,flush_inverted,SEEDS=1 $(SCAN_FLUSH_RUN) tpf_lane $(SCAN_CASE)/inverted \
	  $(SCAN_CASE)/inverted.v,FLUSH FAIL: chain 0 settled to)

# The top's clk_core chains with two links swapped, one link cut and an inverter added.
# Swapped and cut links fail the trace before the simulation. Where the swapped flops lie in
# one chain, the swap closes a loop and the trace finds flops missing instead of a wrong end.
scan-flush-top-case:
	mkdir -p $(SCAN_CASE)
	$(PYTHON) tests/cases/scan/break_chain.py --top bobbin_tpf --clock clk_core --mode swap \
	  $(SCAN_FLAT_TOP_NETLIST) $(SCAN_CASE)/top_swapped.v
	$(PYTHON) tests/cases/scan/break_chain.py --top bobbin_tpf --clock clk_core --mode cut \
	  $(SCAN_FLAT_TOP_NETLIST) $(SCAN_CASE)/top_cut.v
	$(PYTHON) tests/cases/scan/break_chain.py --top bobbin_tpf --clock clk_core --mode invert \
	  $(SCAN_FLAT_TOP_NETLIST) $(SCAN_CASE)/top_inverted.v
	$(call expect_fail,flush_top_swapped,SEEDS=1 $(SCAN_FLUSH_RUN) bobbin_tpf $(SCAN_CASE)/top_swapped \
	  $(SCAN_CASE)/top_swapped.v $(SCAN_FLAT_LANE_NETLIST),FLOPS FAIL: chain [0-9]* (clk_core): ends on scan_out\|FLOPS FAIL: the chains on clk_core hold)
	$(call expect_fail,flush_top_cut,SEEDS=1 $(SCAN_FLUSH_RUN) bobbin_tpf $(SCAN_CASE)/top_cut \
	  $(SCAN_CASE)/top_cut.v $(SCAN_FLAT_LANE_NETLIST),FLOPS FAIL: the chains on clk_core hold)
	$(call expect_fail,flush_top_inverted,SEEDS=1 $(SCAN_FLUSH_RUN) bobbin_tpf $(SCAN_CASE)/top_inverted \
	  $(SCAN_CASE)/top_inverted.v $(SCAN_FLAT_LANE_NETLIST),FLUSH FAIL: chain [0-9]* settled to)

# FLAT TIMING
# Both corners in both modes, one session each. Every session runs, and the target fails
# if any of them does.
flat_liberty = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(wildcard $(SCAN_FLAT_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
  $(SCAN_FLAT_MACRO_LIB)

FLAT_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_CONSTRAINTS ?= $(CURDIR)/constraints

# The top's mode SDCs source constraints/ from the working folder.
FLAT_RUN_DIR ?= $(CURDIR)

# $(call flat_run,OUT,TOP_NETLIST,TOP_SPEF)
define flat_run
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    out=$(abspath $(1))/$$corner.$$mode; \
	    mkdir -p $$out; \
	    case $$corner in SS) libs="$(call flat_liberty,SS)";; FF) libs="$(call flat_liberty,FF)";; esac; \
	    ( cd $(FLAT_RUN_DIR) && \
	      FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LANES="$(FLAT_LANES)" FLAT_REPORT_DIR=$$out \
	      FLAT_LIBERTY="$$libs" FLAT_LANE_NETLIST=$(abspath $(SCAN_FLAT_LANE_NETLIST)) \
	      FLAT_LANE_SPEF=$(abspath $(SCAN_FLAT_LANE_SPEF)) FLAT_TOP_NETLIST=$(abspath $(2)) FLAT_TOP_SPEF=$(abspath $(3)) \
	      FLAT_SDC=$(FLAT_CONSTRAINTS)/bobbin_tpf_$$mode.sdc FLAT_LANE_SDC=$(FLAT_CONSTRAINTS)/tpf_lane_$$mode.sdc \
	      $(FLAT_TIMING_RUN) $(CURDIR)/flow/common/flat_timing.tcl ) > $$out/flat.log 2>&1; \
	    code=$$?; \
	    grep -h "^FLAT" $$out/flat.log; \
	    if [ $$code -ne 0 ] || ! grep -q "^FLAT PASS" $$out/flat.log; then \
	      failed=$$((failed + 1)); \
	      grep -h "ERROR\|Error" $$out/flat.log | head -n 3; \
	    fi; \
	  done; \
	done; \
	echo "flat timing: $$failed failed sessions"; \
	[ $$failed -eq 0 ]
endef

FLAT_OUT ?= $(SCAN_FLAT_BUILD)/flat

flat-timing:
	$(call flat_run,$(FLAT_OUT),$(SCAN_FLAT_TOP_NETLIST),$(SCAN_FLAT_TOP_SPEF))

# The placed top, with parasitics estimated from placement, until the routed top exists
FLAT_PLACED = $(SCAN_FLAT_BUILD)/placed
SCAN_FLAT_PLACED_DEF ?= build/bobbin_tpf/flow/results/asap7/bobbin_tpf/base/3_place.def
SCAN_FLAT_PLACED_LEF ?= build/bobbin_tpf/lane_views/tpf_lane.lef
SCAN_FLAT_PLACED_LIB ?= build/bobbin_tpf/lane_views/tpf_lane_SS.lib

$(FLAT_PLACED)/bobbin_tpf.v: $(SCAN_FLAT_PLACED_DEF) flow/common/flat_placed_top.tcl
	mkdir -p $(FLAT_PLACED)
	FLAT_LEF="$(SCAN_FLAT_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(SCAN_FLAT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(SCAN_FLAT_PLACED_LEF)" FLAT_LIBERTY="$(call flat_liberty,SS) $(SCAN_FLAT_PLACED_LIB)" \
	FLAT_PLACED_DEF=$(SCAN_FLAT_PLACED_DEF) FLAT_RC=$(SCAN_FLAT_KIT)/setRC.tcl \
	FLAT_PLACED_SPEF=$(FLAT_PLACED)/bobbin_tpf.spef FLAT_PLACED_NETLIST=$@ \
	$(OPENROAD) -threads $(THREADS) -no_splash -exit flow/common/flat_placed_top.tcl > $(FLAT_PLACED)/prepare.log 2>&1 \
	  || { tail -n 20 $(FLAT_PLACED)/prepare.log; exit 1; }

# The scan flush on the same placed top, whose chains are stitched before its clock tree
scan-flush-top-placed: $(FLAT_PLACED)/bobbin_tpf.v
	$(SCAN_FLUSH_RUN) bobbin_tpf $(SCAN_FLAT_BUILD)/flush_top_placed $< $(SCAN_FLAT_LANE_NETLIST)

FLAT_PLACED_OUT ?= $(FLAT_PLACED)/flat

flat-timing-placed: $(FLAT_PLACED)/bobbin_tpf.v
	$(call flat_run,$(FLAT_PLACED_OUT),$(FLAT_PLACED)/bobbin_tpf.v,$(FLAT_PLACED)/bobbin_tpf.spef)

# The final layouts with the fast clocks at 500 ps must fail setup.
FLAT_CASE = $(SCAN_FLAT_BUILD)/flat_case

flat-timing-case:
	rm -rf $(FLAT_CASE)
	mkdir -p $(FLAT_CASE)
	cp -r constraints $(FLAT_CASE)/constraints
	patch -s -d $(FLAT_CASE) -p1 < tests/cases/flat/short_period.patch
	$(call expect_fail,flat_short_period,$(MAKE) --no-print-directory -f $(SCAN_FLAT_MK) \
	  flat-timing FLAT_CORNERS=SS FLAT_MODES=func FLAT_CONSTRAINTS=$(abspath $(FLAT_CASE))/constraints \
	  FLAT_RUN_DIR=$(abspath $(FLAT_CASE)) FLAT_OUT=$(FLAT_CASE)/flat,FLAT FAIL: SS func setup slack)
