# ============================================================================
# model.mk : build and run the protocol and pipeline models
# ============================================================================

MODEL_DIR       := model
MODEL_BUILD     := build/model
MODEL_THREADS   := 4
MODEL_TIME_LIMIT := 300
MODEL_NAMES     := dbu_msg dbu_pipe
RUMUR           ?= rumur
MODEL_CC        ?= cc

# each mutation is a model and a constant that turns one design rule off
MODEL_MUTATIONS := dbu_msg:WAKE_WITHHELD \
                   dbu_msg:DISARM_SEARCHES_SPILL \
                   dbu_pipe:SPILL_NEXT_STATE_SEARCH \
                   dbu_pipe:SPILL_ALLOCATION_IN_WB \
                   dbu_pipe:ROW_BYPASS \
                   dbu_pipe:SPILL_BYPASS

.PHONY: model model-mutants model-checker

# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

model-checker:
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur
	@command -v $(RUMUR) >/dev/null || { echo "MODEL FAIL: rumur is not installed"; exit 1; }

# Stuck states are deadlocks. A clock that stutters with no request is not.
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-checker
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Models as written must pass
# ----------------------------------------------------------------------------

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.bin > $$log 2>&1; code=$$?; \
	  summary=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log && [ -n "$$summary" ]; then \
	    echo "MODEL PASS $$name: $$summary"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "MODEL FAIL $$name: no result within $(MODEL_TIME_LIMIT) s"; status=1; \
	  else \
	    echo "MODEL FAIL $$name: exit $$code, see $$log"; \
	    grep -E 'failed|deadlock|error' $$log | head -3; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Each mutation must give a counterexample
# ----------------------------------------------------------------------------

model-mutants: | model-checker
	@mkdir -p $(MODEL_BUILD)/mutants
	@status=0; \
	for item in $(MODEL_MUTATIONS); do \
	  name=$${item%%:*}; constant=$${item#*:}; \
	  base=$(MODEL_BUILD)/mutants/$$name-$$constant; \
	  sed -E "s/^([[:space:]]*$$constant[[:space:]]*:[[:space:]]*)true;/\1false;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  if cmp -s $(MODEL_DIR)/$$name.m $$base.m; then \
	    echo "MUTANT FAIL $$name $$constant: constant not found"; status=1; continue; \
	  fi; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $$base.c $$base.m \
	    && $(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $$base.bin $$base.c -lpthread \
	    || { echo "MUTANT FAIL $$name $$constant: build failed"; status=1; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $$base.bin > $$base.log 2>&1; code=$$?; \
	  reason=$$(grep -E 'Assertion failed|invariant .* failed|deadlock|liveness' $$base.log | head -1 | sed -E 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: /assertion: /'); \
	  if [ $$code -eq 1 ] && [ -n "$$reason" ]; then \
	    echo "MUTANT CAUGHT $$name $$constant: $$reason"; \
	  else \
	    echo "MUTANT FAIL $$name $$constant: exit $$code, no counterexample"; status=1; \
	  fi; \
	done; \
	exit $$status
