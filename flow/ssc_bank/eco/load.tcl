# design, corners, constraints and wire values of an ECO step
define_corners slow fast
foreach liberty $::env(ECO_SLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(ECO_FAST_LIBERTY) {
  read_liberty -corner fast $liberty
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_PLATFORM)/setRC.tcl

# routing as the flow set it
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -clock M2-M6
set_routing_layers -signal M2-M6

# cells and nets, to compare a step's result with its input
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_report_cells {step before after} {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      puts "$step: added $name [lindex $now 0] at [lrange $now 1 2]"
      dict incr counts added
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      puts "$step: resized $name [lindex $was 0] to [lindex $now 0]"
      dict incr counts resized
    }
    if {[lrange $was 1 3] ne [lrange $now 1 3]} {
      puts "$step: moved $name from [lrange $was 1 2] to [lrange $now 1 2]"
      dict incr counts moved
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      puts "$step: removed $name [lindex $was 0]"
      dict incr counts removed
    }
  }
  puts "$step: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts moved] moved"
  return $counts
}
