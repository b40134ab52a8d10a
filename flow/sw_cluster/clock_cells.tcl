# Clock cells of the trunk and the balancing step. The flow sources these
# files inside a procedure, so the shared variables are global.
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_buffer {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# buffer driving the loads on its new output net
proc drive {inst net loads} {
  [input_of $inst] connect $net
  set out [clock_net [$inst getName]_out]
  [output_of $inst] connect $out
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  return $out
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
