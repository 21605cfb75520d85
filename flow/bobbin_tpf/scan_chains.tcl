# SCAN CHAINS OF THE TOP'S OWN FLOPS
# TOP_SCAN_CHAINS pairs each chain number with its clock port, and a clock may own several
# chains. The lanes' chains 0 to 15 pass straight to their ports and are not touched.
# A synchroniser's first stage (TOP_SCAN_FIRST_STAGES) is always followed by the flop that
# it feeds, so no chain link leaves it for another flop and no chain ends on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc chain_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_center_of_port {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc chain_only_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc chain_is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc chain_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [chain_only_input $inst]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# Flops whose D the flop's output reaches directly or through one gate. Timing-driven
# placement can leave buffers or inverters on that path, so those are passed over.
proc chain_next_stage {inst} {
  set found {}
  set pending [list [list [[$inst findITerm QN] getNet] 0 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gates depth
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {[chain_is_flop $other]} {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend found $other
        }
        continue
      }
      set through [expr {$gates + ([chain_only_input $other] eq "NULL")}]
      if {$through > 1 || $depth >= 8} {
        continue
      }
      foreach out [$other getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] $through [expr {$depth + 1}]]
        }
      }
    }
  }
  lsort -unique $found
}

proc chain_port_buffer {block name from to point} {
  set master [[ord::get_db] findMaster $::env(TOP_SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "top scan chains: no buffer $::env(TOP_SCAN_PORT_BUFFER)"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# FLOPS BY CLOCK
set chains_of [dict create]
foreach {chain clock} $::env(TOP_SCAN_CHAINS) {
  dict lappend chains_of $clock $chain
  set members($clock) {}
}

foreach inst [$block getInsts] {
  if {![chain_is_flop $inst]} {
    continue
  }
  set port [chain_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of $port]} {
    error "top scan chains: [$inst getName] is clocked from '$port', which has no chain"
  }
  lappend members($port) $inst
}

# UNITS
set first_patterns $::env(TOP_SCAN_FIRST_STAGES)
dict for {clock chains} $chains_of {
  set units($clock) {}
  set taken {}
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
    set next [chain_next_stage $inst]
    if {[llength $next] != 1} {
      error "top scan chains: first stage $name feeds [llength $next] flops, expected one"
    }
    if {[lsearch -exact $members($clock) [lindex $next 0]] < 0} {
      error "top scan chains: first stage $name feeds a flop of another clock"
    }
    lappend units($clock) [list $inst [lindex $next 0]]
    lappend taken $name [[lindex $next 0] getName]
  }
  foreach inst $members($clock) {
    if {[$inst getName] ni $taken} {
      lappend units($clock) [list $inst]
    }
  }
}

# SLICES
# A clock's units are cut along x into as many slices as it has chains, each with about the
# same number of flops. The slices go to the chains in the order of their ports from west
# to east, so that each chain covers the region beside its own ports.
set limit $::env(TOP_SCAN_CHAIN_LIMIT)
dict for {clock chains} $chains_of {
  set flops 0
  set by_x {}
  foreach unit $units($clock) {
    incr flops [llength $unit]
    lappend by_x [list [lindex [chain_center [lindex $unit 0]] 0] $unit]
  }
  set by_x [lsort -integer -index 0 $by_x]

  set ports {}
  foreach chain $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "top scan chains: no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set port_x [expr {[lindex [chain_center_of_port $in_port] 0] + [lindex [chain_center_of_port $out_port] 0]}]
    lappend ports [list $chain $port_x]
  }

  set count [llength $chains]
  set taken 0
  set next 0
  set index 0
  foreach pair [lsort -integer -index 1 $ports] {
    set chain [lindex $pair 0]
    incr index
    set goal [expr {($flops * $index + $count / 2) / $count}]
    set slice($chain) {}
    while {$next < [llength $by_x] && ($taken < $goal || $index == $count)} {
      lappend slice($chain) [lindex $by_x $next 1]
      incr taken [llength [lindex $by_x $next 1]]
      incr next
    }
    if {[llength $slice($chain)] == 0} {
      error "top scan chains: no flop on $clock for chain $chain"
    }
    set size [llength [concat {*}$slice($chain)]]
    if {$size > $limit} {
      error "top scan chains: chain $chain on $clock would hold $size flops, over the limit of $limit"
    }
  }
}

# ORDER AND STITCH
set report [open $::env(REPORTS_DIR)/bobbin_tpf_scan_chains.txt w]
foreach {chain clock} $::env(TOP_SCAN_CHAINS) {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # The port drives nothing yet, so the chain starts on a new buffer beside it.
  set here [chain_center_of_port $in_port]
  set shift_net [$in_port getNet]
  if {[llength [$shift_net getITerms]] != 0} {
    error "top scan chains: scan_in\[$chain\] already drives a load"
  }
  set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  chain_port_buffer $block "scan_in_${chain}_buffer" $shift_net $buffered $here
  set shift_net $buffered

  set left $slice($chain)
  set path {}
  set wire 0
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach unit $left {
      lassign [chain_center [lindex $unit 0]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
    set wire [expr {$wire + $best_distance}]
    set here [chain_center [lindex $path end end]]
  }

  # The scan output stands beside the scan input, and the nearest-first path ends far from
  # both. The path after unit k is turned round, so that one long link joins two flops and
  # the chain ends beside the scan output. k is the one that adds the least wire.
  lassign [chain_center_of_port $out_port] out_x out_y
  set last [chain_center [lindex $path end end]]
  set best_k -1
  set best_cost [expr {abs([lindex $last 0] - $out_x) + abs([lindex $last 1] - $out_y)}]
  for {set k 0} {$k < [llength $path] - 1} {incr k} {
    lassign [chain_center [lindex $path $k end]] xk yk
    lassign [chain_center [lindex $path [expr {$k + 1}] 0]] xn yn
    set cost [expr {abs([lindex $last 0] - $xk) + abs([lindex $last 1] - $yk) \
      + abs($xn - $out_x) + abs($yn - $out_y) - abs($xn - $xk) - abs($yn - $yk)}]
    if {$cost < $best_cost} {
      set best_k $k
      set best_cost $cost
    }
  }
  set wire [expr {$wire + $best_cost}]
  set turned [concat [lrange $path 0 $best_k] [lreverse [lrange $path [expr {$best_k + 1}] end]]]
  set order {}
  foreach unit $turned {
    lappend order {*}$unit
  }

  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    puts $report "$chain $clock [$inst getName]"
  }

  # The output was tied low in the RTL. Its port buffer now takes the last flop instead
  # of the tie cell.
  set net [$out_port getNet]
  set joined 0
  for {set depth 0} {$depth < 8 && !$joined} {incr depth} {
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [chain_only_input [$driver getInst]]
    if {$input eq "NULL"} {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      $driver disconnect
      chain_port_buffer $block "scan_out_${chain}_buffer" $shift_net $net [chain_center_of_port $out_port]
      set joined 1
      continue
    }
    set source [chain_driver [$input getNet]]
    if {$source eq "NULL" || [string match TIE* [[[$source getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $shift_net
      set joined 1
    } else {
      set net [$input getNet]
    }
  }
  if {!$joined} {
    error "top scan chains: scan_out\[$chain\] is not tied low, so it was not joined"
  }

  set xs [lmap unit $slice($chain) {lindex [chain_center [lindex $unit 0]] 0}]
  puts [format "Scan chain %d on %s: %d flops, %d units, x %.1f to %.1f um, about %.0f um of links" \
    $chain $clock [llength $order] [llength $slice($chain)] [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}] [expr {double($wire) / $dbu}]]
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

global_connect
