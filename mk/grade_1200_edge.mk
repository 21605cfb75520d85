# LANE EDGE TIMING OF THE 1.2 GHZ GRADE
# The top's share of each lane port budget, measured on the grade's final layouts. It reads what
# the grade's targets have built and builds nothing itself, so a layout or SPEF that is missing
# fails the run.
ifndef GRADE_CONSTRAINTS
include mk/grade_1200.mk
endif
ifndef SCAN_FLAT_MK
include mk/scan_flat.mk
endif

GRADE_EDGE_LANE_NETLIST ?= $(GRADE_LANE_BUILD)/flow/results/asap7/tpf_lane/base/6_final.v
GRADE_EDGE_LANE_SPEF ?= $(GRADE_LANE_BUILD)/final/tpf_lane.spef
GRADE_EDGE_TOP_NETLIST ?= $(GRADE_TOP_BUILD)/flow/results/asap7/bobbin_tpf/base/6_final.v
GRADE_EDGE_TOP_SPEF ?= $(GRADE_TOP_BUILD)/final/bobbin_tpf.spef
GRADE_EDGE_OUT ?= build/grade_1200_edge
GRADE_EDGE_LANE_CONSTRAINTS ?= $(GRADE_CONSTRAINTS)

# Setup at SS and hold at FF. The shift mode gives the same hold paths, and scan_en is held by
# case analysis in both modes.
GRADE_EDGE_SESSIONS ?= SS.func FF.func

.PHONY: grade-edge-timing

# The lane alone first, then the flat chip, which reads the lane's slacks from the same folder.
grade-edge-timing:
	@failed=0; \
	for session in $(GRADE_EDGE_SESSIONS); do \
	  corner=$${session%.*}; mode=$${session#*.}; \
	  out=$(abspath $(GRADE_EDGE_OUT))/$$session; \
	  mkdir -p $$out; \
	  case $$corner in SS) libs="$(call flat_liberty,SS)";; FF) libs="$(call flat_liberty,FF)";; esac; \
	  for level in lane flat; do \
	    case $$level in lane) done_line="^EDGE .* lane: ";; flat) done_line="^EDGE DONE";; esac; \
	    EDGE_LEVEL=$$level EDGE_CORNER=$$corner EDGE_MODE=$$mode EDGE_REPORT_DIR=$$out EDGE_LIBERTY="$$libs" \
	    EDGE_LANES="$(FLAT_LANES)" EDGE_LANE_NETLIST=$(GRADE_EDGE_LANE_NETLIST) EDGE_LANE_SPEF=$(GRADE_EDGE_LANE_SPEF) \
	    EDGE_TOP_NETLIST=$(GRADE_EDGE_TOP_NETLIST) EDGE_TOP_SPEF=$(GRADE_EDGE_TOP_SPEF) \
	    EDGE_LANE_SDC=$(GRADE_EDGE_LANE_CONSTRAINTS)/tpf_lane_$$mode.sdc EDGE_SDC=$(GRADE_CONSTRAINTS)/bobbin_tpf_$$mode.sdc \
	    $(FLAT_TIMING_RUN) flow/common/lane_edge_timing.tcl > $$out/$$level.log 2>&1; \
	    code=$$?; \
	    grep -h "^EDGE" $$out/$$level.log; \
	    if [ $$code -ne 0 ] || ! grep -q "$$done_line" $$out/$$level.log; then \
	      failed=$$((failed + 1)); \
	      grep -h "ERROR\|Error" $$out/$$level.log | head -n 3; \
	      break; \
	    fi; \
	  done; \
	done; \
	echo "lane edge timing: $$failed failed sessions"; \
	[ $$failed -eq 0 ]
