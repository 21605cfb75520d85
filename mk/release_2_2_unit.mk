# RELEASE 2.2 (unit)
# The model tests and unit benches of release 2.2's patched copy. The copy holds neither the
# cell models nor the bad inputs, so the runs take them from the repository.
ECO2_UNIT_BUILD = $(abspath $(ECO2_BUILD))/unit
ECO2_UNIT_FOLDERS = MODEL_DIR=$(CURDIR)/models CASES_DIR=$(CURDIR)/tests/cases

.PHONY: eco2-model-test eco2-unit eco2-unit-case

# The model tests are quick and run in CI. The unit benches take about three minutes, which CI's
# time aim leaves no room for, so make signoff runs them with the ECO level.
test: eco2-model-test

eco2-model-test: eco2-src
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO2_SRC)/tests/model

eco2-unit: eco2-src
	$(ECO2_UNIT_FOLDERS) BUILD_DIR=$(ECO2_UNIT_BUILD)/top $(ECO2_SRC)/tests/unit/top/run_top.sh
	BOND_RTL=$(abspath $(ECO2_SRC))/rtl/tpf_bond_ctrl.sv BUILD_DIR=$(ECO2_UNIT_BUILD)/bond THREADS=$(THREADS) \
	  $(ECO2_SRC)/tests/unit/bond/run_bond.sh

# BROKEN REGISTER COPIES
# Each patch breaks the patched tpf_regs.sv, and the register bench must fail on it with the
# error given. A build failure, a time-out or another error counts as a miss.
ECO2_UNIT_CASES := read_keeps_drop clear_drops_capture first_capture_ignored
read_keeps_drop_ERROR := READY_DROP read 1 with no low cycle left to return
clear_drops_capture_ERROR := READY_DROP read 0 after a capture in the cycle of a read, expected 1
first_capture_ignored_ERROR := READY_DROP read 0 after a low cycle in the first snapshot round after a register reset

# eco2_unit_reject NAME
define eco2_unit_reject
dir=$(ECO2_UNIT_BUILD)/broken_$(1); \
rm -rf $$dir; \
mkdir -p $$dir; \
cp -r $(ECO2_SRC)/rtl $$dir/; \
if ! patch -s -f -d $$dir -p1 < tests/cases/eco2_unit/$(1).patch; then \
  echo "MISS $(1): the patch does not apply"; \
  failed=$$((failed + 1)); \
elif REGS_ONLY=1 RTL_DIR=$$dir/rtl BUILD_DIR=$$dir/unit $(ECO2_UNIT_FOLDERS) \
    $(ECO2_SRC)/tests/unit/top/run_top.sh > $$dir/run.log 2>&1; then \
  echo "MISS $(1): the register bench passed, see $$dir/run.log"; \
  failed=$$((failed + 1)); \
elif grep -q "BUILD FAIL" $$dir/run.log || ! grep -q -F '$($(1)_ERROR)' $$dir/unit/regs_*.log; then \
  echo "MISS $(1): failed without the expected error, see $$dir/run.log"; \
  grep -h -m2 -e ERROR -e "TEST FAIL" $$dir/unit/regs_*.log | head -4; \
  failed=$$((failed + 1)); \
else \
  caught=$$(grep -l -F '$($(1)_ERROR)' $$dir/unit/regs_*.log | wc -l); \
  runs=$$(ls $$dir/unit/regs_*.log | wc -l); \
  echo "REJECTED $(1) in $$caught of $$runs register runs: $$(grep -h -m1 -F '$($(1)_ERROR)' $$dir/unit/regs_*.log | head -1)"; \
fi;
endef

eco2-unit-case: eco2-src
	@failed=0; \
	$(foreach name,$(ECO2_UNIT_CASES),$(call eco2_unit_reject,$(name))) \
	echo "eco2-unit-case: $$failed missed"; \
	[ $$failed -eq 0 ]
