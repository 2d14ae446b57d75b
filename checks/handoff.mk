# read-back of the hand-off views
# The views are read from the gathered hand-off and held against the layouts
# and the sign-off runs that it came from.
READBACK ?= build/handoff_readback
READBACK_HANDOFF ?= $(HANDOFF)
READBACK_TOP_SIGNOFF ?= $(HANDOFF_TOP_SIGNOFF)
READBACK_BANK_SIGNOFF ?= $(HANDOFF_BANK_SIGNOFF)
READBACK_CORNERS := SS TT FF
READBACK_KIT = SS=$(filter %SEQ_RVT_SS_nldm_220123.lib,$(KIT_SS_LIBERTY)) \
  TT=$(filter %SEQ_RVT_TT_nldm_220123.lib,$(KIT_TT_LIBERTY)) FF=$(filter %SEQ_RVT_FF_nldm_220123.lib,$(KIT_FF_LIBERTY))
READBACK_THREADS := 3

.PHONY: check-views check-views-bad check-top-views check-top-views-bad check-bank-views check-bank-views-bad \
  check-shift-views check-bank-shift-views check-top-shift-views check-shift-views-bad \
  check-900-views check-bank-900-views check-top-900-views check-900-views-bad

check-views: check-bank-views check-top-views check-shift-views check-900-views
check-views-bad: check-bank-views-bad check-top-views-bad check-shift-views-bad check-900-views-bad

# top in the core
# The core's netlist holds the top alone, each port wired to a core port of
# the same name. Sign-off's constraints of each corner are moved to the core's
# ports, with the budgets counted from the arrivals that the view's session
# found at the registers that sign-off took as reference. The port paths' worst
# setup and hold are held against sign-off's own. The tolerance covers the
# layout tool's delay calculation, by which the view is written: on the run 11
# top it read one buffer of the ret_done path 6.3 ps faster than sign-off's
# timer at SS. On run 12 the gap was 8.4 ps, and its cause was traced: sign-off's
# timer carries the 252 ps slew of a net held at 1 by scan_mode's case analysis
# through a NAND2 input into the NAND2's output slew (57 ps, against 16 ps from
# the switching input alone), which the layout tool's timer does not. The
# views are therefore written with scan_mode free.
READBACK_TOP_TOLERANCE_PS := 8
READBACK_TOP_LEF ?= $(READBACK_HANDOFF)/ssc_top/ssc_top.lef
READBACK_TOP_LIB_SS ?= $(READBACK_HANDOFF)/ssc_top/ssc_top_SS.lib
READBACK_TOP_LIB_TT ?= $(READBACK_HANDOFF)/ssc_top/ssc_top_TT.lib
READBACK_TOP_LIB_FF ?= $(READBACK_HANDOFF)/ssc_top/ssc_top_FF.lib
READBACK_CORE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
READBACK_DRIVER_LIBERTY = $(filter %INVBUF_RVT_$(1)_nldm_220122.lib.gz,$(KIT_$(1)_LIBERTY))

# a view's name in the hand-off: view_name LEVEL MODE CORNER
view_name = $(1)$(if $(filter-out func,$(2)),_$(2))_$(3)

# core session of one corner: core_session CORNER FOLDER LEF LIBERTY LEVEL MODE
# The core holds the block alone, from the hand-off's netlist, constraints of
# the mode and corner, and the budget references of the view's session.
core_session = python3 -B checks/core_wrapper.py --netlist $(READBACK_HANDOFF)/$(5)/$(5).v --module $(5) \
  --constraints $(READBACK_HANDOFF)/$(5)/sdc/$(5)_$(6)_$(1).sdc \
  --budgets $(READBACK_HANDOFF)/$(5)/$(call view_name,$(5),$(6),$(1)).budgets.tsv \
  --verilog $(2)/core.v --sdc $(2)/core_$(1).sdc \
  > $(2)/core_$(1).log 2>&1 && rm -f $(2)/core_$(1).tsv $(2)/core_$(1).rpt && \
  CORE_CORNER=$(1) CORE_LEFS='$(READBACK_CORE_LEFS) $(3)' CORE_LIBERTY='$(call READBACK_DRIVER_LIBERTY,$(1)) $(4)' \
  CORE_NETLIST=$(2)/core.v CORE_TOP=ssc_core CORE_BLOCK=u_block CORE_SDC=$(2)/core_$(1).sdc \
  CORE_TABLE=$(2)/core_$(1).tsv CORE_REPORT=$(2)/core_$(1).rpt \
  $(OPENROAD) -threads 1 checks/core_timing.tcl >> $(2)/core_$(1).log 2>&1 \
  || { echo "core session $(1) stopped:"; tail -3 $(2)/core_$(1).log; }

# the whole check: top_readback FOLDER LEF LIBERTY_SS LIBERTY_TT LIBERTY_FF
top_readback = $(call core_session,SS,$(1),$(2),$(3),ssc_top,func); \
  $(call core_session,TT,$(1),$(2),$(4),ssc_top,func); $(call core_session,FF,$(1),$(2),$(5),ssc_top,func); \
  python3 -B checks/top_views.py --layout $(READBACK_TOP_SIGNOFF)/layout/final.def --lef $(2) --macro ssc_top \
  --views SS=$(3) TT=$(4) FF=$(5) --kit $(READBACK_KIT) \
  --core $(foreach corner,$(READBACK_CORNERS),$(corner)=$(1)/core_$(corner).tsv) \
  --budgets $(foreach corner,$(READBACK_CORNERS),$(corner)=$(READBACK_HANDOFF)/ssc_top/ssc_top_$(corner).budgets.tsv) \
  --signoff $(READBACK_TOP_SIGNOFF) --tolerance $(READBACK_TOP_TOLERANCE_PS) > $(1)/check.log 2>&1

check-top-views:
	@rm -rf $(READBACK)/top && mkdir -p $(READBACK)/top
	@$(call top_readback,$(READBACK)/top,$(READBACK_TOP_LEF),$(READBACK_TOP_LIB_SS),$(READBACK_TOP_LIB_TT),$(READBACK_TOP_LIB_FF)); \
	  status=$$?; cat $(READBACK)/top/check.log; exit $$status

# The bad inputs are the abstract without one port, and the slow and fast
# views swapped.
check-top-views-bad:
	@rm -rf $(READBACK)/top_bad && mkdir -p $(READBACK)/top_bad/port $(READBACK)/top_bad/corner
	python3 -B $(CHECKS_CASES)/view_edit.py $(READBACK_TOP_LEF) $(READBACK)/top_bad/port/ssc_top.lef --drop-pin 'ahb_wdata[5]'
	@$(call top_readback,$(READBACK)/top_bad/port,$(READBACK)/top_bad/port/ssc_top.lef,$(READBACK_TOP_LIB_SS),$(READBACK_TOP_LIB_TT),$(READBACK_TOP_LIB_FF)) || true
	@checks/expect_failure.sh check-top-views $(READBACK)/top_bad/port/check.log
	@$(call top_readback,$(READBACK)/top_bad/corner,$(READBACK_TOP_LEF),$(READBACK_TOP_LIB_FF),$(READBACK_TOP_LIB_TT),$(READBACK_TOP_LIB_SS)) || true
	@checks/expect_failure.sh check-top-views $(READBACK)/top_bad/corner/check.log

# top with the banks' views
# The top's signed-off netlist is linked with the banks' abstract and timing
# views from the hand-off, timed by the layout tool as the flat design is,
# and held against the flat timing of both netlists in the same sessions.
# A view may read a path at most 5 ps better than flat timing, and at most
# 15 ps worse. The bank's views are written from the flow's parasitics, not
# from sign-off's, and on the signed-off bank that made the clock-to-output
# arc of rsp_id[5] 8.6 ps longer at SS, and the paths out of every bank about
# 10 ps worse than flat.
READBACK_BANK_OPTIMISM_PS := 5
READBACK_BANK_PESSIMISM_PS := 15
READBACK_BANK_LEF ?= $(READBACK_HANDOFF)/ssc_bank/ssc_bank.lef
READBACK_BANK_LIB_SS ?= $(READBACK_HANDOFF)/ssc_bank/ssc_bank_SS.lib
READBACK_BANK_LIB_TT ?= $(READBACK_HANDOFF)/ssc_bank/ssc_bank_TT.lib
READBACK_BANK_LIB_FF ?= $(READBACK_HANDOFF)/ssc_bank/ssc_bank_FF.lib
READBACK_TOP_LEFS = $(BANK_LEFS)

# session with the views: view_session SESSION FOLDER LEF LIBERTY
view_session = rm -f $(2)/$(1).tsv $(2)/$(1).rpt; \
  READ_MODE=$(word 1,$(subst _, ,$(1))) READ_CORNER=$(word 2,$(subst _, ,$(1))) \
  READ_LEFS='$(READBACK_TOP_LEFS) $(3)' READ_LIBERTY='$(CROSS_LIBERTY_$(word 2,$(subst _, ,$(1)))) $(4)' \
  READ_NETLIST=$(READBACK_HANDOFF)/ssc_top/ssc_top.v READ_TOP=ssc_top \
  READ_SPEF=$(READBACK_HANDOFF)/ssc_top/ssc_top.spef READ_SDC=$(READBACK_HANDOFF)/ssc_top/ssc_top_$(word 1,$(subst _, ,$(1))).sdc \
  READ_BANKS='$(CROSS_BANKS)' READ_BANK_MODULE=ssc_bank READ_PATHS=3 READ_TABLE=$(2)/$(1).tsv READ_REPORT=$(2)/$(1).rpt \
  $(CROSS_TIMER) -no_splash -threads $(READBACK_THREADS) -exit checks/view_timing.tcl > $(2)/$(1).log 2>&1 \
  || { echo "view session $(1) stopped:"; grep -i "error" $(2)/$(1).log | tail -3; }

# the whole check: bank_readback FOLDER LEF LIBERTY_SS LIBERTY_TT LIBERTY_FF
bank_readback = $(foreach session,$(CROSS_SESSIONS),$(call view_session,$(session),$(1),$(2),$(if $(findstring SS,$(session)),$(3),$(5)));) \
  python3 -B checks/bank_views.py --layout $(READBACK_BANK_SIGNOFF)/layout/final.def --lef $(2) --macro ssc_bank \
  --views SS=$(3) TT=$(4) FF=$(5) --kit $(READBACK_KIT) \
  --clock-sdc $(READBACK_HANDOFF)/ssc_bank/sdc/ssc_bank_func_SS.sdc \
  --flat $(foreach session,$(CROSS_SESSIONS),$(READBACK)/flat/$(session).tsv) \
  --read $(foreach session,$(CROSS_SESSIONS),$(1)/$(session).tsv) \
  --signoff $(READBACK_TOP_SIGNOFF) --banks $(CROSS_BANKS) \
  --optimism $(READBACK_BANK_OPTIMISM_PS) --pessimism $(READBACK_BANK_PESSIMISM_PS) > $(1)/check.log 2>&1

# flat timing of the same layouts, as check-flat-timing reads them
$(READBACK)/flat/done: CROSS_TOP_SIGNOFF = $(READBACK_TOP_SIGNOFF)
$(READBACK)/flat/done: CROSS_BANK_SIGNOFF = $(READBACK_BANK_SIGNOFF)
$(READBACK)/flat/done: $(CROSS_LIBERTY_SS) $(CROSS_LIBERTY_FF) $(READBACK_TOP_SIGNOFF)/report.json $(READBACK_BANK_SIGNOFF)/report.json
	@mkdir -p $(@D)
	@$(foreach session,$(CROSS_SESSIONS),$(call flat_session,$(session),$(@D),$(call bank_spef,$(session)));)
	@touch $@

check-bank-views: $(READBACK)/flat/done
	@rm -rf $(READBACK)/bank && mkdir -p $(READBACK)/bank
	@$(call bank_readback,$(READBACK)/bank,$(READBACK_BANK_LEF),$(READBACK_BANK_LIB_SS),$(READBACK_BANK_LIB_TT),$(READBACK_BANK_LIB_FF)); \
	  status=$$?; cat $(READBACK)/bank/check.log; exit $$status

# The bad input is the slow view without one of the bank's data outputs.
check-bank-views-bad: $(READBACK)/flat/done
	@rm -rf $(READBACK)/bank_bad && mkdir -p $(READBACK)/bank_bad
	python3 -B $(CHECKS_CASES)/view_edit.py $(READBACK_BANK_LIB_SS) $(READBACK)/bank_bad/ssc_bank_SS.lib --drop-pin 'rsp_data[8]'
	@$(call bank_readback,$(READBACK)/bank_bad,$(READBACK_BANK_LEF),$(READBACK)/bank_bad/ssc_bank_SS.lib,$(READBACK_BANK_LIB_TT),$(READBACK_BANK_LIB_FF)) || true
	@checks/expect_failure.sh check-bank-views $(READBACK)/bank_bad/check.log

# shift-mode views of both levels in the core
# Each level's shift views are read back as the top's functional views are:
# the block alone in the core, under sign-off's shift constraints of each
# corner moved to the core's ports, with the worst setup and hold of the port
# paths, over all ports and over the scan chain ports alone, held against
# sign-off's own shift figures of that level. Each level keeps the tolerance
# of its functional read-back: 8 ps either way for the top, and for the bank
# 5 ps better and 15 ps worse.
READBACK_SHIFT_CORNERS := SS FF
READBACK_SHIFT_KIT = $(filter $(addsuffix =%,$(READBACK_SHIFT_CORNERS)),$(READBACK_KIT))
READBACK_TOP_SHIFT_SS ?= $(READBACK_HANDOFF)/ssc_top/ssc_top_shift_SS.lib
READBACK_TOP_SHIFT_FF ?= $(READBACK_HANDOFF)/ssc_top/ssc_top_shift_FF.lib
READBACK_BANK_SHIFT_SS ?= $(READBACK_HANDOFF)/ssc_bank/ssc_bank_shift_SS.lib
READBACK_BANK_SHIFT_FF ?= $(READBACK_HANDOFF)/ssc_bank/ssc_bank_shift_FF.lib
READBACK_SHIFT_TOLERANCE_ssc_top := --tolerance $(READBACK_TOP_TOLERANCE_PS)
READBACK_SHIFT_TOLERANCE_ssc_bank := --optimism $(READBACK_BANK_OPTIMISM_PS) --pessimism $(READBACK_BANK_PESSIMISM_PS)

# the whole check: shift_readback LEVEL FOLDER LEF LIBERTY_SS LIBERTY_FF SIGNOFF
shift_readback = $(call core_session,SS,$(2),$(3),$(4),$(1),shift); $(call core_session,FF,$(2),$(3),$(5),$(1),shift); \
  python3 -B checks/top_views.py --name check-$(subst ssc_,,$(1))-shift-views --mode shift --layout $(6)/layout/final.def --lef $(3) \
  --macro $(1) --views SS=$(4) FF=$(5) --kit $(READBACK_SHIFT_KIT) --core SS=$(2)/core_SS.tsv FF=$(2)/core_FF.tsv \
  --budgets $(foreach corner,$(READBACK_SHIFT_CORNERS),$(corner)=$(READBACK_HANDOFF)/$(1)/$(1)_shift_$(corner).budgets.tsv) \
  --signoff $(6) --group 'chains=scan_in*,scan_out*' $(READBACK_SHIFT_TOLERANCE_$(1)) > $(2)/check.log 2>&1

check-shift-views: check-bank-shift-views check-top-shift-views

check-bank-shift-views:
	@rm -rf $(READBACK)/shift_bank && mkdir -p $(READBACK)/shift_bank
	@$(call shift_readback,ssc_bank,$(READBACK)/shift_bank,$(READBACK_BANK_LEF),$(READBACK_BANK_SHIFT_SS),$(READBACK_BANK_SHIFT_FF),$(READBACK_BANK_SIGNOFF)); \
	  status=$$?; cat $(READBACK)/shift_bank/check.log; exit $$status

check-top-shift-views:
	@rm -rf $(READBACK)/shift_top && mkdir -p $(READBACK)/shift_top
	@$(call shift_readback,ssc_top,$(READBACK)/shift_top,$(READBACK_TOP_LEF),$(READBACK_TOP_SHIFT_SS),$(READBACK_TOP_SHIFT_FF),$(READBACK_TOP_SIGNOFF)); \
	  status=$$?; cat $(READBACK)/shift_top/check.log; exit $$status

# The bad inputs are the top's slow and fast shift views swapped, and the
# bank's slow shift view without the scan chain output scan_out[1].
check-shift-views-bad:
	@rm -rf $(READBACK)/shift_bad && mkdir -p $(READBACK)/shift_bad/corner $(READBACK)/shift_bad/port
	@$(call shift_readback,ssc_top,$(READBACK)/shift_bad/corner,$(READBACK_TOP_LEF),$(READBACK_TOP_SHIFT_FF),$(READBACK_TOP_SHIFT_SS),$(READBACK_TOP_SIGNOFF)) || true
	@checks/expect_failure.sh check-top-shift-views $(READBACK)/shift_bad/corner/check.log
	python3 -B $(CHECKS_CASES)/view_edit.py $(READBACK_BANK_SHIFT_SS) $(READBACK)/shift_bad/port/ssc_bank_shift_SS.lib --drop-pin 'scan_out[1]'
	@$(call shift_readback,ssc_bank,$(READBACK)/shift_bad/port,$(READBACK_BANK_LEF),$(READBACK)/shift_bad/port/ssc_bank_shift_SS.lib,$(READBACK_BANK_SHIFT_FF),$(READBACK_BANK_SIGNOFF)) || true
	@checks/expect_failure.sh check-bank-shift-views $(READBACK)/shift_bad/port/check.log

# 900 MHz grade views of both levels in the core
# The func_900 views are read back as the shift views are, against the
# func_900 figures of the grade's own runs, and each level keeps the tolerance
# of its functional read-back. No port group is held on its own.
READBACK_TOP_900_SIGNOFF ?= $(HANDOFF_TOP_900_SIGNOFF)
READBACK_BANK_900_SIGNOFF ?= $(HANDOFF_BANK_900_SIGNOFF)
READBACK_TOP_900_SS ?= $(READBACK_HANDOFF)/ssc_top/ssc_top_func_900_SS.lib
READBACK_TOP_900_FF ?= $(READBACK_HANDOFF)/ssc_top/ssc_top_func_900_FF.lib
READBACK_BANK_900_SS ?= $(READBACK_HANDOFF)/ssc_bank/ssc_bank_func_900_SS.lib
READBACK_BANK_900_FF ?= $(READBACK_HANDOFF)/ssc_bank/ssc_bank_func_900_FF.lib
READBACK_900_CORNERS := SS FF
READBACK_900_KIT = $(filter $(addsuffix =%,$(READBACK_900_CORNERS)),$(READBACK_KIT))
READBACK_900_TOLERANCE_ssc_top := --tolerance $(READBACK_TOP_TOLERANCE_PS)
READBACK_900_TOLERANCE_ssc_bank := --optimism $(READBACK_BANK_OPTIMISM_PS) --pessimism $(READBACK_BANK_PESSIMISM_PS)

# the whole check: grade_readback LEVEL FOLDER LEF LIBERTY_SS LIBERTY_FF SIGNOFF
grade_readback = $(call core_session,SS,$(2),$(3),$(4),$(1),func_900); $(call core_session,FF,$(2),$(3),$(5),$(1),func_900); \
  python3 -B checks/top_views.py --name check-$(subst ssc_,,$(1))-900-views --mode func_900 --layout $(6)/layout/final.def \
  --lef $(3) --macro $(1) --views SS=$(4) FF=$(5) --kit $(READBACK_900_KIT) --core SS=$(2)/core_SS.tsv FF=$(2)/core_FF.tsv \
  --budgets $(foreach corner,$(READBACK_900_CORNERS),$(corner)=$(READBACK_HANDOFF)/$(1)/$(1)_func_900_$(corner).budgets.tsv) \
  --signoff $(6) $(READBACK_900_TOLERANCE_$(1)) > $(2)/check.log 2>&1

check-900-views: check-bank-900-views check-top-900-views

check-bank-900-views:
	@rm -rf $(READBACK)/900_bank && mkdir -p $(READBACK)/900_bank
	@$(call grade_readback,ssc_bank,$(READBACK)/900_bank,$(READBACK_BANK_LEF),$(READBACK_BANK_900_SS),$(READBACK_BANK_900_FF),$(READBACK_BANK_900_SIGNOFF)); \
	  status=$$?; cat $(READBACK)/900_bank/check.log; exit $$status

check-top-900-views:
	@rm -rf $(READBACK)/900_top && mkdir -p $(READBACK)/900_top
	@$(call grade_readback,ssc_top,$(READBACK)/900_top,$(READBACK_TOP_LEF),$(READBACK_TOP_900_SS),$(READBACK_TOP_900_FF),$(READBACK_TOP_900_SIGNOFF)); \
	  status=$$?; cat $(READBACK)/900_top/check.log; exit $$status

# The bad inputs are the bank's slow and fast func_900 views swapped, and the
# top's slow func_900 view without the load port ld1_rdata[17].
check-900-views-bad:
	@rm -rf $(READBACK)/900_bad && mkdir -p $(READBACK)/900_bad/corner $(READBACK)/900_bad/port
	@$(call grade_readback,ssc_bank,$(READBACK)/900_bad/corner,$(READBACK_BANK_LEF),$(READBACK_BANK_900_FF),$(READBACK_BANK_900_SS),$(READBACK_BANK_900_SIGNOFF)) || true
	@checks/expect_failure.sh check-bank-900-views $(READBACK)/900_bad/corner/check.log
	python3 -B $(CHECKS_CASES)/view_edit.py $(READBACK_TOP_900_SS) $(READBACK)/900_bad/port/ssc_top_func_900_SS.lib --drop-pin 'ld1_rdata[17]'
	@$(call grade_readback,ssc_top,$(READBACK)/900_bad/port,$(READBACK_TOP_LEF),$(READBACK)/900_bad/port/ssc_top_func_900_SS.lib,$(READBACK_TOP_900_FF),$(READBACK_TOP_900_SIGNOFF)) || true
	@checks/expect_failure.sh check-top-900-views $(READBACK)/900_bad/port/check.log
