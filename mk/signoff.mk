SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_LEVELS := ssc_bank ssc_top
SIGNOFF_LOGS := build/signoff
SIGNOFF_CHECKS := checks checks-layout

# designs under the project's checks: the final layouts of both levels
SIGNOFF_CHECK_INPUTS = CHECKS_TOP_NETLIST=$(TOP_RESULTS)/6_final.v CHECKS_TOP_PLACED=$(TOP_RESULTS)/6_final.v \
  CHECKS_BANK_NETLIST=$(BANK_RESULTS)/6_final.v CHECKS_BANK_PLACED=$(BANK_RESULTS)/6_final.v \
  CHECKS_VT_BANK=$(BANK_RESULTS)/6_final.def CHECKS_VT_TOP=$(TOP_RESULTS)/6_final.def \
  CROSS_BANK_SIGNOFF=$(SIGNOFF_LOGS)/ssc_bank CROSS_TOP_SIGNOFF=$(SIGNOFF_LOGS)/ssc_top

.PHONY: signoff signoff-build signoff-levels signoff-checks signoff-clean handoff

# The levels are built first, and a failed build stops the run. Sign-off and
# the checks then both run, so that one run lists every miss. SIGNOFF_FRESH=1
# removes both layouts and the netlists before the build.
signoff:
	$(MAKE) --no-print-directory signoff-build
	@passed=0; failed=0; \
	for step in signoff-levels signoff-checks; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# both levels to GDS, the bank with its views first, since the top is built on them
signoff-build:
	@if [ "$(SIGNOFF_FRESH)" = 1 ]; then $(MAKE) --no-print-directory signoff-clean; fi
	$(MAKE) --no-print-directory bank-handoff
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-handoff

signoff-clean: clean-bank top-clean
	rm -rf build/synth build/ssc_bank/views

# The whole sign-off of each level, bank first. Only SIGNOFF PASS passes,
# because an open item is still a miss of the design.
signoff-levels:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LOGS)/$$level > $(SIGNOFF_LOGS)/$$level.log 2>&1; \
	  verdict=$$(grep "^SIGNOFF " $(SIGNOFF_LOGS)/$$level.log | tail -1); \
	  echo "$$level: $${verdict:-no verdict, see $(SIGNOFF_LOGS)/$$level.log}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	test $$failed -eq 0

# the project's own checks on the final netlists, layouts and GDS
signoff-checks:
	@passed=0; failed=0; \
	for target in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory -k $$target $(SIGNOFF_CHECK_INPUTS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$target failed"; fi; \
	done; \
	test $$failed -eq 0

# hand-off views of both levels
HANDOFF := build/handoff
HANDOFF_BANK = build/ssc_bank/views/ssc_bank.gds build/ssc_bank/views/ssc_bank.lef \
  build/ssc_bank/views/ssc_bank_slow.lib build/ssc_bank/views/ssc_bank_typical.lib build/ssc_bank/views/ssc_bank_fast.lib \
  build/ssc_bank/views/ssc_bank.v build/ssc_bank/views/ssc_bank.spef build/ssc_bank/views/ssc_bank.sdc \
  constraints/ssc_bank_func.sdc constraints/ssc_bank_shift.sdc power/ssc_bank.upf
HANDOFF_TOP_VIEWS ?= build/ssc_top/views
HANDOFF_TOP = $(TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_VIEWS)/ssc_top.lef \
  $(HANDOFF_TOP_VIEWS)/ssc_top_slow.lib $(HANDOFF_TOP_VIEWS)/ssc_top_typical.lib $(HANDOFF_TOP_VIEWS)/ssc_top_fast.lib \
  $(HANDOFF_TOP_VIEWS)/ssc_top.sdc \
  $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
  constraints/ssc_top_func.sdc constraints/ssc_top_shift.sdc power/ssc_top.upf $(TOP_BUMPS)

# The flow's final files are renamed after their level. Sign-off's figures,
# its worst timing paths and its IR logs are added where a whole run of the
# level exists, and so are the logs of the cross-level checks.
handoff_name = $(subst 6_final,$(1),$(notdir $(2)))

handoff:
	@missing=0; \
	for file in $(HANDOFF_BANK) $(HANDOFF_TOP); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	test $$missing -eq 0
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ssc_bank $(HANDOFF)/ssc_top $(HANDOFF)/reports
	cp $(HANDOFF_BANK) $(HANDOFF)/ssc_bank/
	@$(foreach file,$(HANDOFF_TOP),cp $(file) $(HANDOFF)/ssc_top/$(call handoff_name,ssc_top,$(file));)
	@for level in $(SIGNOFF_LEVELS); do \
	  if [ -s $(SIGNOFF_LOGS)/$$level/report.json ]; then \
	    mkdir -p $(HANDOFF)/reports/$$level; \
	    cp $(SIGNOFF_LOGS)/$$level/report.json $(HANDOFF)/reports/$$level/; \
	    grep "^SIGNOFF " $(SIGNOFF_LOGS)/$$level.log 2>/dev/null | tail -1 > $(HANDOFF)/reports/$$level/verdict.txt; \
	    (cd $(SIGNOFF_LOGS)/$$level && find timing ir -name setup.rpt -o -name hold.rpt -o -name "*.log" 2>/dev/null \
	      | xargs -r cp --parents -t $(CURDIR)/$(HANDOFF)/reports/$$level); \
	  else echo "handoff: no whole sign-off run of $$level in $(SIGNOFF_LOGS)/$$level, so no report is handed over"; fi; \
	done
	@for check in flat clocks supply channels; do \
	  if [ -s $(CHECKS_DIR)/$$check/check.log ]; then \
	    mkdir -p $(HANDOFF)/reports/checks; cp $(CHECKS_DIR)/$$check/check.log $(HANDOFF)/reports/checks/$$check.log; \
	  else echo "handoff: the check's log $(CHECKS_DIR)/$$check/check.log is missing, so it is not handed over"; fi; \
	done
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(grep -c . $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
