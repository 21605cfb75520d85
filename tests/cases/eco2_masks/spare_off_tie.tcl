# Input B of a free NAND moved from the group's tie net to the scan enable of its pair
set case_group $::env(SPARE_CASE_GROUP)
foreach name [dict keys $used] {
  if {[string match ${case_group}_* $name]} {
    error "$name of $case_group is used by the plan"
  }
}

# The database refuses to disconnect a pin of a dont_touch cell, so the flag is cleared around it.
set gate [$block findInst ${case_group}_nand0]
set scan_enable [[[$block findInst ${case_group}_ff0] findITerm SE] getNet]
$gate setDoNotTouch 0
[$gate findITerm B] disconnect
[$gate findITerm B] connect $scan_enable
$gate setDoNotTouch 1
puts "${case_group}_nand0 B now on [$scan_enable getName]"
