# Timing views are written one corner a session: with several corners loaded
# the fast view takes the slow clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)

set ::bank_views 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ssc_bank_$corner $out/ssc_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ssc_bank.lef
}
