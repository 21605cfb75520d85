# ECO 2 PLAN FIGURES
# On release 2.1's routed top with the plan's edits applied: route length of every changed net
# (the half perimeter of a new or rewired net, the distance from each new load to the nearest
# wire of a net that only gains loads), and slack and hold of the new paths with parasitics
# estimated from placement. Nothing is written back.
define_corners slow fast
foreach file $::env(PLAN_SLOW_LIBERTY) {
  read_liberty -corner slow $file
}
foreach file $::env(PLAN_FAST_LIBERTY) {
  read_liberty -corner fast $file
}
read_db $::env(PLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
foreach file $::env(PLAN_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $::env(PLAN_RC)
set report [open $::env(PLAN_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

# BEFORE
estimate_parasitics -placement
source $::env(PLAN_EDITS)
set rows [eco2::read_csv $::env(PLAN_SPARES)]
set tapped {}
foreach row $rows {
  set net [dict get $row net]
  if {![string match eco2_* $net] && [dict get $row pin] ni {Y QN} && $net ni $tapped} {
    lappend tapped $net
  }
}
set before [dict create]
foreach name $tapped {
  set driver [[$block findNet $name] getFirstOutput]
  dict set before $name [worst -through [get_pins [pin_name $driver]] -path_delay max -corner slow]
}

# WIRE OF THE NETS THAT GAIN LOADS
proc nearest_wire {net x y} {
  set best 1e18
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $best
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      continue
    }
    set layer [[odb::dbShape_getTechLayer $shape] getName]
    if {$layer ni {M1 M2 M3 M4}} {
      continue
    }
    set dx [expr {max(0, [odb::dbShape_xMin $shape] - $x, $x - [odb::dbShape_xMax $shape])}]
    set dy [expr {max(0, [odb::dbShape_yMin $shape] - $y, $y - [odb::dbShape_yMax $shape])}]
    set best [expr {min($best, $dx + $dy)}]
  }
  return $best
}

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# EDITS
eco2::apply $::env(PLAN_SPARES) $::env(PLAN_MOVED)
estimate_parasitics -placement

say "PLAN spare cells used"
set used {}
foreach row $rows {
  if {[dict get $row instance] ni $used} {
    lappend used [dict get $row instance]
    set inst [$block findInst [dict get $row instance]]
    lassign [pin_xy [lindex [$inst getITerms] 0]] x y
    say [format "SPARE %-18s %-20s (%6.2f, %6.2f) %s" [dict get $row instance] [dict get $row cell] \
      [um $x] [um $y] [dict get $row function]]
  }
}

say "PLAN changed nets"
set total 0
set count 0
foreach name [lsort -unique [concat $eco2::new_nets $tapped $eco2::tie_nets $eco2::moved_from]] {
  set net [$block findNet $name]
  set kind new
  if {$name in $eco2::tie_nets} {
    set kind tie
  } elseif {$name in $eco2::moved_from} {
    set kind rewired
  } elseif {$name in $tapped} {
    set kind branch
  }
  if {$kind eq "branch"} {
    set length 0
    foreach iterm [dict get $eco2::new_loads $name] {
      lassign [pin_xy $iterm] x y
      set length [expr {$length + [nearest_wire $net $x $y]}]
    }
  } else {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  incr count
  set total [expr {$total + $length}]
  say [format "NET %-24s %-8s %6.1f um  pins %d" $name $kind [um $length] [llength [$net getITerms]]]
}
say [format "NETS %d changed, %.1f um of new wire on M2 to M4 estimated" $count [um $total]]

say "PLAN slack of the new paths (parasitics estimated from placement)"
foreach {label endpoint} {
  "P, pending flop" spare_band5_ff0/D
  "hold bit" spare_band5_ff1/D
  "S, sticky flop" spare_reg1_ff0/D
  "read data bit 2" u_regs.rdata_q\[2\]$_SDFF_PP0_/D
} {
  say [format "PATH %-18s setup SS %8s ps  hold FF %8s ps" $label \
    [worst -to [get_pins $endpoint] -path_delay max -corner slow] \
    [worst -to [get_pins $endpoint] -path_delay min -corner fast]]
}
say [format "PATH %-18s setup SS %8s ps (833.3 ps bound)" "hold bit to S" \
  [worst -from [get_cells spare_band5_ff1] -to [get_pins spare_reg1_ff0/D] -path_delay max -corner slow]]
foreach name $tapped {
  set driver [[$block findNet $name] getFirstOutput]
  say [format "TAP %-18s worst slack through its driver %8s ps before, %8s ps after" $name \
    [dict get $before $name] [worst -through [get_pins [pin_name $driver]] -path_delay max -corner slow]]
}
foreach endpoint {spare_band5_ff0/D spare_band5_ff1/D spare_reg1_ff0/D} {
  report_checks -to [get_pins $endpoint] -path_delay max -corner slow -digits 1 -fields {cap slew}
}
close $report
