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

# hold cells by the ends they join
proc hold_classes {block} {
  set classes {}
  foreach inst [$block getInsts] {
    if {[regexp {^(hold\d+|port_delay_\w+)$} [$inst getName]]} {
      dict incr classes "[side [ends $inst in]] -> [side [ends $inst out]]"
    }
  }
  return $classes
}
