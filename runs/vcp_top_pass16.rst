.. ============================================================================
.. vcp_top_pass16.rst  Top layouts of passes 16 to 19
.. ============================================================================

=========================================================================
Run record: clock roots, scan entries and the input gate, passes 16 to 19
=========================================================================

1 RTL
=====

Pass 19 is built from the RTL of commit ddba61b. Two top RTL changes follow
pass 15 (RTL 8a2808a), both for the sequential-list rates:

* Commit 428c723 sets a register, drain_held, while a started primitive
  block has two beats queued and its head beat is not the block's last.
  No vertex burst can start then (assertion held_drain_no_burst), so the
  drain claims neither vertex block macro and landing beats may use both.
* Commit ddba61b places slot s of either vertex block buffer in macro s[0]
  instead of s[0] xor b, so the drain and the landing each alternate
  between the macros across a change of block too. On its own this change
  lowered every stream (list at B = 1 0.9919 of its bound); with 428c723 it
  gives the figures below.

The cause was traced cycle by cycle on commit fd9d70f in run
``+test=workload +stream=list_b1``. Attribute beats wait at attr_valid in
every cycle of the span, so every landing cycle lost is lost for good, and
the landing has only the 43 cycles a window that the primitive beats take.
While primitive beats held the write channel, the drain still claimed the
macro of the waiting block's next even slot, the head beat stalled and
attr_ready fell: 90 attribute beats were refused in the span of list_b1.
The last, partial block of a window was then written out before the first
block of the next one had landed its last two beats, and the write channel
idled for two cycles at each change of window. On beats_b4 the macro also
repeated at every change of block. After both commits 20 and 21 beats are
refused in the two spans.

The top bench's workload run, in Verilator with ``+period_ns=0.9375``, on
each commit. Each figure is the rate over the write bound of its windows.

=======================  ==========  ==========  ==========
Stream                   fd9d70f     428c723     ddba61b
=======================  ==========  ==========  ==========
indexed mesh, B = 1      1.0006      1.0006      1.0006
strip, B = 1             1.0008      1.0008      1.0008
strip, B = 2             1.0004      1.0004      1.0004
sequential list, B = 1   0.9973      1.0009      1.0009
attribute beats, B = 4   0.9993      0.9993      1.0002
=======================  ==========  ==========  ==========

core_cycles_per_attribute_beat reads 1.001 on fd9d70f and 428c723 and 1.000
on ddba61b. The long run (``+warmup=10000 +windows=12``) gives 1.0002 and
1.0000 for the list and the attribute beats on ddba61b. ``signoff run
signoff/vcp_top.toml --only lock,design,bench,coverage,mutants`` passes on
commit 7e99930 (5 of 5), with the mutant survivors 24 and 28 that the
review lists.

2 Layouts
=========

Every pass was built with ``make gds-top`` at 8 threads, each from the
first stage whose inputs changed, on the lane of pass 15 (the same GDS,
sha256 e1737556...).

=====  ==========================================  =============  ==============  =================  ================
Pass   Change                                      Global route   Detailed route  Threshold ECO,     Final, setup at
                                                   setup at SS                    setup at SS        SS
=====  ==========================================  =============  ==============  =================  ================
16     RTL 8a2808a; no copies of the clk_core      -193.4 ps      clean after     -90.9 to +9.2 ps   -36.4 ps
       mux, root cells held in place, the clk_cfg                 round 6
       mux's own inverter (commit f3bc774)
16b    16 with overshooting scan padding taken     not reached    not reached     not reached        stopped at the
       back                                                                                          threshold ECO
17     RTL ddba61b; divider registers in the       -230.2 ps      1 marker after  -152.9 to -30.2    -30.2 ps
       config box (86b1eed), clk_cfg scan entry                   round 6         ps
       65 ps later (7f34256)
18     17 with the input acceptance gate copied    -218.8 ps      clean after     +11.2 to +12.4 ps  +12.2 ps
       west (commit 39aed3a)                                      round 2
19     18 with the copy's output net named apart   -218.8 ps      clean after     +11.2 to +12.4 ps  +12.2 ps
       from the copy (commit 9a3f913)                             round 2
=====  ==========================================  =============  ==============  =================  ================

Pass 15's clock tree failed in three ways, which pass 16 mends at their
causes. The tree builder had copied the clk_core mux to leaves of the port
tree: the latest registers sat behind a copy at 337 ps, the mux itself
stood 133 um west of the divider, whose clock pin then saw 137.8 ps of
slew at TT, and only the leaves under the original mux qualified as SRAM
taps, so ten of the twelve SRAM branches hung on one net across the band.
The tree is now built without gate copies and with the root cells held in
place. The clk_cfg mux had taken the divider's output through an INVx1
that also drove the divider's next state 40 um away (116 ps and 255 ps of
slew at placement); it now has an SLVT inverter of its own.

Pass 16 met setup after the threshold ECO (+9.2 ps), but the shift-mode
hold ECO then padded 16 D inputs of the configuration copies at FF, and
functional setup at SS fell to -36.4 ps on the reset path into them. In
shift mode the clk_cfg registers lay about 110 ps ahead of the clk_core
registers, as in the functional tree, which also took the scan_clk window
over all registers to 208.5 ps without derates (287.8 ps with them). The
clk_cfg scan entry now takes scan_clk 65 ps later. At FF in the layout
timer the clk_core to clk_cfg paths had kept 84.9 ps of shift-mode hold,
and the 139 clk_cfg to clk_core ends under 120 ps gain the 65 ps; on
passes 17 and 18 the shift-mode ECO pads only link slice inputs of the
lanes (14 and 8 buffers).

Pass 17's new netlist showed two placement faults. The divider's load
register lay 370 ps of repair buffers from the root (-145.9 ps at the tree
stage), which the config box now prevents. And the gate that joins
attr_valid and attr_ready for the vertex block input's clock gate lay
beside attr_ready in the east, so attr_valid crossed the band and back:
-47.7 ps into the clock gate after the threshold ECO. Pass 18 copies that
gate beside the clock gate at the repair stage (282.9 um west, 5 buffers
of the old crossing taken out), and its routed repair already reads +11.2
ps. Its sign-off stopped at every check that reads the final netlist,
because the copy and its output net had one name, which a Verilog reader
refuses for a cell and a wire. Pass 19 names the net apart. Every stage of
pass 19 reads the figures of pass 18, and its final parasitics and clock
arrivals are the same.

3 Pass 19
=========

The synthesized netlist holds 48,638 cells. The final layout holds
12,090.6 um2 of cells. The targets check counts hold buffers at 4.90% of it
(pass 15: 9.25%; scan 1.81, crossing 0.53, macro 0.07, other 2.49) and
SLVT cells at 9.56% of the cells (11.88%). The threshold ECO swapped 29
cells. The final layout timer reads setup +12.2 ps and hold +35.0 ps at
SS.

The clock figures at SS with derates, from the targets check (top's own
registers) and the flat check (both levels), on the final layout with the
flow's extraction:

==========================================  ====================  ==============  ==============
Figure                                      Limit                 Pass 15         Pass 19
==========================================  ====================  ==============  ==============
clk_core insertion, top registers           600 ps                (not given)     449.5 ps
clk_core skew, top registers                100 ps                117.5 ps        87.3 ps
clk_core skew across both levels            100 ps                132.3 ps        94.6 ps
clk_cfg insertion                           420 ps                594.4 ps        335.6 ps
SRAM clock pins against the latest          lead of 0 to 100 ps   lag up to       lead of 20.8
clk_core register, without derates                                146.1 ps        to 66.5 ps
scan_clk skew over all registers            80 ps (listed miss    294.1 ps        208.3 ps
                                            at 235.6 ps)
==========================================  ====================  ==============  ==============

At FF the figures are 294.5 ps and 57.7 ps for clk_core at the top, 62.5 ps
across both levels, SRAM leads of 27.9 to 56.3 ps and a scan_clk skew of
115.6 ps.

4 Sign-off and own checks
=========================

``make views-top`` and ``signoff run --record -j 6 signoff/vcp_top.toml``
ran on pass 19 from the project's checkout with the lock beside it, 01:46 to
02:44 UTC (58 min), after the lane's own whole run of the same lane GDS in
the same build folder (``signoff run --record -j 4
signoff/vcp_lane.toml``, 11 min: SIGNOFF PASS, 27 checks). Excerpts are in
runs/signoff_vcp_top_pass19.txt and runs/signoff_vcp_lane.txt.

SIGNOFF PASS vcp_top, with 29 checks passed and none failed. The figures
written to runs/signoff.csv:

=============================  ==================================
Figure                         Pass 19
=============================  ==================================
setup slack                    +12.9 ps
hold slack                     +2.7 ps
static IR drop                 1.64% VDD, 1.67% VSS
power, with the lanes          137.3 mW
cell area                      12,091 um2
synthesized cells              48,621
DRC                            no marker in the 175 of 874 windows
                               that the deck ran on
mutant survivors               24 and 28, as the review lists
list at B = 1, of its bound    1.0009
attribute beats at B = 4       1.0002, 1.000 cycles a beat
=============================  ==================================

The electrical check passes every slew, the SRAM clock buffers among them
(at most 122.6 ps at SS in the layout timer, pass 15: 336.5 ps), and the
clocks check every clock pin at TT, the divider's among them (20.6 ps at
SS in the layout timer, pass 15: 137.8 ps at TT).

The own checks ran on the final layout of pass 19: the scan chains and the
shift of all eight chains, the four-state reset, the macro and feed checks
with their refusal tests, and the targets check at SS and FF all pass.
Flat timing in OpenSTA (``make flat-top``) passes setup and hold in both
modes at SS and FF (functional setup +12.3 ps and hold +28.1 ps at SS),
with the clk_core skew across the levels at 94.6 ps and the SRAM leads
within their bounds, and fails only on the scan_clk skew: 208.3 ps over
all registers at SS with derates and 103.6 to 140.4 ps within each root's
tree, a listed miss below the 235.6 ps of release 1.2. Its refusal test
refuses a top clocked at 400 ps, a lane without parasitics, a slow lane
clock, a late SRAM branch, late and cut lane clk_sc entries and a report
that names no timer (make flat-top-refuses, 16 min with the flat run).

The whole sign-off of both levels was repeated on commit 5a5663c, whose top
bench adds the protocol run's cases that offer one AXI4-Lite request ahead,
with no change to the RTL, the constraints or the flow. Both levels were
rebuilt from an empty build folder (make gds-lane views-lane gds-top
views-top; the final layout timer again reads setup +12.2 ps and
hold +35.0 ps at SS). The lane's run gives SIGNOFF PASS with 27 checks and the
top's SIGNOFF PASS with 29, in 70 min at -j 6, with every figure written
to runs/signoff.csv equal to the figures above (excerpts in
runs/signoff_vcp_top_pass19_repeat.txt). The bench and gate-level checks
ran the new cases and pass 24 of 24 items each. The own checks (make
checks-lane, make checks-top) were not run again on this build.

5 Not run
=========

* Pass 16b was stopped at its threshold ECO for the RTL change, and pass 17
  was carried to GDS but not signed off. Pass 18's sign-off was stopped
  after the netlist checks had failed on the name; of its other checks,
  slack, electrical, routing, LVS, parasitics, corners, macros, bench and
  coverage had passed.
* No clock balancing runs after routing. The window of the clk_core
  arrivals widens from about 24 ps at placement to 54.5 ps without derates
  on pass 19, which leaves the skew across the levels 5.4 ps in hand.
* The band cuts check was not run on these passes.
* Every ECO stage of the flow (retap, threshold and shift-mode hold) still
  runs on pass 19, so no ECO script was made unneeded by this layout.
