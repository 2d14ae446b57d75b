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

# design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# constraints, with every pattern that finds nothing noted
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::check_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [::check_QUERY -quiet {*}[lsearch -all -inline -not $options -quiet] $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return [::check_QUERY {*}$args]
  }]
}
read_sdc $::env(CHECK_SDC)
verdict "constraint names" $unmatched

set setup_report [file join $::env(CHECK_OUT) check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set problems {}
set channel [open $setup_report]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
close $channel
verdict "constrained endpoints and clocks" $problems

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend problems "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set a [$inst getBBox]
  foreach macro $macros {
    set b [$macro getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$inst getName] overlaps [$macro getName]"
    }
  }
}
if {![llength $macros]} {
  lappend problems "no macro found"
}
verdict "macros" $problems

set problems {}
if {[catch {check_placement -verbose} message]} {
  lappend problems $message
}
verdict "cell placement" $problems

# supplies
set problems {}
foreach name $::env(CHECK_SUPPLIES) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "no supply net $name"
  } elseif {![llength [$net getBTerms]]} {
    lappend problems "$name has no pin"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach name $::env(CHECK_SUPPLIES) {
  if {[$block findNet $name] ne "NULL" && [catch {check_power_grid -net $name} message]} {
    lappend problems "$name grid: $message"
  }
}
verdict "supplies" $problems

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
