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

# Leaf nets of the ungated tree with registers on them. Buffers and inverters are followed from
# the root, never clock gates, and only nets of the root's own polarity are kept.
proc tree_leaves {root} {
  set leaves {}
  set pending [list [list $root 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register_clock $iterm]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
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

# table clock pins onto a copy of the nearest leaf driver
# Hung straight on a leaf, a table's clock pin and its wire slowed that leaf's
# edges to 63.7 ps at the typical corner, over the 60 ps limit, at the 16
# registers beside it. Each table gets a buffer of its own instead, beside its
# clock pin, fed by the same net as the nearest leaf driver, so that it sees
# the registers' latency.
set index 0
foreach entry $::table_clock_pins {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    lassign [pin_centre [net_driver $leaf]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "no leaf of $root_name for $name"
  }
  set sibling [[net_driver $best] getInst]
  set feed [[$sibling findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$sibling getMaster] "table_clock_buffer_$index"]
  set net [odb::dbNet_create $block "table_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s, fed from %s beside %s, %.1f um away" $name [$buffer getName] [$feed getName] \
    [$sibling getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect
detailed_placement

# constraints again, now against the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latency of the banks and tables against the registers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {ssc_bank fakeram_256x64}} {
    report_arrival -scene slow -digits 1 [$inst getName]/clk
  }
}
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
