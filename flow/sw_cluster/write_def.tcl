read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Synthesis named the shared tie-low net after the tied port scan_out[128],
# which the chain stitching took over. A net named after a port it does not
# reach reads as that port's net, with two drivers, so it is renamed.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename net_[regsub -all {\W} [$net getName] _]
  }
}

write_def $::env(LAYOUT_DEF)
