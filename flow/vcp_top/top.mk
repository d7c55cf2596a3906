# ============================================================================
# top.mk  Top level synthesis, layout stages and checks
# ============================================================================

.PHONY: synth-top place-top report-top image-top gds-top views-top early-top early-top-placed

TOP          := $(BUILD_DIR)/vcp_top
TOP_SDC      := constraints/vcp_top_func.sdc constraints/vcp_top_common.sdc
TOP_RTL      ?=
TOP_RTL_FILES := $(or $(TOP_RTL),$(shell python3 scripts/design_files.py vcp_top))

# The routed lane's abstract and timing views, one a corner.
LANE_LEF     ?= $(LANE_VIEWS)/vcp_lane.lef
LANE_LIB     ?= $(LANE_VIEWS)/vcp_lane_ss.lib
LANE_LIB_TT  ?= $(LANE_VIEWS)/vcp_lane_tt.lib
LANE_LIB_FF  ?= $(LANE_VIEWS)/vcp_lane_ff.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The lane is never built into the top: its timing view is read where the
# lane flow has written one, and it is a black box otherwise.
TOP_BLOCK_LIBS = $(wildcard $(LANE_LIB))

$(TOP)/synth.stamp: FORCE
	$(call stamp,$@,tools/synth.tcl $(TOP_SDC) $(wildcard designs/vcp_top.json) $(TOP_RTL_FILES) $(TOP_BLOCK_LIBS))

$(TOP)/synth/netlist.v: $(TOP)/synth.stamp
	$(call synth_run,vcp_top,$(TOP)/synth,constraints/vcp_top_func.sdc,$(TOP_RTL),vcp_lane,$(TOP_BLOCK_LIBS))
	@cat $(TOP)/synth/cell_counts.txt

synth-top: $(TOP)/synth/netlist.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
TOP_STAGES := 1_floorplan 2_pins 3_power 4_scan_swap 5_global_place 6_scan_stitch 7_repair 8_detail_place
TOP_FLOW   := flow/common/setup.tcl flow/common/scan.tcl flow/vcp_top/settings.tcl $(TOP_SDC) \
              $(LANE_LEF) $(LANE_LIB) $(LANE_LIB_TT) $(LANE_LIB_FF)
TOP_ENV    := PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(TOP) FLOW_SDC=constraints/vcp_top_func.sdc \
              NETLIST=$(TOP)/synth/netlist.v LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) \
              LANE_LIB_TT=$(LANE_LIB_TT) LANE_LIB_FF=$(LANE_LIB_FF) \
              LANE_CLOCK_FIGURES=$(LANE_CLOCK_FIGURES)

# Pinned so that runs repeat exactly: pass 5 and every later pass were
# built with 8.
TOP_THREADS ?= 8
$(TOP)/synth/netlist.v $(TOP)/%.odb $(TOP)/reports/summary.txt: THREADS = $(TOP_THREADS)

# $(call top_stage,STAGE,INPUT): the stage's checkpoint from the one before.
define top_stage
$(TOP)/$(1).stamp: $(2) FORCE
	$$(call stamp,$$@,$(2) flow/vcp_top/$(1).tcl $(TOP_FLOW) $(TOP_STAGE_INPUTS_$(1)))

$(TOP)/$(1).odb: $(TOP)/$(1).stamp
	$$(call pnr_run,flow/vcp_top/$(1).tcl,$(TOP)/logs/$(1).log,$$(TOP_ENV))
endef

$(eval $(call top_stage,1_floorplan,$(TOP)/synth/netlist.v))
$(foreach index,2 3 4 5 6 7 8,$(eval $(call top_stage,$(word $(index),$(TOP_STAGES)),$(TOP)/$(word $(shell expr $(index) - 1),$(TOP_STAGES)).odb)))

$(TOP)/8_detail_place.def $(TOP)/8_detail_place.v: $(TOP)/8_detail_place.odb ;
$(TOP)/power_sources.toml: $(TOP)/3_power.odb ;

$(TOP)/reports.stamp: $(TOP)/8_detail_place.odb FORCE
	$(call stamp,$@,$< flow/vcp_top/9_reports.tcl flow/common/reports.tcl flow/common/setup.tcl $(TOP_SDC))

$(TOP)/reports/summary.txt: $(TOP)/reports.stamp
	$(call pnr_run,flow/vcp_top/9_reports.tcl,$(TOP)/logs/9_reports.log,$(TOP_ENV))
	@cat $@

place-top: $(TOP)/reports/summary.txt
report-top: $(TOP)/reports/summary.txt

# Picture of the placed top, drawn at twice its width and scaled down.
runs/vcp_top_placed.png: $(TOP)/8_detail_place.def flow/vcp_top/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(LANE_LEF) IMAGE_DEF=$< \
	    IMAGE_FILE=$(TOP)/placed_full.png IMAGE_WIDTH=2800 \
	    $(OPENROAD) -no_init -exit flow/vcp_top/image.tcl > $(TOP)/logs/image.log 2>&1 \
	    || { tail -20 $(TOP)/logs/image.log; exit 1; }
	convert $(TOP)/placed_full.png -resize 1400x $@

image-top: runs/vcp_top_placed.png

# ----------------------------------------------------------------------------
# Clock trees, routing and final layout
# ----------------------------------------------------------------------------
TOP_ROUTE_STAGES := 10_cts 11_cts_repair 11_shift_hold 12_global_route 13_antenna 14_detail_route 14_routed_repair \
                    14_retap_eco 14_vt_eco
# Inputs of a stage beyond the functional constraints and the flow scripts
TOP_STAGE_INPUTS_10_cts := flow/common/clock_balance.tcl $(LANE_CLOCK_FIGURES)
TOP_STAGE_INPUTS_11_shift_hold := constraints/vcp_top_shift.sdc
TOP_STAGE_INPUTS_14_detail_route := tools/layout_hooks.tcl
TOP_STAGE_INPUTS_14_routed_repair := tools/layout_hooks.tcl
TOP_STAGE_INPUTS_14_retap_eco := tools/layout_hooks.tcl
TOP_STAGE_INPUTS_14_vt_eco := tools/layout_hooks.tcl
TOP_ECO        := $(TOP)/eco
TOP_ECO_ENDS   := $(foreach corner,SS TT FF,$(TOP_ECO)/shift_hold_ends_$(corner).txt)

$(eval $(call top_stage,10_cts,$(TOP)/8_detail_place.odb flow/common/reports.tcl))
$(foreach index,2 3 4 5 6 7 8 9,$(eval $(call top_stage,$(word $(index),$(TOP_ROUTE_STAGES)),\
    $(TOP)/$(word $(shell expr $(index) - 1),$(TOP_ROUTE_STAGES)).odb flow/common/reports.tcl flow/common/route.tcl)))

# The ECO of shift-mode hold takes its ends from OpenSTA on OpenROAD's
# extraction of the routed layout after the setup ECOs, one corner a session, as sign-off reads
# the layout, and repairs them one corner after another
# (flow/vcp_top/14_shift_eco.tcl says why).
# These steps are redone when the content of their inputs changes, as the
# stages are: the stamp holds the hashes of the routed layout and the
# scripts, constraints and views that the ends depend on.
$(TOP)/14_vt_eco.def: $(TOP)/14_vt_eco.odb ;
$(TOP_ECO)/ends.stamp: $(TOP)/14_vt_eco.odb FORCE
	$(call stamp,$@,$(TOP)/14_vt_eco.odb scripts/eco_extract.tcl scripts/shift_hold_ends.tcl \
	    scripts/clock_gate_views.py constraints/vcp_top_shift.sdc constraints/vcp_top_common.sdc \
	    $(LANE_LEF) $(LANE_LIB) $(LANE_LIB_TT) $(LANE_LIB_FF) flow/common/setup.tcl flow/vcp_top/settings.tcl)
$(TOP_ECO)/routed.spef: $(TOP_ECO)/ends.stamp $(TOP)/14_vt_eco.def
	@mkdir -p $(TOP_ECO)
	$(TOP_ENV) ECO_DEF=$(TOP)/14_vt_eco.def ECO_SPEF=$@ $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit scripts/eco_extract.tcl \
	    > $(TOP_ECO)/extract.log 2>&1 || { tail -20 $(TOP_ECO)/extract.log; exit 1; }
TOP_ECO_SEQ := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(TOP_ECO)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(TOP_ECO)/liberty/%.lib: $(TOP_ECO)/ends.stamp
	@mkdir -p $(dir $@)
	python3 scripts/clock_gate_views.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@
$(TOP_ECO)/shift_hold_ends_%.txt: $(TOP_ECO)/routed.spef $(TOP_ECO_SEQ)
	$(TOP_ENV) ECO_DEF=$(TOP)/14_vt_eco.def ECO_SPEF=$< ECO_CORNER=$* ECO_MARGIN_PS=3 ECO_OUT=$@ \
	    ECO_LIB_DIR=$(TOP_ECO)/liberty \
	    $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit scripts/shift_hold_ends.tcl \
	    > $(TOP_ECO)/shift_hold_ends_$*.log 2>&1 || { tail -20 $(TOP_ECO)/shift_hold_ends_$*.log; exit 1; }
	@tail -1 $@

TOP_ECO_INPUTS := $(TOP)/14_vt_eco.odb $(TOP_ECO_ENDS) flow/vcp_top/14_shift_eco.tcl $(TOP_FLOW) \
                  flow/common/reports.tcl flow/common/route.tcl tools/layout_hooks.tcl constraints/vcp_top_shift.sdc
$(TOP)/14_shift_eco.stamp: $(TOP)/14_vt_eco.odb $(TOP_ECO_ENDS) FORCE
	$(call stamp,$@,$(TOP_ECO_INPUTS))
$(TOP)/14_shift_eco.odb: TOP_ENV += ECO_ENDS="$(TOP_ECO_ENDS)"
$(TOP)/14_shift_eco.odb: $(TOP)/14_shift_eco.stamp
	rm -f $(TOP)/reports/hold_buffers_shift_eco.txt
	$(foreach corner,FF TT SS,$(call pnr_run,flow/vcp_top/14_shift_eco.tcl,$(TOP)/logs/14_shift_eco_measure_$(corner).log,\
	    $(TOP_ENV) ECO_STEP=measure ECO_CORNER=$(corner) ECO_TARGETS=$(TOP_ECO)/targets_$(corner).txt) &&) true
	$(call pnr_run,flow/vcp_top/14_shift_eco.tcl,$(TOP)/logs/14_shift_eco_FF.log,\
	    $(TOP_ENV) ECO_STEP=repair ECO_CORNER=FF ECO_TARGETS=$(TOP_ECO)/targets_FF.txt ECO_FROM=14_vt_eco ECO_TO=14_shift_eco_ff)
	$(call pnr_run,flow/vcp_top/14_shift_eco.tcl,$(TOP)/logs/14_shift_eco_TT.log,\
	    $(TOP_ENV) ECO_STEP=repair ECO_CORNER=TT ECO_TARGETS=$(TOP_ECO)/targets_TT.txt ECO_FROM=14_shift_eco_ff ECO_TO=14_shift_eco_tt)
	$(call pnr_run,flow/vcp_top/14_shift_eco.tcl,$(TOP)/logs/14_shift_eco_SS.log,\
	    $(TOP_ENV) ECO_STEP=repair ECO_CORNER=SS ECO_TARGETS=$(TOP_ECO)/targets_SS.txt ECO_FROM=14_shift_eco_tt ECO_TO=14_shift_eco)

# A detailed route that ends with violations is kept as
# 14_detail_route_failed and stops the flow. TOP_ROUTE_SOURCE =
# 14_detail_route_failed takes such a route on to fill, final views and GDS,
# without the timing repair on the route, so that sign-off can judge a
# first pass whole. Its routing checks fail.
TOP_ROUTE_SOURCE ?= 14_shift_eco
$(eval $(call top_stage,15_fill,$(TOP)/$(TOP_ROUTE_SOURCE).odb))
$(eval $(call top_stage,16_final,$(TOP)/15_fill.odb flow/common/reports.tcl))
$(TOP)/15_fill.odb: TOP_ENV += ROUTE_SOURCE=$(TOP_ROUTE_SOURCE)
$(TOP)/14_detail_route_failed.odb:
	@echo "$@: run the detailed route stage first"; exit 1

$(TOP)/final.def $(TOP)/final.v: $(TOP)/16_final.odb ;

# The lane comes in as its own GDS. The kit ships the SRAMs as LEF views
# alone, so they stay empty cells, which the checks take as black boxes.
TOP_MEMORY_LEFS := $(foreach memory,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256,\
                   $(PLATFORM_DIR)/lef/$(memory).lef)
LANE_GDS ?= $(BUILD_DIR)/vcp_lane/final.gds

$(TOP)/final.gds: $(TOP)/final.def flow/common/stream_gds.py $(LANE_GDS)
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --top vcp_top --out $@ \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_LEFS) $(TOP_MEMORY_LEFS) $(LANE_LEF) \
	    --cells $(LANE_CELLS) --blocks $(LANE_GDS) --empty 'fake*' \
	    > $(TOP)/logs/stream_gds.log 2>&1 || { tail -20 $(TOP)/logs/stream_gds.log; exit 1; }
	@tail -1 $(TOP)/logs/stream_gds.log

# Picture of the routed top, drawn at twice its width and scaled down.
runs/vcp_top_layout.png: $(TOP)/final.def flow/vcp_top/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(LANE_LEF) IMAGE_DEF=$< \
	    IMAGE_FILE=$(TOP)/layout_full.png IMAGE_WIDTH=2800 \
	    $(OPENROAD) -no_init -exit flow/vcp_top/image.tcl > $(TOP)/logs/layout_image.log 2>&1 \
	    || { tail -20 $(TOP)/logs/layout_image.log; exit 1; }
	convert $(TOP)/layout_full.png -resize 1400x $@

gds-top: $(TOP)/final.gds runs/vcp_top_layout.png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
TOP_VIEWS      := $(TOP)/views
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/vcp_top,.gds .lef _ss.lib _tt.lib _ff.lib .v .spef _func.sdc _shift.sdc)
$(TOP_VIEWS)/%: THREADS = $(TOP_THREADS)

$(TOP_VIEWS)/vcp_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/vcp_top.v: $(TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The kit's extraction rules hold one RC set, so one SPEF serves every
# corner. A route with shorts or opens leaves no final.spef, and its views
# then take the parasitics of the route as drawn.
$(TOP_VIEWS)/vcp_top.spef: $(TOP)/16_final.odb flow/vcp_top/17_extract.tcl
	@mkdir -p $(@D)
	@if [ -f $(TOP)/final.spef ]; then cp $(TOP)/final.spef $@; else \
	    echo "views-top: no final.spef, so the route is extracted with its faults"; \
	    $(call pnr_run,flow/vcp_top/17_extract.tcl,$(TOP)/logs/17_extract.log,\
	        $(TOP_ENV) VIEW_SPEF=$@.new EXTRACT_OPTIONS="$(PNR_EXTRACT_FAULTS)") && mv $@.new $@; fi

# The abstract and one Liberty model a corner, with the lanes timed by
# their own views of that corner.
$(TOP)/views.stamp: $(TOP)/16_final.odb $(TOP_VIEWS)/vcp_top.spef $(LANE_LIB) $(LANE_LIB_TT) $(LANE_LIB_FF) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) flow/vcp_top/17_views.tcl flow/common/setup.tcl \
	    flow/vcp_top/settings.tcl constraints/vcp_top_views.sdc)

$(TOP_VIEWS)/vcp_top.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/vcp_top_$(corner).lib) &: $(TOP)/views.stamp
	$(foreach corner,SS TT FF,$(call pnr_run,flow/vcp_top/17_views.tcl,$(TOP)/logs/17_views_$(corner).log,\
	    $(TOP_ENV) VIEW_CORNER=$(corner) VIEW_DIR=$(TOP_VIEWS)) &&) true

# Each mode's constraints as sign-off reads them, in one file.
$(TOP_VIEWS)/vcp_top_func.sdc $(TOP_VIEWS)/vcp_top_shift.sdc: $(TOP_VIEWS)/vcp_top_%.sdc: \
    constraints/vcp_top_%.sdc constraints/vcp_top_common.sdc scripts/flatten_sdc.py
	@mkdir -p $(@D)
	python3 scripts/flatten_sdc.py $< --out $@

views-top: $(TOP_VIEW_FILES)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The constraints are judged on the synthesized netlist, which needs no lane
# views and no placed top. The lane is then timed by its routed views where
# they are built, and is a black box where they are not.
early-top: $(TOP)/synth/netlist.v
	signoff run signoff/vcp_top.toml --early $<

# The same on the placed top, which adds the tap rule.
early-top-placed: $(TOP)/8_detail_place.def
	signoff run signoff/vcp_top.toml --early $<
