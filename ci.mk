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
# Mutants join a level once its bench passes; both benches pass.
LANE_FUNCTION ?= lock,design,bench,coverage,mutants
TOP_FUNCTION  ?= lock,design,bench,coverage,mutants

function-lane:
	signoff run signoff/vcp_lane.toml --only $(LANE_FUNCTION) --out $(BUILD_DIR)/signoff/function_lane

function-top:
	signoff run signoff/vcp_top.toml --only $(TOP_FUNCTION) --out $(BUILD_DIR)/signoff/function_top
