// ============================================================================
// vcp_top_tb_if.sv  Bench interfaces of the top
// ============================================================================

`timescale 1ns / 1ps

interface vcp_link_if (input logic clk);
    logic         valid;
    logic         ready;
    logic [111:0] data;
    event         drive;
endinterface

interface vcp_core_if (input logic clk);
    // varying fetch and attribute return
    logic         vfetch_valid;
    logic         vfetch_ready;
    logic [31:0]  vfetch_id;
    logic [12:0]  vfetch_tag;
    logic         attr_valid;
    logic         attr_ready;
    logic [12:0]  attr_tag;
    logic [1:0]   attr_beat;
    logic [255:0] attr_data;

    // AXI4 write
    logic         pb_awvalid;
    logic         pb_awready;
    logic [39:0]  pb_awaddr;
    logic [7:0]   pb_awlen;
    logic         pb_wvalid;
    logic         pb_wready;
    logic [255:0] pb_wdata;
    logic         pb_wlast;
    logic         pb_bvalid;
    logic         pb_bready;
    logic [1:0]   pb_bresp;

    // tiler descriptor
    logic         tdesc_valid;
    logic         tdesc_ready;
    logic [58:0]  tdesc_data;

    // AXI4-Lite, driven on clk_core edges that lite_phase marks
    logic         lite_awvalid;
    logic         lite_awready;
    logic [11:0]  lite_awaddr;
    logic         lite_wvalid;
    logic         lite_wready;
    logic [31:0]  lite_wdata;
    logic [3:0]   lite_wstrb;
    logic         lite_bvalid;
    logic         lite_bready;
    logic [1:0]   lite_bresp;
    logic         lite_arvalid;
    logic         lite_arready;
    logic [11:0]  lite_araddr;
    logic         lite_rvalid;
    logic         lite_rready;
    logic [31:0]  lite_rdata;
    logic [1:0]   lite_rresp;
    logic         lite_phase;
    event         drive;
endinterface

interface vcp_ctrl_if (input logic clk);
    logic       rst_core_n = 1'b1;
    logic       rst_cfg_n = 1'b1;
    logic [7:0] rst_sc_n = '1;
    bit         sc_run[8] = '{default: 1'b1};
    real        sc_ns[8] = '{default: 0.8};
    int         sc_div[8] = '{default: 0};
    bit         sc_join;
    bit         scan_run;
    real        core_ns = 0.9375;
    event       rst_change;
endinterface
