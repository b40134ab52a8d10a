# synthesized cells by name
set netlist_file $::env(SYNTH_NETLIST)
if {![file readable $netlist_file]} {
  error "cell report: no synthesized netlist at $netlist_file"
}
set synthesized {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    dict set synthesized $name $master
  }
}
close $netlist
if {![dict size $synthesized]} {
  error "cell report: no cell instance read from $netlist_file"
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] hold_ends.tcl]

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}

proc kind_of {inst} {
  global synthesized blocks
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $synthesized $name]} {
    set before [dict get $synthesized $name]
    if {$before eq $master} {
      return "synthesized, unchanged"
    }
    if {[regexp {^(DFF|ASYNC)} $before] && [string match SDF* $master]} {
      return "synthesized, flop swapped for a scan flop"
    }
    return "synthesized, resized"
  }
  switch -regexp -- $name {
    {^clk(buf|load)}                              {return "clock tree, tree builder"}
    {^clock_(root|turn|register_head)$}           {return "clock tree, trunk"}
    {^clock_(branch|split)_}                      {return "clock tree, trunk"}
    {^clock_delay_\d+$}                           {return "clock tree, trunk delay cells"}
    {^hold\d+$}                                   {return "hold, repair cells (hold*)"}
    {^port_delay_hresetn$}                        {return "hold, hresetn delay cell"}
    {^port_delay_}                                {return "hold, input delay cells (port_delay_*)"}
    {^(input|output)\d+$}                         {return "repair, port buffers (input*, output*)"}
    {^rebuffer\d+$}                               {return "repair, timing buffers (rebuffer*)"}
    {^(load_slew|split|wire|max_cap|max_length)\d+$} {return "repair, slew, load and fanout buffers ([regsub {\d+$} $name *])"}
    {^remap\d+$}                                  {return "repair, restructured gates (remap*)"}
  }
  set type [[$inst getMaster] getType]
  if {$type in {CORE_TIELOW CORE_TIEHIGH}} {
    return "tie cells"
  }
  if {[regexp {^(.+)_\d+$} $name -> owner] && $owner in $blocks} {
    return "buffers behind tie cells"
  }
  return other
}

# placed cells by kind
set kinds {}
set others {}
set present {}
set left_out {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_WELLTAP CORE_SPACER BLOCK}} {
    dict incr left_out $type
    continue
  }
  set kind [kind_of $inst]
  dict incr kinds $kind
  dict set present [string map {\\ {}} [$inst getName]] 1
  if {$kind eq "other"} {
    lappend others [$inst getName]
  }
}
if {![dict size $present]} {
  error "cell report: no placed cell in $::env(LAYOUT_DB)"
}

set synthesized_cells 0
set removed 0
dict for {name master} $synthesized {
  if {$name in $blocks} {
    continue
  }
  incr synthesized_cells
  if {![dict exists $present $name]} {
    incr removed
  }
}

puts "cells of [$block getName] by kind"
puts [format "%-58s %7s" kind cells]
foreach kind [lsort [dict keys $kinds]] {
  if {$kind ne "other"} {
    puts [format "%-58s %7d" $kind [dict get $kinds $kind]]
  }
}
puts [format "%-58s %7d" other [llength $others]]
puts [format "%-58s %7d" "placed cells (taps, fill and blocks left out)" [dict size $present]]
foreach name [lrange $others 0 19] {
  puts "  other: $name"
}
puts ""
puts "left out: [dict get [dict merge {BLOCK 0 CORE_WELLTAP 0 CORE_SPACER 0} $left_out] BLOCK] blocks,\
  [dict get [dict merge {CORE_WELLTAP 0} $left_out] CORE_WELLTAP] taps,\
  [dict get [dict merge {CORE_SPACER 0} $left_out] CORE_SPACER] fill cells"
puts "synthesized cells: $synthesized_cells, of which [expr {$synthesized_cells - $removed}] placed and $removed removed by the repair"

# hold cells by the ends they join
set classes [hold_classes $block]
puts ""
puts "hold cells by the ends they join: [tcl::mathop::+ 0 {*}[dict values $classes]]"
foreach key [lsort [dict keys $classes]] {
  puts [format "  %6d  %s" [dict get $classes $key] $key]
}
