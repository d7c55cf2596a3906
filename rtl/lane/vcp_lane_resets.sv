// ============================================================================
// vcp_lane_resets.sv  Lane reset synchronizers and crossing reset
// ============================================================================

module vcp_lane_resets (
    input  logic clk_sc,
    input  logic clk_core,
    input  logic rst_sc_n,
    input  logic rst_core_n,
    input  logic scan_mode,
    output logic sc_reset_n,
    output logic sc_active,
    output logic sc_clear_n,
    output logic core_reset_n,
    output logic core_active,
    output logic core_clear_n
);

    logic both_async_n;
    logic sc_both_n;
    logic core_both_n;
    logic sc_request;
    logic sc_acknowledge;
    logic sc_hold;
    logic core_request;
    logic core_acknowledge;
    logic core_hold;

    // Own resets
    vcp_reset_sync u_reset_sc (
        .clk         (clk_sc),
        .rst_async_n (rst_sc_n),
        .scan_mode   (scan_mode),
        .rst_n       (sc_reset_n)
    );

    vcp_reset_sync u_reset_core (
        .clk         (clk_core),
        .rst_async_n (rst_core_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_reset_n)
    );

    // Both ports low: the power-up reset of the handshake itself
    assign both_async_n = rst_sc_n | rst_core_n;

    vcp_reset_sync u_both_sc (
        .clk         (clk_sc),
        .rst_async_n (both_async_n),
        .scan_mode   (scan_mode),
        .rst_n       (sc_both_n)
    );

    vcp_reset_sync u_both_core (
        .clk         (clk_core),
        .rst_async_n (both_async_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_both_n)
    );

    // Handshake sides
    vcp_lane_reset_handshake u_side_sc (
        .clk                 (clk_sc),
        .own_reset_n         (sc_reset_n),
        .both_reset_n        (sc_both_n),
        .partner_request     (core_request),
        .partner_acknowledge (core_acknowledge),
        .partner_hold        (core_hold),
        .request             (sc_request),
        .acknowledge         (sc_acknowledge),
        .hold                (sc_hold),
        .active              (sc_active),
        .clear_n             (sc_clear_n)
    );

    vcp_lane_reset_handshake u_side_core (
        .clk                 (clk_core),
        .own_reset_n         (core_reset_n),
        .both_reset_n        (core_both_n),
        .partner_request     (sc_request),
        .partner_acknowledge (sc_acknowledge),
        .partner_hold        (sc_hold),
        .request             (core_request),
        .acknowledge         (core_acknowledge),
        .hold                (core_hold),
        .active              (core_active),
        .clear_n             (core_clear_n)
    );

endmodule
