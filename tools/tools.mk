# tools of the flow
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
SIM_EXE := poppy

# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops and clock gates
# come only from the layout's swap and from the RTL
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* SDF* ICG*

# synthesis
build/synth/ssc_bank/ssc_bank.v: $(BANK_RTL) constraints/ssc_bank_func.sdc tools/synth.tcl tools/tools.mk $(LAYOUT_PERIOD_STAMP)
	@mkdir -p $(@D)
	CLK_PERIOD=$(LAYOUT_CLK_PERIOD) SYNTH_TOP=ssc_bank SYNTH_OUT=$(@D) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBERTY='$(KIT_SS_LIBERTY) $(BANK_MACRO_LIBERTY)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_RESETS=rst_n SYNTH_BLACKBOXES= SYNTH_SOURCES='$(BANK_RTL)' SYNTH_SDC=constraints/ssc_bank_func.sdc \
	$(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|worst slack" $(@D)/synth.log

build/synth/ssc_top/ssc_top.v: $(TOP_RTL) constraints/ssc_top_func.sdc tools/synth.tcl tools/tools.mk $(LAYOUT_PERIOD_STAMP)
	@mkdir -p $(@D)
	CLK_PERIOD=$(LAYOUT_CLK_PERIOD) SYNTH_TOP=ssc_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBERTY='$(KIT_SS_LIBERTY) $(TOP_MACRO_LIBERTY)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_RESETS= SYNTH_BLACKBOXES=ssc_bank SYNTH_SOURCES='$(TOP_RTL)' SYNTH_SDC=constraints/ssc_top_func.sdc \
	$(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|worst slack" $(@D)/synth.log

# The early sign-off in CI times the top alone, with the banks as black boxes,
# since CI builds no bank views.
build/synth/ssc_top_early/ssc_top.v: $(TOP_RTL) constraints/ssc_top_func.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	SYNTH_TOP=ssc_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBERTY='$(KIT_SS_LIBERTY) $(KIT_LIB)/fakeram_256x64.lib' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_RESETS= SYNTH_BLACKBOXES=ssc_bank SYNTH_SOURCES='$(TOP_RTL)' SYNTH_SDC=constraints/ssc_top_func.sdc \
	$(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|worst slack" $(@D)/synth.log

# equivalence of the placed bank and its RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs in in/. Scan outputs are
# taken off both sides and scan_en is held low.
BANK_EQUIV := $(or $(realpath build),$(CURDIR)/build)/ssc_bank/equivalence
comma := ,
empty :=
space := $(empty) $(empty)
BANK_EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(KIT_SS_LIBERTY) $(BANK_MACRO_LIBERTY)))

bank-equivalence: $(BANK_RESULTS)/3_place.v
	rm -rf $(BANK_EQUIV) && mkdir -p $(BANK_EQUIV)/in
	$(SYNTH_EXE) ref --top ssc_bank $(addprefix --lib ,$(KIT_SS_LIBERTY) $(BANK_MACRO_LIBERTY)) \
	  --remove-port scan_out --findings $(BANK_EQUIV)/findings.txt -o $(BANK_EQUIV)/in/ref.v $(BANK_RTL) > $(BANK_EQUIV)/ref.log 2>&1
	python3 scripts/drop_ports.py scan_out < $< > $(BANK_EQUIV)/in/net.v
	cp -r build/synth/ssc_bank/stages $(BANK_EQUIV)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ssc_bank'"; \
	  echo "verilog_design2_top: 'ssc_bank'"; \
	  echo "liberty_files: [$(BANK_EQUIV_LIBERTY)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; } > $(BANK_EQUIV)/job.yaml
	cd $(BANK_EQUIV) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "equivalence: exit $$status"; test $$status -eq 0

# bank clock tree
# The bound is 5 ps under the specification's 30 ps target, since the project's
# skew check over the extracted bank read 31.6 ps where the bound was 30.
BANK_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 25

# top clock tree
# -max_skew is the layout tool's own bound; without it the tree builder spends skew on timing.
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 30

# top global route: the layout tool's own settings, sourced by the route hook
TOP_TOOL_HOOK := $(CURDIR)/tools/top_route.tcl

# top repair on routed wires: the layout tool's own command, sourced by the detailed route hook
TOP_ROUTED_HOOK := $(CURDIR)/tools/top_routed.tcl

# ECO hooks: the functional patch and the repair on routed wires use the layout tool's own commands
ECO_PATCH_HOOK := $(CURDIR)/tools/eco_patch.tcl
ECO_REPAIR_HOOK := $(CURDIR)/tools/eco_repair.tcl
