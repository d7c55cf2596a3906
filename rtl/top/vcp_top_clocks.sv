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
    logic divider_run;
    logic divider_q;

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

    // The divider stops only while both resets are asserted (power-on), so
    // that either domain alone can be reset with the other still clocked.
    assign divider_rst_async_n = rst_core_n_port | rst_cfg_n_port;

    vcp_reset_sync u_reset_divider (
        .clk         (clk_core_root),
        .rst_async_n (divider_rst_async_n),
        .scan_mode   (scan_mode),
        .rst_n       (divider_rst_n)
    );

    // clk_cfg divider, non-scan
    always_ff @(posedge clk_core_root) begin
        divider_run <= divider_rst_n;
        divider_q <= ~divider_q & divider_run;
    end

    // Phase of the next clk_core cycle, from the divider's next state
    always_ff @(posedge clk_core_root) begin
        lite_phase <= divider_rst_n & (divider_q | ~divider_run);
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
        .rst_n       (cfg_rst_n)
    );

endmodule
