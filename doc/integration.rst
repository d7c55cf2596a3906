.. ============================================================================
.. integration.rst  Integration notes for the chip team
.. ============================================================================

================================
Cheaha-VCP integration notes
================================

1 Design
========

Cheaha-VCP is delivered as one hard block, ``vcp_top``, of 452.736 x 188.460
um in ASAP7. It contains eight instances of the lane partition ``vcp_lane``,
nine SRAM macros and the top logic, and it is routed on M1 to M7. The ports
and registers are specified in the interface datasheet (Cheaha-VCP
interface datasheet), and the clocks, floorplan and power grid in the
specification (Cheaha-VCP specification). This document lists what the
chip needs to place, connect and start the block.

Section 10 gives the state of each level.

2 Hand-off views
================

The Makefile builds these views for each level from a clean checkout.

==============================  =========================================  =========================================
View                            vcp_lane                                   vcp_top
==============================  =========================================  =========================================
GDS                             layout, used by the top's merge            layout with the lanes and macros merged
LEF                             abstract with pins on M5 and blockages     abstract for the chip, pins and
                                on M1 to M5                                blockages on M1 to M7
Liberty, SS, TT and FF          timing model of both modes (no case        timing model of the block
                                analysis on scan_mode or scan_en)
netlist                         routed Verilog netlist with scan           routed Verilog netlist, lanes as
                                                                           instances of vcp_lane
SPEF                            extracted parasitics, each corner          extracted parasitics of the top's own
                                                                           nets, each corner
SDC                             ``func`` and ``shift``                     ``func`` and ``shift``
==============================  =========================================  =========================================

The SRAM macros have typical-corner views only. Timing through the macros at
SS and FF is derived from them with a 10% derate and is an estimate.

3 Lane placement
================

The lanes are placed by the top's floorplan, and a chip that rebuilds the
top must keep these rules.

* The lanes stand in two rows of four. ``u_lane0`` to ``u_lane3`` form the
  north row, west to east, at orientation R0. ``u_lane4`` to ``u_lane7``
  form the south row, west to east, mirrored about the x axis (MX), so that
  every shader link faces its die edge.
* Each row abuts the center band, which holds the macros and the top logic.
  The channels between lanes of a row are at most 10 um.
* The top routes over a lane only on M6 and M7. No top cell is placed over a
  lane.
* The lane's shader link pins (vtx\_*, clk_sc, rst_sc_n) are on its outer
  long edge and every other pin on its inner long edge, on M5.

4 Clocks and resets
===================

4.1 Clocks
----------

The chip provides the clocks in this table. clk_cfg is made inside the block
and is not an input.

===========  ==============  ================================================================
Clock        Frequency       Source and use
===========  ==============  ================================================================
clk_core     1066.7 MHz      LPDDR5X at 8533 MT/s divided by 8, east edge; top and every
                             lane's output side
clk_sc0..7   up to 1250 MHz  each from its shader core, beside its lane; asynchronous to all
                             other clocks
scan_clk     100 MHz         east edge, only in shift (scan_mode 1)
===========  ==============  ================================================================

Insertion delay is up to 600 ps for clk_core and clk_scN from the block's
pin, which the chip's clock tree must allow for. The figures of pass 21 from
each pin to the registers are given in this table, at SS with the 5%
derates and at FF, on the flow's extraction of the final layout (Run record: vertex blocks written burst by burst, passes 20 to 22,
targets and flat checks). clk_core and clk_cfg are counted to the top's
registers, clk_scN across both levels, over link slice N and lane N. Every
clock cell is SLVT, in the lanes too.

===========  ======================  ======================  ======================
Clock        insertion, SS / FF      skew, SS / FF           limit
===========  ======================  ======================  ======================
clk_core     460.0 / 296.2 ps        102.6 / 65.6 ps         600 ps, 100 ps
clk_cfg      337.8 / 214.7 ps        46.0 / 28.6 ps          420 ps, 80 ps
clk_sc0..7   256.0 to 266.4 ps /     45.7 to 55.1 ps /       600 ps, 80 ps
             161.1 to 166.0 ps       28.9 to 36.6 ps
===========  ======================  ======================  ======================

Across both levels the clk_core skew is 111.7 ps at SS and 72.7 ps at FF,
with derates, and the latest register is reached 459.9 ps after the pin
(flat timing of pass 21). The skew at SS misses the 100 ps limit, among
the top's registers (102.6 ps) and across both levels; pass 19 read 87.3
and 94.6 ps (specification, section 3.4). The AXI4-Lite port runs on
clk_cfg. A partner on clk_core uses ``lite_phase`` to time it (interface
datasheet, section 5).

4.2 Resets
----------

Every reset input (rst_core_n, rst_cfg_n, rst_sc0_n to rst_sc7_n) is
asynchronous and active low, and is synchronized inside the block. Each may
be asserted alone. A reset is released on the domain's own clock, so the
clock of the domain must run for the reset to take effect and to end. The
effect of each reset on the rest of the design is stated in the interface
datasheet, section 2.1.

Each reset reaches its synchronizers within 800 ps of the block's pin at
SS. Into a lane the top takes up to 680 ps to the lane's pin and the lane
86 ps to its synchronizers, both at SS with the 5% derates (specification,
section 4). The lane's Liberty view gives each reset pin a setup arc
against its clock that counts the lane's clock insertion (-155 ps at SS on
rst_core_n): a chip that places the lane on its own must bound a reset to
the lane's pins by delay, as the top does, and not read that arc as the
budget.

Each AXI interface of the block shares a reset with its partner, because
AXI does not let one side of an interface reset alone. These rules apply.

* The partners on pb\_ (AXI4 write), vfetch\_ and attr\_ (varying fetch and
  attribute return) and tdesc\_ (tiler descriptor) must be reset whenever
  rst_core_n is asserted, and held in reset as long as it is.
* The partner on lite\_ (AXI4-Lite) must be reset whenever rst_cfg_n is
  asserted.
* After rst_core_n, and after any lane's reset, the merge is halted until
  software restarts the batch sequence as the interface datasheet states in
  section 2.2.

5 Attribute partner
===================

The attribute partner answers each vfetch\_ request with exactly B beats on
attr\_ (B from ATTR_CONFIG), numbered 0 to B - 1, in any order and
interleaved with the beats of other requests. No beat may be returned sooner
than 16 clk_core cycles after the transfer of its request. The block may
hold attr_ready low for a while, and the partner must keep the offered beat
stable until it is taken.

6 Start-up and ring set-up
==========================

The block comes out of reset with the merge halted and CONTROL.ENABLE
cleared. Software sets it up in this order.

1. Write RING_BASE_LO and RING_BASE_HI (the ring base, 2 KB aligned),
   RING_SIZE (at least 2 slots) and RING_TAIL.
2. Write ATTR_CONFIG, CULL_CONFIG, SAMPLE_PATTERN, IDLE_LIMIT and
   LANE_MASK as needed.
3. Write CONTROL with ENABLE and RESTART set.
4. Start the shader cores, giving batch 0 to the first lane that LANE_MASK
   enables, batch 1 to the next, and so on.

The ring base and size and ATTR_CONFIG are taken when a window opens, so a
change takes effect at the next window. The tiler returns ring slots by
writing RING_TAIL. The block follows it within 8 clk_core cycles while
ENABLE is set, and freezes its copy while ENABLE is clear.

7 Power
=======

The top grid has M1 rails, M4 and M5 straps in the lanes, and M6 and M7
straps over the whole block. The chip grid must feed VDD and VSS from M8
straps that cross the block east to west in rows at most 17.28 um apart
(two M6 pitches), each landing on every M7 strap of its net that it crosses
(42 straps a net, about 10.75 um apart). The block's figures of static drop
are taken with one feed point at each such landing, on the M6-to-M7 via of
the net nearest the row: 462 points a net, which the block's grid stage
writes for this outline (build/vcp_top/power_sources.toml) and the sign-off
configuration lists (make feed-top compares the two). The block's share of
the static IR-drop limit is 3% per rail at its feed points (1% in the lane,
2% in the top), so the chip's own drop to those points is not part of it.
The nine SRAM macros are counted at 3 mW each.

The static drop of the top depends on the row pitch, as this table shows
for the layout of pass 5r (sign-off's ir check, run with each set of
points).

=====================================  ========  =========  =========
Feed points                            Points    VDD drop   VSS drop
=====================================  ========  =========  =========
one a net every 43 um in both ways     44        5.05%      5.02%
every M7 strap, rows 43.2 um apart     168       2.42%      2.46%
every M7 strap, rows 25.92 um apart    294       1.96%      2.21%
every M7 strap, rows 17.28 um apart    462       1.63%      2.19%
=====================================  ========  =========  =========

On pass 5r, with rows 17.28 um apart, the VSS figure (15.3 mV) was set by
one cell row along the lower edge of the vertex blocks (y = 70.74 um, x =
311 to 380 um), whose rail had no via to the M5 straps, which end one row
lower. Pass 6 joins such rails to their net by M3 jumpers (specification,
section 10): the row reads 2.0 mV, and the worst point is remap copy 0, at
11.4 mV on VDD (1.63%) and 11.6 mV on VSS (1.66%). These figures count each
lane's current at its own sign-off power (5.67 mW), drawn through the top's
grid, so a lane's own drop (within 1%) adds to them. A chip grid coarser than
17.28 um adds drop at the remap copies, as the table shows.

8 Scan
======

The block has eight scan chains. Chain N enters at scan_in[N], passes
through a segment of top flip-flops and then through lane N, and leaves at
scan_out[N]. In shift mode (scan_mode 1, scan_en 1) every clock root of the
block selects scan_clk.

* scan_in and scan_en are driven on the falling edge of scan_clk.
* scan_out is strobed before the next falling edge. It is driven from a
  lockup latch and is not defined in ``func`` mode.
* The functional inputs are held by the tester through shift. Each counts
  from the scan_clk arrival at the registers that take it, as in the
  functional mode: the vtxN inputs from link slice N (scan_clk_linkN in
  ``vcp_top_shift.sdc``), the lite inputs from the clk_cfg registers
  (scan_clk_cfg) and the other inputs from the clk_core registers
  (scan_clk_core). Each may change from 0 ns after that arrival, and must
  be stable 2.5 ns before the next rising edge of scan_clk. The link slices
  are clocked with their lane's clk_sc latency, so a single budget counted
  from the mean of all scan_clk registers gave these inputs no hold margin
  at all. On the layout of pass 4 at SS with the derates, scan_clk reaches
  the registers of each root this long after its pin, on the mean:
  scan_clk_core 902.8 ps, scan_clk_cfg 1,025.1 ps, scan_clk_link0 to 7
  976.0, 905.5, 898.6, 882.9, 976.7, 905.8, 910.6 and 920.3 ps (sign-off's
  parasitics of pass 4, the shift constraints, OpenSTA's mean clock
  arrival).
* The chains are of nearly equal length, about 6,100 flip-flops each. The
  lane's stitched chain holds 4,770, and an eighth of the top's 10,598
  flip-flops adds about 1,320.

8.1 Constraints by mode
-----------------------

Each level is timed in two modes, func and shift, from the SDC files listed
in section 11. Every case analysis, generated clock and exception of the
top is listed in this table with its reason. The multicycle path is used
nowhere, and no path inside one clock is false.

=========  ===================================================  ======================================================
Mode       Constraint                                           Reason
=========  ===================================================  ======================================================
func       scan_mode 0, scan_en 0, scan_clk 0 (case analysis)   the clock muxes pass the functional clocks, every scan
                                                                flip-flop takes D, the tester holds scan_clk low
func       clk_cfg, clk_core divided by 2 on the clk_cfg        the divider's own output would stop the clock tree
           mux output                                           builder
func       resets: max delay 800 ps without clock latency,      asynchronous inputs, synchronized where they are used
           no hold check
func       clk_core to clk_scN: max delay 800 ps without        the only path is scan chain N from its top lockup latch
           clock latency, no hold check                         into link slice N; the clocks are asynchronous
shift      scan_mode 1, scan_en 1, clk_core and clk_scN 0       every clock mux passes scan_clk, every scan flip-flop
           (case analysis)                                      takes SI, the functional clocks are held low
shift      scan_clk_core, scan_clk_cfg, scan_clk_link0 to 7:    held functional inputs count from the registers that
           scan_clk on each root mux output (combinational)     take them (section 8)
shift      resets: max delay 800 ps without clock latency,      as in func
           no hold check
flat       clk_scN to clk_core inside each lane: max delay      the lane's own crossings, kept when the lanes are timed
           800 ps without clock latency, no hold check          flat with the top
=========  ===================================================  ======================================================

The lane's own exceptions are those of its SDC (``vcp_lane_base.sdc``): the
same case analysis by mode, the two crossing directions between clk_sc and
clk_core bounded at 800 ps without a hold check, the resets bounded in the
same way, and, in the flow and the views, where scan_mode is left free,
scan_clk logically exclusive with clk_sc and clk_core, since the lane's
muxes pass one or the other.

9 Known limits
==============

The AXI4 write channel bounds the sustained rates to triangles / 4 +
attribute beats <= 1 a cycle, and the interface datasheet, section 6.9,
states the rate of each kind of stream at that bound. The block reaches
those rates with IDLE_LIMIT at 0 and at its reset value 0x100 alike: 1.0000
triangles a cycle on an indexed mesh and 0.9794 attribute beats a cycle on
a sequential list at B = 4, the bound of the windows measured, with both
strips and the list at B = 1 at their bounds (top bench run
``+test=workload`` on commit ae3495e, specification, section 8). The rates
assume that the attribute partner returns each beat within 36 clk_core
cycles of its request. At 40 cycles and IDLE_LIMIT 0x100 the list at B = 4
loses 2 write cycles at each window that an idle flush closes.

10 Status
=========

Both levels are signed off on the RTL and flow of main: the lane rebuilt
from the committed files, and the top's pass 21 (Run record: vertex blocks written burst by burst, passes 20 to 22). The table below
gives the state of each level.

=====================  ============================================  ============================================
Item                   vcp_lane                                      vcp_top
=====================  ============================================  ============================================
sign-off               SIGNOFF PASS, 27 checks passed                SIGNOFF PASS, 29 checks passed
layout                 routed clean, GDS and views written; setup    routed clean, GDS and views written; setup
                       +25.2 ps, hold +5.8 ps                        +2.2 ps, hold +3.9 ps at worst
testbench              the runs pass on the RTL, the synthesized     12 runs pass on the RTL and the final
                       and the final netlist, from all ones and      netlist (gate-level check of the sign-off);
                       three random starts                           sustained rates at the bounds of the
                                                                     interface datasheet, section 6.9, with
                                                                     IDLE_LIMIT 0 and 0x100
flat timing            not run                                       in OpenSTA, setup and hold pass in both
                                                                     modes at SS and FF; clk_core skew across
                                                                     the levels 111.7 ps, a listed miss;
                                                                     clk_scN from the top pin to the lanes'
                                                                     registers within their limits; scan_clk
                                                                     229.3 ps over all registers, a listed miss
scan shift simulation  passes, 4,770 flip-flops in the chain         passes through all eight chains of the
                                                                     final netlists
reset simulation       four-state check passes                       four-state check passes, 20 outputs known
                                                                     after reset
static IR drop         0.49% in its sign-off                         VDD 1.64%, VSS 1.67% against 2%, with the
                                                                     lanes' current (section 7); rests on the
                                                                     SRAMs counted at 3 mW each, an estimate
targets                met except the utilization after routing,     met at FF; at SS all but the clk_core skew
                       66.98% against 62%                            among the top's registers, 102.6 ps; hold
                                                                     buffers 4.38%, SLVT 8.95%
=====================  ============================================  ============================================

Timing figures on paths to and from the SRAMs rest on their typical-only
views derated by 10% and are estimates (specification, section 15).

11 View files
=============

``make views`` writes the hand-off views of both levels from their final
databases into ``build/vcp_lane/views/`` and ``build/vcp_top/views/``, and
``make views-lane`` and ``make views-top`` write those of one level. ``make
signoff`` builds each level's views ahead of its sign-off. The views are
build products and are not kept in the repository.

The lane's view files and the command that makes each are listed in this
table.

======================  =============================================================
File                    Command
======================  =============================================================
``vcp_lane.gds``        copy of ``final.gds``, streamed by ``make gds-lane``
``vcp_lane.lef``        ``$(PNR) flow/vcp_lane/18_views.tcl`` with ``VIEW_CORNER=SS``
``vcp_lane_ss.lib``     ``$(PNR) flow/vcp_lane/18_views.tcl`` with ``VIEW_CORNER=SS``
``vcp_lane_tt.lib``     ``$(PNR) flow/vcp_lane/18_views.tcl`` with ``VIEW_CORNER=TT``
``vcp_lane_ff.lib``     ``$(PNR) flow/vcp_lane/18_views.tcl`` with ``VIEW_CORNER=FF``
``vcp_lane.v``          copy of ``final.v``, written by ``flow/vcp_lane/17_final.tcl``
``vcp_lane.spef``       copy of ``final.spef``, written by ``flow/vcp_lane/17_final.tcl``
``vcp_lane_func.sdc``   ``scripts/flatten_sdc.py constraints/vcp_lane_func.sdc``
``vcp_lane_shift.sdc``  ``scripts/flatten_sdc.py constraints/vcp_lane_shift.sdc``
======================  =============================================================

The top's view files are listed in the same way.

======================  =============================================================
File                    Command
======================  =============================================================
``vcp_top.gds``         copy of ``final.gds``, merged by ``make gds-top``
``vcp_top.lef``         ``$(PNR) flow/vcp_top/17_views.tcl`` with ``VIEW_CORNER=SS``
``vcp_top_ss.lib``      ``$(PNR) flow/vcp_top/17_views.tcl`` with ``VIEW_CORNER=SS``
``vcp_top_tt.lib``      ``$(PNR) flow/vcp_top/17_views.tcl`` with ``VIEW_CORNER=TT``
``vcp_top_ff.lib``      ``$(PNR) flow/vcp_top/17_views.tcl`` with ``VIEW_CORNER=FF``
``vcp_top.v``           copy of ``final.v``, written by ``flow/vcp_top/16_final.tcl``
``vcp_top.spef``        copy of ``final.spef``, written by ``flow/vcp_top/16_final.tcl``,
                        or ``$(PNR) flow/vcp_top/17_extract.tcl`` where there is none
``vcp_top_func.sdc``    ``scripts/flatten_sdc.py constraints/vcp_top_func.sdc``
``vcp_top_shift.sdc``   ``scripts/flatten_sdc.py constraints/vcp_top_shift.sdc``
======================  =============================================================

Each Liberty model is written in a session of its own, because with several
corners loaded the fast model takes the slow clock-to-output and hides hold
misses. The lane's model is timed with ``constraints/vcp_lane_views.sdc``,
which holds the arcs of both modes. The top's model is timed with
``constraints/vcp_top_views.sdc``, the functional mode with scan_mode and
scan_en left free and scan_clk as a clock of its own, so that, like the
lane's, it holds the arcs of both modes, and it reads every lane by the
lane's model of the same corner. Neither file sets a driving cell, which
the model would count into every input arc.

The kit's extraction rules hold one RC set, so one SPEF serves SS, TT and FF
at each level. The final stage writes no ``final.spef`` for a route with
shorts or opens, and ``vcp_top.spef`` is then extracted by
``17_extract.tcl`` with the faults kept, for the route as drawn. The views
of pass 3c have a SPEF of that kind.

The mode files are the committed SDC with every file that it sources from
``constraints/`` written in its place. They still source the sign-off's SDC
helper (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which the chip's
timer must provide.
