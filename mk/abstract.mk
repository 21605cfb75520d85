# TOP LEVEL: ABSTRACT OF bobbin_tpf WITH THE NOTCH FREE
ifndef TOP_RESULTS
include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/bobbin_tpf.mk
endif

ABSTRACT_BUILD ?= build/bobbin_tpf/abstract
ABSTRACT_ODB ?= $(TOP_RESULTS)/6_final.odb
ABSTRACT_DEF ?= $(TOP_RESULTS)/6_final.def
ABSTRACT_KIT ?= $(FLOW_HOME)/platforms/asap7
ABSTRACT_TECH_LEF ?= $(ABSTRACT_KIT)/lef/asap7_tech_1x_201209.lef
# Signals use M1 to M7 and the supply mesh M8 and M9, so all nine are blocked over the L.
ABSTRACT_LAYERS ?= M1 M2 M3 M4 M5 M6 M7 M8 M9
ABSTRACT_LEF = $(ABSTRACT_BUILD)/bobbin_tpf.lef
ABSTRACT_CASES = $(ABSTRACT_BUILD)/cases

.PHONY: top-abstract top-check-abstract top-check-abstract-case top-abstract-readback

# ABSTRACT
# The router writes the pins and size, and every shape for the proof of the pin openings.
# The outline then takes the place of its obstructions.
$(ABSTRACT_LEF): $(ABSTRACT_ODB) flow/bobbin_tpf/abstract.tcl scripts/abstract_outline.py
	mkdir -p $(ABSTRACT_BUILD)
	ABSTRACT_ODB=$(ABSTRACT_ODB) ABSTRACT_RAW_LEF=$(ABSTRACT_BUILD)/bobbin_tpf_raw.lef \
	ABSTRACT_DETAIL_LEF=$(ABSTRACT_BUILD)/bobbin_tpf_detail.lef ABSTRACT_OUTLINE=$(ABSTRACT_BUILD)/bobbin_tpf_outline.txt \
	$(PNR_RUN) flow/bobbin_tpf/abstract.tcl > $(ABSTRACT_BUILD)/abstract.log 2>&1 \
	  || { tail -n 30 $(ABSTRACT_BUILD)/abstract.log; exit 1; }
	$(PYTHON) scripts/abstract_outline.py --lef $(ABSTRACT_BUILD)/bobbin_tpf_raw.lef \
	  --layout-lef $(ABSTRACT_BUILD)/bobbin_tpf_detail.lef --outline $(ABSTRACT_BUILD)/bobbin_tpf_outline.txt \
	  --tech-lef $(ABSTRACT_TECH_LEF) --layers $(ABSTRACT_LAYERS) --out $@.part
	mv $@.part $@

top-abstract: $(ABSTRACT_LEF)

# CHECK
top-check-abstract: $(ABSTRACT_LEF) $(ABSTRACT_DEF)
	$(PYTHON) scripts/check_abstract.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) --layers $(ABSTRACT_LAYERS)

# READBACK
# A chip-level floorplan of the block and a stand-in for the controller in its notch, with
# the register port routed between them.
READBACK_ENV = READBACK_TECH_LEF=$(ABSTRACT_TECH_LEF) \
  READBACK_CELL_LEF=$(ABSTRACT_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef READBACK_SITE=asap7sc7p5t \
  READBACK_TRACKS=$(ABSTRACT_KIT)/openRoad/make_tracks.tcl READBACK_LAYERS=M2-M7 \
  READBACK_CONTROLLER_LEF=tests/cases/abstract/controller_stub.lef READBACK_NETLIST=tests/cases/abstract/chip_notch.v

# readback LEF,OUT_DIR
define readback
	rm -rf $(2)
	mkdir -p $(2)
	$(READBACK_ENV) READBACK_TOP_LEF=$(1) READBACK_OUT=$(2) \
	  $(PNR_RUN) flow/bobbin_tpf/abstract_readback.tcl > $(2)/readback.log 2>&1; \
	  status=$$?; grep -e '^stand-in' -e '^overlap' -e '^placement check' -e 'overlaps' -e 'global routing failed' -e '^readback' -e '^unrouted' -e 'no violation report' \
	  -e '^READBACK' $(2)/readback.log; exit $$status
endef

top-abstract-readback: $(ABSTRACT_LEF)
	$(call readback,$(ABSTRACT_LEF),$(ABSTRACT_BUILD)/readback)

# BAD INPUTS
# The bounding-box abstract of flow/common/abstract.tcl must fail both the check and the
# readback, and a small hand-written L must fail the check on each of its faults. The
# outline step must refuse an opening in front of clk_reg once a wire is drawn into it.
ABSTRACT_BOX_LEF = $(ABSTRACT_CASES)/bobbin_tpf_box.lef
SMALL_L_CHECK = $(PYTHON) scripts/check_abstract.py --lef tests/cases/abstract/small_l_bad.lef \
  --def tests/cases/abstract/small_l.def --layers M2 M3 M4 M5

# abstract_miss NAME,COMMAND,PATTERN: the command must fail and print PATTERN.
define abstract_miss
	@mkdir -p $(ABSTRACT_CASES)
	@if $(2) > $(ABSTRACT_CASES)/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; tail -n 20 $(ABSTRACT_CASES)/$(1).log; exit 1; \
	elif ! grep -q -e '$(3)' $(ABSTRACT_CASES)/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected miss"; tail -n 10 $(ABSTRACT_CASES)/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(3)' $(ABSTRACT_CASES)/$(1).log)"; \
	fi
endef

$(ABSTRACT_BOX_LEF): $(ABSTRACT_ODB) flow/common/abstract.tcl
	mkdir -p $(ABSTRACT_CASES)
	LAYOUT_ODB=$(ABSTRACT_ODB) LAYOUT_LEF=$@ $(PNR_RUN) flow/common/abstract.tcl > $(ABSTRACT_CASES)/box_lef.log 2>&1 \
	  || { tail -n 30 $(ABSTRACT_CASES)/box_lef.log; exit 1; }

top-check-abstract-case: $(ABSTRACT_BOX_LEF) $(ABSTRACT_DEF) $(ABSTRACT_LEF)
	$(call abstract_miss,abstract_box_notch,$(PYTHON) scripts/check_abstract.py --lef $(ABSTRACT_BOX_LEF) \
	  --def $(ABSTRACT_DEF) --layers $(ABSTRACT_LAYERS),MISS: obstruction on M4 covers)
	$(call abstract_miss,abstract_box_pins,$(PYTHON) scripts/check_abstract.py --lef $(ABSTRACT_BOX_LEF) \
	  --def $(ABSTRACT_DEF) --layers $(ABSTRACT_LAYERS),MISS: pin clk_reg on M4 is walled off)
	$(call abstract_miss,abstract_small_size,$(SMALL_L_CHECK),MISS: SIZE 20 BY 12 is not)
	$(call abstract_miss,abstract_small_notch,$(SMALL_L_CHECK),MISS: obstruction on M3 covers 12.0)
	$(call abstract_miss,abstract_small_missing,$(SMALL_L_CHECK),MISS: pin ack of the layout is missing)
	$(call abstract_miss,abstract_small_open,$(SMALL_L_CHECK),MISS: M2 leaves 140.000 um2)
	$(call abstract_miss,abstract_small_walled,$(SMALL_L_CHECK),MISS: pin req on M4 is walled off)
	box=$$(awk '/PIN clk_reg$$/ { pin = 1 } pin && $$1 == "RECT" { print $$4 + 0.03, $$3, $$4 + 0.07, $$5; exit }' \
	  $(ABSTRACT_BUILD)/bobbin_tpf_raw.lef); \
	sed "/^  OBS/a\    LAYER M4 ;\n     RECT  $$box ;" $(ABSTRACT_BUILD)/bobbin_tpf_detail.lef > $(ABSTRACT_CASES)/blocked_detail.lef
	$(call abstract_miss,abstract_blocked_opening,$(PYTHON) scripts/abstract_outline.py \
	  --lef $(ABSTRACT_BUILD)/bobbin_tpf_raw.lef --layout-lef $(ABSTRACT_CASES)/blocked_detail.lef \
	  --outline $(ABSTRACT_BUILD)/bobbin_tpf_outline.txt --tech-lef $(ABSTRACT_TECH_LEF) --layers $(ABSTRACT_LAYERS) \
	  --out $(ABSTRACT_CASES)/blocked.lef,ABSTRACT ERROR: opening of clk_reg on M4)
	mkdir -p $(ABSTRACT_CASES)/readback_box
	$(call abstract_miss,abstract_box_readback,$(READBACK_ENV) READBACK_TOP_LEF=$(ABSTRACT_BOX_LEF) \
	  READBACK_OUT=$(ABSTRACT_CASES)/readback_box $(PNR_RUN) flow/bobbin_tpf/abstract_readback.tcl,READBACK FAIL)
