# ============================================================================
# Makefile  Cheaha-VCP build from RTL to routed levels
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
BUILD_DIR    ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

.PHONY: all synth-lane place-lane report-lane abstract-lane gds-lane views-lane views early-lane equiv-lane \
        check-lane check-lane-refuses versions FORCE
all: place-lane

versions:
	@$(tool_versions)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a step
# that depends on it runs again only for a change of content.
# $(call stamp,STAMP,INPUTS)
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Lane: synthesis
# ----------------------------------------------------------------------------
LANE     := $(BUILD_DIR)/vcp_lane
LANE_SDC := constraints/vcp_lane.sdc constraints/vcp_lane_base.sdc

# LANE_RTL may name the sources in place of designs/vcp_lane.json.
LANE_RTL ?=
LANE_RTL_FILES := $(or $(LANE_RTL),$(shell python3 scripts/design_files.py vcp_lane))
LANE_RTL_INC   := $(if $(LANE_RTL),,$(shell python3 scripts/design_files.py --inc vcp_lane))
LANE_RTL_ALL   := $(or $(LANE_RTL),$(shell python3 scripts/design_files.py --all vcp_lane))

$(LANE)/synth.stamp: FORCE
	$(call stamp,$@,tools/synth.tcl $(LANE_SDC) $(wildcard designs/vcp_lane.json) $(LANE_RTL_ALL))

$(LANE)/synth/netlist.v: $(LANE)/synth.stamp
	$(call synth_run,vcp_lane,$(LANE)/synth,constraints/vcp_lane.sdc,$(LANE_RTL))
	@cat $(LANE)/synth/cell_counts.txt

synth-lane: $(LANE)/synth/netlist.v

# ----------------------------------------------------------------------------
# Lane: layout stages
# ----------------------------------------------------------------------------
LANE_STAGES := 1_floorplan 2_pins 3_power 4_scan_swap 5_global_place 6_scan_stitch 7_repair 8_detail_place
LANE_FLOW   := flow/common/setup.tcl flow/common/scan.tcl flow/vcp_lane/settings.tcl $(LANE_SDC)
LANE_ENV    := PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(LANE) FLOW_SDC=constraints/vcp_lane.sdc \
               NETLIST=$(LANE)/synth/netlist.v

# $(call lane_stage,STAGE,INPUT): the stage's checkpoint from the one before.
define lane_stage
$(LANE)/$(1).stamp: $(2) FORCE
	$$(call stamp,$$@,$(2) flow/vcp_lane/$(1).tcl $(LANE_FLOW) $(LANE_STAGE_INPUTS_$(1)))

$(LANE)/$(1).odb: $(LANE)/$(1).stamp
	$$(call pnr_run,flow/vcp_lane/$(1).tcl,$(LANE)/logs/$(1).log,$$(LANE_ENV))
endef

$(eval $(call lane_stage,1_floorplan,$(LANE)/synth/netlist.v))
$(foreach index,2 3 4 5 6 7 8,$(eval $(call lane_stage,$(word $(index),$(LANE_STAGES)),$(LANE)/$(word $(shell expr $(index) - 1),$(LANE_STAGES)).odb)))

$(LANE)/8_detail_place.def $(LANE)/8_detail_place.v: $(LANE)/8_detail_place.odb ;

# Timing at SS under the functional mode, area and cell counts.
$(LANE)/reports.stamp: $(LANE)/8_detail_place.odb FORCE
	$(call stamp,$@,$< flow/vcp_lane/9_reports.tcl flow/common/reports.tcl flow/common/setup.tcl \
	    constraints/vcp_lane_func.sdc constraints/vcp_lane_base.sdc)

$(LANE)/reports/summary.txt: $(LANE)/reports.stamp
	$(call pnr_run,flow/vcp_lane/9_reports.tcl,$(LANE)/logs/9_reports.log,$(LANE_ENV))
	@cat $@

place-lane: $(LANE)/reports/summary.txt
report-lane: $(LANE)/reports/summary.txt

# Abstract and SS timing view for the top, from the placed lane.
$(LANE)/abstract.stamp: $(LANE)/8_detail_place.odb FORCE
	$(call stamp,$@,$< flow/vcp_lane/10_abstract.tcl flow/common/setup.tcl \
	    constraints/vcp_lane_views.sdc constraints/vcp_lane_base.sdc)

$(LANE)/vcp_lane.lef $(LANE)/vcp_lane_ss.lib &: $(LANE)/abstract.stamp
	$(call pnr_run,flow/vcp_lane/10_abstract.tcl,$(LANE)/logs/10_abstract.log,$(LANE_ENV))

abstract-lane: $(LANE)/vcp_lane.lef $(LANE)/vcp_lane_ss.lib

# ----------------------------------------------------------------------------
# Lane: clock tree, routing and final layout
# ----------------------------------------------------------------------------
LANE_ROUTE_STAGES := 11_cts 12_cts_repair 13_global_route 14_antenna 15_detail_route 16_fill 17_final
# Inputs of a stage beyond its predecessor, the flow scripts and the reports
LANE_STAGE_INPUTS_15_detail_route := tools/layout_hooks.tcl
LANE_STAGE_INPUTS_11_cts := flow/common/clock_balance.tcl

$(eval $(call lane_stage,11_cts,$(LANE)/8_detail_place.odb flow/common/reports.tcl))
$(foreach index,2 3 4 5 6 7,$(eval $(call lane_stage,$(word $(index),$(LANE_ROUTE_STAGES)),\
    $(LANE)/$(word $(shell expr $(index) - 1),$(LANE_ROUTE_STAGES)).odb flow/common/reports.tcl)))

$(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef: $(LANE)/17_final.odb ;
# The lane's clock latency at each corner, which the top's clk_core balancing
# counts at the lane pins.
LANE_CLOCK_FIGURES := $(LANE)/reports/clock_tree_final.txt
$(LANE_CLOCK_FIGURES): $(LANE)/17_final.odb ;

LANE_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
OPENROAD   ?= openroad

$(LANE)/final.gds: $(LANE)/final.def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --top vcp_lane --out $@ \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_LEFS) --cells $(LANE_CELLS) \
	    > $(LANE)/logs/stream_gds.log 2>&1 || { tail -20 $(LANE)/logs/stream_gds.log; exit 1; }
	@tail -1 $(LANE)/logs/stream_gds.log

runs/vcp_lane_layout.png: $(LANE)/final.def flow/common/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=1200 \
	    $(OPENROAD) -no_init -exit flow/common/layout_image.tcl > $(LANE)/logs/layout_image.log 2>&1 \
	    || { tail -20 $(LANE)/logs/layout_image.log; exit 1; }

gds-lane: $(LANE)/final.gds runs/vcp_lane_layout.png

# Hand-off views: the routed abstract and one Liberty model a corner.
LANE_VIEWS := $(LANE)/views

$(LANE)/views.stamp: $(LANE)/17_final.odb FORCE
	$(call stamp,$@,$< $(LANE)/final.spef flow/vcp_lane/18_views.tcl flow/common/setup.tcl \
	    constraints/vcp_lane_views.sdc constraints/vcp_lane_base.sdc)

$(LANE_VIEWS)/vcp_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS)/vcp_lane_$(corner).lib) &: $(LANE)/views.stamp
	$(foreach corner,SS TT FF,$(call pnr_run,flow/vcp_lane/18_views.tcl,$(LANE)/logs/18_views_$(corner).log,\
	    $(LANE_ENV) VIEW_CORNER=$(corner) VIEW_DIR=$(LANE_VIEWS)) &&) true

# Layout, netlist and parasitics as the final stage left them. The kit's
# extraction rules hold one RC set, so one SPEF serves every corner.
$(LANE_VIEWS)/vcp_lane.gds: $(LANE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(LANE_VIEWS)/vcp_lane.v: $(LANE)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(LANE_VIEWS)/vcp_lane.spef: $(LANE)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints as sign-off reads them, in one file.
$(LANE_VIEWS)/vcp_lane_func.sdc $(LANE_VIEWS)/vcp_lane_shift.sdc: $(LANE_VIEWS)/vcp_lane_%.sdc: \
    constraints/vcp_lane_%.sdc constraints/vcp_lane_base.sdc scripts/flatten_sdc.py
	@mkdir -p $(@D)
	python3 scripts/flatten_sdc.py $< --out $@

LANE_VIEW_FILES := $(addprefix $(LANE_VIEWS)/vcp_lane,.gds .lef _ss.lib _tt.lib _ff.lib .v .spef _func.sdc _shift.sdc)

views-lane: $(LANE_VIEW_FILES)

# ----------------------------------------------------------------------------
# Lane: checks
# ----------------------------------------------------------------------------
early-lane: $(LANE)/8_detail_place.def
	signoff run signoff/vcp_lane.toml --early $<

equiv-lane: $(LANE)/8_detail_place.v
	$(call equiv_run,vcp_lane,$<,$(LANE)/synth/stages,$(LANE)/equiv,$(LANE_RTL_FILES),clk_sc clk_core scan_clk,$(LANE_RTL_INC),$(LANE)/synth.stamp)

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR)

check-lane: $(LANE)/8_detail_place.odb
	$(call pnr_run,scripts/check_floorplan.tcl,$(LANE)/logs/check_floorplan.log,\
	    CHECK_LAYOUT=$< CHECK_SETTINGS=flow/vcp_lane/settings.tcl $(CHECK_ENV))
	@grep -E '^(MISS|floorplan check|utilization|pins|scan chain)' $(LANE)/logs/check_floorplan.log

# The check must refuse a lane with wrong sides, layers, outline and chain.
check-lane-refuses:
	@mkdir -p $(LANE)/logs
	@if CHECK_LAYOUT=tests/cases/lane_floorplan_bad/lane.def \
	    CHECK_SETTINGS=tests/cases/lane_floorplan_bad/settings.tcl $(CHECK_ENV) \
	    $(PNR) -no_init -exit scripts/check_floorplan.tcl > $(LANE)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check-lane-refuses: the floorplan check passed a bad lane"; exit 1; fi
	@grep -q '^floorplan check: FAIL' $(LANE)/logs/check_floorplan_bad.log \
	    || { echo "check-lane-refuses: the check ended without a verdict"; tail -5 $(LANE)/logs/check_floorplan_bad.log; exit 1; }
	@grep -c '^MISS' $(LANE)/logs/check_floorplan_bad.log | sed 's/^/check-lane-refuses: bad lane refused with /; s/$$/ misses/'

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
-include flow/vcp_top/top.mk
include scripts/checks.mk

views: views-lane views-top

-include ci.mk
-include models/model.mk
-include signoff.mk
