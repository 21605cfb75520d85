# ECO 2 ROUTE IN A SCRATCH SESSION
# Read from release 2.1's final DEF. Every net that the ECO leaves alone is made special, with
# its wiring as special wires, so that the router treats it as fixed metal and cannot move it.
# Only the changed nets are routed, on M2 to M4. The result is written as DEF for the splice.
foreach lef $::env(ECO2_LEFS) {
  read_lef $lef
}
read_def $::env(ECO2_START_DEF)
set block [ord::get_db_block]
source $::env(ECO2_EDITS)
eco2::apply $::env(ECO2_SPARES) $::env(ECO2_MOVED)

# NET CLASSES
set rerouted [concat $eco2::new_nets $eco2::tie_nets $eco2::moved_from]
set branched {}
foreach name $eco2::tapped_nets {
  if {[lsearch -exact $eco2::moved_from $name] < 0} {
    lappend branched $name
  }
}
puts "ECO2 nets: [llength $eco2::new_nets] new, [llength $eco2::tie_nets] tie, [llength $eco2::moved_from] moved, [llength $branched] branched"
foreach {file names} [list rerouted.txt $rerouted branched.txt $branched] {
  set channel [open [file join $::env(ECO2_DIR) $file] w]
  puts $channel [join $names \n]
  close $channel
}

# BRANCHES
# A net that only gains loads keeps its wiring. Its new pins go on a branch net of their own,
# whose other end is a pin drawn over a piece of the held wiring on M2 to M4 near them, so
# that the router draws only the branch. The splice joins the branch to the net.
proc eco2::shape_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      continue
    }
    lappend rects [list [[odb::dbShape_getTechLayer $shape] getName] [odb::dbShape_xMin $shape] \
      [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
  }
  return $rects
}

proc eco2::branch_piece {net x y} {
  # A piece of 0.2 um at the point of a segment on M2 to M4 nearest to (x, y), or a whole short
  # segment where the net has no longer one within 2 um more
  set best {}
  set best_distance 1e18
  foreach rect [eco2::shape_rects $net] {
    lassign $rect layer x0 y0 x1 y1
    if {[lsearch -exact {M2 M3 M4} $layer] < 0} {
      continue
    }
    set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
    set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    set short [expr {$length < 200 + 2 * $width}]
    if {$horizontal} {
      set cx [expr {$short ? ($x0 + $x1) / 2 : min(max($x, $x0 + $width + 100), $x1 - $width - 100)}]
      set distance [expr {abs($cx - $x) + abs(($y0 + $y1) / 2 - $y)}]
      set piece [expr {$short ? $rect : [list $layer [expr {$cx - 100}] $y0 [expr {$cx + 100}] $y1]}]
    } else {
      set cy [expr {$short ? ($y0 + $y1) / 2 : min(max($y, $y0 + $width + 100), $y1 - $width - 100)}]
      set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs($cy - $y)}]
      set piece [expr {$short ? $rect : [list $layer $x0 [expr {$cy - 100}] $x1 [expr {$cy + 100}]]}]
    }
    if {$short} {
      set distance [expr {$distance + 2000}]
    }
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $piece
    }
  }
  if {$best eq ""} {
    eco2::fail "no piece of [$net getName] on M2 to M4 to branch from"
  }
  return $best
}

set tech [[ord::get_db] getTech]
foreach name $branched {
  set net [$block findNet $name]
  set new_pins [dict get $eco2::new_loads $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $new_pins {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $new_pins]}]
  set y [expr {$sum_y / [llength $new_pins]}]
  lassign [eco2::branch_piece $net $x $y] layer x0 y0 x1 y1
  set branch [odb::dbNet_create $block eco2_branch_$name]
  $branch setSigType SIGNAL
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch eco2_tap_$name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  puts "ECO2 branch $name from $layer ($x0 $y0) ($x1 $y1) to [llength $new_pins] pins"
}

# HELD NETS
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[string match eco2_branch_* $name]} {
    continue
  }
  if {[lsearch -exact $rerouted $name] >= 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
      if {[odb::dbShape_isVia $shape]} {
        lassign [odb::dbShape_getViaXY $shape] x y
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
          [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
          [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "ECO2 held nets: $held"

# ROUTE
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(ECO2_DIR)/route_drc.rpt -verbose 1
write_def $::env(ECO2_DIR)/scratch.def
