# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift
# scan_en is held high for the whole shift, so only the chains and the clock
# gates' test enable are timed in this mode.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their
# delays carry 10% instead of the 5% given to the kit's cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# drive and load
# The bank's timing views for the top are written without the port driver,
# which the model would otherwise count into every arc.
if {![info exists ::bank_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# chain ends
# The tester's shift budgets, kept at the functional figures in picoseconds
# because the chains start and end at registers like every other port.
set_input_delay {*}$clk_outside -max 600 [get_ports {rst_n scan_in*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$clk_outside -max 450 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# functional ports
set functional_inputs [get_ports {req_valid req_store req_tag* req_set* req_word* req_data* req_mask* req_id* rgn_commit rgn_rollback miss_ready fill_* wb_ready ctl_flush}]
set_input_delay {*}$clk_outside -max 800 $functional_inputs
set_input_delay {*}$clk_outside -min 0 $functional_inputs
set functional_outputs [get_ports {req_ready rgn_done rsp_* miss_valid miss_line* miss_id wb_valid wb_line* wb_data* ctl_flushed ctl_idle ctl_spec}]
set_output_delay {*}$clk_outside -max 450 $functional_outputs
set_output_delay {*}$clk_outside -min 0 $functional_outputs
