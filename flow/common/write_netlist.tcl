# Taps have no logic and no Liberty function, so the netlist leaves them out.
read_db $::env(LAYOUT_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(LAYOUT_NETLIST)
