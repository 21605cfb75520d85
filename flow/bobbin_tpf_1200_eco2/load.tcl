# ECO 2 LAYOUT INTO THE FLOW
# The spliced DEF becomes the final stage's database. DEF carries no dont_touch mark, so the
# spare gates and ties get theirs again, as in the base.
foreach lef $::env(ECO2_LEFS) {
  read_lef $lef
}
read_def $::env(ECO2_DEF)
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
puts "ECO2 dont_touch set on $marked spare gates and ties"
write_db $::env(ECO2_ODB)
