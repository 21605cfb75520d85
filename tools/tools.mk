ifndef TOOLS_DIR
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# TEAM TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# OPEN TOOLS
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

# COMMON COMMANDS
# A layout script in the router, and the same with its own thread count:
# $(call pnr_run_threads,COUNT) SCRIPT
PNR_RUN = $(call pnr_run_threads,$(THREADS))
pnr_run_threads = $(LAYPNR) -threads $(1) -no_splash -exit

# The flow's make with the router in place of OpenROAD. Its goals run one at a time in the order
# given, also under a parallel make, since a clean goal and its stage must not overlap.
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# The router draws no picture, so OpenROAD reads the DEF for it.
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# Parasitics for the views and the hand-off are extracted in OpenROAD from the final DEF.
# laypnr's extract_parasitics ignores the cut resistances set on the database and read 9%
# more wire capacitance on the lane than the sign-off's extraction with the same rules.
EXTRACT_RUN = $(OPENROAD) -threads $(THREADS) -no_splash -exit

# LANE PARTITION (TPF_LANE)
LANE_SYNTH_RUN = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# Synthesis keeps to DFFHQN, the flop with a scan twin, in LVT. The platform's own list
# (x1p and xp sizes, scan flops, clock gates) comes first.
LANE_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* DFFHQN*_ASAP7_75t_SL

# The platform sets DONT_USE_CELLS itself, so the lane's list goes on make's command line.
# SDFH stays free for sizing once the flops are swapped.
LANE_FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL*
LANE_FLOW_MAKE = $(FLOW_MAKE) DONT_USE_CELLS='$(LANE_FLOW_DONT_USE)'

# The reference for equivalence: $(call lane_reference,LIBERTY,OUTPUT) RTL
# The scan outputs are stitched in layout only, so the reference and the netlist copy
# both go without them.
lane_reference = $(GATESYN) ref --top tpf_lane $(addprefix --lib ,$(1)) --remove-port scan_out \
  --findings $(2).found -o $(2)

# eqcheck refuses a path through a link and inputs in its own folder, so the job runs in
# the real folder with its inputs one below. It takes equiv_lane.yaml with the Liberty
# list filled in: $(call lane_equiv_job,LIBERTY,JOB)
lane_nothing :=
lane_comma := ,
lane_equiv_job = sed "s|LIBERTY|$(subst $(lane_nothing) ,$(lane_comma) ,$(patsubst %,'%',$(1)))|" $(TOOLS_DIR)/equiv_lane.yaml > $(2)
LANE_EQUIV_RUN = $(EQCHECK) --config

# TOP LEVEL (BOBBIN_TPF)
# Synthesis of the top with every lane a black box; floorplan and placement use FLOW_MAKE.
TOP_SYNTH_RUN = $(GATESYN) $(TOOLS_DIR)/synth_top.tcl

# The router's tree builder spends skew on timing unless a bound is given.
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20
endif

# OWN CHECKS
# The four-state harnesses run in Poppy through xcheck.sh: $(XCHECK_RUN) DESIGN OUT_DIR RTL_DIR OPTIONS
XCHECK_RUN = POPPY=$(POPPY) THREADS=$(THREADS) $(abspath $(TOOLS_DIR))/xcheck.sh
# With --netlist first, a colon-separated list of netlists takes the place of RTL_DIR, and the
# simulator runs them with the kit's cell models from XCHECK_KIT_MODELS and no specify blocks.

# SCAN AND FLAT TIMING
# Flat timing runs in laypnr. sta reads the same script far more slowly, and in shift mode it
# leaves the registers behind a clock gate untimed, which the script then fails.
FLAT_TIMING_RUN = $(PNR_RUN)

# SEED SWEEP
# The sweep builds its benches in Verilator, as the sign-off does. poppy verilate draws other
# $urandom values from the same +seed (the top's random run with seed 12 sends 76 frames
# there and 3 in Verilator), so its seeds would not name the sign-off's runs. SEED_SIM=poppy
# builds in poppy for a sweep over its own streams.
SEED_SIM ?= verilator
SEED_BUILD_RUN = $(if $(filter poppy,$(SEED_SIM)),$(POPPY) verilate,verilator)
