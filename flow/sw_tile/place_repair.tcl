# Port buffering skipped some inputs (south_out_scalar_credit fed a full
# adder straight from its pin), and sign-off wants a buffer at every port.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first_master getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
  incr added
}
utl::info FLW 941 "$added input ports buffered"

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
