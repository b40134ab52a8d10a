# Timing of a saved stage in one mode and corner, with the figures that the
# floorplan is held to.
read_db $::env(LAYOUT_DB)

# libraries of the flavors in use, slow unless the fast corner is named
set corner slow
if {[info exists ::env(REPORT_CORNER)]} {
  set corner $::env(REPORT_CORNER)
}
set suffix [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set flavors {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {asap7sc7p5t_28_(\w+)_1x} [$lib getName] -> flavor]} {
    lappend flavors $flavor
  }
}
foreach flavor $flavors {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}VT_${suffix}_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib

# after the clock tree, port budgets count from the built tree
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} elseif {[info exists ::env(LAYOUT_EXTRACT)]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

puts "mode $::env(SIGNOFF_MODE), $corner corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1
report_checks -path_delay min -group_path_count 5 -format end

# read cycle of each bank, and the macros' inputs
set macros [get_cells -quiet -filter "ref_name == fakeram7_128x64" *]
if {[llength $macros]} {
  foreach bank {0 1 2 3} {
    puts "read cycle of bank $bank"
    report_checks -path_delay max -from [get_cells -filter "ref_name == fakeram7_128x64" *u_bank$bank*] -format end
  }
  puts "macro inputs"
  report_checks -path_delay max -to $macros -group_path_count 4 -format end
}

# cells by threshold flavor
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
  dict incr counts $flavor
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "cells %d (R %d, L %d, SL %d), SLVT share %.1f%%" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $tap_area $macro_area $core_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
