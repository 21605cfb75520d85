# LIBRARIES AND DESIGN
define_corners slow fast
foreach file $::env(ECO_SLOW_LIBERTY) {
  read_liberty -corner slow $file
}
foreach file $::env(ECO_FAST_LIBERTY) {
  read_liberty -corner fast $file
}
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_LAYER_RC)

set eco_dir $::env(ECO_DIR)

proc eco_fail {message} {
  puts "ECO FAILED: $message"
  exit 1
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops whose outputs reach a net through buffers and OR gates alone
proc eco_sources {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      eco_fail "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found [$inst getName]
    } elseif {[string match BUF* $master] || [string match OR* $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pending [$iterm getNet]
        }
      }
    } else {
      eco_fail "net [$net getName] is driven through $master"
    }
  }
  lsort $found
}

# EXTRACTED TIMING
proc eco_extract {name} {
  global eco_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $eco_dir/$name.spef
  read_spef $eco_dir/$name.spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps" $name $setup $hold]
  report_checks -path_delay max -group_path_count 5 -format end > $eco_dir/setup_$name.txt
  report_checks -path_delay min -group_path_count 5 -format end > $eco_dir/hold_$name.txt
}

eco_extract before

# RELEASE 1.0 STATE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# OLD CONE
# The link condition is one OR tree of the inverted copies of link_enable and the eight
# phy_ready bits. The gate that takes link_enable_q's output and the gate after it hold
# every phy_ready input between them.
set link_enable [eco_inst {u_bond_ctrl.link_enable_q$_DFF_P_}]
set link_enable_n [[$link_enable findITerm QN] getNet]
set link_gate_pin NULL
foreach iterm [$link_enable_n getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    if {$link_gate_pin ne "NULL"} {
      eco_fail "link_enable_q drives more than one gate"
    }
    set link_gate_pin $iterm
  }
}
set link_gate [$link_gate_pin getInst]
set link_gate_out [[lindex [lmap iterm [$link_gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
set link_tree_pins [lmap iterm [$link_gate_out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $link_tree_pins] != 1} {
  eco_fail "the link_enable gate [$link_gate getName] drives [llength $link_tree_pins] pins"
}
set link_tree [[lindex $link_tree_pins 0] getInst]

set phy_nets {}
foreach inst [list $link_gate $link_tree] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $link_enable_n && [$iterm getNet] ne $link_gate_out} {
      lappend phy_nets [$iterm getNet]
    }
  }
}
set phy_flops {}
foreach net $phy_nets {
  lappend phy_flops {*}[eco_sources $net]
}
set expected [lsort [lmap bit {0 1 2 3 4 5 6 7} {format {u_bond_ctrl.phy_ready_q\[%d\]$_DFF_P_} $bit}]]
if {[lsort $phy_flops] ne $expected} {
  eco_fail "the OR tree reads [lsort $phy_flops], not the eight phy_ready copies"
}
puts "ECO cone: [$link_gate getName] ([[$link_gate getMaster] getName]) and [$link_tree getName]\
  ([[$link_tree getMaster] getName]), [llength $phy_nets] phy_ready nets"

# The state register's next value, reset included, is the D input of each state flop.
set state_next {}
foreach bit {0 1} {
  lappend state_next [[[eco_inst [format {u_bond_ctrl.state\[%d\]$_DFFE_PP_} $bit]] findITerm D] getNet]
}

# ROOM FOR THE NEW CELLS
# The new cells start at the middle of the cells that they join. Fill cells within the
# window around that point are taken out before routing starts to follow the changes.
set points {}
foreach inst [list $link_enable $link_gate $link_tree \
  [eco_inst {u_bond_ctrl.state\[0\]$_DFFE_PP_}] [eco_inst {u_bond_ctrl.state\[1\]$_DFFE_PP_}]] {
  lappend points [eco_center $inst]
}
set target_x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
set target_y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]

set window_x [expr {round($::env(ECO_WINDOW_X) * $dbu)}]
set window_y [expr {round($::env(ECO_WINDOW_Y) * $dbu)}]
set fill_removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $target_x - $window_x && [$box xMin] < $target_x + $window_x
      && [$box yMax] > $target_y - $window_y && [$box yMin] < $target_y + $window_y} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# NEW CELLS
# ready_dropped  = (next state not down) & (ready_dropped | any phy_ready low)
# link_enable_n  = ~link_enable_q | ready_dropped, into the OR tree in place of ~link_enable_q
proc eco_cell {master name} {
  global target_x target_y
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    eco_fail "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation $target_x $target_y
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

set flag [eco_cell SDFHx1_ASAP7_75t_L {u_bond_ctrl.ready_dropped$_DFF_P_}]
set flag_inv [eco_cell INVx1_ASAP7_75t_L eco1_flag_inverter]
set enable_or [eco_cell OR2x2_ASAP7_75t_L eco1_link_enable_gate]
set phy_or [eco_cell OR5x1_ASAP7_75t_L eco1_phy_ready_gate]
set flag_next [eco_cell OA22x2_ASAP7_75t_L eco1_flag_next_gate]
set new_insts [list $flag $flag_inv $enable_or $phy_or $flag_next]

set flag_n_net [eco_net u_bond_ctrl.ready_dropped_n]
set flag_net [eco_net u_bond_ctrl.ready_dropped]
set enable_net [eco_net u_bond_ctrl.link_enable_masked_n]
set phy_low_net [eco_net u_bond_ctrl.phy_ready_low]
set next_net [eco_net u_bond_ctrl.ready_dropped_next]

[$flag findITerm QN] connect $flag_n_net
[$flag findITerm D] connect $next_net
[$flag_inv findITerm A] connect $flag_n_net
[$flag_inv findITerm Y] connect $flag_net

[$enable_or findITerm A] connect $link_enable_n
[$enable_or findITerm B] connect $flag_net
[$enable_or findITerm Y] connect $enable_net
$link_gate_pin disconnect
$link_gate_pin connect $enable_net

foreach pin {A B C D E} net $phy_nets {
  [$phy_or findITerm $pin] connect $net
}
[$phy_or findITerm Y] connect $phy_low_net

[$flag_next findITerm A1] connect [lindex $state_next 0]
[$flag_next findITerm A2] connect [lindex $state_next 1]
[$flag_next findITerm B1] connect $flag_net
[$flag_next findITerm B2] connect $phy_low_net
[$flag_next findITerm Y] connect $next_net

# PLACEMENT
# Every other cell is locked while the new ones are legalised into the freed sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  lassign [eco_center $inst] x y
  puts [format "ECO placed %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# CLOCK
# The flag hangs on the clk_phy leaf whose buffer stands nearest.
set here [eco_center $flag]
set leaf NULL
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_phy [$net getName]]} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set distance [eco_distance $here [eco_center [$driver getInst]]]
  if {$leaf eq "NULL" || $distance < $leaf_distance} {
    set leaf $net
    set leaf_distance $distance
  }
}
if {$leaf eq "NULL"} {
  eco_fail "no clk_phy leaf net"
}
[$flag findITerm CLK] connect $leaf
puts [format "ECO clock: %s, buffer %.1f um away" [$leaf getName] [expr {double($leaf_distance) / $dbu}]]

# SCAN
# Chain 21 is walked back from its output port. The flag goes into the link between two
# stitch units that adds the least wire. A link that leaves a synchroniser's first stage
# lies inside a unit and is never taken.
set chain $::env(ECO_SCAN_CHAIN)
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set order {}
while {1} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set order [linsert $order 0 $inst]
    set net [[$inst findITerm SI] getNet]
  } elseif {[string match BUF* $master]} {
    set net [[$inst findITerm A] getNet]
  } else {
    eco_fail "chain $chain passes through $master [$inst getName]"
  }
}
if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] < 0} {
  eco_fail "chain $chain does not start at scan_in\[$chain\]"
}
puts "ECO scan: chain $chain holds [llength $order] flops"

set best -1
for {set index 0} {$index < [llength $order] - 1} {incr index} {
  set from [lindex $order $index]
  set to [lindex $order [expr {$index + 1}]]
  set first 0
  foreach pattern $::env(ECO_SCAN_FIRST_STAGES) {
    if {[string match $pattern [$from getName]]} {
      set first 1
    }
  }
  if {$first} {
    continue
  }
  set cost [expr {[eco_distance [eco_center $from] $here] + [eco_distance $here [eco_center $to]] \
    - [eco_distance [eco_center $from] [eco_center $to]]}]
  if {$best < 0 || $cost < $best_cost} {
    set best $index
    set best_cost $cost
  }
}
if {$best < 0} {
  eco_fail "chain $chain has no link between two units"
}
set from [lindex $order $best]
set to [lindex $order [expr {$best + 1}]]
set link_net [[$to findITerm SI] getNet]
[$to findITerm SI] disconnect
[$flag findITerm SI] connect $link_net
[$to findITerm SI] connect $flag_n_net
[$flag findITerm SE] connect [[$from findITerm SE] getNet]
puts [format "ECO scan: flag joins chain %d after flop %d of %d, between %s and %s, %.1f um more wire" \
  $chain [expr {$best + 1}] [llength $order] [$from getName] [$to getName] [expr {double($best_cost) / $dbu}]]

# ROUTING
# Every net with a new or moved pin loses its wires, and only those are routed again.
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [list $link_enable_n $link_net [[$to findITerm SI] getNet]] {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
set fill_cells {}
foreach vt {L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHANGES
set counts {added 0 removed 0 resized 0 moved 0 fill_added 0}
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set now $name $state
  set fill [string match FILLER_* $name]
  if {![dict exists $before $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0] && !$fill} {
    dict incr counts resized
  } elseif {[dict get $before $name] ne $state && !$fill} {
    dict incr counts moved
  }
}
dict for {name state} $before {
  if {![dict exists $now $name] && ![string match FILLER_* $name]} {
    dict incr counts removed
  }
}
puts "ECO: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved;\
  $fill_removed fill cells taken out and [dict get $counts fill_added] placed anew;\
  [dict size $touched] nets routed again"
puts "ECO nets: [lsort [dict keys $touched]]"

eco_extract after
write_db $::env(ECO_OUT)
