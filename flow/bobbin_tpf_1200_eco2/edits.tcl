# ECO 2 NETLIST EDITS
# Shared by the plan's measurements and the ECO stage. The used spares' pins move from their
# group's tie net to the nets of used_spares.csv, and moved_pins.csv moves the base's own pins.
# Every edit is checked against release 2.1's connection before it is made.
namespace eval eco2 {
  variable new_nets {}
  variable tapped_nets {}
  variable tie_nets {}
  variable moved_from {}
  variable new_loads [dict create]
}

proc eco2::fail {message} {
  puts "ECO2 FAILED: $message"
  exit 1
}

proc eco2::read_csv {path} {
  set channel [open $path]
  set header [split [gets $channel] ,]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {$line eq ""} {
      continue
    }
    set fields [eco2::split_csv $line]
    if {[llength $fields] != [llength $header]} {
      eco2::fail "$path: cannot read '$line'"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

# Fields may be quoted, commas inside quotes kept
proc eco2::split_csv {line} {
  set fields {}
  set field ""
  set quoted 0
  foreach char [split $line ""] {
    if {$char eq "\"" } {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  lappend fields $field
  return $fields
}

proc eco2::iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    eco2::fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco2::fail "no pin $inst_name/$pin"
  }
  return $iterm
}

proc eco2::net {name create} {
  variable new_nets
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {!$create} {
      eco2::fail "no net $name in the base"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend new_nets $name
  }
  return $net
}

# Spare gates are dont_touch in the base: the mark is lifted for the edit alone
proc eco2::rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set nets [list $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  set kept_nets {}
  foreach item $nets {
    lappend kept_nets [$item isDoNotTouch]
    $item setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach item $nets mark $kept_nets {
    $item setDoNotTouch $mark
  }
  $inst setDoNotTouch $kept
}

proc eco2::group_tie {inst_name} {
  if {![regexp {^(spare_[a-z0-9]+)_[a-z]+[0-9]*$} $inst_name -> group]} {
    eco2::fail "$inst_name is not a spare cell"
  }
  return ${group}_low
}

proc eco2::apply {spares_csv moved_csv} {
  variable tapped_nets
  variable tie_nets
  variable moved_from
  variable new_loads
  set rows [eco2::read_csv $spares_csv]

  # Outputs first, so that inputs find the new nets
  foreach row $rows {
    set iterm [eco2::iterm [dict get $row instance] [dict get $row pin]]
    set master [[[$iterm getInst] getMaster] getName]
    if {$master ne [dict get $row cell]} {
      eco2::fail "[dict get $row instance] is $master, the plan says [dict get $row cell]"
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    set current [$iterm getNet]
    if {[dict get $row pin] eq "QN"} {
      # A spare flop's output already drives its scan link
      if {$current eq "NULL" || [$current getName] ne [dict get $row net]} {
        eco2::fail "[dict get $row instance]/QN is not on [dict get $row net]"
      }
      continue
    }
    if {$current ne "NULL"} {
      eco2::fail "[dict get $row instance]/[dict get $row pin] already drives [$current getName]"
    }
    eco2::rewire $iterm [eco2::net [dict get $row net] 1]
  }

  foreach row $rows {
    set iterm [eco2::iterm [dict get $row instance] [dict get $row pin]]
    if {[$iterm isOutputSignal]} {
      continue
    }
    set tie [eco2::group_tie [dict get $row instance]]
    set current [$iterm getNet]
    if {$current eq "NULL" || [$current getName] ne $tie} {
      eco2::fail "[dict get $row instance]/[dict get $row pin] is not on $tie"
    }
    if {[lsearch -exact $tie_nets $tie] < 0} {
      lappend tie_nets $tie
    }
    set target [dict get $row net]
    set net [eco2::net $target [string match eco2_* $target]]
    eco2::rewire $iterm $net
    dict lappend new_loads $target $iterm
    if {![string match eco2_* $target] && [lsearch -exact $tapped_nets $target] < 0} {
      lappend tapped_nets $target
    }
  }

  foreach row [eco2::read_csv $moved_csv] {
    set iterm [eco2::iterm [dict get $row instance] [dict get $row pin]]
    set current [$iterm getNet]
    if {$current eq "NULL" || [$current getName] ne [dict get $row old_net]} {
      eco2::fail "[dict get $row instance]/[dict get $row pin] is not on [dict get $row old_net]"
    }
    eco2::rewire $iterm [eco2::net [dict get $row net] [string match eco2_* [dict get $row net]]]
    lappend moved_from [dict get $row old_net]
  }
}
