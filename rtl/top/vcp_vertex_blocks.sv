// ============================================================================
// vcp_vertex_blocks.sv  Attribute return into two vertex block buffers
// ============================================================================

module vcp_vertex_blocks (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         attr_valid,
    output logic         attr_ready,
    input  logic [12:0]  attr_tag,
    input  logic [1:0]   attr_beat,
    input  logic [255:0] attr_data,

    input  logic         table_write,
    input  logic [1:0]   table_window,
    input  logic         table_base_parity,
    input  logic [1:0]   table_beats_m1,
    input  logic         info_valid,
    input  logic [6:0]   info_target,
    input  logic         info_last,
    input  logic [3:0]   info_window,

    output logic         done_valid,
    output logic [6:0]   done_count,
    output logic [3:0]   done_window,
    output logic         done_last,
    input  logic         done_pop,

    input  logic         drain_read,
    input  logic         drain_buffer,
    input  logic [5:0]   drain_slot,
    input  logic [1:0]   drain_burst,
    input  logic [1:0]   drain_may_read,
    output logic [255:0] drain_data,

    output logic         vertex_idle
);

    // ------------------------------------------------------------------------
    // Window table
    // ------------------------------------------------------------------------
    // Beats in flight belong to the blocks from the drain's block to the
    // one two after it, since a request reaches into a block only where
    // the block two before it has been read. These are of at most three
    // consecutive windows, so the table is indexed by the window number's
    // two low bits. A beat needs only the buffer of its window's first
    // block (base running number mod 2).
    // The fetch's write is registered here first, since it comes from the
    // far end of the band. A window's first beat returns at least the
    // minimum latency after its request, well after the entry is written.
    logic [3:0] table_parity_entry;
    logic [1:0] table_beats_entry [4];
    logic       table_write_q;
    logic [1:0] table_window_q;
    logic       table_parity_q;
    logic [1:0] table_beats_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_write_q <= 1'b0;
        end else begin
            table_write_q <= table_write;
        end
    end

    always_ff @(posedge clk) begin
        if (table_write) begin
            table_window_q <= table_window;
            table_parity_q <= table_base_parity;
            table_beats_q <= table_beats_m1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_parity_entry <= 4'b0000;
            for (int w = 0; w < 4; w++) begin
                table_beats_entry[w] <= 2'd0;
            end
        end else if (table_write_q) begin
            table_parity_entry[table_window_q] <= table_parity_q;
            table_beats_entry[table_window_q] <= table_beats_q;
        end
    end

    // ------------------------------------------------------------------------
    // West-edge input register
    // ------------------------------------------------------------------------
    // Only the window's two low bits and the index's low seven bits place a
    // beat
    logic         accept;
    logic         input_valid;
    logic [1:0]   input_window;
    logic [6:0]   input_index;
    logic [1:0]   input_beat;
    logic [255:0] input_data;
    logic         input_clk;

    assign accept = attr_valid & attr_ready;

    vcp_icg u_icg_input (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_window <= attr_tag[10:9];
        input_index <= attr_tag[6:0];
        input_beat <= attr_beat;
        input_data <= attr_data;
    end

    // ------------------------------------------------------------------------
    // Slot of the input beat
    // ------------------------------------------------------------------------
    // The table entry of a window is written with its first request, at
    // least the minimum return latency before any of its beats.
    logic [1:0] beats_m1;
    logic [6:0] beat_position;
    logic       input_buffer;
    logic [5:0] input_slot;

    assign beats_m1 = table_beats_entry[input_window];

    always_comb begin
        case (beats_m1)
            2'd0:    beat_position = input_index;
            2'd1:    beat_position = {input_index[5:0], input_beat[0]};
            2'd2:    beat_position = {input_index[5:0], 1'b0} + input_index + {5'd0, input_beat};
            default: beat_position = {input_index[4:0], input_beat};
        endcase
    end

    // Beat g = index * B + beat of a window lands in slot g mod 64 of the
    // buffer of block base + g / 64
    assign input_buffer = table_parity_entry[input_window] ^ beat_position[6];
    assign input_slot = beat_position[5:0];

    // ------------------------------------------------------------------------
    // Landing queue
    // ------------------------------------------------------------------------
    // Each of the two buffers holds one block and is spread over the two
    // macros by slot parity: slot s of buffer b is word {b, s[5:1]} of
    // macro s[0]. A beat lands in a cycle in which the drain cannot read its
    // macro. The drain and the landing each take the two macros in turn,
    // also across a change of block, so once they are out of step a block
    // lands at the drain's rate while the block before it is written out.
    // The macro is not taken from the buffer as well, because it would then
    // repeat at every change of block and cost a landing cycle there. The
    // fetch requests a beat only into a slot that the drain has already read.
    // Beats wait for their macro in a queue of two behind the input
    // register. attr_ready falls while these three places hold three beats.
    // drain_may_read comes from the write channel's registers, which keeps
    // its decision off the macro pins.
    logic         head_valid;
    logic         head_buffer;
    logic [5:0]   head_slot;
    logic [255:0] head_data;
    logic         spare_valid;
    logic         spare_buffer;
    logic [5:0]   spare_slot;
    logic [255:0] spare_data;
    logic         land;
    logic         head_free;
    logic         head_load;
    logic         spare_load;
    logic         input_moves;
    logic         input_held;
    logic [1:0]   held_count;
    logic         head_clk;
    logic         spare_clk;

    assign land = head_valid & ~drain_may_read[head_slot[0]];
    assign head_free = ~head_valid | land;
    assign head_load = head_free & (spare_valid | input_valid);
    assign input_moves = input_valid & (head_free | ~spare_valid);
    assign spare_load = input_moves & ~(head_free & ~spare_valid);
    assign input_held = input_valid & ~input_moves;
    assign held_count = 2'((head_valid & ~land) | head_load) + 2'(spare_load | (spare_valid & ~head_free));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            attr_ready <= 1'b0;
        end else begin
            input_valid <= accept | input_held;
            head_valid <= head_load | (head_valid & ~land);
            spare_valid <= spare_load | (spare_valid & ~head_free);
            attr_ready <= ({1'b0, held_count} + 3'(accept | input_held)) <= 3'd2;
        end
    end

    vcp_icg u_icg_head (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    vcp_icg u_icg_spare (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge head_clk) begin
        if (spare_valid) begin
            head_buffer <= spare_buffer;
            head_slot <= spare_slot;
            head_data <= spare_data;
        end else begin
            head_buffer <= input_buffer;
            head_slot <= input_slot;
            head_data <= input_data;
        end
    end

    always_ff @(posedge spare_clk) begin
        spare_buffer <= input_buffer;
        spare_slot <= input_slot;
        spare_data <= input_data;
    end

    // ------------------------------------------------------------------------
    // Buffers
    // ------------------------------------------------------------------------
    logic [255:0] macro_rdata [2];
    logic [1:0]   macro_write;
    logic [1:0]   macro_read;
    logic         drain_macro_q;

    for (genvar bank = 0; bank < 2; bank++) begin : g_buffer
        assign macro_write[bank] = land & (head_slot[0] == bank[0]);
        assign macro_read[bank] = drain_read & (drain_slot[0] == bank[0]);

        vcp_sram_64x256 u_buffer (
            .clk   (clk),
            .ce    (macro_write[bank] | macro_read[bank]),
            .we    (macro_write[bank]),
            .addr  (macro_write[bank] ? {head_buffer, head_slot[5:1]} : {drain_buffer, drain_slot[5:1]}),
            .wdata (head_data),
            .rdata (macro_rdata[bank])
        );
    end

    always_ff @(posedge clk) begin
        if (drain_read) begin
            drain_macro_q <= drain_slot[0];
        end
    end

    assign drain_data = macro_rdata[drain_macro_q];

    // ------------------------------------------------------------------------
    // Block information, in running number order
    // ------------------------------------------------------------------------
    // The fetch gives a block's information once the window's allocations
    // or a request reach past it, or its window has been fetched to the end
    // (its last beat). The drain's block is entry 0 and the block in the
    // other buffer entry 1. The drain is at most three blocks behind the
    // fetch, so four entries hold every block that has information.
    logic [11:0] info_entry [4];
    logic [1:0]  info_read;
    logic [1:0]  info_write;
    logic [2:0]  info_entries;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            info_read <= 2'd0;
            info_write <= 2'd0;
            info_entries <= 3'd0;
        end else begin
            info_read <= info_read + {1'b0, done_pop};
            info_write <= info_write + {1'b0, info_valid};
            info_entries <= info_entries + {2'd0, info_valid} - {2'd0, done_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (info_valid) begin
            info_entry[info_write] <= {info_target, info_window, info_last};
        end
    end

    assign {done_count, done_window, done_last} = info_entry[info_read];

    // ------------------------------------------------------------------------
    // Landed beats by burst
    // ------------------------------------------------------------------------
    // Slots 16k to 16k + 15 of a buffer hold burst k of its block. Each
    // buffer keeps a count of landed and unread beats for each burst. A
    // beat of the block two later lands only in a slot already read, and
    // the drain starts a burst only when all its beats have landed, so the
    // count of a burst that the drain has not begun holds that block's
    // beats alone.
    // burst_ready is registered from the count after this cycle's landing
    // and the information of the block that the buffer holds next (entry 0
    // for the drain's buffer, entry 1 for the other). The drain's reads of
    // this cycle are left out, since they are of a burst whose flag the
    // drain no longer selects. A burst can therefore start in the cycle
    // after its last beat lands, before the rest of its block has.
    logic [4:0]  land_count [2][4];
    logic [1:0][3:0] burst_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int side = 0; side < 2; side++) begin
                for (int k = 0; k < 4; k++) begin
                    land_count[side][k] <= 5'd0;
                end
            end
            burst_ready <= '0;
        end else begin
            for (int side = 0; side < 2; side++) begin
                logic        known;
                logic [6:0]  target;
                logic [1:0]  entry;

                entry = (side[0] == drain_buffer) ? info_read : info_read + 2'd1;
                known = (side[0] == drain_buffer) ? (info_entries != 3'd0) : (info_entries >= 3'd2);
                target = info_entry[entry][11:5];
                for (int k = 0; k < 4; k++) begin
                    logic       lands;
                    logic       reads;
                    logic [4:0] landed;
                    logic [6:0] left;
                    logic [4:0] need;

                    lands = land & (head_buffer == side[0]) & (head_slot[5:4] == 2'(k));
                    reads = drain_read & (drain_buffer == side[0]) & (drain_slot[5:4] == 2'(k));
                    landed = land_count[side][k] + 5'(lands);
                    left = target - 7'(16 * k);
                    need = (left >= 7'd16) ? 5'd16 : left[4:0];
                    land_count[side][k] <= landed - 5'(reads);
                    burst_ready[side][k] <= known & (target > 7'(16 * k)) & (landed == need);
                end
            end
        end
    end

    // A burst that the drain waited for starts a cycle later when the
    // landing's next beat is for slot parity 0. The drain's first read
    // would take that memory, the beats still due would then land a cycle
    // behind the drain, and the burst after it would wait one cycle, again
    // with the landing in the same phase. The drain is at most one cycle
    // late this way, and once out of phase it reads while the landing
    // writes the other memory.
    logic burst_waited;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_waited <= 1'b1;
        end else begin
            burst_waited <= ~burst_ready[drain_buffer][drain_burst];
        end
    end

    assign done_valid = burst_ready[drain_buffer][drain_burst] & ~(burst_waited & head_valid & ~head_slot[0]);

    assign vertex_idle = ~input_valid & ~head_valid & ~spare_valid & (info_entries == 3'd0)
                       & (land_count[0][0] == 5'd0) & (land_count[0][1] == 5'd0)
                       & (land_count[0][2] == 5'd0) & (land_count[0][3] == 5'd0)
                       & (land_count[1][0] == 5'd0) & (land_count[1][1] == 5'd0)
                       & (land_count[1][2] == 5'd0) & (land_count[1][3] == 5'd0);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // Slot occupancy, kept for the checks only. A beat lands only in a slot
    // that the drain has read, and the drain reads only landed slots.
    logic [63:0] slot_full [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_full[0] <= 64'd0;
            slot_full[1] <= 64'd0;
        end else begin
            if (land) begin
                slot_full[head_buffer][head_slot] <= 1'b1;
            end
            if (drain_read) begin
                slot_full[drain_buffer][drain_slot] <= 1'b0;
            end
        end
    end

    // Every slot of a burst holds its beat when the burst starts
    logic       burst_landed;
    logic [6:0] burst_left;

    always_comb begin
        burst_left = done_count - {1'b0, drain_slot[5:4], 4'd0};
        burst_landed = 1'b1;
        for (int i = 0; i < 16; i++) begin
            if ((7'(i) < burst_left) && !slot_full[drain_buffer][{drain_slot[5:4], 4'(i)}]) begin
                burst_landed = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n === 1'b1) begin
            no_land_on_full_slot: assert (!(land && slot_full[head_buffer][head_slot]));
            one_access_a_macro: assert ((macro_write & macro_read) == 2'b00);
            drain_reads_full_slot: assert (!(drain_read && !slot_full[drain_buffer][drain_slot]));
            landing_fits: assert (!(accept && input_held));
            info_no_overflow: assert (!(info_valid && (info_entries == 3'd4) && !done_pop));
            done_pop_has_entry: assert (!(done_pop && (info_entries == 3'd0)));
            burst_count_in_range: assert ((land_count[0][0] <= 5'd16) && (land_count[1][0] <= 5'd16)
                                          && (land_count[0][1] <= 5'd16) && (land_count[1][1] <= 5'd16)
                                          && (land_count[0][2] <= 5'd16) && (land_count[1][2] <= 5'd16)
                                          && (land_count[0][3] <= 5'd16) && (land_count[1][3] <= 5'd16));
            burst_starts_landed: assert (!(drain_read && (drain_slot[3:0] == 4'd0) && !burst_landed));
        end
    end

endmodule
