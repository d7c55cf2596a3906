// ============================================================================
// vcp_writer.sv  Fetch, vertex blocks, AXI writer and registers
// ============================================================================

module vcp_writer (
    input  logic         clk_core,
    input  logic         clk_cfg,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,
    input  logic         scan_en,

    output logic         vfetch_valid,
    input  logic         vfetch_ready,
    output logic [31:0]  vfetch_id,
    output logic [12:0]  vfetch_tag,

    input  logic         attr_valid,
    output logic         attr_ready,
    input  logic [12:0]  attr_tag,
    input  logic [1:0]   attr_beat,
    input  logic [255:0] attr_data,

    output logic         pb_awvalid,
    input  logic         pb_awready,
    output logic [39:0]  pb_awaddr,
    output logic [7:0]   pb_awlen,
    output logic         pb_wvalid,
    input  logic         pb_wready,
    output logic [255:0] pb_wdata,
    output logic         pb_wlast,
    input  logic         pb_bvalid,
    output logic         pb_bready,
    input  logic [1:0]   pb_bresp,

    output logic         tdesc_valid,
    input  logic         tdesc_ready,
    output logic [58:0]  tdesc_data,

    input  logic         lite_awvalid,
    output logic         lite_awready,
    input  logic [11:0]  lite_awaddr,
    input  logic         lite_wvalid,
    output logic         lite_wready,
    input  logic [31:0]  lite_wdata,
    input  logic [3:0]   lite_wstrb,
    output logic         lite_bvalid,
    input  logic         lite_bready,
    output logic [1:0]   lite_bresp,
    input  logic         lite_arvalid,
    output logic         lite_arready,
    input  logic [11:0]  lite_araddr,
    output logic         lite_rvalid,
    input  logic         lite_rready,
    output logic [31:0]  lite_rdata,
    output logic [1:0]   lite_rresp,

    output logic [7:0]   lane_cfg_load,
    output logic [40:0]  lane_cfg_data,
    input  logic [7:0]   lane_cfg_ready,
    output logic [2:0]   lane_cnt_sel,
    input  logic [255:0] lane_cnt_value,
    input  logic [7:0]   lane_reset,

    output logic         ctl_enable,
    output logic         ctl_restart,
    output logic [7:0]   ctl_lane_mask,
    output logic [15:0]  ctl_idle_limit,
    output logic [1:0]   ctl_beats_m1,

    input  logic         front_halted,
    input  logic         front_window_open,
    input  logic [3:0]   front_window,
    input  logic         front_idle,
    input  logic         front_aborted,
    input  logic         front_lane_reset,
    input  logic         win_open,

    input  logic         vid_valid,
    output logic         vid_ready,
    input  logic [1:0]   vid_kind,
    input  logic [8:0]   vid_index,
    input  logic [31:0]  vid_id,
    input  logic [3:0]   vid_window,
    input  logic         vid_bank,
    input  logic [1:0]   vid_beats_m1,
    input  logic [9:0]   vid_count,
    output logic [1:0]   bank_free,

    input  logic         pblk_valid,
    output logic         pblk_ready,
    input  logic [7:0]   pblk_count,
    input  logic [15:0]  pblk_number,
    input  logic [3:0]   pblk_window,
    input  logic         pblk_last,
    input  logic         pblk_urgent,
    input  logic         pbeat_valid,
    output logic         pbeat_credit,
    input  logic [255:0] pbeat_data,
    input  logic         pbeat_last,

    output logic         port_moved
);

    // ------------------------------------------------------------------------
    // Internal connections
    // ------------------------------------------------------------------------
    logic         fetch_read_valid;
    logic         fetch_read_bank;
    logic [7:0]   fetch_read_address;
    logic [63:0]  bank_read_data;
    logic [1:0]   bank_write;
    logic         window_done;
    logic         done_bank;
    logic [1:0]   bank_open;
    logic [1:0]   bank_closed;
    logic [7:0]   bank_window;
    logic [3:0]   bank_beats_m1;
    logic [19:0]  bank_count;
    logic [31:0]  pair_id;

    logic [15:0]  drain_number;
    logic [6:0]   drain_position;
    logic         table_write;
    logic [1:0]   table_window;
    logic         table_base_parity;
    logic [1:0]   table_beats_m1;
    logic         info_valid;
    logic [6:0]   info_target;
    logic         info_last;
    logic [3:0]   info_window;

    logic         done_valid;
    logic [6:0]   done_count;
    logic [3:0]   done_window;
    logic         done_last;
    logic         done_pop;
    logic         drain_read;
    logic         drain_buffer;
    logic [5:0]   drain_slot;
    logic [1:0]   drain_burst;
    logic [1:0]   drain_may_read;
    logic [255:0] drain_data;

    logic         vertex_start;
    logic         primitive_start;
    logic [28:0]  start_slot;
    logic [6:0]   vertex_count;
    logic [3:0]   vertex_window;
    logic         vertex_last;
    logic [15:0]  primitive_number;
    logic [7:0]   primitive_count;
    logic [3:0]   primitive_window;
    logic         primitive_last;
    logic         burst_push;
    logic         burst_vertex;
    logic         burst_block_end;
    logic         vertex_room;
    logic         primitive_room;
    logic         burst_room;

    logic [28:0]  ring_base;
    logic [15:0]  ring_size;
    logic [15:0]  ring_tail_copy;
    logic [15:0]  ring_head;
    logic         ring_full;
    logic         axi_error;
    logic         axi_error_q;
    logic         west_moved;
    logic         east_moved;

    logic         fetch_idle;
    logic         vertex_idle;
    logic         writer_idle;
    logic         scoreboard_idle;
    logic         status_idle;

    // ------------------------------------------------------------------------
    // Vertex-ID banks and fetch
    // ------------------------------------------------------------------------
    vcp_vid_banks u_vid_banks (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .vid_valid     (vid_valid),
        .vid_ready     (vid_ready),
        .vid_kind      (vid_kind),
        .vid_index     (vid_index),
        .vid_id        (vid_id),
        .vid_window    (vid_window),
        .vid_bank      (vid_bank),
        .vid_beats_m1  (vid_beats_m1),
        .vid_count     (vid_count),
        .bank_free     (bank_free),
        .window_done   (window_done),
        .done_bank     (done_bank),
        .read_valid    (fetch_read_valid),
        .read_bank     (fetch_read_bank),
        .read_address  (fetch_read_address),
        .read_data     (bank_read_data),
        .bank_write    (bank_write),
        .bank_open     (bank_open),
        .bank_closed   (bank_closed),
        .bank_window   (bank_window),
        .bank_beats_m1 (bank_beats_m1),
        .bank_count    (bank_count),
        .pair_id       (pair_id)
    );

    vcp_fetch u_fetch (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .bank_open         (bank_open),
        .bank_closed       (bank_closed),
        .bank_window       (bank_window),
        .bank_beats_m1     (bank_beats_m1),
        .bank_count        (bank_count),
        .bank_write        (bank_write),
        .pair_id           (pair_id),
        .read_valid        (fetch_read_valid),
        .read_bank         (fetch_read_bank),
        .read_address      (fetch_read_address),
        .read_data         (bank_read_data),
        .window_done       (window_done),
        .done_bank         (done_bank),
        .drain_number      (drain_number),
        .drain_position    (drain_position),
        .table_write       (table_write),
        .table_window      (table_window),
        .table_base_parity (table_base_parity),
        .table_beats_m1    (table_beats_m1),
        .info_valid        (info_valid),
        .info_target       (info_target),
        .info_last         (info_last),
        .info_window       (info_window),
        .vfetch_valid      (vfetch_valid),
        .vfetch_ready      (vfetch_ready),
        .vfetch_id         (vfetch_id),
        .vfetch_tag        (vfetch_tag),
        .fetch_idle        (fetch_idle)
    );

    // ------------------------------------------------------------------------
    // Vertex blocks
    // ------------------------------------------------------------------------
    vcp_vertex_blocks u_vertex_blocks (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .attr_valid        (attr_valid),
        .attr_ready        (attr_ready),
        .attr_tag          (attr_tag),
        .attr_beat         (attr_beat),
        .attr_data         (attr_data),
        .table_write       (table_write),
        .table_window      (table_window),
        .table_base_parity (table_base_parity),
        .table_beats_m1    (table_beats_m1),
        .info_valid        (info_valid),
        .info_target       (info_target),
        .info_last         (info_last),
        .info_window       (info_window),
        .done_valid        (done_valid),
        .done_count        (done_count),
        .done_window       (done_window),
        .done_last         (done_last),
        .done_pop          (done_pop),
        .drain_read        (drain_read),
        .drain_buffer      (drain_buffer),
        .drain_slot        (drain_slot),
        .drain_burst       (drain_burst),
        .drain_may_read    (drain_may_read),
        .drain_data        (drain_data),
        .vertex_idle       (vertex_idle)
    );

    // ------------------------------------------------------------------------
    // AXI4 write master and scoreboard
    // ------------------------------------------------------------------------
    vcp_axi_writer u_axi_writer (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .win_open         (win_open),
        .ring_base        (ring_base),
        .ring_size        (ring_size),
        .ring_tail_copy   (ring_tail_copy),
        .ring_head        (ring_head),
        .ring_full        (ring_full),
        .done_valid       (done_valid),
        .done_count       (done_count),
        .done_window      (done_window),
        .done_last        (done_last),
        .done_pop         (done_pop),
        .drain_number     (drain_number),
        .drain_position   (drain_position),
        .drain_read       (drain_read),
        .drain_buffer     (drain_buffer),
        .drain_slot       (drain_slot),
        .drain_burst      (drain_burst),
        .drain_may_read   (drain_may_read),
        .drain_data       (drain_data),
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
        .vertex_start     (vertex_start),
        .primitive_start  (primitive_start),
        .start_slot       (start_slot),
        .vertex_count     (vertex_count),
        .vertex_window    (vertex_window),
        .vertex_last      (vertex_last),
        .primitive_number (primitive_number),
        .primitive_count  (primitive_count),
        .primitive_window (primitive_window),
        .primitive_last   (primitive_last),
        .burst_push       (burst_push),
        .burst_vertex     (burst_vertex),
        .burst_block_end  (burst_block_end),
        .vertex_room      (vertex_room),
        .primitive_room   (primitive_room),
        .burst_room       (burst_room),
        .pb_awvalid       (pb_awvalid),
        .pb_awready       (pb_awready),
        .pb_awaddr        (pb_awaddr),
        .pb_awlen         (pb_awlen),
        .pb_wvalid        (pb_wvalid),
        .pb_wready        (pb_wready),
        .pb_wdata         (pb_wdata),
        .pb_wlast         (pb_wlast),
        .writer_idle      (writer_idle)
    );

    vcp_scoreboard u_scoreboard (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .vertex_start     (vertex_start),
        .primitive_start  (primitive_start),
        .start_slot       (start_slot),
        .vertex_count     (vertex_count),
        .vertex_window    (vertex_window),
        .vertex_last      (vertex_last),
        .primitive_number (primitive_number),
        .primitive_count  (primitive_count),
        .primitive_window (primitive_window),
        .primitive_last   (primitive_last),
        .burst_push       (burst_push),
        .burst_vertex     (burst_vertex),
        .burst_block_end  (burst_block_end),
        .vertex_room      (vertex_room),
        .primitive_room   (primitive_room),
        .burst_room       (burst_room),
        .pb_bvalid        (pb_bvalid),
        .pb_bready        (pb_bready),
        .pb_bresp         (pb_bresp),
        .tdesc_valid      (tdesc_valid),
        .tdesc_ready      (tdesc_ready),
        .tdesc_data       (tdesc_data),
        .axi_error        (axi_error),
        .scoreboard_idle  (scoreboard_idle)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    assign status_idle = front_idle & fetch_idle & (bank_free == 2'b11)
                       & vertex_idle & writer_idle & scoreboard_idle;

    vcp_regs u_regs (
        .clk_cfg           (clk_cfg),
        .cfg_rst_n         (cfg_rst_n),
        .clk_core          (clk_core),
        .core_rst_n        (core_rst_n),
        .lite_awvalid      (lite_awvalid),
        .lite_awready      (lite_awready),
        .lite_awaddr       (lite_awaddr),
        .lite_wvalid       (lite_wvalid),
        .lite_wready       (lite_wready),
        .lite_wdata        (lite_wdata),
        .lite_wstrb        (lite_wstrb),
        .lite_bvalid       (lite_bvalid),
        .lite_bready       (lite_bready),
        .lite_bresp        (lite_bresp),
        .lite_arvalid      (lite_arvalid),
        .lite_arready      (lite_arready),
        .lite_araddr       (lite_araddr),
        .lite_rvalid       (lite_rvalid),
        .lite_rready       (lite_rready),
        .lite_rdata        (lite_rdata),
        .lite_rresp        (lite_rresp),
        .lane_cfg_load     (lane_cfg_load),
        .lane_cfg_data     (lane_cfg_data),
        .lane_cfg_ready    (lane_cfg_ready),
        .lane_cnt_sel      (lane_cnt_sel),
        .lane_cnt_value    (lane_cnt_value),
        .lane_reset        (lane_reset),
        .ctl_enable        (ctl_enable),
        .ctl_restart       (ctl_restart),
        .ctl_lane_mask     (ctl_lane_mask),
        .ctl_idle_limit    (ctl_idle_limit),
        .ctl_beats_m1      (ctl_beats_m1),
        .front_halted      (front_halted),
        .front_window_open (front_window_open),
        .front_window      (front_window),
        .status_idle       (status_idle),
        .ring_full         (ring_full),
        .ring_head         (ring_head),
        .front_aborted     (front_aborted),
        .axi_error         (axi_error_q),
        .ring_base         (ring_base),
        .ring_size         (ring_size),
        .ring_tail_copy    (ring_tail_copy)
    );

    // ------------------------------------------------------------------------
    // Port activity, for the front's stall close, and write errors
    // ------------------------------------------------------------------------
    // A response's error reaches ERROR_COUNT.AXI through a register, which
    // keeps the counter's increment off the pb_bvalid input path.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            axi_error_q <= 1'b0;
        end else begin
            axi_error_q <= axi_error;
        end
    end

    // The west ports' handshakes and the east ports' are registered apart,
    // each beside its own pins, so that no input crosses the band into the
    // register. Their OR feeds the front's stall close.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            west_moved <= 1'b0;
            east_moved <= 1'b0;
        end else begin
            west_moved <= (vfetch_valid & vfetch_ready) | (attr_valid & attr_ready);
            east_moved <= (pb_awvalid & pb_awready) | (pb_wvalid & pb_wready)
                        | (pb_bvalid & pb_bready) | (tdesc_valid & tdesc_ready);
        end
    end

    assign port_moved = west_moved | east_moved;

endmodule
