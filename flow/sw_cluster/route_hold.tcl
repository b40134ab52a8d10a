# Hold is repaired here alone, on the extracted layout. Global-route
# estimates put the top's clock tree up to 14% later than extraction does,
# and the trunk's long wires further off, so a repair on them padded paths
# that met hold once routed. Only the nets that this repair changes are
# routed again.
#
# The layout tool's own extraction gave the trunk nets 10 to 16% less
# capacitance than sign-off's extraction of the same layout, and sign-off
# missed hold by 1.2 ps at FF where this stage saw +4.0 ps. The routed top is
# therefore written as DEF and extracted in the open tool the way sign-off
# does it, and the parasitics are read back.
proc open_extraction {name} {
  set def $::env(RESULTS_DIR)/$name.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$name.spef
  if {[catch {exec $::env(EXTRACT_EXE) -no_init -exit $::env(EXTRACT_TCL) > $::env(LOG_DIR)/$name.extract.log 2>@1} message]} {
    error "route hold: extraction of $name failed, see $::env(LOG_DIR)/$name.extract.log: $message"
  }
  file delete $def
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
open_extraction 5_2_hold
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# repair, tracked by the global router
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN)

# cells added or resized, and their nets
set changed {}
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set changed $name $inst
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
    incr resized
  }
}
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 944 "hold on the routed top: [llength $added] cells added, $resized resized, [dict size $touched] nets to route again"

# Every other cell is held FIRM while the changed ones are legalized, so that
# no routed pin moves under its wire.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# clock trunk
# The router moves the wires of neighbours to make way, routes nets that are
# fixed or dont_touch again, and stalls on FIXED wires. The trunk's wires are
# therefore copied to special wiring, which it keeps as fixed shapes, and their
# own wires are detached for the route and attached again after it. Extraction,
# the DEF, the GDS and sign-off then see the trunk as ordinary routed nets.
set trunk {}
set clock_port_net [[$block findBTerm clk] getNet]
dict set trunk [$clock_port_net getName] $clock_port_net
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|turn|branch_\d+|split_\d+_\d+|delay_\d+|register_head)$} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set trunk [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}

proc wire_shapes {wire} {
  set shapes {}
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc shape_text {shapes} {
  lsort [lmap shape $shapes {
    lassign $shape kind object
    list $kind [$object getName] {*}[lrange $shape 2 end]
  }]
}

set trunk_wires {}
dict for {name net} $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 945 "clock trunk net $name has no routed wire"
  }
  set shapes [wire_shapes $wire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
  }
  $wire detach
  $net setSpecial
  dict set trunk_wires $name [list $wire [shape_text $shapes]]
}

detailed_route {*}$::all_args

dict for {name net} $trunk {
  lassign [dict get $trunk_wires $name] wire text
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 946 "the router wired the held clock net $name"
  }
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
  if {[shape_text [wire_shapes $wire]] ne $text} {
    utl::error FLW 947 "clock trunk net $name came back with other shapes"
  }
}
utl::info FLW 948 "clock trunk: [dict size $trunk] nets held as special wiring through the route"

# timing of the final routing
open_extraction 5_2_route

set report [open $::env(REPORTS_DIR)/5_route_timing.rpt w]
puts $report "routed top, extracted as sign-off does it (5_2_route.spef), ps"
puts $report "hold repair: [llength $added] cells added, $resized resized, [dict size $touched] nets routed again"

# The layout mode is the one the repairs work on. Func is the mode that
# sign-off reports, and it is timed second because its exceptions cover the
# layout mode's.
set flow_mode $::env(CLUSTER_SDC_MODE)
set summary {}
set rows {}
foreach mode [list $flow_mode func] {
  set ::env(CLUSTER_SDC_MODE) $mode
  source $::env(CLUSTER_SDC)
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -scene $corner]
    set setup_tns [total_negative_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    set hold_tns [total_negative_slack -min -scene $corner]
    lappend rows [format "%-7s %-8s %+9.1f %9.1f %+9.1f %9.1f" $mode $corner $setup $setup_tns $hold $hold_tns]
    if {$mode eq "func"} {
      lappend summary [format "%s setup %+.1f (tns %.1f) hold %+.1f (tns %.1f)" $corner $setup $setup_tns $hold $hold_tns]
    }
  }

  # setup through the added cells, against the margin the repair kept
  if {$mode eq $flow_mode && [llength $added]} {
    set through {}
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
          if {[string is double -strict $slack]} {
            lappend through $slack
          }
        }
      }
    }
    set worst_through [tcl::mathfunc::min {*}$through]
    puts $report [format "worst setup slack through an added cell: %+.1f, margin %s" $worst_through $::env(ROUTED_SETUP_MARGIN)]
    if {$worst_through < $::env(ROUTED_SETUP_MARGIN)} {
      utl::warn FLW 951 [format "an added hold cell leaves %.1f ps of setup, under the margin of %s ps" $worst_through $::env(ROUTED_SETUP_MARGIN)]
    }
  }
}
puts $report ""
puts $report [format "%-7s %-8s %9s %9s %9s %9s" mode corner setup "setup tns" hold "hold tns"]
puts $report [join $rows \n]

# clock arrival, midway between early and late
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 949 "no clock arrival at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}]
}

# spare flops keep their clock pin tied until a change uses one
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_tile* $name] && ![string match $::env(SPARE_PREFIX)* $name]} {
    lappend registers $pin
  }
}
set tile_pins [get_pins u_tile*/clk]
puts $report ""
puts $report [format "%-8s %-14s %5s %7s %7s %7s %7s" corner "clock arrival" count mean min max spread]
foreach corner $::env(CORNERS) {
  set top [spread [lmap pin $registers { arrival $pin $corner }]]
  set tiles [spread [lmap pin $tile_pins { arrival $pin $corner }]]
  puts $report [format "%-8s %-14s %5d %7.1f %7.1f %7.1f %7.1f" $corner "top registers" [llength $registers] {*}$top]
  puts $report [format "%-8s %-14s %5d %7.1f %7.1f %7.1f %7.1f" $corner "tile pins" [llength $tile_pins] {*}$tiles]
  lappend summary [format "%s clock: top registers %.1f spread %.1f, tile pins %.1f spread %.1f" \
    $corner [lindex $top 0] [lindex $top 3] [lindex $tiles 0] [lindex $tiles 3]]
}
close $report
set ::env(CLUSTER_SDC_MODE) $flow_mode
utl::info FLW 950 "routed timing, func: [join $summary {; }]"
