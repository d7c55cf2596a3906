.. ============================================================================
.. vcp_top_pass20.rst  Top layouts of passes 20 to 22
.. ============================================================================

=====================================================================
Run record: vertex blocks written burst by burst, passes 20 to 22
=====================================================================

1 RTL
=====

With IDLE_LIMIT at its reset value, 0x100, the sequential list at B = 4
left the write channel idle in 0.89% of the cycles. At B = 4 the merge is
held for more than 256 cycles at a time, so every other window closes by an
idle flush with a last vertex block of four beats. The next window's first
block shares its buffer with the block being written out and is fetched
only into slots already read, and the drain waited for the whole block to
land: 23 idle cycles. After that wait the landing ran exactly one block
behind the drain in the same slot phase, yielded its macro to the drain's
first read and completed every later block a cycle late, seven times. At B
= 3 each window opening also held a block start for two cycles while the
ring shadows reloaded with unchanged values.

Commit 7046aed writes a vertex block burst by burst, each burst once its
own 16 beats have landed, tells the drain that a block is full as soon as
the window's allocations pass it, holds a burst that the drain waited for
one cycle when the landing's next beat is for macro 0, widens the landing's
window table to four entries and no longer holds block starts on a window
opening with an unchanged ring. Commit ae3495e registers the table write
and keeps the count of started vertex blocks in a register of its own, for
timing (section 2); its workload run repeats that of 7046aed cycle for
cycle.

The top bench's workload run (Verilator, ``+test=workload``), which now
sends every stream with IDLE_LIMIT 0 and 0x100 and fails a write-bound
stream whose span has a cycle without pb_wvalid, reads as follows. Each
figure is the rate over the limit of the windows measured.

=============================  ===========  ===========  ===========  ===========
Stream                         57fc906, 0   57fc906,     ae3495e, 0   ae3495e,
                                            0x100                     0x100
=============================  ===========  ===========  ===========  ===========
indexed mesh, B = 1            1.0006       1.0006       1.0006       1.0006
strip, B = 1                   1.0008       1.0008       1.0008       1.0008
strip, B = 2                   1.0004       1.0004       1.0004       1.0004
sequential list, B = 1         1.0009       1.0009       1.0009       1.0009
attribute beats, B = 4         1.0002       0.9912       1.0002       1.0003
=============================  ===========  ===========  ===========  ===========

On 57fc906 the run fails with ``beats_b4_idle_reset: pb_wvalid low in 31 of
the 3425 cycles of the span, the first at cycle 91974`` and
core_cycles_per_attribute_beat reads 1.009; on ae3495e all twelve runs pass
and both locked figures read 1.000. Copies of the run on 7046aed with other
settings (list at B = 4, warm-up 6,000 cycles, four windows) keep pb_wvalid
high in every cycle of the span with IDLE_LIMIT 0x10 to 0xFFFF, at B = 3,
and with return latencies of 16 to 36 cycles; at 40 cycles with IDLE_LIMIT
0x100 two cycles are lost at each window that an idle flush closes (99.9%),
at 64 cycles 99.2%.

2 Layouts
=========

Every pass was built with ``make gds-top views-top`` at 8 threads on the
lane of pass 15 (the same GDS, sha256 e1737556...). Setup is the worst
slack at SS in the layout timer.

=====  ==========================================  =============  ==============  ================  =============
Pass   Change                                      Global route   Routed repair,  Threshold ECO     Final
                                                   before repair  before          after
=====  ==========================================  =============  ==============  ================  =============
20     RTL 7046aed, the repair stage taking the    -278.0 ps      -201.8 ps       -105.2 ps         -105.3 ps
       AND gate that synthesis now maps
       (a302b6f)
21     RTL ae3495e, every west load of the         -189.4 ps      -53.6 ps        +4.3 ps           +4.2 ps,
       acceptance gate on its copy (4a3444a)                                                        hold +6.1 ps
22     21 with clk_core balanced again on the      -194.0 ps      not read        +10.4 ps          +10.4 ps,
       global route (not committed)                after the                                        hold +3.1 ps
                                                   balance
=====  ==========================================  =============  ==============  ================  =============

Pass 20 missed setup at SS by 105.3 ps. Its worst ends in the layout timer
after the threshold ECO were the scan_out ports of the west lanes (-111.6
and -101.3 ps, buffer chains of about 430 um, one with a 70 um detour), the
vertex block input register's valid (-86.5 ps) and the west port activity
(-34.6 ps), both from attr_valid through the acceptance gate in the east,
the primitive block start's test of started vertex blocks (-49.7 ps, from
vertex_number, which also runs to the fetch) and the new window table's
entries (-22.9 ps, from the fetch's issue decision through the decode). The
repair stage now moves every load of the acceptance gate that lies nearer
its west copy to the copy (two loads moved on pass 21), and commit ae3495e
mends the two RTL paths. Pass 21 routed clean after the second repair round
of the detailed route and closed setup after the threshold ECO.

Pass 21's clock trees came out worse than pass 19's, with no change to the
tree stage. The tree stage balanced clk_core to a spread of 24.2 ps on
placement estimates, and the routed layout reads 71.5 ps without derates:
the pending-write queue's branch 36 ps later than estimated and the lanes'
clk_core pins up to 40 ps earlier. The own checks read a clk_core skew of
102.6 ps among the top's registers and 111.7 ps across both levels at SS
with the derates (pass 19: 87.3 and 94.6 ps), against 100 ps, and a scan_clk
skew of 229.3 ps over all registers (pass 19: 208.3 ps).

Two ways to mend this were tried and neither is kept. A stage on the
routed layout that inserted delay buffers at early branches on the
extracted route, with an ECO route a round, cut the spread from 50.8 to
43.8 ps without derates in three rounds, but the buffers that overshot had
to come out again, and the hold slack fell to -9.5 ps at TT and -18.5 ps at
FF, which the repair on the route took back. Pass 22 ran the tree stage's
balancing again on the global route's parasitics before the hold repair: it
took the spread there from 60.4 to 34.6 ps with 220 delay buffers, and the
final layout reads setup +10.4 ps, a clk_core skew of 109.4 ps among the
top's registers and 110.2 ps across both levels, and a scan_clk skew of
208.8 ps. The global route's estimates (latest register 494 ps) do not
follow the detailed route (438 ps) closely enough for this. Balancing on
the routed layout with hold kept in the loop is the open work.

3 Pass 21
=========

The synthesized netlist holds 50,617 cells (area 42,751 um2 against 42,611
um2 on pass 19's RTL). The final layout holds 12,121.9 um2 of cells. The
targets check counts hold buffers at 4.38% of it and SLVT cells at 8.95%
of the cells. The final layout timer reads setup +4.2 ps and hold +26.1 ps
at SS, +6.1 ps at FF.

The own checks ran on the final layout (``make checks-top``, 20 min). The
scan chains and the shift of all eight chains, the four-state reset, the
macro and feed checks with their refusal tests pass. The clock figures at
SS with derates are listed in this table, from the targets check (top's own
registers) and the flat check (both levels).

==========================================  ====================  ==============  ==============
Figure                                      Limit                 Pass 19         Pass 21
==========================================  ====================  ==============  ==============
clk_core insertion, top registers           600 ps                449.5 ps        460.0 ps
clk_core skew, top registers                100 ps                87.3 ps         102.6 ps, miss
clk_core skew across both levels            100 ps                94.6 ps         111.7 ps, miss
clk_cfg insertion                           420 ps                335.6 ps        337.8 ps
SRAM clock pins against the latest          lead of 0 to 100 ps   lead of 20.8    lead of 51.7
clk_core register, without derates                                to 66.5 ps      to 77.3 ps
scan_clk skew over all registers            80 ps (listed miss)   208.3 ps        229.3 ps
==========================================  ====================  ==============  ==============

Flat timing in OpenSTA passes setup and hold in both modes at SS and FF
(functional setup +10.6 ps and hold +26.1 ps at SS) and fails on the
clk_core skew at SS and on the scan_clk skew. At FF the clk_core skew is
65.6 ps at the top and 72.7 ps across both levels. Its refusal test passes
(``make flat-top-refuses``).

4 Sign-off
==========

``make views-top`` and ``signoff run --record -j 6 signoff/vcp_top.toml``
ran on pass 21 with the lock beside the checkout, 02:29 to 03:51 UTC (81
min), after the lane's own whole run of the same lane GDS in the same
build folder (``signoff run --record -j 4 signoff/vcp_lane.toml``, 13 min:
SIGNOFF PASS, 27 checks). Excerpts are in runs/signoff_vcp_top_pass21.txt
and runs/signoff_vcp_lane.txt.

SIGNOFF PASS vcp_top, with 29 checks passed and none failed. The figures
written to runs/signoff.csv are listed in this table.

=============================  ======================  ======================
Figure                         Pass 19                 Pass 21
=============================  ======================  ======================
setup slack                    +12.9 ps                +2.2 ps
hold slack                     +2.7 ps                 +3.9 ps
static IR drop                 1.64% VDD, 1.67% VSS    1.64% VDD, 1.67% VSS
power, with the lanes          137.3 mW                136.7 mW
cell area                      12,091 um2              12,122 um2
synthesized cells              48,621                  50,600
attribute beats at B = 4,      1.0002                  1.0002, and 1.0003 at
of its bound                                           IDLE_LIMIT 0x100
=============================  ======================  ======================

The worst setup item runs from the vertex-ID banks' bank_window into the
landing's registered table window. Every rate goal, the four new ones at
IDLE_LIMIT 0x100 among them, passes (11 goals). The mutant check passes
and lists four survivors: lane 7's both-reset OR (24) and the divider's
release flag (28), as before, and two that this RTL's draw adds, which the
design review takes as equivalent at the ports (18, bits of the fetch's
block_number that only an assertion reads, and 103, the reset of the
landing's window table, which is written before it is read).

5 Open
======

* The clk_core skew at SS misses 100 ps (102.6 ps at the top, 111.7 ps
  across both levels) and the scan_clk skew reads 229.3 ps, above the 208.3
  ps of pass 19 (signoff/pending, flat-top and targets-top).
* Setup at sign-off has 2.2 ps in hand, against 12.9 ps on pass 19.
* Passes 20 and 22 are not kept in the tree; their figures above come from
  the build logs and the own checks of those runs.
