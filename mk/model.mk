MURPHI_DIR := model/murphi
MURPHI_BUILD := build/bond/model
MURPHI_MODELS := $(basename $(notdir $(wildcard $(MURPHI_DIR)/*.m)))
MURPHI_THREADS ?= 4
MURPHI_TIME_LIMIT ?= 300

.PHONY: model model-checker

model-checker:
	@command -v rumur >/dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m | model-checker
	@mkdir -p $(@D)
	rumur --threads $(MURPHI_THREADS) --pack-state off --output $@ $<

$(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A model passes only when its verifier exits 0 within the limit and says so.
model: $(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS))
	@passed=0; \
	failed=0; \
	for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "PASS $$name: $$states, $$seconds s"; \
	    passed=$$((passed + 1)); \
	  elif [ $$code -eq 124 ]; then \
	    echo "FAIL $$name: past $(MURPHI_TIME_LIMIT) s"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "FAIL $$name: exit $$code, $$states, see $$log"; \
	    grep -A2 'error trace for' $$log | tail -1; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
