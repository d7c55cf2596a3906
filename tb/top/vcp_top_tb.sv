// ============================================================================
// vcp_top_tb.sv  Self-checking testbench of vcp_top
// ============================================================================

`timescale 1ns / 1ps

module vcp_top_tb;

    import vcp_top_tb_model_pkg::*;
    import vcp_top_tb_env_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    real        core_ns = 0.9375;
    logic       clk_core = 1'b0;
    logic [7:0] clk_sc = '0;
    logic       scan_clk = 1'b0;

    // The resets start high and fall just after time 0, so that flip-flops
    // with an asynchronous reset see a falling edge.
    logic       rst_core_n = 1'b1;
    logic       rst_cfg_n = 1'b1;
    logic [7:0] rst_sc_n = '1;

    vcp_ctrl_if ctrl (clk_core);

    // the runs set the resets through ctrl, the ports are driven from here
    always @(ctrl.rst_change) begin
        rst_core_n = ctrl.rst_core_n;
        rst_cfg_n  = ctrl.rst_cfg_n;
        rst_sc_n   = ctrl.rst_sc_n;
    end

    // Edges fall on the nearest picosecond of their exact times, so that
    // the period averages exactly core_ns (0.9375 ns alternates 937 and
    // 938 ps) and the stated shader clocks keep a fixed phase to it.
    initial begin
        real edge_ns;
        void'($value$plusargs("period_ns=%f", core_ns));
        ctrl.core_ns = core_ns;
        edge_ns = 0.0;
        forever begin
            edge_ns += core_ns / 2.0;
            #(edge_ns - $realtime) clk_core = ~clk_core;
        end
    end

    // A shader clock with sc_div set rises 0.2 ns after every sc_div-th
    // clk_core edge and stays high for half a clk_core period, so that
    // records reach the merge at a fixed cycle.
    for (genvar i = 0; i < 8; i++) begin : g_sc
        initial begin
            #(0.037 + 0.071 * i);
            forever begin
                if (ctrl.sc_div[i] > 0) begin
                    repeat (ctrl.sc_div[i]) @(posedge clk_core);
                    #0.2 clk_sc[i] = 1'b1;
                    #(core_ns / 2.0) clk_sc[i] = 1'b0;
                end else if (ctrl.sc_join && i > 0) begin
                    @(clk_sc[0]);
                    clk_sc[i] = clk_sc[0];
                end else begin
                    if (ctrl.sc_run[i]) clk_sc[i] = ~clk_sc[i];
                    #(ctrl.sc_ns[i] / 2.0);
                end
            end
        end
    end

    // scan_clk runs at 10 ns where a run asks for it. scan_mode stays 0, so
    // no flip-flop takes it.
    initial forever begin
        #5.0;
        if (ctrl.scan_run) scan_clk = ~scan_clk;
    end

    always @(negedge clk_core) cycle++;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic [7:0]   scan_out;

    vcp_core_if core_if (clk_core);

    // Inputs are copied from the interfaces when a driver signals a change,
    // outputs tie straight to them.
    logic [7:0]   vtx_valid = '0;
    logic [111:0] vtx_data [8] = '{default: '0};

    for (genvar i = 0; i < 8; i++) begin : g_link
        vcp_link_if u_if (clk_sc[i]);
        always @(u_if.drive) begin
            vtx_valid[i] = u_if.valid;
            vtx_data[i]  = u_if.data;
        end
    end

    logic         vfetch_ready = 1'b0;
    logic         attr_valid = 1'b0;
    logic [12:0]  attr_tag = '0;
    logic [1:0]   attr_beat = '0;
    logic [255:0] attr_data = '0;
    logic         pb_awready = 1'b0;
    logic         pb_wready = 1'b0;
    logic         pb_bvalid = 1'b0;
    logic [1:0]   pb_bresp = '0;
    logic         tdesc_ready = 1'b0;
    logic         lite_awvalid = 1'b0;
    logic [11:0]  lite_awaddr = '0;
    logic         lite_wvalid = 1'b0;
    logic [31:0]  lite_wdata = '0;
    logic [3:0]   lite_wstrb = '0;
    logic         lite_bready = 1'b0;
    logic         lite_arvalid = 1'b0;
    logic [11:0]  lite_araddr = '0;
    logic         lite_rready = 1'b0;

    always @(core_if.drive) begin
        vfetch_ready = core_if.vfetch_ready;
        attr_valid   = core_if.attr_valid;
        attr_tag     = core_if.attr_tag;
        attr_beat    = core_if.attr_beat;
        attr_data    = core_if.attr_data;
        pb_awready   = core_if.pb_awready;
        pb_wready    = core_if.pb_wready;
        pb_bvalid    = core_if.pb_bvalid;
        pb_bresp     = core_if.pb_bresp;
        tdesc_ready  = core_if.tdesc_ready;
        lite_awvalid = core_if.lite_awvalid;
        lite_awaddr  = core_if.lite_awaddr;
        lite_wvalid  = core_if.lite_wvalid;
        lite_wdata   = core_if.lite_wdata;
        lite_wstrb   = core_if.lite_wstrb;
        lite_bready  = core_if.lite_bready;
        lite_arvalid = core_if.lite_arvalid;
        lite_araddr  = core_if.lite_araddr;
        lite_rready  = core_if.lite_rready;
    end

    vcp_top dut (
        .clk_core     (clk_core),
        .scan_clk     (scan_clk),
        .rst_core_n   (rst_core_n),
        .rst_cfg_n    (rst_cfg_n),
        .clk_sc0      (clk_sc[0]),
        .clk_sc1      (clk_sc[1]),
        .clk_sc2      (clk_sc[2]),
        .clk_sc3      (clk_sc[3]),
        .clk_sc4      (clk_sc[4]),
        .clk_sc5      (clk_sc[5]),
        .clk_sc6      (clk_sc[6]),
        .clk_sc7      (clk_sc[7]),
        .rst_sc0_n    (rst_sc_n[0]),
        .rst_sc1_n    (rst_sc_n[1]),
        .rst_sc2_n    (rst_sc_n[2]),
        .rst_sc3_n    (rst_sc_n[3]),
        .rst_sc4_n    (rst_sc_n[4]),
        .rst_sc5_n    (rst_sc_n[5]),
        .rst_sc6_n    (rst_sc_n[6]),
        .rst_sc7_n    (rst_sc_n[7]),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (8'h00),
        .scan_out     (scan_out),
        .vtx0_valid   (vtx_valid[0]),
        .vtx0_ready   (g_link[0].u_if.ready),
        .vtx0_data    (vtx_data[0]),
        .vtx1_valid   (vtx_valid[1]),
        .vtx1_ready   (g_link[1].u_if.ready),
        .vtx1_data    (vtx_data[1]),
        .vtx2_valid   (vtx_valid[2]),
        .vtx2_ready   (g_link[2].u_if.ready),
        .vtx2_data    (vtx_data[2]),
        .vtx3_valid   (vtx_valid[3]),
        .vtx3_ready   (g_link[3].u_if.ready),
        .vtx3_data    (vtx_data[3]),
        .vtx4_valid   (vtx_valid[4]),
        .vtx4_ready   (g_link[4].u_if.ready),
        .vtx4_data    (vtx_data[4]),
        .vtx5_valid   (vtx_valid[5]),
        .vtx5_ready   (g_link[5].u_if.ready),
        .vtx5_data    (vtx_data[5]),
        .vtx6_valid   (vtx_valid[6]),
        .vtx6_ready   (g_link[6].u_if.ready),
        .vtx6_data    (vtx_data[6]),
        .vtx7_valid   (vtx_valid[7]),
        .vtx7_ready   (g_link[7].u_if.ready),
        .vtx7_data    (vtx_data[7]),
        .vfetch_valid (core_if.vfetch_valid),
        .vfetch_ready (vfetch_ready),
        .vfetch_id    (core_if.vfetch_id),
        .vfetch_tag   (core_if.vfetch_tag),
        .attr_valid   (attr_valid),
        .attr_ready   (core_if.attr_ready),
        .attr_tag     (attr_tag),
        .attr_beat    (attr_beat),
        .attr_data    (attr_data),
        .pb_awvalid   (core_if.pb_awvalid),
        .pb_awready   (pb_awready),
        .pb_awaddr    (core_if.pb_awaddr),
        .pb_awlen     (core_if.pb_awlen),
        .pb_wvalid    (core_if.pb_wvalid),
        .pb_wready    (pb_wready),
        .pb_wdata     (core_if.pb_wdata),
        .pb_wlast     (core_if.pb_wlast),
        .pb_bvalid    (pb_bvalid),
        .pb_bready    (core_if.pb_bready),
        .pb_bresp     (pb_bresp),
        .tdesc_valid  (core_if.tdesc_valid),
        .tdesc_ready  (tdesc_ready),
        .tdesc_data   (core_if.tdesc_data),
        .lite_awvalid (lite_awvalid),
        .lite_awready (core_if.lite_awready),
        .lite_awaddr  (lite_awaddr),
        .lite_wvalid  (lite_wvalid),
        .lite_wready  (core_if.lite_wready),
        .lite_wdata   (lite_wdata),
        .lite_wstrb   (lite_wstrb),
        .lite_bvalid  (core_if.lite_bvalid),
        .lite_bready  (lite_bready),
        .lite_bresp   (core_if.lite_bresp),
        .lite_arvalid (lite_arvalid),
        .lite_arready (core_if.lite_arready),
        .lite_araddr  (lite_araddr),
        .lite_rvalid  (core_if.lite_rvalid),
        .lite_rready  (lite_rready),
        .lite_rdata   (core_if.lite_rdata),
        .lite_rresp   (core_if.lite_rresp),
        .lite_phase   (core_if.lite_phase)
    );

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    tb_env env;

    // The agents and watchers step at the clock edges from here. A wait
    // inside a class costs the simulator an evaluation in every time step,
    // so only the runs themselves wait there.
    always @(posedge clk_core) if (env != null && env.started) env.mem.step();
    always @(posedge clk_core) if (env != null && env.started) env.partner.step();
    always @(posedge clk_core) if (env != null && env.started) env.sink.step();
    always @(posedge clk_core) if (env != null && env.started) env.lite.step();

    for (genvar i = 0; i < 8; i++) begin : g_step
        always @(posedge clk_sc[i]) if (env != null && env.started) env.link[i].step();
    end

    always @(posedge clk_core) if (env != null && env.started) env.tail_edge();
    always @(posedge clk_core) if (env != null && env.started) env.watchdog_edge();
    always @(negedge clk_core) if (env != null && env.started) env.trail_edge();
    always @(negedge clk_core) if (env != null && env.started) env.activity_edge();
    always @(ctrl.rst_change) if (env != null && env.started) env.reset_changed();

    initial begin
        for (int l = 0; l < 8; l++) ctrl.sc_ns[l] = 0.8 + 0.0006 * l;
        env = new(ctrl, core_if);
        env.link_vif[0] = g_link[0].u_if;
        env.link_vif[1] = g_link[1].u_if;
        env.link_vif[2] = g_link[2].u_if;
        env.link_vif[3] = g_link[3].u_if;
        env.link_vif[4] = g_link[4].u_if;
        env.link_vif[5] = g_link[5].u_if;
        env.link_vif[6] = g_link[6].u_if;
        env.link_vif[7] = g_link[7].u_if;
        env.run();
    end

endmodule
