# SPARE-CELL BASE OF THE 1.2 GHZ GRADE (BOBBIN_TPF_1200_SPARES)
# The grade's top flow with spare groups inserted after global placement and before the scan
# stitch, and the lanes' budget views in repair (mk/spares_2_1.mk).
BASE_CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(BASE_CONFIG_DIR)/../bobbin_tpf_1200/config.mk

# SPARES AND SCAN CHAINS
# Each group's flop pair is stitched as one unit, named as a first stage for the stitch. The
# lane's clk_phy chain of 927 flops sets the shift time, so no top chain may be longer.
export POST_GLOBAL_PLACE_TCL = $(BASE_CONFIG_DIR)/spares.tcl
export SPARES_TCL = $(PROJECT_ROOT)/flow/common/spares.tcl
export SCAN_CHAINS_TCL = $(FLOW_DIR)/scan_chains.tcl
export TOP_SCAN_FIRST_STAGES = *.capture* spare_*_ff0
export TOP_SCAN_CHAIN_LIMIT = 927
export SPARE_REACH = 40
export SPARE_FLOP_REACH = 40
export SPARE_MARGIN = 6
export SPARE_PITCH = 30
