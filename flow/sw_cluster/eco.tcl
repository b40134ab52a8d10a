# The layout tool's interpreter may start without the system's package path,
# so the path is taken from tclsh when tcllib is not found.
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

set results $::env(ECO_RESULTS)
file mkdir $results
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "1"}]
set prefix $::env(SPARE_PREFIX)
if {$prefix eq ""} {
  utl::error FLW 970 "eco: SPARE_PREFIX is empty"
}

# libraries by corner
set corners {slow typical fast}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners {*}$corners
foreach corner $corners kit {SS TT FF} {
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                    OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $::env(TILE_VIEWS)/sw_tile_$corner.lib
}

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired
  }
}
if {!$trial && !$wired} {
  utl::error FLW 971 "eco: $::env(ECO_BASE) has no routed wire (a placed base runs with ECO_TRIAL=1)"
}

# cells as they stand, compared again at the end
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set cells_before [cell_state $block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gap {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# distance from a cell to the nearest pin of a net
proc net_gap {net inst} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [gap $inst [$iterm getInst]]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc um {dbu_value} {
  format %.1f [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tie_net {net} {
  set driver [driver_of $net]
  expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# A spare is free while its inputs are tied or open and its outputs drive nothing.
proc spare_fault {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![tie_net $net]} {
      return "input $pin is on [$net getName], which no tie cell drives"
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return "output $pin drives [$net getName]"
    }
  }
  return ""
}

# A name is looked up as given, with its brackets escaped as the database
# keeps names from the netlist, and without escapes.
proc find_object {kind name} {
  foreach form [list $name [string map {\[ \\\[ \] \\\]} $name] [string map {\\ {}} $name]] {
    set object [[ord::get_db_block] find$kind $form]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# patch
set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle
foreach key {cells nets_new reconnect registers} {
  if {![dict exists $patch $key]} {
    dict set patch $key {}
  }
}

set new_nets {}
foreach name [dict get $patch nets_new] {
  if {[find_object Net $name] ne "NULL" || [dict exists $new_nets $name]} {
    utl::error FLW 972 "eco: new net $name exists already"
  }
  dict set new_nets $name 1
}

proc patch_net {name} {
  if {[dict exists $::new_nets $name]} {
    return $name
  }
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    utl::error FLW 973 "eco: no net $name, and the patch does not create it"
  }
  if {[$net isSpecial]} {
    utl::error FLW 974 "eco: $name is a supply or special net"
  }
  return [$net getName]
}

proc patch_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    utl::error FLW 975 "eco: [$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin"
  }
  return $iterm
}

# Every name is checked before the first change, so that a bad patch leaves
# the base untouched.
set spares {}
set connections {}
foreach cell [dict get $patch cells] {
  set inst [find_object Inst [dict get $cell instance]]
  if {$inst eq "NULL"} {
    utl::error FLW 976 "eco: no instance [dict get $cell instance]"
  }
  set name [$inst getName]
  if {![string match $prefix* $name]} {
    utl::error FLW 977 "eco: $name is no spare cell"
  }
  if {[dict exists $spares $name]} {
    utl::error FLW 978 "eco: spare $name is used twice"
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $cell master] && [dict get $cell master] ne $master && ![string match [dict get $cell master]_* $master]} {
    utl::error FLW 979 "eco: $name is $master, not [dict get $cell master]"
  }
  set fault [spare_fault $inst]
  if {$fault ne ""} {
    utl::error FLW 980 "eco: spare $name is not free: $fault"
  }
  dict set spares $name $inst
  dict for {pin net_name} [dict get $cell pins] {
    lappend connections [list [patch_pin $inst $pin] [patch_net $net_name]]
  }
}

foreach entry [dict get $patch reconnect] {
  if {[dict exists $entry port]} {
    set port [find_object BTerm [dict get $entry port]]
    if {$port eq "NULL" || [$port getIoType] ne "OUTPUT"} {
      utl::error FLW 976 "eco: no output port [dict get $entry port]"
    }
    lappend connections [list $port [patch_net [dict get $entry net]]]
    continue
  }
  set inst [find_object Inst [dict get $entry instance]]
  if {$inst eq "NULL"} {
    utl::error FLW 976 "eco: no instance [dict get $entry instance]"
  }
  if {[string match $prefix* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
    utl::error FLW 981 "eco: spare [$inst getName] is reconnected but not among the cells"
  }
  lappend connections [list [patch_pin $inst [dict get $entry pin]] [patch_net [dict get $entry net]]]
}

set registers {}
foreach entry [dict get $patch registers] {
  set inst [find_object Inst [dict get $entry instance]]
  if {$inst eq "NULL" || ![dict exists $spares [$inst getName]]} {
    utl::error FLW 982 "eco: register [dict get $entry instance] is not among the cells"
  }
  if {![is_flop $inst] || [dict get $entry clock] ne "leaf" || [dict get $entry scan] ne "stitch"} {
    utl::error FLW 983 "eco: register [$inst getName] must be a flop with clock leaf and scan stitch"
  }
  foreach connection $connections {
    set iterm [lindex $connection 0]
    if {[$iterm getTypeName] eq "dbITerm" && [$iterm getInst] eq $inst && [[$iterm getMTerm] getName] in {CLK SI SE}} {
      utl::error FLW 984 "eco: the patch wires [$inst getName]/[[$iterm getMTerm] getName], which this stage connects"
    }
  }
  dict set registers [$inst getName] [list $inst [dict get $entry rtl_name]]
}
dict for {name inst} $spares {
  if {[is_flop $inst] && ![dict exists $registers $name]} {
    utl::error FLW 985 "eco: spare flop $name has no entry under registers"
  }
}

# clock leaves
# A leaf is a net that clocks flops and is driven by a buffer of the tree.
# Before the tree is built the flops hang on the clock net itself, and the
# trial takes that.
set clock_nets {}
set leaves {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [tie_net $net]} {
    continue
  }
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop $inst] && ![string match $prefix* [$inst getName]]} {
      set clocks_flops 1
      break
    }
  }
  if {!$clocks_flops} {
    continue
  }
  lappend clock_nets $net
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
    lappend leaves $net
  }
}
set clock_tree_built [expr {[llength $leaves] > 0}]
if {!$clock_tree_built} {
  if {!$trial} {
    utl::error FLW 986 "eco: no buffer of a clock tree drives the flops of a routed base"
  }
  set leaves $clock_nets
}

# scan chains of the top's own logic
proc loads_through {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc next_flop {net} {
  foreach iterm [loads_through $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < $::env(CLUSTER_SCAN_CHAINS)} {incr chain} {
  set bit [expr {$::env(CLUSTER_FIRST_CHAIN) + $chain}]
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 987 "eco: no net on scan_in\[$bit\]"
  }
  set flops {}
  set seen {}
  set flop [next_flop [$port getNet]]
  while {$flop ne ""} {
    if {[dict exists $seen [$flop getName]]} {
      utl::error FLW 987 "eco: chain $bit loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  dict set chains $bit $flops
}

# scan enable nets, through the buffers from the port
set enable_nets {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets current]
  set enables 0
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      set enables 1
    }
  }
  if {$enables} {
    lappend enable_nets $current
  }
}

# Every pin and port moves through here, so that each net it leaves or joins
# is routed again. Spares and tie nets are dont_touch, which holds only for
# the move.
set changed {}
set moved_terms {}
proc move_pin {term net} {
  set old [$term getNet]
  if {$old eq $net} {
    return
  }
  set objects [list $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  if {[$term getTypeName] eq "dbITerm"} {
    lappend objects [$term getInst]
  }
  set flags [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  foreach object $objects flag $flags {
    $object setDoNotTouch $flag
  }

  # A net named after a port that it no longer reaches would read as that
  # port's net, so it is renamed the way the DEF writer renames such nets.
  if {$old ne "NULL"} {
    if {[$term getTypeName] eq "dbBTerm" && [$old getName] eq [$term getName]} {
      $old rename net_[regsub -all {\W} [$old getName] _]
    }
    dict set ::changed [$old getName] $old
  }
  dict set ::changed [$net getName] $net
  dict set ::moved_terms $term 1
}

# apply
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {!$trial} {
  global_route -start_incremental
}

foreach name [dict keys $new_nets] {
  odb::dbNet_create $block $name
}
foreach connection $connections {
  lassign $connection term name
  move_pin $term [$block findNet $name]
}

set register_rows {}
dict for {name entry} $registers {
  lassign $entry inst rtl_name

  # clock from the nearest leaf
  set leaf ""
  foreach net $leaves {
    set distance [net_gap $net $inst]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  move_pin [$inst findITerm CLK] $leaf

  # scan enable from the nearest net of its tree
  set enable ""
  foreach net $enable_nets {
    set distance [net_gap $net $inst]
    if {$enable eq "" || $distance < $enable_distance} {
      set enable $net
      set enable_distance $distance
    }
  }
  if {$enable eq ""} {
    utl::error FLW 988 "eco: no net of the scan_en tree reaches an SE pin"
  }
  move_pin [$inst findITerm SE] $enable

  # The chain is cut in front of the nearest flop that has room, and the new
  # flop takes its place, SI from what fed that flop and QN on to its SI.
  set cut ""
  dict for {bit flops} $chains {
    if {[llength $flops] >= $::env(CLUSTER_SCAN_LENGTH)} {
      continue
    }
    foreach flop $flops {
      set distance [gap $flop $inst]
      if {$cut eq "" || $distance < $cut_distance} {
        set cut $flop
        set cut_distance $distance
        set cut_bit $bit
      }
    }
  }
  if {$cut eq ""} {
    utl::error FLW 989 "eco: no chain has room under the limit of $::env(CLUSTER_SCAN_LENGTH) flops"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
  }
  move_pin [$inst findITerm SI] [[$cut findITerm SI] getNet]
  move_pin [$cut findITerm SI] $output
  set flops [dict get $chains $cut_bit]
  set position [lsearch -exact $flops $cut]
  dict set chains $cut_bit [linsert $flops $position $inst]

  lappend register_rows [list $name $rtl_name [$leaf getName] [um $leaf_distance] $cut_bit $position \
    [llength [dict get $chains $cut_bit]] [$cut getName] [um $cut_distance] [$enable getName] [um $enable_distance]]
  utl::info FLW 990 "eco: $name ($rtl_name) on leaf [$leaf getName] at [um $leaf_distance] um, chain $cut_bit before [$cut getName], SE from [$enable getName]"
}

# timing of the changed netlist
# The response registers' setup reserve is a margin of the base layout only,
# so the change is timed without it.
unset -nocomplain ::env(CLUSTER_RESPONSE_RESERVE)
set ::clock_tree_built $clock_tree_built
source $::env(PLATFORM_DIR)/setRC.tcl

# The layout mode differs from func only where func sets scan_en and cuts the
# chain ports, so those are taken back before its constraints are read.
set timing_mode ""
proc use_mode {name} {
  if {$name eq $::timing_mode} {
    return
  }
  if {$name eq "layout"} {
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
  }
  set ::env(SIGNOFF_MODE) $name
  source $::env(CLUSTER_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set ::timing_mode $name
}
use_mode func

# Before the route the held nets keep the parasitics extracted with the base
# and only the changed nets are estimated. Estimates alone move the clock tree
# enough to misjudge hold at the new flop by more than 15 ps.
proc spef_without {source names target} {
  set input [open $source]
  set output [open $target w]
  set map {}
  set part head
  set keep 1
  while {[gets $input line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set part map
    } elseif {[regexp {^\*(PORTS|D_NET)} $line]} {
      set part nets
    }
    if {$part eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set map $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line -> net]} {
      if {[dict exists $map $net]} {
        set net [dict get $map $net]
      }
      set keep [expr {![dict exists $names [string map {\\ {}} $net]]}]
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
}

proc refresh_parasitics {} {
  estimate_parasitics -placement
  if {$::trial} {
    return
  }
  set names {}
  foreach name [dict keys $::changed] {
    dict set names [string map {\\ {}} $name] 1
  }
  spef_without $::env(ECO_BASE_SPEF) $names $::results/eco_held.spef
  read_spef $::results/eco_held.spef
}

if {!$trial && ![file exists $::env(ECO_BASE_SPEF)]} {
  utl::error FLW 958 "eco: no extraction of the base at $::env(ECO_BASE_SPEF)"
}
refresh_parasitics

proc sta_pin {term} {
  if {[$term getTypeName] eq "dbBTerm"} {
    return [get_ports -quiet [$term getName]]
  }
  get_pins -quiet [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]
}

proc term_of {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [find_object BTerm $name]
  }
  set inst [find_object Inst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  $inst findITerm [string range $name [expr {$slash + 1}] end]
}

proc term_point {term} {
  if {[$term getTypeName] eq "dbBTerm"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  centre [$term getInst]
}

proc point_gap {inst point} {
  lassign [centre $inst] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# pins that the change drives or reconnects
proc changed_pins {} {
  set pins {}
  foreach inst [concat [dict values $::spares] $::hold_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![tie_net [$iterm getNet]]} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  foreach term [dict keys $::moved_terms] {
    if {[$term getTypeName] eq "dbITerm" && [$term isInputSignal]
        && ![string match $::prefix* [[$term getInst] getName]]} {
      lappend pins [sta_pin $term]
    }
  }
  return $pins
}

set hop_terms {}
foreach row $register_rows {
  foreach name [list [lindex $row 0] [lindex $row 7]] {
    lappend hop_terms [[$block findInst $name] findITerm SI]
  }
}

# worst hold path of each changed endpoint under the limit, worst first
proc hold_misses {limit} {
  set misses {}
  set selections [list func [list -through [changed_pins]]]
  if {[llength $::hop_terms]} {
    lappend selections layout [list -to [lmap term $::hop_terms { sta_pin $term }]]
  }
  foreach {name selection} $selections {
    use_mode $name
    foreach corner $::corners {
      foreach end [find_timing_paths {*}$selection -path_delay min -scenes $corner -slack_max $limit \
                     -group_path_count 1000 -endpoint_path_count 1] {
        lappend misses [list [get_property $end slack] $name $corner [get_full_name [get_property $end endpoint]] \
          [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]]
      }
    }
  }
  use_mode func
  lsort -real -index 0 $misses
}

proc endpoint_hold {name corner endpoint {loads {}}} {
  set through {}
  if {[llength $loads]} {
    set through [list -through [lmap term $loads { sta_pin $term }]]
  }
  use_mode $name
  set ends [find_timing_paths {*}$through -to [sta_pin [term_of $endpoint]] -path_delay min -scenes $corner]
  use_mode func
  if {![llength $ends]} {
    return Inf
  }
  get_property [lindex $ends 0] slack
}

proc setup_through {terms} {
  set ends [find_timing_paths -through [lmap term $terms { sta_pin $term }] -path_delay max -scenes slow]
  if {![llength $ends]} {
    return Inf
  }
  get_property [lindex $ends 0] slack
}

# A spare on a net loads its driver too, so every path through the net counts.
proc net_setup {net} {
  setup_through [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# A delay moves only pins that the change itself connects: spare inputs and
# the pins it reconnected.
proc movable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([string match $::prefix* [[$iterm getInst] getName]] || [dict exists $::moved_terms $iterm])} {
      lappend loads $iterm
    }
  }
  return $loads
}

# spare delay cells by preference, inverters going in as pairs
set delay_spares {}
foreach kind $::env(ECO_HOLD_CELLS) {
  dict set delay_spares $kind {}
}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    foreach kind [dict keys $delay_spares] {
      if {[string match ${kind}_* [[$inst getMaster] getName]]} {
        dict lappend delay_spares $kind $inst
      }
    }
  }
}

proc free_spares {kind point count} {
  set free {}
  foreach inst [dict get $::delay_spares $kind] {
    if {![dict exists $::spares [$inst getName]] && $inst ni $::hold_cells && [spare_fault $inst] eq ""} {
      lappend free [list [point_gap $inst $point] $inst]
    }
  }
  if {[llength $free] < $count} {
    return {}
  }
  lmap entry [lrange [lsort -integer -index 0 $free] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

proc delay_net {} {
  while {[find_object Net eco_hold_n$::hold_nets] ne "NULL"} {
    incr ::hold_nets
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_hold_n$::hold_nets]
  incr ::hold_nets
  return $net
}

# A chain of spares goes in after the driver of the net and takes the loads.
# It returns what the undo needs, or nothing when no spare is free.
proc insert_delay {net loads} {
  set point [term_point [driver_of_term $net]]
  set chain {}
  foreach kind [dict keys $::delay_spares] {
    set chain [free_spares $kind $point [expr {[string match INV* $kind] ? 2 : 1}]]
    if {[llength $chain]} {
      break
    }
  }
  if {![llength $chain]} {
    return {}
  }
  set state [dict create changed $::changed moved $::moved_terms net $net loads $loads chain $chain inputs {} nets {}]
  set input $net
  foreach inst $chain {
    set pin_a [$inst findITerm A]
    dict lappend state inputs [$pin_a getNet]
    move_pin $pin_a $input
    set input [delay_net]
    dict lappend state nets $input
    move_pin [$inst findITerm Y] $input
  }
  foreach load $loads {
    move_pin $load $input
  }
  lappend ::hold_cells {*}$chain
  return $state
}

proc undo_delay {state} {
  foreach load [dict get $state loads] {
    move_pin $load [dict get $state net]
  }
  foreach inst [dict get $state chain] tie [dict get $state inputs] new [dict get $state nets] {
    set flag [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$tie eq "NULL"} {
      [$inst findITerm A] disconnect
    } else {
      move_pin [$inst findITerm A] $tie
    }
    [$inst findITerm Y] disconnect
    $inst setDoNotTouch $flag
    odb::dbNet_destroy $new
  }
  set ::hold_cells [lrange $::hold_cells 0 end-[llength [dict get $state chain]]]
  set ::changed [dict get $state changed]
  set ::moved_terms [dict get $state moved]
}

proc driver_of_term {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    set driver [lindex [$net getBTerms] 0]
  }
  return $driver
}

# hold repair
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_cells {}
set hold_nets 0
set hold_rows {}
set refused {}
set misses [hold_misses $hold_margin]
while {[llength $misses]} {
  lassign [lindex $misses 0] slack miss_mode corner endpoint points

  # The net with the most setup slack at SS is taken, the one nearer the
  # start of the path when two are level, so that a delay in the new decode
  # serves every input behind it.
  set best {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set driver [term_of $from]
    set load [term_of $to]
    if {$driver eq "NULL" || $load eq "NULL" || [$load getTypeName] ne "dbITerm" || ![$load isInputSignal]} {
      continue
    }
    if {[$driver getTypeName] eq "dbITerm" && ![$driver isOutputSignal]} {
      continue
    }
    set net [$load getNet]
    if {![dict exists $changed [$net getName]] || [dict exists $refused [$net getName]]} {
      continue
    }
    set loads [movable_loads $net]
    if {$load ni $loads} {
      continue
    }
    set setup [net_setup $net]
    if {$setup >= $setup_margin && (![llength $best] || $setup > [lindex $best 0] + 0.5)} {
      set best [list $setup $net $loads]
    }
  }
  if {![llength $best]} {
    utl::error FLW 959 [format "eco: hold at %s is %+.1f ps (%s %s), and no changed net on its path keeps %s ps of setup with a delay" \
      $endpoint $slack $miss_mode $corner $setup_margin]
  }
  lassign $best setup_before net loads
  set net_name [$net getName]
  set driver [driver_of_term $net]

  set state [insert_delay $net $loads]
  if {![llength $state]} {
    utl::error FLW 965 [format "eco: hold at %s is %+.1f ps (%s %s), and no free spare delay cell is left for %s" \
      $endpoint $slack $miss_mode $corner $net_name]
  }
  # A spare that leaves less than the setup margin, or gains less than 1 ps
  # on the path because it drives the loads faster than the wire did, is
  # taken out again and the net is not tried twice.
  refresh_parasitics
  set setup_after [net_setup $net]
  set path_after [endpoint_hold $miss_mode $corner $endpoint $loads]
  set hold_after [endpoint_hold $miss_mode $corner $endpoint]
  set chain [dict get $state chain]
  set names [join [lmap inst $chain { $inst getName }] " "]
  if {$setup_after < $setup_margin || $path_after < $slack + 1.0} {
    undo_delay $state
    refresh_parasitics
    dict set refused $net_name 1
    utl::info FLW 966 [format "eco: %s on %s taken out again, setup through it %+.1f ps, hold on the path %+.1f to %+.1f ps" \
      $names $net_name $setup_after $slack $path_after]
  } else {
    set distance [um [point_gap [lindex $chain 0] [term_point $driver]]]
    lappend hold_rows [list $names [regsub {_ASAP7_75t_.*} [[[lindex $chain 0] getMaster] getName] {}] $net_name [llength $loads] \
      $distance $endpoint "$miss_mode $corner" $slack $hold_after $setup_before $setup_after]
    utl::info FLW 967 [format "eco: %s on %s, %s um from its driver: hold at %s %+.1f to %+.1f ps (%s %s), setup through it %+.1f to %+.1f ps" \
      $names $net_name $distance $endpoint $slack $hold_after $miss_mode $corner $setup_before $setup_after]
  }
  set misses [hold_misses $hold_margin]
}
file delete $results/eco_held.spef
set near_margin [expr {$hold_margin + 15}]
set hold_estimates {}
foreach miss [hold_misses $near_margin] {
  lassign $miss slack where corner endpoint
  dict set hold_estimates [list $endpoint $where $corner] $slack
}

# nets to route, those left with one pin or none excepted
set routed {}
set emptied {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set routed $name $net
  } else {
    lappend emptied $name
  }
}
utl::info FLW 991 "eco: [dict size $spares] spares used, [llength $hold_cells] for hold, [llength [dict get $patch reconnect]] pins reconnected, [dict size $changed] nets changed, [dict size $routed] to route"

# wire shapes of a net, and their text for comparison
proc wire_shapes {wire} {
  set shapes {}
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc shape_text {shapes} {
  lsort [lmap shape $shapes {
    lassign $shape kind object
    list $kind [$object getName] {*}[lrange $shape 2 end]
  }]
}

set route_seconds 0
set drc_count 0
if {!$trial} {
  set start [clock seconds]
  global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
  foreach name $emptied {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  dict for {name net} $routed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # The router moves the wires of neighbours to make way and stalls on FIXED
  # wires. Every other net is therefore copied to special wiring, which it
  # keeps as fixed shapes, and its own wire is detached for the route.
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      $net setSpecial
      dict set held [$net getName] [list $net NULL {}]
      continue
    }
    set shapes [wire_shapes $wire]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire [shape_text $shapes]]
  }
  utl::info FLW 992 "eco: [dict size $held] nets held as special wiring"

  detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

  # A pin that the router can reach only by moving a held neighbour leaves a
  # violation. With ECO_RELEASE_UM set, the held nets within that distance of
  # each violation are given back to the router with their own wires, and it
  # routes once more. Those it moves are listed among the nets routed. Clock
  # nets stay held, because a moved clock wire shifts the arrival of every
  # flop below it.
  set released {}
  set moved {}
  set handle [open $results/eco_route_drc.rpt]
  set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $handle]]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_RELEASE_UM) * $dbu}]
  if {[llength $boxes] && $reach > 0} {
    set areas [lmap {match x1 y1 x2 y2} $boxes {
      list [expr {$x1 * $dbu - $reach}] [expr {$y1 * $dbu - $reach}] [expr {$x2 * $dbu + $reach}] [expr {$y2 * $dbu + $reach}]
    }]
    dict for {name entry} $held {
      lassign $entry net wire text
      if {$wire eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set near 0
      foreach shape $text {
        lassign [lrange $shape 2 end] x1 y1 x2 y2
        if {[lindex $shape 0] eq "via"} {
          lassign [list $x1 $y1] x2 y2
        }
        foreach area $areas {
          lassign $area left bottom right top
          if {$x2 >= $left && $x1 <= $right && $y2 >= $bottom && $y1 <= $top} {
            set near 1
          }
        }
      }
      if {$near} {
        lappend released $name
      }
    }

    set given {}
    foreach name $released {
      lassign [dict get $held $name] net wire text
      foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
      }
      $net clearSpecial
      $wire attach $net
      dict set given $name $text
      dict set routed $name $net
      dict unset held $name
    }
    detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    dict for {name text} $given {
      if {[shape_text [wire_shapes [[$block findNet $name] getWire]]] ne $text} {
        lappend moved $name
      } else {
        dict unset routed $name
      }
    }
    utl::info FLW 999 "eco: [llength $released] held nets released near [expr {[llength $boxes] / 5}] violations, [llength $moved] moved: $moved"
  }

  # restore, each net with exactly the shapes it had
  set differ {}
  dict for {name entry} $held {
    lassign $entry net wire text
    if {[$net getWire] ne "NULL"} {
      lappend differ $name
      odb::dbWire_destroy [$net getWire]
    }
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
      if {[shape_text [wire_shapes $wire]] ne $text} {
        lappend differ $name
      }
    }
  }
  if {[llength $differ]} {
    utl::error FLW 993 "eco: [llength $differ] held nets came back changed: [lrange $differ 0 9]"
  }
  set route_seconds [expr {[clock seconds] - $start}]

  set unrouted [lmap name [dict keys $routed] {
    if {[[$block findNet $name] getWire] ne "NULL"} continue
    set name
  }]
  if {[llength $unrouted]} {
    utl::error FLW 994 "eco: the router left [llength $unrouted] changed nets without wire: [lrange $unrouted 0 9]"
  }
  set handle [open $results/eco_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$drc_count} {
    utl::warn FLW 969 "eco: the router left $drc_count violations (eco_route_drc.rpt), ECO_RELEASE_UM lets it move held nets near them"
  }

  # the area of the new wires, checked again with every held wire back
  set xs {}
  set ys {}
  dict for {name net} $routed {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lappend xs [lindex $shape 2]
        lappend ys [lindex $shape 3]
      } else {
        lappend xs [lindex $shape 2] [lindex $shape 4]
        lappend ys [lindex $shape 3] [lindex $shape 5]
      }
    }
  }
  set check_count 0
  set area {}
  if {[llength $xs]} {
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    drt::check_drc -output_file $results/eco_drc.rpt -box $area
    set handle [open $results/eco_drc.rpt]
    set check_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  if {$drc_count || $check_count} {
    write_db $results/eco_failed.odb
    utl::error FLW 935 "eco: $drc_count violations left by the router and $check_count after the restore (eco_route_drc.rpt, eco_drc.rpt)"
  }
}

if {[cell_state $block] ne $cells_before} {
  utl::error FLW 995 "eco: a cell was added, removed, moved or resized"
}

set handle [open $results/eco_nets.txt w]
puts $handle [join [lsort -dictionary [dict keys $routed]] \n]
close $handle

# parasitics
if {$trial} {
  set parasitics "estimated from placement"
} else {
  # extracted in the open tool the way the flow's routed hold repair does it
  set def $results/eco_extract.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $results/eco.spef
  if {[catch {exec $::env(EXTRACT_EXE) -no_init -exit $::env(EXTRACT_TCL) > $results/eco_extract.log 2>@1} message]} {
    utl::error FLW 996 "eco: extraction failed, see $results/eco_extract.log: $message"
  }
  file delete $def
  foreach corner $corners {
    read_spef -corner $corner $results/eco.spef
  }
  set parasitics "extracted (eco.spef)"
}

# timing
proc path_slack {corner delay option pin} {
  with_output_to_variable text {report_checks $option $pin -path_delay $delay -scenes $corner -format slack_only}
  set slacks [lmap {line value} [regexp -all -inline -line {^\S+\s+(-?\d+\.?\d*)\s*$} $text] { set value }]
  if {![llength $slacks]} {
    return "-"
  }
  format %+.1f [tcl::mathfunc::min {*}$slacks]
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set report [open $results/eco_timing.rpt w]
puts $report "metal-only change on [file tail $::env(ECO_BASE)], patch [file tail $::env(ECO_PATCH)]"
puts $report "parasitics $parasitics, ps and um"
puts $report ""
puts $report [format "%-28s %s" "spares used" [dict size $spares]]
puts $report [format "%-28s %s" "spares for hold" [llength $hold_cells]]
puts $report [format "%-28s %s" "new nets" [dict size $new_nets]]
puts $report [format "%-28s %s" "pins reconnected" [llength [dict get $patch reconnect]]]
puts $report [format "%-28s %s" "nets changed" [dict size $changed]]
puts $report [format "%-28s %s" "nets left with one pin" "[llength $emptied] $emptied"]
if {$trial} {
  puts $report [format "%-28s %s" "nets routed" "none, trial on a placed base"]
} else {
  puts $report [format "%-28s %s" "nets routed" [dict size $routed]]
  puts $report [format "%-28s %s" "nets held and restored" "[dict size $held], all with their own shapes"]
  puts $report [format "%-28s %s" "held nets released" "[llength $released] within $::env(ECO_RELEASE_UM) um of a violation, moved by the router: [llength $moved] $moved"]
  puts $report [format "%-28s %s" "router violations" $drc_count]
  if {[llength $area]} {
    puts $report [format "%-28s %s" "violations after restore" "$check_count in [lmap value $area { um $value }]"]
  }
  puts $report [format "%-28s %s s" "route and restore" $route_seconds]
}

# The scan hops of a new flop are timed for hold in the flow's layout mode,
# which leaves scan_en free.
use_mode layout
set hop_rows {}
foreach row $register_rows {
  set inst [$block findInst [lindex $row 0]]
  set next [$block findInst [lindex $row 7]]
  foreach pin [list [$inst findITerm SI] [$next findITerm SI]] {
    set sta [sta_pin $pin]
    lappend hop_rows [list [get_full_name $sta] [path_slack slow min -to $sta] [path_slack fast min -to $sta]]
  }
}

use_mode func
puts $report ""
puts $report [format "%-7s %-8s %9s %9s %9s %9s" mode corner setup "setup tns" hold "hold tns"]
set summary {}
foreach corner $corners {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  puts $report [format "%-7s %-8s %+9.1f %9.1f %+9.1f %9.1f" func $corner $setup [total_negative_slack -max -scene $corner] \
    $hold [total_negative_slack -min -scene $corner]]
  lappend summary [format "%s setup %+.1f hold %+.1f" $corner $setup $hold]
}

# hold repair, and the changed endpoints against its margin as they are now
puts $report ""
puts $report "hold repair, timed before the route, margins: hold $hold_margin, setup at SS $setup_margin"
puts $report [format "%-44s %-8s %-22s %5s %7s %-30s %-12s %9s %9s %9s %9s" spare cell net loads "driver" endpoint "mode corner" \
  "hold" "after" "setup SS" "after"]
foreach row $hold_rows {
  lassign $row names cell net loads distance endpoint where hold_before hold_after setup_before setup_after
  puts $report [format "%-44s %-8s %-22s %5d %7s %-30s %-12s %+9.1f %+9.1f %+9.1f %+9.1f" $names $cell $net $loads $distance \
    $endpoint $where $hold_before $hold_after $setup_before $setup_after]
}
if {![llength $hold_rows]} {
  puts $report "none needed"
}
set short {}
set failing {}
puts $report ""
puts $report "changed endpoints within $near_margin ps of hold, before the route and now"
puts $report [format "%-44s %-7s %-8s %9s %9s" endpoint mode corner before now]
foreach miss [hold_misses $near_margin] {
  lassign $miss slack where corner endpoint
  set before -
  if {[dict exists $hold_estimates [list $endpoint $where $corner]]} {
    set before [format %+.1f [dict get $hold_estimates [list $endpoint $where $corner]]]
  }
  puts $report [format "%-44s %-7s %-8s %9s %+9.1f" $endpoint $where $corner $before $slack]
  if {$slack < $hold_margin} {
    lappend short $miss
  }
  if {$slack < 0} {
    lappend failing $miss
  }
}
set setup_short {}
foreach inst $hold_cells {
  set slack [net_setup [[$inst findITerm A] getNet]]
  if {$slack < $setup_margin} {
    lappend setup_short [list [$inst getName] $slack]
  }
}
puts $report ""
puts $report [format "%-44s %s" "spares for hold under the setup margin now" \
  [expr {[llength $setup_short] ? [join [lmap entry $setup_short { format "%s %+.1f" {*}$entry }] ", "] : "none"}]]

# changed paths through the spares, the reconnected pins and ports
set through {}
foreach inst [concat [dict values $spares] $hold_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" || [tie_net [$iterm getNet]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend through [list $iterm -through]
    } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend through [list $iterm -to]
    }
  }
}
foreach entry [dict get $patch reconnect] {
  if {[dict exists $entry port]} {
    lappend through [list [find_object BTerm [dict get $entry port]] -to]
  } elseif {![dict exists $spares [[find_object Inst [dict get $entry instance]] getName]]} {
    lappend through [list [[find_object Inst [dict get $entry instance]] findITerm [dict get $entry pin]] -through]
  }
}
puts $report ""
puts $report "changed paths, func, with the farthest pin of the net from the cell"
puts $report [format "%-44s %-14s %9s %9s %9s %9s %9s" pin cell "setup SS" "hold SS" "setup FF" "hold FF" farthest]
foreach entry $through {
  lassign $entry term option
  if {[$term getTypeName] eq "dbBTerm"} {
    set pin [get_ports -quiet [$term getName]]
    set cell port
    set farthest -
  } else {
    set pin [sta_pin $term]
    set inst [$term getInst]
    set cell [regsub {_ASAP7_75t} [[$inst getMaster] getName] {}]
    set farthest [um [tcl::mathfunc::max {*}[lmap other [[$term getNet] getITerms] { gap $inst [$other getInst] }]]]
  }
  if {![llength $pin]} {
    utl::error FLW 997 "eco: the timer has no pin or port [$term getName]"
  }
  puts $report [format "%-44s %-14s %9s %9s %9s %9s %9s" [get_full_name $pin] $cell \
    [path_slack slow max $option $pin] [path_slack slow min $option $pin] [path_slack fast max $option $pin] [path_slack fast min $option $pin] \
    $farthest]
}
if {[llength $hop_rows]} {
  puts $report ""
  puts $report "scan hops of the new flops, hold in layout mode"
  puts $report [format "%-44s %9s %9s" pin "hold SS" "hold FF"]
  foreach row $hop_rows {
    puts $report [format "%-44s %9s %9s" {*}$row]
  }
}

# registers and their clock against the other top registers
if {[llength $register_rows]} {
  puts $report ""
  puts $report "new registers"
  puts $report [format "%-24s %-20s %-30s %6s %5s %8s %6s %-28s %6s" instance "rtl name" "clock leaf" "away" chain position length "scan_en net" "away"]
  foreach row $register_rows {
    lassign $row name rtl_name leaf leaf_distance bit position length cut cut_distance enable enable_distance
    puts $report [format "%-24s %-20s %-30s %6s %5s %8s %6s %-28s %6s" $name $rtl_name $leaf $leaf_distance $bit $position $length $enable $enable_distance]
    puts $report [format "%-24s in front of %s, %s um away" "" $cut $cut_distance]
  }
  set top_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {![string match u_tile* $pin_name] && ![string match $prefix* $pin_name]} {
      lappend top_pins $pin
    }
  }
  puts $report ""
  if {!$clock_tree_built} {
    puts $report "clock arrival: none, the base has no clock tree and its clocks are ideal"
    set register_rows {}
  } else {
    puts $report [format "%-24s %-8s %8s %8s %8s %8s" "clock arrival" corner register mean min max]
  }
  foreach row $register_rows {
    set clock_pin [sta_pin [[$block findInst [lindex $row 0]] findITerm CLK]]
    foreach corner $corners {
      set values [lmap pin $top_pins { arrival $pin $corner }]
      set values [lsearch -all -inline -not -exact $values ""]
      set own [arrival $clock_pin $corner]
      puts $report [format "%-24s %-8s %8.1f %8.1f %8.1f %8.1f" [lindex $row 0] $corner $own \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

# wire length of each routed net, against the half perimeter of its pins
puts $report ""
puts $report [format "%-44s %5s %9s %9s" net pins "pins box" routed]
dict for {name net} $routed {
  set points [lmap iterm [$net getITerms] { centre [$iterm getInst] }]
  foreach bterm [$net getBTerms] {
    lappend points [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length -
  set sta_net [get_nets -quiet [string map {\\ {}} $name]]
  if {!$trial && [llength $sta_net]} {
    with_output_to_variable text {report_wire_length -net $sta_net -detailed_route}
    regexp {wire length: ([\d.]+)} $text -> length
  }
  puts $report [format "%-44s %5d %9s %9s" $name [llength $points] [um $box] $length]
}
close $report
utl::info FLW 998 "eco timing, func: [join $summary {; }]"

if {[llength $failing]} {
  if {!$trial} {
    write_db $results/eco_failed.odb
  }
  lassign [lindex $failing 0] slack where corner endpoint
  utl::error FLW 968 [format "eco: %d changed endpoints miss hold on the %s parasitics, worst %s %+.1f ps (%s %s)" \
    [llength $failing] [expr {$trial ? "estimated" : "extracted"}] $endpoint $slack $where $corner]
}
foreach entry $setup_short {
  lassign $entry name slack
  if {$slack < 0} {
    if {!$trial} {
      write_db $results/eco_failed.odb
    }
    utl::error FLW 936 [format "eco: setup through the net of the hold spare %s is %+.1f ps at SS" $name $slack]
  }
}
if {[llength $short]} {
  utl::warn FLW 934 "eco: [llength $short] changed endpoints keep less than $hold_margin ps of hold"
}
if {[llength $setup_short]} {
  utl::warn FLW 937 "eco: [llength $setup_short] spares for hold keep less than $setup_margin ps of setup at SS"
}

if {!$trial} {
  write_db $results/eco.odb
}
