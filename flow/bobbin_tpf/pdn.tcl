# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GEOMETRY
# Every strap above M6 is placed against the lanes: their pitch, the middle of their M6
# supply pins, and the height of the pins' VSS and VDD pairs.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tpf_lane"} {
    lappend lanes [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst]
  }
}
set lanes [lsort -real -index 0 $lanes]
set lane_x [lmap lane $lanes {lindex $lane 0}]
set lane_pitch [expr {[lindex $lane_x 1] - [lindex $lane_x 0]}]

proc pin_boxes {master name} {
  set boxes {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {ord::dbu_to_microns $value}]
      }
    }
  }
  lsort -real -index 1 $boxes
}

set lane_master [[lindex $lanes 0 1] getMaster]
set lane_y [ord::dbu_to_microns [[[lindex $lanes 0 1] getBBox] yMin]]
set vdd_pin [lindex [pin_boxes $lane_master VDD] 0]
set vss_pin [lindex [pin_boxes $lane_master VSS] 0]
set lane_center [expr {[lindex $lane_x 0] + ([lindex $vdd_pin 0] + [lindex $vdd_pin 2]) / 2.0}]
set vdd_pin_y [expr {$lane_y + ([lindex $vdd_pin 1] + [lindex $vdd_pin 3]) / 2.0}]
set vss_pin_y [expr {$lane_y + ([lindex $vss_pin 1] + [lindex $vss_pin 3]) / 2.0}]
if {$vss_pin_y > $vdd_pin_y} {
  set vss_pin_y [expr {$vss_pin_y - 2.7}]
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Offsets place a strap's centre line.
proc grid_offset {center origin pitch} {
  set offset [expr {fmod($center - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  format %.3f $offset
}

# STRAP SIZES
# The sign-off solver draws each lane's current from the middle of every M6 supply pin, so
# a VDD strap on M7 runs over that line with a VSS strap at either side, 150 nm away. M8
# pairs lie over the pins' VSS and VDD pairs, and M9 repeats the column above, so each
# pin's current climbs a via stack. M7 is the widest its width table allows.
set m7_width 0.544
set m7_spacing 0.15
# Six pairs a lane pitch put one pair in the middle of each channel and none within 5 um
# of a lane's edge, where an M6 strap below the lane would reach up to its via.
set m7_pitch [expr {$lane_pitch / 6}]
set m7_offset [grid_offset $lane_center $core_left $m7_pitch]
set m7_flank_offset [grid_offset [expr {$lane_center - $m7_width - $m7_spacing}] \
  $core_left $lane_pitch]

# M8 stays under half a micron, where its spacing is 40 nm.
set m8_width 0.48
set m8_spacing 0.048
set m8_pitch 2.7
set m8_offset [grid_offset \
  [expr {($vss_pin_y + $vdd_pin_y - $m8_width - $m8_spacing) / 2}] $core_bottom $m8_pitch]

# M9 under a micron wide keeps its spacing at half a micron.
set m9_width 0.96
set m9_spacing 0.5
set m9_pitch [expr {$lane_pitch / 4}]
set m9_offset [grid_offset $lane_center $core_left $m9_pitch]
# A strap drawn on its own is dropped when it stands as near as the pattern's spacing, so
# the second VSS strap of the column keeps 1.1 um.
set m9_flank_spacing 1.1
set m9_flank_offset [grid_offset [expr {$lane_center - $m9_width - $m9_flank_spacing}] \
  $core_left $lane_pitch]

# TOP GRID
# Rails on M1 and M2, M5 and M6 straps where the top's own cells stand (the lanes block
# both layers), M7 straps over everything, and the M8 and M9 mesh for power alone.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid top -layer M7 -nets VSS -width $m7_width -pitch $lane_pitch \
  -offset $m7_flank_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -nets VSS -width $m9_width -pitch $lane_pitch \
  -offset $m9_flank_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The stock M6 to M7 via array puts cuts 34 nm apart, under the kit's 45 nm spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Stock M8 to M9 cuts break the GDS wire check, so they are spread out.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane's supply pins are its M6 straps. The M7 straps of the top grid cross them, so
# the lane grid only adds those vias.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {^tpf_lane$} -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
