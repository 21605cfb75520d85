# REGISTER FILE CLOCKS
# The tree builder would put the register files on a macro tree of their own, clocked well
# ahead of the flops, so their clock pins are taken off before the tree and hung on leaf
# nets of the register tree after it (post_cts.tcl).
set block [ord::get_db_block]
set ::lane_macro_clock_pins {}

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    dict set clock_nets [[$port getNet] getName] [$port getName]
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
      continue
    }
    lappend ::lane_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Register file clock pins taken off the tree: [llength $::lane_macro_clock_pins]"
