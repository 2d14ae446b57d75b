# clock wires on M5
# The platform estimates clock wires at the resistance of the lower layers,
# about two and a half times that of M5, where the trunks are routed.
set_wire_rc -clock -layer M5

# table clock pins off the clock
# The tree builder would put the two protection tables on a macro tree of their
# own, clocked well ahead of the registers that read them, and hold repair would
# then pad every table input. They are hung on the register tree after it is
# built. The banks stay on the tree behind their clock gates, where the builder
# balances them by the insertion delay of their timing view.
set ::table_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "[$inst getName] has no clock"
  }
  lappend ::table_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
if {[llength $::table_clock_pins] != 2} {
  utl::error FLW 952 "expected two protection tables, found [llength $::table_clock_pins]"
}
puts "clock: [llength $::table_clock_pins] table clock pins held back from the tree"
