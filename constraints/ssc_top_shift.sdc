# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# shift
# The tester holds scan_mode and scan_en high for the whole shift. That opens
# the clamps, holds the regulator request and the bank clock gates on, and
# leaves only the chains to be timed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The protection tables' SRAM view is characterized at the typical corner
# only, so its delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# load-store unit
set lsu_inputs [get_ports {st0_valid st0_addr* st0_data* st0_mask* st0_page* st1_valid st1_addr* st1_data* st1_mask* st1_page* ld0_valid ld0_addr* ld0_tag* ld0_rready ld1_valid ld1_addr* ld1_tag* ld1_rready}]
set lsu_outputs [get_ports {st0_ready st1_ready ld0_ready ld0_rvalid ld0_rdata* ld0_rtag* ld1_ready ld1_rvalid ld1_rdata* ld1_rtag*}]
set_input_delay {*}$clk_outside -max 500 $lsu_inputs
set_input_delay {*}$clk_outside -min 0 $lsu_inputs
set_output_delay {*}$clk_outside -max 500 $lsu_outputs
set_output_delay {*}$clk_outside -min 0 $lsu_outputs

# retire unit
set retire_inputs [get_ports {ret_commit ret_rollback}]
set retire_outputs [get_ports {ret_ready ret_done ret_overflow ret_smc_fault ret_fault_page* ret_fault_chunk*}]
set_input_delay {*}$clk_outside -max 500 $retire_inputs
set_input_delay {*}$clk_outside -min 0 $retire_inputs
set_output_delay {*}$clk_outside -max 500 $retire_outputs
set_output_delay {*}$clk_outside -min 0 $retire_outputs

# l2 link
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_data* l2_fill_id* l2_wb_ready}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_id* l2_fill_ready l2_wb_valid l2_wb_addr* l2_wb_data*}]
set_input_delay {*}$clk_outside -max 560 $l2_inputs
set_input_delay {*}$clk_outside -min 0 $l2_inputs
set_output_delay {*}$clk_outside -max 560 $l2_outputs
set_output_delay {*}$clk_outside -min 0 $l2_outputs

# ahb on hclk
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# chain ends
# Chain 2 runs on hclk and the others on clk, with the tester's 250 ps.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$clk_outside -max 250 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_input_delay {*}$hclk_outside -max 250 [get_ports {scan_in[2]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$clk_outside -max 250 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_output_delay {*}$hclk_outside -max 250 [get_ports {scan_out[2]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[2]}]

# power controller
# The sleep request and acknowledge are registered on clk at the top, so they
# take the load-store unit's budget.
set_input_delay {*}$clk_outside -max 500 [get_ports pwr_sleep_req]
set_input_delay {*}$clk_outside -min 0 [get_ports pwr_sleep_req]
set_output_delay {*}$clk_outside -max 500 [get_ports pwr_sleep_ack]
set_output_delay {*}$clk_outside -min 0 [get_ports pwr_sleep_ack]

# asynchronous inputs
# rst_n, hrst_n and pwr_sc_good enter the registers only through two-flop
# synchronizers, and hrst_n has one in each domain. Each is bounded to one clk
# period so that a change reaches every first stage within a known number of
# edges.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n hrst_n pwr_sc_good}]
set_false_path -hold -from [get_ports {rst_n hrst_n pwr_sc_good}]

# hrst_n to the AHB response
# hrst_n also forces ahb_readyout high and ahb_resp low through one gate each,
# without a clock, so that they hold their reset values at every hclk edge at
# which it is low. That path is bounded to 250 ps from the pin. The timer takes
# the outputs' external delay off a path delay, so it is added back here.
set_max_delay [expr {1250 + 250}] -ignore_clock_latency -from [get_ports hrst_n] -to [get_ports {ahb_readyout ahb_resp}]

# regulator request
# scan_mode holds the regulator request on in shift, so pwr_sc_on has no path
# here and needs no bound; the functional mode bounds it.

# clk and hclk crossings
# The two tester clocks stay unrelated in shift, and the functional crossings
# keep their operating bound of 1250 ps with hold left untimed between them.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
