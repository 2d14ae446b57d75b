set out [open $::env(CORE_TABLE) w]
proc emit {args} { puts $::out [join $args \t] }

emit session $::env(CORE_CORNER)

# the block as a macro of the core, by its abstract and its timing view
foreach lef $::env(CORE_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CORE_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(CORE_NETLIST)
link_design $::env(CORE_TOP)

set block [get_cells $::env(CORE_BLOCK)]
if {![get_property $block is_macro]} {
  error "$::env(CORE_BLOCK) has no timing view"
}
foreach pin [get_pins $::env(CORE_BLOCK)/*] {
  if {[get_property $pin lib_pin_name] eq ""} {
    emit unviewed [get_full_name $pin]
  }
}

# Sign-off's constraints are written in ns and fF.
set_cmd_units -time ns -capacitance fF
read_sdc $::env(CORE_SDC)
set_cmd_units -time ps

# worst path of each port
# Inputs end on the view's checks at the block's pins, outputs at the ports.
foreach {check delay} {setup max hold min} {
  foreach {direction ends} [list input [get_pins $::env(CORE_BLOCK)/*] output [all_outputs]] {
    foreach path [find_timing_paths -to $ends -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set port [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]
      emit port $direction $check [get_full_name $port] [format %.2f [get_property $path slack]]
    }
  }
  report_checks -path_delay $delay -format full_clock_expanded -digits 2 >> $::env(CORE_REPORT)
}

# insertion delay of each clock pin, at the edge that the driver gives it
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set pin [get_pins $::env(CORE_BLOCK)/[get_full_name $source]]
    emit clock_pin [get_full_name $clock] [format %.2f [get_property $pin slew_max_rise]] \
      [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]]
  }
}

emit end
close $out
