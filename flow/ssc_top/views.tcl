# Hand-off views of the routed top, for the core that places it.
# Timing views are written one corner a session: with several corners loaded
# the fast view takes the slow clock-to-output and hides hold in the core.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)

# constraints without the port driver
# The view's arcs would otherwise carry the driving cell's delay, which the
# core adds again from its own drivers.
set ::top_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ssc_top_$corner $out/ssc_top_$corner.lib

# abstract and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ssc_top.lef
  write_sdc -no_timestamp $out/ssc_top.sdc
}
