// ============================================================================
// vcp_scoreboard.sv  Write responses and ordered descriptor release
// ============================================================================

module vcp_scoreboard (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         vertex_start,
    input  logic         primitive_start,
    input  logic [28:0]  start_slot,
    input  logic [6:0]   vertex_count,
    input  logic [3:0]   vertex_window,
    input  logic         vertex_last,
    input  logic [15:0]  primitive_number,
    input  logic [7:0]   primitive_count,
    input  logic [3:0]   primitive_window,
    input  logic         primitive_last,
    input  logic         burst_push,
    input  logic         burst_vertex,
    input  logic         burst_block_end,
    output logic         vertex_room,
    output logic         primitive_room,
    output logic         burst_room,

    input  logic         pb_bvalid,
    output logic         pb_bready,
    input  logic [1:0]   pb_bresp,

    output logic         tdesc_valid,
    input  logic         tdesc_ready,
    output logic [58:0]  tdesc_data,

    output logic         axi_error,
    output logic         scoreboard_idle
);

    localparam int BURST_DEPTH      = 32;
    localparam int VERTEX_DEPTH     = 4;
    localparam int PRIMITIVE_DEPTH  = 16;

    // ------------------------------------------------------------------------
    // Outstanding bursts
    // ------------------------------------------------------------------------
    // One AXI ID, so responses return in burst order. Each burst keeps its
    // kind and whether it ends its block.
    logic [1:0] burst_entry [BURST_DEPTH];
    logic [4:0] burst_read;
    logic [4:0] burst_write;
    logic [5:0] burst_count;
    logic       response;
    logic       response_vertex;
    logic       response_block_end;

    assign response = pb_bvalid & pb_bready;
    assign {response_vertex, response_block_end} = burst_entry[burst_read];
    assign burst_room = burst_count != 6'(BURST_DEPTH);
    assign axi_error = response & (pb_bresp != 2'b00);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pb_bready <= 1'b0;
            burst_read <= 5'd0;
            burst_write <= 5'd0;
            burst_count <= 6'd0;
        end else begin
            pb_bready <= 1'b1;
            burst_read <= burst_read + {4'd0, response};
            burst_write <= burst_write + {4'd0, burst_push};
            burst_count <= burst_count + {5'd0, burst_push} - {5'd0, response};
        end
    end

    always_ff @(posedge clk) begin
        if (burst_push) begin
            burst_entry[burst_write] <= {burst_vertex, burst_block_end};
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor queues
    // ------------------------------------------------------------------------
    // Primitive blocks that start early wait here for their vertex block,
    // so that queue is the deeper one.
    logic [40:0] vertex_entry [VERTEX_DEPTH];
    logic [1:0]  vertex_read;
    logic [1:0]  vertex_write;
    logic [2:0]  vertex_entries;
    logic [2:0]  vertex_landed;
    logic [57:0] primitive_entry [PRIMITIVE_DEPTH];
    logic [3:0]  primitive_read;
    logic [3:0]  primitive_write;
    logic [4:0]  primitive_entries;
    logic [4:0]  primitive_landed;

    logic        vertex_written;
    logic        primitive_written;
    logic        vertex_release;
    logic        primitive_release;

    assign vertex_room = vertex_entries != 3'(VERTEX_DEPTH);
    assign primitive_room = primitive_entries != 5'(PRIMITIVE_DEPTH);
    assign vertex_written = response & response_block_end & response_vertex;
    assign primitive_written = response & response_block_end & ~response_vertex;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vertex_read <= 2'd0;
            vertex_write <= 2'd0;
            vertex_entries <= 3'd0;
            vertex_landed <= 3'd0;
            primitive_read <= 4'd0;
            primitive_write <= 4'd0;
            primitive_entries <= 5'd0;
            primitive_landed <= 5'd0;
        end else begin
            vertex_read <= vertex_read + {1'b0, vertex_release};
            vertex_write <= vertex_write + {1'b0, vertex_start};
            vertex_entries <= vertex_entries + {2'd0, vertex_start} - {2'd0, vertex_release};
            vertex_landed <= vertex_landed + {2'd0, vertex_written} - {2'd0, vertex_release};
            primitive_read <= primitive_read + {3'd0, primitive_release};
            primitive_write <= primitive_write + {3'd0, primitive_start};
            primitive_entries <= primitive_entries + {4'd0, primitive_start} - {4'd0, primitive_release};
            primitive_landed <= primitive_landed + {4'd0, primitive_written} - {4'd0, primitive_release};
        end
    end

    always_ff @(posedge clk) begin
        if (vertex_start) begin
            vertex_entry[vertex_write] <= {vertex_last, vertex_window, vertex_count, start_slot};
        end
        if (primitive_start) begin
            primitive_entry[primitive_write] <= {primitive_last, primitive_window, primitive_count, primitive_number, start_slot};
        end
    end

    // ------------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------------
    logic [15:0] vertex_next_number;
    logic [40:0] vertex_head;
    logic [57:0] primitive_head;
    logic [15:0] needed_number;
    logic [15:0] needed_distance;
    logic        needed_released;
    logic        output_free;

    assign vertex_head = vertex_entry[vertex_read];
    assign primitive_head = primitive_entry[primitive_read];
    assign needed_number = primitive_head[44:29];

    // Running numbers wrap, so the comparison is on the signed distance
    assign needed_distance = vertex_next_number - needed_number;
    assign needed_released = (needed_distance != 16'd0) & ~needed_distance[15];

    assign output_free = ~tdesc_valid | tdesc_ready;
    assign vertex_release = output_free & (vertex_landed != 3'd0);
    assign primitive_release = output_free & ~vertex_release & (primitive_landed != 5'd0) & needed_released;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tdesc_valid <= 1'b0;
            vertex_next_number <= 16'd0;
        end else begin
            if (output_free) begin
                tdesc_valid <= vertex_release | primitive_release;
            end
            if (vertex_release) begin
                vertex_next_number <= vertex_next_number + 16'd1;
            end
        end
    end

    // Descriptor: last, kind, window, count, number, slot
    always_ff @(posedge clk) begin
        if (vertex_release) begin
            tdesc_data <= {vertex_head[40], 1'b1, vertex_head[39:36], 1'b0, vertex_head[35:29], vertex_next_number, vertex_head[28:0]};
        end else if (primitive_release) begin
            tdesc_data <= {primitive_head[57], 1'b0, primitive_head[56:0]};
        end
    end

    assign scoreboard_idle = (burst_count == 6'd0) & (vertex_entries == 3'd0) & (primitive_entries == 5'd0) & ~tdesc_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst_n === 1'b1) begin
            response_expected: assert (!(response && (burst_count == 6'd0)));
            burst_no_overflow: assert (!(burst_push && !burst_room));
            vertex_no_overflow: assert (!(vertex_start && !vertex_room));
            primitive_no_overflow: assert (!(primitive_start && !primitive_room));
            vertex_landed_started: assert (vertex_landed <= vertex_entries);
            primitive_landed_started: assert (primitive_landed <= primitive_entries);
        end
    end

endmodule
