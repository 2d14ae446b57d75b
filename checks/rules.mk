SIM ?= tools/sim
export SIM

CHECKS_DIR := build/checks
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

.PHONY: checks checks-bad check-clamps check-clamps-bad check-power-cycle check-power-cycle-bad \
  check-reset-x check-reset-x-bad check-vt check-vt-bad check-scan check-scan-bank check-scan-top \
  check-scan-small check-scan-bad

checks: check-clamps check-power-cycle check-reset-x check-vt check-scan
checks-bad: check-clamps-bad check-power-cycle-bad check-reset-x-bad check-vt-bad check-scan-bad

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
