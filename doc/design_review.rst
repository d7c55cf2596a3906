.. ============================================================================
.. design_review.rst  Review findings, fixes and their tests
.. ============================================================================

==========================
Cheaha-VCP design review
==========================

1 Method
========

The plan of Cheaha-VCP was reviewed against the requirements alone, by
working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case
were kept. Later changes to the architecture went through the same review,
and the cases found there are listed after the first nine. The protocol
models of the specification (section 13) were written after the fixes and
check the ordering cases again.

The last column names the runs that cover each finding and gives their
result on the present design. Testbench runs are those of the lane and top
sign-off configurations (their bench group), whose names are the ``+test``
names of the two testbenches. The protocol models are run with ``make model``
and their faulty variants with ``make model-faults``. A finding that no run
covers, or covers only in part, says so.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix,
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A strip with IDs 0 to 1023 has triangles (510, 511, 512) and
       (511, 512, 513), whose IDs lie on both sides of a multiple of 512.
       The plan dropped them as protocol errors, although any 32-bit ID is
       legal and every surviving vertex needs a dense index. In a grid mesh
       1000 vertices wide every triangle is of this kind.
     - high
     - The remap table is direct-mapped on ID[8:0], with ID[15:9] as a tag
       and ID[31:16] in the window register. A miss allocates and
       overwrites the entry, a vertex outside the window's ID[31:16] takes
       an index without a table write, and a window closes when its 512
       indices are used. No legal triangle is dropped.
     - Top testbench run ids (strip across ID 512, triangles across 64K,
       grid 1000 wide) passes, as do random seeds 1 and 2. The remap model
       passes.
   * - R2
     - A triangle reads the remap copies in the cycle in which an
       allocation is written, so its word is old. It then stalls two cycles
       at check and issue, and the allocation has left both the queue and
       the two-cycle history by the time it issues, so the vertex gets a
       second index. A triangle that sampled the valid vector before a
       window clear also hit on the old window.
     - high
     - The merge takes a triangle only when the pending-write queue and
       the record buffer have room for every triangle already accepted, so
       nothing after the merge stalls. Lookups carry the window number, and
       one from an older window counts as all misses.
     - The remap model (queue full, window change, idle flush) passes, and
       its variants FAULT_NO_HISTORY and FAULT_ANY_WINDOW fail as expected.
       Top testbench run backpressure passes.
   * - R3
     - Window W closes with a primitive block whose highest index is 300.
       In window W+1 a block with highest index 40 is released as soon as
       its own write response returns, because W's vertex block 0 already
       stood for "vertex blocks up to index 40". Fetch tags (bank, index)
       of windows W and W+2 were also equal.
     - high
     - Vertex blocks carry a running number that never resets, and a
       primitive block records the number of the vertex block that it
       needs. Fetch tags carry the window number, and a vertex-ID bank is
       reused only after the fetch has read all of its IDs.
     - The message model passes, and FAULT_RELEASE_EARLY fails as
       expected. Top testbench run windows passes, and every top run checks
       that a primitive block's descriptor follows the vertex block it
       needs. Case M1 in the windows run got no early answer, so the early
       path is taken only in runs ids, backpressure, workload and ring.
   * - R4
     - A strip allocates one vertex per cycle. The vertex-ID bank
       (fakeram_256x64) has one port and no write mask, so writing each
       32-bit ID alone takes the port in every cycle and the varying fetch
       starves.
     - high
     - IDs are written in pairs, one word every two allocations, which
       leaves every other port cycle to the fetch. The fetch reads two IDs
       an access and can take a waiting ID from the pairing register.
     - Top testbench run workload (commit ddba61b): the sustained
       sequential list at B = 4 takes 0.9794 attribute beats a cycle, the
       write bound of the windows measured, and
       core_cycles_per_attribute_beat is 1.000.
   * - R5
     - Fed straight from a primitive block macro (64 bits a read), a
       32-beat burst holds the W channel for 128 cycles, and AXI4 cannot
       interleave write data. A strip with one beat a vertex at one
       triangle a cycle needs 1.25 W beats a cycle.
     - high
     - Each primitive beat is assembled from four reads and written as a
       burst of one beat between vertex bursts. The fetch may issue into a
       draining vertex block. The sustained bound, triangles / 4 +
       attribute beats <= 1 a cycle, is stated, and each input rate is
       measured while the other leaves the channel room. No requirement is
       relaxed.
     - Top testbench run workload measures the sustained rate of each
       stream of the interface datasheet, section 6.9, over every cycle of
       steady traffic (commit ddba61b): the indexed mesh takes 1.0000
       triangles a cycle (core_cycles_per_triangle 1.000), and both
       strips, the list at B = 1 (0.3074) and the attribute beats at
       B = 4 (core_cycles_per_attribute_beat 1.000) meet the write bound
       of the windows measured. Run backpressure passes.
   * - R6
     - A list with IDs 3t, 3t+1 and 3t+2 makes three allocations a
       triangle. With one write a cycle into each 1R1W copy, check and
       issue passes one triangle every three cycles, and a triangle takes
       about 15 cycles from the lane port to the primitive block.
     - high
     - The pending-write queue merges allocations that fall in one 64-bit
       word. The merge credit bounds the latency to 9 cycles. Lists of
       unrelated IDs run at one triangle every three cycles, which the
       specification states.
     - Top testbench run ids passes at 2.686 cycles a triangle for the
       sequential list and 3.006 for the unrelated list (run limit 3.6).
       The RTL assertion of five cycles from the merge to the primitive
       block holds in every top run. The remap model (word merging) passes.
   * - R7
     - rst_scN_n in the middle of batch k closes k with an aborted marker,
       and the core then sends the rest of k, which the lane cannot tell
       from batch k+8. rst_core_n alone while clk_scN is stopped resets the
       read pointer and leaves the write pointer at 13, so the read side
       sees 13 records in an 8-entry queue.
     - high
     - Both link flags together mark a batch start, and after a reset the
       lane drops beats until one arrives. Every crossing is reset from both
       domains, and each side leaves reset only after the other has
       acknowledged.
     - Lane testbench runs reset_sc, reset_core and r7 pass, also on the
       synthesized and final netlists in the lane sign-off (gatesim). Top
       testbench run resets passes.
   * - R8
     - rst_core_n in the middle of a 32-beat burst leaves the interconnect
       waiting for 20 beats, which the next block completes at the old
       address, and the reset scoreboard takes the old burst's response as
       its own. rst_cfg_n alone sets the ring registers to 0 while the
       master keeps writing.
     - high
     - rst_core_n is the reset of the pb\_, vfetch\_, attr\_ and tdesc\_
       interfaces and rst_cfg_n that of lite\_, so each partner is reset
       with them. The core works from shadow copies loaded at a window
       start.
     - Top testbench runs resets (rst_core_n inside a burst, partners
       reset with it) and cfgreset pass.
   * - R9
     - Turned R90, the M4 pins of fakeram7_64x256 (0.048 um pitch) lie
       closer than two VIA45 landings allow, so half of its pins cannot be
       reached, and a global route does not show it. Kept at R0, the first
       outline was 418 x 198 um (2.1:1).
     - medium
     - Every macro stays R0 or MY in a band of about 52 um. The lane rows
       abut the band, and the band runs past the rows at both ends for the
       port logic, which gives about 420 x 168 um (2.5:1).
     - The top placement run places every macro R0 or MY on an outline of
       405.216 x 167.940 um (2.41:1). No check rejects another orientation,
       because the CI floorplan check (check-lane) covers the lane alone.
       Pin access awaits a detailed route of the top.
   * - C1
     - The fetch issues into a vertex block that is still being written
       out. The W channel then stalls, and a returned beat lands in a slot
       whose old beat has not left, so the old block is written with the
       new beat.
     - high
     - attr_ready is held low while the slot that the offered beat
       addresses still holds a beat of an earlier block that has not been
       written out (interface datasheet, sections 6.5 and 8). The fetch
       issues into a buffer only after the block before it there has
       landed whole.
     - The message model passes, and FAULT_NO_HOLD and
       FAULT_NO_FETCH_GATE fail as expected. Top testbench run
       backpressure (cases M2 and M4) passes, but no top run reaches the
       attr_ready hold, so the hold is shown by the model alone.
   * - C2
     - An idle flush writes out the open vertex block 0 but leaves its
       window open. Indices after the flush land in block 0 again, and a
       primitive block that needs block 0 is released on the first write's
       response, before its own varyings have landed.
     - high
     - The idle flush closes the window (interface datasheet, section 6.3).
     - The message model passes, and FAULT_FLUSH_KEEPS_WINDOW fails as
       expected. The remap model passes, and FAULT_FLUSH_AT_ONCE fails as
       expected. Top testbench run windows (idle flush, cases M3 and P3)
       passes.
   * - C3
     - A lane reset while no batch is open sends no aborted marker, and
       rst_core_n clears queues that hold batch-end markers, so the merge
       waits on a lane for a batch end that never comes, or runs one batch
       off for good.
     - high
     - After any reset the merge halts and discards every lane's records
       until software restarts the batch sequence at the first enabled lane
       (interface datasheet, sections 2.2 and 6.2). The aborted marker
       (kind 3) closes only a batch cut by a flag error.
     - Top testbench runs resets (rst_scN_n inside the batch being merged,
       restart) and lanes (LANE_MASK taken at RESTART) pass.
   * - C4
     - rst_cfg_n alone sets RING_TAIL to 0 and the shadows load the reset
       values at the next window, so the write master overwrites blocks
       that the tiler has not read.
     - high
     - The core's copy of RING_TAIL is frozen while CONTROL.ENABLE is 0,
       and no new window opens until software sets ENABLE (interface
       datasheet, sections 2.1, 6.3 and 6.6).
     - Top testbench run cfgreset passes.
   * - C5
     - A reset is asserted asynchronously into flip-flops with synchronous
       resets. Flops on different clock edges of the assertion take the
       reset in different cycles, so a window starts with mixed register
       contents.
     - high
     - Each reset synchronizer is followed by two more register stages,
       and the second drives every synchronous reset (interface datasheet,
       section 2.1). Assertion and release both land on a clock edge.
     - The reset edges are checked in every lane and top run, and all
       pass. The lane runs also pass on the synthesized and final netlists
       from random and all-ones starts (gatesim). The four-state reset
       check (``make reset-lane`` and ``make reset-top``) passes on the
       lane RTL and netlist and on the top RTL.
   * - C6
     - The plan claimed one triangle a cycle for a list with sequential
       IDs. That holds for the remap stage only, because the vertex-ID banks
       take one allocation a cycle and a list makes three.
     - medium
     - The rate table states one triangle every three cycles for a
       sequential list, and less where the write bound is lower (interface
       datasheet, section 6.9). No change to the design.
     - Top testbench run ids passes at 2.686 cycles a triangle for the
       sequential list (run limit 3.6).

2.1 Band floorplan and scan clock changes
-----------------------------------------

The changes of the band floorplan (attribute input register at the west
edge, primitive blocks side by side, macro pin columns between M5 tracks)
and of the scan clock (one trunk a clock root, shift-mode clocks at each
root) were reviewed in the same way, against the requirements and the
changed sections of the specification alone (sections 3.2, 9.2, 9.4 and
11). Nineteen cases were worked through, and the ten that found a fault or
a risk are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A held input timed against scan_clk at its root mux counts from the
       root's arrival, not from the scan_clk pin, so the tester's timing
       against the pin is not what the check sees.
     - medium
     - Port budgets count from the mean clock arrival at the registers in
       both modes (interface datasheet, port table), and the shift budgets
       now do so for each root. The integration notes state, for each group
       of held inputs, the root they count from and its mean arrival from
       the scan_clk pin on pass 4 at SS.
     - Sign-off slack of pass 4, shift mode: no held input misses hold at
       SS, TT or FF.
   * - B2
     - The lane's scan_clk pin feeds both lane muxes, and one padded branch
       can match only one of the two functional arrivals.
     - low
     - The branch is padded to the lane's clk_core pin. Inside the lane the
       balance of the two trees in shift is the lane's own, and the lane is
       signed off in both modes.
     - Lane sign-off (signoff_vcp_lane); scan shift through all eight chains
       on the routed top.
   * - B3
     - The chains pass from clk_cfg to clk_core flip-flops without a lockup
       latch. In shift the two muxes had separate scan_clk chains, so the
       derates act on both whole chains.
     - medium
     - The clk_core and clk_cfg muxes share one scan_clk trunk and branch
       beside each other.
     - Sign-off slack of pass 4, shift mode: the worst hold miss lies inside
       link slice 3, none between clk_cfg and clk_core.
   * - B4
     - scan_clk has an 80 ps skew limit, and the shift constraints name it
       as ten clocks, which the limits file does not list.
     - medium
     - The sign-off configuration gives the ten root clocks scan_clk's own
       period and uncertainty. Skew is judged by the sign-off clocks check
       on each of them.
     - Early sign-off passes sdc with the entry. The clocks check of the
       routed top is in the timing audit.
   * - B5
     - No CI check holds the top's macros to R0 or MY and to their pin
       column offset.
     - medium
     - The macro check (make macros-top) holds every SRAM of the top to R0
       or MY and its pin column to the midpoint between M5 tracks, and
       refuses a top with one SRAM turned and one moved onto a track. It
       runs in make signoff, not in CI, which does not build the top's
       layout.
     - make macros-top passes on pass 4, make macros-top-refuses refuses the
       bad top.
   * - B6
     - Four lanes of 95.256 um, three channels of 9.72 um and two end
       columns of 21.168 um add up to 452.520 um, not 452.736 um.
     - low
     - The last lane's slot is rounded up to the 0.432 um grid (95.472 um),
       which the specification now states (section 16).
     - Floorplan log of every pass.
   * - B7
     - The MY macros' pin columns were not shown to lie between M5 tracks.
     - medium
     - Every macro, R0 or MY, moves east until its pin column lies midway
       between M5 tracks.
     - Floorplan of pass 4: no router violation at an MY pin face.
   * - B8
     - The tree builder copies the clock muxes, and a generated clock
       defined on the original mux leaves the copies' registers on scan_clk.
     - medium
     - The shift constraints find the muxes by a pattern that matches the
       copies' names.
     - Sign-off slack of pass 4, shift mode, on the final netlist with its
       copies.
   * - B9
     - The attribute input register and the link slices lie outside the
       centre band that the plan gives all top logic.
     - low
     - Each placement is explained in the specification (sections 9.2 and
       16): the register takes the port at its pins, and the slices the
       shader links at theirs.
     - Sign-off slack of pass 4: no path from attr_data misses setup.
   * - B10
     - Moving the input register could change the fill level at which
       attr_ready stops.
     - low
     - None needed for the register's place. The fetch issues into a slot
       only once the drain has read it (section 6.4), and attr_ready falls
       only while three beats wait for a buffer whose block has not been
       written out.
     - Top testbench run workload, attribute beats at B = 4: 0.969 a
       cycle.

2.2 Clock root, configuration box, edge strips and shift-mode hold
------------------------------------------------------------------

The changes of pass 5 (the configuration registers in a box round the
clock root, no tree waiting for another, the edge-strip straps cut back
only in link pin columns, and hold repair in shift mode) were reviewed in
the same way, against the requirements and the changed sections of the
specification alone (sections 3.3, 3.4, 9.2, 10, 11 and 12). Twenty cases
were worked through, and the eleven that found a fault or a risk are
listed below. Pass 5 is the layout of commit 0fcc584.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The shift-mode repair leaves out the scan flip-flops' D pins, the
       clock gates' enables, the SRAM inputs and the lanes' inputs, and
       sign-off checks hold there in shift mode.
     - high
     - The kit's scan flip-flops and clock gates do check hold at D and ENA
       without a condition on SE, so the reason first given was wrong and is
       corrected (section 11). The ends stay out of the repair before the
       route, because the layout tool's timer reads the held inputs into the
       link slices up to 60 ps worse than sign-off (it gives them no clock
       reconvergence credit) and repairing every end took about 5,000
       buffers. An ECO on the routed layout repairs the ends that OpenSTA
       finds short, each to a target in the layout timer.
     - Sign-off slack of pass 5, shift mode: 1 end at -2.4 ps at SS, 54 at
       -5.7 ps at TT and 100 at -8.5 ps at FF; of pass 5r (192 ECO hold
       buffers): met at SS, TT and FF.
   * - D2
     - With no tree waiting for another, the clk_cfg and clk_core trees are
       no longer balanced, which sections 3.3, 11 and 12 relied on.
     - medium
     - The text now says what holds: both trees start at one point, the
       clk_cfg registers lie round it on a short tree, and the hold that
       their 2:1 paths still miss is repaired like any other.
     - Sign-off slack of pass 5, functional mode: hold met at SS, TT and
       FF; crossing hold buffers 0.54% of cell area (targets check).
   * - D3
     - The clk_cfg budget gives the divider 50 ps, the text 200 ps, and the
       parts sum to more than the total.
     - medium
     - The budget row is derived again: 100 ps for the divider and its
       inverter, against 196 ps measured on pass 5, with the remedy.
     - Specification, section 3.4. The clk_cfg limit stays open.
   * - D4
     - The clk_cfg budget sums to the 420 ps limit, with nothing left for
       the derates.
     - low
     - The budget is 400 ps, 20 ps under the limit.
     - Specification, section 3.4.
   * - D5
     - The AXI4-Lite registers are said to cross the band within a port
       budget of 660 ps, which is the partner's delay, and lite_phase has
       only about 250 ps inside the block.
     - medium
     - The text gives the 1,160 ps that the 660 ps delays leave of the
       clk_cfg period, and lite_phase keeps its register at the east edge.
     - Sign-off slack of pass 5: no AXI4-Lite port path among the misses.
   * - D6
     - The root mux is said to stand at the middle of the band, 250 um from
       the pin, while the die is 452.7 um wide.
     - low
     - The text gives x = 205 um, 248 um from the pin and 21 um west of the
       middle, and the reason.
     - Specification, section 3.4.
   * - D7
     - The clk_cfg registers now launch near the clk_core arrival of the
       registers round them; the 2:1 paths could miss hold at FF.
     - medium
     - Hold repair, as for any short path.
     - Sign-off slack of pass 5: functional hold met at SS, TT and FF.
   * - D8
     - If the link pins lay at a pitch that the strap pitch is a multiple
       of, every strip strap over a lane would still be cut back.
     - medium
     - The cut is made per strap against the pins found in the layout: 104
       shapes in 928 link pin columns are cut back and 1,244 kept.
     - Sign-off grid of pass 5 passes; the static drop of the strips is in
       the run record of pass 5.
   * - D9
     - A strap 0.12 um wide two tracks from a pin could fall under the
       spacing rule, which the 0.048 um margin does not cover.
     - low
     - The margin is measured from the strap's edge, not its centre, so a
       strap within 0.048 um of a pin is cut wherever its width lies.
     - Sign-off routing and LVS of pass 5: no violation.
   * - D10
     - The config box holds about 1,450 cells in 336 um2 with the root
       cells, and could overflow.
     - low
     - None needed.
     - Sign-off placement of pass 5 passes, and the route is clean. The
       box's own fill was not measured.
   * - D11
     - Telling the tree builder that no tree waits for another also acts on
       the link slice trees, and could widen the clk_scN skew.
     - medium
     - None made.
     - Targets check of pass 5: clk_scN skew 73.6 to 101.6 ps at SS with
       derates, against 84.8 to 99.4 ps in pass 4; seven of eight still miss
       80 ps. Open.

2.3 Supply jumpers, reset reach and threshold ECO
--------------------------------------------------

The changes of pass 6 (M3 jumpers to the rails beside the SRAMs, the
reset budget split at the lane pins, and the threshold ECO with its hold
guard) were reviewed in the same way, against the requirements and the
changed text of sections 4, 10, 12 and 14 of the specification alone.
Nineteen cases were worked through, and the nine that found a fault or a
gap are listed below. Pass 6 is the layout of commit 30d1f6a.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The 680 ps share at a lane pin is held by a layout step alone. With
       the lane's view, the top's own check accepts up to 835 ps at the
       pin, 921 ps at the synchronizers.
     - high
     - None yet. The text says so and names the fix at the cause: a bound
       at the lane pins in the constraints, with a lane view that has no
       arc on its reset pins. Both levels must be built again for it.
     - Flat timing check of pass 6: rst_core_n reaches lane 4's
       synchronizers after 708.5 ps. Open.
   * - E2
     - The 34 ps margin is 5% of 680 ps. Without derates in both figures
       the path is 804.3 ps.
     - medium
     - The text states both figures at SS with the 5% derates, which the
       layout timer and flat timing both apply.
     - Specification, section 4; flat timing check of pass 6.
   * - E3
     - The 155 ps credit cannot be derived from the lane's insertion
       (239 - 86 = 153 ps).
     - low
     - The text gives it as the arc's value in the top's report at lane
       4's pin, not as a derived figure.
     - Specification, section 4.
   * - E4
     - The rst_sc_n pins of a lane get no share and no check.
     - medium
     - The threshold ECO holds both reset pins of every lane to 680 ps,
       and the text says so, with 95 ps as the worst rst_scN_n arrival.
     - Threshold ECO log of pass 6; flat timing check.
   * - E5
     - The lane's 86 ps was measured on lane 4 only.
     - low
     - The lanes are copies of one layout, and flat timing reads each copy
       at the slew its pin gets.
     - Flat timing check of pass 6, all eight copies.
   * - E6
     - The top's drop need not include the lanes' current, so the sum with
       the lane's 1% is not shown to be a bound.
     - medium
     - The top's analysis draws each lane's 5.67 mW through the top grid;
       the integration notes say so.
     - Sign-off ir of trial 6n and of release 1.1 (each lane's 5.67 mW in
       its power list).
   * - E7
     - The hold guard's wording either misses an end already under 10 ps or
       takes back every swap, and names no timer.
     - medium
     - Reworded: in the layout timer at SS, TT and FF, every functional end
       under 10 ps has each swapped cell on its worst path taken back.
     - Sign-off slack of pass 6: functional hold +11.6 ps at SS, +8.5 ps
       at TT, +5.0 ps at FF.
   * - E8
     - A swap taken back could be tried again, so the ECO need not end.
     - low
     - A cell taken back is held and never swapped again, the swaps run
       again at most four times, and the stage stops with an error if the
       guard still takes cells back.
     - Threshold ECO log of pass 6: one turn, one register held.
   * - E9
     - The clk_core skew across the levels at FF (101.2 ps) reads as a
       pass in the targets table.
     - low
     - Marked as a miss.
     - Specification, section 14; flat timing check of pass 6.

2.4 SLVT clock cells, balancing and pin-column keep-outs
--------------------------------------------------------

The changes of pass 8 (SLVT clock cells at both levels, latency balancing
of clk_core across the levels, soft keep-outs at the ends of the SRAM pin
columns) were reviewed in the same way, against the requirements and the
changed text of sections 3.1, 3.4, 9.4 and 12 of the specification alone.
Twenty cases were worked through. Eighteen found a fault or a gap. They
are listed below with the fix made to the text, the SLVT share and the
power in one row (F14); the missing clk_scN insertion figure was added to
the table of section 3.4 and is not listed. The clock table's arithmetic
held, and the clk_cfg phase at the port could not be decided from the
changed text alone (lite_phase, section 3.3, gives it). Pass 8 is the
layout of commit 32499c0.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The skew reason takes 10% of the derated insertion (466 ps), which
       gives 97.8 ps, not the 95.6 ps measured.
     - low
     - The text gives skew as 0.10 L + 0.95 W with L and W without
       derates.
     - Specification, section 3.4; flat timing of pass 8.
   * - F2
     - The window budget of 40 ps is below the 53.9 ps measured, and leaves
       out the lane's own spread of 21.8 ps and what routing adds.
     - medium
     - The window is budgeted from its parts (21.8, 20 and 13 ps, 55 ps)
       and L at 450 ps, 97.3 ps of skew in all.
     - Specification, section 3.4.
   * - F3
     - The skew limit caps the insertion delay far below 600 ps; the text
       promised 100 ps of headroom for routing on a routed figure.
     - medium
     - The trade is stated: a picosecond of window costs about 9.5 ps of
       insertion delay.
     - Specification, section 3.4.
   * - F4
     - Balancing works on placement estimates once, and nothing balances
       after routing; lanes 2 and 6 end 14 to 18 ps early.
     - medium
     - None in the flow yet; the text says so. Balancing again on the
       global routes (trial 9b) narrowed the window on the estimate but
       not once extracted, and broke setup by 32.9 ps. On the burst-by-burst
       RTL both were tried: a step on the extracted route cut the window
       from 50.8 to 43.8 ps but broke hold (-18.5 ps at FF), and the
       global-route balancing of pass 22 left 110.2 ps across the levels.
     - Flat timing of pass 21 (window 71.5 ps without derates, 24.2 ps
       at placement, 111.7 ps of skew with derates, a miss); run record
       pass 8, trial 9b; run record passes 20 to 22. Open.
   * - F5
     - The 3 ps tolerance lets the insertion delay rise, which the text
       denied.
     - low
     - The text gives the rise (at most 3 ps, 2.5 ps on pass 8) and that
       the reference is taken once.
     - Clock balance report of pass 8.
   * - F6
     - Leaving the SRAM clock pins out narrows the 100 ps limit; with them
       the skew is over 100 ps.
     - high
     - The text states it as an exception with its reason (the designed
       early branch of the architecture) and gives the figure with the
       SRAMs, 108.1 ps on release 1.2. Each branch's lead on the latest
       register is bounded to 0 to 100 ps without derates, with the
       reason, and the flat check holds every SRAM clock pin to it at SS
       and FF (51.7 to 77.3 ps at SS on pass 21); a late branch to one
       SRAM is refused.
     - Flat timing in OpenSTA on pass 21 and its refusal run;
       specification, section 3.4.
   * - F7
     - No lead is given for each SRAM, and 65 hold buffers now sit at SRAM
       inputs.
     - medium
     - The leads are given (51.7 to 77.3 ps at SS and 41.0 to 61.7 ps at
       FF without derates on pass 21) and held to the bounds of F6.
     - Flat timing in OpenSTA on pass 21; targets check of pass 21 (macro
       cause 0.02%); sign-off hold.
   * - F8
     - The clk_cfg budget does not say where it starts counting.
     - low
     - It counts from the top pin: 185 ps to the root mux output and
       215 ps after it.
     - Specification, section 3.4; targets check of pass 21 (337.8 ps).
   * - F9
     - The trunk budget of 150 ps has no figure.
     - low
     - Given: 150.3 ps with derates on pass 19, 0.3 ps over its part,
       absorbed by the others.
     - Layout timer on the final layout of pass 19.
   * - F10
     - The hold plan names the longer clk_cfg latency at FF as the cause of
       the 2:1 crossing hold, but clk_cfg is now 68 to 122 ps early at SS.
     - medium
     - The cause is restated; hold repair covers it.
     - Sign-off hold of pass 8; crossing hold buffers 0.37%.
   * - F11
     - scan_clk has an 80 ps skew limit and no defined set or figure at the
       top.
     - medium
     - The set is defined: all scan_clk registers of both levels, and the
       registers of each root's tree (scan_clk_core, scan_clk_cfg,
       scan_clk_link0 to 7). The flat check measures them in shift mode and
       holds each to 80 ps with derates. At SS they miss: 229.3 ps over all
       registers, 104.3 to 153.6 ps a tree on pass 21 (pass 19: 208.3 ps),
       since 790 to 900 ps of insertion delay behind the padded scan trunk
       gives 75 to 88 ps from the derates alone, and the clk_core tree's
       window adds to scan_clk_core. A shorter scan_clk distribution is not
       built.
     - Flat timing in OpenSTA on pass 21 (the figures); the text, section
       3.4. Open: a listed miss.
   * - F12
     - No figures at FF.
     - low
     - FF figures are given (298.3 ps, 66.9 ps).
     - Targets and flat timing of pass 8 at FF.
   * - F13
     - The keep-out claim covers only the route before repair, and its
       geometry is loose.
     - medium
     - The rectangles are given exactly, and the ECO stages' route checks
       after them are named.
     - Route checks of every ECO stage of pass 8; sign-off routing and DRC
       of the release.
   * - F14
     - No SLVT share, power or static drop is given after every clock cell
       became SLVT.
     - medium
     - The SLVT shares are given (8.07% and 2.52%); power and drop are
       those of the release sign-off.
     - Targets check of pass 8; sign-off power and ir of the release.
   * - F15
     - "Nearly halved" overstates the change, and the table gives no
       areas to divide by.
     - low
     - The text gives 43% fewer cells and 40% less area, and each level's
       cell area.
     - Targets check of pass 8.
   * - F16
     - The lane's tree is said to be built the same way as the top's, on M4
       to M7, while the lane routes on M1 to M5.
     - low
     - The text names the lane's clock layers, M4 and M5.
     - Sign-off routing of the lane.

3 Open points
=============

The runs above leave these points open.

* No top testbench run reaches the attr_ready hold of finding C1. Every run
  prints 0 attribute holds, so the hold and the fetch gate rest on the
  message model alone.
* Case M1 of the windows run leaves no primitive block answered before its
  vertex block starts. The order that finding R3 protects is checked only
  where other runs happen to reach it.
* The list rates of run ids are taken over three merge rounds, in which the
  lanes' output queues still fill. The sequential list gives 2.686 cycles a
  triangle, faster than the 3 cycles that the vertex-ID banks allow, so the
  figure reads faster than the steady rate and the run's limit of 3.6 is
  loose.
* The macro check that holds the top's SRAMs to R0 or MY and their pin
  columns between M5 tracks (finding R9, case B5) runs in make signoff
  only, because CI does not build the top's layout.
  The top's first detailed route keeps every macro R0 or MY, but it is not
  clean (Run record: top to GDS and sign-off, pass 2).
* The top's gate-level runs from an all-ones start showed AXI4-Lite bvalid
  and rvalid at 1 four clk_cfg edges into rst_cfg_n. The clk_cfg divider
  stopped after one clk_cfg edge while both resets were low, before the
  reset stages of the clk_cfg domain had been clocked. The divider now runs
  through every reset, and the power-on reset also reaches the AXI4-Lite
  registers from the clk_core side (commit 8c932fe). The 44 gate-level runs
  (11 runs from all ones and three random starts) pass on the synthesized
  netlist of that commit in a Verilator build of the same kind as the
  sign-off tool's; the sign-off tool's own gate-level check is judged in the
  next whole sign-off. The top bench counts lite_phase's start value at the
  first clk_core edge as a clk_cfg edge, one more than the datasheet allows
  (interface datasheet, section 2.1); the power-on reset path above closes
  the port one edge earlier, so the bench passes, and the count stays as
  written.
* The mutant that holds the divider's release flag at 1 survives the bench,
  because a two-state run starts the divider at 0 anyway. The four-state
  reset check (make reset-top) fails on it, with six outputs unknown.
* The whole sign-off of pass 5 lists four mutants that survive the bench
  (its mutant check passes): the one above; the remap's
  'entry_valid[e] & ~vector_clear' stuck at 0 (survivor 15); lane 7's
  rst_sc_n stuck at 1 in 'rst_sc_n | rst_core_n' (survivor 24); and lane 2's
  'span_x <= 16'd1' inverted in the coverage test (survivor 102). The ids run
  now writes all 512 table entries and hits each again some 80 triangles
  later, which fails on survivor 15 (a fetch with no allocation due), and
  the lanes run sends every lane six triangles at the limits of the exact
  coverage test, which fails on survivor 102; both were applied by hand to
  copies of the RTL and caught, and the mutant check on the RTL (--only
  lock,design,bench,coverage,mutants) catches 28 of 30 and 20 of 20 in
  control logic, with line and branch coverage unchanged (99.8% and 99.4%).
  Survivor 24 still survives a new sequence that holds both of lane 7's
  resets low with its handshake busy: the handshake's toggles recover from
  any two-state value, so a lane that never sees that reset still works,
  and only leaves reset a few cycles sooner, which the datasheet does not
  fix. Only a four-state start shows it, as for the divider's release flag.
* The mutant check on the RTL of pass 15 listed two more survivors, now
  caught. Holding the merge's current_done at 0 in the credit of one lane
  leaves every run passing with the mesh at 0.9929 of its limit: the
  workload run now fails a mesh below its limit and any other stream below
  0.98 of its write bound. Inverting pb_awready in the east port-activity
  register counts a held write address as movement: a case of the closes
  run holds pb_awready low for 2,000 cycles under a standing link, and a
  stall close must come within it. Both were applied by hand to copies of
  the RTL and fail their runs. The other half of the second mutant, a
  write address handshake that fails to count, is not tested, because the
  bench cannot place a handshake in the 1024th cycle of a stall. A third,
  lane 0's 'span_x == 16'd0' inverted in the exact coverage test (control
  draw), picks the exact test for boxes wider than one pixel and the box
  test for one pixel; the lanes run now sends every lane three fixed
  triangles at four samples that the two tests decide apart, which fails
  on a hand-mutated copy. Lane 7's both-reset OR and the divider's release
  flag still survive, as above.
* The whole sign-off of pass 21 lists two survivors besides lane 7's
  both-reset OR and the divider's release flag. Survivor 18 holds bit 6 of
  the fetch's block_number at 0 while the fetch waits for a window. Bits
  15:4 of block_number reach no port, only the assertion
  drain_within_reach, so no port can tell the mutant apart; the assertion
  fails on a hand-mutated copy in run ``+test=workload``, which the mutant
  check does not count. Survivor 103 (control draw) drops the reset of the
  landing's window table. Each entry is written with its window's first
  request, at least the minimum return latency before any beat that reads
  it, so the reset value is never read under the interface datasheet's
  rules, and the mutant is taken as equivalent at the ports. No better test
  exists for either.
* The sign-off tool's own gate-level check of pass 5 failed 11 of 22 runs,
  every run from the random start of seed 1: lite_phase was 0 at two
  clk_core edges in a row at cycle 3. The random start held the
  divider's reset synchronizer released and its release flag clear, so the
  divider was loaded at the first edge, before the power-on reset had
  reached it. The bench judged lite_phase from the second edge, before any
  reset had acted, which neither the interface datasheet (section 2.1: an
  output shows a reset after the fourth edge) nor the gate-level check asks.
  The bench now judges lite_phase from its value after the fourth clk_core
  edge of the power-on reset. With that rule the check passes all 22 runs on
  both netlists of pass 5r (--only bench,gatesim), and it still fails every
  run at clk_core cycle 27 on an RTL copy whose divider load lasts two cycles
  at each release.
* No run asserts rst_core_n and rst_cfg_n together after the first reset,
  so the divider's response to a second power-on reset is not exercised: an
  RTL copy whose divider is loaded as that reset starts, instead of as it
  ends, passes every run.
