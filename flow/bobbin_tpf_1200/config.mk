# SPEED GRADE 1.2 GHZ (BOBBIN_TPF_1200)
# Release 1.0's top flow with the grade's constraints. The L outline follows from the lane's
# abstract, whose size the grade keeps.
GRADE_CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(GRADE_CONFIG_DIR)/../bobbin_tpf/config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/grade_1200/bobbin_tpf.sdc
export TOP_FLOW_SDC = $(SDC_FILE)
