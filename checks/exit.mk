EXIT_DIR ?= build/exit
EXIT_ROWS := $(EXIT_DIR)/rows

# layouts and sign-off runs under judgement
EXIT_TOP_NETLIST ?= $(TOP_FINAL).v
EXIT_BANK_NETLIST ?= $(BANK_FINAL).v
EXIT_TOP_DEF ?= $(TOP_FINAL).def
EXIT_BANK_DEF ?= $(BANK_FINAL).def
EXIT_TOP_GDS ?= $(TOP_FINAL).gds
EXIT_BANK_GDS ?= $(TOP_BANK_GDS)
EXIT_BANK_LEF ?= $(TOP_BANK_LEF)
EXIT_BUMPS ?= $(TOP_BUMPS)
EXIT_BUMP_SOURCES ?= $(TOP_BUMP_SOURCES)
EXIT_BANK_SIGNOFF ?= $(SIGNOFF_LOGS)/ssc_bank
EXIT_TOP_SIGNOFF ?= $(SIGNOFF_LOGS)/ssc_top
EXIT_BANK_LIMITS ?= signoff/ssc_bank.limits.toml
EXIT_TOP_LIMITS ?= signoff/ssc_top.limits.toml

# specification limits
EXIT_IR_LIMIT_PCT := 3
EXIT_IR_LOAD_FACTOR := 1.25
EXIT_WORKLOAD := test=workload
EXIT_BUMP_PITCH := 40
EXIT_BUMP_FIRST_COLUMN := 20
EXIT_BUMP_ROWS := 20 60 100

# Sign-off analyses the drop at the SS corner, whose supply is 0.63 V.
EXIT_SUPPLY_V := 0.63

.PHONY: exit exit-ir exit-ir-bad exit-ir-900 exit-ir-900-bad exit-ir-900-compare exit-lvs exit-lvs-bad exit-power exit-power-bad exit-bumps exit-bumps-bad \
  check-four-state check-four-state-bad

# The project's checks run on the same layouts, with their outputs kept apart
# from the sign-off checks' own.
EXIT_CHECKS = $(MAKE) --no-print-directory CHECKS_DIR=$(EXIT_DIR)/checks \
  CHECKS_TOP_NETLIST=$(EXIT_TOP_NETLIST) CHECKS_BANK_NETLIST=$(EXIT_BANK_NETLIST) \
  CROSS_TOP_GDS=$(EXIT_TOP_GDS) CROSS_BANK_GDS=$(EXIT_BANK_GDS)

# a row of the table: exit_row NAME CRITERION FIGURE LIMIT PASSED
EXIT_COMMA := ,
exit_row = printf '%s\t%s\t%s\t%s\n' "$(2)" "$(3)" "$(4)" "$$( [ $(5) ] && echo PASS || echo FAIL )" > $(EXIT_ROWS)/$(1).tsv

exit:
	@mkdir -p $(EXIT_ROWS)
	@rm -f $(EXIT_ROWS)/*.tsv
	@for criterion in ir ir-900 lvs power bumps; do \
	  echo "== exit-$$criterion"; \
	  $(MAKE) --no-print-directory exit-$$criterion || echo "exit: exit-$$criterion failed"; \
	done
	@echo "== exit"
	@python3 -B checks/exit_table.py --rows $(EXIT_ROWS) --criteria ir ir-900 lvs power bumps \
	  --runs $(EXIT_BANK_SIGNOFF) $(EXIT_TOP_SIGNOFF)

# static drop at the limit's load
EXIT_IR = python3 -B checks/ir_budget.py --bank-limits $(EXIT_BANK_LIMITS) --top-limits $(EXIT_TOP_LIMITS) \
  --banks $(CROSS_BANKS) --always-on VDD --switched VDD_SC --ground VSS --supply $(EXIT_SUPPLY_V) \
  --load-factor $(EXIT_IR_LOAD_FACTOR) --limit $(EXIT_IR_LIMIT_PCT) --workload $(EXIT_WORKLOAD)

exit-ir:
	@mkdir -p $(EXIT_ROWS) $(EXIT_DIR)/ir
	@rm -f $(EXIT_ROWS)/ir.tsv $(EXIT_DIR)/ir/row.tsv
	@$(EXIT_IR) --bank $(EXIT_BANK_SIGNOFF) --top $(EXIT_TOP_SIGNOFF) \
	  --bank-layouts $(EXIT_BANK_DEF) $(EXIT_BANK_GDS) --top-layouts $(EXIT_TOP_DEF) $(EXIT_TOP_GDS) $(EXIT_BANK_GDS) \
	  --row $(EXIT_DIR)/ir/row.tsv; good=$$?; \
	$(MAKE) --no-print-directory exit-ir-bad; bad=$$?; \
	test -s $(EXIT_DIR)/ir/row.tsv || { echo "exit-ir: FAIL, no result"; exit 1; }; \
	cut -f1-3 $(EXIT_DIR)/ir/row.tsv | tr '\n' '\t' > $(EXIT_ROWS)/ir.tsv; \
	{ [ $$good -eq 0 -a $$bad -eq 0 ] && echo PASS || echo FAIL; } >> $(EXIT_ROWS)/ir.tsv; \
	test $$good -eq 0 -a $$bad -eq 0

# The bad inputs are a copy of the top's run with every drop 1.5 times its
# own, and a run folder with no report in it.
exit-ir-bad:
	@mkdir -p $(EXIT_DIR)/ir_bad/no_report
	@python3 $(CHECKS_CASES)/ir_raise.py $(EXIT_TOP_SIGNOFF) $(EXIT_DIR)/ir_bad/ssc_top --factor 1.5 --supply $(EXIT_SUPPLY_V) \
	  > $(EXIT_DIR)/ir_bad/raise.log 2>&1 || { cat $(EXIT_DIR)/ir_bad/raise.log; exit 1; }
	@$(EXIT_IR) --bank $(EXIT_BANK_SIGNOFF) --top $(EXIT_DIR)/ir_bad/ssc_top > $(EXIT_DIR)/ir_bad/raised.log 2>&1 || true
	@checks/expect_failure.sh exit-ir $(EXIT_DIR)/ir_bad/raised.log
	@$(EXIT_IR) --bank $(EXIT_DIR)/ir_bad/no_report --top $(EXIT_TOP_SIGNOFF) > $(EXIT_DIR)/ir_bad/missing.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^exit-ir: FAIL, cannot run" $(EXIT_DIR)/ir_bad/missing.log; then \
	    echo "exit-ir-bad: PASS, a missing report fails ($$(sed -n 's/^exit-ir: //p' $(EXIT_DIR)/ir_bad/missing.log))"; \
	  else echo "exit-ir-bad: FAIL, a missing report did not fail"; exit 1; fi

# static drop at the 900 MHz grade
# Sign-off measures power and drop at 800 MHz alone, so the grade has runs of
# its own: the bench on the final netlists at the grade's period, the power of
# each level over the bench's peak window, and each level's grid at that load.
# The same runs at 800 MHz are held to sign-off's own figures on the same
# layouts.
EXIT_BANK_SPEF ?= $(BANK_FINAL).spef
EXIT_TOP_SPEF ?= $(TOP_FINAL).spef
EXIT_BANK_LIB ?= $(TOP_BANK_LIB_SLOW)
GRADE_DIR ?= $(EXIT_DIR)/grade
GRADE_PERIOD_900 := 1.111
GRADE_PERIOD_800 := 1.25
GRADE_SRAM_900 := fakeram_256x64=2.25 fakeram7_64x28=0.5625
GRADE_SRAM_800 := fakeram_256x64=2.0 fakeram7_64x28=0.5
GRADE_COMPARE_TOLERANCE := 5

# The bench runs hclk at 2 x 1.0056 times the clk period. At 1.111 ns that is
# 2.234 ns, faster than the 2.5 ns of the AHB port, so the top's figure at the
# grade is an overestimate.
grade_hclk = $(shell awk 'BEGIN { printf "%.4f", 2 * 1.0056 * $(1) }')

# shares of the 3 % at 1.25 times the peak, derived in the specification
GRADE_BANK_SHARE := 0.79
GRADE_TOP_SHARE := 2.21

# The M9 straps under the bumps are 1.5 um wide, and each source is a square
# of the strap's width on it.
GRADE_SOURCE_SIZE := 1.5

GRADE_BANK_LEFS = $(BANK_LEFS)
GRADE_TOP_LEFS = $(filter-out $(TOP_BANK_LEF),$(TOP_LEFS)) $(EXIT_BANK_LEF)
GRADE_LIBERTY = $(KIT_SS_LIBERTY) $(BANK_MACRO_LIBERTY)
GRADE_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl
GRADE_STA := sta

.PRECIOUS: $(GRADE_DIR)/%/files.f $(GRADE_DIR)/%/window.vcd $(GRADE_DIR)/%/power/bank.log $(GRADE_DIR)/%/power/top.log \
  $(GRADE_DIR)/%/load/banks.log $(GRADE_DIR)/%/load/top.tsv $(GRADE_DIR)/%/ir/banks.done $(GRADE_DIR)/%/ir/top/VSS.voltage.csv

$(GRADE_DIR)/%/files.f: $(EXIT_BANK_NETLIST) $(EXIT_TOP_NETLIST) $(CHECKS_CELLS) checks/grade_dump.sv
	@mkdir -p $(@D)
	@{ echo "-I tb"; echo $(CHECKS_CELLS); printf '%s\n' $(CHECKS_MODELS) rtl/ssc_pkg.sv $(EXIT_BANK_NETLIST) \
	  $(EXIT_TOP_NETLIST) tb/ssc_ref_model.sv tb/ssc_tb.sv checks/grade_dump.sv; } > $@

# the bench on the final netlists, kept over its peak window
$(GRADE_DIR)/%/window.vcd: $(GRADE_DIR)/%/files.f checks/grade_window.py
	@rm -f $@ $(@D)/run.vcd
	@$(SIM) ssc_tb $< $(@D)/sim.log +$(EXIT_WORKLOAD) +period_ns=$(GRADE_PERIOD_$*) +grade_vcd=$(@D)/run.vcd; \
	  echo "bench at $(GRADE_PERIOD_$*) ns: exit $$?, $$(tail -n 1 $(@D)/sim.log)"
	@python3 -B checks/grade_window.py $(@D)/sim.log $(@D)/run.vcd $@.new
	@mv $@.new $@
	@rm -f $(@D)/run.vcd

# power of each instance, the banks each under its own scope
$(GRADE_DIR)/%/power/bank.log: $(GRADE_DIR)/%/window.vcd $(EXIT_BANK_NETLIST) $(EXIT_BANK_SPEF) checks/grade_power.tcl
	@mkdir -p $(@D)
	@GRADE_LIBERTY='$(GRADE_LIBERTY)' GRADE_NETLIST=$(EXIT_BANK_NETLIST) GRADE_DESIGN=ssc_bank \
	  GRADE_SPEF=$(EXIT_BANK_SPEF) GRADE_VCD=$< GRADE_CLOCKS='clk $(GRADE_PERIOD_$*)' \
	  GRADE_SCOPES='$(foreach bank,$(CROSS_BANKS),ssc_tb/dut/$(bank) $(@D)/$(bank).tsv)' \
	  $(GRADE_STA) -no_splash -exit checks/grade_power.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
	@grep "^grade-power: " $@

$(GRADE_DIR)/%/power/top.log: $(GRADE_DIR)/%/window.vcd $(EXIT_TOP_NETLIST) $(EXIT_TOP_SPEF) $(EXIT_BANK_LIB) checks/grade_power.tcl
	@mkdir -p $(@D)
	@GRADE_LIBERTY='$(GRADE_LIBERTY) $(EXIT_BANK_LIB)' GRADE_NETLIST=$(EXIT_TOP_NETLIST) GRADE_DESIGN=ssc_top \
	  GRADE_SPEF=$(EXIT_TOP_SPEF) GRADE_VCD=$< \
	  GRADE_CLOCKS='clk $(GRADE_PERIOD_$*) hclk $(call grade_hclk,$(GRADE_PERIOD_$*))' \
	  GRADE_SCOPES='ssc_tb/dut $(@D)/top.tsv' \
	  $(GRADE_STA) -no_splash -exit checks/grade_power.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
	@grep "^grade-power: " $@

# load of each level, the SRAMs with their estimates and each bank with its own run
GRADE_LOAD = python3 -B checks/grade_ir.py load --estimate $(GRADE_SRAM_$(1))

$(GRADE_DIR)/%/load/banks.log: $(GRADE_DIR)/%/power/bank.log checks/grade_ir.py
	@mkdir -p $(@D)
	@for bank in $(CROSS_BANKS); do \
	  $(call GRADE_LOAD,$*) --power $(<D)/$$bank.tsv --log $< --scope ssc_tb/dut/$$bank --out $(@D)/$$bank.tsv || exit 1; \
	done > $@.new
	@mv $@.new $@
	@cat $@

$(GRADE_DIR)/%/load/top.tsv: $(GRADE_DIR)/%/power/top.log $(GRADE_DIR)/%/load/banks.log
	@$(call GRADE_LOAD,$*) --power $(<D)/top.tsv --log $< --scope ssc_tb/dut \
	  --block $(foreach bank,$(CROSS_BANKS),$(bank)=$(<D)/$(bank).tsv) --out $@

$(GRADE_DIR)/sources/VDD.vsrc: $(EXIT_BUMP_SOURCES) $(EXIT_BUMPS) checks/grade_ir.py
	@python3 -B checks/grade_ir.py sources --sources $(EXIT_BUMP_SOURCES) --bumps $(EXIT_BUMPS) --nets VDD VDD_SC VSS \
	  --size $(GRADE_SOURCE_SIZE) --supply $(EXIT_SUPPLY_V) --out $(@D)

# each level's grid: the banks from their M6 pins, the top from its bumps
GRADE_IR_BANK = GRADE_LEFS='$(GRADE_BANK_LEFS)' GRADE_DEF=$(EXIT_BANK_DEF) GRADE_RC=$(GRADE_RC) \
  GRADE_SUPPLY=$(EXIT_SUPPLY_V) GRADE_NETS='VDD_SC VSS' GRADE_LOAD=$(1) GRADE_OUT=$(2) \
  $(OPENROAD) -threads 1 checks/grade_ir.tcl > $(2)/ir.log 2>&1 || { tail -5 $(2)/ir.log; exit 1; }
GRADE_IR_TOP = GRADE_LEFS='$(GRADE_TOP_LEFS)' GRADE_DEF=$(EXIT_TOP_DEF) GRADE_RC=$(GRADE_RC) \
  GRADE_SUPPLY=$(EXIT_SUPPLY_V) GRADE_NETS='VDD VDD_SC VSS' GRADE_SOURCES=$(GRADE_DIR)/sources GRADE_LOAD=$(1) \
  GRADE_OUT=$(2) $(OPENROAD) -threads 1 checks/grade_ir.tcl > $(2)/ir.log 2>&1 || { tail -5 $(2)/ir.log; exit 1; }

# The banks run two at a time beside the top's own run.
grade_ir_banks = for pair in "$(wordlist 1,2,$(CROSS_BANKS))" "$(wordlist 3,4,$(CROSS_BANKS))"; do \
    for bank in $$pair; do mkdir -p $(1)/$$bank; ( $(call GRADE_IR_BANK,$(2)/$$bank.tsv,$(1)/$$bank) ) & done; \
    wait; \
  done; \
  for bank in $(CROSS_BANKS); do test -s $(1)/$$bank/VSS.voltage.csv || { echo "no drop of $$bank in $(1)"; exit 1; }; done

$(GRADE_DIR)/%/ir/banks.done: $(GRADE_DIR)/%/load/banks.log $(EXIT_BANK_DEF) checks/grade_ir.tcl
	@rm -f $@
	@$(call grade_ir_banks,$(@D),$(<D))
	@touch $@

$(GRADE_DIR)/%/ir/top/VSS.voltage.csv: $(GRADE_DIR)/%/load/top.tsv $(GRADE_DIR)/sources/VDD.vsrc $(EXIT_TOP_DEF) checks/grade_ir.tcl
	@mkdir -p $(@D)
	@rm -f $(@D)/*.voltage.csv
	@$(call GRADE_IR_TOP,$<,$(@D))

grade_results = $(GRADE_DIR)/$(1)/ir/banks.done $(GRADE_DIR)/$(1)/ir/top/VSS.voltage.csv

GRADE_JUDGED = --banks $(CROSS_BANKS) --supply $(EXIT_SUPPLY_V) --bench-log $(GRADE_DIR)/$(1)/sim.log \
  --bank-ir $(addprefix $(GRADE_DIR)/$(1)/ir/,$(CROSS_BANKS)) --top-ir $(GRADE_DIR)/$(1)/ir/top \
  --bank-load $(foreach bank,$(CROSS_BANKS),$(GRADE_DIR)/$(1)/load/$(bank).tsv) --top-load $(GRADE_DIR)/$(1)/load/top.tsv \
  --inputs $(EXIT_BANK_DEF) $(EXIT_BANK_NETLIST) $(EXIT_BANK_SPEF) $(EXIT_TOP_DEF) $(EXIT_TOP_NETLIST) $(EXIT_TOP_SPEF)
GRADE_JUDGE = python3 -B checks/grade_ir.py judge --name exit-ir-900 --load-factor $(EXIT_IR_LOAD_FACTOR) \
  --limit $(EXIT_IR_LIMIT_PCT) --bank-share $(GRADE_BANK_SHARE) --top-share $(GRADE_TOP_SHARE) \
  --criterion 'static IR drop at 900 MHz$(EXIT_COMMA) $(EXIT_IR_LOAD_FACTOR) x peak$(EXIT_COMMA) worst rail'

exit-ir-900:
	@mkdir -p $(EXIT_ROWS) $(GRADE_DIR)
	@rm -f $(EXIT_ROWS)/ir-900.tsv $(GRADE_DIR)/row.tsv
	@$(MAKE) --no-print-directory -j 2 $(call grade_results,900) > $(GRADE_DIR)/900.log 2>&1; \
	  status=$$?; grep -h "^bench\|^grade-" $(GRADE_DIR)/900.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "exit-ir-900: FAIL, cannot run: the runs at 1.111 ns stopped, see $(GRADE_DIR)/900.log"; \
	    printf 'static IR drop at 900 MHz\tnone\t$(EXIT_IR_LIMIT_PCT) %%\tFAIL (cannot run)\n' > $(EXIT_ROWS)/ir-900.tsv; \
	    exit 1; \
	  fi
	@$(GRADE_JUDGE) $(call GRADE_JUDGED,900) --row $(GRADE_DIR)/row.tsv; good=$$?; \
	$(MAKE) --no-print-directory exit-ir-900-compare; compared=$$?; \
	$(MAKE) --no-print-directory exit-ir-900-bad; bad=$$?; \
	test -s $(GRADE_DIR)/row.tsv || { echo "exit-ir-900: FAIL, no result"; exit 1; }; \
	cut -f1-3 $(GRADE_DIR)/row.tsv | tr '\n' '\t' > $(EXIT_ROWS)/ir-900.tsv; \
	{ [ $$good -eq 0 -a $$compared -eq 0 -a $$bad -eq 0 ] && echo PASS || echo FAIL; } >> $(EXIT_ROWS)/ir-900.tsv; \
	test $$good -eq 0 -a $$compared -eq 0 -a $$bad -eq 0

# the same runs at 800 MHz beside sign-off's own
exit-ir-900-compare:
	@mkdir -p $(GRADE_DIR)
	@$(MAKE) --no-print-directory -j 2 $(call grade_results,800) > $(GRADE_DIR)/800.log 2>&1 \
	  || { grep -h "^bench\|^grade-" $(GRADE_DIR)/800.log; echo "exit-ir-900-compare: FAIL, cannot run: the runs at 1.25 ns stopped, see $(GRADE_DIR)/800.log"; exit 1; }
	@python3 -B checks/grade_ir.py compare --name exit-ir-900-compare $(call GRADE_JUDGED,800) \
	  --bank-signoff $(EXIT_BANK_SIGNOFF) --top-signoff $(EXIT_TOP_SIGNOFF) --bank-def $(EXIT_BANK_DEF) \
	  --top-def $(EXIT_TOP_DEF) --tolerance $(GRADE_COMPARE_TOLERANCE)

# The bad inputs are the grade's own loads 1.5 times over, through both grids
# again, and a bank analysis with no voltage file.
exit-ir-900-bad: $(call grade_results,900)
	@mkdir -p $(GRADE_DIR)/raised/load $(GRADE_DIR)/raised/ir/top $(GRADE_DIR)/missing/u_bank2
	@for load in $(CROSS_BANKS) top; do \
	  python3 $(CHECKS_CASES)/load_raise.py $(GRADE_DIR)/900/load/$$load.tsv $(GRADE_DIR)/raised/load/$$load.tsv \
	    --factor 1.5 || exit 1; \
	done > $(GRADE_DIR)/raised/load.log 2>&1 || { cat $(GRADE_DIR)/raised/load.log; exit 1; }
	@rm -f $(GRADE_DIR)/raised/ir/top/*.voltage.csv $(GRADE_DIR)/raised/ir/*/VSS.voltage.csv
	@( $(call GRADE_IR_TOP,$(GRADE_DIR)/raised/load/top.tsv,$(GRADE_DIR)/raised/ir/top) ) & top=$$!; \
	  ( $(call grade_ir_banks,$(GRADE_DIR)/raised/ir,$(GRADE_DIR)/raised/load) ); status=$$?; \
	  wait $$top || status=1; \
	  test $$status -eq 0 || echo "exit-ir-900-bad: the grids at the raised load stopped, see $(GRADE_DIR)/raised/ir"
	@$(GRADE_JUDGE) $(subst $(GRADE_DIR)/900/load,$(GRADE_DIR)/raised/load,$(subst $(GRADE_DIR)/900/ir,$(GRADE_DIR)/raised/ir,$(call GRADE_JUDGED,900))) \
	  > $(GRADE_DIR)/raised/judge.log 2>&1 || true
	@checks/expect_failure.sh exit-ir-900 $(GRADE_DIR)/raised/judge.log
	@$(GRADE_JUDGE) $(subst $(GRADE_DIR)/900/ir/u_bank2,$(GRADE_DIR)/missing/u_bank2,$(call GRADE_JUDGED,900)) \
	  > $(GRADE_DIR)/missing/judge.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^exit-ir-900: FAIL, cannot run" $(GRADE_DIR)/missing/judge.log; then \
	    echo "exit-ir-900-bad: PASS, a missing drop fails ($$(sed -n 's/^exit-ir-900: //p' $(GRADE_DIR)/missing/judge.log))"; \
	  else echo "exit-ir-900-bad: FAIL, a missing drop did not fail"; exit 1; fi

# supply LVS of the merged GDS
EXIT_SIGNOFF_LVS = python3 -B checks/signoff_report.py --check lvs

exit-lvs:
	@mkdir -p $(EXIT_ROWS) $(EXIT_DIR)/lvs
	@rm -f $(EXIT_ROWS)/lvs.tsv
	@$(EXIT_SIGNOFF_LVS) $(EXIT_BANK_SIGNOFF) --layouts $(EXIT_BANK_GDS); bank=$$?; \
	$(EXIT_SIGNOFF_LVS) $(EXIT_TOP_SIGNOFF) --layouts $(EXIT_TOP_GDS) $(EXIT_BANK_GDS); top=$$?; \
	$(EXIT_CHECKS) check-supply-lvs > $(EXIT_DIR)/lvs/supply.log 2>&1; good=$$?; \
	grep "^check-supply-lvs: " $(EXIT_DIR)/lvs/supply.log || echo "check-supply-lvs: FAIL, no verdict in $(EXIT_DIR)/lvs/supply.log"; \
	apart=$$(awk '$$1 ~ /^u_bank/ && $$5 == "yes"' $(EXIT_DIR)/lvs/supply.log | wc -l); \
	$(MAKE) --no-print-directory exit-lvs-bad; bad=$$?; \
	passed=$$([ $$bank -eq 0 -a $$top -eq 0 -a $$good -eq 0 -a $$bad -eq 0 ] && echo 1); \
	echo "exit-lvs: $$([ "$$passed" ] && echo PASS || echo FAIL), VDD_SC apart from VDD in $$apart of $(words $(CROSS_BANKS)) banks, the strap $$([ $$bad -eq 0 ] && echo caught || echo missed)"; \
	$(call exit_row,lvs,supply LVS of the merged GDS,$$apart of $(words $(CROSS_BANKS)) banks apart$(EXIT_COMMA) strap $$([ $$bad -eq 0 ] && echo caught || echo missed),every bank apart$(EXIT_COMMA) strap fails,"$$passed"); \
	test "$$passed"

exit-lvs-bad:
	@mkdir -p $(EXIT_DIR)/lvs
	@$(EXIT_CHECKS) check-supply-lvs-bad > $(EXIT_DIR)/lvs/supply_bad.log 2>&1; status=$$?; \
	  grep "^strap: " $(EXIT_DIR)/lvs/supply_bad.log; \
	  grep "^check-supply-lvs: " $(EXIT_DIR)/checks/supply_bad/check.log; \
	  grep "^check-supply-lvs-bad: " $(EXIT_DIR)/lvs/supply_bad.log \
	  || echo "check-supply-lvs-bad: FAIL, no verdict in $(EXIT_DIR)/lvs/supply_bad.log"; \
	  exit $$status

# four states in the simulator that the power cycle runs in
check-four-state: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/four_state
	@printf 'typedef logic probe_t;\n' > $(CHECKS_DIR)/four_state/probe_type.svh
	@{ echo "+incdir+$(CHECKS_DIR)/four_state"; echo $(CHECKS_CELLS); echo checks/four_state_tb.sv; } > $(CHECKS_DIR)/four_state/files.f
	@checks/sim_check.sh check-four-state four_state_tb $(CHECKS_DIR)/four_state/files.f $(CHECKS_DIR)/four_state/sim.log

check-four-state-bad: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/four_state_bad
	@{ echo "+incdir+$(CHECKS_CASES)/two_state"; echo $(CHECKS_CELLS); echo checks/four_state_tb.sv; } > $(CHECKS_DIR)/four_state_bad/files.f
	@checks/sim_check.sh check-four-state four_state_tb $(CHECKS_DIR)/four_state_bad/files.f $(CHECKS_DIR)/four_state_bad/sim.log \
	  > /dev/null || true
	@checks/expect_failure.sh check-four-state $(CHECKS_DIR)/four_state_bad/sim.log

# power cycle and clamps
# The stock power cycle simulates the banks as RTL. Here the bank's final
# netlist stands in for it.
EXIT_POWER_BANK ?= rtl/ssc_pkg.sv $(EXIT_BANK_NETLIST)
EXIT_POWER_CHECKS = $(EXIT_CHECKS) CHECKS_BANK_RTL='$(EXIT_POWER_BANK)'

exit-power:
	@mkdir -p $(EXIT_ROWS) $(EXIT_DIR)/power
	@rm -f $(EXIT_ROWS)/power.tsv
	@$(EXIT_POWER_CHECKS) check-four-state > $(EXIT_DIR)/power/four_state.log 2>&1; four=$$?; \
	$(EXIT_POWER_CHECKS) check-power-cycle > $(EXIT_DIR)/power/cycle.log 2>&1; cycle=$$?; \
	$(EXIT_POWER_CHECKS) check-clamps > $(EXIT_DIR)/power/clamps.log 2>&1; clamps=$$?; \
	for check in four-state power-cycle clamps; do \
	  log=$(EXIT_DIR)/power/$$(echo $$check | sed 's/power-//; s/-/_/').log; \
	  grep "^check-$$check: " $$log || echo "check-$$check: FAIL, no verdict in $$log"; \
	done; \
	$(MAKE) --no-print-directory exit-power-bad; bad=$$?; \
	off=$$(sed -n 's/.*VDD_SC off for \([0-9]*\) cycles.*/\1/p' $(EXIT_DIR)/power/cycle.log); \
	bits=$$(sed -n 's/.*faults, \([0-9]*\) bank output bits.* \([0-9]*\) clamp gates.*/\2 clamps on \1 outputs/p' $(EXIT_DIR)/power/clamps.log); \
	passed=$$([ $$four -eq 0 -a $$cycle -eq 0 -a $$clamps -eq 0 -a $$bad -eq 0 ] && echo 1); \
	echo "exit-power: $$([ "$$passed" ] && echo PASS || echo FAIL), four-state cycle with VDD_SC off for $${off:-no} cycles, $${bits:-no clamp count}, bad inputs $$([ $$bad -eq 0 ] && echo caught || echo missed)"; \
	$(call exit_row,power,power cycle and clamps,off $${off:-no} cycles in four states$(EXIT_COMMA) $${bits:-no clamps},no known output lost$(EXIT_COMMA) every output clamped,"$$passed"); \
	test "$$passed"

exit-power-bad:
	@mkdir -p $(EXIT_DIR)/power
	@failed=0; \
	for check in power-cycle clamps four-state; do \
	  $(EXIT_POWER_CHECKS) check-$$check-bad > $(EXIT_DIR)/power/$$check-bad.log 2>&1 || failed=1; \
	  grep "^check-$$check-bad: " $(EXIT_DIR)/power/$$check-bad.log \
	    || { echo "check-$$check-bad: FAIL, no verdict in $(EXIT_DIR)/power/$$check-bad.log"; failed=1; }; \
	done; \
	test $$failed -eq 0

# bump view
EXIT_BUMP_CHECK = python3 checks/bump_view.py --def $(EXIT_TOP_DEF) --lef $(EXIT_BANK_LEF) --block ssc_bank \
  --pitch $(EXIT_BUMP_PITCH) --first-column $(EXIT_BUMP_FIRST_COLUMN) --rows $(EXIT_BUMP_ROWS) \
  --switched VDD_SC --always-on VDD --ground VSS --sources $(EXIT_BUMP_SOURCES)

exit-bumps:
	@mkdir -p $(EXIT_ROWS) $(EXIT_DIR)/bumps
	@rm -f $(EXIT_ROWS)/bumps.tsv
	@$(EXIT_BUMP_CHECK) $(EXIT_BUMPS) > $(EXIT_DIR)/bumps/check.log 2>&1; good=$$?; \
	cat $(EXIT_DIR)/bumps/check.log; \
	$(MAKE) --no-print-directory exit-bumps-bad; bad=$$?; \
	counts=$$(sed -n 's/^bumps: \([0-9]*\) on .*rows, \(.*\)/\1 bumps: \2/p' $(EXIT_DIR)/bumps/check.log); \
	passed=$$([ $$good -eq 0 -a $$bad -eq 0 ] && echo 1); \
	echo "exit-bumps: $$([ "$$passed" ] && echo PASS || echo FAIL), $${counts:-no bumps read}, bad view $$([ $$bad -eq 0 ] && echo caught || echo missed)"; \
	$(call exit_row,bumps,bump view,$${counts:-no bumps read},$(EXIT_BUMP_PITCH) um grid$(EXIT_COMMA) rows at y $(EXIT_BUMP_ROWS)$(EXIT_COMMA) nets by row,"$$passed"); \
	test "$$passed"

# The bad view has one bump moved 7 um east, off the pitch, and one VDD_SC
# bump over the partition row turned to VDD. Both must be reported.
exit-bumps-bad:
	@mkdir -p $(EXIT_DIR)/bumps_bad
	@python3 $(CHECKS_CASES)/bump_edit.py $(EXIT_BUMPS) $(EXIT_DIR)/bumps_bad/bumps.csv --move bump_3_0 7 --net bump_5_1 VDD \
	  > $(EXIT_DIR)/bumps_bad/edit.log 2>&1 || { cat $(EXIT_DIR)/bumps_bad/edit.log; exit 1; }
	@$(EXIT_BUMP_CHECK) $(EXIT_DIR)/bumps_bad/bumps.csv > $(EXIT_DIR)/bumps_bad/check.log 2>&1 || true
	@grep "^fault: bump_3_0 at x .* is off the" $(EXIT_DIR)/bumps_bad/check.log \
	  && grep "^fault: bump_5_1 .* is VDD over the partition row" $(EXIT_DIR)/bumps_bad/check.log \
	  || { echo "exit-bumps-bad: FAIL, the moved bump or the VDD bump over the row was not reported"; exit 1; }
	@checks/expect_failure.sh check-bump-view $(EXIT_DIR)/bumps_bad/check.log
