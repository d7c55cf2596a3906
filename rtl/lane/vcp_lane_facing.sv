// ============================================================================
// vcp_lane_facing.sv  Exact signed area over two stages
// ============================================================================

module vcp_lane_facing (
    input  logic               stage2_clock,
    input  logic               stage3_clock,
    input  logic signed [24:0] dx1,
    input  logic signed [24:0] dy1,
    input  logic signed [24:0] dx2,
    input  logic signed [24:0] dy2,
    output logic               area_positive,
    output logic               area_negative
);

    // A = dx1 * dy2 - dx2 * dy1. The second operand of each 25x25 product is
    // cut at bits 9 and 17, so stage 2 holds six 25x9 products and stage 3
    // sums them.
    logic signed [33:0] product1_low;
    logic signed [32:0] product1_middle;
    logic signed [31:0] product1_high;
    logic signed [33:0] product2_low;
    logic signed [32:0] product2_middle;
    logic signed [31:0] product2_high;
    logic signed [49:0] area;

    // Partial products
    always_ff @(posedge stage2_clock) begin
        product1_low    <= dx1 * $signed({1'b0, dy2[8:0]});
        product1_middle <= dx1 * $signed({1'b0, dy2[16:9]});
        product1_high   <= dx1 * $signed(dy2[24:17]);
        product2_low    <= dx2 * $signed({1'b0, dy1[8:0]});
        product2_middle <= dx2 * $signed({1'b0, dy1[16:9]});
        product2_high   <= dx2 * $signed(dy1[24:17]);
    end

    // Sum and sign
    assign area = 50'(product1_low)
                + (50'(product1_middle) <<< 9)
                + (50'(product1_high) <<< 17)
                - 50'(product2_low)
                - (50'(product2_middle) <<< 9)
                - (50'(product2_high) <<< 17);

    always_ff @(posedge stage3_clock) begin
        area_positive <= ~area[49] & (area != '0);
        area_negative <= area[49];
    end

endmodule
