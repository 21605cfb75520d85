source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the trunks run on M5 at 19 ohm/um,
# so clock estimates take M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final
# report. These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
