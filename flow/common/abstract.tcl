# Every layer in use is blocked over the die, so the top routes its own wires on M7 alone.
read_db $::env(LAYOUT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)
