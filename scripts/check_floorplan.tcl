set passed 0
set failed 0

proc verdict {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name: [llength $problems] found"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr ::failed
  } else {
    puts "PASS $name"
    incr ::passed
  }
}

proc target {name} {
  if {![info exists ::env(FLOOR_$name)]} {
    error "no target FLOOR_$name"
  }
  return $::env(FLOOR_$name)
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  microns [expr {max($dx, $dy)}]
}

# flow settings
set settings [dict create]
set channel [open [target CONFIG]]
foreach line [split [read $channel] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $channel
proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "the flow sets no $name"
  }
  dict get $::settings $name
}

# design
foreach lef $::env(FLOOR_LEFS) {
  read_lef $lef
}
read_def [target DEF]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization: cells, taps and macros over the core
set cell_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set problems {}
if {abs($utilization - [target UTILIZATION]) > [target UTILIZATION_TOLERANCE]} {
  lappend problems [format "utilization %.1f%% against %s +- %s%%" $utilization [target UTILIZATION] [target UTILIZATION_TOLERANCE]]
}
puts [format "utilization %.1f%%, core %.2f x %.2f um" $utilization [microns [$core dx]] [microns [$core dy]]]
verdict "utilization" $problems

# keep-outs around macros
set halo [target HALO]
set problems {}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {[setting $name] < $halo} {
    lappend problems "$name is [setting $name], under the $halo um keep-out"
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    if {[gap $box [$macro getBBox]] < $halo - 0.001} {
      lappend problems "[$inst getName] lies [format %.2f [gap $box [$macro getBBox]]] um from [$macro getName]"
    }
  }
}
verdict "keep-outs" $problems

# pins
set problems {}
set supply_layer [target SUPPLY_LAYER]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          lappend problems "supply pin $name on $layer, not $supply_layer"
        }
      } elseif {[target PIN_EDGE] eq "south" && [$box yMin] != [$die yMin]} {
        lappend problems "$name is not on the south edge"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend problems "$name is not placed"
  }
}
verdict "pin sides" $problems

# macro orientation
# Each data macro's pins face its partner across the channel, and each tag
# macro's pins lie on a channel line under its own pair.
proc pin_side {inst} {
  set left 0
  set right 0
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] <= $middle} {
      incr left
    } else {
      incr right
    }
  }
  expr {$left > $right ? "west" : "east"}
}
set problems {}
set data {}
set tags {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend data $macro
  } elseif {$master eq "fakeram7_64x28"} {
    lappend tags $macro
  } else {
    lappend problems "unexpected macro [$macro getName] ($master)"
  }
}
if {[llength $data] != 4 || [llength $tags] != 2} {
  lappend problems "[llength $data] data and [llength $tags] tag macros, not 4 and 2"
}
set channel_lines {}
foreach macro $data {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend problems "$name is [$macro getOrient], not R0 or MY"
  }
  if {[microns [expr {[$core yMax] - [$box yMax]}]] > 0.3} {
    lappend problems "$name is not on the north edge of the core"
  }
  set side [pin_side $macro]
  set partner ""
  set width 1e9
  foreach other $data {
    set other_box [$other getBBox]
    if {$other eq $macro} {
      continue
    }
    if {$side eq "east" && [$other_box xMin] > [$box xMax] && [pin_side $other] eq "west"} {
      set distance [microns [expr {[$other_box xMin] - [$box xMax]}]]
    } elseif {$side eq "west" && [$other_box xMax] < [$box xMin] && [pin_side $other] eq "east"} {
      set distance [microns [expr {[$box xMin] - [$other_box xMax]}]]
    } else {
      continue
    }
    if {$distance < $width} {
      set partner $other
      set width $distance
    }
  }
  if {$partner ne ""} {
    lappend channel_lines [$box xMin] [$box xMax]
  }
  if {$partner eq ""} {
    lappend problems "$name faces $side with no macro facing it"
  } elseif {abs($width - [target CHANNEL]) > 0.1} {
    lappend problems [format "%s faces %s across %.2f um, not %s" $name [$partner getName] $width [target CHANNEL]]
  } elseif {![regexp {way([01])} $name -> way] || ![string match "*way${way}*" [$partner getName]]} {
    lappend problems "$name faces [$partner getName] of another way"
  }
}
foreach tag $tags {
  set box [$tag getBBox]
  set edge [expr {[pin_side $tag] eq "east" ? [$box xMax] : [$box xMin]}]
  set near 0
  foreach line $channel_lines {
    if {abs([microns [expr {$edge - $line}]]) < 0.1} {
      set near 1
    }
  }
  if {!$near} {
    lappend problems "[$tag getName] has its pins off the channel lines"
  }
  regexp {way([01])} [$tag getName] -> way
  set under 0
  foreach macro $data {
    set above [$macro getBBox]
    if {[string match "*way${way}*" [$macro getName]] && [$box xMin] < [$above xMax] && [$above xMin] < [$box xMax] && [$box yMax] <= [$above yMin]} {
      set under 1
    }
  }
  if {!$under} {
    lappend problems "[$tag getName] is not under a data macro of way $way"
  }
}
if {abs([setting MACRO_CHANNEL] - [target CHANNEL]) > 0.001} {
  lappend problems "the flow sets MACRO_CHANNEL [setting MACRO_CHANNEL], not [target CHANNEL]"
}
verdict "macro orientation" $problems

# scan chains
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# the scan inputs and the port reached from a net through buffers only
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      }
    }
  }
  return $found
}

set problems {}
set chained [dict create]
set lengths {}
set not_last [expr {[info exists ::env(FLOOR_NOT_LAST)] ? $::env(FLOOR_NOT_LAST) : {}}]
for {set index 0} {$index < [target CHAINS]} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$index\] drives nothing"
    continue
  }
  set next [reached [$port getNet]]
  set length 0
  set last ""
  while {1} {
    if {[llength $next] != 1} {
      lappend problems "chain $index forks or stops after [expr {$last eq {} ? {its input} : [$last getName]}]: [llength $next] next"
      break
    }
    set step [lindex $next 0]
    if {$step eq "scan_out\[$index\]"} {
      break
    }
    if {[string match scan_out* $step]} {
      lappend problems "chain $index ends on $step"
      break
    }
    if {[dict exists $chained [$step getName]]} {
      lappend problems "[$step getName] is on two chains or on a loop"
      break
    }
    dict set chained [$step getName] $index
    incr length
    set last $step
    set next [reached [[$step findITerm QN] getNet]]
  }
  lappend lengths $length
  if {$last ne ""} {
    foreach pattern $not_last {
      if {[string match $pattern [$last getName]]} {
        lappend problems "chain $index ends on [$last getName], a synchronizer's first stage"
      }
    }
  }
  puts "chain $index: $length flops"
}
if {[llength [setting SCAN_CHAINS]] != [target CHAINS]} {
  lappend problems "the flow sets [llength [setting SCAN_CHAINS]] chains, not [target CHAINS]"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chain lengths $lengths differ by more than one"
}
set enable_problems 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend problems "[$inst getName] is a $master, not a scan flop"
  }
  if {![string match SDF* $master]} {
    continue
  }
  if {![dict exists $chained [$inst getName]]} {
    lappend problems "[$inst getName] is on no chain"
  }
  # scan enable through buffers and inverter pairs only
  set net [[$inst findITerm SE] getNet]
  set inverted 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([is_buffer $driver] || [is_inverter $driver])} {
      set net "NULL"
      break
    }
    set inverted [expr {$inverted ^ [is_inverter $driver]}]
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || $inverted || [[lindex [$net getBTerms] 0] getName] ne [target SCAN_ENABLE]} {
    incr enable_problems
    if {$enable_problems <= 5} {
      lappend problems "[$inst getName]/SE is not driven from [target SCAN_ENABLE] through buffers"
    }
  }
}
set enable_net [[$block findBTerm [target SCAN_ENABLE]] getNet]
set loads [llength [$enable_net getITerms]]
if {$loads > [target ENABLE_FANOUT]} {
  lappend problems "[target SCAN_ENABLE] drives $loads pins with no buffer tree"
}
verdict "scan chains" $problems

# routing layers
set problems {}
set top [[$tech findLayer [target TOP_LAYER]] getRoutingLevel]
if {[setting MAX_ROUTING_LAYER] ne [target TOP_LAYER]} {
  lappend problems "the flow routes to [setting MAX_ROUTING_LAYER], not [target TOP_LAYER]"
}
if {[[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel] < 2} {
  lappend problems "the flow routes signals on [setting MIN_ROUTING_LAYER]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top} {
        lappend problems "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "routing layers" $problems

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
