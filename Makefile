FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4

BANK_RTL ?= rtl/ssc_pkg.sv $(filter-out rtl/ssc_pkg.sv,$(sort $(wildcard rtl/ssc_bank*.sv))) \
            rtl/ssc_ram_256x64.sv rtl/ssc_ram_64x28.sv rtl/ssc_clock_gate.sv
TOP_RTL ?= rtl/ssc_pkg.sv $(sort $(wildcard rtl/ssc_top*.sv)) rtl/ssc_bank.sv \
           rtl/ssc_ram_256x64.sv rtl/ssc_clock_gate.sv rtl/ssc_sync.sv rtl/ssc_reset_sync.sv rtl/ssc_clamp.sv

# kit libraries, RVT first so that synthesis takes RVT flops and clock buffers
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty = $(foreach vt,RVT LVT SLVT,\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
KIT_SS_LIBERTY := $(call kit_liberty,SS)
KIT_FF_LIBERTY := $(call kit_liberty,FF)
BANK_MACRO_LIBERTY := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_64x28.lib
TOP_MACRO_LIBERTY := $(KIT_LIB)/fakeram_256x64.lib

BANK_WORK := $(CURDIR)/build/ssc_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/ssc_bank/base
BANK_NETLIST := build/synth/ssc_bank/ssc_bank.v
TOP_NETLIST := build/synth/ssc_top/ssc_top.v

.PHONY: all synth bank-place bank-equivalence bank-views ci ci-bank-place ci-eqcheck ci-early ci-floorplan bank-picture clean-bank
all: bank-place

# continuous integration; included rules add their own targets to CI_TARGETS
CI_TARGETS := ci-bank-place ci-eqcheck ci-floorplan ci-early

include tools/tools.mk
-include model/rules.mk
-include flow/ssc_top/rules.mk
-include tb/rules.mk
-include checks/rules.mk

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

# placed bank checks
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
BANK_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_64x28.lef
OPENROAD := openroad -no_splash -exit

ci-bank-place: bank-place
	CHECK_LEFS='$(BANK_LEFS)' CHECK_LIBERTY='$(KIT_SS_LIBERTY) $(BANK_MACRO_LIBERTY)' \
	CHECK_DEF=$(BANK_RESULTS)/3_place.def CHECK_SDC=constraints/ssc_bank_func.sdc \
	CHECK_SUPPLIES='VDD_SC VSS' CHECK_OUT=$(BANK_WORK) \
	$(OPENROAD) scripts/check_placed.tcl > $(BANK_WORK)/check_placed.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|  )|passed, " $(BANK_WORK)/check_placed.log; test $$status -eq 0

ci: $(CI_TARGETS)

# equivalence of the placed bank and its RTL
ci-eqcheck: bank-equivalence

# early sign-off of both levels' constraints
ci-early: bank-place $(TOP_NETLIST)
	signoff run signoff/ssc_bank.toml -j $(NUM_CORES) --early $(BANK_RESULTS)/3_place.def --out build/ssc_bank/early
	signoff run signoff/ssc_top.toml -j $(NUM_CORES) --early $(TOP_NETLIST) --out build/synth/ssc_top/early

# floorplan and scan targets of the bank
ci-floorplan: bank-place
	FLOOR_LEFS='$(BANK_LEFS)' FLOOR_DEF=$(BANK_RESULTS)/3_place.def FLOOR_CONFIG=flow/ssc_bank/config.mk \
	FLOOR_UTILIZATION=53 FLOOR_UTILIZATION_TOLERANCE=3 FLOOR_HALO=2 FLOOR_CHANNEL=14 \
	FLOOR_PIN_EDGE=south FLOOR_SUPPLY_LAYER=M6 FLOOR_TOP_LAYER=M6 \
	FLOOR_CHAINS=2 FLOOR_SCAN_ENABLE=scan_en FLOOR_ENABLE_FANOUT=64 \
	scripts/check_floorplan > $(BANK_WORK)/check_floorplan.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|  |chain|utilization)|passed, " $(BANK_WORK)/check_floorplan.log; test $$status -eq 0

# timing and LEF views of the placed bank for the top
BANK_VIEWS := $(BANK_WORK)/views
bank-views: $(BANK_VIEWS)/ssc_bank.lef $(BANK_VIEWS)/ssc_bank_slow.lib $(BANK_VIEWS)/ssc_bank_fast.lib

$(BANK_VIEWS)/ssc_bank.lef $(BANK_VIEWS)/ssc_bank_slow.lib: $(BANK_RESULTS)/3_place.def flow/ssc_bank/views.tcl constraints/ssc_bank_func.sdc
	@mkdir -p $(BANK_VIEWS)
	VIEW_CORNER=slow VIEW_LIBERTY='$(KIT_SS_LIBERTY) $(BANK_MACRO_LIBERTY)' VIEW_DB=$(BANK_RESULTS)/3_place.odb \
	VIEW_SDC=constraints/ssc_bank_func.sdc VIEW_DIR=$(BANK_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	$(PNR_EXE) -exit flow/ssc_bank/views.tcl > $(BANK_VIEWS)/slow.log 2>&1 || { tail -20 $(BANK_VIEWS)/slow.log; exit 1; }

$(BANK_VIEWS)/ssc_bank_fast.lib: $(BANK_RESULTS)/3_place.def flow/ssc_bank/views.tcl constraints/ssc_bank_func.sdc
	@mkdir -p $(BANK_VIEWS)
	VIEW_CORNER=fast VIEW_LIBERTY='$(KIT_FF_LIBERTY) $(BANK_MACRO_LIBERTY)' VIEW_DB=$(BANK_RESULTS)/3_place.odb \
	VIEW_SDC=constraints/ssc_bank_func.sdc VIEW_DIR=$(BANK_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	$(PNR_EXE) -exit flow/ssc_bank/views.tcl > $(BANK_VIEWS)/fast.log 2>&1 || { tail -20 $(BANK_VIEWS)/fast.log; exit 1; }

# picture of the placed bank
bank-picture: build/ssc_bank/placed.png

build/ssc_bank/placed.png: $(BANK_RESULTS)/3_place.def scripts/picture.tcl
	PICTURE_LEFS='$(BANK_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) scripts/picture.tcl > build/ssc_bank/picture.log 2>&1

clean-bank:
	rm -rf $(BANK_WORK)/results $(BANK_WORK)/logs $(BANK_WORK)/objects $(BANK_WORK)/reports
