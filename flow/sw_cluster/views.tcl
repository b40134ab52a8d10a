read_db $::env(LAYOUT_DB)
set view_dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]

# constraint sets by mode are written against the slow libraries
if {[info exists ::env(VIEW_MODE)]} {
  set corner slow
} else {
  set corner $::env(VIEW_CORNER)
}

# cell libraries of the flavors in use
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

# blocks: the tile's own view of this corner, or the platform's macro view
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [[$inst getMaster] getName]
  }
}
foreach name [lsort -unique $blocks] {
  set view $::env(TILE_VIEWS)/${name}_$corner.lib
  if {![file exists $view]} {
    set view $platform/lib/NLDM/$name.lib
  }
  read_liberty $view
}

# A tie net named after a port would read in the SPEF as the port's own net,
# and the netlist would rename it alone. Such nets are renamed here, before any
# view is written.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename net_[regsub -all {\W} [$net getName] _]
  }
}

set ::clock_tree_built 1

# constraint set of one mode, drivers included
if {[info exists ::env(VIEW_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  read_sdc $::env(CLUSTER_SDC)
  write_sdc $view_dir/sw_cluster_$::env(VIEW_MODE).sdc
  exit
}

# The timing model would count an input's driving cell into every arc, the
# clock's too, so it is written from a copy of the func constraints without
# the drivers.
set ::env(SIGNOFF_MODE) func
set source [open $::env(CLUSTER_SDC)]
set lines [split [read $source] \n]
close $source
set view_sdc $view_dir/sw_cluster_view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy
read_sdc $view_sdc
file delete $view_sdc

source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/sw_cluster_$corner.spef
write_timing_model -library_name sw_cluster_$corner $view_dir/sw_cluster_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sw_cluster.lef
  write_verilog $view_dir/sw_cluster.v
}
