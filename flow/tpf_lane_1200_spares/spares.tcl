# SPARE GROUPS OF THE LANE
# Four groups between the register-file columns, placed after global placement and before the
# scan stitch: two with clk_core flops in the write side and buffer, two with clk_phy flops
# along the transmit pipeline. The columns and the clocks' flops are found by query.
source $::env(SPARES_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The standard-cell area between the macro columns
set left ""
set right ""
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set left [expr {$left eq "" ? [$box xMax] : max($left, [$box xMax])}]
  } elseif {[$box xMin] >= $middle} {
    set right [expr {$right eq "" ? [$box xMin] : min($right, [$box xMin])}]
  } else {
    error "lane spares: macro [$inst getName] stands across the lane's middle"
  }
}
if {$left eq "" || $right eq ""} {
  error "lane spares: no register-file column on each side"
}
set x0 [expr {double($left) / $dbu}]
set x1 [expr {double($right) / $dbu}]
puts [format "lane spares: register-file columns end at x %.2f and start at x %.2f um" $x0 $x1]

# Each clock's flops, by the heights that hold them
set cells [spares::design_cells $block]
foreach clock {clk_core clk_phy} {
  set heights($clock) {}
}
foreach cell $cells {
  lassign $cell name x y clock
  if {$clock in {clk_core clk_phy}} {
    lappend heights($clock) $y
  }
}
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
foreach clock {clk_core clk_phy} {
  if {![llength $heights($clock)]} {
    error "lane spares: no $clock flop"
  }
}

# clk_core flops fill the write side and buffer: two groups side by side at their middle
# height, a quarter of the area's width in from each column. clk_phy flops run down the
# transmit pipeline: two groups on the centre line at its first and third quartile heights.
set width [expr {$x1 - $x0}]
set core_y [quantile $heights(clk_core) 0.5]
set phy_low [quantile $heights(clk_phy) 0.25]
set phy_high [quantile $heights(clk_phy) 0.75]
set plan [list \
  spare_core0 clk_core [expr {$x0 + $width / 4}] $core_y \
  spare_core1 clk_core [expr {$x1 - $width / 4}] $core_y \
  spare_phy0 clk_phy [expr {$x0 + $width / 2}] $phy_low \
  spare_phy1 clk_phy [expr {$x0 + $width / 2}] $phy_high]

spares::index_rows $block
foreach clock {clk_core clk_phy} {
  set clock_net($clock) [spares::clock_net $block $clock]
}
foreach {name clock x y} $plan {
  lassign [spares::place_group $block $name full $clock $clock_net($clock) $x $y] cx cy
  puts [format "lane spares: %s on %s at (%.2f, %.2f) um" $name $clock $cx $cy]
}
spares::report $::env(REPORTS_DIR)/spares.csv $cells

# Coverage at this placement, against the lane's reach of 25 um to a group and 30 um to a
# pair of the flop's own clock
set far [spares::uncovered $cells 25 30]
if {[llength $far]} {
  error "lane spares: [llength $far] cells out of reach, first [lindex $far 0]"
}

# SCAN STITCH
spares::join_pairs $block
source $::env(SCAN_STITCH_TCL)
spares::release_pairs $block
