// ============================================================================
// vcp_lane_cull.sv  Cull pipeline stages 1 to 3
// ============================================================================

module vcp_lane_cull (
    input  logic         clk,
    input  logic         test_enable,
    input  logic         rst_n,
    input  logic         advance,
    input  logic         item_valid,
    input  logic         item_triangle,
    input  logic         item_end,
    input  logic         item_abort,
    input  logic [93:0]  vertex0,
    input  logic [93:0]  vertex1,
    input  logic [93:0]  vertex2,
    input  logic [40:0]  config_word,
    output logic         valid,
    output logic         triangle,
    output logic         batch_end,
    output logic         aborted,
    output logic [95:0]  ids,
    output logic [27:0]  tiles,
    output logic [7:0]   depth,
    output logic         clip_hit,
    output logic [1:0]   cull_mode,
    output logic         front_cw,
    output logic         cover_enable,
    output logic         area_positive,
    output logic         area_negative,
    output logic         exact,
    output logic         box_hit,
    output logic [3:0]   pass_positive,
    output logic [3:0]   pass_negative
);

    // ------------------------------------------------------------------------
    // Item pipeline
    // ------------------------------------------------------------------------
    logic [2:1] stage_valid;
    logic [2:1] stage_triangle;
    logic [2:1] stage_end;
    logic [2:1] stage_abort;
    logic       stage1_clock;
    logic       stage2_clock;
    logic       stage3_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
            valid       <= 1'b0;
        end else if (advance) begin
            stage_valid <= {stage_valid[1], item_valid};
            valid       <= stage_valid[2];
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage_triangle <= {stage_triangle[1], item_triangle};
            stage_end      <= {stage_end[1], item_end};
            stage_abort    <= {stage_abort[1], item_abort};
            triangle       <= stage_triangle[2];
            batch_end      <= stage_end[2];
            aborted        <= stage_abort[2];
        end
    end

    // Triangle data moves only with a triangle
    vcp_icg u_icg_stage1 (
        .clk         (clk),
        .enable      (advance & item_valid & item_triangle),
        .test_enable (test_enable),
        .gated_clk   (stage1_clock)
    );

    vcp_icg u_icg_stage2 (
        .clk         (clk),
        .enable      (advance & stage_valid[1] & stage_triangle[1]),
        .test_enable (test_enable),
        .gated_clk   (stage2_clock)
    );

    vcp_icg u_icg_stage3 (
        .clk         (clk),
        .enable      (advance & stage_valid[2] & stage_triangle[2]),
        .test_enable (test_enable),
        .gated_clk   (stage3_clock)
    );

    // ------------------------------------------------------------------------
    // Stage 1: edges, box, depth and clip codes
    // ------------------------------------------------------------------------
    logic [2:0][23:0]   x;
    logic [2:0][23:0]   y;
    logic [2:0][7:0]    z;
    logic [2:0][5:0]    clip;
    logic [2:0][31:0]   id;
    logic               x0_below_x1;
    logic               x0_below_x2;
    logic               x1_below_x2;
    logic               y0_below_y1;
    logic               y0_below_y2;
    logic               y1_below_y2;
    logic [23:0]        x_low;
    logic [23:0]        x_high;
    logic [23:0]        y_low;
    logic [23:0]        y_high;
    logic [7:0]         z_low_first;
    logic [2:0][8:0]    base_x_next;
    logic [2:0][8:0]    base_y_next;
    logic [3:0][4:0]    candidate_x_next;
    logic [3:0][4:0]    candidate_y_next;

    logic signed [24:0] dx1;
    logic signed [24:0] dy1;
    logic signed [24:0] dx2;
    logic signed [24:0] dy2;
    logic [9:0]         dx12;
    logic [9:0]         dy12;
    logic [23:0]        x_min;
    logic [23:0]        x_max;
    logic [23:0]        y_min;
    logic [23:0]        y_max;
    logic [2:0][8:0]    base_x;
    logic [2:0][8:0]    base_y;
    logic [3:0][4:0]    candidate_x;
    logic [3:0][4:0]    candidate_y;
    logic [7:0]         depth_stage1;
    logic               clip_stage1;
    logic [95:0]        ids_stage1;
    logic [39:0]        config_stage1;

    assign {id[0], clip[0], z[0], y[0], x[0]} = vertex0;
    assign {id[1], clip[1], z[1], y[1], x[1]} = vertex1;
    assign {id[2], clip[2], z[2], y[2], x[2]} = vertex2;

    // Orderings
    assign x0_below_x1 = $signed(x[0]) < $signed(x[1]);
    assign x0_below_x2 = $signed(x[0]) < $signed(x[2]);
    assign x1_below_x2 = $signed(x[1]) < $signed(x[2]);
    assign y0_below_y1 = $signed(y[0]) < $signed(y[1]);
    assign y0_below_y2 = $signed(y[0]) < $signed(y[2]);
    assign y1_below_y2 = $signed(y[1]) < $signed(y[2]);

    assign x_low  = x0_below_x1 ? (x0_below_x2 ? x[0] : x[2]) : (x1_below_x2 ? x[1] : x[2]);
    assign x_high = x0_below_x1 ? (x1_below_x2 ? x[2] : x[1]) : (x0_below_x2 ? x[2] : x[0]);
    assign y_low  = y0_below_y1 ? (y0_below_y2 ? y[0] : y[2]) : (y1_below_y2 ? y[1] : y[2]);
    assign y_high = y0_below_y1 ? (y1_below_y2 ? y[2] : y[1]) : (y0_below_y2 ? y[2] : y[0]);

    // Vertex offsets from the first box pixel, exact while the box spans at
    // most two pixels, where they are 0 to 511
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            base_x_next[k] = {x[k][8] ^ x_low[8], x[k][7:0]};
            base_y_next[k] = {y[k][8] ^ y_low[8], y[k][7:0]};
        end
    end

    // Candidate offsets in 1/16 pixel: sample 0 of four pixels with one
    // sample, else the samples of one pixel
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            if (config_word[8:7] == 2'd0) begin
                candidate_x_next[c] = {c[0], config_word[12:9]};
                candidate_y_next[c] = {c[1], config_word[16:13]};
            end else begin
                candidate_x_next[c] = {1'b0, config_word[9+8*c +: 4]};
                candidate_y_next[c] = {1'b0, config_word[13+8*c +: 4]};
            end
        end
    end

    // The top byte of the nearest z is the least top byte
    assign z_low_first = (z[0] < z[1]) ? z[0] : z[1];

    always_ff @(posedge stage1_clock) begin
        dx1           <= $signed({x[1][23], x[1]}) - $signed({x[0][23], x[0]});
        dy1           <= $signed({y[1][23], y[1]}) - $signed({y[0][23], y[0]});
        dx2           <= $signed({x[2][23], x[2]}) - $signed({x[0][23], x[0]});
        dy2           <= $signed({y[2][23], y[2]}) - $signed({y[0][23], y[0]});
        dx12          <= x[2][9:0] - x[1][9:0];
        dy12          <= y[2][9:0] - y[1][9:0];
        x_min         <= x_low;
        x_max         <= x_high;
        y_min         <= y_low;
        y_max         <= y_high;
        base_x        <= base_x_next;
        base_y        <= base_y_next;
        depth_stage1  <= (z[2] < z_low_first) ? z[2] : z_low_first;
        clip_stage1   <= config_word[3] & (|(clip[0] & clip[1] & clip[2]));
        ids_stage1    <= {id[2], id[1], id[0]};
        // Pattern, samples, tile size, cover enable, front_cw, cull mode
        config_stage1 <= {config_word[40:4], config_word[2:0]};
        candidate_x   <= candidate_x_next;
        candidate_y   <= candidate_y_next;
    end

    // ------------------------------------------------------------------------
    // Stages 2 and 3: facing and coverage
    // ------------------------------------------------------------------------
    vcp_lane_facing u_facing (
        .stage2_clock  (stage2_clock),
        .stage3_clock  (stage3_clock),
        .dx1           (dx1),
        .dy1           (dy1),
        .dx2           (dx2),
        .dy2           (dy2),
        .area_positive (area_positive),
        .area_negative (area_negative)
    );

    vcp_lane_coverage u_coverage (
        .stage2_clock  (stage2_clock),
        .stage3_clock  (stage3_clock),
        .x_min         (x_min),
        .x_max         (x_max),
        .y_min         (y_min),
        .y_max         (y_max),
        .edge_dx       ({dx2[9:0], dx12, dx1[9:0]}),
        .edge_dy       ({dy2[9:0], dy12, dy1[9:0]}),
        .base_x        ({base_x[2], base_x[1], base_x[0]}),
        .base_y        ({base_y[2], base_y[1], base_y[0]}),
        .samples       (config_stage1[7:6]),
        .pattern       (config_stage1[39:8]),
        .candidate_x   (candidate_x),
        .candidate_y   (candidate_y),
        .exact         (exact),
        .box_hit       (box_hit),
        .pass_positive (pass_positive),
        .pass_negative (pass_negative)
    );

    // ------------------------------------------------------------------------
    // Stage 2: tile box
    // ------------------------------------------------------------------------
    logic [1:0]  tile_size;
    logic [27:0] tiles_next;
    logic [27:0] tiles_stage2;
    logic [7:0]  depth_stage2;
    logic        clip_stage2;
    logic [95:0] ids_stage2;
    logic [3:0]  decision_stage2;

    assign tile_size = config_stage1[5:4];

    function automatic logic [6:0] tile(input logic [23:0] coordinate, input logic [1:0] size);
        logic [12:0] shifted;
        shifted = 13'($signed(coordinate) >>> (5'd11 + 5'(size)));
        if (coordinate[23]) begin
            tile = 7'd0;
        end else if (|shifted[12:7]) begin
            tile = 7'd127;
        end else begin
            tile = shifted[6:0];
        end
    endfunction

    assign tiles_next = {tile(y_max, tile_size), tile(y_min, tile_size),
                         tile(x_max, tile_size), tile(x_min, tile_size)};

    always_ff @(posedge stage2_clock) begin
        tiles_stage2    <= tiles_next;
        depth_stage2    <= depth_stage1;
        clip_stage2     <= clip_stage1;
        ids_stage2      <= ids_stage1;
        decision_stage2 <= config_stage1[3:0];
    end

    always_ff @(posedge stage3_clock) begin
        tiles        <= tiles_stage2;
        depth        <= depth_stage2;
        clip_hit     <= clip_stage2;
        ids          <= ids_stage2;
        cover_enable <= decision_stage2[3];
        front_cw     <= decision_stage2[2];
        cull_mode    <= decision_stage2[1:0];
    end

endmodule
