.. ============================================================================
.. vcp_top_pass3.rst  Top to GDS on the frozen RTL, pass 3
.. ============================================================================

================================================
Run record: top to GDS on the frozen RTL, pass 3
================================================

1 Runs
======

The RTL of commit 8c932fe (the frozen RTL) adds a two-entry link slice on
clk_scN at each shader link, keeps the clk_cfg divider running through every
reset, and clock-gates the link slice entries, the merge's input registers
and the allocation queue's entries. The flow of commit 74c5945 places the
slices in the edge strips (ten rows), gives the strips their own M6 pair,
stitches each slice as its own scan segment, and builds a scan_clk
distribution matched to the functional clock entries. Two floorplans were
taken to GDS on the routed lane of the lane sign-off record.

* Pass 3a, ``make gds-top TOP_THREADS=8`` in the tree of commit 9578b21: 22
  band edge rows a side and end columns of 16.2 um, outline 443.232 x
  184.140 um (2.41:1).
* Pass 3b, the same flow with 30 band edge rows and end columns of 20.6 um
  (commit 0b8ecb7), every stage at ``TOP_THREADS=6``: outline 451.872 x
  188.460 um (2.398:1), channels 9.720 um.
* Pass 3c, ``make gds-top TOP_THREADS=6`` on commit c1bd947: end columns of
  21.0 um (the frozen outline, 452.736 x 188.460 um, 2.402:1) and the edge
  strips' via stacks kept to 0.2 um of the lane edge in place of 0.5 um.
  This is the layout of the committed flow, and its picture is
  vcp_top_layout.png.

Every detailed route ended with violations, and each was taken on to GDS
with ``TOP_ROUTE_SOURCE=14_detail_route_failed``. A third run, on the link
slices without the divider change and with 22 edge rows, reached global
route only and is listed in the run table as top_trial_link.

2 Flow figures
==============

The flow's own figures of the two passes and of pass 2 are compared in this
table. Slack is at SS with the flow's parasitics.

===========================  ==========  ==========  ==========  ==========
Stage                        pass 2      pass 3a     pass 3b     pass 3c
===========================  ==========  ==========  ==========  ==========
synthesized cells            42,599      43,120      43,120      43,120
placed WNS, ideal clocks     -5.1 ps     -1.9 ps     -30.9 ps    -27.0 ps
clock tree, repaired WNS     -149.1 ps   -159.3 ps   -38.9 ps    -93.9 ps
hold buffers after the tree  8,468       12,072      6,554       6,730
global route WNS             -443.3 ps   -351.7 ps   -242.0 ps   -223.9 ps
global route TNS             -80.9 ns    -151.6 ns   -74.8 ns    -47.3 ns
first global-route overflow  193,848     202,247     203,792     154,898
hold buffers on the routes   4,932       5,780       5,710       4,691
detailed-route violations    1,439       8,005       1,261       917
===========================  ==========  ==========  ==========  ==========

The global router still starts far short of horizontal tracks in the band
in every pass, and resolves the overflow by detours over the lanes on M6 and
M7 (the layout picture shows the lanes of columns 1 to 3 covered with top
wiring). With 22 edge rows the router's violations gathered at the lower
edges of the two vertex blocks (1,637 in one 50 x 20 um window at x = 350
um, y = 60 um), mostly M6 shorts and end-of-line keep-outs, where the rows
under the blocks carry the attribute and write buses. Eight more rows a side
took the count from 8,005 to 1,261 and the global-route setup loss from
-352 to -242 ps. The 1,261 left are mostly M4 spacing and shorts beside
the remap copies (40 in one place at x = 117 um, y = 89 um: more nets than
tracks) and M6 shorts over the SRAMs.

3 What the new RTL and flow did
===============================

* The slice flip-flops are clocked 307 ps after the lane's clk_sc pin on
  pass 3a's tree at SS, which is the lane's own clk_sc latency (309 ps in
  the lane's record), so the slice feeds the lane without hold buffers. The
  link ports now count from the slices' registers.
* scan_clk reaches its 42 tree entries (the muxes, their copies made by the
  tree builder, and the lanes' scan_clk pins) through 590 (3a), 674 (3b)
  and 564 (3c) buffers. Every entry lands within 36 ps of its functional
  partner's arrival plus a common offset (347.5, 380.7 and 344.4 ps), as
  measured in the stage and, for pass 3a, again in a separate session on the
  saved database.
* The estimate of the scan_clk chains must run after the port's case
  analysis is lifted: with scan_clk held at 0, the chains' nets were left
  without parasitics, and the first trial matched them 200 to 380 ps apart.
* The scan shift simulation passes through all eight chains on both passes
  (6,312 to 6,314 flip-flops and four latches a chain).

4 Sign-off
==========

The sign-off ran on passes 3b and 3c with ``signoff run
signoff/vcp_top.toml --only`` in both modes at every corner, ``-j 6``. The
DRC deck was left out because the detailed routes are not clean and the deck
takes most of a top's run; the router's violations stand in for it. The
bench, coverage and mutants of the frozen RTL passed in a clean-clone CI
trial of commit 9578b21 (all eight steps), so pass 3b and 3c left them out
too. Pass 3b also ran the timing audit of the clocks, sdc, constrained and
exceptions checks at patience 4 (section 5); pass 3c left it out. Pass 3a's
sign-off, on the same RTL, was stopped once its layout was superseded; its
gatesim and parasitics checks had passed and its IR drop read 6.25%. The
figures of the three runs are compared in this table.

==================  ================================  ==========================  ==========================
Check               pass 2 (whole run)                pass 3b                     pass 3c
==================  ================================  ==========================  ==========================
setup, SS func      -266.8 ps, 452 endpoints          -105.8 ps, 361 endpoints    -126.3 ps, 238 endpoints
output setup        vtxN_ready -148 ps                met                         met
hold, func          met                               met at SS, TT and FF        met at SS, TT and FF
hold, shift         -870.6 ps at SS                   -146 ps at SS, 2,527        -186.6 ps at SS, 2,468
                                                      endpoints                   endpoints
electrical          131 pins over slew                11 pins (worst 636 ps)      7 pins (worst 413 ps)
gatesim             AXI4-Lite outputs at 1 in reset   every run passes            every run passes
equiv, rtl          pass in --only reruns             pass                        pass
parasitics          2 nets without                    every net annotated         2 open nets without
crossings           pass                              pass                        pass
ir                  10.8%                             5.63% VDD, 4.93% VSS        5.15% VDD, 5.14% VSS
lvs                 233 shorts, 2 opens               113 shorts                  46 shorts, 2 opens
routing             1,439 router violations           1,261 router violations     917 router violations
==================  ================================  ==========================  ==========================

Pass 3c's verdict is SIGNOFF FAIL with 14 checks passed: parasitics fails
on the two open nets, goals on the bench that the run left out, and record
on figures that differ from the whole run of pass 2 that runs/signoff.csv
holds; routing, ir, lvs, slack and electrical are open in signoff/pending.
Its worst setup path runs from attr_data[150] at the west edge into the
vertex block buffer's input register in the east, 420 ps after the port's
budget, across the band in one cycle.

The shift-mode hold misses lie on functional inputs that the tester holds
through shift, into registers that scan_clk reaches late: the worst is
vtx4_data into link slice 4, whose scan_clk entry carries the lane's clk_sc
latency so that the slice keeps its balance with the lane. The port budget
of the shift mode counts from the mean arrival of every scan_clk register,
so these inputs need about 150 to 190 ps of hold delay, which the flow does
not repair because it times the functional mode alone. The IR drop of pass
3b peaked at a clk_sc root buffer in the strip row along its lane, whose
rail vias the strip grid had taken out; pass 3c keeps them, and its drop
peaks at remap copy 2 (5.15%).

The project's flat check on sign-off's parasitics gives these figures.

=========  ====================  ====================
Run        pass 3b               pass 3c
=========  ====================  ====================
SS func    setup -177.4 ps,      setup -126.5 ps,
           skew 192.4 ps,        skew 290.4 ps,
           insertion 658.8 ps    insertion 668.2 ps
SS shift   hold -127.1 ps        hold -144.3 ps
FF func    skew 119.6 ps         skew 154.6 ps
FF shift   hold -70.1 ps         hold -77.6 ps
=========  ====================  ====================

The scan shift simulation passes through all eight chains on every pass
(6,514 cycles). The layout targets of pass 3c at SS with derates read
clk_core insertion 669 ps and skew 170 ps, clk_cfg insertion 777 ps and
skew 98 ps, clk_scN skew 82 to 102 ps, all misses, and hold buffers 8.26%
(crossing 237, macro 2,119, scan 4,097, other 4,993 buffers), aspect 2.402
and SLVT 13.5%, which pass. Every target passes at FF.

5 Timing audit
==============

The clocks, sdc, constrained and exceptions checks rest on sign-off's timing
audit of each mode, which pass 3b started at 02:49. At 04:01 the audit of
the functional mode at SS had passed 121 of its 1,711 ports and that of the
shift mode had not begun its ports, so the four checks were not judged on
pass 3 before the session's runs were stopped. On pass 2 the same audit had
passed 1,306 of 1,583 ports of the shift mode in 120 minutes. The
constraints of the frozen RTL pass the early sign-off on the synthesized
netlist (``make early-top``, the CI step), which is the smallest check that
judges them here.

6 Open
======

* The band's horizontal demand still exceeds its tracks: global-route setup
  -224 ps and 917 router violations on the frozen outline.
* The attribute input crosses the band in one cycle from its port to the
  vertex block buffer's input register.
* clk_core skew among the top's registers is 170 ps at SS on pass 3c's
  routed tree and 290 ps across the levels, clk_cfg insertion 777 ps,
  against 100 ps and 420 ps.
* Shift-mode hold on the held functional inputs, and static IR drop at the
  remap copies.
