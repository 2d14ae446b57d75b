FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4

BANK_RTL ?= rtl/ssc_pkg.sv $(filter-out rtl/ssc_pkg.sv,$(sort $(wildcard rtl/ssc_bank*.sv))) \
            rtl/ssc_ram_256x64.sv rtl/ssc_ram_64x28.sv rtl/ssc_clock_gate.sv
TOP_RTL ?= rtl/ssc_pkg.sv $(sort $(wildcard rtl/ssc_top*.sv)) rtl/ssc_bank.sv \
           rtl/ssc_ram_256x64.sv rtl/ssc_clock_gate.sv rtl/ssc_sync.sv rtl/ssc_reset_sync.sv rtl/ssc_clamp.sv

BANK_WORK := $(CURDIR)/build/ssc_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/ssc_bank/base
BANK_NETLIST := build/synth/ssc_bank/ssc_bank.v
TOP_NETLIST := build/synth/ssc_top/ssc_top.v

.PHONY: all synth bank-place bank-equivalence ci ci-bank-place ci-eqcheck ci-early ci-floorplan bank-picture clean-bank
all: bank-place

include tools/tools.mk
-include model/rules.mk
-include flow/ssc_top/rules.mk
-include tb/rules.mk

synth: $(BANK_NETLIST) $(TOP_NETLIST)

# bank layout through placement
# The flow's own dependencies miss the netlist (taken as given) and the
# hooks, so a database older than the script of its stage is removed first.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
BANK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ssc_bank/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BANK_WORK) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(BANK_NETLIST) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' -o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc

BANK_STAGE_SCRIPTS := 1_synth:flow/ssc_bank/config.mk 2_1_floorplan:flow/common/scan_swap.tcl \
  2_1_floorplan:flow/ssc_bank/pins.tcl 2_2_floorplan_macro:flow/ssc_bank/macros.tcl \
  2_4_floorplan_pdn:flow/ssc_bank/pdn.tcl 3_3_place_gp:flow/common/scan_stitch.tcl \
  3_5_place_dp:flow/common/write_placed.tcl

bank-place: $(BANK_RESULTS)/3_place.def

$(BANK_RESULTS)/3_place.def $(BANK_RESULTS)/3_place.v: $(BANK_NETLIST) constraints/ssc_bank_func.sdc \
    $(wildcard flow/ssc_bank/*) $(wildcard flow/common/*)
	@mkdir -p $(BANK_RESULTS)
	@cmp -s $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v || { cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v; rm -f $(BANK_RESULTS)/1_synth.odb; }
	@cmp -s constraints/ssc_bank_func.sdc $(BANK_RESULTS)/1_2_yosys.sdc || { cp constraints/ssc_bank_func.sdc $(BANK_RESULTS)/1_2_yosys.sdc; rm -f $(BANK_RESULTS)/1_synth.odb; }
	@for pair in $(BANK_STAGE_SCRIPTS); do \
	  stage=$${pair%%:*}; script=$${pair#*:}; \
	  if [ $$script -nt $(BANK_RESULTS)/$$stage.odb ]; then rm -f $(BANK_RESULTS)/$$stage.odb; fi; \
	done
	$(BANK_FLOW) place > $(BANK_WORK)/flow.log 2>&1 || { tail -30 $(BANK_WORK)/flow.log; exit 1; }
	@touch $(BANK_RESULTS)/3_place.def $(BANK_RESULTS)/3_place.v

clean-bank:
	rm -rf $(BANK_WORK)/results $(BANK_WORK)/logs $(BANK_WORK)/objects $(BANK_WORK)/reports
