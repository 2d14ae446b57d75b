# The top's configuration, shared by both grades. Each grade's own file adds
# the bank macro with the bank run that it names, and its modes.
design = "design.json"

# The bank's typical view comes with its hand-off views (make bank-handoff).
[vars]
bank_typical = "build/ssc_bank/views/ssc_bank_typical.lib"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[allow]]
what = "unread_input"
names = ["ld0_addr[0]", "ld0_addr[1]", "ld0_addr[2]", "ld1_addr[0]", "ld1_addr[1]", "ld1_addr[2]", "st0_addr[0]", "st0_addr[1]", "st0_addr[2]", "st1_addr[0]", "st1_addr[1]", "st1_addr[2]"]
reason = "only naturally aligned 64-bit words are addressed, so bits 2 to 0 of a load or store address are ignored (interface specification, Address fields)"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the configuration port takes NONSEQ and SEQ alike as a transfer and IDLE and BUSY alike as none, which ahb_trans[1] alone tells apart (interface specification, AHB-Lite port)"

# crossings, as the netlist shows them in the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sc_good"]
to = ["u_power.u_sc_good_sync.stage1"]
reason = "the regulator's power-good comes without a clock and enters the power sequencer through a two-flop synchroniser on clk (interface specification, Clocks, resets and power)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cmd_req", "u_fault_detector.cmd_ack", "u_fault_detector.prot_en", "clk_in_reset", "u_power.sleep_ack", "u_region.ret_overflow", "u_region.ret_smc_fault"]
reason = "levels between clk and hclk: the table command's request and acknowledge of a four-phase handshake, and PROT_EN and the four STATUS bits (CLK_RESET, ASLEEP, OVERFLOW, SMC_FAULT) read over AHB, each through a two-flop synchroniser in the receiving clock; the synchronisers of PROT_EN and STATUS take no reset (interface specification, AHB registers)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
reason = "rst_n is asserted without a clock and released through a two-flop reset synchroniser on clk (interface specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_hrst_clk_sync.stage1", "u_hrst_sync.stage1"]
reason = "hrst_n is asserted without a clock and released through a two-flop reset synchroniser in each of hclk and clk; it also forces ahb_readyout high and ahb_resp low through one gate each, which reach no register (interface specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cmd_type", "u_ahb.cmd_index", "u_ahb.cmd_data"]
reason = "the table command is written on hclk before cmd_req rises and held while it is high; clk takes it only once the synchronised cmd_req is seen, so it crosses whole (interface specification, AHB registers)"

[[crossing]]
scheme = "qualified"
from = ["u_fault_detector.cmd_rdata", "u_fault_detector.cmd_error"]
reason = "the command's read data and error are written on clk before cmd_ack rises and held while it is high; hclk takes them only in the cycle in which the synchronised cmd_ack is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
stage = "layout"
reason = "the top's three chains are stitched by location after the first placement"

[[mode]]
name = "func"
sdc = ["constraints/ssc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssc_top_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[files]
synth = "build/synth/ssc_top/ssc_top.v"
def = "build/ssc_top/results/asap7/ssc_top/base/6_final.def"
gds = "build/ssc_top/results/asap7/ssc_top/base/6_final.gds"

# Release 2.0 lays the top out anew, inside release 1.2's outline and pins,
# with the banks and tables where they were (make frozen-extract writes the
# start from release 1.2's layout, rebuilt from its tag and held to its
# digests).
[frozen]
start = "flow/frozen/ssc_top_release_1_2.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the bump view, the core's floorplan around the block and the neighbours' pin plans are release 1.2's, so the new layout keeps its ports, their shapes, layers and order, and the outline"
