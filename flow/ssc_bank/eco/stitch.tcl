# New scan flops join the chain at the link where they add the least wire:
# the flop takes the link's scan input net, and the link's end takes the
# new flop's output. Hold buffers on the link stay ahead of the new flop.
proc stitch_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "stitch: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc stitch_point {object} {
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [$object getLocation]
}

proc stitch_distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set loose {}
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    lappend loose $inst
  } else {
    lappend links [list $inst [stitch_source $net]]
  }
}

foreach inst $loose {
  set here [$inst getLocation]
  set best ""
  foreach link $links {
    lassign $link sink source
    set cost [expr {[stitch_distance [stitch_point $source] $here] + [stitch_distance $here [stitch_point $sink]]
                    - [stitch_distance [stitch_point $source] [stitch_point $sink]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $sink $source]
    }
  }
  if {$best eq ""} {
    error "stitch: no chain to join for [$inst getName]"
  }
  lassign $best cost sink source
  set link_net [[$sink findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]__scan_q"]
    [$inst findITerm QN] connect $output
  }
  [$sink findITerm SI] disconnect
  [$inst findITerm SI] connect $link_net
  [$sink findITerm SI] connect $output
  puts "stitch: [$inst getName] joins the chain between [$source getName] and [$sink getName], [expr {$cost / double([$block getDbUnitsPerMicron])}] um more wire"
  set links [lmap link $links {
    expr {[lindex $link 0] eq $sink ? [list $sink $inst] : $link}
  }]
  lappend links [list $inst $source]
}
puts "stitch: [llength $loose] new scan flops stitched"
