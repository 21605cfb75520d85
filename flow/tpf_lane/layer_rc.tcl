source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree's trunks run on M5 at
# 19 ohm/um, so clock estimates take M5.
set_wire_rc -clock -layer M5
