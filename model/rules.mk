# protocol models, run outside ci

MODEL_DIR := build/model
MODELS := region bank_pipeline bank_queue bank_pair
RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection stuttering
MODEL_TIMEOUT := 300

# each rule below, switched off, must make its model fail
region_RULES := WAIT_FOR_VERDICTS HOLD_MISS_ON_WRITEBACK L2_WRITEBACK_FIRST \
	L2_LINK_RESET SLEEP_AFTER_REGION SLEEP_AFTER_NEXT_REGION REGION_OP_FIRST
bank_pipeline_RULES := BYPASS_WRITE_BUFFER B1_SEES_REGION_OP B2_RECHECKS_SELECT \
	VICTIM_READS_SELECT REGION_OP_WAITS_FOR_OLDER MISS_WAITS_FOR_WRITEBACK \
	MISS_WAITS_FOR_STAGED_LINE SECOND_MISS_OTHER_SET SECOND_MISS_ALLOCATES \
	MISS_UNIT_YIELDS_TO_B1 INSTALL_AHEAD_OF_SECOND_MISS
bank_queue_RULES := READY_COUNTS_IN_FLIGHT READY_COUNTS_THIRD_EDGE BOUNDARY_HOLDS_WHEN_FULL \
	READY_LOW_ON_FLUSH QUIET_AFTER_TWO_LOW_CYCLES
bank_pair_RULES := OLDEST_FIRST GRANT_HEAD_ONLY READY_GATES_GRANT PORT_ACCEPTS_INTO_FREE_ENTRY \
	READY_COUNTS_IN_FLIGHT READY_COUNTS_THIRD_EDGE READY_TAKE_TERM BOUNDARY_HOLDS_WHEN_FULL

MODEL_FAULTS := $(foreach name,$(MODELS),$(addprefix $(name):,$($(name)_RULES)))

.PHONY: model model-faults

model: $(MODELS:%=$(MODEL_DIR)/%)
	@for name in $(MODELS); do \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  echo "$$name: $$(grep -h 'states,' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "$$name: failed (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODELS:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: model/%.m model/rules.mk
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rule=$${fault#*:}; \
	  variant=$(MODEL_DIR)/faults/$$name-$$rule; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" model/$$name.m > $$variant.m; \
	  if ! grep -q "^  $$rule: false;" $$variant.m; then \
	    echo "$$name $$rule: rule not found"; failed=1; continue; \
	  fi; \
	  rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m > /dev/null \
	    && cc -O2 -mcx16 -o $$variant $$variant.c -lpthread \
	    || { echo "$$name $$rule: build failed"; failed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $$variant.log; then \
	    message=$$(grep -h -A2 'error trace for' $$variant.log | tail -1); \
	    [ -n "$$message" ] || message=$$(grep -h 'violated\|not hit' $$variant.log | head -1); \
	    echo "$$name $$rule off: $$(echo "$$message" | sed 's/^[[:space:]]*//;s/:$$//')"; \
	  else \
	    echo "$$name $$rule off: no error found (exit $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
