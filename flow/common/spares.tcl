# SPARE CELL GROUPS
# Procedures that the base's placement hooks share. A group is a compact run of cells in one
# row: its two scan flops side by side, its gates and one tie-low cell that holds every input.
# Gates and tie cells are placed FIRM (FIXED in DEF) and dont_touch, so that repair, legalisation and the
# router leave them. The flops are placed but free: the tree builder must reach them, and the
# stitch and hold repair must reach their scan links. Every name starts spare_ so that the
# stitch, the checks and a later ECO find them by name.

namespace eval spares {
  variable groups {}
  variable occupied
  array set occupied {}
}

# Kinds of group. A small group keeps the two flops and one gate of each kind.
proc spares::kinds {kind} {
  set full {
    ff0 SDFHx1_ASAP7_75t_L ff1 SDFHx1_ASAP7_75t_L
    inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
    nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L
    aoi0 AOI22x1_ASAP7_75t_L oai0 OAI22x1_ASAP7_75t_L
    xor0 XOR2x1_ASAP7_75t_L buf0 BUFx4_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
  }
  set small {
    ff0 SDFHx1_ASAP7_75t_L ff1 SDFHx1_ASAP7_75t_L
    inv0 INVx2_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L nor0 NOR2x1_ASAP7_75t_L
    aoi0 AOI22x1_ASAP7_75t_L oai0 OAI22x1_ASAP7_75t_L
    xor0 XOR2x1_ASAP7_75t_L buf0 BUFx4_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
  }
  switch -- $kind {
    full { return $full }
    small { return $small }
    default { error "spares: no group kind '$kind'" }
  }
}

proc spares::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc spares::is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc spares::inputs {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# The clock port that a clock net comes from through buffers and inverters only, or "" where
# a cell with more than one input (a clock gate) stands on the way.
proc spares::ungated_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [spares::driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs [spares::inputs [$driver getInst]]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The net that most ungated flops of a clock port take on CLK: the leaf that the tree builder
# later splits, found from the design's own flops.
proc spares::clock_net {block port} {
  set count [dict create]
  foreach inst [$block getInsts] {
    if {![spares::is_flop $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [spares::ungated_port $net] ne $port} {
      continue
    }
    dict incr count [$net getName]
  }
  if {![dict size $count]} {
    error "spares: no ungated flop on clock $port"
  }
  set best ""
  dict for {name number} $count {
    if {$best eq "" || $number > [dict get $count $best]} {
      set best $name
    }
  }
  return [$block findNet $best]
}

# The scan enable net of the design's flop nearest to (x, y) in um. Placement has already
# buffered scan_en into a tree, so a group takes the leaf of its neighbours.
proc spares::scan_enable_near {block x y} {
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![spares::is_flop $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [spares::center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no flop with a scan enable"
  }
  return $best
}

# OCCUPANCY
# Fixed cells (taps, macros, groups already placed) and placement blockages, as x intervals
# kept by the bottom edge of each row they cross. Cells that placement may still move do not
# count.
proc spares::index_rows {block} {
  variable occupied
  array unset occupied
  set bottoms {}
  foreach row [$block getRows] {
    lappend bottoms [[$row getBBox] yMin]
  }
  set bottoms [lsort -integer -unique $bottoms]
  set first_row [[lindex [$block getRows] 0] getBBox]
  set height [expr {[$first_row yMax] - [$first_row yMin]}]
  set first [lindex $bottoms 0]
  foreach bottom $bottoms {
    set occupied($bottom) {}
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    set low [expr {$first + (([$box yMin] - $first) / $height) * $height}]
    for {set bottom $low} {$bottom < [$box yMax]} {incr bottom $height} {
      if {[info exists occupied($bottom)] && $bottom + $height > [$box yMin]} {
        lappend occupied($bottom) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc spares::free {bottom x0 x1} {
  variable occupied
  if {![info exists occupied($bottom)]} {
    return 1
  }
  foreach interval $occupied($bottom) {
    if {[lindex $interval 0] < $x1 && [lindex $interval 1] > $x0} {
      return 0
    }
  }
  return 1
}

# The site-aligned start nearest to x at which a run of the given width is free in a row, or ""
proc spares::fit_in_row {row x width reach} {
  set box [$row getBBox]
  set bottom [$box yMin]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set best ""
  set start [expr {$x - $width / 2}]
  set steps [expr {$reach / $site}]
  for {set step 0} {$step <= $steps} {incr step} {
    foreach sign {1 -1} {
      set candidate [expr {$start + $sign * $step * $site}]
      set candidate [expr {$origin + (($candidate - $origin) / $site) * $site}]
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      if {[spares::free $bottom $candidate [expr {$candidate + $width}]]} {
        return $candidate
      }
    }
  }
  return ""
}

# The nearest row within 10 um up or down, and the start in it, that holds a free run of the
# width within 15 um of x, as {row start}, or ""
proc spares::find_run {block x y width} {
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend candidates [list [expr {abs($middle - $y)}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row
    if {$distance > 10 * $dbu} {
      break
    }
    set start [spares::fit_in_row $row $x $width [expr {15 * $dbu}]]
    if {$start ne ""} {
      return [list $row $start]
    }
  }
  return ""
}

# GROUP
# Creates group NAME of KIND with its flops on CLOCK_NET, centred as near to (x, y) in um as the
# rows allow, and returns its centre in um.
proc spares::place_group {block name kind clock_port clock_net x y} {
  variable groups
  variable occupied
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set cells [spares::kinds $kind]
  set width 0
  foreach {suffix master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set masters($suffix) $master
    incr width [$master getWidth]
  }

  # One run in the row nearest the target, or, where no row has room for it (the side margins
  # of the lane row), the flops with the tie cell and the gates as two runs in nearby rows
  set scan_enable [spares::scan_enable_near $block $x $y]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set flops {}
  set gates {}
  foreach {suffix master_name} $cells {
    if {[string match ff* $suffix] || $suffix eq "tie"} {
      lappend flops $suffix
    } else {
      lappend gates $suffix
    }
  }
  set runs {}
  foreach parts [list [list [concat $flops $gates]] [list $flops $gates]] {
    set runs {}
    foreach part $parts {
      set run_width 0
      foreach suffix $part {
        incr run_width [$masters($suffix) getWidth]
      }
      set found [spares::find_run $block $target_x $target_y $run_width]
      if {$found eq ""} {
        set runs {}
        break
      }
      lassign $found row start
      lappend runs [list $row $start $part]
      lappend occupied([[$row getBBox] yMin]) [list $start [expr {$start + $run_width}]]
    }
    if {[llength $runs]} {
      break
    }
  }
  if {![llength $runs]} {
    error "spares: no free run of [expr {double($width) / $dbu}] um, nor of its flops and gates apart, near ($x, $y) for $name"
  }

  # Nets: the tie output holds every input; each flop output has a net of its own for the stitch.
  set tie_net [odb::dbNet_create $block ${name}_low]
  set q0_net [odb::dbNet_create $block ${name}_q0]
  set q1_net [odb::dbNet_create $block ${name}_q1]
  set box_cells {}
  foreach run $runs {
    lassign $run placed_row start part
    set orient [$placed_row getOrient]
    set row_y [lindex [$placed_row getOrigin] 1]
    set here $start
    foreach suffix $part {
      set inst [odb::dbInst_create $block $masters($suffix) ${name}_$suffix]
      $inst setOrient $orient
      $inst setLocation $here $row_y
      set here [expr {$here + [$masters($suffix) getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[string match ff* $suffix]} {
          switch -- $pin {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $scan_enable }
            SI - D { $iterm connect $tie_net }
            QN { $iterm connect [expr {$suffix eq "ff0" ? $q0_net : $q1_net}] }
          }
        } elseif {$suffix eq "tie"} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {[string match ff* $suffix]} {
        $inst setPlacementStatus PLACED
      } else {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
      }
      lappend box_cells $inst
    }
  }

  # The group's centre is the middle of its cells' bounding box.
  set x0 ""
  foreach inst $box_cells {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set center_x [expr {double($x0 + $x1) / 2 / $dbu}]
  set center_y [expr {double($y0 + $y1) / 2 / $dbu}]
  lappend groups [list $name $kind $clock_port $center_x $center_y]
  return [list $center_x $center_y]
}

# STITCH AS ONE UNIT
# The stitch keeps a synchroniser's first stage with the flop that its output feeds. For the
# stitch only, each group's second flop takes the first one's output on D, and the pattern of
# first stages names every ff0, so that the pair is stitched as one unit in the order ff0, ff1.
# After the stitch, the second flop's D goes back to the tie cell.
proc spares::join_pairs {block} {
  variable groups
  foreach group $groups {
    set name [lindex $group 0]
    set d [[$block findInst ${name}_ff1] findITerm D]
    $d disconnect
    $d connect [$block findNet ${name}_q0]
  }
}

proc spares::release_pairs {block} {
  variable groups
  foreach group $groups {
    set name [lindex $group 0]
    set ff0 [$block findInst ${name}_ff0]
    set ff1 [$block findInst ${name}_ff1]
    if {[[$ff1 findITerm SI] getNet] ne [[$ff0 findITerm QN] getNet]} {
      error "spares: $name was not stitched as one unit"
    }
    set d [$ff1 findITerm D]
    $d disconnect
    $d connect [$block findNet ${name}_low]
  }
}

# DISTANCES
# Largest distance, between centres in um, from any of the cells to its nearest point of a list
proc spares::nearest {x y points} {
  set best ""
  foreach point $points {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc spares::center {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# Logic cells of the design (no taps, fill, tie or spares), each with its clock port if a flop
proc spares::design_cells {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }

    # Global placement may leave a cell over a macro, which legalisation moves out.
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set master_name [$master getName]
    if {[string match TAPCELL* $master_name] || [string match FILL* $master_name] || [string match DECAP* $master_name]} {
      continue
    }
    set clock ""
    if {[spares::is_flop $inst]} {
      set net [[$inst findITerm CLK] getNet]
      set clock [expr {$net eq "NULL" ? "" : [spares::ungated_port $net]}]
      if {$clock eq ""} {
        set clock [spares::gated_port $net]
      }
    }
    lappend cells [list [$inst getName] {*}[spares::center $inst] $clock]
  }
  return $cells
}

# Clock port through any cell's clock or single input, for flops behind a clock gate
proc spares::gated_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [spares::driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set inputs [spares::inputs $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set clock_pin [lindex $inputs 0]
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# Cells farther than REACH from any group, and flops farther than FLOP_REACH from a group of
# their own clock, as {name x y clock} lists
proc spares::uncovered {cells reach flop_reach} {
  variable groups
  set all {}
  set by_clock [dict create]
  foreach group $groups {
    lassign $group name kind clock x y
    lappend all [list $x $y]
    dict lappend by_clock $clock [list $x $y]
  }
  set far {}
  foreach cell $cells {
    lassign $cell name x y clock
    if {[llength $all] == 0 || [spares::nearest $x $y $all] > $reach} {
      lappend far $cell
      continue
    }
    if {$clock ne ""} {
      if {![dict exists $by_clock $clock] || [spares::nearest $x $y [dict get $by_clock $clock]] > $flop_reach} {
        lappend far $cell
      }
    }
  }
  return $far
}

proc spares::report {file cells} {
  variable groups
  set handle [open $file w]
  puts $handle "group,kind,clock,x_um,y_um"
  foreach group $groups {
    lassign $group name kind clock x y
    puts $handle [format "%s,%s,%s,%.3f,%.3f" $name $kind $clock $x $y]
  }
  close $handle
  set all {}
  set by_clock [dict create]
  foreach group $groups {
    lassign $group name kind clock x y
    lappend all [list $x $y]
    dict lappend by_clock $clock [list $x $y]
  }
  set worst 0
  set worst_flop [dict create]
  foreach cell $cells {
    lassign $cell name x y clock
    set worst [expr {max($worst, [spares::nearest $x $y $all])}]
    if {$clock ne "" && [dict exists $by_clock $clock]} {
      set distance [spares::nearest $x $y [dict get $by_clock $clock]]
      if {![dict exists $worst_flop $clock] || $distance > [dict get $worst_flop $clock]} {
        dict set worst_flop $clock $distance
      }
    }
  }
  puts [format "Spares: %d groups; farthest cell %.1f um from a group" [llength $groups] $worst]
  dict for {clock distance} $worst_flop {
    puts [format "Spares: farthest %s flop %.1f um from a %s pair" $clock $distance $clock]
  }
}
