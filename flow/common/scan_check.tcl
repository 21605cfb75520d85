# SCAN CHAIN TRACE
# Hold buffers sit on the links after repair, so each link is followed through buffers
# and inverters to the next scan input.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set clocks $::env(SCAN_CHAIN_CLOCKS)
set first_patterns $::env(SCAN_FIRST_STAGES)

proc check_is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc check_single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

proc check_output {inst} {
  lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}

# Scan inputs and scan outputs reached from a net through buffers and inverters
proc check_reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[check_is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[check_single_input $inst] ne "NULL" && [check_output $inst] ne ""} {
        set out [[check_output $inst] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

proc check_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [check_single_input $inst]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# First stage and the flop whose D it feeds, directly or through one gate. Hold repair can
# put buffers on either side of that gate, so buffers and inverters are followed too.
proc check_feeds {inst flop} {
  set nets [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net gates
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other eq $flop && [[$load getMTerm] getName] eq "D"} {
        return 1
      }
      if {[check_is_flop $other] || ![$load isInputSignal]} {
        continue
      }
      set out [check_output $other]
      if {$out eq "" || [$out getNet] eq "NULL"} {
        continue
      }
      set count $gates
      if {[check_single_input $other] eq "NULL"} {
        incr count
      }
      if {$count <= 1} {
        lappend nets [list [$out getNet] $count]
      }
    }
  }
  return 0
}

set faults 0
set total 0
foreach inst [$block getInsts] {
  if {[check_is_flop $inst]} {
    incr total
  }
}

set seen {}
set chain 0
foreach clock $clocks {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous ""
  while 1 {
    set reached [check_reach $net]
    if {[llength $reached] != 1} {
      puts "FAIL: chain $chain after [expr {$previous eq "" ? "scan_in" : [$previous getName]}] reaches [llength $reached] scan inputs"
      incr faults
      break
    }
    lassign [lindex $reached 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        puts "FAIL: chain $chain ends on $target"
        incr faults
      }
      break
    }
    set name [$target getName]
    if {[dict exists $seen $name]} {
      puts "FAIL: $name is on two chains or twice on one"
      incr faults
      break
    }
    dict set seen $name $chain
    incr length
    set port [check_clock_port [[$target findITerm CLK] getNet]]
    if {$port ne $clock} {
      puts "FAIL: $name on chain $chain of $clock is clocked by '$port'"
      incr faults
    }
    if {$previous ne ""} {
      set first 0
      foreach pattern $first_patterns {
        if {[string match $pattern [$previous getName]]} {
          set first 1
        }
      }
      if {$first && ![check_feeds $previous $target]} {
        puts "FAIL: first stage [$previous getName] is followed by $name"
        incr faults
      }
    }
    set previous $target
    set net [[$target findITerm QN] getNet]
  }
  foreach pattern $first_patterns {
    if {$previous ne "" && [string match $pattern [$previous getName]]} {
      puts "FAIL: chain $chain ends on the first stage [$previous getName]"
      incr faults
    }
  }
  puts "Chain $chain on $clock: $length flops"
  incr chain
}

if {[dict size $seen] != $total} {
  puts "FAIL: [expr {$total - [dict size $seen]}] of $total scan flops are on no chain"
  incr faults
}
if {$faults > 0} {
  puts "FAIL: $faults scan chain faults"
  exit 1
}
puts "PASS: $total scan flops on [llength $clocks] chains"
