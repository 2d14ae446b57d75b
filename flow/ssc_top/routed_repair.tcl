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

# Sign-off judges slew on every net, also on those that a mode holds constant. The constraints hold
# scan_mode low, which takes the clamp controls behind it out of every repair, so the case analysis
# is lifted for this stage and set again at its end.
unset_case_analysis [get_ports scan_mode]

set before [slew_violators]
utl::info FLW 941 "$before pins over the slew limit after detailed routing"

source $::env(TOP_ROUTED_HOOK)

set after [slew_violators]
set_case_analysis 0 [get_ports scan_mode]
utl::info FLW 942 "$after pins over the slew limit after the repair"
if {$after > 0} {
  utl::warn FLW 943 "$after pins are still over the slew limit"
}

source [file join [file dirname [info script]] bank_clock.tcl]
