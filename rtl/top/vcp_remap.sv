// ============================================================================
// vcp_remap.sv  Remap lookup, check and issue, window state
// ============================================================================

module vcp_remap (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  merge_valid,
    input  logic [132:0]          merge_triangle,
    input  logic                  accepted,
    input  logic                  merge_held,
    input  logic                  port_moved,
    input  logic [15:0]           idle_limit,
    input  logic                  stream_open,
    input  logic [3:0]            stream_window,

    output logic                  lookup_valid,
    output logic                  check_valid,
    output logic                  window_open,

    output logic                  issue_valid,
    output logic                  issue_flush,
    output logic [63:0]           issue_record,
    output logic [2:0]            issue_alloc,
    output logic [2:0][31:0]      issue_id,
    output logic [8:0]            issue_base,
    output logic                  issue_open,
    output logic                  issue_close_first,
    output logic [9:0]            issue_close_count,
    output logic                  issue_close_last,
    output logic [3:0]            issue_window,

    input  logic [2:0]            inflight,
    output logic                  queue_room,
    output logic                  queue_room_ahead,
    output logic                  queue_empty
);

    // Lane record fields after the kind bits
    localparam int ID_BITS = 32;
    localparam int ATTRIBUTE_BASE = 96;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    logic [2:0][31:0]   merge_id;
    logic [2:0][15:0]   merge_low;
    logic [2:0][63:0]   table_word;

    logic               write_enable;
    logic [6:0]         write_word;
    logic [63:0]        write_data;
    logic [63:0]        write_mask;
    logic               write_live;

    // Lookup stage (read data of the remap copies)
    logic               lookup_triangle_valid;
    logic [132:0]       lookup_triangle;
    logic [2:0][31:0]   lookup_id;
    logic [2:0][2:0]    issue_prior_entry;
    logic [2:0][2:0]    issue_prior_tag;
    logic [2:0][2:0]    pushed_prior_entry;
    logic [2:0][2:0]    pushed_prior_tag;
    logic [2:0][3:0]    ahead_word_valid;
    logic [2:0][3:0]    lookup_word_valid;
    logic [2:0]         queue_found;
    logic [2:0]         queue_hit;
    logic [2:0][8:0]    queue_index;
    logic [2:0]         lookup_hit;
    logic [2:0][8:0]    lookup_index;
    logic [2:0][2:0]    lookup_prior_entry;
    logic [2:0][2:0]    lookup_prior_low;
    logic [2:0]         lookup_same_entry;
    logic [2:0]         lookup_same_low;
    logic [2:0]         lookup_same_word;
    logic [2:0]         fresh_alloc;
    logic [2:0]         fresh_write;
    logic [2:0][1:0]    fresh_index;
    logic [1:0]         fresh_count;

    // Check stage registers
    logic               check_triangle_valid;
    logic [2:0][31:0]   check_id;
    logic [36:0]        check_attributes;
    logic [2:0]         check_hit;
    logic [2:0][8:0]    check_index;
    logic [3:0]         check_window;
    logic [2:0][2:0]    check_prior_entry;
    logic [2:0][2:0]    check_prior_low;
    logic [2:0]         check_same_entry;
    logic [2:0]         check_same_low;
    logic [2:0]         check_same_word;
    logic [2:0]         check_fresh_alloc;
    logic [2:0]         check_fresh_write;
    logic [2:0][1:0]    check_fresh_index;
    logic [1:0]         check_fresh_count;

    // Window state
    logic [15:0]        window_upper;
    logic [9:0]         next_index;
    logic [3:0]         window_number;
    logic [3:0]         window_settled;
    logic [511:0]       entry_valid;
    logic [15:0]        idle_count;
    logic [15:0]        idle_limit_q;
    logic               window_live;
    logic [9:0]         stall_count;
    logic               held_seen;
    logic               idle_close;
    logic               stall_close;

    // Check and issue
    logic [2:0][8:0]    seen_index;
    logic [2:0]         seen_hit;
    logic [2:0]         in_window;
    logic [2:0]         hit;
    logic [2:0]         alloc;
    logic [2:0]         write;
    logic [2:0][8:0]    index;
    logic [1:0]         alloc_count;
    logic               overflow;
    logic               fills;
    logic               new_window;
    logic [2:0]         final_alloc;
    logic [2:0]         final_write;
    logic [2:0][8:0]    final_index;
    logic               close_last;
    logic               flush;
    logic               window_change;

    // Issue stage, and its writes of the cycle before
    logic [2:0]         issue_write;
    logic [2:0][8:0]    issue_index;
    logic [2:0]         pushed_write;
    logic [2:0][8:0]    pushed_index;
    logic [2:0]         issue_same_word;
    logic [2:0][15:0]   issue_value;
    logic [127:0]       word_written;
    logic               vector_clear;

    // ------------------------------------------------------------------------
    // Remap copies, one per vertex, all written alike
    // ------------------------------------------------------------------------
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            merge_id[k] = merge_triangle[ID_BITS*k +: ID_BITS];
            merge_low[k] = merge_id[k][15:0];
        end
    end

    for (genvar k = 0; k < 3; k++) begin : g_copy
        vcp_sram_rf128x64 u_copy (
            .rclk  (clk),
            .ren   (merge_valid),
            .raddr (merge_id[k][8:2]),
            .rdata (table_word[k]),
            .wclk  (clk),
            .wen   (write_enable),
            .waddr (write_word),
            .wdata (write_data),
            .wmask (write_mask)
        );
    end

    // ------------------------------------------------------------------------
    // Lookup stage
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_triangle_valid <= 1'b0;
        end else begin
            lookup_triangle_valid <= merge_valid;
        end
    end

    // The valid bits and the IDs of the two triangles ahead in the issue
    // register are compared a cycle ahead: the one now in the check stage
    // will be issued during the lookup, and the one now issued will have
    // just been pushed. The four valid bits of a table word are taken as
    // they will stand after the edge.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            for (int s = 0; s < 4; s++) begin
                ahead_word_valid[k][s] = (entry_valid[{merge_id[k][8:2], 2'(s)}] & ~vector_clear)
                                       | (write_enable & write_live & (write_word == merge_id[k][8:2])
                                          & write_mask[16*s]);
            end
        end
    end

    always_ff @(posedge clk) begin
        lookup_triangle <= merge_triangle;
        lookup_word_valid <= ahead_word_valid;
        for (int j = 0; j < 3; j++) begin
            for (int k = 0; k < 3; k++) begin
                issue_prior_entry[j][k] <= check_id[j][8:0] == merge_id[k][8:0];
                issue_prior_tag[j][k] <= check_id[j][15:9] == merge_id[k][15:9];
                pushed_prior_entry[j][k] <= issue_id[j][8:0] == merge_id[k][8:0];
                pushed_prior_tag[j][k] <= issue_id[j][15:9] == merge_id[k][15:9];
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            lookup_id[k] = lookup_triangle[ID_BITS*k +: ID_BITS];
        end

        // Vertex pairs 01, 02, 12
        lookup_same_entry[0] = lookup_id[0][8:0] == lookup_id[1][8:0];
        lookup_same_entry[1] = lookup_id[0][8:0] == lookup_id[2][8:0];
        lookup_same_entry[2] = lookup_id[1][8:0] == lookup_id[2][8:0];
        lookup_same_low[0] = lookup_id[0][15:0] == lookup_id[1][15:0];
        lookup_same_low[1] = lookup_id[0][15:0] == lookup_id[2][15:0];
        lookup_same_low[2] = lookup_id[1][15:0] == lookup_id[2][15:0];
        lookup_same_word[0] = lookup_id[0][8:2] == lookup_id[1][8:2];
        lookup_same_word[1] = lookup_id[0][8:2] == lookup_id[2][8:2];
        lookup_same_word[2] = lookup_id[1][8:2] == lookup_id[2][8:2];
    end

    // Outcome in a fresh window with upper = id0[31:16]
    always_comb begin
        logic [2:1] fresh_in;
        logic [2:0] fresh_hit;

        fresh_in[1] = lookup_id[1][31:16] == lookup_id[0][31:16];
        fresh_in[2] = lookup_id[2][31:16] == lookup_id[0][31:16];

        fresh_hit[0] = 1'b0;
        fresh_hit[1] = fresh_in[1] & lookup_same_low[0];
        fresh_write[0] = 1'b1;
        fresh_write[1] = fresh_in[1] & ~fresh_hit[1];
        fresh_index[0] = 2'd0;
        fresh_index[1] = fresh_hit[1] ? 2'd0 : 2'd1;

        if (fresh_write[1] && lookup_same_entry[2]) begin
            fresh_hit[2] = fresh_in[2] & lookup_same_low[2];
            fresh_index[2] = 2'd1;
        end else if (lookup_same_entry[1]) begin
            fresh_hit[2] = fresh_in[2] & lookup_same_low[1];
            fresh_index[2] = 2'd0;
        end else begin
            fresh_hit[2] = 1'b0;
            fresh_index[2] = 2'd0;
        end
        if (!fresh_hit[2]) begin
            fresh_index[2] = fresh_hit[1] ? 2'd1 : 2'd2;
        end
        fresh_write[2] = fresh_in[2] & ~fresh_hit[2];

        fresh_alloc = ~fresh_hit;
        fresh_count = 2'd1 + 2'(fresh_alloc[1]) + 2'(fresh_alloc[2]);
    end

    // ------------------------------------------------------------------------
    // Pending writes
    // ------------------------------------------------------------------------
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            issue_value[k] = {issue_id[k][15:9], issue_index[k]};
        end
    end

    vcp_write_queue u_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .push_write     (issue_write),
        .push_entry     ({issue_id[2][8:0], issue_id[1][8:0], issue_id[0][8:0]}),
        .push_value     (issue_value),
        .push_same_word (issue_same_word),
        .window_change  (window_change),
        .look_ahead_id  (merge_low),
        .look_found     (queue_found),
        .look_hit       (queue_hit),
        .look_index     (queue_index),
        .write_enable   (write_enable),
        .write_word     (write_word),
        .write_data     (write_data),
        .write_mask     (write_mask),
        .write_live     (write_live),
        .inflight       (inflight),
        .room           (queue_room),
        .room_ahead     (queue_room_ahead),
        .empty          (queue_empty)
    );

    // ------------------------------------------------------------------------
    // Entry as seen two cycles after the copies were read
    // ------------------------------------------------------------------------
    // Newest first: the issue register, the writes it pushed at the last
    // edge, the pending writes as the queue saw them at the read, then the
    // copies. The copies count only if no window opened at the last edge,
    // because the valid vector clears a cycle after the window number moves.
    always_comb begin
        logic table_current;

        table_current = (window_settled == window_number);
        for (int k = 0; k < 3; k++) begin
            logic        prior_found;
            logic        prior_hit;
            logic [8:0]  prior_index;
            logic        last_found;
            logic        last_hit;
            logic [8:0]  last_index;
            logic [15:0] table_entry;

            prior_found = 1'b0;
            prior_hit = 1'b0;
            prior_index = 9'd0;
            last_found = 1'b0;
            last_hit = 1'b0;
            last_index = 9'd0;
            for (int j = 0; j < 3; j++) begin
                if (issue_write[j] && issue_prior_entry[j][k]) begin
                    prior_found = 1'b1;
                    prior_hit = issue_prior_tag[j][k];
                    prior_index = issue_index[j];
                end
                if (pushed_write[j] && pushed_prior_entry[j][k]) begin
                    last_found = 1'b1;
                    last_hit = pushed_prior_tag[j][k];
                    last_index = pushed_index[j];
                end
            end
            table_entry = table_word[k][16*lookup_id[k][1:0] +: 16];

            if (prior_found) begin
                lookup_hit[k] = prior_hit;
                lookup_index[k] = prior_index;
            end else if (last_found) begin
                lookup_hit[k] = last_hit;
                lookup_index[k] = last_index;
            end else if (queue_found[k]) begin
                lookup_hit[k] = queue_hit[k];
                lookup_index[k] = queue_index[k];
            end else begin
                lookup_hit[k] = lookup_word_valid[k][lookup_id[k][1:0]] & table_current
                              & (table_entry[15:9] == lookup_id[k][15:9]);
                lookup_index[k] = table_entry[8:0];
            end
        end
    end

    // The triangle now in the check stage is in the issue register when
    // this one is checked: compare their IDs here, vertex j against k
    always_comb begin
        for (int j = 0; j < 3; j++) begin
            for (int k = 0; k < 3; k++) begin
                lookup_prior_entry[j][k] = check_id[j][8:0] == lookup_id[k][8:0];
                lookup_prior_low[j][k] = check_id[j][15:0] == lookup_id[k][15:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Check stage registers
    // ------------------------------------------------------------------------
    // The lookup carries the window number it was made in. One from an
    // older window counts as all misses.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_triangle_valid <= 1'b0;
        end else begin
            check_triangle_valid <= lookup_triangle_valid;
        end
    end

    always_ff @(posedge clk) begin
        check_id <= lookup_id;
        check_attributes <= lookup_triangle[ATTRIBUTE_BASE +: 37];
        check_hit <= lookup_hit;
        check_index <= lookup_index;
        check_window <= window_number;
        check_prior_entry <= lookup_prior_entry;
        check_prior_low <= lookup_prior_low;
        check_same_entry <= lookup_same_entry;
        check_same_low <= lookup_same_low;
        check_same_word <= lookup_same_word;
        check_fresh_alloc <= fresh_alloc;
        check_fresh_write <= fresh_write;
        check_fresh_index <= fresh_index;
        check_fresh_count <= fresh_count;
    end

    // ------------------------------------------------------------------------
    // Check and issue
    // ------------------------------------------------------------------------
    // Only the previous triangle, still in the issue register, is newer than
    // the entry seen at the lookup stage.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            logic       prior_found;
            logic       prior_hit;
            logic [8:0] prior_index;

            prior_found = 1'b0;
            prior_hit = 1'b0;
            prior_index = 9'd0;
            for (int j = 0; j < 3; j++) begin
                if (issue_write[j] && check_prior_entry[j][k]) begin
                    prior_found = 1'b1;
                    prior_hit = check_prior_low[j][k];
                    prior_index = issue_index[j];
                end
            end

            if (prior_found) begin
                seen_hit[k] = prior_hit;
                seen_index[k] = prior_index;
            end else begin
                seen_hit[k] = check_hit[k] & (check_window == window_number);
                seen_index[k] = check_index[k];
            end
            in_window[k] = check_id[k][31:16] == window_upper;
        end
    end

    // Vertices in order, each seeing the writes of those before it
    always_comb begin
        logic [8:0] index_plus_one;
        logic [8:0] index_plus_two;

        index_plus_one = next_index[8:0] + 9'd1;
        index_plus_two = next_index[8:0] + 9'd2;

        hit[0] = in_window[0] & seen_hit[0];
        write[0] = in_window[0] & ~hit[0];
        index[0] = hit[0] ? seen_index[0] : next_index[8:0];

        if (write[0] && check_same_entry[0]) begin
            hit[1] = in_window[1] & check_same_low[0];
            index[1] = next_index[8:0];
        end else begin
            hit[1] = in_window[1] & seen_hit[1];
            index[1] = seen_index[1];
        end
        write[1] = in_window[1] & ~hit[1];
        if (!hit[1]) begin
            index[1] = hit[0] ? next_index[8:0] : index_plus_one;
        end

        if (write[1] && check_same_entry[2]) begin
            hit[2] = in_window[2] & check_same_low[2];
            index[2] = index[1];
        end else if (write[0] && check_same_entry[1]) begin
            hit[2] = in_window[2] & check_same_low[1];
            index[2] = next_index[8:0];
        end else begin
            hit[2] = in_window[2] & seen_hit[2];
            index[2] = seen_index[2];
        end
        write[2] = in_window[2] & ~hit[2];
        if (!hit[2]) begin
            case ({hit[1], hit[0]})
                2'b11:   index[2] = next_index[8:0];
                2'b00:   index[2] = index_plus_two;
                default: index[2] = index_plus_one;
            endcase
        end

        alloc = ~hit;
        alloc_count = 2'(alloc[0]) + 2'(alloc[1]) + 2'(alloc[2]);

        // n + count against the 512 indices of a window
        overflow = ((alloc_count == 2'd3) && (next_index > 10'd509))
                 | ((alloc_count == 2'd2) && (next_index > 10'd510))
                 | ((alloc_count == 2'd1) && (next_index > 10'd511));
        fills = ((alloc_count == 2'd3) && (next_index == 10'd509))
              | ((alloc_count == 2'd2) && (next_index == 10'd510))
              | ((alloc_count == 2'd1) && (next_index == 10'd511));
        new_window = ~window_open | ~(|in_window) | overflow;

        if (new_window) begin
            final_alloc = check_fresh_alloc;
            final_write = check_fresh_write;
            for (int k = 0; k < 3; k++) begin
                final_index[k] = {7'd0, check_fresh_index[k]};
            end
        end else begin
            final_alloc = alloc;
            final_write = write;
            final_index = index;
        end
        close_last = ~new_window & fills;
    end

    assign window_change = check_triangle_valid & new_window;

    // Idle flush and stall close, once the pipeline ahead of the window
    // holds nothing
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_limit_q <= 16'h0100;
            held_seen <= 1'b0;
        end else begin
            idle_limit_q <= idle_limit;
            held_seen <= merge_held;
        end
    end

    // The idle count runs only while the allocation stream has opened the
    // remap's window toward the writer. A window whose opening still waits
    // for CONTROL.ENABLE or a free bank is not open yet and cannot be
    // flushed. idle_count holds the idle cycles before this one, so the
    // window closes in the cycle that completes IDLE_LIMIT of them, ahead
    // of a record that arrives in the next.
    assign window_live = window_open & stream_open & (stream_window == window_number);

    assign idle_close = (idle_limit_q != 16'd0) & (idle_count >= idle_limit_q - 16'd1);

    // Stall close: a window whose primitive blocks all wait for its open
    // vertex block, with the buffers, the descriptor queue and the ring full
    // of them, would never close otherwise. Nothing then moves on the ports
    // while the merge holds a record, so 1024 such cycles close it.
    assign stall_close = held_seen & ~port_moved & (stall_count == 10'h3FF);

    // A record taken in this cycle or still ahead of the lookup belongs to
    // the window being closed, so either holds the close back a cycle.
    assign flush = ~accepted & ~merge_valid & ~lookup_triangle_valid & ~check_triangle_valid
                 & window_live & (idle_close | stall_close);

    // ------------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_open <= 1'b0;
            next_index <= 10'd0;
            window_number <= 4'hF;
            window_settled <= 4'hF;
            idle_count <= 16'd0;
            stall_count <= 10'd0;
        end else begin
            if (check_triangle_valid) begin
                window_open <= ~close_last;
                if (close_last) begin
                    next_index <= 10'd0;
                end else if (new_window) begin
                    next_index <= 10'(check_fresh_count);
                end else begin
                    next_index <= next_index + 10'(alloc_count);
                end
                if (new_window) begin
                    window_number <= window_number + 4'd1;
                end
            end else if (flush) begin
                window_open <= 1'b0;
                next_index <= 10'd0;
            end
            window_settled <= window_number;
            if (accepted || !window_live) begin
                idle_count <= 16'd0;
            end else if (idle_count != 16'hFFFF) begin
                idle_count <= idle_count + 16'd1;
            end
            if (!held_seen || port_moved || !window_live || flush) begin
                stall_count <= 10'd0;
            end else if (stall_count != 10'h3FF) begin
                stall_count <= stall_count + 10'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (check_triangle_valid && new_window) begin
            window_upper <= check_id[0][31:16];
        end
    end

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_flush <= 1'b0;
            issue_write <= 3'b000;
            issue_alloc <= 3'b000;
            issue_open <= 1'b0;
            issue_close_first <= 1'b0;
            issue_close_last <= 1'b0;
        end else begin
            issue_valid <= check_triangle_valid;
            issue_flush <= flush;
            issue_write <= final_write & {3{check_triangle_valid}};
            issue_alloc <= final_alloc & {3{check_triangle_valid}};
            issue_open <= window_change;
            issue_close_first <= (window_change & window_open) | flush;
            issue_close_last <= check_triangle_valid & close_last;
        end
    end

    always_ff @(posedge clk) begin
        issue_index <= final_index;
        issue_id <= check_id;
        issue_same_word <= check_same_word;
        issue_record <= {check_attributes, final_index[2], final_index[1], final_index[0]};
        issue_base <= new_window ? 9'd0 : next_index[8:0];
        issue_close_count <= next_index;
        issue_window <= (check_triangle_valid && new_window) ? window_number + 4'd1 : window_number;
    end

    // Writes pushed at the last edge, dropped with a window change there
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pushed_write <= 3'b000;
        end else begin
            pushed_write <= issue_write & {3{~window_change}};
        end
    end

    always_ff @(posedge clk) begin
        pushed_index <= issue_index;
    end

    // ------------------------------------------------------------------------
    // Valid vector
    // ------------------------------------------------------------------------
    // Bits are set as their word is written into the copies, and cleared a
    // cycle after a window opens. Words of a closed window are no longer live
    // and set nothing.
    assign vector_clear = issue_valid & issue_open;

    always_comb begin
        for (int w = 0; w < 128; w++) begin
            word_written[w] = write_enable & write_live & (write_word == 7'(w));
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 512; e++) begin
            entry_valid[e] <= (entry_valid[e] & ~vector_clear)
                            | (word_written[e / 4] & write_mask[16 * (e % 4)]);
        end
    end

    assign lookup_valid = lookup_triangle_valid;
    assign check_valid = check_triangle_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    a_index_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !window_open || (next_index <= 10'd511));

    a_flush_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(flush && check_triangle_valid));

endmodule
