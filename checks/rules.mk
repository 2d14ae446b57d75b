SIM ?= tools/sim
export SIM

CHECKS_DIR := build/crosslevel
CHECKS_CASES := tests/cases/checks

# designs under check, synthesized until the final netlists exist
CHECKS_TOP_NETLIST ?= $(TOP_NETLIST)
CHECKS_BANK_NETLIST ?= $(BANK_NETLIST)
CHECKS_BANK_PLACED ?= $(BANK_RESULTS)/3_place.v
CHECKS_TOP_PLACED ?= build/ssc_top/results/asap7/ssc_top/base/3_place.v
CHECKS_VT_BANK ?= $(BANK_RESULTS)/3_place.def
CHECKS_VT_TOP ?= $(TOP_NETLIST)

# the specification's SLVT limit, in percent of the cells of each level
SLVT_LIMIT_PCT := 28

# kit views
CHECKS_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(CHECKS_KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(CHECKS_KIT_LIB)/fakeram_256x64.lib $(CHECKS_KIT_LIB)/fakeram7_64x28.lib
export CHECKS_LIBERTY

CHECKS_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_KIT_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(CHECKS_KIT_VERILOG)/asap7sc7p5t_$(group)_RVT_*.v)) \
  $(CHECKS_KIT_VERILOG)/empty.v
CHECKS_CELLS := $(CHECKS_DIR)/cells.v
CHECKS_MODELS := $(sort $(wildcard models/*.v))
export CHECKS_CELLS CHECKS_MODELS

CHECKS_BANK_RTL := rtl/ssc_pkg.sv $(sort $(wildcard rtl/ssc_bank*.sv)) rtl/ssc_ram_256x64.sv rtl/ssc_ram_64x28.sv rtl/ssc_clock_gate.sv
CHECKS_TOP_RTL := rtl/ssc_pkg.sv $(filter-out rtl/ssc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: checks checks-bad path-classes input-padding check-clamps check-clamps-bad check-flat-timing-900 check-flat-timing-900-bad check-power-cycle check-power-cycle-bad \
  check-reset-x check-reset-x-bad check-vt check-vt-bad check-scan check-scan-bank check-scan-top \
  check-scan-small check-scan-bad checks-layout checks-layout-bad check-flat-timing check-flat-timing-bad \
  check-clock-levels check-clock-levels-bad check-supply-lvs check-supply-lvs-bad check-channels check-channels-bad

checks: check-clamps check-power-cycle check-reset-x check-vt check-scan
checks-bad: check-clamps-bad check-power-cycle-bad check-reset-x-bad check-vt-bad check-scan-bad

# checks across the levels, on the routed layouts and their sign-off runs
checks-layout: check-flat-timing check-flat-timing-900 check-clock-levels check-supply-lvs check-channels
checks-layout-bad: check-flat-timing-bad check-flat-timing-900-bad check-clock-levels-bad check-supply-lvs-bad check-channels-bad

# The kit ships cell models for RVT only, so the LVT and SLVT models are
# renamed copies, made at run time and never kept in the project.
$(CHECKS_CELLS): $(CHECKS_KIT_MODELS)
	@mkdir -p $(@D)
	cat $^ > $@
	for vt in L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^ >> $@; done

# clamps
$(CHECKS_DIR)/upf_isolation.txt: power/ssc_top.upf checks/upf_isolation.tcl
	@mkdir -p $(@D)
	tclsh checks/upf_isolation.tcl $< > $@

CLAMP_CHECK = python3 checks/clamps.py --bank-source $(CHECKS_BANK_NETLIST) --liberty $(CHECKS_LIBERTY) \
  --upf-pairs $(CHECKS_DIR)/upf_isolation.txt

check-clamps: $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) $(CHECKS_DIR)/upf_isolation.txt
	@$(CLAMP_CHECK) $(CHECKS_TOP_NETLIST)

check-clamps-bad: $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) $(CHECKS_DIR)/upf_isolation.txt
	@mkdir -p $(CHECKS_DIR)/clamps_bad
	python3 $(CHECKS_CASES)/mutate_netlist.py $(CHECKS_TOP_NETLIST) $(CHECKS_DIR)/clamps_bad/top.v \
	  --bypass 'u_clamp_bank2.g_bit[401].u_and'
	@$(CLAMP_CHECK) $(CHECKS_DIR)/clamps_bad/top.v > $(CHECKS_DIR)/clamps_bad/check.log 2>&1 || true
	@checks/expect_failure.sh check-clamps $(CHECKS_DIR)/clamps_bad/check.log

# power-down and power-up of the top's netlist, banks as RTL
POWER_CYCLE_FILES = echo "+incdir+tests/cases"; echo "+incdir+$(1)"; echo $(CHECKS_CELLS); \
  printf '%s\n' $(CHECKS_MODELS) $(CHECKS_BANK_RTL) $(2) tests/cases/power_cycle_tb.sv

# The bench watches the clamp control of bank 0 to know when VDD_SC is off.
POWER_CYCLE_PROBE = printf '`define CLAMP_CONTROL dut.\\u_clamp_bank0.g_bit[0].u_and .B\n'

check-power-cycle: $(CHECKS_TOP_NETLIST) $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/power_cycle
	@$(POWER_CYCLE_PROBE) > $(CHECKS_DIR)/power_cycle/power_cycle_probe.svh
	@{ $(call POWER_CYCLE_FILES,$(CHECKS_DIR)/power_cycle,$(CHECKS_TOP_NETLIST)); } > $(CHECKS_DIR)/power_cycle/files.f
	checks/sim_check.sh check-power-cycle power_cycle_tb $(CHECKS_DIR)/power_cycle/files.f $(CHECKS_DIR)/power_cycle/sim.log

check-power-cycle-bad: $(CHECKS_TOP_NETLIST) $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/power_cycle_bad
	python3 $(CHECKS_CASES)/mutate_netlist.py $(CHECKS_TOP_NETLIST) $(CHECKS_DIR)/power_cycle_bad/top.v --tie '^u_clamp_bank1\.' B 1
	@$(POWER_CYCLE_PROBE) > $(CHECKS_DIR)/power_cycle_bad/power_cycle_probe.svh
	@{ $(call POWER_CYCLE_FILES,$(CHECKS_DIR)/power_cycle_bad,$(CHECKS_DIR)/power_cycle_bad/top.v); } > $(CHECKS_DIR)/power_cycle_bad/files.f
	checks/sim_check.sh check-power-cycle power_cycle_tb $(CHECKS_DIR)/power_cycle_bad/files.f $(CHECKS_DIR)/power_cycle_bad/sim.log || true
	@checks/expect_failure.sh check-power-cycle $(CHECKS_DIR)/power_cycle_bad/sim.log

# no unknown control output after reset, RTL and netlist of each level
RESET_X_TOP_FILES = echo "+incdir+tests/cases"; echo $(CHECKS_CELLS); printf '%s\n' $(CHECKS_MODELS) $(1) tests/cases/reset_x_tb.sv
RESET_X_BANK_FILES = echo $(CHECKS_CELLS); printf '%s\n' $(CHECKS_MODELS) $(1) tests/cases/reset_x_bank_tb.sv

check-reset-x: $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/reset_x
	@{ $(call RESET_X_TOP_FILES,$(CHECKS_TOP_RTL)); } > $(CHECKS_DIR)/reset_x/top_rtl.f
	@{ $(call RESET_X_TOP_FILES,$(CHECKS_BANK_RTL) $(CHECKS_TOP_NETLIST)); } > $(CHECKS_DIR)/reset_x/top_netlist.f
	@{ $(call RESET_X_BANK_FILES,$(CHECKS_BANK_RTL)); } > $(CHECKS_DIR)/reset_x/bank_rtl.f
	@{ $(call RESET_X_BANK_FILES,rtl/ssc_pkg.sv $(CHECKS_BANK_NETLIST)); } > $(CHECKS_DIR)/reset_x/bank_netlist.f
	@for run in top_rtl top_netlist; do \
	  printf '%s: ' $$run; checks/sim_check.sh check-reset-x reset_x_tb $(CHECKS_DIR)/reset_x/$$run.f $(CHECKS_DIR)/reset_x/$$run.log || exit 1; \
	done
	@for run in bank_rtl bank_netlist; do \
	  printf '%s: ' $$run; checks/sim_check.sh check-reset-x reset_x_bank_tb $(CHECKS_DIR)/reset_x/$$run.f $(CHECKS_DIR)/reset_x/$$run.log || exit 1; \
	done
	@echo "check-reset-x: PASS, RTL and netlist of the top and of the bank"

check-reset-x-bad: $(CHECKS_CELLS)
	rm -rf $(CHECKS_DIR)/reset_x_bad && mkdir -p $(CHECKS_DIR)/reset_x_bad
	cp -r rtl $(CHECKS_DIR)/reset_x_bad/rtl
	patch -s -p1 -d $(CHECKS_DIR)/reset_x_bad < $(CHECKS_CASES)/region_overflow_no_reset.patch
	@{ $(call RESET_X_TOP_FILES,$(addprefix $(CHECKS_DIR)/reset_x_bad/,$(CHECKS_TOP_RTL))); } > $(CHECKS_DIR)/reset_x_bad/files.f
	checks/sim_check.sh check-reset-x reset_x_tb $(CHECKS_DIR)/reset_x_bad/files.f $(CHECKS_DIR)/reset_x_bad/sim.log || true
	@checks/expect_failure.sh check-reset-x $(CHECKS_DIR)/reset_x_bad/sim.log

# SLVT share of each level
check-vt: $(CHECKS_VT_BANK) $(CHECKS_VT_TOP)
	python3 checks/vt_share.py $(CHECKS_VT_BANK) --top ssc_bank --limit $(SLVT_LIMIT_PCT)
	python3 checks/vt_share.py $(CHECKS_VT_TOP) --top ssc_top --limit $(SLVT_LIMIT_PCT)

check-vt-bad:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/vt_share.py $(CHECKS_CASES)/slvt_over.v --top slvt_over --limit $(SLVT_LIMIT_PCT) > $(CHECKS_DIR)/vt_bad.log 2>&1 || true
	@checks/expect_failure.sh check-vt $(CHECKS_DIR)/vt_bad.log

# scan shift through every chain of the placed netlists
check-scan: check-scan-bank check-scan-top

check-scan-bank: $(CHECKS_BANK_PLACED) $(CHECKS_CELLS)
	checks/scan_check.sh $(CHECKS_DIR)/scan_bank ssc_bank clk $(CHECKS_BANK_PLACED)

check-scan-top: $(CHECKS_TOP_PLACED) $(CHECKS_BANK_PLACED) $(CHECKS_CELLS)
	checks/scan_check.sh $(CHECKS_DIR)/scan_top ssc_top "clk hclk" $(CHECKS_TOP_PLACED) $(CHECKS_BANK_PLACED)

check-scan-small: $(CHECKS_CELLS)
	checks/scan_check.sh $(CHECKS_DIR)/scan_small scan_small "clk hclk" $(CHECKS_CASES)/scan_small.v

check-scan-bad: $(CHECKS_BANK_PLACED) $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	python3 $(CHECKS_CASES)/mutate_netlist.py $(CHECKS_BANK_PLACED) $(CHECKS_DIR)/scan_bad/bank.v --open-scan-input 1000
	checks/scan_check.sh $(CHECKS_DIR)/scan_bad/bank ssc_bank clk $(CHECKS_DIR)/scan_bad/bank.v > $(CHECKS_DIR)/scan_bad/bank.log 2>&1 || true
	@checks/expect_failure.sh check-scan $(CHECKS_DIR)/scan_bad/bank.log
	python3 $(CHECKS_CASES)/mutate_netlist.py $(CHECKS_CASES)/scan_small.v $(CHECKS_DIR)/scan_bad/small.v --open-scan-input 3
	checks/scan_check.sh $(CHECKS_DIR)/scan_bad/small scan_small "clk hclk" $(CHECKS_DIR)/scan_bad/small.v > $(CHECKS_DIR)/scan_bad/small.log 2>&1 || true
	@checks/expect_failure.sh check-scan $(CHECKS_DIR)/scan_bad/small.log

# layouts under check
# Netlists and parasitics are those of the last sign-off run of each level,
# whole or with --only slack.
CROSS_BANK_SIGNOFF ?= build/signoff/ssc_bank
CROSS_TOP_SIGNOFF ?= build/signoff/ssc_top
CROSS_BANK_DEF ?= $(BANK_FINAL).def
CROSS_TOP_DEF ?= $(TOP_FINAL).def
CROSS_TOP_GDS ?= $(TOP_FINAL).gds
CROSS_BANK_GDS ?= build/ssc_bank/views/ssc_bank.gds
CROSS_BANK_VIEW_SS ?= build/ssc_bank/views/ssc_bank_slow.lib
CROSS_BANK_VIEW_FF ?= build/ssc_bank/views/ssc_bank_fast.lib
CROSS_BANKS := u_bank0 u_bank1 u_bank2 u_bank3

# The layout tool times the flat design in seconds, where OpenROAD's sta
# takes minutes, and runs the same script.
CROSS_TIMER ?= $(PNR_EXE)
CROSS_THREADS := 3

# The kit's clock gates carry a condition on their clock arc that the timer
# reads as never true once ENA or SE is held at 1, which leaves the banks
# unclocked in shift. Run-time copies of the sequential views drop it.
CROSS_LIBERTY_DIR := $(CHECKS_DIR)/liberty
cross_liberty = $(patsubst $(KIT_LIB)/asap7sc7p5t_SEQ_%,$(CROSS_LIBERTY_DIR)/asap7sc7p5t_SEQ_%,$(1)) $(BANK_MACRO_LIBERTY)
CROSS_LIBERTY_SS := $(call cross_liberty,$(KIT_SS_LIBERTY))
CROSS_LIBERTY_FF := $(call cross_liberty,$(KIT_FF_LIBERTY))

$(CROSS_LIBERTY_DIR)/asap7sc7p5t_SEQ_%: $(KIT_LIB)/asap7sc7p5t_SEQ_%
	@mkdir -p $(@D)
	sed '/timing_type : combinational/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# flat timing, one mode and corner a session: flat_session SESSION FOLDER BANK_SPEF
# A session is named MODE_CORNER. The grade's mode func_900 reads the
# functional SDC at its period.
session_corner = $(lastword $(subst _, ,$(1)))
session_mode = $(patsubst %_$(call session_corner,$(1)),%,$(1))
session_sdc = constraints/ssc_top_$(patsubst func_900,func,$(call session_mode,$(1))).sdc
session_period = $(if $(filter func_900,$(call session_mode,$(1))),CLK_PERIOD=$(GRADE_CLK_PERIOD))
GRADE_CLK_PERIOD := 1111
FLAT_SCRIPT := checks/flat_timing.tcl

flat_session = rm -f $(2)/$(1).tsv $(2)/$(1).rpt; \
  $(call session_period,$(1)) FLAT_MODE=$(call session_mode,$(1)) FLAT_CORNER=$(call session_corner,$(1)) \
  FLAT_LIBERTY='$(CROSS_LIBERTY_$(call session_corner,$(1)))' \
  FLAT_TOP=ssc_top FLAT_TOP_NETLIST=$(CROSS_TOP_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(CROSS_TOP_SIGNOFF)/parasitics/$(call session_corner,$(1)).spef \
  FLAT_BANK_MODULE=ssc_bank FLAT_BANKS='$(CROSS_BANKS)' FLAT_BANK_NETLIST=$(CROSS_BANK_SIGNOFF)/layout/final.v \
  FLAT_BANK_SPEF=$(3) FLAT_SDC=$(call session_sdc,$(1)) \
  FLAT_UNREGISTERED='clk rst_n scan_en scan_in* scan_out*' FLAT_PATHS=3 \
  FLAT_TABLE=$(2)/$(1).tsv FLAT_REPORT=$(2)/$(1).rpt \
  $(CROSS_TIMER) -no_splash -threads $(CROSS_THREADS) -exit $(FLAT_SCRIPT) > $(2)/$(1).log 2>&1 \
  || { echo "flat session $(1) stopped:"; grep -i "error" $(2)/$(1).log | tail -3; }
bank_spef = $(CROSS_BANK_SIGNOFF)/parasitics/$(call session_corner,$(1)).spef

CROSS_SESSIONS := func_SS func_FF shift_SS shift_FF
CROSS_CLOCK_SESSIONS := func_SS func_FF

check-flat-timing: $(CROSS_LIBERTY_SS) $(CROSS_LIBERTY_FF)
	@mkdir -p $(CHECKS_DIR)/flat
	@$(foreach session,$(CROSS_SESSIONS),$(call flat_session,$(session),$(CHECKS_DIR)/flat,$(call bank_spef,$(session)));)
	@python3 checks/flat_timing.py $(foreach session,$(CROSS_SESSIONS),$(CHECKS_DIR)/flat/$(session).tsv) \
	  --abstract $(CROSS_TOP_SIGNOFF) --banks $(CROSS_BANKS) > $(CHECKS_DIR)/flat/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/flat/check.log; exit $$status

# The grade's flat timing reads the same layouts and parasitics, and is held
# against the top's run of the grade, which times func_900.
CROSS_TOP_SIGNOFF_900 ?= $(CROSS_TOP_SIGNOFF)_900
CROSS_SESSIONS_900 := func_900_SS func_900_FF

check-flat-timing-900: $(CROSS_LIBERTY_SS) $(CROSS_LIBERTY_FF)
	@mkdir -p $(CHECKS_DIR)/flat_900
	@$(foreach session,$(CROSS_SESSIONS_900),$(call flat_session,$(session),$(CHECKS_DIR)/flat_900,$(call bank_spef,$(session)));)
	@python3 checks/flat_timing.py $(foreach session,$(CROSS_SESSIONS_900),$(CHECKS_DIR)/flat_900/$(session).tsv) \
	  --abstract $(CROSS_TOP_SIGNOFF_900) --banks $(CROSS_BANKS) > $(CHECKS_DIR)/flat_900/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/flat_900/check.log; exit $$status

# The bad input loads one bank input net with 0.2 pF more, which the top's
# abstract cannot see.
check-flat-timing-bad: $(CROSS_LIBERTY_SS)
	@mkdir -p $(CHECKS_DIR)/flat_bad
	python3 $(CHECKS_CASES)/spef_load.py $(call bank_spef,func_SS) $(CHECKS_DIR)/flat_bad/ssc_bank.spef --net req_valid --add 0.2
	@$(call flat_session,func_SS,$(CHECKS_DIR)/flat_bad,$(CHECKS_DIR)/flat_bad/ssc_bank.spef)
	@python3 checks/flat_timing.py $(CHECKS_DIR)/flat_bad/func_SS.tsv --abstract $(CROSS_TOP_SIGNOFF) \
	  --banks $(CROSS_BANKS) > $(CHECKS_DIR)/flat_bad/check.log 2>&1 || true
	@checks/expect_failure.sh check-flat-timing $(CHECKS_DIR)/flat_bad/check.log

# The grade's bad input is the same extra load, in a func_900 session.
check-flat-timing-900-bad: $(CROSS_LIBERTY_SS)
	@mkdir -p $(CHECKS_DIR)/flat_900_bad
	python3 $(CHECKS_CASES)/spef_load.py $(call bank_spef,func_900_SS) $(CHECKS_DIR)/flat_900_bad/ssc_bank.spef --net req_valid --add 0.2
	@$(call flat_session,func_900_SS,$(CHECKS_DIR)/flat_900_bad,$(CHECKS_DIR)/flat_900_bad/ssc_bank.spef)
	@python3 checks/flat_timing.py $(CHECKS_DIR)/flat_900_bad/func_900_SS.tsv --abstract $(CROSS_TOP_SIGNOFF_900) \
	  --banks $(CROSS_BANKS) > $(CHECKS_DIR)/flat_900_bad/check.log 2>&1 || true
	@checks/expect_failure.sh check-flat-timing $(CHECKS_DIR)/flat_900_bad/check.log

# worst setup path of each class at both grades, for the run records
path-classes: $(CROSS_LIBERTY_SS) $(CROSS_LIBERTY_FF)
	@mkdir -p $(CHECKS_DIR)/classes
	@$(foreach session,func_SS func_900_SS,export FLAT_CLASSES=$(CHECKS_DIR)/classes/$(session).classes.tsv; \
	  $(call flat_session,$(session),$(CHECKS_DIR)/classes,$(call bank_spef,$(session)));)
	@python3 checks/path_classes.py $(CHECKS_DIR)/classes/func_SS.classes.tsv $(CHECKS_DIR)/classes/func_900_SS.classes.tsv

# hold padding on the input paths, for the run records
# Setup at both grades (func_SS, func_900_SS) and hold at FF (func_FF), with
# the full reports of the worst paths into PADDING_ENDPOINTS (leaf pins of the flat design, named as
# the netlist writes them).
PADDING_ENDPOINTS ?=
input-padding: FLAT_SCRIPT := checks/input_padding.tcl
input-padding: $(CROSS_LIBERTY_SS) $(CROSS_LIBERTY_FF)
	@mkdir -p $(CHECKS_DIR)/padding
	@rm -f $(CHECKS_DIR)/padding/*.txt $(CHECKS_DIR)/padding/*.rpt
	@$(foreach session,func_SS func_900_SS func_FF,export PADDING_TABLE=$(CHECKS_DIR)/padding/$(session).txt \
	  PADDING_REPORT=$(CHECKS_DIR)/padding/$(session).paths.rpt PADDING_ENDPOINTS='$(PADDING_ENDPOINTS)'; \
	  $(call flat_session,$(session),$(CHECKS_DIR)/padding,$(call bank_spef,$(session)));)
	@for session in func_SS func_900_SS func_FF; do \
	  tail -1 $(CHECKS_DIR)/padding/$$session.txt 2>/dev/null | grep -qx end \
	    || { echo "input-padding: session $$session gave no table, see $(CHECKS_DIR)/padding/$$session.log"; exit 1; }; \
	  cat $(CHECKS_DIR)/padding/$$session.txt; \
	done

# clock skew and insertion across the levels, against the specification
CLOCK_CHECK = python3 checks/clock_levels.py --views SS=$(CROSS_BANK_VIEW_SS) FF=$(CROSS_BANK_VIEW_FF)

check-clock-levels: $(CROSS_LIBERTY_SS) $(CROSS_LIBERTY_FF)
	@mkdir -p $(CHECKS_DIR)/clocks
	@$(foreach session,$(CROSS_CLOCK_SESSIONS),$(call flat_session,$(session),$(CHECKS_DIR)/clocks,$(call bank_spef,$(session)));)
	@$(CLOCK_CHECK) --specification doc/specification.rst \
	  $(foreach session,$(CROSS_CLOCK_SESSIONS),$(CHECKS_DIR)/clocks/$(session).tsv) > $(CHECKS_DIR)/clocks/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/clocks/check.log; exit $$status

# The bad input is a copy of the specification whose targets are all 1 ps.
check-clock-levels-bad: $(CROSS_LIBERTY_SS)
	@mkdir -p $(CHECKS_DIR)/clocks_bad
	sed '/^Clock trees$$/,$$ s/[0-9][0-9.]* ps/1 ps/g' doc/specification.rst > $(CHECKS_DIR)/clocks_bad/specification.rst
	@$(call flat_session,func_SS,$(CHECKS_DIR)/clocks_bad,$(call bank_spef,func_SS))
	@$(CLOCK_CHECK) --specification $(CHECKS_DIR)/clocks_bad/specification.rst $(CHECKS_DIR)/clocks_bad/func_SS.tsv \
	  > $(CHECKS_DIR)/clocks_bad/check.log 2>&1 || true
	@checks/expect_failure.sh check-clock-levels $(CHECKS_DIR)/clocks_bad/check.log

# VDD_SC apart from VDD in the top's merged GDS
# Each cell under the bank is also held to the bank's own GDS, because a cell
# of the same name in the top replaces it in the merge.
CROSS_TECHNOLOGY := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SUPPLY_CHECK = $(KLAYOUT_PYTHON) checks/supply_lvs.py --technology $(CROSS_TECHNOLOGY) --top ssc_top --block ssc_bank \
  --instances $(CROSS_BANKS) --switched VDD_SC --always-on VDD --ground VSS --threads $(CROSS_THREADS) \
  --block-gds $(CROSS_BANK_GDS)

check-supply-lvs:
	@mkdir -p $(CHECKS_DIR)/supply
	@$(SUPPLY_CHECK) $(CROSS_TOP_GDS) > $(CHECKS_DIR)/supply/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/supply/check.log; exit $$status

# The bad input is a copy of the GDS with one M9 strap from a VDD pin to the
# VDD_SC pin next to it, which is legal metal and passes DRC.
check-supply-lvs-bad:
	@mkdir -p $(CHECKS_DIR)/supply_bad
	$(KLAYOUT_PYTHON) $(CHECKS_CASES)/supply_strap.py $(CROSS_TOP_GDS) $(CHECKS_DIR)/supply_bad/ssc_top.gds \
	  --technology $(CROSS_TECHNOLOGY) --top ssc_top --layer M9 --nets VDD VDD_SC
	@$(SUPPLY_CHECK) $(CHECKS_DIR)/supply_bad/ssc_top.gds > $(CHECKS_DIR)/supply_bad/check.log 2>&1 || true
	@grep -q "^fault: VDD_SC of .* is one net with VDD$$" $(CHECKS_DIR)/supply_bad/check.log \
	  || { echo "check-supply-lvs-bad: FAIL, the strap was not reported as joining VDD_SC to VDD"; exit 1; }
	@checks/expect_failure.sh check-supply-lvs $(CHECKS_DIR)/supply_bad/check.log

# channels, partition row and partition utilization
# The row must end within 1 um of the die's north edge, which leaves room for
# the core margin alone. The bank outline is frozen, so its final utilization
# may move only by the same 3 points that the placed bank is held to.
CHANNEL_CHECK = python3 checks/channels.py --bank-def $(CROSS_BANK_DEF) --lefs $(BANK_LEFS) $(TOP_BANK_LEF) \
  --block ssc_bank --instances $(CROSS_BANKS) --channel 12 --north-margin 1 --utilization 53 --tolerance 3

check-channels:
	@mkdir -p $(CHECKS_DIR)/channels
	@$(CHANNEL_CHECK) --top-def $(CROSS_TOP_DEF) > $(CHECKS_DIR)/channels/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/channels/check.log; exit $$status

check-channels-bad:
	@mkdir -p $(CHECKS_DIR)/channels_bad
	python3 $(CHECKS_CASES)/shift_component.py $(CROSS_TOP_DEF) $(CHECKS_DIR)/channels_bad/ssc_top.def --component u_bank3 --east 2.5
	@$(CHANNEL_CHECK) --top-def $(CHECKS_DIR)/channels_bad/ssc_top.def > $(CHECKS_DIR)/channels_bad/check.log 2>&1 || true
	@checks/expect_failure.sh check-channels $(CHECKS_DIR)/channels_bad/check.log
