set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# leaves of the ungated tree
# Buffers and inverters are followed from the root net, never clock gates,
# and only nets of the root's own polarity are kept.
proc tree_leaves {root} {
  set leaves {}
  set pending [list [list $root 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register_clock $iterm]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set flip [string match *INV* $master]
          lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
    if {$registers && !$inverted && [net_driver $net] ne ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# mean of the early and late rising arrival at the slow corner
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival at $pin at the slow corner"
  }
  expr {($early + $late) / 2}
}

# SRAM clock pins onto a copy of the nearest leaf driver
# Hung straight on a leaf, two SRAMs and 35 um of wire slowed that leaf's
# edges to 97 ps at the typical corner. Each SRAM gets a buffer of its own
# instead, beside its clock pin, fed by the same net as the nearest leaf
# driver, so that it sees the registers' latency.
set index 0
set sram_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set nearest {}
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    lassign [pin_centre [net_driver $leaf]] x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  if {![llength $nearest]} {
    error "clock: no leaf of $root_name for $name"
  }
  set nearest [lsort -integer -index 0 $nearest]
  set feeds {}
  foreach pair [lrange $nearest 0 7] {
    set feed [[[[net_driver [lindex $pair 1]] getInst] findITerm A] getNet]
    if {$feed ni $feeds} {
      lappend feeds $feed
    }
  }
  set sibling [[net_driver [lindex $nearest 0 1]] getInst]
  set feed [lindex $feeds 0]

  set buffer [odb::dbInst_create $block [$sibling getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s, fed from %s beside %s" $name [$buffer getName] [$feed getName] [$sibling getName]]
  lappend sram_buffers [list $name $buffer $feeds]
  incr index
}
global_connect
detailed_placement

# constraints again, now against the tree
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM buffers chosen by latency
# The copy of the leaf driver is slower into the SRAM's far larger clock pin,
# and the nearest leaf may be a late one, so the SRAMs came up to 15 ps after
# the latest register. Each buffer is tried on the feeds of the eight nearest
# leaves and on the nets one level above them, in every size of its family,
# and the one that brings its SRAM nearest the middle of the registers'
# arrivals at the slow corner is kept, if its edges are no slower than the
# copy's.
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_property $pin instance] is_memory]} {
    lappend register_arrivals [slow_arrival [get_full_name $pin]]
  }
}
set earliest [tcl::mathfunc::min {*}$register_arrivals]
set latest [tcl::mathfunc::max {*}$register_arrivals]
set target [expr {($earliest + $latest) / 2}]
puts [format "clock: registers at %.1f to %.1f ps at the slow corner, SRAMs aimed at %.1f ps" $earliest $latest $target]

proc try_buffer {buffer feed master sram_pin} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  $buffer swapMaster $master
  estimate_parasitics -placement
  list [slow_arrival $sram_pin] [get_property [get_pins $sram_pin] slew_max_rise]
}

foreach entry $sram_buffers {
  lassign $entry name buffer feeds
  set sram_pin $name/clk
  set copy [$buffer getMaster]
  lassign [try_buffer $buffer [lindex $feeds 0] $copy $sram_pin] copy_arrival copy_slew

  regexp {^BUFx[0-9]+f?(_.*)$} [$copy getName] -> family
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set master_name [$master getName]
      if {![regexp "^BUFx\\d+f?$family\$" $master_name]} continue
      set allowed 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master_name]} {
          set allowed 0
        }
      }
      if {$allowed && [lindex [try_buffer $buffer [lindex $feeds 0] $master $sram_pin] 1] <= $copy_slew} {
        lappend sizes $master
      }
    }
  }

  set candidates $feeds
  foreach feed $feeds {
    set driver [net_driver $feed]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {$parent ni $candidates} {
        lappend candidates $parent
      }
    }
  }

  set best [list [expr {abs($copy_arrival - $target)}] [lindex $feeds 0] $copy]
  foreach feed $candidates {
    foreach master $sizes {
      lassign [try_buffer $buffer $feed $master $sram_pin] arrival slew
      if {$slew <= $copy_slew && abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $feed $master]
      }
    }
  }
  lassign $best miss feed master
  lassign [try_buffer $buffer $feed $master $sram_pin] arrival slew
  puts [format "clock: %s on %s %s from %s, %.1f ps, was %.1f ps" $name [$buffer getName] \
    [$master getName] [$feed getName] $arrival $copy_arrival]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_skew -digits 1 > $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew} -digits 1 >> $report
