# ==============================================================================
# model.mk  Murphi protocol model runs
# ==============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   := build/model
MODEL_NAMES   := messages pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

# ------------------------------------------------------------------------------
# Variants that must fail, as model:value:message
# ------------------------------------------------------------------------------

MODEL_VARIANTS := \
  messages:1:restored write pointer is not the message start; \
  messages:2:a legal message completes on an idle link; \
  messages:3:flit written over a held flit; \
  messages:4:a legal message completes on an idle link; \
  messages:5:flit with more than one action in the state table; \
  pipeline:1:slot written one edge after its last read; \
  pipeline:2:read of a slot that holds no flit; \
  pipeline:3:held flits within the stated bound; \
  pipeline:5:restored write pointer is not the message start

.PHONY: model model-variants $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# ------------------------------------------------------------------------------
# Checker build and run
# ------------------------------------------------------------------------------

# A run passes only when the checker exits 0 and reports no error. A time-out
# (exit 124) or any other exit fails the target.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v '^[[:space:]]*$$' $(MODEL_BUILD)/$*.log | grep -v 'thread [0-9]*:\|further liveness' | tail -n 12; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "$*: PASS"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Each variant is a copy of the model with VARIANT set. It passes only when
# the checker fails with the expected message.
model-variants:
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/variants
	@printf '%s\n' '$(MODEL_VARIANTS)' | tr ';' '\n' | sed 's/^ *//' | \
	while IFS=: read -r name value message; do \
	  base=$(MODEL_BUILD)/variants/$$name-$$value; \
	  sed 's/^\(  VARIANT *: \)0;/\1'"$$value"';/' $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "VARIANT *: $$value;" $$base.m || { echo "$$name $$value: FAIL, VARIANT not set"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	  cc -O2 -mcx16 -pthread -o $$base $$base.c || exit 1; \
	  status=0; timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF "$$message" $$base.log; then \
	    echo "$$name $$value: fails as expected ($$message)"; \
	  else \
	    echo "$$name $$value: FAIL, expected \"$$message\" (exit $$status)"; exit 1; \
	  fi; \
	done
