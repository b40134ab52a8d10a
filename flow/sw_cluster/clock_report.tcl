set corner $::env(REPORT_CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# libraries of one corner
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                  OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $::env(TILE_VIEWS)/sw_tile_$corner.lib

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc unit_of {name} {
  if {[regexp {^(u_tile\d+)/} $name -> tile]} {
    return $tile
  }
  if {[regexp {^(u_(ingress|egress)\w*?)[._/]} $name -> unit]} {
    return [regsub {_\d+$} $unit {}]
  }
  if {[regexp {^(u_[a-z]+)[._]} $name -> unit]} {
    return $unit
  }
  return other
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "%5d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f" [llength $values] $mean $low $high [expr {$high - $low}]
}

# clock arrival, midway between early and late, at every register and tile pin
set arrivals {}
set top_all {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [expr {($early + $late) / 2.0}]
  if {[string match u_tile* $name]} {
    continue
  }
  lappend top_all $arrival
  dict lappend arrivals "top [unit_of $name]" $arrival
}
foreach pin [get_pins u_tile*/clk] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set arrival [expr {($early + $late) / 2.0}]
  dict lappend arrivals "tile pins" $arrival
  dict lappend arrivals [unit_of [get_full_name $pin]] $arrival
}
if {![llength $top_all]} {
  error "clock report: no top register has a clock arrival"
}
puts "clock arrival at $corner, ps"
puts [format "%-22s %s" "top registers" [summary $top_all]]
foreach key [lsort -dictionary [dict keys $arrivals]] {
  puts [format "%-22s %s" $key [summary [dict get $arrivals $key]]]
}

# clock network cells
set clock_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
}
puts "clock tree cells: $clock_cells"

# hold buffers by the ends they join
proc ends {inst direction} {
  set found {}
  set todo [list $inst]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$direction eq "out" && ![$iterm isOutputSignal]} {
        continue
      }
      if {$direction eq "in" && ![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend found "port [regsub {\[\d+\]$} [$bterm getName] {}]"
      }
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {$next eq $current} {
          continue
        }
        if {$direction eq "out" && ![$other isInputSignal]} {
          continue
        }
        if {$direction eq "in" && ![$other isOutputSignal]} {
          continue
        }
        set master [[$next getMaster] getName]
        if {![[$next getMaster] isBlock] && ![regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} $master]} {
          lappend todo $next
          continue
        }
        if {[[$next getMaster] isBlock]} {
          set pin [[$other getMTerm] getName]
          lappend found "[$next getName] [expr {[string match config_* $pin] ? "ring" : [string match scan_* $pin] ? "scan" : "link"}]"
        } else {
          lappend found "[unit_of [$next getName]] cell"
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc side {ends} {
  set kinds {}
  foreach end $ends {
    lassign $end owner kind
    if {$owner eq "port"} {
      if {[string match scan_* $kind]} {
        lappend kinds "scan port"
      } elseif {[regexp {^(h[a-z]+|rst_n)$} $kind]} {
        lappend kinds "ahb port"
      } else {
        lappend kinds "edge port"
      }
    } elseif {[string match u_tile* $owner]} {
      lappend kinds "tile $kind"
    } elseif {[string match u_ingress* $owner] || [string match u_egress* $owner]} {
      lappend kinds adapter
    } else {
      lappend kinds $owner
    }
  }
  join [lsort -unique $kinds] "+"
}

set classes {}
set hold_total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_total
  set from [side [ends $inst in]]
  set to [side [ends $inst out]]
  dict incr classes "$from -> $to"
}
puts "hold buffers: $hold_total"
foreach key [lsort [dict keys $classes]] {
  puts [format "  %6d  %s" [dict get $classes $key] $key]
}

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
  }
}
puts "placed cells (taps and fill left out): $cells"
