set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach corner {slow fast} kit {SS FF} tile [list $::env(TILE_LIB_SLOW) $::env(TILE_LIB_FAST)] {
  foreach vt {RVT LVT} {
    foreach file [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                    OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $tile
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing
puts "mode $::env(SIGNOFF_MODE)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# strip fill
# Standard cells and the row area below the south row of tiles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [[[$block findInst u_tile0] getBBox] yMin]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top} {
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
}
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[lindex [$inst getOrigin] 1] < $strip_top} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
}
puts [format "strip: %d cells, %.0f um2 of %.0f um2 of rows, %.1f%%" $cells \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
