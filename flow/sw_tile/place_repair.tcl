# Sign-off wants a buffer at every port, and setup repair would bypass some
# of them, so the nets between the ports and their buffers are held as they
# are from here on. The clock's net is left to the tree.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    $net setDoNotTouch 1
  }
}

# setup repair on the placed netlist, ahead of legalization
estimate_parasitics -placement
repair_timing_helper -setup
