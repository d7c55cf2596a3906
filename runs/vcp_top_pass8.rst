.. ============================================================================
.. vcp_top_pass8.rst  SLVT clock cells, balancing and pin corners, pass 8
.. ============================================================================

=====================================================================
Run record: clock cells, balancing and the band's pin corners, pass 8
=====================================================================

1 Runs
======

Pass 8 is the top of the frozen RTL (8c932fe) with the flow of commits
a90e6dd to 32499c0, on a lane rebuilt with SLVT clock cells. Pass 6
(release 1.1) met sign-off but missed every clock target of the
specification (section 3.4): clk_core insertion delay and skew, clk_cfg
insertion delay and the clk_scN skew in seven link slices. Four trials led
to pass 8:

=====  ===========================================================  ============================================
Trial  Change                                                       Result
=====  ===========================================================  ============================================
8a     SLVT clock cells at both levels, latency balancing           detailed route left 121 markers; six repair
       (section 2); new top netlist, synthesized against the        rounds took them to 1,027
       new lane view
8b     8a with repair rounds kept only if they lower the count      all six rounds taken back, 121 stay
8c     8b with soft keep-outs at the ends of the SRAM pin columns   route clean before any repair round; setup
       (section 3)                                                  at SS -42.4 ps after the ECO stages
8d     8c with the retap ECO giving far inverters' sinks their      setup at SS +0.6 ps in the layout timer;
       own copy (section 4); pass 8                                 every clock target met
=====  ===========================================================  ============================================

The layouts were built with ``make gds-lane views-lane gds-top views-top``
(8 threads), each trial from the first stage whose inputs changed. On
pass 8 the own checks ran as ``make targets-lane targets-top flat-top``
with the final layouts and the flow's extraction, and sign-off as
``signoff run signoff/vcp_top.toml --only
slack,electrical,routing,corners,parasitics -j 6``. The lane's whole
sign-off ran on its new layout (``signoff run -j 4
signoff/vcp_lane.toml``). The whole runs of both levels are those of the
release (runs/release_1.2.rst).

2 Clock cells and balancing
===========================

The clock figures of pass 6, read on its final layout with the flow's
extraction at SS with derates, and the same layout with every clock cell
swapped to its SLVT twin in a scratch session (no wire changes, since the
twins share a footprint):

=================================  ==========  ================
Figure                             pass 6      swapped
=================================  ==========  ================
clk_core insertion, top registers  656.9 ps    442.5 ps
clk_core skew, top registers       143.9 ps    101.0 ps
clk_cfg insertion                  480.6 ps    362.9 ps
clk_sc3 skew at the link slice     102.0 ps    67.5 ps
=================================  ==========  ================

Each level of the tree was a third faster. The skew with derates counts
10% of the insertion delay before any spread of the tree itself, so it
fell with the delay. What was left at the top was the tree builder's own
spread (62 ps without derates) and the lanes, whose registers came 40 to
75 ps ahead of the top's on pass 6.

The flow now swaps the root muxes, the divider, the clock gates and the
tree buffers to SLVT before the tree is built, at both levels, and
balances the trees after it (flow/common/clock_balance.tcl). Each lane's
clk_core pin counts as a register clocked 158.3 ps later, the latest
latency of the lane's own tree from its final clock report. Early
branches get delay buffers from the root down, and a buffer that takes
its branch past the latest register is taken out again. On the placement
of pass 8 the balancing took the spread at SS without derates from 49.7 to
28.9 ps with 79 buffers. The lane's trees lay within the 20 ps step and
got none.

The lane with SLVT clock cells kept its placement. Its final report:

===========================  ===============  ===============
Figure (SS unless noted)     before           SLVT clocks
===========================  ===============  ===============
clk_core latency, no derate  200.6 to 240.8   136.5 to 158.3
clk_sc latency, no derate    261.5 to 303.2   180.1 to 209.3
setup                        +15.2 ps         +21.5 ps
hold, FF                     +5.2 ps          +7.9 ps
hold buffers                 2,173 (4.47%)    936 (1.96%)
cell area                    3,725.0 um2      3,602.7 um2
===========================  ===============  ===============

Its sign-off passes every check but the record, whose cell area moved by
more than its tolerance (3,602.7 against 3,725 um2); the release run
records the new figures.

3 The route at the SRAM pin corners
===================================

The new lane view gave a new top netlist (43,788 cells against 43,120),
and with it a new placement. Trial 8a's detailed route ended with 121
markers, and the repair rounds, which reroute the nets that the check
names, went to 183, 314, 685, 1,497, 152 and 1,027. Keeping a round only
if it lowers the count (trial 8b) stopped the growth, but all six rounds
were taken back: each new draw of the router ended between 183 and 219.

The markers clustered at the ends of the SRAM pin columns:

=====================  =====================================  =======
Place                  Where                                  Markers
=====================  =====================================  =======
x 130 to 140, y 70     remap copy 1, south end of its column  28
x 310, y 70            vertex block 0, low end of its column  20
x 130, y 110           remap copy 1, north end of its column  13
x 250, y 90            primitive block 1, south end           11
=====================  =====================================  =======

A macro's vertical edges have a 1.08 um keep-out, but the rows above and
below run up to it, so the end pins of a column leave round the corner
into full rows (M2 to M4 end-of-line and shorts, M6 over the column).
Pass 6 had the same clusters and closed them by chance in its repair
rounds. Trial 8c puts a soft keep-out of 2.16 um on either side of the pin
edge, 2.16 um beyond each end of every column (a hard one failed the
placement check, since the rows' end cells lie there). Its route left no
marker before any repair round; global route read setup -164.8 ps at SS
against 8a's -193.4 ps.

4 Setup through a far inverter
==============================

After the ECO stages trial 8c missed setup at SS by 42.4 ps, on
pb_bvalid into the scoreboard's burst count (final report of 8c):

.. code-block:: text

    4.2  910.0 v pb_bvalid (in)                       x 452
   20.9  930.9 v input332/Y (BUFx6f)
   18.0  948.8 ^ remap27878/Y (NAND2x2)                x 409.6
  ...   four repeaters west                           x 382 to 236
    7.0 1067.0 v _055869_/Y (INVx5)                   x 228.0
  ...   six repeaters east                            x 254 to 408
   13.5 1231.5 ^ remap25120/Y (OAI21x1)                x 409.2
       1322.1   data arrival time, -42.4 ps slack

The inverter serves sinks at both ends of the band, and the placer put it
in the west, so the burst count's copy ran 360 um for a sink 1 um from
its source. The retap ECO, which moved such sinks along buffer chains
already, now also walks up to an inverter and gives the sink a copy of it
beside the sink, fed from the nearest point of the inverter's input
chain. On trial 8d it gave 42 sinks 24 new inverters, and setup at SS went
from -56.1 to -7.2 ps before the threshold ECO, which then swapped 789
cells (15 registers) and ended at +0.6 ps. The reset pins of the lanes
stay within 680 ps (lane 4 610.3 ps).

5 Figures of pass 8
===================

Layout timer on the final layout, extracted:

=================  =========  ==========  ==========
Corner             setup      hold        TNS
=================  =========  ==========  ==========
SS                 +0.6 ps    +30.8 ps    0
TT                 +109.6 ps  +17.6 ps    0
FF                 +150.4 ps  +8.7 ps     0
=================  =========  ==========  ==========

Sign-off (``--only slack,electrical,routing,corners,parasitics``): all five
pass, setup +5.9 ps and hold +3.1 ps.

Targets check at SS with derates on the flow's extraction (pass 6 read
with the same check for comparison):

====================  ================  ================  =========
Target                pass 6            pass 8            limit
====================  ================  ================  =========
clk_core insertion    656.9 ps          466.2 ps          600 ps
clk_core skew (top)   142.6 ps          95.7 ps           100 ps
clk_cfg insertion     480.2 ps          338.5 ps          420 ps
clk_cfg skew          63.8 ps           44.9 ps           80 ps
clk_scN insertion     352.0 to 396.2    244.8 to 272.2    600 ps
clk_scN skew          77.1 to 102.5     51.8 to 66.9      80 ps
hold buffers          9.03%             5.38%             10%
SLVT share            7.70%             8.07%             35%
====================  ================  ================  =========

Flat timing across both levels: the functional mode passes at SS (setup
+10.2 ps, hold +24.3 ps, clk_core skew 95.6 ps and insertion 466.2 ps with
derates, 53.9 and 444.0 ps without) and at FF (hold +0.5 ps at vtx4_data
into link slice 4, skew 66.9 ps). The SRAMs' clock pins arrive 358.7 to
444.0 ps with derates. Shift mode still reads hold -43.8 ps at SS (1,090
ends) and -29.4 ps at FF (1,690 ends) on held inputs into the link slices,
which this timer reads without the reconvergence credit that sign-off
gives; sign-off passes them.

Lane targets: every target passes but the routed utilization, 66.98%
against 62 +- 4% (69.25% before), listed in signoff/pending.

6 Not done
==========

* The clk_core skew across the levels has 4.4 ps in hand. Lanes 2 and 6,
  nearest the root, come 14 to 18 ps ahead of the others after routing;
  the balancing works on placement estimates and does not see that, and
  two of its own buffers ended among the latest registers (444.0 ps).
  Trial 9b ran the same balancing again on the global routes of pass 8,
  with each round's buffers legalized alone and routed incrementally
  (section 7). On the global-route estimate it took the window from 62.4
  to 32.5 ps with 195 buffers, and the route closed after one repair
  round. But the estimate did not hold once extracted: the top's own skew
  fell only to 90.4 ps (95.7), insertion rose to 486.4 ps, and setup at SS
  ended at -32.9 ps after the ECO stages, on the vertex blocks' done_read
  into done_count_entries (launch clocked at 479.5 ps, capture at 406.4
  ps) and on scan_out[5] (-29.0 ps, lane 5's pin now 353.4 ps against
  308.7). Not taken; review case F4 stays open.
* The lane's utilization misses by 0.98 points, about 53 um2 of cells.
  Scan flip-flops take 49% of its cell area (4,437 SDFHx1 at 0.3645 um2),
  and the outline was fixed at RTL freeze from a placement at 64.75%, which
  leaves 1.25 points for the clock tree, hold and repair; they take 2.23.
  A power recovery on the lane after its clock tree (``repair_timing
  -recover_power 100 -setup_margin 15`` in a scratch session on its
  12_cts_repair database, then hold repair) took 8.4 um2 off, 0.16 points,
  with setup at SS +20.7 ps; not taken. This is the third attempt after
  the lane of pass 1 (69.25%) and the SLVT clock cells (66.98%). The lane
  was not changed further, since any new lane view gives the top a new
  netlist and placement.
* The flat check's shift-mode hold still fails in the layout timer (no
  reconvergence credit); no stand-in timer was found that reads it.
* The reset budget at the lane pins is still held by the threshold ECO,
  not by the constraints (review case E1). Trial 9a put trial 7a's change
  to the constraints (run record pass 6, section 7) on the flow of pass 8:
  the lane views without reset arcs and the top bounding the lane reset
  pins at 680 ps. The lane's layout was unchanged, but the top's synthesis
  gave another netlist (43,335 cells). Global route read setup -131.5 ps
  at SS (pass 8 -164.8 ps), and the detailed route left 78 markers, 17 at
  remap copy 1's south corner and 17 along remap copy 2's pin column
  (x = 117.07 um, M5 and M6 over the pins). Every repair round was taken
  back (125 to 202 markers). In a scratch session on that route the
  router's own finish left 77, and rerouting every net of the cells
  within 2 or 4 um of each marker left 557 and 604. Not taken: every
  change of the lane's view gives the top a new netlist, and two of the
  last four did not route at the remap copies' pin faces.

7 Change of trial 9b
====================

The trial's change to the flow, against commit 80ad40d, as ``git diff``
gives it.

.. code-block:: diff

    diff --git a/flow/common/clock_balance.tcl b/flow/common/clock_balance.tcl
    index 723b402..4b7b2ff 100644
    --- a/flow/common/clock_balance.tcl
    +++ b/flow/common/clock_balance.tcl
    @@ -107,7 +107,8 @@ proc clock_balance::measure {net sinks latest_var children_var {depth 0}} {
         return $worst
     }

    -# A buffer between NET's driver and its loads, beside the driver.
    +# A buffer between NET's driver and its loads, beside the driver, or none
    +# ("") if a load may not be touched.
     proc clock_balance::insert {net master prefix index} {
         set block [ord::get_db_block]
         set driver ""
    @@ -116,6 +117,9 @@ proc clock_balance::insert {net master prefix index} {
         }
         if {$driver eq ""} { error "clock balance: [$net getName] has no driving cell" }
         set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    +    foreach iterm $loads {
    +        if {[[$iterm getInst] isDoNotTouch]} { return "" }
    +    }
         set buffer [odb::dbInst_create $block $master ${prefix}_$index]
         set branch [odb::dbNet_create $block ${prefix}_net_$index]
         $branch setSigType CLOCK
    @@ -156,8 +160,10 @@ proc clock_balance::remove {buffer} {
     # MASTERS; a buffer that takes its branch more than TOLERANCE past the
     # target is taken out again, and the next round tries the next master there
     # and, with none left, the branch one level further down.
    +# UPDATE is the command that legalizes and times the design after each
    +# round's edits (the placement estimate by default).
     # Returns a dict with the buffers added and a line a round.
    -proc clock_balance::run {roots sinks masters prefix rounds step tolerance} {
    +proc clock_balance::run {roots sinks masters prefix rounds step tolerance {update {estimate_parasitics -placement}}} {
         set db [ord::get_db]
         set cells {}
         foreach master $masters {
    @@ -199,14 +205,17 @@ proc clock_balance::run {roots sinks masters prefix rounds step tolerance} {
                 if {$late < -1e8} continue
                 set tried [expr {[dict exists $blocked $net] ? [dict get $blocked $net] : 0}]
                 if {$target - $late >= $step && $tried < [llength $cells] && ![$net isDoNotTouch]} {
    -                lappend placed [insert $net [lindex $cells $tried] $prefix $index]
    -                incr index
    -                continue
    +                set buffer [insert $net [lindex $cells $tried] $prefix $index]
    +                if {$buffer ne ""} {
    +                    lappend placed $buffer
    +                    incr index
    +                    continue
    +                }
                 }
                 lappend pending {*}[dict get $children $net]
             }
             if {![llength $placed]} break
    -        estimate_parasitics -placement
    +        {*}$update
             set removed 0
             foreach buffer $placed {
                 set input [[$buffer findITerm A] getNet]
    @@ -221,7 +230,7 @@ proc clock_balance::run {roots sinks masters prefix rounds step tolerance} {
                     incr added
                 }
             }
    -        if {$removed} { estimate_parasitics -placement }
    +        if {$removed} { {*}$update }
             puts "clock balance: round [expr {$round + 1}] kept [expr {[llength $placed] - $removed}] of [llength $placed] buffers"
         }
         foreach inst [[ord::get_db_block] getInsts] {
    diff --git a/flow/vcp_top/12_global_route.tcl b/flow/vcp_top/12_global_route.tcl
    index 3bfd7eb..feff067 100644
    --- a/flow/vcp_top/12_global_route.tcl
    +++ b/flow/vcp_top/12_global_route.tcl
    @@ -5,6 +5,7 @@
     source flow/common/setup.tcl
     source flow/common/reports.tcl
     source flow/vcp_top/settings.tcl
    +source flow/common/clock_balance.tcl

     set ::clock_tree_built 1
     open_top_stage 11_shift_hold $timing_corners
    @@ -95,6 +96,55 @@ puts "global route: $jumpers M3 supply jumpers to the rails beside the SRAMs"
     set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
     global_route -congestion_report_file $stage_dir/reports/congestion.rpt -verbose

    +# ----------------------------------------------------------------------------
    +# clk_core balancing on the global routes
    +# ----------------------------------------------------------------------------
    +# The tree stage balances on placement estimates. On the extracted route of
    +# pass 8 the window of clk_core arrivals across both levels had grown from
    +# 28.9 to 53.9 ps, with lanes 2 and 6 14 to 18 ps ahead of the others and
    +# two of that stage's own delay buffers among the latest registers. The
    +# same balancing runs again here on the global routes, with the routes of
    +# each round's buffers added incrementally; only the new cells are
    +# legalized.
    +proc legalize_new {prefix} {
    +    set locked {}
    +    foreach inst [[ord::get_db_block] getInsts] {
    +        if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
    +            $inst setPlacementStatus LOCKED
    +            lappend locked $inst
    +        }
    +    }
    +    detailed_placement
    +    foreach inst $locked { $inst setPlacementStatus PLACED }
    +}
    +
    +proc update_routed {prefix} {
    +    legalize_new $prefix
    +    global_route -end_incremental
    +    estimate_parasitics -global_routing
    +    global_route -start_incremental
    +}
    +
    +foreach side {early late} {
    +    set_timing_derate -$side 1.0 -cell_delay
    +    set_timing_derate -$side 1.0 -net_delay
    +}
    +estimate_parasitics -global_routing
    +set lane_latency [lane_clock_latency [need_env LANE_CLOCK_FIGURES] clk_core ss]
    +set sinks [clock_balance_sinks clk_core [dict create vcp_lane/clk_core $lane_latency] {*divider_q*}]
    +global_route -start_incremental
    +set balance [clock_balance::run [list [[$block findBTerm clk_core] getNet]] $sinks \
    +                 $clock_balance_buffers clock_route_balance $clock_balance_rounds \
    +                 $clock_balance_step_ps $clock_balance_tolerance_ps [list update_routed clock_route_balance]]
    +global_route -end_incremental
    +set channel [open $stage_dir/reports/clock_balance_route.txt w]
    +puts $channel "clk_core without derates on the global routes, the slowest corner; lane latency $lane_latency ps"
    +foreach line [dict get $balance report] { puts $channel $line }
    +close $channel
    +read_sdc $flow_sdc
    +free_scan_controls
    +set_propagated_clock [all_clocks]
    +
     # ----------------------------------------------------------------------------
     # Repair on the routes
     # ----------------------------------------------------------------------------
    diff --git a/flow/vcp_top/top.mk b/flow/vcp_top/top.mk
    index 37d5c95..ab7b8c0 100644
    --- a/flow/vcp_top/top.mk
    +++ b/flow/vcp_top/top.mk
    @@ -90,6 +90,7 @@ TOP_ROUTE_STAGES := 10_cts 11_cts_repair 11_shift_hold 12_global_route 13_antenn
     # Inputs of a stage beyond the functional constraints and the flow scripts
     TOP_STAGE_INPUTS_10_cts := flow/common/clock_balance.tcl $(LANE_CLOCK_FIGURES)
     TOP_STAGE_INPUTS_11_shift_hold := constraints/vcp_top_shift.sdc
    +TOP_STAGE_INPUTS_12_global_route := flow/common/clock_balance.tcl $(LANE_CLOCK_FIGURES)
     TOP_STAGE_INPUTS_14_detail_route := tools/layout_hooks.tcl
     TOP_STAGE_INPUTS_14_routed_repair := tools/layout_hooks.tcl
     TOP_STAGE_INPUTS_14_retap_eco := tools/layout_hooks.tcl
