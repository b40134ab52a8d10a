read_db $::env(LAYOUT_DB)
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]

# slow libraries of the flavors in use
set flavors {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {asap7sc7p5t_28_(\w+)_1x} [$lib getName] -> flavor]} {
    lappend flavors $flavor
  }
}
foreach flavor $flavors {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_SS_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}

# tiles by their slow view
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [[$inst getMaster] getName]
  }
}
foreach name [lsort -unique $blocks] {
  read_liberty $::env(TILE_VIEWS)/${name}_slow.lib
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLUSTER_SDC)
source $platform/setRC.tcl
read_spef $::env(LAYOUT_SPEF)

# slews at the clock pin and each data pin, for the model's tables
proc slew {port transition} {
  set value [get_property $port actual_${transition}_transition_max]
  format %.3f [expr {[sta::time_ui_sta $value] * 1e12}]
}
set clock_port [get_property [all_clocks] sources]
if {[llength $clock_port] != 1} {
  error "expected one clock pin, found [llength $clock_port]"
}

# The arcs follow the timing model's own terms. Setup is the data delay from
# the pin plus the register's setup time less the capture clock's latency, and
# clock to output is the arrival at the pin after the rising edge at 0.
set results [open $::env(PORT_TIMING_RESULTS) w]
foreach name $::env(PORT_TIMING_PORTS) {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    puts $results [join [list $name missing] \t]
    continue
  }
  set direction [get_property $port direction]
  set side [dict get {input from output to} $direction]
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_$side $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $results [join [list $name $direction $transition none] \t]
      continue
    }
    set end [lindex $ends 0]
    if {$direction eq "input"} {
      set start {}
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
          set start [sta::time_ui_sta [get_property $point arrival]]
          break
        }
      }
      if {$start eq ""} {
        error "the path from $name does not pass its own pin"
      }
      set value [expr {[$end data_arrival_time] - $start + [$end margin] - [$end target_clk_delay]}]
      set load {}
      set other [get_full_name [get_property $end endpoint]]
    } else {
      set value [$end data_arrival_time]
      set load [format %.4f [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]]
      set other [get_full_name [get_property $end startpoint]]
    }
    puts $results [join [list $name $direction $transition [format %.3f [expr {$value * 1e12}]] $load \
      [slew $port $transition] [slew $clock_port rise] $other] \t]
    report_checks -path_delay max -${transition}_$side $port -digits 1
  }
}
close $results
