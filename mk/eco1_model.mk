# BONDING MODELS OF RELEASE 1.1
# The patched Murphi models run from the copy under ECO_SRC, and each faulted copy of the
# cycle model must fail with its own error. Build files go next to the copy.
ECO_MODEL_SRC = $(ECO_SRC)/model/murphi
ECO_MODEL_BUILD ?= $(dir $(ECO_SRC:%/=%))model
ECO_MODELS := bond_cycle bond_message

# FAULTED COPIES OF THE CYCLE MODEL
# Each edit must change the model, and the run must stop on the error given.
ECO_MODEL_FAULTS := no_flag flag_running_only flag_kept_in_down flag_cleared_late phy_always_ready
ECO_FLAG_LINE := ^\(    ready_dropped := \)link != DOWN & (ready_dropped | !seen_phy);$$

no_flag_EDIT := s/$(ECO_FLAG_LINE)/\1false;/
no_flag_ERROR := invariant "no HEADER from a phy_ready drop to the next TRAIN" failed

flag_running_only_EDIT := s/$(ECO_FLAG_LINE)/\1link = RUNNING \& (ready_dropped | !seen_phy);/
flag_running_only_ERROR := invariant "no HEADER from a phy_ready drop to the next TRAIN" failed

flag_kept_in_down_EDIT := s/$(ECO_FLAG_LINE)/\1ready_dropped | (link != DOWN \& !seen_phy);/
flag_kept_in_down_ERROR := down not left on a live link

flag_cleared_late_EDIT := s/$(ECO_FLAG_LINE)/\1previous_link != DOWN \& (ready_dropped | !seen_phy);/
flag_cleared_late_ERROR := down not left on a live link

phy_always_ready_EDIT := s/^\(    seen_phy := \)phy;$$/\1true;/
phy_always_ready_ERROR := cover "one-cycle drop in a PAUSE slot" not hit

ECO_MODEL_VERIFIERS := $(addprefix $(ECO_MODEL_BUILD)/,$(ECO_MODELS) $(addprefix faults/,$(ECO_MODEL_FAULTS)))
.SECONDARY: $(addsuffix .m,$(ECO_MODEL_VERIFIERS)) $(addsuffix .c,$(ECO_MODEL_VERIFIERS))

$(addprefix $(ECO_MODEL_BUILD)/,$(addsuffix .m,$(ECO_MODELS))): $(ECO_MODEL_BUILD)/%.m: $(ECO_SRC)/applied.txt
	@mkdir -p $(@D)
	cp $(ECO_MODEL_SRC)/$*.m $@

$(addprefix $(ECO_MODEL_BUILD)/faults/,$(addsuffix .m,$(ECO_MODEL_FAULTS))): $(ECO_MODEL_BUILD)/faults/%.m: $(ECO_MODEL_BUILD)/bond_cycle.m
	@mkdir -p $(@D)
	sed -e '$($*_EDIT)' $< > $@
	@if cmp -s $< $@; then echo "fault $* leaves the model unchanged"; rm -f $@; exit 1; fi

$(ECO_MODEL_BUILD)/%.c: $(ECO_MODEL_BUILD)/%.m | model-checker
	rumur --threads $(MURPHI_THREADS) --pack-state off --output $@ $<

$(ECO_MODEL_BUILD)/%: $(ECO_MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# RUNS
# eco_model_run NAME: the verifier's log, exit code, states and seconds.
define eco_model_run
log=$(ECO_MODEL_BUILD)/$(1).log; \
start=$$(date +%s); \
timeout $(MURPHI_TIME_LIMIT) $(ECO_MODEL_BUILD)/$(1) > $$log 2>&1; \
code=$$?; \
seconds=$$(( $$(date +%s) - start )); \
states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1)
endef

# eco_model_reject FAULT: a pass, a timeout or another error counts as a miss.
define eco_model_reject
$(call eco_model_run,faults/$(1)); \
if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -q -F '$($(1)_ERROR)' $$log; then \
  echo "REJECTED $(1): $$(grep -m1 -F '$($(1)_ERROR)' $$log | sed 's/^[[:space:]]*//'), $$states, $$seconds s"; \
else \
  echo "MISS $(1): exit $$code, $$states, see $$log"; \
  grep -A2 -e 'error trace for' -e 'not hit' $$log | head -3; \
  failed=$$((failed + 1)); \
fi;
endef

eco-model: $(ECO_MODEL_VERIFIERS)
	@failed=0; \
	for name in $(ECO_MODELS); do \
	  $(call eco_model_run,$$name); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "PASS $$name: $$states, $$seconds s"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "FAIL $$name: past $(MURPHI_TIME_LIMIT) s"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "FAIL $$name: exit $$code, $$states, see $$log"; \
	    grep -A2 -e 'error trace for' -e 'not hit' $$log | head -3; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(foreach fault,$(ECO_MODEL_FAULTS),$(call eco_model_reject,$(fault))) \
	echo "eco-model: $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: eco-model
