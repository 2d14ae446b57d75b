# kit views and design
# The kit's Liberty warns of timing groups on output ports, which power does not use.
suppress_msg 1212

foreach library $::env(GRADE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(GRADE_NETLIST)
link_design $::env(GRADE_DESIGN)
read_spef $::env(GRADE_SPEF)

# clocks at the bench's periods, drive and load of the ports
set_cmd_units -time ns -capacitance pF
foreach {clock period} $::env(GRADE_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 0.005 [all_outputs]

# The window holds every level of the design, so each instance of a block is
# read under its own scope, one after another.
foreach {scope table} $::env(GRADE_SCOPES) {
  read_vcd -scope $scope $::env(GRADE_VCD)
  report_activity_annotation

  set stream [open $table w]
  puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set total 0.0
  foreach instance [get_cells *] {
    set power [sta::instance_power $instance [sta::cmd_scene]]
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $stream [join [list $name [get_property $instance ref_name] {*}$power] \t]
    set total [expr {$total + [lindex $power 3]}]
  }
  close $stream
  report_power
  puts [format "grade-power: %s %.4f mW over %s" $scope [expr {1e3 * $total}] $table]
}
