# Hold padding on the top's input paths, for the run records
# Every input of the top has a minimum input delay of 0 from the mean clock
# arrival at its registers, so hold repair pads the paths from an input to a
# register that the tree clocks later than that mean. The session times the
# flat design as the flat timing session does, then writes, for each class of
# inputs that the functional SDC names, the hold buffers in the inputs'
# fan-out up to the first registers, the worst hold and setup slack of the
# paths from those inputs, the median of each input's worst hold slack, and, for each pin in PADDING_ENDPOINTS, the full
# reports of the worst setup and hold path into it. Nothing here is judged:
# the figures go into the run records.
source checks/flat_timing.tcl

set table [open $::env(PADDING_TABLE) w]
set report $::env(PADDING_REPORT)
puts $table "session $::env(FLAT_MODE) $::env(FLAT_CORNER)"

# The repair names the buffers that it inserts for hold hold<N>.
proc hold_buffer {cell} {
  return [regexp {^hold[0-9]+$} [get_full_name $cell]]
}

proc worst_slack {ports delay} {
  set path [lindex [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return [list none - -]
  }
  return [list [format %.1f [expr {[get_property $path slack] * 1000}]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set every_hold_buffer 0
foreach cell [get_cells *] {
  if {[hold_buffer $cell]} {
    incr every_hold_buffer
  }
}
puts $table "hold buffers in the top: $every_hold_buffer"

foreach class {lsu_inputs retire_inputs l2_inputs ahb_inputs clk_scan_inputs} {
  if {![info exists ::$class] || ![llength [set ::$class]]} {
    error "$::env(FLAT_SDC) names no $class"
  }
}
set classes [list \
  load-store $::lsu_inputs \
  retire $::retire_inputs \
  L2 $::l2_inputs \
  AHB $::ahb_inputs \
  scan $::clk_scan_inputs \
  power [get_ports pwr_sleep_req]]

puts $table [format "%-11s %6s %13s %10s %12s %10s  %s" class inputs "hold buffers" "hold ps" "median hold" "setup ps" "worst setup path"]
foreach {class class_ports} $classes {
  set padding [dict create]
  foreach cell [get_fanout -from $class_ports -flat -only_cells] {
    if {[hold_buffer $cell]} {
      dict set padding [get_full_name $cell] 1
    }
  }
  lassign [worst_slack $class_ports min] hold
  lassign [worst_slack $class_ports max] setup start end
  # the median over the class's inputs of each input's worst hold slack
  set each {}
  foreach port $class_ports {
    set slack [lindex [worst_slack $port min] 0]
    if {$slack ne "none"} {
      lappend each $slack
    }
  }
  set median -
  if {[llength $each]} {
    set each [lsort -real $each]
    set median [lindex $each [expr {[llength $each] / 2}]]
  }
  puts $table [format "%-11s %6d %13d %10s %12s %10s  %s -> %s" $class [llength $class_ports] [dict size $padding] \
    $hold $median $setup $start $end]
}

foreach name $::env(PADDING_ENDPOINTS) {
  # names as the netlist writes them, brackets unescaped
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "endpoint $name not found"
  }
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $delay path into $name"
    }
    set buffers 0
    foreach point [get_property $path points] {
      set object [get_property $point pin]
      if {[get_property $object direction] eq "output" && ![catch {get_property $object instance} cell]
          && [hold_buffer $cell]} {
        incr buffers
      }
    }
    puts $table [format "endpoint %s %s %.1f ps from %s, %d hold buffers" $name \
      [expr {$delay eq "max" ? "setup" : "hold"}] [expr {[get_property $path slack] * 1000}] \
      [get_full_name [get_property $path startpoint]] $buffers]
    report_checks -to $pin -path_delay $delay -format full_clock_expanded -digits 4 >> $report
  }
}
puts $table end
close $table
