# gatesyn tools/synth_cluster.tcl OUT_DIR
# environment: CLUSTER_RTL (files in order), CLUSTER_SDC, TILE_LIB (may be empty), PLATFORM_DIR, SYNTH_THREADS

set out_dir [lindex $argv 0]
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L} {
  foreach group {SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}

# The tile's own view goes last because the first library sets the units.
set tile_lib $::env(TILE_LIB)
if {$tile_lib ne ""} {
  read_liberty $tile_lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# registers stay one for one with the RTL, as the sign-off comparison pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top sw_cluster -blackbox sw_tile {*}$::env(CLUSTER_RTL)
read_sdc -read_dir /opt/signoff $::env(CLUSTER_SDC)

synthesize -effort medium -stages $out_dir/stages

report_results
stat
report_cell_usage
report_wns
report_tns
report_checks -path_count 5

write_netlist $out_dir/sw_cluster.v
