# ============================================================================
# ci.mk  Steps of the integration run
# ============================================================================

.PHONY: ci function-lane function-top

CI_STEPS := function-lane function-top place-lane check-lane check-lane-refuses \
            equiv-lane early-lane early-top

ci:
	@scripts/ci_steps.sh $(CI_STEPS)

# ----------------------------------------------------------------------------
# Function: bench and mutants on the RTL
# ----------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,mutants

function-lane:
	signoff run signoff/vcp_lane.toml --only $(FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/function_lane

function-top:
	signoff run signoff/vcp_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/function_top
