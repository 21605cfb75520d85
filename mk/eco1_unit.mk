# UNIT BENCH AND MODEL TESTS OF THE PATCHED SOURCES
# Both run in the copy under $(ECO_SRC), so the patched controller, bench and model are used.
eco-unit: $(ECO_SRC)/applied.txt
	BOND_RTL=$(ECO_SRC)/rtl/tpf_bond_ctrl.sv THREADS=$(THREADS) $(ECO_SRC)/tests/unit/bond/run_bond.sh

# The same on the copy as it stands, which a planted fault must leave alone.
eco-unit-as-built:
	BOND_RTL=$(ECO_SRC)/rtl/tpf_bond_ctrl.sv THREADS=$(THREADS) $(ECO_SRC)/tests/unit/bond/run_bond.sh

eco-model-test: $(ECO_SRC)/applied.txt
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/model

.PHONY: eco-unit eco-unit-as-built eco-model-test
