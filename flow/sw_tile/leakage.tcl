utl::info FLW 950 "threshold recovery on the routed tile"
set block [ord::get_db_block]

# flavour twins of one footprint
# A swap keeps the wires only where the twin has the same outline, pin shapes
# and routing-layer obstructions. In the kit only the implant layers differ.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc flavour_twin {master flavour} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t)_(?:SL|L|R)$} $name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_$flavour]
  if {$twin eq "NULL" || [get_lib_cells -quiet */${base}_$flavour] eq ""} {
    return ""
  }
  if {[master_shapes $master] ne [master_shapes $twin]} {
    utl::warn FLW 951 "$name and [$twin getName] differ in outline or pins, not swapped"
    return ""
  }
  return [$twin getName]
}

# cells that keep their flavour
# The tree and every clock sink stay, because the clock pin load of a register
# differs between flavours and would move the insertion delay.
set kept [dict create]
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $kept [$inst getName]]} {
      continue
    }
    dict set kept [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}

# The logic from the registers to the output ports stays as well. The port
# budgets count from a reference register that each timing session picks by
# the corners it loads, and the output slack at SS moved by about 20 ps
# between this session and one of the slow corner alone.
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $kept [$inst getName]]} {
      continue
    }
    dict set kept [$inst getName] 1
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}
utl::info FLW 957 "[dict size $kept] cells of the clock tree, its sinks and the output paths kept"

# timing on the flow's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The port budgets were set on the tree as estimated at the clock tree step.
# They are read again so that they count from the routed tree's mean clock
# arrival, as in sign-off.
set ::clock_tree_built 1
source $::env(TILE_SDC)

proc cell_slack {name} {
  set slack 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}
}

proc flavour_report {label} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] && [get_lib_cells -quiet */$master] ne ""} {
      dict incr counts $flavour
    }
  }
  utl::info FLW 952 [format "%s: R %d, L %d, SL %d; setup %.2f ps, hold %.2f ps" $label \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [sta::worst_slack -max] [sta::worst_slack -min]]

  set bins [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e20} {
      dict incr bins [expr {min(int(floor($slack / 10.0)) * 10, 200)}]
    }
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    utl::info FLW 953 [format "%s: setup slack from %d ps, %d ends" $label $bin [dict get $bins $bin]]
  }
  report_power -corner slow
}

flavour_report before

# candidates in order of slack, most first
set margin $::env(LEAKAGE_SETUP_MARGIN)
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $kept $name] || [$inst isDoNotTouch] || [$master isBlock]
      || ![regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> flavour]
      || [get_lib_cells -quiet */[$master getName]] eq ""} {
    continue
  }
  set slack [cell_slack $name]
  if {$slack >= $margin} {
    lappend candidates [list $name $flavour $slack]
  }
}
set candidates [lsort -real -decreasing -index 2 $candidates]
utl::info FLW 954 "[llength $candidates] cells with $margin ps of setup slack or more"

# swaps
# Each swap must leave its own paths the margin, and may not lower the worst
# setup slack, the worst hold slack or add a slew, load or fanout violation.
set setup_floor [sta::worst_slack -max]
set hold_floor [sta::worst_slack -min]
set violations [limit_violations]
set twins [dict create]
set swaps [dict create]
set start [clock seconds]
foreach candidate $candidates {
  lassign $candidate name flavour
  set master [[$block findInst $name] getMaster]
  set original [$master getName]
  set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
  foreach target $targets {
    if {![dict exists $twins $original/$target]} {
      dict set twins $original/$target [flavour_twin $master $target]
    }
    set twin [dict get $twins $original/$target]
    if {$twin eq "" || [cell_slack $name] < $margin} {
      continue
    }
    replace_cell $name $twin
    if {[cell_slack $name] >= $margin && [sta::worst_slack -max] >= $setup_floor
        && [sta::worst_slack -min] >= $hold_floor && [limit_violations] <= $violations} {
      dict incr swaps "$flavour to $target"
      break
    }
    replace_cell $name $original
  }
}
dict for {kind count} $swaps {
  utl::info FLW 955 "$kind: $count cells"
}
utl::info FLW 956 "swaps took [expr {[clock seconds] - $start}] s"

flavour_report after
