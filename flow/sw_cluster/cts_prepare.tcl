set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# The tiles are clocked by a trunk of their own, built after the register
# tree, so their clock pins leave the clock net before the tree builder runs.
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin ne "NULL" && [$pin getNet] eq $clock_net} {
    $pin disconnect
    incr detached
  }
}
if {$detached != 8} {
  error "cts_prepare: detached $detached tile clock pins, expected 8"
}

# The register tree starts from a head buffer at the centre of its sinks,
# which the trunk reaches later. A tree grown from the north clock pin spent
# about 70 ps more on the way down to the strip.
set sinks {}
set x_sum 0
set y_sum 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lappend sinks $iterm
  set location [[$iterm getInst] getLocation]
  set x_sum [expr {$x_sum + [lindex $location 0]}]
  set y_sum [expr {$y_sum + [lindex $location 1]}]
}
set head [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)] clock_register_head]
$head setLocation [expr {round($x_sum / [llength $sinks])}] [expr {round($y_sum / [llength $sinks])}]
$head setPlacementStatus PLACED
set register_net [odb::dbNet_create $block clock_registers]
$register_net setSigType CLOCK
foreach sink $sinks {
  $sink disconnect
  $sink connect $register_net
}
[$head findITerm A] connect $clock_net
[$head findITerm Y] connect $register_net
detailed_placement
utl::info FLW 941 "register tree head at [$head getLocation] for [llength $sinks] sinks; tile clock pins detached: $detached"
