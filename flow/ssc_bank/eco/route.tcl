# Detailed routing of the nets that the patch changed; routed nets that kept
# their global routes keep their wires.
source $::env(ECO_FLOW_DIR)/load.tcl

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "route: [llength $unrouted] nets without wires: $unrouted"

detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_OUT)/antennas.rpt

set open {}
foreach name $unrouted {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "route: nets still without wires: $open"
}
write_db $::env(ECO_OUT)/eco_2_route.odb
