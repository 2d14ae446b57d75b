export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BANK_FLOW_DIR := $(PROJECT_ROOT)/flow/ssc_bank
export COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = ssc_bank
export DESIGN_NICKNAME = ssc_bank
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# netlist and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ssc_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/ssc_bank*.sv)) \
                       $(PROJECT_ROOT)/rtl/ssc_ram_256x64.sv \
                       $(PROJECT_ROOT)/rtl/ssc_ram_64x28.sv \
                       $(PROJECT_ROOT)/rtl/ssc_clock_gate.sv
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ssc_bank/ssc_bank.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/ssc_bank_func.sdc
export BANK_SDC_FILE = $(SDC_FILE)

# floorplan
export DIE_AREA = 0 0 125.28 85.05
export CORE_AREA = 0.54 0.54 124.74 84.51
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# macros
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_CHANNEL = 14
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl
export SUPPLY_NET = VDD_SC
export STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 2.7

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/write_placed.tcl

# scan
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk:0 clk:1
# Each chain ends on a register that reset sets, so that scan_out is known
# after reset (interface specification, Resets).
export SCAN_LAST = u_line_state.valid_bits* u_line_state.dirty_bits* u_line_state.lru_bits* u_line_state.speculative_bits* u_line_state.select_bits*

# clock tree
# The tree is built for skew alone. Timing is repaired in the hook after it,
# once the SDC has been read again so that the port budgets follow the tree.
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/clock_tree.tcl
# The tree builder's arguments come from the make include of the tools (CTS_ARGS).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW_DIR)/clock_repair.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# final report
export PWR_NETS_VOLTAGES = VDD_SC 0.63
export GND_NETS_VOLTAGES = VSS 0.0
