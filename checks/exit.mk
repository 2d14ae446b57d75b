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

.PHONY: exit exit-ir exit-ir-bad exit-lvs exit-lvs-bad exit-power exit-power-bad exit-bumps exit-bumps-bad \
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
	@for criterion in ir lvs power bumps; do \
	  echo "== exit-$$criterion"; \
	  $(MAKE) --no-print-directory exit-$$criterion || echo "exit: exit-$$criterion failed"; \
	done
	@echo "== exit"
	@python3 -B checks/exit_table.py --rows $(EXIT_ROWS) --criteria ir lvs power bumps \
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
