set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

# tiles
# The ring runs east along the south row and back west along the north row,
# so tile number n sits at the column and row below.
set ring_places {{0 0} {1 0} {2 0} {3 0} {3 1} {2 1} {1 1} {0 1}}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sw_tile"} {
    continue
  }
  if {![regexp {^u_tile([0-7])$} [$inst getName] -> number]} {
    error "floorplan: tile instance [$inst getName] is not one of u_tile0 to u_tile7"
  }
  dict set tiles $number $inst
}
if {[dict size $tiles] != 8} {
  error "floorplan: found [dict size $tiles] tiles, expected 8"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# The tile's signal pins lie on tracks of its own, which match the cluster's
# only if its origin sits on a whole number of pitches of each pin layer.
# Channels are rounded down to that grid so that none grows past its width.
set grid_x 1
set grid_y 1
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set grid_x [lcm $grid_x [$layer getPitchX]]
      } else {
        set grid_y [lcm $grid_y [$layer getPitchY]]
      }
    }
  }
}
utl::info FLW 940 "tile origins on a grid of $grid_x by $grid_y database units"

set channel [expr {round($::env(CLUSTER_CHANNEL) * $dbu)}]
set strip [expr {round($::env(CLUSTER_STRIP) * $dbu)}]
set side [expr {round($::env(CLUSTER_SIDE_MARGIN) * $dbu)}]
set origin_x [expr {int(ceil(double($side) / $grid_x)) * $grid_x}]
set origin_y [expr {int(ceil(double($strip) / $grid_y)) * $grid_y}]

set column_pitch [expr {int(floor(double($tile_width + $channel) / $grid_x)) * $grid_x}]
set row_pitch [expr {int(floor(double($tile_height + $channel) / $grid_y)) * $grid_y}]

dict for {number inst} $tiles {
  lassign [lindex $ring_places $number] column row
  $inst setOrient R0
  $inst setLocation [expr {$origin_x + $column * $column_pitch}] [expr {$origin_y + $row * $row_pitch}]
  $inst setPlacementStatus FIRM
}

# keep-outs
# Rows in the vertical channels and beside the outer columns are too short for
# a tap, so no cell may be placed there. North-south nets cross on M7 instead
# and are repeated in the north margin, the row channel and the strip.
set die [$block getDieArea]
for {set row 0} {$row < 2} {incr row} {
  set bottom [expr {$origin_y + $row * $row_pitch}]
  set top [expr {$bottom + $tile_height}]
  odb::dbBlockage_create $block [$die xMin] $bottom $origin_x $top
  for {set column 0} {$column < 3} {incr column} {
    set left [expr {$origin_x + $column * $column_pitch + $tile_width}]
    odb::dbBlockage_create $block $left $bottom [expr {$left + $column_pitch - $tile_width}] $top
  }
  set east [expr {$origin_x + 3 * $column_pitch + $tile_width}]
  odb::dbBlockage_create $block $east $bottom [$die xMax] $top
}

source $::env(CLUSTER_PINS_TCL)
