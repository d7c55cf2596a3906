// ============================================================================
// vcp_merge.sv  Lane input registers and batch-order merge
// ============================================================================

module vcp_merge (
    input  logic                  clk,
    input  logic                  rst_n,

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

    output logic                  merge_valid,
    output logic [132:0]          merge_triangle,
    output logic                  merge_busy,
    output logic                  accepted,
    output logic                  taken_triangle,

    output logic                  halted,
    output logic                  aborted,
    output logic                  lane_reset_rose
);

    localparam logic [1:0] KIND_TRIANGLE = 2'd0;
    localparam logic [1:0] KIND_ABORTED  = 2'd3;

    logic [7:0]           input_valid;
    logic [7:0][134:0]    input_data;
    logic [7:0]           transfer;
    logic [7:0]           taken;
    logic [7:0]           mask;
    logic [2:0]           current;
    logic [7:0]           reset_seen;

    logic [1:0]           current_kind;
    logic                 batch_end;
    logic [7:0]           mask_next;
    logic [2:0]           current_next;
    logic                 halted_next;
    logic [134:0]         selected;
    logic                 input_triangle;

    // ------------------------------------------------------------------------
    // Acceptance at the lane ports
    // ------------------------------------------------------------------------
    // Only the current lane is offered credit, so at most one lane is taken
    // in a cycle. Disabled lanes, and every lane while halted, are drained
    // and their records dropped.
    assign transfer = lane_valid & lane_ready;
    assign taken = transfer & mask & {8{~halted}};
    assign current_kind = lane_data[current][1:0];
    assign batch_end = taken[current] & (current_kind != KIND_TRIANGLE);
    assign accepted = |taken;
    assign taken_triangle = accepted & ~current_kind[1];

    // ------------------------------------------------------------------------
    // Batch order
    // ------------------------------------------------------------------------
    always_comb begin
        logic found;

        mask_next = restart ? lane_mask : mask;
        current_next = current;
        found = 1'b0;
        if (restart) begin
            for (int i = 0; i < 8; i++) begin
                if (!found && lane_mask[i]) begin
                    current_next = 3'(i);
                    found = 1'b1;
                end
            end
        end else if (batch_end) begin
            for (int i = 1; i <= 8; i++) begin
                if (!found && mask[3'(current + 3'(i))]) begin
                    current_next = current + 3'(i);
                    found = 1'b1;
                end
            end
        end
        halted_next = (|lane_reset) | (halted & ~restart);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mask <= 8'hFF;
            current <= 3'd0;
            halted <= 1'b1;
            lane_ready <= 8'h00;
            reset_seen <= 8'h00;
            lane_reset_rose <= 1'b0;
            aborted <= 1'b0;
        end else begin
            mask <= mask_next;
            current <= current_next;
            halted <= halted_next;
            for (int i = 0; i < 8; i++) begin
                lane_ready[i] <= halted_next | ~mask_next[i] | ((current_next == 3'(i)) & room);
            end
            reset_seen <= lane_reset;
            lane_reset_rose <= |(lane_reset & ~reset_seen);
            aborted <= taken[current] & (current_kind == KIND_ABORTED);
        end
    end

    // ------------------------------------------------------------------------
    // Input registers, one beside each lane
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 8'h00;
        end else begin
            input_valid <= taken;
        end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_input
        always_ff @(posedge clk) begin
            if (taken[lane]) begin
                input_data[lane] <= lane_data[lane];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Merge register
    // ------------------------------------------------------------------------
    always_comb begin
        selected = '0;
        for (int i = 0; i < 8; i++) begin
            selected = selected | ({135{input_valid[i]}} & input_data[i]);
        end
    end

    assign input_triangle = (|input_valid) & ~selected[1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= input_triangle;
        end
    end

    always_ff @(posedge clk) begin
        if (input_triangle) begin
            merge_triangle <= selected[134:2];
        end
    end

    // Triangles that may still need room: taken this cycle, in the input
    // registers, the merge register, the lookup and the check stage
    assign inflight = 3'(accepted) + 3'(input_triangle) + 3'(merge_valid)
                    + 3'(lookup_valid) + 3'(check_valid) + 3'd1;

    assign merge_busy = (|input_valid) | merge_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    a_one_lane: assert property (@(posedge clk) disable iff (!rst_n)
        ((taken & (taken - 8'd1)) == 8'h00) && ((input_valid & (input_valid - 8'd1)) == 8'h00));

    a_current_only: assert property (@(posedge clk) disable iff (!rst_n)
        (taken & ~(8'd1 << current)) == 8'h00);

endmodule
