# The flow sources this file twice. After the floorplan it swaps every flop for
# a scan flop of the same threshold flavor; after global placement it stitches
# the chains by location.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(TILE_SCAN_CHAINS)
set chain_limit $::env(TILE_SCAN_LENGTH)
set skipped {}
if {[info exists ::env(SCAN_SKIP_INSTANCES)]} {
  set skipped $::env(SCAN_SKIP_INSTANCES)
}

proc is_skipped {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Drops a net that drives nothing any more, with the tie cell or buffer behind it.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set upstream ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set upstream [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  if {$upstream ne ""} {
    remove_unloaded $upstream
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

if {![llength $scan_flops]} {
  # swap
  set scan_enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master_name -> flavor]} {
      continue
    }
    set name [$inst getName]
    if {[is_skipped $name $skipped]} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 920 "$swapped flops swapped for scan flops"
  return
}

# Stitch. Chains take equal shares of the flops in stripes from west to east,
# matching the scan pins, which run west to east along the north edge. Each
# chain runs down the west half of its stripe and back up the east half, so
# that it starts and ends at the north edge.
set flops {}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set share [expr {int(ceil([llength $flops] / double($chain_count)))}]
if {$share > $chain_limit} {
  utl::error FLW 922 "chains of $share flops, over $chain_limit"
}

# Scan ports get a buffer of their own at the end of the chain next to them,
# as the port buffers of the flow skip ports that the RTL leaves unread or tied.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc add_buffer {block master name location input output} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $stripe $half end]]
  set order [lmap entry [concat $down $up] {lindex $entry 0}]

  set first_net [odb::dbNet_create $block scan_chain_in_$chain]
  add_buffer $block $buffer_master scan_in_buffer_$chain [[lindex $order 0] getLocation] \
    [port_net $block scan_in\[$chain\]] $first_net
  set previous $first_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output is tied low in the RTL. The port leaves the tie, which
  # goes if nothing else needs it, and takes the last flop of the chain.
  set output [$block findBTerm scan_out\[$chain\]]
  set tied [$output getNet]
  $output disconnect
  remove_unloaded $tied
  set output_net [odb::dbNet_create $block scan_chain_out_$chain]
  $output connect $output_net
  add_buffer $block $buffer_master scan_out_buffer_$chain [[lindex $order end] getLocation] $previous $output_net
  utl::info FLW 923 "chain $chain: [llength $order] flops"
}

# the port buffers join the supply nets that the grid made
global_connect
