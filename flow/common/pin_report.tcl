# PIN REPORT
set odb_file $::env(PIN_ODB)
set csv_file $::env(PIN_CSV)
set tolerance [expr {[info exists ::env(PIN_EDGE_TOLERANCE)] ? $::env(PIN_EDGE_TOLERANCE) : 0.5}]

if {![file exists $odb_file]} {
  puts "PIN FAIL: no layout $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE EDGES
# The outline is a rectilinear polygon. Edges on its bounding box are named after their
# side, and the others belong to the notch.
set points [[$block getDieAreaPolygon] getPoints]
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]

set edges {}
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] x0 y0
  lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
  if {$x0 == $x1 && $y0 == $y1} {
    continue
  }
  if {$x0 == $x1} {
    if {$x0 == $x_low} {
      set name left
    } elseif {$x0 == $x_high} {
      set name right
    } else {
      set name "notch vertical"
    }
    lappend edges [list $name v $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  } else {
    if {$y0 == $y_low} {
      set name bottom
    } elseif {$y0 == $y_high} {
      set name top
    } else {
      set name "notch horizontal"
    }
    lappend edges [list $name h $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  }
}
puts [format "PIN outline: %d edges, %.3f x %.3f um" [llength $edges] \
  [expr {($x_high - $x_low) / double($dbu)}] [expr {($y_high - $y_low) / double($dbu)}]]

# Nearest edge of a box, and the gap to it in database units
proc pin_edge {edges xmin ymin xmax ymax} {
  set best ""
  set best_gap ""
  foreach edge $edges {
    lassign $edge name kind at low high
    if {$kind eq "v"} {
      if {$ymax < $low || $ymin > $high} {
        continue
      }
      set gap [expr {max(0, $xmin - $at, $at - $xmax)}]
    } else {
      if {$xmax < $low || $xmin > $high} {
        continue
      }
      set gap [expr {max(0, $ymin - $at, $at - $ymax)}]
    }
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

# PIN SHAPES
set handle [open $csv_file w]
puts $handle "design,pin,direction,use,edge,gap_um,layer,x_um,y_um,width_um,height_um"
set faults 0
set shapes 0
set design [$block getName]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [string tolower [$bterm getSigType]]
  set supply [expr {$use eq "power" || $use eq "ground"}]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE" || [$bpin getPlacementStatus] eq "UNPLACED"} {
      puts "PIN FAIL: $name is not placed"
      incr faults
      continue
    }
    foreach box [$bpin getBoxes] {
      set xmin [$box xMin]
      set ymin [$box yMin]
      set xmax [$box xMax]
      set ymax [$box yMax]
      # A signal pin further than the tolerance (um) from every edge fails. Supply pins are
      # straps over the die, also where one ends at an edge.
      lassign [pin_edge $edges $xmin $ymin $xmax $ymax] edge gap
      if {$supply || $edge eq "" || $gap > $tolerance * $dbu} {
        if {!$supply} {
          puts [format "PIN FAIL: %s on %s at (%.3f, %.3f) lies %.3f um inside the nearest edge" $name \
            [[$box getTechLayer] getName] [expr {($xmin + $xmax) / 2.0 / $dbu}] [expr {($ymin + $ymax) / 2.0 / $dbu}] \
            [expr {$gap eq "" ? -1 : $gap / double($dbu)}]]
          incr faults
        }
        set edge "over die"
        set gap 0
      }
      puts $handle [format "%s,%s,%s,%s,%s,%.3f,%s,%.3f,%.3f,%.3f,%.3f" $design $name \
        [string tolower [$bterm getIoType]] $use $edge [expr {$gap / double($dbu)}] [[$box getTechLayer] getName] \
        [expr {($xmin + $xmax) / 2.0 / $dbu}] [expr {($ymin + $ymax) / 2.0 / $dbu}] \
        [expr {($xmax - $xmin) / double($dbu)}] [expr {($ymax - $ymin) / double($dbu)}]]
      incr boxes
      incr shapes
    }
  }
  if {$boxes == 0} {
    puts "PIN FAIL: $name has no shape"
    incr faults
  }
}
close $handle

puts "PIN $design: [llength [$block getBTerms]] pins, $shapes shapes"
if {$faults > 0} {
  puts "PIN FAIL: $faults faults"
  exit 1
}
puts "PIN PASS: $design"
