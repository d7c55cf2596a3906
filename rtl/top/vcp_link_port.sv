// ============================================================================
// vcp_link_port.sv  Shader link slice on its own clk_sc root
// ============================================================================

module vcp_link_port (
    input  logic         clk_sc,
    input  logic         scan_clk,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic         rst_sc_n,
    input  logic         scan_in,
    output logic         scan_out,
    input  logic         vtx_valid,
    input  logic [111:0] vtx_data,
    output logic         vtx_ready,
    output logic         lane_valid,
    output logic [111:0] lane_data,
    input  logic         lane_ready
);

    logic         sc_clock;
    logic         sc_reset_n;
    logic         active;
    logic         second_valid;
    logic [111:0] second_data;
    logic         accept;
    logic         handed;
    logic         main_free;
    logic         main_load;
    logic         second_load;
    logic         main_valid_next;
    logic         second_valid_next;
    logic         main_clock;
    logic         second_clock;

    // ------------------------------------------------------------------------
    // Clock root, reset and scan
    // ------------------------------------------------------------------------
    vcp_clock_mux u_mux (
        .clk_func    (clk_sc),
        .clk_scan    (scan_clk),
        .select_scan (scan_mode),
        .clk_out     (sc_clock)
    );

    vcp_reset_sync u_reset (
        .clk         (sc_clock),
        .rst_async_n (rst_sc_n),
        .scan_mode   (scan_mode),
        .rst_n       (sc_reset_n)
    );

    // The layout threads the slice's scan flip-flops ahead of this latch.
    vcp_lockup u_lockup (
        .clk (sc_clock),
        .d   (scan_in),
        .q   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Two-entry slice
    // ------------------------------------------------------------------------
    // Transfers
    assign accept      = vtx_valid & vtx_ready;
    assign handed      = lane_valid & lane_ready;
    assign main_free   = ~lane_valid | handed;
    assign main_load   = main_free & (second_valid | accept);
    assign second_load = accept & ~main_free;

    assign main_valid_next   = main_free ? (second_valid | accept) : 1'b1;
    assign second_valid_next = ~main_free & (second_valid | accept);

    // Entry control
    always_ff @(posedge sc_clock) begin
        if (!sc_reset_n) begin
            lane_valid   <= 1'b0;
            second_valid <= 1'b0;
            active       <= 1'b0;
        end else begin
            lane_valid   <= main_valid_next;
            second_valid <= second_valid_next;
            active       <= 1'b1;
        end
    end

    // vtx_ready is reset from active, one edge behind the entries, so that
    // it falls after the fourth clk_sc edge of a reset as the lane's does.
    always_ff @(posedge sc_clock) begin
        if (!active) begin
            vtx_ready <= 1'b0;
        end else begin
            vtx_ready <= lane_ready & ~second_valid_next;
        end
    end

    // Entry data, each on a gated clock
    vcp_icg u_icg_main (
        .clk         (sc_clock),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (main_clock)
    );

    vcp_icg u_icg_second (
        .clk         (sc_clock),
        .enable      (second_load),
        .test_enable (scan_en),
        .gated_clk   (second_clock)
    );

    always_ff @(posedge main_clock) begin
        lane_data <= second_valid ? second_data : vtx_data;
    end

    always_ff @(posedge second_clock) begin
        second_data <= vtx_data;
    end

endmodule
