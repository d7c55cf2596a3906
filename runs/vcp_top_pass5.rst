.. ============================================================================
.. vcp_top_pass5.rst  Clock root, repair on the route and shift-hold ECO, pass 5
.. ============================================================================

======================================================
Run record: clock root and repair on the route, pass 5
======================================================

1 Runs
======

Pass 5 takes the top of the frozen RTL (8c932fe) from pass 4 (flow 504e248)
to a clean detailed route with the flow of commit 0fcc584, built with
``make gds-top TOP_THREADS=8``. The synthesized netlist is byte-identical to
pass 4's (sha256 5497025f). Every trial ran the flow from the floorplan and
was judged at global route, with the placement estimate ahead of it. On a
new machine the flow of commit 67bb7d4, which only moves the supply feed
points of the sign-off configuration onto vias (section 2), rebuilt pass 5
with the same figures at every stage: global route -164.0 ps and a first
overflow of 124,617 tracks, the same four rounds of router repair, and the
same final report. Pass 5e is pass 5 with the shift-mode hold ECO on the
routed layout (flow/vcp_top/14_shift_eco.tcl, section 2.1). Pass 5r, the
layout of the flow of commit 783ebfb, takes pass 5's routed repair through
the setup ECO (flow/vcp_top/14_retap_eco.tcl, section 2.2) and then the
shift-mode hold ECO.

Sign-off ran whole on pass 5 and again on pass 5e, ``signoff run
signoff/vcp_top.toml --record -j 4``, and ``--only slack, electrical,
routing, lvs, equiv, parasitics, corners`` on pass 5r
(runs/signoff_vcp_top_pass5.txt holds the report lines).

2 Causes and fixes
==================

* **clk_cfg launch.** The worst setup path of pass 4 ran from the AXI4-Lite
  sample pattern (clk_cfg) to lane_dirty[4] (clk_core), -156.5 ps at SS. Its
  launch clock arrived at 804 ps and its capture clock at 555 ps: the
  clk_cfg registers lay at the east end of the band, 200 um from the
  divider at the clock root, and the clk_cfg tree spanned the band's east
  half. The register file, with the AXI4-Lite port registers and the
  clk_cfg reset synchronizer, now lies in a box of 14 x 24 um round the
  clock root (1,448 cells with their gates).
* **Tree waiting.** With the registers beside the divider, the tree builder
  delayed the clk_cfg tree by 197 ps (five BUFx4 in a row beside the mux):
  it had been told that paths into a later tree would miss hold, and it
  took clk_cfg to start at its mux, since the divider is held out of the
  clk_core tree while it is built. The divider's own 200 ps then came on
  top. The builder is now told that no tree waits for another: clk_cfg
  reaches its registers at 520.6 to 541.6 ps against 717.1 to 741.8 ps
  (placement estimate, no derates).
* **Shift-mode hold between mux copies.** A stage after the functional
  repair times the layout with the shift constraints at SS, TT and FF and
  repairs hold on SI, the output ports and the registers without scan (559
  buffers; -18.9 ps at SS before). Section 5 gives what it leaves open.
* **Strip straps.** Pass 4 stopped every strip strap over a lane 0.6 um
  short of the die edge, and the rails of the strips' outer rows lost their
  vias (10.88% on VDD there). Only the straps in a link pin's M5 column
  stop short now: 104 shapes in 928 pin columns, 1,244 kept.
* **Feed points.** The sign-off configuration fed the M7 straps on the
  plain bump pitch, where every VSS point lay over the VDD strap of an M6
  pair, 0.32 um from the nearest VSS via. The grid stage now puts each point
  on the M6-to-M7 via of its own net nearest the pitch. The static drop of
  pass 5 is 5.05% on VDD and 5.01% on VSS with the new points and 5.05% and
  5.04% with the old ones (``--only ir`` with each), so the points do not
  decide it: the band's M6 straps do (section 6).
* **Repair on the route.** The placement estimate ahead of the route saw
  -41 ps where the global route saw -164.0 ps and the extracted route -69.1
  ps: the band's detours appear only with wires. A stage between the
  detailed route and fill repairs setup and hold on the extracted route,
  routes the changed nets again, extracts anew and takes back a round that
  loses. On pass 5 the first round kept -69.2 ps, the second -8.7 ps
  (14.2 ps in all), and the third was taken back; the route stayed clean.

2.1 Shift-mode hold on the route
--------------------------------

Sign-off of pass 5 missed shift-mode hold by 2.4 ps at SS (u_link6.lane_data
into lane 6's vtx_data[111]), by 5.7 ps at TT (54 ends) and by 8.5 ps at FF
(100 ends, held inputs vtx3_data into link slice 3). The flow's shift-hold
stage leaves these ends out, and the layout timer and sign-off disagreed on
them by up to 60 ps. Two causes were found, each by timing the routed top
in a session of one corner on the same database:

* The layout timer gives a path that starts at an input delay with a
  reference pin no clock reconvergence credit, which OpenSTA gives: at FF it
  read -28.5 ps on vtx3_data[100] into link slice 3 with a credit of 0,
  where OpenSTA read -8.5 ps with 20.2 ps of credit on the scan_clk buffers
  that the reference register and the capturing register share; at SS
  sign-off's report shows 73.5 ps of credit on vtx1_valid into link slice 1.
  The layout timer finds about 1,800 ends under 0 in shift mode, OpenSTA
  101.
* OpenSTA times a clock gate's conditional clock arc only where its
  condition can hold. With the kit's clock gate views OpenSTA found 1 end
  under 3 ps at FF; with the open gate's arcs unconditional 101 under 0, the
  worst -8.47 ps on vtx3_data[100], which are sign-off's figures.

The ECO therefore takes the ends and their shortfall from OpenSTA on
OpenROAD's extraction of the routed layout (scripts/eco_extract.tcl, whose
SPEF of the final layout equalled sign-off's slow parasitics line for line
below the date; scripts/shift_hold_ends.tcl, with the clock gate views of
scripts/clock_gate_views.py), one corner a session as sign-off times them.
In a session of the same corner the layout timer's slack of each listed end
plus OpenSTA's shortfall to the margin gives the end's target in the
layout timer, and the ends are repaired to their targets, lowest first,
with every other end held out and no cell moved, and the new cells are
routed as an ECO, at FF, then TT, then SS.

Trial 5h left three ends at FF under 0 in OpenSTA, and trial 5i with a
wider margin the same three: their worst path in OpenSTA starts at a link
slice register (u_link3.second_data[73] into lane_data[73]), in the layout
timer at the held input, so the target taken from the layout timer's worst
path was met while OpenSTA's path was not touched. The ECO now takes the
target from the layout timer's slack of OpenSTA's own worst path of each
end, lists the ends under 3 ps and aims 3 ps further, since the layout
timer prices most nets by a quick extraction (flow of commit 4a8c697):

=======  =======================  =============  ======================
Corner   ends under 3 ps          hold buffers   route after the corner
=======  =======================  =============  ======================
FF       182                      193            0 violations, 0 wiring
                                                 faults
TT       80                       0              clean
SS       5                        0              clean
=======  =======================  =============  ======================

The repair at FF covers the ends of TT and SS. The flow of commit 1498566
rebuilt pass 5e from pass 5's routed layout in a build folder of its own,
with a final DEF and netlist identical to those that sign-off judged. OpenSTA on OpenROAD's
extraction of the final layout of pass 5e finds no end under 1 ps in shift
mode at SS, TT or FF (own run of scripts/shift_hold_ends.tcl at a 1 ps
margin). Sign-off ``--only slack`` on pass 5e passes 41 of 42 items: shift-mode
hold is met at SS, TT and FF, and the one setup path at SS remains
(runs/signoff_vcp_top_pass5.txt).

2.2 A late sink on a far repeater
---------------------------------

The setup miss of pass 5 and 5e (-11.9 ps at SS, pb_bvalid into the
scoreboard's burst count) ran from the pin at x = 452.7 um through
repeaters at 421, 391 and 381 um to one at 309 um, and from there back east
to the AND gate at 398 um that starts the burst count's logic: the repairs
had left that sink on the last repeater of the chain, 90 um beyond it. Two
further repairs on the route took every round back (trials 5f, 5g). An ECO
stage (flow/vcp_top/14_retap_eco.tcl) walks the worst path of every end
under 12 ps at SS and moves each sink that a buffer drives to the buffer of
the same chain nearest to it, where that one is more than 20 um nearer, and
routes the changed nets. On pass 5e it moved that one sink, 81.4 um nearer,
and the layout timer's setup at SS went from -8.7 ps to +0.8 ps, route
clean (trial 5k, flow of commit 8f5a73c). Sign-off (``--only slack,
electrical, routing, lvs, equiv, parasitics, corners``) on trial 5k: the
burst count path passes; four ends miss setup at SS by 0.5 to 2.4 ps, which
were hidden behind it before (divider_load into the clk_cfg divider, which
the tree reaches 414 ps before the divider_load register, -2.4 ps; the
vertex blocks' done count into lite_rdata[2], -1.4 ps; aw_held[0], -0.7 ps;
merge lane_ready[7] into lane 7, -0.5 ps); the layout timer reads them 2 to
3 ps better. electrical, routing, lvs, equiv, parasitics and corners pass.

The setup ECO therefore ends with two rounds of the repair on the route at
a margin of 8 ps, both kept (+2.4 ps, then +8.7 ps in the layout timer),
and runs before the shift-hold ECO, which then takes its ends from the
layout it leaves (pass 5r): setup at SS +9.8 ps after the setup ECO, 192
shift-hold buffers at FF and none at TT and SS, every route clean, +8.3 ps
in the final report. Sign-off on pass 5r meets setup and hold at every
corner in both modes: setup +5.2 ps at SS (functional), hold +3.2 ps at FF
(functional) and +2.7 ps at FF (shift); slack fails only on its pending row,
which no longer fails and is removed. electrical, routing, lvs, equiv,
parasitics and corners pass.

2.3 Feed points and the gate-level runs
---------------------------------------

The static drop of pass 5 and 5e (5.05% on VDD) was taken with one feed
point a net every 43 um, as if each bump came down straight onto one M7
strap, so the band's M6 straps carried the current of each point sideways
for up to 21 um. The chip's M8 straps cross the block and land on every M7
strap of their net that they cross, so the configuration now places a feed
point at each such landing. Sign-off's ir check on the layout of pass 5r
(``--only ir``, flow 783ebfb) gives these figures for three row pitches of
the chip's straps.

======================================  ======  ========  ========  ======================================
Feed points                             Points  VDD       VSS       Worst point
======================================  ======  ========  ========  ======================================
one a net every 43 um (pass 5r)         44      5.05%     5.02%     remap copy 2
every M7 strap, rows 43.2 um apart      168     2.42%     2.46%     remap copy 0
every M7 strap, rows 25.92 um apart     294     1.96%     2.21%     VSS: cell row at y = 70.74 um
every M7 strap, rows 17.28 um apart     462     1.63%     2.19%     VSS: cell row at y = 70.74 um
======================================  ======  ========  ========  ======================================

With the rows 17.28 um apart (the configuration from commit 618dc92) the
VSS figure comes from the row of cells along the lower edge of the vertex
blocks: its rail lies 0.06 um below the macros, the grid's M5 straps end
one row lower (y = 70.22 um), and the rail takes its supply along 69 um of
M2 from x = 311 to 380 um (15.3 mV). Elsewhere the worst point is remap
copy 0 with 11.4 mV on VDD and 11.6 mV on VSS. The grid stage writes the
points, and make feed-top compares them with the configuration.

The gate-level runs from random start seed 1 failed at cycle 3 because the
bench judged lite_phase before the power-on reset had reached the divider.
With the bench's rule taken from the interface datasheet (section 2.1),
all 22 runs pass on both netlists of pass 5r (``--only bench,gatesim``,
commit 01df679, 6 min), and again with the three tests that catch the
surviving mutants 15 and 102 (commit 516ec60).

3 Trials
========

The trials are listed in the order they ran, with their global-route setup
at SS (the flow's estimate), or for the trials on the route the layout
timer's setup on the extracted route.

=====  ==============================================================  ======================  ==========================
Trial  Change                                                          global route            result
=====  ==============================================================  ======================  ==========================
5a     config box; shift repair of every end                           not run                 clk_cfg 717 to 742 ps at
                                                                                               the tree; 4,844 shift hold
                                                                                               buffers; stopped
5b     5a with no tree waiting, shift repair of SI and the ports       -164.0 ps, 13.9 ns      pass 5: 0 router
                                                                       total, first overflow   violations after four
                                                                       124,617                 repair rounds
5c     5b with the write master and scoreboard east of the             -260.0 ps, 45.8 ns      not taken: the vertex
       vertex blocks, the vertex block logic west of them                                      blocks' done flags cross
                                                                                               the blocks to the writer
                                                                                               (-234 ps)
5d     5b with the divider's control registers in the config box       -201.8 ps, 51.3 ns      not taken
6a     5b with more M6 and M7 straps over the band and every end in    -321.7 ps, 100.4 ns,    not taken: the band loses
       the shift repair (5,019 buffers)                                first overflow 151,745  its tracks
5f     pass 5, a further repair on the route that keeps every round    -8.7 ps on the          not taken: every round
       that gains and at the end of a narrow miss shortens late nets   extracted route before  was taken back (worse or
       and moves late registers' clocks, margin 12 ps, three rounds    and after               too little gain)
       and two more
5g     5f with sizing alone (no buffers, no gate copies), no slew      -8.7 ps before and      not taken: both rounds
       repair and no layer changes                                     after                   gained too little
5h     pass 5 with the shift-hold ECO, targets from each end's worst   72 hold buffers, route  not taken: three of 182
       path in the layout timer, margin 3 ps                           clean                   ends at FF still under 0
                                                                                               in OpenSTA (-1.1 ps)
5i     5h at a margin of 6 ps                                          121 hold buffers,       not taken: sign-off
                                                                       route clean             (--only slack) found the
                                                                                               same three ends at FF,
                                                                                               -1.08 ps; the rest of
                                                                                               shift hold passed
5j     5i with every net extracted in full in the ECO sessions         1,849 hold buffers      not taken: the repair
                                                                                               padded ends that the
                                                                                               held-out list should have
                                                                                               kept out; cause not found
5k     pass 5e with the late sink moved (section 2.2), no further      +0.8 ps, route clean    not taken: four ends
       repair                                                                                  under 0 at sign-off
                                                                                               (-2.4 ps at worst)
6b     pass 5r's flow with the row below and above each SRAM cut       -135.1 ps, 10.2 ns      not taken: one M4 short
       (section 2.3), so that no cell sits on a rail without vias                              at the second vertex
                                                                                               block's pin face stayed
                                                                                               through four repair rounds
6c     6b with two more repair rounds that also reroute every net      -135.1 ps, 10.2 ns      not taken: 1 marker
       with a pin within 2 um of a marker that stays                                           became 4, at the first
                                                                                               block's pin face
6d     6c with the rows kept 2.16 um from the vertex blocks' pin       -229.2 ps, 59.0 ns,     not taken: route clean,
       faces                                                           first overflow 96,206   setup -153.6 ps at SS
                                                                                               after the routed repair
6e     6c with the cells within 2 um of a marker at a macro's edge     -135.1 ps, 10.2 ns      not taken: 4 markers on
       moved 1.08 um further off, and the placement legalized                                  M6 over the first block's
                                                                                               pin face
6f     pass 5r's flow with an M3 jumper from each via stack to the     -185.6 ps, 22.2 ns      stopped: the global placer
       rail beside an SRAM that has none (24 jumpers), in the grid                             reads the grid, and the
       stage                                                                                   whole placement moved
6g     6f with the jumpers added at global route, on pass 5r's         -155.8 ps, 15.5 ns,     not taken: 282 markers
       placement and trees (stages up to 11 unchanged)                 first overflow 124,612  after the first call, 96
                                                                                               of them M3 shapes that
                                                                                               are not rectangles
6h     6g with each jumper as wide as the via's landing pad            -181.1 ps, 16.8 ns      not taken: 4 markers left
                                                                                               after four repair rounds
                                                                                               (19, 12, 10, 4) at remap
                                                                                               copy 2's pin face
6i     6h with six repair rounds of the route                          -181.1 ps, 16.8 ns      not taken: route clean
                                                                                               after the fifth round;
                                                                                               setup at SS -35.2 ps
                                                                                               after the routed repair,
                                                                                               -25.4 ps after the setup
                                                                                               ECO, -25.5 ps in the
                                                                                               final report
=====  ==============================================================  ======================  ==========================

Trials 6b to 6e (flow of commit 618dc92 with the changes named, 7
threads; 6f to 6i on commit a9387ae, 8 threads) follow the VSS drop of
section 2.3 to its cause. Cutting the rows
beside the SRAMs moved the placement, and the route then failed at the
vertex blocks' pin faces, where a data pin stands on every M4 track; a
keep-out in front of the faces cleared the route but cost 94 ps at global
route. Trials 6f and 6g instead join the rail to the via stack of its net
two rows further from the macro by a short M3 jumper, which leaves the
cells where they are. Added in the grid stage, the jumpers moved the whole
placement (6f), since the global placer reads the grid's shapes; added at
global route, on the placement of pass 5r, they left the global route
within 8 ps of pass 5r's, but the jumper, narrower than the via's landing
pad, made M3 shapes that are not rectangles, and the route did not close.
Trials 6h and 6i add the jumpers at the start of the global-route stage:
for each SRAM, a rail of either net within one row of its lower or upper
edge that has no M2-to-M3 via within the macro's width and halo gets, at
each via stack of its net on the rail two rows further from the macro, an
M3 rectangle as wide as the stack's landing pad from that pad to the rail,
and a copy of the stack's M2-to-M3 via on the rail: 24 jumpers, 16 under
the vertex blocks and 8 above them. With them the route closed in its
fifth repair round (6i), but its global route came out 17 ps worse than
pass 5r's, and the routed repair and the setup ECO left setup at SS
25.5 ps short. Its static drop in sign-off (``--only ir``) passes: 1.66% on
VSS and 1.63% on VDD, both at remap copy 0, and the row under the vertex
blocks reads 2.0 mV where it read 15.3 mV. The jumpers cure the drop; what
remains is to close setup on the route that they perturb. The four ends
under 0 in 6i's final report are the vertex blocks' done count into
lite_rdata[2] (-23.1 ps) and done entries into aw_held[0] (-25.1 ps), which
trial 5k also showed (section 2.2), and the merge's triangle into the
remap queue's look_hit[0] (-25.5 ps) and issue_id into the queue's entries
(-23.0 ps). The change of
trial 6i against commit a9387ae is given in section 7.

Trial 5d differs from pass 5 by three registers and their gates, and its
global route came out 38 ps and 37 ns worse: the spread from run to run
seen in pass 4 (section 3 of its record) is as large as the effect of most
single changes, so a change is kept only with a cause behind it.

The cut table of pass 5 (runs/band_cuts_pass5.csv, chart
vcp_top_band_cuts.png) carries 0.88 to 1.08 nets a free track over the
vertex blocks, against 1.07 to 1.16 in pass 4. Over the blocks' east face
the largest buses are the landing register (256 nets), the second block's
read data on its way west to the write entries (168), the merge's input
registers (146), the primitive beat (89), the first block's read data on
its way east (88) and the write entries (142). In trial 5c, with the whole
write master east of the blocks, the done flags of the vertex block logic
crossed instead and cost 100 ps more than they saved.

4 Figures
=========

The flow's own figures are compared with pass 4 in this table.

==============================  ==================  ==================
Stage                           pass 4              pass 5 (5r)
==============================  ==================  ==================
global route WNS, TNS at SS     -270.8 ps, 42.6 ns  -164.0 ps, 13.9 ns
detailed-route violations       304, 19, 6, 18, 7   3,434, then 19, 7,
                                                    7, 0
extracted route WNS at SS       not measured        -69.1 ps, then
                                                    -8.7 ps after
                                                    repair; 5r +9.8 ps
                                                    after the setup ECO
final report WNS at SS          not measured        -8.8 ps; 5r +8.3 ps
hold buffers, % of cell area    7.98%               9.41%; 5r 9.46%
==============================  ==================  ==================

Sign-off of pass 5 and 5e (whole runs) and of pass 5r (``--only``) against
pass 4 is compared in this table.

==================  ==========================  ==========================
Check               pass 4                      pass 5, 5e, 5r
==================  ==========================  ==========================
setup, SS func      -156.5 ps, 190 endpoints    5 and 5e: -11.9 ps, 6
                                                endpoints (pb_bvalid to
                                                the scoreboard's burst
                                                count); 5r: +5.2 ps
hold, func          met at SS, TT and FF        met at SS, TT and FF; 5r
                                                +3.2 ps at FF
hold, shift         -17.7 ps at SS, 16          5: -2.4 ps at SS (1 end),
                    endpoints                   -5.7 ps at TT (54), -8.5
                                                ps at FF (100), held
                                                inputs into link 3; 5e
                                                and 5r: met at every
                                                corner, 5r +2.7 ps at FF
routing, lvs        7 router violations, 5      pass (5, 5e, 5r)
                    shorts
drc                 2 markers in 175 windows    pass, 175 of 874 windows
                                                (5, 5e)
electrical, equiv   pass                        pass (5, 5e, 5r)
ir                  10.88% VDD, 11.09% VSS      5.05% VDD, 5.01% VSS at
                    (edge strips)               remap copy 2 (5, 5e)
clocks, sdc,        not judged                  pass, within whole runs
constrained,                                    of 114 and 108 minutes
exceptions                                      (5, 5e)
gatesim             not run                     11 of 22 runs fail, all
                                                from random start seed 1
                                                (lite_phase at the second
                                                clk_core edge) (5, 5e)
bench, coverage,    not run (CI)                pass (5, 5e)
mutants
levels              not run                     5: pass; 5e: fail, no
                                                run of the lane's own in
                                                the same build folder;
                                                5r: pass after the lane's
                                                whole run there
verdict             FAIL                        5: FAIL, 26 passed; 5e:
                                                FAIL, 25 passed; gatesim
                                                and ir open
==================  ==========================  ==========================

5 Own checks
============

On pass 5r (and earlier passes where they differ):

* Scan shift through all eight chains of the final netlists passes (6,514
  cycles), and the four-state reset check passes (20 outputs known).
* Targets at SS with derates: clk_core insertion 624.2 ps (pass 4 651.8)
  and skew 119.6 ps (127.1), clk_cfg insertion 521.5 ps (766.2) and skew
  67.7 ps (98.3, now met), clk_scN skew 73.6 to 101.6 ps, seven of eight
  over 80 ps; every target passes at FF. Hold buffers 9.46% of cell area:
  scan 3.28%, crossing 0.53%, macro 0%, other 5.65% (pass 5: 9.41%).
  SLVT 6.84%.
* Flat timing on the flow's extraction: SS func setup -57.2 ps at 10
  endpoints, rst_core_n into lane 4's reset synchronizers against the
  800 ps bound (pass 5: -25.6 ps at 5), which sign-off with the lane's
  timing view passes with 187 ps to the lane pin; clk_core skew 161.6 ps
  and insertion 645.9 ps across the levels; FF func hold -0.8 ps at 8
  ends; SS shift hold -41.0 ps at 1,495 ends and FF shift hold -26.4 ps at
  1,760 ends on held inputs into the link slices, which the flat check
  times in the layout tool's timer without the reconvergence credit that
  sign-off gives (section 2.1).
* OpenSTA on OpenROAD's extraction of the final layout of pass 5r finds no
  shift-mode end under 1 ps at SS, TT or FF.
* The macro check passes.

6 Not run or open
=================

* Setup at SS is met on pass 5r with 5.2 ps, a thin margin: the band's
  clk_core skew (119.6 ps; the scoreboard's registers get the clock 81 ps
  before the register that the port budgets count from) stays the cause of
  the closest paths, and the clock distribution of section 3.4 of the
  specification is to bring it under 100 ps.
* Flat timing across the levels fails on rst_core_n into lane 4's reset
  synchronizers (-57.2 ps against the 800 ps bound on pass 5r), which the
  lane's timing view does not show to the top's repair. Open.
* The whole sign-off has not run on pass 5r; its layout-dependent timing
  and route checks ran (``--only``), and drc, ir, gatesim, power, the audit
  and the rest ran whole on pass 5e, whose layout differs from 5r by the
  setup ECO and 1 hold buffer.
* Static IR drop: with the chip's M8 rows 17.28 um apart, 1.63% on VDD
  and 2.19% on VSS against 2%, set by the cell row along the vertex
  blocks' lower edge (section 2.3). The rail jumpers of trial 6i bring it
  to 1.66% on VSS, on a route whose setup at SS is 25.5 ps short. Open.
* Mutants: the check passes; of the four mutants that survived the bench,
  15 and 102 are now caught, and 24 and 28 need a four-state start (review,
  open points).
* The flat timing check times shift mode in the layout tool's timer, which
  gives the held inputs no reconvergence credit, so its shift-mode hold
  figures are pessimistic against sign-off's; it was not moved to OpenSTA.
* The divider path to the clk_cfg mux holds a buffer that the repair put
  there (load_slew43610), so clk_cfg starts later than the budget wants.
* The clock targets (section 5) stay open.

7 Change of trial 6i
====================

The trial's change to the global-route stage and the settings, against
commit a9387ae, as ``git diff`` gives it.

.. code-block:: diff

    diff --git a/flow/vcp_top/12_global_route.tcl b/flow/vcp_top/12_global_route.tcl
    index 2aeae6e..3bfd7eb 100644
    --- a/flow/vcp_top/12_global_route.tcl
    +++ b/flow/vcp_top/12_global_route.tcl
    @@ -11,6 +11,86 @@ open_top_stage 11_shift_hold $timing_corners
     set_routing_layers -signal $min_routing_layer-$max_routing_layer \
         -clock $clock_min_layer-$max_routing_layer

    +# ----------------------------------------------------------------------------
    +# Rails beside the SRAMs
    +# ----------------------------------------------------------------------------
    +# The M5 straps stop short of a rail that lies within a row of an SRAM's
    +# edge, so that rail had no via along the macro, and the row of cells on it
    +# drew its supply along up to 69 um of M2 (2.19% of VSS drop under the
    +# vertex blocks, pass 5r). Each via stack of its net on the rail two rows
    +# further from the macro gets an M3 jumper to it, with a via to the rail.
    +# The jumper is as wide as the via's landing pad, which it takes in, since
    +# M3 allows only rectangles (96 markers with a narrower one, trial 6g).
    +# They are added here, once the cells are placed: the global placer reads
    +# the grid's shapes, and with the jumpers in the grid stage the whole
    +# placement came out otherwise (trial 6f).
    +set block  [ord::get_db_block]
    +set tech   [ord::get_db_tech]
    +set dbu    [$block getDbUnitsPerMicron]
    +set row    [expr {round($row_height * $dbu)}]
    +set halo   [expr {round($macro_halo * $dbu)}]
    +set jumpers 0
    +foreach net {VDD VSS} {
    +    set swire [lindex [[$block findNet $net] getSWires] 0]
    +    set stacks {}
    +    set rails {}
    +    set pads [dict create]
    +    foreach wire [[$block findNet $net] getSWires] {
    +        foreach box [$wire getWires] {
    +            if {[$box isVia]} {
    +                set via [$box getBlockVia]
    +                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
    +                    lappend stacks [list {*}[$box getViaXY] $via]
    +                }
    +            } elseif {[[$box getTechLayer] getName] eq "M3" && [$box getWireShapeType] eq "DRCFILL"} {
    +                dict set pads "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" \
    +                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    +            } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
    +                lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
    +            }
    +        }
    +    }
    +    set rails [lsort -integer -unique $rails]
    +    foreach inst [$block getInsts] {
    +        if {[[$inst getMaster] getName] ni $memories} continue
    +        set box [$inst getBBox]
    +        set x0 [expr {[$box xMin] - $halo}]
    +        set x1 [expr {[$box xMax] + $halo}]
    +        foreach rail $rails {
    +            if {$rail > [$box yMin] - $row && $rail < [$box yMin]} {
    +                set from [expr {$rail - 2 * $row}]
    +            } elseif {$rail > [$box yMax] && $rail < [$box yMax] + $row} {
    +                set from [expr {$rail + 2 * $row}]
    +            } else {
    +                continue
    +            }
    +            set fed 0
    +            set sources {}
    +            foreach stack $stacks {
    +                lassign $stack x y via
    +                if {$x < $x0 || $x > $x1} continue
    +                if {$y == $rail} { set fed 1 }
    +                if {$y == $from} { lappend sources $stack }
    +            }
    +            if {$fed} continue
    +            foreach stack $sources {
    +                lassign $stack x y via
    +                if {![dict exists $pads "$x $y"]} continue
    +                lassign [dict get $pads "$x $y"] pad_x0 pad_y0 pad_x1 pad_y1
    +                set shift [expr {$rail - $y}]
    +                odb::dbSBox_create $swire $via $x $rail STRIPE
    +                odb::dbSBox_create $swire [$tech findLayer M3] $pad_x0 [expr {min($pad_y0, $pad_y0 + $shift)}] \
    +                    $pad_x1 [expr {max($pad_y1, $pad_y1 + $shift)}] STRIPE
    +                incr jumpers
    +            }
    +        }
    +    }
    +}
    +puts "global route: $jumpers M3 supply jumpers to the rails beside the SRAMs"
    +
    +# ----------------------------------------------------------------------------
    +# Global route
    +# ----------------------------------------------------------------------------
     # The route must end without overflow, so congestion is not allowed.
     set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
     global_route -congestion_report_file $stage_dir/reports/congestion.rpt -verbose
    diff --git a/flow/vcp_top/settings.tcl b/flow/vcp_top/settings.tcl
    index 6d29541..f79f88d 100644
    --- a/flow/vcp_top/settings.tcl
    +++ b/flow/vcp_top/settings.tcl
    @@ -478,7 +478,7 @@ set hold_buffer_max_pct  10
     set route_adjustment     0.0
     set rail_via_cap_um      0.005
     set rail_via_keepout_um  0.024
    -set route_repair_rounds  4
    +set route_repair_rounds  6
     # Timing repair on the extracted route
     set routed_repair_rounds   3
     set routed_setup_margin_ps 10
