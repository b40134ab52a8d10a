# core from the netlist at the planned utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    # every flop becomes a scan flop right after the floorplan
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $::env(TILE_UTILIZATION)}]

# The core keeps the plan's aspect of 1.2. Its width is a multiple of eight
# sites and its height of eight rows, so that macros placed on that grid sit
# on both the rows and the M4 tracks of their pins.
set aspect 1.2
set width_step 0.432
set height_step 2.16
set core_width [expr {$width_step * round(sqrt($core_area * $aspect) / $width_step)}]
set core_height [expr {$height_step * round($core_area / $core_width / $height_step)}]
set margin 2.16

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "tile core %.3f x %.3f um for %.0f um2 of cells and %.0f um2 of macros" \
  $core_width $core_height $cell_area $macro_area]
