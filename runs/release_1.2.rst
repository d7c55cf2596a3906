.. ============================================================================
.. release_1.2.rst  Release 1.2 and its clean-clone run
.. ============================================================================

===========
Release 1.2
===========

1 Release
=========

Release 1.2 of Cheaha-VCP is commit 134099a. Both levels are signed off:
the lane (``vcp_lane``) and the top (``vcp_top``) each give SIGNOFF PASS in
a whole sign-off run. The layouts are those of pass 8, which the run
rebuilt exactly (Run record: clock cells, balancing and the band's pin
corners, pass 8): SLVT clock cells at both levels, clk_core balanced at
placement, keep-outs at the band's pin corners and the retap ECO's
inverter copies. Every clock target of the top now passes at SS with
derates and at FF. The own checks still miss the lane's utilization after
routing and, in the layout timer, the flat shift-mode hold (section 4).

2 Run
=====

A fresh clone of commit 134099a beside the project's checkout, with
``build`` a link to an empty folder on a newly started machine, ran ``make
signoff SIGNOFF_FLAGS="--record -j 6"`` from 09:42:54 to 11:14:46 UTC on
2026-12-22 (91 min 52 s, 15 cores). The steps ran one after another, as
this table lists them.

============  =======  ======  ==========================================================
Step          Verdict  Time    Result
============  =======  ======  ==========================================================
gds-lane      PASS     86 s    lane synthesized, placed, routed and streamed
views-lane    PASS     18 s    LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
signoff-lane  PASS     470 s   SIGNOFF PASS vcp_lane, 27 passed
checks-lane   FAIL     6 s     scan shift and four-state reset pass; utilization after
                               routing 66.98% against 62 +- 4%, a listed miss
gds-top       PASS     1098 s  top through the ECO stages to GDS; final DEF, lane DEF and
                               netlist (sha256 292bc00e..., 43,788 cells) those of pass 8
views-top     PASS     66 s    LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
signoff-top   PASS     3617 s  SIGNOFF PASS vcp_top, 29 passed
checks-top    FAIL     151 s   scan, reset, targets, macros and feed points pass; flat
                               timing fails on shift-mode hold in the layout timer, a
                               listed miss (below)
============  =======  ======  ==========================================================

The lock folder lay beside the clone, so the lock check compared the
limits at both levels.

3 Verdicts
==========

The sign-off verdicts are listed in this table, with excerpts in
signoff_release_1.2.txt.

======  ======================  ============================================================
Level   Verdict                 Figures
======  ======================  ============================================================
lane    SIGNOFF PASS            27 passed; setup +25.2 ps (SS), hold +5.8 ps (shift, FF),
                                power 5.58 mW, static drop 0.49%, cell area 3,602.7 um2
top     SIGNOFF PASS            29 passed; setup +5.9 ps at SS (done_entry into
                                done_count_entries), hold +3.1 ps at worst (shift, FF),
                                static drop 1.63% VDD and 1.66% VSS at remap copy 0,
                                power 131.1 mW with the lanes, 0 router violations, DRC 0
                                markers in 175 of 874 windows
======  ======================  ============================================================

Against release 1.1 the lane's cell area fell from 3,725.0 to 3,602.7 um2
and its power from 5.67 to 5.58 mW (SLVT clock cells, fewer hold buffers);
the top's power fell from 132.0 to 131.1 mW. ``--record`` wrote the new
figures to runs/signoff.csv.

``signoff run --release -j 6`` then ran on the lane in the same clone,
with its own output folder: SIGNOFF PASS vcp_lane, 28 passed, the record
check among them, with the same figures. The release bars were not run on
the top for this release: the session's time did not hold the 68 minutes
that the top takes (release 1.1 passed them on pass 6).

The own checks of the top gave these results.

==================  =======  ===========================================================
Check               Verdict  Result
==================  =======  ===========================================================
scan-top            PASS     8 chains shifted through the final netlists in 6,514 cycles
reset-top           PASS     20 outputs known after reset (four-state)
targets-top         PASS     at SS with derates: clk_core insertion 466.2 ps, skew 95.7
                             ps; clk_cfg 338.5 / 44.9 ps; clk_scN 244.8 to 272.2 ps,
                             skew 51.8 to 66.9 ps; hold buffers 5.38% (scan 1.69,
                             crossing 0.37, macro 0.05, other 3.28); SLVT 8.07%; aspect
                             2.402; at FF clk_core 298.3 / 66.9 ps
flat-top            FAIL     func: setup +10.2 ps SS, hold +24.3 ps SS and +0.5 ps FF,
                             clk_core skew across the levels 95.6 ps and insertion
                             466.2 ps at SS (66.9 / 298.3 ps at FF), pass; shift: setup
                             passes, hold -43.8 ps at 1,090 ends (SS) and -29.4 ps at
                             1,690 ends (FF) in the layout timer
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

* targets-lane: utilization after routing 66.98% against 62 +- 4%, after
  three attempts (run record pass 8).
* flat-top: shift-mode hold in the layout timer, which gives the held
  inputs no clock reconvergence credit; sign-off, in OpenSTA with that
  credit, passes hold in both modes at every corner. No stand-in timer has
  read the flat hold figures to the end (run record pass 6, section 6).

The review's open points (design review, section 3) and cases E1 (the
reset bound held by the layout, not by the constraints), F4 (no balancing
after routing), F6 and F7 (no bound on the SRAM branches' lead) and F11
(no scan_clk skew figure at the top) stay open.

5 Views
=======

The run built the hand-off views of both levels into
``build/vcp_lane/views/`` and ``build/vcp_top/views/``, as the integration
notes list them (section 11). They are build products, made again by
``make views`` from a clean checkout.
