# SI of ff1 taken from the output of the first design flop instead of ff0
set ff1 [$block findInst $::env(SPARE_CASE_GROUP)_ff1]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set other $inst
    break
  }
}
set shift_in [$ff1 findITerm SI]
$shift_in disconnect
$shift_in connect [[$other findITerm QN] getNet]
puts "[$ff1 getName] SI now on the output of [$other getName]"
