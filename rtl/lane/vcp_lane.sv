// ============================================================================
// vcp_lane.sv  Lane partition: link, cull and output queue
// ============================================================================

module vcp_lane #(
    parameter int OUT_QUEUE_DEPTH = 16
) (
    input  logic         clk_sc,
    input  logic         clk_core,
    input  logic         scan_clk,
    input  logic         rst_sc_n,
    input  logic         rst_core_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic         scan_in,
    output logic         scan_out,
    input  logic         vtx_valid,
    input  logic [111:0] vtx_data,
    output logic         vtx_ready,
    output logic         tri_valid,
    output logic [134:0] tri_data,
    input  logic         tri_ready,
    output logic         tri_reset,
    input  logic         cfg_load,
    input  logic [40:0]  cfg_data,
    output logic         cfg_ready,
    input  logic [2:0]   cnt_sel,
    output logic [31:0]  cnt_value
);

    // ------------------------------------------------------------------------
    // Clock roots, resets and scan
    // ------------------------------------------------------------------------
    logic sc_clock;
    logic core_clock;
    logic scan_middle;
    logic sc_reset_n;
    logic sc_active;
    logic sc_clear_n;
    logic core_reset_n;
    logic core_active;
    logic core_clear_n;

    vcp_clock_mux u_clock_sc (
        .clk_func    (clk_sc),
        .clk_scan    (scan_clk),
        .select_scan (scan_mode),
        .clk_out     (sc_clock)
    );

    vcp_clock_mux u_clock_core (
        .clk_func    (clk_core),
        .clk_scan    (scan_clk),
        .select_scan (scan_mode),
        .clk_out     (core_clock)
    );

    vcp_lockup u_lockup_sc (
        .clk (sc_clock),
        .d   (scan_in),
        .q   (scan_middle)
    );

    vcp_lockup u_lockup_core (
        .clk (core_clock),
        .d   (scan_middle),
        .q   (scan_out)
    );

    vcp_lane_resets u_resets (
        .clk_sc       (sc_clock),
        .clk_core     (core_clock),
        .rst_sc_n     (rst_sc_n),
        .rst_core_n   (rst_core_n),
        .scan_mode    (scan_mode),
        .sc_reset_n   (sc_reset_n),
        .sc_active    (sc_active),
        .sc_clear_n   (sc_clear_n),
        .core_reset_n (core_reset_n),
        .core_active  (core_active),
        .core_clear_n (core_clear_n)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    logic [40:0] config_word;
    logic        config_present;
    logic        config_fresh;
    logic        link_hold;
    logic        start_accepted;
    logic        batch_start;
    logic        batch_claimed;

    vcp_lane_config u_config (
        .clk_core       (core_clock),
        .test_enable    (scan_en),
        .core_reset_n   (core_reset_n),
        .core_active    (core_active),
        .cfg_load       (cfg_load),
        .cfg_data       (cfg_data),
        .cfg_ready      (cfg_ready),
        .clk_sc         (sc_clock),
        .sc_reset_n     (sc_reset_n),
        .sc_active      (sc_active),
        .start_accepted (start_accepted),
        .batch_start    (batch_start),
        .batch_claimed  (batch_claimed),
        .fresh          (config_fresh),
        .link_hold      (link_hold),
        .config_word    (config_word),
        .config_present (config_present)
    );

    // ------------------------------------------------------------------------
    // Link and assembly
    // ------------------------------------------------------------------------
    logic         advance;
    logic         beat_valid;
    logic [95:0]  beat_data;
    logic         item_valid;
    logic         item_triangle;
    logic         item_end;
    logic         item_abort;
    logic [93:0]  vertex0;
    logic [93:0]  vertex1;
    logic [93:0]  vertex2;
    logic         count_triangle;
    logic         count_error;

    vcp_lane_link u_link (
        .clk            (sc_clock),
        .test_enable    (scan_en),
        .rst_n          (sc_active),
        .open           (config_present),
        .fresh          (config_fresh),
        .hold           (link_hold),
        .vtx_valid      (vtx_valid),
        .vtx_data       (vtx_data),
        .vtx_ready      (vtx_ready),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_claimed   (batch_claimed),
        .start_accepted (start_accepted),
        .take           (advance)
    );

    vcp_lane_assemble u_assemble (
        .clk            (sc_clock),
        .test_enable    (scan_en),
        .rst_n          (sc_active),
        .advance        (advance),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .item_valid     (item_valid),
        .item_triangle  (item_triangle),
        .item_end       (item_end),
        .item_abort     (item_abort),
        .vertex0        (vertex0),
        .vertex1        (vertex1),
        .vertex2        (vertex2),
        .batch_start    (batch_start),
        .count_error    (count_error)
    );

    // ------------------------------------------------------------------------
    // Cull and record
    // ------------------------------------------------------------------------
    logic        valid;
    logic        triangle;
    logic        batch_end;
    logic        aborted;
    logic [95:0] ids;
    logic [27:0] tiles;
    logic [7:0]  depth;
    logic        clip_hit;
    logic [1:0]  cull_mode;
    logic        front_cw;
    logic        cover_enable;
    logic        area_positive;
    logic        area_negative;
    logic        exact;
    logic        box_hit;
    logic [3:0]  pass_positive;
    logic [3:0]  pass_negative;
    logic        queue_full;
    logic        write;
    logic [134:0] record;
    logic        count_clip;
    logic        count_facing;
    logic        count_coverage;
    logic        count_survivor;

    vcp_lane_cull u_cull (
        .clk           (sc_clock),
        .test_enable   (scan_en),
        .rst_n         (sc_active),
        .advance       (advance),
        .item_valid    (item_valid),
        .item_triangle (item_triangle),
        .item_end      (item_end),
        .item_abort    (item_abort),
        .vertex0       (vertex0),
        .vertex1       (vertex1),
        .vertex2       (vertex2),
        .config_word   (config_word),
        .valid         (valid),
        .triangle      (triangle),
        .batch_end     (batch_end),
        .aborted       (aborted),
        .ids           (ids),
        .tiles         (tiles),
        .depth         (depth),
        .clip_hit      (clip_hit),
        .cull_mode     (cull_mode),
        .front_cw      (front_cw),
        .cover_enable  (cover_enable),
        .area_positive (area_positive),
        .area_negative (area_negative),
        .exact         (exact),
        .box_hit       (box_hit),
        .pass_positive (pass_positive),
        .pass_negative (pass_negative)
    );

    vcp_lane_record u_record (
        .active         (sc_active),
        .valid          (valid),
        .triangle       (triangle),
        .batch_end      (batch_end),
        .aborted        (aborted),
        .ids            (ids),
        .tiles          (tiles),
        .depth          (depth),
        .clip_hit       (clip_hit),
        .cull_mode      (cull_mode),
        .front_cw       (front_cw),
        .cover_enable   (cover_enable),
        .area_positive  (area_positive),
        .area_negative  (area_negative),
        .exact          (exact),
        .box_hit        (box_hit),
        .pass_positive  (pass_positive),
        .pass_negative  (pass_negative),
        .queue_full     (queue_full),
        .advance        (advance),
        .write          (write),
        .record         (record),
        .count_triangle (count_triangle),
        .count_clip     (count_clip),
        .count_facing   (count_facing),
        .count_coverage (count_coverage),
        .count_survivor (count_survivor)
    );

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    vcp_lane_queue #(
        .DEPTH (OUT_QUEUE_DEPTH)
    ) u_queue (
        .clk_sc       (sc_clock),
        .test_enable  (scan_en),
        .sc_active    (sc_active),
        .sc_clear_n   (sc_clear_n),
        .write        (write),
        .write_data   (record),
        .full         (queue_full),
        .clk_core     (core_clock),
        .core_active  (core_active),
        .core_clear_n (core_clear_n),
        .tri_valid    (tri_valid),
        .tri_data     (tri_data),
        .tri_ready    (tri_ready),
        .tri_reset    (tri_reset)
    );

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    vcp_lane_counters u_counters (
        .clk_sc       (sc_clock),
        .test_enable  (scan_en),
        .sc_reset_n   (sc_reset_n),
        .sc_active    (sc_active),
        .count        ({count_error, count_survivor, count_coverage,
                        count_facing, count_clip, count_triangle}),
        .clk_core     (core_clock),
        .core_reset_n (core_reset_n),
        .core_active  (core_active),
        .cnt_sel      (cnt_sel),
        .cnt_value    (cnt_value)
    );

endmodule
