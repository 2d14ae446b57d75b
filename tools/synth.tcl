set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and polarity so that scan, equivalence and
# the sign-off rtl check can pair them with the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
if {[llength $::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clamps and clock gates
set kept [get_cells -quiet {*u_clamp* *u_cell*}]
if {[llength $kept]} {
  set_dont_touch $kept
}

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
