# INPUTS
proc stop {reason} {
  puts "SPARES FAIL: $reason"
  exit 1
}

foreach name {LAYOUT_ODB SPARE_PLAN SPARE_REACH SPARE_FLOP_REACH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set reach $::env(SPARE_REACH)
set flop_reach $::env(SPARE_FLOP_REACH)
foreach value [list $reach $flop_reach] {
  if {![string is double -strict $value] || $value <= 0} {
    stop "reach '$value' is not a distance in um"
  }
}
foreach file [list $::env(LAYOUT_ODB) $::env(SPARE_PLAN)] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}

# The plan is written in placement. A plan newer than the database belongs to a later run
# than the layout, which is then still being rebuilt.
if {[file mtime $::env(SPARE_PLAN)] > [file mtime $::env(LAYOUT_ODB)]} {
  stop "$::env(SPARE_PLAN) is newer than $::env(LAYOUT_ODB)"
}
if {[catch {read_db $::env(LAYOUT_ODB)} message]} {
  stop "cannot read $::env(LAYOUT_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $::env(LAYOUT_ODB)"
}
set dbu [$block getDbUnitsPerMicron]

# PLAN
set handle [open $::env(SPARE_PLAN)]
set rows [split [string trim [read $handle]] \n]
close $handle
if {[string trim [lindex $rows 0]] ne "group,kind,clock,x_um,y_um"} {
  stop "$::env(SPARE_PLAN) does not begin with group,kind,clock,x_um,y_um"
}
set plan [dict create]
set groups {}
foreach row [lrange $rows 1 end] {
  set fields [split [string trim $row] ,]
  lassign $fields group kind clock x y
  if {[llength $fields] != 5 || $kind ni {full small} || ![regexp {^spare_[A-Za-z0-9_]+$} $group]
      || ![string is double -strict $x] || ![string is double -strict $y]} {
    stop "unparsed plan row '[string trim $row]'"
  }
  if {[dict exists $plan $group]} {
    stop "group $group is planned twice"
  }
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
    stop "the plan clocks $group from '$clock', which is no input port of [$block getName]"
  }
  dict set plan $group [list $kind $clock]
  lappend groups $group
}
if {![llength $groups]} {
  stop "no group in $::env(SPARE_PLAN)"
}

set kinds(full) {ff0 ff1 inv0 inv1 nand0 nand1 nor0 nor1 aoi0 oai0 xor0 buf0 tie}
set kinds(small) {ff0 ff1 inv0 nand0 nor0 aoi0 oai0 xor0 buf0 tie}
set planned_masters {
  inv INVx2_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L aoi AOI22x1_ASAP7_75t_L
  oai OAI22x1_ASAP7_75t_L xor XOR2x1_ASAP7_75t_L buf BUFx4_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L
}

# BAD INPUT
# A case of make cases changes the database here, before anything is read from it.
if {[info exists ::env(SPARE_MUTATION)] && $::env(SPARE_MUTATION) ne ""} {
  if {![file isfile $::env(SPARE_MUTATION)]} {
    stop "no file $::env(SPARE_MUTATION)"
  }
  puts "Mutation: $::env(SPARE_MUTATION)"
  source $::env(SPARE_MUTATION)
}

# NETLIST
set findings 0
proc finding {text} {
  global findings
  puts "FAIL: $text"
  incr findings
}

proc is_flop {master_name} {
  regexp {^(SDF|DFF|ASYNC_DFF)} $master_name
}

proc is_scan_flop {master_name} {
  regexp {^SDF[HL]x[0-9p]+_ASAP7_75t_(L|SL|R)$} $master_name
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc center {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Bounds {x0 y0 x1 y1} grown to hold a box
proc union {bounds box} {
  if {$bounds eq ""} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $bounds x0 y0 x1 y1
  list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] \
    [expr {max($y1, [$box yMax])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Where a net comes from through single-input cells (buffers and inverters): {port NAME},
# {gate INST} at a cell of more inputs, or {none ""}. With through_gates, a clock gate is
# passed through its CLK pin.
proc source_of {net through_gates} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {none ""}
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {$input eq "NULL" && $through_gates} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return [list gate $inst]
    }
    set net [$input getNet]
  }
  return {none ""}
}

# Every load that a net reaches through single-input cells, as inst/pin or port names.
# With scan_only, only scan inputs of flops, scan_in pins of partitions and scan_out ports
# count, as {flop INST} or {end NAME}.
proc loads_of {net scan_only} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      if {!$scan_only} {
        lappend found "port [$bterm getName]"
      } elseif {[string match scan_out* [$bterm getName]]} {
        lappend found [list end [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {!$scan_only} {
          lappend found [pin_name $iterm]
        } elseif {[string match scan_in* $pin]} {
          lappend found [list end [pin_name $iterm]]
        }
        continue
      }
      if {[is_flop [$master getName]]} {
        if {!$scan_only} {
          lappend found [pin_name $iterm]
        } elseif {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
        continue
      }
      set out [output_net $inst]
      if {[single_input $inst] ne "NULL" && $out ne "NULL"} {
        lappend pending $out
      } elseif {!$scan_only} {
        lappend found [pin_name $iterm]
      }
    }
  }
  return $found
}

# CELLS
# Spare cells by group and suffix, the design's logic cells, and its flops with the clock
# port behind buffers, inverters and clock gates
set members [dict create]
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match spare_* $name]} {
    if {[regexp {^(.+)_([a-z]+[0-9]*)$} $name -> group suffix] && [dict exists $plan $group]} {
      dict set members $group $suffix $inst
    } else {
      finding "$name ($master_name) is in no planned group"
    }
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $master_name]} {
    continue
  }
  lassign [center [$inst getBBox]] x y
  lappend cells [list $name $x $y]
  if {[is_flop $master_name]} {
    lassign [source_of [[$inst findITerm CLK] getNet] 1] kind clock
    if {$kind ne "port"} {
      finding "flop $name: CLK comes from no input port"
      continue
    }
    lappend flops [list $name $x $y $clock]
  }
}

# SCAN CHAINS
# Each chain from its scan_in port, link by link. Chains that enter a partition are the
# partition's own and end there.
set chain_of [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} {
    continue
  }
  set chain [expr {[regexp {\[([0-9]+)\]} [$bterm getName] -> number] ? $number : [$bterm getName]}]
  set net [$bterm getNet]
  set last [$bterm getName]
  set position 0
  while {$net ne "NULL"} {
    set reached [loads_of $net 1]
    if {[llength $reached] != 1} {
      finding "chain $chain after $last reaches [llength $reached] scan inputs"
      break
    }
    lassign [lindex $reached 0] kind target
    if {$kind eq "end"} {
      break
    }
    set name [$target getName]
    if {[dict exists $chain_of $name]} {
      finding "$name is reached twice, on chain $chain and on chain [lindex [dict get $chain_of $name] 0]"
      break
    }
    incr position
    dict set chain_of $name [list $chain $position]
    set last $name
    set net [output_net $target]
  }
  if {$net eq "NULL"} {
    finding "chain $chain after $last is not connected"
  }
}

# GROUPS
set group_points {}
set pair_points [dict create]
set list_rows {}
foreach group $groups {
  lassign [dict get $plan $group] kind clock
  set present [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
  if {![dict size $present]} {
    finding "group $group is missing, with none of the [llength $kinds($kind)] cells of a $kind group in the layout"
    continue
  }

  # Cells and masters
  foreach suffix $kinds($kind) {
    set name ${group}_$suffix
    if {![dict exists $present $suffix]} {
      finding "$name of $group ($kind) is missing"
      continue
    }
    set master [[[dict get $present $suffix] getMaster] getName]
    if {[string match ff* $suffix]} {
      if {![is_scan_flop $master]} {
        finding "$name is $master, not a scan flop of the kit"
      }
    } else {
      set planned [dict get $planned_masters [regsub {[0-9]+$} $suffix {}]]
      if {$master ne $planned} {
        finding "$name is $master, planned $planned"
      }
    }
  }
  dict for {suffix inst} $present {
    if {$suffix ni $kinds($kind)} {
      finding "[$inst getName] is no cell of a $kind group"
    }
  }

  # Inputs held low
  dict for {suffix inst} $present {
    if {$suffix eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match ff* $suffix] && $pin ne "D"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        finding "[$inst getName] input $pin floats (no net)"
        continue
      }
      set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
      set ports [lmap port [$net getBTerms] {expr {[$port getIoType] eq "INPUT" ? $port : [continue]}}]
      if {![llength $drivers] && ![llength $ports]} {
        finding "[$inst getName] input $pin floats (net [$net getName] has no driver)"
        continue
      }
      foreach port $ports {
        finding "[$inst getName] input $pin is driven by port [$port getName], not a TIELO cell"
      }
      foreach driver $drivers {
        set driver_master [[[$driver getInst] getMaster] getName]
        if {![string match TIELO* $driver_master]} {
          finding "[$inst getName] input $pin is driven by [pin_name $driver] ($driver_master), not a TIELO cell"
        }
      }
    }
  }

  # Clock and scan enable of the pair
  set pair_clock ""
  foreach suffix {ff0 ff1} {
    if {![dict exists $present $suffix]} {
      set pair_clock NONE
      continue
    }
    set inst [dict get $present $suffix]
    set name [$inst getName]
    lassign [source_of [[$inst findITerm CLK] getNet] 0] source driver
    switch -- $source {
      port {
        if {$driver ne $clock} {
          finding "$name CLK comes from $driver, the plan gives $clock"
        }
      }
      gate {
        finding "$name CLK is gated by [$driver getName] ([[$driver getMaster] getName]), not an ungated leaf of $clock"
      }
      none {
        finding "$name CLK comes from no input port"
      }
    }
    if {$source ne "port" || ($pair_clock ne "" && $pair_clock ne $driver)} {
      set pair_clock NONE
    } elseif {$pair_clock eq ""} {
      set pair_clock $driver
    }
    lassign [source_of [[$inst findITerm SE] getNet] 0] source driver
    if {$source ne "port" || $driver ne "scan_en"} {
      finding "$name SE does not come from scan_en through buffers and inverters"
    }
  }

  # Stitched as one unit
  if {[dict exists $present ff0] && [dict exists $present ff1]} {
    set ff0 [dict get $present ff0]
    set ff1 [dict get $present ff1]
    set link "[$ff1 getName]/SI"
    set net [output_net $ff0]
    set loads [expr {$net eq "NULL" ? {} : [loads_of $net 0]}]
    if {$link ni $loads} {
      finding "$link is not reached from [$ff0 getName] QN"
    }
    foreach load $loads {
      if {$load ne $link} {
        finding "[$ff0 getName] QN also feeds $load"
      }
    }
  }
  foreach suffix {ff0 ff1} {
    if {[dict exists $present $suffix] && ![dict exists $chain_of ${group}_$suffix]} {
      finding "${group}_$suffix is on no chain traced from a scan_in port"
    }
  }
  if {[dict exists $chain_of ${group}_ff0] && [dict exists $chain_of ${group}_ff1]} {
    lassign [dict get $chain_of ${group}_ff0] chain0 position0
    lassign [dict get $chain_of ${group}_ff1] chain1 position1
    if {$chain0 ne $chain1 || $position1 != $position0 + 1} {
      finding "pair $group is split across the chain: ff0 at chain $chain0 position $position0,\
        ff1 at chain $chain1 position $position1"
    }
  }

  # Fixed and dont_touch
  dict for {suffix inst} $present {
    if {[string match ff* $suffix]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      finding "[$inst getName] is $status, not FIRM or LOCKED"
    }
    if {![$inst isDoNotTouch]} {
      finding "[$inst getName] is not dont_touch"
    }
  }

  # Centres
  set box ""
  set pair_box ""
  dict for {suffix inst} $present {
    set flop [string match ff* $suffix]
    set box [union $box [$inst getBBox]]
    if {$flop} {
      set pair_box [union $pair_box [$inst getBBox]]
    }
    lassign [center [$inst getBBox]] x y
    set place [expr {$flop && [dict exists $chain_of [$inst getName]] ? [dict get $chain_of [$inst getName]] : {"" ""}}]
    lappend list_rows [list [$inst getName] [[$inst getMaster] getName] $x $y \
      [expr {$flop && $pair_clock ne "NONE" ? $pair_clock : ""}] {*}$place]
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  lappend group_points [list $group $x $y]
  set pair_text "no pair"
  if {$pair_clock ni {"" NONE}} {
    lassign $pair_box x0 y0 x1 y1
    dict lappend pair_points $pair_clock [list $group [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    set pair_text "pair on $pair_clock"
    if {[dict exists $chain_of ${group}_ff0] && [dict exists $chain_of ${group}_ff1]} {
      lassign [dict get $chain_of ${group}_ff0] chain0 position0
      lassign [dict get $chain_of ${group}_ff1] chain1 position1
      append pair_text ", chain $chain0 position $position0 and chain $chain1 position $position1"
    }
  }
  puts [format "Group %s (%s): %d of %d cells, centre (%.2f, %.2f) um, %s" $group $kind [dict size $present] \
    [llength $kinds($kind)] $x $y $pair_text]
}

# REACH
# Distances are Euclidean, between cell centres and group or pair centres.
proc nearest {x y points} {
  set best ""
  set best_distance 0
  foreach point $points {
    lassign $point name px py
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  list $best $best_distance
}

if {[llength $group_points]} {
  set worst {"" "" -1}
  foreach cell $cells {
    lassign $cell name x y
    lassign [nearest $x $y $group_points] group distance
    if {$distance > $reach} {
      finding [format "cell %s at (%.2f, %.2f) um is %.1f um from the nearest group %s, over %s um" \
        $name $x $y $distance $group $reach]
    }
    if {$distance > [lindex $worst 2]} {
      set worst [list $name $group $distance]
    }
  }
  lassign $worst name group distance
  puts [format "Reach: %d logic cells, farthest %s at %.1f um (Euclidean) from %s, limit %s um" \
    [llength $cells] $name $distance $group $reach]
}

set clocks [lsort -unique [lmap flop $flops {lindex $flop 3}]]
foreach clock $clocks {
  set worst {"" "" -1}
  set count 0
  foreach flop $flops {
    lassign $flop name x y flop_clock
    if {$flop_clock ne $clock} {
      continue
    }
    incr count
    if {![dict exists $pair_points $clock]} {
      finding "flop $name on $clock has no spare pair of its clock"
      continue
    }
    lassign [nearest $x $y [dict get $pair_points $clock]] group distance
    if {$distance > $flop_reach} {
      finding [format "flop %s on %s at (%.2f, %.2f) um is %.1f um from the nearest %s pair %s, over %s um" \
        $name $clock $x $y $distance $clock $group $flop_reach]
    }
    if {$distance > [lindex $worst 2]} {
      set worst [list $name $group $distance]
    }
  }
  if {[lindex $worst 2] >= 0} {
    lassign $worst name group distance
    puts [format "Flop reach %s: %d flops, farthest %s at %.1f um (Euclidean) from the pair of %s, limit %s um" \
      $clock $count $name $distance $group $flop_reach]
  }
}

# SPARE LIST
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set handle [open $::env(SPARE_LIST) w]
  puts $handle "instance,cell,x_um,y_um,clock,chain,position"
  foreach row $list_rows {
    lassign $row name master x y clock chain position
    puts $handle [format "%s,%s,%.3f,%.3f,%s,%s,%s" $name $master $x $y $clock $chain $position]
  }
  close $handle
  puts "Spare list: $::env(SPARE_LIST), [llength $list_rows] cells"
}

# RESULT
if {$findings} {
  puts "SPARES FAIL: $findings findings"
  exit 1
}
set full [llength [lmap group $groups {expr {[lindex [dict get $plan $group] 0] eq "full" ? 1 : [continue]}}]]
puts [format "SPARES PASS: %d groups (%d full, %d small), %d cells, every logic cell within %s um of a group,\
  every flop within %s um of a pair of its clock" [llength $groups] $full [expr {[llength $groups] - $full}] \
  [llength $list_rows] $reach $flop_reach]
