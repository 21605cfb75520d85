# LANE ROW
set block [ord::get_db_block]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tpf_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lmap pair [lsort -dictionary -index 0 $lanes] { lindex $pair 1 }]
if {[llength $lanes] != 8} {
  error "expected 8 tpf_lane instances, found [llength $lanes]"
}

set lane_master [[lindex $lanes 0] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set channel [ord::microns_to_dbu $::env(LANE_CHANNEL)]
set row_width [expr {8 * $lane_width + 7 * $channel}]
set die [$block getDieArea]
set die_width [$die dx]

# Centre the row on the die and keep every lane on the site and row grid. The lanes' pins
# stand on their own M5 tracks, so each lane's origin must also be a whole number of M5
# pitches from the die's. With the site grid alone, every other lane sat half a track off
# and the router found no access to its pins.
set pin_pitch [[[ord::get_db_tech] findLayer M5] getPitchX]
set a $site_width
set b $pin_pitch
while {$b != 0} {
  lassign [list $b [expr {$a % $b}]] a b
}
set lane_grid [expr {$site_width * $pin_pitch / $a}]
set row_x [expr {($die_width - $row_width) / 2 / $lane_grid * $lane_grid}]
set row_y [expr {[ord::microns_to_dbu $::env(LANE_ROW_Y)] / $row_height * $row_height}]
set lane_pitch [expr {round(double($lane_width + $channel) / $lane_grid) * $lane_grid}]

set lane_x {}
foreach inst $lanes {
  set x [expr {$row_x + [llength $lane_x] * $lane_pitch}]
  $inst setOrient R0
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend lane_x $x
  puts "[$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]"
}

set band_bottom [expr {$row_y + $lane_height}]

# The notch's inner corner is the one vertex of the L off the bounding box.
foreach {x y} $::env(TOP_DIE_OUTLINE) {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set band_top $notch_y
set notch_y_um [ord::dbu_to_microns $notch_y]
puts "lane row [ord::dbu_to_microns [expr {7 * $lane_pitch + $lane_width}]] um wide, band [ord::dbu_to_microns $band_bottom] to [ord::dbu_to_microns $band_top] um"

# UNIT PLACEMENT
# The pins and lanes draw each unit to its place. Only the band stages are fenced, before
# global placement (band_regions.tcl), since nothing else held them above their lanes.
set channel_middle [expr {[lindex $lane_x 4] - $channel / 2}]

source $::env(FLOW_DIR)/pins.tcl
