# clocks
# The speed grade's mode runs clk at 1111 ps, which its sign-off mode and the
# flow pass in as CLK_PERIOD. The clk ports' budgets below are shares of the
# period, since the neighbours run at the same grade, and every bound of one
# clk period follows it.
set clk_period 1250
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test mode
# scan_mode is tied low in operation. Holding it here keeps the clamps, the
# regulator request and the bank clock gates on their functional paths.
set_case_analysis 0 [get_ports scan_mode]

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
# The top's timing views for the core are written without the port driver,
# which the model would otherwise count into every arc.
if {![info exists ::top_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# 40% of the period (500 ps at 800 MHz) for the load-store and retire units
# and the power controller, 44.8% (560 ps) for the L2
set lsu_budget [expr {ceil($clk_period * 400 / 100.0) / 10.0}]
set l2_budget [expr {ceil($clk_period * 448 / 100.0) / 10.0}]

# load-store unit
set lsu_inputs [get_ports {st0_valid st0_addr* st0_data* st0_mask* st0_page* st1_valid st1_addr* st1_data* st1_mask* st1_page* ld0_valid ld0_addr* ld0_tag* ld0_rready ld1_valid ld1_addr* ld1_tag* ld1_rready}]
set lsu_outputs [get_ports {st0_ready st1_ready ld0_ready ld0_rvalid ld0_rdata* ld0_rtag* ld1_ready ld1_rvalid ld1_rdata* ld1_rtag*}]
set_input_delay {*}$clk_outside -max $lsu_budget $lsu_inputs
set_input_delay {*}$clk_outside -min 0 $lsu_inputs
set_output_delay {*}$clk_outside -max $lsu_budget $lsu_outputs
set_output_delay {*}$clk_outside -min 0 $lsu_outputs

# retire unit
set retire_inputs [get_ports {ret_commit ret_rollback}]
set retire_outputs [get_ports {ret_ready ret_done ret_overflow ret_smc_fault ret_fault_page* ret_fault_chunk*}]
set_input_delay {*}$clk_outside -max $lsu_budget $retire_inputs
set_input_delay {*}$clk_outside -min 0 $retire_inputs
set_output_delay {*}$clk_outside -max $lsu_budget $retire_outputs
set_output_delay {*}$clk_outside -min 0 $retire_outputs

# l2 link
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_data* l2_fill_id* l2_wb_ready}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_id* l2_fill_ready l2_wb_valid l2_wb_addr* l2_wb_data*}]
set_input_delay {*}$clk_outside -max $l2_budget $l2_inputs
set_input_delay {*}$clk_outside -min 0 $l2_inputs
set_output_delay {*}$clk_outside -max $l2_budget $l2_outputs
set_output_delay {*}$clk_outside -min 0 $l2_outputs

# ahb on hclk
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# scan
# Chain 2 runs on hclk and the others on clk. scan_en is timed against clk
# from the tester's 250 ps, which does not scale with the grade; its paths
# into chain 2's flops are bounded below.
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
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
set_input_delay {*}$clk_outside -max $lsu_budget [get_ports pwr_sleep_req]
set_input_delay {*}$clk_outside -min 0 [get_ports pwr_sleep_req]
set_output_delay {*}$clk_outside -max $lsu_budget [get_ports pwr_sleep_ack]
set_output_delay {*}$clk_outside -min 0 [get_ports pwr_sleep_ack]

# asynchronous inputs
# rst_n, hrst_n and pwr_sc_good enter the registers only through two-flop
# synchronizers, and hrst_n has one in each domain. Each is bounded to one clk
# period so that a change reaches every first stage within a known number of
# edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hrst_n pwr_sc_good}]
set_false_path -hold -from [get_ports {rst_n hrst_n pwr_sc_good}]

# hrst_n to the AHB response
# hrst_n also forces ahb_readyout high and ahb_resp low through one gate each,
# without a clock, so that they hold their reset values at every hclk edge at
# which it is low. That path is bounded to 250 ps from the pin. The timer takes
# the outputs' external delay off a path delay, so it is added back here.
set_max_delay [expr {1250 + 250}] -ignore_clock_latency -from [get_ports hrst_n] -to [get_ports {ahb_readyout ahb_resp}]

# regulator request
# The package regulator samples pwr_sc_on without a clock, so only the path
# from the sequencer's register is bounded.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports pwr_sc_on]
set_false_path -hold -to [get_ports pwr_sc_on]

# clk and hclk crossings
# Configuration commands and status cross through synchronized handshakes
# with held data. The data must settle within one clk period of leaving its
# register, so both directions are bounded to that period, and hold is not
# timed between the unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# scan enable into the hclk flops
# scan_en is static in operation (tied low) and changes only between shift
# and capture, where the tester holds it for one whole hclk period before the
# capture edge. Its paths from the clk-timed port into chain 2's hclk flops
# are therefore bounded to one hclk period, which takes precedence over the
# clk to hclk bound above, and hold is not timed across the clocks. Scan flops
# are swapped in at the floorplan, so before that scan_en reaches no hclk flop
# and the bound is left out, since it would match no path.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]} {
  set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
}
