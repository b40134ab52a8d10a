source /opt/signoff/sdc.tcl

# Sign-off names the mode. The layout flow runs a mode of its own, func with
# scan_en free, so that repair also fixes hold on the shift paths. The view
# mode is func without port drivers, for the timing models of the hand-off.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TILE_SDC_MODE)]} {
  set mode $::env(TILE_SDC_MODE)
}

# clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is held off in functional mode
set functional [expr {$mode in {func view}}]
if {$functional} {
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
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# Mesh links run from a register at one tile's pin to a register at the
# neighbor's pin. The tile keeps 250 ps from its clock to an output pin and
# 300 ps from an input pin to its register; the rest of the cycle is outside.
# For hold, every output keeps its value 25 ps past the mean clock arrival,
# which its register and port buffer give at the fast corner, so every input
# counts on those 25 ps. With no such split each input pin took about three
# hold buffers, which cost its setup path over 100 ps at the slow corner.
set input_budget 700
set output_budget 750
set hold_split 25

# mesh links
foreach side {north east south west} {
  set link_inputs [get_ports ${side}_* -filter "direction == input"]
  set link_outputs [get_ports ${side}_* -filter "direction == output"]
  set_input_delay {*}$outside -max $input_budget $link_inputs
  set_input_delay {*}$outside -min $hold_split $link_inputs
  set_output_delay {*}$outside -max $output_budget $link_outputs
  set_output_delay {*}$outside -min -$hold_split $link_outputs
}

# A ring word is compared, decoded and muxed onto config_out_data in the cycle
# it arrives, about 235 ps at the slow corner after the port buffer. A ring
# hop is one tile pitch in a channel, far shorter than a mesh budget allows
# for, so the ring inputs get 400 ps of the cycle and the wire 320 ps.
set ring_input_budget 600
set ring_inputs [get_ports config_in_*]
set_input_delay {*}$outside -max $ring_input_budget $ring_inputs
set_input_delay {*}$outside -min $hold_split $ring_inputs

# configuration ring outputs, resets and tile number
set static_inputs [get_ports {rst_n config_rst_n tile_id*}]
set ring_outputs [get_ports config_out_*]
set_input_delay {*}$outside -max $input_budget $static_inputs
set_input_delay {*}$outside -min $hold_split $static_inputs
set_output_delay {*}$outside -max $output_budget $ring_outputs
set_output_delay {*}$outside -min -$hold_split $ring_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# The top's scan wires into a tile are short, and flat timing at the fast
# corner missed hold by up to 6 ps at the first flop of two chains. The tile
# therefore holds its scan inputs 20 ps longer than the budget asks.
set_input_delay {*}$outside -min -20 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Chain data moves only while scan_en is high, so the chain ports are cut in
# functional mode. Shift mode times them against their 4.0 ns budget.
if {$functional} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to $scan_outputs
}

# The layout mode runs at the functional period with scan_en free. Setup from
# the scan ports and scan_en belongs to shift mode at 10 ns; their hold is kept
# so that the chains get hold repair in the layout.
if {$mode eq "layout"} {
  set_false_path -setup -from $scan_inputs
  set_false_path -setup -to $scan_outputs
}
