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

# Generated files, and the title and make command that they quote
PIN_TABLE_FILE ?= pins.rst
CLOCK_TABLE_FILE ?= clocks.rst
PIN_TABLE_TITLE ?=
CLOCK_TABLE_TITLE ?=
INTEGRATION_COMMAND ?=
table_text = $(if $(1),--title '$(1)') $(if $(INTEGRATION_COMMAND),--command '$(INTEGRATION_COMMAND)')

.PHONY: pin-table clock-report integration-tables integration-cases

integration-tables: pin-table clock-report

# PIN TABLE
PIN_OUT = $(INTEGRATION_BUILD)/pins
PIN_EDGE_TOLERANCE ?= 0.5

# Layouts whose pins and outline those under test must repeat, none unless given
PIN_REFERENCE_TOP_ODB ?=
PIN_REFERENCE_LANE_ODB ?=
PIN_REFERENCE_NAME ?= the reference
PIN_REFERENCE_OPTIONS = $(if $(PIN_REFERENCE_TOP_ODB),--reference $(PIN_OUT)/reference/bobbin_tpf.csv \
  --reference $(PIN_OUT)/reference/tpf_lane.csv --reference-name '$(PIN_REFERENCE_NAME)')

# $(call pin_report,ODB,CSV[,TOLERANCE]): one layout's pin report, failing as the script does
pin_report = ( PIN_ODB=$(strip $(1)) PIN_CSV=$(strip $(2)) \
  PIN_EDGE_TOLERANCE=$(or $(strip $(3)),$(PIN_EDGE_TOLERANCE)) \
  $(PNR_RUN) flow/common/pin_report.tcl > $(basename $(strip $(2))).log 2>&1; \
  code=$$?; grep -h "^PIN" $(basename $(strip $(2))).log; \
  [ $$code -eq 0 ] && grep -q "^PIN PASS" $(basename $(strip $(2))).log )

# $(call same_outline,DEF,REFERENCE_DEF): the DEF units and die polygons must be equal.
same_outline = ( outline=$$(grep -m2 -e '^UNITS DISTANCE' -e '^DIEAREA' $(strip $(1)) | tr '\n' ' '); \
  reference=$$(grep -m2 -e '^UNITS DISTANCE' -e '^DIEAREA' $(strip $(2)) | tr '\n' ' '); \
  if [ -z "$$outline" ] || [ "$$outline" != "$$reference" ]; then \
    echo "OUTLINE FAIL: $(strip $(1)) has '$$outline', $(strip $(2)) has '$$reference'"; exit 1; \
  fi; \
  echo "OUTLINE PASS: $(strip $(1)) as $(strip $(2))" )

pin-table: $(PIN_TOP_ODB) $(PIN_LANE_ODB) flow/common/pin_report.tcl scripts/pin_table.py
	mkdir -p $(PIN_OUT) $(INTEGRATION_DOC)
	@$(call pin_report,$(PIN_TOP_ODB),$(PIN_OUT)/bobbin_tpf.csv)
	@$(call pin_report,$(PIN_LANE_ODB),$(PIN_OUT)/tpf_lane.csv)
ifneq ($(PIN_REFERENCE_TOP_ODB),)
	mkdir -p $(PIN_OUT)/reference
	@$(call pin_report,$(PIN_REFERENCE_TOP_ODB),$(PIN_OUT)/reference/bobbin_tpf.csv)
	@$(call pin_report,$(PIN_REFERENCE_LANE_ODB),$(PIN_OUT)/reference/tpf_lane.csv)
	@$(call same_outline,$(basename $(PIN_TOP_ODB)).def,$(basename $(PIN_REFERENCE_TOP_ODB)).def)
	@$(call same_outline,$(basename $(PIN_LANE_ODB)).def,$(basename $(PIN_REFERENCE_LANE_ODB)).def)
endif
	$(PYTHON) scripts/pin_table.py --out $(INTEGRATION_DOC)/$(PIN_TABLE_FILE) --run '$(INTEGRATION_RUN)' \
	  $(call table_text,$(PIN_TABLE_TITLE)) $(PIN_REFERENCE_OPTIONS) $(PIN_OUT)/bobbin_tpf.csv $(PIN_OUT)/tpf_lane.csv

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
	$(PYTHON) scripts/clock_table.py --out $(INTEGRATION_DOC)/$(CLOCK_TABLE_FILE) --run '$(INTEGRATION_RUN)' \
	  $(call table_text,$(CLOCK_TABLE_TITLE)) $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_OUT)/$(corner).csv)

# RELEASE 2.0
# The grade's tables, from its own final layouts and functional constraints. Its pins and
# outline must be release 1.0's, so release 1.0's final layouts are read for comparison.
GRADE_TABLES_BUILD ?= $(GRADE_TOP_BUILD)/integration
GRADE_TABLES_TOP_RESULTS = $(GRADE_TOP_BUILD)/flow/results/asap7/bobbin_tpf/base
GRADE_TABLES_LANE_RESULTS = $(GRADE_LANE_BUILD)/flow/results/asap7/tpf_lane/base
GRADE_TABLES_TOP_SPEF ?= $(GRADE_TOP_BUILD)/final/bobbin_tpf.spef
GRADE_TABLES_LANE_SPEF ?= $(GRADE_LANE_BUILD)/final/tpf_lane.spef

.PHONY: grade-integration-tables grade-integration-cases

grade-integration-tables:
	$(MAKE) --no-print-directory integration-tables INTEGRATION_BUILD=$(GRADE_TABLES_BUILD) \
	  PIN_TOP_ODB=$(GRADE_TABLES_TOP_RESULTS)/6_final.odb PIN_LANE_ODB=$(GRADE_TABLES_LANE_RESULTS)/6_final.odb \
	  PIN_REFERENCE_TOP_ODB=$(TOP_FINAL_ODB) PIN_REFERENCE_LANE_ODB=$(LANE_FINAL_ODB) \
	  PIN_REFERENCE_NAME='release 1.0' \
	  CLOCK_TOP_NETLIST=$(GRADE_TABLES_TOP_RESULTS)/6_final.v CLOCK_TOP_SPEF=$(GRADE_TABLES_TOP_SPEF) \
	  CLOCK_LANE_NETLIST=$(GRADE_TABLES_LANE_RESULTS)/6_final.v CLOCK_LANE_SPEF=$(GRADE_TABLES_LANE_SPEF) \
	  CLOCK_SDC=$(GRADE_CONSTRAINTS)/bobbin_tpf_func.sdc \
	  PIN_TABLE_FILE=pins_1200.rst CLOCK_TABLE_FILE=clocks_1200.rst \
	  PIN_TABLE_TITLE="Pin tables of the 1.2 GHz grade" CLOCK_TABLE_TITLE="Clock insertion of the 1.2 GHz grade" \
	  INTEGRATION_COMMAND="make grade-integration-tables DOC_UPDATE=1"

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

# One pin of release 1.0's lane moved along its edge, and a wider lane die
GRADE_TABLES_CASE = $(INTEGRATION_CASE)/grade_1200
GRADE_TABLES_CASE_DEF = $(basename $(LANE_FINAL_ODB)).def

integration-cases: grade-integration-cases

grade-integration-cases:
	mkdir -p $(GRADE_TABLES_CASE)
	@$(call pin_report,$(LANE_FINAL_ODB),$(GRADE_TABLES_CASE)/tpf_lane.csv) > /dev/null
	awk -F, -v OFS=, '$$2 == "wr_en" && !moved { $$8 = sprintf("%.3f", $$8 + 0.144); moved = 1 } 1' \
	  $(GRADE_TABLES_CASE)/tpf_lane.csv > $(GRADE_TABLES_CASE)/moved_pin.csv
	$(call integration_expect_fail,pin_table_moved_pin,$(PYTHON) scripts/pin_table.py \
	  --out $(GRADE_TABLES_CASE)/moved_pin.rst --reference $(GRADE_TABLES_CASE)/tpf_lane.csv \
	  --reference-name 'release 1.0' $(GRADE_TABLES_CASE)/moved_pin.csv,PINS FAIL: tpf_lane: 1 pin shapes not in release 1.0)
	grep -m2 -e '^UNITS DISTANCE' -e '^DIEAREA' $(GRADE_TABLES_CASE_DEF) | sed 's/62370 62370/62424 62370/' \
	  > $(GRADE_TABLES_CASE)/wider.def
	$(call integration_expect_fail,outline_wider,$(call same_outline,$(GRADE_TABLES_CASE)/wider.def,\
	  $(GRADE_TABLES_CASE_DEF)),OUTLINE FAIL: $(GRADE_TABLES_CASE)/wider.def has)
