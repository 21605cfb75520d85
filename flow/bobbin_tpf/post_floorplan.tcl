source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

# The swap rebuilt the flops that the crossing exceptions name, which dropped those
# exceptions, so the constraints are read again onto the new cells.
read_sdc $::env(TOP_FLOW_SDC)
