# ECO 2 ON THE BASE (BOBBIN_TPF_1200_ECO2)
# Release 2.1's top configuration. Only the final stage runs here, on the ECO's database.
ECO2_CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(ECO2_CONFIG_DIR)/../bobbin_tpf_1200_spares/config.mk
