# LANE EDGE TIMING
# The top's share of a lane port's budget is the budget at which the lane's own run would show
# the slack that the flat chip shows through that port. EDGE_LEVEL lane times the lane alone and
# writes its slack through each port, and EDGE_LEVEL flat reads that table and times the top
# with every lane copy as gates with its own parasitics.
set level $::env(EDGE_LEVEL)
set corner $::env(EDGE_CORNER)
set mode $::env(EDGE_MODE)
set report_dir $::env(EDGE_REPORT_DIR)
set lane_sdc $::env(EDGE_LANE_SDC)
set lane_table $report_dir/lane_slacks.tsv
file mkdir $report_dir

proc fail {message} {
  puts "EDGE FAIL: $::corner $::mode: $message"
  exit 1
}

# INPUTS
set inputs [list $::env(EDGE_LANE_NETLIST) $::env(EDGE_LANE_SPEF) $lane_sdc]
if {$level eq "flat"} {
  lappend inputs $::env(EDGE_TOP_NETLIST) $::env(EDGE_TOP_SPEF) $::env(EDGE_SDC) $lane_table
} elseif {$level ne "lane"} {
  fail "EDGE_LEVEL is '$level', not lane or flat"
}
foreach input $inputs {
  if {![file exists $input]} {
    fail "no file $input"
  }
}

# STRICT MODE
# With EDGE_STRICT=1 the flat run fails on a port group whose top share exceeds its budget or
# falls below its minimum, at the session's corner, unless the file in EDGE_ALLOW names the
# group with a reason.
set strict [expr {[info exists ::env(EDGE_STRICT)] ? $::env(EDGE_STRICT) : ""}]
if {$strict eq ""} {
  set strict 0
} elseif {$strict ni {0 1}} {
  fail "EDGE_STRICT is '$strict', not 0 or 1"
}
set allowed {}
if {$level eq "flat" && $strict} {
  set allow_file [expr {[info exists ::env(EDGE_ALLOW)] ? $::env(EDGE_ALLOW) : ""}]
  if {$allow_file ne ""} {
    if {![file exists $allow_file]} {
      fail "no file $allow_file"
    }
    set handle [open $allow_file]
    set number 0
    while {[gets $handle line] >= 0} {
      incr number
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> port clock reason]} {
        fail "$allow_file line $number is not a port, a clock and a reason"
      }
      if {[dict exists $allowed "$port $clock"]} {
        fail "$allow_file names $port $clock twice"
      }
      dict set allowed "$port $clock" $reason
    }
    close $handle
  }
}

# BUDGETS
# The lane's mode SDC is sourced in a child interpreter that keeps only its port delays, so the
# table always carries the budgets that the lane was built and signed off with.
set budgets {}

proc budget_delay {direction args} {
  set clock ""
  set delays {}
  set objects [lindex $args end]
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set flag [lindex $args $index]
    switch -- $flag {
      -clock { set clock [lindex $args [incr index]] }
      -max - -min { dict set delays $flag [lindex $args [incr index]] }
      -reference_pin { incr index }
    }
  }
  if {$clock eq "" || ![dict size $delays]} {
    error "set_${direction}_delay without a clock or a value: $args"
  }
  foreach pattern $objects {
    dict for {flag value} $delays {
      lappend ::budgets [list $pattern $clock $direction [string range $flag 1 end] $value]
    }
  }
}

proc budget_source {child file} {
  if {[file dirname [file normalize $file]] ne [file dirname [file normalize $::lane_sdc]]} {
    return
  }
  $child invokehidden source $file
}

set child [interp create]
$child hide source
$child alias source budget_source $child
$child alias get_ports apply {{patterns} {return $patterns}}
$child alias at_mean_arrival apply {{clock} {list -clock $clock}}
$child alias set_input_delay budget_delay input
$child alias set_output_delay budget_delay output
$child eval {proc unknown {args} {return ""}}
$child eval [list set lane_mode $mode]
if {[catch {budget_source $child $lane_sdc} message]} {
  fail "lane constraints: $message"
}
interp delete $child
if {![llength $budgets]} {
  fail "no port delays in $lane_sdc"
}

# {port {clock {direction max min}}}, a later delay of the same port and clock replacing an earlier
proc port_budgets {ports} {
  set found {}
  foreach port $ports {
    foreach budget $::budgets {
      lassign $budget pattern clock direction kind value
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        dict set found $port $clock direction $direction
        dict set found $port $clock $kind $value
      }
    }
  }
  return $found
}

# DESIGN
foreach liberty $::env(EDGE_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(EDGE_LANE_NETLIST)
if {$level eq "lane"} {
  link_design tpf_lane
  read_spef $::env(EDGE_LANE_SPEF)
} else {
  read_verilog $::env(EDGE_TOP_NETLIST)
  link_design bobbin_tpf
  set lanes $::env(EDGE_LANES)
  foreach lane $lanes {
    if {[get_cells -quiet $lane] eq ""} {
      fail "no lane instance $lane"
    }
  }
  read_spef $::env(EDGE_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(EDGE_LANE_SPEF)
  }
}

# The clock trees are routed, so the mean arrival of the port budgets is taken from them.
set ::clock_tree_built 1
if {$level eq "lane"} {
  read_sdc $lane_sdc
} else {
  read_sdc $::env(EDGE_SDC)
}
set_propagated_clock [all_clocks]

# PATHS
proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc pin_named {name} {
  get_pins [string map {[ \\[ ] \\]} $name]
}

# Worst path end through a pin for one clock: the launching clock of an input, the capturing
# clock of an output. Empty when no path of that clock passes.
proc worst_end {check pin clock direction {from ""}} {
  set range [expr {$check eq "setup" ? "max" : "min"}]
  if {$from ne ""} {
    set ends [find_timing_paths -from $from -path_delay $range -group_path_count 20 -endpoint_path_count 1]
  } elseif {$direction eq "output" && [get_ports -quiet [get_full_name $pin]] ne ""} {
    set ends [find_timing_paths -to $pin -path_delay $range -group_path_count 20 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -through $pin -path_delay $range -group_path_count 20 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set end_clock [expr {$direction eq "input" ? [$end source_clk] : [$end target_clk]}]
    if {$end_clock eq "NULL" || [get_name $end_clock] ne $clock} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc worst_slack_through {check pin clock direction {from ""}} {
  set end [worst_end $check $pin $clock $direction $from]
  if {$end eq ""} {
    return ""
  }
  format %.1f [ps [$end slack]]
}

proc is_constant {pin} {
  with_output_to_variable text [list report_constant $pin]
  expr {[lindex $text 1] in {0 1}}
}

# Late arrival of a clock's rising edge, or of data launched by it, at a pin
proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival $pin]
  set late ""
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name rise_early rise_late fall_early fall_late]
        && $name eq $clock} {
      foreach value [list $rise_late $fall_late] {
        if {[string is double -strict $value] && ($late eq "" || $value > $late)} {
          set late $value
        }
      }
    }
  }
  return $late
}

# LANE ALONE
if {$level eq "lane"} {
  set ports [lmap port [get_ports *] { get_full_name $port }]
  set table [port_budgets $ports]
  set handle [open $lane_table w]
  puts $handle [join {port clock direction budget_max budget_min setup_slack hold_slack} "\t"]
  set rows 0
  dict for {port clocks} $table {
    set object [get_ports $port]
    dict for {clock budget} $clocks {
      set direction [dict get $budget direction]
      set from [expr {$direction eq "input" ? $object : ""}]
      set setup [worst_slack_through setup $object $clock $direction $from]
      set hold [worst_slack_through hold $object $clock $direction $from]
      if {$setup eq "" && $hold eq ""} {
        if {![is_constant $object]} {
          fail "lane port $port ($clock) has a budget and no path"
        }
        set setup constant
        set hold constant
      }
      foreach kind {max min} {
        if {![dict exists $budget $kind]} {
          fail "lane port $port ($clock) has no $kind delay"
        }
      }
      puts $handle [join [list $port $clock $direction [dict get $budget max] [dict get $budget min] $setup $hold] "\t"]
      incr rows
    }
  }
  close $handle
  puts [format "EDGE %s %s lane: %d port budgets, worst setup %.1f ps, worst hold %.1f ps" \
    $corner $mode $rows [worst_slack -max] [worst_slack -min]]
  exit 0
}

# FLAT CHIP
set handle [open $lane_table]
gets $handle header
set own {}
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] port clock direction budget_max budget_min setup hold
  dict set own $port $clock [dict create direction $direction max $budget_max min $budget_min setup $setup hold $hold]
}
close $handle
if {![dict size $own]} {
  fail "no ports in $lane_table"
}

set pin_handle [open $report_dir/edge_pins.tsv w]
puts $pin_handle [join {lane port clock direction budget_max lane_setup flat_setup share_max margin_max \
  budget_min lane_hold flat_hold share_min margin_min} "\t"]
set families {}
dict for {port clocks} $own {
  dict for {clock budget} $clocks {
    dict with budget {}
    if {$setup eq "constant"} continue
    set family "[regsub {\[[0-9]+\]$} $port {}] $clock"
    foreach lane $lanes {
      set pin [pin_named $lane/$port]
      set flat_setup [worst_slack_through setup $pin $clock $direction]
      set flat_hold [worst_slack_through hold $pin $clock $direction]
      if {$flat_setup eq "" && $flat_hold eq ""} {
        if {[is_constant $pin]} continue
        fail "$lane/$port ($clock) has no flat path"
      }
      set row [list $lane $port $clock $direction $max $setup $flat_setup]

      # Setup: the top used less than its budget by exactly the slack the flat run gains.
      if {$flat_setup ne "" && $setup ne ""} {
        set margin [expr {$flat_setup - $setup}]
        lappend row [format %.1f [expr {$max - $margin}]] [format %.1f $margin]
        if {![dict exists $families $family setup] || $margin < [lindex [dict get $families $family setup] 0]} {
          dict set families $family setup [list $margin [expr {$max - $margin}] $max $flat_setup $lane/$port]
        }
      } else {
        lappend row - -
      }

      # Hold: the top's equivalent minimum exceeds the lane's by the hold slack the flat run gains.
      lappend row $min $hold $flat_hold
      if {$flat_hold ne "" && $hold ne ""} {
        set margin [expr {$flat_hold - $hold}]
        lappend row [format %.1f [expr {$min + $margin}]] [format %.1f $margin]
        if {![dict exists $families $family hold] || $margin < [lindex [dict get $families $family hold] 0]} {
          dict set families $family hold [list $margin [expr {$min + $margin}] $min $flat_hold $lane/$port]
        }
      } else {
        lappend row - -
      }
      puts $pin_handle [join $row "\t"]
    }
  }
}
close $pin_handle
if {![dict size $families]} {
  fail "no lane port was timed through"
}

# SUMMARY
# Each port group's worst pin over every lane copy, with the clock arrivals of its setup path.
set summary [open $report_dir/edge_summary.tsv w]
puts $summary [join {port clock budget_max share_max margin_max flat_setup setup_pin launch_clock pin_arrival \
  capture_clock crpr budget_min share_min margin_min flat_hold hold_pin} "\t"]
foreach family [lsort [dict keys $families]] {
  lassign $family port clock
  set row [list $port $clock]
  set detail [list - - - -]
  if {[dict exists $families $family setup]} {
    lassign [dict get $families $family setup] margin share budget slack where
    lappend row $budget [format %.1f $share] [format %.1f $margin] $slack $where
    set pin [pin_named $where]
    set direction [dict get $own [file tail $where] $clock direction]
    set end [worst_end setup $pin $clock $direction]
    set start [get_full_name [$end startpoint]]
    set launch -
    if {[string first / $start] >= 0} {
      set clock_pin [pin_named [file dirname $start]/CLK]
      if {$clock_pin ne ""} {
        set launch [late_arrival $clock_pin [get_name [$end source_clk]]]
      }
    }
    set detail [list $launch [late_arrival $pin [get_name [$end source_clk]]] \
      [format %.1f [ps [$end target_clk_delay]]] [format %.1f [ps [$end check_crpr]]]]
    puts [format "EDGE %s %s %s %s: budget %s ps, top's share %.1f ps, margin %.1f ps, flat slack %s ps at %s" \
      $corner $mode $port $clock $budget $share $margin $slack $where]
  } else {
    lappend row - - - - -
  }
  lappend row {*}$detail
  if {[dict exists $families $family hold]} {
    lassign [dict get $families $family hold] margin share budget slack where
    lappend row $budget [format %.1f $share] [format %.1f $margin] $slack $where
    puts [format "EDGE %s %s %s %s: minimum %s ps, top's equivalent %.1f ps, margin %.1f ps, flat hold %s ps at %s" \
      $corner $mode $port $clock $budget $share $margin $slack $where]
  } else {
    lappend row - - - - -
  }
  puts $summary [join $row "\t"]
}
close $summary

# BUDGET CHECK
if {$strict} {
  set unknown 0
  foreach family [dict keys $allowed] {
    if {![dict exists $families $family]} {
      puts "EDGE FAIL: $corner $mode: the allow list names $family, which is no timed port group"
      incr unknown
    }
  }
  set over 0
  set held 0
  foreach check {setup hold} {
    foreach family [lsort [dict keys $families]] {
      if {![dict exists $families $family $check]} continue
      lassign [dict get $families $family $check] margin share budget slack where
      set share [format %.1f $share]
      if {$check eq "setup" && $share > $budget} {
        set finding "top's share $share ps exceeds the $budget ps budget at $where"
      } elseif {$check eq "hold" && $share < $budget} {
        set finding "top's equivalent minimum $share ps is below the $budget ps minimum at $where"
      } else {
        incr held
        continue
      }
      if {[dict exists $allowed $family]} {
        puts "EDGE ALLOWED: $corner $mode: $family: $finding ([dict get $allowed $family])"
      } else {
        puts "EDGE FAIL: $corner $mode: $family: $finding"
        incr over
      }
    }
  }
  if {$over || $unknown} {
    fail "$over port group budgets of [dict size $families] groups missed,\
      $unknown allow list entries without a port group"
  }
  puts "EDGE STRICT: $corner $mode: $held setup and hold budgets of [dict size $families] port groups held"
}
puts "EDGE DONE: $corner $mode, [dict size $families] port groups in $report_dir/edge_summary.tsv"
