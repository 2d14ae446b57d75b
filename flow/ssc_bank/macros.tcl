set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc macro_by_role {block master pattern} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> role]} {
      error "[$inst getName] ($master) names no way and copy"
    }
    dict set found $role [$inst getName]
  }
  return $found
}

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# data macros
# Way 0 is the west pair and way 1 the east pair, copy A facing copy B across
# the channel that holds the way's read select and write merge. Pins are on
# the macro's west edge, so copy A is mirrored to face east.
set data [macro_by_role $block fakeram_256x64 {way([01]_copy_[ab])}]
set tags [macro_by_role $block fakeram7_64x28 {tag_way([01])}]
if {[dict size $data] != 4 || [dict size $tags] != 2} {
  error "expected four data and two tag macros, found [dict size $data] and [dict size $tags]"
}
set data_master [[ord::get_db] findMaster fakeram_256x64]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set data_y [snap_down [expr {$core_top - $data_height}] $core_bottom $row_height]

set west_a $core_left
set west_b [snap_down [expr {$west_a + $data_width + $channel}] $core_left $site_width]
set east_b [snap_down [expr {$core_right - $data_width}] $core_left $site_width]
set east_a [snap_down [expr {$east_b - $channel - $data_width}] $core_left $site_width]

place_macro -macro_name [dict get $data 0_copy_a] -location [list $west_a $data_y] -orientation MY
place_macro -macro_name [dict get $data 0_copy_b] -location [list $west_b $data_y] -orientation R0
place_macro -macro_name [dict get $data 1_copy_a] -location [list $east_a $data_y] -orientation MY
place_macro -macro_name [dict get $data 1_copy_b] -location [list $east_b $data_y] -orientation R0

# tag macros
# Each way's tag macro sits under the outer data macro of its pair, with its
# pins on the line of the channel, so that the hit reaches the channel mouth.
set tag_master [[ord::get_db] findMaster fakeram7_64x28]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set tag_y [snap_down [expr {$data_y - $tag_height}] $core_bottom $row_height]

place_macro -macro_name [dict get $tags 0] -location [list [snap_down [expr {$west_a + $data_width - $tag_width}] $core_left $site_width] $tag_y] -orientation MY
place_macro -macro_name [dict get $tags 1] -location [list $east_b $tag_y] -orientation R0

foreach name [concat [dict values $data] [dict values $tags]] {
  [$block findInst $name] setPlacementStatus LOCKED
}
