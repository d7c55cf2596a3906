// ============================================================================
// vcp_lane_assemble.sv  Triangle assembly and batch tracking
// ============================================================================

module vcp_lane_assemble (
    input  logic         clk,
    input  logic         test_enable,
    input  logic         rst_n,
    input  logic         advance,
    input  logic         beat_valid,
    input  logic [95:0]  beat_data,
    output logic         item_valid,
    output logic         item_triangle,
    output logic         item_end,
    output logic         item_abort,
    output logic [93:0]  vertex0,
    output logic [93:0]  vertex1,
    output logic [93:0]  vertex2,
    output logic         batch_start,
    output logic         count_error
);

    logic       waiting;
    logic       batch_open;
    logic [1:0] held;
    logic       step;
    logic       first;
    logic       last;
    logic       waiting_next;
    logic       batch_open_next;
    logic [1:0] held_next;
    logic       load0;
    logic       load1;
    logic       start;
    logic       error;
    logic       triangle;
    logic       marker;
    logic       aborted;
    logic       vertex0_clock;
    logic       vertex1_clock;

    assign vertex2 = beat_data[93:0];

    assign step  = advance & beat_valid;
    assign first = beat_data[94];
    assign last  = beat_data[95];

    // Flag rules
    always_comb begin
        waiting_next    = waiting;
        batch_open_next = batch_open;
        held_next       = held;
        load0           = 1'b0;
        load1           = 1'b0;
        start           = 1'b0;
        error           = 1'b0;
        triangle        = 1'b0;
        marker          = 1'b0;
        aborted         = 1'b0;

        if (waiting) begin
            if (first && last) begin
                waiting_next    = 1'b0;
                batch_open_next = 1'b1;
                held_next       = 2'd1;
                load0           = 1'b1;
                start           = 1'b1;
            end
        end else begin
            unique case ({first, last})
                2'b11: begin
                    if (batch_open) begin
                        error   = 1'b1;
                        marker  = 1'b1;
                        aborted = 1'b1;
                    end
                    batch_open_next = 1'b1;
                    held_next       = 2'd1;
                    load0           = 1'b1;
                    start           = 1'b1;
                end
                2'b10: begin
                    if (!batch_open) begin
                        error = 1'b1;
                    end else begin
                        error     = held != 2'd0;
                        held_next = 2'd1;
                        load0     = 1'b1;
                    end
                end
                2'b00: begin
                    if (!batch_open || held == 2'd0) begin
                        error = 1'b1;
                    end else if (held == 2'd1) begin
                        held_next = 2'd2;
                        load1     = 1'b1;
                    end else begin
                        triangle  = 1'b1;
                        held_next = 2'd0;
                    end
                end
                default: begin
                    if (!batch_open || held == 2'd0) begin
                        error = 1'b1;
                    end else begin
                        error           = held == 2'd1;
                        marker          = held == 2'd1;
                        triangle        = held == 2'd2;
                        batch_open_next = 1'b0;
                        held_next       = 2'd0;
                    end
                end
            endcase
        end
    end

    // Batch state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting    <= 1'b1;
            batch_open <= 1'b0;
            held       <= 2'd0;
        end else if (step) begin
            waiting    <= waiting_next;
            batch_open <= batch_open_next;
            held       <= held_next;
        end
    end

    // Items for the cull pipeline
    assign item_valid     = step & (triangle | marker);
    assign item_triangle  = triangle;
    assign item_end       = last;
    assign item_abort     = aborted;
    assign batch_start    = step & start;
    assign count_error    = step & error;

    // Held vertices
    vcp_icg u_icg_vertex0 (
        .clk         (clk),
        .enable      (step & load0),
        .test_enable (test_enable),
        .gated_clk   (vertex0_clock)
    );

    vcp_icg u_icg_vertex1 (
        .clk         (clk),
        .enable      (step & load1),
        .test_enable (test_enable),
        .gated_clk   (vertex1_clock)
    );

    always_ff @(posedge vertex0_clock) begin
        vertex0 <= vertex2;
    end

    always_ff @(posedge vertex1_clock) begin
        vertex1 <= vertex2;
    end

endmodule
