# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP PITCH
# The M7 straps repeat exactly once per lane pitch, so every lane sees them at the same
# place, 2 um inside its edge. A strap that only half covers the end of a lane's M6 pin
# gets no via.
set block [ord::get_db_block]
set lane_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tpf_lane"} {
    lappend lane_x [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set lane_x [lsort -real $lane_x]
set lane_pitch [expr {[lindex $lane_x 1] - [lindex $lane_x 0]}]
set m7_pitch [expr {round(1000 * $lane_pitch / round($lane_pitch / 10.8)) / 1000.0}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_offset [expr {fmod([lindex $lane_x 0] - $core_left + 2.0, $m7_pitch)}]

# TOP GRID
# Rails on M1 and M2, M5 and M6 straps where the top's own cells stand (the lanes block
# both layers), M7 straps over everything, and an M8 and M9 mesh for power alone.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The stock M6 to M7 via array puts cuts 34 nm apart, under the kit's 45 nm spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Stock M8 to M9 cuts break the GDS wire check, so they are spread out.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane's supply pins are its M6 straps. The M7 straps of the top grid cross them, so
# the lane grid only adds those vias.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {^tpf_lane$} -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
