.. ============================================================================
.. vcp_top_place1.rst  First top placement on the real RTL
.. ============================================================================

===========================================
Run record: top placement on the real RTL
===========================================

1 Run
=====

The top was synthesized with ``make synth-top``, first from the RTL of
commit e51df21 and then from commit 2c5aaff, which registers the controls
and outputs. The lane stayed a hardened block, timed by the slow view that
``make abstract-lane`` writes from the placed lane. The layout then ran
through detailed placement on the lane abstract (88.344 x 55.620 um) with
``make place-top``. Timing is at SS with ideal clocks, the functional
constraints and placement parasitics. The inputs are listed in this table.

==========================  ====================  ====================
Input                       RTL e51df21           RTL 2c5aaff
==========================  ====================  ====================
synthesized cells           40,961                44,324
macros among them           17                    17
top's own cells             40,944                44,307
flip-flops                  9,168                 10,598
outline                     406.512 x 167.940 um  405.216 x 167.940 um
lane channel                10.152 um             9.720 um
==========================  ====================  ====================

The top's own logic is 2.77 times the 16,000 cells of the plan, and 1.38
times the 32,000 cells of the specification's limits, whose bar is 1.5
times (48,000). The registers that 2c5aaff adds took 3,363 cells of the
margin, and 3,693 remain. The band was sized for the plan's logic at about a
fifth of its free area. It now holds about 6,600 um2 of cells before repair
in about 15,200 um2 of free rows, so the band is close to full.

2 Results
=========

The first layout and the later ones are compared in this table. The first
ran the flow as it had been brought up on a stand-in lane. Each later row keeps the
fixes of the rows above it.

=========================  =======  =========  ===========  =========  =========  ========  =======  ========
Run                        RTL      clk_core   TNS          clk_sc     clk_cfg    cells     area     overflow
                                    WNS (ps)   (ps)         WNS (ps)   WNS (ps)             (um2)    (edges)
=========================  =======  =========  ===========  =========  =========  ========  =======  ========
first layout               e51df21  -601       -482,970     -306       -170       88,760    11,238   no run
inclusive regions          e51df21  -475       -381,108     -391       -276       89,847    11,954   no run
gates claimed, regions     e51df21  -408       -47,085      +90        +200       63,078    9,002    no run
dropped before repair
merge east of the remap    e51df21  -206       -27,785      +116       +204       61,525    8,900    2,851
registered controls and    2c5aaff  -106       -1,414       +122       +202       62,554    9,617    139
outputs
lane configuration         2c5aaff  -53        -327         +158       +69        65,186    9,752    1,888
registers placed, write
column 40 um
channels within 10 um      2c5aaff  -74        -757         +151       +174       62,476    9,540    702
=========================  =======  =========  ===========  =========  =========  ========  =======  ========

Overflow counts the gcell edges that a global route of the placement, run
only to measure demand, leaves short of tracks. It moves by an order of
magnitude between placements that differ little, so it is a warning rather
than a figure to compare. In the last runs the worst edges lie at the inner
edge of lanes 2 and 6 under the first vertex block (177% near x 270, y 55),
where 135 tri_data pins, the block's west pins and the primitive blocks'
east pins meet. Buffers fell from 47,722 in the first layout to 18,277.
Narrowing the channels moved the lanes by at most 1.3 um, so the 20 ps
between the last two rows on the worst path is placement noise.

3 Diagnosis
===========

Synthesis writes a flat netlist, so only registers and kept cells carry a
module name. The fences found registers alone, and with exclusive regions
every gate had to lie outside all of them. Cones between two registers 30 um
apart in the remap ran through the empty west band and the edge strips, over
1,000 um of wire each, and repair answered with tens of thousands of
buffers::

  -486.2  u_front.u_remap.u_queue.entry_word -> u_front.u_remap.u_queue.count
          30 cells, 13 buffers, 1089 um of wire, from (226,85) to (220,58)

Timing-driven global placement buffered as it went, and its buffers, which
join no region, were pushed into the edge strips and channels, the only room
left between the regions. The same happened to repair's buffers as long as
the regions stayed in the database.

The remap fence was split over two columns, the merge lay west of the centre
so that the far lanes were 250 um away, and the ctl_* registers sat with the
register file at the east end, 300 um from the merge and remap that read
them. The lane_ready flops had no region and drifted into the edge strips.

4 Fixes
=======

These changes to the floorplan and flow gave the final row.

* Each gate joins the region of the registers that it feeds. A gate that
  feeds several regions joins the nearest main region, counted in gates,
  and the merge's credit logic, which feeds only the lane regions, joins the
  merge.
* The regions guide global placement only and are dropped before repair,
  so that buffers go where they are needed. Global placement is no longer
  timing driven.
* The remap is one region round its three copies, with the check-and-issue
  column west of the lookup column. The merge lies east of the remap, near
  the middle of the die. The columns are sized from the logic each region
  holds, at about 60% before repair.
* The merge's input registers (input_data and input_valid on e51df21,
  hold_data and hold_valid on 2c5aaff) and lane_ready of each lane lie in
  the ten band rows along that lane's inner edge.
* Registers that drive an east output port through buffers alone lie in the
  east end column, and those of vfetch_* in the west end column: 400 and
  46 on 2c5aaff, against 102 and 1 on e51df21. attr_ready is left out,
  because its register is fed from the vertex blocks in the east.
* The lane configuration and counter select registers, which serve all
  eight lanes, join the merge region, and each lane's configuration flag
  (lane_dirty) joins its lane region, because cfg_load follows cfg_ready
  through one gate. On e51df21 the ctl_* registers joined the merge region.
  On 2c5aaff the RTL registers them again beside the merge, and they stay
  with the register file.
* The column between the primitive blocks and the first vertex block, which
  both face it, is 40 um wide instead of 30.
* The lane pitch is snapped down to the grid, so that the channels are
  9.72 um. Snapped up, they had been 10.152 um, over the specification's
  10 um.
* The scan ports take a budget of 10 ps in the functional mode, where they
  carry no data. The first layout gave them the east-edge budget of 470
  and 515 ps. The later e51df21 runs used 100 ps, and the last of them 0 ps,
  which the constraint check refuses.

5 Paths for the RTL
===================

These paths missed on the RTL of e51df21 after the placement fixes, and
each needed a change of the RTL. Logic counts the gates other than buffers.
Most meet on 2c5aaff, and those that still miss are listed again below.

=================================  ==================================  =======  =====  ======  ================================================
Start                              End                                 Slack    Logic  Wire    Change
                                                                       (ps)            (um)
=================================  ==================================  =======  =====  ======  ================================================
u_writer.u_axi_writer.w_read       pb_wdata (253 bits)                 -206     2      610     drive pb_wdata from a register at the east edge
u_writer.u_axi_writer.g_w_entry    pb_wdata                            -118     3      382     as above
.data
u_lane7/tri_valid                  u_front.u_merge.lane_ready (8)      -129     20     574     take the credit decision a stage earlier, so
                                                                                               that lane_ready is a flop-to-flop hop
attr_tag                           u_writer.u_vertex_blocks.buffer,    -124     10     300     register attr_* at the west edge before the
                                   slot, skid_buffer, skid_slot                                vertex blocks in the east
u_front.u_remap.lookup_triangle    u_front.u_remap.check_hit,          -66      12     270     split the compare against the pending-write
                                   check_index (23)                                            queue, or copy lookup_triangle per queue half
u_writer.u_regs.sample_pattern     u_writer.u_regs.lane_dirty          -47      8      678     set the per-lane dirty flags from a registered
                                                                                               compare, one stage before the lane edge
u_writer.u_vertex_blocks.buffer    vertex block macro ce_in            -36      13     425     decode the enables from registered state
u_writer.u_axi_writer.aw_read      pb_awaddr, pb_awlen (27)            -31      3      267     drive pb_aw* from registers at the east edge
=================================  ==================================  =======  =====  ======  ================================================

These paths still miss on 2c5aaff, in the last run of the table above.

=================================  ==================================  =======  =====  ======  ================================================
Start                              End                                 Slack    Logic  Wire    Change
                                                                       (ps)            (um)
=================================  ==================================  =======  =====  ======  ================================================
u_front.u_remap.issue_valid,       u_front.u_merge.credit (8)          -74      21     415     give room_ahead from registered counts of the
u_front.u_alloc.vid_window                                                                     remap queue, the primitive blocks and the
                                                                                               vertex-ID banks, so that the credit cycle holds
                                                                                               only the merge's own choice
u_writer.u_axi_writer.ring_head    u_writer.u_axi_writer.ring_spare    -43      30     151     shorten the ring arithmetic by a stage
u_lane0/scan_out, u_lane4/         scan_out[0], scan_out[4]            -24      1      439     end each chain on a top flop near the east
scan_out                                                                                       edge, or place scan_out beside its lane
u_front.u_remap.lookup_triangle    u_front.u_remap.check_index,        -21      14     284     as for e51df21; the compare is still one cycle
                                   check_hit (13)
attr_tag                           u_writer.u_vertex_blocks.slot       -7       11     289     register attr_tag at the west edge as attr_data
=================================  ==================================  =======  =====  ======  ================================================

On the run before, the credit path started at u_front.u_alloc.vid_window
(-43 ps, 25 gates, 539 um), through the vertex-ID banks in the west band.
Both starts end in the same credit logic, and which one is worst follows the
placement.

The path from u_writer.u_regs through ctl_restart to lane_ready, and those
between u_vertex_blocks and u_fetch, met after the placement fixes alone.
The scan_out paths start at the lane's lockup latch, which opens on the
falling edge, so they are left about half a period whatever the placement.
In the functional mode these ports carry nothing, and the miss is listed
rather than waived.

6 Not checked
=============

No clock tree was built, so hold, clock latency and skew were not judged,
and no hold repair was made. The top was not routed: the global route above
measured demand only, and its overflow says that the inner edges of lanes 2
and 6 need more room before detailed routing, for instance by moving the
vertex blocks off those lanes' tri_data pins. Flat timing through the lane
was not run, and the lane view comes from the placed lane with ideal
clocks. ``make early-top`` passed on the netlist of 2c5aaff, both with the
lane's views and, as in CI, with the lane as a black box.
