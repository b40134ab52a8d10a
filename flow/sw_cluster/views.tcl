read_db $::env(LAYOUT_DB)
set view_dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]

# constraint sets by mode are written against the slow libraries
if {[info exists ::env(VIEW_MODE)]} {
  set corner slow
} else {
  set corner $::env(VIEW_CORNER)
}

# cell libraries of the flavors in use
set suffix [dict get {slow SS typical TT fast FF} $corner]
set flavors {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {asap7sc7p5t_28_(\w+)_1x} [$lib getName] -> flavor]} {
    lappend flavors $flavor
  }
}
foreach flavor $flavors {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${suffix}_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}

# blocks: the tile's own view of this corner, or the platform's macro view
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [[$inst getMaster] getName]
  }
}
foreach name [lsort -unique $blocks] {
  set view $::env(TILE_VIEWS)/${name}_$corner.lib
  if {![file exists $view]} {
    set view $platform/lib/NLDM/$name.lib
  }
  read_liberty $view
}

# A tie net named after a port would read in the SPEF as the port's own net,
# and the netlist would rename it alone. Such nets are renamed here, before any
# view is written. The routed top's own timing reads the layout's SPEF, which
# has the old names, so it keeps them.
if {![info exists ::env(PORT_TIMING_RESULTS)]} {
  foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
      $net rename net_[regsub -all {\W} [$net getName] _]
    }
  }
}

set ::clock_tree_built 1

# constraint set of one mode, drivers included
if {[info exists ::env(VIEW_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  read_sdc $::env(CLUSTER_SDC)
  write_sdc $view_dir/sw_cluster_$::env(VIEW_MODE).sdc
  exit
}

# The timing model would count an input's driving cell into every arc, the
# clock's too, so it is written from a copy of the func constraints without
# the drivers. The routed top is timed under the same copy.
set ::env(SIGNOFF_MODE) func
set source [open $::env(CLUSTER_SDC)]
set lines [split [read $source] \n]
close $source
set view_sdc $view_dir/sw_cluster_view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy
read_sdc $view_sdc
file delete $view_sdc
source $platform/setRC.tcl

# Every arc is taken over all paths of the port, because the worst slack
# need not lie on the worst arc once reconvergence credit differs by
# register. Inputs get setup and hold from the pin to the register with its
# check, less or plus the capture clock from the clk pin. Outputs get the
# latest and earliest arrival after the clock edge at the clk pin.
proc port_arcs {name direction transition delay} {
  set side [dict get {input from output to} $direction]
  set ends [find_timing_paths -${transition}_$side [get_ports $name] -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set largest [expr {$direction eq "input" || $delay eq "max"}]
  set worst {}
  foreach end $ends {
    if {$direction eq "input"} {
      set start {}
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
          set start [sta::time_ui_sta [get_property $point arrival]]
          break
        }
      }
      if {$start eq ""} {
        error "the path from $name does not pass its own pin"
      }
      set data [expr {[$end data_arrival_time] - $start}]
      if {$delay eq "max"} {
        set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
      } else {
        set value [expr {[$end target_clk_delay] + [$end margin] - $data}]
      }
      set other [get_full_name [get_property $end endpoint]]
    } else {
      set value [$end data_arrival_time]
      set other [get_full_name [get_property $end startpoint]]
    }
    set value [expr {$value * 1e12}]
    if {$worst eq "" || ($largest && $value > [lindex $worst 0]) || (!$largest && $value < [lindex $worst 0])} {
      set worst [list $value $other]
    }
  }
  return $worst
}

# ports whose paths pass a full adder
set adders [get_cells -quiet -filter "ref_name =~ FA*"]
set adder_ports {}
foreach port [get_ports -filter "direction == input"] {
  foreach cell [get_fanout -from $port -only_cells -flat] {
    if {[string match FA* [get_property $cell ref_name]]} {
      lappend adder_ports [get_full_name $port]
      break
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach cell [get_fanin -to $port -only_cells -flat] {
    if {[string match FA* [get_property $cell ref_name]]} {
      lappend adder_ports [get_full_name $port]
      break
    }
  }
}
set adder_ports [lsort -dictionary $adder_ports]

# routed top's port arcs
if {[info exists ::env(PORT_TIMING_RESULTS)]} {
  read_spef $::env(LAYOUT_SPEF)

  proc slew {pin transition delay} {
    format %.3f [expr {[sta::time_ui_sta [get_property $pin actual_${transition}_transition_$delay]] * 1e12}]
  }

  set clock_port [get_property [all_clocks] sources]
  if {[llength $clock_port] != 1} {
    error "expected one clock pin, found [llength $clock_port]"
  }
  set results [open $::env(PORT_TIMING_RESULTS) w]
  puts $results [join [list adder_ports [llength $adders] [join $adder_ports ,]] \t]

  foreach name $::env(PORT_TIMING_PORTS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      puts $results [join [list $name missing] \t]
      continue
    }
    set direction [get_property $port direction]
    set arcs [dict get {input {setup max hold min} output {output_max max output_min min}} $direction]
    set load {}
    if {$direction eq "output"} {
      set load [format %.4f [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]]
    }
    foreach {arc delay} $arcs {
      foreach transition {rise fall} {
        set worst [port_arcs $name $direction $transition $delay]
        if {$worst eq ""} {
          puts $results [join [list $name $arc $transition none] \t]
          continue
        }
        lassign $worst value other
        puts $results [join [list $name $arc $transition [format %.3f $value] $load \
          [slew $port $transition $delay] [slew $clock_port rise $delay] $other] \t]
      }
    }
  }
  close $results
  exit
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/sw_cluster_$corner.spef

# The model writer leaves the adders' carry-to-sum arcs (CON to SN) out of
# its setup arcs, though not out of its hold arcs. Each setup arc of a port
# through an adder is timed with and without them, and the model's table is
# raised by the difference further down.
set adder_share {}
foreach name $adder_ports {
  if {[get_property [get_ports $name] direction] ne "input"} {
    error "the model cannot take the carry-to-sum arcs on the path of output $name"
  }
  foreach transition {rise fall} {
    dict set adder_share $name setup $transition [lindex [port_arcs $name input $transition max] 0]
  }
}
if {[llength $adders]} {
  set_disable_timing -from CON -to SN $adders
}
foreach name $adder_ports {
  foreach transition {rise fall} {
    set full [dict get $adder_share $name setup $transition]
    set cut [lindex [port_arcs $name input $transition max] 0]
    if {$full eq "" || $cut eq ""} {
      error "no timed path for the setup arc of $name ($transition)"
    }
    dict set adder_share $name setup $transition [expr {max(0.0, $full - $cut)}]
    puts [format "carry to sum: %s setup %s %+.2f ps" $name $transition [expr {$full - $cut}]]
  }
}
if {[llength $adders]} {
  unset_disable_timing -from CON -to SN $adders
}
write_timing_model -library_name sw_cluster_$corner $view_dir/sw_cluster_$corner.lib

# The model writer puts the derates on the setup, hold, pulse width and period
# checks, but not on the clock-to-output and clock tree arcs. Those arcs are
# scaled here by the constraints' own factors, late on the max arcs and early
# on the min arcs (the groups with an sdf_cond), so that every arc carries the
# cluster's variation once. One factor per side stands for the whole path, so
# cells and nets must share it.
set derates {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] ne "set_timing_derate" || [regexp {[\[\$]} $line]} {
    continue
  }
  set side {}
  set kinds {}
  set factor {}
  foreach word [lrange $words 1 end] {
    switch -- $word {
      -early - -late { set side [string range $word 1 end] }
      -cell_delay - -net_delay { lappend kinds [string range $word 1 end] }
      default {
        if {![string is double -strict $word]} {
          error "the model's arcs cannot take the derate '$line'"
        }
        set factor $word
      }
    }
  }
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  foreach kind $kinds {
    dict set derates $side $kind $factor
  }
}
foreach side {early late} {
  if {![dict exists $derates $side cell_delay] || ![dict exists $derates $side net_delay]
      || [dict get $derates $side cell_delay] != [dict get $derates $side net_delay]} {
    error "the constraints need one $side derate for both cells and nets"
  }
}
set early [dict get $derates early cell_delay]
set late [dict get $derates late cell_delay]

set model_path $view_dir/sw_cluster_$corner.lib
set model [open $model_path]
set text [split [read $model] \n]
close $model
set out {}
set group {}
set depth 0
set pin {}
foreach line $text {
  if {$depth == 0} {
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
        set line "${indent}comment : \"every arc carries the derates of the cluster's sign-off, early on min arcs and late on max arcs, and the setup arcs of inputs through full adders carry the adders' carry-to-sum arcs\";"
      }
      regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
      lappend out $line
      continue
    }
    set group {}
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }

  # one whole timing group
  set body [join $group \n]
  set factor {}
  set arc {}
  if {[regexp {timing_type\s*:\s*(\w+)} $body -> type]} {
    switch -- $type {
      min_clock_tree_path { set factor $early }
      max_clock_tree_path { set factor $late }
      rising_edge - falling_edge {
        set factor [expr {[regexp {sdf_cond\s*:} $body] ? $early : $late}]
      }
      setup_rising { set arc setup }
    }
  }
  if {$arc ne "" && [dict exists $adder_share $pin $arc]} {
    set table {}
    foreach entry $group {
      if {[regexp {^\s*(rise|fall)_constraint\s*\(} $entry -> table]} {
        lappend out $entry
        continue
      }
      if {$table ne "" && [regexp {^\s*(values\s*\()?\"} $entry]} {
        set share [dict get $adder_share $pin $arc $table]
        set raised [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $entry "\[format %.2f \[expr {\\0 + $share}\]\]"]
        set entry [subst -nobackslashes -novariables $raised]
      } elseif {[regexp {^\s*\}} $entry]} {
        set table {}
      }
      lappend out $entry
    }
    continue
  }
  if {$factor eq ""} {
    lappend out {*}$group
    continue
  }
  set table {}
  foreach entry $group {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $entry -> table]} {
      lappend out $entry
      continue
    }
    if {$table in {cell_rise cell_fall} && [regexp {^\s*(values\s*\()?\"} $entry]} {
      set scaled [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $entry "\[format %.2f \[expr {\\0 * $factor}\]\]"]
      set entry [subst -nobackslashes -novariables $scaled]
    } elseif {[regexp {^\s*\}} $entry]} {
      set table {}
    }
    lappend out $entry
  }
}
if {$depth != 0} {
  error "$model_path ends inside a timing group"
}
set model [open $model_path w]
puts -nonewline $model [join $out \n]
close $model

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sw_cluster.lef
  write_verilog $view_dir/sw_cluster.v
}
