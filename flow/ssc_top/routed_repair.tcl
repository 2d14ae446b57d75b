# Detailed routing detours some long nets of the south band, which then break the slew limit at
# the slow corner although global routing estimated them within it. They are repaired here on
# extracted wires, and the nets that the repair touches are routed again.
proc slew_violators {} {
  set spef $::env(RESULTS_DIR)/5_2_route_check.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set count [sta::max_slew_violation_count]
  report_check_types -max_slew -violators
  return $count
}

set before [slew_violators]
utl::info FLW 941 "$before pins over the slew limit after detailed routing"

source $::env(TOP_ROUTED_HOOK)

set after [slew_violators]
utl::info FLW 942 "$after pins over the slew limit after the repair"
if {$after > 0} {
  utl::warn FLW 943 "$after pins are still over the slew limit"
}
