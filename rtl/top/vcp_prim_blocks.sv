// ============================================================================
// vcp_prim_blocks.sv  Primitive block buffers and beat assembly
// ============================================================================

module vcp_prim_blocks (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  issue_valid,
    input  logic                  issue_flush,
    input  logic [63:0]           issue_record,
    input  logic                  issue_open,
    input  logic                  issue_close_last,
    input  logic [3:0]            issue_window,
    output logic                  record_write,

    input  logic                  info_valid,
    input  logic [15:0]           info_base,
    input  logic [1:0]            info_beats_m1,
    output logic                  info_pop,

    output logic                  pblk_valid,
    input  logic                  pblk_ready,
    output logic [7:0]            pblk_count,
    output logic [15:0]           pblk_number,
    output logic [3:0]            pblk_window,
    output logic                  pblk_last,
    output logic                  pblk_urgent,
    output logic                  pbeat_valid,
    input  logic                  pbeat_credit,
    output logic [255:0]          pbeat_data,
    output logic                  pbeat_last,

    input  logic [2:0]            inflight,
    output logic                  room,
    output logic                  room_ahead,
    output logic                  empty
);

    // The two macros form one ring of 256 records, interleaved by record
    // address bit 0, so that consecutive records alternate macros. A block
    // starts on a beat boundary, and the reader takes the records of a beat
    // in any order, each from the macro that the issue stage leaves free.
    localparam int RING = 256;
    localparam int DESC_DEPTH = 16;
    localparam int BEAT_CREDITS = 8;

    typedef struct packed {
        logic [7:0] count;
        logic [8:0] dmax;
        logic [3:0] window;
        logic       last;
    } desc_t;

    // Open block
    logic                 block_open;
    logic [7:0]           block_count;
    logic [8:0]           block_dmax;
    logic [3:0]           block_window;
    logic                 close_pending;
    logic [8:0]           write_pointer;

    logic                 close_now;
    logic                 close_last;
    logic [8:0]           write_base;
    logic [8:0]           write_pointer_next;
    logic [8:0]           record_dmax;
    logic [8:0]           merged_dmax;

    // Closed blocks
    desc_t [DESC_DEPTH-1:0] desc;
    logic [3:0]           desc_head;
    logic [3:0]           desc_tail;
    logic [4:0]           desc_count;
    logic [4:0]           desc_count_next;
    desc_t                desc_push;
    desc_t                desc_top;
    logic                 header_load;
    logic                 reading_ends;
    logic                 header_valid;
    logic [1:0]           blocks_taken;
    logic [1:0]           blocks_read;
    logic [5:0]           header_block;

    // Reader
    logic                 reading;
    logic [7:0]           read_left;
    logic [8:0]           beat_pointer;
    logic [3:0]           beat_lanes;
    logic [3:0]           beat_need;
    logic [8:0]           free_pointer;
    logic [3:0]           read_free;
    logic [3:0]           read_pick;
    logic                 read_last_of_beat;
    logic                 read_issue;
    logic [2:0]           beat_records;
    logic                 pending;
    logic [3:0]           pending_pick;
    logic [3:0]           pending_lanes;
    logic                 pending_beat_last;
    logic                 pending_block_last;
    logic [3:0][63:0]     assembly;
    logic [1:0][63:0]     macro_rdata;
    logic [1:0]           macro_ce;
    logic [1:0]           macro_we;
    logic [1:0][6:0]      macro_addr;
    logic [8:0]           used;
    logic [8:0]           used_next;
    logic [8:0]           free_pointer_next;
    logic                 record_room;
    logic                 record_room_ahead;
    logic                 desc_room;
    logic                 desc_room_ahead;
    logic                 record_valid;
    logic [7:0]           record_address;
    logic [63:0]          record;
    logic [3:0]           beat_credits;

    // ------------------------------------------------------------------------
    // Block boundaries
    // ------------------------------------------------------------------------
    // A full block waits for the next record or the window's close, so that
    // its last flag is known when it is written out.
    assign close_now = close_pending | issue_flush
                     | (issue_valid & block_open & (issue_open | (block_count == 8'd128)));
    assign close_last = close_pending | issue_flush | issue_open;
    assign write_base = close_now ? ((write_pointer + 9'd3) & 9'h1FC) : write_pointer;
    assign write_pointer_next = write_base + 9'(issue_valid);

    always_comb begin
        record_dmax = issue_record[8:0];
        if (issue_record[17:9] > record_dmax) begin
            record_dmax = issue_record[17:9];
        end
        if (issue_record[26:18] > record_dmax) begin
            record_dmax = issue_record[26:18];
        end
        merged_dmax = (block_dmax > record_dmax) ? block_dmax : record_dmax;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_open <= 1'b0;
            close_pending <= 1'b0;
            write_pointer <= 9'd0;
        end else begin
            block_open <= issue_valid | (block_open & ~close_now);
            close_pending <= issue_valid & issue_close_last;
            write_pointer <= write_pointer_next;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid) begin
            if (close_now || !block_open) begin
                block_count <= 8'd1;
                block_dmax <= record_dmax;
                block_window <= issue_window;
            end else begin
                block_count <= block_count + 8'd1;
                block_dmax <= merged_dmax;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Closed-block queue
    // ------------------------------------------------------------------------
    always_comb begin
        desc_push.count = block_count;
        desc_push.dmax = block_dmax;
        desc_push.window = block_window;
        desc_push.last = close_last;
    end

    always_ff @(posedge clk) begin
        if (close_now) begin
            desc[desc_tail] <= desc_push;
        end
    end

    assign desc_top = desc[desc_head];
    // The next header loads in the cycle that reads the last beat of a block
    assign reading_ends = read_issue & read_last_of_beat & (read_left == 8'd0);
    assign header_load = (desc_count != 5'd0) & info_valid & ~header_valid & (~reading | reading_ends);
    assign beat_records = (desc_top.count > 8'd3) ? 3'd4 : desc_top.count[2:0];
    assign desc_count_next = desc_count + 5'(close_now) - 5'(header_load);

    // B beats a vertex: the block needed holds beat dmax * B + B - 1
    always_comb begin
        case (info_beats_m1)
            2'd0:    header_block = {3'b000, desc_top.dmax[8:6]};
            2'd1:    header_block = {2'b00, desc_top.dmax[8:5]};
            2'd2:    header_block = 6'(({2'b00, desc_top.dmax} + {1'b0, desc_top.dmax, 1'b0} + 11'd2) >> 6);
            default: header_block = {1'b0, desc_top.dmax[8:4]};
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_head <= 4'd0;
            desc_tail <= 4'd0;
            desc_count <= 5'd0;
            header_valid <= 1'b0;
            blocks_taken <= 2'd0;
            blocks_read <= 2'd0;
        end else begin
            if (close_now) begin
                desc_tail <= desc_tail + 4'd1;
            end
            if (header_load) begin
                desc_head <= desc_head + 4'd1;
            end
            desc_count <= desc_count_next;
            if (header_load) begin
                header_valid <= 1'b1;
            end else if (pblk_valid && pblk_ready) begin
                header_valid <= 1'b0;
            end
            if (pblk_valid && pblk_ready) begin
                blocks_taken <= blocks_taken + 2'd1;
            end
            if (pbeat_valid && pbeat_last) begin
                blocks_read <= blocks_read + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (header_load) begin
            pblk_count <= desc_top.count;
            pblk_number <= info_base + 16'(header_block);
            pblk_window <= desc_top.window;
            pblk_last <= desc_top.last;
        end
    end

    // Once the buffer holds more than one block, the block waiting for its
    // vertex block may start first. Waiting until the merge is held back
    // would leave the reader idle for the start latency of every block.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pblk_urgent <= 1'b0;
        end else begin
            pblk_urgent <= used_next > 9'd128;
        end
    end

    // A header is offered once the beats of the block before have all gone.
    // The reader may finish a block before its header is taken, so the
    // blocks read can be one ahead of the headers taken.
    assign pblk_valid = header_valid & ((blocks_taken - blocks_read) != 2'd1);
    assign info_pop = pblk_valid & pblk_ready & pblk_last;

    // ------------------------------------------------------------------------
    // Record register
    // ------------------------------------------------------------------------
    // The buffer is written a cycle after the issue stage, from a register,
    // so that no path runs from the remap into the macro pins. A record is
    // read no sooner than two cycles after its block closes.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid) begin
            record_address <= write_base[7:0];
            record <= issue_record;
        end
    end

    assign record_write = record_valid;

    // ------------------------------------------------------------------------
    // Reader: up to two records a cycle, one from each macro
    // ------------------------------------------------------------------------
    // The issue stage writes with priority, so a macro is read only in a
    // cycle without a record write to it. The reader reads ahead into the
    // next block once its header is loaded. The read that completes a beat
    // waits for a credit, a free entry in the writer's beat queue, which
    // comes back as a beat leaves it.
    logic [3:0] pick_even;
    logic [3:0] pick_odd;
    logic [3:0] pick_both;
    logic       both_complete;
    logic       can_complete;

    always_comb begin
        read_free = beat_need & ~{record_valid & record_address[0], record_valid & ~record_address[0],
                                  record_valid & record_address[0], record_valid & ~record_address[0]};
        pick_even = read_free[0] ? 4'b0001 : {1'b0, read_free[2], 2'b00};
        pick_odd = read_free[1] ? 4'b0010 : {read_free[3], 3'b000};
        pick_both = pick_even | pick_odd;
        both_complete = (beat_need & ~pick_both) == 4'b0000;
        can_complete = beat_credits != 4'd0;

        // Without a credit, read only what leaves the beat open
        if (!both_complete || can_complete) begin
            read_pick = pick_both;
        end else if ((pick_even != 4'b0000) && (pick_odd != 4'b0000)) begin
            read_pick = pick_even;
        end else begin
            read_pick = 4'b0000;
        end
    end

    assign read_last_of_beat = (beat_need & ~read_pick) == 4'b0000;
    assign read_issue = reading & (read_pick != 4'b0000);

    always_comb begin
        macro_we[0] = record_valid & ~record_address[0];
        macro_we[1] = record_valid & record_address[0];
        macro_ce[0] = macro_we[0] | (read_issue & (read_pick[0] | read_pick[2]));
        macro_ce[1] = macro_we[1] | (read_issue & (read_pick[1] | read_pick[3]));
        macro_addr[0] = macro_we[0] ? record_address[7:1] : {beat_pointer[7:2], read_pick[2]};
        macro_addr[1] = macro_we[1] ? record_address[7:1] : {beat_pointer[7:2], read_pick[3]};
    end

    for (genvar m = 0; m < 2; m++) begin : g_buffer
        vcp_sram_128x64 u_buffer (
            .clk   (clk),
            .ce    (macro_ce[m]),
            .we    (macro_we[m]),
            .addr  (macro_addr[m]),
            .wdata (record),
            .rdata (macro_rdata[m])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            beat_pointer <= 9'd0;
            beat_need <= 4'b0000;
            free_pointer <= 9'd0;
            pending <= 1'b0;
            pbeat_valid <= 1'b0;
            beat_credits <= 4'(BEAT_CREDITS);
        end else begin
            if (header_load) begin
                reading <= 1'b1;
                beat_need <= 4'((5'd1 << beat_records) - 5'd1);
                if (reading_ends) begin
                    beat_pointer <= beat_pointer + 9'd4;
                end
            end else if (read_issue && read_last_of_beat) begin
                beat_pointer <= beat_pointer + 9'd4;
                if (read_left == 8'd0) begin
                    reading <= 1'b0;
                    beat_need <= 4'b0000;
                end else begin
                    beat_need <= (read_left > 8'd3) ? 4'b1111 : 4'((5'd1 << read_left[1:0]) - 5'd1);
                end
            end else if (read_issue) begin
                beat_need <= beat_need & ~read_pick;
            end
            free_pointer <= free_pointer_next;
            pending <= read_issue;
            pbeat_valid <= pending & pending_beat_last;
            beat_credits <= beat_credits - 4'(read_issue & read_last_of_beat) + 4'(pbeat_credit);
        end
    end

    // Records not yet given to a beat
    always_ff @(posedge clk) begin
        if (header_load) begin
            read_left <= desc_top.count - 8'(beat_records);
        end else if (read_issue && read_last_of_beat) begin
            read_left <= (read_left > 8'd3) ? read_left - 8'd4 : 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        pending_pick <= read_pick;
        pending_lanes <= beat_lanes;
        pending_beat_last <= read_last_of_beat;
        pending_block_last <= read_left == 8'd0;
    end

    // Lanes of the beat in progress, kept for the zeros past the count
    always_ff @(posedge clk) begin
        if (header_load) begin
            beat_lanes <= 4'((5'd1 << beat_records) - 5'd1);
        end else if (read_issue && read_last_of_beat) begin
            beat_lanes <= (read_left > 8'd3) ? 4'b1111 : 4'((5'd1 << read_left[1:0]) - 5'd1);
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 4; r++) begin
            if (pending && !pending_beat_last && pending_pick[r]) begin
                assembly[r] <= macro_rdata[r % 2];
            end
        end
    end

    // Records past the block's count read as zero
    always_ff @(posedge clk) begin
        if (pending && pending_beat_last) begin
            for (int r = 0; r < 4; r++) begin
                if (pending_pick[r]) begin
                    pbeat_data[64*r +: 64] <= macro_rdata[r % 2];
                end else if (pending_lanes[r]) begin
                    pbeat_data[64*r +: 64] <= assembly[r];
                end else begin
                    pbeat_data[64*r +: 64] <= 64'd0;
                end
            end
            pbeat_last <= pending_block_last;
        end
    end

    // ------------------------------------------------------------------------
    // Room for the merge
    // ------------------------------------------------------------------------
    // Every triangle still to come takes one record and may close a block,
    // which pads to a beat boundary (three records) and takes a queue entry.
    // The bounds start from registered counts, so that no path runs from the
    // issue register into the merge's credit: the issue register itself may
    // add four records and one close, one more close may be pending, and
    // records read out in this cycle are not counted.
    assign free_pointer_next = (read_issue && read_last_of_beat) ? beat_pointer + 9'd4 : free_pointer;
    assign used_next = write_pointer_next - free_pointer_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used <= 9'd0;
        end else begin
            used <= used_next;
        end
    end

    always_comb begin
        case (inflight)
            3'd1: begin
                record_room = used <= 9'(RING - 11);
                record_room_ahead = used <= 9'(RING - 23);
                desc_room = desc_count <= 5'(DESC_DEPTH - 3);
                desc_room_ahead = desc_count <= 5'(DESC_DEPTH - 6);
            end
            3'd2: begin
                record_room = used <= 9'(RING - 15);
                record_room_ahead = used <= 9'(RING - 27);
                desc_room = desc_count <= 5'(DESC_DEPTH - 4);
                desc_room_ahead = desc_count <= 5'(DESC_DEPTH - 7);
            end
            3'd3: begin
                record_room = used <= 9'(RING - 19);
                record_room_ahead = used <= 9'(RING - 31);
                desc_room = desc_count <= 5'(DESC_DEPTH - 5);
                desc_room_ahead = desc_count <= 5'(DESC_DEPTH - 8);
            end
            default: begin
                record_room = used <= 9'(RING - 23);
                record_room_ahead = used <= 9'(RING - 35);
                desc_room = desc_count <= 5'(DESC_DEPTH - 6);
                desc_room_ahead = desc_count <= 5'(DESC_DEPTH - 9);
            end
        endcase
    end

    assign room = record_room & desc_room;
    assign room_ahead = record_room_ahead & desc_room_ahead;
    assign empty = ~block_open & ~close_pending & (desc_count == 5'd0)
                 & ~header_valid & ~reading & ~pending & ~pbeat_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    a_ring_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (write_pointer - free_pointer) <= 9'(RING));

    a_used_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        used == (write_pointer - free_pointer));

    a_desc_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(close_now && (desc_count == 5'(DESC_DEPTH)) && !header_load));

    a_beat_credits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        beat_credits <= 4'(BEAT_CREDITS));

    a_flush_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(issue_flush && !block_open));

endmodule
