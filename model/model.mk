# ============================================================================
# model.mk: protocol model checks
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := pwe_messages pwe_pipeline
MODEL_LIMIT   := 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
RUMUR_FLAGS   := --threads 1 --pack-state off --deadlock-detection stuck
MODEL_CFLAGS  := -O2 -mcx16 -std=c11

# Each switch removes one rule of the protocol. The checker must find an
# error in every variant, or the property that should catch it is too weak.
MODEL_MUTANTS := pwe_messages:DROP_PAST_END pwe_messages:CLEAR_POISON \
                 pwe_messages:OPEN_WAIT pwe_messages:SELF_VALID \
                 pwe_pipeline:OPEN_OVER_VALID pwe_pipeline:OPEN_OVER_WRITE \
                 pwe_pipeline:OPEN_OVER_PICK

.PHONY: model model-mutants model-tool

# ----------------------------------------------------------------------------
# Tool check
# ----------------------------------------------------------------------------

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not installed (apt-get install rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not installed"; exit 1; }

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when the verifier exits 0 and reports no error. A time-out
# exits 124 and fails.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $$log | tail -1); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$states, $$seconds s"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, time-out after $(MODEL_LIMIT) s"; status=1; \
	  else \
	    echo "model $$name: FAIL, exit $$code, see $$log"; \
	    grep -m3 -E 'failed|error|deadlock' $$log; status=1; \
	  fi; \
	done; \
	exit $$status

model-mutants: | model-tool
	@mkdir -p $(MODEL_BUILD)/mutants
	@status=0; \
	for mutant in $(MODEL_MUTANTS); do \
	  name=$${mutant%%:*}; switch=$${mutant##*:}; \
	  base=$(MODEL_BUILD)/mutants/$$name-$$switch; \
	  sed "s/^\( *$$switch *:\) true;/\1 false;/" $(MODEL_SOURCE)/$$name.m > $$base.m; \
	  if cmp -s $$base.m $(MODEL_SOURCE)/$$name.m; then \
	    echo "mutant $$name $$switch: FAIL, switch not found"; status=1; continue; \
	  fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --quiet --output $$base.c $$base.m || { status=1; continue; }; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_LIMIT) $$base > $$base.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && ! grep -q 'No error found' $$base.log; then \
	    echo "mutant $$name $$switch: caught, $$(grep -m1 -E 'failed|deadlock|undefined|range' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "mutant $$name $$switch: FAIL, not caught (exit $$code)"; status=1; \
	  fi; \
	done; \
	exit $$status
