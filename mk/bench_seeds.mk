# SEED SWEEP OF THE BENCHES
# Runs outside CI. Each sweep builds its bench once and runs it over many seeds, judged as the
# sign-off judges a bench run. Netlists are read where they lie, and no layout target is a
# prerequisite, so a sweep never starts synthesis or the layout flow.
SEED_BUILD ?= build/seeds
LEVEL ?= bobbin_tpf
SOURCE ?= rtl
TEST ?= all
SEEDS ?= 1-40
PERIOD ?= 1.0

# A gate run takes some two hundred times as long as the same RTL run.
SEED_TIMEOUT ?= $(if $(filter netlist,$(SOURCE)),1800,120)
SEED_PLUSARGS ?=
SEED_RTL ?=
SEED_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEED_ECO_NETLISTS ?= $(ECO_RESULTS)/6_final.v:$(SCAN_FLAT_LANE_NETLIST)
SEED_NETLISTS ?= $(if $(filter bobbin_tpf_eco1,$(LEVEL)),$(SEED_ECO_NETLISTS))

SEED_RUN = $(PYTHON) scripts/bench_seeds.py --build-run '$(SEED_BUILD_RUN)' --jobs $(or $(JOBS),4) \
  --kit-models $(SEED_KIT_MODELS)

# seed_sweep NAME,LEVEL,SOURCE,OPTIONS
seed_sweep = $(SEED_RUN) --design designs/$(2).json --source $(3) --out $(SEED_BUILD)/$(1) \
  --build-dir $(SEED_BUILD)/build/$(2)_$(3)_$(SEED_SIM) --record $(SEED_BUILD)/sweeps.csv $(4)

.PHONY: bench-seeds bench-seeds-all bench-seeds-cases

bench-seeds: $(if $(filter bobbin_tpf_eco1,$(LEVEL)),eco-src)
	$(call seed_sweep,$(LEVEL)_$(SOURCE)_$(TEST)_$(PERIOD),$(LEVEL),$(SOURCE),--test $(TEST) --seeds $(SEEDS) \
	  --period $(PERIOD) --timeout $(SEED_TIMEOUT) $(if $(SEED_RTL),--rtl $(SEED_RTL)) \
	  $(if $(filter netlist,$(SOURCE)),--netlists $(SEED_NETLISTS)) \
	  $(if $(SEED_PLUSARGS),--plusargs '$(SEED_PLUSARGS)'))

# FULL SWEEP
# Every run of both benches on the RTL, the top's on release 1.1's patched RTL and, with fewer
# seeds, on the ECO layout's final netlist, then each level's own runs at the faster clocks.
# Every sweep runs, and the target fails at the end if any run failed.
SEED_TOP_SEEDS = --test all --seeds 1-40 --seeds-of random=1-300
SEED_GATE_SEEDS = --test all --seeds 1-5 --seeds-of random=1-20 --timeout 1800 \
  --netlists $(SEED_ECO_NETLISTS)

bench-seeds-all: eco-src
	@status=0; \
	$(call seed_sweep,top_rtl,bobbin_tpf,rtl,$(SEED_TOP_SEEDS)) || status=1; \
	$(call seed_sweep,lane_rtl,tpf_lane,rtl,--test all --seeds 1-40) || status=1; \
	$(call seed_sweep,eco1_rtl,bobbin_tpf_eco1,rtl,$(SEED_TOP_SEEDS)) || status=1; \
	for period in 0.8333 0.8; do \
	  for level in tpf_lane bobbin_tpf bobbin_tpf_eco1; do \
	    $(call seed_sweep,$${level}_period_$${period},$${level},rtl,--seeds own --period $${period}) || status=1; \
	  done; \
	done; \
	$(call seed_sweep,eco1_netlist,bobbin_tpf_eco1,netlist,$(SEED_GATE_SEEDS)) || status=1; \
	cat $(SEED_BUILD)/sweeps.csv; \
	exit $$status

# BAD INPUTS
# An unknown test, a run cut off by the time-out, and the lane's CRC with a wrong polynomial
# in a copy of the RTL must each fail the sweep with their own reason.
SEED_CASES = $(SEED_BUILD)/cases
SEED_NO_RECORD = --record ''

# seed_case NAME,SWEEP,PATTERN: the sweep must fail and print PATTERN.
define seed_case
	@mkdir -p $(SEED_CASES)
	@if $(2) > $(SEED_CASES)/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the bad input passed"; tail -n 20 $(SEED_CASES)/$(1).log; exit 1; \
	elif ! grep -q -e '$(3)' $(SEED_CASES)/$(1).log; then \
	  echo "CASE FAIL $(1): failed without the expected reason"; tail -n 10 $(SEED_CASES)/$(1).log; exit 1; \
	else \
	  echo "CASE PASS $(1): rejected, $$(grep -m1 -e '$(3)' $(SEED_CASES)/$(1).log)"; \
	fi
endef

bench-seeds-cases:
	$(call seed_case,unknown_test,$(call seed_sweep,cases/unknown_test,bobbin_tpf,rtl,--plusargs '+test=no_such_test +seed=1' $(SEED_NO_RECORD)),^FAIL .*ERROR unknown test no_such_test)
	$(call seed_case,time_out,$(call seed_sweep,cases/time_out,bobbin_tpf,rtl,--test random --seeds 1-2 --timeout 0.2 $(SEED_NO_RECORD)),^FAIL .*time-out after 0.2 s)
	rm -rf $(SEED_CASES)/rtl
	mkdir -p $(SEED_CASES)
	cp -r rtl $(SEED_CASES)/rtl
	sed -i "s/32'hEDB8_8320/32'hEDB8_8321/" $(SEED_CASES)/rtl/tpf_lane_crc.sv
	grep -q "32'hEDB8_8321" $(SEED_CASES)/rtl/tpf_lane_crc.sv
	$(call seed_case,wrong_crc,$(call seed_sweep,cases/wrong_crc,tpf_lane,rtl,--test workload --seeds 1-2 \
	  --rtl $(SEED_CASES)/rtl --build-dir $(SEED_CASES)/build $(SEED_NO_RECORD)),^FAIL +test=workload .*ERROR)
