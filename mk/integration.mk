# INTEGRATION TABLES FROM THE FINAL LAYOUTS
INTEGRATION_MK := $(lastword $(MAKEFILE_LIST))
ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LANE_RESULTS
include mk/tpf_lane.mk
endif
ifndef TOP_VIEWS
include mk/bobbin_tpf_handoff.mk
endif
ifndef SCAN_FLAT_MK
include mk/scan_flat.mk
endif

INTEGRATION_BUILD ?= build/integration

# Name of the run whose layouts are read, quoted in the generated files
INTEGRATION_RUN ?=

# DOC_UPDATE=1 writes the generated files into doc/, otherwise they go to the build folder.
INTEGRATION_DOC = $(if $(DOC_UPDATE),doc,$(INTEGRATION_BUILD)/doc)

# Final layouts under test, each replaceable on the command line
PIN_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
PIN_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
CLOCK_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CLOCK_TOP_SPEF ?= $(TOP_FINAL_SPEF)
CLOCK_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
CLOCK_LANE_SPEF ?= $(LANE_FINAL_SPEF)

.PHONY: pin-table clock-report integration-tables integration-cases

integration-tables: pin-table clock-report

# PIN TABLE
PIN_OUT = $(INTEGRATION_BUILD)/pins
PIN_EDGE_TOLERANCE ?= 0.5

# $(call pin_report,ODB,CSV[,TOLERANCE]): one layout's pin report, failing as the script does
pin_report = ( PIN_ODB=$(strip $(1)) PIN_CSV=$(strip $(2)) \
  PIN_EDGE_TOLERANCE=$(or $(strip $(3)),$(PIN_EDGE_TOLERANCE)) \
  $(PNR_RUN) flow/common/pin_report.tcl > $(basename $(strip $(2))).log 2>&1; \
  code=$$?; grep -h "^PIN" $(basename $(strip $(2))).log; \
  [ $$code -eq 0 ] && grep -q "^PIN PASS" $(basename $(strip $(2))).log )

pin-table: $(PIN_TOP_ODB) $(PIN_LANE_ODB) flow/common/pin_report.tcl scripts/pin_table.py
	mkdir -p $(PIN_OUT) $(INTEGRATION_DOC)
	@$(call pin_report,$(PIN_TOP_ODB),$(PIN_OUT)/bobbin_tpf.csv)
	@$(call pin_report,$(PIN_LANE_ODB),$(PIN_OUT)/tpf_lane.csv)
	$(PYTHON) scripts/pin_table.py --out $(INTEGRATION_DOC)/pins.rst --run '$(INTEGRATION_RUN)' \
	  $(PIN_OUT)/bobbin_tpf.csv $(PIN_OUT)/tpf_lane.csv

# CLOCK INSERTION
# One corner a session on the flat layout. Every session runs, and the target fails if any
# of them does.
CLOCK_OUT ?= $(INTEGRATION_BUILD)/clocks
CLOCK_CORNERS ?= SS TT FF
CLOCK_LANES ?= $(FLAT_LANES)
CLOCK_SDC ?= constraints/bobbin_tpf_func.sdc
CLOCK_INTERFACES ?= clk_core:trace_* clk_phy:phy_* clk_reg:reg_*

# $(call clock_session,CORNER,OUT,TOP_SPEF,LANE_SPEF,SDC,INTERFACES); CORNER may be a shell variable.
clock_session = ( corner=$(1); \
  case $$corner in \
    SS) libs="$(call flat_liberty,SS)";; TT) libs="$(call flat_liberty,TT)";; FF) libs="$(call flat_liberty,FF)";; \
    *) echo "CLOCK FAIL: no Liberty for corner $$corner"; exit 1;; \
  esac; \
  mkdir -p $(strip $(2)); \
  CLOCK_CORNER=$$corner CLOCK_LANES="$(CLOCK_LANES)" CLOCK_CSV=$(strip $(2))/$$corner.csv CLOCK_LIBERTY="$$libs" \
  CLOCK_LANE_NETLIST=$(CLOCK_LANE_NETLIST) CLOCK_LANE_SPEF=$(strip $(4)) \
  CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) CLOCK_TOP_SPEF=$(strip $(3)) CLOCK_SDC=$(strip $(5)) CLOCK_INTERFACES="$(strip $(6))" \
  $(PNR_RUN) flow/common/clock_report.tcl > $(strip $(2))/$$corner.log 2>&1; \
  code=$$?; grep -h "^CLOCK" $(strip $(2))/$$corner.log; \
  [ $$code -eq 0 ] && grep -q "^CLOCK PASS" $(strip $(2))/$$corner.log )

clock-report: $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF) $(CLOCK_LANE_NETLIST) $(CLOCK_LANE_SPEF) \
  flow/common/clock_report.tcl scripts/clock_table.py
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(call clock_session,$$corner,$(CLOCK_OUT),$(CLOCK_TOP_SPEF),$(CLOCK_LANE_SPEF),$(CLOCK_SDC),$(CLOCK_INTERFACES)) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "clock report: $$failed failed sessions"; \
	[ $$failed -eq 0 ]
	mkdir -p $(INTEGRATION_DOC)
	$(PYTHON) scripts/clock_table.py --out $(INTEGRATION_DOC)/clocks.rst --run '$(INTEGRATION_RUN)' \
	  $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_OUT)/$(corner).csv)

# BAD INPUTS
# Each one is derived from the layouts under test in the build folder: a pin tolerance
# below the notch pins' gap, a missing layout, pin reports without VSS or with a pin off
# every edge, a missing or a wrong SPEF, clk_core moved to a port that clocks nothing, an
# interface with no register of its clock, and a corner without clk_reg.
INTEGRATION_CASE = $(INTEGRATION_BUILD)/cases

# integration_expect_fail NAME,COMMAND,PATTERN: the command must fail and print PATTERN.
define integration_expect_fail
	@mkdir -p $(INTEGRATION_CASE)
	@if $(2) > $(INTEGRATION_CASE)/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; tail -n 20 $(INTEGRATION_CASE)/$(1).log; exit 1; \
	elif ! grep -q -e '$(strip $(3))' $(INTEGRATION_CASE)/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected miss"; tail -n 10 $(INTEGRATION_CASE)/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(strip $(3))' $(INTEGRATION_CASE)/$(1).log)"; \
	fi
endef

CASE_CLOCK = $(call clock_session,SS,$(INTEGRATION_CASE)/$(strip $(1)),$(2),$(3),$(4),$(5))

integration-cases: $(PIN_TOP_ODB) $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF) $(CLOCK_LANE_NETLIST) $(CLOCK_LANE_SPEF)
	mkdir -p $(INTEGRATION_CASE)/pins $(INTEGRATION_CASE)/moved_clock
	$(call integration_expect_fail,pin_tolerance,$(call pin_report,$(PIN_TOP_ODB),$(INTEGRATION_CASE)/pins/tight.csv,0.05),\
	  PIN FAIL: clk_reg on M4)
	$(call integration_expect_fail,pin_no_layout,$(call pin_report,$(INTEGRATION_CASE)/none.odb,$(INTEGRATION_CASE)/pins/none.csv),\
	  PIN FAIL: no layout)
	$(call pin_report,$(PIN_TOP_ODB),$(INTEGRATION_CASE)/pins/bobbin_tpf.csv) > /dev/null
	grep -v ",VSS," $(INTEGRATION_CASE)/pins/bobbin_tpf.csv > $(INTEGRATION_CASE)/pins/no_vss.csv
	sed 's/^\(bobbin_tpf,clk_reg,input,signal\),[^,]*,/\1,over die,/' $(INTEGRATION_CASE)/pins/bobbin_tpf.csv \
	  > $(INTEGRATION_CASE)/pins/off_edge.csv
	$(call integration_expect_fail,pin_table_no_vss,$(PYTHON) scripts/pin_table.py \
	  --out $(INTEGRATION_CASE)/pins/no_vss.rst $(INTEGRATION_CASE)/pins/no_vss.csv,PINS FAIL: bobbin_tpf: no VSS pin)
	$(call integration_expect_fail,pin_table_off_edge,$(PYTHON) scripts/pin_table.py \
	  --out $(INTEGRATION_CASE)/pins/off_edge.rst $(INTEGRATION_CASE)/pins/off_edge.csv,\
	  PINS FAIL: bobbin_tpf: clk_reg lies on no edge)
	$(call integration_expect_fail,clock_no_spef,$(call CASE_CLOCK,no_spef,$(CLOCK_TOP_SPEF),\
	  $(INTEGRATION_CASE)/none.spef,$(CLOCK_SDC),$(CLOCK_INTERFACES)),CLOCK FAIL: no parasitics)
	$(call integration_expect_fail,clock_wrong_spef,$(call CASE_CLOCK,wrong_spef,$(CLOCK_LANE_SPEF),\
	  $(CLOCK_LANE_SPEF),$(CLOCK_SDC),$(CLOCK_INTERFACES)),CLOCK FAIL: [0-9]* loaded drivers have no parasitics)
	sed 's/create_clock -name clk_core \(.*\)\[get_ports clk_core\]/create_clock -name clk_core \1[get_ports scan_en]/' \
	  constraints/bobbin_tpf.sdc > $(INTEGRATION_CASE)/moved_clock/bobbin_tpf.sdc
	printf 'set sdc_mode func\nsource %s\n' $(abspath $(INTEGRATION_CASE))/moved_clock/bobbin_tpf.sdc \
	  > $(INTEGRATION_CASE)/moved_clock/bobbin_tpf_func.sdc
	$(call integration_expect_fail,clock_no_register,$(call CASE_CLOCK,moved_clock,$(CLOCK_TOP_SPEF),$(CLOCK_LANE_SPEF),\
	  $(INTEGRATION_CASE)/moved_clock/bobbin_tpf_func.sdc,$(CLOCK_INTERFACES)),CLOCK FAIL: SS: no register on clk_core)
	$(call integration_expect_fail,clock_no_port_register,$(call CASE_CLOCK,crossed,$(CLOCK_TOP_SPEF),$(CLOCK_LANE_SPEF),\
	  $(CLOCK_SDC),clk_core:phy_*),CLOCK FAIL: SS: no register of clk_core at the ports phy_)
	$(call CASE_CLOCK,good,$(CLOCK_TOP_SPEF),$(CLOCK_LANE_SPEF),$(CLOCK_SDC),$(CLOCK_INTERFACES)) > /dev/null
	grep -v ",clk_reg," $(INTEGRATION_CASE)/good/SS.csv | sed 's/^SS,/FF,/' > $(INTEGRATION_CASE)/no_reg.csv
	$(call integration_expect_fail,clock_table_missing,$(PYTHON) scripts/clock_table.py \
	  --out $(INTEGRATION_CASE)/no_reg.rst $(INTEGRATION_CASE)/good/SS.csv $(INTEGRATION_CASE)/no_reg.csv,\
	  CLOCKS FAIL: FF clk_reg: no all registers)
