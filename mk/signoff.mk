SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_LOGS := build/signoff
SIGNOFF_CHECKS := checks checks-layout

# designs under the project's checks: the final layouts of both levels
SIGNOFF_CHECK_INPUTS = CHECKS_TOP_NETLIST=$(TOP_FINAL).v CHECKS_TOP_PLACED=$(TOP_FINAL).v \
  CHECKS_BANK_NETLIST=$(BANK_FINAL).v CHECKS_BANK_PLACED=$(BANK_FINAL).v \
  CHECKS_VT_BANK=$(BANK_FINAL).def CHECKS_VT_TOP=$(TOP_FINAL).def \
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

# The whole sign-off of each level and grade. Both grades of a level run side
# by side, the banks first, since each top configuration reads its bank's run.
# Only SIGNOFF PASS passes, because an open item is still a miss of the design.
SIGNOFF_PAIRS := ssc_bank:ssc_bank_900 ssc_top:ssc_top_900
# SIGNOFF_ARGS=--release makes these runs the release bars as well
SIGNOFF_ARGS ?=

signoff-levels:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for pair in $(SIGNOFF_PAIRS); do \
	  first=$${pair%%:*}; second=$${pair#*:}; \
	  signoff run signoff/$$first.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LOGS)/$$first > $(SIGNOFF_LOGS)/$$first.log 2>&1 & \
	  signoff run signoff/$$second.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LOGS)/$$second > $(SIGNOFF_LOGS)/$$second.log 2>&1; \
	  wait; \
	  for level in $$first $$second; do \
	    verdict=$$(grep "^SIGNOFF " $(SIGNOFF_LOGS)/$$level.log | tail -1); \
	    echo "$$level: $${verdict:-no verdict, see $(SIGNOFF_LOGS)/$$level.log}"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	  done; \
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

# hand-off of both levels
# Everything comes from the layouts that the last whole sign-off runs judged,
# and from those runs. The top's views, and the shift-mode views of both
# levels, are written again under sign-off's conditions, from its parasitics
# and the SDCs that it read, so the hand-off needs both runs to have passed.
HANDOFF ?= build/handoff
HANDOFF_TOP_VIEWS ?= build/handoff_views
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_LOGS)/ssc_top
HANDOFF_BANK_SIGNOFF ?= $(SIGNOFF_LOGS)/ssc_bank
HANDOFF_TOP_LAYOUT ?= $(TOP_FINAL)
HANDOFF_BANK_LAYOUT ?= $(BANK_FINAL)
HANDOFF_BANK_VIEWS ?= build/ssc_bank/views
HANDOFF_BANK_SHIFT_VIEWS ?= $(HANDOFF_TOP_VIEWS)/ssc_bank
HANDOFF_GATHER := python3 checks/handoff_gather.py

# The 900 MHz grade's constraints and views come from the grade's own runs,
# which judge the same layouts and constraints with clk at CLK_PERIOD, and
# which must have passed as well.
HANDOFF_TOP_900_SIGNOFF ?= $(SIGNOFF_LOGS)/ssc_top_900
HANDOFF_BANK_900_SIGNOFF ?= $(SIGNOFF_LOGS)/ssc_bank_900
HANDOFF_BANK_900_VIEWS ?= $(HANDOFF_TOP_VIEWS)/ssc_bank_900

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_TOP_VIEWS)
	$(HANDOFF_GATHER) level --out $(HANDOFF) --name ssc_bank --signoff $(HANDOFF_BANK_SIGNOFF) \
	  --also $(HANDOFF_TOP_SIGNOFF) --layout $(HANDOFF_BANK_LAYOUT).def --gds $(HANDOFF_BANK_VIEWS)/ssc_bank.gds \
	  --lef $(HANDOFF_BANK_VIEWS)/ssc_bank.lef --liberty SS=$(HANDOFF_BANK_VIEWS)/ssc_bank_slow.lib \
	  TT=$(HANDOFF_BANK_VIEWS)/ssc_bank_typical.lib FF=$(HANDOFF_BANK_VIEWS)/ssc_bank_fast.lib \
	  --sdc func=constraints/ssc_bank_func.sdc shift=constraints/ssc_bank_shift.sdc --upf power/ssc_bank.upf
	$(MAKE) --no-print-directory bank-shift-views BANK_FINAL=$(HANDOFF_BANK_LAYOUT) BANK_SHIFT_VIEWS=$(HANDOFF_BANK_SHIFT_VIEWS) \
	  BANK_SHIFT_SDC=$(HANDOFF)/ssc_bank/ssc_bank_shift.sdc BANK_SHIFT_SPEF_SLOW=$(HANDOFF_BANK_SIGNOFF)/parasitics/SS.spef \
	  BANK_SHIFT_SPEF_FAST=$(HANDOFF_BANK_SIGNOFF)/parasitics/FF.spef \
	  BANK_SHIFT_REFERENCE_SLOW=$(HANDOFF)/ssc_bank/sdc/ssc_bank_shift_SS.sdc \
	  BANK_SHIFT_REFERENCE_FAST=$(HANDOFF)/ssc_bank/sdc/ssc_bank_shift_FF.sdc
	$(HANDOFF_GATHER) views --out $(HANDOFF) --name ssc_bank --signoff $(HANDOFF_BANK_SIGNOFF) \
	  --layout $(HANDOFF_BANK_LAYOUT).def --parasitics $(HANDOFF_BANK_SIGNOFF)/parasitics \
	  --liberty shift_SS=$(HANDOFF_BANK_SHIFT_VIEWS)/ssc_bank_shift_slow.lib shift_FF=$(HANDOFF_BANK_SHIFT_VIEWS)/ssc_bank_shift_fast.lib \
	  --budgets shift_SS=$(HANDOFF_BANK_SHIFT_VIEWS)/ssc_bank_shift_slow.budgets.tsv \
	  shift_FF=$(HANDOFF_BANK_SHIFT_VIEWS)/ssc_bank_shift_fast.budgets.tsv
	$(HANDOFF_GATHER) grade --out $(HANDOFF) --name ssc_bank --signoff $(HANDOFF_BANK_900_SIGNOFF) \
	  --level $(HANDOFF_BANK_SIGNOFF) --layout $(HANDOFF_BANK_LAYOUT).def --mode func_900 \
	  --sdc constraints/ssc_bank_func.sdc --clock clk=$(BANK_900_PERIOD)
	$(MAKE) --no-print-directory bank-900-views BANK_FINAL=$(HANDOFF_BANK_LAYOUT) BANK_900_VIEWS=$(HANDOFF_BANK_900_VIEWS) \
	  BANK_900_SDC=$(HANDOFF)/ssc_bank/ssc_bank_func.sdc BANK_900_SPEF_SLOW=$(HANDOFF_BANK_900_SIGNOFF)/parasitics/SS.spef \
	  BANK_900_SPEF_FAST=$(HANDOFF_BANK_900_SIGNOFF)/parasitics/FF.spef \
	  BANK_900_REFERENCE_SLOW=$(HANDOFF)/ssc_bank/sdc/ssc_bank_func_900_SS.sdc \
	  BANK_900_REFERENCE_FAST=$(HANDOFF)/ssc_bank/sdc/ssc_bank_func_900_FF.sdc
	$(HANDOFF_GATHER) views --out $(HANDOFF) --name ssc_bank --signoff $(HANDOFF_BANK_900_SIGNOFF) \
	  --layout $(HANDOFF_BANK_LAYOUT).def --parasitics $(HANDOFF_BANK_900_SIGNOFF)/parasitics \
	  --liberty func_900_SS=$(HANDOFF_BANK_900_VIEWS)/ssc_bank_func_900_slow.lib \
	  func_900_FF=$(HANDOFF_BANK_900_VIEWS)/ssc_bank_func_900_fast.lib \
	  --budgets func_900_SS=$(HANDOFF_BANK_900_VIEWS)/ssc_bank_func_900_slow.budgets.tsv \
	  func_900_FF=$(HANDOFF_BANK_900_VIEWS)/ssc_bank_func_900_fast.budgets.tsv
	$(HANDOFF_GATHER) level --out $(HANDOFF) --name ssc_top --signoff $(HANDOFF_TOP_SIGNOFF) \
	  --layout $(HANDOFF_TOP_LAYOUT).def --gds $(HANDOFF_TOP_LAYOUT).gds \
	  --sdc func=constraints/ssc_top_func.sdc shift=constraints/ssc_top_shift.sdc --upf power/ssc_top.upf --bumps $(TOP_BUMPS)
	$(MAKE) --no-print-directory top-handoff TOP_VIEWS=$(HANDOFF_TOP_VIEWS) TOP_VIEW_DB=$(HANDOFF_TOP_LAYOUT).odb \
	  TOP_VIEW_SDC=$(HANDOFF)/ssc_top/ssc_top_func.sdc TOP_VIEW_SPEF_SLOW=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef \
	  TOP_VIEW_SPEF_TYPICAL=$(HANDOFF_TOP_SIGNOFF)/parasitics/TT.spef TOP_VIEW_SPEF_FAST=$(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef \
	  TOP_BANK_LIB_SLOW=$(HANDOFF)/ssc_bank/ssc_bank_SS.lib TOP_BANK_LIB_TYPICAL=$(HANDOFF)/ssc_bank/ssc_bank_TT.lib \
	  TOP_BANK_LIB_FAST=$(HANDOFF)/ssc_bank/ssc_bank_FF.lib TOP_VIEW_REFERENCE_SLOW=$(HANDOFF)/ssc_top/sdc/ssc_top_func_SS.sdc \
	  TOP_VIEW_REFERENCE_TYPICAL=$(HANDOFF)/ssc_top/sdc/ssc_top_func_TT.sdc TOP_VIEW_REFERENCE_FAST=$(HANDOFF)/ssc_top/sdc/ssc_top_func_FF.sdc \
	  TOP_VIEW_SHIFT_SDC=$(HANDOFF)/ssc_top/ssc_top_shift.sdc TOP_VIEW_REFERENCE_SHIFT_SLOW=$(HANDOFF)/ssc_top/sdc/ssc_top_shift_SS.sdc \
	  TOP_VIEW_REFERENCE_SHIFT_FAST=$(HANDOFF)/ssc_top/sdc/ssc_top_shift_FF.sdc
	$(HANDOFF_GATHER) views --out $(HANDOFF) --name ssc_top --signoff $(HANDOFF_TOP_SIGNOFF) \
	  --layout $(HANDOFF_TOP_LAYOUT).def --parasitics $(HANDOFF_TOP_SIGNOFF)/parasitics --lef $(HANDOFF_TOP_VIEWS)/ssc_top.lef \
	  --liberty SS=$(HANDOFF_TOP_VIEWS)/ssc_top_slow.lib TT=$(HANDOFF_TOP_VIEWS)/ssc_top_typical.lib \
	  FF=$(HANDOFF_TOP_VIEWS)/ssc_top_fast.lib shift_SS=$(HANDOFF_TOP_VIEWS)/ssc_top_shift_slow.lib \
	  shift_FF=$(HANDOFF_TOP_VIEWS)/ssc_top_shift_fast.lib --budgets SS=$(HANDOFF_TOP_VIEWS)/ssc_top_slow.budgets.tsv \
	  TT=$(HANDOFF_TOP_VIEWS)/ssc_top_typical.budgets.tsv FF=$(HANDOFF_TOP_VIEWS)/ssc_top_fast.budgets.tsv \
	  shift_SS=$(HANDOFF_TOP_VIEWS)/ssc_top_shift_slow.budgets.tsv shift_FF=$(HANDOFF_TOP_VIEWS)/ssc_top_shift_fast.budgets.tsv
	$(HANDOFF_GATHER) grade --out $(HANDOFF) --name ssc_top --signoff $(HANDOFF_TOP_900_SIGNOFF) \
	  --level $(HANDOFF_TOP_SIGNOFF) --layout $(HANDOFF_TOP_LAYOUT).def --mode func_900 \
	  --sdc constraints/ssc_top_func.sdc --clock clk=$(TOP_VIEW_900_PERIOD) \
	  --judged $(HANDOFF)/ssc_bank/ssc_bank.lef $(HANDOFF)/ssc_bank/ssc_bank_SS.lib $(HANDOFF)/ssc_bank/ssc_bank_FF.lib
	$(MAKE) --no-print-directory top-900-views TOP_VIEWS=$(HANDOFF_TOP_VIEWS) TOP_VIEW_DB=$(HANDOFF_TOP_LAYOUT).odb \
	  TOP_VIEW_SDC=$(HANDOFF)/ssc_top/ssc_top_func.sdc TOP_VIEW_900_SPEF_SLOW=$(HANDOFF_TOP_900_SIGNOFF)/parasitics/SS.spef \
	  TOP_VIEW_900_SPEF_FAST=$(HANDOFF_TOP_900_SIGNOFF)/parasitics/FF.spef \
	  TOP_BANK_LIB_SLOW=$(HANDOFF)/ssc_bank/ssc_bank_SS.lib TOP_BANK_LIB_FAST=$(HANDOFF)/ssc_bank/ssc_bank_FF.lib \
	  TOP_VIEW_900_REFERENCE_SLOW=$(HANDOFF)/ssc_top/sdc/ssc_top_func_900_SS.sdc \
	  TOP_VIEW_900_REFERENCE_FAST=$(HANDOFF)/ssc_top/sdc/ssc_top_func_900_FF.sdc
	$(HANDOFF_GATHER) views --out $(HANDOFF) --name ssc_top --signoff $(HANDOFF_TOP_900_SIGNOFF) \
	  --layout $(HANDOFF_TOP_LAYOUT).def --parasitics $(HANDOFF_TOP_900_SIGNOFF)/parasitics \
	  --liberty func_900_SS=$(HANDOFF_TOP_VIEWS)/ssc_top_func_900_slow.lib func_900_FF=$(HANDOFF_TOP_VIEWS)/ssc_top_func_900_fast.lib \
	  --budgets func_900_SS=$(HANDOFF_TOP_VIEWS)/ssc_top_func_900_slow.budgets.tsv \
	  func_900_FF=$(HANDOFF_TOP_VIEWS)/ssc_top_func_900_fast.budgets.tsv
	$(HANDOFF_GATHER) manifest --out $(HANDOFF) --signoff $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_BANK_SIGNOFF) \
	  $(HANDOFF_TOP_900_SIGNOFF) $(HANDOFF_BANK_900_SIGNOFF) --grade-mode func_900 --grade-clock clk=$(TOP_VIEW_900_PERIOD)
	@sed -n '1,/^$$/p' $(HANDOFF)/MANIFEST
