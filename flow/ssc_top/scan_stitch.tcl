set block [ord::get_db_block]

# a first placement, if the flow skipped its own
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon]
}

# Follows a net back through buffers, inverters and clock gates to the port or cell that drives it.
proc driver_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return {none {}}
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {![$master isSequential] && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {none {}}
}

# scan flops by clock
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [driver_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || $clock ni {clk hclk}} {
    utl::error FLW 941 "[$inst getName] is clocked by neither clk nor hclk"
  }
  lappend flops $inst
  dict set domain $inst $clock
}

# Ports and registers that reach a net through at most a few gates.
proc sources_of {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [list register $inst]
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[sources_of [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# A register whose data comes from an asynchronous port or from a register of the other clock
# is the first stage of a synchronizer and must not end a chain.
set first_stage {}
foreach inst $flops {
  foreach source [lsort -unique [sources_of [[$inst findITerm D] getNet] 3]] {
    lassign $source kind name
    if {($kind eq "port" && $name in $::env(SCAN_ASYNC_INPUTS))
        || ($kind eq "register" && [dict exists $domain $name] && [dict get $domain $name] ne [dict get $domain $inst])} {
      dict set first_stage $inst 1
    }
  }
}
if {[dict size $first_stage] == 0} {
  utl::error FLW 947 "no synchronizer found among the scan flops"
}
utl::info FLW 948 "[dict size $first_stage] synchronizer first stages kept off the chain ends"

proc by_height {insts} {
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend entries [list $inst $x $y]
  }
  lsort -integer -index 2 $entries
}

# Out east along the lower half and back west along the upper half,
# so that a chain starts and ends near its pins on the west edge.
proc chain_order {insts} {
  set entries [by_height $insts]
  set half [expr {[llength $entries] / 2}]
  set out [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
  lmap entry [concat $out $back] {lindex $entry 0}
}

set core_flops {}
set bus_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "clk"} {
    lappend core_flops $inst
  } else {
    lappend bus_flops $inst
  }
}
set entries [by_height $core_flops]
set half [expr {[llength $entries] / 2}]
set south_flops [lmap entry [lrange $entries 0 [expr {$half - 1}]] {lindex $entry 0}]
set north_flops [lmap entry [lrange $entries $half end] {lindex $entry 0}]
set chains [list [chain_order $south_flops] [chain_order $north_flops] [chain_order $bus_flops]]

# registers that reset sets, by name
proc reset_register {name} {
  if {![info exists ::env(SCAN_LAST)]} {
    return 1
  }
  foreach pattern $::env(SCAN_LAST) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# stitch scan_in[k] through the chain to scan_out[k]
foreach chain $chains index {0 1 2} {
  if {[llength $chain] == 0} {
    utl::error FLW 943 "chain $index has no flops"
  }

  # The chain ends on a register that reset sets, so that scan_out is known
  # once reset has acted in the functional mode, and never on a synchronizer's
  # first stage: the member nearest the end that matches SCAN_LAST is moved there.
  set position [expr {[llength $chain] - 1}]
  while {$position >= 0 && ([dict exists $first_stage [lindex $chain $position]]
                            || ![reset_register [[lindex $chain $position] getName]])} {
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 944 "chain $index holds no register that matches SCAN_LAST and is no synchronizer stage"
  }
  set tail [lindex $chain $position]
  utl::info FLW 949 "chain $index ends on [$tail getName], [expr {[llength $chain] - 1 - $position}] places from the end"
  set chain [concat [lreplace $chain $position $position] [list $tail]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set link 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_[incr link]"]
      $output connect $net
    }
  }

  # the port was tied low until now
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    set loads [$tie_net getITerms]
    set tie [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net

  utl::info FLW 945 "chain $index on [dict get $domain $tail]: [llength $chain] flops, from [[lindex $chain 0] getName] to [$tail getName]"
}

set loose 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose > 0} {
  utl::error FLW 946 "$loose scan flops are on no chain"
}
