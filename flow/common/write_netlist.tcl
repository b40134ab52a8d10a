read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# The functional comparison holds scan_en low, where the chain outputs carry
# nothing, so they are left out of this copy of the netlist. The scan checks
# keep them with LAYOUT_SCAN_OUTPUTS=keep.
if {![info exists ::env(LAYOUT_SCAN_OUTPUTS)] || $::env(LAYOUT_SCAN_OUTPUTS) ne "keep"} {
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
      odb::dbBTerm_destroy $bterm
    }
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
