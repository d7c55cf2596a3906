.. ============================================================================
.. vcp_lane_pass1.rst  Lane routing and its first sign-off runs
.. ============================================================================

==============================================
Run record: lane from placement to GDS, pass 1
==============================================

1 Runs
======

The lane with its output queue at 16 entries was taken from detailed
placement to GDS by ``make gds-lane`` and ``make views-lane``: clock trees,
repair at SS, TT and FF on the trees, global routing on M2 to M5, antenna
check, detailed routing, fill, extraction, the GDS merge and the LEF and
Liberty views, one corner a session. The flow runs in about two and a half
minutes on 8 threads. Sign-off ran whole once on the first layout, then in
groups with ``--only`` on each fix, and whole again on the final layout.

==========  =========================================  ==========================
Run         Layout                                     Sign-off
==========  =========================================  ==========================
pass 1      first route                                whole
pass 2      port buffers, shift delays in the flow     timing, layout, decks, logic
pass 3      M2 end caps at the rail vias               drc (two draws), routing, lvs, grid
final       as pass 3                                  whole, ``--record``
==========  =========================================  ==========================

2 Failures of the first run
===========================

The first whole run failed these items. The bench did not build
(``tb/lane/vcp_lane_tb.sv:78: Reference to 'rng' before declaration``), so
bench, coverage, mutants, gatesim, power, ir and the cycle goal could not
run, and runs/signoff.csv had no row yet (record).

.. code-block:: text

   FAIL  electrical  fail port_buffers: 122 ports meet logic with no buffer or pad between:
                     cfg_data[0], cfg_data[10], cfg_data[11], cfg_data[12], cfg_data[14] and 117 more
   FAIL  slack       fail hold/shift/TT: -0.008765 ns (at least 0), cfg_load to
                     u_config.cfg_ready$_DFF_P_/D; 42 of 9491 endpoints miss, by 0.1947 ns in all
   FAIL  drc         fail rule/V1.S.3: 45 of 'Min. corner-to-corner spacing between two V1
                     instances, both without a 5 nm M2 end-cap : 30nm'; stock blocks have none
   FAIL  structure   fail unread_input: 16 unread inputs: vtx_data[48] ... vtx_data[63]
   FAIL  equiv, rtl  fail registers: 1 of 4743 registers' next states differ: u_lockup_sc.u_latch

3 Causes and fixes
==================

**Port buffers.** Repair buffered only the ports whose nets broke a limit, so
122 inputs and outputs met logic directly. The repair stage now puts a buffer
on every port first (RVT or LVT, SLVT is barred at that point).

**Hold in shift.** In shift mode the data ports are timed against scan_clk
with a minimum delay of 0, but the flow's constraints timed them against the
functional clocks alone, so hold repair never saw those paths. The flow mode
of the lane constraints now adds the shift delays to the functional ones
(``-add_delay``). The functional and shift constraints that sign-off reads
are unchanged.

**V1.S.3.** pdngen's V1 arrays between the M1 rails and the M5 straps end 2 nm
inside their M2, so their end cuts have no 5 nm end cap, and the deck asks
30 nm corner to corner from them to any other V1. The technology LEF does not
give the router this rule. In the first run the other via was a signal via on
a pin beside the rail. V1 keep-outs around the arrays during detailed routing
cut the count to 32, and the rest were V1 cuts inside SDFHx1 cells beside a
strap. An M2 patch over each of the 3,689 arrays, 5 nm longer at both ends,
gives the end cuts their cap, and the keep-outs stay for the signal vias.
Two draws of 36 windows each are now clean.

The routing stage fails unless the router's checker reports no marker.
That count was seen to fail once: a VDD strip laid across signal wires on M3
of the routed lane gave 14 markers (Metal Spacing). The equivalence proof of
the placed netlist (``make equiv-lane``) still passes with the port buffers.

**Lockup latch.** The scan stitch moves the D input of ``u_lockup_sc`` from
scan_in to the end of the clk_sc segment, where the chain needs it, but the
configuration compares the latch as a functional register with scan_en held
at 0. This is a matter of the configuration and stays on the pending list,
as does the unread part of the link's z field, which the RTL leaves unread.

4 Figures
=========

The sign-off figures before and after the fixes are given in this table.
Slacks are those of the worst mode and corner.

===============================  ===================  ==============
Figure                           pass 1               final
===============================  ===================  ==============
setup WNS (func, SS)             18.9 ps              15.3 ps
hold WNS                         -8.8 ps (shift, TT)  6.2 ps (shift, FF)
hold endpoints missing           42                   0
ports without a buffer           122                  0
DRC markers in judged rules      45                   0
router violations                0                    0
cell area                        3,745 um2            3,734 um2
utilization                      69.5%                69.3%
clock skew (sign-off)            46.9 ps              42.7 ps
port skew (sign-off)             38.5 ps              33.4 ps
===============================  ===================  ==============

The final hold slack by corner is 30.6, 18.5 and 7.1 ps in the functional
mode and 30.4, 12.5 and 6.2 ps in shift (SS, TT, FF). Setup slack is 15.3,
135.7 and 191.2 ps in the functional mode.

The flow's own figures for the final layout are listed in the next table.
Clock latencies are taken at the register clock pins after extraction,
without derates.

===============================  ==========================================
Figure                           final
===============================  ==========================================
hold buffers                     2,199 cells, 170 um2, 4.6% of cell area
clk_sc latency at SS             263 to 309 ps (spread 46 ps)
clk_core latency at SS           200 to 239 ps (spread 39 ps)
scan_clk latency at SS           272 to 329 ps (spread 57 ps)
global route overflow            0
SLVT share                       0.8%
===============================  ==========================================

5 Not checked and open
======================

Bench, coverage, mutants, gatesim, power, IR drop and the cycle goal did not
run, because the bench does not build. Power and IR drop of this layout are
therefore unknown. The pending list holds these items, the unread z bits and
the lockup latch comparison.

The project's target script, run on the final database, reads the skew of
scan_clk at SS as 89.4 ps against the specification's 80 ps, since it counts
the 5% derates into the spread. Without derates the spread is 57 ps. The
latest scan_clk registers sit behind the clock gate of the configuration
word in the clk_core tree, and the earliest is the lockup latch of the
clk_sc segment. The same script reads 100% utilization, since it counts the
filler and decap cells of the routed layout.
