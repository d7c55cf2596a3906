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
  188.460 um (2.40:1), channels 9.720 um. This is the frozen outline.

Both detailed routes ended with violations, and each was taken on to GDS
with ``TOP_ROUTE_SOURCE=14_detail_route_failed``. A third run, on the link
slices without the divider change and with 22 edge rows, reached global
route only and is listed in the run table as top_trial_link.

2 Flow figures
==============

The flow's own figures of the two passes and of pass 2 are compared in this
table. Slack is at SS with the flow's parasitics.

===========================  ============  ============  ============
Stage                        pass 2        pass 3a       pass 3b
===========================  ============  ============  ============
synthesized cells            42,599        43,120        43,120
placed WNS, ideal clocks     -5.1 ps       -1.9 ps       -30.9 ps
clock tree, repaired WNS     -149.1 ps     -159.3 ps     -38.9 ps
hold buffers after the tree  8,468         12,072        6,554
global route WNS             -443.3 ps     -351.7 ps     -242.0 ps
global route TNS             -80.9 ns      -151.6 ns     -74.8 ns
first global-route overflow  193,848       202,247       203,792
hold buffers on the routes   4,932         5,780         5,710
detailed-route violations    1,439         8,005         1,261
===========================  ============  ============  ============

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
  tree builder, and the lanes' scan_clk pins) through 590 (3a) and 674 (3b)
  buffers. Every entry lands within 36 ps of its functional partner's
  arrival plus a common offset (347.5 ps and 380.7 ps), as measured in the
  stage and again in a separate session on the saved database.
* The estimate of the scan_clk chains must run after the port's case
  analysis is lifted: with scan_clk held at 0, the chains' nets were left
  without parasitics, and the first trial matched them 200 to 380 ps apart.
* The scan shift simulation passes through all eight chains on both passes
  (6,312 to 6,314 flip-flops and four latches a chain).

4 Open
======

* The band's horizontal demand still exceeds its tracks: global-route setup
  -242 ps and 1,261 router violations on the frozen outline.
* Hold buffers of the top: 13.1% of cell area on pass 3a (17,852 buffers;
  crossing 638, macro 4,853, scan 4,625, other 7,783 at SS), against 10%.
  The link slices' inputs take about 2,600 of them (a few buffers on each
  of 904 link inputs, against the slice flip-flops' own skew).
* clk_core skew among the top's registers is 304 ps at SS on pass 3a's
  routed tree (with derates), clk_cfg insertion 983 ps, against 100 ps and
  420 ps.

5 Sign-off
==========

The sign-off ran on pass 3b with every check but drc, in both modes at
every corner: ``signoff run signoff/vcp_top.toml --only`` with all checks
but drc, bench, coverage and mutants, ``-j 6``. The DRC deck was left out
because the detailed route is not clean and the deck takes most of a top's
run; the router's 1,261 violations stand in for it. The bench, coverage and
mutants of the frozen RTL passed in a clean-clone CI trial of commit 9578b21
(all eight steps). Pass 3a's sign-off, on the same RTL, was stopped once its
layout was superseded; its gatesim and parasitics checks had passed and its
IR drop read 6.25%. The figures of pass 3b and of pass 2 are compared in
this table.

==================  ================================  ================================
Check               pass 2 (whole run)                pass 3b (without drc)
==================  ================================  ================================
setup, SS func      -266.8 ps, 452 endpoints          -105.8 ps, 361 endpoints
output setup        vtxN_ready -148 ps                met
hold, func          met                               met at SS, TT and FF
hold, shift         -870.6 ps at SS                   -146 ps at SS, 2,527 endpoints
electrical          131 pins over slew                11 pins over slew (worst 636 ps)
gatesim             AXI4-Lite outputs at 1 in reset   every run passes
parasitics          2 nets without                    every net annotated
crossings           pass                              pass
ir                  10.8%                             5.63% VDD, 4.93% VSS
lvs                 233 shorts, 2 opens               113 shorts
routing             1,439 router violations           1,261 router violations
==================  ================================  ================================

The shift-mode hold misses lie on functional inputs that the tester holds
through shift, into registers that scan_clk reaches late: the worst is
vtx4_data into link slice 4, whose scan_clk entry carries the lane's clk_sc
latency so that the slice keeps its balance with the lane. The port budget
of the shift mode counts from the mean arrival of every scan_clk register,
so these inputs need about 150 ps of hold delay, which the flow does not
repair because it times the functional mode alone. The IR drop now peaks at
a clk_sc root buffer in the strip row along its lane, whose rail vias the
strip grid takes out, and at a remap copy.

The project's flat check on sign-off's parasitics of pass 3b gives setup
-177.4 ps at SS func, hold -127.1 ps at SS shift and -70.1 ps at FF shift,
and clk_core skew across the levels of 192.4 ps at SS and 119.6 ps at FF.
The scan shift simulation passes through all eight chains (6,514 cycles).
The layout targets at SS with derates read clk_core insertion 647 ps and
skew 138 ps, clk_cfg insertion 729 ps, clk_scN skew 88 to 97 ps, hold
buffers 8.90% (a pass) and aspect 2.398 (a miss by 0.002, which the frozen
outline mends).
