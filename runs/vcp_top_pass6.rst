.. ============================================================================
.. vcp_top_pass6.rst  Supply jumpers beside the SRAMs and the threshold ECO, pass 6
.. ============================================================================

==================================================================
Run record: supply jumpers and threshold ECO on the route, pass 6
==================================================================

1 Runs
======

Pass 6 is the top of the frozen RTL (8c932fe) with the flow of this
record's commit. Its stages up to the shift-mode hold repair after the
clock tree are those of pass 5r (release 1.0): the netlist, floorplan, grid,
placement and trees are unchanged, and the build started from pass 5r's
databases of those stages. Two changes follow them:

* the supply jumpers of trial 6i at the start of the global-route stage,
  with six repair rounds of the detailed route in place of four (run record
  pass 5, sections 3 and 7);
* a new stage on the routed layout, flow/vcp_top/14_vt_eco.tcl, between the
  setup ECO (14_retap_eco) and the shift-mode hold ECO, which swaps cells
  on the paths that miss setup at SS, and on the reset paths into the
  lanes, to their super-low threshold twins (section 2).

The layouts were built with ``make gds-top views-top`` (8 threads). Sign-off
ran whole on trial 6n (section 2.1), ``signoff run signoff/vcp_top.toml -j
6``, 23:47 to 00:51 UTC, with the lane's whole run of release 1.0 on the
same lane GDS and RTL beside it, and ``--only ir`` after the pending row of
the static drop was removed. Pass 6 itself was signed off by the clean-clone
run of release 1.1 (runs/release_1.1.rst). The own checks ran on trial 6n
(``make flat-top scan-top reset-top targets-top macros-top
macros-top-refuses feed-top feed-top-refuses``) and again in the release
run on pass 6.

2 Causes and fixes
==================

2.1 Setup on the perturbed route
--------------------------------

Trial 6i closed the static drop, but its route left setup at SS 25.4 ps
short after the setup ECO, on four families of long paths across the band:
the vertex blocks' done count into lite_rdata[2] (-23.1 ps), their done
entries into aw_held[0] (-25.1 ps), the merge's triangle into the remap
queue's look_hit[0] (-25.5 ps) and the remap issue ids into the queue's
entries (-23.0 ps) (the final report of trial 6i). The repair on the route
had gained 18.4 ps (-53.6 to -35.2 ps) and taken its third round back; the
setup ECO's two rounds of repair changed nothing. On a full route every
sizing or buffering move moves cells and wires.

A cell of the kit and its twins of the other two thresholds share one
footprint: their LEF views differ only in the implant layers (checked for
all 212 cells of the L, R and SL views). A swap of threshold therefore
changes no pin, wire or via, and needs no routing. The paths of the four
families held 459 LVT and 389 RVT cells, and their registers were RVT.

Trials on pass 6i's routed layout (layout timer, extracted, SS), each a
script on the database after the setup ECO:

=====  ==========================================================  =================  ===================================
Trial  Change                                                      Setup SS           Hold, remark
=====  ==========================================================  =================  ===================================
6j     threshold moves of the timing repair alone                  -25.0 ps           met; 18 cells swapped
       (repair_timing -setup -sequence vt_swap
       -match_cell_footprint)
6k     every LVT and RVT cell of each worst path to SLVT           -39.9 ps           -33.9 ps at SS: the walk took the
                                                                                      clock path ahead of the
                                                                                      startpoint too (a fault of the
                                                                                      trial's script)
6l     the logic between the registers only, from the startpoint   -25.0 ps           met; the worst paths
                                                                                      (aw_held[0], aw_out[1]) were
                                                                                      SLVT already
6m     6l and the registers of those paths                         -1.6 ps            -20.3 ps at SS on scan inputs
                                                                                      behind launching registers
6n     logic, then capturing, then launching registers, eight      +8.5 ps            scan inputs -0.4 ps at FF, left
       paths an end, repeated while it swaps; a swap taken back                       to the shift-mode hold ECO; whole
       for a functional hold end under 3 ps (the route's margin)                      sign-off: hold at SS +0.3 ps
                                                                                      (below)
6      the stage as committed: 6n with the hold guard at the       +8.5 ps            ring_size_value[0] held at RVT,
       flow's hold margin of 10 ps, and the swaps run again                           10 more swaps; 857 cells in all
       around the cells that it takes back
=====  ==========================================================  =================  ===================================

In 6m, the registers gained most: an SDFHx1 that captures has a setup time
of 12.7 ps at SS as SLVT against 31.7 ps as RVT (aw_held[0]), and one
that launches has a shorter clock to output. A faster launching register takes
hold slack from the scan flip-flop that follows it in the chain, so the
stage swaps launching registers last and only where the end still misses.
Its three steps repeat while they swap, because a swapped launch puts other
registers of the same bank on the worst path (the queue's entries take
their data from 64 issue-id registers within a few picoseconds of each
other). Scan inputs that miss hold are left to the shift-mode hold ECO.

A swap that leaves a functional end under the hold margin at any corner is
taken back. With the route's margin of 3 ps (trial 6n) the guard took
nothing back, and the whole sign-off of 6n passed every timing item, but
hold at SS only by 0.3 ps: ring_size_value[0], a clk_cfg register swapped
to launch faster, into size_shadow[0] on clk_core, which the layout timer
read as 8.0 ps, since sign-off's extraction gives the capturing tree 5.8 ps
more and the data 2.3 ps less. The guard now keeps the flow's hold margin
of 10 ps: it takes that register back, and the swaps run again around it,
which put 10 more cells of the register's own input path (the clk_cfg reset
release, all RVT) to SLVT and left setup at SS at +8.5 ps.

2.2 Reset reach into the lanes
------------------------------

The flat timing of release 1.0 failed on rst_core_n into lane 4's reset
synchronizers: 888.1 ps against the 800 ps bound. The top's bound reads a
lane's reset pins through the lane's timing view, whose setup arc from
clk_core to rst_core_n (-155 ps) counts the lane's clock insertion: the
top then read 955 ps as the bound at lane 4's pin, with 163 ps to spare,
and its repairs left a chain of 20 small LVT and RVT buffers that reached
the pin after 791 ps; the lane adds 86 ps to its synchronizers. The stage
holds each lane's reset pins to 680 ps, the top's share of the bound with
the lane's 86 ps and 34 ps of margin taken off, by the same swaps on the
cells of the path: 16 buffers, after which rst_core_n reaches lane 4 after
625.4 ps and lane 0 after 576.9 ps in the layout timer, and lane 4's
synchronizers after 708.5 ps in flat timing.

This cures the layout, not the constraint: the top's SDC still bounds the
lane pins through the view's arc, so the repairs ahead of the stage do not
see the reset budget. A view without that arc, with the top bounding each
lane's reset pins at its share, is the change at the cause; it rebuilds
both levels and is listed in section 6.

3 Figures
=========

The flow's own figures against pass 5r (release 1.0) and trial 6i:

=================================  ==============  ==============  ==============  ==============
Stage                              pass 5r         trial 6i        trial 6n        pass 6
=================================  ==============  ==============  ==============  ==============
global route WNS at SS             -164.0 ps       -181.1 ps       as 6i           as 6i
detailed-route markers by round    3,434, 19, 7,   19, 12, 10, 4,  as 6i           as 6i
                                   7, 0            0
routed repair, WNS at SS           -69.1 to -8.7   -53.6 to -35.2  as 6i           as 6i
setup ECO, WNS at SS               +9.8 ps         -25.4 ps        -25.4 ps        -25.4 ps
threshold ECO, WNS at SS           none            none            +8.5 ps, 848    +8.5 ps, 857
                                                                   cells (108      cells (107
                                                                   registers)      registers)
shift-mode hold ECO buffers        192             160 at FF       163 at FF       163 at FF
final report, setup WNS at SS      +8.3 ps         -25.5 ps        +8.4 ps         +8.4 ps
final report, hold WNS SS/TT/FF    12.1/13.1/8.3   16.9/16.3/8.6   8.0/9.2/5.1     12.7/9.2/5.1
SLVT share (flow's count)          not counted     5.20%           6.09%           6.10%
=================================  ==============  ==============  ==============  ==============

Sign-off of trial 6n (whole run) against release 1.0 (pass 5r):

====================  ===============================  ===============================
Check                 release 1.0 (pass 5r)            trial 6n
====================  ===============================  ===============================
setup, SS func        +5.2 ps                          +5.4 ps (done_entry[3][10] to
                                                       aw_held[0])
hold, func            met, +3.2 ps at FF               met, +0.3 ps at SS
                                                       (ring_size_value[0] to
                                                       size_shadow[0]), +4.0 ps TT,
                                                       +4.7 ps FF
hold, shift           met, +2.7 ps at FF               met, +11.6 ps SS, +4.2 ps TT,
                                                       +2.8 ps FF
ir                    VDD 1.63%, VSS 2.19% (open)      pass, 1.66% (11.6 mV), both
                                                       nets; the run failed the item
                                                       only on the pending row that
                                                       no longer had a miss, and
                                                       ``--only ir`` passed without it
power                 132.1 mW with the lanes          132.0 mW (leakage 1.27 mW)
routing, lvs, drc     pass                             pass (drc 0 markers)
gatesim, mutants,     pass                             pass (22 of 22; 93.3%, control
audit                                                  100%)
verdict               OPEN, 27 passed, ir open         FAIL, 28 passed, ir on the
                                                       stale pending row
====================  ===============================  ===============================

4 Own checks
============

On trial 6n:

* Scan shift through all eight chains of the final netlists passes (6,514
  cycles), and the four-state reset check passes (20 outputs known).
* Targets at SS with derates: clk_core insertion 625.2 ps and skew 120.4 ps,
  clk_cfg insertion 477.6 ps (skew 62.5 ps passes), clk_scN skew 88.5 to
  101.5 ps in seven of eight link slices (73.6 ps in slice 6 passes); every
  target passes at FF. SLVT 7.69% of cells on 6n and 7.70% on pass 6 (5r 6.84%). Hold buffers 9.03%
  of cell area: scan 3.10%, crossing 0.58%, macro 0%, other 5.35%.
* Flat timing on the flow's extraction: setup passes at SS (func +12.0 ps,
  shift +122.4 ps) and FF; the reset path of section 2.2 is within its
  bound. It fails on clk_core skew across the levels (146.2 ps at SS, from
  161.6; 101.2 ps at FF) and insertion (625.6 ps at SS), FF func hold -0.6
  ps at 4 ends (vtx3_data into link slice 3's second register), and shift
  hold at SS (-39.0 ps, 1,499 ends) and FF (-27.0 ps, 1,773 ends) on held
  inputs into the link slices. In the shift paths the capture clock and the
  held input's reference register share their whole tree, and the layout
  timer gives that common path no reconvergence credit (0.0 in its
  report), where sign-off's OpenSTA does.
* The same flat script run in OpenROAD's timer, as a stand-in for that
  reading, left 190 drivers a lane and 16 of the top unannotated and ended
  with a segmentation fault after its setup figures (ss_shift after 4 min,
  ff_func after 5 min). Run in OpenSTA itself (ss_shift, the layout
  commands left out), it gave the same setup figure (+122.4 ps) and also
  ended with a segmentation fault before its hold figures. The layout
  timer's figures stand.
* The macro and feed-point checks pass, and their refusal tests refuse.

5 What the stage costs
======================

848 cells change threshold (459 from LVT, 389 from RVT); the SLVT share of
cells rises from 6.84% to 7.70% against a limit of 35%. Sign-off's power
is in the table of section 3.

6 Not run or open
=================

* The clock targets (section 4) stay open; the clk_core skew in the band
  remains the cause of the closest setup paths.
* The reset budget is held by the threshold ECO, not by the constraints
  (section 2.2): the lane's timing view keeps an arc on its reset pins
  that counts the lane's clock insertion. Open. Trial 7a, after release
  1.1, made the fix at the cause: the lane's view constraints give the
  resets a false path for setup, which leaves the view without an arc on
  them (a bound, or none, both gave the arc), and the top bounds each
  lane's reset pins at 680 ps in both modes. The lane's layout came out
  byte-identical, and at global route rst_core_n reached lane 4 after
  546 ps. But the top's synthesis read the new view and gave another
  netlist, the placement moved, global route fell to -276.0 ps at SS
  (worst lite_rdata[2], -209.4 ps; pass 6 -181.1 ps), and the detailed
  route ended its six repair rounds with 75 markers (M5 corner spacing
  among them, at x = 45 to 135 um). Not taken; a next pass keeps the
  netlist of the frozen RTL's synthesis while it changes the constraints.
* Flat timing fails on the clock figures and on hold read without
  reconvergence credit (section 4).
* The lane's utilization after routing (69.25%) is unchanged.

7 Change of trial 7a
====================

The trial's change to the constraints, against commit 7b6dcaf, as ``git
diff`` gives it.

.. code-block:: diff

    diff --git a/constraints/vcp_lane_base.sdc b/constraints/vcp_lane_base.sdc
    index c7e306e..269adfa 100644
    --- a/constraints/vcp_lane_base.sdc
    +++ b/constraints/vcp_lane_base.sdc
    @@ -175,9 +175,18 @@ if {$func_clocks} {
     # synchronizers, which release on their own clock. They keep a bound on the
     # delay to those flops, and hold against a clock edge has no meaning.
     set reset_inputs [get_ports {rst_sc_n rst_core_n}]
    -set_max_delay 800.0 -ignore_clock_latency -from $reset_inputs
     set_false_path -hold -from $reset_inputs
     
    +# The timing views give the resets no arc. With a bound, or with none, each
    +# reset pin would get a setup arc that counts the lane's clock insertion,
    +# which the top would read as its budget; the top bounds the lane's reset
    +# pins itself.
    +if {[info exists vcp_lane_views]} {
    +    set_false_path -setup -from $reset_inputs
    +} else {
    +    set_max_delay 800.0 -ignore_clock_latency -from $reset_inputs
    +}
    +
     # ----------------------------------------------------------------------------
     # On-chip variation
     # ----------------------------------------------------------------------------
    diff --git a/constraints/vcp_top_func.sdc b/constraints/vcp_top_func.sdc
    index a8fc2a6..2cd2e66 100644
    --- a/constraints/vcp_top_func.sdc
    +++ b/constraints/vcp_top_func.sdc
    @@ -84,6 +84,10 @@ set resets [get_ports {rst_core_n rst_cfg_n rst_sc*_n}]
     # The resets are asynchronous and synchronized where they are used: only
     # their delay is bounded.
     set_max_delay 800.0 -ignore_clock_latency -from $resets
    +# A lane takes 86 ps at SS from its reset pins to its synchronizers, and
    +# its timing view carries no bound on them, so the top's share ends at the
    +# lane pins.
    +set_max_delay 680.0 -ignore_clock_latency -from $resets -to [get_pins {u_lane*/rst_core_n u_lane*/rst_sc_n}]
     # Asynchronous inputs have no hold relation to any clock
     set_false_path -hold -from $resets
     
    diff --git a/constraints/vcp_top_shift.sdc b/constraints/vcp_top_shift.sdc
    index 509f710..4e520e1 100644
    --- a/constraints/vcp_top_shift.sdc
    +++ b/constraints/vcp_top_shift.sdc
    @@ -83,5 +83,9 @@ set resets [get_ports {rst_core_n rst_cfg_n rst_sc*_n}]
     # The resets are asynchronous and synchronized where they are used: only
     # their delay is bounded.
     set_max_delay 800.0 -ignore_clock_latency -from $resets
    +# A lane takes 86 ps at SS from its reset pins to its synchronizers, and
    +# its timing view carries no bound on them, so the top's share ends at the
    +# lane pins.
    +set_max_delay 680.0 -ignore_clock_latency -from $resets -to [get_pins {u_lane*/rst_core_n u_lane*/rst_sc_n}]
     # Asynchronous inputs have no hold relation to any clock
     set_false_path -hold -from $resets
