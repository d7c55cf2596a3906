// ============================================================================
// vcp_front.sv  Merge, remap and primitive blocks of the top
// ============================================================================

module vcp_front (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [7:0]            lane_valid,
    input  logic [7:0][134:0]     lane_data,
    output logic [7:0]            lane_ready,
    input  logic [7:0]            lane_reset,

    input  logic                  ctl_enable,
    input  logic                  ctl_restart,
    input  logic [7:0]            ctl_lane_mask,
    input  logic [15:0]           ctl_idle_limit,
    input  logic [1:0]            ctl_beats_m1,
    input  logic                  port_moved,

    output logic                  front_halted,
    output logic                  front_window_open,
    output logic [3:0]            front_window,
    output logic                  front_idle,
    output logic                  front_aborted,
    output logic                  front_lane_reset,
    output logic                  win_open,

    output logic                  vid_valid,
    input  logic                  vid_ready,
    output logic [1:0]            vid_kind,
    output logic [8:0]            vid_index,
    output logic [31:0]           vid_id,
    output logic [3:0]            vid_window,
    output logic                  vid_bank,
    output logic [1:0]            vid_beats_m1,
    output logic [9:0]            vid_count,
    input  logic [1:0]            bank_free,

    output logic                  pblk_valid,
    input  logic                  pblk_ready,
    output logic [7:0]            pblk_count,
    output logic [15:0]           pblk_number,
    output logic [3:0]            pblk_window,
    output logic                  pblk_last,
    output logic                  pblk_urgent,
    output logic                  pbeat_valid,
    input  logic                  pbeat_credit,
    output logic [255:0]          pbeat_data,
    output logic                  pbeat_last
);

    logic               lookup_valid;
    logic               check_valid;
    logic [2:0]         inflight;
    logic               merge_valid;
    logic [132:0]       merge_triangle;
    logic               merge_held;
    logic               merge_empty;
    logic               accepted;
    logic               taken_triangle;
    logic               remap_open;

    logic               issue_valid;
    logic               issue_flush;
    logic [63:0]        issue_record;
    logic [2:0]         issue_alloc;
    logic [2:0][31:0]   issue_id;
    logic [8:0]         issue_base;
    logic               issue_open;
    logic               issue_close_first;
    logic [9:0]         issue_close_count;
    logic               issue_close_last;
    logic [3:0]         issue_window;
    logic               record_write;

    logic               info_valid;
    logic [15:0]        info_base;
    logic [1:0]         info_beats_m1;
    logic               info_pop;

    logic               queue_room;
    logic               queue_room_ahead;
    logic               queue_empty;
    logic               alloc_room;
    logic               alloc_room_ahead;
    logic               alloc_empty;
    logic               prim_room;
    logic               prim_room_ahead;
    logic               prim_empty;

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------
    vcp_merge u_merge (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .lane_valid      (lane_valid),
        .lane_data       (lane_data),
        .lane_ready      (lane_ready),
        .lane_reset      (lane_reset),
        .restart         (ctl_restart),
        .lane_mask       (ctl_lane_mask),
        .lookup_valid    (lookup_valid),
        .check_valid     (check_valid),
        .inflight        (inflight),
        .room            (queue_room & alloc_room & prim_room),
        .room_ahead      (queue_room_ahead & alloc_room_ahead & prim_room_ahead),
        .merge_valid     (merge_valid),
        .merge_triangle  (merge_triangle),
        .merge_held      (merge_held),
        .merge_empty     (merge_empty),
        .accepted        (accepted),
        .taken_triangle  (taken_triangle),
        .halted          (front_halted),
        .aborted         (front_aborted),
        .lane_reset_rose (front_lane_reset)
    );

    // ------------------------------------------------------------------------
    // Remap
    // ------------------------------------------------------------------------
    vcp_remap u_remap (
        .clk               (clk),
        .rst_n             (rst_n),
        .merge_valid       (merge_valid),
        .merge_triangle    (merge_triangle),
        .accepted          (accepted),
        .merge_held        (merge_held),
        .port_moved        (port_moved),
        .idle_limit        (ctl_idle_limit),
        .stream_open       (front_window_open),
        .stream_window     (front_window),
        .lookup_valid      (lookup_valid),
        .check_valid       (check_valid),
        .window_open       (remap_open),
        .issue_valid       (issue_valid),
        .issue_flush       (issue_flush),
        .issue_record      (issue_record),
        .issue_alloc       (issue_alloc),
        .issue_id          (issue_id),
        .issue_base        (issue_base),
        .issue_open        (issue_open),
        .issue_close_first (issue_close_first),
        .issue_close_count (issue_close_count),
        .issue_close_last  (issue_close_last),
        .issue_window      (issue_window),
        .inflight          (inflight),
        .queue_room        (queue_room),
        .queue_room_ahead  (queue_room_ahead),
        .queue_empty       (queue_empty)
    );

    // ------------------------------------------------------------------------
    // Allocation stream
    // ------------------------------------------------------------------------
    vcp_alloc_queue u_alloc (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_flush       (issue_flush),
        .issue_alloc       (issue_alloc),
        .issue_id          (issue_id),
        .issue_base        (issue_base),
        .issue_open        (issue_open),
        .issue_close_first (issue_close_first),
        .issue_close_count (issue_close_count),
        .issue_close_last  (issue_close_last),
        .issue_window      (issue_window),
        .enable            (ctl_enable),
        .beats_m1          (ctl_beats_m1),
        .bank_free         (bank_free),
        .vid_valid         (vid_valid),
        .vid_ready         (vid_ready),
        .vid_kind          (vid_kind),
        .vid_index         (vid_index),
        .vid_id            (vid_id),
        .vid_window        (vid_window),
        .vid_bank          (vid_bank),
        .vid_beats_m1      (vid_beats_m1),
        .vid_count         (vid_count),
        .win_open          (win_open),
        .window_open       (front_window_open),
        .window            (front_window),
        .info_valid        (info_valid),
        .info_base         (info_base),
        .info_beats_m1     (info_beats_m1),
        .info_pop          (info_pop),
        .inflight          (inflight),
        .room              (alloc_room),
        .room_ahead        (alloc_room_ahead),
        .empty             (alloc_empty)
    );

    // ------------------------------------------------------------------------
    // Primitive blocks
    // ------------------------------------------------------------------------
    vcp_prim_blocks u_prim (
        .clk              (clk),
        .rst_n            (rst_n),
        .issue_valid      (issue_valid),
        .issue_flush      (issue_flush),
        .issue_record     (issue_record),
        .issue_open       (issue_open),
        .issue_close_last (issue_close_last),
        .issue_window     (issue_window),
        .record_write     (record_write),
        .info_valid       (info_valid),
        .info_base        (info_base),
        .info_beats_m1    (info_beats_m1),
        .info_pop         (info_pop),
        .pblk_valid       (pblk_valid),
        .pblk_ready       (pblk_ready),
        .pblk_count       (pblk_count),
        .pblk_number      (pblk_number),
        .pblk_window      (pblk_window),
        .pblk_last        (pblk_last),
        .pblk_urgent      (pblk_urgent),
        .pbeat_valid      (pbeat_valid),
        .pbeat_credit     (pbeat_credit),
        .pbeat_data       (pbeat_data),
        .pbeat_last       (pbeat_last),
        .inflight         (inflight),
        .room             (prim_room),
        .room_ahead       (prim_room_ahead),
        .empty            (prim_empty)
    );

    assign front_idle = merge_empty & ~lookup_valid & ~check_valid & ~issue_valid
                      & ~remap_open & queue_empty & alloc_empty & prim_empty;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // No stage after the merge stalls, so every triangle is written to its
    // primitive block exactly five cycles after the merge takes it, six
    // after its transfer when the lane is current.
    a_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !($past(taken_triangle, 5) && !record_write));

    a_no_stray_record: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(record_write && !$past(taken_triangle, 5)));

endmodule
