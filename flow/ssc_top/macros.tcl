set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# partition row along the north edge, banks 0 to 3 west to east
set banks [instances_of $block ssc_bank]
if {[llength $banks] != 4} {
  utl::error FLW 901 "expected four ssc_bank instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set row_west 52.0
set channel 10.0
set row_south [expr {[$core yMax] / double($dbu) - $bank_height}]
foreach bank $banks {
  set index [lsearch $banks $bank]
  set x [expr {$row_west + $index * ($bank_width + $channel)}]
  place_macro -macro_name [$bank getName] -location [list $x $row_south] -orientation R0
}

# protection tables stacked on the west edge, mirrored so that their pins face east
# Abutted, the pins at the corners of the two tables left the router no legal way in, so the
# second one stands a halo above the first.
set tables [instances_of $block fakeram_256x64]
set table_x [expr {[$core xMin] / double($dbu)}]
set table_y [expr {[$core yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set table_gap [expr {ceil([lindex $::env(MACRO_PLACE_HALO) 1] / $row_height) * $row_height}]
foreach table $tables {
  place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation MY
  set table_y [expr {$table_y + [[$table getMaster] getHeight] / double($dbu) + $table_gap}]
}

foreach inst [concat $banks $tables] {
  $inst setPlacementStatus FIRM
}
set channels {}
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  lappend channels [format %.2f [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]]
}
utl::info FLW 905 "channels between the banks: $channels um"

# clamps and the clock gate of each bank in a band under its pins
# A buffer between a bank output and its clamp would float while VDD_SC is off, so the nets from the
# bank outputs are kept from every later repair. The clamps themselves may be resized and buffered
# behind, and the flow rebuilds no logic, so each stays the gate that the power intent names.
set band_depth 4.32
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach bank $banks {
  set index [lsearch $banks $bank]
  set box [$bank getBBox]
  set region [odb::dbRegion_create $block bank_band$index]
  $region setRegionType INCLUSIVE
  set top [expr {[$box yMin] - int($halo_y * $dbu)}]
  odb::dbBox_create $region [$box xMin] [expr {$top - int($band_depth * $dbu)}] [$box xMax] $top
  set group [odb::dbGroup_create $region bank_band$index]
  set members 0
  set kept_nets 0

  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      $net setDoNotTouch 1
      incr kept_nets
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $bank} continue
        if {![string match u_clamp* [$cell getName]]} {
          utl::error FLW 906 "[$bank getName]/[[$iterm getMTerm] getName] reaches [$cell getName] besides its clamp"
        }
        if {[$cell getGroup] eq "NULL"} {
          $group addInst $cell
          incr members
        }
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {[$driver isOutputSignal] && [string match u_bank_gate* [$cell getName]]} {
          $group addInst $cell
          incr members
        }
      }
    }
  }
  utl::info FLW 902 "[$bank getName]: $members clamps and clock gates held under the bank, $kept_nets output nets kept"
}
