# ============================================================================
# signoff.mk  Every level from a clean checkout to GDS and sign-off
# ============================================================================
# Runs outside CI. Every step runs even after a failure, and the failures
# are the next work; signoff/pending lists what is open.

.PHONY: signoff signoff-lane signoff-top checks-top

SIGNOFF_STEPS := gds-lane views-lane signoff-lane checks-lane gds-top views-top signoff-top checks-top

signoff:
	@scripts/ci_steps.sh $(SIGNOFF_STEPS)

# SIGNOFF_FLAGS passes options to both runs, e.g. --record or -j 4.
SIGNOFF_FLAGS ?=

signoff-lane:
	signoff run $(SIGNOFF_FLAGS) signoff/vcp_lane.toml

signoff-top:
	signoff run $(SIGNOFF_FLAGS) signoff/vcp_top.toml

checks-top: scan-top reset-top targets-top flat-top flat-top-refuses macros-top macros-top-refuses \
            feed-top feed-top-refuses

# The targets are judged on the final layouts, and the chains are shifted
# through the final netlists, with every buffer that the repairs put on them.
checks-lane: TARGET_LANE_LAYOUT = $(BUILD_DIR)/vcp_lane/17_final.odb
checks-lane: TARGET_LANE_SPEF = $(BUILD_DIR)/vcp_lane/final.spef
checks-top: TARGET_TOP_LAYOUT = $(BUILD_DIR)/vcp_top/16_final.odb
checks-top: TARGET_TOP_SPEF = $(BUILD_DIR)/vcp_top/final.spef
checks-top: SCAN_TOP_NETLIST = $(BUILD_DIR)/vcp_top/final.v
checks-top: SCAN_LANE_NETLIST = $(BUILD_DIR)/vcp_lane/final.v
checks-top: MACRO_TOP_LAYOUT = $(BUILD_DIR)/vcp_top/16_final.odb

# Where the flow's own extraction refuses a route with shorts, flat timing
# reads sign-off's extraction of the same layout. The kit has one set of RC
# rules, so its slow parasitics serve both corners.
TOP_SIGNOFF := $(BUILD_DIR)/signoff/vcp_top
checks-top: FLAT_TOP_SPEF = $(if $(wildcard $(BUILD_DIR)/vcp_top/final.spef),$(BUILD_DIR)/vcp_top/final.spef,$(TOP_SIGNOFF)/parasitics/SS.spef)
checks-top: FLAT_TOP_NETLIST = $(if $(wildcard $(BUILD_DIR)/vcp_top/final.spef),$(BUILD_DIR)/vcp_top/final.v,$(TOP_SIGNOFF)/layout/final.v)
