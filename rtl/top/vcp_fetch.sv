// ============================================================================
// vcp_fetch.sv  Varying fetch requests in allocation order
// ============================================================================

module vcp_fetch (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [1:0]   bank_open,
    input  logic [1:0]   bank_closed,
    input  logic [7:0]   bank_window,
    input  logic [3:0]   bank_beats_m1,
    input  logic [19:0]  bank_count,
    input  logic [1:0]   bank_write,
    input  logic [31:0]  pair_id,
    output logic         read_valid,
    output logic         read_bank,
    output logic [7:0]   read_address,
    input  logic [63:0]  read_data,
    output logic         window_done,
    output logic         done_bank,

    input  logic [15:0]  drain_number,
    input  logic [6:0]   drain_position,
    output logic         table_write,
    output logic [1:0]   table_window,
    output logic         table_base_parity,
    output logic [1:0]   table_beats_m1,
    output logic         info_valid,
    output logic [6:0]   info_target,
    output logic         info_last,
    output logic [3:0]   info_window,

    output logic         vfetch_valid,
    input  logic         vfetch_ready,
    output logic [31:0]  vfetch_id,
    output logic [12:0]  vfetch_tag,

    output logic         fetch_idle
);

    // ------------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------------
    logic        fetch_bank;
    logic        window_active;
    logic [9:0]  fetch_index;
    logic [10:0] end_beat;
    logic [5:0]  last_beat;
    logic [4:0]  info_block;
    logic        base_parity;
    logic [15:0] block_number;

    logic [3:0]  window;
    logic [1:0]  beats_m1;
    logic [9:0]  count;
    logic        closed;
    logic [2:0]  beats;

    assign window = bank_window[4 * fetch_bank +: 4];
    assign beats_m1 = bank_beats_m1[2 * fetch_bank +: 2];
    assign count = bank_count[10 * fetch_bank +: 10];
    assign closed = bank_closed[fetch_bank];
    assign beats = {1'b0, beats_m1} + 3'd1;

    // ------------------------------------------------------------------------
    // Issue decision
    // ------------------------------------------------------------------------
    logic [9:0]  available;
    logic [10:0] next_end_beat;
    logic [10:0] third_end_beat;
    logic [10:0] fourth_end_beat;
    logic [3:0]  drain_distance;
    logic        first_ok;
    logic        second_ok;
    logic        from_pair;
    logic        take_two;
    logic        queue_room;
    logic        issue;
    logic [10:0] issue_end_beat;
    logic        crosses_block;
    logic        finish;

    logic        stage_valid;
    logic        stage_two;
    logic        stage_pair;
    logic        stage_upper;
    logic [8:0]  stage_index;
    logic [3:0]  stage_window;
    logic [2:0]  queue_count;

    assign available = count - fetch_index;
    // Last beats of the next indices, kept one step ahead of the decision
    assign third_end_beat = next_end_beat + {8'd0, beats};
    assign fourth_end_beat = third_end_beat + {8'd0, beats};

    // A request may reach into a vertex block once the block two before it
    // in the same buffer has been read out, or, while that block drains,
    // into its slots already read. So a beat never returns to an occupied
    // slot, and at most two blocks are open.
    // The block tests are registered for the block_number of the next
    // cycle, and the drain state comes from the east end of the band
    // through a register. Both lags only delay an issue.
    logic        block_step;
    logic [3:0]  drain_number_seen;
    logic [6:0]  drain_position_seen;
    logic        block_full;
    logic        block_partial;
    logic        next_full;
    logic        next_partial;
    logic        first_read;
    logic        second_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_number_seen <= 4'd0;
            drain_position_seen <= 7'd0;
        end else begin
            drain_number_seen <= drain_number[3:0];
            drain_position_seen <= drain_position;
        end
    end

    // The drain is at most three blocks behind block_number and never ahead
    // of it, so the distance is taken on the low four bits, signed.
    assign block_step = finish | (issue & crosses_block);
    assign drain_distance = drain_number_seen - block_number[3:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_full <= 1'b0;
            block_partial <= 1'b0;
            next_full <= 1'b0;
            next_partial <= 1'b0;
        end else if (block_step) begin
            block_full <= ~drain_distance[3];
            block_partial <= drain_distance == 4'hF;
            next_full <= ~drain_distance[3] & (drain_distance != 4'd0);
            next_partial <= drain_distance == 4'd0;
        end else begin
            block_full <= ~drain_distance[3] | (drain_distance == 4'hF);
            block_partial <= drain_distance == 4'hE;
            next_full <= ~drain_distance[3];
            next_partial <= drain_distance == 4'hF;
        end
    end

    assign first_read = {1'b0, end_beat[5:0]} < drain_position_seen;
    assign second_read = {1'b0, next_end_beat[5:0]} < drain_position_seen;

    assign first_ok = (end_beat[10:6] == info_block) ? (block_full | (block_partial & first_read))
                                                     : (next_full | (next_partial & first_read));
    assign second_ok = (next_end_beat[10:6] == info_block) ? (block_full | (block_partial & second_read))
                                                           : (next_full | (next_partial & second_read));

    // An even index whose partner has not come yet is still in the pairing
    // register, the only copy of it.
    assign from_pair = ~fetch_index[0] & (available == 10'd1) & ~closed;
    assign take_two = ~fetch_index[0] & (available >= 10'd2) & second_ok;
    assign queue_room = ({1'b0, queue_count} + (stage_valid ? (stage_two ? 4'd2 : 4'd1) : 4'd0)) <= 4'd2;

    assign issue = window_active & (available != 10'd0) & first_ok & queue_room
                 & (from_pair | ~bank_write[fetch_bank]);
    assign issue_end_beat = take_two ? next_end_beat : end_beat;
    assign crosses_block = issue_end_beat[10:6] != info_block;
    assign finish = window_active & closed & (available == 10'd0);

    assign read_valid = issue & ~from_pair;
    assign read_bank = fetch_bank;
    assign read_address = fetch_index[8:1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_bank <= 1'b0;
            window_active <= 1'b0;
            fetch_index <= 10'd0;
            end_beat <= 11'd0;
            next_end_beat <= 11'd0;
            last_beat <= 6'd0;
            info_block <= 5'd0;
            base_parity <= 1'b0;
            block_number <= 16'd0;
        end else if (!window_active) begin
            if (bank_open[fetch_bank]) begin
                window_active <= 1'b1;
                fetch_index <= 10'd0;
                end_beat <= {9'd0, beats_m1};
                next_end_beat <= {9'd0, beats_m1} + {8'd0, beats};
                info_block <= 5'd0;
            end
        end else if (finish) begin
            window_active <= 1'b0;
            fetch_bank <= ~fetch_bank;
            base_parity <= ~block_number[0];
            block_number <= block_number + 16'd1;
        end else if (issue) begin
            fetch_index <= fetch_index + (take_two ? 10'd2 : 10'd1);
            end_beat <= take_two ? third_end_beat : next_end_beat;
            next_end_beat <= take_two ? fourth_end_beat : third_end_beat;
            last_beat <= issue_end_beat[5:0];
            if (crosses_block) begin
                info_block <= info_block + 5'd1;
                block_number <= block_number + 16'd1;
            end
        end
    end

    assign window_done = finish;
    assign done_bank = fetch_bank;

    // ------------------------------------------------------------------------
    // Block information for the vertex blocks
    // ------------------------------------------------------------------------
    // A block holds 64 beats once the window's allocations reach past it,
    // and otherwise ends with its window's last beat when the window has
    // been fetched to the end. The allocations are compared as they stood
    // a cycle before, and the count is held at zero for the first cycle of
    // a window, so a count of the bank's previous window never counts.
    // Without allocations beyond it a block's information goes with the
    // request that reaches past it.
    logic [11:0] count_beats;
    logic        info_sent;
    logic        early_info;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_beats <= 12'd0;
            info_sent <= 1'b0;
        end else begin
            count_beats <= window_active ? {2'd0, count} * {9'd0, beats} : 12'd0;
            if (!window_active || (issue && crosses_block)) begin
                info_sent <= 1'b0;
            end else if (early_info) begin
                info_sent <= 1'b1;
            end
        end
    end

    assign early_info = window_active & ~info_sent & ~(issue & crosses_block)
                      & (count_beats > {{1'b0, info_block} + 6'd1, 6'd0});
    assign info_valid = (issue & crosses_block & ~info_sent) | finish | early_info;
    assign info_target = finish ? {1'b0, last_beat} + 7'd1 : 7'd64;
    assign info_last = finish;
    assign info_window = window;

    assign table_write = issue;
    assign table_window = window[1:0];
    assign table_base_parity = base_parity;
    assign table_beats_m1 = beats_m1;

    // ------------------------------------------------------------------------
    // ID stage
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            stage_two <= take_two;
            stage_pair <= from_pair;
            stage_upper <= fetch_index[0];
            stage_index <= fetch_index[8:0];
            stage_window <= window;
        end
    end

    // The pairing register still holds the taken ID in the stage cycle,
    // because only an even allocation replaces it and the next one for the
    // bank is odd.
    logic [31:0] first_id;
    logic [31:0] second_id;

    assign first_id = stage_pair ? pair_id : (stage_upper ? read_data[63:32] : read_data[31:0]);
    assign second_id = read_data[63:32];

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------
    localparam int QUEUE_DEPTH = 4;

    logic [44:0] queue_entry [QUEUE_DEPTH];
    logic [1:0]  queue_read;
    logic [1:0]  queue_write;
    logic        queue_pop;
    logic [1:0]  push_count;

    logic        out_free;

    assign out_free = ~vfetch_valid | vfetch_ready;
    assign queue_pop = out_free & (queue_count != 3'd0);
    assign push_count = stage_valid ? (stage_two ? 2'd2 : 2'd1) : 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_read <= queue_read + {1'b0, queue_pop};
            queue_write <= queue_write + push_count;
            queue_count <= queue_count + {1'b0, push_count} - {2'd0, queue_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid) begin
            queue_entry[queue_write] <= {first_id, stage_window, stage_index};
        end
        if (stage_valid && stage_two) begin
            queue_entry[queue_write + 2'd1] <= {second_id, stage_window, stage_index + 9'd1};
        end
    end

    // Output register, refilled from the queue as it empties
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vfetch_valid <= 1'b0;
        end else if (out_free) begin
            vfetch_valid <= queue_count != 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            {vfetch_id, vfetch_tag} <= queue_entry[queue_read];
        end
    end

    assign fetch_idle = ~window_active & ~stage_valid & (queue_count == 3'd0) & ~vfetch_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst_n === 1'b1) begin
            queue_no_overflow: assert ({1'b0, queue_count} + {2'd0, push_count} <= 4'd4);
            window_in_range: assert (!(window_active && (fetch_index > count)));
            drain_within_reach: assert ((block_number - drain_number) <= 16'd3);
            early_info_not_last: assert (!(finish && info_sent));
        end
    end

endmodule
