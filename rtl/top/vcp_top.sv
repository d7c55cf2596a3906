// ============================================================================
// vcp_top.sv  Cheaha-VCP top level
// ============================================================================

module vcp_top (
    input  logic         clk_core,
    input  logic         clk_sc0,
    input  logic         clk_sc1,
    input  logic         clk_sc2,
    input  logic         clk_sc3,
    input  logic         clk_sc4,
    input  logic         clk_sc5,
    input  logic         clk_sc6,
    input  logic         clk_sc7,
    input  logic         scan_clk,
    input  logic         rst_core_n,
    input  logic         rst_cfg_n,
    input  logic         rst_sc0_n,
    input  logic         rst_sc1_n,
    input  logic         rst_sc2_n,
    input  logic         rst_sc3_n,
    input  logic         rst_sc4_n,
    input  logic         rst_sc5_n,
    input  logic         rst_sc6_n,
    input  logic         rst_sc7_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    input  logic         vtx0_valid,
    output logic         vtx0_ready,
    input  logic [111:0] vtx0_data,
    input  logic         vtx1_valid,
    output logic         vtx1_ready,
    input  logic [111:0] vtx1_data,
    input  logic         vtx2_valid,
    output logic         vtx2_ready,
    input  logic [111:0] vtx2_data,
    input  logic         vtx3_valid,
    output logic         vtx3_ready,
    input  logic [111:0] vtx3_data,
    input  logic         vtx4_valid,
    output logic         vtx4_ready,
    input  logic [111:0] vtx4_data,
    input  logic         vtx5_valid,
    output logic         vtx5_ready,
    input  logic [111:0] vtx5_data,
    input  logic         vtx6_valid,
    output logic         vtx6_ready,
    input  logic [111:0] vtx6_data,
    input  logic         vtx7_valid,
    output logic         vtx7_ready,
    input  logic [111:0] vtx7_data,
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
    output logic         lite_phase
);

    logic               clk_core_root;
    logic               clk_cfg_root;
    logic               core_rst_n;
    logic               cfg_rst_n;

    logic [7:0]         clk_sc;
    logic [7:0]         rst_sc_n;
    logic [7:0]         vtx_valid;
    logic [7:0]         vtx_ready;
    logic [7:0][111:0]  vtx_data;
    logic [7:0]         link_scan_in;
    logic [7:0]         lane_scan_in;
    logic [7:0]         lane_vtx_valid;
    logic [7:0]         lane_vtx_ready;
    logic [7:0][111:0]  lane_vtx_data;

    logic [7:0]         tri_valid;
    logic [7:0][134:0]  tri_data;
    logic [7:0]         tri_ready;
    logic [7:0]         tri_reset;
    logic [7:0]         lane_cfg_load;
    logic [40:0]        lane_cfg_data;
    logic [7:0]         lane_cfg_ready;
    logic [2:0]         lane_cnt_sel;
    logic [255:0]       lane_cnt_value;

    logic               ctl_enable;
    logic               ctl_restart;
    logic [7:0]         ctl_lane_mask;
    logic [15:0]        ctl_idle_limit;
    logic [1:0]         ctl_beats_m1;
    logic               front_halted;
    logic               front_window_open;
    logic [3:0]         front_window;
    logic               front_idle;
    logic               front_aborted;
    logic               front_lane_reset;
    logic               win_open;

    logic               vid_valid;
    logic               vid_ready;
    logic [1:0]         vid_kind;
    logic [8:0]         vid_index;
    logic [31:0]        vid_id;
    logic [3:0]         vid_window;
    logic               vid_bank;
    logic [1:0]         vid_beats_m1;
    logic [9:0]         vid_count;
    logic [1:0]         bank_free;

    logic               pblk_valid;
    logic               pblk_ready;
    logic [7:0]         pblk_count;
    logic [15:0]        pblk_number;
    logic [3:0]         pblk_window;
    logic               pblk_last;
    logic               pblk_urgent;
    logic               pbeat_valid;
    logic               pbeat_credit;
    logic [255:0]       pbeat_data;
    logic               pbeat_last;

    // ------------------------------------------------------------------------
    // Clock roots and resets
    // ------------------------------------------------------------------------
    vcp_top_clocks u_clocks (
        .clk_core_port   (clk_core),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .rst_core_n_port (rst_core_n),
        .rst_cfg_n_port  (rst_cfg_n),
        .clk_core_root   (clk_core_root),
        .clk_cfg_root    (clk_cfg_root),
        .core_rst_n      (core_rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .lite_phase      (lite_phase)
    );

    // ------------------------------------------------------------------------
    // Link slices and lanes
    // ------------------------------------------------------------------------
    assign clk_sc = {clk_sc7, clk_sc6, clk_sc5, clk_sc4, clk_sc3, clk_sc2, clk_sc1, clk_sc0};
    assign rst_sc_n = {rst_sc7_n, rst_sc6_n, rst_sc5_n, rst_sc4_n, rst_sc3_n, rst_sc2_n, rst_sc1_n, rst_sc0_n};
    assign vtx_valid = {vtx7_valid, vtx6_valid, vtx5_valid, vtx4_valid, vtx3_valid, vtx2_valid, vtx1_valid, vtx0_valid};
    assign vtx_data = {vtx7_data, vtx6_data, vtx5_data, vtx4_data, vtx3_data, vtx2_data, vtx1_data, vtx0_data};
    assign {vtx7_ready, vtx6_ready, vtx5_ready, vtx4_ready, vtx3_ready, vtx2_ready, vtx1_ready, vtx0_ready} = vtx_ready;

    vcp_lockup u_lockup_top0 (
        .clk (clk_core_root),
        .d   (scan_in[0]),
        .q   (link_scan_in[0])
    );

    vcp_link_port u_link0 (
        .clk_sc     (clk_sc[0]),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .rst_sc_n   (rst_sc_n[0]),
        .scan_in    (link_scan_in[0]),
        .scan_out   (lane_scan_in[0]),
        .vtx_valid  (vtx_valid[0]),
        .vtx_data   (vtx_data[0]),
        .vtx_ready  (vtx_ready[0]),
        .lane_valid (lane_vtx_valid[0]),
        .lane_data  (lane_vtx_data[0]),
        .lane_ready (lane_vtx_ready[0])
    );

    vcp_lane u_lane0 (
        .clk_sc     (clk_sc[0]),
        .clk_core   (clk_core),
        .scan_clk   (scan_clk),
        .rst_sc_n   (rst_sc_n[0]),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (lane_scan_in[0]),
        .scan_out   (scan_out[0]),
        .vtx_valid  (lane_vtx_valid[0]),
        .vtx_ready  (lane_vtx_ready[0]),
        .vtx_data   (lane_vtx_data[0]),
        .tri_valid  (tri_valid[0]),
        .tri_ready  (tri_ready[0]),
        .tri_data   (tri_data[0]),
        .tri_reset  (tri_reset[0]),
        .cfg_load   (lane_cfg_load[0]),
        .cfg_data   (lane_cfg_data),
        .cfg_ready  (lane_cfg_ready[0]),
        .cnt_sel    (lane_cnt_sel),
        .cnt_value  (lane_cnt_value[32*0 +: 32])
    );

    vcp_lockup u_lockup_top1 (
        .clk (clk_core_root),
        .d   (scan_in[1]),
        .q   (link_scan_in[1])
    );

    vcp_link_port u_link1 (
        .clk_sc     (clk_sc[1]),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .rst_sc_n   (rst_sc_n[1]),
        .scan_in    (link_scan_in[1]),
        .scan_out   (lane_scan_in[1]),
        .vtx_valid  (vtx_valid[1]),
        .vtx_data   (vtx_data[1]),
        .vtx_ready  (vtx_ready[1]),
        .lane_valid (lane_vtx_valid[1]),
        .lane_data  (lane_vtx_data[1]),
        .lane_ready (lane_vtx_ready[1])
    );

    vcp_lane u_lane1 (
        .clk_sc     (clk_sc[1]),
        .clk_core   (clk_core),
        .scan_clk   (scan_clk),
        .rst_sc_n   (rst_sc_n[1]),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (lane_scan_in[1]),
        .scan_out   (scan_out[1]),
        .vtx_valid  (lane_vtx_valid[1]),
        .vtx_ready  (lane_vtx_ready[1]),
        .vtx_data   (lane_vtx_data[1]),
        .tri_valid  (tri_valid[1]),
        .tri_ready  (tri_ready[1]),
        .tri_data   (tri_data[1]),
        .tri_reset  (tri_reset[1]),
        .cfg_load   (lane_cfg_load[1]),
        .cfg_data   (lane_cfg_data),
        .cfg_ready  (lane_cfg_ready[1]),
        .cnt_sel    (lane_cnt_sel),
        .cnt_value  (lane_cnt_value[32*1 +: 32])
    );

    vcp_lockup u_lockup_top2 (
        .clk (clk_core_root),
        .d   (scan_in[2]),
        .q   (link_scan_in[2])
    );

    vcp_link_port u_link2 (
        .clk_sc     (clk_sc[2]),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .rst_sc_n   (rst_sc_n[2]),
        .scan_in    (link_scan_in[2]),
        .scan_out   (lane_scan_in[2]),
        .vtx_valid  (vtx_valid[2]),
        .vtx_data   (vtx_data[2]),
        .vtx_ready  (vtx_ready[2]),
        .lane_valid (lane_vtx_valid[2]),
        .lane_data  (lane_vtx_data[2]),
        .lane_ready (lane_vtx_ready[2])
    );

    vcp_lane u_lane2 (
        .clk_sc     (clk_sc[2]),
        .clk_core   (clk_core),
        .scan_clk   (scan_clk),
        .rst_sc_n   (rst_sc_n[2]),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (lane_scan_in[2]),
        .scan_out   (scan_out[2]),
        .vtx_valid  (lane_vtx_valid[2]),
        .vtx_ready  (lane_vtx_ready[2]),
        .vtx_data   (lane_vtx_data[2]),
        .tri_valid  (tri_valid[2]),
        .tri_ready  (tri_ready[2]),
        .tri_data   (tri_data[2]),
        .tri_reset  (tri_reset[2]),
        .cfg_load   (lane_cfg_load[2]),
        .cfg_data   (lane_cfg_data),
        .cfg_ready  (lane_cfg_ready[2]),
        .cnt_sel    (lane_cnt_sel),
        .cnt_value  (lane_cnt_value[32*2 +: 32])
    );

    vcp_lockup u_lockup_top3 (
        .clk (clk_core_root),
        .d   (scan_in[3]),
        .q   (link_scan_in[3])
    );

    vcp_link_port u_link3 (
        .clk_sc     (clk_sc[3]),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .rst_sc_n   (rst_sc_n[3]),
        .scan_in    (link_scan_in[3]),
        .scan_out   (lane_scan_in[3]),
        .vtx_valid  (vtx_valid[3]),
        .vtx_data   (vtx_data[3]),
        .vtx_ready  (vtx_ready[3]),
        .lane_valid (lane_vtx_valid[3]),
        .lane_data  (lane_vtx_data[3]),
        .lane_ready (lane_vtx_ready[3])
    );

    vcp_lane u_lane3 (
        .clk_sc     (clk_sc[3]),
        .clk_core   (clk_core),
        .scan_clk   (scan_clk),
        .rst_sc_n   (rst_sc_n[3]),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (lane_scan_in[3]),
        .scan_out   (scan_out[3]),
        .vtx_valid  (lane_vtx_valid[3]),
        .vtx_ready  (lane_vtx_ready[3]),
        .vtx_data   (lane_vtx_data[3]),
        .tri_valid  (tri_valid[3]),
        .tri_ready  (tri_ready[3]),
        .tri_data   (tri_data[3]),
        .tri_reset  (tri_reset[3]),
        .cfg_load   (lane_cfg_load[3]),
        .cfg_data   (lane_cfg_data),
        .cfg_ready  (lane_cfg_ready[3]),
        .cnt_sel    (lane_cnt_sel),
        .cnt_value  (lane_cnt_value[32*3 +: 32])
    );

    vcp_lockup u_lockup_top4 (
        .clk (clk_core_root),
        .d   (scan_in[4]),
        .q   (link_scan_in[4])
    );

    vcp_link_port u_link4 (
        .clk_sc     (clk_sc[4]),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .rst_sc_n   (rst_sc_n[4]),
        .scan_in    (link_scan_in[4]),
        .scan_out   (lane_scan_in[4]),
        .vtx_valid  (vtx_valid[4]),
        .vtx_data   (vtx_data[4]),
        .vtx_ready  (vtx_ready[4]),
        .lane_valid (lane_vtx_valid[4]),
        .lane_data  (lane_vtx_data[4]),
        .lane_ready (lane_vtx_ready[4])
    );

    vcp_lane u_lane4 (
        .clk_sc     (clk_sc[4]),
        .clk_core   (clk_core),
        .scan_clk   (scan_clk),
        .rst_sc_n   (rst_sc_n[4]),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (lane_scan_in[4]),
        .scan_out   (scan_out[4]),
        .vtx_valid  (lane_vtx_valid[4]),
        .vtx_ready  (lane_vtx_ready[4]),
        .vtx_data   (lane_vtx_data[4]),
        .tri_valid  (tri_valid[4]),
        .tri_ready  (tri_ready[4]),
        .tri_data   (tri_data[4]),
        .tri_reset  (tri_reset[4]),
        .cfg_load   (lane_cfg_load[4]),
        .cfg_data   (lane_cfg_data),
        .cfg_ready  (lane_cfg_ready[4]),
        .cnt_sel    (lane_cnt_sel),
        .cnt_value  (lane_cnt_value[32*4 +: 32])
    );

    vcp_lockup u_lockup_top5 (
        .clk (clk_core_root),
        .d   (scan_in[5]),
        .q   (link_scan_in[5])
    );

    vcp_link_port u_link5 (
        .clk_sc     (clk_sc[5]),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .rst_sc_n   (rst_sc_n[5]),
        .scan_in    (link_scan_in[5]),
        .scan_out   (lane_scan_in[5]),
        .vtx_valid  (vtx_valid[5]),
        .vtx_data   (vtx_data[5]),
        .vtx_ready  (vtx_ready[5]),
        .lane_valid (lane_vtx_valid[5]),
        .lane_data  (lane_vtx_data[5]),
        .lane_ready (lane_vtx_ready[5])
    );

    vcp_lane u_lane5 (
        .clk_sc     (clk_sc[5]),
        .clk_core   (clk_core),
        .scan_clk   (scan_clk),
        .rst_sc_n   (rst_sc_n[5]),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (lane_scan_in[5]),
        .scan_out   (scan_out[5]),
        .vtx_valid  (lane_vtx_valid[5]),
        .vtx_ready  (lane_vtx_ready[5]),
        .vtx_data   (lane_vtx_data[5]),
        .tri_valid  (tri_valid[5]),
        .tri_ready  (tri_ready[5]),
        .tri_data   (tri_data[5]),
        .tri_reset  (tri_reset[5]),
        .cfg_load   (lane_cfg_load[5]),
        .cfg_data   (lane_cfg_data),
        .cfg_ready  (lane_cfg_ready[5]),
        .cnt_sel    (lane_cnt_sel),
        .cnt_value  (lane_cnt_value[32*5 +: 32])
    );

    vcp_lockup u_lockup_top6 (
        .clk (clk_core_root),
        .d   (scan_in[6]),
        .q   (link_scan_in[6])
    );

    vcp_link_port u_link6 (
        .clk_sc     (clk_sc[6]),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .rst_sc_n   (rst_sc_n[6]),
        .scan_in    (link_scan_in[6]),
        .scan_out   (lane_scan_in[6]),
        .vtx_valid  (vtx_valid[6]),
        .vtx_data   (vtx_data[6]),
        .vtx_ready  (vtx_ready[6]),
        .lane_valid (lane_vtx_valid[6]),
        .lane_data  (lane_vtx_data[6]),
        .lane_ready (lane_vtx_ready[6])
    );

    vcp_lane u_lane6 (
        .clk_sc     (clk_sc[6]),
        .clk_core   (clk_core),
        .scan_clk   (scan_clk),
        .rst_sc_n   (rst_sc_n[6]),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (lane_scan_in[6]),
        .scan_out   (scan_out[6]),
        .vtx_valid  (lane_vtx_valid[6]),
        .vtx_ready  (lane_vtx_ready[6]),
        .vtx_data   (lane_vtx_data[6]),
        .tri_valid  (tri_valid[6]),
        .tri_ready  (tri_ready[6]),
        .tri_data   (tri_data[6]),
        .tri_reset  (tri_reset[6]),
        .cfg_load   (lane_cfg_load[6]),
        .cfg_data   (lane_cfg_data),
        .cfg_ready  (lane_cfg_ready[6]),
        .cnt_sel    (lane_cnt_sel),
        .cnt_value  (lane_cnt_value[32*6 +: 32])
    );

    vcp_lockup u_lockup_top7 (
        .clk (clk_core_root),
        .d   (scan_in[7]),
        .q   (link_scan_in[7])
    );

    vcp_link_port u_link7 (
        .clk_sc     (clk_sc[7]),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .rst_sc_n   (rst_sc_n[7]),
        .scan_in    (link_scan_in[7]),
        .scan_out   (lane_scan_in[7]),
        .vtx_valid  (vtx_valid[7]),
        .vtx_data   (vtx_data[7]),
        .vtx_ready  (vtx_ready[7]),
        .lane_valid (lane_vtx_valid[7]),
        .lane_data  (lane_vtx_data[7]),
        .lane_ready (lane_vtx_ready[7])
    );

    vcp_lane u_lane7 (
        .clk_sc     (clk_sc[7]),
        .clk_core   (clk_core),
        .scan_clk   (scan_clk),
        .rst_sc_n   (rst_sc_n[7]),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (lane_scan_in[7]),
        .scan_out   (scan_out[7]),
        .vtx_valid  (lane_vtx_valid[7]),
        .vtx_ready  (lane_vtx_ready[7]),
        .vtx_data   (lane_vtx_data[7]),
        .tri_valid  (tri_valid[7]),
        .tri_ready  (tri_ready[7]),
        .tri_data   (tri_data[7]),
        .tri_reset  (tri_reset[7]),
        .cfg_load   (lane_cfg_load[7]),
        .cfg_data   (lane_cfg_data),
        .cfg_ready  (lane_cfg_ready[7]),
        .cnt_sel    (lane_cnt_sel),
        .cnt_value  (lane_cnt_value[32*7 +: 32])
    );

    logic               port_moved;

    // ------------------------------------------------------------------------
    // Merge, remap and primitive blocks
    // ------------------------------------------------------------------------
    vcp_front u_front (
        .clk               (clk_core_root),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .lane_valid        (tri_valid),
        .lane_data         (tri_data),
        .lane_ready        (tri_ready),
        .lane_reset        (tri_reset),
        .ctl_enable        (ctl_enable),
        .ctl_restart       (ctl_restart),
        .ctl_lane_mask     (ctl_lane_mask),
        .ctl_idle_limit    (ctl_idle_limit),
        .ctl_beats_m1      (ctl_beats_m1),
        .port_moved        (port_moved),
        .front_halted      (front_halted),
        .front_window_open (front_window_open),
        .front_window      (front_window),
        .front_idle        (front_idle),
        .front_aborted     (front_aborted),
        .front_lane_reset  (front_lane_reset),
        .win_open          (win_open),
        .vid_valid         (vid_valid),
        .vid_ready         (vid_ready),
        .vid_kind          (vid_kind),
        .vid_index         (vid_index),
        .vid_id            (vid_id),
        .vid_window        (vid_window),
        .vid_bank          (vid_bank),
        .vid_beats_m1      (vid_beats_m1),
        .vid_count         (vid_count),
        .bank_free         (bank_free),
        .pblk_valid        (pblk_valid),
        .pblk_ready        (pblk_ready),
        .pblk_count        (pblk_count),
        .pblk_number       (pblk_number),
        .pblk_window       (pblk_window),
        .pblk_last         (pblk_last),
        .pblk_urgent       (pblk_urgent),
        .pbeat_valid       (pbeat_valid),
        .pbeat_credit      (pbeat_credit),
        .pbeat_data        (pbeat_data),
        .pbeat_last        (pbeat_last)
    );

    // ------------------------------------------------------------------------
    // Fetch, vertex blocks, AXI writer and registers
    // ------------------------------------------------------------------------
    vcp_writer u_writer (
        .clk_core          (clk_core_root),
        .clk_cfg           (clk_cfg_root),
        .core_rst_n        (core_rst_n),
        .cfg_rst_n         (cfg_rst_n),
        .scan_en           (scan_en),
        .vfetch_valid      (vfetch_valid),
        .vfetch_ready      (vfetch_ready),
        .vfetch_id         (vfetch_id),
        .vfetch_tag        (vfetch_tag),
        .attr_valid        (attr_valid),
        .attr_ready        (attr_ready),
        .attr_tag          (attr_tag),
        .attr_beat         (attr_beat),
        .attr_data         (attr_data),
        .pb_awvalid        (pb_awvalid),
        .pb_awready        (pb_awready),
        .pb_awaddr         (pb_awaddr),
        .pb_awlen          (pb_awlen),
        .pb_wvalid         (pb_wvalid),
        .pb_wready         (pb_wready),
        .pb_wdata          (pb_wdata),
        .pb_wlast          (pb_wlast),
        .pb_bvalid         (pb_bvalid),
        .pb_bready         (pb_bready),
        .pb_bresp          (pb_bresp),
        .tdesc_valid       (tdesc_valid),
        .tdesc_ready       (tdesc_ready),
        .tdesc_data        (tdesc_data),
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
        .lane_reset        (tri_reset),
        .ctl_enable        (ctl_enable),
        .ctl_restart       (ctl_restart),
        .ctl_lane_mask     (ctl_lane_mask),
        .ctl_idle_limit    (ctl_idle_limit),
        .ctl_beats_m1      (ctl_beats_m1),
        .front_halted      (front_halted),
        .front_window_open (front_window_open),
        .front_window      (front_window),
        .front_idle        (front_idle),
        .front_aborted     (front_aborted),
        .front_lane_reset  (front_lane_reset),
        .win_open          (win_open),
        .vid_valid         (vid_valid),
        .vid_ready         (vid_ready),
        .vid_kind          (vid_kind),
        .vid_index         (vid_index),
        .vid_id            (vid_id),
        .vid_window        (vid_window),
        .vid_bank          (vid_bank),
        .vid_beats_m1      (vid_beats_m1),
        .vid_count         (vid_count),
        .bank_free         (bank_free),
        .pblk_valid        (pblk_valid),
        .pblk_ready        (pblk_ready),
        .pblk_count        (pblk_count),
        .pblk_number       (pblk_number),
        .pblk_window       (pblk_window),
        .pblk_last         (pblk_last),
        .pblk_urgent       (pblk_urgent),
        .pbeat_valid       (pbeat_valid),
        .pbeat_credit      (pbeat_credit),
        .pbeat_data        (pbeat_data),
        .pbeat_last        (pbeat_last),
        .port_moved        (port_moved)
    );
endmodule
