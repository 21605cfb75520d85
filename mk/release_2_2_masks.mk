# RELEASE 2.2 (masks)
# The changed-mask list and the spare check in its ECO form, both against release 2.1's final top.
# No target here names a layout file as a prerequisite, so a layout is never built from here, and
# a missing or unreadable file fails the check itself.

# CHANGED MASKS
# Release 2.2's top GDS against release 2.1's, layer by layer over the flattened top with the
# lanes merged. Only M1 to M4 and V1 to V3 may differ. Layers are named by the kit's KLayout
# layer properties, read where the kit keeps them.
ECO2_MASK_OLD ?= $(BASE_TOP_BUILD)/final/bobbin_tpf.gds
ECO2_MASK_NEW ?= $(ECO2_BUILD)/final/bobbin_tpf.gds
ECO2_MASK_DIR ?= $(ECO2_BUILD)/handoff_masks
ECO2_MASK_LIST ?= $(ECO2_MASK_DIR)/changed_masks.csv
ECO2_MASK_LAYERS := M1,M2,M3,M4,V1,V2,V3
ECO2_MASK_KIT := $(FLOW_HOME)/platforms/asap7/KLayout

# eco2_mask_diff OLD,NEW,LIST
eco2_mask_diff = $(PYTHON) scripts/mask_diff.py --old $(1) --new $(2) --output $(3) --may-change $(ECO2_MASK_LAYERS) \
  --layer-properties $(ECO2_MASK_KIT)/asap7.lyp --technology $(ECO2_MASK_KIT)/asap7.lyt --threads $(THREADS)

.PHONY: eco2-mask-list eco2-mask-list-cases

# The list is written only by a passing comparison.
eco2-mask-list:
	@mkdir -p $(ECO2_MASK_DIR)
	@if $(call eco2_mask_diff,$(ECO2_MASK_OLD),$(ECO2_MASK_NEW),$(ECO2_MASK_LIST)) > $(ECO2_MASK_DIR)/changed_masks.log 2>&1; then \
	  grep -E '^(Changed|Mask list|MASKS)' $(ECO2_MASK_DIR)/changed_masks.log; \
	else \
	  grep -m 20 -E '^(Changed|FAIL)' $(ECO2_MASK_DIR)/changed_masks.log; tail -n 2 $(ECO2_MASK_DIR)/changed_masks.log; exit 1; \
	fi

# BAD INPUTS OF THE MASK LIST
# Changed copies of release 2.1's GDS, written at case time by tests/cases/eco2_masks/gds_case.py.
# Each full comparison takes some two and a half minutes.
ECO2_MASK_CASES = $(ECO2_BUILD)/mask_cases

# eco2_mask_copy NAME: the copy of the case NAME
define eco2_mask_copy
	@mkdir -p $(ECO2_MASK_CASES)
	$(PYTHON) tests/cases/eco2_masks/gds_case.py --gds $(ECO2_MASK_OLD) --case $(1) --output $(ECO2_MASK_CASES)/$(1).gds
endef

# eco2_mask_case NAME,NEW,TEXT: the comparison with release 2.1 must fail and print TEXT.
define eco2_mask_case
	@mkdir -p $(ECO2_MASK_CASES)
	@if $(call eco2_mask_diff,$(ECO2_MASK_OLD),$(2),$(ECO2_MASK_CASES)/$(1).csv) > $(ECO2_MASK_CASES)/$(1).log 2>&1; then \
	  echo "CASE FAIL eco2_masks_$(1): the bad input passed"; tail -n 5 $(ECO2_MASK_CASES)/$(1).log; exit 1; \
	elif ! grep -q -F -e '$(3)' $(ECO2_MASK_CASES)/$(1).log; then \
	  echo "CASE FAIL eco2_masks_$(1): failed without the expected finding"; tail -n 5 $(ECO2_MASK_CASES)/$(1).log; exit 1; \
	else \
	  echo "CASE PASS eco2_masks_$(1): rejected, $$(grep -m1 -F -e '$(3)' $(ECO2_MASK_CASES)/$(1).log)"; \
	fi
endef

eco2-mask-list-cases:
	$(call eco2_mask_copy,m5_moved)
	$(call eco2_mask_case,m5_moved,$(ECO2_MASK_CASES)/m5_moved.gds,M5 drawing (50/0) differs)
	$(call eco2_mask_copy,v4_added)
	$(call eco2_mask_case,v4_added,$(ECO2_MASK_CASES)/v4_added.gds,V4 drawing (45/0) differs)
	$(call eco2_mask_copy,layer_missing)
	$(call eco2_mask_case,layer_missing,$(ECO2_MASK_CASES)/layer_missing.gds,M7 drawing (70/0) is only in)
	$(call eco2_mask_case,no_file,$(ECO2_MASK_CASES)/absent.gds,MASKS FAIL: no file)
	head -c 300000 $(ECO2_MASK_OLD) > $(ECO2_MASK_CASES)/truncated.gds
	$(call eco2_mask_case,truncated,$(ECO2_MASK_CASES)/truncated.gds,MASKS FAIL: cannot read)
	$(call eco2_mask_copy,m3_only)
	@if ! $(call eco2_mask_diff,$(ECO2_MASK_OLD),$(ECO2_MASK_CASES)/m3_only.gds,$(ECO2_MASK_CASES)/m3_only.csv) \
	    > $(ECO2_MASK_CASES)/m3_only.log 2>&1; then \
	  echo "CASE FAIL eco2_masks_m3_only: an M3 change failed"; tail -n 5 $(ECO2_MASK_CASES)/m3_only.log; exit 1; \
	elif [ "$$(awk -F, '$$4 == "yes" {print $$1, $$2, $$3}' $(ECO2_MASK_CASES)/m3_only.csv)" != "M3 drawing 30/0" ]; then \
	  echo "CASE FAIL eco2_masks_m3_only: the list does not give M3 alone as changed"; \
	  grep ',yes,' $(ECO2_MASK_CASES)/m3_only.csv; exit 1; \
	else \
	  echo "CASE PASS eco2_masks_m3_only: passed, $$(grep -m1 '^MASKS PASS' $(ECO2_MASK_CASES)/m3_only.log)"; \
	fi

# SPARE CHECK IN ECO FORM
# Release 2.1's final database against the ECO's, with the ECO's list of used spares (one row
# per connected pin). The used spares must connect exactly as listed, and every other spare must
# be as in release 2.1. A passing check writes the spare list of the hand-off, marked used and free.
ECO2_SPARE_BASE_ODB ?= $(BASE_TOP_SPARE_ODB)
ECO2_SPARE_ODB ?= $(ECO2_RESULTS)/6_final.odb
ECO2_SPARE_PLAN ?= $(ECO2_SPARES)
ECO2_SPARE_DIR ?= $(ECO2_BUILD)/spares
ECO2_SPARE_LIST ?= $(ECO2_SPARE_DIR)/spare_list.csv

# eco2_spare_check LAYOUT,PLAN
eco2_spare_check = BASE_ODB=$(ECO2_SPARE_BASE_ODB) LAYOUT_ODB=$(1) USED_SPARES=$(2) $(PNR_RUN) flow/common/spare_check_eco.tcl

.PHONY: eco2-check-spares eco2-check-spares-cases

eco2-check-spares:
	@mkdir -p $(ECO2_SPARE_DIR)
	@rm -f $(ECO2_SPARE_LIST) $(ECO2_SPARE_LIST).part
	@if SPARE_LIST=$(ECO2_SPARE_LIST).part $(call eco2_spare_check,$(ECO2_SPARE_ODB),$(ECO2_SPARE_PLAN)) \
	    > $(ECO2_SPARE_DIR)/spare_check.log 2>&1; then \
	  grep -E '^(Used|SPARES)' $(ECO2_SPARE_DIR)/spare_check.log; \
	  mv $(ECO2_SPARE_LIST).part $(ECO2_SPARE_LIST); echo "Spare list: $(ECO2_SPARE_LIST)"; \
	else \
	  grep -m 40 '^FAIL' $(ECO2_SPARE_DIR)/spare_check.log; tail -n 2 $(ECO2_SPARE_DIR)/spare_check.log; \
	  rm -f $(ECO2_SPARE_LIST).part; exit 1; \
	fi

# BAD INPUTS OF THE SPARE CHECK
# On the ECO layout: two mutations sourced after its database is read (a free spare of
# ECO2_SPARE_CASE_GROUP taken off its tie, the first used spare moved), two changed plans
# written by tests/cases/eco2_masks/plan_case.py, release 2.1's own layout with the plan (every
# listed spare unused) and a missing plan. Release 2.1 against itself with an empty plan must pass.
ECO2_SPARE_CASES = $(ECO2_SPARE_DIR)/cases
ECO2_SPARE_CASE_GROUP := spare_band0
eco2_first_used = $$(awk -F, 'NR == 2 {print $$1}' $(ECO2_SPARE_PLAN))
ECO2_SPARE_BASE_CHECK = $(call eco2_spare_check,$(ECO2_SPARE_BASE_ODB),$(ECO2_SPARE_PLAN))

# eco2_spare_mutation NAME: the ECO layout and plan, with tests/cases/eco2_masks/NAME.tcl
eco2_spare_mutation = SPARE_CASE_GROUP=$(ECO2_SPARE_CASE_GROUP) SPARE_CASE_INSTANCE=$(eco2_first_used) \
  SPARE_MUTATION=tests/cases/eco2_masks/$(1).tcl $(call eco2_spare_check,$(ECO2_SPARE_ODB),$(ECO2_SPARE_PLAN))

# eco2_spare_case NAME,COMMAND,TEXT: the command must fail and print TEXT (a shell word).
define eco2_spare_case
	@mkdir -p $(ECO2_SPARE_CASES)
	@text=$(3); if $(2) > $(ECO2_SPARE_CASES)/$(1).log 2>&1; then \
	  echo "CASE FAIL eco2_spares_$(1): the bad input passed"; tail -n 5 $(ECO2_SPARE_CASES)/$(1).log; exit 1; \
	elif [ -z "$$text" ] || ! grep -q -F -e "$$text" $(ECO2_SPARE_CASES)/$(1).log; then \
	  echo "CASE FAIL eco2_spares_$(1): failed without the expected finding '$$text'"; \
	  tail -n 5 $(ECO2_SPARE_CASES)/$(1).log; exit 1; \
	else \
	  echo "CASE PASS eco2_spares_$(1): rejected, $$(grep -m1 -F -e "$$text" $(ECO2_SPARE_CASES)/$(1).log)"; \
	fi
endef

# eco2_plan_case NAME: the ECO layout with the plan changed by the case NAME
define eco2_plan_case
	@mkdir -p $(ECO2_SPARE_CASES)
	$(PYTHON) tests/cases/eco2_masks/plan_case.py --plan $(ECO2_SPARE_PLAN) --case $(1) \
	  --output $(ECO2_SPARE_CASES)/$(1).csv > $(ECO2_SPARE_CASES)/$(1).text
	$(call eco2_spare_case,$(1),$(call eco2_spare_check,$(ECO2_SPARE_ODB),$(ECO2_SPARE_CASES)/$(1).csv),"FAIL: $$(cat $(ECO2_SPARE_CASES)/$(1).text)")
endef

eco2-check-spares-cases:
	@mkdir -p $(ECO2_SPARE_CASES)
	printf 'instance,cell,function,pin,net\n' > $(ECO2_SPARE_CASES)/empty.csv
	@if $(call eco2_spare_check,$(ECO2_SPARE_BASE_ODB),$(ECO2_SPARE_CASES)/empty.csv) > $(ECO2_SPARE_CASES)/base_empty.log 2>&1; then \
	  echo "CASE PASS eco2_spares_base_empty: passed, $$(grep -m1 '^SPARES PASS' $(ECO2_SPARE_CASES)/base_empty.log)"; \
	else \
	  echo "CASE FAIL eco2_spares_base_empty: release 2.1 with an empty plan failed"; \
	  grep -m 5 '^FAIL' $(ECO2_SPARE_CASES)/base_empty.log; tail -n 2 $(ECO2_SPARE_CASES)/base_empty.log; exit 1; \
	fi
	$(call eco2_spare_case,base_with_plan,$(ECO2_SPARE_BASE_CHECK),"FAIL: $(eco2_first_used) is listed in the plan but not used")
	$(call eco2_spare_case,off_tie,$(call eco2_spare_mutation,spare_off_tie),"FAIL: $(ECO2_SPARE_CASE_GROUP)_nand0 B is on net")
	$(call eco2_spare_case,moved,$(call eco2_spare_mutation,spare_moved),"FAIL: $(eco2_first_used) moved from")
	$(call eco2_plan_case,drop_spare)
	$(call eco2_plan_case,other_net)
	$(call eco2_spare_case,no_plan,$(call eco2_spare_check,$(ECO2_SPARE_ODB),$(ECO2_SPARE_CASES)/absent.csv),"SPARES FAIL: no file")
