# The flow sources this file twice. After the floorplan it swaps the top's
# flops for scan flops of the same flavour; after global placement it stitches
# them into the top's own chains by location.
set block [ord::get_db_block]
set db [ord::get_db]
set first_chain $::env(CLUSTER_FIRST_CHAIN)
set chain_count $::env(CLUSTER_SCAN_CHAINS)
set chain_limit $::env(CLUSTER_SCAN_LENGTH)

# The synchronizer flops stay plain, so that no chain ends on a first stage.
set plain_pattern $::env(CLUSTER_SCAN_SKIP)

# An input that the RTL leaves unread may have no net yet.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

if {![llength $scan_flops]} {
  # swap
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    set name [$inst getName]
    if {[string match $plain_pattern $name]} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 930 "$swapped flops swapped for scan flops"

  # constraints on the old flops' pins went with them
  source $::env(CLUSTER_SDC)
  return
}

# stitch
# Chains take equal shares of the flops in stripes from west to east. Each
# runs down the west half of its stripe and up the east half.
set flops [lsort -integer -index 1 [lmap inst $scan_flops {list $inst {*}[$inst getLocation]}]]
set share [expr {int(ceil([llength $flops] / double($chain_count)))}]
if {$share > $chain_limit} {
  utl::error FLW 932 "chains of $share flops, over $chain_limit"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $stripe $half end]]
  set bit [expr {$first_chain + $chain}]

  set previous [port_net "scan_in\[$bit\]"]
  foreach entry [concat $down $up] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan output low. The port, or the buffer in front of it,
  # now takes the last flop of the chain, and the tie cell goes.
  set output [$block findBTerm "scan_out\[$bit\]"]
  set tied [$output getNet]
  set driver ""
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    $output disconnect
    $output connect $previous
  }
  if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
    odb::dbInst_destroy $tie
  }
  utl::info FLW 933 "chain $bit: [llength $stripe] flops"
}
