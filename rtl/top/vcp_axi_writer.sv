// ============================================================================
// vcp_axi_writer.sv  AXI4 write master for the block ring
// ============================================================================

module vcp_axi_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         win_open,
    input  logic [28:0]  ring_base,
    input  logic [15:0]  ring_size,
    input  logic [15:0]  ring_tail_copy,
    output logic [15:0]  ring_head,
    output logic         ring_full,

    input  logic         done_valid,
    input  logic [6:0]   done_count,
    input  logic [3:0]   done_window,
    input  logic         done_last,
    output logic         done_pop,
    output logic         drain_claim,
    output logic         drain_read,
    output logic         drain_buffer,
    output logic [5:0]   drain_slot,
    input  logic [255:0] drain_data,

    input  logic         pblk_valid,
    output logic         pblk_ready,
    input  logic [7:0]   pblk_count,
    input  logic [15:0]  pblk_number,
    input  logic [3:0]   pblk_window,
    input  logic         pblk_last,
    input  logic         pbeat_valid,
    output logic         pbeat_ready,
    input  logic [255:0] pbeat_data,
    input  logic         pbeat_last,

    output logic         vertex_start,
    output logic         primitive_start,
    output logic [28:0]  start_slot,
    output logic [6:0]   vertex_count,
    output logic [3:0]   vertex_window,
    output logic         vertex_last,
    output logic [15:0]  primitive_number,
    output logic [7:0]   primitive_count,
    output logic [3:0]   primitive_window,
    output logic         primitive_last,
    output logic         burst_push,
    output logic         burst_vertex,
    output logic         burst_block_end,
    input  logic         vertex_room,
    input  logic         primitive_room,
    input  logic         burst_room,

    output logic         pb_awvalid,
    input  logic         pb_awready,
    output logic [39:0]  pb_awaddr,
    output logic [7:0]   pb_awlen,
    output logic         pb_wvalid,
    input  logic         pb_wready,
    output logic [255:0] pb_wdata,
    output logic         pb_wlast,

    output logic         writer_idle
);

    // ------------------------------------------------------------------------
    // Ring
    // ------------------------------------------------------------------------
    logic [28:0] base_shadow;
    logic [15:0] size_shadow;
    logic [28:0] head_address;
    logic [15:0] next_head;
    logic        ring_room;
    logic        ring_stale;
    logic        ring_ok;
    logic        block_start;

    assign next_head = (ring_head + 16'd1 >= size_shadow) ? 16'd0 : ring_head + 16'd1;

    // The ring state is registered, so it is stale for one cycle after a
    // block start or a shadow load, and no block starts then.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base_shadow <= 29'd0;
            size_shadow <= 16'd0;
            ring_head <= 16'd0;
            head_address <= 29'd0;
            ring_room <= 1'b0;
            ring_stale <= 1'b1;
        end else begin
            if (win_open) begin
                base_shadow <= ring_base;
                size_shadow <= ring_size;
            end
            if (block_start) begin
                ring_head <= next_head;
            end
            head_address <= base_shadow + {13'd0, ring_head};
            ring_room <= (size_shadow >= 16'd2) & (next_head != ring_tail_copy);
            ring_stale <= block_start | win_open;
        end
    end

    assign ring_ok = ring_room & ~ring_stale;

    // ------------------------------------------------------------------------
    // Output queues: room
    // ------------------------------------------------------------------------
    logic [1:0] aw_count;
    logic [1:0] w_count;
    logic       w_pending;
    logic       w_pending_primitive;
    logic       w_pending_last;
    logic       aw_room;
    logic       w_room;

    // A W beat is queued in the cycle after its decision (SRAM read latency),
    // so the room counts the pending beat and ignores this cycle's pop.
    assign aw_room = aw_count != 2'd2;
    assign w_room = ({1'b0, w_count} + {2'd0, w_pending}) <= 3'd2;

    // ------------------------------------------------------------------------
    // Vertex block state
    // ------------------------------------------------------------------------
    logic [15:0] vertex_number;
    logic        vertex_started;
    logic [28:0] vertex_slot;
    logic [1:0]  vertex_burst;
    logic        stream_active;
    logic [3:0]  stream_left;
    logic [5:0]  stream_slot;
    logic        stream_block_end;

    logic [6:0]  burst_remaining;
    logic        burst_is_end;
    logic [3:0]  burst_length_m1;

    assign burst_remaining = done_count - {1'b0, vertex_burst, 4'd0};
    assign burst_is_end = burst_remaining <= 7'd16;
    assign burst_length_m1 = burst_is_end ? burst_remaining[3:0] - 4'd1 : 4'd15;

    // ------------------------------------------------------------------------
    // Primitive block state
    // ------------------------------------------------------------------------
    logic        primitive_valid;
    logic        primitive_started;
    logic [28:0] primitive_slot;
    logic [4:0]  primitive_beat;
    logic        primitive_take;
    logic [15:0] started_blocks;
    logic [15:0] next_number;
    logic [15:0] needed_distance;
    logic        needed_started;

    assign pblk_ready = ~primitive_valid;
    assign pbeat_ready = primitive_take;

    // The vertex block that a primitive block needs must hold its slot
    // first. Otherwise a small ring can fill with primitive blocks that all
    // wait for a vertex block that finds no slot. The test is registered and
    // may lag a vertex block start by one cycle, which only delays.
    assign started_blocks = vertex_number + {15'd0, vertex_started};
    assign next_number = (pblk_valid & pblk_ready) ? pblk_number : primitive_number;
    assign needed_distance = started_blocks - next_number;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            needed_started <= 1'b0;
        end else begin
            needed_started <= (needed_distance != 16'd0) & ~needed_distance[15];
        end
    end

    always_ff @(posedge clk) begin
        if (pblk_valid && pblk_ready) begin
            primitive_number <= pblk_number;
            primitive_count <= pblk_count;
            primitive_window <= pblk_window;
            primitive_last <= pblk_last;
        end
    end

    // ------------------------------------------------------------------------
    // Burst decision
    // ------------------------------------------------------------------------
    logic common_room;
    logic primitive_go;
    logic vertex_go;
    logic vertex_block_start;
    logic primitive_block_start;
    logic stream_beat;
    logic vertex_block_done;

    assign common_room = w_room & aw_room & burst_room & ~stream_active;

    // Primitive beats go first. Their rate is set by the primitive buffers,
    // so vertex bursts take the cycles between them.
    assign primitive_go = common_room & primitive_valid & pbeat_valid & ~primitive_take
                        & (primitive_started | (ring_ok & primitive_room & needed_started));
    assign vertex_go = common_room & ~primitive_go & done_valid
                     & (vertex_started | (ring_ok & vertex_room));

    assign primitive_block_start = primitive_go & ~primitive_started;
    assign vertex_block_start = vertex_go & ~vertex_started;
    assign block_start = primitive_block_start | vertex_block_start;

    assign stream_beat = stream_active & w_room;
    assign vertex_block_done = (stream_beat & (stream_left == 4'd1) & stream_block_end)
                             | (vertex_go & burst_is_end & (burst_length_m1 == 4'd0));

    // The landing side keeps off the buffer whenever the drain may read it,
    // which keeps the burst decision out of the landing path.
    assign drain_claim = w_room & (stream_active | done_valid);
    assign drain_read = stream_beat | vertex_go;
    assign drain_buffer = vertex_number[0];
    assign drain_slot = stream_active ? stream_slot : {vertex_burst, 4'd0};
    assign done_pop = vertex_block_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vertex_number <= 16'd0;
            vertex_started <= 1'b0;
            vertex_burst <= 2'd0;
            stream_active <= 1'b0;
            stream_left <= 4'd0;
            stream_slot <= 6'd0;
            stream_block_end <= 1'b0;
            primitive_valid <= 1'b0;
            primitive_started <= 1'b0;
            primitive_beat <= 5'd0;
            primitive_take <= 1'b0;
        end else begin
            if (vertex_block_start) begin
                vertex_started <= 1'b1;
                vertex_slot <= head_address;
            end

            if (vertex_go) begin
                vertex_burst <= vertex_burst + 2'd1;
                stream_active <= burst_length_m1 != 4'd0;
                stream_left <= burst_length_m1;
                stream_slot <= {vertex_burst, 4'd1};
                stream_block_end <= burst_is_end;
            end else if (stream_beat) begin
                stream_active <= stream_left != 4'd1;
                stream_left <= stream_left - 4'd1;
                stream_slot <= stream_slot + 6'd1;
            end

            if (vertex_block_done) begin
                vertex_number <= vertex_number + 16'd1;
                vertex_started <= 1'b0;
                vertex_burst <= 2'd0;
            end

            if (pblk_valid && pblk_ready) begin
                primitive_valid <= 1'b1;
                primitive_beat <= 5'd0;
            end

            if (primitive_block_start) begin
                primitive_started <= 1'b1;
                primitive_slot <= head_address;
            end

            primitive_take <= primitive_go;
            if (primitive_go) begin
                primitive_beat <= primitive_beat + 5'd1;
            end
            if (primitive_take && pbeat_last) begin
                primitive_valid <= 1'b0;
                primitive_started <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scoreboard notices
    // ------------------------------------------------------------------------
    assign vertex_start = vertex_block_start;
    assign primitive_start = primitive_block_start;
    assign start_slot = head_address;
    assign vertex_count = done_count;
    assign vertex_window = done_window;
    assign vertex_last = done_last;

    // pbeat_last is valid with the offered beat, before it is taken
    assign burst_push = primitive_go | vertex_go;
    assign burst_vertex = vertex_go;
    assign burst_block_end = vertex_go ? burst_is_end : pbeat_last;

    // ------------------------------------------------------------------------
    // AW queue
    // ------------------------------------------------------------------------
    logic [38:0] aw_entry [2];
    logic        aw_read;
    logic        aw_write;
    logic        aw_pop;
    logic [28:0] burst_slot;
    logic [5:0]  burst_offset;

    // Offsets in 32-byte units: 16 * k for vertex burst k, j for primitive beat j
    assign burst_slot = primitive_go ? (primitive_started ? primitive_slot : head_address)
                                     : (vertex_started ? vertex_slot : head_address);
    assign burst_offset = primitive_go ? {1'b0, primitive_beat} : {vertex_burst, 4'd0};
    assign aw_pop = pb_awvalid & pb_awready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_read <= 1'b0;
            aw_write <= 1'b0;
            aw_count <= 2'd0;
        end else begin
            aw_read <= aw_read ^ aw_pop;
            aw_write <= aw_write ^ burst_push;
            aw_count <= aw_count + {1'b0, burst_push} - {1'b0, aw_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (burst_push) begin
            aw_entry[aw_write] <= {burst_slot, burst_offset, primitive_go ? 4'd0 : burst_length_m1};
        end
    end

    assign pb_awvalid = aw_count != 2'd0;
    assign pb_awaddr = {aw_entry[aw_read][38:4], 5'd0};
    assign pb_awlen = {4'd0, aw_entry[aw_read][3:0]};

    // ------------------------------------------------------------------------
    // W queue
    // ------------------------------------------------------------------------
    localparam int W_DEPTH = 3;

    logic [255:0] w_data [W_DEPTH];
    logic [2:0]   w_last;
    logic [1:0]   w_read;
    logic [1:0]   w_write;
    logic         w_pop;
    logic [5:0]   aw_ahead;
    logic         w_burst_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_pending <= 1'b0;
        end else begin
            w_pending <= drain_read | primitive_go;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_read || primitive_go) begin
            w_pending_primitive <= primitive_go;
            w_pending_last <= primitive_go | (stream_beat ? stream_left == 4'd1 : burst_length_m1 == 4'd0);
        end
    end

    for (genvar entry = 0; entry < W_DEPTH; entry++) begin : g_w_entry
        logic         load;
        logic         entry_clk;
        logic [255:0] data;

        assign load = w_pending & (w_write == entry[1:0]);

        vcp_icg u_icg (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= w_pending_primitive ? pbeat_data : drain_data;
        end

        assign w_data[entry] = data;

        always_ff @(posedge clk) begin
            if (load) begin
                w_last[entry] <= w_pending_last;
            end
        end
    end

    // W beats wait for the AW of their burst to be accepted
    assign pb_wvalid = (w_count != 2'd0) & (aw_ahead != 6'd0);
    assign pb_wdata = w_data[w_read];
    assign pb_wlast = w_last[w_read];
    assign w_pop = pb_wvalid & pb_wready;
    assign w_burst_done = w_pop & pb_wlast;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_read <= 2'd0;
            w_write <= 2'd0;
            w_count <= 2'd0;
            aw_ahead <= 6'd0;
        end else begin
            if (w_pop) begin
                w_read <= (w_read == 2'd2) ? 2'd0 : w_read + 2'd1;
            end
            if (w_pending) begin
                w_write <= (w_write == 2'd2) ? 2'd0 : w_write + 2'd1;
            end
            w_count <= w_count + {1'b0, w_pending} - {1'b0, w_pop};
            aw_ahead <= aw_ahead + {5'd0, aw_pop} - {5'd0, w_burst_done};
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    assign ring_full = ~ring_room & ((done_valid & ~vertex_started) | (primitive_valid & ~primitive_started));
    assign writer_idle = ~done_valid & ~primitive_valid & ~primitive_take & ~w_pending
                       & (w_count == 2'd0) & (aw_count == 2'd0);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst_n) begin
            primitive_beat_offered: assert (!(primitive_take && !pbeat_valid));
            w_no_overflow: assert (!(w_pending && (w_count == 2'd3) && !w_pop));
            aw_no_overflow: assert (!(burst_push && (aw_count == 2'd2)));
            primitive_beats_in_block: assert (!(primitive_go && (primitive_beat == 5'd31) && !pbeat_last));
        end
    end

endmodule
