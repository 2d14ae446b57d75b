# clock wires on M5
# The platform estimates clock wires at the resistance of the lower layers,
# about two and a half times that of M5, where the tree's trunks are routed.
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers, and hold repair would then pad every SRAM
# input. Their pins are taken off here and hung on the register tree after it
# is built (clock_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "clock: [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"
