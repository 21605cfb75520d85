# INPUTS
proc stop {reason} {
  puts "SPARE IMAGE FAIL: $reason"
  exit 1
}

foreach name {IMAGE_LEF IMAGE_DEF IMAGE_PNG SPARE_PLAN SPARE_LANE_PLAN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(IMAGE_LEF) [list $::env(IMAGE_DEF) $::env(SPARE_PLAN) $::env(SPARE_LANE_PLAN)]] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}

# The plan is written in placement, so a plan newer than the layout belongs to a rebuild.
if {[file mtime $::env(SPARE_PLAN)] > [file mtime $::env(IMAGE_DEF)]} {
  stop "$::env(SPARE_PLAN) is newer than $::env(IMAGE_DEF)"
}

foreach lef $::env(IMAGE_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows of a plan: {group kind clock x y}
proc read_plan {file} {
  set handle [open $file]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  if {[string trim [lindex $rows 0]] ne "group,kind,clock,x_um,y_um"} {
    stop "$file does not begin with group,kind,clock,x_um,y_um"
  }
  set plan {}
  foreach row [lrange $rows 1 end] {
    set fields [split [string trim $row] ,]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]
        || ![string is double -strict [lindex $fields 4]]} {
      stop "unparsed plan row '[string trim $row]' in $file"
    }
    lappend plan $fields
  }
  return $plan
}

# TOP GROUPS
# Each group is marked at the middle of its cells as laid out.
set bounds [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.+)_[a-z]+[0-9]*$} [$inst getName] -> group]} {
    set box [$inst getBBox]
    if {[dict exists $bounds $group]} {
      lassign [dict get $bounds $group] x0 y0 x1 y1
      dict set bounds $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set bounds $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set marks {}
set planned {}
foreach row [read_plan $::env(SPARE_PLAN)] {
  lassign $row group kind clock
  if {![dict exists $bounds $group]} {
    stop "planned group $group has no cell in $::env(IMAGE_DEF)"
  }
  lassign [dict get $bounds $group] x0 y0 x1 y1
  lappend marks [list $clock [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend planned $group
}
foreach group [dict keys $bounds] {
  if {$group ni $planned} {
    stop "$group is in the layout but not in $::env(SPARE_PLAN)"
  }
}
set top_groups [llength $marks]

# LANE GROUPS
# The lanes are abstracts here, so their groups are marked at the lane plan's centres, turned
# with each lane's orientation.
set lane_plan [read_plan $::env(SPARE_LANE_PLAN)]
set lanes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "tpf_lane"} {
    continue
  }
  incr lanes
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach row $lane_plan {
    lassign $row group kind clock x y
    set dx [expr {round($x * $dbu)}]
    set dy [expr {round($y * $dbu)}]
    switch -- $orient {
      R0 { set point [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]] }
      MY { set point [list [expr {[$box xMax] - $dx}] [expr {[$box yMin] + $dy}]] }
      MX { set point [list [expr {[$box xMin] + $dx}] [expr {[$box yMax] - $dy}]] }
      R180 { set point [list [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]] }
      default { stop "lane [$inst getName] is turned $orient" }
    }
    lappend marks [list $clock {*}$point]
  }
}
if {!$lanes} {
  stop "no tpf_lane in $::env(IMAGE_DEF)"
}

# MARKS
# Marks go on M9, which carries only the supply mesh, hidden in the picture. A clk_core group
# is a filled square, a clk_phy group a ring and a clk_reg group a cross.
set layer [[ord::get_db_tech] findLayer M9]
set net [odb::dbNet_create $block spare_marks]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
set half [expr {round(4 * $dbu)}]
set bar [expr {round(1.2 * $dbu)}]
proc mark {x0 y0 x1 y1} {
  global wire layer
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
}
foreach item $marks {
  lassign $item clock x y
  switch -- $clock {
    clk_core {
      mark [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    clk_phy {
      mark [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y - $half + $bar}]
      mark [expr {$x - $half}] [expr {$y + $half - $bar}] [expr {$x + $half}] [expr {$y + $half}]
      mark [expr {$x - $half}] [expr {$y - $half}] [expr {$x - $half + $bar}] [expr {$y + $half}]
      mark [expr {$x + $half - $bar}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    clk_reg {
      mark [expr {$x - $half}] [expr {$y - $bar / 2}] [expr {$x + $half}] [expr {$y + $bar / 2}]
      mark [expr {$x - $bar / 2}] [expr {$y - $half}] [expr {$x + $bar / 2}] [expr {$y + $half}]
    }
    default {
      stop "a group is clocked by '$clock'"
    }
  }
}
puts [format "Spare image: %d top groups and %d in each of %d lanes marked" $top_groups [llength $lane_plan] $lanes]

# PICTURE
# The supply mesh, fill and taps are hidden, so the marks stand over the signal wires.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set hidden {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Instances/Physical/Welltap} {
  lappend hidden -display_option [list $control false]
}
save_image -width $width {*}$hidden $::env(IMAGE_PNG)
puts "Spare image: $::env(IMAGE_PNG)"
