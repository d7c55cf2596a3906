.. ============================================================================
.. release_1.1.rst  Release 1.1 and its clean-clone run
.. ============================================================================

===========
Release 1.1
===========

1 Release
=========

Release 1.1 of Cheaha-VCP is commit 883606a. Both levels are signed off: the lane (``vcp_lane``) and the top (``vcp_top``) each give SIGNOFF PASS in a whole sign-off run. The top's
layout is pass 6, which the run rebuilt exactly (Run record: supply jumpers
and threshold ECO on the route, pass 6). Its own checks still miss the
clock insertion and skew targets, flat timing across the levels, and the
lane's utilization after routing.

2 Run
=====

A fresh clone of commit 883606a beside the project's checkout, with
``build`` a link to an empty folder, ran ``make signoff SIGNOFF_FLAGS="--record
-j 6"`` from 01:21 to 03:06 UTC on 2026-12-22 (104 min 53 s, 15 cores). The
steps ran one after another, as this table lists them.

============  =======  ======  ==========================================================
Step          Verdict  Time    Result
============  =======  ======  ==========================================================
gds-lane      PASS     95 s    lane synthesized, placed, routed and streamed
views-lane    PASS     21 s    LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
signoff-lane  PASS     514 s   SIGNOFF PASS vcp_lane, 27 passed
checks-lane   FAIL     5 s     scan shift and four-state reset pass; utilization after
                               routing 69.25% against 62 +- 4%, a listed miss
gds-top       PASS     1372 s  top through the setup, threshold and shift-mode hold ECOs
                               to GDS; final DEF byte-identical to pass 6's (sha256
                               a142f6a0...), netlist sha256 5497025f... as in release 1.0
views-top     PASS     62 s    LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
signoff-top   PASS     4042 s  SIGNOFF PASS vcp_top, 29 passed
checks-top    FAIL     181 s   scan, reset, macros and feed points pass; targets and flat
                               timing fail, listed misses (below)
============  =======  ======  ==========================================================

The lock folder lay beside the clone, so the lock check compared the
limits at both levels.

3 Verdicts
==========

The sign-off verdicts are listed in this table, with excerpts in
signoff_release_1.1.txt.

======  ======================  ============================================================
Level   Verdict                 Figures
======  ======================  ============================================================
lane    SIGNOFF PASS            27 passed; setup +19.2 ps, hold +5.6 ps, power 5.67 mW,
                                static drop 0.52%
top     SIGNOFF PASS            29 passed; setup +5.4 ps at SS (done_entry into
                                aw_held[0]), hold +2.8 ps at worst (shift, FF; vtx3_valid
                                into link slice 3), static drop 1.63% VDD and 1.66% VSS,
                                power 132.0 mW with the lanes, DRC 0 markers in 175 of
                                874 windows
======  ======================  ============================================================

``make signoff`` does not run the release bars. ``signoff run --release -j
6`` then ran on each level in the same clone, with its own output folder,
from 03:14 to 04:30 UTC: SIGNOFF PASS vcp_lane (28 passed, the record check
among them, 8 min 31 s) and SIGNOFF PASS vcp_top (30 passed, 67 min 49 s),
with the same figures as the release run.

The own checks of the top gave these results.

==================  =======  ===========================================================
Check               Verdict  Result
==================  =======  ===========================================================
scan-top            PASS     8 chains, 50,509 flip-flops, shifted through the final
                             netlists in 6,514 cycles
reset-top           PASS     20 outputs known after reset (four-state)
targets-top         FAIL     at SS: clk_core insertion 625.2 ps and skew 120.4 ps,
                             clk_cfg insertion 477.6 ps, clk_scN skew 88.5 to 101.5 ps
                             in seven slices; hold buffers 9.03%, SLVT 7.70%, aspect
                             2.402 pass; every target passes at FF
flat-top            FAIL     setup passes (SS func +12.0 ps, rst_core_n within its
                             bound); clk_core skew 146.2 ps and insertion 625.6 ps
                             across the levels at SS, skew 101.2 ps at FF; shift hold
                             -39.0 ps (SS) and -27.0 ps (FF) in the layout timer; FF
                             func hold -0.6 ps at 4 ends
flat-top-refuses    PASS     a top clocked at 400 ps and a lane without parasitics refused
macros-top          PASS     9 SRAMs R0 or MY, pin columns midway between M5 tracks
macros-top-refuses  PASS     a turned SRAM and a moved one refused
feed-top            PASS     462 feed points a net, as the sign-off configuration lists
feed-top-refuses    PASS     a moved point refused
==================  =======  ===========================================================

4 Open items
============

These rows of signoff/pending are open at the release. None is a sign-off
check.

* targets-lane: utilization after routing 69.25% against 62 +- 4%.
* flat-top: the flat timing figures of section 3.
* targets-top: the clock targets of section 3.

The review's open points (design review, section 3) and case E1 of section
2.3 (the reset bound held by the layout, not by the constraints) stay open.

5 Views
=======

The run built the hand-off views of both levels into
``build/vcp_lane/views/`` and ``build/vcp_top/views/``, as the integration
notes list them (section 11). They are build products, made again by
``make views`` from a clean checkout.
