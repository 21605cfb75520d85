# FLAT TIMING ACROSS THE HIERARCHY
# One corner and one mode a session. The top and every lane copy are read as gate netlists
# with their own parasitics, so paths that cross a lane's edge are timed end to end.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lanes $::env(FLAT_LANES)
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir

foreach netlist [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file exists $netlist]} {
    puts "FLAT FAIL: no netlist $netlist"
    exit 1
  }
}

foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bobbin_tpf

foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    puts "FLAT FAIL: no lane instance $lane"
    exit 1
  }
}

# PARASITICS
# A missing SPEF fails the run, since ideal wires would only flatter the slack.
foreach spef [concat $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)] {
  if {![file exists $spef]} {
    puts "FLAT FAIL: no parasitics $spef"
    exit 1
  }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# TOP CONSTRAINTS
# The routed clock trees are timed as built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# LANE EXCEPTIONS
# The lane's mode SDC is sourced once under each lane instance in a child interpreter, which
# passes on only its path exceptions and the derate of a library cell. Its clocks, port
# budgets and global derates would otherwise override the top's.
# The call is built as a list, because sta parses the caller's command text as one.
proc flat_lane_call {lane command args} {
  current_instance $lane
  set call [linsert $args 0 $command]
  set result [eval $call]
  current_instance
  return $result
}

proc flat_lane_derate {lane args} {
  set target [lindex $args end]
  if {[string match -* $target] || [string is double -strict $target]} {
    return
  }
  set call [linsert $args 0 set_timing_derate]
  eval $call
}

proc flat_lane_source {child file} {
  if {[file dirname [file normalize $file]] ne [file dirname [file normalize $::env(FLAT_LANE_SDC)]]} {
    return
  }
  $child invokehidden source $file
}

set exception_commands {get_pins get_cells get_nets set_max_delay set_min_delay set_false_path
  set_multicycle_path}
set lane_sdc $::env(FLAT_LANE_SDC)
foreach lane $lanes {
  set child [interp create]
  $child hide source
  $child alias source flat_lane_source $child
  foreach command $exception_commands {
    $child alias $command flat_lane_call $lane $command
  }
  $child alias get_lib_cells get_lib_cells
  $child alias set_timing_derate flat_lane_derate $lane
  $child eval {proc unknown {args} {return ""}}
  $child eval [list set lane_mode $mode]
  if {[catch {flat_lane_source $child $lane_sdc} message]} {
    puts "FLAT FAIL: lane constraints under $lane: $message"
    puts $::errorInfo
    exit 1
  }
  interp delete $child
}

# CHECKS
puts "FLAT $corner $mode: [llength [get_cells -hierarchical *]] cells, lanes $lanes"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report_dir/hold.rpt
# Paths through a lane's edge, which neither level sees whole on its own
set edge [get_pins -of_objects [get_cells $lanes]]
report_checks -path_delay max -through $edge -group_path_count 10 -format end -digits 1 > $report_dir/edge_setup.rpt
report_checks -path_delay min -through $edge -group_path_count 10 -format end -digits 1 > $report_dir/edge_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts [format "FLAT %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $corner $mode $setup $setup_total $hold $hold_total]

set faults 0

# Every endpoint must be timed. sta passes no edge through a clock gate whose test enable is
# held high, so in shift mode it leaves the gated registers untimed, and the run fails here.
log_begin $report_dir/unconstrained.log
check_setup -verbose -unconstrained_endpoints
log_end
set handle [open $report_dir/unconstrained.log]
set text [read $handle]
close $handle

# A synchroniser's first stage is timed by set_max_delay alone, with hold cut on purpose, and
# check_setup lists it all the same. So an endpoint with a setup path counts as timed. Up to
# 100 are looked up one by one, and more fail at once.
if {[regexp {There are ([0-9]+) unconstrained endpoints} $text -> count]} {
  set pins [lmap line [split $text "\n"] {
    expr {[string match "  *" $line] ? [string trim $line] : [continue]}
  }]
  set untimed $count
  if {$count <= 100 && [llength $pins] == $count} {
    set untimed 0
    foreach pin $pins {
      set pattern [string map {\[ \\\[ \] \\\]} $pin]
      report_checks -path_delay max -to [get_pins $pattern] > $report_dir/endpoint.rpt
      set handle [open $report_dir/endpoint.rpt]
      set path [read $handle]
      close $handle
      if {[string match "*slack*" $path]} {
        puts "FLAT $corner $mode: $pin has a setup path only"
      } else {
        incr untimed
      }
    }
  }
  if {$untimed > 0} {
    puts "FLAT FAIL: $corner $mode has $untimed untimed of $count unconstrained endpoints"
    incr faults
  }
}

foreach check {setup hold} {
  set handle [open $report_dir/$check.rpt]
  set text [read $handle]
  close $handle
  if {![string match "*slack*" $text]} {
    puts "FLAT FAIL: $corner $mode has no $check path"
    incr faults
  }
}
if {$setup < 0} {
  puts [format "FLAT FAIL: %s %s setup slack %.1f ps" $corner $mode $setup]
  incr faults
}
if {$hold < 0} {
  puts [format "FLAT FAIL: %s %s hold slack %.1f ps" $corner $mode $hold]
  incr faults
}
if {$faults > 0} {
  exit 1
}
puts "FLAT PASS: $corner $mode"
