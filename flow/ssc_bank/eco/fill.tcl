# fillers and supplies again, for the flow's final report and GDS
source $::env(ECO_FLOW_DIR)/load.tcl

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

write_db $::env(ECO_OUT)/5_route.odb
write_sdc -no_timestamp $::env(ECO_OUT)/5_route.sdc
