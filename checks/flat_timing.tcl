set out [open $::env(FLAT_TABLE) w]
proc emit {args} { puts $::out [join $args \t] }
proc name {object} { get_full_name $object }
proc time_of {value} { format %.4f $value }

emit session $::env(FLAT_MODE) $::env(FLAT_CORNER)

# libraries and netlists
# The bank is linked as its routed netlist, so no view of it is read.
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design $::env(FLAT_TOP)

set banks $::env(FLAT_BANKS)
foreach bank $banks {
  if {[get_property [get_cells $bank] ref_name] ne $::env(FLAT_BANK_MODULE)} {
    error "$bank is no instance of $::env(FLAT_BANK_MODULE)"
  }
}

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $::banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
}
read_parasitics

# port budgets against the top's own registers
# The top's port delays count from the mean clock arrival at its registers,
# as in its own sign-off. The flat design holds the banks' registers too,
# which would move that mean, so the clock arrival helper that the SDC
# sources is made to leave them out.
proc in_bank {pin} {
  foreach bank $::banks {
    if {[string match $bank/* [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

proc top_registers_only {} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    rename ::clock_arrival::sinks ::clock_arrival::every_sink
    proc ::clock_arrival::sinks {clock} {
      set kept {}
      dict for {corner pins} [::clock_arrival::every_sink $clock] {
        dict for {pin latency} $pins {
          if {![in_bank $pin]} {
            dict set kept $corner $pin $latency
          }
        }
      }
      return $kept
    }
  } elseif {[info commands ::clock_arrival::latencies] ne ""} {
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
      set kept {}
      dict for {clock pins} [::clock_arrival::every_latency $skip] {
        dict for {pin corners} $pins {
          if {![in_bank $pin]} {
            dict set kept $clock $pin $corners
          }
        }
      }
      return $kept
    }
  } else {
    error "the clock arrival helper has neither of the procedures that give the registers"
  }
  set ::helper_wrapped 1
}

rename ::source ::source_file
proc ::source {args} {
  set status [catch {uplevel 1 [list ::source_file {*}$args]} result options]
  if {[string match */sdc.tcl [lindex $args end]]} {
    top_registers_only
  }
  return -options $options $result
}

# constraints of the mode, on the built tree
set ::clock_tree_built 1
source_file $::env(FLAT_SDC)
rename ::source {}
rename ::source_file ::source
if {![info exists ::helper_wrapped]} {
  error "$::env(FLAT_SDC) sourced no clock arrival helper, so its port budgets have no known reference"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The top's constraints derate only the SRAM that the top holds. The bank's
# tag SRAM has a typical view alone too, so it gets the bank's 10% here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# The SDC asks for arrivals before its loads are final, and the timer keeps
# the nets' reduced models from then on, so the parasitics are read again.
read_parasitics

# The SDC is written in ps, so the units change only after it.
set_cmd_units -time ns

# parasitics on every loaded net
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation]} {
  error "report_parasitic_annotation gave no count"
}
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} continue
  set pin [get_pins -quiet [list $pin_name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [list $pin_name]]
  }
  if {$pin eq ""} {
    error "unannotated driver $pin_name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    emit unannotated $pin_name [llength $loads]
  }
}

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
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 4 >> $::env(FLAT_REPORT)
}

# paths across the bank boundary
# The pin where a path enters or leaves a bank lies on the bank's own net of
# that port, which carries the port's name.
proc boundary_port {bank pins direction} {
  set inside [lmap pin $pins { string match $bank/* $pin }]
  set found -1
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set before [lindex $inside [expr {$index - 1}]]
    set here [lindex $inside $index]
    if {$direction eq "into" && !$before && $here} {
      set found $index
      break
    }
    if {$direction eq "out" && $before && !$here} {
      set found [expr {$index - 1}]
    }
  }
  if {$found < 0} {
    return ?
  }
  set net [name [get_nets -of_objects [get_pins [list [lindex $pins $found]]]]]
  return [string range $net [string length $bank/] end]
}

proc bank_ports {bank direction {registered 0}} {
  set found {}
  foreach pin [get_pins $bank/* -filter "direction == $direction"] {
    set port [string range [name $pin] [string length $bank/] end]
    set kept 1
    foreach pattern [expr {$registered ? $::env(FLAT_UNREGISTERED) : "clk"}] {
      if {[string match $pattern $port]} {
        set kept 0
      }
    }
    if {$kept} {
      lappend found $pin
    }
  }
  return $found
}

foreach bank $banks {
  set ports(into) [bank_ports $bank input]
  set ports(out) [bank_ports $bank output]
  foreach direction {into out} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through $ports($direction) -path_delay $delay \
        -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        emit cross $bank $direction $check none
      }
      foreach end [lrange $ends 0 [expr {$::env(FLAT_PATHS) - 1}]] {
        set pins [lmap point [get_property $end points] { name [get_property $point pin] }]
        emit cross $bank $direction $check [time_of [get_property $end slack]] \
          [name [get_property $end startpoint]] [name [get_property $end endpoint]] \
          [boundary_port $bank $pins $direction]
      }
    }
    report_checks -through $ports($direction) -path_delay min_max -format full_clock_expanded -digits 4 \
      >> $::env(FLAT_REPORT)
  }
}

# bank port registers
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [name [get_property $pin instance]] $pin
}
foreach bank $banks {
  foreach pin [get_fanout -from [bank_ports $bank input 1] -endpoints_only -flat] {
    set port_register([name [get_property $pin instance]]) 1
  }
  foreach pin [get_fanin -to [bank_ports $bank output 1] -startpoints_only -flat] {
    set port_register([name [get_property $pin instance]]) 1
  }
}

# clock arrivals
# Early and late arrivals carry the derates, so their mean stands for the
# latency without them. Each bank's entry is the first cell on its clock net.
foreach bank $banks {
  set entries [get_pins -of_objects [get_nets $bank/clk] -filter "direction == input"]
  if {![llength $entries]} {
    error "$bank/clk reaches no cell inside the bank"
  }
  foreach pin $entries {
    emit entry $bank [name $pin] [time_of [get_property $pin arrival_min_rise]] \
      [time_of [get_property $pin arrival_max_rise]] [time_of [get_property $pin slew_max_rise]]
  }
}

dict for {instance pin} $clock_pins {
  set level top
  foreach bank $banks {
    if {[string match $bank/* $instance]} {
      set level $bank
    }
  }
  set clocks [lmap clock [get_property $pin clocks] { name $clock }]
  set memory [get_property [get_property $pin instance] is_memory]
  set port [info exists port_register($instance)]
  if {![llength $clocks]} {
    emit sink $level - [name $pin] $memory $port none none
    continue
  }
  emit sink $level [join $clocks ,] [name $pin] $memory $port \
    [time_of [get_property $pin arrival_min_rise]] [time_of [get_property $pin arrival_max_rise]]
}

# worst setup path of each class, for the run records (FLAT_CLASSES)
# A path is put in the first class whose test it meets, by its startpoint,
# its endpoint and the bank it starts or ends in.
proc path_class {start end} {
  set start_bank [lindex [regexp -inline {^u_bank[0-9]} $start] 0]
  set end_bank [lindex [regexp -inline {^u_bank[0-9]} $end] 0]
  if {[regexp {^(scan_en|scan_in|rst_n|hrst_n)} $start]} {
    return "reset and scan enable distribution"
  }
  if {[regexp {^(st[01]_|ld[01]_|ret_|pwr_sleep)} $start] && $end_bank eq ""} {
    return "load-store and retire inputs"
  }
  if {[regexp {^(st[01]_|ld[01]_|ret_|pwr_sleep)} $end] && $start_bank eq ""} {
    return "load-store and retire outputs from top registers"
  }
  if {[regexp {^l2_} $start] || [regexp {^l2_} $end]} {
    return "L2 link"
  }
  if {$start_bank ne "" && $end_bank eq ""} {
    return "bank outputs through the clamps to the top"
  }
  if {$start_bank eq "" && $end_bank ne ""} {
    return "crossbar and region controller into the banks"
  }
  if {$start_bank ne ""} {
    if {[regexp {select_bits|speculative_bits|u_region|rgn_} $start$end]} {
      return "commit and rollback in the bank"
    }
    if {[regexp {u_data_|u_tag_|u_write_buffer} $start$end]} {
      return "bank read, merge and write around the SRAMs"
    }
    return "other bank paths"
  }
  if {[regexp {u_table|u_fault_detector} $start$end]} {
    return "protection tables and chunk check"
  }
  return "other top paths"
}

if {[info exists ::env(FLAT_CLASSES)] && $::env(FLAT_CLASSES) ne ""} {
  set classes [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack] {
    set start [name [get_property $end startpoint]]
    set finish [name [get_property $end endpoint]]
    set class [path_class $start $finish]
    if {![dict exists $classes $class]} {
      dict set classes $class [list [time_of [get_property $end slack]] $start $finish 0]
    }
    dict set classes $class [lreplace [dict get $classes $class] 3 3 [expr {[lindex [dict get $classes $class] 3] + 1}]]
  }
  set table [open $::env(FLAT_CLASSES) w]
  dict for {class entry} $classes {
    puts $table [join [concat [list $::env(FLAT_MODE) $::env(FLAT_CORNER) $class] $entry] \t]
  }
  close $table
}

emit end
close $out
