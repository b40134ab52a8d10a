set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set pin_layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {9 * $track_pitch}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Places the names at pin_pitch centred on x, each on an M5 track.
proc place_row {names center y layer pin_pitch track_offset track_pitch} {
  set first [expr {$center - ([llength $names] - 1) * $pin_pitch / 2.0}]
  set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
  set x $first
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}

# column centres from the south row of tiles
set column_centers {}
for {set number 0} {$number < 4} {incr number} {
  set box [[$block findInst u_tile$number] getBBox]
  lappend column_centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# south edge
# Each channel's pins sit under its tile column, in the order of the pin table.
source $::env(CLUSTER_SOUTH_PINS)
set channel_pins {}
foreach entry $south_pins {
  lassign $entry channel slot name
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of the south pin order is not a port"
  }
  dict lappend channel_pins $channel $name
}
dict for {channel names} $channel_pins {
  place_row $names [lindex $column_centers $channel] 0 $pin_layer $pin_pitch $track_offset $track_pitch
}

# north edge, scan chains of the tiles in each column
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach tile [list $column [expr {7 - $column}]] {
    for {set bit [expr {16 * $tile}]} {$bit < 16 * $tile + 16} {incr bit} {
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  place_row $names [lindex $column_centers $column] $die_top $pin_layer $pin_pitch $track_offset $track_pitch
}

# north edge, slave, clock, resets and the top's own chains over the middle channel
set names {}
foreach pattern {hsel hready htrans* hwrite hsize* hburst* hprot* hmastlock haddr* hwdata*} {
  lappend names {*}[ports_matching $pattern]
}
lappend names hresetn rst_n clk scan_en
for {set bit 128} {$bit < 140} {incr bit} {
  lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach pattern {hreadyout hresp hrdata*} {
  lappend names {*}[ports_matching $pattern]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_row $names $middle $die_top $pin_layer $pin_pitch $track_offset $track_pitch
