.. ============================================================================
.. interface.rst  Ports, registers and visible behaviour
.. ============================================================================

==============================
Cheaha-VCP interface datasheet
==============================

Cheaha-VCP takes the post-transform triangles of eight shader cores, culls
them in eight lane partitions (``vcp_lane``) and writes the survivors as
primitive blocks and vertex blocks into a ring in the parameter buffer. The
top (``vcp_top``) gives every surviving vertex a dense index, fetches its
varyings and releases a descriptor to the tiler once a block's data has
landed. This document states what is seen at the ports and registers of
both levels, fully enough to verify from. Every figure that a test needs is
given here once.

1 Clocks and modes
==================

The clocks are listed in the table below. clk_scN is asynchronous to every
other clock. clk_cfg is clk_core divided by 2 in the top, so the two are
synchronous.

=============  ===========  ===========================================
Clock          Period       Use
=============  ===========  ===========================================
clk_core       0.9375 ns    top datapath, each lane's output side
clk_sc0..7     0.800 ns     lane N input side (1250 MHz at most)
clk_cfg        1.875 ns     AXI4-Lite port and its registers
scan_clk       10 ns        every flip-flop in scan shift
=============  ===========  ===========================================

The block has two modes. In ``func`` scan_mode and scan_en are 0. In
``shift`` both are 1, every clock root selects scan_clk, and the chains
shift. Top chain N enters at scan_in[N], passes through the top's own
segment N and then through lane N, and leaves at scan_out[N]. Scan ports
carry no function in ``func`` mode, and scan_out is not defined there.

Before the layout stitches the chains, the scan path of a lane in the RTL is
scan_in through two lockup latches to scan_out, the first transparent while
the lane's clk_sc root is low and the second while its clk_core root is low
(both are scan_clk in ``shift``). The layout puts the clk_sc flip-flops ahead
of the first latch and the clk_core flip-flops between the two. A chain does
not invert its data, and scan_out holds its value while scan_clk is high.

2 Resets
========

2.1 Reset ports
---------------

Every reset port is active low and asynchronous. Each is synchronized in
its own domain by the level that uses it, and the synchronized reset reaches
the registers through two further register stages, so that both assertion
and release land on a clock edge. All other flip-flops have synchronous
resets. A port never accepts a transfer while the logic behind it is in
reset. A reset reaches the registers of its domain at the third rising edge of
that domain's clock after its port falls, and they leave reset at the fifth
rising edge after the port rises. Port outputs show the reset after the
fourth edge, and until then a port can still take a transfer, whose data is
then lost in the reset. While both of a lane's resets are low, both of its
clocks must run for at least 8 cycles.

clk_cfg runs through every reset. While rst_core_n and rst_cfg_n are both
low, the AXI4-Lite registers are reset no later than the second rising
clk_cfg edge after both fell, and the lite\_ outputs show the reset after
that edge. When the first of the two rises again, clk_cfg can stay high for
one more clk_core cycle, and lite_phase is then low for two clk_core cycles
in a row.

After power-up, every reset must be asserted at least once, and a lane's
rst_sc_n and rst_core_n must be low together at least once, because only
that clears the handshake state of its crossings.

The effect of each reset alone is given in this table.

================  ====================================  ==========================================================
Reset             Resets                                Effect on the rest of the design
================  ====================================  ==========================================================
rst_scN_n         lane N input side, its cull counters  queued records of lane N are lost, tri_reset of lane N is
                  and both sides of lane N's crossings  high until both sides are out of reset, and the top halts
                                                        the merge (section 6.2) until software restarts it
rst_core_n        top datapath, every lane's output     every lane holds vtx_ready low until both sides of its
                  side and both sides of every lane's   crossings are out of reset, so the shader links stall and
                  crossings                             lose nothing; the merge starts halted
rst_cfg_n         AXI4-Lite registers                   registers return to their reset values; the clk_core
                                                        datapath keeps its copies of LANE_MASK, CULL_CONFIG,
                                                        SAMPLE_PATTERN, ATTR_CONFIG, IDLE_LIMIT, RING_BASE_LO,
                                                        RING_BASE_HI, RING_SIZE and RING_TAIL until software
                                                        writes that register again (CULL_CONFIG and
                                                        SAMPLE_PATTERN together), finishes the open window and
                                                        opens no new one until CONTROL.ENABLE is set again; a
                                                        window that opens in the two clk_core cycles in which
                                                        the cleared ENABLE reaches the datapath takes the kept
                                                        RING_BASE and RING_SIZE
================  ====================================  ==========================================================

rst_core_n is also the reset of the pb\_, vfetch\_, attr\_ and tdesc\_
interfaces, and rst_cfg_n that of the lite\_ interface. The partner on each
of these interfaces must be reset with them, as AXI requires.

2.2 Restart after a reset
-------------------------

After rst_core_n, and whenever any lane's tri_reset rises, the merge is
halted (STATUS.HALTED is 1). While halted it accepts every record of every
lane and discards it. A lane's input side drops link beats after its own
reset until a batch-start beat arrives (section 4.1). Software restarts the
batch sequence as follows:

1. stop the shader cores' batch streams at the end of a batch and wait until
   they are idle,
2. after rst_core_n, write RING_TAIL with 0 first, then write CONTROL with
   RESTART set (and ENABLE set),
3. restart the shader cores, giving batch 0 to the first lane that
   LANE_MASK enables, batch 1 to the next enabled lane, and so on.

RESTART clears HALTED and points the merge at the first enabled lane. Only
RESTART clears HALTED, and a lane whose tri_reset is still high at RESTART
does not hold it, so a lane whose shader clock is stopped does not block a
restart of the others. The shader cores must not send a batch-start beat
between step 1 and step 3.

3 Lane ports
============

The lane's ports are listed in this table. vtx\_* are on clk_sc, all other
data ports are on clk_core.

==============  =====  =======  ====================================================
Port            Dir    Width    Description
==============  =====  =======  ====================================================
clk_sc          in     1        shader core clock
clk_core        in     1        core clock
scan_clk        in     1        scan shift clock
rst_sc_n        in     1        input side reset, active low
rst_core_n      in     1        output side reset, active low
scan_en         in     1        scan shift enable
scan_mode       in     1        scan clock select
scan_in         in     1        chain input
scan_out        out    1        chain output
vtx_valid       in     1        link beat valid
vtx_ready       out    1        link beat accepted when valid and ready are high
vtx_data        in     112      one vertex (section 3.1)
tri_valid       out    1        record valid
tri_ready       in     1        record accepted when valid and ready are high
tri_data        out    135      survivor record (section 3.2)
tri_reset       out    1        high while the output side or a crossing is in reset
cfg_load        in     1        load cfg_data, only when cfg_ready is high
cfg_data        in     41       cull configuration (section 3.3)
cfg_ready       out    1        the previous load has reached the input side
cnt_sel         in     3        counter select (section 3.4)
cnt_value       out    32       selected counter, clk_core copy
==============  =====  =======  ====================================================

vtx_ready depends on no input in the same cycle. tri_valid, tri_data,
tri_reset, cfg_ready and cnt_value are driven from registers (cnt_value
through the select multiplexer only).

3.1 Link beat
-------------

A link beat carries one vertex in the fields below. x and y are signed
16.8 fixed point in pixels, and z is unsigned 0.24.

==========  =========  ===============================================
Bits        Field      Description
==========  =========  ===============================================
23:0        x          signed, 1/256 pixel
47:24       y          signed, 1/256 pixel
71:48       z          unsigned, 2^-24
77:72       clip       clip codes, one bit for each of six planes
109:78      id         vertex ID
110         first      first vertex of a triangle
111         last       with first = 0, the last vertex of a batch
==========  =========  ===============================================

The flag pairs have these meanings:

======  =====  ==========================================================
first   last   Beat
======  =====  ==========================================================
1       1      batch start: first vertex of the first triangle of a batch
1       0      first vertex of any other triangle
0       0      second or third vertex of a triangle
0       1      third vertex of the last triangle of a batch
======  =====  ==========================================================

3.2 Survivor record
-------------------

The lane sends one record for each surviving triangle and one for each batch
end. The end of a batch rides on the batch's last triangle when that triangle
survives, so a batch costs no extra record. The record fields are listed
below. A record of kind 2 or 3 has every other field 0.

==========  ============  ========================================================
Bits        Field         Description
==========  ============  ========================================================
1:0         kind          0 triangle, 1 triangle and batch end, 2 batch end,
                          3 aborted batch end
33:2        id0           vertex ID of vertex 0
65:34       id1           vertex ID of vertex 1
97:66       id2           vertex ID of vertex 2
98          front         1 when the triangle is front facing
105:99      tile_x_min    tile bounding box, tiles, clamped to 0..127
112:106     tile_x_max
119:113     tile_y_min
126:120     tile_y_max
134:127     depth         z_min[23:16], the coarse nearest depth
==========  ============  ========================================================

Tile coordinates are ``clamp(floor(v / 256) >> (3 + TILE_SIZE), 0, 127)``
for v the box's x_min, x_max, y_min or y_max in 1/256 pixel, with an
arithmetic shift (a negative coordinate clamps to 0).

3.3 Cull configuration
----------------------

cfg_data is ``{SAMPLE_PATTERN[31:0], CULL_CONFIG[8:0]}``, the two registers
of section 7. Its reset value in the lane is the registers' reset value.

3.4 Cull counters
-----------------

Each lane counts on clk_sc in six 32-bit counters that wrap. A triangle counts
in triangles_in and in exactly one of the next four when the cull decides
it, so a triangle that a reset flushes from the pipeline counts nowhere.

=========  ===================  ==========================================================
cnt_sel    Counter              Counts
=========  ===================  ==========================================================
0          triangles_in         triangles of three vertices assembled
1          culled_clip          triangles culled on clip codes
2          culled_facing        triangles culled on facing, degenerate ones included
3          culled_coverage      triangles culled on sample coverage
4          survivors            triangles sent to the output queue
5          link_errors          beats dropped or triangles cut by a flag error (section 4.1)
6, 7       none                 read 0
=========  ===================  ==========================================================

The clk_core copies are refreshed by a request and acknowledge handshake
that runs continuously. Each handshake copies all six counters as they stood
at one clk_sc edge. The delay from a triangle's last beat to its count is
free. A count is seen on cnt_value at most 12 clk_core cycles plus 6 clk_sc
cycles after it changes. rst_sc_n clears the counters and rst_core_n the
copies.

4 Lane function
===============

4.1 Triangle assembly
---------------------

The input side takes one beat per clk_sc cycle. It assembles three beats into
a triangle, in link order, and tracks whether a batch is open.

* A batch-start beat opens a batch. If a batch is already open, the lane
  counts one link error, sends an aborted batch end (kind 3) for the open
  batch and drops its incomplete triangle first.
* A first-vertex beat while fewer than three vertices are held drops the
  incomplete triangle, counts one link error and starts a new triangle.
* A beat with first = 0 when no triangle is started, or any beat while no
  batch is open, is dropped and counted as one link error.
* A beat with first = 0 and last = 1 that is the second vertex of a triangle
  drops the incomplete triangle, counts one link error and closes the batch
  with a batch end (kind 2). With no triangle started, such a beat falls
  under the rule before and the batch stays open.
* After rst_sc_n, or while the lane waits for its crossings to leave reset,
  beats are dropped without being counted until a batch-start beat arrives.
  A batch that was open is then forgotten, with no record and no link error.

4.2 Cull
--------

A triangle is tested in the order clip, facing, coverage, and the first test
that fails culls it. Each test can be disabled in CULL_CONFIG (section 7),
except that a degenerate triangle is always culled on facing. Coordinates are
the raw fixed-point values.

Clip
  With CLIP_EN set, the triangle is culled when ``clip0 & clip1 & clip2`` is
  not zero.

Facing
  ``A = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)``, exact. A = 0 is
  degenerate. The triangle is front facing when A > 0 and FRONT_CW = 0, or
  when A < 0 and FRONT_CW = 1. CULL_MODE 0 culls none, 1 back-facing, 2
  front-facing and 3 both.

Coverage
  With COVER_EN set, the sample count S is 1, 2 or 4 for SAMPLES 0, 1 and 2
  or 3. Sample i (i < S) of pixel (px, py) lies at x = 256 * px + 16 * ox_i,
  y = 256 * py + 16 * oy_i, where ox_i and oy_i are the fields of
  SAMPLE_PATTERN. The box is x_min, x_max, y_min and y_max of the three
  vertices, and the box pixels are xl = floor(x_min / 256), xh =
  floor(x_max / 256), and yl, yh likewise.

  The exact test applies when S = 1 and xh - xl <= 1 and yh - yl <= 1 (the
  candidates are sample 0 of the four pixels (xl or xl + 1, yl or yl + 1)),
  or when S > 1 and xh = xl and yh = yl (the candidates are the S samples of
  pixel (xl, yl)). A candidate p passes when it lies inside the box,
  boundary included, and all three edge values

  ``E0 = (x1 - x0) * (py - y0) - (y1 - y0) * (px - x0)``,
  ``E1 = (x2 - x1) * (py - y1) - (y2 - y1) * (px - x1)``,
  ``E2 = (x0 - x2) * (py - y2) - (y0 - y2) * (px - x2)``

  are >= 0 for A > 0, or <= 0 for A < 0. The triangle is culled when no
  candidate passes.

  Otherwise the box test applies. The box holds a sample i when an integer
  px exists with x_min <= 256 * px + 16 * ox_i <= x_max and an integer py
  exists with y_min <= 256 * py + 16 * oy_i <= y_max. The triangle is
  culled when the box holds no sample.

4.3 Records, queue and rate
---------------------------

Records leave in link order. The output queue holds ``OUT_QUEUE_DEPTH``
records (16, set from the first synthesis) and crosses from clk_sc to
clk_core. The input side takes one
beat in every clk_sc cycle while the queue has room, so a lane culls one
triangle in three clk_sc cycles. When the queue is full, vtx_ready falls.
A new configuration is taken by the first batch-start beat that the link
accepts after the configuration has arrived, and applies from that batch on.
While such a beat waits in the link and a newer configuration has arrived,
vtx_ready stays low. A batch that starts after cfg_ready has risen again
uses the new configuration, and a batch that started before cfg_load uses
the old one. After any reset of its crossings the lane sends its held
configuration across again, and vtx_ready stays low until it has arrived.

Around a reset of its crossings the output side behaves as follows. Records
already queued can still leave for a few clk_core cycles after rst_sc_n falls,
until tri_reset rises. In the cycle in which tri_reset rises, tri_valid falls
even if tri_ready was low, and the records still queued are lost.

5 Top ports
===========

The top's ports are listed in this table. N runs from 0 to 7.

================  =====  =====  ==========  ===========================================
Port              Dir    Width  Clock       Description
================  =====  =====  ==========  ===========================================
clk_core          in     1                  core clock
clk_scN           in     1                  shader core N clock
scan_clk          in     1                  scan shift clock
rst_core_n        in     1      async       core reset
rst_cfg_n         in     1      async       register reset
rst_scN_n         in     1      async       lane N input side reset
scan_en           in     1                  scan shift enable
scan_mode         in     1                  scan clock select
scan_in           in     8                  chain inputs
scan_out          out    8                  chain outputs
vtxN_valid        in     1      clk_scN     link N, as vtx_valid of the lane
vtxN_ready        out    1      clk_scN
vtxN_data         in     112    clk_scN
vfetch_valid      out    1      clk_core    varying fetch request
vfetch_ready      in     1      clk_core
vfetch_id         out    32     clk_core    vertex ID
vfetch_tag        out    13     clk_core    {window[3:0], dense index[8:0]}
attr_valid        in     1      clk_core    attribute beat
attr_ready        out    1      clk_core
attr_tag          in     13     clk_core    tag of the request
attr_beat         in     2      clk_core    beat number of the vertex
attr_data         in     256    clk_core    varyings
pb_awvalid        out    1      clk_core    AXI4 write address
pb_awready        in     1      clk_core
pb_awaddr         out    40     clk_core
pb_awlen          out    8      clk_core
pb_wvalid         out    1      clk_core    AXI4 write data
pb_wready         in     1      clk_core
pb_wdata          out    256    clk_core
pb_wlast          out    1      clk_core
pb_bvalid         in     1      clk_core    AXI4 write response
pb_bready         out    1      clk_core
pb_bresp          in     2      clk_core
tdesc_valid       out    1      clk_core    tiler descriptor
tdesc_ready       in     1      clk_core
tdesc_data        out    59     clk_core    section 6.8
lite_awvalid      in     1      clk_cfg     AXI4-Lite write address
lite_awready      out    1      clk_cfg
lite_awaddr       in     12     clk_cfg
lite_wvalid       in     1      clk_cfg     AXI4-Lite write data
lite_wready       out    1      clk_cfg
lite_wdata        in     32     clk_cfg
lite_wstrb        in     4      clk_cfg
lite_bvalid       out    1      clk_cfg     AXI4-Lite write response
lite_bready       in     1      clk_cfg
lite_bresp        out    2      clk_cfg
lite_arvalid      in     1      clk_cfg     AXI4-Lite read address
lite_arready      out    1      clk_cfg
lite_araddr       in     12     clk_cfg
lite_rvalid       out    1      clk_cfg     AXI4-Lite read data
lite_rready       in     1      clk_cfg
lite_rdata        out    32     clk_cfg
lite_rresp        out    2      clk_cfg
lite_phase        out    1      clk_core    high in the clk_core cycle that ends on a rising clk_cfg edge
================  =====  =====  ==========  ===========================================

The AXI4 write master omits AWID, BID, AWSIZE, AWBURST and WSTRB. It uses one
ID, writes 32 bytes a beat with every strobe set, and bursts are INCR. Write
responses therefore return in order. pb_awaddr[4:0] is always 0.

5.1 Shader link slice
---------------------

Each shader link passes through a register slice in the top before it
reaches its lane. The slice is clocked by clk_scN, holds two beats and is
placed beside the link's pins, so that every vtxN\_ port meets a register
of the top. The slice's registers are listed in this table.

=============  ======  ==================================================
Register       Width   Use
=============  ======  ==================================================
main entry     113     valid and beat offered to the lane's vtx\_ ports
second entry   113     valid and a beat taken while the main entry waits
ready          1       drives vtxN_ready
=============  ======  ==================================================

vtxN_ready is the ready register's output and depends on no input in the
same cycle. The register is set for the next cycle when the second entry
will be empty, the lane's vtx_ready is high in the current cycle and the
slice is out of reset. A beat taken at the vtxN\_ ports goes to the main
entry when that is empty or hands its beat to the lane in the same cycle,
and to the second entry otherwise. The lane sees a beat one clk_scN cycle
after the top port takes it at the earliest, and beats leave in the order
in which they came. With the lane ready in every cycle, the slice takes a
beat in every cycle.

The slice has its own reset synchronizer on rst_scN_n, with the edges of
section 2.1, so vtxN_ready falls after the fourth clk_scN edge, as the
lane's vtx_ready does, and its beats are lost in the reset. vtxN_ready
rises one clk_scN cycle after the lane's vtx_ready rises. rst_core_n does
not reset the slice. While rst_core_n holds a lane's crossings in reset,
its slice keeps the beats that it has taken (two at most), and the lane
takes them once its crossings have left reset.

6 Top function
==============

6.1 Timing of a triangle
------------------------

The top takes one record and one attribute beat in every clk_core cycle. A
triangle of the current lane reaches the primitive block buffer 6 clk_core
cycles after its transfer at the lane's tri\_ port, within the bound of 9. A
record that a waiting lane handed over early reaches it 5 cycles after the
merge takes it. A register write takes effect in the datapath within 4
clk_core cycles of its AXI4-Lite response.

6.2 Merge
---------

Batches are given to the enabled lanes in turn, in ascending lane order. The
merge takes records from the current lane until a record of kind 1, 2 or 3
and then moves to the next enabled lane without a lost cycle. Records of
disabled lanes are accepted and discarded, so their links never stall. A
record of kind 3 taken from the current lane counts in ERROR_COUNT.ABORTED.
An enabled lane that is not current can hand over one record, which waits
in the lane's input register until the lane's turn, so that a change of lane
loses no cycle. Its other records wait in its own output queue. While HALTED is set, every
record of every lane is accepted and discarded. LANE_MASK is taken at
RESTART.

6.3 Dense indices and windows
-----------------------------

The remap state is a window register ``upper`` (ID[31:16]), a next index
``n`` (0 to 512), a 512-bit valid vector ``V`` and a table ``T`` of 512
entries, each a tag (ID[15:9]) and a dense index. Triangles are processed in
merge order and the vertices of one triangle in the order 0, 1, 2, each
seeing the allocations of the vertices before it. The outcome is exactly that
of the following steps.

1. If no window is open, or none of the triangle's three IDs has
   ID[31:16] = upper, the open window (if any) closes and a new one opens
   with upper = id0[31:16].
2. Count the vertices that would allocate under step 3. If n plus that count
   exceeds 512, the window closes and a new one opens with upper =
   id0[31:16], and the triangle is processed there.
3. For each vertex: if ID[31:16] differs from upper, it takes index n and n
   grows by 1, without a table write. Otherwise, with e = ID[8:0], it hits
   when V[e] is set and T[e].tag = ID[15:9] and takes T[e].index. Otherwise
   it takes index n, T[e] becomes (ID[15:9], n), V[e] is set and n grows by 1.
4. If n is 512 after the triangle, the window closes.

A window also closes when the merge has taken no record from its current
lane for IDLE_LIMIT clk_core cycles while it is open (an idle flush),
whether or not a record of that lane waits for room. A window also closes
when the merge has held a record of its current lane for 1024 clk_core
cycles without room to take it while no transfer took place on vfetch\_,
attr\_, pb\_ or tdesc\_ (a stall close), whatever IDLE_LIMIT is. The stall
close ends the one state that no other rule leaves: the window's primitive
blocks all wait for its open vertex block, and the primitive buffer, the
descriptor queue and the ring keep no more of them. Either close takes
effect after every record that the merge took from the current lane before
it, in merge order. Closing a window clears V, sets n to 0, writes out the open
primitive block and the open vertex block, and moves to the other vertex-ID
bank. A new window opens only while CONTROL.ENABLE is set and after the
fetch has read every ID of the bank that it will use. The delay from ENABLE
to the opening is free. Windows are numbered from 0 after rst_core_n,
modulo 16. The beats per vertex B (ATTR_CONFIG) and the ring's base and
size are taken at the opening of each window.

A vertex that another one has evicted gets a new index when it comes again,
and its varyings are fetched twice. No legal triangle is dropped.

6.4 Primitive blocks
--------------------

A primitive block holds up to 128 triangle records of 64 bits, four to a
256-bit beat, record 4j + r in bits 64r + 63 to 64r of beat j. Unused
records of the last beat are 0. A block that holds 128 records is written
out when the next record of its window arrives or when its window closes, so
that its descriptor can tell whether it is the window's last. A block that is
not full is written out when its window closes.

==========  ============  ===================================================
Bits        Field         Description
==========  ============  ===================================================
8:0         index0        dense index of vertex 0
17:9        index1        dense index of vertex 1
26:18       index2        dense index of vertex 2
27          front         as in the lane record
55:28       tile box      tile_x_min, tile_x_max, tile_y_min, tile_y_max, 7 bits each
                          from bit 28 up
63:56       depth         as in the lane record
==========  ============  ===================================================

6.5 Varying fetch and vertex blocks
-----------------------------------

Each allocated index d produces one request on vfetch\_, with the vertex ID
and the tag (window, d). Requests leave in allocation order. The partner
returns exactly B beats for each request, numbered 0 to B - 1 on attr_beat,
in any order and interleaved with other requests' beats, and never sooner
than 16 clk_core cycles after the request's transfer (the minimum return
latency).

Within a window, beat b of index d is beat g = d * B + b of the window's
vertex data, and lands in slot g mod 64 of the window's vertex block
floor(g / 64). Beats land in the order taken. A beat whose slot still
holds a beat of an earlier block that has not been written out is taken
into a holding register, and attr_ready stays low from the next cycle until
that slot has drained and the beat has landed. A beat also waits in a
cycle in which the write channel may read the memory that holds its slot
(each block buffer is spread over two memories by slot parity), and
attr_ready is low in each cycle that begins with three beats taken and not
landed.
attr_ready is driven from a register.

A vertex block is written out burst by burst: burst k holds slots 16k to
16k + 15, or up to the block's last beat. A burst is written only after
every beat of it has landed and the block is known to be full or its
window's last, so that the block's descriptor can tell whether it is the
window's last. A block is known to be full (64 beats) once its window has
allocated an index with a beat beyond it, and known to be the window's last
once the window has closed and the varying fetch has queued the request of
every index of it. Up to five of the window's requests can then still wait
for vfetch_ready. A last block of n beats writes beats 0 to n - 1. The bursts of a
block are written in order, and the blocks in running number order. A
vertex block that no index reaches is not written. Vertex blocks carry a
16-bit running number that starts at 0 after rst_core_n and grows by one
for each block written.

6.6 AXI4 write master and ring
------------------------------

Blocks occupy 2 KB slots of a ring at RING_BASE of RING_SIZE slots. A block
takes the slot at RING_HEAD when its first burst is issued, and the head then
moves on, modulo RING_SIZE. A block may start only when
``(RING_HEAD + 1) mod RING_SIZE`` differs from the master's copy of
RING_TAIL, so the ring holds RING_SIZE - 1 blocks. The copy follows RING_TAIL
within 8 clk_core cycles while CONTROL.ENABLE is set and is frozen otherwise.
The delay from the copy allowing a block to its start is free. With
RING_SIZE below 2 no block starts. The base and size taken at a window's
opening apply to every block that starts after it. A new RING_SIZE must be
above RING_HEAD. A primitive block starts
after the vertex block that it needs has taken its slot, or earlier while the
primitive buffer holds more than 128 records and the ring keeps a free slot
for every vertex block up to the one that it needs. Up to 16 primitive
blocks can have started and wait for their descriptors. The order of slots is
otherwise free, and the descriptors keep the order of section 6.7.

Slot s begins at ``{RING_BASE_HI, RING_BASE_LO} + 2048 * s``. Beat j of a
primitive block is written at offset 32 * j in a burst of one beat
(pb_awlen = 0). A vertex block is written in bursts of up to 16 beats at
offsets 512 * k. W beats follow the order of their AW transfers. The order of
primitive and vertex bursts is free.

6.7 Ordering scoreboard
-----------------------

A primitive block needs the vertex block that holds the last beat of its
highest dense index, that is, the block floor((d_max * B + B - 1) / 64) of
its window, and every vertex block before it. A vertex block's descriptor is
released once every write response of that block has returned, in running
number order. A primitive block's descriptor is released once every write
response of that block has returned and the descriptor of the vertex block
that it needs has been released, in primitive block order. A block is ready
from the clk_core cycle after its last write response. When both kinds
are ready in one cycle the vertex block goes first. A response other than
OKAY counts in ERROR_COUNT.AXI and releases the same way.

6.8 Tiler descriptor
--------------------

The descriptor fields are listed in this table.

==========  ========  ============================================================
Bits        Field     Description
==========  ========  ============================================================
28:0        slot      address of the block's slot, bits 39:11
44:29       number    vertex block: its running number; primitive block: the
                      running number of the vertex block that it needs
52:45       count     primitive block: triangles (1 to 128); vertex block: beats
                      written (1 to 64)
56:53       window    window number
57          kind      0 primitive block, 1 vertex block
58          last      the last block of this kind in its window
==========  ========  ============================================================

6.9 Rates
---------

The write channel carries one beat in every cycle. A triangle costs a quarter
of a beat of primitive data and each new vertex B beats of varyings, so the
sustained rates meet ``triangles / 4 + attribute beats <= 1`` per clk_core
cycle. The vertex-ID banks take one allocation in every clk_core cycle. The
rates by stream are given in this table.

=====================  ===========================  ============================================
Stream                 New vertices per triangle    Sustained triangles per clk_core cycle
=====================  ===========================  ============================================
indexed mesh (reuse)   about 0.5                    1 where the write bound allows (B = 1)
strip                  1                            4 / (4B + 1), from the write bound (0.8 at
                                                    B = 1)
sequential list        3                            1 / (3B + 1/4), from the write bound (0.31
                                                    at B = 1), and at most 1 / 3
unrelated list         3                            as the sequential list, and at most 1 / 3
                                                    from the single write port of each remap
                                                    copy
=====================  ===========================  ============================================

The remap stage alone takes one triangle in every cycle for the indexed
mesh, the strip and the sequential list, whose allocations merge into one
table word, and one in three cycles for the unrelated list.

These rates hold at every IDLE_LIMIT, also where an idle flush closes a
window while the merge is held, as long as the attribute partner returns
each beat within 36 clk_core cycles of its request. With longer return
latencies a window that an idle flush closes after a last vertex block of
a few beats can cost the write channel cycles at the next window's start.

7 Registers
===========

The registers are on AXI4-Lite at clk_cfg. Byte strobes are honoured. Bits
outside the listed fields read 0. RING_HEAD, STATUS and ERROR_COUNT are
clk_core state, so rst_cfg_n leaves them as they are. ERROR_COUNT.LANE_RESETS
grows by one for each reset of a lane's crossings. The crossing resets that
rst_core_n causes are not counted. Address bits 1:0 are ignored. An access
to an address not listed returns SLVERR, reads 0 and writes nothing. A
write to a read-only register returns OKAY and changes nothing. The slave
takes at most one write in two clk_cfg cycles.
When a read and a write are taken in the same clk_cfg cycle, the read returns
the old value.

==========  =================  ====  ============  =============================================
Offset      Register           Type  Reset         Fields
==========  =================  ====  ============  =============================================
0x000       CONTROL            RW    0x0           [0] ENABLE, [1] RESTART (reads 0, acts once)
0x004       STATUS             RO                  [0] HALTED, [1] WINDOW_OPEN, [2] RING_FULL
                                                   (a block waits for a free slot, section
                                                   6.6), [3] IDLE, [11:4] LANE_RESET,
                                                   [15:12] WINDOW (the open window, or the
                                                   last one while none is open, 0 after
                                                   rst_core_n)
0x008       LANE_MASK          RW    0xFF          [7:0] lanes that receive batches
0x00C       CULL_CONFIG        RW    0x059         [1:0] CULL_MODE, [2] FRONT_CW, [3] CLIP_EN,
                                                   [4] COVER_EN, [6:5] TILE_SIZE (8 << code pixels),
                                                   [8:7] SAMPLES
0x010       SAMPLE_PATTERN     RW    0x00000088    sample i: [8i+3:8i] ox_i, [8i+7:8i+4] oy_i, 1/16 pixel
0x014       ATTR_CONFIG        RW    0x0           [1:0] B - 1, beats per vertex
0x018       IDLE_LIMIT         RW    0x0100        [15:0] clk_core cycles, 0 disables the idle flush
0x020       RING_BASE_LO       RW    0x0           [31:11] address bits 31:11, [10:0] read 0
0x024       RING_BASE_HI       RW    0x0           [7:0] address bits 39:32
0x028       RING_SIZE          RW    0x0           [15:0] slots
0x02C       RING_TAIL          RW    0x0           [15:0] oldest slot that the tiler still reads
0x030       RING_HEAD          RO    0x0           [15:0] next slot to be written
0x034       ERROR_COUNT        RO    0x0           [7:0] ABORTED, [15:8] AXI, [23:16] LANE_RESETS,
                                                   saturating, cleared by rst_core_n
0x100       LANE_COUNT         RO                  lane L counter C at 0x100 + 0x20 * L + 4 * C, C < 6
==========  =================  ====  ============  =============================================

STATUS.IDLE is set when no record is in the top, every allocated index has
its beats written and every written block's descriptor has been released.
A change to CULL_CONFIG or SAMPLE_PATTERN is sent to every lane within 16
clk_core cycles once its cfg_ready allows, and the lanes apply it as section
4.3 states. Each write sends both registers as they then stand, so a batch
that starts between two writes uses the first with the other register as it
stood. After rst_core_n the top sends both registers to every lane again.
LANE_COUNT reads return the lane's clk_core copy (section 3.4).

8 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is the
one in this table.

=====================================  ============================================================
Case                                   Outcome
=====================================  ============================================================
two vertices of a triangle on one      processed in vertex order, each seeing the allocations
table entry                            before it (section 6.3)
the same ID twice in a triangle        the second takes the first's index, unless its ID[31:16]
                                       differs from the window's, when each takes a new index
allocations in one 64-bit table word   merged into one write; indices as section 6.3 states
a returned beat for a slot that has    the beat is held and attr_ready stays low until the old
not been written out                   beat has been written out
a primitive block's write response     its descriptor waits for the vertex block that it needs
before its vertex blocks' responses
a register read and a counter update   the read returns the copy current when it is taken
RING_TAIL written during a block       the new value is seen at the next block start
a register read and write at once      the read returns the old value
CULL_CONFIG written during a batch     the batch keeps the old configuration (section 4.3)
=====================================  ============================================================
