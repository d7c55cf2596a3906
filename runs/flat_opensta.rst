.. ============================================================================
.. flat_opensta.rst  Flat timing in OpenSTA on release 1.2, and the top's release bars
.. ============================================================================

=================================================
Run record: flat timing in OpenSTA on release 1.2
=================================================

1 Purpose
=========

The flat check of both levels (``make flat-top``) failed on release 1.2
only on shift-mode hold, which the layout tool's timer read at -43.8 ps at
SS and -29.4 ps at FF. That timer gives a path from an input delay with a
reference pin no clock reconvergence credit, where sign-off, in OpenSTA,
gives it and passes hold in both modes at every corner. The check now runs
in OpenSTA, and in shift mode it also measures scan_clk's skew at the top,
which no check had measured (design review, case F11). This run reads the
release's layout with the new check, and applies the release bars to the
top, which release 1.2 had not run.

2 Build
=======

A fresh clone of commit becc75b (the release 1.2 record, whose design files
are those of 134099a), with ``build`` a link to an empty folder on a newly
started machine (15 cores, 47 GB), built the lane and the top from 15:50 to
16:34 UTC on 2026-12-22: ``gds-lane`` 144 s, ``views-lane`` 36 s,
``gds-top`` 2,347 s, ``views-top`` 116 s (the lane's sign-off ran beside
the top's build). The top's synthesized netlist has the release's sha256
(292bc00e...).

The flat check ran from the project's checkout against that build, with
``make flat-top flat-top-refuses BUILD_DIR=<clone>/build FLAT_DIR=<own
folder>``, in OpenSTA 3.1.0. The four sessions (SS and FF, functional and
shift) ran side by side, about 4.6 GB and 11 minutes each: first with the
scripts of commit 4142c6b (16:49 to 17:00 UTC), then with the SRAM lead
bound added (18:10 to 18:23 UTC), which gave the same figures and the
leads of section 3.2. The refusal sessions ran side by side after each.

3 Flat timing
=============

Both netlists and the flow's extraction of both final layouts, all eight
lane copies annotated (38 top drivers and 14 in each lane are unconnected
pins, counted as open; no driver with a load lacks parasitics). The
summary, as ``scripts/flat_timing.py`` printed it (the per-tree lines of
the shift runs shortened to their range):

::

  corner mode   setup_ps  failing   hold_ps  failing   skew_ps insert_ps  verdict
  ss     func        9.7        0      23.7        0      95.8     466.0  PASS
      clk_core         SRAM clock pins lead the latest register by 21.1 to 66.9 ps without derates (9 pins)
      clk_core         skew   95.8 ps, insertion  466.0 ps with derates (54.1 and 443.8 without), 13657 sinks
  ss     shift     123.3        0       5.6        0     235.6     970.0  FAIL
      scan_clk         skew  235.6 ps, insertion  970.0 ps with derates (150.7 and 923.8 without), 50681 sinks
      scan_clk_cfg     skew  105.5 ps, insertion  839.9 ps with derates (26.8 and 799.9 without), 256 sinks
      scan_clk_core    skew  148.7 ps, insertion  893.1 ps with derates (67.0 and 850.5 without), 10281 sinks
      scan_clk_link0-7 skew  115.7 to 142.1 ps with derates (33.2 to 60.4 without), 232 sinks each
  ff     func      175.3        0       1.5        0      67.2     298.2  PASS
      clk_core         SRAM clock pins lead the latest register by 23.5 to 57.9 ps without derates (9 pins)
      clk_core         skew   67.2 ps, insertion  298.2 ps with derates (40.8 and 284.0 without), 13657 sinks
  ff     shift     408.8        0       2.3        0     131.2     507.6  FAIL
      scan_clk         skew  131.2 ps, insertion  507.6 ps with derates (87.2 and 483.5 without), 50681 sinks
      scan_clk_cfg     skew   53.1 ps; scan_clk_core 90.1 ps; scan_clk_link0-7 59.1 to 71.0 ps
  flat timing: FAIL (ss_shift: scan_clk skew 235.6 ps over 80, ...)

The worst ends:

=========  ========  =========================================================
Run        Slack     Path
=========  ========  =========================================================
SS func    +9.7      setup, tdesc_ready to the scoreboard's tdesc_data[45]
SS func    +23.7     hold, vtx4_data[0] to link slice 4's second_data[0]
SS shift   +5.6      hold, lane 0's vtx_ready to link slice 0's vtx_ready
FF func    +1.5      hold, vtx4_data[0] to link slice 4's second_data[0]
FF shift   +2.3      hold, link slice 2's lane_data[25] to lane 2's skid_data[25]
SS shift   +123.3    setup, rst_core_n to lane 4's reset synchronizer
=========  ========  =========================================================

Setup and hold pass in both modes at both corners. Against the layout
timer on the same layout (release 1.2), shift-mode hold moved from -43.8
to +5.6 ps at SS and from -29.4 to +2.3 ps at FF; shift-mode setup is the
same in both timers (123.3 and 408.8 ps), and the functional figures are
within 0.5 ps (setup +9.7 against +10.2 ps, clk_core skew 95.8 against
95.6 ps, insertion 466.0 against 466.2 ps).

3.1 scan_clk skew
-----------------

The set of a clock is its rising-edge flip-flops in the top and the
lanes, without macros and without the clk_cfg divider; the lockup latches
are not edge-triggered and not counted. scan_clk covers every register,
since OpenSTA carries it through the roots' muxes beside their generated
clocks; each generated clock covers its root's tree. Every set misses the
80 ps limit at SS with derates, and scan_clk and scan_clk_core miss it at
FF.

The cause is the insertion delay. The specification counts skew with the
derates on the whole tree, 0.10 L + 0.95 W for a latest arrival L and a
window W without derates, and scan_clk enters each root through a trunk
padded to the functional arrival at the root's mux plus one common offset,
so its registers lie 770 to 920 ps from the pin: the derates alone give 77
to 92 ps. scan_clk_core also runs through the clk_core tree, which takes
95.8 ps with derates in the functional mode. No fix was tried; the
specification (section 3.4) states what one needs.

3.2 SRAM branches
-----------------

Each SRAM clock pin's lead on the latest clk_core register, without
derates, the least from the pin's late arrival and the most from its early
one; the specification bounds it to 0 to 100 ps (section 3.4).

==========================================  ===============  ===============
SRAM clock pin                              SS lead (ps)     FF lead (ps)
==========================================  ===============  ===============
primitive buffer 0 (fakeram7_128x64)        59.4 to 66.9     53.9 to 57.9
primitive buffer 1                          58.9 to 66.5     53.5 to 57.5
remap copy 0 (fakeregfile_128x64, rclk)     28.3 to 36.8     30.9 to 35.3
remap copy 1                                25.4 to 33.9     27.8 to 32.3
remap copy 2                                21.1 to 29.9     23.5 to 28.2
vertex block buffer 0 (fakeram7_64x256)     30.5 to 41.0     38.7 to 44.1
vertex block buffer 1                       22.7 to 33.1     30.1 to 35.6
vertex-ID bank 0 (fakeram_256x64)           51.5 to 59.3     43.3 to 47.4
vertex-ID bank 1                            51.8 to 59.6     43.9 to 47.9
==========================================  ===============  ===============

Every pin lies within the bounds at both corners.

3.3 Refusals
------------

``make flat-top-refuses`` passed on the second run (18:41 to 18:52 UTC):
each bad input failed on its own item.

================================  ============================================
Input                             Verdict
================================  ============================================
clk_core at 400 ps (SS func)      setup -957.8 ps at 11,378 ends
u_lane5 without parasitics        22,586 unannotated drivers in u_lane5
lane 3's clock cells 50% slower   clk_core skew 139.7 ps over 100 (also setup
(SS func, late clock derate)      -34.6 ps and hold -9.2 ps)
vertex-ID bank 1's clock buffer   its clock pin lags the latest register by
30 times slower (late clock)      2,297.0 ps (also setup -1,909.0 ps and hold
                                  -2,281.4 ps)
the first report without its      "report names no timer: it is not from
timer line                        OpenSTA"
================================  ============================================

The first try of the late SRAM input named the macro's pin with a pattern
that OpenSTA did not match (its escaped name holds brackets), and the
refusal target failed, as it must when a bad input does not fail on its
own item; the input now finds the macro by its master and name.

The scan_clk skew item has no constructed refusal: it fails on the
release's own layout (above).

4 The top's release bars
========================

``signoff run --release -j 6 signoff/vcp_top.toml`` ran in the same
build, after the lane's ``signoff run --release -j 6`` (SIGNOFF PASS, 28
passed), from 16:34:16 to 18:19:03 UTC (104 min 47 s, beside the flat
sessions). It gave SIGNOFF PASS vcp_top with 30 checks passed, the record
among them: the figures equal release 1.2's (setup +5.9 ps at SS, hold
+3.1 ps, 131.08 mW, cell area 10,985 um2, 43,771 cells synthesized). The
excerpt is in signoff_vcp_top_release_1.2_bars.txt. The release bars were
not run on the top for release 1.2 itself; this run applies them to a
rebuild of the same commit's design files.


5 The top's own checks
======================

``make checks-top`` then ran in the same build with the scripts of commit
9fcc8bf (19:01 to 19:24 UTC, 1,395 s): it fails on flat-top alone, for
scan_clk's skew as above. Scan shift through the eight chains (6,514
cycles), the four-state reset check, the targets at SS and FF, the macro
and feed-point checks and every refusal pass. In ``make signoff`` the step
now takes about 23 minutes, against 151 s in release 1.2.

6 Open
======

* flat-top stays in signoff/pending, now for scan_clk's skew alone.
* The SRAM lead bound closes review cases F6 and F7; E1 (reset bound in the
  constraints) and F4 (no balancing after routing) stay open.
* targets-lane (utilization after routing 66.98%) is unchanged; the
  lane's release bars passed again in the same build (28 passed).
