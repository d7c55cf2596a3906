// ============================================================================
// vcp_top_tb_env.sv  Stimulus, software sequences and runs
// ============================================================================

`timescale 1ns / 1ps

package vcp_top_tb_env_pkg;

    import vcp_top_tb_model_pkg::*;
    import vcp_top_tb_agents_pkg::*;

    class tb_env;
        virtual vcp_ctrl_if ctrl;
        virtual vcp_core_if core;
        virtual vcp_link_if link_vif[8];

        // --------------------------------------------------------------------
        // Bench objects
        // --------------------------------------------------------------------
        localparam logic [11:0] CONTROL        = 12'h000;
        localparam logic [11:0] STATUS         = 12'h004;
        localparam logic [11:0] LANE_MASK      = 12'h008;
        localparam logic [11:0] CULL_CONFIG    = 12'h00C;
        localparam logic [11:0] SAMPLE_PATTERN = 12'h010;
        localparam logic [11:0] ATTR_CONFIG    = 12'h014;
        localparam logic [11:0] IDLE_LIMIT     = 12'h018;
        localparam logic [11:0] RING_BASE_LO   = 12'h020;
        localparam logic [11:0] RING_BASE_HI   = 12'h024;
        localparam logic [11:0] RING_SIZE      = 12'h028;
        localparam logic [11:0] RING_TAIL      = 12'h02C;
        localparam logic [11:0] RING_HEAD      = 12'h030;
        localparam logic [11:0] ERROR_COUNT    = 12'h034;

        // lowest rate over its limit that a workload stream may read
        localparam real RATE_FLOOR = 0.98;

        // cycles from the write of a beat to a fetch into its slot two
        // vertex blocks on, from which the fetch cannot have waited for it
        localparam int DRAIN_MARGIN = 8;

        // Held-address case of the closes run: the length of the hold, and
        // the cycles allowed beyond the 1024 of a stall close for the link
        // to count as standing and for the close to come
        localparam int HELD_CYCLES = 2000;
        localparam int HELD_SLACK  = 32;

        // Four-sample cases of the lanes run: the reset configuration with
        // SAMPLES 2, and samples at (12, 12), (11, 12), (12, 11) and (10, 10)
        localparam logic [8:0]  FOUR_SAMPLE_CULL    = 9'h159;
        localparam logic [31:0] FOUR_SAMPLE_PATTERN = 32'hAABC_CBCC;

        typedef struct packed {
            beat_t v2;
            beat_t v1;
            beat_t v0;
        } tri_t;

        typedef enum int {S_FRONT, S_BACK, S_CLIP, S_DEGEN, S_SMALL, S_WILD, S_HUGE} shape_t;

        top_model    top;
        reg_model    regs;
        link_driver  link[8];
        attr_partner partner;
        axi_mem      mem;
        desc_sink    sink;
        lite_master  lite;

        string       test;
        int unsigned seed;
        bit          started;
        longint      watchdog = 40000;
        bit          tail_auto = 1;
        bit [7:0]    sw_mask = 8'hFF;
        int          sw_next;
        int          lane_resets;
        int          cull_mix = 15;

        // lanes whose tri_reset stays high because their clock stopped
        // through rst_core_n
        bit [7:0]    stopped_lanes;

        // hang watch and the stretches without a transfer
        int          hang_limit;
        string       hang_rule;
        longint      quiet_from;
        longint      still_from;
        longint      gap_end[$];
        longint      gap_len[$];
        longint      last_moved;
        longint      last_beats;
        int          told_closes;
        int          stall_closes;

        // cases that start from reset within one run
        bit          booted;
        bit          case_guard;
        event        case_hung;

        // reset order
        bit          both_low;
        longint      core_rose = -1;

        // --------------------------------------------------------------------
        // Stimulus
        // --------------------------------------------------------------------
        function beat_t vertex(logic [31:0] id, longint x, longint y, logic [5:0] clip);
            beat_t b;
            b      = '0;
            b.id   = id;
            b.x    = x[23:0];
            b.y    = y[23:0];
            b.z    = 24'($urandom);
            b.clip = clip;
            return b;
        endfunction

        function tri_t make_tri(logic [31:0] a, logic [31:0] b, logic [31:0] c, shape_t shape);
            tri_t       t;
            longint     x0, y0, dx, dy;
            logic [5:0] c0, c1, c2, k;
            c0 = 6'($urandom);
            c1 = ~c0 & 6'($urandom);
            c2 = 6'($urandom);
            x0 = longint'($urandom_range(3000)) * 256 + longint'($urandom_range(255));
            y0 = longint'($urandom_range(3000)) * 256 + longint'($urandom_range(255));
            dx = longint'($urandom_range(40, 2)) * 256 + longint'($urandom_range(255));
            dy = longint'($urandom_range(40, 2)) * 256 + longint'($urandom_range(255));
            case (shape)
                S_BACK: begin
                    t.v0 = vertex(a, x0, y0, c0);
                    t.v1 = vertex(b, x0, y0 + dy, c1);
                    t.v2 = vertex(c, x0 + dx, y0, c2);
                end
                S_CLIP: begin
                    k = 6'b1 << $urandom_range(5);
                    t.v0 = vertex(a, x0, y0, c0 | k);
                    t.v1 = vertex(b, x0 + dx, y0, c1 | k);
                    t.v2 = vertex(c, x0, y0 + dy, c2 | k);
                end
                S_DEGEN: begin
                    t.v0 = vertex(a, x0, y0, c0);
                    t.v1 = vertex(b, x0 + dx, y0 + dy, c1);
                    t.v2 = vertex(c, x0 + 2 * dx, y0 + 2 * dy, c2);
                end
                S_SMALL: begin
                    dx = longint'($urandom_range(200)) - 100;
                    dy = longint'($urandom_range(200)) - 100;
                    t.v0 = vertex(a, x0, y0, c0);
                    t.v1 = vertex(b, x0 + longint'($urandom_range(160)) - 80, y0 + dy, c1);
                    t.v2 = vertex(c, x0 + dx, y0 + longint'($urandom_range(160)) - 80, c2);
                end
                // areas near 2^48, the top of the exact product
                S_HUGE: begin
                    dx = longint'($urandom_range(24'h7F_FFFF, 24'h40_0000));
                    t.v0 = vertex(a, -dx, -dx, c0);
                    if ($urandom_range(1)) begin
                        t.v1 = vertex(b, dx, -dx, c1);
                        t.v2 = vertex(c, -dx, dx, c2);
                    end else begin
                        t.v1 = vertex(b, -dx, dx, c1);
                        t.v2 = vertex(c, dx, -dx, c2);
                    end
                end
                S_WILD: begin
                    t.v0 = vertex(a, longint'($signed(24'($urandom))), longint'($signed(24'($urandom))), c0);
                    t.v1 = vertex(b, longint'($signed(24'($urandom))), longint'($signed(24'($urandom))), c1);
                    t.v2 = vertex(c, longint'($signed(24'($urandom))), longint'($signed(24'($urandom))), c2);
                end
                default: begin
                    t.v0 = vertex(a, x0, y0, c0);
                    t.v1 = vertex(b, x0 + dx, y0, c1);
                    t.v2 = vertex(c, x0, y0 + dy, c2);
                end
            endcase
            return t;
        endfunction

        // mostly survivors, with cull_mix percent of the other shapes
        function shape_t any_shape();
            if ($urandom_range(99) >= cull_mix) return S_FRONT;
            return shape_t'($urandom_range(6, 1));
        endfunction

        function int first_lane(bit [7:0] m);
            for (int l = 0; l < 8; l++) if (m[l]) return l;
            return 0;
        endfunction

        function int sw_lane();
            int l;
            l = sw_next;
            for (int k = 1; k <= 8; k++)
                if (sw_mask[(l + k) % 8]) begin
                    sw_next = (l + k) % 8;
                    break;
                end
            return l;
        endfunction

        // Each triangle after the first waits gap idle link cycles, and the
        // model closes the window after triangle flush_after.
        function void push_beats(int lane, tri_t tris[$], int from, int upto, bit end_batch,
                                 int gap = 0, int flush_after = -1);
            beat_t b;
            for (int i = from; i < upto; i++) begin
                b = tris[i].v0;
                b.first = 1'b1;
                b.last  = i == 0;
                link[lane].add(b, i > from ? gap : 0);
                b = tris[i].v1;
                b.first = 1'b0;
                b.last  = 1'b0;
                link[lane].add(b);
                b = tris[i].v2;
                b.first = 1'b0;
                b.last  = end_batch && i == tris.size() - 1;
                link[lane].add(b, 0, i == flush_after);
            end
        endfunction

        function void send_to(int lane, tri_t tris[$]);
            push_beats(lane, tris, 0, tris.size(), 1);
        endfunction

        function void send(tri_t tris[$]);
            send_to(sw_lane(), tris);
        endfunction

        // split a list into batches of random size, in software batch order
        function void send_list(ref tri_t list[$], input int min_size, input int max_size);
            tri_t batch[$];
            int   size;
            while (list.size() > 0) begin
                size = $urandom_range(max_size, min_size);
                batch.delete();
                for (int k = 0; k < size && list.size() > 0; k++) batch.push_back(list.pop_front());
                send(batch);
            end
        endfunction

        function void strip(ref tri_t list[$], input logic [31:0] first, input int count);
            for (int t = 0; t < count; t++)
                list.push_back(make_tri(first + t, first + t + 1, first + t + 2, any_shape()));
        endfunction

        function void seq_list(ref tri_t list[$], input logic [31:0] first, input int count);
            for (int t = 0; t < count; t++)
                list.push_back(make_tri(first + 3 * t, first + 3 * t + 1, first + 3 * t + 2, any_shape()));
        endfunction

        function void grid(ref tri_t list[$], input logic [31:0] first, input int width,
                                     input int rows, input int cols);
            logic [31:0] v;
            for (int r = 0; r < rows; r++)
                for (int c = 0; c < cols; c++) begin
                    v = first + r * width + c;
                    list.push_back(make_tri(v, v + 1, v + width, any_shape()));
                    list.push_back(make_tri(v + 1, v + width + 1, v + width, any_shape()));
                end
        endfunction

        function void unrelated(ref tri_t list[$], input logic [15:0] upper, input int count);
            for (int t = 0; t < count; t++)
                list.push_back(make_tri({upper, 16'($urandom)}, {upper, 16'($urandom)}, {upper, 16'($urandom)}, any_shape()));
        endfunction

        function void reuse(ref tri_t list[$], ref logic [31:0] pool[$], input int count);
            int a, b, c;
            for (int t = 0; t < count; t++) begin
                a = $urandom_range(pool.size() - 1);
                b = (a + 1 + $urandom_range(pool.size() - 2)) % pool.size();
                c = $urandom_range(pool.size() - 1);
                while (c == a || c == b) c = (c + 1) % pool.size();
                list.push_back(make_tri(pool[a], pool[b], pool[c], any_shape()));
            end
        endfunction

        // Triangles at the limits of the exact coverage test at one sample,
        // from pixel (px, py) to at most two pixels on. Outcome 3 is culled
        // on coverage and 0 survives, under the reset configuration.
        function void coverage_edges(ref tri_t list[$], input logic [31:0] first, input longint px,
                                     input longint py);
            longint      x, y;
            tri_t        t[6];
            int          outcome[6];
            logic [40:0] cfg;
            lane_rec_t   rec;
            x = 256 * px;
            y = 256 * py;

            // one pixel, the sample outside the corner and then inside it
            t[0].v0 = vertex(first, x + 100, y + 100, 6'b0);
            t[0].v1 = vertex(first + 1, x + 140, y + 100, 6'b0);
            t[0].v2 = vertex(first + 2, x + 100, y + 140, 6'b0);
            outcome[0] = 3;
            t[1].v0 = vertex(first + 3, x + 100, y + 100, 6'b0);
            t[1].v1 = vertex(first + 4, x + 200, y + 100, 6'b0);
            t[1].v2 = vertex(first + 5, x + 100, y + 200, 6'b0);
            outcome[1] = 0;

            // spans of one pixel in x and in y, the sample just outside the long edge
            t[2].v0 = vertex(first + 6, x + 300, y + 100, 6'b0);
            t[2].v1 = vertex(first + 7, x + 300, y + 140, 6'b0);
            t[2].v2 = vertex(first + 8, x + 100, y + 140, 6'b0);
            outcome[2] = 3;
            t[3].v0 = vertex(first + 9, x + 140, y + 100, 6'b0);
            t[3].v1 = vertex(first + 10, x + 140, y + 300, 6'b0);
            t[3].v2 = vertex(first + 11, x + 100, y + 300, 6'b0);
            outcome[3] = 3;

            // spans of two pixels take the box test, which holds the sample
            t[4].v0 = vertex(first + 12, x + 100, y + 100, 6'b0);
            t[4].v1 = vertex(first + 13, x + 600, y + 100, 6'b0);
            t[4].v2 = vertex(first + 14, x + 100, y + 140, 6'b0);
            outcome[4] = 0;
            t[5].v0 = vertex(first + 15, x + 100, y + 100, 6'b0);
            t[5].v1 = vertex(first + 16, x + 140, y + 100, 6'b0);
            t[5].v2 = vertex(first + 17, x + 100, y + 600, 6'b0);
            outcome[5] = 0;

            // The model must agree, or the cases test nothing.
            cfg = {PATTERN_RESET, CULL_RESET};
            for (int i = 0; i < 6; i++) begin
                if (cull_triangle(t[i].v0, t[i].v1, t[i].v2, cfg, rec) != outcome[i])
                    fail($sformatf("coverage edge case %0d: the model does not give outcome %0d", i, outcome[i]));
                list.push_back(t[i]);
            end
        endfunction

        // Triangles in one or two pixels at four samples, under
        // FOUR_SAMPLE_CULL and FOUR_SAMPLE_PATTERN. Each pair of box test and
        // exact test outcomes differs, so a lane that takes the wrong test on
        // either case fails. Outcome 3 is culled on coverage and 0 survives.
        function void coverage_samples(ref tri_t list[$], input logic [31:0] first, input longint px,
                                       input longint py);
            longint      x, y;
            tri_t        t[3];
            int          outcome[3];
            logic [40:0] cfg;
            lane_rec_t   rec;
            x = 256 * px;
            y = 256 * py;

            // one pixel, every sample in the box and beyond the long edge
            t[0].v0 = vertex(first, x + 100, y + 100, 6'b0);
            t[0].v1 = vertex(first + 1, x + 200, y + 100, 6'b0);
            t[0].v2 = vertex(first + 2, x + 100, y + 200, 6'b0);
            outcome[0] = 3;

            // one pixel, only sample 3 inside
            t[1].v0 = vertex(first + 3, x + 100, y + 100, 6'b0);
            t[1].v1 = vertex(first + 4, x + 240, y + 100, 6'b0);
            t[1].v2 = vertex(first + 5, x + 100, y + 240, 6'b0);
            outcome[1] = 0;

            // two pixels in x, no sample of the first pixel in the box
            t[2].v0 = vertex(first + 6, x + 200, y + 100, 6'b0);
            t[2].v1 = vertex(first + 7, x + 460, y + 100, 6'b0);
            t[2].v2 = vertex(first + 8, x + 200, y + 200, 6'b0);
            outcome[2] = 0;

            // The model must agree, or the cases test nothing.
            cfg = {FOUR_SAMPLE_PATTERN, FOUR_SAMPLE_CULL};
            for (int i = 0; i < 3; i++) begin
                if (cull_triangle(t[i].v0, t[i].v1, t[i].v2, cfg, rec) != outcome[i])
                    fail($sformatf("four-sample case %0d: the model does not give outcome %0d", i, outcome[i]));
                list.push_back(t[i]);
            end
        endfunction

        // Entries first to first + 255 in one window, three new IDs a
        // triangle, then the same IDs in reverse order. Every vertex of the
        // second pass must hit and take its first index.
        function void sweep_entries(ref tri_t list[$], input logic [15:0] upper, input int first);
            logic [31:0] id[3];
            int          entry;
            for (int pass = 0; pass < 2; pass++)
                for (int t = 0; t < 86; t++) begin
                    for (int v = 0; v < 3; v++) begin
                        entry = (3 * t + v) % 256;
                        if (pass == 1) entry = 255 - entry;
                        id[v] = {upper, 16'(first + entry)};
                    end
                    list.push_back(single(id[0], id[1], id[2]));
                end
        endfunction

        // --------------------------------------------------------------------
        // Waits
        // --------------------------------------------------------------------
        task wait_cycles(int count);
            repeat (count) @(posedge ctrl.clk);
        endtask

        function bit links_idle();
            for (int l = 0; l < 8; l++) if (!link[l].idle()) return 0;
            return 1;
        endfunction

        task wait_links(int limit = 30000);
            longint start;
            start = cycle;
            while (!links_idle()) begin
                @(posedge ctrl.clk);
                if (cycle - start > limit) begin
                    fail("shader links still stalled after the wait limit");
                    return;
                end
            end
        endtask

        // a one-triangle batch for the lane that the merge waits on
        task balance();
            tri_t one[$];
            for (int k = 0; k < 16 && top.pending_records() > 0 && !top.halted; k++) begin
                one.delete();
                one.push_back(make_tri(32'h0F00_0000, 32'h0F00_0000, 32'h0F00_0000, S_DEGEN));
                send_to(top.cur, one);
                wait_links();
            end
        endtask

        task wait_drain(int limit = 30000);
            longint start;
            start = cycle;
            while (top.vq.size() > 0 || top.pq.size() > 0 || top.fq.size() > 0 || !partner.idle() || !mem.idle()) begin
                @(posedge ctrl.clk);
                if (cycle - start > limit) begin
                    fail($sformatf("no drain: %0d vertex and %0d primitive descriptors, %0d fetches, %0d returns due, memory %s",
                                   top.vq.size(), top.pq.size(), top.fq.size(), partner.pend.size(),
                                   mem.idle() ? "idle" : "busy"));
                    return;
                end
            end
        endtask

        // close the open window by an idle flush, once the top has taken
        // every record, so that the lowered limit cannot cut a stall short
        task flush_window(int limit = 24, bit restore = 1);
            logic [31:0] old;
            logic [31:0] v;
            longint      start;
            old = lite.idle_copy;
            wait_links();
            start = cycle;
            while ((top.fq.size() > 0 || !partner.idle()) && cycle - start < 20000) @(posedge ctrl.clk);
            wait_cycles(100);
            if (old == 0 || old > limit) lite.write(IDLE_LIMIT, limit);
            top.flush();
            start = cycle;
            do begin
                wait_cycles(limit + 20);
                lite.read(STATUS, v);
            end while (v[1] && cycle - start < 20000);
            if (v[1]) fail("the window stayed open after the idle limit");
            if (restore && (old == 0 || old > limit)) lite.write(IDLE_LIMIT, old);
        endtask

        // --------------------------------------------------------------------
        // Register checks
        // --------------------------------------------------------------------
        task check_status(int halted, int window_open, int idle, string when, int ring_full = -1);
            logic [31:0] v;
            lite.read(STATUS, v);
            if (halted >= 0 && v[0] != halted[0]) fail($sformatf("%s: STATUS.HALTED %0d, expected %0d", when, v[0], halted));
            if (window_open >= 0 && v[1] != window_open[0])
                fail($sformatf("%s: STATUS.WINDOW_OPEN %0d, expected %0d", when, v[1], window_open));
            if (ring_full >= 0 && v[2] != ring_full[0]) fail($sformatf("%s: STATUS.RING_FULL %0d, expected %0d", when, v[2], ring_full));
            if (idle >= 0 && v[3] != idle[0]) fail($sformatf("%s: STATUS.IDLE %0d, expected %0d", when, v[3], idle));
            // LANE_RESET is checked where a live and a sticky reading agree
            if ((!top.halted || ctrl.rst_sc_n != 8'hFF) && (v[11:4] & ctrl.rst_sc_n & ~stopped_lanes) != 0)
                fail($sformatf("%s: STATUS.LANE_RESET %b with lane resets %b", when, v[11:4], ~ctrl.rst_sc_n));
            if ((v[11:4] | ctrl.rst_sc_n) != 8'hFF)
                fail($sformatf("%s: STATUS.LANE_RESET %b while lane resets %b are held", when, v[11:4], ~ctrl.rst_sc_n));
            if (window_open == 1 && top.open && v[15:12] != 4'(top.win.num))
                fail($sformatf("%s: STATUS.WINDOW %0d, expected %0d", when, v[15:12], top.win.num));
            if (v[31:16] != 0) fail($sformatf("%s: STATUS reserved bits %h", when, v[31:16]));
        endtask

        task check_counters(string when);
            logic [31:0] v;
            int          expect_resets;
            lite.read(RING_HEAD, v);
            if (v !== 32'(mem.head)) fail($sformatf("%s: RING_HEAD %0d, expected %0d", when, v, mem.head));
            lite.read(ERROR_COUNT, v);
            expect_resets = lane_resets > 255 ? 255 : lane_resets;
            if (v[7:0] != 8'(top.aborted)) fail($sformatf("%s: ERROR_COUNT.ABORTED %0d, expected %0d", when, v[7:0], top.aborted));
            if (v[15:8] != 8'(mem.axi_errors > 255 ? 255 : mem.axi_errors))
                fail($sformatf("%s: ERROR_COUNT.AXI %0d, expected %0d", when, v[15:8], mem.axi_errors));
            if (v[23:16] != 8'(expect_resets))
                fail($sformatf("%s: ERROR_COUNT.LANE_RESETS %0d, expected %0d", when, v[23:16], expect_resets));
            if (v[31:24] != 0) fail($sformatf("%s: ERROR_COUNT reserved bits %h", when, v[31:24]));
            for (int l = 0; l < 8; l++)
                for (int c = 0; c < 6; c++) begin
                    lite.read(12'h100 + 12'(32 * l + 4 * c), v);
                    if (v !== 32'(top.lanes[l].count[c]))
                        fail($sformatf("%s: LANE_COUNT lane %0d counter %0d is %0d, expected %0d",
                                       when, l, c, v, top.lanes[l].count[c]));
                end
        endtask

        function real sc_period(int lane);
            return ctrl.sc_div[lane] > 0 ? ctrl.sc_div[lane] * ctrl.core_ns : ctrl.sc_ns[lane];
        endfunction

        // A count reaches cnt_value within 12 clk_core and 6 clk_sc cycles.
        // The model counts at the third beat, so 8 clk_sc cycles of cull and
        // 4 clk_core cycles of register path are allowed on top. That holds
        // only while the lane's queue has room, because a full queue holds
        // triangles before the cull for any time, also while the link is
        // idle. Reads with timed 0, and reads on a lane whose link stalled
        // lately, must only not run ahead of the model.
        task sample_counter(int lane, int counter, bit timed = 0);
            logic [31:0] v;
            longint      taken, span;
            lite.read_at(12'h100 + 12'(32 * lane + 4 * counter), v, taken);
            span = 16 + longint'($ceil(14.0 * sc_period(lane) / ctrl.core_ns));
            if (!timed || link[lane].last_stall >= taken - span - 64) span = 0;
            if (!top.lanes[lane].count_seen(counter, v, taken, span)) begin
                if (span == 0)
                    fail($sformatf("LANE_COUNT lane %0d counter %0d read %0d at cycle %0d, above the count then",
                                   lane, counter, v, taken));
                else
                    fail($sformatf("LANE_COUNT lane %0d counter %0d read %0d at cycle %0d, a value last held %0d cycles before (at most %0d allowed)",
                                   lane, counter, v, taken, top.lanes[lane].count_age(counter, v, taken), span));
            end
        endtask

        // RING_HEAD during traffic is a value it held in the last 16 cycles,
        // or one the master took while its address waited for pb_awready
        task sample_head();
            logic [31:0] v;
            longint      taken;
            bit          seen;
            lite.read_at(RING_HEAD, v, taken);
            seen = 0;
            for (int i = mem.head_val.size() - 1; i >= 0; i--) begin
                if (mem.head_cyc[i] <= taken + 40 && mem.head_val[i] == int'(v)) seen = 1;
                if (mem.head_cyc[i] < taken - 16) break;
            end
            if (!seen) fail($sformatf("RING_HEAD read %0d at cycle %0d, which it did not hold then", v, taken));
        endtask

        // ERROR_COUNT.AXI during traffic counts the error responses taken
        // up to 16 cycles before the read
        task sample_errors();
            logic [31:0] v;
            longint      taken;
            lite.read_at(ERROR_COUNT, v, taken);
            if (int'(v[15:8]) < mem.errors_at(taken - 16) || int'(v[15:8]) > mem.errors_at(taken))
                fail($sformatf("ERROR_COUNT.AXI read %0d at cycle %0d, expected %0d to %0d", v[15:8], taken,
                               mem.errors_at(taken - 16), mem.errors_at(taken)));
        endtask

        // STATUS during traffic shows no halt and no lane in reset, and is not
        // idle while a block that started before the read still waits for
        // its descriptor
        task sample_status();
            logic [31:0] v;
            longint      taken;
            bit          busy;
            lite.read_at(STATUS, v, taken);
            busy = 0;
            foreach (mem.slots[s]) if (mem.slots[s].start_cycle < taken - 4 && !mem.slots[s].released) busy = 1;
            if (!top.halted && v[0]) fail($sformatf("STATUS.HALTED read 1 at cycle %0d", taken));
            if ((v[11:4] & ~stopped_lanes) != 0 && ctrl.rst_sc_n == 8'hFF && !top.halted)
                fail($sformatf("STATUS.LANE_RESET read %b at cycle %0d with no lane in reset", v[11:4], taken));
            if (busy && v[3]) fail($sformatf("STATUS.IDLE read 1 at cycle %0d while a written block awaits its descriptor", taken));
            if (v[31:16] != 0) fail($sformatf("STATUS reserved bits %h", v[31:16]));
        endtask

        // counter and status reads spread over a stretch of traffic
        task sampler(int every, int count);
            for (int k = 0; k < count; k++) begin
                wait_cycles(every);
                if (ctrl.rst_core_n !== 1'b1 || ctrl.rst_cfg_n !== 1'b1) continue;
                sample_counter($urandom_range(7), $urandom_range(5));
                sample_status();
            end
        endtask

        // --------------------------------------------------------------------
        // Bring-up and software sequences
        // --------------------------------------------------------------------
        task program_ring(logic [39:0] base, int slots, bit clear_tail = 1);
            lite.write(RING_BASE_LO, base[31:0]);
            lite.write(RING_BASE_HI, 32'(base[39:32]));
            lite.write(RING_SIZE, slots);
            mem.base = {base[39:11], 11'h0};
            mem.size = slots;
            if (clear_tail) begin
                lite.write(RING_TAIL, 0);
                sink.tail = 0;
            end
        endtask

        task restart(bit [7:0] mask);
            if (regs.value[LANE_MASK][7:0] != mask || lite.mask_copy != mask) lite.write(LANE_MASK, mask);
            lite.write(CONTROL, 32'h3);
            sw_mask = mask;
            sw_next = first_lane(mask);
            wait_cycles(40);
        endtask

        task read_reset_values();
            logic [31:0] v;
            for (int a = 0; a <= 12'h02C; a += 4) if (regs.is_rw(a)) lite.read(12'(a), v);
            lite.read(RING_HEAD, v);
            if (v !== 0) fail($sformatf("RING_HEAD %0d after reset", v));
            after_core_reset("after reset");
        endtask

        // ERROR_COUNT is cleared by rst_core_n, and the crossing resets that
        // rst_core_n itself causes do not count in LANE_RESETS
        task after_core_reset(string when);
            logic [31:0] v;
            lite.read(ERROR_COUNT, v);
            if (v !== 0) fail($sformatf("%s: ERROR_COUNT %h, expected 0", when, v));
            lane_resets = 0;
        endtask

        task boot(int beats = 1, int slots = 32, logic [15:0] idle = 0,
                            logic [39:0] base = 40'h3A_5C12_3000);
            // A later boot starts the next case of a run from reset. Beats
            // and register requests that an earlier case left are given up.
            if (booted) begin
                for (int l = 0; l < 8; l++) link[l].drop();
                lite.drop();
                @(posedge ctrl.clk);
            end

            // rst_cfg_n is held for 16 more clk_core cycles (8 clk_cfg
            // cycles), so that the clk_core side leaves reset first
            #0.1;
            ctrl.rst_core_n = 1'b0;
            ctrl.rst_cfg_n  = 1'b0;
            ctrl.rst_sc_n   = '0;
            -> ctrl.rst_change;
            if (booted) reset_models();
            booted = 1;
            wait_cycles(20);
            #0.21 ctrl.rst_sc_n = 8'hFF;
            -> ctrl.rst_change;
            #0.17 ctrl.rst_core_n = 1'b1;
            -> ctrl.rst_change;
            wait_cycles(16);
            #0.33 ctrl.rst_cfg_n = 1'b1;
            -> ctrl.rst_change;
            wait_cycles(16);
            read_reset_values();
            check_status(1, 0, -1, "after reset");
            program_ring(base, slots);
            lite.write(ATTR_CONFIG, beats - 1);
            lite.write(IDLE_LIMIT, idle);
            restart(8'hFF);
            check_status(0, 0, 1, "after RESTART");
        endtask

        // models and bench settings as at power-on, for a case that starts
        // from reset
        function void reset_models();
            for (int l = 0; l < 8; l++) begin
                link[l].defaults();
                top.lanes[l].reset_input();
                top.lanes[l].cfg_next = {PATTERN_RESET, CULL_RESET};
            end
            top.reset_core();
            top.trailing = 0;
            top.attr_b   = 1;
            lite.cfg_reset();
            lite.defaults();
            lite.mask_copy = 8'hFF;
            lite.idle_copy = 16'h100;
            mem.defaults();
            partner.defaults();
            sink.defaults();
            hang_limit    = 0;
            stopped_lanes = 0;
            tail_auto     = 1;

            // counts that the case prints at its end
            top.triangles        = 0;
            top.windows_opened   = 0;
            sink.received        = 0;
            sink.early           = 0;
            sink.answered_first  = 0;
            sink.ties            = 0;
            partner.fetches      = 0;
            partner.returns      = 0;
            partner.holds        = 0;
            partner.queue_holds  = 0;
            mem.blocks_started   = 0;
        endfunction

        task finish_run();
            wait_links();
            if (!top.trailing) balance();
            wait_cycles(60);
            flush_window(24, 0);
            if (top.trailing) end_trailing();
            wait_drain();
            while (sink.tail_dirty && tail_auto) @(posedge ctrl.clk);
            wait_cycles(60);
            check_status(top.halted, 0, 1, "at the end");
            check_counters("at the end");
            if (mem.slots.size() != 0) fail($sformatf("%0d ring slots written but never released", mem.slots.size()));
            info($sformatf("%0d triangles, %0d windows, %0d descriptors, %0d fetches, %0d attribute beats, %0d blocks",
                           top.triangles, top.windows_opened, sink.received, partner.fetches, partner.returns,
                           mem.blocks_started));
            info($sformatf("%0d attribute holds, %0d falls of attr_ready with three beats that could wait, %0d primitive blocks started early, %0d answered before their vertex block started, %0d descriptor ties checked",
                           partner.holds, partner.queue_holds, sink.early, sink.answered_first, sink.ties));
        endtask

        // a run of batches of a fixed size on every enabled lane, for rates
        function real lane_rate(int r0, int r1, int batch);
            longint cycles = 0;
            longint tris = 0;
            int     lanes = 0;
            for (int l = 0; l < 8; l++) if (sw_mask[l]) lanes++;
            for (int l = 0; l < 8; l++)
                if (sw_mask[l] && link[l].end_cycles.size() > r1) begin
                    cycles += link[l].end_cycles[r1] - link[l].end_cycles[r0];
                    tris   += longint'(r1 - r0) * lanes * batch;
                end
            if (tris == 0) return 99.0;
            if (verbose)
                for (int l = 0; l < 8; l++)
                    if (link[l].end_cycles.size() > r1)
                        info($sformatf("lane %0d rounds: %p", l, link[l].end_cycles));
            return real'(cycles) / real'(tris);
        endfunction

        function void clear_rate();
            for (int l = 0; l < 8; l++) link[l].end_cycles.delete();
        endfunction

        // --------------------------------------------------------------------
        // Model trailing the design
        // --------------------------------------------------------------------
        // Where the datasheet lets the design choose when a window closes
        // (an idle flush while a record waits, or a stall close), the model
        // trails. It takes a record only when a fetch or a descriptor of the
        // design shows that the record was merged into the open window, and
        // closes the window once its primitive descriptors have counted all
        // of its records. Fetches and descriptors seen before the model can
        // predict them wait in order and are checked then.
        function void start_trailing(int limit, string rule);
            top.trailing = 1;
            hang_limit   = limit;
            hang_rule    = rule;
            quiet_from   = cycle;
            still_from   = cycle;
            gap_end.delete();
            gap_len.delete();
            told_closes  = 0;
            stall_closes = 0;
        endfunction

        function bit match_fetch();
            fetch_seen_t f;
            fetch_t      e;
            if (top.fetch_log.size() == 0 || top.fq.size() == 0) return 0;
            f = top.fetch_log.pop_front();
            e = top.fq.pop_front();
            if (f.tag === e.tag) e.win.fetch_at[int'(f.tag[8:0])] = f.at;
            if (f.id !== e.id || f.tag !== e.tag)
                fail($sformatf("vfetch id %h tag %h (window %0d index %0d) at cycle %0d, expected id %h tag %h (window %0d index %0d)",
                               f.id, f.tag, f.tag[12:9], f.tag[8:0], f.at, e.id, e.tag, e.tag[12:9], e.tag[8:0]));
            return 1;
        endfunction

        // A close with IDLE_LIMIT 0 is a stall close, which needs 1024 cycles
        // without a transfer on vfetch_, attr_, pb_ or tdesc_ before the
        // window's last primitive descriptor was seen.
        function void close_told();
            longint shown;
            shown = sink.window_total_at[top.win.seq];
            if (lite.idle_copy == 0) begin
                stall_closes++;
                if (gap_end.size() < stall_closes || gap_end[stall_closes - 1] > shown)
                    fail($sformatf("window %0d closed with IDLE_LIMIT 0 after %0d records, with no stretch of 1024 cycles free of transfers before it",
                                   top.win.num, top.win_prims));
            end
            if (verbose) info($sformatf("model: window %0d closed by the design after %0d records", top.win.num, top.win_prims));
            told_closes++;
            top.told_close();
        endfunction

        // One step of the trailing model, or a close. A step is safe while a
        // fetch of the open window or a descriptor of it that is not its
        // last asks for it. Anything of a later window, or the last block of
        // the open one, waits for the window's record count.
        function bit trail_step();
            desc_rec   e;
            blk_t      k;
            int        demand;
            int        total;
            lane_rec_t r;
            demand = 0;
            if (top.fetch_log.size() > 0 && top.fq.size() == 0)
                demand = top.open && int'(top.fetch_log[0].tag[12:9]) == top.win.num ? 1 : 2;
            if (sink.log.size() > 0) begin
                e = sink.log[0];
                if (e.d[57]) k = top.vq.size() > 0 ? top.vq[0] : null;
                else         k = top.pq.size() > 0 ? top.pq[0] : null;
                if (k == null || k.last == 3) begin
                    if (top.open && int'(e.d[56:53]) == top.win.num && !e.d[58]) demand = 1;
                    else if (demand == 0) demand = 2;
                end
            end

            // batch ends between windows produce nothing
            if (demand == 0) begin
                if (top.open || top.lanes[top.cur].recs.size() == 0) return 0;
                r = top.lanes[top.cur].recs[0];
                return r.kind >= 2'd2 ? top.step() : 0;
            end

            if (!top.open) return top.step();
            if (sink.window_total.exists(top.win.seq)) begin
                total = sink.window_total[top.win.seq];
                if (top.win_prims < total) return top.step();
                if (top.win_prims > total)
                    fail($sformatf("window %0d holds %0d records in its primitive descriptors, the model had merged %0d into it",
                                   top.win.num, total, top.win_prims));
                close_told();
                return 1;
            end
            return demand == 1 ? top.step() : 0;
        endfunction

        function void catch_up();
            for (int guard = 0; guard < 100000; guard++)
                if (!match_fetch() && !sink.replay_next() && !trail_step()) return;
        endfunction

        function void trail_edge();
            if (top.trailing) catch_up();
        endfunction

        // every record must end in a window that the design closed
        task end_trailing(int limit = 4000);
            longint start;
            string  stretches;
            start = cycle;
            while (top.open || top.pending_records() > 0 || top.fetch_log.size() > 0 || sink.log.size() > 0) begin
                @(posedge ctrl.clk);
                if (cycle - start > limit) begin
                    fail($sformatf("trailing model stuck: window %0d %s with %0d records, %0d records not merged, %0d fetches and %0d descriptors unmatched",
                                   top.win == null ? -1 : top.win.num, top.open ? "open" : "closed", top.win_prims,
                                   top.pending_records(), top.fetch_log.size(), sink.log.size()));
                    break;
                end
            end
            stretches = "";
            foreach (gap_len[i]) stretches = {stretches, $sformatf(" %0d", gap_len[i])};
            info($sformatf("%0d windows closed where the design chose, %0d of them stall closes; stretches of over 1024 cycles without a transfer:%s",
                           told_closes, stall_closes, gap_len.size() > 0 ? stretches : " none"));
            hang_limit   = 0;
            top.trailing = 0;
            if (top.early_land.size() > 0)
                fail($sformatf("%0d attribute beats landed for no index the model allocated", top.early_land.size()));
            top.early_land.delete();
            top.early_write.delete();
            top.fetch_log.delete();
            top.advance();
        endtask

        function bit work_left();
            return !links_idle() || top.pending_records() > 0 || top.fetch_log.size() > 0 || sink.log.size() > 0 ||
                   top.fq.size() > 0 || top.pq.size() > 0 || top.vq.size() > 0 || !partner.idle() || !mem.idle();
        endfunction

        // A hang ends the case here, with the rule that should have moved
        // it. The run goes on with its next case, which starts from reset.
        task hang();
            logic [31:0] v;
            int          unsent;
            unsent = 0;
            for (int l = 0; l < 8; l++) unsent += link[l].q.size() + (link[l].driving ? 1 : 0);
            v = 'x;
            fork
                lite.read(STATUS, v);
                wait_cycles(300);
            join_any
            fail($sformatf("no %s: nothing moved for %0d clk_core cycles (no link beat, no transfer on vfetch_, attr_, pb_ or tdesc_) with %0d link beats unsent, STATUS %h",
                           hang_rule, hang_limit, unsent, v));
            state();
            hang_limit = 0;
            if (case_guard) begin
                -> case_hung;
                return;
            end
            $display("BENCH FAIL");
            $finish;
        endtask

        // transfers on vfetch_, attr_, pb_ and tdesc_, and link beats
        task activity_edge();
            longint moved, beats;
            moved = partner.fetches + partner.returns + mem.aw_taken + mem.w_taken + mem.b_taken + sink.taken;
            beats = 0;
            for (int l = 0; l < 8; l++) beats += link[l].accepted;
            if (moved != last_moved) begin
                if (top.trailing && cycle - quiet_from > 1024) begin
                    gap_end.push_back(cycle);
                    gap_len.push_back(cycle - quiet_from - 1);
                end
                quiet_from = cycle;
            end
            if (moved != last_moved || beats != last_beats) still_from = cycle;
            last_moved = moved;
            last_beats = beats;
            if (hang_limit > 0 && cycle - still_from > hang_limit && work_left()) hang();
        endtask

        // a run of checks cannot go on once the model has lost the design
        task abandon_on_errors(string where);
            if (errors == 0) return;
            info($sformatf("run abandoned %s", where));
            state();
            $display("BENCH FAIL (%0d errors)", errors);
            $finish;
        endtask

        // --------------------------------------------------------------------
        // Directed cases of the protocol models
        // --------------------------------------------------------------------
        // a batch on the next lane, which the model follows with an idle
        // flush, sent while IDLE_LIMIT is limit and the merge has no other work
        task send_flushed(tri_t tris[$], int limit);
            if (lite.idle_copy != limit) lite.write(IDLE_LIMIT, limit);
            push_beats(sw_lane(), tris, 0, tris.size(), 1, 0, tris.size() - 1);
            wait_links();
            wait_cycles(limit + 40);
        endtask

        // no window open and ENABLE 0, so that the batches sent next wait in
        // the lanes and reach the merge back to back once ENABLE is set
        task hold_merge();
            wait_links();
            balance();
            flush_window();
            wait_drain();
            lite.write(CONTROL, 32'h0);
        endtask

        // the records wait in the top, which is therefore not idle
        task release_merge();
            wait_cycles(150);
            check_status(0, 0, 0, "records held while ENABLE is 0");
            lite.write(CONTROL, 32'h1);
            wait_links();
        endtask

        function tri_t single(logic [31:0] a, logic [31:0] b, logic [31:0] c);
            return make_tri(a, b, c, S_FRONT);
        endfunction

        // Case P1, a triangle with one ID twice, then the same triangle after
        // 0, 1 and 2 cycles without a triangle, made of batch ends. All must
        // hit.
        task case_p1();
            tri_t        one[$];
            tri_t        t, d;
            logic [15:0] upper;
            upper = 16'h0A11;
            hold_merge();
            d = make_tri(32'h0F00_0000, 32'h0F00_0001, 32'h0F00_0002, S_DEGEN);
            for (int gap = 0; gap <= 2; gap++) begin
                t = single({upper, 16'(16 * gap + 1)}, {upper, 16'(16 * gap + 2)}, {upper, 16'(16 * gap + 1)});
                one.delete();
                one.push_back(t);
                if (gap == 0) one.push_back(t);
                else one.push_back(d);
                send(one);
                if (gap == 2) begin
                    one.delete();
                    one.push_back(d);
                    send(one);
                end
                if (gap > 0) begin
                    one.delete();
                    one.push_back(t);
                    send(one);
                end
            end
            release_merge();
        endtask

        // Case P2, back-to-back triangles, the second in a new window with the
        // same ID[15:0] as a vertex of the first, which is still pending
        task case_p2();
            tri_t        two[$];
            logic [15:0] u1, u2;
            logic [15:0] low[3];
            hold_merge();
            for (int v = 0; v < 3; v++) begin
                u1  = 16'h0B00 + 16'(2 * v);
                u2  = u1 + 16'h1;
                low = '{16'h1230 + 16'(8 * v), 16'h1231 + 16'(8 * v), 16'h1232 + 16'(8 * v)};
                two.delete();
                two.push_back(single({u1, low[0]}, {u1, low[1]}, {u1, low[2]}));
                two.push_back(single({u2, low[v]}, {u2, 16'h7000 + 16'(v)}, {u2, low[(v + 1) % 3]}));
                send(two);
            end
            release_merge();
        endtask

        // Case P3, IDLE_LIMIT 1 and 2 with a single triangle, which belongs to
        // the window that the idle flush closes
        task case_p3();
            tri_t one[$];
            for (int limit = 1; limit <= 2; limit++) begin
                one.delete();
                one.push_back(single({16'h0C00 + 16'(limit), 16'h0010}, {16'h0C00 + 16'(limit), 16'h0011},
                                     {16'h0C00 + 16'(limit), 16'h0012}));
                send_flushed(one, limit);
            end
            lite.write(IDLE_LIMIT, 0);
        endtask

        // Idle flush edge. With shader clocks locked at three clk_core
        // cycles, the triangles of one batch reach the merge a fixed number
        // of cycles apart. t0 opens the window and t1 follows 18 cycles later,
        // after any stall of the opening. t2 follows t1 by g cycles, which
        // leaves g - 1 cycles without a record. IDLE_LIMIT g - 1 closes the
        // window between t1 and t2, and g does not. t1 and t2 share a vertex,
        // which hits only in one window, and t3 ends the batch 18 cycles
        // after t2.
        task case_idle_edge();
            tri_t        t[4];
            beat_t       b;
            int          g, limit, lane;
            logic [15:0] upper;
            for (int gap = 4; gap <= 5; gap++)
                for (int over = 0; over <= 1; over++) begin
                    g     = ctrl.sc_div[0] * (3 + gap);
                    limit = g - 1 + over;
                    upper = 16'h0D00 + 16'(2 * gap + over);
                    lite.write(IDLE_LIMIT, limit);
                    t[0] = single({upper, 16'h0100}, {upper, 16'h0101}, {upper, 16'h0102});
                    t[1] = single({upper, 16'h0110}, {upper, 16'h0111}, {upper, 16'h0112});
                    t[2] = single({upper, 16'h0112}, {upper, 16'h0113}, {upper, 16'h0114});
                    t[3] = single({upper, 16'h0120}, {upper, 16'h0121}, {upper, 16'h0122});
                    lane = sw_lane();
                    for (int i = 0; i < 4; i++) begin
                        b = t[i].v0;  b.first = 1'b1;  b.last = i == 0;
                        link[lane].add(b, i == 0 ? 0 : i == 2 ? gap : 3);
                        b = t[i].v1;  b.first = 1'b0;  b.last = 1'b0;
                        link[lane].add(b);
                        b = t[i].v2;  b.first = 1'b0;  b.last = i == 3;
                        link[lane].add(b, 0, i == 3 || (i == 1 && over == 0));
                    end
                    wait_links();
                    wait_cycles(limit + 60);
                end
            lite.write(IDLE_LIMIT, 0);
        endtask

        // Case M1, one-triangle windows with two new vertices each, slow
        // attribute returns and fast write responses, so that primitive
        // blocks are answered before their vertex blocks are written
        task case_m1();
            tri_t        list[$];
            int          old_min, old_max;
            int unsigned first;
            old_min = partner.lat_min;
            old_max = partner.lat_max;
            partner.lat_min = 200;
            partner.lat_max = 260;
            mem.b_lat_max   = 1;
            for (int w = 0; w < 6; w++)
                list.push_back(single({16'h0E00 + 16'(w), 16'h0020}, {16'h0E00 + 16'(w), 16'h0021},
                                      {16'h0E00 + 16'(w), 16'h0020}));
            first = sink.answered_first;
            send(list);
            wait_links();
            flush_window();
            wait_drain();
            info($sformatf("M1: %0d primitive blocks answered before their vertex block started",
                           sink.answered_first - first));
            partner.lat_min = old_min;
            partner.lat_max = old_max;
        endtask

        // Vertex first. A full primitive block on the first vertex block,
        // then new vertices into a second vertex block, with the tiler
        // stalled until every block is written. Taking the first vertex
        // descriptor makes the primitive block ready in the cycle in which
        // the second vertex block is long ready, so the vertex block must go
        // first.
        task case_tie();
            tri_t        list[$];
            logic [31:0] pool[$];
            string       order;
            int          mix;
            mix      = cull_mix;
            cull_mix = 0;
            for (int k = 0; k < 60; k++) pool.push_back(32'h0E40_0000 + k);
            reuse(list, pool, 128);
            seq_list(list, 32'h0E40_0100, 10);
            sink.stall_until = cycle + 100000;
            sink.shown_log.delete();
            send_list(list, 8, 16);
            wait_links();
            flush_window();
            wait_cycles(300);
            sink.stall_until = cycle;
            wait_drain();
            order = "";
            foreach (sink.shown_log[i])
                order = {order, sink.shown_log[i].vertex ? "V" : "P", $sformatf("%0d ", sink.shown_log[i].count)};
            if (order != "V64 V26 P128 P10 ")
                fail($sformatf("vertex-first case: descriptors came as %s, expected V64 V26 P128 P10", order));
            cull_mix = mix;
        endtask

        // Case M3, a single vertex and an idle flush, then a new vertex under
        // the same ID[31:16], whose slow varyings hold the second descriptor
        // back
        task case_m3();
            tri_t one[$];
            one.push_back(single(32'h0E10_0040, 32'h0E10_0040, 32'h0E10_0040));
            send_flushed(one, 24);
            partner.lat_plan.push_back(220);
            one.delete();
            one.push_back(single(32'h0E10_0041, 32'h0E10_0041, 32'h0E10_0041));
            send_flushed(one, 24);
            lite.write(IDLE_LIMIT, 0);
            wait_drain();
        endtask

        // Case M2, a single vertex flushed at B = 1, then 33 new vertices at
        // B = 2 returned at once and last beat first, so that the second
        // block's beats meet the flushed block's. pb_wready is held low from
        // the first fetch that issues while an earlier block is still being
        // written out, and again for each of two full blocks before them.
        task case_m2();
            tri_t list[$];
            tri_t one[$];
            flush_window();
            wait_drain();
            lite.write(ATTR_CONFIG, 0);
            partner.lat_min   = 16;
            partner.lat_max   = 18;
            partner.gap_pct   = 0;
            partner.fetch_pct = 100;
            fork
                begin
                    for (int k = 0; k < 3; k++) begin
                        partner.stall_at    = -1;
                        partner.stall_armed = 1;
                        while (partner.stall_at < 0 && partner.stall_armed) @(posedge ctrl.clk);
                        if (!partner.stall_armed) break;
                        info("M2: pb_wready held low after a fetch into a block behind one still being written");
                        mem.w_stall_until = cycle + 300;
                        while (cycle <= mem.w_stall_until) @(posedge ctrl.clk);
                    end
                end
            join_none
            seq_list(list, 32'h0E1F_0000, 43);
            send_flushed(list, 24);
            one.push_back(single(32'h0E20_0000, 32'h0E20_0000, 32'h0E20_0000));
            send_flushed(one, 24);
            lite.write(ATTR_CONFIG, 1);
            partner.last_first = 1;
            list.delete();
            seq_list(list, 32'h0E21_0000, 11);
            send_flushed(list, 24);
            wait_drain();
            partner.stall_armed = 0;
            partner.last_first  = 0;
            lite.write(IDLE_LIMIT, 0);
        endtask

        // Case M4, two one-vertex windows closed by idle flushes, the first
        // one's beat held back, then two new vertices at B = 2. The varyings
        // must still drain.
        task case_m4();
            tri_t one[$];
            flush_window();
            wait_drain();
            lite.write(ATTR_CONFIG, 0);
            partner.lat_min = 16;
            partner.lat_max = 24;
            partner.lat_plan.push_back(300);
            one.push_back(single(32'h0E30_0000, 32'h0E30_0000, 32'h0E30_0000));
            send_flushed(one, 24);
            one.delete();
            one.push_back(single(32'h0E31_0000, 32'h0E31_0000, 32'h0E31_0000));
            send_flushed(one, 24);
            lite.write(ATTR_CONFIG, 1);
            one.delete();
            one.push_back(single(32'h0E32_0000, 32'h0E32_0001, 32'h0E32_0000));
            send_flushed(one, 24);
            wait_drain(2000);
            lite.write(IDLE_LIMIT, 0);
        endtask

        // --------------------------------------------------------------------
        // workload run, sustained rates of the datasheet's streams
        // --------------------------------------------------------------------
        typedef enum int {R_MESH, R_STRIP, R_LIST} stream_t;

        stream_t     stream_kind;
        logic [31:0] stream_base;
        int          stream_next;
        bit          feeding;

        // next triangle of the stream: a mesh 48 vertices wide, row by row,
        // a strip, or a sequential list
        function tri_t stream_tri();
            logic [31:0] v;
            int          quad;
            tri_t        t;
            case (stream_kind)
                R_MESH: begin
                    quad = stream_next / 2;
                    v    = stream_base + 48 * (quad / 47) + quad % 47;
                    if (stream_next % 2 == 0) t = make_tri(v, v + 1, v + 48, S_FRONT);
                    else t = make_tri(v + 1, v + 49, v + 48, S_FRONT);
                end
                R_STRIP: t = make_tri(stream_base + stream_next, stream_base + stream_next + 1,
                                      stream_base + stream_next + 2, S_FRONT);
                default: t = make_tri(stream_base + 3 * stream_next, stream_base + 3 * stream_next + 1,
                                      stream_base + 3 * stream_next + 2, S_FRONT);
            endcase
            stream_next++;
            return t;
        endfunction

        // Batches of 16 go to the lanes in order, each one as soon as the
        // next lane's link holds less than one, so that every link is
        // valid in every cycle until the window ends.
        task feed();
            tri_t batch[$];
            while (feeding) begin
                while (link[sw_next].q.size() < 48) begin
                    batch.delete();
                    for (int k = 0; k < 16; k++) batch.push_back(stream_tri());
                    send(batch);
                end
                @(posedge ctrl.clk);
            end
        endtask

        // remap windows whose first record was written from cycle from on,
        // as far as their primitive descriptors have shown them
        function int starts_from(longint from);
            int total = 0;
            foreach (mem.window_first[w]) if (mem.window_first[w] >= from) total++;
            return total;
        endfunction

        function int count_in(ref longint at[$], input longint from, input longint upto);
            int total = 0;
            foreach (at[i]) if (at[i] >= from && at[i] < upto) total++;
            return total;
        endfunction

        // Fetches of the windows of seqs, up to cycle upto, that may have
        // waited for the drain. The design lets a request reach into a
        // vertex block where the block two before it has been read, and a
        // beat is read at least one cycle before it is written. A request
        // made DRAIN_MARGIN cycles or more after that write, which leaves
        // the two registers on the way to the request and the request queue
        // ahead of the port, did not wait for it. slack returns the least
        // distance seen.
        function int drain_waits(ref int seqs[$], input longint upto, output longint slack, output string example);
            win_t   w;
            int     waits, e, prior, slot, key;
            longint written;
            waits   = 0;
            slack   = 1 << 30;
            example = "";
            foreach (seqs[i]) begin
                if (!mem.window_of.exists(seqs[i])) begin
                    waits++;
                    if (example == "") example = $sformatf("remap window %0d has no record of its fetches", seqs[i]);
                    continue;
                end
                w = mem.window_of[seqs[i]];
                foreach (w.fetch_at[d]) begin
                    if (w.fetch_at[d] > upto) continue;
                    e     = d * w.b + w.b - 1;
                    prior = w.r0 + e / 64 - 2;
                    if (prior < 0 || !top.vb_made.exists(prior)) continue;
                    slot    = e % 64 < top.vb_made[prior] ? e % 64 : top.vb_made[prior] - 1;
                    key     = 64 * prior + slot;
                    written = top.slot_written_at.exists(key) ? top.slot_written_at[key] : w.fetch_at[d];
                    if (w.fetch_at[d] - written < slack) slack = w.fetch_at[d] - written;
                    if (w.fetch_at[d] - written < DRAIN_MARGIN) begin
                        waits++;
                        if (example == "")
                            example = $sformatf("index %0d of window %0d fetched at cycle %0d, slot %0d of vertex block %0d written at %0d",
                                                d, w.num, w.fetch_at[d], slot, prior, written);
                    end
                end
            end
            return waits;
        endfunction

        // One stream at full speed: a warm-up, then a window fed in every
        // cycle until windows + 1 remap windows have started in it. The
        // rate is taken from the first cycle in which a record of the first
        // of them was written to the same cycle of the last, so that both
        // ends fall at the same point of the stream. Triangles are the
        // records of the primitive beats written in that span, beats those
        // taken at attr_*. The write bound is the write channel's one beat a
        // cycle for the vertex and primitive beats of the remap windows in
        // the span, and the limit the lower of it and cap. per_beat gives
        // the cycles that the primitive beats leave free, per attribute beat.
        // With by_fetch the span runs instead from the fetch of index 0 of
        // the first window to that of the last, and the triangles are the
        // records of the windows between, so that the write channel's order
        // of bursts moves neither end. The rate over the written span is then
        // printed as rate_NAME_by_writes.
        task rate_stream(string name, stream_t kind, int beats, logic [31:0] base, longint warm, int windows,
                         real cap, real nominal, bit by_beats, bit by_fetch, output real rate, output real per_beat);
            longint      from, upto, fed, first, last, span, written_span;
            longint      starts[$];
            int          seqs[$];
            int          earlier[$];
            int          triangles, taken, dry, held, count, prim_beats, written_count, waits;
            int          window_records, window_beats, vertex_beats;
            real         bound, limit, written_rate;
            string       unit, example;
            longint      slack;
            bit          trail;
            per_beat = 99.0;
            lite.write(ATTR_CONFIG, beats - 1);
            stream_kind = kind;
            stream_base = base;
            stream_next = 0;
            from        = cycle + warm;

            // With a non-zero IDLE_LIMIT the design may close a window by an
            // idle flush whenever the merge is held, which the model cannot
            // time, so the model trails.
            trail = lite.idle_copy != 0;
            if (trail) start_trailing(3000, "idle flush or stall close");
            mem.clear_log(from);
            partner.log_from = from;
            partner.taken_at.delete();
            partner.refused_at.delete();

            // The window ends once the start of the remap window after the
            // last one measured is known, or after 3,000 cycles for each
            // window, well above the longest of them.
            feeding = 1;
            fork
                feed();
                begin
                    wait_cycles(int'(warm));
                    for (int l = 0; l < 8; l++) begin
                        link[l].dry   = 0;
                        link[l].held  = 0;
                        link[l].watch = 1;
                    end
                    while (starts_from(from) <= windows && cycle - from < 3000 * (windows + 1)) @(posedge ctrl.clk);
                    feeding = 0;
                    for (int l = 0; l < 8; l++) link[l].watch = 0;
                end
                sampler(int'(warm / 7), 6);
            join
            upto = cycle;
            fed  = upto - from;

            // Batches not started yet are taken back, and balance() ends
            // the merge round, so that only the top's own backlog drains. A
            // trailing model does not know the lane that the merge waits on,
            // so there every batch dealt is merged, which ends the round too.
            if (!trail) for (int l = 0; l < 8; l++) void'(link[l].take_back());
            wait_links();
            if (!trail) balance();
            flush_window();
            if (trail) end_trailing();
            wait_drain();

            // span of whole remap windows, the first windows + 1 of them
            foreach (mem.window_first[w])
                if (mem.window_first[w] >= from && mem.window_first[w] < upto) seqs.push_back(w);
            seqs.sort();
            while (seqs.size() > windows + 1) void'(seqs.pop_back());
            foreach (seqs[i]) starts.push_back(mem.window_first[seqs[i]]);
            for (int i = 1; i < starts.size(); i++)
                if (starts[i] <= starts[i-1] || seqs[i] != seqs[i-1] + 1)
                    fail($sformatf("%s: remap window %0d wrote its first record at cycle %0d, not after window %0d at %0d",
                                   name, seqs[i], starts[i], seqs[i-1], starts[i-1]));
            dry  = 0;
            held = 0;
            for (int l = 0; l < 8; l++) begin
                dry  += link[l].dry;
                held += link[l].held;
            end
            if (dry > 0) fail($sformatf("%s: a link was not valid in %0d link cycles of the window", name, dry));
            unit = by_beats ? "attribute beats" : "triangles";
            if (starts.size() < windows + 1) begin
                fail($sformatf("%s: %0d remap windows started in %0d cycles, %0d needed, no rate", name, starts.size(), fed,
                               windows + 1));
                mem.clear_log(-1);
                partner.log_from = -1;
                rate = 0.0;
                return;
            end
            if (verbose)
                for (int i = 1; i < starts.size(); i++) begin
                    count = 0;
                    foreach (mem.records_at[j])
                        if (mem.records_at[j] >= starts[i-1] && mem.records_at[j] < starts[i]) count += mem.records[j];
                    info($sformatf("%s: remap window from cycle %0d, %0d cycles, %0d triangles, %0d beats taken, index 0 fetched at %0d",
                                   name, starts[i-1], starts[i] - starts[i-1], count,
                                   count_in(partner.taken_at, starts[i-1], starts[i]),
                                   mem.window_of.exists(seqs[i-1]) ? mem.window_of[seqs[i-1]].fetched_at(0) : -1));
                end

            // rate over the span
            first     = starts[0];
            last      = starts[starts.size() - 1];
            span      = last - first;
            triangles  = 0;
            prim_beats = 0;
            foreach (mem.records_at[i])
                if (mem.records_at[i] >= first && mem.records_at[i] < last) begin
                    triangles += mem.records[i];
                    prim_beats++;
                end
            taken = count_in(partner.taken_at, first, last);
            count = by_beats ? taken : triangles;
            rate  = real'(count) / real'(span);
            if (taken > 0) per_beat = real'(span - prim_beats) / real'(taken);

            // limit of the remap windows measured
            window_records = 0;
            window_beats   = 0;
            vertex_beats   = 0;
            for (int i = 0; i < windows; i++) begin
                window_records += mem.window_records[seqs[i]];
                window_beats   += mem.window_prim_beats[seqs[i]] + mem.window_vertex_beats[seqs[i]];
                vertex_beats   += mem.window_vertex_beats[seqs[i]];
            end
            bound = real'(by_beats ? vertex_beats : window_records) / real'(window_beats);
            limit = bound > cap ? cap : bound;
            info($sformatf("%s: fed in cycles %0d to %0d, %0d remap windows in cycles %0d to %0d: %0d triangles, %0d primitive beats written, %0d attribute beats taken and %0d refused, write bound %0.4f, pb_wvalid high in %0.1f%% of cycles, %0d vertex beats written, links held back in %0.1f%% of link cycles",
                           name, from, upto, starts.size() - 1, first, last, triangles, prim_beats, taken, count_in(partner.refused_at, first, last), bound,
                           100.0 * real'(count_in(mem.wvalid_at, first, last)) / real'(span),
                           count_in(mem.vertex_at, first, last),
                           100.0 * real'(held) / (8.0 * real'(fed) * ctrl.core_ns / 0.8)));

            // Where the write channel sets the limit, datasheet 6.9 has it
            // carry a beat in every cycle of the span
            if (bound <= cap && count_in(mem.wvalid_at, first, last) < span) begin
                longint idle_at;
                int     idle;
                idle_at = -1;
                idle    = 0;
                for (longint c = first; c < last; c++)
                    if (count_in(mem.wvalid_at, c, c + 1) == 0) begin
                        if (idle_at < 0) idle_at = c;
                        idle++;
                    end
                fail($sformatf("%s: pb_wvalid low in %0d of the %0d cycles of the span, the first at cycle %0d, with the write channel setting the limit",
                               name, idle, span, idle_at));
            end

            // The fetch span holds the same windows. Its ends move with the
            // write channel only where a fetch waited for the drain, which
            // voids it.
            if (by_fetch) begin
                written_count = count;
                written_span  = span;
                written_rate  = rate;
                earlier       = seqs;
                earlier.push_front(seqs[0] - 1);
                first = mem.window_of.exists(seqs[0]) ? mem.window_of[seqs[0]].fetched_at(0) : -1;
                last  = mem.window_of.exists(seqs[windows]) ? mem.window_of[seqs[windows]].fetched_at(0) : -1;
                if (first < 0 || last <= first) begin
                    fail($sformatf("%s: index 0 of remap windows %0d and %0d fetched at cycles %0d and %0d, no rate",
                                   name, seqs[0], seqs[windows], first, last));
                    mem.clear_log(-1);
                    partner.log_from = -1;
                    rate = 0.0;
                    return;
                end
                waits = drain_waits(earlier, last, slack, example);
                if (waits > 0)
                    fail($sformatf("%s: %0d fetches up to the end of the span may have waited for the drain, so the span is void, first %s",
                                   name, waits, example));
                span  = last - first;
                count = window_records;
                rate  = real'(count) / real'(span);
                info($sformatf("%s: index 0 of remap windows %0d and %0d fetched at cycles %0d and %0d, %0d triangles between, every fetch up to it at least %0d cycles after the drain made room",
                               name, seqs[0], seqs[windows], first, last, count, slack));
            end

            // A rate just below its limit is reported, not failed, because
            // the sign-off judges the figure against the datasheet's limit.
            $display("RATE %s %0.4f %s a cycle, limit %0.4f (%0.4f as 6.9 states it): %s", name, rate, unit, limit,
                     nominal, real'(count) >= limit * real'(span - 1) ? "met" : "missed");
            $display("FIGURE rate_%s %0.4f", name, rate);
            // The same rate against the limit of the windows measured, one
            // cycle of the span given, as the line above judges it: the
            // limit moves with the window sizes of the run.
            $display("FIGURE rate_%s_of_limit %0.4f", name, real'(count) / (limit * real'(span - 1)));
            if (by_fetch) begin
                $display("FIGURE rate_%s_by_writes %0.4f", name, written_rate);
                $display("FIGURE rate_%s_by_writes_of_limit %0.4f", name,
                         real'(written_count) / (limit * real'(written_span - 1)));
            end

            // A stream that the write channel leaves room for, the mesh,
            // has no cycle to lose and must meet its limit. A stream far
            // below its write bound has lost cycles that no window size
            // explains. Either fails the run.
            if (bound > cap && real'(count) < limit * real'(span - 1))
                fail($sformatf("%s: %0.4f %s a cycle, %0.4f of the limit of %0.4f, missed with the write bound at %0.4f",
                               name, rate, unit, real'(count) / (limit * real'(span - 1)), limit, bound));
            else if (real'(count) < RATE_FLOOR * limit * real'(span - 1))
                fail($sformatf("%s: %0.4f %s a cycle, %0.4f of the limit of %0.4f, below the floor of %0.2f",
                               name, rate, unit, real'(count) / (limit * real'(span - 1)), limit, RATE_FLOOR));

            // A rate above the write bound means that the top's buffers
            // held more of the stream at one end of the span than at the
            // other, so the measurement is void.
            if (real'(count) > bound * real'(span + 1))
                fail($sformatf("%s: %0.4f %s a cycle, above the write bound of %0.4f of its remap windows, which no span in steady state can read",
                               name, rate, unit, bound));
            mem.clear_log(-1);
            partner.log_from = -1;
        endtask

        // The five streams at IDLE_LIMIT 0 and again at its reset value,
        // where an idle flush may close a window whenever the merge is held.
        // The locked figures take the worse of the two.
        task test_workload();
            string       only, suffix;
            real         rate, per_beat, per_triangle, worst_triangle, worst_beat;
            longint      warm;
            int          windows, idle_arg, set;
            string       names[5];
            longint      warm_of[2][5];
            logic [15:0] idle_of[$];
            logic [31:0] upper;

            // Warm-ups that reach the steady state of each stream. Under an
            // idle flush, beats_b4 settles one remap window later.
            names   = '{"mesh", "strip_b1", "strip_b2", "list_b1", "beats_b4"};
            warm_of = '{'{1500, 4000, 3000, 7700, 3600}, '{1500, 4000, 3000, 7700, 5600}};
            if (!$value$plusargs("stream=%s", only)) only = "all";
            if ($value$plusargs("warmup=%d", warm)) foreach (warm_of[i, k]) warm_of[i][k] = warm;
            if (!$value$plusargs("windows=%d", windows)) windows = 2;
            if (windows < 1) fail($sformatf("+windows=%0d, at least one remap window is needed", windows));
            if ($value$plusargs("idle=%h", idle_arg)) idle_of.push_back(16'(idle_arg));
            else idle_of = '{16'h0000, 16'h0100};
            watchdog = 4000;
            foreach (idle_of[i])
                for (int k = 0; k < 5; k++)
                    if (only == "all" || only == names[k]) watchdog += warm_of[1][k] + 3000 * (windows + 1) + 8000;
            if (!(only inside {"all", "mesh", "strip_b1", "strip_b2", "list_b1", "beats_b4"}))
                fail($sformatf("unknown stream %s", only));
            cull_mix = 0;
            for (int l = 0; l < 8; l++) ctrl.sc_ns[l] = 0.8;
            ctrl.sc_join = 1;
            boot(1, 4096);
            mem.b_lat_min    = 1;
            mem.b_lat_max    = 1;
            partner.lat_min  = 16;
            partner.lat_max  = 16;
            partner.in_order = 1;
            worst_triangle = 0.0;
            worst_beat     = 0.0;

            // Each setting sends the same streams under a new ID[31:16], so
            // that the table behaves alike.
            foreach (idle_of[i]) begin
                lite.write(IDLE_LIMIT, idle_of[i]);
                suffix = idle_of[i] == 16'h0000 ? "" : idle_of[i] == 16'h0100 ? "_idle_reset" : $sformatf("_idle_%0h", idle_of[i]);
                upper  = 32'h0080_0000 * i;
                set    = idle_of[i] == 16'h0000 ? 0 : 1;
                if (only == "all" || only == "mesh") begin
                    rate_stream({"mesh", suffix}, R_MESH, 1, 32'h0300_0000 + upper, warm_of[set][0], windows, 1.0, 1.0, 0, 1,
                                rate, per_beat);
                    per_triangle = rate > 0.0 ? 1.0 / rate : 99.0;
                    if (per_triangle > worst_triangle) worst_triangle = per_triangle;
                end
                if (only == "all" || only == "strip_b1")
                    rate_stream({"strip_b1", suffix}, R_STRIP, 1, 32'h0310_0000 + upper, warm_of[set][1], windows, 1.0, 4.0 / 5.0, 0, 0,
                                rate, per_beat);
                if (only == "all" || only == "strip_b2")
                    rate_stream({"strip_b2", suffix}, R_STRIP, 2, 32'h0320_0000 + upper, warm_of[set][2], windows, 1.0, 4.0 / 9.0, 0, 0,
                                rate, per_beat);
                if (only == "all" || only == "list_b1")
                    rate_stream({"list_b1", suffix}, R_LIST, 1, 32'h0330_0000 + upper, warm_of[set][3], windows, 1.0 / 3.0, 1.0 / 3.25, 0, 0,
                                rate, per_beat);
                if (only == "all" || only == "beats_b4") begin
                    rate_stream({"beats_b4", suffix}, R_LIST, 4, 32'h0340_0000 + upper, warm_of[set][4], windows, 1.0, 48.0 / 49.0, 1, 0,
                                rate, per_beat);
                    if (per_beat > worst_beat) worst_beat = per_beat;
                end
            end
            if (only == "all" || only == "mesh") $display("FIGURE core_cycles_per_triangle %0.3f", worst_triangle);
            if (only == "all" || only == "beats_b4") $display("FIGURE core_cycles_per_attribute_beat %0.3f", worst_beat);
            finish_run();
        endtask

        // --------------------------------------------------------------------
        // ids run, windows across ID boundaries, evictions and list rates
        // --------------------------------------------------------------------
        task rate_run(string name, int kind, real bound);
            tri_t list[$];
            real  rate;
            clear_rate();
            for (int r = 0; r < 5; r++)
                for (int l = 0; l < 8; l++) begin
                    list.delete();
                    if (kind == 0) seq_list(list, 32'h0200_0000 + 3 * 8 * (8 * r + l), 8);
                    else unrelated(list, 16'h0055, 8);
                    send(list);
                end
            wait_links();
            rate = lane_rate(1, 4, 8);
            $display("RATE %s_cycles_per_triangle %0.3f", name, rate);
            if (rate > bound) fail($sformatf("%s: %0.3f cycles per triangle, above %0.2f", name, rate, bound));
        endtask

        task test_ids();
            tri_t list[$];
            watchdog = 11000;
            cull_mix = 15;
            boot(1, 32);

            // strip across ID 512
            strip(list, 32'd480, 90);
            send_list(list, 1, 12);

            // triangles across a 64K boundary, repeated IDs and one table entry
            list.push_back(make_tri(32'h0000_FFFE, 32'h0000_FFFF, 32'h0001_0000, S_FRONT));
            list.push_back(make_tri(32'h0000_FFFF, 32'h0001_0000, 32'h0001_0001, S_FRONT));
            list.push_back(make_tri(32'h0001_0000, 32'h0001_0001, 32'h0000_FFFF, S_FRONT));
            list.push_back(make_tri(32'h0001_0005, 32'h0001_0005, 32'h0001_0006, S_FRONT));
            list.push_back(make_tri(32'h0000_FFFF, 32'h0000_FFFF, 32'h0001_0000, S_FRONT));
            list.push_back(make_tri(32'h0001_0003, 32'h0001_0203, 32'h0001_0003, S_FRONT));
            list.push_back(make_tri(32'h0001_FFFF, 32'h0002_0000, 32'h0003_0000, S_FRONT));
            list.push_back(make_tri(32'h0002_0000, 32'h0003_0000, 32'h0003_0000, S_FRONT));
            send_list(list, 1, 3);

            // wide grid mesh
            grid(list, 32'h0004_0000 + 7 * 1000, 1000, 2, 40);
            send_list(list, 4, 12);

            // evictions on one entry
            for (int t = 0; t < 24; t++)
                list.push_back(make_tri(32'h0005_0010 + 512 * (t % 3), 32'h0005_0011 + 512 * (t % 2),
                                        32'h0005_0012 + 512 * (t % 5), any_shape()));
            send_list(list, 2, 6);

            // a window that fills all 512 indices
            seq_list(list, 32'h0006_0000, 180);
            send_list(list, 6, 12);
            wait_links();

            // every table entry written, then hit again some 80 triangles later
            for (int half = 0; half < 2; half++) begin
                sweep_entries(list, 16'h0008 + 16'(half), 256 * half);
                send_list(list, 6, 12);
            end
            wait_links();

            // lookups against allocations still in flight
            case_p1();
            case_p2();

            // list rates at the write bound, 1 + 1/4 beats per new vertex triple
            cull_mix = 0;
            rate_run("sequential_list", 0, 3.6);
            rate_run("unrelated_list", 1, 3.6);
            cull_mix = 15;
            finish_run();
        endtask

        // --------------------------------------------------------------------
        // backpressure run, AXI stalls during a strip and a window change
        // --------------------------------------------------------------------
        task test_backpressure();
            tri_t list[$];
            watchdog = 13000;
            cull_mix = 10;
            boot(2, 16);

            // vertex block buffers shared between windows
            case_m2();
            case_m4();
            lite.write(ATTR_CONFIG, 1);

            mem.aw_pct      = 60;
            mem.w_pct       = 50;
            mem.b_pct       = 70;
            mem.b_lat_max   = 40;
            partner.lat_max = 120;
            partner.gap_pct = 10;
            partner.fetch_pct = 70;
            sink.ready_pct  = 60;

            // strip over the 64K boundary changes window mid-strip
            strip(list, 32'h0000_FFA0, 150);
            send_list(list, 3, 12);

            // list that closes a window at 512 indices
            seq_list(list, 32'h0011_0000, 90);
            send_list(list, 4, 10);
            wait_links();

            // long write stall with fast returns, so fetches issue into draining blocks
            mem.w_stall_until = cycle + 600;
            partner.lat_min   = 16;
            partner.lat_max   = 20;
            partner.gap_pct   = 0;
            partner.fetch_pct = 100;
            seq_list(list, 32'h0012_0000, 100);
            send_list(list, 5, 10);
            wait_links();
            while (cycle <= mem.w_stall_until) @(posedge ctrl.clk);

            // out-of-order returns with a wide latency spread
            partner.lat_max = 300;
            grid(list, 32'h0013_0000, 64, 3, 20);
            send_list(list, 2, 10);
            finish_run();
        endtask

        // --------------------------------------------------------------------
        // windows run, short windows, slow returns and idle flush
        // --------------------------------------------------------------------
        task test_windows();
            tri_t        list[$];
            logic [15:0] upper;
            int          count;
            watchdog = 14000;
            cull_mix = 10;
            for (int l = 0; l < 8; l++) ctrl.sc_div[l] = 3;
            boot(1, 12);

            // idle flush and ordering cases at B = 1
            case_p3();
            case_m3();
            case_m1();
            case_tie();

            partner.lat_min = 40;
            partner.lat_max = 160;
            mem.b_lat_max   = 60;
            sink.ready_pct  = 80;

            // the tiler stalls for 150 cycles at each B, so that both kinds
            // of descriptor come ready together behind it
            for (int b = 1; b <= 4; b++) begin
                if (b > 1) begin
                    flush_window();
                    lite.write(ATTR_CONFIG, b - 1);
                end
                sink.stall_until = cycle + 150;
                for (int t = 0; t < 12; t++) begin
                    upper = 16'($urandom);
                    count = $urandom_range(3, 1);
                    for (int k = 0; k < count; k++)
                        list.push_back(make_tri({upper, 16'($urandom)}, {upper, 16'($urandom)},
                                                {16'($urandom), 16'($urandom)}, any_shape()));
                end
                send_list(list, 1, 5);
            end
            wait_links();
            wait_drain();

            // idle flush at the default limit, and a gap below it
            lite.write(IDLE_LIMIT, 32'h100);
            list.delete();
            grid(list, 32'h0777_0000, 64, 1, 12);
            send_list(list, 4, 8);
            wait_links();
            wait_cycles(60);
            check_status(0, 1, 0, "gap below IDLE_LIMIT");
            list.delete();
            grid(list, 32'h0777_0000 + 64, 64, 1, 12);
            send_list(list, 4, 8);
            wait_links();
            top.flush();
            wait_cycles(320);
            wait_drain();
            wait_cycles(40);
            check_status(0, 0, 1, "after the idle flush");
            list.delete();
            grid(list, 32'h0777_0000 + 128, 64, 1, 6);
            send_list(list, 4, 8);
            wait_links();
            wait_cycles(40);
            check_status(0, 1, -1, "after a window opened again");
            lite.write(IDLE_LIMIT, 0);
            flush_window();
            wait_drain();
            lite.write(ATTR_CONFIG, 0);
            case_idle_edge();
            finish_run();
        endtask

        // --------------------------------------------------------------------
        // resets run, rst_core_n in a burst and rst_scN_n in a batch
        // --------------------------------------------------------------------
        task test_resets();
            tri_t        list[$];
            tri_t        part[$];
            logic [31:0] v;
            logic [7:0]  resets_before;
            int          lane;
            longint      start;
            beat_t       b;
            watchdog = 5000;
            cull_mix = 10;
            boot(2, 16);
            mem.aw_pct = 70;
            mem.w_pct  = 25;

            // rst_core_n while a burst is half written, clk_sc5 stopped
            grid(list, 32'h0020_0000, 100, 2, 24);
            send_list(list, 4, 10);
            wait_links();
            start = cycle;
            while (!(mem.awq.size() > 0 && mem.awq[0].got > 0) && cycle - start < 3000) @(posedge ctrl.clk);
            if (!(mem.awq.size() > 0 && mem.awq[0].got > 0)) fail("no burst in flight to reset into");
            ctrl.sc_run[5] = 0;
            #0.11 ctrl.rst_core_n = 1'b0;
            -> ctrl.rst_change;
            top.reset_core();
            wait_cycles(8);
            list.delete();
            for (int l = 0; l < 3; l++) begin
                part.delete();
                part.push_back(make_tri(32'h0021_0000 + 3 * l, 32'h0021_0001 + 3 * l, 32'h0021_0002 + 3 * l, S_FRONT));
                send_to(l, part);
            end
            wait_cycles(6);
            @(posedge ctrl.clk);
            #0.13 ctrl.rst_core_n = 1'b1;
            -> ctrl.rst_change;
            fork
                lite.read(STATUS, v);
            join_none
            wait_cycles(30);
            ctrl.sc_run[5] = 1;
            mem.w_pct = 60;
            wait_links();
            wait_cycles(60);
            check_status(1, 0, -1, "after rst_core_n");
            after_core_reset("after rst_core_n");
            sink.tail = 0;
            lite.write(RING_TAIL, 0);
            restart(8'hFF);
            list.delete();
            strip(list, 32'h0022_0000, 60);
            send_list(list, 3, 9);
            wait_links();
            wait_cycles(100);

            // rst_scN_n on the lane whose batch the merge is draining
            lite.write(IDLE_LIMIT, 32);
            lane = sw_lane();
            list.delete();
            strip(list, 32'h0023_0000, 4);
            list[3] = make_tri(32'h0023_0003, 32'h0023_0004, 32'h0023_0005, S_FRONT);
            push_beats(lane, list, 0, 3, 0);
            b = list[3].v0;
            b.first = 1'b1;
            link[lane].add(b);
            for (int k = 0; k < 4; k++) begin
                part.delete();
                strip(part, 32'h0024_0000 + 16 * k, 5);
                send(part);
            end
            wait_links();
            wait_cycles(120);
            top.flush();
            wait_cycles(10);
            @(posedge ctrl.clk);
            #0.09 ctrl.rst_sc_n[lane] = 1'b0;
            -> ctrl.rst_change;
            top.lanes[lane].reset_input();
            top.halted = 1;
            top.advance();
            lane_resets++;
            link[lane].add(list[3].v1);
            b = list[3].v2;
            b.last = 1'b1;
            link[lane].add(b);
            wait_cycles(30);
            check_status(1, -1, -1, "lane reset held");
            #0.23 ctrl.rst_sc_n[lane] = 1'b1;
            -> ctrl.rst_change;
            wait_links();
            wait_cycles(120);
            wait_drain();
            check_status(1, 0, -1, "after the lane reset");
            lite.write(IDLE_LIMIT, 0);
            restart(8'hFF);

            // two lanes reset together count twice in LANE_RESETS
            lite.read(ERROR_COUNT, v);
            resets_before = v[23:16];
            @(posedge ctrl.clk);
            #0.19 ctrl.rst_sc_n = 8'hBB;
            -> ctrl.rst_change;
            top.lanes[2].reset_input();
            top.lanes[6].reset_input();
            top.halted = 1;
            top.advance();
            lane_resets += 2;
            wait_cycles(20);
            #0.07 ctrl.rst_sc_n = 8'hFF;
            -> ctrl.rst_change;
            wait_cycles(80);
            lite.read(ERROR_COUNT, v);
            if (v[23:16] != resets_before + 8'd2)
                fail($sformatf("ERROR_COUNT.LANE_RESETS went from %0d to %0d over resets of two lanes", resets_before, v[23:16]));
            check_counters("after two lane resets");
            restart(8'hFF);

            // lane 7 after both of its resets low together
            both_resets_lane7();

            list.delete();
            grid(list, 32'h0025_0000, 40, 2, 20);
            send_list(list, 2, 10);
            finish_run();

            // clk_sc7 stopped through rst_core_n, from reset
            case_stopped_clock();
        endtask

        // rst_sc7_n alone starts the crossing handshake of lane 7, and
        // clk_sc7 stops a few cycles after the release, so that the request
        // of its input side is still outstanding. rst_core_n and rst_sc7_n
        // then fall together while both clocks run, which must clear the
        // handshake, and lane 7 must carry batches again after the restart.
        task both_resets_lane7();
            tri_t list[$];
            wait_links();
            balance();
            flush_window();
            wait_drain();

            @(posedge ctrl.clk);
            #0.09 ctrl.rst_sc_n[7] = 1'b0;
            -> ctrl.rst_change;
            top.lanes[7].reset_input();
            top.halted = 1;
            top.advance();
            lane_resets++;
            wait_cycles(16);
            #0.23 ctrl.rst_sc_n[7] = 1'b1;
            -> ctrl.rst_change;
            repeat (7) @(posedge link_vif[7].clk);
            ctrl.sc_run[7] = 0;
            wait_cycles(12);

            #0.11 ctrl.rst_core_n = 1'b0;
            -> ctrl.rst_change;
            top.reset_core();
            wait_cycles(2);
            #0.05 ctrl.rst_sc_n[7] = 1'b0;
            -> ctrl.rst_change;
            ctrl.sc_run[7] = 1;
            wait_cycles(24);
            #0.21 ctrl.rst_sc_n[7] = 1'b1;
            -> ctrl.rst_change;
            #0.17 ctrl.rst_core_n = 1'b1;
            -> ctrl.rst_change;
            wait_cycles(60);

            check_status(1, 0, -1, "after both resets of lane 7");
            after_core_reset("after both resets of lane 7");
            sink.tail = 0;
            lite.write(RING_TAIL, 0);
            restart(8'hFF);
            for (int k = 0; k < 16; k++) begin
                list.delete();
                strip(list, 32'h0026_0000 + 64 * k, 6);
                send(list);
            end
        endtask

        // --------------------------------------------------------------------
        // cfgreset run, rst_cfg_n alone in an open window
        // --------------------------------------------------------------------
        task test_cfgreset();
            tri_t        list[$];
            logic [31:0] v;
            int unsigned fetches;
            int          next;
            watchdog = 6000;
            cull_mix = 0;
            boot(1, 8, 16'h100);
            tail_auto = 0;

            // four blocks written and released, then RING_TAIL moved to 2,
            // with single triangles keeping the window open meanwhile. Some
            // error responses give ERROR_COUNT a value to keep.
            mem.err_pct = 30;
            strip(list, 32'h0007_0000, 200);
            send_list(list, 8, 8);
            wait_links();
            next = 200;
            while (sink.received < 4 && cycle < watchdog) begin
                wait_cycles(120);
                strip(list, 32'h0007_0000 + next, 1);
                send_list(list, 1, 1);
                next++;
            end
            wait_cycles(20);
            mem.err_pct = 0;
            lite.write(RING_TAIL, 2);
            wait_cycles(12);

            // registers return to reset, the datapath keeps its copies
            @(posedge ctrl.clk);
            #0.07 ctrl.rst_cfg_n = 1'b0;
            -> ctrl.rst_change;
            lite.cfg_reset();
            fork
                lite.read(CONTROL, v);
                lite.read(RING_TAIL, v);
            join_none
            wait_cycles(16);
            #0.05 ctrl.rst_cfg_n = 1'b1;
            -> ctrl.rst_change;

            // the open window goes on, up to the frozen free pointer
            list.delete();
            strip(list, 32'h0007_0000 + next, 200);
            send_list(list, 8, 8);
            wait_links();
            top.flush();
            wait_cycles(500);
            if (mem.head != 1) fail($sformatf("RING_HEAD %0d with RING_TAIL frozen at 2, expected 1", mem.head));
            check_status(0, 0, 0, "ring full on the frozen RING_TAIL", 1);

            // RING_HEAD, STATUS and ERROR_COUNT are clk_core state
            if (mem.axi_errors == 0) fail("no error response before rst_cfg_n, so ERROR_COUNT.AXI was not tested");
            check_counters("after rst_cfg_n");

            // no new window while ENABLE is 0
            fetches = partner.fetches;
            list.delete();
            strip(list, 32'h0009_0000, 4);
            send_list(list, 4, 4);
            for (int k = 0; k < 5; k++) begin
                wait_cycles(50);
                check_status(0, 0, 0, "new window held back while ENABLE is 0");
            end
            if (partner.fetches != fetches) fail("a window opened while CONTROL.ENABLE was 0");

            // software sets the registers again
            program_ring(40'h3A_5C12_3000, 8, 0);
            lite.write(IDLE_LIMIT, 0);
            lite.write(RING_TAIL, sink.tail);
            tail_auto = 1;
            lite.write(CONTROL, 32'h1);
            flush_window();
            list.delete();
            strip(list, 32'h0009_0004, 40);
            send_list(list, 4, 8);
            finish_run();

            // the datapath's copies through rst_cfg_n, from reset
            case_kept_copies();

            // a window that opens while the clearing of ENABLE crosses
            case_crossing_window();
        endtask

        // --------------------------------------------------------------------
        // ring run, RING_SIZE below 2, ring full and free pointer updates
        // --------------------------------------------------------------------
        task test_ring();
            tri_t        list[$];
            logic [31:0] v;
            longint      start;
            watchdog = 7000;
            cull_mix = 0;
            boot(1, 1);

            // no block starts with a one-slot ring
            strip(list, 32'h0030_0000, 20);
            send_list(list, 5, 5);
            wait_links();
            flush_window();
            wait_cycles(300);
            if (mem.blocks_started != 0) fail("blocks written with RING_SIZE 1");
            check_status(0, 0, 0, "RING_SIZE 1", 1);

            // only rst_core_n recovers the stuck window
            @(posedge ctrl.clk);
            #0.11 ctrl.rst_core_n = 1'b0;
            -> ctrl.rst_change;
            top.reset_core();
            wait_cycles(10);
            #0.2 ctrl.rst_core_n = 1'b1;
            -> ctrl.rst_change;
            wait_cycles(20);
            after_core_reset("after rst_core_n");
            tail_auto = 0;
            program_ring(40'h00_FFFE_0000, 6);
            restart(8'hFF);

            // the ring fills at five blocks
            list.delete();
            seq_list(list, 32'h0031_0000, 150);
            send_list(list, 6, 6);
            start = cycle;
            while (mem.blocks_started < 5 && cycle - start < 6000) @(posedge ctrl.clk);
            wait_cycles(300);
            if (mem.blocks_started != 5 || mem.head != 5)
                fail($sformatf("%0d blocks started and RING_HEAD %0d on a full ring of 6", mem.blocks_started, mem.head));
            check_status(0, 1, 0, "ring full", 1);
            lite.read(RING_HEAD, v);
            if (v != 5) fail($sformatf("RING_HEAD reads %0d on the full ring, expected 5", v));

            // the free pointer moves by two
            lite.write(RING_TAIL, 2);
            start = cycle;
            while (mem.head != 1 && cycle - start < 3000) @(posedge ctrl.clk);
            wait_cycles(300);
            if (mem.head != 1) fail($sformatf("RING_HEAD %0d after RING_TAIL 2, expected 1", mem.head));

            // the tiler frees slots as it goes
            tail_auto = 1;
            sink.tail_dirty = 1;
            wait_links();
            list.delete();
            grid(list, 32'h0032_0000, 50, 4, 20);
            send_list(list, 4, 12);
            for (int k = 0; k < 12; k++) begin
                wait_cycles(40);
                sample_head();
                sample_status();
            end
            finish_run();
        endtask

        // --------------------------------------------------------------------
        // lanes run, lane mask and cull configurations written in batches
        // --------------------------------------------------------------------
        task test_lanes();
            tri_t        list[$];
            tri_t        batch[$];
            tri_t        fixed;
            logic [8:0]  cull[5];
            logic [31:0] pattern[5];
            int          lanes[$];
            int          cut[$];
            logic [31:0] pool[$];
            watchdog = 6000;
            cull_mix = 45;
            boot(1, 32);
            cull[0] = 9'b01_10_1_1_0_10;  pattern[0] = 32'h0000_CC44;
            cull[1] = 9'b10_11_1_0_0_00;  pattern[1] = 32'h2E6A_A2E6;
            cull[2] = 9'b11_01_0_1_0_01;  pattern[2] = 32'h5B3F_E1C8;
            cull[3] = 9'b00_00_1_1_1_11;  pattern[3] = 32'h0000_0011;
            cull[4] = 9'b00_01_1_1_0_01;  pattern[4] = 32'h0000_0088;

            // lanes 3 and 6 disabled, their links fed and drained
            restart(8'hB7);
            for (int k = 0; k < 30; k++) begin
                list.delete();
                unrelated(list, 16'h0040, $urandom_range(10, 1));
                send(list);
                if (k % 5 == 0) begin
                    list.delete();
                    unrelated(list, 16'h0041, 3);
                    send_to(3, list);
                    send_to(6, list);
                end
            end

            // LANE_MASK takes effect only at RESTART
            lite.write(LANE_MASK, 32'hFF);
            for (int c = 0; c < 5; c++) begin
                // a batch cut in two on each lane, the configuration written between
                wait_links();
                lanes.delete();
                cut.delete();
                list.delete();
                for (int k = 0; k < 6; k++) begin
                    lanes.push_back(sw_lane());
                    batch.delete();
                    grid(batch, 32'h0043_0000 + 4096 * c + 256 * k, 16, 1, 4);
                    cut.push_back($urandom_range(6, 1));
                    push_beats(lanes[k], batch, 0, cut[k], 0);
                    foreach (batch[i]) list.push_back(batch[i]);
                end
                wait_links();
                wait_cycles(20);
                lite.write(CULL_CONFIG, cull[c]);
                lite.write(SAMPLE_PATTERN, pattern[c]);
                wait_cycles(200);
                for (int k = 0; k < 6; k++) begin
                    batch.delete();
                    for (int i = 0; i < 8; i++) batch.push_back(list[8 * k + i]);
                    push_beats(lanes[k], batch, cut[k], 8, 1);
                end
                list.delete();
                for (int k = 0; k < 10; k++) begin
                    list.delete();
                    for (int t = 0; t < 6; t++)
                        list.push_back(make_tri(32'h0044_0000 + 64 * k + 3 * t, 32'h0044_0001 + 64 * k + 3 * t,
                                                32'h0044_0002 + 64 * k + 3 * t, shape_t'($urandom_range(6))));
                    send(list);
                end
                list.delete();
                sample_counter(c, 3);
            end

            // all lanes again after a restart
            wait_links();
            balance();
            wait_cycles(100);
            restart(8'hFF);
            for (int k = 1; k <= 5; k++) pool.push_back(32'h0045_0000 + k);
            for (int k = 0; k < 16; k++) begin
                list.delete();
                reuse(list, pool, 4);
                send(list);
            end

            // counter reads every 16 cycles while one-triangle batches trickle
            // through every lane without stalling a link
            wait_links();
            for (int l = 0; l < 8; l++) link[l].gap_pct = 90;
            for (int k = 0; k < 96; k++) begin
                list.delete();
                list.push_back(make_tri(32'h0046_0000 + 3 * k, 32'h0046_0001 + 3 * k, 32'h0046_0002 + 3 * k,
                                        any_shape()));
                send(list);
            end
            for (int k = 0; k < 24; k++) begin
                wait_cycles(16);
                sample_counter(k % 8, k % 3 == 0 ? 4 : 0, 1);
            end
            wait_links();
            for (int l = 0; l < 8; l++) link[l].gap_pct = 0;

            // Small triangles under the reset configuration, which take the
            // exact coverage test at one sample. The first one covers the
            // centre of pixel (329, 2462) with edge values 1844, 660 and 1242.
            // Each lane also gets the six cases at the edge of the exact test.
            wait_cycles(100);
            lite.write(CULL_CONFIG, CULL_RESET);
            lite.write(SAMPLE_PATTERN, PATTERN_RESET);
            wait_cycles(200);
            for (int k = 0; k < 8; k++) begin
                list.delete();
                if (k == 0) begin
                    fixed.v0 = vertex(32'h0047_0400, 84346, 630368, 6'b101100);
                    fixed.v1 = vertex(32'h0047_0401, 84422, 630466, 6'b000001);
                    fixed.v2 = vertex(32'h0047_0402, 84307, 630367, 6'b101100);
                    list.push_back(fixed);
                end
                coverage_edges(list, 32'h0047_0800 + 32 * k, 700 + 9 * k, 900 + 5 * k);
                for (int i = 0; i < 24; i++)
                    list.push_back(make_tri(32'h0047_0000 + 64 * k + 3 * i, 32'h0047_0001 + 64 * k + 3 * i,
                                            32'h0047_0002 + 64 * k + 3 * i, S_SMALL));
                send(list);
            end

            // four samples, where one pixel takes the exact test and two the box test
            wait_links();
            wait_cycles(100);
            lite.write(CULL_CONFIG, FOUR_SAMPLE_CULL);
            lite.write(SAMPLE_PATTERN, FOUR_SAMPLE_PATTERN);
            wait_cycles(200);
            for (int k = 0; k < 8; k++) begin
                list.delete();
                coverage_samples(list, 32'h0048_0000 + 16 * k, 800 + 7 * k, 1100 + 3 * k);
                send(list);
            end
            finish_run();
        endtask

        // Five writes with one channel ahead of the other (lite_master), then
        // every read-write register read back. The case fails unless a
        // queued write's half was taken while the write before it was open,
        // and another refused while that write held its own.
        task write_ahead(int mode, logic [11:0] addr[5], logic [31:0] data[5], logic [3:0] strb[5]);
            lite_req     last;
            logic [31:0] v;
            string       name;
            name           = mode == AHEAD_W ? "data" : "address";
            lite.ahead     = mode;
            lite.lag       = 3;
            lite.ready_pct = 50;
            lite.early     = 0;
            lite.refused   = 0;
            foreach (addr[i]) last = lite.post_write(addr[i], data[i], strb[i]);
            while (!last.done) wait_cycles(1);
            lite.ahead     = AHEAD_NONE;
            lite.ready_pct = 100;
            info($sformatf("write %s offered ahead: %0d of 4 taken while the write before it was open, %0d clk_cfg cycles refused",
                           name, lite.early, lite.refused));
            if (lite.early == 0) fail($sformatf("no write's %s was taken while the write before it was open", name));
            if (lite.refused == 0) fail($sformatf("no write's %s waited at the port while the write before it held its own", name));
            for (int a = 0; a <= 12'h02C; a += 4) if (regs.is_rw(a)) lite.read(12'(a), v);
        endtask

        // Every LANE_COUNT word, RING_HEAD and ERROR_COUNT read with the next
        // read's address offered while the read before it is open, where the
        // top is quiet. The case fails unless a queued read's address was
        // refused in some clk_cfg cycle.
        task read_ahead();
            lite_req     r[$];
            logic [11:0] a;
            logic [31:0] v;
            lite.ahead     = AHEAD_AR;
            lite.ready_pct = 50;
            lite.early     = 0;
            lite.refused   = 0;
            for (int l = 0; l < 8; l++)
                for (int c = 0; c < 6; c++) r.push_back(lite.post_read(12'h100 + 12'(32 * l + 4 * c)));
            r.push_back(lite.post_read(RING_HEAD));
            r.push_back(lite.post_read(ERROR_COUNT));
            while (!r[$].done) wait_cycles(1);
            lite.ahead     = AHEAD_NONE;
            lite.ready_pct = 100;
            info($sformatf("read addresses offered ahead: %0d of %0d taken while the read before it was open, %0d clk_cfg cycles refused",
                           lite.early, r.size() - 1, lite.refused));
            if (lite.refused == 0) fail("no read's address waited at the port while the read before it was open");
            foreach (r[i]) begin
                a = r[i].raddr;
                v = r[i].rdata;
                if (a >= 12'h100 && a < 12'h200) begin
                    if (v !== 32'(top.lanes[(a - 12'h100) / 32].count[(a % 32) / 4]))
                        fail($sformatf("read ahead: LANE_COUNT lane %0d counter %0d is %0d, expected %0d",
                                       (a - 12'h100) / 32, (a % 32) / 4, v, top.lanes[(a - 12'h100) / 32].count[(a % 32) / 4]));
                end else if (a == RING_HEAD) begin
                    if (v !== 32'(mem.head)) fail($sformatf("read ahead: RING_HEAD %0d, expected %0d", v, mem.head));
                end else if (v !== {8'd0, 8'(lane_resets > 255 ? 255 : lane_resets),
                                    8'(mem.axi_errors > 255 ? 255 : mem.axi_errors), 8'(top.aborted)}) begin
                    fail($sformatf("read ahead: ERROR_COUNT %h, expected LANE_RESETS %0d, AXI %0d and ABORTED %0d",
                                   v, lane_resets, mem.axi_errors, top.aborted));
                end
            end
        endtask

        // --------------------------------------------------------------------
        // protocol run, link flag errors, AXI error responses, register map
        // --------------------------------------------------------------------
        task test_protocol();
            tri_t        list[$];
            logic [31:0] v;
            longint      w_taken, r_taken;
            int          lane;
            beat_t       b;
            logic [11:0] unlisted[9];
            watchdog = 5000;
            cull_mix = 10;
            unlisted = '{12'h01C, 12'h038, 12'h0FC, 12'h118, 12'h11C, 12'h1F8, 12'h200, 12'h7FC, 12'hFFC};
            ctrl.scan_run = 1;
            boot(1, 16);

            // register map: unlisted addresses, read-only writes, strobes
            foreach (unlisted[i]) begin
                lite.read(unlisted[i], v);
                lite.write(unlisted[i], 32'hFFFF_FFFF);
            end
            lite.write(STATUS, 32'hFFFF_FFFF);
            lite.write(RING_HEAD, 32'hFFFF_FFFF);
            lite.write(ERROR_COUNT, 32'hFFFF_FFFF);
            lite.write(12'h100, 32'hFFFF_FFFF);
            check_counters("after writes to read-only registers");
            lite.write(SAMPLE_PATTERN, 32'hAABB_CCDD, 4'b0101);
            lite.read(SAMPLE_PATTERN, v);
            lite.write(SAMPLE_PATTERN, 32'h1122_3344, 4'b1010);
            lite.read(SAMPLE_PATTERN, v);
            lite.write(CONTROL, 32'h0, 4'b0000);
            lite.read(CONTROL, v);
            lite.write(RING_BASE_LO, 32'hFFFF_FFFF);
            lite.write(RING_SIZE, 32'hFFFF_FFFF);
            lite.write(CULL_CONFIG, 32'hFFFF_FFFF);
            lite.write(ATTR_CONFIG, 32'hFFFF_FFFF, 4'b1110);
            for (int a = 0; a <= 12'h02C; a += 4) if (regs.is_rw(a)) lite.read(12'(a), v);
            lite.write_read(IDLE_LIMIT, 32'h0000_1234, IDLE_LIMIT, v, w_taken, r_taken);
            info($sformatf("read and write of IDLE_LIMIT taken at cycles %0d and %0d", r_taken, w_taken));
            lite.write_read(SAMPLE_PATTERN, 32'h0000_0088, SAMPLE_PATTERN, v, w_taken, r_taken);

            // One write channel ahead of the other. In the first group each
            // write's data is offered three clk_cfg cycles before its address,
            // and the next write's data as soon as the port has taken the
            // current write's data, so that it waits at the port while the
            // current write is held for its address and, with lite_bready low
            // half the time, for its response. The second group does the same
            // with the addresses ahead of the data. Every read-write register
            // is read back after each group.
            write_ahead(AHEAD_W, '{SAMPLE_PATTERN, IDLE_LIMIT, SAMPLE_PATTERN, RING_SIZE, RING_BASE_HI},
                        '{32'h1357_9BDF, 32'h0000_2468, 32'hFEDC_BA98, 32'h0000_0135, 32'h0000_00A5},
                        '{4'hF, 4'hF, 4'b0110, 4'hF, 4'hF});
            write_ahead(AHEAD_AW, '{RING_SIZE, SAMPLE_PATTERN, RING_BASE_HI, IDLE_LIMIT, SAMPLE_PATTERN},
                        '{32'h0000_0246, 32'h2468_ACE0, 32'h0000_005A, 32'h0000_1357, 32'h0000_0088},
                        '{4'hF, 4'hF, 4'hF, 4'b0001, 4'hF});
            lite.write(CULL_CONFIG, 32'h059);
            lite.write(ATTR_CONFIG, 0);
            lite.write(IDLE_LIMIT, 0);
            program_ring(40'h3A_5C12_3000, 16);
            wait_cycles(200);

            // link flag errors, each batch keeping its place in the batch order
            mem.err_pct = 25;
            for (int k = 0; k < 8; k++) begin
                lane = sw_lane();
                list.delete();
                strip(list, 32'h0050_0000 + 64 * k, 4);
                case (k % 4)
                    0: begin
                        // first vertex while one is held
                        push_beats(lane, list, 0, 1, 0);
                        b = list[1].v0;  b.first = 1;  link[lane].add(b);
                        push_beats(lane, list, 1, 4, 1);
                    end
                    1: begin
                        // stray second vertex, then beats with no batch open
                        push_beats(lane, list, 0, 2, 0);
                        b = list[2].v1;  link[lane].add(b);
                        push_beats(lane, list, 2, 4, 1);
                        b = list[0].v0;  b.first = 1;  link[lane].add(b);
                        b = list[0].v1;  link[lane].add(b);
                        b = list[0].v2;  b.last = 1;   link[lane].add(b);
                    end
                    2: begin
                        // batch end on a second vertex
                        push_beats(lane, list, 0, 2, 0);
                        b = list[2].v0;  b.first = 1;  link[lane].add(b);
                        b = list[2].v1;  b.last = 1;   link[lane].add(b);
                    end
                    default: begin
                        // batch left open, aborted by the lane's next batch start
                        push_beats(lane, list, 0, 2, 0);
                        b = list[2].v0;  b.first = 1;  link[lane].add(b);
                    end
                endcase
            end
            for (int k = 0; k < 24; k++) begin
                list.delete();
                strip(list, 32'h0051_0000 + 32 * k, $urandom_range(8, 1));
                send(list);
            end
            for (int k = 0; k < 10; k++) begin
                wait_cycles(30);
                sample_errors();
            end
            wait_links();
            mem.err_pct = 0;
            finish_run();
            read_ahead();
        endtask

        // --------------------------------------------------------------------
        // random run, mixed traffic, slow shader clocks, random back-pressure
        // --------------------------------------------------------------------
        task test_random();
            tri_t        list[$];
            logic [31:0] pool[$];
            bit [7:0]    mask;
            watchdog = 16000;
            for (int l = 0; l < 8; l++) ctrl.sc_ns[l] = 0.8 + 0.01 * $urandom_range(270);
            cull_mix = $urandom_range(40);
            boot($urandom_range(4, 1), $urandom_range(24, 3));
            for (int seg = 0; seg < 6; seg++) begin
                mem.aw_pct        = $urandom_range(100, 30);
                mem.w_pct         = $urandom_range(100, 30);
                mem.b_pct         = $urandom_range(100, 30);
                mem.b_lat_max     = $urandom_range(50, 1);
                mem.err_pct       = $urandom_range(3) == 0 ? 10 : 0;
                partner.lat_max   = $urandom_range(200, 16);
                partner.gap_pct   = $urandom_range(40);
                partner.fetch_pct = $urandom_range(100, 40);
                partner.in_order  = $urandom_range(1);
                sink.ready_pct    = $urandom_range(100, 30);
                if ($urandom_range(1)) sink.stall_until = cycle + $urandom_range(300, 50);
                lite.ready_pct    = $urandom_range(100, 50);
                for (int l = 0; l < 8; l++) link[l].gap_pct = $urandom_range(30);
                list.delete();
                case ($urandom_range(5))
                    0: strip(list, $urandom, 60);
                    1: grid(list, $urandom, $urandom_range(1200, 8), 2, 15);
                    2: seq_list(list, $urandom, 40);
                    3: unrelated(list, 16'($urandom), 40);
                    4: begin
                        pool.delete();
                        for (int k = 0; k < 12; k++) pool.push_back({16'($urandom_range(1)), 16'($urandom)});
                        reuse(list, pool, 60);
                    end
                    default: for (int t = 0; t < 40; t++) list.push_back(make_tri($urandom, $urandom, $urandom, any_shape()));
                endcase
                send_list(list, 1, 10);
                fork
                    sampler(60, 6);
                join_none
                if ($urandom_range(2) == 0) begin
                    flush_window();
                    wait_drain();
                    case ($urandom_range(2))
                        0: lite.write(ATTR_CONFIG, $urandom_range(3));
                        1: begin
                            lite.write(CULL_CONFIG, $urandom_range(511));
                            lite.write(SAMPLE_PATTERN, $urandom);
                            wait_cycles(200);
                        end
                        default: begin
                            balance();
                            wait_cycles(100);
                            mask = 8'($urandom) | 8'h01;
                            restart(mask);
                        end
                    endcase
                end
            end
            mem.err_pct = 0;
            finish_run();
        endtask

        // --------------------------------------------------------------------
        // closes run, window closes that the design places
        // --------------------------------------------------------------------
        // Idle flushes with RING_SIZE 64 and 2, then stall closes with 64, 2
        // and 3, each case from reset
        task test_closes();
            guarded(0, 64);
            guarded(0, 2);
            guarded(1, 64);
            guarded(1, 2);
            guarded(1, 3);
            guarded(1, 64, 1);
        endtask

        // A case that the hang watch ends is left here, so that the next
        // one still runs.
        task guarded(bit stall, int ring, bit held = 0);
            case_guard = 1;
            fork
                begin
                    fork
                        if (held) case_held_address();
                        else if (stall) case_stall_close(ring);
                        else case_idle_flush(ring);
                        @(case_hung);
                    join_any
                    disable fork;
                end
            join
            case_guard = 0;
        endtask

        // One batch of 1000 triangles on three vertices, triangle i on IDs
        // 0x01000000 + ((i + k) mod 3), with IDLE_LIMIT 16. The window closes
        // only by idle flushes, wherever the merge runs out of room.
        task case_idle_flush(int ring);
            tri_t list[$];
            info($sformatf("case idle flush, RING_SIZE %0d", ring));
            watchdog = cycle + 12000;
            cull_mix = 0;
            boot(1, ring, 16);
            mem.b_lat_max = 8;
            restart(8'h01);
            for (int i = 0; i < 1000; i++)
                list.push_back(make_tri(32'h0100_0000 + 32'(i % 3), 32'h0100_0000 + 32'((i + 1) % 3),
                                        32'h0100_0000 + 32'((i + 2) % 3), S_FRONT));
            start_trailing(400, "idle flush (IDLE_LIMIT 16)");
            send_to(0, list);
            wait_links();
            finish_run();

            // With 64 slots every primitive block can start early, so the
            // merge never waits and the window closes after the batch.
            if (ring >= 64 && top.windows_opened != 1)
                fail($sformatf("%0d windows with RING_SIZE 64, expected the batch in one", top.windows_opened));
        endtask

        // IDLE_LIMIT 0. Triangle i uses IDs 0x01000000 + j + k with j =
        // i / 20 (1500 triangles, RING_SIZE 64) or i / 7 (600 triangles,
        // RING_SIZE 2 or 3), so the first vertex block of a window fills
        // late. Primitive blocks start early while the ring has room, and a
        // stall close ends a window that can keep no more of them.
        task case_stall_close(int ring);
            tri_t list[$];
            int   every, count, j;
            info($sformatf("case stall close, RING_SIZE %0d", ring));
            every = ring > 3 ? 20 : 7;
            count = ring > 3 ? 1500 : 600;
            watchdog = cycle + 14000;
            cull_mix = 0;
            boot(1, ring, 0);
            mem.b_lat_max = 8;
            restart(8'h01);
            for (int i = 0; i < count; i++) begin
                j = i / every;
                list.push_back(make_tri(32'h0100_0000 + 32'(j), 32'h0100_0000 + 32'(j + 1),
                                        32'h0100_0000 + 32'(j + 2), S_FRONT));
            end
            start_trailing(1500, "stall close (due after 1024 cycles without a transfer)");
            send_to(0, list);
            wait_links();
            finish_run();

            // At most 11 primitive blocks wait with RING_SIZE 64, so no
            // stall close may come
            if (ring >= 64 && (stall_closes != 0 || top.windows_opened != 1))
                fail($sformatf("%0d windows and %0d stall closes with RING_SIZE 64, expected the batch in one window",
                               top.windows_opened, stall_closes));
        endtask

        // The batch of the idle flush case with IDLE_LIMIT 0 and RING_SIZE
        // 64, where every primitive block may start early and no stall close
        // comes, but with pb_awready held low from its first beat. A held
        // address is no transfer, so once the links stop for more than
        // 1024 cycles a stall close must end the window within the hold.
        task case_held_address();
            tri_t   list[$];
            longint held_until, stopped_at;
            int     beats_from, held_triangles;
            bit     offered;
            info("case stall close behind a held write address, RING_SIZE 64");
            watchdog = cycle + 9000;
            cull_mix = 0;
            boot(1, 64, 0);
            mem.b_lat_max = 8;
            restart(8'h01);
            for (int i = 0; i < 1000; i++)
                list.push_back(make_tri(32'h0100_0000 + 32'(i % 3), 32'h0100_0000 + 32'((i + 1) % 3),
                                        32'h0100_0000 + 32'((i + 2) % 3), S_FRONT));
            start_trailing(HELD_CYCLES + 1500, "stall close (due after 1024 cycles without a transfer)");
            held_until         = cycle + HELD_CYCLES;
            mem.aw_stall_until = held_until;
            beats_from         = link[0].accepted;
            send_to(0, list);

            // The link stands with beats left only while the merge holds a
            // record, so the stall close is due 1024 cycles after the last
            // link beat or transfer before it.
            stopped_at = -1;
            offered    = 0;
            while (cycle < held_until - 1) begin
                @(posedge ctrl.clk);
                if (mem.aw_wait) offered = 1;
                if (stopped_at < 0 && !link[0].idle() && cycle - still_from > HELD_SLACK) stopped_at = still_from;
            end
            held_triangles = (link[0].accepted - beats_from) / 3;
            info($sformatf("pb_awready held low to cycle %0d, %s, the link stood from cycle %0d after %0d triangles",
                           held_until, offered ? "an address offered" : "no address offered", stopped_at,
                           held_triangles));
            wait_links();
            finish_run();

            if (!offered || stopped_at < 0 || stopped_at + 1024 + HELD_SLACK >= held_until)
                fail("the held write address left no stall close due in the hold");
            else if (stall_closes == 0)
                fail($sformatf("no stall close while pb_awready was held low to cycle %0d with an address offered and the link standing from cycle %0d (%0d windows)",
                               held_until, stopped_at, top.windows_opened));

            // A window closed within the hold holds only triangles that the
            // link took before the hold ended.
            if (stall_closes > 0 && (!sink.window_total.exists(0) || sink.window_total[0] > held_triangles))
                fail($sformatf("the stall close came after the hold: its window holds %0d records, the link had taken %0d triangles by the end of the hold",
                               sink.window_total.exists(0) ? sink.window_total[0] : -1, held_triangles));
        endtask

        // --------------------------------------------------------------------
        // Kept copies case of the cfgreset run, copies kept through rst_cfg_n
        // --------------------------------------------------------------------
        task pulse_cfg_reset();
            @(posedge ctrl.clk);
            #0.07 ctrl.rst_cfg_n = 1'b0;
            -> ctrl.rst_change;
            lite.cfg_reset();
            wait_cycles(16);
            #0.05 ctrl.rst_cfg_n = 1'b1;
            -> ctrl.rst_change;
        endtask

        // Batches for the enabled lanes with one triangle that holds only
        // the pixel centre (sample offset 8/16) and one that holds only the
        // offset 15/16 at one sample, so that the outcome shows which
        // SAMPLE_PATTERN the lane culls with. The rest are small triangles.
        task sample_batches(logic [15:0] upper, int batches);
            tri_t      list[$];
            tri_t      t, u;
            longint    x, y;
            lane_rec_t rec;
            for (int k = 0; k < batches; k++) begin
                list.delete();
                x = 256 * (300 + 7 * k);
                y = 256 * (200 + 5 * k);
                list.push_back(make_tri({upper, 16'(24 * k)}, {upper, 16'(24 * k + 1)}, {upper, 16'(24 * k + 2)}, S_FRONT));
                t.v0 = vertex({upper, 16'(24 * k + 3)}, x + 100, y + 100, 6'b0);
                t.v1 = vertex({upper, 16'(24 * k + 4)}, x + 160, y + 100, 6'b0);
                t.v2 = vertex({upper, 16'(24 * k + 5)}, x + 100, y + 160, 6'b0);
                list.push_back(t);
                u.v0 = vertex({upper, 16'(24 * k + 6)}, x + 220, y + 220, 6'b0);
                u.v1 = vertex({upper, 16'(24 * k + 7)}, x + 260, y + 220, 6'b0);
                u.v2 = vertex({upper, 16'(24 * k + 8)}, x + 220, y + 260, 6'b0);
                list.push_back(u);

                // the model must tell the two patterns apart, or the pair tests nothing
                if (cull_triangle(t.v0, t.v1, t.v2, {32'h88, 9'h010}, rec) != 0 ||
                    cull_triangle(t.v0, t.v1, t.v2, {32'hFF, 9'h010}, rec) != 3 ||
                    cull_triangle(u.v0, u.v1, u.v2, {32'h88, 9'h010}, rec) != 3 ||
                    cull_triangle(u.v0, u.v1, u.v2, {32'hFF, 9'h010}, rec) != 0)
                    fail("sample pair: the model gives the same outcome under SAMPLE_PATTERN 0x88 and 0xFF");
                for (int i = 3; i < 6; i++)
                    list.push_back(make_tri({upper, 16'(24 * k + 3 * i)}, {upper, 16'(24 * k + 3 * i + 1)},
                                            {upper, 16'(24 * k + 3 * i + 2)}, S_SMALL));
                send(list);
            end
        endtask

        task case_kept_copies();
            tri_t        list[$];
            logic [31:0] v;
            int unsigned facing, survivors;
            longint      start;
            info("case kept copies");
            watchdog = cycle + 12000;
            cull_mix = 0;
            boot(1, 64, 0);

            // LANE_MASK 0x01, CULL_CONFIG 0x000, traffic in window 0x0300
            // with back faces, which 0x000 keeps
            restart(8'h01);
            lite.write(CULL_CONFIG, 0);
            lite.write(SAMPLE_PATTERN, PATTERN_RESET);
            wait_cycles(100);
            for (int k = 0; k < 4; k++) begin
                list.delete();
                for (int t = 0; t < 10; t++)
                    list.push_back(make_tri(32'h0300_0000 + 32'(12 * k + t), 32'h0300_0000 + 32'(12 * k + t + 1),
                                            32'h0300_0000 + 32'(12 * k + t + 2), t % 2 ? S_BACK : S_FRONT));
                send(list);
            end
            wait_links();
            wait_cycles(100);
            facing    = top.lanes[0].count[2];
            survivors = top.lanes[0].count[4];

            // rst_cfg_n alone; IDLE_LIMIT 0 is kept, so the window stays open
            pulse_cfg_reset();
            wait_cycles(600);
            check_status(0, 1, -1, "600 cycles after rst_cfg_n with IDLE_LIMIT 0 kept");

            // eight clockwise triangles in the open window, before any write
            list.delete();
            for (int t = 0; t < 8; t++)
                list.push_back(make_tri(32'h0300_0100 + 32'(3 * t), 32'h0300_0101 + 32'(3 * t),
                                        32'h0300_0102 + 32'(3 * t), S_BACK));
            send_to(0, list);
            wait_links();
            start = cycle;
            while ((top.fq.size() > 0 || !partner.idle()) && cycle - start < 1000) @(posedge ctrl.clk);
            if (top.fq.size() > 0)
                fail($sformatf("%0d of the 24 fetches of the clockwise batch after rst_cfg_n not seen", top.fq.size()));
            wait_cycles(60);
            lite.read(12'h100 + 12'd8, v);
            if (v != facing)
                fail($sformatf("lane 0 culled_facing %0d after the clockwise batch, expected %0d (none culled)", v, facing));
            lite.read(12'h100 + 12'd16, v);
            if (v != survivors + 8)
                fail($sformatf("lane 0 survivors %0d after the clockwise batch, expected %0d (all eight)", v, survivors + 8));
            check_status(0, 1, -1, "after the clockwise batch");
            abandon_on_errors("after the first rst_cfg_n");

            // the ring and ENABLE again, the other registers left at reset
            program_ring(40'h3A_5C12_3000, 64, 0);
            lite.write(RING_TAIL, sink.tail);
            lite.write(CONTROL, 32'h1);
            flush_window();
            wait_drain();

            // B = 2, LANE_MASK 0x05, coverage with sample offset (15, 15)
            lite.write(ATTR_CONFIG, 1);
            lite.write(CULL_CONFIG, 9'h010);
            lite.write(SAMPLE_PATTERN, 32'h0000_00FF);
            restart(8'h05);
            wait_cycles(160);
            sample_batches(16'h0310, 4);
            wait_links();
            flush_window();
            wait_drain();

            // A RESTART after rst_cfg_n takes the kept LANE_MASK, a new window
            // the kept B, and the lanes cull with the kept configuration
            pulse_cfg_reset();
            program_ring(40'h3A_5C12_3000, 64, 0);
            lite.write(RING_TAIL, sink.tail);
            lite.write(CONTROL, 32'h3);
            sw_mask = 8'h05;
            sw_next = 0;
            wait_cycles(40);
            sample_batches(16'h0320, 6);
            wait_links();

            // a write of CULL_CONFIG alone sends SAMPLE_PATTERN's reset value too
            lite.write(CULL_CONFIG, 9'h010);
            wait_cycles(200);
            sample_batches(16'h0330, 6);
            finish_run();
        endtask

        // --------------------------------------------------------------------
        // Crossing case of the cfgreset run, rst_cfg_n at each cycle around
        // the opening of a window
        // --------------------------------------------------------------------
        // From reset: LANE_MASK 0x01, CULL_CONFIG 0x000, B = 1, IDLE_LIMIT
        // 20 and RING_SIZE 8, then three batches of two triangles, each in
        // a window of its own, written and released.
        task crossing_boot();
            tri_t        two[$];
            int unsigned errors_in;
            errors_in = errors;
            watchdog  = cycle + 6000;
            cull_mix  = 0;

            // Every boot of the case starts in an even cycle, so that clk_cfg
            // has the same phase to the cycles after a boot that follows a
            // failed offset.
            while (cycle % 2 != 0) @(posedge ctrl.clk);
            boot(1, 8, 20);
            restart(8'h01);
            lite.write(CULL_CONFIG, 0);
            wait_cycles(100);
            for (int b = 0; b < 3; b++) begin
                two.delete();
                for (int t = 0; t < 2; t++)
                    two.push_back(single({16'h0500 + 16'(b), 16'(3 * t)}, {16'h0500 + 16'(b), 16'(3 * t + 1)},
                                         {16'h0500 + 16'(b), 16'(3 * t + 2)}));
                send_flushed(two, 20);
                wait_drain(2000);
            end
            while (sink.tail_dirty || lite.q.size() > 0 || lite.cur != null) @(posedge ctrl.clk);
            if (errors != errors_in) abandon_on_errors("before the crossing sweep");
        endtask

        // One offset of the sweep. Lane 0 is offered three triangles under a
        // new ID[31:16], whose first opens a window when it reaches the
        // remap. rst_cfg_n falls 0.07 ns after the k-th clk_core edge from
        // the first edge that sees the batch's first beat offered, stays low
        // for six clk_cfg cycles, and software then writes every register
        // again with the value it held, CONTROL with ENABLE alone. The
        // window's blocks and descriptors must come out at the ring written,
        // as the model predicts. ok is 0 when they did not.
        //
        // The model clears ENABLE when rst_cfg_n falls and takes the
        // triangles in merge order as their beats are taken, so it accepts
        // a window that the design opens in the cycles in which the clearing
        // of ENABLE crosses to clk_core, and cannot tell it from one that
        // opened before the fall or waited for ENABLE: no port shows when a
        // window opens. Its blocks then use the design's kept copies of
        // RING_BASE, RING_SIZE and RING_TAIL, which equal the bench's ring.
        task crossing_offset(int k, ref int kinds[3], output bit ok);
            tri_t        three[$];
            logic [15:0] upper;
            logic [31:0] v;
            int unsigned f0, f_fall, f_enable;
            longint      start;
            ok       = 1;
            watchdog = cycle + 5000;
            upper    = 16'h0600 + 16'(k);
            for (int t = 0; t < 3; t++)
                three.push_back(single({upper, 16'(3 * t)}, {upper, 16'(3 * t + 1)}, {upper, 16'(3 * t + 2)}));

            // every offset starts at the same phase of clk_sc0 to clk_core
            // (they repeat every 64 clk_core cycles)
            while (cycle % 64 != 0) @(posedge ctrl.clk);
            f0        = partner.fetches;
            tail_auto = 0;
            push_beats(0, three, 0, 3, 1, 0, 2);
            do @(posedge ctrl.clk); while (link[0].vif.valid !== 1'b1);
            repeat (k) @(posedge ctrl.clk);
            #0.07 ctrl.rst_cfg_n = 1'b0;
            -> ctrl.rst_change;
            lite.cfg_reset();
            f_fall = partner.fetches;
            wait_cycles(12);
            #0.05 ctrl.rst_cfg_n = 1'b1;
            -> ctrl.rst_change;

            // every register again, with the value it held
            wait_links();
            program_ring(40'h3A_5C12_3000, 8, 0);
            lite.write(RING_TAIL, sink.tail);
            lite.write(ATTR_CONFIG, 0);
            lite.write(IDLE_LIMIT, 20);
            lite.write(LANE_MASK, 8'h01);
            lite.write(CONTROL, 32'h1);
            f_enable = partner.fetches;

            // A window that waited for ENABLE takes the batch now, and the
            // idle flush closes it 20 cycles after its last record.
            top.flush();
            lite.write(SAMPLE_PATTERN, PATTERN_RESET);
            lite.write(CULL_CONFIG, 0);
            tail_auto = 1;

            start = cycle;
            while ((top.vq.size() > 0 || top.pq.size() > 0 || top.fq.size() > 0 || !partner.idle() || !mem.idle() ||
                    sink.tail_dirty || lite.q.size() > 0 || lite.cur != null) && cycle - start < 1500)
                @(posedge ctrl.clk);
            kinds[f_fall != f0 ? 0 : f_enable != f0 ? 1 : 2]++;
            if (verbose)
                info($sformatf("crossing offset %0d: %0d fetches before the fall, %0d more before ENABLE was set again",
                               k, f_fall - f0, f_enable - f_fall));
            if (top.vq.size() > 0 || top.pq.size() > 0 || top.fq.size() > 0) begin
                lite.read(STATUS, v);
                fail($sformatf("rst_cfg_n %0d clk_core cycles after the first beat: %0d vertex and %0d primitive descriptors and %0d fetches of window %0d not seen 1500 cycles after the registers were written again, STATUS %h, RING_HEAD %0d",
                               k, top.vq.size(), top.pq.size(), top.fq.size(), top.seq > 0 ? (top.seq - 1) % 16 : 0,
                               v, mem.head));
                state();
                ok = 0;
                return;
            end
            check_status(0, 0, 1, $sformatf("rst_cfg_n %0d clk_core cycles after the first beat, at the end", k));
            lite.read(RING_HEAD, v);
            if (v !== 32'(mem.head))
                fail($sformatf("rst_cfg_n %0d clk_core cycles after the first beat: RING_HEAD %0d, expected %0d", k, v, mem.head));
        endtask

        // The sweep, rst_cfg_n at 0 to 50 clk_core cycles after the first
        // beat (+cross_from and +cross_to narrow it). An offset whose blocks
        // did not come out leaves the design stuck, so the next starts from
        // reset again.
        task case_crossing_window();
            int from, upto;
            int kinds[3];
            bit ok;
            info("case window in the crossing");
            if (!$value$plusargs("cross_from=%d", from)) from = 0;
            if (!$value$plusargs("cross_to=%d", upto)) upto = 50;
            kinds = '{0, 0, 0};

            // The idle lanes 1 to 7 take clk_sc0 from here on, which makes
            // the sweep about twice as fast to simulate. The lanes are reset
            // after the change, and clk_sc0 keeps its period and phase.
            for (int l = 0; l < 8; l++) ctrl.sc_ns[l] = 0.8;
            ctrl.sc_join = 1;
            crossing_boot();
            for (int k = from; k <= upto; k++) begin
                crossing_offset(k, kinds, ok);
                if (!ok && k < upto) crossing_boot();
            end
            if (!ok) abandon_on_errors("after the last offset of the crossing sweep");
            info($sformatf("rst_cfg_n at %0d to %0d cycles: the batch fetched before the fall at %0d offsets, between the fall and ENABLE at %0d, after ENABLE at %0d",
                           from, upto, kinds[0], kinds[1], kinds[2]));
            finish_run();
        endtask

        // --------------------------------------------------------------------
        // Stopped clock case of the resets run, RESTART while a lane with a
        // stopped clock is in reset
        // --------------------------------------------------------------------
        task case_stopped_clock();
            tri_t        list[$];
            logic [31:0] v;
            longint      start;
            int          seen;
            info("case stopped clock");
            watchdog = cycle + 9000;
            cull_mix = 10;
            boot(1, 32, 0);
            for (int k = 0; k < 8; k++) begin
                list.delete();
                strip(list, 32'h0400_0000 + 64 * k, 5);
                send(list);
            end
            wait_links();
            flush_window();
            wait_drain();

            // clk_sc7 stops low, rst_core_n is pulsed with the other clocks running
            @(negedge link_vif[7].clk);
            ctrl.sc_run[7] = 0;
            stopped_lanes  = 8'h80;
            wait_cycles(4);
            @(posedge ctrl.clk);
            #0.11 ctrl.rst_core_n = 1'b0;
            -> ctrl.rst_change;
            top.reset_core();
            wait_cycles(12);
            #0.2 ctrl.rst_core_n = 1'b1;
            -> ctrl.rst_change;
            wait_cycles(60);
            check_status(1, 0, -1, "after rst_core_n with clk_sc7 stopped");
            after_core_reset("after rst_core_n with clk_sc7 stopped");
            sink.tail = 0;
            lite.write(RING_TAIL, 0);

            // RESTART clears HALTED, lane 7 is masked out and still in reset
            restart(8'h7F);
            lite.read(STATUS, v);
            if (v[0]) fail($sformatf("STATUS %h after RESTART with clk_sc7 stopped: HALTED still 1", v));
            if (v[11:4] != 8'h80)
                fail($sformatf("STATUS %h after RESTART with clk_sc7 stopped: LANE_RESET %b, expected 10000000", v, v[11:4]));

            // batches 0 to 6 on lanes 0 to 6 must be merged in order
            for (int k = 0; k < 7; k++) begin
                list.delete();
                grid(list, 32'h0410_0000 + 256 * k, 16, 1, 4);
                send(list);
            end
            wait_links();
            seen  = partner.fetches;
            start = cycle;
            while ((top.fq.size() > 0 || !partner.idle()) && cycle - start < 2000) @(posedge ctrl.clk);
            if (top.fq.size() > 0)
                fail($sformatf("batches of lanes 0 to 6 not merged after RESTART: %0d fetches seen, %0d more due",
                               partner.fetches - seen, top.fq.size()));
            abandon_on_errors("with the records of lanes 0 to 6 not merged");
            flush_window();
            wait_drain();

            // clk_sc7 runs again and lane 7's tri_reset falls, which leaves
            // HALTED clear
            ctrl.sc_run[7] = 1;
            wait_cycles(100);
            stopped_lanes = 0;
            lite.read(STATUS, v);
            if (v[0]) fail($sformatf("STATUS %h after clk_sc7 ran again: HALTED 1, expected 0", v));

            // every lane after a restart
            restart(8'hFF);
            for (int k = 0; k < 16; k++) begin
                list.delete();
                strip(list, 32'h0420_0000 + 64 * k, 4);
                send(list);
            end
            finish_run();
        endtask


        // --------------------------------------------------------------------
        // Run
        // --------------------------------------------------------------------
        function new(virtual vcp_ctrl_if ctrl, virtual vcp_core_if core);
            this.ctrl = ctrl;
            this.core = core;
        endfunction

        function void state();
            string lanes;
            lanes = "";
            for (int l = 0; l < 8; l++)
                lanes = {lanes, $sformatf(" %0d/%0d", link[l].q.size(), top.lanes[l].recs.size())};
            info($sformatf("links and records%s; merge lane %0d halted %0d open %0d; due: %0d vertex, %0d primitive, %0d fetches; %0d returns pending; %0d slots, head %0d; %0d writes queued",
                           lanes, top.cur, top.halted, top.open, top.vq.size(), top.pq.size(), top.fq.size(),
                           partner.pend.size(), mem.slots.size(), mem.head, lite.q.size()));
        endfunction

        // rst_cfg_n stays low for 16 clk_core cycles after rst_core_n rises
        // whenever both were low together
        function void reset_changed();
            if (ctrl.rst_core_n !== 1'b1 && ctrl.rst_cfg_n !== 1'b1) both_low = 1;
            if (both_low && ctrl.rst_core_n === 1'b1 && core_rose < 0) core_rose = cycle;
            if (both_low && ctrl.rst_cfg_n === 1'b1) begin
                if (core_rose < 0 || cycle - core_rose < 16)
                    fail("the bench released rst_cfg_n less than 16 clk_core cycles after rst_core_n");
                both_low  = 0;
                core_rose = -1;
            end
        endfunction

        // the tiler's free pointer, written as slots are released
        task tail_edge();
            if (tail_auto && sink.tail_dirty && ctrl.rst_core_n && ctrl.rst_cfg_n) begin
                sink.tail_dirty = 0;
                lite.write(RING_TAIL, sink.tail);
            end
        endtask

        function void watchdog_edge();
            if (cycle <= watchdog) return;
            fail($sformatf("watchdog: run %s did not finish by clk_core cycle %0d", test, watchdog));
            state();
            $display("BENCH FAIL");
            $finish;
        endfunction

        task run();
            if (!$value$plusargs("test=%s", test)) test = "workload";
            if (!$value$plusargs("seed=%d", seed)) seed = 1;
            verbose = $test$plusargs("verbose");
            void'($urandom(seed));
            salt = $urandom;

            top     = new();
            regs    = new();
            mem     = new(core, top);
            partner = new(core, top);
            sink    = new(core, top, mem);
            lite    = new(core, regs, top, mem);
            for (int l = 0; l < 8; l++) begin
                link[l]      = new(link_vif[l], l, top);
                link[l].ctrl = ctrl;
            end
            mem.ctrl     = ctrl;
            partner.ctrl = ctrl;
            sink.ctrl    = ctrl;
            lite.ctrl    = ctrl;

            // the module steps the agents and watchers from here on
            mem.start();
            partner.start();
            sink.start();
            lite.start();
            for (int l = 0; l < 8; l++) link[l].start();
            started = 1;

            info($sformatf("run %s seed %0d", test, seed));
            case (test)
                "workload":     test_workload();
                "ids":          test_ids();
                "backpressure": test_backpressure();
                "windows":      test_windows();
                "resets":       test_resets();
                "cfgreset":     test_cfgreset();
                "ring":         test_ring();
                "lanes":        test_lanes();
                "protocol":     test_protocol();
                "random":       test_random();
                "closes":       test_closes();
                default:        fail($sformatf("unknown run %s", test));
            endcase

            if (quiet_errors > 0) info($sformatf("%0d more failures of checks that already printed three", quiet_errors));
            if (errors == 0) $display("BENCH PASS");
            else $display("BENCH FAIL (%0d errors)", errors);
            $finish;
        endtask
    endclass

endpackage
