# Each bank is a 2 x 2 group centered in its own quadrant of the core. The low
# word sits in the west column (R0, pins west) and the high word in the east
# column (MY, pins east), with deep half 0 below half 1, so that each deep
# select sees both of its inputs on one side of the group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend memories $inst
  }
}
if {[llength $memories] != 16} {
  utl::error FLW 901 "expected 16 fakeram7_128x64 instances, found [llength $memories]"
}

set master [[lindex $memories 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
# The first pin of a macro lies 48 nm above its lower edge, where the router
# cannot reach it beside an abutting macro, so the two macros of a column
# stand one grid step apart.
set seam 2.16
set group_width [expr {2 * $macro_width}]
set group_height [expr {2 * $macro_height + $seam}]

# groups on a grid of eight sites and eight rows
set x_step 0.432
set y_step 2.16
proc on_grid {value origin step} {
  expr {$origin + $step * round(($value - $origin) / $step)}
}
set west_x [on_grid [expr {$core_x + ($core_width / 2 - $group_width) / 2}] $core_x $x_step]
set east_x [on_grid [expr {$core_x + $core_width / 2 + ($core_width / 2 - $group_width) / 2}] $core_x $x_step]
set south_y [on_grid [expr {$core_y + ($core_height / 2 - $group_height) / 2}] $core_y $y_step]
set north_y [on_grid [expr {$core_y + $core_height / 2 + ($core_height / 2 - $group_height) / 2}] $core_y $y_step]

# bank to quadrant
set group_x [list $west_x $east_x $west_x $east_x]
set group_y [list $south_y $south_y $north_y $north_y]

foreach inst $memories {
  set name [$inst getName]
  if {![regexp {u_bank(\d)\W+u_half(\d)\W+u_ram_(low|high)} $name -> bank half word]} {
    utl::error FLW 902 "no bank, half and word in the macro name $name"
  }
  set y [expr {[lindex $group_y $bank] + $half * ($macro_height + $seam)}]
  if {$word eq "low"} {
    set x [lindex $group_x $bank]
    set orientation R0
  } else {
    set x [expr {[lindex $group_x $bank] + $macro_width}]
    set orientation MY
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Rows shorter than the tap step beside a macro would get no tap, so every
# channel that the groups leave must stay wider than that.
set halo $::env(MACRO_ROWS_HALO_X)
set channels [list \
  [expr {$west_x - $core_x - $halo}] \
  [expr {$east_x - $west_x - $group_width - 2 * $halo}] \
  [expr {$core_x + $core_width - $east_x - $group_width - $halo}]]
foreach channel $channels {
  if {$channel < 14.0} {
    utl::error FLW 903 [format "a channel beside the macros is %.2f um wide, under 14 um" $channel]
  }
}
puts [format "macro groups at x %.3f %.3f, y %.3f %.3f; channels %s um" \
  $west_x $east_x $south_y $north_y [join [lmap channel $channels {format %.2f $channel}] " "]]
