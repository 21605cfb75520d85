# PIN PLACEMENT
# Every pin is placed here by query of the lanes and the die, so the flow's own pin
# placement is skipped. Each pin is the layer's least width and 0.5 um long, like the lane's
# own pins, which stand two M5 tracks apart.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set ::pin_depth 0.5

# Nearest track of a layer to a coordinate in microns, across the layer's direction
proc track_near {layer coordinate} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set steps [expr {round(double([ord::microns_to_dbu $coordinate] - $origin) / $step)}]
  ord::dbu_to_microns [expr {$origin + $steps * $step}]
}

# Each pin is centred on a track of its layer, or the router reports it off the grid.
proc edge_pin {name layer_name x y} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set size [list $::pin_depth $width]
    set y [track_near $layer $y]
  } else {
    set size [list $width $::pin_depth]
    set x [track_near $layer $x]
  }
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size
}

# LEFT EDGE: TRACE PORT
# Byte i's data bits and keep bit stand together, byte 0 at the top, on M4 and M6 in turn,
# beside the left arm and the band.
set trace_pins {trace_tvalid trace_tready trace_tlast}
for {set byte 0} {$byte < 64} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend trace_pins "trace_tdata\[[expr {8 * $byte + $bit}]\]"
  }
  lappend trace_pins "trace_tkeep\[$byte\]"
}

set y [expr {[ord::dbu_to_microns [$die yMax]] - 1.0}]
set step 0.18
set index 0
foreach name $trace_pins {
  edge_pin $name [expr {$index % 2 ? "M6" : "M4"}] [expr {$die_left + $::pin_depth / 2}] $y
  set y [expr {$y - $step}]
  incr index
}

# LEFT EDGE: CORE CLOCK, RESET AND SCAN
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set y [expr {$y - 1.0}]
set scan_pins {clk_core rst_core_n scan_en}
foreach chain [lsort -integer $chains] {
  if {$chain ni $::env(TOP_SCAN_EAST_CHAINS)} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
foreach name $scan_pins {
  edge_pin $name M4 [expr {$die_left + $::pin_depth / 2}] $y
  set y [expr {$y - 0.4}]
}

# RIGHT EDGE: SCAN OF THE EAST LANES AND BAND
# Level with the band-stage strips, which start past the lanes' 2 um halo.
set die_right [ord::dbu_to_microns [$die xMax]]
set y [expr {[ord::dbu_to_microns $band_bottom] + 3.0}]
foreach chain $::env(TOP_SCAN_EAST_CHAINS) {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    edge_pin $name M4 [expr {$die_right - $::pin_depth / 2}] $y
    set y [expr {$y + 0.4}]
  }
}

# BOTTOM EDGE: PHY PORT
# Each PHY pin stands straight below the lane pin that it joins.
foreach inst $lanes {
  regexp {(\d+)$} [$inst getName] -> lane
  foreach iterm [$inst getITerms] {
    set lane_pin [[$iterm getMTerm] getName]
    if {[regexp {^phy_tx_data\[(\d+)\]$} $lane_pin -> bit]} {
      set name "phy_tx_data\[[expr {64 * $lane + $bit}]\]"
    } elseif {$lane_pin eq "phy_ready"} {
      set name "phy_ready\[$lane\]"
    } else {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    edge_pin $name M5 $x [expr {$die_bottom + $::pin_depth / 2}]
  }
}

# BOTTOM EDGE: PHY CLOCK AND RESET
# In the channel between lanes 3 and 4, below the bonding controller.
set channel_x [ord::dbu_to_microns $channel_middle]
edge_pin clk_phy M5 [expr {$channel_x - 1.0}] [expr {$die_bottom + $::pin_depth / 2}]
edge_pin rst_phy_n M5 [expr {$channel_x + 1.0}] [expr {$die_bottom + $::pin_depth / 2}]

# NOTCH EDGES: REGISTER PORT
# Requests come in on the notch's upright edge and answers leave on its lower edge, both
# starting next to the inner corner, which faces the block in the notch.
# The router takes the notch for an obstruction, and a pin that ends on its edge is short
# to it, so these pins stand back from the edge by the notch inset.
set notch_x_um [ord::dbu_to_microns $notch_x]
set notch_inset 0.1
set request_pins {clk_reg rst_reg_n reg_req reg_write}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend request_pins "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend request_pins "reg_wdata\[$bit\]"
}
set y [expr {$notch_y_um + 1.0}]
foreach name $request_pins {
  edge_pin $name M4 [expr {$notch_x_um - $notch_inset - $::pin_depth / 2}] $y
  set y [expr {$y + 0.4}]
}

set answer_pins {reg_ack}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend answer_pins "reg_rdata\[$bit\]"
}
set x [expr {$notch_x_um + 1.0}]
foreach name $answer_pins {
  edge_pin $name M5 $x [expr {$notch_y_um - $notch_inset - $::pin_depth / 2}]
  set x [expr {$x + 0.4}]
}

# NOTCH STRIPS
# The block's own wires stay out of the strip between the register pins' ends and the notch
# edges, on both pin layers. A wire there lies in the opening that the abstract leaves for
# the chip's wire to each pin. The strip starts one spacing beyond the pin ends, because a
# pin that touches a blockage is short to it.
foreach layer_name {M4 M5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set strip_start [expr {[ord::microns_to_dbu $notch_inset] - [$layer getSpacing]}]
  odb::dbObstruction_create $block $layer [expr {$notch_x - $strip_start}] $notch_y $notch_x [$die yMax]
  odb::dbObstruction_create $block $layer $notch_x [expr {$notch_y - $strip_start}] [$die xMax] $notch_y
}
