# The hold repair before routing works on global-route estimates, which put
# the top's clock tree up to 14% later than extraction does, and the port
# budgets' reference register moves with it. Hold is checked again on the
# extracted layout, and the repaired netlist is routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_hold.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_hold.spef
}
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin 0
set added [expr {[llength [$block getInsts]] - $cells_before}]
utl::info FLW 944 "hold on the routed top: $added cells added"

# every wire again, from a new global route
if {$added > 0} {
  detailed_placement
  check_placement -verbose
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt -congestion_iterations 30
  detailed_route {*}$::all_args
}
