set corner $::env(REPORT_CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# libraries of one corner
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                  OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $::env(TILE_VIEWS)/sw_tile_$corner.lib

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] hold_ends.tcl]

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "%5d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f" [llength $values] $mean $low $high [expr {$high - $low}]
}

# clock arrival, midway between early and late, at every register and tile
# pin; spare flops keep their clock pin tied until a change uses one
set arrivals {}
set top_all {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [expr {($early + $late) / 2.0}]
  if {[string match u_tile* $name]} {
    continue
  }
  lappend top_all $arrival
  dict lappend arrivals "top [unit_of $name]" $arrival
  if {[string match u_ahb.ring_out_* $name]} {
    dict lappend arrivals "top u_ahb ring" $arrival
  }
  if {[unit_of $name] in {u_ahb u_reset}} {
    dict lappend arrivals "top slave and reset" $arrival
  }
}
foreach pin [get_pins u_tile*/clk] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set arrival [expr {($early + $late) / 2.0}]
  dict lappend arrivals "tile pins" $arrival
  dict lappend arrivals [unit_of [get_full_name $pin]] $arrival
}
if {![llength $top_all]} {
  error "clock report: no top register has a clock arrival"
}
puts "clock arrival at $corner, ps"
puts [format "%-24s %s" "top registers" [summary $top_all]]
foreach key [lsort -dictionary [dict keys $arrivals]] {
  puts [format "%-24s %s" $key [summary [dict get $arrivals $key]]]
}

# The clock's slew at each tile pin, against the one slew per corner at which
# the tile's views measure the tile's insertion delay (review finding C3).
set views_script [file join [file dirname [info script]] .. sw_tile views.tcl]
set handle [open $views_script]
set views_text [read $handle]
close $handle
if {![regexp {set trunk_slew \[dict get \{([^\}]*)\} \$corner\]} $views_text -> views_slews]
    || ![dict exists $views_slews $corner]} {
  error "clock report: no trunk slew for $corner in $views_script"
}
set views_slew [dict get $views_slews $corner]
puts ""
puts "clock slew at the tile pins at $corner, ps (late rise; the tile's views assume $views_slew ps)"
set slews {}
foreach pin [get_pins u_tile*/clk] {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew]} {
    error "clock report: no slew at [get_full_name $pin]"
  }
  lappend slews $slew
  puts [format "%-24s %6.1f  %+6.1f" [get_full_name $pin] $slew [expr {$slew - $views_slew}]]
}
puts [format "%-24s %s" "tile pins" [summary $slews]]

# worst skew on the hold paths between two registers of one unit
proc owner_of {pin} {
  regsub {/[^/]+$} $pin {}
}

set groups {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[string match u_tile* $name] || [string match spare_* $name]} {
    continue
  }
  set unit [unit_of $name]
  dict lappend groups $unit $cell
  if {[string match u_ahb.ring_out_* $name]} {
    dict lappend groups "u_ahb ring" $cell
  }
  if {$unit in {u_ahb u_reset}} {
    dict lappend groups "slave and reset" $cell
  }
}

puts ""
puts "hold paths inside a unit at $corner, ps (skew is capture clock less launch clock, with the reconvergence credit)"
puts [format "%-20s %9s %6s %7s %7s %7s  %s" unit registers paths spread "worst" slack "launch -> capture, common point"]
set measured 0
foreach unit [lsort -dictionary [dict keys $groups]] {
  set cells [dict get $groups $unit]
  set spread ""
  if {[dict exists $arrivals "top $unit"]} {
    set values [dict get $arrivals "top $unit"]
    set spread [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  set worst ""
  set count 0
  foreach path_end [find_timing_paths -path_delay min -from $cells -to $cells \
                      -group_path_count [llength $cells] -endpoint_path_count 1] {
    set path_pins [[$path_end path] pins]
    set pins [lmap pin $path_pins {get_full_name $pin}]
    set start [lsearch -exact $pins [get_full_name [$path_end startpoint]]]
    set launch_pin [lindex $pins [expr {$start + 1}]]
    if {$start < 0 || [owner_of $launch_pin] ne [owner_of [lindex $pins $start]]} {
      error "clock report: no launch clock pin on the hold path to [get_full_name [$path_end endpoint]]"
    }
    # The path end gives times in seconds, the pin properties in picoseconds.
    set launch [get_property [lindex $path_pins [expr {$start + 1}]] arrival_min_rise]
    set capture [expr {[$path_end target_clk_arrival] * 1e12}]
    # The reconvergence credit comes signed as the hold check applies it.
    set credit [expr {[$path_end check_crpr] * 1e12}]
    set skew [expr {$capture - $launch + $credit}]
    incr count
    if {$worst eq "" || $skew > [lindex $worst 0]} {
      set worst [list $skew [expr {[$path_end slack] * 1e12}] $path_end $launch_pin [lreverse $pins]]
    }
  }
  if {!$count} {
    puts [format "%-20s %9d %6d %7s %7s %7s  %s" $unit [llength $cells] 0 $spread - - "no path between two of its registers"]
    continue
  }
  incr measured
  lassign $worst skew slack path_end launch_pin launch_path
  set capture_path [lreverse [lmap pin [[$path_end target_clk_path] pins] {get_full_name $pin}]]
  set common ""
  foreach launch_step $launch_path capture_step $capture_path {
    if {$launch_step ne $capture_step} {
      break
    }
    set common $launch_step
  }
  set capture_pin [lindex $capture_path end]
  puts [format "%-20s %9d %6d %7s %7.1f %7.1f  %s -> %s, %s" $unit [llength $cells] $count $spread $skew $slack \
          [owner_of $launch_pin] [owner_of $capture_pin] [owner_of $common]]
}
if {!$measured} {
  error "clock report: no hold path between two registers of one unit"
}

# clock network cells
set clock_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
}
puts "clock tree cells: $clock_cells"

# hold cells by the ends they join
set classes [hold_classes $block]
set hold_total [tcl::mathop::+ 0 {*}[dict values $classes]]
set port_delays [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^port_delay_}]]
puts "hold buffers: $hold_total, of them $port_delays delay cells behind input buffers"
foreach key [lsort [dict keys $classes]] {
  puts [format "  %6d  %s" [dict get $classes $key] $key]
}

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
  }
}
puts "placed cells (taps and fill left out): $cells"
