# SCAN CHAIN STITCH
# Chain N runs on the Nth clock of SCAN_CHAIN_CLOCKS. A synchroniser's first stage
# (SCAN_FIRST_STAGES) is always followed by the flop that it feeds, because the crossings
# check allows its output no other load.
set block [ord::get_db_block]

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# A port buffer from one net to another, placed at a point for legalisation
proc scan_port_buffer {block name from to point} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "scan stitch: no buffer $::env(SCAN_PORT_BUFFER)"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [scan_single_input $inst]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# The one scan flop whose D is fed by this net, directly or through one gate
proc scan_next_stage {inst} {
  set found {}
  set own_net [[$inst findITerm QN] getNet]
  foreach load [$own_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set other [$load getInst]
    if {[scan_is_flop $other]} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found $other
      }
      continue
    }
    foreach out [$other getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach second [[$out getNet] getITerms] {
        set target [$second getInst]
        if {[scan_is_flop $target] && [[$second getMTerm] getName] eq "D"} {
          lappend found $target
        }
      }
    }
  }
  return [lsort -unique $found]
}

# FLOPS BY CLOCK
set clocks $::env(SCAN_CHAIN_CLOCKS)
set first_patterns [expr {[info exists ::env(SCAN_FIRST_STAGES)] ? $::env(SCAN_FIRST_STAGES) : {}}]
foreach clock $clocks {
  set members($clock) {}
}

set flop_count 0
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} {
    continue
  }
  incr flop_count
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni $clocks} {
    error "scan stitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  lappend members($port) $inst
}
if {$flop_count == 0} {
  error "scan stitch: no scan flop found"
}

# UNITS
# A unit is one flop, or a first stage with the flop that it feeds.
foreach clock $clocks {
  set followers {}
  set units($clock) {}
  foreach inst $members($clock) {
    set name [$inst getName]
    set first 0
    foreach pattern $first_patterns {
      if {[string match $pattern $name]} {
        set first 1
      }
    }
    if {!$first} {
      continue
    }
    set next [scan_next_stage $inst]
    if {[llength $next] != 1} {
      error "scan stitch: first stage $name feeds [llength $next] flops, expected one"
    }
    if {[lsearch -exact $members($clock) [lindex $next 0]] < 0} {
      error "scan stitch: first stage $name feeds a flop of another clock"
    }
    lappend units($clock) [list $inst [lindex $next 0]]
    lappend followers [[lindex $next 0] getName]
  }
  foreach inst $members($clock) {
    set name [$inst getName]
    if {$name in $followers} {
      continue
    }
    set paired 0
    foreach unit $units($clock) {
      if {[[lindex $unit 0] getName] eq $name} {
        set paired 1
      }
    }
    if {!$paired} {
      lappend units($clock) [list $inst]
    }
  }
}

# ORDER AND STITCH
set report_file [expr {[info exists ::env(SCAN_CHAIN_REPORT)] ? $::env(SCAN_CHAIN_REPORT) \
  : "$::env(REPORTS_DIR)/scan_chains.txt"}]
set report [open $report_file w]
set dbu [$block getDbUnitsPerMicron]

set chain 0
foreach clock $clocks {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
  }

  # The chain starts on the scan input, or on the buffer that the port already has.
  set box [$in_port getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set shift_net [$in_port getNet]
  set loads [lmap load [$shift_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] == 1 && [scan_single_input [[lindex $loads 0] getInst]] ne "NULL"} {
    set buffer [[lindex $loads 0] getInst]
    foreach out [$buffer getITerms] {
      if {[$out isOutputSignal]} {
        set shift_net [$out getNet]
      }
    }
  } elseif {[llength $loads] == 0} {
    set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    scan_port_buffer $block "scan_in_${chain}_buffer" $shift_net $buffered $here
    set shift_net $buffered
  }

  set left $units($clock)
  set order {}
  set wire 0
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach unit $left {
      lassign [scan_center [lindex $unit 0]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $left $best]
    set left [lreplace $left $best $best]
    set wire [expr {$wire + $best_distance}]
    lappend order {*}$unit
    set here [scan_center [lindex $unit end]]
  }

  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    puts $report "$chain $clock [$inst getName]"
  }

  # The scan output took a tie cell through its port buffer in synthesis.
  set net [$out_port getNet]
  set joined 0
  for {set depth 0} {$depth < 8 && !$joined} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [scan_single_input [$driver getInst]]
    if {$input eq "NULL"} {
      $driver disconnect
      set box [$out_port getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      scan_port_buffer $block "scan_out_${chain}_buffer" $shift_net $net $point
      set joined 1
      continue
    }
    set source [scan_driver [$input getNet]]
    if {$source eq "NULL" || [string match TIE* [[[$source getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $shift_net
      set joined 1
    } else {
      set net [$input getNet]
    }
  }
  if {!$joined} {
    error "scan stitch: scan_out\[$chain\] could not be joined to its chain"
  }

  puts [format "Scan chain %d on %s: %d flops, %d units, about %.0f um of links" \
    $chain $clock [llength $order] [llength $units($clock)] [expr {double($wire) / $dbu}]]
  incr chain
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Supplies of the new port buffers
global_connect
