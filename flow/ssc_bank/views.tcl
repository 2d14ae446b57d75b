# Timing views are written one corner a session: with several corners loaded
# the fast view takes the slow clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set name [expr {$mode eq "func" ? "ssc_bank_$corner" : "ssc_bank_${mode}_$corner"}]

foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)

# constraints without the port driver
# The view's arcs would otherwise carry the driving cell's delay, which the
# top adds again from its own drivers.
set ::bank_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $name $out/$name.lib

# abstract and constraints, once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ssc_bank.lef
  write_sdc -no_timestamp $out/ssc_bank.sdc
}

# port registers
# The reset, scan enable and chain ports fan out without a register, so they
# lead to no port register.
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set registered 1
  foreach pattern {clk rst_n scan_en scan_in* scan_out*} {
    if {[string match $pattern [get_full_name $port]]} {
      set registered 0
    }
  }
  if {$registered && [get_property $port direction] eq "input"} {
    lappend inputs $port
  } elseif {$registered} {
    lappend outputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}
set port_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
    lappend port_clock_pins $pin
  }
}
if {![llength $port_clock_pins]} {
  error "views: no port register found"
}

# clock pin latency
# write_timing_model gives the clock pin the late arrival at its latest sink
# as the longest tree path, and the top's tree builder balances a bank by that
# figure alone. In this bank the latest sink was an SRAM clock pin, and the
# figure stood about 35 ps over the port registers' latency at the slow corner,
# so the banks were clocked that much early. The table is written again with
# the mean of the early and late arrival at the port registers, at each input
# slew of the table.
set view $out/$name.lib
set file [open $view]
set text [read $file]
close $file
set clock_pin [string first {pin("clk")} $text]
if {$clock_pin < 0 || ![regexp -start $clock_pin -indices {timing_type : max_clock_tree_path;} $text tree_path]} {
  error "views: $view has no longest tree path at its clock pin"
}
set table_pattern {cell_%s\((\w+)\) \{\s*values\("([^"]*)"}
set template_pattern {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"}
foreach edge {fall rise} {
  if {![regexp -start [lindex $tree_path 1] -indices [format $table_pattern $edge] $text -> template_at values_at]} {
    error "views: $view has no $edge table for the longest tree path"
  }
  set template [string range $text {*}$template_at]
  if {![regexp [format $template_pattern $template] $text -> index]} {
    error "views: $view has no template $template"
  }
  set latencies {}
  foreach slew [split $index ,] {
    set_input_transition $slew [get_ports clk]
    set edge_time [get_property [get_ports clk] arrival_max_$edge]
    set sum 0
    foreach pin $port_clock_pins {
      set sum [expr {$sum + [get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]}]
    }
    lappend latencies [format %.2f [expr {$sum / (2.0 * [llength $port_clock_pins]) - $edge_time}]]
  }
  puts "views: $edge latency of [llength $port_clock_pins] port registers [join $latencies ,], was [string range $text {*}$values_at]"
  set text [string replace $text {*}$values_at [join $latencies ,]]
}
set file [open $view w]
puts -nonewline $file $text
close $file

# budget references
# Given sign-off's constraints, the session is timed as sign-off times the
# bank, with its driver on every input, and records the port paths and the
# arrivals at the registers that sign-off took as the budgets' reference, so
# that a read-back of the view can move the budgets to its own ports.
if {[info exists ::env(VIEW_REFERENCE_SDC)] && $::env(VIEW_REFERENCE_SDC) ne ""} {
  lassign [split $::env(VIEW_DRIVER) /] driver_cell driver_pin
  set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
  set_cmd_units -time ps

  # The SDC reads the period from CLK_PERIOD in the environment and falls back
  # to 1250 ps without a word, so every clock is held to the period that
  # sign-off's constraints give it (in ns).
  set constraints [open $::env(VIEW_REFERENCE_SDC)]
  set reference_text [read $constraints]
  close $constraints
  foreach {-> clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)} $reference_text] {
    set session_period [sta::time_sta_ui [[get_clocks $clock] period]]
    if {abs($session_period - $period * 1000) > 0.01} {
      error "views: $clock has a period of $session_period ps here and [expr {$period * 1000}] ps in $::env(VIEW_REFERENCE_SDC)"
    }
  }

  set table [open $out/$name.budgets.tsv w]
  foreach {check side} {setup max hold min} {
    puts $table [join [list worst $check [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] \t]
    foreach {direction ports} [list input [list -from [all_inputs]] output [list -to [all_outputs]]] {
      set path [lindex [find_timing_paths {*}$ports -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      puts $table [join [list port $direction $check [format %.2f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
  }
  set seen {}
  foreach line [split $reference_text \n] {
    if {![regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} continue
    if {[dict exists $seen $clock]} continue
    dict set seen $clock $pin
    set reference [get_pins $pin]
    puts $table [join [list reference $clock $pin [format %.2f [get_property $reference arrival_min_rise]] \
      [format %.2f [get_property $reference arrival_max_rise]]] \t]
  }
  close $table
  if {![dict size $seen]} {
    error "views: $::env(VIEW_REFERENCE_SDC) names no register that the port budgets count from"
  }
}
