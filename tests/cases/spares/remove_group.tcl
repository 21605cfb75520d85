set case_group $::env(SPARE_CASE_GROUP)
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${case_group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  error "no cell of $case_group in the layout"
}
puts "Removed the $removed cells of $case_group"
