# Timing views are written one corner a session: with several corners loaded
# the fast view takes the slow clock-to-output and hides hold in the core.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set name [expr {$mode eq "func" ? "ssc_top_$corner" : "ssc_top_${mode}_$corner"}]

foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)

# The SDC picks the register that each port budget counts from by its clock
# arrival when it is read, so the extracted wires must be in before it, as in
# sign-off. Read after the SDC, they left that register ahead of the mean
# arrival, and every input path nearer to a hold miss by as much.
read_spef $::env(VIEW_SPEF)

# constraints without the port driver
# The model is written before any driver is set, because the model writer can
# count the clock port's driving cell into every arc, which the core then adds
# again from its own clock tree. The shift SDC sets the driver without asking
# for ::top_views, so the command is stood down while the SDC is read.
set ::top_views 1
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The SDC asked for clock arrivals before its loads were set, and the timer
# keeps each net's reduced model from then on until the SPEF is read again.
read_spef $::env(VIEW_SPEF)

# ports free while the model is written (VIEW_FREE)
# Sign-off's timer carries the slew of a net that case analysis holds constant
# into the output slew of the gate that it enters; the layout tool's timer
# does not. With scan_mode held at 0, a NAND2 on the ret_done path fed by a
# net that scan_mode holds at 1 (252 ps of slew at SS) gave the view 8.4 ps
# less delay than sign-off read. Left free, every arc takes the worst slew, so
# the view is no faster than sign-off; arcs that only scan_mode opens are
# static in operation, and the core holds scan_mode itself. The shift views
# keep it held, for the reason given beside TOP_VIEW_FREE_SHIFT. Each freed
# port is held again afterwards at the value that the SDC gives it.
set held {}
set file [open $::env(VIEW_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $line -> value port]} {
    dict set held [string trim $port] $value
  }
}
close $file
foreach port $::env(VIEW_FREE) {
  if {![dict exists $held $port]} {
    error "views: $::env(VIEW_SDC) holds no case analysis on $port"
  }
  unset_case_analysis [get_ports $port]
}
write_timing_model -library_name $name $out/$name.lib
foreach port $::env(VIEW_FREE) {
  set_case_analysis [dict get $held $port] [get_ports $port]
}

# sign-off's driver on every input
# Once the model is written, the session is timed as sign-off times the top,
# so that its figures can be held against sign-off's and the read-back of the
# view gets the arrivals that the port budgets count from.
lassign [split $::env(VIEW_DRIVER) /] driver_cell driver_pin
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
set_cmd_units -time ps

report_worst_slack -max
report_worst_slack -min

set table [open $out/$name.budgets.tsv w]
foreach {check side} {setup max hold min} {
  puts $table [join [list worst $check [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] \t]
  foreach {direction ports} [list input [list -from [all_inputs]] output [list -to [all_outputs]]] {
    set path [lindex [find_timing_paths {*}$ports -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts $table [join [list port $direction $check [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
  }
}

# registers that the port budgets count from
# Sign-off's constraints, where given, name the registers that it picked: the
# pick goes by the mean of early and late arrival, and registers alike in that
# differ by some picoseconds in their late arrival, which output setup reads.
write_sdc -no_timestamp $out/$name.session.sdc
set references $out/$name.session.sdc
if {[info exists ::env(VIEW_REFERENCE_SDC)] && $::env(VIEW_REFERENCE_SDC) ne ""} {
  set references $::env(VIEW_REFERENCE_SDC)
}
set constraints [open $references]
set reference_text [read $constraints]
close $constraints

# The SDC reads the period from CLK_PERIOD in the environment and falls back
# to 1250 ps without a word, so every clock is held to the period that
# sign-off's constraints give it (in ns).
if {$references ne "$out/$name.session.sdc"} {
  foreach {-> clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)} $reference_text] {
    set session_period [sta::time_sta_ui [[get_clocks $clock] period]]
    if {abs($session_period - $period * 1000) > 0.01} {
      error "views: $clock has a period of $session_period ps here and [expr {$period * 1000}] ps in $references"
    }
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

# abstract, once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ssc_top.lef
}
