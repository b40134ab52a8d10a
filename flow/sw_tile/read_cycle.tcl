read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slow libraries of the flavors in use
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set flavors {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {asap7sc7p5t_28_(\w+)_1x} [$lib getName] -> flavor]} {
    lappend flavors $flavor
  }
}
foreach flavor $flavors {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}VT_SS_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}

# memory macros, found by their master
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  read_liberty $lib_dir/$master.lib
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(LAYOUT_SPEF)

# one line a macro and one a deep half
set results [open $::env(READ_CYCLE_RESULTS) w]
set halves {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  if {![regexp {u_bank(\d+)[./]u_half(\d+)[./]} $name -> bank half]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $results [join [list macro $bank $half $name [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient]] \t]
  dict lappend halves "$bank $half" $name
}

# A half reaches the read-data register only through its own rd_out pins, so
# the -through list keeps the other half's paths out of its slack.
dict for {key names} $halves {
  lassign $key bank half
  set cells [get_cells $names]
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set registers [get_cells -quiet u_buffer.u_bank${bank}.read_data*]
  if {![llength $registers]} {
    set registers [get_cells -quiet u_buffer/u_bank${bank}/read_data*]
  }
  set paths [find_timing_paths -from $cells -through $outputs -to $registers -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts $results [join [list slack $bank $half none {} {}] \t]
    continue
  }
  set path [lindex $paths 0]
  puts $results [join [list slack $bank $half [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
  puts "read cycle of bank $bank, deep half $half"
  report_checks -from $cells -through $outputs -to $registers -path_delay max -digits 1
}
close $results
