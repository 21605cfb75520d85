# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 rails, M5 straps, and M6 straps that are the lane's supply pins. Nothing
# goes above M6, which the top level's M7 straps join.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Each register file draws 7.1 mA from its M4 rails. One M5 strap at the cell pitch
# would drop 0.86% on its own, above the lane's 0.8% share, so the M6 straps that feed
# the macros' M5 straps stand 2.7 um apart. M6 straps of a macro grid stopped at its
# halo and left the macros cut off from this grid, so the whole lane takes that pitch.
add_pdn_stripe -grid lane_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers {M2 M5}
add_pdn_connect -grid lane_grid -layers {M5 M6}

# REGISTER FILE GRID
# M5 straps about 1 um apart over each macro cross its M4 rails.
define_pdn_grid -name register_file_grid -voltage_domains CORE -macro \
  -cells $::env(LANE_MACROS) -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_file_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 -offset 0.4
add_pdn_connect -grid register_file_grid -layers {M4 M5}
add_pdn_connect -grid register_file_grid -layers {M5 M6}
