# ECO 2 PICTURE
# The ECO layout with the used spare cells boxed and the new wiring drawn over it, the whole
# top and the cone at a larger scale. Marks go on M9, which carries only the supply mesh,
# hidden here.
proc stop {reason} {
  puts "ECO2 IMAGE FAIL: $reason"
  exit 1
}

foreach file [concat $::env(IMAGE_LEF) [list $::env(IMAGE_DEF) $::env(IMAGE_MARKS) $::env(IMAGE_SPARES)]] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
foreach lef $::env(IMAGE_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set layer [[ord::get_db_tech] findLayer M9]
set net [odb::dbNet_create $block eco2_marks]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
proc mark {x0 y0 x1 y1} {
  global wire layer
  odb::dbSBox_create $wire $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
}

# NEW WIRING
set half [expr {round(0.15 * $dbu)}]
set handle [open $::env(IMAGE_MARKS)]
set lines 0
foreach row [split [string trim [read $handle]] \n] {
  if {[llength $row] != 4} {
    stop "unparsed mark '$row'"
  }
  lassign $row x0 y0 x1 y1
  mark [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]
  incr lines
}
close $handle

# USED SPARES
set handle [open $::env(IMAGE_SPARES)]
set used {}
foreach row [lrange [split [string trim [read $handle]] \n] 1 end] {
  set name [lindex [split $row ,] 0]
  if {$name ni $used} {
    lappend used $name
  }
}
close $handle
set bar [expr {round(0.2 * $dbu)}]
set pad [expr {round(0.6 * $dbu)}]
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $pad}]
  set y0 [expr {[$box yMin] - $pad}]
  set x1 [expr {[$box xMax] + $pad}]
  set y1 [expr {[$box yMax] + $pad}]
  mark $x0 $y0 $x1 [expr {$y0 + $bar}]
  mark $x0 [expr {$y1 - $bar}] $x1 $y1
  mark $x0 $y0 [expr {$x0 + $bar}] $y1
  mark [expr {$x1 - $bar}] $y0 $x1 $y1
}
puts "ECO2 image: $lines wire segments and [llength $used] spare cells marked"

# PICTURES
set hidden {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Instances/Physical/Welltap} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1200 {*}$hidden $::env(IMAGE_PNG)
save_image -width 1200 -area $::env(IMAGE_AREA) {*}$hidden $::env(IMAGE_CONE_PNG)
puts "ECO2 image: $::env(IMAGE_PNG) $::env(IMAGE_CONE_PNG)"
