# The trunk is balanced where it is built, on placement estimates, and again
# after a first global route, on its estimates.
global delay_master insertion rows branch_heads register_head balance_corners clock_estimate
source $::env(CLOCK_CELLS_TCL)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "clock balance: CLOCK_DELAY_CELL is not in the library"
}

# tile insertion delay by corner, as the tile's views measured it
set insertion {}
foreach corner $::env(CLOCK_CORNERS) {
  set file [open $::env(TILE_VIEWS)/sw_tile_$corner.insertion]
  dict set insertion $corner [string trim [read $file]]
  close $file
}

# trunk ends: the tiles' clock pins by row, the branch heads and the head of
# the register tree
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend rows [[$inst getBBox] yMin] [$inst getName]/clk
  }
}
set rows [lmap y [lsort -integer [dict keys $rows]] { dict get $rows $y }]
set branch_heads [lmap row {0 1} { $block findInst clock_branch_$row }]
set register_head [$block findInst clock_register_head]
if {[llength $rows] != 2 || "NULL" in $branch_heads || $register_head eq "NULL"} {
  error "clock balance: the trunk is not in the design"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# latency at a pin in one corner, midway between early and late
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock trunk: no clock arrival at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

# Delay buffers go in front of a branch head, beside it, so that the long
# wire before the head keeps its strong driver.
proc delay_ahead {head} {
  set in [input_of $head]
  set net [$in getNet]
  lassign [$head getLocation] x y
  set inst [clock_buffer $::delay_master clock_delay_[llength [get_cells -quiet clock_delay_*]] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  drive $inst $net [list $in]
  return $inst
}

# latency of the tile pins of one row, or of all
proc tile_pins {rows} {
  get_pins [concat {*}[lmap row $rows { lindex $::rows $row }]]
}
proc pin_latency {rows corner} {
  mean [lmap pin [tile_pins $rows] { latency $pin $corner }]
}

# Delay goes in one buffer at a time ahead of the earlier side, until the
# two sides lie within half a stage of each other. The last buffer is then
# sized to bring them closer.
proc balance {name difference early_heads} {
  set stage 15.0
  set added {}
  for {set step 0} {$step < 40} {incr step} {
    set before [{*}$difference]
    if {abs($before) <= $stage / 2} {
      break
    }
    set added [lmap head [{*}$early_heads [expr {$before > 0}]] { delay_ahead $head }]
    estimate_parasitics $::clock_estimate
    set after [{*}$difference]
    if {abs($before - $after) > 2.0} {
      set stage [expr {abs($before - $after)}]
    }
  }
  if {$step == 40} {
    error "clock trunk: $name still [format %.1f [{*}$difference]] ps apart after 40 delay buffers"
  }
  if {[llength $added]} {
    set best [list [expr {abs([{*}$difference])}] [[[lindex $added 0] getMaster] getName]]
    foreach size $::env(CLOCK_DELAY_SIZES) {
      set master [[ord::get_db] findMaster $size]
      foreach inst $added {
        $inst swapMaster $master
      }
      estimate_parasitics $::clock_estimate
      set gap [expr {abs([{*}$difference])}]
      if {$gap < [lindex $best 0]} {
        set best [list $gap $size]
      }
    }
    set master [[ord::get_db] findMaster [lindex $best 1]]
    foreach inst $added {
      $inst swapMaster $master
    }
    estimate_parasitics $::clock_estimate
  }
  utl::info FLW 942 [format "clock trunk: %s within %.1f ps after %d delay buffers" $name [{*}$difference] $step]
}

# Both sides are balanced on the mean of the slow and fast corners, because
# the tile's insertion delay and the top's tree scale apart between them.
set balance_corners [lsearch -all -inline -not -exact $::env(CLOCK_CORNERS) typical]

# rows: the north branch is later by the wire up the middle channel
proc row_difference {} {
  set sum 0
  foreach corner $::balance_corners {
    set sum [expr {$sum + [pin_latency 0 $corner] - [pin_latency 1 $corner]}]
  }
  expr {$sum / [llength $::balance_corners]}
}
proc row_heads {south_later} {
  list [lindex $::branch_heads [expr {$south_later ? 1 : 0}]]
}
balance "rows" row_difference row_heads

# registers: the top's own registers are clocked with the tile's registers,
# which lie the tile's insertion delay behind its pin, less a lead. Each
# tile output feeds every entry of an egress buffer, so a hold fix there
# costs a delay cell for each entry, where a tile input takes one.
proc register_difference {} {
  set sum 0
  foreach corner $::balance_corners {
    set tile_registers [expr {[pin_latency {0 1} $corner] + [dict get $::insertion $corner]}]
    set sum [expr {$sum + $tile_registers - $::env(CLOCK_TOP_LEAD) - [mean_clock_arrival clk $corner]}]
  }
  expr {$sum / [llength $::balance_corners]}
}
proc register_heads {tiles_later} {
  if {$tiles_later} {
    return [list $::register_head]
  }
  return $::branch_heads
}
balance "top and tile registers" register_difference register_heads

detailed_placement
estimate_parasitics $::clock_estimate

# record by corner
foreach corner $::env(CLOCK_CORNERS) {
  set latencies [lmap pin [tile_pins {0 1}] { latency $pin $corner }]
  set tile_mean [mean $latencies]
  set top_mean [mean_clock_arrival clk $corner]
  utl::info FLW 943 [format "clock trunk %s: tile pins %.1f to %.1f ps, tile registers %.1f ps, top registers %.1f ps, top minus tile %.1f ps" \
    $corner [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [expr {$tile_mean + [dict get $insertion $corner]}] $top_mean [expr {$top_mean - $tile_mean - [dict get $insertion $corner]}]]
}
