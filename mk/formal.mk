# PROOFS OF MUTANT SURVIVORS
# Each proof must pass on the RTL and fail with its planted fault. Runs outside
# CI, with one solver process per run, so -j 4 runs four at a time.
FORMAL_BUILD ?= build/formal
FORMAL_RUN := tests/formal/run_proof.sh
FORMAL_PROOFS := framer_m91

# Models whose proof has not yet finished. Their planted faults do fail, but
# they stay out of formal-survivors until the proof itself passes.
FORMAL_OPEN := buffer_m103 stripe_m13

FORMAL_ALL := $(FORMAL_PROOFS) $(FORMAL_OPEN)

.PHONY: formal-survivors $(addprefix formal-,$(FORMAL_ALL)) $(addprefix formal-fault-,$(FORMAL_ALL))

formal-survivors: $(addprefix formal-,$(FORMAL_PROOFS)) $(addprefix formal-fault-,$(FORMAL_PROOFS))

$(addprefix formal-,$(FORMAL_ALL)): formal-%:
	$(FORMAL_RUN) $* $(FORMAL_BUILD)/$*

$(addprefix formal-fault-,$(FORMAL_ALL)): formal-fault-%:
	$(FORMAL_RUN) $* $(FORMAL_BUILD)/fault_$* $*
