set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet $::env(SCAN_ENABLE)]
if {$enable eq "NULL"} {
  error "no scan enable net $::env(SCAN_ENABLE)"
}

# The kit has no scan_replace, so each flop is rebuilt as its scan twin under
# its old name, with SE on the scan enable. SI stays open until the stitch.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      lappend plain "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
if {[llength $plain]} {
  error "scan: flops without a scan twin: [lrange $plain 0 9]"
}
