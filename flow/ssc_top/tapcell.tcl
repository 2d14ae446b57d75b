tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# no cells in the channels between banks
# They carry the load-store wires on M7 and the VDD_SC straps, so a cell there would sit under the wrong supply.
set block [ord::get_db_block]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssc_bank"} {
    lappend bank_boxes [$inst getBBox]
  }
}
set row_south [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]]
set row_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]
set row_south [expr {$row_south - int($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $row_south && [$box xMin] >= $row_west} {
    odb::dbRow_destroy $row
    incr removed
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] ne "BLOCK" && [$box yMax] > $row_south && [$box xMin] >= $row_west} {
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 903 "removed $removed row pieces in the bank channels"
