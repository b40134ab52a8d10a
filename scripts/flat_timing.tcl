proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  return $paths
}

proc record {fields} {
  puts $::results [join $fields "\t"]
}

proc owner {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port $name"
  }
  if {[regexp {^(u_tile\d+)/} $name -> tile]} {
    return $tile
  }
  regexp {^([^./]+)} $name -> top_module
  return $top_module
}

# worst path through the pins, as {slack startpoint endpoint}, or {} where none is timed
proc worst_through {pins check} {
  set worst {}
  set options [list -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {[llength $pins]} {
    lappend options -through $pins
  }
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  return $worst
}

proc classify {tile direction port other} {
  set ring [string match config_* $port]
  if {[string match u_tile* $other]} {
    if {$direction eq "output"} {
      return [list [expr {$ring ? "ring hop" : "mesh link"}] "$tile -> $other"]
    }
    return [list [expr {$ring ? "ring hop" : "mesh link"}] "$other -> $tile"]
  }
  if {[string match "port *" $other]} {
    set other [lindex $other 1]
    regsub {\[\d+\]$} $other {} other
    if {$direction eq "output"} {
      return [list "tile to port" "$tile -> $other"]
    }
    return [list "port to tile" "$other -> $tile"]
  }
  if {$ring && $other eq "u_ahb"} {
    return [list "ring hop" [expr {$direction eq "output" ? "$tile -> ring tail" : "ring head -> $tile"}]]
  }
  if {[string match u_ingress* $other] || [string match u_egress* $other]} {
    if {$direction eq "output"} {
      return [list "tile to adapter" "$tile -> $other"]
    }
    return [list "adapter to tile" "$other -> $tile"]
  }
  if {$direction eq "output"} {
    return [list "tile to top" "$tile -> $other"]
  }
  return [list "top to tile" "$other -> $tile"]
}

if {[catch {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set results [open [setting FLAT_RESULTS] w]
  set start [clock seconds]

  # libraries
  if {[llength [info commands read_lef]]} {
    foreach lef [readable [setting FLAT_LEFS]] {
      read_lef $lef
    }
  }
  foreach library [readable [setting FLAT_LIBERTY]] {
    read_liberty $library
  }

  # both levels, the tile linked under the top
  read_verilog [readable [setting FLAT_TILE_NETLIST]]
  read_verilog [readable [setting FLAT_CLUSTER_NETLIST]]
  if {[llength [info commands read_lef]]} {
    link_design -hier sw_cluster
  } else {
    link_design sw_cluster
  }
  set tiles {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    # the link names each copy's module apart (sw_tile, sw_tile_u_tile1 and so on)
    if {[string first / $name] < 0 && [get_property $cell is_hierarchical]
        && [string match sw_tile* [get_property $cell ref_name]]} {
      lappend tiles $name
    }
  }
  set tiles [lsort -dictionary $tiles]
  if {[llength $tiles] != 8} {
    error "found [llength $tiles] sw_tile instances, expected 8"
  }

  # parasitics, the tile's once for each copy
  set tile_spef [readable [setting FLAT_TILE_SPEF]]
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  read_spef [readable [setting FLAT_CLUSTER_SPEF]]

  # constraints of the mode, with the tree built and every clock propagated
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc [readable [setting FLAT_SDC]]
  if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    foreach extra [readable $::env(FLAT_EXTRA_SDC)] {
      read_sdc $extra
    }
  }
  set_propagated_clock [all_clocks]
  record [list loaded $mode $corner [expr {[clock seconds] - $start}]]

  # Drivers without parasitics are counted only where their net has a load,
  # because an unused full-adder output has no wire and no SPEF entry.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  set unloaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads]} {
      incr unannotated
      record [list unannotated $name]
    } else {
      incr unloaded
    }
  }
  record [list annotation $unannotated $unloaded]

  # Clock arrival at the registers of each level, midway between early and
  # late. The top's tree delays its own registers by the tile's insertion
  # delay, and this shows whether both levels see the same clock.
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    # a spare flop keeps its clock pin tied until a change uses it
    if {[regexp {(^|/)spare_[^/]*/CLK$} [get_full_name $pin]] && (abs($early) > 1e30 || abs($late) > 1e30)} {
      continue
    }
    set level top
    regexp {^(u_tile\d+)/} [get_full_name $pin] -> level
    dict lappend arrivals $level [expr {($early + $late) / 2.0}]
  }
  dict for {level values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    record [list arrival $level [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # whole design
  foreach check {max min} {
    set worst [worst_through {} $check]
    if {![llength $worst]} {
      error "no $check path in the design"
    }
    lassign $worst slack from to
    record [list slack "whole design" "all paths" $check $slack [get_full_name $from] [get_full_name $to]]
    record [list tns $check [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]
  }

  # an open tile edge selects no path, and each such query would print its pins
  catch {suppress_message STA 3440}

  # every tile port, by the other end of its worst path
  foreach tile $tiles {
    set groups {}
    foreach pin [get_pins $tile/*] {
      set port [string range [get_full_name $pin] [string length $tile/] end]
      regsub {\[\d+\]$} $port {} port
      if {$port eq "clk"} {
        continue
      }
      dict lappend groups [list $port [get_property $pin direction]] $pin
    }
    dict for {key pins} $groups {
      lassign $key port direction
      foreach check {max min} {
        set worst [worst_through $pins $check]
        if {![llength $worst]} {
          record [list untimed $tile $port $direction $check]
          continue
        }
        lassign $worst slack from to
        set other [owner [expr {$direction eq "output" ? $to : $from}]]
        lassign [classify $tile $direction $port $other] class pair
        record [list slack $class $pair $check $slack [get_full_name $from] [get_full_name $to] $port]
      }
    }
  }

  record [list done [expr {[clock seconds] - $start}]]
  close $results
} message]} {
  puts "FLAT TIMING ERROR: $message"
  exit 1
}
exit 0
