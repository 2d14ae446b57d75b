set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SC -pin_pattern {^VDD_SC$} -power
global_connect

# partition row: a domain of its own over the banks and their channels
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ssc_bank"} continue
  set box [$inst getBBox]
  if {$row eq ""} {
    set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set row [list [expr {min([lindex $row 0], [$box xMin])}] [expr {min([lindex $row 1], [$box yMin])}] \
      [expr {max([lindex $row 2], [$box xMax])}] [expr {max([lindex $row 3], [$box yMax])}]]
  }
}
lassign [lmap value $row {expr {$value / double($dbu)}}] row_west row_south row_east row_north

# The row's domain runs on to the core's east edge. The strip of 2.3 um that bank 3 leaves there holds
# no cell, and as part of the top's domain it is a channel that no M9 strap of the top can reach.
set row_east [expr {[$core xMax] / double($dbu)}]
create_voltage_domain partition_row -area [list $row_west $row_south $row_east $row_north]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -region partition_row -power VDD_SC -ground VSS

# M8 and M9 are set in die coordinates, so that both domains put them on the same lines. M9 pairs
# repeat every 5 um, an eighth of the bump pitch, and each 16 um pad covers three straps of its own
# net wholly. M8 and M9 carry no signals, so they take straps of 1.8 and 1.5 um at the widest
# spacing of the deck's wide-metal rule (1 um).
proc offset_from {origin position pitch} {
  expr {fmod(fmod($position - $origin, $pitch) + $pitch, $pitch)}
}
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set m7_first 4.608
set m8_first 4.2
set m9_first 13.0

# top cells and tables on VDD
# The rails reach M6 through straps on M3, not M5. A rail joined to M5 takes a stack of vias through
# M4 in every row, and each strap pair then narrows every horizontal layer of the south band, which
# the crossbar and L2 buses cross from end to end. On M3 only the crossings with M6 carry stacks.
# For the same buses the M6 pairs stand twice as far apart as in the banks, where they took an
# eighth of the band's M6 tracks; the top's logic draws little current. The last pair ends a halo
# below the banks, because a strap along their south edge walls in the bank pins above it.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 0.162 -pitch 5.4 -offset 0.3
set m6_last [expr {$row_south - $::env(MACRO_ROWS_HALO_Y) - 2 * 0.288 - 0.096}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
  -offset [offset_from $core_south $m6_last 10.8]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.24 \
  -offset [offset_from $core_west $m7_first 10.24]
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6 \
  -offset [offset_from $core_south $m8_first 6]
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5 \
  -offset [offset_from $core_west $m9_first 5]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the tables' supply pins run on M4, and M5 straps over them reach the M6 straps
define_pdn_grid -name tables -macro -cells {fakeram_256x64} -voltage_domains CORE -halo 2
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

# banks on VDD_SC
# The banks' M7 pitch is a thirteenth of the bank pitch, so every bank sees the same straps, and the
# VDD_SC strap of a pair ends on each bank's centre line, where sign-off feeds the bank's load.
# The density stays that of 10.24 um, which the corridor's pins over banks 1 and 2 were sized for.
set centres [lsort -real [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ssc_bank"} continue
  expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}
}]]
set bank_centre [lindex $centres 0]
set bank_m7_pitch [expr {round(([lindex $centres 1] - $bank_centre) / 13.0 * 1000) / 1000.0}]

# M5 and M6 land only in the channels, where the banks leave room. The grid builder wants them there
# to close its check of the channels between macros.
define_pdn_grid -name partition_row -voltage_domains partition_row -starts_with POWER -pins M9
add_pdn_stripe -grid partition_row -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid partition_row -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid partition_row -layer M7 -width 0.544 -spacing 0.352 -pitch $bank_m7_pitch \
  -offset [offset_from $row_west [expr {$bank_centre - 0.272}] $bank_m7_pitch]
add_pdn_stripe -grid partition_row -layer M8 -width 1.8 -spacing 1.2 -pitch 6 \
  -offset [offset_from $row_south $m8_first 6]
add_pdn_stripe -grid partition_row -layer M9 -width 1.5 -spacing 1.0 -pitch 5 \
  -offset [offset_from $row_west $m9_first 5]
add_pdn_connect -grid partition_row -layers {M5 M6}
add_pdn_connect -grid partition_row -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition_row -layers {M7 M8}
add_pdn_connect -grid partition_row -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name banks -macro -cells {ssc_bank} -voltage_domains partition_row
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
