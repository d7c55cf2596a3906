.. ============================================================================
.. release_1.0.rst  Release 1.0 and its clean-clone run
.. ============================================================================

===========
Release 1.0
===========

1 Release
=========

Release 1.0 of Cheaha-VCP is commit 34d87f9. The lane (``vcp_lane``) is
signed off. The top (``vcp_top``) is not: its whole sign-off passes 27
checks and leaves static IR drop open, at 2.19% on VSS against 2%, and its
own target checks miss the clock insertion and skew targets. The release
goes on from the top's routed layout of pass 5r, which the run rebuilt
exactly (Run record: clock root and repair on the route, pass 5).

2 Run
=====

A fresh clone of commit 34d87f9, with ``build`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS="--record -j 6"`` from 19:33 to 21:27 UTC
on 2026-12-21 (113 min 26 s, 15 cores). The steps ran one after another,
as this table lists them.

============  =======  ======  ==========================================================
Step          Verdict  Time    Result
============  =======  ======  ==========================================================
gds-lane      PASS     147 s   lane synthesized, placed, routed and streamed
views-lane    PASS     32 s    LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
signoff-lane  PASS     726 s   SIGNOFF PASS vcp_lane, 26 passed
checks-lane   FAIL     11 s    scan shift and four-state reset pass; utilization after
                               routing 69.25% against 62 +- 4%, a listed miss
gds-top       PASS     1882 s  top through both ECOs to GDS; final DEF byte-identical to
                               pass 5r's (sha256 50e1fd40...), netlist sha256 5497025f...
views-top     PASS     94 s    LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
signoff-top   PASS     3901 s  SIGNOFF OPEN vcp_top, 27 passed, open: ir (the step passes
                               since every failing item has its pending row)
checks-top    FAIL     12 s    stopped at the first missed target, see below
============  =======  ======  ==========================================================

The checks-top step stopped at the target check, the third of its nine
checks, because make ended the step at the first failure. ``make -k
checks-top`` in the same clone and build folder then ran all nine (21:35
UTC). Since commit 1d17970 every step runs with ``-k``.

The clone had no lock folder beside it, so the lock check did not compare
the limits (N/A). ``signoff run --only lock`` on the same two
configurations in the project's own checkout passed 2 of 2 items at each
level.

3 Verdicts
==========

The sign-off verdicts are listed in this table, with excerpts in
signoff_release_1.0.txt.

======  ======================  ============================================================
Level   Verdict                 Open or failed
======  ======================  ============================================================
lane    SIGNOFF PASS            none; setup +19.2 ps, hold +5.6 ps
top     SIGNOFF OPEN, not       ir: VSS 2.19% (15.3 mV) in the cell row under the vertex
        signed off              blocks, VDD 1.63% passes; setup +5.2 ps, hold +2.7 ps,
                                power 132.1 mW with the lanes
======  ======================  ============================================================

``signoff run --release`` was not run, because the top is not signed off.

The own checks of the top gave these results.

==================  =======  ===========================================================
Check               Verdict  Result
==================  =======  ===========================================================
scan-top            PASS     8 chains, 50,509 flip-flops, shifted through the final
                             netlists in 6,514 cycles
reset-top           PASS     20 outputs known after reset (four-state)
targets-top         FAIL     at SS: clk_core insertion 624.2 ps and skew 119.6 ps,
                             clk_cfg insertion 521.5 ps, clk_scN skew 88.5 to 101.6 ps in
                             seven slices; hold buffers 9.46%, SLVT 6.84%, aspect 2.402
                             pass; every target passes at FF
flat-top            FAIL     SS func setup -57.2 ps (rst_core_n into lane 4), clk_core
                             skew 161.6 ps and insertion 645.9 ps across the levels;
                             shift hold -41.0 ps (SS) and -26.4 ps (FF) in the layout
                             timer; FF func hold -0.8 ps
flat-top-refuses    PASS     a top clocked at 400 ps and a lane without parasitics refused
macros-top          PASS     9 SRAMs R0 or MY, pin columns midway between M5 tracks
macros-top-refuses  PASS     a turned SRAM and a moved one refused
feed-top            PASS     462 feed points a net, as the sign-off configuration lists
feed-top-refuses    PASS     a moved point refused
==================  =======  ===========================================================

4 Open items
============

These rows of signoff/pending are open at the release.

* targets-lane: utilization after routing 69.25% against 62 +- 4%.
* vcp_top:ir: 2.19% static drop on VSS against 2%, in the cell row along
  the lower edge of the vertex blocks, whose rail has no via to the M5
  straps.
* flat-top: the flat timing figures of section 3.
* targets-top: the clock targets of section 3.

The review's open points (design review, section 3) list the two mutants
that only a four-state start shows, and the power-on reset that no run
repeats.

5 Views
=======

The run built the hand-off views of both levels into
``build/vcp_lane/views/`` and ``build/vcp_top/views/``, as the integration
notes list them (section 11). They are build products, made again by
``make views`` from a clean checkout.
