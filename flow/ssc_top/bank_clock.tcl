# bank clock entries on routed wires
# The tree builder balances each bank's branch against the top's registers by the insertion delay
# of the bank's timing view, but only to within about 12 ps, and the banks' port registers count
# in the skew across the levels. Every bank's branch is later than the top's registers at the slow
# corner, so each bank is brought towards the earliest bank's entry by sizing its clock gate and the
# buffers between the gate and its clk pin, and the touched nets are routed again.
set block [ord::get_db_block]

proc refresh_parasitics {} {
  set spef $::env(RESULTS_DIR)/5_2_route_bank_clock.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# late arrival at the slow corner
proc entry_arrival {bank} {
  get_property [get_pins $bank/clk] arrival_max_rise
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# cells that feed only this bank, from its clk pin back to its clock gate
proc entry_cells {block bank} {
  set cells {}
  set net [[[$block findInst $bank] findITerm clk] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend cells $inst
      break
    }
    if {![string match BUF* $master]} break
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

refresh_parasitics
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssc_bank"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
set target ""
foreach bank $banks {
  set arrival [entry_arrival $bank]
  puts [format "bank clock: %s entry at %.1f ps" $bank $arrival]
  if {$target eq "" || $arrival < $target} {
    set target $arrival
  }
}

# Each cell takes the size that brings the entry nearest the target, in two passes, since a
# larger cell also loads the one before it. The clock gates are sized too: the gate's x1 drive
# set most of the difference.
set sizes(BUF) {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set sizes(ICG) {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set original [dict create]
global_route -start_incremental
foreach pass {1 2} {
  foreach bank $banks {
    foreach inst [entry_cells $block $bank] {
      set master [[$inst getMaster] getName]
      regexp {^(BUF|ICG)x[0-9]+f?(_.*)$} $master -> kind flavor
      if {![dict exists $original $inst]} {
        dict set original $inst $master
      }
      set best $master
      set best_error [expr {abs([entry_arrival $bank] - $target)}]
      foreach size $sizes($kind) {
        replace_cell [$inst getName] $size$flavor
        set error [expr {abs([entry_arrival $bank] - $target)}]
        if {$error < $best_error - 0.05} {
          set best $size$flavor
          set best_error $error
        }
      }
      replace_cell [$inst getName] $best
    }
  }
}
set resized {}
dict for {inst master} $original {
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
    puts "bank clock: [$inst getName] $master to [[$inst getMaster] getName]"
  }
}

# only the resized buffers move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_bank_clock.rpt -verbose 0

refresh_parasitics
foreach bank $banks {
  puts [format "bank clock: %s entry at %.1f ps after sizing, target %.1f ps" $bank [entry_arrival $bank] $target]
}
