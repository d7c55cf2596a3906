# ============================================================================
# signoff.mk  Every level from a clean checkout to GDS and sign-off
# ============================================================================
# Runs outside CI. Every step runs even after a failure, and the failures
# are the next work; signoff/pending lists what is open.

.PHONY: signoff signoff-lane signoff-top checks-top

SIGNOFF_STEPS := gds-lane views-lane signoff-lane checks-lane gds-top signoff-top checks-top

signoff:
	@scripts/ci_steps.sh $(SIGNOFF_STEPS)

signoff-lane:
	signoff run signoff/vcp_lane.toml

signoff-top:
	signoff run signoff/vcp_top.toml

checks-top: scan-top reset-top targets-top flat-top flat-top-refuses

# The targets are judged on the final layouts.
checks-lane: TARGET_LANE_LAYOUT = $(BUILD_DIR)/vcp_lane/17_final.odb
checks-top: TARGET_TOP_LAYOUT = $(BUILD_DIR)/vcp_top/16_final.odb
