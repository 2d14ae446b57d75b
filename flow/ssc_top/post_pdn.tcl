source [file join [file dirname [info script]] ground_join.tcl]
source [file join [file dirname [info script]] pins.tcl]

# floorplan view for the bump view and early sign-off
write_def $::env(RESULTS_DIR)/2_floorplan.def
