export TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = ssc_top
export DESIGN_NICKNAME = ssc_top
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ssc_top/ssc_top.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/ssc_top_func.sdc

# libraries
# The banks come in as hard macros by the views of their own flow.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export BANK_LEF ?= $(PROJECT_ROOT)/build/ssc_bank/views/ssc_bank.lef
export BANK_LIB_SLOW ?= $(PROJECT_ROOT)/build/ssc_bank/views/ssc_bank_slow.lib
export BANK_LIB_FAST ?= $(PROJECT_ROOT)/build/ssc_bank/views/ssc_bank_fast.lib
export ADDITIONAL_LEFS = $(BANK_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(BANK_LIB_SLOW)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(BANK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(BANK_LIB_FAST)
export GDS_ALLOW_EMPTY = fakeram.*

# floorplan
# The south band under the banks is 45 um deep, 5 um more than planned. At 40 um its horizontal
# layers gave 1,698 tracks across the cut east of the corridor, where the buses of banks 2 and 3
# need 1,571, and global routing closed or missed by a track or two with the placement's noise.
export DIE_AREA = 0 0 586 129.86
export CORE_AREA = 0.540 0.540 585.414 129.600
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl

# power grid and pins
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# The flow's own pin step places every port anew, so the hook puts them back.
export POST_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl

# The crossbars' buses crowd the horizontal layers of the south band. At 0.55 global
# routing overflowed 67,600 track edges there, at 0.35 some 14,900.
export PLACE_DENSITY = 0.35

export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Repairs size and buffer but never rebuild logic, so that every clamp stays the gate behind its
# bank output and the netlist stays close to the synthesized one for the equivalence check.
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1

# clock tree
# The tree is built for skew alone, and timing is repaired in the hook after it, once the SDC has
# been read again so that the port budgets follow the tree.
export TOP_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_repair.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# global route
# Detailed routing lengthens some long nets of the south band, which then broke the slew limit
# after extraction, so repairs keep a fifth of each limit in hand.
export SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl

# detailed route
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/routed_repair.tcl

# final report
# The drop is judged by sign-off from the bumps, so the flow's own analysis, which would feed every
# top strap, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# scan
export SCAN_ENABLE = scan_en
export SCAN_ASYNC_INPUTS = rst_n hrst_n pwr_sleep_req pwr_sc_good
# Each chain ends on a register that reset sets, so that scan_out is known after
# reset (interface specification, Resets).
export SCAN_LAST = u_fault_detector.state* u_fault_detector.cmd_ack* u_queue.slot_valid* u_request_xbar.bank_ready_seen* u_return*.read_pointer* u_return*.write_pointer* u_return*.used* u_l2_arbiter.outstanding* u_region.pending* u_region.st_accepted* u_power.state* u_ahb.state* u_ahb.ahb_readyout* u_ahb.ahb_resp*
