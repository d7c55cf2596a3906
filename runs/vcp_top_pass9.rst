.. ============================================================================
.. vcp_top_pass9.rst  Repaired RTL to GDS and sign-off, pass 9
.. ============================================================================

===============================================================
Run record: the repaired RTL to GDS and sign-off, pass 9
===============================================================

1 Runs
======

Pass 9 is the first layout of the top after the freeze of commit 8c932fe.
The RTL changed for two reasons, each shown by a failing run of the top
testbench (specification, section 16). Four cases hung or misbehaved: a
reuse-heavy window whose idle flush was held off by a waiting record, the
same window with IDLE_LIMIT 0 at rings of 2, 3 and 64, the lanes' copies
of CULL_CONFIG after rst_cfg_n alone, and HALTED held by a lane whose
shader clock stopped in reset. The sustained rates fell short of the
interface datasheet, section 6.9, once the workload run measured them over
every cycle of steady traffic.

The lane's RTL did not change. Its layout was rebuilt from the committed
files and its whole sign-off ran again (``signoff run -j 4
signoff/vcp_lane.toml``, SIGNOFF PASS, 28 checks). The top was built with
``make gds-top views-top`` (8 threads) from commit b2da584, and three
trials led to it:

=====  ==========================================================  ============================================
Trial  RTL                                                         Result
=====  ==========================================================  ============================================
9a     landing test from the drain's same-cycle decision,          52,854 cells; global route -229.5 ps at SS
       pending-write queue of 20 words, allocation queue of 16     (TNS -31,706 ps): the remap's look-ahead
                                                                   search -230.5 ps and the vertex block
                                                                   macros' write pins -136.3 ps, 66 ps beyond
                                                                   the same paths on release 1.2; stopped
9b     landing test from registers, pending-write queue of 16      48,330 cells; global route -197.7 ps; the
                                                                   detailed route left 477 markers, 851 after
                                                                   its first rounds at x = 200 to 250 um, where
                                                                   the allocation queue sits
9      allocation queue of 12                                      47,580 cells; global route -177.0 ps (TNS
                                                                   -11,821 ps, release 1.2 -164.8 and
                                                                   -13,241 ps); detailed route 31 markers
=====  ==========================================================  ============================================

The detailed route of pass 9 left 31 markers in a dozen places, and each of
its six repair rounds made the count worse. The routed repair's
incremental route takes those nets again, so the route of
``14_detail_route_failed`` was handed to it by hand in this run: the routed
repair ended with no marker and no antenna violation. The flow now makes
that hand-off itself for up to 50 markers (commit eef8f0d), and the routed
repair still stops the flow unless the route ends clean. A rebuild from the
committed files repeats the detailed route of this run, with the thread
count pinned, and has not been run.

2 Layout
========

The layout timer's figures after each stage, at SS unless stated:

==========================  ================  ================
Stage                       setup WNS         hold WNS
==========================  ================  ================
clock tree repair           -45.5 ps          +30.4 ps
global route                -177.0 ps         +35.1 ps
routed repair               0.0 ps            +35.8 ps
retap ECO                   +7.0 ps           +35.8 ps
VT ECO                      +12.3 ps          +25.7 ps
final                       +12.0 ps          +25.7 ps (FF +8.4 ps)
==========================  ================  ================

The hold buffers take 6.15% of the cell area (limit 10%), and the cell
area is 12,237 um2 (release 1.2, 10,985 um2).

3 Flat timing
=============

``make flat-top`` on the final layouts and the flow's extraction (OpenSTA,
four sessions, 10 min 42 s):

==========  =======  =========  ======  ===========================  ============================
Corner      Mode     Setup      Hold    clk_core skew / insertion    Verdict
==========  =======  =========  ======  ===========================  ============================
SS          func     +11.9 ps   +25.7   112.8 / 488.1 ps             fails on clk_core skew
SS          shift    +128.5 ps  +20.9   scan_clk 189.2 ps            fails on scan_clk skew
FF          func     +167.5 ps  +3.9    78.0 / 315.0 ps              passes
FF          shift    +452.8 ps  +3.3    scan_clk 110.4 ps            fails on scan_clk skew
==========  =======  =========  ======  ===========================  ============================

The clk_core skew across both levels misses its 100 ps, where release 1.2
had 95.8 ps. The top's own 12,555 registers spread over 57.1 ps without
derates (407.8 to 464.9 ps), 100.7 ps with them, and each lane's over about
19 ps, so the miss lies in the top's tree, which has 2,274 more registers
than release 1.2's. It is not mended in this pass. ``make flat-top-refuses`` on pass 9 (19 min
15 s) refused every bad input on its own item, the late and cut clk_sc
entries among them.

Each clk_scN clocks 4,596 registers, 232 in link slice N and 4,364 in lane
N. From the top pin across both levels (SS with the 5% derates, and FF):

=======  ==========================  ==========================
Clock    SS insertion / skew         FF insertion / skew
=======  ==========================  ==========================
clk_sc0  268.4 / 57.1 ps             167.4 / 34.7 ps
clk_sc1  258.2 / 47.4 ps             161.4 / 29.0 ps
clk_sc2  256.4 / 48.4 ps             161.4 / 29.9 ps
clk_sc3  264.8 / 54.2 ps             165.0 / 32.7 ps
clk_sc4  264.5 / 54.4 ps             164.2 / 32.1 ps
clk_sc5  272.8 / 55.6 ps             170.2 / 33.3 ps
clk_sc6  265.4 / 54.6 ps             164.3 / 32.0 ps
clk_sc7  257.1 / 48.1 ps             161.6 / 30.5 ps
=======  ==========================  ==========================

Every one meets 600 ps and 80 ps. On release 1.2 rebuilt (commit b5768c6)
the same measurement gave 256.0 to 272.4 ps and 45.7 to 59.2 ps at SS.

4 Rates
=======

The top testbench's workload run, in Verilator, on the RTL of each commit,
as the bench of commit 521d4d1 measures it (two remap windows a stream
after its warm-up; a warm-up of 10,000 and a window of 20,000 cycles agree
within 0.1%). The mesh read 0.9951 with the bench of the whole sign-off run
in section 5, which took it over 4,500 cycles:

=======================  ======================  ========  =======  ========
Stream                   Bound                   8c932fe   b2da584  Verdict
=======================  ======================  ========  =======  ========
indexed mesh, B = 1      1 triangle a cycle      0.840     0.9945   short
strip, B = 1             0.7969                  0.586     0.7956   short
strip, B = 2             0.4427                  0.302     0.4408   short
sequential list, B = 1   0.3074                  0.232     0.3052   short
attribute beats, B = 4   0.9794 beats a cycle    0.867     0.9691   short
=======================  ======================  ========  =======  ========

core_cycles_per_triangle reads 1.006 and core_cycles_per_attribute_beat
1.011 against 1.0. The mesh reached 1.000 with a pending-write queue of 20
words (trial 9a), whose search did not fit the cycle. The vertex streams
lose about a cycle at each change of vertex block, where the block that
lands while the other is written out has often just finished.

5 Sign-off
==========

The whole run (``signoff run -j 6 signoff/vcp_top.toml``, 108 min 26 s)
used the bench of an intermediate commit, with 18 runs and a workload run
that failed on its rate limits. It ended SIGNOFF FAIL with 20 checks
passed: placement, size, structure, grid, crossings, equiv, lvs,
electrical, parasitics, corners, routing, rtl, macros, drc, exceptions,
clocks, sdc, constrained and levels among them. Its failures and what
became of each:

============  ================================================  =======================================
Check         In the whole run                                  Now
============  ================================================  =======================================
slack         setup/func/SS -0.6 ps, pb_bvalid to               open (signoff/pending)
              ERROR_COUNT.AXI, 1 of 31,747 ends
design        18 runs, at most 12                               passes with the 12-run bench (--only)
bench         the workload run failed on its rate limits        passes (--only), the rates are figures
coverage,     could not run while a run failed                  pass (--only)
mutants
gatesim       the workload run failed on the netlists           passes, 24 of 24 (--only)
power, ir     could not run                                     pass: 138.9 mW, VDD 1.64%, VSS 1.67%
goals         no rate figures                                   the rate goals fail, listed
record        cells and cell area differ from release 1.2's     open: no whole run of pass 9 with
              record, three figures not measured                --record
============  ================================================  =======================================

Hold is met in both modes at every corner, +3.0 ps at worst (shift, FF).
The lane's whole run on its rebuilt layout passed with 28 checks. Excerpts
are in runs/signoff_vcp_top_pass9.txt.

6 Not run or not checked
========================

* A rebuild of pass 9 from a clean clone with the hand-off of commit
  eef8f0d.
* The protocol models (specification, section 13) have not been extended to
  the descriptor queue and the ring, whose deadlock the stall close ends.
