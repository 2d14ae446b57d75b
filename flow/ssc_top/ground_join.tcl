set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set ground [$block findNet VSS]

# The partition row is a domain of its own, so the grid builder leaves its VSS apart from the top's.
# Each VSS strap of the row on M7 and M9 is carried down to the strap of the top on the same line.
set row [[$block findRegion partition_row] getBoundaries]
set row_south [[lindex $row 0] yMin]

proc stripes {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found $box
      }
    }
  }
  return $found
}

proc overlaps {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 1
    }
  }
  return 0
}

set joined 0
set swire [lindex [$ground getSWires] 0]
foreach layer_name {M7 M9} {
  set layer [$tech findLayer $layer_name]
  set boxes [stripes $ground $layer]
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] && $net ne $ground} {
      lappend others {*}[stripes $net $layer]
    }
  }
  foreach upper $boxes {
    if {[$upper yMin] < $row_south} continue
    set lower ""
    foreach box $boxes {
      if {[$box xMin] == [$upper xMin] && [$box xMax] == [$upper xMax] && [$box yMax] <= $row_south
          && ($lower eq "" || [$box yMax] > [$lower yMax])} {
        set lower $box
      }
    }
    if {$lower eq ""} continue
    set x1 [$upper xMin]
    set x2 [$upper xMax]
    set y1 [$lower yMax]
    set y2 [$upper yMin]
    if {[overlaps $others $x1 $y1 $x2 $y2]} continue
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    incr joined
  }
}
if {$joined == 0} {
  utl::error FLW 921 "no VSS strap of the partition row could be joined to the top's"
}
utl::info FLW 922 "$joined VSS straps joined across the edge of the partition row"

# every supply in one piece
foreach net_name {VDD VDD_SC VSS} {
  check_power_grid -net $net_name -floorplanning
}
