# A first global route gives the clock wires their routed estimates. The
# trunk is balanced again on them, the port delays are read again from the
# new mean arrival, and only then are setup and hold repaired. The flow's own
# global route follows and routes the repaired netlist.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_first.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
set ::clock_estimate -global_routing
estimate_parasitics -global_routing

set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
global_route -start_incremental
source $::env(CLOCK_BALANCE_TCL)

# hresetn enters the slave's hresp and hreadyout registers beside the
# address decode, whose setup leaves no room for hold cells in front of those
# registers. Its own net gets a delay cell behind the input buffer instead.
set block [ord::get_db_block]
foreach name $::env(CLUSTER_PORT_DELAYS) {
  set port_loads [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    error "route repair: $name drives [llength $port_loads] cells, expected its input buffer alone"
  }
  set buffer [[lindex $port_loads 0] getInst]
  set buffer_out [[$buffer findITerm Y] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLUSTER_PORT_DELAY_CELL)] port_delay_$name]
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_delayed]
  foreach load [$buffer_out getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $delayed
    }
  }
  [$delay findITerm A] connect $buffer_out
  [$delay findITerm Y] connect $delayed
  set_dont_touch [get_cells port_delay_$name]
}
detailed_placement

# repair
source $::env(CLUSTER_SDC)
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
# The hold repair may use the delay cells, which the weak-cell names in the
# dont-use list also cover. One of them stands in for a chain of buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental
