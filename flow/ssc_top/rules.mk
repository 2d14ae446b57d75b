TOP_WORK := $(CURDIR)/build/ssc_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ssc_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/ssc_top/base
TOP_PICTURE := flow/ssc_top/placed.png
TOP_BUMPS := flow/ssc_top/bumps.csv

# bank views from the bank's own flow
TOP_BANK_LEF ?= $(CURDIR)/build/ssc_bank/views/ssc_bank.lef
TOP_BANK_LIB_SLOW ?= $(CURDIR)/build/ssc_bank/views/ssc_bank_slow.lib
TOP_BANK_LIB_FAST ?= $(CURDIR)/build/ssc_bank/views/ssc_bank_fast.lib
TOP_BANK_VIEWS := $(TOP_BANK_LEF) $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST)
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef) $(TOP_BANK_LEF)

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ssc_top/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) \
  BANK_LEF=$(TOP_BANK_LEF) BANK_LIB_SLOW=$(TOP_BANK_LIB_SLOW) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# The flow's own dependencies miss the netlist, the bank views and the hooks,
# so a database older than any of them is removed before a run.
TOP_STAGE_SCRIPTS := 1_synth:flow/ssc_top/config.mk 2_1_floorplan:flow/common/scan_swap.tcl \
  2_2_floorplan_macro:flow/ssc_top/macros.tcl 2_3_floorplan_tapcell:flow/ssc_top/tapcell.tcl \
  2_4_floorplan_pdn:flow/ssc_top/pdn.tcl 2_4_floorplan_pdn:flow/ssc_top/post_pdn.tcl \
  2_4_floorplan_pdn:flow/ssc_top/ground_join.tcl 2_4_floorplan_pdn:flow/ssc_top/pins.tcl \
  3_1_place_gp_skip_io:flow/ssc_top/scan_stitch.tcl 3_2_place_iop:flow/ssc_top/pins.tcl \
  3_5_place_dp:flow/ssc_top/place_repair.tcl 3_5_place_dp:flow/common/write_placed.tcl

.PHONY: top-synth top-floorplan top-place top-picture top-bumps top-clean top-inputs

top-synth: $(TOP_NETLIST)

top-inputs: $(TOP_NETLIST) constraints/ssc_top_func.sdc
	@for view in $(TOP_BANK_VIEWS); do \
	  test -f $$view || { echo "top: bank view $$view is missing; run the bank's flow or name the views in TOP_BANK_LEF, TOP_BANK_LIB_SLOW and TOP_BANK_LIB_FAST"; exit 1; }; \
	done
	@mkdir -p $(TOP_RESULTS)
	@cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || { cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v; rm -f $(TOP_RESULTS)/1_synth.odb; }
	@cmp -s constraints/ssc_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc || { cp constraints/ssc_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc; rm -f $(TOP_RESULTS)/1_synth.odb; }
	@for view in $(TOP_BANK_VIEWS); do \
	  if [ $$view -nt $(TOP_RESULTS)/1_synth.odb ]; then rm -f $(TOP_RESULTS)/1_synth.odb; fi; \
	done
	@for pair in $(TOP_STAGE_SCRIPTS); do \
	  stage=$${pair%%:*}; script=$${pair#*:}; \
	  if [ $$script -nt $(TOP_RESULTS)/$$stage.odb ]; then rm -f $(TOP_RESULTS)/$$stage.odb; fi; \
	done

# floorplan, macros, taps, grid and pins
top-floorplan: top-inputs
	$(TOP_FLOW) floorplan > $(TOP_WORK)/floorplan.log 2>&1 || { tail -30 $(TOP_WORK)/floorplan.log; exit 1; }
	@grep -h "FLW-09" $(TOP_WORK)/logs/asap7/ssc_top/base/2_*.log

# scan swap, first placement and stitch, placement, setup repair
top-place: top-inputs
	$(TOP_FLOW) place > $(TOP_WORK)/place.log 2>&1 || { tail -30 $(TOP_WORK)/place.log; exit 1; }
	@grep -h "FLW-09\|^scan:" $(TOP_WORK)/logs/asap7/ssc_top/base/[23]_*.log
	@head -3 $(TOP_REPORTS)/3_place_timing_unrepaired.rpt
	@head -3 $(TOP_REPORTS)/3_place_timing.rpt

# picture of the placed top, drawn by OpenROAD's viewer from the DEF
top-picture:
	@test -f $(TOP_RESULTS)/3_place.def || { echo "top: no placed design; run make top-place first"; exit 1; }
	PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_OUT=$(CURDIR)/$(TOP_PICTURE) PICTURE_LEFS='$(TOP_LEFS)' \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/ssc_top/picture.tcl > $(TOP_WORK)/picture.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/picture.log; exit 1; }
	@test -s $(TOP_PICTURE)

# bump view and the IR sources at its bumps, from the floorplan
top-bumps:
	@test -f $(TOP_RESULTS)/2_floorplan.def || { echo "top: no floorplan; run make top-floorplan first"; exit 1; }
	@mkdir -p $(TOP_WORK)/bumps
	BUMP_LEFS='$(TOP_LEFS)' BUMP_DEF=$(TOP_RESULTS)/2_floorplan.def BUMP_VIEW=$(CURDIR)/$(TOP_BUMPS) \
	BUMP_SOURCES=$(TOP_WORK)/bumps openroad -exit -no_init scripts/bumps.tcl > $(TOP_WORK)/bumps/bumps.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/bumps/bumps.log; exit 1; }
	@grep "^bumps:" $(TOP_WORK)/bumps/bumps.log

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
