set block [ord::get_db_block]

# REGISTER FILE CLOCKS ONTO THE TREE
# Each pin gets a buffer of its own beside the nearest leaf buffer of its clock, fed from
# the same net, so it is clocked with the flops. A register file clock pin loads 25 fF,
# which on a shared leaf net pushed the slew at its flops over the limit. Nets behind
# clock gates are left out.
proc lane_root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set root [lane_root_net $net]
  if {$root ne ""} {
    dict lappend leaves $root [list $net [$driver getInst]]
  }
}

set count 0
foreach pin $::lane_macro_clock_pins {
  lassign $pin inst_name mterm root
  set iterm [[$block findInst $inst_name] findITerm $mterm]
  set px [[$iterm getBBox] xCenter]
  set py [[$iterm getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net buffer
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post CTS: no leaf buffer of $root for $inst_name/$mterm"
  }

  set feed [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_macro_${count}_$root"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_${count}_$root"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  puts "Register file pin $inst_name/$mterm on [$buffer getName] beside [$best getName]"
  incr count
}
global_connect

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the lane's flops, which is only
# known now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
estimate_parasitics -placement
uplevel #0 [list source $::env(LANE_FLOW_SDC)]
set_propagated_clock [all_clocks]

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
