read_db $::env(ABSTRACT_ODB)

# The router's abstract gives the macro, its size and the pins as laid out. Its obstructions
# are replaced afterwards by the outline, which is written here beside it.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_RAW_LEF)

# Every shape, unmerged, to prove that the openings in front of the notch pins are empty.
# The routing blockages along the notch keep the block's wires out of those openings and
# hold no metal, so they are removed first.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_factor 0 $::env(ABSTRACT_DETAIL_LEF)

set block [ord::get_db_block]
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend outline [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
set file [open $::env(ABSTRACT_OUTLINE) w]
puts $file $outline
close $file
puts "outline $outline"
