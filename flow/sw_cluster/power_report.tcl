set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $::env(TILE_VIEWS)/sw_tile_typical.lib

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
set_cmd_units -time ns

# workload activity, as toggles per second and duty, keyed by pin name with dots for slashes
# The names are written as quoted Tcl words, so their backslash escapes are resolved here.
set activity_file $::env(POWER_ACTIVITY)
if {![file readable $activity_file]} {
  error "power report: no activity file at $activity_file"
}
set activity {}
set lines [open $activity_file]
while {[gets $lines line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $lines
if {![dict size $activity]} {
  error "power report: no activity read from $activity_file"
}

set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
puts "activity: $annotated pins and ports annotated of [dict size $activity] in [file tail $activity_file]"
puts "clk port activity: [get_property [get_ports clk] activity]"

# power of the top's own cells by group
proc group_of {name cell} {
  if {$cell eq "sw_tile"} {
    return tiles
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    return "taps and fill"
  }
  if {[regexp {^(clk(buf|load)|clock_)} $name]} {
    return "clock network"
  }
  if {[regexp {^(hold\d+|port_delay_\w+)$} $name]} {
    return "hold cells"
  }
  return rest
}

set power {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set group [group_of $name [get_property $inst ref_name]]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  foreach part {internal switching leakage} {
    set before 0.0
    if {[dict exists $power $group $part]} {
      set before [dict get $power $group $part]
    }
    dict set power $group $part [expr {$before + [set $part]}]
  }
  set cells 0
  if {[dict exists $power $group cells]} {
    set cells [dict get $power $group cells]
  }
  dict set power $group cells [incr cells]
}

puts ""
puts "workload power at TT of the top's own cells, mW"
puts [format "%-16s %7s %9s %9s %9s %9s %9s" group cells internal net "switching" leakage total]
set sums {cells 0 internal 0.0 switching 0.0 leakage 0.0}
foreach group {"clock network" "hold cells" rest "taps and fill"} {
  if {![dict exists $power $group]} {
    error "power report: no cell in group $group"
  }
  set row [dict get $power $group]
  foreach part {cells internal switching leakage} {
    dict set sums $part [expr {[dict get $sums $part] + [dict get $row $part]}]
  }
  set internal [expr {[dict get $row internal] * 1e3}]
  set net [expr {[dict get $row switching] * 1e3}]
  set leakage [expr {[dict get $row leakage] * 1e3}]
  puts [format "%-16s %7d %9.3f %9.3f %9.3f %9.4f %9.3f" $group [dict get $row cells] $internal $net \
          [expr {$internal + $net}] $leakage [expr {$internal + $net + $leakage}]]
}
set internal [expr {[dict get $sums internal] * 1e3}]
set net [expr {[dict get $sums switching] * 1e3}]
set leakage [expr {[dict get $sums leakage] * 1e3}]
puts [format "%-16s %7d %9.3f %9.3f %9.3f %9.4f %9.3f" "top's cells" [dict get $sums cells] $internal $net \
        [expr {$internal + $net}] $leakage [expr {$internal + $net + $leakage}]]
