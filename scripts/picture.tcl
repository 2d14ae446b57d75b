foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells given by name patterns are highlighted; with a margin, the picture
# shows only the box around them
set area {}
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set found 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        incr found
        break
      }
    }
  }
  if {!$found} {
    error "picture: no cell matches $::env(PICTURE_HIGHLIGHT)"
  }
  puts "picture: $found cells highlighted"
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}
if {[info exists xs] && [info exists ::env(PICTURE_MARGIN)]} {
  set margin [expr {$::env(PICTURE_MARGIN) * $units}]
  set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($units)}] \
                 [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($units)}] \
                 [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($units)}] \
                 [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]]
}
if {![llength $area]} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
                 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
}

# cells and macros without the supply grid
set options [list -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false}]
if {[info exists ::env(PICTURE_SIGNALS)] && !$::env(PICTURE_SIGNALS)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
if {[llength $area]} {
  lappend options -area $area
}
save_image {*}$options $::env(PICTURE_PNG)
