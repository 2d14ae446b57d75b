set out [open $::env(READ_TABLE) w]
proc emit {args} { puts $::out [join $args \t] }
proc name {object} { get_full_name $object }
proc time_of {value} { format %.4f $value }

emit session $::env(READ_MODE) $::env(READ_CORNER)

# abstracts, libraries and the top's netlist
# The banks are linked as the macros of their hand-off views.
foreach lef $::env(READ_LEFS) {
  read_lef $lef
}
foreach liberty $::env(READ_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)

set banks $::env(READ_BANKS)
foreach bank $banks {
  set cell [get_cells $bank]
  if {[get_property $cell ref_name] ne $::env(READ_BANK_MODULE)} {
    error "$bank is no instance of $::env(READ_BANK_MODULE)"
  }
  if {![get_property $cell is_macro]} {
    error "$bank has no timing view of $::env(READ_BANK_MODULE)"
  }
}

# every pin that the netlist connects on a bank must be timed by its view
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin lib_pin_name] eq ""} {
      emit unviewed [name $pin]
    }
  }
}

read_spef $::env(READ_SPEF)

# constraints of the mode, as sign-off reads them
set ::clock_tree_built 1
source $::env(READ_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The SDC asks for arrivals before its loads are final, and the timer keeps
# the nets' reduced models from then on, so the parasitics are read again.
read_spef $::env(READ_SPEF)

# The SDC is written in ps, so the units change only after it.
set_cmd_units -time ns

# whole design
foreach {check delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    emit worst $check none
    continue
  }
  emit worst $check [time_of [get_property $worst slack]] [name [get_property $worst startpoint]] \
    [name [get_property $worst endpoint]]
  with_output_to_variable total { report_tns -$delay -digits 4 }
  if {![regexp {tns \S+ (-?[0-9.]+)} $total -> tns]} {
    error "report_tns gave no figure: $total"
  }
  emit tns $check $tns
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 4 >> $::env(READ_REPORT)
}

# paths across the bank boundary
# Paths into a bank end on its view's checks at the pin, and paths out of it
# start at its clock pin and pass the output pin.
foreach bank $banks {
  set pins(into) [get_pins $bank/* -filter "direction == input"]
  set pins(into) [lsearch -all -inline -not -exact $pins(into) [get_pins $bank/clk]]
  set pins(out) [get_pins $bank/* -filter "direction == output"]
  foreach direction {into out} {
    set through [expr {$direction eq "into" ? "-to" : "-through"}]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $through $pins($direction) -path_delay $delay \
        -group_path_count $::env(READ_PATHS) -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        emit cross $bank $direction $check none
      }
      foreach end [lrange $ends 0 [expr {$::env(READ_PATHS) - 1}]] {
        set port ?
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[lsearch -exact $pins($direction) $pin] >= 0} {
            set port [get_property $pin lib_pin_name]
          }
        }
        emit cross $bank $direction $check [time_of [get_property $end slack]] \
          [name [get_property $end startpoint]] [name [get_property $end endpoint]] $port
      }
    }
    report_checks $through $pins($direction) -path_delay min_max -format full_clock_expanded -digits 4 \
      >> $::env(READ_REPORT)
  }
}

emit end
close $out
