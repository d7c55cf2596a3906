// ============================================================================
// vcp_top_clocks.sv  Top clock roots, clk_cfg divider and resets
// ============================================================================

module vcp_top_clocks (
    input  logic clk_core_port,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic rst_core_n_port,
    input  logic rst_cfg_n_port,
    output logic clk_core_root,
    output logic clk_cfg_root,
    output logic core_rst_n,
    output logic cfg_rst_n,
    output logic lite_phase
);

    logic divider_rst_async_n;
    logic divider_rst_n;
    logic divider_released;
    logic divider_load;
    logic divider_next;
    logic divider_q;
    logic cfg_sync_rst_n;

    // clk_core root
    vcp_clock_mux u_mux_core (
        .clk_func    (clk_core_port),
        .clk_scan    (scan_clk),
        .select_scan (scan_mode),
        .clk_out     (clk_core_root)
    );

    vcp_reset_sync u_reset_core (
        .clk         (clk_core_root),
        .rst_async_n (rst_core_n_port),
        .scan_mode   (scan_mode),
        .rst_n       (core_rst_n)
    );

    // Power-on reset, both resets asserted
    assign divider_rst_async_n = rst_core_n_port | rst_cfg_n_port;

    vcp_reset_sync u_reset_divider (
        .clk         (clk_core_root),
        .rst_async_n (divider_rst_async_n),
        .scan_mode   (scan_mode),
        .rst_n       (divider_rst_n)
    );

    // The divider keeps running through every reset, so that clk_cfg clocks
    // its own reset in. It is set for one clk_core cycle as the power-on
    // reset ends, which gives it a known start in a four-state simulation.
    always_ff @(posedge clk_core_root) begin
        divider_released <= divider_rst_n;
        divider_load <= divider_rst_n & ~divider_released;
    end

    assign divider_next = ~divider_q | divider_load;

    // clk_cfg divider, non-scan
    always_ff @(posedge clk_core_root) begin
        divider_q <= divider_next;
    end

    // Phase of the next clk_core cycle, from the divider's next state
    always_ff @(posedge clk_core_root) begin
        lite_phase <= ~divider_next;
    end

    // clk_cfg root
    vcp_clock_mux u_mux_cfg (
        .clk_func    (divider_q),
        .clk_scan    (scan_clk),
        .select_scan (scan_mode),
        .clk_out     (clk_cfg_root)
    );

    vcp_reset_sync u_reset_cfg (
        .clk         (clk_cfg_root),
        .rst_async_n (rst_cfg_n_port),
        .scan_mode   (scan_mode),
        .rst_n       (cfg_sync_rst_n)
    );

    // At power-on lite_phase holds its start value up to the first clk_core
    // edge, so it can mark a clk_cfg edge that never happened. The power-on
    // reset therefore also reaches the clk_cfg registers from the clk_core
    // side, one clk_cfg edge sooner, which closes the port by the fourth edge
    // that lite_phase marks.
    assign cfg_rst_n = cfg_sync_rst_n & divider_rst_n;

endmodule
