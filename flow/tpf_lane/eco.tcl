# LIBRARIES AND DESIGN
define_corners slow fast
foreach file $::env(LANE_SLOW_LIBERTY) {
  read_liberty -corner slow $file
}
foreach file $::env(LANE_FAST_LIBERTY) {
  read_liberty -corner fast $file
}
read_db $::env(LANE_ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LANE_LAYER_RC)

set eco_dir $::env(LANE_ECO_DIR)
set hold_margin $::env(LANE_ECO_HOLD_MARGIN)

# EXTRACTED TIMING
proc lane_eco_extract {name} {
  global eco_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LANE_RCX_RULES)
  write_spef $eco_dir/$name.spef
  read_spef $eco_dir/$name.spef
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps" $name \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  return [list [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}

lassign [lane_eco_extract before] setup hold
report_checks -path_delay min -group_path_count 5 -format end > $eco_dir/hold_before.txt
report_checks -path_delay max -group_path_count 5 -format end > $eco_dir/setup_before.txt

if {$setup >= 0 && $hold >= $hold_margin} {
  puts "ECO: nothing to repair (hold margin $hold_margin ps)"
  write_db $::env(LANE_ECO_OUT)
  exit
}

# REPAIR ON THE ROUTED LAYOUT
# Every cell that exists now keeps its place unless the repair resizes it. The nets of new,
# resized and moved cells lose their wires and are routed again. Fill cells are taken out
# first and placed again at the end.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -verbose
if {$setup < 0} {
  repair_timing -setup -verbose
}
# Cells that the repair did not resize are locked while the new ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
set counts {added 0 resized 0 moved 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {![dict exists $before $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
    dict incr counts resized
  } else {
    dict incr counts moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict get $counts added] cells added, [dict get $counts resized] resized,\
  [dict get $counts moved] moved, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
filler_placement $::env(LANE_FILL_CELLS)
global_connect

lane_eco_extract after
report_checks -path_delay min -group_path_count 5 -format end > $eco_dir/hold_after.txt
write_db $::env(LANE_ECO_OUT)
