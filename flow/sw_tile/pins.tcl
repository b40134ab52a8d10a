# Facing ports share a track across the channel between two tiles, so every
# mesh link is a straight wire: north_out[i] sits at the x of south_in[i] and
# east_out[i] at the y of west_in[i].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc bits {port} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[regexp "^${port}\\\[(\\d+)\\\]$" $name -> index]} {
      lappend names [list $index $name]
    }
  }
  if {![llength $names]} {
    utl::error FLW 911 "no port $port"
  }
  lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}
}

# Pairs the ports of one edge with those of the opposite edge, bit by bit,
# alternating between the outgoing and the incoming link.
proc link_pairs {here there} {
  set pairs {}
  foreach network {vector scalar} {
    foreach field {data valid credit} {
      foreach out_near [bits ${here}_out_${network}_$field] in_far [bits ${there}_in_${network}_$field] \
              in_near [bits ${here}_in_${network}_$field] out_far [bits ${there}_out_${network}_$field] {
        lappend pairs [list $out_near $in_far] [list $in_near $out_far]
      }
    }
  }
  return $pairs
}

# pins on the platform's pin layers, three tracks apart
set vertical_layer M5
set vertical_pitch 0.048
set vertical_offset 0.012
set horizontal_layer M4
set horizontal_pitch 0.048
set horizontal_offset 0.012
set spacing 3

# A slot of a row of slots centered on an edge, on the layer's tracks.
proc column {slot count pitch offset extent spacing} {
  set start [expr {round(($extent / 2 - $count * $spacing * $pitch / 2 - $offset) / $pitch)}]
  expr {$offset + ($start + $slot * $spacing) * $pitch}
}

# north and south: links centered over the vertical channel, with the clock
# entering at the middle of the group
set pairs [link_pairs north south]
set middle [expr {[llength $pairs] / 2}]
set slots [expr {[llength $pairs] + 1}]
set slot 0
foreach pair $pairs {
  if {$slot == $middle} {
    set x [column $slot $slots $vertical_pitch $vertical_offset $die_width $spacing]
    place_pin -pin_name clk -layer $vertical_layer -location [list $x $die_height] -force_to_die_boundary
    incr slot
  }
  lassign $pair north south
  set x [column $slot $slots $vertical_pitch $vertical_offset $die_width $spacing]
  place_pin -pin_name $north -layer $vertical_layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name $south -layer $vertical_layer -location [list $x 0] -force_to_die_boundary
  incr slot
}
set link_west [column 0 $slots $vertical_pitch $vertical_offset $die_width $spacing]
set link_east [column [expr {$slots - 1}] $slots $vertical_pitch $vertical_offset $die_width $spacing]

# east and west: links centered on the horizontal channel
set pairs [link_pairs east west]
set slot 0
foreach pair $pairs {
  lassign $pair east west
  set y [column $slot [llength $pairs] $horizontal_pitch $horizontal_offset $die_height $spacing]
  place_pin -pin_name $east -layer $horizontal_layer -location [list $die_width $y] -force_to_die_boundary
  place_pin -pin_name $west -layer $horizontal_layer -location [list 0 $y] -force_to_die_boundary
  incr slot
}

# Configuration ring in and out alternate at one place near the north-west
# corner, so that each ring hop spans exactly one tile pitch.
set ring {}
foreach field {valid write tile address data error} {
  foreach near [bits config_in_$field] far [bits config_out_$field] {
    lappend ring $near $far
  }
}
lappend ring rst_n config_rst_n {*}[bits tile_id] scan_en
set x [expr {$vertical_offset + $vertical_pitch * round((4.0 - $vertical_offset) / $vertical_pitch)}]
foreach name $ring {
  place_pin -pin_name $name -layer $vertical_layer -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $spacing * $vertical_pitch}]
}
set ring_east $x

# Scan pins sit in pairs spread over the rest of the north edge, west to east
# in chain order, so that each chain starts and ends near its own pair.
set chains [llength [bits scan_in]]
set stretches [list [list $ring_east [expr {$link_west - 1.0}]] [list [expr {$link_east + 1.0}] [expr {$die_width - 4.0}]]]
set room 0.0
foreach stretch $stretches {
  set room [expr {$room + [lindex $stretch 1] - [lindex $stretch 0]}]
}
set step [expr {$room / $chains}]
set position [expr {$step / 2}]
foreach scan_input [bits scan_in] scan_output [bits scan_out] {
  set offset $position
  foreach stretch $stretches {
    lassign $stretch from to
    if {$offset < $to - $from} {
      break
    }
    set offset [expr {$offset - ($to - $from)}]
  }
  set x [expr {$vertical_offset + $vertical_pitch * round(($from + $offset - $vertical_offset) / $vertical_pitch)}]
  place_pin -pin_name $scan_input -layer $vertical_layer -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $spacing * $vertical_pitch}]
  place_pin -pin_name $scan_output -layer $vertical_layer -location [list $x $die_height] -force_to_die_boundary
  set position [expr {$position + $step}]
}
