# CLK of ff0 moved to the leaf net of a design flop that comes from clk_core through
# buffers and inverters only
set case_group $::env(SPARE_CASE_GROUP)
if {[lindex [dict get $plan $case_group] 1] eq "clk_core"} {
  error "$case_group is planned on clk_core already"
}

proc case_up {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] == 1} {
      return [[lindex $inputs 0] getNet]
    }
  }
  return NULL
}

set leaf NULL
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $leaf eq "NULL"} {incr depth} {
    if {"clk_core" in [lmap port [$net getBTerms] {$port getName}]} {
      set leaf [[$inst findITerm CLK] getNet]
    }
    set net [case_up $net]
  }
  if {$leaf ne "NULL"} {
    break
  }
}
if {$leaf eq "NULL"} {
  error "no ungated clk_core leaf found"
}

set clock_pin [[$block findInst ${case_group}_ff0] findITerm CLK]
$clock_pin disconnect
$clock_pin connect $leaf
puts "${case_group}_ff0 CLK now on [$leaf getName]"
