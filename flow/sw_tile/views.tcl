# Hand-off views of the routed tile at one corner. Each corner is written in a
# session of its own, since with several corners loaded every view takes the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
read_db $::env(LAYOUT_DB)

# libraries of the flavors in use
set suffix [dict get {slow SS typical TT fast FF} $corner]
set flavors {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {asap7sc7p5t_28_(\w+)_1x} [$lib getName] -> flavor]} {
    lappend flavors $flavor
  }
}
foreach flavor $flavors {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${suffix}_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# The view mode of the constraints leaves out the port drivers, which the
# timing model would otherwise count into every arc.
set ::clock_tree_built 1
set ::env(TILE_SDC_MODE) view
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_spef $view_dir/sw_tile_$corner.spef

write_timing_model -library_name sw_tile_$corner $view_dir/sw_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sw_tile.lef
  write_verilog $view_dir/sw_tile.v
  write_sdc $view_dir/sw_tile.sdc
}

# The insertion delay is measured with the slew that the top's trunk gives at
# the clk pin (the mean of the eight tile pins in the release 1.0 layout),
# because the tree's first buffer is slower with it than with an ideal edge.
# It is measured last, so that the timing model and the hand-off SDC keep the
# ideal edge. The model's clock tree path is tabled by pin slew already.
set trunk_slew [dict get {slow 53 typical 42 fast 37} $corner]
set_input_transition $trunk_slew [get_ports clk]
set insertion [open $view_dir/sw_tile_$corner.insertion w]
puts $insertion [format %.1f [mean_clock_arrival clk]]
close $insertion
