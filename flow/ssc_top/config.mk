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
export DIE_AREA = 0 0 586 125
export CORE_AREA = 0.540 0.540 585.414 124.740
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

# scan
export SCAN_ENABLE = scan_en
export SCAN_ASYNC_INPUTS = rst_n hrst_n pwr_sleep_req pwr_sc_good
