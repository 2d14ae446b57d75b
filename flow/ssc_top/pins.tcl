set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Free places for pins on one edge: every step-th track of the layer (every second by default), kept
# clear of the supply straps that reach within a few microns of that edge, or with whole_column of
# every strap on the track anywhere across the die.
proc free_slots {block layer edge {whole_column 0} {step 2}} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {$edge in {north south}}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {5 * $dbu}]
  set clearance [expr {2 * [$layer getPitch]}]

  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set near [switch $edge {
          north {expr {[$box yMax] > [$die yMax] - $reach}}
          south {expr {[$box yMin] < [$die yMin] + $reach}}
          west {expr {[$box xMin] < [$die xMin] + $reach}}
        }]
        if {!$near && !$whole_column} continue
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  set low [expr {$vertical ? [$die xMin] : [$die yMin]}]
  set high [expr {$vertical ? [$die xMax] : [$die yMax]}]
  set slots {}
  set last ""
  foreach track $tracks {
    if {$track < $low + $reach || $track > $high - $reach} continue
    if {$last ne "" && $track - $last < $step * [$layer getPitch]} continue
    set free 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $track
      set last $track
    }
  }
  return $slots
}

# the slots nearest to a centre, in order along the edge
proc slots_around {slots centre count} {
  if {[llength $slots] < $count} {
    utl::error FLW 931 "$count pins need [expr {$count - [llength $slots]}] more free tracks than the edge has"
  }
  set ranked [lsort -real -index 1 [lmap slot $slots {list $slot [expr {abs($slot - $centre)}]}]]
  lsort -integer [lmap pair [lrange $ranked 0 [expr {$count - 1}]] {lindex $pair 0}]
}

proc place_on_edge {block layer edge names slots} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {3 * $width}]
  foreach name $names slot $slots {
    set position [expr {$slot / double($dbu)}]
    switch $edge {
      north {set location [list $position [expr {[$die yMax] / double($dbu) - $depth / 2}]]}
      south {set location [list $position [expr {[$die yMin] / double($dbu) + $depth / 2}]]}
      west {set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $position]}
    }
    set size [expr {$edge eq "west" ? [list $depth $width] : [list $width $depth]}]
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
  }
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssc_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]

# load-store and retire ports: north edge, centred on the channel between banks 1 and 2
# Their wires run straight down M7 over the banks, where no layer runs across, into the south band.
# The band's M7 straps lie off the banks' ones, so a pin is kept clear of both: a pin on a band
# strap's track had to step aside over a bank, where global routing has no room across
# (horizontal overflow with capacity 0 over banks 1 and 2, and at the band's top row).
set m7 [$tech findLayer M7]
set north [ports_matching $block {st0_* st1_* ret_* ld0_* ld1_*}]
set row_centre [expr {([[[lindex $banks 1] getBBox] xMax] + [[[lindex $banks 2] getBBox] xMin]) / 2}]
set slots [slots_around [free_slots $block $m7 north 1 3] $row_centre [llength $north]]
place_on_edge $block $m7 north $north $slots
utl::info FLW 932 [format "%d pins on the north edge from x %.2f to %.2f um" [llength $north] \
  [expr {[lindex $slots 0] / double($dbu)}] [expr {[lindex $slots end] / double($dbu)}]]

# The strip between the banks' north edge and the die edge holds only the corridor's pins. Global
# routing took it as a horizontal channel over the corridor, which detailed routing cannot use
# there, so the layers under M7 are blocked along it.
set row_north [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] == $row_north} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer_name {M2 M3 M4 M5 M6} {
  if {$layer_name ni $blocked} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] [$die xMin] $row_north [$die xMax] [$die yMax]
  }
}

# L2 link and clk: south edge, centred on the partition row like the corridor
# The die's own centre lies 25 um further west, which sent the buses of banks 2 and 3 through
# one crowded stretch of the south band on their way to the L2 arbiter.
set fill_and_request [ports_matching $block {l2_fill_* l2_req_*}]
set writeback [ports_matching $block {l2_wb_*}]
set south [concat $fill_and_request clk $writeback]
set slots [slots_around [free_slots $block $m7 south] $row_centre [llength $south]]
place_on_edge $block $m7 south $south $slots
utl::info FLW 933 [format "%d pins on the south edge from x %.2f to %.2f um" [llength $south] \
  [expr {[lindex $slots 0] / double($dbu)}] [expr {[lindex $slots end] / double($dbu)}]]

# configuration, power handshake, scan, hclk and resets: west edge, above the tables
set m6 [$tech findLayer M6]
set west [ports_matching $block {ahb_* pwr_* scan_* hclk rst_n hrst_n}]
set tables_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set tables_top [expr {max($tables_top, [[$inst getBBox] yMax])}]
  }
}
set centre [expr {($tables_top + [$die yMax]) / 2}]
set slots [slots_around [free_slots $block $m6 west] $centre [llength $west]]
place_on_edge $block $m6 west $west $slots
utl::info FLW 934 [format "%d pins on the west edge from y %.2f to %.2f um" [llength $west] \
  [expr {[lindex $slots 0] / double($dbu)}] [expr {[lindex $slots end] / double($dbu)}]]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 935 "ports without a place: [lrange $unplaced 0 9]"
}
