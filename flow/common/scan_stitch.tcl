set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {10 * $row_height}]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc place_near {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend flops $port $inst
}

# chains of each clock
set chains [dict create]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] port index
  dict lappend chains $port $index
}
dict for {port indexes} $chains {
  if {![dict exists $flops $port]} {
    error "scan: no scan flops on $port"
  }
}
dict for {port members} $flops {
  if {![dict exists $chains $port]} {
    error "scan: [llength $members] scan flops on $port, which has no chain"
  }
}

set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
set last_patterns [expr {[info exists ::env(SCAN_LAST)] ? $::env(SCAN_LAST) : {}}]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]

dict for {port indexes} $chains {
  # serpentine over bands of ten rows
  set keyed {}
  foreach inst [dict get $flops $port] {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  set ordered [lmap entry $sorted { lindex $entry 3 }]

  # equal runs
  set count [llength $indexes]
  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $indexes $chain]
    set end [expr {($chain + 1) * $total / $count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # A chain ends on a register that reset sets, so that scan_out is known
    # once reset has acted in the functional mode: the member nearest the end
    # that matches SCAN_LAST is moved there.
    if {[llength $last_patterns]} {
      set found -1
      for {set position [expr {[llength $members] - 1}]} {$position >= 0 && $found < 0} {incr position -1} {
        foreach pattern $last_patterns {
          if {[string match $pattern [[lindex $members $position] getName]]} {
            set found $position
            break
          }
        }
      }
      if {$found < 0} {
        error "scan: chain $index holds no register that matches SCAN_LAST ($last_patterns)"
      }
      set chosen [lindex $members $found]
      set members [concat [lreplace $members $found $found] [list $chosen]]
      puts "scan: chain $index ends on [$chosen getName], [expr {[llength $members] - 1 - $found}] places from the end"
    }

    # A chain must not end on a synchronizer's first stage, whose output may
    # feed only the next stage.
    foreach pattern $not_last {
      if {[string match $pattern [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
      }
    }

    # scan in, through a buffer at the pin
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_net [port_net $block "scan_in\[$index\]"]
    set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$index"]
    place_near $in_buffer $in_port
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$in_buffer findITerm Y] connect $previous

    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan out, in place of the tie that the netlist holds
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      set tie [driver_of $old_net]
      if {$tie ne "" && ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "scan: scan_out\[$index\] is driven by [[$tie getInst] getName], not a tie"
      }
      $out_port disconnect
      if {![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] <= 1} {
        if {$tie ne ""} {
          odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $old_net
      } elseif {[$old_net getName] eq [$out_port getName]} {
        # A tie that stays for other loads must give up the port's name, or
        # the written netlist drives the port from the tie and the chain.
        $old_net rename "scan_out_tie_$index"
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_port_$index"]
    $out_port connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    place_near $out_buffer $out_port
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    puts $report "chain $index clock $port length [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    puts "scan: chain $index on $port holds [llength $members] flops"
  }
}
close $report

# the new buffers join the supplies
global_connect
