# REGISTER FILE COLUMNS
# The four register files stand in two columns of two, flush with the left and right
# core edges, pins facing the bank mux between them. Banks 0 and 1 take the left
# column and banks 2 and 3 the right, upper bank first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] != 4} {
  error "macro placement: expected four register files, found [llength $names]"
}
set macros [lmap name [lsort -dictionary $names] {$block findInst $name}]

# Pin side, pin layer and lowest pin of the master
set master [[lindex $macros 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set pin_x {}
set pin_y {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
}
set pins_on_left [expr {[tcl::mathfunc::max {*}$pin_x] < $width / 2}]
set pin_offset [tcl::mathfunc::min {*}$pin_y]

# The pins run on a horizontal layer, so each macro is set where they lie on its tracks.
set grid [$block findTrackGrid $pin_layer]
lassign [$grid getGridPatternY 0] track_origin track_count track_step

proc on_track_below {top height pin_offset track_origin track_step} {
  set tracks [expr {($top - $height + $pin_offset - $track_origin) / $track_step}]
  return [expr {$tracks * $track_step + $track_origin - $pin_offset}]
}

# The two macros of a column stand 1 um apart. Abutted, their M4 supply rails broke the
# M4 spacing rule across the seam.
set column_gap [expr {round(1.0 * $dbu)}]
set upper_y [on_track_below [$core yMax] $height $pin_offset $track_origin $track_step]
set lower_y [on_track_below [expr {$upper_y - $column_gap}] $height $pin_offset $track_origin $track_step]

# The left column is mirrored when the pins lie on the master's left edge.
set left_orient [expr {$pins_on_left ? "MY" : "R0"}]
set right_orient [expr {$pins_on_left ? "R0" : "MY"}]
set left_x [$core xMin]
set right_x [expr {[$core xMax] - $width}]

set places [list \
  [list $left_x $upper_y $left_orient] \
  [list $left_x $lower_y $left_orient] \
  [list $right_x $upper_y $right_orient] \
  [list $right_x $lower_y $right_orient]]

foreach inst $macros place $places {
  lassign $place x y orient
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName] at $location $orient"
}
