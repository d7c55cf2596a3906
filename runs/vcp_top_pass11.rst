.. ============================================================================
.. vcp_top_pass11.rst  Top layouts of passes 11 to 15
.. ============================================================================

===========================================================
Run record: the top from pass 11 to the routed pass 15
===========================================================

1 RTL
=====

Pass 15 is built from the RTL of commit 8a2808a. Four top RTL changes follow
pass 10b (commit 650b44b), each shown by a run of the top testbench or by a
layout:

* Commit ba4df86 keeps the clk_core copies of RING_BASE_LO, RING_BASE_HI,
  RING_SIZE and RING_TAIL through rst_cfg_n until software writes each
  register. A window that opened in the two clk_core cycles in which the
  clearing of ENABLE crosses to clk_core took base 0 and size 0, and its
  blocks never started. The crossing case of the cfgreset run sweeps the
  reset over 51 offsets: on commit c7084f7 offsets 10 and 11 fail (STATUS
  0x3004, RING_HEAD 6), and on ba4df86 all pass.
* Commit a2ff740 registers the handshakes of the west ports and of the east
  ports apart for the stall close. The single register took inputs from both
  edges and missed setup by 444 ps at the global route of pass 12.
* Commits 8b08e08 and 968a762 make the merge credit's reserve in the
  pending-write and allocation queues the room of the next two cycles, and
  commit 8a2808a deepens the allocation queue from 12 to 15 triangles. The
  indexed mesh rose from 0.9945 to 1.0000 triangles a cycle.

``signoff run signoff/vcp_top.toml --only lock,design,bench,coverage,mutants``
passes on commit 8a2808a (5 of 5). Its workload figures are listed in
section 4.

2 Layouts
=========

Every pass was built with ``make gds-top`` at 8 threads, on a lane rebuilt
from the committed files in an empty build folder (its whole sign-off
passes, runs/signoff_vcp_lane.txt). The global route's own estimate of the
share of the die that asks for more than the detailed route can fill is
given as the overfilled share.

=====  =========================================  =============  ==================  ===========================
Pass   Change                                     Global route   Overfilled share,   Detailed route
                                                  setup at SS    tightest spot
=====  =========================================  =============  ==================  ===========================
11     RTL ba4df86, floorplan of pass 9           -126.3 ps      10.7%, 127% at the  307 markers, 269 of them at
                                                                 first vertex block  x = 300 to 320 um, mostly
                                                                                     M6 shorts over the vertex
                                                                                     blocks
12     vertex blocks face each other across the   -446.2 ps      9.4%, 121%          144 markers, most at the pin
       write column                                                                  faces of remap copies 1 and 2
13     RTL a2ff740, port activity at both ends    -125.6 ps      9.7%, 123%          488 markers, M6 shorts
                                                                                     across the first vertex block
13b    trial: a soft keep-out doubling the halo   -232.2 ps      9.8%, 123%          464 markers after two rounds,
       on each pin face                                                              stopped
13     M6 derated by 20% over each SRAM in the    -112.7 ps      6.8%, 121%          16 markers, none after the
       global route (from stage 12 on)                                               second repair round
14     SRAM clock branches kept below the root    -145.7 ps      6.8%, 121%          none after the second round,
       buffer                                                                        stopped before the ECOs
15     RTL 8a2808a                                -135.3 ps      6.9%, 120%          10 markers, none after the
                                                                                     second round
=====  =========================================  =============  ==================  ===========================

Pass 11 repeated the floorplan of pass 9 on the RTL of the landing rework.
The vertex block buffers are spread over both macros, so every beat's
256-bit write and read buses reach both, and with the second macro's pins
facing east both buses crossed both macros on M6, the only horizontal layer
free over an SRAM. The macros now stand MY and R0 with their pin columns on
the write column between them (pass 12), which cleared the vertex block
faces.

Passes 12 and 13 then moved their markers between the remap copies and the
first vertex block from one placement to the next, always as M6 shorts
across an SRAM, while the global route saw no overflow. The global route
counts every M6 track over a macro, where the detailed route fills fewer,
so M6 is now derated by 20% over each SRAM (commit 6d675af). The surplus
goes through the band's edge rows and over lanes 2 and 6 on M6 and M7,
which the layout picture shows, and the detailed route of every pass since
closes in its second repair round. Pass 12's setup miss at the global route
was the port-activity register, which the placer had put at the east edge
with attr_valid from the west edge as its input (commit a2ff740).

On pass 13 the clock tree builder put the clock gates at the top of the
clk_core tree, so the ungated leaves lay three levels below the mux, and
the twelve SRAM clock branches were all tapped from the mux's own net. The
clk_core tree then read 325 to 676 ps after the tree stage (pass 11, 181 to
451 ps). The branches are now tapped below the root buffer (commit c301e37),
and pass 14's tree read 227 to 510 ps.

3 Pass 15
=========

The layout timer's figures after each stage of pass 15 are listed in this
table, at SS unless stated.

==========================  ================  ================
Stage                       setup WNS         hold WNS
==========================  ================  ================
global route                -135.3 ps         +19.2 ps
routed repair, before       -39.6 ps          +28.9 ps
retap ECO                   +10.8 ps          +27.3 ps
VT ECO                      +12.3 ps          +27.3 ps
final                       +12.2 ps          +27.3 ps (TT +16.1, FF +4.4 ps)
==========================  ================  ================

The synthesized netlist holds 48,524 cells. The final layout holds 12,636
um2 of cells, hold buffers take 9.21% of it (limit 10%) and SLVT cells 9.22%
of the cells. The detailed route left 10 markers after its first repair
round and none after the second; the routed repair and the ECOs left no
marker and no antenna violation.

The clock tree is the weak point of this pass. The final clock tree report
gives clk_core 302.9 to 675.8 ps and clk_cfg 550.8 to 566.6 ps at SS, where
pass 9 read 488.1 ps and 394.0 ps at SS with derates. On the extracted
final layout without derates the top's clk_core registers lie between
405.9 ps (the attribute input clock gate) and 555.9 ps (the write master's
size shadow), so the skew target of 100 ps is not met. The latest
register's clock passes the port tree, two balancing buffers and a leaf
buffer to a clone of the clk_core mux that the tree builder placed there
(337 ps to the clone's output), and then four more levels (154 ps). No fix
was tried.

4 Rates
=======

The top bench's workload run through ``signoff run --only`` on commit
8a2808a. Each limit is the write bound of the remap windows measured in that
run.

=======================  ========  =================  =================
Stream                   Rate      Rate over limit    Before (650b44b)
=======================  ========  =================  =================
indexed mesh, B = 1      1.0000    1.0006             0.9951
strip, B = 1             0.7969    1.0008             1.0008
strip, B = 2             0.4427    1.0004             1.0004
sequential list, B = 1   0.3063    0.9973             0.9973
attribute beats, B = 4   0.9784    0.9993             0.9993
=======================  ========  =================  =================

core_cycles_per_triangle reads 1.000 and core_cycles_per_attribute_beat
1.001 (limit 1.0). The list and the attribute beats still lose two cycles
at each change of window (specification, section 8).

5 Sign-off and own checks
=========================

``make views-top`` and ``signoff run -j 6 --record signoff/vcp_top.toml``
ran on pass 15 from 19:49 to 21:04 UTC (excerpts in
runs/signoff_vcp_top_pass15.txt). SIGNOFF FAIL, with 23 checks passed:

================  ==============================================================
Check             Result
================  ==============================================================
slack             setup +7.4 ps at SS (vertex block landing), hold +2.9 ps at
                  worst (shift, FF); fails only on the pass 9 setup row of
                  signoff/pending, which nothing fails under any more
electrical        input slew of memory_clock_buffer_9 and _8, the vertex block
                  macros' clock buffers, 0.3365 and 0.330 ns against 0.32 ns
clocks            slew at the clk_cfg divider's clock pin 137.8 ps at TT
                  against 60 ps, 1 of 15,114 clock pins
goals             list at B = 1 0.9973 and attribute beats at B = 4 0.9993 of
                  their bounds, 1.001 cycles a beat
levels            the lane's own run lay in another build folder; with that
                  run, of the same GDS, beside the top, ``--only lock,levels``
                  passes
routing, record   only pending rows of pass 9 that nothing fails under
ir                1.64% VDD, 1.67% VSS at remap copy 0
lvs, drc,         pass
gatesim, rtl,
equiv, bench,
mutants
================  ==============================================================

``make -k checks-top`` then ran in about 25 minutes. The scan chains, the
shift of all eight chains, the four-state reset, the macro and feed checks
and every refusal test pass. The targets check misses at SS on the clk_core
skew among the top's registers (117.5 ps against 100 ps) and the clk_cfg
insertion delay (594.4 ps against 420 ps); hold buffers take 9.25% of the
cell area and SLVT cells 11.88% of the cells. Flat timing in OpenSTA passes
setup and hold in both modes at SS and FF (functional +8.3 ps setup and
+24.2 ps hold at SS) and misses the clk_core skew across the levels
(132.3 ps at SS), the SRAM clocks, which lag the latest register by up to
146.1 ps where they must lead, and the scan_clk skew (294.1 ps).

6 Not run
=========

* No ECO was tried for the two slews or the clock figures above.

* Pass 14 was stopped before its ECOs, and pass 13 with the derate was
  carried to GDS but not signed off, because both hold RTL older than
  pass 15.
* The band cuts check was not run on these passes.
