read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set failures 0

# libraries of the flavors in use
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {asap7sc7p5t_28_(\w+)_1x} [$lib getName] -> flavor]} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}VT_SS_nldm_2\[0-2\]*.lib*]] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
foreach file [split [string trim $::env(EXTRA_LIBERTY)]] {
  read_liberty $file
}

# constraints of one mode, every endpoint constrained
set mode $::env(SIGNOFF_MODE)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose -multiple_clock -loops -generated_clocks]} {
  puts "check_setup failed in mode $mode"
  incr failures
}

# A spare flop keeps its clock pin on its group's tie cell until a metal
# change uses it, so only such pins may have no clock.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
proc tied_clock {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
sta::redirect_string_begin
check_setup -verbose -no_clock
set report [sta::redirect_string_end]
set unclocked 0
set tied_spares 0
foreach line [split $report "\n"] {
  set pin [string trim $line]
  if {![regexp {^(.+)/([A-Za-z0-9_]+)$} $pin -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && [string match ${spare_prefix}* $inst_name] && [tied_clock [$inst findITerm $pin_name]]} {
    incr tied_spares
    continue
  }
  puts "no clock at $pin"
  incr unclocked
}
if {![regexp {There (?:are|is) (\d+) unclocked} $report -> listed]} {
  set listed 0
}
if {$listed != $unclocked + $tied_spares} {
  puts "check_setup lists $listed pins without a clock, and $unclocked + $tied_spares were read"
  incr failures
}
puts "$unclocked register clock pins without a clock in mode $mode, $tied_spares tied spare flops"
if {$unclocked > 0} {
  incr failures
}

# Scan data inputs are idle while scan_en is held at 0, and shift mode times
# them, so only they may stay unconstrained in functional mode.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
set idle_scan_inputs 0
foreach line [split $report "\n"] {
  set pin [string trim $line]
  if {![regexp {/[A-Z]+$} $pin]} {
    continue
  }
  if {$mode eq "func" && [string match */SI $pin]} {
    incr idle_scan_inputs
    continue
  }
  puts "unconstrained endpoint $pin"
  incr unconstrained
}
puts "$unconstrained unconstrained endpoints in mode $mode, $idle_scan_inputs idle scan inputs"
if {$unconstrained > 0} {
  incr failures
}

# macros inside the core, on the grid, apart, in an allowed orientation
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros $inst
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal macro $name: outside the core"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "illegal macro $name: off the manufacturing grid"
    incr failures
  }
  if {[lsearch -exact $::env(MACRO_ORIENTATIONS) [$inst getOrient]] < 0} {
    puts "illegal macro $name: orientation [$inst getOrient]"
    incr failures
  }
  if {![$inst isFixed]} {
    puts "illegal macro $name: not fixed"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts "illegal macro [[lindex $macros $i] getName]: overlaps [[lindex $macros $j] getName]"
      incr failures
    }
  }
}
puts "[llength $macros] macros checked"

# every supply pin on a connected grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "unconnected supply $net: $message"
    incr failures
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "PLACE CHECKS FAIL: $failures"
  exit 1
}
puts "PLACE CHECKS PASS"
