foreach file $::env(GATE_LIBERTY) {
  read_liberty $file
}
read_db $::env(GATE_ODB)

set faults 0
proc fault {message} {
  global faults
  puts "FAULT: $message"
  incr faults
}

# CONSTRAINTS THAT MATCH NOTHING
# Any warning while the SDC is read means a name or an option did not apply.
sta::redirect_string_begin
read_sdc $::env(GATE_SDC)
set sdc_report [sta::redirect_string_end]
foreach line [split $sdc_report "\n"] {
  if {[string trim $line] ne ""} {
    fault "sdc: $line"
  }
}

source $::env(GATE_RC)
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS AND CLOCKING
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    fault "check_setup: $line"
  }
}

# LEGAL PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fault "placement: $message"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fault "macros: the design holds no macro"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fault "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] &&
        [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      set pair [lsort [list $name [$other getName]]]
      if {![info exists seen($pair)]} {
        set seen($pair) 1
        fault "macros [lindex $pair 0] and [lindex $pair 1] overlap"
      }
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  fault "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fault "supply net $net is missing"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fault "grid $net: $message"
  }
}

if {$faults > 0} {
  puts "placement gate: $faults faults in $::env(GATE_ODB)"
  exit 1
}
puts "placement gate: no fault in $::env(GATE_ODB) ([llength $macros] macros)"
