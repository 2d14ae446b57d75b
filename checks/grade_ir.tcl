# layout
foreach lef $::env(GRADE_LEFS) {
  read_lef $lef
}
read_def $::env(GRADE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# resistances
# The platform states ohms a micron at each metal's own width, and ohms a cut.
# M8, M9 and V9 have no figure there, so they take M7's sheet and V8's cut.
set sheet {}
set stream [open $::env(GRADE_RC)]
foreach line [split [read $stream] \n] {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name per_micron]} {
    set layer [$tech findLayer $name]
    set width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
    dict set sheet $name [expr {1e3 * $per_micron * $width}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name per_cut]} {
    dict set sheet $name [expr {1e3 * $per_cut}]
  }
}
close $stream
foreach {name like} {M8 M7 M9 M7 V9 V8} {
  if {![dict exists $sheet $name]} {
    dict set sheet $name [dict get $sheet $like]
  }
}
dict for {name ohms} $sheet {
  [$tech findLayer $name] setResistance $ohms
  puts [format "resistance %s %.4g" $name $ohms]
}

# supplies
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(GRADE_SUPPLY) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# load
# The power table names instances as the timer prints them, without the
# escapes that the layout keeps.
set instances {}
foreach instance [$block getInsts] {
  dict set instances [string map {\\ {}} [$instance getName]] $instance
}
set scene [sta::cmd_scene]
set loaded 0
set total 0.0
set stream [open $::env(GRADE_LOAD)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  if {![dict exists $instances $name]} {
    error "the power table names $name, which the layout does not hold"
  }
  psm::set_inst_power [dict get $instances $name] $scene $watts
  incr loaded
  set total [expr {$total + $watts}]
}
close $stream
puts [format "load: %d instances, %.4f mW" $loaded [expr {1e3 * $total}]]

# drop of each net
foreach net $::env(GRADE_NETS) {
  set options {}
  if {[info exists ::env(GRADE_SOURCES)]} {
    lappend options -vsrc [file join $::env(GRADE_SOURCES) $net.vsrc]
  }
  analyze_power_grid -net $net {*}$options -voltage_file [file join $::env(GRADE_OUT) $net.voltage.csv]
}
