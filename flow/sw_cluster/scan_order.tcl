# Scan chains are stitched by location before the clock tree exists, so a
# hop from one flop's QN to the next flop's SI often crosses to another leaf
# of the tree. Such a hop has no logic to hold it and sees the skew and the
# derate of both clock branches, and most of the top's hold cells sat on
# them. Each chain keeps its flops and is stitched again leaf by leaf, the
# leaves in falling order of clock arrival, so that every hop is captured no
# later than it is launched.
global block
set block [ord::get_db_block]
set first_chain $::env(CLUSTER_FIRST_CHAIN)
set chain_count $::env(CLUSTER_SCAN_CHAINS)

# the load pins of a net, through buffers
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

proc leaf_of {flop} {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "scan order: [$flop getName] has no clock driver"
}

# clock arrival at a pin, midway between early and late, over the corners
proc arrival {pin} {
  set sum 0
  foreach corner $::env(CLOCK_CORNERS) {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "scan order: no clock arrival at [get_full_name $pin] in $corner"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  expr {$sum / [llength $::env(CLOCK_CORNERS)]}
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set leaf_arrival {}
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$first_chain + $chain}]

  # the chain as stitched
  set flops {}
  set flop [next_flop [[$block findBTerm "scan_in\[$bit\]"] getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  if {![llength $flops]} {
    error "scan order: chain $bit has no flops"
  }
  set start [[[lindex $flops 0] findITerm SI] getNet]

  # The scan output moves to the new last flop at the input of its port
  # buffer. A buffer on the way there may also drive functional loads of the
  # old last flop, so it stays where it is.
  set end_port [$block findBTerm "scan_out\[$bit\]"]
  set end_pin ""
  foreach iterm [[$end_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set end_pin [[$iterm getInst] findITerm A]
    }
  }
  if {$end_pin eq "" || [llength [[[[$end_pin getInst] findITerm Y] getNet] getITerms]] != 1} {
    error "scan order: scan_out\[$bit\] has no buffer of its own"
  }

  # leaves by arrival, latest first
  set leaves {}
  foreach flop $flops {
    set leaf [leaf_of $flop]
    dict lappend leaves [$leaf getName] $flop
    if {![dict exists $leaf_arrival [$leaf getName]]} {
      dict set leaf_arrival [$leaf getName] [arrival [get_pins [string map {\\ {}} [$flop getName]]/CLK]]
    }
  }
  set order [lsort -real -decreasing -index 1 [lmap name [dict keys $leaves] { list $name [dict get $leaf_arrival $name] }]]

  # within a leaf, each next flop is the nearest one left
  set stitched {}
  set previous [lindex $flops 0]
  foreach entry $order {
    set left [dict get $leaves [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      for {set index 1} {$index < [llength $left]} {incr index} {
        if {[distance $previous [lindex $left $index]] < [distance $previous [lindex $left $best]]} {
          set best $index
        }
      }
      set previous [lindex $left $best]
      lappend stitched $previous
      set left [lreplace $left $best $best]
    }
  }

  # stitch again, and move the scan output to the new last flop
  set net $start
  foreach flop $stitched {
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $end_pin disconnect
  $end_pin connect $net
  incr moved [llength [lsearch -all -not -exact [lmap a $flops b $stitched { expr {$a eq $b} }] 1]]
  utl::info FLW 952 "chain $bit: [llength $stitched] flops on [dict size $leaves] clock leaves"
}

# Buffers that drove only a scan input are left without loads.
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]]} {
      continue
    }
    if {[llength [lsearch -all -inline -not [lmap iterm [$out getITerms] { $iterm isInputSignal }] 0]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      incr dropped
    }
  }
}
utl::info FLW 953 "scan chains stitched again by clock leaf: $moved flops moved, $dropped idle buffers removed"
