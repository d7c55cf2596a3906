// ============================================================================
// vcp_merge.sv  Lane input registers and batch-order merge
// ============================================================================

module vcp_merge (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [7:0]            lane_valid,
    input  logic [7:0][134:0]     lane_data,
    output logic [7:0]            lane_ready,
    input  logic [7:0]            lane_reset,

    input  logic                  restart,
    input  logic [7:0]            lane_mask,

    input  logic                  lookup_valid,
    input  logic                  check_valid,
    output logic [2:0]            inflight,
    input  logic                  room,
    input  logic                  room_ahead,

    output logic                  merge_valid,
    output logic [132:0]          merge_triangle,
    output logic                  merge_held,
    output logic                  merge_empty,
    output logic                  accepted,
    output logic                  taken_triangle,

    output logic                  halted,
    output logic                  aborted,
    output logic                  lane_reset_rose
);

    localparam logic [1:0] KIND_TRIANGLE = 2'd0;
    localparam logic [1:0] KIND_ABORTED  = 2'd3;

    logic                 restart_q;
    logic [7:0]           lane_mask_q;
    logic [7:0]           mask;
    logic [2:0]           current;
    logic [7:0]           reset_seen;
    logic [7:0]           credit;

    logic [7:0]           hold_valid;
    logic [7:0][134:0]    hold_data;
    logic [7:0]           hold_end;
    logic [7:0]           lane_end;

    logic [7:0]           transfer;
    logic [7:0]           load;
    logic                 flush;
    logic                 take;
    logic [7:0]           take_lane;
    logic [134:0]         selected;
    logic                 batch_end;
    logic [2:0]           first_lane;
    logic [2:0]           next_lane;
    logic [2:0]           after_next_lane;
    logic                 single_lane;
    logic [2:0]           current_next;
    logic [2:0]           successor;
    logic [7:0]           mask_next;
    logic                 halted_next;
    logic [7:0]           held_next;
    logic [7:0]           done_next;
    logic                 current_done;
    logic [7:0]           credit_next;

    // ------------------------------------------------------------------------
    // Controls, registered once more beside their users
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            restart_q <= 1'b0;
            lane_mask_q <= 8'hFF;
        end else begin
            restart_q <= restart;
            lane_mask_q <= lane_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Input registers, one beside each lane
    // ------------------------------------------------------------------------
    // A lane's register holds one record until the merge reaches that lane,
    // so the next lane's first record is ready when the current batch ends.
    // Disabled lanes, and every lane while halted, are drained and their
    // records dropped.
    assign transfer = lane_valid & lane_ready;
    assign load = transfer & mask & {8{~halted}};
    assign flush = halted | restart_q;

    assign take = hold_valid[current] & room & ~flush;
    assign take_lane = {8{take}} & (8'd1 << current);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 8'h00;
        end else begin
            hold_valid <= (load | (hold_valid & ~take_lane)) & {8{~flush}};
        end
    end

    // A record that ends its batch is flagged as it is loaded, which keeps
    // the kind decode out of the lane-change path.
    for (genvar lane = 0; lane < 8; lane++) begin : g_input
        logic input_clk;

        assign lane_end[lane] = lane_data[lane][1:0] != KIND_TRIANGLE;

        vcp_icg u_icg (
            .clk         (clk),
            .enable      (load[lane]),
            .test_enable (scan_en),
            .gated_clk   (input_clk)
        );

        always_ff @(posedge input_clk) begin
            hold_data[lane] <= lane_data[lane];
            hold_end[lane] <= lane_end[lane];
        end
    end

    // ------------------------------------------------------------------------
    // Batch order
    // ------------------------------------------------------------------------
    assign selected = hold_data[current];
    assign batch_end = take & hold_end[current];

    always_comb begin
        logic found_first;
        logic found_next;
        logic found_after;

        first_lane = 3'd0;
        next_lane = current;
        after_next_lane = current;
        found_first = 1'b0;
        found_next = 1'b0;
        found_after = 1'b0;
        for (int i = 0; i < 8; i++) begin
            if (!found_first && lane_mask_q[i]) begin
                first_lane = 3'(i);
                found_first = 1'b1;
            end
        end
        for (int i = 1; i <= 8; i++) begin
            if (!found_next && mask[3'(current + 3'(i))]) begin
                next_lane = current + 3'(i);
                found_next = 1'b1;
            end
        end
        for (int i = 1; i <= 8; i++) begin
            if (!found_after && mask[3'(next_lane + 3'(i))]) begin
                after_next_lane = next_lane + 3'(i);
                found_after = 1'b1;
            end
        end
    end

    assign single_lane = (next_lane == current);
    assign mask_next = restart_q ? lane_mask_q : mask;
    // A lane whose crossings stay in reset, such as one whose shader clock
    // is stopped, must not hold HALTED against RESTART, so only the rise
    // of its tri_reset sets it.
    assign halted_next = (|(lane_reset & ~reset_seen)) | (halted & ~restart_q);

    always_comb begin
        if (restart_q) begin
            current_next = first_lane;
        end else if (batch_end) begin
            current_next = next_lane;
        end else begin
            current_next = current;
        end
        successor = batch_end ? after_next_lane : next_lane;
    end

    // ------------------------------------------------------------------------
    // Credit, one cycle ahead of the lane edge
    // ------------------------------------------------------------------------
    // lane_ready is a plain copy of credit, so a credit given here allows a
    // transfer two cycles on. A lane is done when the record its register
    // holds next ends its batch. The lane the merge stays on, or moves to
    // from a done lane, streams while room_ahead reserves its next three
    // records. Any other enabled lane may fill an empty register.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            held_next[i] = load[i] | (hold_valid[i] & ~take_lane[i]);
            done_next[i] = held_next[i] & (load[i] ? lane_end[i] : hold_end[i]);
        end
        current_done = done_next[current_next];

        for (int i = 0; i < 8; i++) begin
            logic fill;
            logic stay;
            logic move;

            fill = ~held_next[i] & ~credit[i];
            stay = (current_next == 3'(i)) & (~done_next[i] | single_lane);
            move = (successor == 3'(i)) & (current_next != 3'(i)) & current_done
                 & ~done_next[i] & ~(held_next[i] & credit[i]);
            credit_next[i] = halted_next | ~mask_next[i]
                           | (~restart_q & (fill | (room_ahead & (stay | move))));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mask <= 8'hFF;
            current <= 3'd0;
            halted <= 1'b1;
            credit <= 8'h00;
            lane_ready <= 8'h00;
            reset_seen <= 8'h00;
            lane_reset_rose <= 1'b0;
            aborted <= 1'b0;
        end else begin
            mask <= mask_next;
            current <= current_next;
            halted <= halted_next;
            credit <= credit_next;
            lane_ready <= credit;
            reset_seen <= lane_reset;
            lane_reset_rose <= |(lane_reset & ~reset_seen);
            aborted <= take & (selected[1:0] == KIND_ABORTED);
        end
    end

    // ------------------------------------------------------------------------
    // Merge register
    // ------------------------------------------------------------------------
    assign accepted = take;
    assign taken_triangle = take & ~selected[1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= taken_triangle;
        end
    end

    always_ff @(posedge clk) begin
        if (taken_triangle) begin
            merge_triangle <= selected[134:2];
        end
    end

    // Triangles that may still need room: the merge register, the lookup
    // and the check stage, and the one taken now
    assign inflight = 3'(merge_valid) + 3'(lookup_valid) + 3'(check_valid) + 3'd1;

    assign merge_held = hold_valid[current] & ~room & ~flush;
    assign merge_empty = (hold_valid == 8'h00) & ~merge_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    a_hold_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        flush || ((load & hold_valid & ~take_lane) == 8'h00));

    a_hold_enabled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (hold_valid & ~mask) == 8'h00);

endmodule
