// ============================================================================
// vcp_lane_reset_handshake.sv  One side of the crossing reset handshake
// ============================================================================

module vcp_lane_reset_handshake (
    input  logic clk,
    input  logic own_reset_n,
    input  logic both_reset_n,
    input  logic partner_request,
    input  logic partner_acknowledge,
    input  logic partner_hold,
    output logic request,
    output logic acknowledge,
    output logic hold,
    output logic active,
    output logic clear_n
);

    logic partner_request_sync;
    logic partner_acknowledge_sync;
    logic partner_hold_sync;
    logic need;
    logic was_pending;
    logic pending;
    logic serve;
    logic issue;
    logic served;
    logic completed;
    logic hold_next;

    // Partner status, cleared only when both ports reset
    vcp_sync #(
        .WIDTH (3)
    ) u_sync (
        .clk   (clk),
        .rst_n (both_reset_n),
        .d     ({partner_request, partner_acknowledge, partner_hold}),
        .q     ({partner_request_sync, partner_acknowledge_sync, partner_hold_sync})
    );

    // Request and acknowledge are toggles that a single-side reset leaves
    // alone. An echo then always answers the request that is outstanding,
    // and a pointer is cleared only while both sides hold their crossings.
    assign pending   = request ^ partner_acknowledge_sync;
    assign serve     = partner_request_sync ^ acknowledge;
    assign issue     = need & own_reset_n & ~pending;
    assign served    = serve & hold;
    assign completed = was_pending & ~pending;
    assign hold_next = ~own_reset_n | need | pending | serve;

    always_ff @(posedge clk) begin
        if (!both_reset_n) begin
            need        <= 1'b1;
            request     <= 1'b0;
            acknowledge <= 1'b0;
            was_pending <= 1'b0;
            hold        <= 1'b1;
            active      <= 1'b0;
        end else begin
            need        <= ~own_reset_n | (need & ~issue);
            request     <= request ^ issue;
            was_pending <= pending;
            hold        <= hold_next;
            active      <= ~hold_next & ~partner_hold_sync;
            if (served) begin
                acknowledge <= partner_request_sync;
            end
        end
    end

    // The pointers are cleared by the handshake alone, never by the reset of
    // both ports. That reset reaches the two clocks at different edges, so a
    // side cleared by it could be seen by a partner that still moves records.
    assign clear_n = ~served & ~completed;

endmodule
