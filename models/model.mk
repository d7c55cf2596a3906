# ============================================================================
# model.mk  Protocol model runs
# ============================================================================

MODEL_BUILD   ?= build/models
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODEL_CPP     ?= cpp -x c -P -undef -nostdinc
MODEL_CC      ?= gcc -O2 -mcx16

MODELS := vcp_messages vcp_remap

# ----------------------------------------------------------------------------
# Faulty variants and the error each must stop on
# ----------------------------------------------------------------------------
MODEL_FAULTS := \
  vcp_messages.FAULT_RELEASE_EARLY \
  vcp_messages.FAULT_NO_HOLD \
  vcp_messages.FAULT_FLUSH_KEEPS_WINDOW \
  vcp_messages.FAULT_NO_FETCH_GATE \
  vcp_remap.FAULT_NO_HISTORY \
  vcp_remap.FAULT_ANY_WINDOW \
  vcp_remap.FAULT_FLUSH_AT_ONCE

expect_FAULT_RELEASE_EARLY      := primitive block released before its varyings were written
expect_FAULT_NO_HOLD            := vertex block slot overwritten before it was written out
expect_FAULT_FLUSH_KEEPS_WINDOW := primitive block released before its varyings were written
expect_FAULT_NO_FETCH_GATE      := deadlock
expect_FAULT_NO_HISTORY         := dense index differs from the sequential rule
expect_FAULT_ANY_WINDOW         := dense index differs from the sequential rule
expect_FAULT_FLUSH_AT_ONCE      := drained table matches the sequential rule

# ----------------------------------------------------------------------------
# Verifier build: preprocess, generate, compile
# ----------------------------------------------------------------------------
# $(1) verifier name, $(2) model, $(3) fault switch or empty, $(4) threads
model_build = \
  command -v rumur > /dev/null || { echo "$(1): rumur not found (apt package rumur)"; exit 1; }; \
  mkdir -p $(MODEL_BUILD) && \
  $(MODEL_CPP) $(if $(3),-D$(3)) models/$(2).m > $(MODEL_BUILD)/$(1).m && \
  rumur --threads $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m && \
  $(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread

.PHONY: model model-faults

model: $(addprefix model-,$(MODELS))

model-faults: $(addprefix fault-,$(MODEL_FAULTS))

# ----------------------------------------------------------------------------
# Model runs: no error, no deadlock, inside the time limit
# ----------------------------------------------------------------------------
model-%:
	@$(call model_build,$*,$*,,$(MODEL_THREADS))
	@timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, still running after $(MODEL_LIMIT) s, cut the model down"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL, see $(MODEL_BUILD)/$*.log"; \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$*.log | tail -1; exit 1; \
	fi; \
	echo "$*: pass, $$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"

# ----------------------------------------------------------------------------
# Fault runs: each variant must stop on its own error
# ----------------------------------------------------------------------------
# A variant that passes, runs out of time or stops on another error fails
# the target, because then the model no longer shows that fault. One thread
# keeps the search order, and so the first error found, the same every run.
fault-%:
	@$(call model_build,$(subst .,_,$*),$(basename $*),$(patsubst .%,%,$(suffix $*)),1)
	@log=$(MODEL_BUILD)/$(subst .,_,$*).log; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(subst .,_,$*) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -A2 "error trace for" $$log | grep -qF "$(expect_$(patsubst .%,%,$(suffix $*)))"; then \
	  echo "$*: fails as expected, stopped on: $(expect_$(patsubst .%,%,$(suffix $*)))"; \
	else \
	  echo "$*: FAIL, the fault was not found (exit $$status), see $$log"; exit 1; \
	fi
