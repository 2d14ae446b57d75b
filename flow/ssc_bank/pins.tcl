set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc interleave {first second} {
  lmap a $first b $second { list $a $b }
}

# order along the south edge
# The 256-bit fill and writeback buses are split by word, words 0 and 1 west
# of the clock and words 2 and 3 east of it, with each fill bit beside the
# writeback bit of the same place. Requests and responses lie east of the
# clock, the miss and writeback handshakes west of it.
set fill [port_bits $block fill_data]
set writeback [port_bits $block wb_data]
set west_line [concat {*}[interleave [lrange $fill 0 127] [lrange $writeback 0 127]]]
set east_line [concat {*}[interleave [lrange $fill 128 255] [lrange $writeback 128 255]]]

set line_control {}
foreach name {wb_line wb_valid wb_ready fill_valid fill_id miss_ready miss_valid miss_id miss_line} {
  lappend line_control {*}[port_bits $block $name]
}

set middle {}
foreach name {rgn_done rgn_rollback rgn_commit ctl_spec ctl_idle ctl_flushed ctl_flush scan_out scan_in scan_en rst_n clk} {
  lappend middle {*}[port_bits $block $name]
}

set request {}
foreach name {req_ready req_valid req_store req_word req_set req_tag req_mask req_id rsp_valid rsp_written rsp_overflow rsp_id} {
  lappend request {*}[port_bits $block $name]
}
lappend request {*}[concat {*}[interleave [port_bits $block req_data] [port_bits $block rsp_data]]]

set order [concat $west_line $line_control $middle $request $east_line]
if {[llength $order] != [llength [$block getBTerms]]} {
  error "pin order holds [llength $order] of [llength [$block getBTerms]] ports"
}

# slots on every second M5 track, clear of the supply strap pairs
set layer M5
set track_pitch 0.048
set track_offset 0.012
set strap_pitch $::env(STRAP_PITCH)
set strap_start [expr {$core_left + $::env(M5_STRAP_OFFSET) - 0.1}]
set strap_end [expr {$strap_start + 0.312 + 0.2}]
set slots {}
for {set x [expr {$track_offset + 20 * $track_pitch}]} {$x < $die_right - 20 * $track_pitch} {set x [expr {$x + 2 * $track_pitch}]} {
  set phase [expr {fmod($x - $strap_start, $strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $strap_pitch}]
  }
  if {$phase > $strap_end - $strap_start} {
    lappend slots $x
  }
}
if {[llength $slots] < [llength $order]} {
  error "[llength $slots] pin slots for [llength $order] ports"
}

# the clock pin takes the slot nearest the middle of the edge
set clock_index [lsearch -exact $order clk]
set middle_x [expr {($die_left + $die_right) / 2}]
set centre 0
foreach x $slots {
  if {$x >= $middle_x} {
    break
  }
  incr centre
}
set first [expr {$centre - $clock_index}]
if {$first < 0 || $first + [llength $order] > [llength $slots]} {
  set first [expr {([llength $slots] - [llength $order]) / 2}]
}

foreach port $order x [lrange $slots $first [expr {$first + [llength $order] - 1}]] {
  place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
}
