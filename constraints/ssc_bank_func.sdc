# clock
# The speed grade's mode runs clk at 1111 ps, which its sign-off mode and the
# flow pass in as CLK_PERIOD. Every port budget below is a share of the period.
set clk_period 1250
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# registered inputs
# The top's stage 2 reaches the far bank at about 670 ps at SS and 800 MHz:
# table read 240, chunk check and grant 150, 280 of buffered strip wire. They
# are due at 64% of the period (800 ps, 711.1 at 900 MHz), which leaves the
# bank 415 ps from pin to input register (365 at 900 MHz).
set registered_inputs [get_ports {req_valid req_store req_tag* req_set* req_word* req_data* req_mask* req_id* rgn_commit rgn_rollback miss_ready fill_* wb_ready ctl_flush}]
set_input_delay {*}$clk_outside -max [expr {ceil($clk_period * 64 / 10.0) / 10.0}] $registered_inputs
set_input_delay {*}$clk_outside -min 0 $registered_inputs

# reset, scan enable and chain inputs
# These fan out inside the bank without a register. The top's synchronizer or
# scan pin and 550 um of strip wire take about 500 ps, so they are due at 48%
# of the period (600 ps, 533.3 at 900 MHz) and the bank keeps the rest, less
# the uncertainty, for its own buffer tree.
set distributed_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$clk_outside -max [expr {ceil($clk_period * 48 / 10.0) / 10.0}] $distributed_inputs
set_input_delay {*}$clk_outside -min 0 $distributed_inputs

# registered outputs
# After the pin the top spends about 300 ps ahead of its return register:
# clamp 25, 250 um of strip wire 130, return crossbar 100 and setup. Outputs
# are due 36% of the period before the edge (450 ps, 400 at 900 MHz), so the
# bank has 765 ps from its register (676 at 900 MHz).
set registered_outputs [get_ports {req_ready rgn_done rsp_* miss_valid miss_line* miss_id wb_valid wb_line* wb_data* ctl_flushed ctl_idle ctl_spec scan_out*}]
set_output_delay {*}$clk_outside -max [expr {ceil($clk_period * 36 / 10.0) / 10.0}] $registered_outputs
set_output_delay {*}$clk_outside -min 0 $registered_outputs
