read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_CELL_LEF)
read_lef $::env(READBACK_TOP_LEF)
read_lef $::env(READBACK_CONTROLLER_LEF)
read_verilog $::env(READBACK_NETLIST)
link_design chip_notch

# FLOORPLAN
# The die is the block's bounding box, with the block at its origin and the stand-in's upper
# right corner on the block's, which puts the stand-in in the notch.
set block [ord::get_db_block]
set top [$block findInst u_tpf]
set controller [$block findInst u_controller]
set width [[$top getMaster] getWidth]
set height [[$top getMaster] getHeight]
set die_um [list 0 0 [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
initialize_floorplan -die_area $die_um -core_area $die_um -site $::env(READBACK_SITE)
source $::env(READBACK_TRACKS)

$top setOrient R0
$top setLocation 0 0
$top setPlacementStatus FIRM
$controller setOrient R0
$controller setLocation [expr {$width - [[$controller getMaster] getWidth]}] \
  [expr {$height - [[$controller getMaster] getHeight]}]
$controller setPlacementStatus FIRM
set controller_box [$controller getBBox]
puts "stand-in at [ord::dbu_to_microns [$controller_box xMin]] [ord::dbu_to_microns [$controller_box yMin]],\
 [ord::dbu_to_microns [$controller_box dx]] x [ord::dbu_to_microns [$controller_box dy]] um"

# OVERLAPS
# Shapes of the two masters that share a layer and some area.
proc placed_shapes {inst} {
  set x [lindex [$inst getLocation] 0]
  set y [lindex [$inst getLocation] 1]
  set shapes {}
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $shapes
}

set overlaps 0
set controller_shapes [placed_shapes $controller]
foreach shape [placed_shapes $top] {
  lassign $shape layer x0 y0 x1 y1
  foreach other $controller_shapes {
    lassign $other other_layer a0 b0 a1 b1
    if {$layer eq $other_layer && $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      if {$overlaps < 5} {
        puts "overlap on $layer: bobbin_tpf ($x0 $y0 $x1 $y1) and stand-in ($a0 $b0 $a1 $b1)"
      }
      incr overlaps
    }
  }
}
puts "overlapping shapes: $overlaps"

# The placement check knows no outline but SIZE unless the technology has an OVERLAP layer,
# so its verdict is printed and left out of the readback's.
if {[catch {check_placement} message]} {
  puts "placement check: failed, $message"
} else {
  puts "placement check: passed"
}

# ROUTING
# Global routing stops with an error where it finds no room, which fails the readback.
set_routing_layers -signal $::env(READBACK_LAYERS)
file delete $::env(READBACK_OUT)/drc.rpt
set routed [expr {![catch {global_route -verbose} message]}]
if {$routed} {
  detailed_route -output_drc $::env(READBACK_OUT)/drc.rpt -verbose 0
} else {
  puts "global routing failed: $message"
}

set violations 0
set report_missing [expr {$routed && ![file exists $::env(READBACK_OUT)/drc.rpt]}]
if {$routed && !$report_missing} {
  set file [open $::env(READBACK_OUT)/drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
write_def $::env(READBACK_OUT)/chip_notch.def

# VERDICT
set nets [llength [$block getNets]]
puts "readback: $nets nets, [expr {$nets - [llength $unrouted]}] routed, $violations violations,\
 $overlaps overlapping shapes"
if {!$routed || $report_missing || $overlaps || $violations || [llength $unrouted]} {
  if {[llength $unrouted]} {
    puts "unrouted: [lrange $unrouted 0 9]"
  }
  if {$report_missing} {
    puts "detailed routing wrote no violation report"
  }
  puts "READBACK FAIL $::env(READBACK_TOP_LEF)"
  exit 1
}
puts "READBACK PASS $::env(READBACK_TOP_LEF)"
