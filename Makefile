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
KIT_TT_LIBERTY := $(call kit_liberty,TT)
BANK_MACRO_LIBERTY := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_64x28.lib
TOP_MACRO_LIBERTY := $(KIT_LIB)/fakeram_256x64.lib

BANK_WORK := $(CURDIR)/build/ssc_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/ssc_bank/base
BANK_NETLIST := build/synth/ssc_bank/ssc_bank.v

# final layouts of both levels, from their own flows
BANK_FINAL ?= $(BANK_RESULTS)/6_final
TOP_FINAL ?= $(CURDIR)/build/ssc_top/results/asap7/ssc_top/base/6_final
TOP_NETLIST := build/synth/ssc_top/ssc_top.v

# Both levels are synthesized and laid out at the 900 MHz grade's period, so
# that one layout closes both grades. The functional SDCs take it as CLK_PERIOD,
# set only in the commands of synthesis and the flows: sign-off's func mode
# reads them without it, at 1250 ps. The stamp follows the value, so that a
# new period redoes synthesis and both layouts.
LAYOUT_CLK_PERIOD := 1111
LAYOUT_PERIOD_STAMP := build/layout_clk_period

$(LAYOUT_PERIOD_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(LAYOUT_CLK_PERIOD) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

.PHONY: all synth bank-place bank-equivalence bank-views bank-handoff bank-shift-views bank-900-views ci ci-function ci-bank-place ci-equivalence ci-early ci-floorplan bank-picture clean-bank
all: bank-place

# continuous integration; included rules add their own targets to CI_TARGETS
CI_TARGETS := ci-function ci-bank-place ci-equivalence ci-floorplan ci-early

include tools/tools.mk
-include model/rules.mk
-include flow/ssc_top/rules.mk
-include tb/rules.mk
-include checks/rules.mk
include mk/signoff.mk
include mk/eco.mk
-include checks/exit.mk
-include checks/handoff.mk

synth: $(BANK_NETLIST) $(TOP_NETLIST)

# bank layout
# The flow's own dependencies go by dates and miss the netlist and the hooks.
# Each stage's scripts are summed instead, and a stage whose sum differs from
# the one stored beside its database is removed, so that the flow redoes it
# and all after it. The hooks are passed with -o so that their dates alone
# redo nothing.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

BANK_STAGE_SCRIPTS := 1_synth:flow/ssc_bank/config.mk 2_1_floorplan:flow/common/scan_swap.tcl \
  2_1_floorplan:flow/ssc_bank/pins.tcl 2_2_floorplan_macro:flow/ssc_bank/macros.tcl \
  2_4_floorplan_pdn:flow/ssc_bank/pdn.tcl 3_3_place_gp:flow/common/scan_stitch.tcl \
  3_5_place_dp:flow/common/write_placed.tcl 4_1_cts:flow/ssc_bank/clock_tree.tcl \
  4_1_cts:flow/ssc_bank/clock_repair.tcl 4_1_cts:tools/tools.mk
BANK_STAGES := $(sort $(foreach pair,$(BANK_STAGE_SCRIPTS),$(firstword $(subst :, ,$(pair)))))
BANK_HOOKS := $(sort $(foreach pair,$(BANK_STAGE_SCRIPTS),$(CURDIR)/$(lastword $(subst :, ,$(pair)))))

BANK_FLOW = CLK_PERIOD=$(LAYOUT_CLK_PERIOD) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ssc_bank/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BANK_WORK) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(BANK_NETLIST) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_ARGS='$(BANK_CTS_ARGS)' -o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc \
  $(addprefix -o ,$(BANK_HOOKS))

.PHONY: bank-inputs bank-cts bank-grt bank-route bank-final
bank-inputs: $(BANK_NETLIST) constraints/ssc_bank_func.sdc $(LAYOUT_PERIOD_STAMP)
	@mkdir -p $(BANK_RESULTS)
	@cmp -s $(LAYOUT_PERIOD_STAMP) $(BANK_RESULTS)/clk_period || { cp $(LAYOUT_PERIOD_STAMP) $(BANK_RESULTS)/clk_period; rm -f $(BANK_RESULTS)/1_synth.odb; }
	@cmp -s $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v || { cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v; rm -f $(BANK_RESULTS)/1_synth.odb; }
	@cmp -s constraints/ssc_bank_func.sdc $(BANK_RESULTS)/1_2_yosys.sdc || { cp constraints/ssc_bank_func.sdc $(BANK_RESULTS)/1_2_yosys.sdc; rm -f $(BANK_RESULTS)/1_synth.odb; }
	@for stage in $(BANK_STAGES); do \
	  sum=$$(for pair in $(BANK_STAGE_SCRIPTS); do \
	    if [ "$${pair%%:*}" = $$stage ]; then sha256sum "$${pair#*:}"; fi; done | sha256sum | cut -c1-64); \
	  if [ "$$sum" != "$$(cat $(BANK_RESULTS)/$$stage.sum 2>/dev/null)" ]; then \
	    rm -f $(BANK_RESULTS)/$$stage.odb; echo $$sum > $(BANK_RESULTS)/$$stage.sum; \
	  fi; \
	done

bank-place: bank-inputs
	$(BANK_FLOW) place > $(BANK_WORK)/flow.log 2>&1 || { tail -30 $(BANK_WORK)/flow.log; exit 1; }

$(BANK_RESULTS)/3_place.def $(BANK_RESULTS)/3_place.v: bank-place ;

# clock tree, with setup and hold repair against the propagated clock
bank-cts: bank-inputs
	$(BANK_FLOW) cts > $(BANK_WORK)/flow.log 2>&1 || { tail -30 $(BANK_WORK)/flow.log; exit 1; }
	@grep -h "^clock:" $(BANK_WORK)/logs/asap7/ssc_bank/base/4_1_cts.log
	@sed -n '1,/^worst slack/p' $(BANK_WORK)/reports/asap7/ssc_bank/base/4_cts_timing.rpt

# global route, judged before detailed routing
bank-grt: bank-inputs
	$(BANK_FLOW) grt > $(BANK_WORK)/flow.log 2>&1 || { tail -30 $(BANK_WORK)/flow.log; exit 1; }
	@grep -h -A12 "Final congestion report" $(BANK_WORK)/logs/asap7/ssc_bank/base/5_1_grt.log | tail -12
	@grep -h "^tns\|^wns\|^worst slack" $(BANK_WORK)/reports/asap7/ssc_bank/base/5_global_route.rpt 2>/dev/null || true

# detailed route and fill
bank-route: bank-inputs
	$(BANK_FLOW) route > $(BANK_WORK)/flow.log 2>&1 || { tail -30 $(BANK_WORK)/flow.log; exit 1; }
	@grep -h "Number of violations\|Total wire length =" $(BANK_WORK)/logs/asap7/ssc_bank/base/5_2_route.log | tail -2

# final database, DEF, netlist, SPEF and GDS
bank-final: bank-inputs
	$(BANK_FLOW) finish > $(BANK_WORK)/flow.log 2>&1 || { tail -30 $(BANK_WORK)/flow.log; exit 1; }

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

# every target runs, and the last line counts them
ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  echo "== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# bench, mutants and coverage of both levels
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
# The two levels run side by side, each on half the machine.
ci-function:
	@mkdir -p build/ci
	signoff run signoff/ssc_top.toml -j 7 --only $(FUNCTION_CHECKS) --out build/ci/function_top > build/ci/function_top.log 2>&1 & top=$$!; \
	signoff run signoff/ssc_bank.toml -j 7 --only $(FUNCTION_CHECKS) --out build/ci/function_bank > build/ci/function_bank.log 2>&1; bank=$$?; \
	wait $$top; top=$$?; \
	grep -E "^(PASS|FAIL|OPEN|N/A) |^ +(fail|open)|^SIGNOFF" build/ci/function_top.log build/ci/function_bank.log; \
	test $$top -eq 0 -a $$bank -eq 0

# equivalence of the placed bank and its RTL
ci-equivalence: bank-equivalence

# early sign-off of both levels' constraints, at both grades
# CI builds no bank views, so the top's early run has the banks as black boxes
# and leaves their exceptions unmatched as a note; in a checkout that holds the
# views it judges them. The scan-enable bound into the hclk flops is set only
# once scan flops are in the netlist, so both give the same verdict.
CI_TOP_NETLIST := build/synth/ssc_top_early/ssc_top.v
ci-early: bank-place $(CI_TOP_NETLIST)
	signoff run signoff/ssc_bank.toml -j $(NUM_CORES) --early $(BANK_RESULTS)/3_place.def --out build/ssc_bank/early
	signoff run signoff/ssc_bank_900.toml -j $(NUM_CORES) --early $(BANK_RESULTS)/3_place.def --out build/ssc_bank/early_900
	signoff run signoff/ssc_top.toml -j $(NUM_CORES) --early $(CI_TOP_NETLIST) --out build/synth/ssc_top_early/early
	signoff run signoff/ssc_top_900.toml -j $(NUM_CORES) --early $(CI_TOP_NETLIST) --out build/synth/ssc_top_early/early_900

# floorplan and scan targets of the bank
ci-floorplan: bank-place
	FLOOR_LEFS='$(BANK_LEFS)' FLOOR_DEF=$(BANK_RESULTS)/3_place.def FLOOR_CONFIG=flow/ssc_bank/config.mk \
	FLOOR_UTILIZATION=53 FLOOR_UTILIZATION_TOLERANCE=3 FLOOR_HALO=2 FLOOR_CHANNEL=14 \
	FLOOR_PIN_EDGE=south FLOOR_SUPPLY_LAYER=M6 FLOOR_TOP_LAYER=M6 \
	FLOOR_CHAINS=2 FLOOR_SCAN_ENABLE=scan_en FLOOR_ENABLE_FANOUT=64 \
	scripts/check_floorplan > $(BANK_WORK)/check_floorplan.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|  |chain|utilization)|passed, " $(BANK_WORK)/check_floorplan.log; test $$status -eq 0

# hand-off views of the routed bank
# Each timing view is written in a session of its own, from the SDC without
# the port driver, against the routed bank's SPEF. Port shapes of the GDS are
# copied onto drawn metal so that the top's wires land on them.
BANK_VIEWS := $(BANK_WORK)/views
bank_view = VIEW_CORNER=$(1) VIEW_LIBERTY='$(2) $(BANK_MACRO_LIBERTY)' VIEW_DB=$(BANK_FINAL).odb \
  VIEW_SDC=constraints/ssc_bank_func.sdc VIEW_SPEF=$(BANK_FINAL).spef VIEW_DIR=$(BANK_VIEWS) \
  $(PNR_EXE) -exit flow/ssc_bank/views.tcl > $(BANK_VIEWS)/$(1).log 2>&1 || { tail -20 $(BANK_VIEWS)/$(1).log; exit 1; }

# shift-mode views
# The hand-off writes them under sign-off's conditions, from its parasitics
# and the shift SDC that it read (BANK_SHIFT_SPEF_*, BANK_SHIFT_SDC), and
# with sign-off's constraints of each corner, which name the registers that
# the port budgets count from (BANK_SHIFT_REFERENCE_*).
BANK_SHIFT_VIEWS ?= $(BANK_VIEWS)/shift
BANK_SHIFT_SDC ?= constraints/ssc_bank_shift.sdc
BANK_SHIFT_SPEF_SLOW ?= $(BANK_FINAL).spef
BANK_SHIFT_SPEF_FAST ?= $(BANK_FINAL).spef
BANK_SHIFT_REFERENCE_SLOW ?=
BANK_SHIFT_REFERENCE_FAST ?=
BANK_VIEW_DRIVER := $(shell sed -n 's/.*set_driving_cell -lib_cell \([^ ]*\) -pin \([^ ]*\).*/\1\/\2/p' constraints/ssc_bank_func.sdc | head -1)

bank_shift_view = VIEW_CORNER=$(1) VIEW_MODE=shift VIEW_LIBERTY='$(2) $(BANK_MACRO_LIBERTY)' VIEW_DB=$(BANK_FINAL).odb \
  VIEW_SDC=$(BANK_SHIFT_SDC) VIEW_SPEF=$(3) VIEW_DIR=$(BANK_SHIFT_VIEWS) VIEW_DRIVER=$(BANK_VIEW_DRIVER) \
  VIEW_REFERENCE_SDC=$(4) $(PNR_EXE) -exit flow/ssc_bank/views.tcl > $(BANK_SHIFT_VIEWS)/shift_$(1).log 2>&1 \
  || { tail -20 $(BANK_SHIFT_VIEWS)/shift_$(1).log; exit 1; }

bank-handoff: bank-final
	@mkdir -p $(BANK_VIEWS)
	klayout -zz -rd source=$(BANK_FINAL).gds -rd target=$(BANK_VIEWS)/ssc_bank.gds \
	  -r flow/common/pin_metal.py > $(BANK_VIEWS)/gds.log 2>&1 || { tail -20 $(BANK_VIEWS)/gds.log; exit 1; }
	@grep "^pins:" $(BANK_VIEWS)/gds.log
	cp $(BANK_FINAL).v $(BANK_VIEWS)/ssc_bank.v
	cp $(BANK_FINAL).spef $(BANK_VIEWS)/ssc_bank.spef
	$(call bank_view,slow,$(KIT_SS_LIBERTY))
	$(call bank_view,fast,$(KIT_FF_LIBERTY))
	$(call bank_view,typical,$(KIT_TT_LIBERTY))
	@ls $(BANK_VIEWS)/ssc_bank*

bank-views: bank-handoff

# The shift views are written from the routed bank alone, so that the hand-off
# can make them without rebuilding the bank.
bank-shift-views:
	@for file in $(BANK_FINAL).odb $(BANK_SHIFT_SDC) $(BANK_SHIFT_SPEF_SLOW) $(BANK_SHIFT_SPEF_FAST); do \
	  test -s $$file || { echo "bank: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(BANK_SHIFT_VIEWS)
	$(call bank_shift_view,slow,$(KIT_SS_LIBERTY),$(BANK_SHIFT_SPEF_SLOW),$(BANK_SHIFT_REFERENCE_SLOW))
	$(call bank_shift_view,fast,$(KIT_FF_LIBERTY),$(BANK_SHIFT_SPEF_FAST),$(BANK_SHIFT_REFERENCE_FAST))
	@ls $(BANK_SHIFT_VIEWS)/ssc_bank_shift_*.lib

# 900 MHz grade views
# They are written as the shift views are, from the functional SDC at the
# period that sign-off's func_900 mode passes in as CLK_PERIOD, with that
# run's parasitics and constraints of each corner (BANK_900_*).
BANK_900_PERIOD := $(shell sed -n 's/^vars = { CLK_PERIOD = "\([0-9]*\)" }/\1/p' signoff/ssc_bank_900.toml)
BANK_900_VIEWS ?= $(BANK_VIEWS)/func_900
BANK_900_SDC ?= constraints/ssc_bank_func.sdc
BANK_900_SPEF_SLOW ?= $(BANK_FINAL).spef
BANK_900_SPEF_FAST ?= $(BANK_FINAL).spef
BANK_900_REFERENCE_SLOW ?=
BANK_900_REFERENCE_FAST ?=

bank_900_view = CLK_PERIOD=$(BANK_900_PERIOD) VIEW_CORNER=$(1) VIEW_MODE=func_900 VIEW_LIBERTY='$(2) $(BANK_MACRO_LIBERTY)' \
  VIEW_DB=$(BANK_FINAL).odb VIEW_SDC=$(BANK_900_SDC) VIEW_SPEF=$(3) VIEW_DIR=$(BANK_900_VIEWS) VIEW_DRIVER=$(BANK_VIEW_DRIVER) \
  VIEW_REFERENCE_SDC=$(4) $(PNR_EXE) -exit flow/ssc_bank/views.tcl > $(BANK_900_VIEWS)/func_900_$(1).log 2>&1 \
  || { tail -20 $(BANK_900_VIEWS)/func_900_$(1).log; exit 1; }

bank-900-views:
	@test -n "$(BANK_900_PERIOD)" || { echo "bank: signoff/ssc_bank_900.toml gives no CLK_PERIOD"; exit 1; }
	@for file in $(BANK_FINAL).odb $(BANK_900_SDC) $(BANK_900_SPEF_SLOW) $(BANK_900_SPEF_FAST); do \
	  test -s $$file || { echo "bank: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(BANK_900_VIEWS)
	$(call bank_900_view,slow,$(KIT_SS_LIBERTY),$(BANK_900_SPEF_SLOW),$(BANK_900_REFERENCE_SLOW))
	$(call bank_900_view,fast,$(KIT_FF_LIBERTY),$(BANK_900_SPEF_FAST),$(BANK_900_REFERENCE_FAST))
	@ls $(BANK_900_VIEWS)/ssc_bank_func_900_*.lib

# picture of the routed bank
bank-picture: bank-final
	PICTURE_LEFS='$(BANK_LEFS)' PICTURE_DEF=$(BANK_FINAL).def PICTURE_PNG=$(BANK_WORK)/routed.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) scripts/picture.tcl > $(BANK_WORK)/picture.log 2>&1 || { tail -20 $(BANK_WORK)/picture.log; exit 1; }

clean-bank:
	rm -rf $(BANK_WORK)/results $(BANK_WORK)/logs $(BANK_WORK)/objects $(BANK_WORK)/reports
