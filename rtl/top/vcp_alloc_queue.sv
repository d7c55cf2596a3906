// ============================================================================
// vcp_alloc_queue.sv  Allocation stream to the writer, window opening
// ============================================================================

module vcp_alloc_queue (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  issue_valid,
    input  logic                  issue_flush,
    input  logic [2:0]            issue_alloc,
    input  logic [2:0][31:0]      issue_id,
    input  logic [8:0]            issue_base,
    input  logic                  issue_open,
    input  logic                  issue_close_first,
    input  logic [9:0]            issue_close_count,
    input  logic                  issue_close_last,
    input  logic [3:0]            issue_window,

    input  logic                  enable,
    input  logic [1:0]            beats_m1,
    input  logic [1:0]            bank_free,

    output logic                  vid_valid,
    input  logic                  vid_ready,
    output logic [1:0]            vid_kind,
    output logic [8:0]            vid_index,
    output logic [31:0]           vid_id,
    output logic [3:0]            vid_window,
    output logic                  vid_bank,
    output logic [1:0]            vid_beats_m1,
    output logic [9:0]            vid_count,
    output logic                  win_open,

    output logic                  window_open,
    output logic [3:0]            window,

    output logic                  info_valid,
    output logic [15:0]           info_base,
    output logic [1:0]            info_beats_m1,
    input  logic                  info_pop,

    input  logic [2:0]            inflight,
    output logic                  room,
    output logic                  room_ahead,
    output logic                  empty
);

    localparam int DEPTH = 15;
    localparam int INFO_DEPTH = 4;

    localparam logic [1:0] KIND_ALLOCATE = 2'd0;
    localparam logic [1:0] KIND_OPEN     = 2'd1;
    localparam logic [1:0] KIND_CLOSE    = 2'd2;

    // Items of an entry in stream order: close, open, three allocations, close
    localparam int ITEM_CLOSE_FIRST = 0;
    localparam int ITEM_OPEN        = 1;
    localparam int ITEM_ALLOC       = 2;
    localparam int ITEM_CLOSE_LAST  = 5;

    typedef struct packed {
        logic [5:0]       items;
        logic [9:0]       close_count;
        logic [8:0]       base;
        logic [2:0][31:0] id;
        logic [3:0]       window;
    } entry_t;

    entry_t [DEPTH-1:0]   entry;
    logic [3:0]           head;
    logic [3:0]           tail;
    logic [3:0]           count;
    logic [5:0]           done;

    logic                 push;
    entry_t               push_entry;
    entry_t               head_entry;
    logic [5:0]           remaining;
    logic [5:0]           item;
    logic                 head_present;
    logic                 staged;
    logic                 taken;
    logic                 info_room;
    logic                 load;
    logic                 last_item;
    logic                 pop;
    logic [3:0]           count_next;
    logic [1:0]           rank;
    logic [1:0]           slot;

    logic [INFO_DEPTH-1:0][17:0] info;
    logic [1:0]           info_head;
    logic [1:0]           info_tail;
    logic [2:0]           info_count;
    logic [15:0]          next_base;
    logic [1:0]           open_beats_m1;
    logic                 opened;
    logic                 closed;
    logic [11:0]          window_beats;
    logic                 enable_q;
    logic [1:0]           beats_m1_q;
    logic [1:0]           bank_free_q;
    logic [3:0]           count_bound;

    // ------------------------------------------------------------------------
    // Entries, one per triangle or idle flush that has items
    // ------------------------------------------------------------------------
    always_comb begin
        push_entry.items[ITEM_CLOSE_FIRST] = issue_close_first;
        push_entry.items[ITEM_OPEN] = issue_open;
        push_entry.items[ITEM_ALLOC +: 3] = issue_alloc;
        push_entry.items[ITEM_CLOSE_LAST] = issue_close_last;
        push_entry.close_count = issue_close_count;
        push_entry.base = issue_base;
        push_entry.id = issue_id;
        push_entry.window = issue_window;
    end

    assign push = (issue_valid | issue_flush) & (|push_entry.items);

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        logic entry_clk;

        vcp_icg u_icg (
            .clk         (clk),
            .enable      (push & (tail == 4'(slot))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry[slot] <= push_entry;
        end
    end

    // ------------------------------------------------------------------------
    // Serializer
    // ------------------------------------------------------------------------
    // Explicit select, as DEPTH is not a power of two
    always_comb begin
        head_entry = entry[0];
        for (int i = 1; i < DEPTH; i++) begin
            if (head == 4'(i)) begin
                head_entry = entry[i];
            end
        end
    end

    assign head_present = (count != 4'd0);
    assign remaining = head_entry.items & ~done;

    always_comb begin
        item = 6'd0;
        for (int i = 5; i >= 0; i--) begin
            if (remaining[i]) begin
                item = 6'd1 << i;
            end
        end
    end

    // An open item waits for room to note its window's numbering
    assign info_room = (info_count + 3'(staged & (vid_kind == KIND_OPEN))) < 3'(INFO_DEPTH);
    assign taken = vid_valid & vid_ready;
    assign load = head_present & (~staged | taken) & (~item[ITEM_OPEN] | info_room);
    assign last_item = (remaining & ~item) == 6'd0;
    assign pop = load & last_item;

    // Allocations take consecutive indices from the entry's base
    always_comb begin
        rank = 2'd0;
        slot = 2'd0;
        for (int k = 0; k < 3; k++) begin
            if (item[ITEM_ALLOC + k]) begin
                slot = 2'(k);
            end
        end
        for (int k = 0; k < 2; k++) begin
            if ((k < int'(slot)) && head_entry.items[ITEM_ALLOC + k]) begin
                rank = rank + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 4'd0;
            done <= 6'd0;
            staged <= 1'b0;
        end else begin
            if (push) begin
                tail <= (tail == 4'(DEPTH - 1)) ? 4'd0 : tail + 4'd1;
            end
            if (pop) begin
                head <= (head == 4'(DEPTH - 1)) ? 4'd0 : head + 4'd1;
                done <= 6'd0;
            end else if (load) begin
                done <= done | item;
            end
            count <= count_next;
            if (load) begin
                staged <= 1'b1;
            end else if (taken) begin
                staged <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            vid_index <= head_entry.base + 9'(rank);
            vid_id <= head_entry.id[slot];
            if (item[ITEM_CLOSE_FIRST] && head_entry.items[ITEM_OPEN]) begin
                vid_window <= head_entry.window - 4'd1;
            end else begin
                vid_window <= head_entry.window;
            end
            if (item[ITEM_CLOSE_FIRST]) begin
                vid_count <= head_entry.close_count;
            end else begin
                vid_count <= 10'd512;
            end
            if (item[ITEM_OPEN]) begin
                vid_kind <= KIND_OPEN;
            end else if (item[ITEM_CLOSE_FIRST] || item[ITEM_CLOSE_LAST]) begin
                vid_kind <= KIND_CLOSE;
            end else begin
                vid_kind <= KIND_ALLOCATE;
            end
        end
    end

    assign vid_bank = vid_window[0];

    // Controls and bank states, registered once more beside their users.
    // A bank only turns busy when its own open item is taken, and the next
    // open item is for the other bank, so a stale free bit only delays.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            beats_m1_q <= 2'd0;
            bank_free_q <= 2'b00;
        end else begin
            enable_q <= enable;
            beats_m1_q <= beats_m1;
            bank_free_q <= bank_free;
        end
    end

    // B is taken as the open item goes, which is when the window opens
    assign vid_beats_m1 = beats_m1_q;

    // A window opens only while enabled, once the fetch has read its bank
    assign vid_valid = staged & ((vid_kind != KIND_OPEN) | (enable_q & bank_free_q[vid_bank]));

    // Room counts the entry pushed now but not the one popped now, which
    // keeps the writer's side out of the merge's credit path. Each triangle
    // in flight may push one entry, and room keeps one more for an idle
    // flush. room_ahead holds only when room must still hold two cycles on,
    // as a credit given now needs, with the check and lookup stages pushing
    // meanwhile.
    assign count_next = count + 4'(push) - 4'(pop);
    assign count_bound = count + 4'(push);

    always_comb begin
        case (inflight)
            3'd1: begin
                room = count_bound <= 4'(DEPTH - 2);
                room_ahead = count_bound <= 4'(DEPTH - 4);
            end
            3'd2: begin
                room = count_bound <= 4'(DEPTH - 3);
                room_ahead = count_bound <= 4'(DEPTH - 5);
            end
            3'd3: begin
                room = count_bound <= 4'(DEPTH - 4);
                room_ahead = count_bound <= 4'(DEPTH - 6);
            end
            default: begin
                room = count_bound <= 4'(DEPTH - 5);
                room_ahead = count_bound <= 4'(DEPTH - 7);
            end
        endcase
    end

    assign empty = (count == 4'd0) & ~staged;

    // ------------------------------------------------------------------------
    // Window status and vertex-block numbering
    // ------------------------------------------------------------------------
    // The vertex blocks of a window are numbered on from the window's base;
    // the next window starts ceil(count * B / 64) blocks later.
    assign opened = taken & (vid_kind == KIND_OPEN);
    assign closed = taken & (vid_kind == KIND_CLOSE);
    assign win_open = opened;
    assign window_beats = 12'(vid_count) * (12'(open_beats_m1) + 12'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_open <= 1'b0;
            window <= 4'd0;
            next_base <= 16'd0;
            open_beats_m1 <= 2'd0;
            info_head <= 2'd0;
            info_tail <= 2'd0;
            info_count <= 3'd0;
        end else begin
            if (opened) begin
                window_open <= 1'b1;
                window <= vid_window;
                open_beats_m1 <= vid_beats_m1;
                info_tail <= info_tail + 2'd1;
            end else if (closed) begin
                window_open <= 1'b0;
                next_base <= next_base + 16'(window_beats[11:6]) + 16'(|window_beats[5:0]);
            end
            if (info_pop) begin
                info_head <= info_head + 2'd1;
            end
            info_count <= info_count + 3'(opened) - 3'(info_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (opened) begin
            info[info_tail] <= {next_base, vid_beats_m1};
        end
    end

    assign info_valid = (info_count != 3'd0);
    assign {info_base, info_beats_m1} = info[info_head];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(push && (count == 4'(DEPTH)) && !pop));

    a_room_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !($past(room_ahead, 2) && !room));

    a_info_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(info_pop && (info_count == 3'd0)));

endmodule
