source $::env(CLOCK_CELLS_TCL)
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
if {$trunk_master eq "NULL"} {
  error "clock trunk: CLOCK_TRUNK_CELL is not in the library"
}

# tiles by row and column, from their positions
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
set row_ys [lsort -integer -unique [lmap tile $tiles { [$tile getBBox] yMin }]]
set column_xs [lsort -integer -unique [lmap tile $tiles { [$tile getBBox] xMin }]]
if {[llength $row_ys] != 2 || [llength $column_xs] != 4} {
  error "clock trunk: tiles stand in [llength $row_ys] rows and [llength $column_xs] columns, expected 2 and 4"
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The clock pins lie on each tile's north edge, so the south row's pins face
# the row channel and the north row's the north margin. Each branch runs
# along one of them, its buffers a row above the pins.
set pins {}
foreach tile $tiles {
  set row [lsearch $row_ys [[$tile getBBox] yMin]]
  set column [lsearch $column_xs [[$tile getBBox] xMin]]
  set pin [$tile findITerm clk]
  lassign [center [$pin getBBox]] x y
  dict set pins $row $column [list $pin $x [expr {[[$tile getBBox] yMax] / double($dbu) + 1.5 * $site_height / double($dbu)}]]
}

# root buffer at the clock pin, in the north margin
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [center [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]] port_x port_y
set north_y [lindex [dict get $pins 1 0] 2]
set channel_y [lindex [dict get $pins 0 0] 2]
set root [clock_buffer $trunk_master clock_root $port_x $north_y]
set root_net [drive $root $port_net {}]

# The trunk turns at the middle of the row channel, from where the north
# branch and the register tree's head lie about the same distance away.
set tree_head [$block findInst clock_register_head]
if {$tree_head eq "NULL"} {
  error "clock trunk: the register tree has no head"
}
set middle_x [expr {([lindex [dict get $pins 0 1] 1] + [lindex [dict get $pins 0 2] 1]) / 2.0}]
set turn [clock_buffer $trunk_master clock_turn $middle_x $channel_y]
set turn_net [drive $turn $root_net {}]
[input_of $tree_head] disconnect
[input_of $tree_head] connect $turn_net

# one branch a row, its head over the middle channel and two splits over the
# outer channels, each split driving two tile pins
foreach row {0 1} {
  set row_pins [dict get $pins $row]
  set y [lindex [dict get $row_pins 0] 2]
  set head [clock_buffer $trunk_master clock_branch_$row $middle_x $y]
  set head_net [drive $head $turn_net {}]
  foreach pair {{0 1} {2 3}} {
    lassign $pair left right
    set x [expr {([lindex [dict get $row_pins $left] 1] + [lindex [dict get $row_pins $right] 1]) / 2.0}]
    set split [clock_buffer $trunk_master clock_split_${row}_$left$right $x $y]
    drive $split $head_net [lmap column $pair { lindex [dict get $row_pins $column] 0 }]
  }
}

detailed_placement
set ::clock_estimate -placement
source $::env(CLOCK_BALANCE_TCL)
