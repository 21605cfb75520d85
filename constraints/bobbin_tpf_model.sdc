# RESET PORTS
# Read after the mode constraints, and only where the Liberty views are written. The timing
# model drops every exception that names an endpoint, so the bound into each reset
# synchroniser would come out as setup and hold checks against its clock. The ports are
# asynchronous, so the model carries no check on them. The block keeps its own bound into
# the first synchroniser stage, and the chip keeps the minimum reset lengths.
set_false_path -from [get_ports {rst_core_n rst_phy_n rst_reg_n}]
