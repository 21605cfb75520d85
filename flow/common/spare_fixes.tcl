# INPUTS
proc stop {reason} {
  puts "FIXES FAIL: $reason"
  exit 1
}

foreach name {FIX_LEVEL FIX_SLOW_LIBERTY FIX_FAST_LIBERTY FIX_ODB FIX_SPEF FIX_SDC FIX_RC FIX_REPORT SPARES_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(FIX_LEVEL)
if {$level ni {top lane}} {
  stop "FIX_LEVEL is '$level', not top or lane"
}
foreach file [concat $::env(FIX_SLOW_LIBERTY) $::env(FIX_FAST_LIBERTY) \
  [list $::env(FIX_ODB) $::env(FIX_SPEF) $::env(FIX_SDC) $::env(FIX_RC)]] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}

# The parasitics are extracted after the final database is written. Older parasitics belong
# to an earlier layout, and a layout still being rebuilt is not measured.
if {[file mtime $::env(FIX_SPEF)] < [file mtime $::env(FIX_ODB)]} {
  stop "$::env(FIX_SPEF) is older than $::env(FIX_ODB)"
}

# Setup at SS, hold at FF
define_corners slow fast
foreach file $::env(FIX_SLOW_LIBERTY) {
  read_liberty -corner slow $file
}
foreach file $::env(FIX_FAST_LIBERTY) {
  read_liberty -corner fast $file
}
read_db $::env(FIX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(SPARES_TCL)

set ::clock_tree_built 1
read_sdc $::env(FIX_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FIX_SPEF)
source $::env(FIX_RC)

file mkdir [file dirname $::env(FIX_REPORT)]
set report [open $::env(FIX_REPORT) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# CELLS AND PINS
proc inst_named {prefix} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] cells named $prefix*"
  }
  lindex $found 0
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    stop "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop "[$inst getName] has no output"
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Gate inputs that a net reaches through buffers, scan inputs left out
proc gate_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[output_of $inst] getNet]
      } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The flop that drives a net through buffers, or NULL
proc source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [spares::driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[spares::is_flop $inst]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    set net [[lindex [spares::inputs $inst] 0] getNet]
  }
  return NULL
}

proc manhattan {a b} {
  lassign [spares::center $a] ax ay
  lassign [spares::center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc where {inst} {
  lassign [spares::center $inst] x y
  format "%s (%.2f, %.2f)" [$inst getName] $x $y
}

# GROUPS
# Each group by name with its centre, kind and the clock of its pair
proc groups {} {
  global block dbu
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_.+)_([a-z]+[0-9]*)$} [$inst getName] -> group suffix]} {
      dict set members $group $suffix $inst
    }
  }
  set found {}
  dict for {group cells} $members {
    set boxes [lmap inst [dict values $cells] {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set kind [expr {[dict exists $cells nor1] ? "full" : "small"}]
    set clock [spares::ungated_port [[pin [dict get $cells ff0] CLK] getNet]]
    lappend found [list $group $kind $clock [expr {($x0 + $x1) / 2.0 / $dbu}] \
      [expr {($y0 + $y1) / 2.0 / $dbu}] $cells]
  }
  if {![llength $found]} {
    stop "no spare group in [$block getName]"
  }
  return $found
}

# In-memory edits: the pin leaves its net (the tie net of a spare input) for another.
proc join_net {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  global block
  odb::dbNet_create $block $name
}

# TIMING
# The timer's pin for a pin of the database
proc timer_pin {iterm} {
  set found [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $found] != 1} {
    stop "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $found
}

# The worst setup path as the timer reports it, with its cell and wire delay summed over the
# data path. Output pins carry a load in the Cap column and their cell's delay; input pins
# carry the wire's.
proc report_path {title args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -corner slow -digits 1 -fields {cap slew input_pins}
  set text [sta::redirect_string_end]
  if {![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    stop "no path for $title"
  }
  say "PATH $title"
  say [string trimright $text]
  set cells 0.0
  set wires 0.0
  set started 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {^\s*([-0-9. ]+?)\s+[v^]\s+\S+} $line -> numbers]} {
      continue
    }
    set values [regexp -all -inline {[-0-9.]+} $numbers]
    if {!$started} {
      set started 1
      continue
    }
    set delay [lindex $values end-1]
    if {[llength $values] == 4} {
      set cells [expr {$cells + $delay}]
    } else {
      set wires [expr {$wires + $delay}]
    }
  }
  say [format "PATH %s: cells %.1f ps, wires %.1f ps, slack %s ps" $title $cells $wires $slack]
}

# The worst setup slack at SS, or hold slack at FF, over every path group
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1]
  if {![llength $ends]} {
    stop "no path $args"
  }
  tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]
}

proc worst_hold {args} {
  set ends [find_timing_paths {*}$args -path_delay min -corner fast -group_path_count 1]
  if {![llength $ends]} {
    stop "no hold path $args"
  }
  tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]
}

# Clock to QN of a flop at SS, before derating
proc clock_to_output {inst} {
  set edges [get_timing_edges -from [timer_pin [pin $inst CLK]] -to [timer_pin [pin $inst QN]]]
  tcl::mathfunc::max {*}[concat {*}[lmap edge $edges {list [get_property $edge delay_max_rise] \
    [get_property $edge delay_max_fall]}]]
}

if {$level eq "top"} {
  # FLAG CONE
  # The cells that the flag's cone joins: the phy_ready copies, link_enable_q, the state
  # flops' next value and the gate that takes ~link_enable_q into the link condition
  for {set bit 0} {$bit < 8} {incr bit} {
    set ready($bit) [inst_named "u_bond_ctrl.phy_ready_q\\\[$bit\\\]"]
  }
  set link_enable [inst_named {u_bond_ctrl.link_enable_q$}]
  set link_loads [gate_loads [[pin $link_enable QN] getNet]]
  if {[llength $link_loads] != 1} {
    stop "~link_enable_q reaches [llength $link_loads] gate inputs"
  }
  set link_pin [lindex $link_loads 0]
  set link_gate [$link_pin getInst]
  foreach bit {0 1} {
    set state($bit) [inst_named "u_bond_ctrl.state\\\[$bit\\\]"]
    set next($bit) [[pin $state($bit) D] getNet]
  }

  # The tree's OR of ~phy_ready_q[2] to [5]: the gate whose inputs all come from those four
  set middle_flops [lsort [lmap bit {2 3 4 5} {$ready($bit) getName}]]
  set middle_gate ""
  foreach iterm [gate_loads [[pin $ready(2) QN] getNet]] {
    set inst [$iterm getInst]
    set sources [lsort [lmap input [spares::inputs $inst] {
      set flop [source_flop [$input getNet]]
      expr {$flop eq "NULL" ? "" : [$flop getName]}
    }]]
    if {$sources eq $middle_flops} {
      set middle_gate $inst
    }
  }
  if {$middle_gate eq ""} {
    stop "no gate takes exactly ~phy_ready_q\[2\] to \[5\]"
  }
  set flag [inst_named {u_bond_ctrl.ready_dropped$}]

  set cone [list $link_enable $link_gate $state(0) $state(1) $middle_gate]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend cone $ready($bit)
  }
  set cone_x [expr {[tcl::mathop::+ {*}[lmap inst $cone {lindex [spares::center $inst] 0}]] / [llength $cone]}]
  set cone_y [expr {[tcl::mathop::+ {*}[lmap inst $cone {lindex [spares::center $inst] 1}]] / [llength $cone]}]
  say [format "CONE centre (%.2f, %.2f) um of %d cells, link gate %s, OR of ~phy_ready_q\[2:5\] %s" \
    $cone_x $cone_y [llength $cone] [where $link_gate] [where $middle_gate]]
  say "CONE the base's own flag [where $flag]"

  # GROUP
  # The nearest full group whose pair is on clk_phy, against the nearest group of any kind
  set nearest ""
  set chosen ""
  foreach group [groups] {
    lassign $group name kind clock x y cells
    set distance [expr {abs($x - $cone_x) + abs($y - $cone_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $name $distance $kind $clock]
    }
    if {$kind eq "full" && $clock eq "clk_phy" && ($chosen eq "" || $distance < [lindex $chosen 1])} {
      set chosen [list $name $distance $kind $clock $x $y $cells]
    }
  }
  if {$chosen eq ""} {
    stop "no full group with a clk_phy pair"
  }
  lassign $chosen group distance kind clock group_x group_y cells
  say [format "GROUP %s (%s, %s pair) at (%.2f, %.2f) um, %.1f um (Manhattan) from the cone's centre" \
    $group $kind $clock $group_x $group_y $distance]
  lassign $nearest nearest_name nearest_distance nearest_kind nearest_clock
  say [format "GROUP nearest of any kind %s (%s, %s pair), %.1f um" $nearest_name $nearest_kind $nearest_clock \
    $nearest_distance]
  say [format "GROUP the base's own flag stands %.1f um from %s_ff0" [manhattan $flag [dict get $cells ff0]] $group]
  foreach suffix {ff0 nor0 nor1 nand0 aoi0 inv0 oai0} {
    set spare($suffix) [dict get $cells $suffix]
  }

  # ROUTE LENGTHS
  # Release 1.0's cone (plan.rst, ECO 1) made from the group's cells:
  #   p  = NOR2(~phy_ready_q[0], ~phy_ready_q[1])        nor0
  #   q  = NOR2(OR of ~phy_ready_q[2:5], ~phy_ready_q[6]) nor1
  #   b1 = NAND2(p, q)                                   nand0
  #   r  = AOI22(flag, flag, ~phy_ready_q[7], same)      aoi0, a NOR2 with paired inputs
  #   b2 = INV(r), the flag or ~phy_ready_q[7]           inv0, into the tree for ~phy_ready_q[7]
  #   d  = OAI22(next[0], next[1], b1, b2)               oai0, into ff0's D
  # ff0 holds the flag's complement, so its QN gives the flag.
  set connections [list \
    "~phy_ready_q\[0\]" $ready(0) $spare(nor0) \
    "~phy_ready_q\[1\]" $ready(1) $spare(nor0) \
    "OR of ~phy_ready_q\[2:5\]" $middle_gate $spare(nor1) \
    "~phy_ready_q\[6\]" $ready(6) $spare(nor1) \
    "~phy_ready_q\[7\]" $ready(7) $spare(aoi0) \
    "state next \[0\]" [[spares::driver $next(0)] getInst] $spare(oai0) \
    "state next \[1\]" [[spares::driver $next(1)] getInst] $spare(oai0) \
    "flag or ~phy_ready_q\[7\] to the tree" $spare(inv0) $link_gate \
    "p" $spare(nor0) $spare(nand0) \
    "q" $spare(nor1) $spare(nand0) \
    "b1" $spare(nand0) $spare(oai0) \
    "flag" $spare(ff0) $spare(aoi0) \
    "r" $spare(aoi0) $spare(inv0) \
    "b2" $spare(inv0) $spare(oai0) \
    "d" $spare(oai0) $spare(ff0)]
  set total 0.0
  foreach {name from to} $connections {
    set length [manhattan $from $to]
    set total [expr {$total + $length}]
    say [format "ROUTE %-40s %-60s -> %-30s %6.1f um" $name [where $from] [$to getName] $length]
  }
  say [format "ROUTE total %.1f um" $total]

  # REFERENCE
  # The base's own path from a phy_ready copy into the state flops, routed and estimated
  set reference [list -from [timer_pin [pin $ready(0) CLK]] \
    -to [list [timer_pin [pin $state(0) D]] [timer_pin [pin $state(1) D]]]]
  set routed [worst_slack {*}$reference]
  estimate_parasitics -placement
  set estimated [worst_slack {*}$reference]
  say [format "REFERENCE phy_ready_q\[0\] to the state flops: slack %.1f ps with the routed parasitics,\
    %.1f ps estimated from placement" $routed $estimated]

  # The taps' own paths, to be compared after the fix
  set taps [list "~phy_ready_q\[0\]" [pin $ready(0) QN] "~phy_ready_q\[1\]" [pin $ready(1) QN] \
    "OR of ~phy_ready_q\[2:5\]" [output_of $middle_gate] "~phy_ready_q\[6\]" [pin $ready(6) QN] \
    "~phy_ready_q\[7\]" [pin $ready(7) QN] "state next \[0\]" [spares::driver $next(0)] \
    "state next \[1\]" [spares::driver $next(1)]]
  foreach {name iterm} $taps {
    set before($name) [worst_slack -through [timer_pin $iterm]]
  }

  # IN-MEMORY FIX
  # The gates leave the tie net for the cone's nets, as an ECO would after clearing their
  # dont_touch. The tree input stands in at the link gate's ~link_enable_q pin, the gate that
  # takes ~phy_ready_q[7] in release 1.0. The database is not written.
  foreach suffix [array names spare] {
    $spare($suffix) setDoNotTouch 0
  }
  foreach net {p q b1 r b2 d} {
    set fix($net) [new_net fix_$net]
  }
  set flag_net [[pin $spare(ff0) QN] getNet]
  join_net [pin $spare(nor0) A] [[pin $ready(0) QN] getNet]
  join_net [pin $spare(nor0) B] [[pin $ready(1) QN] getNet]
  join_net [pin $spare(nor1) A] [[output_of $middle_gate] getNet]
  join_net [pin $spare(nor1) B] [[pin $ready(6) QN] getNet]
  join_net [pin $spare(nand0) A] $fix(p)
  join_net [pin $spare(nand0) B] $fix(q)
  join_net [pin $spare(aoi0) A1] $flag_net
  join_net [pin $spare(aoi0) A2] $flag_net
  join_net [pin $spare(aoi0) B1] [[pin $ready(7) QN] getNet]
  join_net [pin $spare(aoi0) B2] [[pin $ready(7) QN] getNet]
  join_net [pin $spare(inv0) A] $fix(r)
  join_net [pin $spare(oai0) A1] $next(0)
  join_net [pin $spare(oai0) A2] $next(1)
  join_net [pin $spare(oai0) B1] $fix(b1)
  join_net [pin $spare(oai0) B2] $fix(b2)
  join_net [pin $spare(ff0) D] $fix(d)
  join_net $link_pin $fix(b2)
  foreach {suffix net} {nor0 p nor1 q nand0 b1 aoi0 r inv0 b2 oai0 d} {
    [output_of $spare($suffix)] connect $fix($net)
  }
  estimate_parasitics -placement

  foreach {name iterm} $taps {
    say [format "TAP %-28s worst slack through its driver %.1f ps, %.1f ps with the fix (both estimated)" \
      $name $before($name) [worst_slack -through [timer_pin $iterm]]]
  }

  # FIX PATHS
  set flag_d [timer_pin [pin $spare(ff0) D]]
  report_path "phy_ready_q\[0\] to the flag" -from [timer_pin [pin $ready(0) CLK]] \
    -through [timer_pin [output_of $spare(nor0)]] -to $flag_d
  report_path "phy_ready_q\[7\] to the flag" -from [timer_pin [pin $ready(7) CLK]] \
    -through [timer_pin [output_of $spare(aoi0)]] -to $flag_d
  report_path "state next to the flag" -through [timer_pin [pin $spare(oai0) A1]] -to $flag_d
  report_path "flag into the link condition" -from [timer_pin [pin $spare(ff0) CLK]] \
    -through [timer_pin [output_of $spare(inv0)]]
  set tree_hold [worst_hold -from [timer_pin [pin $spare(ff0) CLK]] -through [timer_pin [output_of $spare(inv0)]]]
  say [format "HOLD into the flag %.1f ps, from the flag through the tree %.1f ps (FF, estimated)" \
    [worst_hold -to $flag_d] $tree_hold]
} else {
  # SYNCHRONISER PAIRS
  # A clk_core flag from the write side into clk_phy through a spare pair: ff0 takes the
  # source's output on D and ff1 takes ff0's QN, the net that already reaches its scan input.
  set pairs {}
  foreach group [groups] {
    if {[lindex $group 2] eq "clk_phy"} {
      lappend pairs $group
    }
  }
  if {![llength $pairs]} {
    stop "no spare pair on clk_phy"
  }
  foreach pair $pairs {
    lassign $pair name kind clock x y
    say [format "PAIR %s (%s) on clk_phy at (%.2f, %.2f) um" $name $kind $x $y]
  }

  # Every clk_core flop of the design against its nearest clk_phy pair
  set sources {}
  foreach inst [$block getInsts] {
    if {![spares::is_flop $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[spares::gated_port [[pin $inst CLK] getNet]] ne "clk_core"} {
      continue
    }
    set best ""
    foreach pair $pairs {
      set ff0 [dict get [lindex $pair 5] ff0]
      set length [manhattan $inst $ff0]
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $pair $length]
      }
    }
    lappend sources [list $inst {*}$best]
  }
  if {![llength $sources]} {
    stop "no clk_core flop"
  }
  set sources [lsort -real -index 2 $sources]
  set count [llength $sources]
  set median [lindex $sources [expr {$count / 2}] 2]
  say [format "SOURCES %d clk_core flops, nearest %.1f um, median %.1f um, farthest %.1f um (Manhattan)\
    from a clk_phy pair" $count [lindex $sources 0 2] $median [lindex $sources end 2]]
  lassign [lindex $sources end] source pair length
  set group [lindex $pair 0]
  set ff0 [dict get [lindex $pair 5] ff0]
  set ff1 [dict get [lindex $pair 5] ff1]
  say [format "SOURCE farthest %s, %.1f um from %s_ff0" [where $source] $length $group]
  say [format "ROUTE source QN to %s_ff0 D %.1f um, ff0 QN to ff1 D %.1f um" $group $length [manhattan $ff0 $ff1]]

  # REFERENCE
  # The lane's own write-pointer synchroniser, first stage to second, routed and estimated
  set reference [list -from [get_pins {u_buffer.u_write_sync.capture*/CLK}]]
  set routed [worst_slack {*}$reference]
  estimate_parasitics -placement
  set estimated [worst_slack {*}$reference]
  say [format "REFERENCE write-pointer synchroniser, first stage to second: slack %.1f ps routed,\
    %.1f ps estimated" $routed $estimated]

  set source_before [worst_slack -from [timer_pin [pin $source CLK]]]
  set source_delay [clock_to_output $source]

  # Buffers on the scan link from ff0 to ff1, which repair adds for hold in shift
  set scan_buffers -1
  set pending [list [list [[pin $ff0 QN] getNet] 0]]
  while {[llength $pending] && $scan_buffers < 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {$iterm eq [pin $ff1 SI]} {
        set scan_buffers $depth
      } elseif {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend pending [list [[output_of [$iterm getInst]] getNet] [expr {$depth + 1}]]
      }
    }
  }
  if {$scan_buffers < 0} {
    stop "[$ff1 getName]/SI is not reached from [$ff0 getName] through buffers"
  }
  say "SCAN buffers on the link from [$ff0 getName] to [$ff1 getName]/SI: $scan_buffers"

  # IN-MEMORY FIX
  # The crossing takes the bound of the lane's other crossings. The database is not written.
  join_net [pin $ff0 D] [[pin $source QN] getNet]
  join_net [pin $ff1 D] [[pin $ff0 QN] getNet]
  set launch [timer_pin [pin $source CLK]]
  set capture [timer_pin [pin $ff0 D]]
  set_max_delay 833.3 -ignore_clock_latency -from $launch -to $capture
  set_false_path -hold -from $launch -to $capture
  estimate_parasitics -placement

  say [format "SOURCE own paths: worst slack %.1f ps, %.1f ps with the fix; clock to QN %.1f ps,\
    %.1f ps with the fix before derating (all estimated)" $source_before [worst_slack -from $launch] \
    $source_delay [clock_to_output $source]]

  # FIX PATHS
  report_path "source to the first stage (833.3 ps bound)" -from $launch -to $capture
  report_path "first stage to second" -from [timer_pin [pin $ff0 CLK]] -to [timer_pin [pin $ff1 D]]
  say [format "HOLD first stage to second %.1f ps (FF, estimated)" \
    [worst_hold -from [timer_pin [pin $ff0 CLK]] -to [timer_pin [pin $ff1 D]]]]
}

close $report
puts "FIXES DONE: $::env(FIX_REPORT)"
