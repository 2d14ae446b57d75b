# The target netlist's new logic comes into the routed start: cells whose
# function is unchanged stay where they are, new cells are placed in free
# sites with every other cell locked, new registers join the scan chains,
# and the nets that changed are routed again globally.
source $::env(ECO_FLOW_DIR)/load.tcl

# fillers, outside the comparison
remove_fillers
set before [eco_cells $block]

global_route -start_incremental

# patch
# The layout tool carries the changed registers' fan-in and fan-out cones over
# from the target and removes the gates left without loads.
source $::env(ECO_PATCH_HOOK)
set patched [eco_cells $block]
eco_report_cells patch $before $patched

# placement of the new cells, every other cell locked
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_report_cells place $patched [eco_cells $block]

# scan
source $::env(ECO_FLOW_DIR)/stitch.tcl

global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion.rpt
write_db $::env(ECO_OUT)/eco_1_patch.odb
