# PLACED TOP FOR FLAT TIMING
# Writes the placed top as a netlist with parasitics estimated from placement, so that flat
# timing can run before the top is routed.
foreach lef $::env(FLAT_LEF) {
  read_lef $lef
}
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(FLAT_PLACED_DEF)
source $::env(FLAT_RC)

estimate_parasitics -placement -spef_file $::env(FLAT_PLACED_SPEF)
# Taps and fill have no Liberty.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_PLACED_NETLIST)
