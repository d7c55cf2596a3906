// ============================================================================
// vcp_write_queue.sv  Remap pending-write queue with word merging
// ============================================================================

module vcp_write_queue (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [2:0]            push_write,
    input  logic [2:0][8:0]       push_entry,
    input  logic [2:0][15:0]      push_value,
    input  logic [2:0]            push_same_word,
    input  logic                  window_change,

    input  logic [2:0][15:0]      look_ahead_id,
    output logic [2:0]            look_found,
    output logic [2:0]            look_hit,
    output logic [2:0][8:0]       look_index,

    output logic                  write_enable,
    output logic [6:0]            write_word,
    output logic [63:0]           write_data,
    output logic [63:0]           write_mask,
    output logic                  write_live,

    input  logic [2:0]            inflight,
    output logic                  room,
    output logic                  room_ahead,
    output logic                  empty
);

    localparam int DEPTH = 16;

    logic [DEPTH-1:0]             entry_valid;
    logic [DEPTH-1:0]             entry_live;
    logic [DEPTH-1:0][6:0]        entry_word;
    logic [DEPTH-1:0][3:0]        entry_mask;
    logic [DEPTH-1:0][3:0][15:0]  entry_data;
    logic [3:0]                   head;
    logic [3:0]                   tail;
    logic [4:0]                   count;

    logic [DEPTH-1:0]             next_valid;
    logic [DEPTH-1:0]             next_live;
    logic [DEPTH-1:0][6:0]        next_word;
    logic [DEPTH-1:0][3:0]        next_mask;
    logic [DEPTH-1:0][3:0][15:0]  next_data;

    logic [2:0][DEPTH-1:0]        push_match;
    logic [2:0]                   push_hit;
    logic [2:0]                   push_new;
    logic [2:0][1:0]              push_offset;
    logic [2:0][DEPTH-1:0]        push_target;
    logic [2:0][DEPTH-1:0]        tail_slot;
    logic [1:0]                   new_count;
    logic                         pop;
    logic [3:0]                   head_mask;
    logic [3:0][15:0]             head_data;
    logic [4:0]                   count_next;
    logic [4:0]                   count_bound;

    // Lookup made a cycle ahead, registered
    logic [2:0]                   ahead_found;
    logic [2:0]                   ahead_hit;
    logic [2:0][8:0]              ahead_index;

    // Drained word, written into the copies at the coming edge
    logic                         drain_valid;
    logic                         drain_live;
    logic [6:0]                   drain_word;
    logic [3:0]                   drain_mask;
    logic [3:0][15:0]             drain_data;

    // ------------------------------------------------------------------------
    // Push targets
    // ------------------------------------------------------------------------
    // Every live word has at most one entry, so an allocation either merges
    // into that entry (the head included, which then drains merged) or joins
    // the first allocation of its word among the new entries at the tail.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            for (int i = 0; i < DEPTH; i++) begin
                push_match[k][i] = entry_valid[i] & entry_live[i]
                                 & (entry_word[i] == push_entry[k][8:2]);
            end
            push_hit[k] = |push_match[k];
        end

        push_new[0] = push_write[0] & ~push_hit[0];
        push_new[1] = push_write[1] & ~push_hit[1]
                    & ~(push_write[0] & push_same_word[0]);
        push_new[2] = push_write[2] & ~push_hit[2]
                    & ~(push_write[0] & push_same_word[1])
                    & ~(push_write[1] & push_same_word[2]);

        push_offset[0] = 2'd0;
        if (push_write[0] && push_same_word[0]) begin
            push_offset[1] = 2'd0;
        end else begin
            push_offset[1] = {1'b0, push_new[0]};
        end
        if (push_write[1] && push_same_word[2]) begin
            push_offset[2] = push_offset[1];
        end else if (push_write[0] && push_same_word[1]) begin
            push_offset[2] = 2'd0;
        end else begin
            push_offset[2] = {1'b0, push_new[0]} + {1'b0, push_new[1]};
        end

        for (int m = 0; m < 3; m++) begin
            for (int i = 0; i < DEPTH; i++) begin
                tail_slot[m][i] = (4'(i) == tail + 4'(m));
            end
        end

        for (int k = 0; k < 3; k++) begin
            for (int i = 0; i < DEPTH; i++) begin
                if (push_hit[k]) begin
                    push_target[k][i] = push_write[k] & push_match[k][i];
                end else begin
                    push_target[k][i] = push_write[k] & tail_slot[push_offset[k]][i];
                end
            end
        end

        new_count = {1'b0, push_new[0]} + {1'b0, push_new[1]} + {1'b0, push_new[2]};
    end

    // ------------------------------------------------------------------------
    // Entry update
    // ------------------------------------------------------------------------
    assign pop = entry_valid[head];

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            next_word[i] = entry_word[i];
            next_data[i] = entry_data[i];
            next_mask[i] = entry_valid[i] ? entry_mask[i] : 4'b0000;
            for (int k = 0; k < 3; k++) begin
                if (push_target[k][i]) begin
                    next_word[i] = push_entry[k][8:2];
                    next_mask[i][push_entry[k][1:0]] = 1'b1;
                    next_data[i][push_entry[k][1:0]] = push_value[k];
                end
            end
            next_valid[i] = (entry_valid[i] & ~(pop & (4'(i) == head)))
                          | (~entry_valid[i] & (push_target[0][i] | push_target[1][i] | push_target[2][i]));
            next_live[i] = (entry_valid[i] ? entry_live[i] : 1'b1) & ~window_change;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_live <= '0;
            head <= 4'd0;
            tail <= 4'd0;
            count <= 5'd0;
        end else begin
            entry_valid <= next_valid;
            entry_live <= next_live;
            head <= head + 4'(pop);
            tail <= tail + 4'(new_count);
            count <= count_next;
        end
    end

    always_ff @(posedge clk) begin
        entry_word <= next_word;
        entry_mask <= next_mask;
        entry_data <= next_data;
    end

    // ------------------------------------------------------------------------
    // Drain into the three remap copies
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_valid <= 1'b0;
            drain_live <= 1'b0;
        end else begin
            drain_valid <= pop;
            drain_live <= entry_live[head] & ~window_change;
        end
    end

    // The head takes the allocations of its word as it leaves, compared with
    // its own word rather than through the merged entries.
    always_comb begin
        head_mask = entry_mask[head];
        head_data = entry_data[head];
        for (int k = 0; k < 3; k++) begin
            if (push_write[k] && entry_live[head] && (entry_word[head] == push_entry[k][8:2])) begin
                head_mask[push_entry[k][1:0]] = 1'b1;
                head_data[push_entry[k][1:0]] = push_value[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        drain_word <= entry_word[head];
        drain_mask <= head_mask;
        drain_data <= head_data;
    end

    assign write_enable = drain_valid;
    assign write_word = drain_word;
    assign write_data = drain_data;
    assign write_live = drain_live;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            write_mask[16*s +: 16] = {16{drain_mask[s]}};
        end
    end

    // ------------------------------------------------------------------------
    // In-flight lookup, a cycle ahead: queue, then the word being written
    // ------------------------------------------------------------------------
    // look_ahead_id is ID[15:0] in the cycle in which the remap copies are
    // read: the entry is ID[8:0] and the tag ID[15:9]. The lookup sees the
    // queue and the drained word as they stand then, which are exactly the
    // words that the read misses, and is registered. The writes pushed at
    // the edge after it are left to the remap, which still holds them in
    // its issue stage, and a window change at that edge drops the result.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            logic [DEPTH-1:0] queue_match;
            logic [DEPTH-1:0] queue_tag;
            logic [8:0]       queue_index;
            logic             drain_match;
            logic [1:0]       slot;

            slot = look_ahead_id[k][1:0];
            queue_index = 9'd0;
            for (int i = 0; i < DEPTH; i++) begin
                queue_match[i] = entry_valid[i] & entry_live[i]
                               & (entry_word[i] == look_ahead_id[k][8:2]) & entry_mask[i][slot];
                queue_tag[i] = entry_data[i][slot][15:9] == look_ahead_id[k][15:9];
                queue_index = queue_index | ({9{queue_match[i]}} & entry_data[i][slot][8:0]);
            end
            drain_match = drain_valid & drain_live & (drain_word == look_ahead_id[k][8:2]) & drain_mask[slot];

            ahead_found[k] = (|queue_match) | drain_match;
            if (|queue_match) begin
                ahead_hit[k] = |(queue_match & queue_tag);
                ahead_index[k] = queue_index;
            end else begin
                ahead_hit[k] = drain_data[slot][15:9] == look_ahead_id[k][15:9];
                ahead_index[k] = drain_data[slot][8:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            look_found <= 3'b000;
        end else begin
            look_found <= ahead_found & {3{~window_change}};
        end
    end

    always_ff @(posedge clk) begin
        look_hit <= ahead_hit;
        look_index <= ahead_index;
    end

    // ------------------------------------------------------------------------
    // Room for the merge
    // ------------------------------------------------------------------------
    // Each triangle still to push adds at most three words while the queue
    // drains one a cycle, so n such triangles leave at most
    // max(count, 1) + 2n entries. The count after this edge is bounded by
    // the writes of the issue register, without waiting for their merge,
    // and without the word that drains now, so that only registers feed
    // the merge's credit. room_ahead holds only when room must still hold
    // two cycles on, as a credit given now needs. With four triangles in
    // flight, the steady state, its bound is exact for the check and lookup
    // stages pushing three words each meanwhile and two words drained. The
    // bounds for fewer triangles keep their earlier margins, which cost no
    // rate and gave a faster comparison in synthesis than the exact ones.
    assign count_next = count + 5'(new_count) - 5'(pop);
    assign count_bound = count + 5'(push_write[0]) + 5'(push_write[1]) + 5'(push_write[2]);

    always_comb begin
        case (inflight)
            3'd1: begin
                room = count_bound <= 5'(DEPTH - 2);
                room_ahead = count_bound <= 5'(DEPTH - 8);
            end
            3'd2: begin
                room = count_bound <= 5'(DEPTH - 4);
                room_ahead = count_bound <= 5'(DEPTH - 10);
            end
            3'd3: begin
                room = count_bound <= 5'(DEPTH - 6);
                room_ahead = count_bound <= 5'(DEPTH - 12);
            end
            default: begin
                room = count_bound <= 5'(DEPTH - 8);
                room_ahead = count_bound <= 5'(DEPTH - 12);
            end
        endcase
    end

    assign empty = (count == 5'd0) & ~drain_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        {1'b0, count} + 6'(new_count) <= 6'(DEPTH));

    a_room_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !($past(room_ahead, 2) && !room));

    for (genvar k = 0; k < 3; k++) begin : g_check
        a_unique_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
            (push_match[k] & (push_match[k] - 1'b1)) == '0);
    end

endmodule
