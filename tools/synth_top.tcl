# Synthesis of bobbin_tpf for gatesyn, with every tpf_lane a hardened black box.
# Settings come from the environment that mk/bobbin_tpf.mk exports.

set libs_dir $::env(TOP_STDCELL_LIB_DIR)
set depth $::env(TOP_INPUT_DEPTH)
set out_dir $::env(TOP_SYNTH_DIR)

# LIBRARIES
# Slow corner, LVT first so that it sets flops and clock cells, SLVT for the critical paths.
foreach vt $::env(TOP_VT_LIST) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $libs_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $::env(TOP_LANE_LIB)

# Scan swap needs a twin for every flop, so DFFHQx4 and the reset flops stay out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set_thread_count $::env(TOP_THREADS)

# DESIGN
read_rtl -top bobbin_tpf -parameter INPUT_DEPTH=$depth -blackbox tpf_lane $::env(TOP_RTL)

# Registers keep their source names, which the constraints, the scan stitching and the
# register-level checks rely on. The reset leaf flops are equal by design and must stay apart.
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

# BUILD
synthesize -effort medium

# RESULTS
write_netlist $out_dir/bobbin_tpf.v
report_results
report_cell_usage
report_checks -path_count 20 -format end
report_checks -path_count 5
