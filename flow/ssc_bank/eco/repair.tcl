# Timing of the routed patch at both corners of one mode, on extracted wires,
# with a repair only where a corner misses; margins are zero, so that the
# repair touches no path that met in the start. The step runs once a mode.
source $::env(ECO_FLOW_DIR)/load.tcl

extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -format end
report_checks -path_delay min -corner fast -format end
report_check_types -max_slew -max_capacitance -violators

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < 0 || $hold < 0} {
  puts "repair: $::env(ECO_MODE) setup [format %.1f [expr {$setup * 1e12}]] ps hold [format %.1f [expr {$hold * 1e12}]] ps, repairing"
  set before [eco_cells $block]
  source $::env(ECO_REPAIR_HOOK)
  eco_report_cells repair $before [eco_cells $block]
  report_worst_slack -max
  report_worst_slack -min
} else {
  puts "repair: $::env(ECO_MODE) setup [format %.1f [expr {$setup * 1e12}]] ps hold [format %.1f [expr {$hold * 1e12}]] ps, met at both corners, nothing repaired"
}
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells -hierarchical u_queue.req_ready*] -filter "direction == input"] -format full_clock_expanded
write_db $::env(ECO_OUT)/eco_3_repair_$::env(ECO_MODE).odb
