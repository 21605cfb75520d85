LANE_MACRO_LEF := /opt/orfs/flow/platforms/asap7/lef/fakeregfile_128x64.lef
LANE_MACRO_LIB := /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
