.. ============================================================================
.. vcp_top_pass1.rst  Top from placement to GDS and first sign-off
.. ============================================================================

===========================================
Run record: top to GDS and sign-off, pass 1
===========================================

1 Runs
======

The top was synthesized again against the routed lane's slow view, from the
RTL of the work tree on top of commit ea15541, which held uncommitted
changes to ``rtl/top`` at that time. The layout ran through the new stages
10 to 16 (clock trees, repair on the trees at SS, TT and FF, global route,
antenna check, detailed route, fill, final views) and the GDS merge with the
lane's GDS. The routed lane is 95.148 x 60.480 um, against the 88.344 x
55.620 um of the placed abstract that the placement record used, so the
outline grew to 432.864 x 184.140 um (2.35:1).

Sign-off ran once on the final layout with every group but drc
(``--only function,logic,timing,layout,lvs,project``), since the closing
notes put most of a top's run into drc. lvs was run again with ``--only``
on the corrected GDS merge.

2 Clock trees
=============

The clk_core mux, the clk_cfg divider and the clk_cfg mux are placed
together at the middle of the band, at x = 205 um. The repair buffers that
placement had put between the divider and the clk_cfg mux are taken out.
The SRAM clock pins and the divider's clock pin are held out of the tree
builder. The divider then takes the root net, and each SRAM clock pin gets a
buffer of its own fed three levels above the leaf buffer nearest the pin.
The lanes' clk_core pins hang on the port net, and the builder balances
their insertion delay from the lane view against the registers behind the
mux. Each clk_sc port drives its lane through one buffer in the edge strip.

The latencies of the signed-off layout, with sign-off's extracted
parasitics and without derates, are given in this table. A lane adds its
own latency behind its pin (200 to 239 ps of clk_core and 263 to 309 ps of
clk_sc at SS, as its own run gives them).

=========================  ===============  ===============  ====================
Sinks                      SS (ps)          FF (ps)          note
=========================  ===============  ===============  ====================
top clk_core registers     536 to 620       287 to 340       10,297 registers
lane clk_core pins         311 to 344       171 to 199       lanes 510 to 580 inside
SRAM clock pins            494 to 570       263 to 299       about 45 ps ahead
divider clock pin          225              124              root net
clk_cfg registers          687 to 700       363 to 372       256 registers
clk_sc pins                34 to 35         18               lanes 297 to 344 inside
=========================  ===============  ===============  ====================

The builder balances the lanes against the registers behind the mux, so
the clk_core registers of both levels lie between about 510 and 620 ps at
SS. That is 20 ps over the 600 ps insertion limit and about 110 ps of spread
across the two levels, against the specification's 100 ps. The top's own
clk_core registers spread by 84 ps. clk_cfg starts after the divider's
clock to output and the clk_cfg mux, so its registers lie about 90 ps behind
clk_core, and at 700 ps they miss the specification's 420 ps by far. The
insertion delay of the lanes (about 250 ps as the view gives it) sets the
floor of the whole tree, since the port net must first reach the farthest
lane through about 400 um of trunk. Only clk_sc meets both of its limits.

3 Routing
=========

The first global routes failed on the east band. The router named the
column between the primitive blocks and the first vertex block::

  4104 nets must cross the edge of the area from (221.7, 61.6) to
  (271.9, 115.1) um, but at these settings the router counts 2316 tracks

The changes and the overflow that each left are given in this table, as
tracks short at the end of the global route.

===================================================  ================
Floorplan and router settings                        overflow (tracks)
===================================================  ================
write column 40 um, layer adjustment 0.25            over 115,000
write column 40 um, adjustment 0.10                  38,758
write column 70 um, adjustment 0.10                  19,291
vertex blocks facing each other across the writer    55,667
write column 70 um, adjustment 0                     7,796
as above, 14 band edge rows                          3,392
as above, 22 band edge rows                          0
===================================================  ================

Widening the write column moved the first vertex block off lane 2's
tri_data pins. The remaining demand lay in the rows above and below the
vertex blocks, where the read data of both blocks, the AXI4 write data and
the tri_data of lanes 3 and 7 all pass below M5. Twenty-two band edge rows
gave the global route no overflow, at a cost of 6.5 um of die height.

Setup on the global routes read far worse than on the placement (SS WNS
-620 ps against -152 ps), and repair_design with setup repair on the routes
added 34,000 buffers and resized 50,000 cells, after which the incremental
route failed. The global route stage therefore repairs hold alone.

Detailed routing did not end clean. The layout that was signed off left
1,746 markers::

  604 Short   404 Metal Spacing   398 Lef58EolKeepOut
  137 Lef58SpacingEndOfLine   125 Cut Spacing   50 DeadEnd

Of the shorts, 64 are rail ends that touch a lane's corner, and about 220
are M6 signal wires on the VSS strap that runs along the south lanes' inner
edge, right where the router reaches the lanes' M5 pins. Two fixes followed
in the flow: rows along a lane edge now stop a halo short of the lane, and
the M6 pairs are moved to an offset of 4.0 um, clear of every lane edge.
Their detailed route was stopped after 16 minutes in its sixth iteration
with 2,197 markers left, so the signed-off layout comes from the flow
before those two changes. Its fill and final stage were run on the failed
route by hand. The flow's own extraction then refused the layout (679
faults), so the flow's final reports are missing, and the figures below are
sign-off's.

The first sign-off runs also stopped on names: the SRAM clock buffers and
the scan enable buffers had the names of their nets, which the netlist
reader refuses. The instances now carry a ``_buffer`` suffix, and the final
database was renamed in place.

4 Sign-off
==========

The machine that held this layout was replaced before the sign-off report
was read into this record, so the report is lost and no verdict of this
pass is given here. The latencies of section 2 were read from its
parasitics and timing folders while the run stood.

5 Not checked and open
======================

drc did not run. The detailed route is not clean, so the routing check
fails, and the timing that sign-off reads includes wires that short. The
hold buffers are 11.96% of the top's cell area (13,649 cells, 1,269 um2),
over the specification's 10%: the link inputs need about 250 ps of delay
each, since the top budgets them from the clk_sc port while the lane's
registers are clocked about 300 ps later. The same offset costs the
vtxN_ready outputs about 150 ps of setup at the top. The levels check waits
for a whole lane run that passes. The second pass, on the RTL of commit
6f8956b, starts from the placement record vcp_top_place2.
