// ============================================================================
// vcp_lane_coverage.sv  Sample coverage: box test and edge test
// ============================================================================

module vcp_lane_coverage (
    input  logic                  stage2_clock,
    input  logic                  stage3_clock,
    input  logic [23:0]           x_min,
    input  logic [23:0]           x_max,
    input  logic [23:0]           y_min,
    input  logic [23:0]           y_max,
    input  logic [2:0][9:0]       edge_dx,
    input  logic [2:0][9:0]       edge_dy,
    input  logic [2:0][8:0]       base_x,
    input  logic [2:0][8:0]       base_y,
    input  logic [1:0]            samples,
    input  logic [31:0]           pattern,
    input  logic [3:0][4:0]       candidate_x,
    input  logic [3:0][4:0]       candidate_y,
    output logic                  exact,
    output logic                  box_hit,
    output logic [3:0]            pass_positive,
    output logic [3:0]            pass_negative
);

    // ------------------------------------------------------------------------
    // Stage 2: box test, candidates and products
    // ------------------------------------------------------------------------
    logic             one_sample;
    logic [3:0]       sample_on;
    logic [3:0]       candidate_on;
    logic [15:0]      span_x;
    logic [15:0]      span_y;
    logic [8:0]       reach_x;
    logic [8:0]       reach_y;
    logic [7:0]       start_x;
    logic [7:0]       start_y;
    logic [3:0]       holds_x;
    logic [3:0]       holds_y;
    logic [3:0][7:0]  column;
    logic [3:0][7:0]  row;
    logic [3:0][8:0]  position_x;
    logic [3:0][8:0]  position_y;
    logic [3:0]       in_box;

    logic [2:0][18:0]      base_product_x;
    logic [2:0][18:0]      base_product_y;
    logic [2:0][3:0][15:0] step_term;
    logic [3:0]            in_box_stage2;
    logic                  exact_stage2;
    logic                  box_hit_stage2;

    // Sample count 1, 2 or 4. With one sample the candidates are sample 0 of
    // four pixels, else the samples of one pixel.
    assign one_sample   = samples == 2'd0;
    assign sample_on    = {samples[1], samples[1], ~one_sample, 1'b1};
    assign candidate_on = sample_on | {4{one_sample}};

    // Box extent above the first box pixel, exact while a span is 0 or 1
    assign span_x  = x_max[23:8] - x_min[23:8];
    assign span_y  = y_max[23:8] - y_min[23:8];
    assign reach_x = {span_x[0], x_max[7:0]};
    assign reach_y = {span_y[0], y_max[7:0]};
    assign start_x = x_min[7:0];
    assign start_y = y_min[7:0];

    // Box test: a sample column lies in [x_min, x_max] when the first one at
    // or after x_min is not beyond x_max. Spans of two pixels or more hold
    // every sample.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            column[i]  = {pattern[8*i +: 4], 4'b0000};
            row[i]     = {pattern[8*i+4 +: 4], 4'b0000};
            holds_x[i] = (span_x > 16'd1)
                       | ((start_x <= column[i]) ? (reach_x >= {1'b0, column[i]})
                                                  : (reach_x[8] & (reach_x[7:0] >= column[i])));
            holds_y[i] = (span_y > 16'd1)
                       | ((start_y <= row[i]) ? (reach_y >= {1'b0, row[i]})
                                               : (reach_y[8] & (reach_y[7:0] >= row[i])));
        end
    end

    // Candidates in 1/16 pixel from the first box pixel
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            position_x[c] = {candidate_x[c], 4'b0000};
            position_y[c] = {candidate_y[c], 4'b0000};
            in_box[c]     = candidate_on[c]
                          & (position_x[c] >= {1'b0, start_x}) & (position_x[c] <= reach_x)
                          & (position_y[c] >= {1'b0, start_y}) & (position_y[c] <= reach_y);
        end
    end

    // E = dx * (py - yb) - dy * (px - xb) splits into a term of the base
    // vertex against the first box pixel and a term of the candidate offset
    always_ff @(posedge stage2_clock) begin
        for (int k = 0; k < 3; k++) begin
            base_product_x[k] <= $signed(edge_dy[k]) * $signed({1'b0, base_x[k]});
            base_product_y[k] <= $signed(edge_dx[k]) * $signed({1'b0, base_y[k]});
            for (int c = 0; c < 4; c++) begin
                step_term[k][c] <= $signed(edge_dx[k]) * $signed({1'b0, candidate_y[c]})
                                 - $signed(edge_dy[k]) * $signed({1'b0, candidate_x[c]});
            end
        end
        in_box_stage2  <= in_box;
        box_hit_stage2 <= |(sample_on & holds_x & holds_y);
        exact_stage2   <= one_sample ? (span_x <= 16'd1) & (span_y <= 16'd1)
                                     : (span_x == 16'd0) & (span_y == 16'd0);
    end

    // ------------------------------------------------------------------------
    // Stage 3: edge signs
    // ------------------------------------------------------------------------
    logic [2:0][3:0][20:0] edge_value;
    logic [2:0][3:0][20:0] edge_less_one;
    logic [2:0][3:0]       at_least_zero;
    logic [2:0][3:0]       at_most_zero;

    // E <= 0 is taken as E - 1 < 0, with -y - 1 = ~y, to spare a zero test
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            for (int c = 0; c < 4; c++) begin
                edge_value[k][c]    = 21'($signed(base_product_x[k]))
                                    - 21'($signed(base_product_y[k]))
                                    + 21'($signed({step_term[k][c], 4'b0000}));
                edge_less_one[k][c] = 21'($signed(base_product_x[k]))
                                    + ~21'($signed(base_product_y[k]))
                                    + 21'($signed({step_term[k][c], 4'b0000}));
                at_least_zero[k][c] = ~edge_value[k][c][20];
                at_most_zero[k][c]  = edge_less_one[k][c][20];
            end
        end
    end

    // Edge 2 runs from vertex 0 to vertex 2, so its sign is reversed
    always_ff @(posedge stage3_clock) begin
        pass_positive <= in_box_stage2 & at_least_zero[0] & at_least_zero[1] & at_most_zero[2];
        pass_negative <= in_box_stage2 & at_most_zero[0] & at_most_zero[1] & at_least_zero[2];
        exact         <= exact_stage2;
        box_hit       <= box_hit_stage2;
    end

endmodule
