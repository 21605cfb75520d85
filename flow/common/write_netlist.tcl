# Taps have no logic and no Liberty function, so the netlist leaves them out.
read_db $::env(LAYOUT_ODB)

# Ports that the reference lacks, such as scan outputs, are dropped from this copy only.
if {[info exists ::env(LAYOUT_REMOVE_PORTS)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(LAYOUT_REMOVE_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(LAYOUT_NETLIST)
