# BAND REGISTER FENCES
# Each lane's band stage (control, data and descriptor flops with their two clock gates)
# is fenced into a strip of the band right above that lane. Left free, the placer drew the
# stages of lanes 3 to 7 towards the packer, up to 370 um from their lane, which put the
# long wire on the lane's input budget instead of between two top-level flops.
set block [ord::get_db_block]
set strip_rows $::env(BAND_STRIP_ROWS)
set row_height [ord::microns_to_dbu 0.27]

set fenced 0
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_inst [$block findInst u_lane$lane]
  if {$lane_inst eq "NULL"} {
    error "band fences: no u_lane$lane"
  }
  set box [$lane_inst getBBox]

  # Lowest row above the lane, which starts past the lane's halo
  set y0 {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_bottom [$row_box yMin]
    if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    if {$row_bottom >= [$box yMax] && ($y0 eq {} || $row_bottom < $y0)} {
      set y0 $row_bottom
    }
  }
  set y1 [expr {$y0 + $strip_rows * $row_height}]

  set name band_lane$lane
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region $name]

  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_stripe_bus\\.gen_lane\\\\?\\\[$lane\\\\?\\\]\\." [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "band fences: no band cells found for lane $lane"
  }
  puts "band fence $name: $members cells, [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] x [ord::dbu_to_microns [expr {$y1 - $y0}]] um at y [ord::dbu_to_microns $y0]"
  incr fenced $members
}
puts "band fences: $fenced cells in 8 strips"
