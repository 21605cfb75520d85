read_lef $::env(LANE_TECH_LEF)
foreach lef [concat $::env(LANE_CELL_LEF) $::env(LANE_MACRO_LEF)] {
  read_lef $lef
}
read_verilog $::env(LANE_NETLIST)
link_design tpf_lane

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA OF THE SCAN NETLIST
# Each DFFHQN becomes the SDFH of its drive and Vt after the floorplan, so the
# core is sized for that netlist.
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE AND DIE
# A square core at 52% starting utilisation (cells and macros over the core), snapped up
# to whole rows and sites, inside a margin of four rows.
set utilisation 0.52
set margin 1.08
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(LANE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set side [expr {sqrt($core_area)}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Each column holds two register files with room for rows below them.
set column_height [expr {2 * $macro_height + 2.0}]
if {$core_height < $column_height} {
  error "core height $core_height um is below the register file column of $column_height um"
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set out [open $::env(LANE_FLOORPLAN_SIZE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out

puts [format "Scan netlist: %d flops, cells %.1f um2, macros %.1f um2" $flops $cell_area $macro_area]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, starting utilisation %.2f%%" \
  $core_width $core_height $die_width $die_height $start]
