# ============================================================================
# checks.mk  Scan shift, reset and layout target checks
# ============================================================================

include tools/checks.mk

.PHONY: scan-lane scan-top scan-lane-refuses reset-lane reset-top reset-lane-refuses \
        targets-lane targets-top targets-lane-refuses checks-lane flat-top flat-top-refuses \
        band-cuts band-cuts-refuses macros-top macros-top-refuses feed-top feed-top-refuses

CHECKS     ?= $(BUILD_DIR)/checks
export PYTHONDONTWRITEBYTECODE := 1
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
              $(PLATFORM_DIR)/verilog/stdcell/empty.v
LANES      := 0 1 2 3 4 5 6 7

# The SRAMs' own models, which the top's netlist instantiates
SRAM_MODELS := $(sort $(wildcard rtl/models/*.sv))

# The checks read what the layout flow left in the build folder and build
# nothing themselves, so a missing netlist or layout fails the check.
SCAN_LANE_NETLIST  ?= $(BUILD_DIR)/vcp_lane/8_detail_place.v
SCAN_TOP_NETLIST   ?= $(BUILD_DIR)/vcp_top/8_detail_place.v
RESET_LANE_NETLIST ?= $(BUILD_DIR)/vcp_lane/synth/netlist.v
TARGET_LANE_LAYOUT ?= $(BUILD_DIR)/vcp_lane/8_detail_place.odb
TARGET_LANE_PLACED ?= $(BUILD_DIR)/vcp_lane/8_detail_place.odb
TARGET_TOP_LAYOUT  ?= $(BUILD_DIR)/vcp_top/8_detail_place.odb
# Parasitics of a routed layout; without them the wires are estimated from
# the placement, as on a placed layout.
TARGET_LANE_SPEF   ?=
TARGET_TOP_SPEF    ?=

checks-lane: scan-lane reset-lane targets-lane

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Shift mode with every reset released; the clock muxes select scan_clk.
LANE_SHIFT := scan_mode=1 scan_en=1 rst_sc_n=1 rst_core_n=1
TOP_SHIFT  := scan_mode=1 scan_en=1 rst_core_n=1 rst_cfg_n=1 $(foreach lane,$(LANES),rst_sc$(lane)_n=1)

# $(call scan_shift,DIR,LEVEL,SETTINGS,NETLISTS): the chains' trace, then the
# shift; the simulator's exit 124 is the time-out.
scan_shift = rm -rf $(1) && mkdir -p $(1) \
	&& python3 scripts/scan_chains.py --top $(2) --out $(1) $(addprefix --set ,$(3)) $(4) | tee $(1)/chains.txt \
	&& printf '%s\n' $(abspath $(KIT_MODELS) $(SRAM_MODELS)) +incdir+$(abspath $(1)) $(abspath scripts/scan_shift_tb.sv) \
	    | cat $(1)/netlists.f - > $(1)/files.f \
	&& { $(call check_sim,$(1)/files.f,scan_shift_tb,$(1)/sim.log) || { echo "simulator exit $$?"; false; }; } \
	&& grep '^scan shift: PASS' $(1)/sim.log

scan-lane:
	@$(call scan_shift,$(CHECKS)/scan_lane,vcp_lane,$(LANE_SHIFT),$(SCAN_LANE_NETLIST)) \
	    || { tail -12 $(CHECKS)/scan_lane/sim.log 2>/dev/null; echo "scan-lane: FAIL"; exit 1; }

scan-top:
	@$(call scan_shift,$(CHECKS)/scan_top,vcp_top,$(TOP_SHIFT),$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)) \
	    || { tail -12 $(CHECKS)/scan_top/sim.log 2>/dev/null; echo "scan-top: FAIL"; exit 1; }

# Two broken copies of the lane netlist: swapped scan inputs must stop the
# trace, and a scan enable tied low must fail the shift.
scan-lane-refuses:
	@mkdir -p $(CHECKS)/scan_bad
	@python3 scripts/scan_break.py swap $(SCAN_LANE_NETLIST) $(CHECKS)/scan_bad/swap.v
	@if ( $(call scan_shift,$(CHECKS)/scan_bad/swap,vcp_lane,$(LANE_SHIFT),$(CHECKS)/scan_bad/swap.v) ) \
	    > $(CHECKS)/scan_bad/swap.log 2>&1; then echo "scan-lane-refuses: swapped scan inputs passed"; exit 1; fi
	@grep -E 'loops|on no chain|feeds' $(CHECKS)/scan_bad/swap.log \
	    || { echo "scan-lane-refuses: the trace failed for another reason"; tail -5 $(CHECKS)/scan_bad/swap.log; exit 1; }
	@python3 scripts/scan_break.py enable $(SCAN_LANE_NETLIST) $(CHECKS)/scan_bad/enable.v
	@if ( $(call scan_shift,$(CHECKS)/scan_bad/enable,vcp_lane,$(LANE_SHIFT),$(CHECKS)/scan_bad/enable.v) ) \
	    > $(CHECKS)/scan_bad/enable.log 2>&1; then echo "scan-lane-refuses: a scan enable tied low passed"; exit 1; fi
	@grep -m2 '^MISMATCH' $(CHECKS)/scan_bad/enable/sim.log \
	    || { echo "scan-lane-refuses: the shift failed without a mismatch"; tail -5 $(CHECKS)/scan_bad/enable.log; exit 1; }
	@echo "scan-lane-refuses: both broken chains refused"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# Clock half periods in ps; scan_clk stays low in the functional mode.
LANE_RESET := --clock clk_sc=400 --clock clk_core=469 --reset rst_sc_n --reset rst_core_n \
              $(addprefix --check ,vtx_ready tri_valid tri_reset cfg_ready cnt_value)
TOP_RESET  := --clock clk_core=469 $(foreach lane,$(LANES),--clock clk_sc$(lane)=400 --reset rst_sc$(lane)_n) \
              --reset rst_core_n --reset rst_cfg_n \
              $(addprefix --check ,$(foreach lane,$(LANES),vtx$(lane)_ready) vfetch_valid attr_ready \
                  pb_awvalid pb_wvalid pb_bready tdesc_valid lite_awready lite_wready lite_bvalid \
                  lite_arready lite_rvalid lite_phase)
TOP_MODELS := $(wildcard rtl/models/*.sv)

# $(call reset_run,DIR,LEVEL,ARGUMENTS,SOURCES)
reset_run = rm -rf $(1) && mkdir -p $(1) \
	&& python3 scripts/reset_bench.py --top $(2) --out $(1) $(3) $(4) \
	&& printf '%s\n' $(abspath $(KIT_MODELS)) | cat - $(1)/sources.f > $(1)/files.f \
	&& { $(call check_sim,$(1)/files.f,reset_tb,$(1)/sim.log) || { echo "simulator exit $$?"; false; }; }; \
	sed -n '/^output/,/^reset check/p' $(1)/sim.log; grep -q '^reset check: PASS' $(1)/sim.log

reset-lane:
	@$(call reset_run,$(CHECKS)/reset_lane_rtl,vcp_lane,$(LANE_RESET),$(LANE_RTL_FILES)) \
	    || { echo "reset-lane: FAIL on the RTL"; exit 1; }
	@$(call reset_run,$(CHECKS)/reset_lane_netlist,vcp_lane,$(LANE_RESET),$(RESET_LANE_NETLIST)) \
	    || { echo "reset-lane: FAIL on the netlist"; exit 1; }

reset-top:
	@$(call reset_run,$(CHECKS)/reset_top_rtl,vcp_top,$(TOP_RESET),$(TOP_RTL_FILES) $(TOP_MODELS)) \
	    || { echo "reset-top: FAIL on the RTL"; exit 1; }

# The lane RTL with the reset of tri_valid taken out must fail.
reset-lane-refuses:
	@rm -rf $(CHECKS)/reset_bad && mkdir -p $(CHECKS)/reset_bad
	@cp -r rtl $(CHECKS)/reset_bad/
	@patch -d $(CHECKS)/reset_bad -p1 --quiet < tests/cases/lane_reset_removed/vcp_lane_queue.patch
	@if ( $(call reset_run,$(CHECKS)/reset_bad/run,vcp_lane,$(LANE_RESET),$(addprefix $(CHECKS)/reset_bad/,$(LANE_RTL_FILES))) ) \
	    > $(CHECKS)/reset_bad/run.log 2>&1; then echo "reset-lane-refuses: a register without reset passed"; exit 1; fi
	@grep -E '^tri_valid +[1-9]' $(CHECKS)/reset_bad/run.log \
	    || { echo "reset-lane-refuses: failed, but not on tri_valid"; tail -5 $(CHECKS)/reset_bad/run.log; exit 1; }
	@echo "reset-lane-refuses: the lane without the tri_valid reset refused"

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------
# The SRAMs have one typical view, read at both corners, so the top's clock
# figures at its macros are estimates.
TOP_MEMORIES := fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256
TOP_LIBS_ss  := $(BUILD_DIR)/vcp_lane/views/vcp_lane_ss.lib \
                $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
TOP_LIBS_ff  := $(BUILD_DIR)/vcp_lane/views/vcp_lane_ff.lib \
                $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# $(call targets_run,LEVEL,LAYOUT,SDC,LIBS_SS,LIBS_FF,PLACED,SPEF): both
# corners, failing if either misses or ends without a verdict. A PLACED
# layout other than LAYOUT adds a run on its outline and utilization alone.
# SPEF, where given, holds LAYOUT's extracted parasitics.
define targets_run
	@mkdir -p $(CHECKS)/targets
	@status=0; for run in $(if $(filter-out $(2),$(6)),placed) ss ff; do \
	    log=$(CHECKS)/targets/$(1)_$$run.log; \
	    layout=$(2); corner=$$run; outline=0; hold=$(CHECKS)/targets/$(1)_$${run}_hold.txt; spef=$(7); \
	    [ $$run = placed ] && { layout=$(6); corner=ss; outline=1; hold=; spef=; }; \
	    libs="$(4)"; [ $$corner = ff ] && libs="$(5)"; \
	    $(call check_pnr,scripts/check_targets.tcl,$$log,TARGET_LEVEL=$(1) TARGET_LAYOUT=$$layout TARGET_SDC=$(3) \
	        TARGET_CORNER=$$corner TARGET_LIBS="$$libs" TARGET_OUTLINE_ONLY=$$outline TARGET_HOLD_LIST=$$hold \
	        TARGET_SPEF=$$spef \
	        PLATFORM_DIR=$(PLATFORM_DIR)) || status=1; \
	    sed -n '/^targets:/,$$p' $$log | grep -v '^\['; \
	    grep -q '^targets: PASS' $$log || { status=1; grep -q '^targets: FAIL' $$log || tail -5 $$log; }; \
	done; exit $$status
endef

targets-lane:
	$(call targets_run,vcp_lane,$(TARGET_LANE_LAYOUT),constraints/vcp_lane.sdc,,,$(TARGET_LANE_PLACED),$(TARGET_LANE_SPEF))

targets-top:
	$(call targets_run,vcp_top,$(TARGET_TOP_LAYOUT),constraints/vcp_top_func.sdc,$(TOP_LIBS_ss),$(TOP_LIBS_ff),,$(TARGET_TOP_SPEF))

# $(call targets_refused,NAME,DEF,PATTERN,WHAT): the placed lane broken as
# NAME must fail, and on the line that PATTERN finds.
define targets_refused
	@$(call check_pnr,scripts/check_targets.tcl,$(CHECKS)/targets_bad/$(1).log,TARGET_LEVEL=vcp_lane \
	    TARGET_LAYOUT=$(2) TARGET_SDC=constraints/vcp_lane.sdc TARGET_CORNER=ss \
	    PLATFORM_DIR=$(PLATFORM_DIR)) && { echo "targets-lane-refuses: $(4) passed"; exit 1; } || true
	@grep -E '$(3)' $(CHECKS)/targets_bad/$(1).log \
	    || { echo "targets-lane-refuses: $(4) failed for another reason"; tail -5 $(CHECKS)/targets_bad/$(1).log; exit 1; }
endef

# The placed lane with every cell made SLVT must miss the SLVT share, and
# with a second copy of every logic cell beside the first it must miss the
# utilization.
TARGET_LANE_DEF := $(TARGET_LANE_PLACED:.odb=.def)

targets-lane-refuses:
	@mkdir -p $(CHECKS)/targets_bad
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/{/ TAPCELL/!s/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /}' $(TARGET_LANE_DEF) \
	    > $(CHECKS)/targets_bad/lane_slvt.def
	$(call targets_refused,lane_slvt,$(CHECKS)/targets_bad/lane_slvt.def,^slvt_pct .*MISS,an all-SLVT lane)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    { print } inside && /^ +- / && !/ (TAPCELL|FILLER|DECAP)/ { sub(/- [^ ]+/, "&_copy"); print }' \
	    $(TARGET_LANE_DEF) > $(CHECKS)/targets_bad/lane_doubled.def
	$(call targets_refused,lane_doubled,$(CHECKS)/targets_bad/lane_doubled.def,^utilization_placed_pct .*MISS,a lane with every cell doubled)
	@echo "targets-lane-refuses: the all-SLVT and the doubled lane refused"

# ----------------------------------------------------------------------------
# Flat timing of the top
# ----------------------------------------------------------------------------
# The routed top and the routed lane, read flat with every lane copy under
# its instance, in OpenSTA (scripts/flat_timing.tcl says why). An empty
# FLAT_TOP_SPEF estimates the top's wires from the placed layout, and the
# check then fails. The four sessions run side by side, about 4.6 GB and
# 11 minutes each on the release 1.2 layout.
STA               ?= sta
FLAT_DIR          ?= $(BUILD_DIR)/flat
FLAT_TOP_NETLIST  ?= $(BUILD_DIR)/vcp_top/final.v
FLAT_TOP_SPEF     ?= $(BUILD_DIR)/vcp_top/final.spef
FLAT_TOP_LAYOUT   ?= $(BUILD_DIR)/vcp_top/8_detail_place.odb
FLAT_LANE_NETLIST ?= $(BUILD_DIR)/vcp_lane/final.v
FLAT_LANE_SPEF    ?= $(BUILD_DIR)/vcp_lane/final.spef
FLAT_SDC_func     := constraints/vcp_top_func.sdc constraints/vcp_top_flat.sdc
FLAT_SDC_shift    := constraints/vcp_top_shift.sdc
FLAT_RUNS         := ss_func ss_shift ff_func ff_shift
FLAT_BAD_SDC      := tests/cases/flat_timing_bad/vcp_top_func.sdc constraints/vcp_top_flat.sdc
FLAT_SLOW_LANE    := $(FLAT_SDC_func) tests/cases/flat_timing_bad/slow_lane3.sdc
FLAT_LATE_SRAM    := $(FLAT_SDC_func) tests/cases/flat_timing_bad/late_sram.sdc
FLAT_LANE_ENTRIES := $(FLAT_SDC_func) tests/cases/flat_timing_bad/late_sc3.sdc tests/cases/flat_timing_bad/lost_sc5.sdc
FLAT_SEQ          := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(FLAT_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

flat-top flat-top-refuses: CHECK_TIMEOUT = 1500

# $(call check_sta,SCRIPT,LOG,ENVIRONMENT)
check_sta = $(3) timeout $(CHECK_TIMEOUT) $(STA) -no_init -exit $(1) > $(2) 2>&1

# Run-time copies of the kit's sequential views with the clock gates' open
# arcs unconditional (scripts/clock_gate_views.py).
$(FLAT_DIR)/liberty/%.lib: scripts/clock_gate_views.py
	@mkdir -p $(dir $@)
	python3 scripts/clock_gate_views.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

# $(call flat_estimate,DIR): sets top_spef and estimate for the sessions.
flat_estimate = top_spef="$(FLAT_TOP_SPEF)"; estimate=0; \
	if [ -z "$$top_spef" ]; then \
	    echo "FLAT_TOP_SPEF is empty: the top's wires are estimated from $(FLAT_TOP_LAYOUT), which cannot pass"; \
	    top_spef=$(1)/top_estimate.spef; estimate=1; \
	    $(call check_pnr,scripts/flat_estimate.tcl,$(1)/estimate.log,PLATFORM_DIR=$(PLATFORM_DIR) \
	        FLAT_TOP_LAYOUT=$(FLAT_TOP_LAYOUT) FLAT_ESTIMATE_SPEF=$$top_spef) || tail -3 $(1)/estimate.log; \
	fi

# $(call flat_session,DIR,SDC,LANES): the corner and mode that the shell's
# $run names (such as ss_func); the exit status is kept for the verdict.
flat_session = $(call check_sta,scripts/flat_timing.tcl,$(1)/$$run.log,PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLAT_SEQ_DIR=$(FLAT_DIR)/liberty \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef FLAT_TOP_ESTIMATE=$$estimate \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_LANES="$(3)" \
	    FLAT_SDC="$(2)" FLAT_CORNER=$${run%_*} FLAT_MODE=$${run#*_} FLAT_REPORT=$(1)/$$run.txt); \
	echo $$? > $(1)/$$run.rc

flat-top: $(FLAT_SEQ)
	@rm -rf $(FLAT_DIR)/runs && mkdir -p $(FLAT_DIR)/runs
	@$(call flat_estimate,$(FLAT_DIR)/runs); \
	for run in $(FLAT_RUNS); do \
	    sdc="$(FLAT_SDC_func)"; [ $${run#*_} = shift ] && sdc="$(FLAT_SDC_shift)"; \
	    ( $(call flat_session,$(FLAT_DIR)/runs,$$sdc,) ) & \
	done; wait; \
	python3 scripts/flat_timing.py --dir $(FLAT_DIR)/runs $(FLAT_RUNS) | tee $(FLAT_DIR)/runs/summary.txt

# At SS in the functional mode, clk_core at 400 ps must fail on setup, and
# the lane parasitics left out of u_lane5 must fail on its annotation, and
# lane 3's clock cells 50% slower must fail on clk_core's skew across the
# levels, and a late branch to one SRAM must fail on that SRAM's lead. In
# one more session, lane 3's clk_sc mux made late must fail on clk_sc3, and
# lane 5's clk_sc entry cut must fail for want of lane 5's registers. The
# first run's report without its timer line must fail as one that OpenSTA
# did not write. At most four sessions run at once, for memory.
flat-top-refuses: $(FLAT_SEQ)
	@rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad/period $(FLAT_DIR)/bad/lane5 $(FLAT_DIR)/bad/slow \
	    $(FLAT_DIR)/bad/sram $(FLAT_DIR)/bad/entries $(FLAT_DIR)/bad/timer
	@$(call flat_estimate,$(FLAT_DIR)/bad); run=ss_func; \
	( $(call flat_session,$(FLAT_DIR)/bad/period,$(FLAT_BAD_SDC),) ) & \
	( $(call flat_session,$(FLAT_DIR)/bad/lane5,$(FLAT_SDC_func),0 1 2 3 4 6 7) ) & \
	( $(call flat_session,$(FLAT_DIR)/bad/slow,$(FLAT_SLOW_LANE),) ) & \
	( $(call flat_session,$(FLAT_DIR)/bad/sram,$(FLAT_LATE_SRAM),) ) & \
	wait; \
	( $(call flat_session,$(FLAT_DIR)/bad/entries,$(FLAT_LANE_ENTRIES),) ); \
	if python3 scripts/flat_timing.py --dir $(FLAT_DIR)/bad/period ss_func > $(FLAT_DIR)/bad/period.txt; then \
	    echo "flat-top-refuses: clk_core at 400 ps passed"; exit 1; fi; \
	grep -E '^ +setup -' $(FLAT_DIR)/bad/period.txt \
	    || { echo "flat-top-refuses: clk_core at 400 ps failed, but not on setup"; tail -3 $(FLAT_DIR)/bad/period.txt; exit 1; }; \
	if python3 scripts/flat_timing.py --dir $(FLAT_DIR)/bad/lane5 ss_func > $(FLAT_DIR)/bad/lane5.txt; then \
	    echo "flat-top-refuses: u_lane5 without parasitics passed"; exit 1; fi; \
	grep -E 'not read for u_lane5|u_lane5 has [1-9]' $(FLAT_DIR)/bad/lane5.txt \
	    || { echo "flat-top-refuses: u_lane5 without parasitics failed, but not on them"; tail -3 $(FLAT_DIR)/bad/lane5.txt; exit 1; }; \
	if python3 scripts/flat_timing.py --dir $(FLAT_DIR)/bad/slow ss_func > $(FLAT_DIR)/bad/slow.txt; then \
	    echo "flat-top-refuses: lane 3's slow clock passed"; exit 1; fi; \
	grep -E '^ +clk_core skew [0-9.]+ ps over 100' $(FLAT_DIR)/bad/slow.txt \
	    || { echo "flat-top-refuses: lane 3's slow clock failed, but not on clk_core skew"; tail -3 $(FLAT_DIR)/bad/slow.txt; exit 1; }; \
	if python3 scripts/flat_timing.py --dir $(FLAT_DIR)/bad/sram ss_func > $(FLAT_DIR)/bad/sram.txt; then \
	    echo "flat-top-refuses: the late SRAM branch passed"; exit 1; fi; \
	grep -E 'SRAM clock \S+u_vid_banks.g_bank.1..u_bank.u_macro/clk lags' $(FLAT_DIR)/bad/sram.txt \
	    || { echo "flat-top-refuses: the late SRAM branch failed, but not on its lead"; tail -3 $(FLAT_DIR)/bad/sram.txt; exit 1; }; \
	if python3 scripts/flat_timing.py --dir $(FLAT_DIR)/bad/entries ss_func > $(FLAT_DIR)/bad/entries.txt; then \
	    echo "flat-top-refuses: the late and the cut lane clk_sc entries passed"; exit 1; fi; \
	grep -E '^ +clk_sc3 skew [0-9.]+ ps over 80' $(FLAT_DIR)/bad/entries.txt \
	    || { echo "flat-top-refuses: lane 3's late clk_sc entry failed, but not on clk_sc3"; tail -3 $(FLAT_DIR)/bad/entries.txt; exit 1; }; \
	grep -E '^ +no clk_sc5 sinks in u_lane5' $(FLAT_DIR)/bad/entries.txt \
	    || { echo "flat-top-refuses: lane 5's cut clk_sc entry failed, but not on its registers"; tail -3 $(FLAT_DIR)/bad/entries.txt; exit 1; }; \
	cp $(FLAT_DIR)/bad/period/ss_func.log $(FLAT_DIR)/bad/period/ss_func.rc $(FLAT_DIR)/bad/timer/; \
	grep -v '^timer ' $(FLAT_DIR)/bad/period/ss_func.txt > $(FLAT_DIR)/bad/timer/ss_func.txt; \
	python3 scripts/flat_timing.py --dir $(FLAT_DIR)/bad/timer ss_func > $(FLAT_DIR)/bad/timer.txt; \
	grep -E 'names no timer' $(FLAT_DIR)/bad/timer.txt \
	    || { echo "flat-top-refuses: a report without its timer line was not refused for it"; tail -3 $(FLAT_DIR)/bad/timer.txt; exit 1; }; \
	echo "flat-top-refuses: clk_core at 400 ps, u_lane5 without parasitics, lane 3's slow clock, a late SRAM branch, lane clk_sc entries late and cut, and a report of no named timer refused"

# ----------------------------------------------------------------------------
# Band cut lines
# ----------------------------------------------------------------------------
# Nets across cut lines of the top's band against the free horizontal
# tracks there, from a placed or globally routed top. A DEF layout also
# needs the lane's LEF. An empty BAND_CUTS_LOG leaves out the router's
# congestion summary. BAND_CUTS_AT lists x values in um at which the nets
# are also given by bus, as they are at the worst cut.
BAND_CUTS_LAYOUT ?= $(BUILD_DIR)/vcp_top/8_detail_place.odb
BAND_CUTS_LOG    ?= $(BUILD_DIR)/vcp_top/logs/12_global_route.log
BAND_CUTS_OUT    ?= $(CHECKS)/band_cuts/$(notdir $(basename $(BAND_CUTS_LAYOUT))).csv
BAND_CUTS_LEFS   ?= $(LANE_LEF)
BAND_CUTS_AT     ?=

band-cuts band-cuts-refuses: CHECK_TIMEOUT = 600

# $(call band_cuts,LAYOUT,CSV,LOG): the run's log goes beside the table.
band_cuts = mkdir -p $(dir $(2)) && \
	$(call check_pnr,scripts/band_cuts.tcl,$(basename $(2)).log,PLATFORM_DIR=$(PLATFORM_DIR) \
	    BAND_CUTS_LAYOUT=$(1) BAND_CUTS_OUT=$(2) BAND_CUTS_LOG=$(3) \
	    BAND_CUTS_LEFS="$(BAND_CUTS_LEFS)" BAND_CUTS_AT="$(BAND_CUTS_AT)")

band-cuts:
	@$(call band_cuts,$(BAND_CUTS_LAYOUT),$(BAND_CUTS_OUT),$(BAND_CUTS_LOG)); status=$$?; \
	log=$(basename $(BAND_CUTS_OUT)).log; \
	sed -n '/^band cuts/,$$p' $$log | grep -v '^\['; \
	if [ $$status -ne 0 ] && ! grep -q '^band cuts: FAIL' $$log; then \
	    tail -5 $$log; echo "band cuts: FAIL, the layout tool ended with status $$status"; fi; \
	exit $$status

# The placed lane, which has no band, and a cut-off copy of the top's
# layout must both fail.
BAND_CUTS_BAD := $(CHECKS)/band_cuts_bad

band-cuts-refuses:
	@mkdir -p $(BAND_CUTS_BAD)
	@head -c 2000000 $(BAND_CUTS_LAYOUT) > $(BAND_CUTS_BAD)/cut_off.odb
	@if $(call band_cuts,$(TARGET_LANE_LAYOUT),$(BAND_CUTS_BAD)/lane.csv,); then \
	    echo "band-cuts-refuses: the lane passed as a top"; exit 1; fi
	@grep '^band cuts: FAIL' $(BAND_CUTS_BAD)/lane.log \
	    || { echo "band-cuts-refuses: the lane failed without a reason"; tail -3 $(BAND_CUTS_BAD)/lane.log; exit 1; }
	@if $(call band_cuts,$(BAND_CUTS_BAD)/cut_off.odb,$(BAND_CUTS_BAD)/cut_off.csv,); then \
	    echo "band-cuts-refuses: a cut-off layout passed"; exit 1; fi
	@grep '^band cuts: FAIL, cannot read' $(BAND_CUTS_BAD)/cut_off.log \
	    || { echo "band-cuts-refuses: the cut-off layout failed for another reason"; tail -3 $(BAND_CUTS_BAD)/cut_off.log; exit 1; }
	@echo "band-cuts-refuses: the lane and the cut-off layout refused"

# ----------------------------------------------------------------------------
# SRAM orientation and pin columns of the top
# ----------------------------------------------------------------------------
# Every SRAM R0 or MY, its pin column midway between M5 tracks. A copy of
# the top's DEF with one remap copy turned R180 and another moved onto a
# track must fail.
MACRO_TOP_LAYOUT ?= $(BUILD_DIR)/vcp_top/1_floorplan.odb
MACRO_BAD_SOURCE ?= $(BUILD_DIR)/vcp_top/8_detail_place.def
MACRO_BAD        := $(CHECKS)/macros_bad

macros-top:
	@mkdir -p $(CHECKS)
	@$(call check_pnr,scripts/check_macros.tcl,$(CHECKS)/macros_top.log,PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LAYOUT=$(MACRO_TOP_LAYOUT)); status=$$?; \
	grep -E '^(ok|MISS|macro check)' $(CHECKS)/macros_top.log; \
	grep -q '^macro check: PASS' $(CHECKS)/macros_top.log && [ $$status -eq 0 ] || { tail -3 $(CHECKS)/macros_top.log; exit 1; }

macros-top-refuses:
	@test -f $(MACRO_BAD_SOURCE) || { echo "macros-top-refuses: no layout $(MACRO_BAD_SOURCE)"; exit 1; }
	@mkdir -p $(MACRO_BAD)
	@awk '/g_copy\\\[2\\\]\.u_copy\.u_macro/ && /FIXED/ { sub(/\) [A-Z]+ ;/, ") S ;") } \
	    /g_copy\\\[0\\\]\.u_copy\.u_macro/ && /FIXED/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) -= 24; break } } \
	    { print }' $(MACRO_BAD_SOURCE) > $(MACRO_BAD)/top_turned.def
	@if $(call check_pnr,scripts/check_macros.tcl,$(MACRO_BAD)/macros.log,PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LAYOUT=$(MACRO_BAD)/top_turned.def MACRO_LEFS="$(LANE_LEF)"); then \
	    echo "macros-top-refuses: a turned and moved SRAM passed"; exit 1; fi
	@grep -q '^macro check: FAIL' $(MACRO_BAD)/macros.log \
	    || { echo "macros-top-refuses: the check ended without a verdict"; tail -5 $(MACRO_BAD)/macros.log; exit 1; }
	@grep '^MISS' $(MACRO_BAD)/macros.log
	@echo "macros-top-refuses: the bad top refused"

# ----------------------------------------------------------------------------
# Feed points: the grid stage's against the sign-off configuration's
# ----------------------------------------------------------------------------
FEED_POINTS ?= $(BUILD_DIR)/vcp_top/power_sources.toml

feed-top:
	@test -f $(FEED_POINTS) || { echo "feed-top: no $(FEED_POINTS)"; exit 1; }
	@scripts/check_feed_points.py $(FEED_POINTS) signoff/vcp_top.toml

feed-top-refuses:
	@test -f $(FEED_POINTS) || { echo "feed-top-refuses: no $(FEED_POINTS)"; exit 1; }
	@mkdir -p $(CHECKS)
	@awk '!done && /"M7"/ { sub(/\]/, "1]"); done = 1 } { print }' $(FEED_POINTS) > $(CHECKS)/feed_moved.toml
	@if scripts/check_feed_points.py $(CHECKS)/feed_moved.toml signoff/vcp_top.toml > $(CHECKS)/feed_moved.log; then \
	    echo "feed-top-refuses: a moved feed point passed"; exit 1; fi
	@grep -q '^feed points: FAIL' $(CHECKS)/feed_moved.log \
	    || { echo "feed-top-refuses: the check ended without a verdict"; cat $(CHECKS)/feed_moved.log; exit 1; }
	@grep '^MISS' $(CHECKS)/feed_moved.log
	@echo "feed-top-refuses: the moved point refused"
