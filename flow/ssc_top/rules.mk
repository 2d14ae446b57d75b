TOP_WORK := $(CURDIR)/build/ssc_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ssc_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/ssc_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/ssc_top/base
TOP_PICTURE := flow/ssc_top/routed.png
TOP_BUMPS := flow/ssc_top/bumps.csv
TOP_BUMP_SOURCES := flow/ssc_top/bump_sources.toml

# bank views from the bank's own flow
TOP_BANK_LEF ?= $(CURDIR)/build/ssc_bank/views/ssc_bank.lef
TOP_BANK_LIB_SLOW ?= $(CURDIR)/build/ssc_bank/views/ssc_bank_slow.lib
TOP_BANK_LIB_FAST ?= $(CURDIR)/build/ssc_bank/views/ssc_bank_fast.lib
TOP_BANK_GDS ?= $(CURDIR)/build/ssc_bank/views/ssc_bank.gds
TOP_BANK_VIEWS := $(TOP_BANK_LEF) $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST)
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef) $(TOP_BANK_LEF)

# Synthesis times the banks by their slow view. The netlist follows the view's content through a
# stamp, because a plain dependency would let make rebuild the bank's own layout from here.
TOP_MACRO_LIBERTY += $(TOP_BANK_LIB_SLOW)
TOP_BANK_STAMP := $(TOP_WORK)/bank_view.sha256
$(TOP_NETLIST): $(TOP_BANK_STAMP)

$(TOP_BANK_STAMP): FORCE
	@test -f $(TOP_BANK_LIB_SLOW) || { echo "top: bank view $(TOP_BANK_LIB_SLOW) is missing; run the bank's flow first"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum < $(TOP_BANK_LIB_SLOW) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

FORCE:

# The flow's own dependencies go by dates and miss the netlist, the bank views and the hooks.
# Each stage's inputs are summed instead, and a stage whose sum differs from the one stored beside
# its database is removed, so that the flow redoes it and every stage after it. The hooks are
# passed with -o so that their dates alone redo nothing.
TOP_STAGE_INPUTS := 1_synth:flow/ssc_top/config.mk 1_synth:$(TOP_BANK_LEF) 1_synth:$(TOP_BANK_LIB_SLOW) \
  1_synth:$(TOP_BANK_LIB_FAST) 2_1_floorplan:flow/common/scan_swap.tcl \
  2_2_floorplan_macro:flow/ssc_top/macros.tcl 2_3_floorplan_tapcell:flow/ssc_top/tapcell.tcl \
  2_4_floorplan_pdn:flow/ssc_top/pdn.tcl 2_4_floorplan_pdn:flow/ssc_top/post_pdn.tcl \
  2_4_floorplan_pdn:flow/ssc_top/ground_join.tcl 2_4_floorplan_pdn:flow/ssc_top/pins.tcl \
  3_1_place_gp_skip_io:flow/ssc_top/scan_stitch.tcl 3_2_place_iop:flow/ssc_top/pins.tcl \
  3_5_place_dp:flow/ssc_top/place_repair.tcl 3_5_place_dp:flow/common/write_placed.tcl \
  4_1_cts:flow/ssc_top/clock_tree.tcl 4_1_cts:flow/ssc_top/clock_repair.tcl \
  5_1_grt:flow/ssc_top/route_layers.tcl 5_1_grt:flow/ssc_top/route_repair.tcl 5_1_grt:tools/top_route.tcl \
  5_2_route:flow/ssc_top/routed_repair.tcl 5_2_route:tools/top_routed.tcl \
  5_2_route:flow/ssc_top/bank_clock.tcl
TOP_STAGES := $(sort $(foreach pair,$(TOP_STAGE_INPUTS),$(firstword $(subst :, ,$(pair)))))
TOP_HOOKS := $(sort $(foreach pair,$(filter-out 1_synth:%,$(TOP_STAGE_INPUTS)),$(CURDIR)/$(lastword $(subst :, ,$(pair)))))

TOP_FLOW = CLK_PERIOD=$(LAYOUT_CLK_PERIOD) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ssc_top/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) \
  BANK_LEF=$(TOP_BANK_LEF) BANK_LIB_SLOW=$(TOP_BANK_LIB_SLOW) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) \
  ADDITIONAL_GDS=$(TOP_MERGE_GDS) TOP_TOOL_HOOK=$(TOP_TOOL_HOOK) TOP_ROUTED_HOOK=$(TOP_ROUTED_HOOK) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_ARGS='$(TOP_CTS_ARGS)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc $(addprefix -o ,$(TOP_HOOKS))

.PHONY: top-synth top-inputs top-floorplan top-place top-cts top-grt top-route top-gds top-final top-picture \
  top-bumps top-ir top-clean

top-synth: $(TOP_NETLIST)

top-inputs: $(TOP_NETLIST) constraints/ssc_top_func.sdc $(LAYOUT_PERIOD_STAMP)
	@for view in $(TOP_BANK_VIEWS); do \
	  test -f $$view || { echo "top: bank view $$view is missing; run the bank's flow or name the views in TOP_BANK_LEF, TOP_BANK_LIB_SLOW and TOP_BANK_LIB_FAST"; exit 1; }; \
	done
	@mkdir -p $(TOP_RESULTS)
	@cmp -s $(LAYOUT_PERIOD_STAMP) $(TOP_RESULTS)/clk_period || { cp $(LAYOUT_PERIOD_STAMP) $(TOP_RESULTS)/clk_period; rm -f $(TOP_RESULTS)/1_synth.odb; }
	@cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || { cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v; rm -f $(TOP_RESULTS)/1_synth.odb; }
	@cmp -s constraints/ssc_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc || { cp constraints/ssc_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc; rm -f $(TOP_RESULTS)/1_synth.odb; }
	@for stage in $(TOP_STAGES); do \
	  sum=$$(for pair in $(TOP_STAGE_INPUTS); do \
	    if [ "$${pair%%:*}" = $$stage ]; then sha256sum "$${pair#*:}"; fi; done | cut -c1-64 | sha256sum | cut -c1-64); \
	  if [ "$$sum" != "$$(cat $(TOP_RESULTS)/$$stage.sum 2>/dev/null)" ]; then \
	    echo "top: inputs of $$stage changed, the stage is redone"; \
	    rm -f $(TOP_RESULTS)/$$stage.odb; echo $$sum > $(TOP_RESULTS)/$$stage.sum; \
	  fi; \
	done

# floorplan, macros, taps, grid and pins
top-floorplan: top-inputs
	$(TOP_FLOW) floorplan > $(TOP_WORK)/floorplan.log 2>&1 || { tail -30 $(TOP_WORK)/floorplan.log; exit 1; }
	@grep -h "FLW-09" $(TOP_LOGS)/2_*.log

# scan swap, first placement and stitch, placement, setup repair
top-place: top-inputs
	$(TOP_FLOW) place > $(TOP_WORK)/place.log 2>&1 || { tail -30 $(TOP_WORK)/place.log; exit 1; }
	@grep -h "FLW-09\|^scan:" $(TOP_LOGS)/[23]_*.log
	@head -3 $(TOP_REPORTS)/3_place_timing_unrepaired.rpt
	@head -3 $(TOP_REPORTS)/3_place_timing.rpt

# clock tree, then setup and hold repair against the propagated clocks
top-cts: top-inputs
	$(TOP_FLOW) cts > $(TOP_WORK)/cts.log 2>&1 || { tail -30 $(TOP_WORK)/cts.log; exit 1; }
	@grep -h "^clock:" $(TOP_LOGS)/4_1_cts.log
	@sed -n '1,/^worst slack/p' $(TOP_REPORTS)/4_cts_timing.rpt

# global route, judged before detailed routing
top-grt: top-inputs
	$(TOP_FLOW) grt > $(TOP_WORK)/grt.log 2>&1 || { tail -30 $(TOP_WORK)/grt.log; exit 1; }
	@grep -h -A14 "Final congestion report" $(TOP_LOGS)/5_1_grt.log | tail -14
	@sed -n '1,/^worst slack/p' $(TOP_REPORTS)/5_grt_timing.rpt

# bank GDS for the merge, with its via cells kept apart from the top's
TOP_MERGE_GDS := $(TOP_WORK)/bank_gds/ssc_bank.gds

$(TOP_MERGE_GDS): $(TOP_BANK_GDS) flow/ssc_top/bank_gds.py
	@mkdir -p $(@D)
	python3 flow/ssc_top/bank_gds.py $< $@

# detailed route, fill, final database and GDS
top-route: top-inputs $(TOP_MERGE_GDS)
	$(TOP_FLOW) finish > $(TOP_WORK)/route.log 2>&1 || { tail -30 $(TOP_WORK)/route.log; exit 1; }
	@grep -h "Number of violations\|Total wire length =" $(TOP_LOGS)/5_2_route.log | tail -2
	@ls -l $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds

# GDS merged again from the final DEF, for a new bank GDS or merge
top-gds: $(TOP_MERGE_GDS)
	$(TOP_FLOW) do-gds > $(TOP_WORK)/gds.log 2>&1 || { tail -30 $(TOP_WORK)/gds.log; exit 1; }
	@grep -h "ERROR\|orphan" $(TOP_LOGS)/6_1_merge.log
	@ls -l $(TOP_RESULTS)/6_final.gds

# picture of the routed top, drawn by OpenROAD's viewer from the DEF
top-picture:
	@test -f $(TOP_FINAL).def || { echo "top: no routed design $(TOP_FINAL).def"; exit 1; }
	PICTURE_DEF=$(TOP_FINAL).def PICTURE_OUT=$(CURDIR)/$(TOP_PICTURE) PICTURE_LEFS='$(TOP_LEFS)' \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/ssc_top/picture.tcl > $(TOP_WORK)/picture.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/picture.log; exit 1; }
	@test -s $(TOP_PICTURE)

# bump view and the IR sources at its bumps, from the floorplan
top-bumps:
	@test -f $(TOP_RESULTS)/2_floorplan.def || { echo "top: no floorplan; run make top-floorplan first"; exit 1; }
	@mkdir -p $(TOP_WORK)/bumps
	BUMP_LEFS='$(TOP_LEFS)' BUMP_DEF=$(TOP_RESULTS)/2_floorplan.def BUMP_VIEW=$(CURDIR)/$(TOP_BUMPS) \
	BUMP_SOURCES=$(TOP_WORK)/bumps BUMP_TOML=$(CURDIR)/$(TOP_BUMP_SOURCES) openroad -exit -no_init scripts/bumps.tcl > $(TOP_WORK)/bumps/bumps.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/bumps/bumps.log; exit 1; }
	@grep "^bumps:" $(TOP_WORK)/bumps/bumps.log

# drop by rail and by bank at the bumps, from a sign-off run with the IR check
TOP_IR_DIR ?= build/signoff/ssc_top/ir
TOP_IR_LIMIT := $(shell sed -n 's/^ir_drop_pct = //p' signoff/ssc_top.limits.toml)

top-ir:
	python3 scripts/bumps_ir.py $(TOP_IR_DIR) --limit $(TOP_IR_LIMIT)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports

# hand-off views of the routed top
# Each timing view is written in a session of its own, with the banks' view of
# the same corner. Sign-off's parasitics and the SDCs that it read go in through
# TOP_VIEW_SPEF_*, TOP_VIEW_SDC and TOP_VIEW_SHIFT_SDC; the flow's own serve
# until sign-off has run. The shift mode has views at SS and FF only, for
# setup and hold at 100 MHz, and its banks are timed by their functional
# views, as sign-off times them in both modes.
TOP_VIEWS ?= $(TOP_WORK)/views
TOP_BANK_LIB_TYPICAL ?= $(CURDIR)/build/ssc_bank/views/ssc_bank_typical.lib
TOP_VIEW_DB ?= $(TOP_FINAL).odb
TOP_VIEW_SDC ?= constraints/ssc_top_func.sdc
TOP_VIEW_SHIFT_SDC ?= constraints/ssc_top_shift.sdc
TOP_VIEW_SPEF_SLOW ?= $(TOP_FINAL).spef
TOP_VIEW_SPEF_TYPICAL ?= $(TOP_FINAL).spef
TOP_VIEW_SPEF_FAST ?= $(TOP_FINAL).spef

# sign-off's port driver, as cell/pin
TOP_VIEW_DRIVER := $(shell sed -n 's/^driver = "\(.*\)"/\1/p' signoff/ssc_top.limits.toml | head -1)/Y

# Sign-off's constraints of each corner, once it has run, name the registers
# that the port budgets count from (TOP_VIEW_REFERENCE_*).
TOP_VIEW_REFERENCE_SLOW ?=
TOP_VIEW_REFERENCE_TYPICAL ?=
TOP_VIEW_REFERENCE_FAST ?=
TOP_VIEW_REFERENCE_SHIFT_SLOW ?=
TOP_VIEW_REFERENCE_SHIFT_FAST ?=

# ports whose case analysis is lifted while the model is written (views.tcl)
# The shift views keep scan_mode held at 1. Left free, it adds the clamp
# enable's path from u_power.iso_n, which scan_mode blocks in shift, to the
# arcs of the bank chains' scan_out pins: scan_out[3] then read setup 165 ps
# and scan_out[10] hold 168 ps worse than sign-off at SS. Held, the chains'
# port paths read back within 2 ps of sign-off.
TOP_VIEW_FREE_FUNC := scan_mode
TOP_VIEW_FREE_SHIFT :=

# top_view MODE CORNER KIT_LIBERTY BANK_LIBERTY SPEF REFERENCE_SDC
top_view = $(if $(filter func_900,$(1)),CLK_PERIOD=$(TOP_VIEW_900_PERIOD)) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBERTY='$(3) $(KIT_LIB)/fakeram_256x64.lib $(4)' VIEW_DB=$(TOP_VIEW_DB) \
  VIEW_SDC=$(if $(filter shift,$(1)),$(TOP_VIEW_SHIFT_SDC),$(TOP_VIEW_SDC)) \
  VIEW_FREE='$(if $(filter shift,$(1)),$(TOP_VIEW_FREE_SHIFT),$(TOP_VIEW_FREE_FUNC))' \
  VIEW_SPEF=$(5) VIEW_DIR=$(TOP_VIEWS) VIEW_DRIVER=$(TOP_VIEW_DRIVER) VIEW_REFERENCE_SDC=$(6) \
  $(PNR_EXE) -threads $(NUM_CORES) -exit flow/ssc_top/views.tcl > $(TOP_VIEWS)/$(1)_$(2).log 2>&1 \
  || { tail -20 $(TOP_VIEWS)/$(1)_$(2).log; exit 1; }

.PHONY: top-handoff top-900-views
top-handoff:
	@test -f $(TOP_VIEW_DB) || { echo "top: no routed design $(TOP_VIEW_DB); run make top-frozen or top-route first"; exit 1; }
	@for file in $(TOP_VIEW_SDC) $(TOP_VIEW_SHIFT_SDC) $(TOP_VIEW_SPEF_SLOW) $(TOP_VIEW_SPEF_TYPICAL) $(TOP_VIEW_SPEF_FAST) \
	  $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_TYPICAL) $(TOP_BANK_LIB_FAST); do \
	  test -s $$file || { echo "top: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(TOP_VIEWS)
	$(call top_view,func,slow,$(KIT_SS_LIBERTY),$(TOP_BANK_LIB_SLOW),$(TOP_VIEW_SPEF_SLOW),$(TOP_VIEW_REFERENCE_SLOW))
	$(call top_view,func,fast,$(KIT_FF_LIBERTY),$(TOP_BANK_LIB_FAST),$(TOP_VIEW_SPEF_FAST),$(TOP_VIEW_REFERENCE_FAST))
	$(call top_view,func,typical,$(KIT_TT_LIBERTY),$(TOP_BANK_LIB_TYPICAL),$(TOP_VIEW_SPEF_TYPICAL),$(TOP_VIEW_REFERENCE_TYPICAL))
	$(call top_view,shift,slow,$(KIT_SS_LIBERTY),$(TOP_BANK_LIB_SLOW),$(TOP_VIEW_SPEF_SLOW),$(TOP_VIEW_REFERENCE_SHIFT_SLOW))
	$(call top_view,shift,fast,$(KIT_FF_LIBERTY),$(TOP_BANK_LIB_FAST),$(TOP_VIEW_SPEF_FAST),$(TOP_VIEW_REFERENCE_SHIFT_FAST))
	@grep -H "^worst\|^port" $(TOP_VIEWS)/ssc_top_*.budgets.tsv
	@ls $(TOP_VIEWS)/ssc_top.lef $(TOP_VIEWS)/ssc_top_*.lib

# 900 MHz grade views
# They are written as the shift views are, at SS and FF, from the functional
# SDC at the period that sign-off's func_900 mode passes in as CLK_PERIOD,
# with scan_mode free as in the func views and the banks' functional views.
# The hand-off gives the grade's parasitics and the constraints of each corner
# (TOP_VIEW_900_*).
TOP_VIEW_900_PERIOD := $(shell sed -n 's/^vars = { CLK_PERIOD = "\([0-9]*\)" }/\1/p' signoff/ssc_top_900.toml)
TOP_VIEW_900_SPEF_SLOW ?= $(TOP_FINAL).spef
TOP_VIEW_900_SPEF_FAST ?= $(TOP_FINAL).spef
TOP_VIEW_900_REFERENCE_SLOW ?=
TOP_VIEW_900_REFERENCE_FAST ?=

top-900-views:
	@test -n "$(TOP_VIEW_900_PERIOD)" || { echo "top: signoff/ssc_top_900.toml gives no CLK_PERIOD"; exit 1; }
	@test -f $(TOP_VIEW_DB) || { echo "top: no routed design $(TOP_VIEW_DB); run make top-frozen or top-route first"; exit 1; }
	@for file in $(TOP_VIEW_SDC) $(TOP_VIEW_900_SPEF_SLOW) $(TOP_VIEW_900_SPEF_FAST) $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST); do \
	  test -s $$file || { echo "top: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(TOP_VIEWS)
	$(call top_view,func_900,slow,$(KIT_SS_LIBERTY),$(TOP_BANK_LIB_SLOW),$(TOP_VIEW_900_SPEF_SLOW),$(TOP_VIEW_900_REFERENCE_SLOW))
	$(call top_view,func_900,fast,$(KIT_FF_LIBERTY),$(TOP_BANK_LIB_FAST),$(TOP_VIEW_900_SPEF_FAST),$(TOP_VIEW_900_REFERENCE_FAST))
	@grep -H "^worst\|^port" $(TOP_VIEWS)/ssc_top_func_900_*.budgets.tsv
	@ls $(TOP_VIEWS)/ssc_top_func_900_*.lib
