.. ============================================================================
.. vcp_top_place2.rst  Top placement on the current RTL and routed lane
.. ============================================================================

====================================================
Run record: top placement on the routed lane's views
====================================================

1 Run
=====

The top was synthesized from the RTL of commit 6f8956b against the routed
lane's slow view, and placed with ``make place-top`` on the routed lane's
abstract (95.148 x 60.480 um). The lane views came from ``make gds-lane
views-lane`` on the lane RTL of commit c6faa5d, whose layout is the signed-off
one. Timing is at SS with ideal clocks, the functional constraints and
placement parasitics, as in the first placement record.

The floorplan carries the changes that the first routing pass called for:
a 70 um write column, 22 band edge rows, rows cut back from the lane edges
and the M6 straps clear of the lane edges. The outline is 432.864 x
183.060 um (2.36:1) with 9.828 um channels.

2 Results
=========

The figures of this run and of the last run of the first placement record
are compared in this table.

=========================  ===========  ===========
Figure                     2c5aaff      6f8956b
=========================  ===========  ===========
clk_core WNS (ps)          -74          -5.1
clk_core TNS (ps)          -757         -5.1
clk_sc WNS (ps)            +151         +104.9
clk_cfg WNS (ps)           +174         +147.7
top's own synthesized      44,307       42,599
cells
placed cells               62,476       63,019
cell area (um2)            9,540        9,494
SLVT share                 not read     8.3%
overflow (gcell edges)     702          0
=========================  ===========  ===========

The only clk_core path that misses is ``lite_phase``, a register straight to
its port, which misses its 660 ps output budget by 5 ps with ideal clocks.
Once the tree stands the budget counts from the registers' mean arrival.
The RTL changes since 2c5aaff (the credit taken from registered counts, the
remap lookup a cycle ahead, the registered attribute inputs and the ring
arithmetic in two stages) removed every core path that missed by more.
The worst placed path into the top's own logic starts at a lane's
``tri_reset`` output and crosses about 300 um of band to the error counters,
through 16 repeaters.

The top's own logic stays 2.66 times the plan's 16,000 cells and within
the specification's bar of 48,000 (1.5 times 32,000).
