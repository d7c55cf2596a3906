.. ============================================================================
.. spec.rst  Specification, floorplan and clocking
.. ============================================================================

=================================
Cheaha-VCP specification
=================================

1 Design
========

Cheaha-VCP is the vertex compactor between eight shader cores and the
parameter buffer of a tile-based GPU. The shader cores shade positions
first, and the compactor keeps only the vertices of triangles that survive
culling, so that varyings are shaded and stored for those vertices alone.
It is built in ASAP7 at 1066.7 MHz as two levels: the lane partition
``vcp_lane``, which is hardened once and placed eight times, and the top
``vcp_top``, which holds the eight lanes, nine SRAMs and its own logic of
about 42,100 to 44,300 synthesized cells (section 9.2). The design is full
scan and clock gated.

Data flows through the block as follows.

1. Each lane takes one vertex a beat from its shader core on the core's own
   clock, builds triangles, culls them on clip codes, facing and sample
   coverage, and queues the survivors in link order.
2. The output queue of each lane crosses to clk_core, where the top merges
   the eight lanes in batch order.
3. The top gives every surviving vertex a dense index in the current window
   through the remap table, writes the triangle records into primitive
   blocks, and keeps the vertex IDs of the window in a vertex-ID bank.
4. The varying fetch requests the varyings of every new index, and the
   returned 256-bit beats are packed into vertex blocks.
5. The AXI4 write master writes both kinds of block into a ring in the
   parameter buffer, and the scoreboard releases a descriptor to the tiler
   once a block and every vertex block that it needs have been written.

What is seen at the ports and registers is stated in the interface
datasheet (Cheaha-VCP interface datasheet). This document gives the
implementation behind it: clocks, pipelines, memories, floorplan, power,
scan and the hold plan. A measured figure names the run record that gave
it, and a figure that no run has measured yet is marked *planned*.

2 Levels and names
==================

The names in this table are used unchanged by the constraints, the layout
scripts and the sign-off configuration.

==============================  ============================================================
Item                            Name
==============================  ============================================================
levels                          ``vcp_lane`` (hardened, placed 8 times), ``vcp_top``
lane instances                  ``u_lane0`` to ``u_lane3`` north row, ``u_lane4`` to
                                ``u_lane7`` south row, each row west to east
clocks at the top               ``clk_core``, ``clk_sc0`` to ``clk_sc7``, ``clk_cfg``
                                (generated), ``scan_clk``
clocks at the lane              ``clk_core``, ``clk_sc``, ``scan_clk``
modes                           ``func`` (scan_mode 0, scan_en 0), ``shift`` (scan_mode 1,
                                scan_en 1)
resets, active low              top ``rst_core_n``, ``rst_cfg_n``, ``rst_sc0_n`` to
                                ``rst_sc7_n``; lane ``rst_core_n``, ``rst_sc_n``
scan ports                      ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (8 bits
                                at the top, 1 at the lane)
lockup latches                  lane ``u_lockup_sc``, ``u_lockup_core``; top
                                ``u_lockup_top0`` to ``u_lockup_top7``
sizing parameter                ``OUT_QUEUE_DEPTH`` of the lane, 16 (4 to 16 accepted, set
                                from the first synthesis)
==============================  ============================================================

3 Clocks
========

3.1 Clock table
---------------

The clocks and their limits are given below. Setup uncertainty is 3% of the
period, hold uncertainty is 8 ps for every clock, and both checks use 5%
OCV. Insertion delay is counted from the top pin.

=============  ==========  =========  =======  ============================  ==========  ======
Clock          Period      Setup      Hold     Source                        Insertion   Skew
                           uncert.    uncert.                                limit       limit
=============  ==========  =========  =======  ============================  ==========  ======
clk_core       0.9375 ns   28.125 ps  8 ps     port, east edge               600 ps      100 ps
clk_sc0..7     0.800 ns    24 ps      8 ps     port beside lane N, outer     600 ps      80 ps
                                               edge
clk_cfg        1.875 ns    56.25 ps   8 ps     clk_core divided by 2 at      420 ps      80 ps
                                               the clk_core root
scan_clk       10 ns       300 ps     8 ps     port, east edge (shift only)  none        80 ps
=============  ==========  =========  =======  ============================  ==========  ======

The clk_core skew limit holds across both levels, from the top pin to every
clk_core register in the top and in all eight lanes. clk_scN is asynchronous
to every other clock. clk_core comes from the memory clock (LPDDR5X at
8533 MT/s divided by 8).

3.2 Clock roots and muxes
-------------------------

Every clock root has a clock mux wrapper (``vcp_clock_mux``, an AO22 with
an inverter) that selects scan_clk when scan_mode is 1. The top has two
muxes, one on clk_core and one on clk_cfg after the divider, and one on
each clk_scN for the shader link slice (interface datasheet, section 5.1).
It passes the port clocks clk_core and clk_scN to the lanes unmuxed. Each lane has its own
two muxes, on clk_sc and on clk_core, so that the lane can be signed off on
its own in both modes. The mux output is the root of each tree, and the
insertion delay and skew limits are measured from the top pin through the
mux.

3.3 Divider and lite_phase
--------------------------

clk_cfg is made by a non-scan flip-flop that toggles on every clk_core edge
at the clk_core root, and keeps toggling through every reset, so that the
AXI4-Lite registers are clocked into their reset. Its tree therefore starts where the clk_core tree
starts. The clk_cfg registers lie round that point (section 3.4), so their
tree is short and ends about when the clk_core tree reaches the registers
round them, which keeps the synchronous 2:1 paths between them short on
both sides; what hold these paths still miss is repaired like any other.
The output
``lite_phase`` is a clk_core register that is high in the clk_core cycle
that ends on a rising edge of clk_cfg. A partner on clk_core uses it to
time the AXI4-Lite port without a clock of its own.

3.4 Clock distribution budget
-----------------------------

The clock limits hold from the top pin to every register at SS with the 5%
derates: 600 ps for clk_core and clk_scN, 420 ps for clk_cfg, 100 ps of
clk_core skew across both levels and 80 ps for the other clocks. Insertion
delay is the latest late arrival at a register; skew is the latest late
arrival less the earliest early one among the registers of the clock, with
the derates applied to the common part of the tree too, so no
reconvergence credit is taken. For clk_core the registers are those of the
top and of all eight lanes. The checks read the final layouts with the
flow's extraction: the targets check at each level's own registers, flat
timing across both levels (scripts/flat_timing.tcl, in OpenSTA).

scan_clk is measured in the lane by the targets check (55.4 ps with
derates) and at the top by the flat check in shift mode, over all its
registers and within the tree of each root that the shift constraints name
(scan_clk_core, scan_clk_cfg, scan_clk_link0 to 7). At the top it misses
the 80 ps limit (Run record: vertex blocks written burst by burst, passes 20 to 22): on pass 21 at SS with derates 229.3 ps over all
53,423 registers (146.4 ps without derates, latest arrival 902.8 ps), and
104.3 to 153.6 ps within each root's tree (27.0 to 74.3 ps without); at FF
135.8 ps and 52.4 to 87.1 ps. Pass 19 read 208.3 ps at SS. scan_clk enters each root through its mux, padded to the
functional arrival there plus one common offset (section 11), so every
tree lies behind about 400 ps of scan trunk and its registers see 750 to
880 ps of insertion delay. The clk_cfg mux takes scan_clk 65 ps later than
that, because the clk_cfg registers sit about 110 ps ahead of the clk_core
registers in the functional tree; at the functional balance they alone
widened the window over all registers to 208.5 ps without derates (pass 16). With
the derates on the whole tree (0.10 L + 0.95 W, below), the insertion delay
alone gives 75 to 88 ps, so no window meets 80 ps at these delays. In
shift mode scan_clk_core runs through the clk_core tree, whose window
across both levels takes 111.7 ps with derates in the functional mode, so
meeting 80 ps needs both a scan entry without the offset and a clk_core
tree whose window is about 35 ps at 450 ps of insertion delay. Neither is
built; this is a listed miss. Pass 21 stays below the 235.6 ps of release
1.2 but above the 208.3 ps of pass 19. The chains cross from tree to tree
through lockup latches (section 11), and shift-mode setup and hold pass at
every corner in sign-off and in the flat check.

The SRAMs' clock pins are no registers and are left out of the skew: each
takes a designed early branch, so that its inputs, driven from registers
beside it, gain hold margin (section 12). This is an exception to the skew
limit with this written reason, and it is bounded: each SRAM clock pin
leads the latest clk_core register by 0 to 100 ps without derates, at SS
and at FF. It must not lag, since the branch is there to give the macro's
inputs hold margin, and it leads by no more than the 100 ps that the skew
limit allows between registers, so that a path into the SRAM loses no more
of the cycle than a register pair at the limit would. The flat check
measures each pin's lead (the least from its late arrival, the most from
its early one) and holds it to these bounds. On the layout of pass 21
the nine pins lead by 51.7 to 77.3 ps at SS and 41.0 to 61.7 ps at FF
(Run record: vertex blocks written burst by burst, passes 20 to 22).

Structure, in the order the clock passes:

* The clk_core pin is on the east edge. The root mux, the clk_cfg divider
  and the clk_cfg mux stand together at x = 205 um, in the middle of the
  band's height, where the remap, the largest logic, pulls the register
  mass; the tree below them then reaches both ends of the band over about
  the same distance.
* The tree builder builds the trunk from the pin to the root mux, with the
  lanes' clk_core pins on the same port tree, and the register tree below
  the mux, with clock gates, on the top's M4 to M7 clock layers (M4 and M5
  in the lane). It makes no copies of the mux, and the root cells are held
  in place while it runs, so the divider's clock pin stays on the mux's
  short output net. The clk_cfg mux
  takes the divider's output through an SLVT inverter of its own.
* Every clock cell is SLVT: the tree's buffers (BUFx4 to BUFx12), the root
  muxes, the divider's flip-flop and the clock gates, at both levels. An
  ASAP7 cell and its SLVT twin share one footprint. At SS each level of the
  tree is then about a third faster. The SLVT share is 8.95% of the top's
  cells on pass 21, with the threshold ECO's swaps (section 11), and 2.52%
  of the lane's (limit 35%), as the targets check counts them.
* The lane's own tree, built the same way, takes clk_core from its pin to
  its registers in 136.5 to 158.3 ps at SS without derates (lane's final
  clock report).
* Latency balancing (flow/common/clock_balance.tcl) after the tree builder,
  on placement estimates: each lane's clk_core pin counts as a register
  clocked the lane's latest internal latency later, and each branch whose
  latest register lies at least 20 ps (one delay buffer) ahead of the
  latest register of both levels, taken once before the first buffer, gets
  a delay buffer at its root, from the root down, in rounds with fresh
  timing. A buffer that takes its branch more than 3 ps past that latest
  register is taken out again, so the insertion delay rises by 3 ps at
  most (401.4 to 402.4 ps on pass 21, with the spread at placement going
  from 45.7 to 24.2 ps). Nothing balances the trees again after routing.

With derates of 0.95 and 1.05 on the whole tree, the skew is 0.10 L + 0.95
W, where L is the latest arrival and W the window of arrivals, both without
derates. The limit of 100 ps therefore trades insertion delay against the
window: every picosecond of window costs about 9.5 ps of insertion delay.
The budget takes L at 450 ps and W at 55 ps, which gives 97.3 ps. The
window is made of the lane's own spread (21.8 ps), the balancing step
(20 ps) and what routing adds to the estimate (13 ps).

The budget of each part, with the figure of pass 21 at SS, the layout of
the present RTL (Run record: vertex blocks written burst by burst, passes 20 to 22), is listed in this table. The trunk was last
measured on pass 19.

=============================  ==========  ======================================  =========================
Part                           Budget      Reason                                  Pass 21
=============================  ==========  ======================================  =========================
clk_core pin to root mux       150 ps      250 um of trunk, SLVT buffers on the    150.3 ps with derates,
                                           clock layers                            143.1 ps without (pass 19)
top and lane registers, L      450 ps      trunk, mux and four to six tree levels  438.0 ps without derates,
                               without     with a clock gate; the skew limit       459.9 ps with them
                               derates     caps it (above)
window W without derates       55 ps       lane spread, balancing step, routing    71.5 ps (flat, extracted;
                                                                                   24.2 ps at placement)
clk_core skew, both levels     100 ps      0.10 L + 0.95 W = 97.3 ps               111.7 ps with derates
                                                                                   (flat), a miss
clk_cfg registers              400 ps      counted from the top pin: trunk and     337.8 ps with derates
                                           root mux 185 ps, SLVT divider and its
                                           inverter, clk_cfg mux, short tree in
                                           the config box 215 ps
clk_scN registers              600 ps and  port buffer in the edge strip, short    256.0 to 266.4 ps and
                               80 ps skew  tree to the link slice, SLVT            45.7 to 55.1 ps with
                                                                                   derates (flat)
=============================  ==========  ======================================  =========================

Routing widened the window from 24.2 ps at placement to 71.5 ps, 16.5 ps
more than its part: the pending-write queue's branch came out 36 ps later
than estimated and the lanes' clk_core pins up to 40 ps earlier. The skew
across the levels misses its limit by 11.7 ps (pass 19: 5.4 ps in hand),
and the top's own registers read 102.6 ps. Balancing again after routing
was tried and is not part of the flow (Run record: vertex blocks written burst by burst, passes 20 to 22, section 2). At FF the figures
are 296.2 ps of insertion and 72.7 ps of skew across the levels.

Before pass 8 the tree used RVT cells and no balancing: on pass 6 the
flow's extraction read clk_core 656.9 ps of insertion delay and 167.9 ps
of skew across the levels with derates, clk_cfg 480.6 ps and clk_scN skew
up to 102.5 ps (run record pass 8, section 2). Pass 4 had tried a trunk
built by hand from BUFx12 cells every 60 um on M5, which reached the mux
no faster than the tree builder's trunk (319.5 against about 300 ps).

The clk_cfg registers, with the rest of the configuration registers, the
clk_cfg reset synchronizer and the divider's own registers and reset
synchronizer, lie in a config box of 14 x 24 um round the clock root
(section 9.2). In pass 4 they lay at the east end of the
band with the AXI4-Lite logic, 200 um from the divider, so the clk_cfg
tree spanned the band's east half (766 ps), and the configuration
registers launched about 250 ps after the clk_core registers that take
their values (lane_dirty, -156.5 ps at SS). The tree builder is also told
that no tree waits for a later one: with the divider held out of the
clk_core tree while it is built, the builder would take clk_cfg to start
at its mux and delay that tree to the clk_core latency, and the divider's
own delay would come on top.

3.5 Crossings
-------------

Each crossing between clock domains uses one of the schemes in this table.
Asynchronous crossings carry held data qualified by a synchronized signal,
so their data paths are constrained by a maximum delay of 800 ps without
clock latency, and hold between the two clocks is not checked.

=====================  ====================  ====================================================
Crossing               Direction             Scheme
=====================  ====================  ====================================================
output queue           clk_sc to clk_core    asynchronous FIFO of ``OUT_QUEUE_DEPTH`` rows, Gray
                                             pointers through two-stage synchronizers, rows
                                             held until the read pointer has passed them
cull configuration     clk_core to clk_sc    41-bit word held while a toggle crosses through a
                                             two-stage synchronizer, cfg_ready returned by a
                                             toggle the other way
cull counters          clk_sc to clk_core    request and acknowledge handshake, six 32-bit
                                             counts held from one clk_sc edge until
                                             acknowledged
crossing resets        both directions       each side synchronizes the other side's reset
                                             state and leaves reset only after the other has
                                             acknowledged (section 4)
registers              clk_cfg to clk_core   synchronous 2:1, timed as ordinary paths, core
                       and back              copies loaded in the clk_core cycle flagged by
                                             lite_phase
=====================  ====================  ====================================================

4 Resets
========

Every reset port is asynchronous and active low. Each is synchronized by the
level that uses it, in its own domain, with a ``vcp_reset_sync`` wrapper:
two flip-flops with asynchronous assertion and synchronous release, followed
by two more register stages. The second of these drives every synchronous
reset of the domain, so both assertion and release reach the flip-flops on a
clock edge. The flip-flops have synchronous resets because no ASAP7 scan
flip-flop has an asynchronous one. The synchronizer output is held inactive
while scan_mode is 1, so that shift is not disturbed. The reset nets from
the second stage are timed as ordinary paths in their own domain.

The reset synchronizers and the staging registers are not scan flip-flops.

Each reset port reaches the synchronizers that take it within 800 ps of the
port at SS, the bound of the constraints. For a lane the budget splits at
the lane's pins (rst_core_n and rst_sc_n): the top brings each reset to a
lane's pins within 680 ps, and the lane takes 86 ps from its rst_core_n pin
to its synchronizers, which leaves 34 ps for the difference between the
layout timer and flat timing. Both figures are at SS with the 5% derates.
The eight lanes are copies of one layout, and flat timing reads every copy
with the slew that the top gives its pin. The rst_scN_n resets reach their
lanes' pins within 95 ps.

The lane's timing view gives each reset pin a setup arc against its
clock that counts the lane's clock insertion (-155 ps at lane 4's
rst_core_n pin in the top's report), so the top's constraint alone reads
the bound that much later at a lane pin. The top's layout therefore holds
the 680 ps in its threshold ECO on the route, and the flat timing check
judges the whole path from port to synchronizer. A bound at the lane pins in
the constraints, with a view that has no such arc, is the fix at the cause
and stays open (Run record: supply jumpers and threshold ECO on the route,
pass 6, section 2.2).

A lane crossing (output queue pointers, configuration toggle, counter
handshake) is reset from both domains. Each side holds its half in reset
until it has seen the other side in reset and back out, so that a reset of
one domain alone never leaves the two pointers apart, even with the other
clock stopped. While any part of a crossing is in reset, tri_reset is high
and vtx_ready is low.

The effect of each reset alone, the restart of the batch sequence and the
rules for the interface partners are stated in the interface datasheet,
sections 2.1 and 2.2.

5 Lane pipeline
===============

The lane pipeline is listed stage by stage in this table. The input side
takes one beat a clk_sc cycle, and three beats make a triangle, so every
stage after assembly has three clk_sc cycles for each triangle. The lane
testbench's workload run measures 3.0 clk_sc cycles a triangle at the
lane's ports (lane sign-off record).

=====================  ==========  ======  ==============================================
Stage                  Clock       Cycles  Work
=====================  ==========  ======  ==============================================
link register          clk_sc      1       skid buffer of two beats, vtx_ready from a
                                           register
assembly               clk_sc      1       three beats into one triangle, flag rules of
                                           the interface datasheet (section 4.1)
cull stage 1           clk_sc      1       edge differences, bounding box, depth, clip
                                           codes
cull stage 2           clk_sc      1       facing products split into partial products,
                                           box test, coverage candidates, tile box
cull stage 3           clk_sc      1       facing sign, edge signs at the candidates,
                                           cull decision
survivor record        clk_sc      1       135-bit record, batch end on the last triangle
output queue           clk_sc to   3 to 4  write on clk_sc, read pointer visible after two
                       clk_core            clk_core synchronizer stages
top port               clk_core    1       registered tri_valid and tri_data
=====================  ==========  ======  ==============================================

The facing test needs two exact products of 25-bit differences. Each is
split into partial products in stage 2 and summed in stage 3, because a full
25 x 25 product does not fit one 800 ps cycle at SS with scan flip-flops.

6 Top pipeline
==============

6.1 Stages
----------

The top takes one record and one attribute beat a clk_core cycle. No stage
after the merge stalls, because the merge takes a record only when the
pending-write queue (16 words), the allocation queue (15 triangles) and the
record buffer (256 records) have room for every triangle already taken. The
allocation queue keeps one entry more for an idle flush. A lane's credit
leads its transfer by two cycles, so the current lane is given credit only
while each of the three will still have that room two cycles later,
whatever the merge takes in between, and a record that has been given
credit is therefore always taken in time to free its input register. The
stages are listed in this table.

=====================  ======  ==============================================================
Stage                  Cycles  Work
=====================  ======  ==============================================================
input register         1       one register per lane at the lane's inner edge, tri_ready
                               offered only to the current lane while the credit allows
merge                  1       selects the current lane from the input registers and
                               registers its record, moves to the next enabled lane after
                               a batch end
lookup                 1       ID[8:0] of vertex k addresses remap copy k (three
                               fakeregfile_128x64, 1R1W)
read register          1       registered read data, window number and the three valid bits
                               of the 512-bit valid vector
check and issue        1       the three lookups are checked against the pending-write
                               queue, the words written at the last two edges and each
                               other, and the next dense indices are issued
record                 1       the 64-bit triangle record is written to the open primitive
                               block (fakeram7_128x64)
=====================  ======  ==============================================================

6.2 Latency budget
------------------

A triangle must reach the primitive block buffer within 9 clk_core cycles of
its transfer at the lane's tri\_ port. The stages take 6 cycles, which
leaves 3 cycles in hand, as this table shows.

=======================================  =======
Step                                     Cycles
=======================================  =======
transfer into the input register         1
merge register                           1
lookup (copies read)                     1
read register                            1
check and issue                          1
record written                           1
total                                    6
budget                                   9
in hand                                  3
=======================================  =======

The margin is kept for one more register stage on the record path across
the band, should the route from the center of the band to the primitive
block buffers in its east region need it. The latency is fixed, because
nothing after the transfer stalls. An RTL assertion requires every record
to be written exactly 5 cycles after the merge takes its triangle, and it
holds in every run of the top testbench.

6.3 Remap table and windows
---------------------------

The remap table has 512 entries of 16 bits, four to a 64-bit word, in each
of three copies, one copy for each vertex of a triangle. Every allocation is
written to all three copies through a pending-write queue, which merges
allocations that fall in one word and writes one word a cycle through the
bit mask. A lookup is read two cycles before check and issue, so the check
also covers the words written at the last two edges. Entries of the queue
and of those two words carry the window number and answer only a lookup of
the same window. The 512-bit valid vector is a flip-flop vector that is
cleared in one cycle when a window closes.

An allocation to a word that already has an entry in the queue merges into
that entry, even in the cycle in which the entry is written, so every word of
the current window has at most one entry. When a window opens, the queue
entries and drained words of older windows stop answering lookups, and their
writes have no effect because the valid vector has been cleared. A
registered lookup carries the 4-bit window number and lives two cycles, so
the number cannot wrap under it. The outcome of the remap is the sequential
rule of the interface datasheet, section 6.3.

6.4 Blocks, fetch and scoreboard
--------------------------------

IDs of a window are written to its vertex-ID bank in pairs, one word every
two allocations, which leaves every other port cycle to the varying fetch.
The fetch reads two IDs an access and sends requests in allocation order.
It issues a request only when the vertex block buffer that the request's
last beat will use has written out the block two before it, and while
that block is being written out, only into its slots already read. A beat
therefore never lands in an occupied slot, and the beats in flight belong
to the drain's block and the two after it, of at most three windows. The
slot of a returned beat follows from its index and a table of the window's
first buffer and B, kept for the four window numbers modulo 4. The two vertex block buffers
(even and odd running numbers) are spread over the two macros by slot
parity: slot s of buffer b is word {b, s[5:1]} of macro s[0]. The drain
and the landing therefore each take the two macros in turn, also from one
block to the next, so a block lands at the write channel's rate while the
block before it is written out, and a block's landing can follow the drain
of the block two before it in the same buffer. The write channel's reads
have the macro's single port first. A beat lands in a cycle in which the
drain cannot read its macro, judged from the write channel's registers
(the next beat of a burst, or slot 0 of a burst that may start), and
otherwise waits behind the input register in a landing queue of two.
attr_ready falls while three beats wait. No vertex burst can start while
a started primitive block has a beat queued, so beats land in either
macro through a run of primitive beats.

A vertex block is written in bursts of 16 slots, and each burst starts
once its own beats have landed, so the drain of a block can begin while
its later bursts still land. For each buffer and burst a count of the
beats landed and not read gives a registered flag, which the drain
selects by its buffer and burst. The drain also needs the block's size and
whether it is its window's last. The fetch tells it a block is full as
soon as the window's allocations reach past it (a registered product of
the count and B), or with the request that reaches past it, and tells it
the size of the last block when the window has been fetched to the end.
These notices queue in running number order, four deep. A burst that the
drain had to wait for starts one cycle later when the landing's next beat
is for macro 0. Otherwise the drain's first read would take that macro,
the landing would fall one beat behind, and every later burst would wait
one cycle with the two in the same phase. A window that opens with the
ring's base and size unchanged does not hold a block start back, where a
new base or size holds it for the two cycles that the ring state takes.

A primitive beat is assembled from 64-bit reads of the two primitive block
buffers, one from each buffer in a cycle in which the record stage does not
write it, and the reader moves on to the next block in the cycle of the
last read. The writer queues eight primitive beats, enough to cover a
16-beat vertex burst, and writes each as a burst of one beat between vertex
bursts. Up to 16 primitive blocks can have started and wait for their
descriptors. The scoreboard keeps the running number of the vertex block
that each primitive block needs and releases the descriptors in the order
of the interface datasheet, section 6.7.

7 Memories
==========

All memories of the design are in the top. The lane has none. The macros are
listed in this table.

=====================  ===================  =====  ============  ====================  ==============================
Role                   Macro                Count  Words x bits  Ports                 Contents
=====================  ===================  =====  ============  ====================  ==============================
remap copies           fakeregfile_128x64   3      128 x 64      1 read, 1 write,      512 entries of tag ID[15:9]
                                                                 bit mask              and dense index, 4 a word
vertex-ID banks        fakeram_256x64       2      256 x 64      1 read or write, no   512 vertex IDs of one window,
                                                                 mask                  2 a word
primitive blocks       fakeram7_128x64      2      128 x 64      1 read or write       128 triangle records of 64
                                                                                       bits
vertex blocks          fakeram7_64x256      2      64 x 256      1 read or write       half the slots of each vertex
                                                                                       block buffer (by slot parity),
                                                                                       32 attribute beats of 256 bits
                                                                                       from each
=====================  ===================  =====  ============  ====================  ==============================

Each macro sits behind a wrapper in which it is the instance ``u_macro``.
Read data appears after the clock edge that takes the read. A read of a word
written in the same cycle returns the old word.

The macro outlines used by the floorplan are these.

=====================  ================
Macro                  Width x height
=====================  ================
fakeregfile_128x64     8.36 x 33.6 um
fakeram_256x64         16.72 x 42.0 um
fakeram7_128x64        16.72 x 21.6 um
fakeram7_64x256        33.25 x 46.8 um
=====================  ================

8 Rates and the write channel
=============================

The stated rates are one triangle and one attribute beat each clk_core
cycle at the top, and one triangle every three clk_sc cycles in a lane. The
AXI4 W channel carries one 256-bit beat a cycle. A triangle costs a quarter
of a beat of primitive data (four 64-bit records a beat) and each new vertex
B beats of varyings (B from 1 to 4), so the sustained rates meet::

    triangles / 4 + attribute beats <= 1   (per clk_core cycle)

The worked cases below take B = 1 unless stated.

================================  ======================================================
Stream                            Sustained rate
================================  ======================================================
triangles only                    1 triangle a cycle takes 0.25 beats, so 0.75 beats
                                  remain for varyings
attributes only                   1 beat a cycle, the full channel
strip, 1 new vertex a triangle    t / 4 + t <= 1, so t = 0.8 triangles a cycle
                                  (B = 2: t = 0.44; B = 4: t = 0.24)
indexed mesh, 0.5 new vertices    t / 4 + 0.5 t <= 1, so the triangle rate of 1 holds
sequential list                   1 / 3 triangle a cycle, set by the vertex-ID banks
                                  (one allocation a cycle); the write bound is
                                  1/12 + 1 = 1.08 beats, so 0.31 triangles a cycle
unrelated list                    1 / 3 triangle a cycle, set by the one write port of
                                  each remap copy, and the same write bound as above
================================  ======================================================

The two input rates are measured separately by the top testbench's
sustained workload, each while the other leaves the write channel room:
the triangle rate on an indexed mesh at B = 1, whose varyings take 0.53
beats a triangle, and the attribute rate on a sequential list at B = 4 as
the write channel's cycles that the primitive beats leave, per attribute
beat taken. At each change of window the first triangles of the mesh
allocate more than one vertex a cycle, and the allocation queue of 15
triangles takes that burst without holding the merge's credit back (top
bench run ``+test=workload``, mesh 1.0000 triangles a cycle).

On a sequential list the attribute beats wait at the input in every
cycle, so a landing cycle lost is lost for good. A landing beat waits for
its macro only in a cycle in which the drain may read it, the macro follows
the slot alone, and a run of primitive beats leaves both macros to the
landing (section 6.4). The drain needs only the burst it starts to have
landed, so the landing's lead on the drain must cover one burst, not one
block.

At B = 4 the merge runs so far ahead of the write channel that it is held
for more than 256 cycles at a time. With IDLE_LIMIT at its reset value,
0x100, every other window then closes by an idle flush after about 107
triangles, with a last vertex block of a few beats. The next window's first
block shares its buffer with the block that is being written out, so its
beats are fetched only into slots already read. Its first burst lands while
that block drains, and it is complete before the drain reaches it as long
as the attribute partner returns each beat within about 36 clk_core cycles
of its request. After a wait for its landing the drain leaves the landing's
phase once, at the cost of at most one cycle (section 6.4), and does not
lose one at every later burst.

The rates were measured by the top bench's workload run with all eight
lanes fed in every cycle and the return latency at its minimum of 16
cycles. Each stream was measured once with IDLE_LIMIT 0 and once with
IDLE_LIMIT 0x100, over two remap windows after its warm-up, as listed in
this table (run ``+test=workload`` on commit ae3495e).

=====================  ==========  ==============  ==============
Stream                 Limit       IDLE_LIMIT 0    IDLE_LIMIT
                                                   0x100
=====================  ==========  ==============  ==============
indexed mesh, B = 1    1           1.0000          1.0000
strip, B = 1           0.7969      0.7969          0.7969
strip, B = 2           0.4427      0.4427          0.4427
sequential list, B = 1 0.3074      0.3074          0.3074
attribute beats, B = 4 0.9794      0.9794          0.9794
=====================  ==========  ==============  ==============

The limit is the write bound of the windows measured, and one triangle a
cycle for the mesh, whose write bound is 1.2273. Rates are triangles a
cycle, and attribute beats a cycle for the list at B = 4. Every stream
meets its limit, and pb_wvalid is high in every cycle of the span of each
stream that the write channel limits. With the list at B = 4 the write
channel also stays busy in every cycle of the span with IDLE_LIMIT from
0x10 to 0xFFFF, at B = 3, and with return latencies of 16 to 36 cycles. At
40 cycles and IDLE_LIMIT 0x100 it idles 2 cycles at each window that an
idle flush closes (pb_wvalid high in 99.9% of the cycles), and at 64 cycles
in 99.2% (copies of the workload run with these settings, warm-ups of
6,000 cycles and four windows, on the RTL of commit 7046aed, whose workload
run ae3495e repeats cycle for cycle).

A lane delivers at most 0.39 triangles a clk_core cycle (one per 3 x 0.8
ns), so the merge, which takes one lane at a time, reaches one triangle a
cycle only while the current lane has records queued.

9 Floorplan
===========

9.1 Lane
--------

The lane size is derived from its planned cells. About 3,000 scan
flip-flops (SDFHx1, 1.35 x 0.27 um = 0.3645 um2) take 1,094 um2, and about
21,000 other cells at a planned mean of 0.105 um2 take 2,205 um2, which
gives about 3,300 um2 of cells. At 62% utilization the core is 3,300 / 0.62
= 5,323 um2. An aspect of 1.6:1 gives a width of sqrt(5,323 x 1.6) = 92.3 um
and a height of 57.7 um. The core is set to 92.0 um (1,704 sites of 0.054
um) by 58.05 um (215 rows of 0.27 um), which is 5,341 um2 and an aspect of
1.58:1. The exact size is set from the first synthesis, and the outline of
the top follows it.

The first synthesis with 16 queue rows gave 19,117 cells, 4,742 of them
flip-flops, and 2,990 um2 of cell area. The layout flow sets the core to
92.9 x 58.3 um (1.59:1), and placement reaches 64.6% utilization (Run
record: lane size and output queue depth). The lane falls about a fifth
short of the 24,000 cells above because the cull datapath needs fewer gates
than estimated, and no logic is added to reach a size. The signed-off lane,
built from commit c6faa5d, synthesizes to 18,650 cells and holds 3,725 um2
of cells after routing, 69% of its core (lane sign-off record).

The shader link (vtx\_*, clk_sc, rst_sc_n) is on the outer long edge and
every other pin on the inner long edge, all on M5. The link register and the
input side lie along the outer edge, the cull pipeline in the middle, and
the output queue and the top port along the inner edge. The lane is routed
on M1 to M5. Its supply pins are the M5 straps of its grid.

9.2 Top
-------

The lanes lie in two rows of four. The south row is mirrored about the x
axis, so that every shader link faces its die edge and every inner edge
faces the center band. The band holds all macros and all top logic.

The band height is set by the tallest macro, fakeram7_64x256 at 46.8 um,
which must not be turned (section 9.4). Ten rows of 0.27 um along each edge
of the band hold the input registers of the four lanes next to it and keep
the macros clear of the lane edge, so the band is 46.8 + 2 x 2.7 = 52.2 um,
taken as 52 um. Each lane row abuts the band, which gives a height of
2 x 58 + 52 = 168 um.

In width, four lanes of 92 um with three channels of 10 um take
4 x 92 + 3 x 10 = 398 um. The band and the die extend 11 um past the rows at
each end for the west port logic (attribute return, varying fetch) and the
east port logic (AXI4 write, descriptor, AXI4-Lite, clocks and resets), so
the width is 398 + 2 x 11 = 420 um. The outline is 420 x 168 um, an aspect
of 2.5:1. Channels between lanes are 10 um, the limit.

The band follows the data flow from west to east, as this table shows.

=============  ==================================================================
Region         Contents
=============  ==================================================================
west           attribute return and varying fetch logic, the two vertex-ID banks
center         input registers and merge, the three remap copies, check and issue,
               the clock root (clk_core mux, divider, clk_cfg mux) with the
               AXI4-Lite and other configuration registers in a box round it
east           two primitive block buffers, two vertex block buffers, AXI4 write
               master, scoreboard, descriptor queue
=============  ==================================================================

The macros take 6,082 um2 of the 420 x 52 um band (21,840 um2), which leaves
about 15,760 um2. The plan put the top's own logic at about 16,000 cells and
3,000 um2, a fifth of that room. It synthesizes to about 42,100 to 44,300
cells over the RTL revisions so far (44,307 cells with 10,598 flip-flops in
Run record: top placement on the real RTL, section 1), nearly three times
the plan. Most of the difference lies in four structures that the plan's
estimate undersized. The 512-bit valid vector is built of flip-flops, the
16-entry pending-write queue is searched three ways in every cycle, once
for each vertex of a triangle, the allocation queue carries every issued
vertex to the writer side, and the attribute and write paths are 256 bits
wide. The corrected plan sizes the top's own logic at about 43,000 cells
and the lane at about 19,000 (queue depth 16), and the sign-off size limits
are twice these, 86,000 and 38,000 cells. The placed top
holds about 6,600 um2 of cells before repair in about 15,200 um2 of free
rows, so the band is close to full. The logic is placed in regions beside
the macros that it serves. The 256-bit attribute data crosses the band
from west to east through one pipeline register: the vertex block buffer's
input register lies in the west end column beside the attr_data pins, and
the landing register beside the vertex blocks, so that the port's budget
covers the pins to the edge and the band is crossed in a whole cycle from
register to register. The top routes over the lanes only on M6 and M7.

The configuration registers lie in a box of 14 x 24 um round the clock
root in the merge column, and the merge region takes the rest of the
column. The box holds the register file, the AXI4-Lite port registers
among them, and the clk_cfg reset synchronizer, with the gates that feed
them alone (about 1,450 cells). The lanes' configuration copy and select
stay in the merge region and the lane_dirty flags at their lanes' inner
edges. The AXI4-Lite pins stay on the east edge, so their buses
(about 110 nets) cross the east half of the band within the 1,160 ps or so
that the input and output delays of 660 ps leave of the 1,875 ps clk_cfg
period, and the configuration reaches the merge, the lanes' configuration
register and the writer from the middle of the band (section 3.4).
lite_phase, a clk_core output with about 250 ps inside the block, keeps its
register at the east edge beside its pin.

The band's wiring is measured by cut lines across it (``make band-cuts``):
at each cut the nets that must cross it are counted against the free
horizontal tracks of M2, M4 and M6 there. A macro takes the M2 and M4
tracks of its height, so the cuts across macros have half the tracks of
the cuts across rows (1,517 to 2,164 against 3,610). On the layout of pass
3c the worst cut was the east face of the two primitive block buffers,
stacked over the full band height, with 2,086 nets on 1,737 tracks (1.20
nets a track), and the vertex block span carried 1.07 to 1.14 (Run record:
band wiring and closure, pass 4). The primitive block buffers now lie side
by side against the north edge rows and face the primitive writer between
them, which leaves 41.6 um of rows at their cut. The detailed route showed
that the router's violations were not where the cuts are fullest but at
the pin faces of the R0 remap copies, whose pins sat under M5 tracks
(section 9.4).

The routed lane (95.256 x 59.940 um) and the measured wiring of the top
set the outline that was fixed with the RTL of release 1.2 (section 16): 452.736 x 188.460
um (2.402:1) with channels of 9.72 um. The band takes 30 rows of 0.27 um
along each edge, since with 22 the detailed route ended with 8,005
violations, and 30 left 1,261, and 917 in the frozen outline (Run record: top to GDS on
the frozen RTL, pass 3). Edge strips of ten rows between the die edge and each lane row
hold the link slices, and end columns of 21.168 um hold the port logic and
the wide buses to the pins beside the lanes.

9.3 Top pins
------------

The top pins are placed by interface as listed below.

=============================================  ==========  =============================
Pins                                           Side        Placement
=============================================  ==========  =============================
vtxN\_*, clk_scN, rst_scN_n, N = 0 to 3        north       above lane N
vtxN\_*, clk_scN, rst_scN_n, N = 4 to 7        south       below lane N
attr\_*, vfetch\_*                             west        band height
pb\_*, tdesc\_*, lite\_*, lite_phase           east        band height
clk_core, rst_core_n, rst_cfg_n, scan_clk,     east        band height
scan_en, scan_mode, scan_in, scan_out
=============================================  ==========  =============================

9.4 Macro orientation
---------------------

Every macro is placed R0 or MY. The macro pins are M4 shapes on the west
edge of the macro at a pitch of 0.048 um, which R0 keeps on the west edge and
MY moves to the east edge, in both cases end-on to the horizontal M4
tracks. Turned R90, the pins would lie on a horizontal edge and have to be
reached through VIA45 landings, which cannot stand side by side at that
pitch, so half of the 521 pins of fakeram7_64x256 could not be reached. A
global route does not show this. The top's floorplan script places every
macro R0 or MY, but no check rejects another orientation yet, because the
floorplan check of the CI covers the lane alone. Each macro faces its pins
toward the logic that it serves.

Each R0 macro is placed 0.024 um, half an M5 pitch, east of the 0.432 um
grid. On the grid its west pin column lies under an M5 track, and the
router then reached the pins of the two R0 remap copies from M5, stacking
vias along their edge: 335 and 307 of the 991 violations of a trial route
lay there, and none at the MY copy, whose pins fall between tracks. With
the shift they fell to 39 and 7 (Run record: band wiring and closure, pass
4).

Beside each macro's vertical edges a hard keep-out of 1.08 um, as tall as
the macro, leaves its pins free to reach; above and below the macro the
rows run up to it. The
pins at either end of a pin column leave round the macro's corner, into
those rows. On the layout of trial 8a, 53 of the 121 markers that the
detailed route left lay at such corners (remap copy 1 at both ends of its
column, the second primitive block at the south end of its column), and
no repair round cleared them. At each end of each pin column a soft
keep-out now spans from 2.16 um inside to 2.16 um outside the pin edge,
and from the macro's edge to 2.16 um (eight rows) beyond it, so it meets
the hard keep-out at the macro's corner without overlapping it. The placer
puts no logic there, and only repair buffers may come in later. It is soft
because the rows' end cells beside the macro lie in it. The route of pass
8 ended without a marker before any repair round, and the ECO stages after
it each end with a check that finds none (Run record: clock cells,
balancing and the band's pin corners, pass 8).

10 Power grid
=============

The lane grid has M1 rails along the rows and M4 and M5 straps. The top
grid adds M6 and M7 straps, joins each lane's M5 straps from M6, and joins
each macro's M4 supply pins from M5 straps over the macro. The chip's
M8 straps feed the top grid where they land on its M7 straps, in rows
17.28 um apart on every M7 strap of their net (integration notes,
section 7). The M7 straps of one net lie 10.75 um apart, and the M6 straps
8.64 um apart, so every M6 strap lies within about 9 um of M7 and 5 um of
M6 of a feed point. Fed at one point a net every 43 um (pass 5), the
band's M6 straps carried the current of each point to the remap copies over
up to 21 um, and the static drop was 5.05% on VDD and 5.02% on VSS. On the
same layout (pass 5r) the rows give 1.63% on VDD and 2.19% on VSS, against
the top's 2%. The VSS figure was set by the cell row along the lower edge of
the vertex blocks (y = 70.74 um), whose rail the grid leaves without a via
to the M5 straps for 69 um, and the remap copies read 11.4 mV and 11.6 mV
(1.7%) (Run record: clock root and repair on the route, pass 5). The
global-route stage now joins each rail within a row of an SRAM's edge that
has no M2-to-M3 via along the macro to its net: at each via stack of the
net two rows further from the macro, an M3 rectangle as wide as the stack's
landing pad runs to the rail, with a via onto it (24 jumpers, 16 under the
vertex blocks and 8 above them). That row then reads 2.0 mV, and pass 6
gives 1.63% on VDD and 1.66% on VSS, both at remap copy 0 (Run record:
supply jumpers and threshold ECO on the route, pass 6), and pass 8 the same
figures (Run record: release 1.2).

In the edge strips over the lanes the strip's M5 straps join the strip
rails to the strip's own M6 pair. Where a strap shares its M5 column with a
link pin (within 0.048 um of it), it stops 0.6 um short of the die edge
with its via stack, clear of the 0.4 um pin; every other strap runs to the
die edge with its vias. In pass 4 every strap over a lane stopped short,
which cost the rails of the strips' outer rows their vias: 10.88% of static
drop on VDD there.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add: 1% in the lane and 2% at the top. At the nominal
0.70 V these are 7 mV and 14 mV. Each of the nine macros counts at 3 mW,
27 mW in all. The cell power comes from the activity of the sustained
workload run. The signed-off lane draws 5.67 mW at TT in its workload run,
and its static drop is within the lane's 1% on both rails (lane sign-off
record).

11 Scan and clock gating
========================

Every flip-flop except those of the reset synchronizers and the clock
divider is a scan flip-flop (SDFH). The chains are listed in this table.

==========  ======================================================================
Level       Chain
==========  ======================================================================
lane        scan_in, clk_sc flip-flops, u_lockup_sc, clk_core flip-flops,
            u_lockup_core, scan_out (one chain)
top         scan_in[N], top segment N (clk_cfg flip-flops, then clk_core
            flip-flops), u_lockup_topN, link slice N (clk_scN flip-flops),
            its lockup latch, lane N, scan_out[N] (eight chains)
==========  ======================================================================

A lockup latch (DLLx1, transparent while its clock is low) ends every
segment where the chain passes from one clock tree to another. At 100 MHz
this gives half a scan_clk period of hold margin at each crossing. The
clk_cfg and clk_core trees of the top share their root, and the clk_cfg
registers lie round it (section 3.4), so the chain passes between them
without a latch; the scan_clk entries of both muxes share one trunk in shift
mode, and any hold repair there is counted under scan. The chains are stitched by the layout flow. Each top
segment takes an eighth of the top's flip-flops, so the eight chains are of
nearly equal length. The lane's stitched chain holds 4,770 flip-flops
(Lane testbench, section 4), and an eighth of the top's 10,598 flip-flops
adds about 1,320, so each chain is about 6,100 long.

In shift mode scan_clk enters every clock root of the top through its mux:
the clk_core and clk_cfg muxes, the eight link slice muxes (and the copies
of each that the tree builder makes), and each lane's own scan_clk pin.
The layout flow builds scan_clk as one trunk of buffers from the east pin
to each root, which branches to the root's mux copies at their centre, and
pads each branch so that it reaches its mux at the functional clock's
arrival there plus one common offset. The trees below the muxes then serve
both modes. With a separate chain from the pin to every mux copy, the 5%
derates on about 1 ns of unshared buffers cost the link slices up to 100 ps
of shift hold between copies of one mux (pass 3c).

The layout flow repairs hold in shift mode as well, after the functional
repair and before the global route, with the shift constraints at SS, TT
and FF and scan_en left free, so that the clock gates pass the clock in the
timer. The repair takes SI, the output ports, the lanes' scan inputs and
the registers without scan. Sign-off checks shift-mode hold at every end,
since the kit's scan flip-flops and clock gates check hold at D and ENA
without a condition on SE, and the SRAMs and the lanes check their inputs
in both modes. The layout tool's timer reads the held inputs into the link
slices up to 60 ps worse than sign-off does, since it gives a path from an
input delay with a reference pin no clock reconvergence credit, and
repairing every end took about 5,000 buffers, so those ends are left out of
this repair. On pass 5 they missed at sign-off by 2.4 ps at SS (one lane
input) and by 5.7 and 8.5 ps at TT and FF (held inputs into link slice 3).
An ECO on the routed layout closes them: OpenSTA on OpenROAD's extraction,
one corner a session as sign-off times them, lists the ends under 3 ps with
their slack, and the layout tool repairs each to the target that this
shortfall gives in its own reading, corner by corner, and routes the new
cells as an ECO (192 hold buffers on pass 5r and 163 on pass 6; shift-mode
hold met at every corner at sign-off). The flat check of both
levels times shift mode in OpenSTA for the same reason: on the layout of
release 1.2 it reads shift-mode hold +5.6 ps at SS and +2.3 ps at FF, where
the layout timer read -43.8 and -29.4 ps (Run record: flat timing in
OpenSTA on release 1.2). The threshold ECO ahead of it swaps
cells of the paths that miss setup to their SLVT twins. In the layout
timer at SS, TT and FF, every functional end (not a scan input) with less
than 10 ps of hold has each swapped cell on its worst path taken back, and
a cell taken back is never swapped again. The swaps then run again around
the cells held, at most four times, and the stage stops with an error if
the guard still takes cells back. The margin is the functional one because
sign-off read 8 ps less hold than the layout timer on a clk_cfg register
swapped to launch faster (Run record: supply jumpers and threshold ECO on
the route, pass 6, section 2.1). The SI paths between copies of one link slice mux, on
which pass 4 missed shift hold by 17.7 ps, are repaired with the functional
margin of 10 ps.

The shift constraints name scan_clk at each root (scan_clk_core,
scan_clk_cfg and scan_clk_link0 to 7, generated clocks of scan_clk on the
mux outputs), so that every functional input, held by the tester through
shift, counts from the registers that take it, as it does in the
functional mode. The link slices are clocked with their lane's clk_sc
latency, and the clk_cfg registers behind their own tree, so a budget
counted from the mean of all scan_clk registers left those inputs 90 to 190
ps short of hold.

Clock gates are ICGx1 cells behind the ``vcp_icg`` wrapper, with their test
enable on scan_en, so every gated clock runs in shift. The lane gates each
output queue row and each cull stage. The top gates the wide registers of
the attribute path, the primitive beat assembly, the merge's input
registers, the allocation queue's entries and the two entries of each link
slice. The lane's timing views
are written without case analysis on scan_mode and scan_en, so they hold the
arcs of both modes.

12 Hold plan
============

Hold is met at SS, TT and FF. Hold buffers are held under 8% of cell area in
the lane and 10% at the top, and the project's script splits them by cause.
Each cause has a designed remedy, as this table shows.

==========  ==========================================  ===========================================
Cause       Where                                       Remedy
==========  ==========================================  ===========================================
crossing    clk_cfg to clk_core (synchronous 2:1): the  divider at the clk_core root, clk_cfg
            clk_cfg registers are clocked 68 to 122 ps  registers round it on a short tree, repair
            ahead of the clk_core registers at SS
            (pass 8), so paths into clk_core lose that
            much hold margin
crossing    clk_sc to clk_core in the lanes             held data and synchronizers, hold not
                                                        checked between asynchronous clocks
macro       SRAM inputs (50 ps hold) and registered     inputs driven from registers placed beside
            read data of the remap copies               the macro, macro clock pins on a designed
                                                        early branch
scan        chain crossings between trees (top to       lockup latches, half a scan_clk period;
            lane, clk_sc to clk_core, lane to top),     repair inside a tree in both modes
            clk_cfg to clk_core in the top, copies of
            one clock mux in shift mode
other       input ports with a minimum delay of 0,      registers next to their pins (the link
            remaining short paths                       slices for the shader links), repair
==========  ==========================================  ===========================================

The hold buffers of the routed layouts split by cause as this table shows,
as shares of each level's standard cell area (targets check at SS on the
extracted final layouts of pass 8, the lane with SLVT clock cells; pass 6,
with RVT clock cells and no balancing, beside them).

==========  =====================  ======================  ======================
Cause       lane                   top (pass 8)            top (pass 6)
==========  =====================  ======================  ======================
scan        1.16% (572 cells)      1.69% (2,270 cells)     3.10% (4,298 cells)
crossing    0% (0 cells)           0.37% (530 cells)       0.58% (751 cells)
macro       0% (0 cells)           0.05% (65 cells)        0% (0 cells)
other       0.80% (365 cells)      3.28% (4,031 cells)     5.35% (7,103 cells)
total       1.96% (937 cells)      5.38% (6,896 cells)     9.03% (12,152 cells)
limit       8%                     10%                     10%
==========  =====================  ======================  ======================

The standard cell areas are 3,602.7 um2 in the lane and 10,985.4 um2 at
the top (pass 8; 11,297.1 um2 on pass 6). With the faster, balanced trees
of pass 8 the top has 43% fewer hold buffers than pass 6, and 40% less
hold-buffer area. The SRAMs' early branches lead by less in a tree that is
itself faster, and 65 buffers went to SRAM inputs, where pass 6 needed
none; each branch's lead is held to 0 to 100 ps by the flat check
(section 3.4).
The lane's figure before its SLVT clock cells was 4.49% (2,184 cells).

13 Protocol models
==================

13.1 Models
-----------

The ordering rules of the top were model-checked in Murphi before their RTL
was written. Two models stand in the project, and ``make model`` runs both.

``vcp_messages``
  The messages between the merge (primitive blocks closing), the varying
  fetch, the attribute return, the vertex block buffers, the AXI write
  channel with its write responses, and the scoreboard. A message that the
  receiving state does not expect is an error. It checks that no descriptor
  is released before the write responses of every beat that it needs, that
  descriptors and responses keep their order, that no slot of a vertex block
  is overwritten before its beat has been written out, and that no state is
  a deadlock. It includes window changes, the idle flush and write-channel
  stalls of any length.

``vcp_remap``
  The remap pipeline cycle by cycle: merge credit, lookup, read register
  with the window number, check and issue against the pending-write queue and
  the last two drained words, word merging, window open and close and the
  idle flush, with only the stalls and bypasses stated in section 6. A
  reference applies the sequential rule of the interface datasheet (section
  6.3) to each triangle as the merge takes it. The model checks that every
  vertex's dense index and every window opening equal the reference's, that
  the written table equals the reference's table whenever the pipeline is
  empty, that the queue never overflows, and that the merge can always take
  a triangle again.

Neither model bounds the primitive descriptor queue or the ring, so
neither had the state in which every primitive block of a window waits for
its open vertex block with the buffers, the queue and the ring full of them.
The RTL deadlocked there (idle flush held off by a waiting record, IDLE_LIMIT
0, rings of 2 and 3), and the stall close of the interface datasheet,
section 6.3, is the way out. The top testbench's run closes tests it; the
models have not been extended to it.

Both are sized at the smallest size at which requests collide, as this
table shows.

==================  =================================  ================================
Model               Size                               Full design
==================  =================================  ================================
vcp_messages        3 windows of 2 indices, 1 or 2     512 indices a window, 1 to 4
                    beats a vertex, vertex blocks of   beats, 64 slots, 128 triangles,
                    3 slots in 2 buffers, 2 triangles  2 buffers, responses in order
                    a primitive block, 2 primitive
                    buffers, 2 bursts awaiting a
                    response
vcp_remap           4 entries, 2 a word (2 words),     512 entries, 4 a word, 3 copies,
                    2 vertices a triangle (2 copies    windows of 512, 3 vertices,
                    kept as one), window of 4          4-bit window number
                    indices, 7 vertex IDs, queue of
                    4 words, window age 0 to 2
==================  =================================  ================================

13.2 Findings and decisions
---------------------------

The models forced these decisions. Each is part of the design.

1. The fetch must not issue a request until the buffer that its last beat
   will use has landed every beat of the block before it. Holding
   attr_ready low for an undrained slot is safe only with this rule: without
   it the partner can offer a beat of block v + 2 while a beat of block v is
   still outstanding behind it, and the return channel deadlocks
   (counterexample M4). Gating on the last beat is enough, because requests
   leave in allocation order.
2. With that rule, the hold of attr_ready is reached when the write channel
   stalls after the fetch has issued into a draining block, and without the
   hold the old beat is overwritten (counterexample M2, review case C1).
3. An idle flush must close the window (counterexample M3, review case C2).
4. A primitive block waits for the descriptor release of the vertex block
   that it needs, not for that block's write response alone, so that vertex
   descriptors always go first (counterexample M1).
5. The idle flush enters the pipeline at the merge like a record and closes
   the window at check and issue, in merge order. A flush that acts at once
   closes the window under triangles still in flight, which the sequential
   rule places before it (counterexample P3).
6. Queue entries, drained words and registered lookups carry the window
   number, and only those of the current window answer a lookup
   (counterexample P2). Writes of an older window that drain after a window
   change are dropped, or written without effect, because the valid vector
   was cleared.
7. The check must cover the words written at the last two edges, because a
   word drained in the cycle of the read or the cycle after is in neither
   the read data nor the queue (counterexample P1).

13.3 Runs
---------

The models were run with rumur, compiled with -O2 -mcx16, with 2 threads
and a limit of 300 s each (``make model``). Each faulty variant is built from
the same source with one -D switch, run on one thread so that the first
error found is always the same, and must stop on its own error
(``make model-faults``). The results are in this table. The remap model
takes about 3 minutes on a loaded machine, so it has little room left under
the limit.

==========================================  ==================================  ==========================
Run                                         Result                              States
==========================================  ==================================  ==========================
vcp_messages                                no error, no deadlock, every run    1,201,881 in 54 s
                                            completes
vcp_messages -DFAULT_RELEASE_EARLY          primitive block released before     fails as expected (M1)
                                            its varyings were written
vcp_messages -DFAULT_NO_HOLD                vertex block slot overwritten       fails as expected (M2)
vcp_messages -DFAULT_FLUSH_KEEPS_WINDOW     primitive block released before     fails as expected (M3)
                                            its varyings were written
vcp_messages -DFAULT_NO_FETCH_GATE          deadlock                            fails as expected (M4)
vcp_remap                                   no error, the merge always takes    881,007 in 183 s
                                            a triangle again
vcp_remap -DFAULT_NO_HISTORY                dense index differs from the        fails as expected (P1)
                                            sequential rule
vcp_remap -DFAULT_ANY_WINDOW                dense index differs from the        fails as expected (P2)
                                            sequential rule
vcp_remap -DFAULT_FLUSH_AT_ONCE             drained table differs from the      fails as expected (P3)
                                            sequential rule
==========================================  ==================================  ==========================

13.4 What the models leave out
------------------------------

The models do not cover the following, which the testbenches must.

* Time. Return latency, the 16-cycle minimum, the drain time of a block and
  the idle timer are not modelled, so any order of events is allowed. The
  rule that the fetch issues into a draining block only once the block's
  remaining drain time is shorter than the minimum return latency is a
  performance rule and is not checked.
* Sizes. Windows of more than 2 indices in the message model, triangles of
  three vertices, three separate remap copies, 64-slot blocks, 128-record
  primitive blocks and window numbers that wrap (the remap model keeps the
  age of a window, 0 to 2, and the width of the real number is argued in
  section 6.3).
* In the message model, a primitive block always needs the vertex block of
  the newest index of its window, and each block is written as one burst.
  The ring, RING_TAIL, the vertex-ID banks' paired writes and the lane side
  are not modelled.
* In the remap model, back-pressure from the record buffer and the
  allocation queue appears only as cycles in which the merge takes nothing.
  Five vertex IDs are used: entries 0, 1 and 2 with one tag, entry 0 with a
  second tag, and entry 1 with other upper bits.
* The merge credit never binds in the remap model. With two table words and
  merging, the queue holds at most two words of the current window, so a
  variant without the credit found no overflow within the time limit. The
  credit and the queue depth of the design are left to the testbench and
  the RTL's overflow assertion.
* Resets, the halt and restart of the merge, and ENABLE.

13.5 Testbench cases
--------------------

Each counterexample becomes a testbench case of the top, as listed in this
table. Cases M2 and M4 run in the top testbench's backpressure run, M1, M3
and P3 in its windows run, and P1 and P2 in its ids run, and all three runs
pass. In the present RTL case M1 leaves no primitive block answered before
its vertex block starts, so it does not reach the order that it was written
for. That order is checked where runs ids, backpressure, workload and ring
reach it.

====  ==================================================================================
Case  Stimulus and check
====  ==================================================================================
M1    A triangle with two new vertices closes a window (B = 1). The primitive block's
      write response returns at once while the attribute returns are slow. Its
      descriptor must not leave before the vertex block's descriptor.
M2    A single new vertex (B = 1), then an idle flush, then ATTR_CONFIG B = 2 and a
      triangle with two new vertices, so that the second vertex's beats straddle two
      blocks. pb_wready is held low while the beats return promptly, last beat first.
      No beat may overwrite the flushed block before it has been written out.
M3    A single new vertex, an idle flush, then a triangle with a new vertex of the
      same ID[31:16]. The second primitive block's descriptor must wait for the
      second vertex's varyings.
M4    Two windows of one vertex each, closed by idle flushes, then a window with
      B = 2 and two new vertices. The partner holds back the first window's beat and
      returns later beats first. The block must not deadlock, and no vfetch\_ request
      may address a buffer whose earlier block has not landed whole.
P1    A triangle with one vertex ID twice, one idle cycle, then the same triangle
      again, and the same with gaps of 0 and 2 cycles. The second must hit.
P2    Two triangles back to back, the second with other ID[31:16] but the same
      ID[15:0] as a vertex of the first. The second opens a window and must not hit
      on the first's pending allocation.
P3    IDLE_LIMIT = 1 and 2, a single triangle and then no records. The triangle
      belongs to the window that the idle flush closes.
====  ==================================================================================

14 Targets
==========

Every target of the design is listed below with its limit and the figure
measured so far. The lane figures come from the lane's run records, its
sign-off record and the targets check on its final layout, and the top
figures from Run record: vertex blocks written burst by burst, passes 20 to 22, on the routed top of pass 21 with the flow's
extraction. A target that no run has measured says so.

=====================================  ====================================  ==============================================
Target                                 Limit                                 Measured
=====================================  ====================================  ==============================================
lane outline                           rectangle of about 1.6:1              core 92.9 x 58.3 um, 1.59:1
lane utilization                       62%                                   64.75% placed, 66.98% routed, a miss
lane pins                              shader link on the outer long edge,   not recorded
                                       all others on the inner long edge
lane routing layers                    M1 to M5                              M1 to M5, lane sign-off passes
lane placement                         two rows of four, south row mirrored  as required in the top placement run
top outline                            about 2.5:1                           452.736 x 188.460 um, 2.402:1
die area, lane                         at most 5,710 um2, the frozen         95.256 x 59.940 um = 5,709.6 um2
                                       outline
die area, top                          at most 85,323 um2, the frozen        452.736 x 188.460 um = 85,322.6 um2
                                       outline
cells, lane                            at most 38,000 (twice about 19,000)   18,650 synthesized
cells, top                             at most 86,000 (twice about 43,000)   50,617 synthesized (pass 21; 43,788 on the
                                                                             RTL of release 1.2)
top band                               macros and top logic in the center    as required but the attribute input register
                                       band                                  (west end column); the vertex block cuts carry
                                                                             0.88 to 1.08 nets a free track
top channels                           at most 10 um                         9.720 um
top routing layers                     M1 to M7                              M2 to M7, route clean, sign-off routing and
                                                                             LVS pass
SLVT cells                             at most 35% of cells, each level      lane 2.52%, top 8.95%
hold buffers, lane                     under 8% of cell area                 1.96%
hold buffers, top                      under 10% of cell area                4.38%
insertion delay, clk_core and clk_sc   at most 600 ps from the top pin       lane alone 166.0 ps (clk_core) and 218.9 ps
                                                                             (clk_sc); clk_core from the top pin 459.9 ps
                                                                             across the levels; clk_scN 256.0 to 266.4
                                                                             ps across the levels (flat check)
insertion delay, clk_cfg               at most 420 ps from the top pin       337.8 ps
skew, clk_core                         100 ps across all levels              lane alone 36.1 ps; the top's own registers
                                                                             102.6 ps, and 111.7 ps across the levels
                                                                             (flat check), a miss (section 3.4); 72.7
                                                                             ps at FF
skew, other clocks                     80 ps                                 lane clk_sc 47.5 ps, scan_clk 55.4 ps; top
                                                                             clk_scN 45.7 to 55.1 ps across the levels,
                                                                             clk_cfg 46.0 ps; top scan_clk 229.3 ps over
                                                                             all registers, 104.3 to 153.6 ps a root's
                                                                             tree: a miss (flat check, section 3.4)
top rates                              one triangle and one attribute beat   mesh 1.0000 triangles a cycle, attribute
                                       a clk_core cycle, at the bounds of    beats at B = 4 0.9794 a cycle, the list at
                                       the interface datasheet, section 6.9  B = 1 and both strips at their bounds, with
                                                                             IDLE_LIMIT 0 and 0x100 (top bench in the
                                                                             pass 21 sign-off, section 8)
static IR drop                         at most 3% per rail (lane 1%, top     lane within 1% in its sign-off; top 1.64% on
                                       2%), each SRAM at 3 mW                VDD and 1.67% on VSS (pass 21 sign-off)
=====================================  ====================================  ==============================================

The clock figures are at SS with the derates on the flow's extraction of
the final layouts (targets check and flat timing), the lane's with its
SLVT clock cells. The targets check counts
logic cells alone over the core (filler, decap and tap cells were counted
before, which read 100%). The lane's routed utilization misses and is
listed in signoff/pending, not waived, as are the top's clk_core and
scan_clk skews; the static IR drop of pass 21 is read by its sign-off (Run
record: vertex blocks written burst by burst, passes 20 to 22).

15 Estimates
============

The ASAP7 SRAM macros come with typical-corner views only. Their timing at
SS and FF is the typical view derated by 10%, their hold requirement is
taken as 50 ps, and their power is counted at 3 mW each. Every figure that
rests on these views is an estimate: setup and hold on paths to and from the
macros, the macro share of the hold-buffer area, and the static IR drop of
the top. Figures of the top that rest on the lane's abstract and timing
model rather than its full layout are estimates until the flat timing run
across both levels confirms them.

16 RTL changes
==============

The outline was fixed with the RTL of release 1.2 (commit 8c932fe) at
452.736 x 188.460 um (2.402:1), from the routed lane of 95.256 x 59.940 um,
with channels of 9.720 um, end columns of 21.168 um, edge strips of 2.70 um
and a band of 63.18 um. The last lane's slot is rounded up to the 0.432 um
grid (95.472 um), which gives 452.736 um rather than the 452.520 um of the
sum. The third pass to GDS reached it in its last run,
pass 3c (Run record: top to GDS on the frozen RTL, pass 3). The RTL changes made after the first full pass of
both levels to GDS are listed in this table, each with its reason and the
test or run that holds it. The runs in which each fault was found are in
the run records and in the commit messages.

==================================  ============================================  ====================================
Change                              Reason                                        Test or run
==================================  ============================================  ====================================
link slice on clk_scN at each       vtxN_ready missed its output budget, and the  Run record: top to GDS and sign-off,
shader link (interface datasheet,   link inputs' hold buffers broke setup into    pass 2, sections 4 and 5; flat
section 5.1)                        the lane's link clock gate                    timing
clk_cfg divider running through     AXI4-Lite bvalid and rvalid must be 0 in      gate-level runs from an all-ones
every reset, power-on reset of the  reset from any start state                    start (review, open points)
AXI4-Lite registers from clk_core
clock gates on the link slice       the gated registers keep synthesis above      synthesis of the top
entries, the merge's input          the size bar of the time (below)
registers and the allocation
queue's entries
idle flush with a record waiting,   a reuse-heavy window must close with the      top testbench run closes (idle
stall close, 16 waiting primitive   merge held, with or without the idle flush    flush and stall close at rings of
blocks (interface datasheet,        and at every ring size, and section 6.6's     64, 2 and 3)
sections 6.3 and 6.6)               early starts must not stop at four
copies kept after rst_cfg_n alone   the lanes must keep CULL_CONFIG and the       top testbench run cfgreset, its
(interface datasheet, section 2.1)  merge IDLE_LIMIT through rst_cfg_n            last case
HALTED set on a tri_reset rise      a lane whose shader clock stops in reset      top testbench run resets, its
(interface datasheet, section 2.2)  must not hold HALTED against RESTART          last case
primitive reader of two records a   the sustained rates of section 8 need the     top testbench run workload, its
cycle, eight beat credits, landing  write channel busy while landing beats wait   mesh and strip streams
queue with the drain first, full    for the drained buffer's port
vertex blocks written once the
fetch reaches past them
vertex block buffers spread over    a block must land while the other buffer is   top testbench run workload, its
the two macros by slot parity, a    written out, with no idle cycle at a change   strip and list streams
block complete in the cycle of its  of vertex block
last beat's landing (section 6.4)
ring base, size and tail copies     a window that opens while a cleared ENABLE    top testbench run cfgreset, its
kept after rst_cfg_n alone          crosses to clk_core must keep the ring's      crossing case
(interface datasheet, section 2.1)  size and base
port activity registered at each    one register for the handshakes of both       Run record: the top from pass 11 to
end of the band                     edges of the band cannot meet setup           the routed pass 15, section 2
merge credit reserve of the next    the mesh must reach one triangle a cycle      top testbench run workload, its
two cycles, allocation queue of 15  through each change of window                 mesh stream
(section 6.1)
vertex block macro by slot parity   the sequential lists must keep the write      top testbench run workload, its
alone, landing in either macro      channel busy through each change of block     list and attribute-beat streams
through a run of primitive beats    and of window
(section 6.4)
vertex blocks written burst by      with IDLE_LIMIT at its reset value the list   top testbench run workload, every
burst, full once the allocations    at B = 4 idled the write channel at each      stream at IDLE_LIMIT 0 and 0x100
pass them, a waited burst held a    window that an idle flush closed, and for
cycle against the landing's phase,  seven block changes after it; at B = 3 each
window table of four, no ring hold  window opening held a block start
on an unchanged ring (section 6.4,
interface datasheet, section 6.5)
==================================  ============================================  ====================================

The size bar of 48,000 cells in this table was the sign-off limit of the
time. The corrected limits follow the measured sizes (section 9.2).

A distributed merge, in which each lane column first selects between its two
lanes and registers the record, was tried twice and is not part of the
RTL. It cut the band's first global-route overflow (193,848 to
138,589 tracks on the RTL before the freeze) but not its setup loss (-443 to
-406 ps), it needs room for five triangles in flight in three credit tables,
and with the link slices its top bench fails the windows run (the vertex
block sizes around an idle flush differ from the bench's expectation). Later RTL
changes need a reason from a run report, a review or a failing test.
