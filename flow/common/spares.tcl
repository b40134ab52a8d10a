# Spare cells for later metal-only changes, placed after global placement and
# scan stitching, before the clock tree. Every input of a group is tied to the
# group's TIELO, every output is left open, and the cells and tie nets are
# dont_touch, so that no repair sizes, buffers or removes them. The flops keep
# their clock pin tied as well, which keeps them out of the clock tree and out
# of the scan chains until a change clocks and stitches one.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

proc spare_masters {content flavour} {
  set masters {}
  foreach {kind count} $content {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 960 "spares: no cell ${kind}_ASAP7_75t_$flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list [string tolower [regsub {x.*$} $kind {}]]_$index $master]
    }
  }
  return $masters
}

# One group: the cells side by side from the given point, the tie cell first.
# Detailed placement legalizes them with the rest.
proc add_group {name masters x y} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
  set tie [odb::dbInst_create $block $tie_master ${name}_tielo]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach entry $masters {
    lassign $entry kind master
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  $tie_net setDoNotTouch 1
  return [llength $cells]
}

# logic to follow: standard cells of the netlist, taps, fill and tiles left out
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend logic [list $x $y]
}
if {![llength $logic]} {
  utl::error FLW 961 "spares: no placed logic"
}

# Grid. The core is cut into square bins, and the groups go to the bins in
# proportion to the cells that global placement put there, so the reserve
# follows the logic. Within a bin they sit at cells spread from its centroid
# out, which keeps them off the macros and their halos.
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set bins [dict create]
foreach point $logic {
  lassign $point x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $point
}
set group_count $::env(SPARE_GROUPS)
set shares {}
set given 0
dict for {key points} $bins {
  set exact [expr {double($group_count) * [llength $points] / [llength $logic]}]
  set whole [expr {int(floor($exact))}]
  incr given $whole
  lappend shares [list $key $whole [expr {$exact - $whole}]]
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set index 0} {$given < $group_count} {incr index} {
  lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
  incr given
}

set grid_masters [spare_masters $::env(SPARE_GROUP) $::env(SPARE_FLAVOUR)]
set group 0
set cells 0
foreach share [lsort -index 0 $shares] {
  lassign $share key count
  if {!$count} {
    continue
  }
  set points [dict get $bins $key]
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set order [lsort -integer -index 2 [lmap point $points {
    lassign $point x y
    list $x $y [expr {abs($x - $cx) + abs($y - $cy)}]
  }]]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $order [expr {$index * [llength $order] / $count}]] x y
    incr cells [add_group [format "%sg%03d" $prefix $group] $grid_masters $x $y]
    incr group
  }
}
utl::info FLW 962 "spares: $group groups on the grid, $cells cells"

# Groups beside the registers that a later change is most likely to touch,
# spread along them in x. Each set names its registers, its group count and
# the group's content.
proc near_groups {tag patterns count content flavour} {
  set block [ord::get_db_block]
  set anchors {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend anchors [$inst getLocation]
        break
      }
    }
  }
  if {![llength $anchors]} {
    utl::error FLW 963 "spares: no register matches $patterns"
  }
  set anchors [lsort -integer -index 0 $anchors]
  set masters [spare_masters $content $flavour]
  set cells 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $anchors [expr {$index * [llength $anchors] / $count}]] x y
    incr cells [add_group [format "%s%s%02d" $::env(SPARE_PREFIX) $tag $index] $masters $x $y]
  }
  utl::info FLW 964 "spares: $count groups at [llength $anchors] registers matching $patterns, $cells cells"
}

foreach set [split [string trim [expr {[info exists ::env(SPARE_NEAR_SETS)] ? $::env(SPARE_NEAR_SETS) : ""}]]] {
  if {$set eq ""} {
    continue
  }
  near_groups $set $::env(SPARE_${set}_REGISTERS) $::env(SPARE_${set}_GROUPS) $::env(SPARE_${set}_GROUP) $::env(SPARE_NEAR_FLAVOUR)
}

# supply pins of the new cells, by the grid's own rules
global_connect
