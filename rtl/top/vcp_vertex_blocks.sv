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
    input  logic         table_window,
    input  logic         table_base_parity,
    input  logic [1:0]   table_beats_m1,
    input  logic         info_valid,
    input  logic         info_number,
    input  logic [6:0]   info_target,
    input  logic         info_last,
    input  logic [3:0]   info_window,
    output logic [15:0]  land_pointer,

    output logic         done_valid,
    output logic [6:0]   done_count,
    output logic [3:0]   done_window,
    output logic         done_last,
    input  logic         done_pop,

    input  logic         drain_claim,
    input  logic         drain_read,
    input  logic         drain_buffer,
    input  logic [5:0]   drain_slot,
    output logic [255:0] drain_data,

    output logic         vertex_idle
);

    // ------------------------------------------------------------------------
    // Window table
    // ------------------------------------------------------------------------
    // Beats in flight belong to at most two consecutive windows, so the
    // table is indexed by the window number's low bit. A beat needs only
    // the buffer of its window's first block (base running number mod 2).
    logic [1:0] table_parity_entry;
    logic [1:0] table_beats_entry [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_parity_entry <= 2'b00;
            table_beats_entry[0] <= 2'd0;
            table_beats_entry[1] <= 2'd0;
        end else if (table_write) begin
            table_parity_entry[table_window] <= table_base_parity;
            table_beats_entry[table_window] <= table_beats_m1;
        end
    end

    // ------------------------------------------------------------------------
    // Slot of an offered beat
    // ------------------------------------------------------------------------
    // The table entry of a window is written with its first request, at
    // least the minimum return latency before any of its beats, so the slot
    // is worked out ahead of the input register.
    logic [6:0] index;
    logic [1:0] beats_m1;
    logic [6:0] beat_position;
    logic       offered_buffer;
    logic [5:0] offered_slot;

    assign index = attr_tag[6:0];
    assign beats_m1 = table_beats_entry[attr_tag[9]];

    always_comb begin
        case (beats_m1)
            2'd0:    beat_position = index;
            2'd1:    beat_position = {index[5:0], attr_beat[0]};
            2'd2:    beat_position = {index[5:0], 1'b0} + index + {5'd0, attr_beat};
            default: beat_position = {index[4:0], attr_beat};
        endcase
    end

    // Beat g = index * B + beat of a window lands in slot g mod 64 of the
    // buffer of block base + g / 64
    assign offered_buffer = table_parity_entry[attr_tag[9]] ^ beat_position[6];
    assign offered_slot = beat_position[5:0];

    // ------------------------------------------------------------------------
    // Input register and skid entry
    // ------------------------------------------------------------------------
    logic         main_valid;
    logic         buffer;
    logic [5:0]   slot;
    logic [255:0] main_data;
    logic         skid_valid;
    logic         skid_buffer;
    logic [5:0]   skid_slot;
    logic [255:0] skid_data;
    logic         accept;
    logic         land;
    logic         main_load;
    logic         skid_load;
    logic         main_clk;
    logic         skid_clk;

    // attr_ready is registered, from the skid entry's next state, and low
    // in reset.
    assign accept = attr_valid & attr_ready;
    assign main_load = (~main_valid | land) & (skid_valid | accept);
    assign skid_load = accept & main_valid & ~land;

    logic         skid_valid_next;

    always_comb begin
        if (~main_valid | land) begin
            skid_valid_next = 1'b0;
        end else begin
            skid_valid_next = skid_valid | accept;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            attr_ready <= 1'b0;
        end else begin
            if (~main_valid | land) begin
                main_valid <= skid_valid | accept;
            end
            skid_valid <= skid_valid_next;
            attr_ready <= ~skid_valid_next;
        end
    end

    vcp_icg u_icg_main (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    vcp_icg u_icg_skid (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk) begin
        buffer <= skid_valid ? skid_buffer : offered_buffer;
        slot <= skid_valid ? skid_slot : offered_slot;
        main_data <= skid_valid ? skid_data : attr_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_buffer <= offered_buffer;
        skid_slot <= offered_slot;
        skid_data <= attr_data;
    end

    // ------------------------------------------------------------------------
    // Slot occupancy
    // ------------------------------------------------------------------------
    // A slot holds a beat from its landing until the drain reads it. A beat
    // for an occupied slot belongs to a later block and waits in the input
    // register, so attr_ready falls once the skid entry fills.
    logic [63:0] slot_full [2];
    logic        slot_busy;
    logic        port_busy;

    assign slot_busy = slot_full[buffer][slot];
    assign port_busy = drain_claim & (drain_buffer == buffer);
    assign land = main_valid & ~slot_busy & ~port_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_full[0] <= 64'd0;
            slot_full[1] <= 64'd0;
        end else begin
            for (int side = 0; side < 2; side++) begin
                for (int position = 0; position < 64; position++) begin
                    if (land && (buffer == side[0]) && (slot == position[5:0])) begin
                        slot_full[side][position] <= 1'b1;
                    end else if (drain_read && (drain_buffer == side[0]) && (drain_slot == position[5:0])) begin
                        slot_full[side][position] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffers
    // ------------------------------------------------------------------------
    logic [255:0] buffer_rdata [2];
    logic         drain_buffer_q;

    for (genvar side = 0; side < 2; side++) begin : g_buffer
        logic write_here;
        logic read_here;

        assign write_here = land & (buffer == side[0]);
        assign read_here = drain_read & (drain_buffer == side[0]);

        vcp_sram_64x256 u_buffer (
            .clk   (clk),
            .ce    (write_here | read_here),
            .we    (write_here),
            .addr  (read_here ? drain_slot : slot),
            .wdata (main_data),
            .rdata (buffer_rdata[side])
        );
    end

    always_ff @(posedge clk) begin
        if (drain_read) begin
            drain_buffer_q <= drain_buffer;
        end
    end

    assign drain_data = buffer_rdata[drain_buffer_q];

    // ------------------------------------------------------------------------
    // Landing counts
    // ------------------------------------------------------------------------
    // Each buffer lands one block at a time, the block land_pointer or the
    // one after it. Blocks complete in running number order.
    logic [6:0] land_count [2];
    logic [1:0] info_known;
    logic [6:0] info_target_entry [2];
    logic [1:0] info_last_entry;
    logic [3:0] info_window_entry [2];
    logic       complete_side;
    logic       complete;
    logic [2:0] done_count_entries;

    assign complete_side = land_pointer[0];
    assign complete = info_known[complete_side]
                    & (land_count[complete_side] == info_target_entry[complete_side])
                    & (done_count_entries != 3'd4);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            land_pointer <= 16'd0;
            land_count[0] <= 7'd0;
            land_count[1] <= 7'd0;
            info_known <= 2'b00;
            info_target_entry[0] <= 7'd0;
            info_target_entry[1] <= 7'd0;
            info_last_entry <= 2'b00;
            info_window_entry[0] <= 4'd0;
            info_window_entry[1] <= 4'd0;
        end else begin
            if (complete) begin
                land_pointer <= land_pointer + 16'd1;
            end
            for (int side = 0; side < 2; side++) begin
                if (complete && (complete_side == side[0])) begin
                    land_count[side] <= 7'd0;
                    info_known[side] <= 1'b0;
                end else begin
                    if (land && (buffer == side[0])) begin
                        land_count[side] <= land_count[side] + 7'd1;
                    end
                    if (info_valid && (info_number == side[0])) begin
                        info_known[side] <= 1'b1;
                        info_target_entry[side] <= info_target;
                        info_last_entry[side] <= info_last;
                        info_window_entry[side] <= info_window;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Landed blocks, in running number order
    // ------------------------------------------------------------------------
    logic [11:0] done_entry [4];
    logic [1:0]  done_read;
    logic [1:0]  done_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_read <= 2'd0;
            done_write <= 2'd0;
            done_count_entries <= 3'd0;
        end else begin
            done_read <= done_read + {1'b0, done_pop};
            done_write <= done_write + {1'b0, complete};
            done_count_entries <= done_count_entries + {2'd0, complete} - {2'd0, done_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (complete) begin
            done_entry[done_write] <= {info_target_entry[complete_side], info_window_entry[complete_side], info_last_entry[complete_side]};
        end
    end

    assign done_valid = done_count_entries != 3'd0;
    assign {done_count, done_window, done_last} = done_entry[done_read];

    assign vertex_idle = ~main_valid & ~skid_valid & (info_known == 2'b00)
                       & (land_count[0] == 7'd0) & (land_count[1] == 7'd0)
                       & (done_count_entries == 3'd0);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst_n) begin
            no_land_on_full_slot: assert (!(land && slot_full[buffer][slot]));
            drain_reads_full_slot: assert (!(drain_read && !slot_full[drain_buffer][drain_slot]));
            drain_read_claimed: assert (!(drain_read && !drain_claim));
            info_slot_free: assert (!(info_valid && info_known[info_number]));
            landing_within_target: assert (!(info_known[0] && (land_count[0] > info_target_entry[0])));
            done_pop_has_entry: assert (!(done_pop && !done_valid));
        end
    end

endmodule
