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
    output logic [15:0]  drain_number,
    output logic [6:0]   drain_position,
    output logic         drain_read,
    output logic         drain_buffer,
    output logic [5:0]   drain_slot,
    output logic [1:0]   drain_burst,
    output logic [1:0]   drain_may_read,
    input  logic [255:0] drain_data,

    input  logic         pblk_valid,
    output logic         pblk_ready,
    input  logic [7:0]   pblk_count,
    input  logic [15:0]  pblk_number,
    input  logic [3:0]   pblk_window,
    input  logic         pblk_last,
    input  logic         pblk_urgent,
    input  logic         pbeat_valid,
    output logic         pbeat_credit,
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
    logic [15:0] size_spare;
    logic [28:0] head_address;
    logic [15:0] next_head;
    logic        ring_room;
    logic        head_below_tail;
    logic [15:0] head_lead;
    logic [15:0] ring_spare;
    logic [1:0]  ring_stale;
    logic        ring_change;
    logic        ring_ok;
    logic        block_start;

    assign next_head = (ring_head + 16'd1 >= size_shadow) ? 16'd0 : ring_head + 16'd1;

    // Spare slots, RING_SIZE - 2 less those in use from tail to head, take
    // two stages: the head's distance from the tail, then the spare count.
    // With the head below the tail the count is tail - head - 2, which is
    // the complement of the distance less one. The ring state is registered
    // too, so no block starts for two cycles after a block start or a
    // shadow load that changes the base or the size. A window that opens
    // with the same ring holds no block back.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base_shadow <= 29'd0;
            size_shadow <= 16'd0;
            size_spare <= 16'hFFFE;
            ring_head <= 16'd0;
            head_address <= 29'd0;
            ring_room <= 1'b0;
            head_below_tail <= 1'b0;
            head_lead <= 16'd0;
            ring_spare <= 16'd0;
            ring_stale <= 2'b11;
        end else begin
            if (win_open) begin
                base_shadow <= ring_base;
                size_shadow <= ring_size;
                size_spare <= ring_size - 16'd2;
            end
            if (block_start) begin
                ring_head <= next_head;
            end
            head_address <= base_shadow + {13'd0, ring_head};
            ring_room <= (size_shadow >= 16'd2) & (next_head != ring_tail_copy);
            {head_below_tail, head_lead} <= {1'b0, ring_head} - {1'b0, ring_tail_copy};
            ring_spare <= head_below_tail ? ~head_lead - 16'd1 : size_spare - head_lead;
            ring_stale <= {ring_stale[0], block_start | (win_open & ring_change)};
        end
    end

    assign ring_change = (ring_base != base_shadow) | (ring_size != size_shadow);
    assign ring_ok = ring_room & (ring_stale == 2'b00);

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
    logic [15:0] started_blocks;
    logic [15:0] next_number;
    logic [15:0] needed_distance;
    logic        needed_started;

    assign pblk_ready = ~primitive_valid;

    // ------------------------------------------------------------------------
    // Primitive beat queue
    // ------------------------------------------------------------------------
    // The primitive blocks push a beat for every credit they hold, so the
    // queue is never full. A credit goes back once the beat's data has been
    // copied into the W queue, the cycle after its burst decision.
    localparam int BEAT_DEPTH = 8;

    logic [255:0] beat_data [BEAT_DEPTH];
    logic [7:0]   beat_last;
    logic [2:0]   beat_read;
    logic [2:0]   beat_write;
    logic [3:0]   beat_count;
    logic         beat_head_last;
    logic [2:0]   w_pending_beat;

    for (genvar entry = 0; entry < BEAT_DEPTH; entry++) begin : g_beat_entry
        logic         load;
        logic         entry_clk;
        logic [255:0] data;

        assign load = pbeat_valid & (beat_write == 3'(entry));

        vcp_icg u_icg (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= pbeat_data;
        end

        assign beat_data[entry] = data;

        always_ff @(posedge clk) begin
            if (load) begin
                beat_last[entry] <= pbeat_last;
            end
        end
    end

    assign beat_head_last = beat_last[beat_read];

    // A primitive block starts once the vertex block that it needs holds its
    // slot. When the primitive buffers hold the merge back it may start
    // earlier, while the ring keeps a free slot for that vertex block and
    // each one before it that has not started. Waiting always would hold a
    // window's primitive blocks until its last, partial vertex block is
    // written at the close, more than the primitive buffers hold.
    // Both tests are registered and may lag a start by one cycle, which
    // only delays.
    logic [15:0] missing_blocks;
    logic [15:0] missing_seen;
    logic        needed_waiting;
    logic        slots_kept;

    assign next_number = (pblk_valid & pblk_ready) ? pblk_number : primitive_number;
    assign needed_distance = started_blocks - next_number;
    assign missing_blocks = 16'd1 - needed_distance;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            needed_started <= 1'b0;
            needed_waiting <= 1'b0;
            missing_seen <= 16'd0;
        end else begin
            needed_started <= (needed_distance != 16'd0) & ~needed_distance[15];
            needed_waiting <= (needed_distance[15] | (needed_distance == 16'd0)) & (missing_blocks <= 16'd16);
            missing_seen <= missing_blocks;
        end
    end

    assign slots_kept = pblk_urgent & needed_waiting & ~ring_spare[15] & (ring_spare >= missing_seen);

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
    logic drain_held;

    assign common_room = w_room & aw_room & burst_room & ~stream_active;

    // Primitive beats go first, as one-beat bursts, and the queue lets
    // several of them follow one vertex burst. Their rate is set by the
    // primitive buffers, so vertex bursts take the cycles between them.
    assign primitive_go = common_room & primitive_valid & (beat_count != 4'd0)
                        & (primitive_started | (ring_ok & primitive_room & (needed_started | slots_kept)));
    assign vertex_go = common_room & ~primitive_go & done_valid
                     & (vertex_started | (ring_ok & vertex_room));

    assign primitive_block_start = primitive_go & ~primitive_started;
    assign vertex_block_start = vertex_go & ~vertex_started;

    // Vertex blocks started so far, vertex_number plus vertex_started, kept
    // in a register of its own beside this logic, away from the drain
    // number that runs to the fetch.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            started_blocks <= 16'd0;
        end else if (vertex_block_start) begin
            started_blocks <= started_blocks + 16'd1;
        end
    end

    assign block_start = primitive_block_start | vertex_block_start;

    assign stream_beat = stream_active & w_room;
    assign vertex_block_done = (stream_beat & (stream_left == 4'd1) & stream_block_end)
                             | (vertex_go & burst_is_end & (burst_length_m1 == 4'd0));

    assign drain_read = stream_beat | vertex_go;

    // A started primitive block with a beat queued wins every cycle that has
    // room, so no vertex burst starts while drain_held is set and beats may
    // land in either macro during a run of primitive beats. It is registered
    // from two queued beats and a head that is not the block's last, which
    // keeps it off the burst decision.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_held <= 1'b0;
        end else begin
            drain_held <= primitive_valid & primitive_started & ~beat_head_last & (beat_count >= 4'd2);
        end
    end

    // Macros that the drain may read in this cycle, from registers alone:
    // a burst's next beat, or the first beat of a burst, an even slot. Slot
    // s of either buffer lies in macro s[0].
    assign drain_may_read[0] = stream_active ? ~stream_slot[0] : (done_valid & ~drain_held);
    assign drain_may_read[1] = stream_active & stream_slot[0];
    assign drain_buffer = vertex_number[0];
    assign drain_slot = stream_active ? stream_slot : {vertex_burst, 4'd0};
    assign drain_burst = vertex_burst;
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
            beat_read <= 3'd0;
            beat_write <= 3'd0;
            beat_count <= 4'd0;
            pbeat_credit <= 1'b0;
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

            if (primitive_go) begin
                primitive_beat <= primitive_beat + 5'd1;
                beat_read <= beat_read + 3'd1;
            end
            if (primitive_go && beat_head_last) begin
                primitive_valid <= 1'b0;
                primitive_started <= 1'b0;
            end
            if (pbeat_valid) begin
                beat_write <= beat_write + 3'd1;
            end
            beat_count <= beat_count + 4'(pbeat_valid) - 4'(primitive_go);
            pbeat_credit <= w_pending & w_pending_primitive;
        end
    end

    // ------------------------------------------------------------------------
    // Drain progress
    // ------------------------------------------------------------------------
    // Vertex blocks before drain_number have been read out, and the first
    // drain_position slots of block drain_number. The fetch may request
    // into the slots already read. Their beats can land before the drain
    // ends, and then wait for the buffer's port, which the drain has first.
    logic [6:0] drain_beats;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_beats <= 7'd0;
        end else if (vertex_block_done) begin
            drain_beats <= 7'd0;
        end else if (drain_read) begin
            drain_beats <= drain_beats + 7'd1;
        end
    end

    assign drain_number = vertex_number;
    assign drain_position = drain_beats;

    // ------------------------------------------------------------------------
    // Scoreboard notices
    // ------------------------------------------------------------------------
    assign vertex_start = vertex_block_start;
    assign primitive_start = primitive_block_start;
    assign start_slot = head_address;
    assign vertex_count = done_count;
    assign vertex_window = done_window;
    assign vertex_last = done_last;

    assign burst_push = primitive_go | vertex_go;
    assign burst_vertex = vertex_go;
    assign burst_block_end = vertex_go ? burst_is_end : beat_head_last;

    // ------------------------------------------------------------------------
    // AW queue: the output register and one entry behind it
    // ------------------------------------------------------------------------
    logic [38:0] aw_push_entry;
    logic [38:0] aw_held;
    logic [38:0] aw_out;
    logic        aw_held_valid;
    logic        aw_pop;
    logic        aw_out_free;
    logic [28:0] burst_slot;
    logic [5:0]  burst_offset;

    // Offsets in 32-byte units: 16 * k for vertex burst k, j for primitive beat j
    assign burst_slot = primitive_go ? (primitive_started ? primitive_slot : head_address)
                                     : (vertex_started ? vertex_slot : head_address);
    assign burst_offset = primitive_go ? {1'b0, primitive_beat} : {vertex_burst, 4'd0};
    assign aw_push_entry = {burst_slot, burst_offset, primitive_go ? 4'd0 : burst_length_m1};
    assign aw_pop = pb_awvalid & pb_awready;
    assign aw_out_free = ~pb_awvalid | pb_awready;
    assign aw_count = 2'(pb_awvalid) + 2'(aw_held_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pb_awvalid <= 1'b0;
            aw_held_valid <= 1'b0;
        end else begin
            if (aw_out_free) begin
                pb_awvalid <= aw_held_valid | burst_push;
                aw_held_valid <= aw_held_valid & burst_push;
            end else if (burst_push) begin
                aw_held_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (aw_out_free) begin
            if (aw_held_valid) begin
                aw_out <= aw_held;
            end else if (burst_push) begin
                aw_out <= aw_push_entry;
            end
        end
        if (burst_push && !(aw_out_free && !aw_held_valid)) begin
            aw_held <= aw_push_entry;
        end
    end

    assign pb_awaddr = {aw_out[38:4], 5'd0};
    assign pb_awlen = {4'd0, aw_out[3:0]};

    // ------------------------------------------------------------------------
    // W queue: the output register and two entries behind it
    // ------------------------------------------------------------------------
    // A beat is decided a cycle before its data arrives (SRAM read latency).
    // pb_wvalid is held low until the AW of the head beat's burst has been
    // accepted.
    logic [255:0] w_held_data [2];
    logic [1:0]   w_held_last;
    logic         w_held_read;
    logic         w_held_write;
    logic [1:0]   w_held_count;
    logic         w_head_valid;
    logic         w_head_free;
    logic         w_head_load;
    logic         w_pop;
    logic         w_burst_done;
    logic [5:0]   aw_ahead;
    logic [5:0]   aw_ahead_next;
    logic [255:0] w_in_data;
    logic         w_to_held;
    logic         w_head_clk;

    assign w_in_data = w_pending_primitive ? beat_data[w_pending_beat] : drain_data;
    assign w_pop = pb_wvalid & pb_wready;
    assign w_burst_done = w_pop & pb_wlast;
    assign w_head_free = ~w_head_valid | w_pop;
    assign w_head_load = w_head_free & ((w_held_count != 2'd0) | w_pending);
    assign w_to_held = w_pending & ~(w_head_free & (w_held_count == 2'd0));
    assign w_count = 2'(w_head_valid) + w_held_count;
    assign aw_ahead_next = aw_ahead + 6'(aw_pop) - 6'(w_burst_done);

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
            w_pending_beat <= beat_read;
            w_pending_last <= primitive_go | (stream_beat ? stream_left == 4'd1 : burst_length_m1 == 4'd0);
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_w_entry
        logic         load;
        logic         entry_clk;
        logic [255:0] data;

        assign load = w_to_held & (w_held_write == entry[0]);

        vcp_icg u_icg (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= w_in_data;
        end

        assign w_held_data[entry] = data;

        always_ff @(posedge clk) begin
            if (load) begin
                w_held_last[entry] <= w_pending_last;
            end
        end
    end

    vcp_icg u_icg_w_head (
        .clk         (clk),
        .enable      (w_head_load),
        .test_enable (scan_en),
        .gated_clk   (w_head_clk)
    );

    always_ff @(posedge w_head_clk) begin
        pb_wdata <= (w_held_count != 2'd0) ? w_held_data[w_held_read] : w_in_data;
    end

    always_ff @(posedge clk) begin
        if (w_head_load) begin
            pb_wlast <= (w_held_count != 2'd0) ? w_held_last[w_held_read] : w_pending_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_head_valid <= 1'b0;
            pb_wvalid <= 1'b0;
            w_held_read <= 1'b0;
            w_held_write <= 1'b0;
            w_held_count <= 2'd0;
            aw_ahead <= 6'd0;
        end else begin
            if (w_head_free) begin
                w_head_valid <= w_head_load;
            end
            pb_wvalid <= (w_head_free ? w_head_load : w_head_valid) & (aw_ahead_next != 6'd0);
            if (w_head_free && (w_held_count != 2'd0)) begin
                w_held_read <= ~w_held_read;
            end
            if (w_to_held) begin
                w_held_write <= ~w_held_write;
            end
            w_held_count <= w_held_count + 2'(w_to_held) - 2'(w_head_free & (w_held_count != 2'd0));
            aw_ahead <= aw_ahead_next;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    assign ring_full = ~ring_room & ((done_valid & ~vertex_started) | (primitive_valid & ~primitive_started));
    assign writer_idle = ~done_valid & ~primitive_valid & (beat_count == 4'd0) & ~w_pending
                       & (w_count == 2'd0) & (aw_count == 2'd0);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst_n === 1'b1) begin
            beat_queue_overflow: assert (!(pbeat_valid && (beat_count == 4'(BEAT_DEPTH))));
            w_no_overflow: assert (!(w_to_held && (w_held_count == 2'd2) && !(w_head_free && (w_held_count != 2'd0))));
            aw_no_overflow: assert (!(burst_push && (aw_count == 2'd2)));
            primitive_beats_in_block: assert (!(primitive_go && (primitive_beat == 5'd31) && !beat_head_last));
            w_waits_for_aw: assert (!(pb_wvalid && (aw_ahead == 6'd0)));
            held_drain_no_burst: assert (!(drain_held && vertex_go));
            started_blocks_count: assert (started_blocks == vertex_number + {15'd0, vertex_started});
        end
    end

endmodule
