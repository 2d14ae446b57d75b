# release 1.1: functional ECO on the release 1.0 layouts
# The start is rebuilt from the tag in a folder of its own, and its final DEF
# and GDS must match the digests that release 1.0 recorded. Release 2.0's
# make signoff lays both levels out anew and uses none of these targets,
# which redo release 1.1's patch on release 1.0's layouts in their own
# variants (eco, frozen).
ECO_TAG := v1.0
ECO_START := build/release_1_0
ECO_START_BUILD := $(ECO_START)/src/build
ECO_START_DIGESTS := flow/eco/release_1_0.sha256
ECO_START_BANK := $(ECO_START_BUILD)/ssc_bank/results/asap7/ssc_bank/base/6_final
ECO_START_TOP := $(ECO_START_BUILD)/ssc_top/results/asap7/ssc_top/base/6_final

.PHONY: eco-start eco-start-check

# release 1.0 from its tag, to routed databases of both levels
eco-start:
	@git rev-parse -q --verify refs/tags/$(ECO_TAG) > /dev/null || { echo "eco: tag $(ECO_TAG) is missing; the start cannot be rebuilt"; exit 1; }
	@if [ -f $(ECO_START)/commit ] && [ "$$(cat $(ECO_START)/commit)" = "$$(git rev-parse $(ECO_TAG)^{commit})" ] \
	  && $(MAKE) --no-print-directory -s eco-start-check > /dev/null 2>&1; then \
	  echo "eco: start of $(ECO_TAG) already built and matching"; exit 0; fi; \
	rm -rf $(ECO_START) && mkdir -p $(ECO_START)/src && \
	git archive $(ECO_TAG) | tar -x -C $(ECO_START)/src && \
	git rev-parse $(ECO_TAG)^{commit} > $(ECO_START)/commit && \
	echo "eco: building $(ECO_TAG) ($$(cut -c1-7 $(ECO_START)/commit)) in $(ECO_START)" && \
	$(MAKE) --no-print-directory -C $(ECO_START)/src bank-handoff top-route FLOW_HOME=$(FLOW_HOME) \
	  > $(ECO_START)/build.log 2>&1 || { tail -30 $(ECO_START)/build.log; exit 1; }
	$(MAKE) --no-print-directory eco-start-check

# digests of final layouts: digest_check LIST FOLDER NAME
# Each line of LIST gives the SHA-256, the kind (def, or gds for the stream
# digest without its dates) and the file under FOLDER.
digest_check = test -f $(1) || { echo "digest: $(1) is missing"; exit 1; }; \
  status=0; \
  while read -r expected kind file; do \
    path=$(2)/$$file; \
    if [ ! -f $$path ]; then echo "digest: $$path is missing"; status=1; continue; fi; \
    case $$kind in \
      def) actual=$$(sha256sum < $$path | cut -c1-64) ;; \
      gds) actual=$$(python3 scripts/gds_digest.py $$path | cut -c1-64) ;; \
      *) echo "digest: unknown kind $$kind"; status=1; continue ;; \
    esac; \
    if [ "$$actual" = "$$expected" ]; then echo "eco: $$file matches $(3)"; \
    else echo "eco: $$file differs from $(3) ($$actual, recorded $$expected)"; status=1; fi; \
  done < $(1); \
  exit $$status

# the rebuilt start against the recorded digests
eco-start-check:
	@$(call digest_check,$(ECO_START_DIGESTS),$(ECO_START_BUILD),$(ECO_TAG))

# bank ECO
# The changed RTL is synthesized as usual, and the patch takes from that
# netlist only what differs in function from the start. Each step reads the
# database of the one before, and every step runs again on each call, since
# the whole patch takes about a minute.
BANK_ECO_DIR := $(BANK_WORK)/results/asap7/ssc_bank/eco
BANK_ECO_LOGS := $(BANK_WORK)/logs/asap7/ssc_bank/eco
BANK_ECO_ENV = ECO_FLOW_DIR=$(CURDIR)/flow/ssc_bank/eco ECO_OUT=$(BANK_ECO_DIR) \
  ECO_LEFS='$(BANK_LEFS)' ECO_LIBERTY='$(KIT_SS_LIBERTY) $(BANK_MACRO_LIBERTY)' \
  ECO_SLOW_LIBERTY='$(KIT_SS_LIBERTY) $(BANK_MACRO_LIBERTY)' ECO_FAST_LIBERTY='$(KIT_FF_LIBERTY) $(BANK_MACRO_LIBERTY)' \
  ECO_SDC=$(CURDIR)/$(ECO_START_BANK).sdc ECO_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
  ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  ECO_PATCH_HOOK=$(ECO_PATCH_HOOK) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK)
bank_eco_step = $(BANK_ECO_ENV) $(3) ECO_IN=$(2) $(PNR_EXE) -threads $(NUM_CORES) -exit flow/ssc_bank/eco/$(1).tcl \
  > $(BANK_ECO_LOGS)/eco_$(1).log 2>&1 || { tail -20 $(BANK_ECO_LOGS)/eco_$(1).log; exit 1; }

.PHONY: bank-eco
bank-eco: eco-start $(BANK_NETLIST)
	@rm -rf $(BANK_ECO_DIR) $(BANK_ECO_LOGS) && mkdir -p $(BANK_ECO_DIR) $(BANK_ECO_LOGS)
	$(BANK_ECO_ENV) ECO_NETLIST=$(CURDIR)/$(BANK_NETLIST) ECO_CHAINS=$(CURDIR)/$(dir $(ECO_START_BANK))scan_chains.txt \
	  ECO_TARGET=$(BANK_ECO_DIR)/target.v $(PNR_EXE) -exit flow/ssc_bank/eco/target.tcl \
	  > $(BANK_ECO_LOGS)/eco_target.log 2>&1 || { tail -20 $(BANK_ECO_LOGS)/eco_target.log; exit 1; }
	$(call bank_eco_step,patch,$(CURDIR)/$(ECO_START_BANK).odb,ECO_TARGET=$(BANK_ECO_DIR)/target.v)
	$(call bank_eco_step,route,$(BANK_ECO_DIR)/eco_1_patch.odb)
	$(call bank_eco_step,repair,$(BANK_ECO_DIR)/eco_2_route.odb,ECO_MODE=shift ECO_SDC=$(CURDIR)/constraints/ssc_bank_shift.sdc)
	mv $(BANK_ECO_LOGS)/eco_repair.log $(BANK_ECO_LOGS)/eco_repair_shift.log
	$(call bank_eco_step,repair,$(BANK_ECO_DIR)/eco_3_repair_shift.odb,ECO_MODE=func)
	mv $(BANK_ECO_LOGS)/eco_repair.log $(BANK_ECO_LOGS)/eco_repair_func.log
	fills=$$($(BANK_FLOW) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p'); test -n "$$fills" && \
	$(call bank_eco_step,fill,$(BANK_ECO_DIR)/eco_3_repair_func.odb,ECO_FILL_CELLS="$$fills")
	@grep -h "^patch: [0-9]\|^place: [0-9]\|^stitch: \|^route: [0-9]\|^repair: \|^worst slack" $(BANK_ECO_LOGS)/eco_*.log
	$(BANK_FLOW) FLOW_VARIANT=eco do-finish do-gds > $(BANK_ECO_LOGS)/finish.log 2>&1 || { tail -30 $(BANK_ECO_LOGS)/finish.log; exit 1; }
	@ls -l $(BANK_ECO_DIR)/6_final.def $(BANK_ECO_DIR)/6_final.gds

# frozen top
# The top's netlist, placement, tree, wires, pins and outline are release
# 1.0's. Only its GDS is merged again, around the bank's new GDS.
TOP_FROZEN_DIR := $(TOP_WORK)/results/asap7/ssc_top/frozen

.PHONY: top-frozen
top-frozen: eco-start $(TOP_MERGE_GDS)
	@rm -rf $(TOP_FROZEN_DIR) $(TOP_WORK)/logs/asap7/ssc_top/frozen && mkdir -p $(TOP_FROZEN_DIR) $(TOP_WORK)/logs/asap7/ssc_top/frozen
	cp $(addprefix $(ECO_START_TOP).,odb def v sdc spef) $(TOP_FROZEN_DIR)/
	$(TOP_FLOW) FLOW_VARIANT=frozen do-gds > $(TOP_WORK)/frozen_gds.log 2>&1 || { tail -30 $(TOP_WORK)/frozen_gds.log; exit 1; }
	@grep -h "ERROR\|orphan" $(TOP_WORK)/logs/asap7/ssc_top/frozen/6_1_merge.log || true
	@cmp -s $(ECO_START_TOP).def $(TOP_FROZEN_DIR)/6_final.def || { echo "top: $(TOP_FROZEN_DIR)/6_final.def differs from release 1.0"; exit 1; }
	@ls -l $(TOP_FROZEN_DIR)/6_final.def $(TOP_FROZEN_DIR)/6_final.gds

# the start check, seen to fail on a changed digest and on a cut GDS
.PHONY: eco-start-check-bad
eco-start-check-bad:
	@mkdir -p build/eco_bad
	sed '1s/^./0/' $(ECO_START_DIGESTS) | sed '1s/^00/11/' > build/eco_bad/digests.sha256
	$(MAKE) --no-print-directory eco-start-check ECO_START_DIGESTS=build/eco_bad/digests.sha256 > build/eco_bad/digest.log 2>&1; \
	  test $$? -ne 0 && grep -q "differs from" build/eco_bad/digest.log && echo "eco-start-check: fails on a changed digest, as it must"
	$(MAKE) --no-print-directory eco-start ECO_TAG=v0.0-none > build/eco_bad/tag.log 2>&1; \
	  test $$? -ne 0 && grep -q "tag v0.0-none is missing" build/eco_bad/tag.log && echo "eco-start: fails on a missing tag, as it must"
	head -c 100000 $(ECO_START_BANK).gds > build/eco_bad/cut.gds
	! python3 scripts/gds_digest.py build/eco_bad/cut.gds > build/eco_bad/cut.log 2>&1 && grep -q "truncated\|bad record\|no ENDLIB" build/eco_bad/cut.log \
	  && echo "gds digest: fails on a cut GDS, as it must"

# pictures of the patched bank: whole, and the patch with its new cells
# highlighted
BANK_ECO_PICTURE := runs/14_bank_eco.png
BANK_ECO_PATCH_PICTURE := runs/14_bank_eco_patch.png
BANK_ECO_CELLS := eco* *__eco* u_queue.ready_history*

.PHONY: bank-eco-picture
bank-eco-picture:
	@test -f $(BANK_ECO_DIR)/6_final.def || { echo "eco: no patched bank $(BANK_ECO_DIR)/6_final.def; run make bank-eco first"; exit 1; }
	PICTURE_LEFS='$(BANK_LEFS)' PICTURE_DEF=$(BANK_ECO_DIR)/6_final.def PICTURE_PNG=$(CURDIR)/$(BANK_ECO_PICTURE) \
	  PICTURE_HIGHLIGHT='$(BANK_ECO_CELLS)' PICTURE_SIGNALS=0 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init scripts/picture.tcl > $(BANK_ECO_LOGS)/picture.log 2>&1 || { tail -20 $(BANK_ECO_LOGS)/picture.log; exit 1; }
	PICTURE_LEFS='$(BANK_LEFS)' PICTURE_DEF=$(BANK_ECO_DIR)/6_final.def PICTURE_PNG=$(CURDIR)/$(BANK_ECO_PATCH_PICTURE) \
	  PICTURE_HIGHLIGHT='$(BANK_ECO_CELLS)' PICTURE_MARGIN=4 PICTURE_SIGNALS=0 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init scripts/picture.tcl > $(BANK_ECO_LOGS)/picture_patch.log 2>&1 || { tail -20 $(BANK_ECO_LOGS)/picture_patch.log; exit 1; }
	@grep -h "^picture:" $(BANK_ECO_LOGS)/picture.log

# release 1.2 keeps release 1.1's layouts of both levels
# Its changes are in the testbench, the models and the hand-off, so the final
# DEF and GDS of each level must match the digests that release 1.1 recorded.
# Release 2.0 checks so release 1.2's rebuild (FROZEN_BUILD, below).
KEPT_DIGESTS := flow/eco/release_1_1.sha256
KEPT_RELEASE := v1.1
LAYOUTS_BUILD = $(FROZEN_BUILD)

.PHONY: layouts-check layouts-check-bad
layouts-check:
	@$(call digest_check,$(KEPT_DIGESTS),$(LAYOUTS_BUILD),$(KEPT_RELEASE))

# seen to fail on a changed digest and on a changed bank DEF
layouts-check-bad:
	@rm -rf build/layouts_bad && mkdir -p build/layouts_bad
	sed '2s/^./0/' $(KEPT_DIGESTS) | sed '2s/^00/11/' > build/layouts_bad/digests.sha256
	$(MAKE) --no-print-directory layouts-check KEPT_DIGESTS=build/layouts_bad/digests.sha256 > build/layouts_bad/digest.log 2>&1; \
	  test $$? -ne 0 && grep -q "differs from" build/layouts_bad/digest.log && echo "layouts-check: fails on a changed digest, as it must"
	head -1 $(KEPT_DIGESTS) > build/layouts_bad/bank_def.sha256
	def=$$(awk '{print $$3}' build/layouts_bad/bank_def.sha256); mkdir -p build/layouts_bad/tree/$$(dirname $$def) && \
	  sed '0,/^DESIGN /s/^DESIGN .*/DESIGN ssc_bank_changed ;/' $(LAYOUTS_BUILD)/$$def > build/layouts_bad/tree/$$def
	$(MAKE) --no-print-directory layouts-check KEPT_DIGESTS=build/layouts_bad/bank_def.sha256 \
	  LAYOUTS_BUILD=build/layouts_bad/tree > build/layouts_bad/layout.log 2>&1; \
	  test $$? -ne 0 && grep -q "differs from" build/layouts_bad/layout.log && echo "layouts-check: fails on a changed bank DEF, as it must"

# release 2.0: new layouts inside release 1.2's outline and pins
# The start of each level's [frozen] section is an extract of release 1.2's
# final DEF: die, rows, macros and pins. make frozen-extract rebuilds release
# 1.2 from its tag in a clone of its own (its build rebuilds release 1.0 from
# that release's tag in turn), holds its layouts to the digests
# that it kept (release 1.1's), and writes the extracts again; make
# frozen-extract-check compares them with the committed ones.
FROZEN_TAG := v1.2
FROZEN_RELEASE := 1.2
FROZEN_START := build/release_1_2
FROZEN_BUILD := $(FROZEN_START)/src/build
FROZEN_OUT ?= flow/frozen
FROZEN_BANK_DEF := $(FROZEN_BUILD)/ssc_bank/results/asap7/ssc_bank/eco/6_final.def
FROZEN_TOP_DEF := $(FROZEN_BUILD)/ssc_top/results/asap7/ssc_top/frozen/6_final.def

.PHONY: frozen-start frozen-extract frozen-extract-check frozen-extract-bad
frozen-start:
	@git rev-parse -q --verify refs/tags/$(FROZEN_TAG) > /dev/null || { echo "frozen: tag $(FROZEN_TAG) is missing; the start cannot be rebuilt"; exit 1; }
	@if [ -f $(FROZEN_START)/commit ] && [ "$$(cat $(FROZEN_START)/commit)" = "$$(git rev-parse $(FROZEN_TAG)^{commit})" ] \
	  && $(MAKE) --no-print-directory -s layouts-check LAYOUTS_BUILD=$(FROZEN_BUILD) > /dev/null 2>&1; then \
	  echo "frozen: $(FROZEN_TAG) already built and matching"; exit 0; fi; \
	rm -rf $(FROZEN_START) && mkdir -p $(FROZEN_START) && \
	git clone -q $(CURDIR) $(FROZEN_START)/src && git -C $(FROZEN_START)/src checkout -q $(FROZEN_TAG) && \
	git rev-parse $(FROZEN_TAG)^{commit} > $(FROZEN_START)/commit && \
	echo "frozen: building $(FROZEN_TAG) ($$(cut -c1-7 $(FROZEN_START)/commit)) in $(FROZEN_START)" && \
	$(MAKE) --no-print-directory -C $(FROZEN_START)/src bank-handoff top-frozen FLOW_HOME=$(FLOW_HOME) \
	  > $(FROZEN_START)/build.log 2>&1 || { tail -30 $(FROZEN_START)/build.log; exit 1; }
	$(MAKE) --no-print-directory layouts-check LAYOUTS_BUILD=$(FROZEN_BUILD)

frozen-extract: frozen-start
	@mkdir -p $(FROZEN_OUT)
	python3 scripts/outline_pins.py $(FROZEN_BANK_DEF) $(FROZEN_OUT)/ssc_bank_release_1_2.def --release $(FROZEN_RELEASE) \
	  --macro fakeram_256x64 --macro fakeram7_64x28
	python3 scripts/outline_pins.py $(FROZEN_TOP_DEF) $(FROZEN_OUT)/ssc_top_release_1_2.def --release $(FROZEN_RELEASE) \
	  --macro ssc_bank --macro fakeram_256x64

frozen-extract-check:
	@rm -rf build/frozen_extract
	$(MAKE) --no-print-directory frozen-extract FROZEN_OUT=build/frozen_extract
	@status=0; for level in ssc_bank ssc_top; do \
	  if cmp -s build/frozen_extract/$${level}_release_1_2.def flow/frozen/$${level}_release_1_2.def; then \
	    echo "frozen: $$level extract matches release $(FROZEN_RELEASE)"; \
	  else echo "frozen: $$level extract differs from release $(FROZEN_RELEASE)"; status=1; fi; \
	done; exit $$status

# The extract is seen to fail on a DEF cut inside its pins and on one without
# the macros that it keeps.
frozen-extract-bad:
	@rm -rf build/frozen_bad && mkdir -p build/frozen_bad
	sed '/^    - scan_en /,$$d' $(FROZEN_BANK_DEF) > build/frozen_bad/cut.def
	! python3 scripts/outline_pins.py build/frozen_bad/cut.def build/frozen_bad/cut_out.def --release bad \
	  --macro fakeram_256x64 > build/frozen_bad/cut.log 2>&1 && grep -q "lacks END PINS" build/frozen_bad/cut.log \
	  && echo "outline_pins: fails on a DEF cut inside its pins, as it must"
	! python3 scripts/outline_pins.py $(FROZEN_BANK_DEF) build/frozen_bad/none.def --release bad \
	  --macro ssc_bank > build/frozen_bad/none.log 2>&1 && grep -q "no macro of ssc_bank" build/frozen_bad/none.log \
	  && echo "outline_pins: fails on a DEF without the named macros, as it must"
