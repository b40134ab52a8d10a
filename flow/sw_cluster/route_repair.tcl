# A first global route gives the clock wires their routed estimates. The
# trunk is balanced again on them, the port delays are read again from the
# new mean arrival, and only then is setup repaired. The flow's own global
# route follows and routes the repaired netlist.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_first.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
set ::clock_estimate -global_routing
estimate_parasitics -global_routing

set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
global_route -start_incremental
source $::env(CLOCK_BALANCE_TCL)

# A delay cell goes behind the input buffer of a port, ahead of all its loads.
proc port_delay {bterm master} {
  set name [$bterm getName]
  set port_loads [[$bterm getNet] getITerms]
  if {[llength $port_loads] != 1} {
    error "route repair: $name drives [llength $port_loads] cells, expected its input buffer alone"
  }
  set buffer [[lindex $port_loads 0] getInst]
  set buffer_out [[$buffer findITerm Y] getNet]
  set cell_name port_delay_[regsub -all {\W} $name _]
  set delay [odb::dbInst_create $::block $master $cell_name]
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $::block ${cell_name}_out]
  foreach load [$buffer_out getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $delayed
    }
  }
  [$delay findITerm A] connect $buffer_out
  [$delay findITerm Y] connect $delayed
  set_dont_touch [get_cells $cell_name]
  return $buffer
}

# hresetn enters the slave's hresp and hreadyout registers beside the
# address decode, whose setup leaves no room for hold cells in front of those
# registers. Its own net gets a delay cell behind the input buffer instead.
global block
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(CLUSTER_PORT_DELAY_CELL)]
foreach name $::env(CLUSTER_PORT_DELAYS) {
  port_delay [$block findBTerm $name] $port_master
}

# Each south-edge data input needs about 45 ps more than its input buffer
# gives at FF, for hold against the port budgets' reference register, and the
# buffer drives both entries of a skid buffer. The input buffer becomes a
# delay cell, and a second one behind it serves both entries, where the hold
# repair would pad each entry on its own.
set delayed_inputs 0
set input_ports $::env(CLUSTER_INPUT_DELAY_PORTS)
set input_master [[ord::get_db] findMaster $::env(CLUSTER_INPUT_DELAY_CELL)]
foreach bterm [$block getBTerms] {
  if {$input_ports eq "" || [$bterm getIoType] ne "INPUT" || ![string match $input_ports [$bterm getName]]} {
    continue
  }
  set buffer [port_delay $bterm $port_master]
  $buffer swapMaster $input_master
  incr delayed_inputs
}
if {$input_ports ne "" && !$delayed_inputs} {
  error "route repair: no input matches $input_ports"
}
utl::info FLW 946 "input buffers swapped to $::env(CLUSTER_INPUT_DELAY_CELL) with a delay cell behind: $delayed_inputs"
detailed_placement

# repair
source $::env(CLUSTER_SDC)
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental
