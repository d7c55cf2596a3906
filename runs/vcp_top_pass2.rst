.. ============================================================================
.. vcp_top_pass2.rst  Top to GDS and whole sign-off, second pass
.. ============================================================================

===========================================
Run record: top to GDS and sign-off, pass 2
===========================================

1 Runs
======

The top of commit cad16c8 (RTL of 6f8956b, placement record vcp_top_place2)
ran from the clock trees to GDS with ``make gds-top``, on the routed lane of
the lane sign-off record. Detailed routing ended with violations, so the
stage kept its result as ``14_detail_route_failed`` and stopped. That route
was then taken on to fill, final views and GDS with
``make gds-top TOP_ROUTE_SOURCE=14_detail_route_failed``, so that the whole
sign-off could run on a first pass. The sign-off ran whole, in both modes at
every corner, with ``signoff run signoff/vcp_top.toml -j 4 --record``.

2 Flow figures
==============

The flow's own figures at each stage are given in this table. Slack is at
the worst corner named, with the flow's parasitics (placement estimates
before global route, global-route estimates after).

=====================  ==========  =========  ==========  ========  ============
Stage                  setup SS    setup TT   hold worst  hold      overflow
                       WNS (ps)    WNS (ps)   (ps)        buffers
=====================  ==========  =========  ==========  ========  ============
detailed placement     -5.1        not run    not run     0         0 edges
clock tree, repaired   -149.1      +31.4      +10.0 FF    8,468     not run
global route, hold     -443.3      -41.3      +1.6 FF     13,400    0 after 38
repaired                                                            extra rounds
=====================  ==========  =========  ==========  ========  ============

Detailed routing ran 19 minutes on 8 threads and ended with 1,439
violations (482 shorts, 378 end-of-line keep-outs, 298 metal spacing, 91 cut
spacing, 47 dead ends and others), 341 of them with a supply net. They lie
over and beside the SRAMs, mostly on M4 at the macros' pin edges and on M6
and M7 above them. The router's own reading::

  Why: violations at obstructions, pins or supply wires do not move. Cure:
  fewer wires over blocks (most over u_front.u_remap.g_copy[0]...): move or
  turn them so that buses go round, widen the channels, or thin out the
  supply straps that cross them.

A second detailed route on the failed result, with and without
``-spread_off_track``, left 1,364 violations either way. Extraction refuses
a route with shorts (689 faults), so the final stage wrote no SPEF, and its
own reports rest on placement estimates.

3 Cause of the setup loss
=========================

Setup falls from -5 ps on the placement to -443 ps on the global routes,
because the router detours the band's nets. Two-pin nets of 14 to 17 um
were routed at 203 to 216 um, and carry 37 to 41 fF behind X1 and X2
drivers::

  rebuffer20469  net20285  14 um apart  routed 216 um  (merge, hold_data)
  _069346_       _037263_  17 um apart  routed 203 um  (AXI4 writer, pb_wdata)

The first global route left 193,848 tracks of overflow on 56,003 gcell
edges, which 38 extra rounds removed by detours, mostly over the lanes on
M6 and M7 (the layout picture shows the lanes of columns 1 to 3 covered
with top wiring). The band lacks horizontal tracks. A count of the placed
nets whose pins span each vertical cut of the die gives 1,500 to 2,400 nets
at every cut from x = 100 um to x = 420 um. Where a cut passes an SRAM, M2
to M4 are blocked over about 47 of the band's 59 um, which leaves about
1,300 horizontal tracks in the band (M2 and M4 in the two edge strips, M6
over the whole band). The rest of the demand goes over the lanes. Of the 517
endpoints that miss by more than 50 ps on the global routes, 194 are in the
AXI4 writer (pb_wdata), 184 in the merge (the 8 x 135 bit input registers
that all meet at one 8:1 selection in the middle of the band), 40 in the
scoreboard and 28 in the registers.

An experiment with 36 band edge rows in place of 22 (7.6 um more height,
aspect 2.27) cut the first overflow to 135,238 tracks and the global-route
setup to -327 ps (TNS -64,517 ps), which is not enough alone.

4 Sign-off
==========

The whole sign-off ended SIGNOFF FAIL, with 13 checks passed. Its verdicts
and failing items are kept in signoff_vcp_top.txt beside this record. The
failures and their causes, as far as they are known, are given in this
table.

==============  ====================================  ==========================================
Check           Figure                                Cause
==============  ====================================  ==========================================
structure       9 constant outputs, 9 unread inputs   not listed in the configuration; listed
                                                      in 1e31068, and --only structure passes
equiv, rtl      8 lockup latches differ               their data input moves when the chains are
                                                      stitched; held in 1e31068, and --only
                                                      equiv and --only rtl pass
slack           setup -266.8 ps at SS func,           the detours of section 3
                452 endpoints
slack           vtxN_ready output setup -148 ps       the lane's own clk_sc tree, about 300 ps,
                                                      lies behind the lane pin from which the
                                                      port budget counts
slack           hold -870.6 ps at SS shift,           the scan_clk port net took 14 repair
                1,270 endpoints                       buffers (0.97 ns at SS) on its way to the
                                                      clk_core mux, while the lanes' scan_clk
                                                      pins take it after 0.17 ns
electrical      131 pins over 320 ps slew at SS       detoured nets that no repair follows after
                                                      global route
routing, lvs,   1,439 router violations, 233 shorts,  the failed detailed route
parasitics,     2 opens, 154 deck markers in 168 of
drc             836 windows
ir              10.8% against 2%                      the edge strips' rails reach the grid only
                                                      at the channels and end columns, and carry
                                                      the link hold buffers and the clk_scN port
                                                      buffers
gatesim         every run, synthesized and final      the lane RTL's queue check fired at time 0
                netlist                               on the power-up state (mended in c2f8e09);
                                                      then AXI4-Lite bvalid and rvalid stay 1
                                                      four clk_cfg edges into rst_cfg_n from the
                                                      all-ones start, cause not yet found
clocks, sdc,    not judged                            the timing audit of the shift mode at SS
constrained,                                          had passed 1,306 of 1,583 input ports when
exceptions                                            its 120 minutes ended; the configuration
                                                      now gives the tools four times their time
levels          no lane run on this GDS               the lane's whole run on this machine
                                                      followed (SIGNOFF PASS on commit c2f8e09),
                                                      and --only levels then passes
==============  ====================================  ==========================================

Bench (11 runs, 1.000 and 1.000 cycles), coverage, mutants, crossings,
power, corners, placement, grid, macros, size, design and goals pass.

The project's flat check (``make flat-top``) was run on sign-off's extracted
parasitics of this layout, since the flow's own extraction refused it. It
fails, as this table shows.

=========  ==========  ==========  ===========  ==========
Run        setup (ps)  hold (ps)   clk_core     clk_core
                                   skew (ps)    insertion
=========  ==========  ==========  ===========  ==========
SS func    -333.6      +29.9       118.6        639.0
SS shift   -115.9      -870.6      not judged   not judged
FF func    +33.8       +6.3        80.3         355.5
FF shift   +324.9      -518.5      not judged   not judged
=========  ==========  ==========  ===========  ==========

Its worst setup paths run from vtxN_valid through about 370 ps of hold
buffers that the top's repair put on the link inputs into each lane's link
clock gate. The lane's timing view asks for that delay because its hold
arcs count from the lane's clock pin, which the top reaches after about
35 ps, while the lane's registers are clocked about 300 ps later. Timed
flat, with the registers' own clock arrival, the same buffers break setup.
The scan shift simulation passes through all eight chains, and the
four-state reset check passes on the top's RTL.

5 Open
======

The floorplan and the top's RTL need another pass before the route can
close. These results call for the following changes, each from a report
above.

* More horizontal tracks in the band, or less demand across it: a taller
  band helps but does not suffice alone (section 3). A distributed merge,
  in which each lane column first selects between its two lanes and
  registers the record (one more clk_core cycle, 7 of the 9 allowed),
  passed the top bench at 1.000 and 1.000 cycles with 27 of 30 mutants
  caught, and cut the first overflow to 138,589 tracks and the tracks over
  115% from 12,578 to 4,909, but the global-route setup stayed at -406 ps
  (TNS -139,916 ps), since the merge's credit path from each lane's
  tri_valid grew to -123 ps at placement. It is not taken yet.
* Registers on the shader-link ports at the top, on a clk_scN tree balanced
  to the lane's own, so that the port budgets count from a register and the
  link inputs need no hold buffers (9,070 of the 13,400 hold buffers sit at
  a lane or SRAM pin).
* A scan_clk tree in the flow that reaches the lanes' scan_clk pins and the
  clk_core mux with matched delay, in place of repair buffers.
* Supply straps in the edge strips, and the clk_cfg tree moved next to the
  AXI4-Lite registers (767 ps against 420 ps).
* Thinning the SRAMs' M5 straps from a 2.16 um to an 8.64 um pitch left
  1,620 router violations against 1,439, so the straps over the SRAMs are
  not the cause of the route's violations.

RTL freeze is not declared, since the first two items change the RTL.
