# INPUTS
proc stop {reason} {
  puts "SPARES FAIL: $reason"
  exit 1
}

foreach name {BASE_ODB LAYOUT_ODB USED_SPARES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [list $::env(BASE_ODB) $::env(LAYOUT_ODB) $::env(USED_SPARES)] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}

# USED SPARES
# One row per pin that the ECO connects: instance,cell,function,pin,net. The function is free
# text and may be quoted.
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  set length [string length $line]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $line $index]
    if {$quoted} {
      if {$char eq "\"" && [string index $line [expr {$index + 1}]] eq "\""} {
        append field \"
        incr index
      } elseif {$char eq "\""} {
        set quoted 0
      } else {
        append field $char
      }
    } elseif {$char eq "\"" && $field eq ""} {
      set quoted 1
    } elseif {$char eq ","} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  if {$quoted} {
    return -code error "unclosed quote"
  }
  lappend fields $field
  return $fields
}

proc csv_line {fields} {
  join [lmap field $fields {expr {[regexp {[",]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,
}

set handle [open $::env(USED_SPARES)]
set rows [split [string trim [read $handle]] \n]
close $handle
if {[string trim [lindex $rows 0]] ne "instance,cell,function,pin,net"} {
  stop "$::env(USED_SPARES) does not begin with instance,cell,function,pin,net"
}
set used [dict create]
foreach row [lrange $rows 1 end] {
  set row [string trim $row]
  if {$row eq ""} {
    continue
  }
  if {[catch {csv_fields $row} fields] || [llength $fields] != 5} {
    stop "unparsed row '$row' in $::env(USED_SPARES)"
  }
  lassign $fields instance cell function pin net
  if {![regexp {^spare_[A-Za-z0-9_]+$} $instance] || $cell eq "" || $pin eq "" || $net eq ""} {
    stop "unparsed row '$row' in $::env(USED_SPARES)"
  }
  if {[dict exists $used $instance pins $pin]} {
    stop "$instance $pin is listed twice in $::env(USED_SPARES)"
  }
  if {[dict exists $used $instance cell] && [dict get $used $instance cell] ne $cell} {
    stop "$instance is listed as [dict get $used $instance cell] and as $cell"
  }
  dict set used $instance cell $cell
  dict set used $instance pins $pin $net
  set functions [expr {[dict exists $used $instance functions] ? [dict get $used $instance functions] : {}}]
  if {$function ni $functions} {
    dict set used $instance functions [linsert $functions end $function]
  }
}

# LAYOUT STATE
# Every spare cell with its master, place and flags, and each signal pin with its net and
# that net's drivers (for an input) or loads (for an output). Tie nets by group.
proc term_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_ends {net direction} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {($direction eq "drivers" && [$iterm isOutputSignal]) || ($direction eq "loads" && [$iterm isInputSignal])} {
      lappend ends [term_name $iterm]
    }
  }
  foreach port [$net getBTerms] {
    if {($direction eq "drivers" && [$port getIoType] eq "INPUT") || ($direction eq "loads" && [$port getIoType] eq "OUTPUT")} {
      lappend ends "port [$port getName]"
    }
  }
  lsort $ends
}

proc spare_state {block} {
  set dbu [$block getDbUnitsPerMicron]
  set state [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set direction [expr {[$iterm isOutputSignal] ? "loads" : "drivers"}]
      dict set pins [[$iterm getMTerm] getName] [list \
        [expr {[$iterm isOutputSignal] ? "output" : "input"}] \
        [expr {$net eq "NULL" ? "" : [$net getName]}] \
        [expr {$net eq "NULL" ? {} : [net_ends $net $direction]}]]
    }
    dict set state $name [dict create master [[$inst getMaster] getName] \
      place [format "(%.3f, %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      orient [$inst getOrient] status [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch] pins $pins]
  }
  return $state
}

proc read_layout {file} {
  if {[catch {read_db $file} message]} {
    stop "cannot read $file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    stop "no block in $file"
  }
  return $block
}

# The router holds one database at a time, so the base is read and noted first, then dropped
# for the ECO layout.
set block [read_layout $::env(BASE_ODB)]
set base [spare_state $block]
if {![dict size $base]} {
  stop "no spare cell in $::env(BASE_ODB)"
}
ord::clear
set block [read_layout $::env(LAYOUT_ODB)]

# BAD INPUT
# A case of make cases changes the ECO database here, before anything is read from it.
if {[info exists ::env(SPARE_MUTATION)] && $::env(SPARE_MUTATION) ne ""} {
  if {![file isfile $::env(SPARE_MUTATION)]} {
    stop "no file $::env(SPARE_MUTATION)"
  }
  puts "Mutation: $::env(SPARE_MUTATION)"
  source $::env(SPARE_MUTATION)
}
set eco [spare_state $block]

set findings 0
proc finding {text} {
  global findings
  puts "FAIL: $text"
  incr findings
}

proc pin_field {pins pin field} {
  lindex [dict get $pins $pin] [lsearch -exact {direction net ends} $field]
}

proc group_of {name} {
  regsub {_[a-z]+[0-9]*$} $name {}
}

# CELLS
# No spare is added or removed, and none moves, turns, changes size or loses its fixed place.
foreach name [dict keys $eco] {
  if {![dict exists $base $name]} {
    finding "$name ([dict get $eco $name master]) is not in release 2.1"
  }
}
foreach name [dict keys $base] {
  if {![dict exists $eco $name]} {
    finding "$name of release 2.1 is missing"
    continue
  }
  foreach {field text} {master "is %s, release 2.1 has %s" place "moved from %2$s to %1$s um"
    orient "is turned to %s, release 2.1 has %s" status "is %s, release 2.1 has %s"} {
    set now [dict get $eco $name $field]
    set was [dict get $base $name $field]
    if {$now ne $was} {
      finding "$name [format $text $now $was]"
    }
  }
}
foreach name [dict keys $used] {
  if {![dict exists $base $name]} {
    finding "the plan lists $name, which is no spare cell of release 2.1"
    dict unset used $name
  }
}

# TIE NETS
# The tie net of a group loses exactly the inputs that the plan moves off it.
set tie_net [dict create]
dict for {name cell} $base {
  if {[string match *_tie $name] && [dict exists $cell pins L]} {
    dict set tie_net [group_of $name] [pin_field [dict get $cell pins] L net]
  }
}
set moved_off [dict create]
dict for {name entry} $used {
  dict for {pin net} [dict get $entry pins] {
    set pins [dict get $base $name pins]
    if {[dict exists $pins $pin] && [pin_field $pins $pin direction] eq "input"} {
      set was [pin_field $pins $pin net]
      if {$was ne $net} {
        dict lappend moved_off $was $name/$pin
      }
    }
  }
}

# USED SPARES
set used_rows {}
dict for {name entry} $used {
  if {![dict exists $eco $name]} {
    continue
  }
  set master [dict get $eco $name master]
  if {[dict get $entry cell] ne $master} {
    finding "the plan lists $name as [dict get $entry cell], the layout has $master"
  }
  set base_pins [dict get $base $name pins]
  set eco_pins [dict get $eco $name pins]
  set listed [dict get $entry pins]
  set changed 0
  dict for {pin net} $listed {
    if {![dict exists $eco_pins $pin]} {
      finding "the plan lists $name $pin, which $master does not have as a signal pin"
      continue
    }
    set now [pin_field $eco_pins $pin net]
    if {$now ne $net} {
      finding "$name $pin is on [expr {$now eq "" ? "no net" : "net $now"}], the plan gives $net"
    } elseif {[pin_field $eco_pins $pin direction] eq "input" && ![llength [pin_field $eco_pins $pin ends]]} {
      finding "$name $pin is on net $net, which has no driver"
    }
  }
  dict for {pin fields} $eco_pins {
    if {![dict exists $base_pins $pin]} {
      continue
    }
    set now [lrange $fields 1 2]
    set was [lrange [dict get $base_pins $pin] 1 2]
    if {$now ne $was} {
      set changed 1
    }
    if {![dict exists $listed $pin] && $now ne $was} {
      finding "$name $pin is on [expr {[lindex $now 0] eq "" ? "no net" : "net [lindex $now 0]"}] with ends\
        {[lindex $now 1]}, release 2.1 has [expr {[lindex $was 0] eq "" ? "no net" : "net [lindex $was 0]"}]\
        with ends {[lindex $was 1]}, and the plan lists no $pin"
    }
  }
  if {!$changed} {
    finding "$name is listed in the plan but not used: every pin is as in release 2.1"
  }
  set connections [join [lmap pin [lsort [dict keys $listed]] {expr {"$pin=[dict get $listed $pin]"}}]]
  set functions [join [dict get $entry functions] "; "]
  puts [format "Used %s (%s) at %s um: %s; %s" $name $master [dict get $eco $name place] $functions $connections]
  lappend used_rows [list $name $functions $connections]
}

# FREE SPARES
# Every other spare is as in release 2.1: dont_touch, each pin on the same net with the same
# drivers or loads (clock leaf, scan enable, scan links and the pair stitch), and every data
# input on its group's tie net.
set free 0
dict for {name cell} $base {
  if {[dict exists $used $name] || ![dict exists $eco $name]} {
    continue
  }
  incr free
  set group [group_of $name]
  set eco_cell [dict get $eco $name]
  set differences {}
  if {[dict get $eco_cell dont_touch] != [dict get $cell dont_touch]} {
    lappend differences "dont_touch [dict get $eco_cell dont_touch], release 2.1 [dict get $cell dont_touch]"
  }
  dict for {pin fields} [dict get $cell pins] {
    lassign $fields direction was_net was_ends
    if {![dict exists $eco_cell pins $pin]} {
      lappend differences "$pin is missing"
      continue
    }
    lassign [dict get $eco_cell pins $pin] - now_net now_ends
    if {[string match *_tie $name] && $pin eq "L" && [dict exists $moved_off $was_net]} {
      set was_ends [lmap end $was_ends {expr {$end in [dict get $moved_off $was_net] ? [continue] : $end}}]
    }
    if {$now_net ne $was_net} {
      lappend differences "$pin is on [expr {$now_net eq "" ? "no net" : "net $now_net"}],\
        release 2.1 has [expr {$was_net eq "" ? "no net" : "net $was_net"}]"
    } elseif {$now_ends ne $was_ends} {
      set lost [lmap end $was_ends {expr {$end in $now_ends ? [continue] : $end}}]
      set gained [lmap end $now_ends {expr {$end in $was_ends ? [continue] : $end}}]
      lappend differences "net $now_net of $pin lost [expr {$direction eq "input" ? "drivers" : "loads"}]\
        {$lost} and gained {$gained}"
    }
    set data [expr {$direction eq "input" && !([string match *_ff* $name] && $pin in {CLK SE SI})}]
    if {$data && [dict exists $tie_net $group] && $now_net ne [dict get $tie_net $group]} {
      finding "$name $pin is on [expr {$now_net eq "" ? "no net" : "net $now_net"}], not on its group's tie net\
        [dict get $tie_net $group]"
    }
  }
  if {[llength $differences]} {
    finding "$name is not in the plan but differs from release 2.1: [join $differences {; }]"
  }
}

# SPARE LIST
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set handle [open $::env(SPARE_LIST) w]
  puts $handle "instance,cell,x_um,y_um,use,function,connections"
  foreach name [lsort -dictionary [dict keys $eco]] {
    set row [lsearch -exact -index 0 -inline $used_rows $name]
    lassign [dict get $eco $name centre] x y
    puts $handle [csv_line [list $name [dict get $eco $name master] [format %.3f $x] [format %.3f $y] \
      [expr {$row eq "" ? "free" : "used"}] [lindex $row 1] [lindex $row 2]]]
  }
  close $handle
  puts "Spare list: $::env(SPARE_LIST), [dict size $eco] cells"
}

# RESULT
set groups [lsort -unique [lmap name [dict keys $used] {group_of $name}]]
if {$findings} {
  puts "SPARES FAIL: $findings findings"
  exit 1
}
puts [format "SPARES PASS: %d spare cells, %d used as the plan gives (%s), %d free as in release 2.1" \
  [dict size $eco] [llength $used_rows] [expr {[llength $groups] ? "groups [join $groups {, }]" : "no group"}] $free]
