# CELL COUNTS AND AREA USE
# Sourced at the end of the floorplan and of placement. Writes the stage's DEF, which the
# picture step reads, and a short report beside the flow's own.
set block [ord::get_db_block]
set stage $::env(TOP_STAGE_NAME)
set report [open $::env(REPORTS_DIR)/bobbin_tpf_$stage.rpt w]

set die [$block getDieArea]
set core [$block getCoreArea]
foreach {x y} $::env(TOP_DIE_OUTLINE) {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}

# Left arm above the band, and the band between the lane row and the notch.
set areas [list \
  left_arm [list [$core xMin] $notch_y $notch_x [$core yMax]] \
  band [list [$core xMin] $lane_top [$core xMax] $notch_y]]

set counts [dict create cells 0 physical 0 slvt 0 lvt 0 flops 0 scan_flops 0 buffers 0]
set cell_area 0.0
dict for {name box} $areas {
  dict set used $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    dict incr counts physical
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $master_name]} {
      dict incr counts slvt
    } else {
      dict incr counts lvt
    }
    if {[string match DFF* $master_name]} {
      dict incr counts flops
    }
    if {[string match SDF* $master_name]} {
      dict incr counts scan_flops
    }
    if {[string match BUF* $master_name] || [string match HB* $master_name]} {
      dict incr counts buffers
    }
  }
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name region} $areas {
    lassign $region x0 y0 x1 y1
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      dict set used $name [expr {[dict get $used $name] + $area}]
    }
  }
}

puts $report "stage $stage"
dict for {key value} $counts {
  puts $report [format "%-12s %d" $key $value]
}
puts $report [format "%-12s %.1f um2" cell_area $cell_area]
puts $report [format "%-12s %.1f%%" slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
dict for {name region} $areas {
  lassign $region x0 y0 x1 y1
  set size [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  puts $report [format "%-12s %.1f x %.1f um, cells %.1f um2, %.1f%% used" $name \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] \
    [dict get $used $name] [expr {100.0 * [dict get $used $name] / $size}]]
}
close $report

write_def $::env(RESULTS_DIR)/$stage.def
