# CLOCK INSERTION AND PORT REGISTER SKEW
# One corner a session, with the top and every lane copy read flat.
set corner $::env(CLOCK_CORNER)
set lanes $::env(CLOCK_LANES)
set csv_file $::env(CLOCK_CSV)

foreach netlist [list $::env(CLOCK_LANE_NETLIST) $::env(CLOCK_TOP_NETLIST)] {
  if {![file exists $netlist]} {
    puts "CLOCK FAIL: no netlist $netlist"
    exit 1
  }
}

foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(CLOCK_LANE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design bobbin_tpf

foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    puts "CLOCK FAIL: no lane instance $lane"
    exit 1
  }
}

# PARASITICS
# Ideal wires would shorten every insertion delay, so a missing SPEF or a driver left
# without parasitics fails the run.
foreach spef [concat $::env(CLOCK_TOP_SPEF) $::env(CLOCK_LANE_SPEF)] {
  if {![file exists $spef]} {
    puts "CLOCK FAIL: no parasitics $spef"
    exit 1
  }
}
read_spef $::env(CLOCK_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(CLOCK_LANE_SPEF)
}

# TOP CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# Derates are removed, so insertion is nominal. The chip's timing applies its own OCV.
unset_timing_derate

# ANNOTATION
set annotation [file rootname $csv_file].annotation.log
log_begin $annotation
report_parasitic_annotation -report_unannotated
log_end
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> listed]} {
  puts "CLOCK FAIL: the parasitic annotation report was not read"
  exit 1
}

# A driver whose net has no load, such as an unused carry output or an unused input port,
# has nothing extracted.
set unannotated 0
foreach line [split $text "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string map {\[ \\\[ \] \\\]} [string trim $line]]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
    incr unannotated
  }
}
puts "CLOCK $corner: $listed drivers without parasitics, $unannotated of them with a load"
if {$unannotated > 0} {
  puts "CLOCK FAIL: $unannotated loaded drivers have no parasitics"
  exit 1
}

# ARRIVALS
# The rising edge's arrival at each register clock pin
proc clock_arrivals {pins} {
  lmap pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    expr {[string is double -strict $arrival] ? $arrival : [continue]}
  }
}

# Clock pins of the edge-triggered flip-flops of one clock. The register files count as
# registers to the timer, but their clock pins are not flip-flops and are left out.
proc register_clock_pins {clock} {
  lmap pin [get_pins -quiet [all_registers -clock $clock -clock_pins -edge_triggered]] {
    set cell [get_cells -of_objects $pin]
    expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? [continue] : $pin}
  }
}

# Those among them whose register also owns one of the given pins
proc clock_pins_of {clock pins} {
  set members [dict create]
  foreach pin [register_clock_pins $clock] {
    dict set members [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $members $cell]} {
      dict set found $cell [dict get $members $cell]
    }
  }
  dict values $found
}

proc clock_row {handle corner clock group ports pins} {
  set arrivals [clock_arrivals $pins]
  set count [llength $arrivals]
  if {$count == 0 || $count != [llength $pins]} {
    puts "CLOCK FAIL: $corner $clock $group: $count arrivals at [llength $pins] registers"
    return 1
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
  puts $handle [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" $corner $clock $group $ports $count $low $mean $high \
    [expr {$high - $low}]]
  puts [format "CLOCK %s %s %s: %d registers, %.1f / %.1f / %.1f ps, skew %.1f ps" $corner $clock $group $count \
    $low $mean $high [expr {$high - $low}]]
  return 0
}

# REPORT
set handle [open $csv_file w]
puts $handle "corner,clock,registers,ports,count,min_ps,mean_ps,max_ps,skew_ps"
set faults 0

# Each entry is a clock port and the port pattern of its interface, such as clk_phy:phy_*.
foreach entry $::env(CLOCK_INTERFACES) {
  lassign [split $entry :] clock pattern
  if {[get_clocks -quiet $clock] eq ""} {
    puts "CLOCK FAIL: no clock $clock"
    incr faults
    continue
  }

  set every [register_clock_pins $clock]
  if {[llength $every] == 0} {
    puts "CLOCK FAIL: $corner: no register on $clock"
    incr faults
    continue
  }
  incr faults [clock_row $handle $corner $clock all "" $every]

  # Port registers capture the interface's inputs or launch its outputs.
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {[llength $inputs] + [llength $outputs] == 0} {
    puts "CLOCK FAIL: no port matches $pattern"
    incr faults
    continue
  }
  # The walk goes by timing paths, which cross into the lanes where a plain fanout stops at
  # their edge. An output reached through logic can have several launching registers.
  set reached {}
  if {[llength $inputs] > 0} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      lappend reached [get_property $path endpoint]
    }
  }
  if {[llength $outputs] > 0} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      lappend reached [get_property $path startpoint]
    }
  }
  set port_pins [clock_pins_of $clock $reached]
  if {[llength $port_pins] == 0} {
    puts "CLOCK FAIL: $corner: no register of $clock at the ports $pattern"
    incr faults
    continue
  }
  incr faults [clock_row $handle $corner $clock port $pattern $port_pins]
}
close $handle

if {$faults > 0} {
  puts "CLOCK FAIL: $corner has $faults faults"
  exit 1
}
puts "CLOCK PASS: $corner"
