source /opt/signoff/sdc.tcl

# Sign-off names the mode. The layout flow runs a mode of its own, func with
# scan_en free, so that repair also fixes hold on the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(CLUSTER_SDC_MODE)]} {
  set mode $::env(CLUSTER_SDC_MODE)
}

# clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
if {$mode eq "func"} {
  # scan_en is held low, as the chip holds it in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macro has a typical view only, so it carries twice the derate
set typical_only [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The flat timing of both levels names the register that the top's own
# sign-off counted from, so that the tiles' registers do not move it.
if {[info exists ::env(CLUSTER_REFERENCE_PIN)]} {
  set outside [list -clock clk -reference_pin [get_pins $::env(CLUSTER_REFERENCE_PIN)]]
} else {
  set outside [at_mean_arrival clk]
}

# south edge channels
set channel_inputs [get_ports {ingress*_data* ingress*_valid egress*_ready}]
set channel_outputs [get_ports {ingress*_ready egress*_data* egress*_valid}]
set_input_delay {*}$outside -max 350 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 400 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# ahb-lite slave and its reset
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$outside -max 550 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 550 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Chain data moves only while scan_en is high, so the chain ports are cut in
# functional mode. Shift mode times them against their 4.0 ns budget.
if {$mode eq "func"} {
  # chain inputs carry nothing while scan_en is low
  set_false_path -from [get_ports scan_in*]
  # chain outputs carry nothing while scan_en is low
  set_false_path -to $scan_outputs
}

# The layout mode runs at the functional period with scan_en free. Setup from
# the scan ports and scan_en belongs to shift mode at 10 ns; their hold is kept
# so that the chains get hold repair in the layout.
if {$mode eq "layout"} {
  # scan_en and chain inputs are timed for setup in shift mode
  set_false_path -setup -from $scan_inputs
  # chain outputs are timed for setup in shift mode
  set_false_path -setup -to $scan_outputs
}

# The slave's response registers keep a setup reserve through the layout. A
# later metal change in front of them can use only spare cells, and can
# neither resize nor buffer the decode that feeds them.
if {$mode eq "layout" && [info exists ::env(CLUSTER_RESPONSE_RESERVE)]} {
  set response_clocks [get_pins -quiet {u_ahb.hresp*/CLK u_ahb.hreadyout*/CLK u_ahb.issue*/CLK}]
  set_clock_uncertainty -setup [expr {30 + $::env(CLUSTER_RESPONSE_RESERVE)}] $response_clocks
}

# fabric reset
# rst_n is asynchronous and reaches only the first flop of the two-flop
# synchronizer. Its wire is bounded to one fabric period, which keeps the
# synchronizer near the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# the second flop absorbs an edge in any cycle, so the pin has no hold check
set_false_path -hold -from [get_ports rst_n]
