# SPARE GROUPS OF THE TOP
# Placed after global placement and before the scan stitch. The lane row, the band above it and
# the left arm are found from the lanes and the rows; the clocks' flops by query.
# - a row of groups along the middle of the band, about 30 um apart, clk_core and clk_phy in
#   turn, since the top's clk_phy flops spread along the whole band
# - a grid of about 30 um over the left arm, on clk_core
# - two groups on clk_reg among the register block's flops
# - a small group with a clk_phy pair at the foot of each channel between lanes and in each side
#   margin of the lane row, where the PHY port, hold and repair buffers stand
# - further small groups wherever a cell or a flop is still out of reach
source $::env(SPARES_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
set flop_reach $::env(SPARE_FLOP_REACH)
# Cells move in legalisation and repair adds buffers, so the plan keeps this much in hand.
set margin $::env(SPARE_MARGIN)
set pitch $::env(SPARE_PITCH)

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# LANE ROW, BAND AND ARM
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tpf_lane"} {
    set box [$inst getBBox]
    lappend lanes [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}
if {[llength $lanes] != 8} {
  error "top spares: [llength $lanes] lanes found, expected 8"
}
set lanes [lsort -real -index 0 $lanes]
set lane_top [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 3}]]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
set core_left [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set core_right [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
set core_bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
set band_top 0
set arm_right 0
set arm_top 0
foreach row $rows {
  lassign $row x0 x1 y0 y1
  if {$y0 >= $lane_top && $x1 >= $core_right - 1} {
    set band_top [expr {max($band_top, $y1)}]
  }
}
foreach row $rows {
  lassign $row x0 x1 y0 y1
  if {$y0 >= $band_top} {
    set arm_right [expr {max($arm_right, $x1)}]
    set arm_top [expr {max($arm_top, $y1)}]
  }
}
if {$band_top <= $lane_top || $arm_top <= $band_top} {
  error "top spares: no band above the lanes or no arm above the band"
}
puts [format "top spares: band %.2f to %.2f um, arm to x %.2f and y %.2f um" $lane_top $band_top $arm_right $arm_top]

# PLAN
set plan {}
set count [expr {max(1, round(($core_right - $core_left) / $pitch))}]
set step [expr {($core_right - $core_left) / $count}]
set band_y [expr {($lane_top + $band_top) / 2}]
for {set index 0} {$index < $count} {incr index} {
  set clock [expr {$index % 2 ? "clk_phy" : "clk_core"}]
  lappend plan spare_band$index full $clock [expr {$core_left + ($index + 0.5) * $step}] $band_y
}

set columns [expr {max(1, round(($arm_right - $core_left) / $pitch))}]
set layers [expr {max(1, round(($arm_top - $band_top) / $pitch))}]
set dx [expr {($arm_right - $core_left) / $columns}]
set dy [expr {($arm_top - $band_top) / $layers}]
for {set row 0} {$row < $layers} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend plan spare_arm${row}_$column full clk_core [expr {$core_left + ($column + 0.5) * $dx}] \
      [expr {$band_top + ($row + 0.5) * $dy}]
  }
}

set cells [spares::design_cells $block]
set register_x {}
set register_y {}
foreach cell $cells {
  lassign $cell name x y clock
  if {$clock eq "clk_reg"} {
    lappend register_x $x
    lappend register_y $y
  }
}
if {[llength $register_x] < 2} {
  error "top spares: no clk_reg flops found"
}
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
set register_middle [quantile $register_y 0.5]
lappend plan spare_reg0 full clk_reg [quantile $register_x 0.25] $register_middle
lappend plan spare_reg1 full clk_reg [quantile $register_x 0.75] $register_middle

set foot_y [expr {$core_bottom + 0.135}]
for {set lane 0} {$lane < 7} {incr lane} {
  set gap_x [expr {([lindex $lanes $lane 1] + [lindex $lanes [expr {$lane + 1}] 0]) / 2}]
  lappend plan spare_channel$lane small clk_phy $gap_x $foot_y
}
lappend plan spare_side0 small clk_phy [expr {($core_left + [lindex $lanes 0 0]) / 2}] $foot_y
lappend plan spare_side1 small clk_phy [expr {([lindex $lanes 7 1] + $core_right) / 2}] $foot_y

# GROUPS
spares::index_rows $block
foreach clock {clk_core clk_phy clk_reg} {
  set clock_net($clock) [spares::clock_net $block $clock]
}
foreach {name kind clock x y} $plan {
  lassign [spares::place_group $block $name $kind $clock $clock_net($clock) $x $y] cx cy
  puts [format "top spares: %s (%s) on %s at (%.2f, %.2f) um" $name $kind $clock $cx $cy]
}

# Further small groups, each where it brings the most cells and flops back within reach. A cell
# that global placement left where no row has room for a group (under a lane's halo) is passed
# over, since legalisation moves it into a row.
set extra 0
set passed {}
while {1} {
  set far [lmap cell [spares::uncovered $cells [expr {$reach - $margin}] [expr {$flop_reach - $margin}]] {
    expr {[lindex $cell 0] in $passed ? [continue] : $cell}
  }]
  if {![llength $far]} {
    break
  }
  if {$extra >= 20} {
    error "top spares: [llength $far] cells still out of reach after $extra further groups"
  }
  set best ""
  set best_count 0
  foreach candidate $far {
    lassign $candidate name x y
    set covered 0
    foreach other $far {
      if {hypot([lindex $other 1] - $x, [lindex $other 2] - $y) <= $flop_reach - $margin} {
        incr covered
      }
    }
    if {$covered > $best_count} {
      set best $candidate
      set best_count $covered
    }
  }
  lassign $best name x y
  set clocks [dict create]
  foreach other $far {
    if {[lindex $other 3] ne "" && hypot([lindex $other 1] - $x, [lindex $other 2] - $y) <= $flop_reach - $margin} {
      dict incr clocks [lindex $other 3]
    }
  }
  set clock clk_core
  set most 0
  dict for {name_of count_of} $clocks {
    if {$count_of > $most} {
      set clock $name_of
      set most $count_of
    }
  }
  if {[catch {spares::place_group $block spare_extra$extra small $clock $clock_net($clock) $x $y} centre]} {
    puts [format "top spares: no room for a group at (%.2f, %.2f) um by %s, passed over" $x $y $name]
    lappend passed $name
    continue
  }
  lassign $centre cx cy
  puts [format "top spares: spare_extra%d (small) on %s at (%.2f, %.2f) um for %d cells out of reach" \
    $extra $clock $cx $cy $best_count]
  incr extra
}
if {[llength $passed]} {
  puts "top spares: [llength $passed] cells out of reach at global placement where no row has room"
}
spares::report $::env(REPORTS_DIR)/spares.csv $cells

# SCAN STITCH
spares::join_pairs $block
source $::env(SCAN_CHAINS_TCL)
spares::release_pairs $block
