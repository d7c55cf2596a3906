// ============================================================================
// vcp_top_tb_model.sv  Reference model of the top and its lanes
// ============================================================================

`timescale 1ns / 1ps

package vcp_top_tb_model_pkg;

    // ------------------------------------------------------------------------
    // Bench state and reporting
    // ------------------------------------------------------------------------
    int unsigned errors;
    longint      cycle;
    int unsigned salt;
    bit          verbose;

    // A run stops at the 30th error, which saves time on a broken design.
    function automatic void fail(string msg);
        errors++;
        $display("%t ERROR cycle %0d: %s", $realtime, cycle, msg);
        if (errors >= 30) begin
            $display("BENCH FAIL (stopped at %0d errors)", errors);
            $finish;
        end
    endfunction

    // A check that fails in many places prints its first three failures and
    // counts the rest, so that one fault does not stop the run.
    int unsigned kind_count[string];
    int unsigned quiet_errors;

    function automatic void fail_kind(string kind, string msg);
        kind_count[kind]++;
        if (kind_count[kind] <= 3) fail(msg);
        else begin
            errors++;
            quiet_errors++;
        end
    endfunction

    function automatic void info(string msg);
        $display("%t cycle %0d: %s", $realtime, cycle, msg);
    endfunction

    localparam logic [8:0]  CULL_RESET    = 9'h059;
    localparam logic [31:0] PATTERN_RESET = 32'h0000_0088;

    // ------------------------------------------------------------------------
    // Link beat and survivor record, in port bit order
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic        last;
        logic        first;
        logic [31:0] id;
        logic [5:0]  clip;
        logic [23:0] z;
        logic [23:0] y;
        logic [23:0] x;
    } beat_t;

    typedef struct packed {
        logic [7:0]  depth;
        logic [6:0]  y_max;
        logic [6:0]  y_min;
        logic [6:0]  x_max;
        logic [6:0]  x_min;
        logic        front;
        logic [31:0] id2;
        logic [31:0] id1;
        logic [31:0] id0;
        logic [1:0]  kind;
    } lane_rec_t;

    typedef class win_t;
    typedef class blk_t;

    typedef struct {
        logic [31:0] id;
        logic [12:0] tag;
        int          b;
        win_t        win;
    } fetch_t;

    typedef struct {
        longint      at;
        int unsigned count[6];
    } count_snap_t;

    typedef struct {
        logic [31:0] id;
        logic [12:0] tag;
        longint      at;
    } fetch_seen_t;

    // ------------------------------------------------------------------------
    // Attribute data that the partner returns
    // ------------------------------------------------------------------------
    function automatic logic [255:0] attr_word(logic [31:0] id, logic [12:0] tag, int beat);
        logic [255:0] w;
        logic [31:0]  h;
        h = id ^ salt ^ {tag, beat[1:0], 17'h0};
        for (int i = 0; i < 8; i++) begin
            h = h * 32'h9E37_79B1 + 32'(i) + 32'(beat);
            h = h ^ (h >> 15);
            w[32*i +: 32] = h;
        end
        return w;
    endfunction

    // ------------------------------------------------------------------------
    // Cull arithmetic
    // ------------------------------------------------------------------------
    function automatic longint sx(logic [23:0] v);
        return longint'($signed(v));
    endfunction

    function automatic longint floor256(longint v);
        return v >>> 8;
    endfunction

    function automatic longint ceil256(longint v);
        return -((-v) >>> 8);
    endfunction

    function automatic logic [6:0] tile_of(longint v, int size_code);
        longint t;
        t = (v >>> 8) >>> (3 + size_code);
        if (t < 0) return 7'd0;
        if (t > 127) return 7'd127;
        return t[6:0];
    endfunction

    function automatic longint min3(longint a, longint b, longint c);
        longint m;
        m = a < b ? a : b;
        return m < c ? m : c;
    endfunction

    function automatic longint max3(longint a, longint b, longint c);
        longint m;
        m = a > b ? a : b;
        return m > c ? m : c;
    endfunction

    function automatic bit covered(longint x0, longint y0, longint x1, longint y1,
                                   longint x2, longint y2, longint area,
                                   logic [8:0] cull, logic [31:0] pattern);
        int     count;
        longint x_min, x_max, y_min, y_max, xl, xh, yl, yh;
        longint px, py, sx_, sy_, e0, e1, e2, ox, oy;
        count = cull[8:7] == 0 ? 1 : cull[8:7] == 1 ? 2 : 4;
        x_min = min3(x0, x1, x2);
        x_max = max3(x0, x1, x2);
        y_min = min3(y0, y1, y2);
        y_max = max3(y0, y1, y2);
        xl = floor256(x_min);
        xh = floor256(x_max);
        yl = floor256(y_min);
        yh = floor256(y_max);

        // exact test at up to four candidates
        if ((count == 1 && xh - xl <= 1 && yh - yl <= 1) || (count > 1 && xh == xl && yh == yl)) begin
            for (int c = 0; c < 4; c++) begin
                if (count == 1) begin
                    px = xl + (c & 1);
                    py = yl + (c >> 1);
                    ox = longint'(pattern[3:0]);
                    oy = longint'(pattern[7:4]);
                end else begin
                    if (c >= count) break;
                    px = xl;
                    py = yl;
                    ox = longint'(pattern[8*c +: 4]);
                    oy = longint'(pattern[8*c + 4 +: 4]);
                end
                sx_ = 256 * px + 16 * ox;
                sy_ = 256 * py + 16 * oy;
                if (sx_ < x_min || sx_ > x_max || sy_ < y_min || sy_ > y_max) continue;
                e0 = (x1 - x0) * (sy_ - y0) - (y1 - y0) * (sx_ - x0);
                e1 = (x2 - x1) * (sy_ - y1) - (y2 - y1) * (sx_ - x1);
                e2 = (x0 - x2) * (sy_ - y2) - (y0 - y2) * (sx_ - x2);
                if (area > 0 && e0 >= 0 && e1 >= 0 && e2 >= 0) return 1;
                if (area < 0 && e0 <= 0 && e1 <= 0 && e2 <= 0) return 1;
            end
            return 0;
        end

        // box test
        for (int i = 0; i < count; i++) begin
            ox = longint'(pattern[8*i +: 4]);
            oy = longint'(pattern[8*i + 4 +: 4]);
            if (floor256(x_max - 16 * ox) >= ceil256(x_min - 16 * ox) &&
                floor256(y_max - 16 * oy) >= ceil256(y_min - 16 * oy))
                return 1;
        end
        return 0;
    endfunction

    // Returns 0 for a survivor, else the counter of the test that culls
    // (1 clip, 2 facing, 3 coverage). rec holds the survivor's fields.
    function automatic int cull_triangle(beat_t v0, beat_t v1, beat_t v2, logic [40:0] cfg,
                                         output lane_rec_t rec);
        logic [8:0]  cull;
        logic [31:0] pattern;
        longint      x0, y0, x1, y1, x2, y2, area;
        logic [23:0] z_min;
        bit          front;
        cull    = cfg[8:0];
        pattern = cfg[40:9];
        x0 = sx(v0.x);  y0 = sx(v0.y);
        x1 = sx(v1.x);  y1 = sx(v1.y);
        x2 = sx(v2.x);  y2 = sx(v2.y);
        area  = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0);
        front = (area > 0 && !cull[2]) || (area < 0 && cull[2]);
        z_min = v0.z;
        if (v1.z < z_min) z_min = v1.z;
        if (v2.z < z_min) z_min = v2.z;

        rec       = '0;
        rec.id0   = v0.id;
        rec.id1   = v1.id;
        rec.id2   = v2.id;
        rec.front = front;
        rec.x_min = tile_of(min3(x0, x1, x2), int'(cull[6:5]));
        rec.x_max = tile_of(max3(x0, x1, x2), int'(cull[6:5]));
        rec.y_min = tile_of(min3(y0, y1, y2), int'(cull[6:5]));
        rec.y_max = tile_of(max3(y0, y1, y2), int'(cull[6:5]));
        rec.depth = z_min[23:16];

        if (cull[3] && (v0.clip & v1.clip & v2.clip) != 0) return 1;
        if (area == 0) return 2;
        if (cull[1:0] == 2'd3) return 2;
        if (cull[1:0] == 2'd1 && !front) return 2;
        if (cull[1:0] == 2'd2 && front) return 2;
        if (cull[4] && !covered(x0, y0, x1, y1, x2, y2, area, cull, pattern)) return 3;
        return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Lane assembly, cull, counters and output queue
    // ------------------------------------------------------------------------
    class lane_model;
        int          lane;
        logic [40:0] cfg_live;
        logic [40:0] cfg_next;
        bit          batch_open;
        bit          sync_wait;
        int          held;
        beat_t       vtx[3];
        int unsigned count[6];
        count_snap_t history[$];
        lane_rec_t   recs[$];

        function new(int lane);
            this.lane = lane;
            cfg_next  = {PATTERN_RESET, CULL_RESET};
            reset_input();
        endfunction

        // rst_sc_n clears the input side, counters and queue
        function void reset_input();
            batch_open = 0;
            held       = 0;
            sync_wait  = 1;
            cfg_live   = {PATTERN_RESET, CULL_RESET};
            foreach (count[i]) count[i] = 0;
            recs.delete();
            note_counts();
        endfunction

        // counter values with the cycle of the beat that changed them,
        // kept for 400 cycles for reads taken during traffic
        function void note_counts();
            count_snap_t snap;
            snap.at    = cycle;
            snap.count = count;
            history.push_back(snap);
            while (history.size() > 2 && history[1].at < cycle - 400) void'(history.pop_front());
        endfunction

        // cycles from the end of the last stretch in which counter c held v
        // up to cycle taken, or -1
        function longint count_age(int c, int unsigned v, longint taken);
            for (int i = history.size() - 1; i >= 0; i--) begin
                if (history[i].at > taken) continue;
                if (history[i].count[c] == v) return i == history.size() - 1 ? 0 : taken - history[i + 1].at;
            end
            return -1;
        endfunction

        // could a read taken at cycle taken, which may show any value of the
        // last span cycles, return v for counter c? With span 0 it may show
        // any value up to the one of cycle taken, since counts only grow.
        function bit count_seen(int c, int unsigned v, longint taken, longint span);
            if (span == 0) begin
                for (int i = history.size() - 1; i >= 0; i--)
                    if (history[i].at <= taken) return v <= history[i].count[c];
                return v <= count[c];
            end
            for (int i = history.size() - 1; i >= 0; i--) begin
                if (history[i].at > taken) continue;
                if (history[i].count[c] == v) return 1;
                if (history[i].at < taken - span) return 0;
            end
            return v == 0;
        endfunction

        // rst_core_n loses the queue, and the input side waits for a batch start
        function void reset_crossing();
            batch_open = 0;
            held       = 0;
            sync_wait  = 1;
            recs.delete();
        endfunction

        function void push_end(logic [1:0] kind);
            lane_rec_t r;
            r      = '0;
            r.kind = kind;
            recs.push_back(r);
        endfunction

        function void triangle(bit last);
            lane_rec_t r;
            int        verdict;
            count[0]++;
            verdict = cull_triangle(vtx[0], vtx[1], vtx[2], cfg_live, r);
            if (verdict != 0) begin
                count[verdict]++;
                if (last) push_end(2'd2);
            end else begin
                count[4]++;
                r.kind = last ? 2'd1 : 2'd0;
                recs.push_back(r);
            end
            note_counts();
        endfunction

        function void link_error();
            count[5]++;
            note_counts();
        endfunction

        function void beat(beat_t b);
            if (sync_wait) begin
                if (!(b.first && b.last)) return;
                sync_wait = 0;
            end

            // batch start
            if (b.first && b.last) begin
                if (batch_open) begin
                    link_error();
                    push_end(2'd3);
                end
                cfg_live   = cfg_next;
                batch_open = 1;
                held       = 1;
                vtx[0]     = b;
                return;
            end

            if (!batch_open) begin
                link_error();
                return;
            end

            // first vertex of a triangle
            if (b.first) begin
                if (held != 0) link_error();
                held   = 1;
                vtx[0] = b;
                return;
            end

            // second or third vertex, the batch stays open without a triangle
            if (held == 0) begin
                link_error();
                return;
            end
            if (b.last && held == 1) begin
                link_error();
                held       = 0;
                batch_open = 0;
                push_end(2'd2);
                return;
            end
            if (held == 1) begin
                vtx[1] = b;
                held   = 2;
                return;
            end
            vtx[2] = b;
            held   = 0;
            triangle(b.last);
            if (b.last) batch_open = 0;
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Windows and blocks
    // ------------------------------------------------------------------------
    class win_t;
        int          seq;
        int          num;
        int          b;
        int          r0;
        logic [31:0] ids[$];
        blk_t        vblocks[$];
        longint      close_cycle = -1;
        bit          close_told;
        longint      fetch_at[int];

        // cycle of the fetch of index d, or -1 while it has not been seen
        function longint fetched_at(int d);
            return fetch_at.exists(d) ? fetch_at[d] : -1;
        endfunction
    endclass

    // One attribute beat from its fetch to its write, keyed by its data.
    // running is the running number of its vertex block, slot is g mod 64.
    class vbeat_t;
        win_t   win;
        int     g;
        int     running;
        int     slot;
        longint landed = -1;
        longint written = -1;
    endclass

    // last is 0 (not last), 1 (last) or 3 (not known yet)
    class blk_t;
        bit           vertex;
        int           window;
        int           number;
        int           count;
        int           last;
        int           seq;
        int           need_k;
        int           running;
        longint       known_at = -1;
        int           dut_last = -1;
        bit           released;
        longint       start_cycle;
        longint       taken_cycle;
        int           slot = -1;
        logic [255:0] beats[$];
        win_t         win;
    endclass

    // ------------------------------------------------------------------------
    // Top merge, remap, blocks and descriptors in order
    // ------------------------------------------------------------------------
    class top_model;
        lane_model   lanes[8];
        bit          halted = 1;
        bit [7:0]    mask = 8'hFF;
        int          cur;
        bit          enable;
        int          attr_b = 1;

        // remap state
        bit          open;
        logic [15:0] upper;
        int          n;
        bit          valid_bits[512];
        logic [6:0]  tag[512];
        int          index[512];
        int          seq;
        win_t        win;
        int          running;

        // open primitive block
        logic [63:0] prim[$];
        int          prim_dmax;
        blk_t        prim_pending;
        blk_t        vert_pending;
        int          pseq;
        int          vseq;

        // expectations
        blk_t        pq[$];
        blk_t        vq[$];
        fetch_t      fq[$];
        vbeat_t      vbeat_of[logic [255:0]];
        vbeat_t      slot_wait[64][$];
        int          vb_made[int];
        int          vb_written[int];
        bit          vb_live[int];
        longint      vb_last_write[int];
        bit          vb_known[int];
        int          burst_made[int];
        int          burst_taken[int];
        int          burst_written[int];
        longint      burst_taken_at[int];
        longint      burst_last_write[int];
        longint      slot_freed_at[64];
        int unsigned slot_freed_run[64];
        int          aborted;
        longint      slot_written_at[int];
        int          triangles;
        int          windows_opened;
        bit          waiting_enable;

        // While trailing, the merge steps only when a fetch or a descriptor
        // of the design asks for it, and beats seen before their allocation
        // wait here by their data.
        bit          trailing;
        int          win_prims;
        fetch_seen_t fetch_log[$];
        longint      early_land[logic [255:0]];
        longint      early_write[logic [255:0]];

        function new();
            for (int l = 0; l < 8; l++) lanes[l] = new(l);
            reset_core();
        endfunction

        function void clear_table();
            foreach (valid_bits[e]) valid_bits[e] = 0;
        endfunction

        function void reset_core();
            halted       = 1;
            cur          = 0;
            open         = 0;
            n            = 0;
            seq          = 0;
            running      = 0;
            prim_dmax    = 0;
            prim_pending = null;
            vert_pending = null;
            aborted      = 0;
            win          = null;
            clear_table();
            prim.delete();
            pq.delete();
            vq.delete();
            fq.delete();
            vbeat_of.delete();
            foreach (slot_wait[s]) slot_wait[s].delete();
            vb_made.delete();
            vb_written.delete();
            vb_live.delete();
            vb_last_write.delete();
            vb_known.delete();
            burst_made.delete();
            burst_taken.delete();
            burst_written.delete();
            burst_taken_at.delete();
            burst_last_write.delete();
            slot_written_at.delete();
            foreach (slot_freed_at[s]) slot_freed_at[s] = -100;
            fetch_log.delete();
            early_land.delete();
            early_write.delete();
            for (int l = 0; l < 8; l++) lanes[l].reset_crossing();
        endfunction

        // A beat taken at attr_* returns 1 when an earlier block still holds
        // a beat in its slot, which sends it to the holding register.
        function bit beat_landed(logic [255:0] data, output vbeat_t vb, ref int unsigned held_by[$]);
            bit clash = 0;
            int key;
            held_by.delete();
            if (!vbeat_of.exists(data)) begin
                if (trailing && !early_land.exists(data)) early_land[data] = cycle;
                vb = null;
                return 0;
            end
            vb = vbeat_of[data];
            vb.landed = cycle;
            key = burst_key(vb.running, vb.slot / 16);
            burst_taken[key] = burst_taken.exists(key) ? burst_taken[key] + 1 : 1;
            if (!burst_taken_at.exists(key) || burst_taken_at[key] < cycle) burst_taken_at[key] = cycle;
            for (int i = 0; i < slot_wait[vb.slot].size(); i++)
                if (slot_wait[vb.slot][i].running < vb.running) begin
                    clash = 1;
                    held_by.push_back(slot_wait[vb.slot][i].running);
                end
            // a beat written out in the last two cycles may still have held the slot
            if (slot_freed_at[vb.slot] >= cycle - 2 && slot_freed_run[vb.slot] < vb.running) begin
                clash = 1;
                held_by.push_back(slot_freed_run[vb.slot]);
            end
            slot_wait[vb.slot].push_back(vb);
            return clash;
        endfunction

        // a beat seen on pb_wdata
        function void beat_written(logic [255:0] data);
            vbeat_t vb;
            int     key;
            if (!vbeat_of.exists(data)) begin
                if (trailing && !early_write.exists(data)) early_write[data] = cycle;
                return;
            end
            vb = vbeat_of[data];
            vbeat_of.delete(data);
            vb.written = cycle;
            for (int i = 0; i < slot_wait[vb.slot].size(); i++)
                if (slot_wait[vb.slot][i] == vb) begin
                    slot_wait[vb.slot].delete(i);
                    break;
                end
            vb_written[vb.running] = vb_written.exists(vb.running) ? vb_written[vb.running] + 1 : 1;
            vb_last_write[vb.running] = cycle;
            key = burst_key(vb.running, vb.slot / 16);
            burst_written[key]    = burst_written.exists(key) ? burst_written[key] + 1 : 1;
            burst_last_write[key] = cycle;
            slot_written_at[64 * vb.running + vb.slot] = cycle;
            slot_freed_at[vb.slot]  = cycle;
            slot_freed_run[vb.slot] = vb.running;
        endfunction

        // block r - 2 or an earlier one still has beats to write, which
        // with two vertex block buffers is the block whose slots r reuses
        function bit earlier_busy(int unsigned r);
            foreach (vb_made[k]) if (k + 2 <= r && block_busy(k, 0)) return 1;
            return 0;
        endfunction

        // block r still holds beats, or was written out less than span cycles ago
        function bit block_busy(int unsigned r, longint span);
            int done;
            done = vb_written.exists(r) ? vb_written[r] : 0;
            if (vb_made.exists(r) && done < vb_made[r]) return 1;
            return vb_last_write.exists(r) && vb_last_write[r] >= cycle - span;
        endfunction

        function int burst_key(int unsigned r, int j);
            return 4 * int'(r) + j;
        endfunction

        // The block is known full or last, so the design may write it out.
        // A trailing model learns this after the design, so it allows any.
        function bit block_known(int unsigned r);
            return trailing || vb_known.exists(r);
        endfunction

        // burst j of block r still holds beats, or wrote its last one at
        // most span cycles ago
        function bit burst_busy(int unsigned r, int j, longint span);
            int key, done;
            key  = burst_key(r, j);
            done = burst_written.exists(key) ? burst_written[key] : 0;
            if (burst_made.exists(key) && done < burst_made[key]) return 1;
            return burst_last_write.exists(key) && burst_last_write[key] >= cycle - span;
        endfunction

        // Burst j of block r may be in its drain: the block is known full or
        // last, every beat allocated to the burst has been taken, and the
        // burst is still busy.
        function bit drain_open(int unsigned r, int j, longint span);
            int key, taken;
            key   = burst_key(r, j);
            taken = burst_taken.exists(key) ? burst_taken[key] : 0;
            return burst_made.exists(key) && taken >= burst_made[key] && block_known(r) && burst_busy(r, j, span);
        endfunction

        // A burst ahead of slot of block r may be in its drain: a burst of an
        // earlier block, or an earlier burst of block r itself. With r
        // negative any burst counts. The number of block buffers is not
        // stated, so any earlier block may share the buffer of block r.
        function bit drain_before(int r, int slot, longint span);
            int unsigned done[$];
            bit          found = 0;
            foreach (vb_live[k]) begin
                if (!block_busy(k, span + 16)) done.push_back(k);
                else if (r < 0 || k <= r)
                    for (int j = 0; j < 4; j++)
                        if ((r < 0 || k < r || j < slot / 16) && drain_open(k, j, span)) found = 1;
            end
            foreach (done[i]) vb_live.delete(done[i]);
            return found;
        endfunction

        function int first_lane(bit [7:0] m);
            for (int l = 0; l < 8; l++) if (m[l]) return l;
            return 0;
        endfunction

        function int next_lane(int l);
            for (int k = 1; k <= 8; k++) if (mask[(l + k) % 8]) return (l + k) % 8;
            return l;
        endfunction

        function void restart(bit [7:0] m);
            halted = 0;
            mask   = m;
            cur    = first_lane(m);
            advance();
        endfunction

        function void set_enable(bit e);
            enable = e;
            advance();
        endfunction

        function void set_cfg(logic [40:0] cfg);
            for (int l = 0; l < 8; l++) lanes[l].cfg_next = cfg;
        endfunction

        function int pending_records();
            int total = 0;
            for (int l = 0; l < 8; l++) total += lanes[l].recs.size();
            return total;
        endfunction

        // resolve a last flag that waited for the window's next event
        function void resolve(blk_t k, int value);
            k.last = value;
            if (k.vertex) know(k);
            if (k.dut_last >= 0 && k.dut_last != value)
                fail($sformatf("%s block %0d of window %0d: descriptor last=%0d, block turned out %0s",
                               k.vertex ? "vertex" : "primitive", k.number, k.window, k.dut_last,
                               value ? "last" : "not last"));
        endfunction

        // A vertex block is known full or last from here. The cycle is kept
        // only where the model is ahead of the design, so that it bounds the
        // block's start.
        function void know(blk_t k);
            vb_known[k.running] = 1;
            k.known_at = trailing ? -1 : cycle;
        endfunction

        function void make_vblock(int count, int last);
            blk_t k;
            int   idx, g, d;
            k        = new();
            k.vertex = 1;
            k.window = win.num;
            k.number  = running & 16'hFFFF;
            k.running = running;
            k.count   = count;
            k.last    = last;
            k.win     = win;
            k.seq     = vseq++;
            if (last != 3) know(k);
            running++;
            idx = win.vblocks.size();
            for (int s = 0; s < count; s++) begin
                g = 64 * idx + s;
                d = g / win.b;
                k.beats.push_back(attr_word(win.ids[d], {win.num[3:0], d[8:0]}, g % win.b));
            end
            if (vert_pending != null) resolve(vert_pending, 0);
            vert_pending = last == 3 ? k : null;
            win.vblocks.push_back(k);
            vq.push_back(k);
        endfunction

        function void finish_prim(int last);
            blk_t        k;
            logic [255:0] beat;
            k        = new();
            k.vertex = 0;
            k.window = win.num;
            k.count  = prim.size();
            k.last   = last;
            k.win    = win;
            k.seq    = pseq++;
            k.need_k = (prim_dmax * win.b + win.b - 1) / 64;
            k.number = (win.r0 + k.need_k) & 16'hFFFF;
            for (int j = 0; j < (k.count + 3) / 4; j++) begin
                beat = '0;
                for (int r = 0; r < 4; r++)
                    if (4 * j + r < k.count) beat[64*r +: 64] = prim[4*j + r];
                k.beats.push_back(beat);
            end
            prim.delete();
            prim_dmax    = 0;
            prim_pending = last == 3 ? k : null;
            pq.push_back(k);
        endfunction

        function void open_window(logic [15:0] u);
            if (verbose) info($sformatf("model: window %0d opens, upper %h, B %0d", seq % 16, u, attr_b));
            open   = 1;
            upper  = u;
            n      = 0;
            clear_table();
            win     = new();
            win.seq = seq;
            win.num = seq % 16;
            win.b   = attr_b;
            win.r0  = running;
            win_prims = 0;
            seq++;
            windows_opened++;
        endfunction

        function void close_window();
            if (!open) return;
            if (verbose) info($sformatf("model: window %0d closes with %0d indices", win.num, n));
            if (prim.size() > 0) begin
                if (prim_pending != null) resolve(prim_pending, 0);
                finish_prim(1);
            end else if (prim_pending != null) begin
                resolve(prim_pending, 1);
            end
            prim_pending = null;
            if ((n * win.b) % 64 != 0) make_vblock((n * win.b) % 64, 1);
            else if (vert_pending != null) resolve(vert_pending, 1);
            vert_pending = null;
            win.close_cycle = cycle;
            open = 0;
            n    = 0;
            clear_table();
        endfunction

        // idle flush, called where the bench has left the merge idle. While
        // trailing, the design's descriptors tell where each window closed.
        function void flush();
            if (!trailing) close_window();
        endfunction

        // a close told by the design's descriptors, not timed by the bench
        function void told_close();
            if (!open) return;
            win.close_told = 1;
            close_window();
        endfunction

        // landing and write of a beat that the design handled before the
        // trailing model allocated it, at the cycles they were seen
        function void catch_beat(logic [255:0] data);
            longint      now;
            vbeat_t      vb;
            int unsigned held_by[$];
            now = cycle;
            if (early_land.exists(data)) begin
                cycle = early_land[data];
                early_land.delete(data);
                void'(beat_landed(data, vb, held_by));
            end
            if (early_write.exists(data)) begin
                cycle = early_write[data];
                early_write.delete(data);
                beat_written(data);
            end
            cycle = now;
        endfunction

        function void new_index(int d, logic [31:0] id);
            vbeat_t      vb;
            logic [12:0] tag;
            int          key;
            tag = {win.num[3:0], d[8:0]};
            win.ids.push_back(id);
            fq.push_back('{id: id, tag: tag, b: win.b, win: win});
            for (int b = 0; b < win.b; b++) begin
                vb         = new();
                vb.win     = win;
                vb.g       = d * win.b + b;
                vb.running = win.r0 + vb.g / 64;
                vb.slot    = vb.g % 64;
                vbeat_of[attr_word(id, tag, b)] = vb;
                vb_made[vb.running] = vb_made.exists(vb.running) ? vb_made[vb.running] + 1 : 1;
                vb_live[vb.running] = 1;
                key = burst_key(vb.running, vb.slot / 16);
                burst_made[key] = burst_made.exists(key) ? burst_made[key] + 1 : 1;
                if (trailing) catch_beat(attr_word(id, tag, b));
            end
            while ((win.vblocks.size() + 1) * 64 <= n * win.b) make_vblock(64, 3);

            // a beat past the last full block makes that block not the last
            if (vert_pending != null && n * win.b > 64 * win.vblocks.size()) begin
                resolve(vert_pending, 0);
                vert_pending = null;
            end
        endfunction

        function int count_alloc(logic [31:0] id[3]);
            int         total, k, e;
            int         ce[3];
            logic [6:0] ct[3];
            bit         hit;
            total = 0;
            k     = 0;
            for (int v = 0; v < 3; v++) begin
                if (id[v][31:16] != upper) begin
                    total++;
                    continue;
                end
                e   = int'(id[v][8:0]);
                hit = valid_bits[e] && tag[e] == id[v][15:9];
                for (int j = 0; j < k; j++) if (ce[j] == e) hit = ct[j] == id[v][15:9];
                if (!hit) begin
                    total++;
                    ce[k] = e;
                    ct[k] = id[v][15:9];
                    k++;
                end
            end
            return total;
        endfunction

        function int alloc(logic [31:0] id);
            int d, e;
            if (id[31:16] != upper) begin
                d = n++;
                new_index(d, id);
                return d;
            end
            e = int'(id[8:0]);
            if (valid_bits[e] && tag[e] == id[15:9]) return index[e];
            d             = n++;
            tag[e]        = id[15:9];
            index[e]      = d;
            valid_bits[e] = 1;
            new_index(d, id);
            return d;
        endfunction

        // returns 0 while the triangle waits for ENABLE
        function bit triangle(lane_rec_t r);
            logic [31:0] id[3];
            int          d[3];
            bit          in_window;
            id[0] = r.id0;
            id[1] = r.id1;
            id[2] = r.id2;
            in_window = open && (id[0][31:16] == upper || id[1][31:16] == upper || id[2][31:16] == upper);
            if (!in_window) begin
                close_window();
                if (!enable) return 0;
                open_window(id[0][31:16]);
            end
            if (n + count_alloc(id) > 512) begin
                close_window();
                if (!enable) return 0;
                open_window(id[0][31:16]);
            end
            for (int v = 0; v < 3; v++) d[v] = alloc(id[v]);
            if (prim_pending != null) begin
                resolve(prim_pending, 0);
                prim_pending = null;
            end
            prim.push_back({r.depth, r.y_max, r.y_min, r.x_max, r.x_min, r.front,
                            d[2][8:0], d[1][8:0], d[0][8:0]});
            win_prims++;
            for (int v = 0; v < 3; v++) if (d[v] > prim_dmax) prim_dmax = d[v];
            triangles++;
            if (prim.size() == 128) finish_prim(3);
            if (n == 512) close_window();
            return 1;
        endfunction

        // one record in merge order, 0 when none could be taken
        function bit step();
            lane_rec_t r;
            for (int l = 0; l < 8; l++)
                if (halted || !mask[l]) lanes[l].recs.delete();
            if (halted) return 0;
            if (lanes[cur].recs.size() == 0) return 0;
            r = lanes[cur].recs[0];
            waiting_enable = 0;
            if (r.kind <= 2'd1) begin
                if (!triangle(r)) begin
                    waiting_enable = 1;
                    return 0;
                end
            end else if (r.kind == 2'd3 && aborted < 255) begin
                aborted++;
            end
            void'(lanes[cur].recs.pop_front());
            if (r.kind != 2'd0) cur = next_lane(cur);
            return 1;
        endfunction

        function void advance();
            if (trailing) begin
                for (int l = 0; l < 8; l++)
                    if (halted || !mask[l]) lanes[l].recs.delete();
                return;
            end
            while (step()) ;
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Register file as software sees it
    // ------------------------------------------------------------------------
    class reg_model;
        logic [31:0] value[int];

        function new();
            reset();
        endfunction

        function void reset();
            value[12'h000] = 32'h0;
            value[12'h008] = 32'hFF;
            value[12'h00C] = 32'h059;
            value[12'h010] = 32'h88;
            value[12'h014] = 32'h0;
            value[12'h018] = 32'h100;
            value[12'h020] = 32'h0;
            value[12'h024] = 32'h0;
            value[12'h028] = 32'h0;
            value[12'h02C] = 32'h0;
        endfunction

        function logic [31:0] field_mask(int a);
            case (a)
                12'h000: return 32'h1;
                12'h008: return 32'hFF;
                12'h00C: return 32'h1FF;
                12'h010: return 32'hFFFF_FFFF;
                12'h014: return 32'h3;
                12'h018: return 32'hFFFF;
                12'h020: return 32'hFFFF_F800;
                12'h024: return 32'hFF;
                12'h028: return 32'hFFFF;
                12'h02C: return 32'hFFFF;
                default: return 32'h0;
            endcase
        endfunction

        function bit is_rw(int a);
            return value.exists(a);
        endfunction

        function bit is_lane_count(int a);
            return a >= 12'h100 && a < 12'h200 && a % 4 == 0 && (a - 12'h100) % 32 < 24;
        endfunction

        function bit listed(int a);
            return is_rw(a) || a == 12'h004 || a == 12'h030 || a == 12'h034 || is_lane_count(a);
        endfunction

        function void write(int a, logic [31:0] d, logic [3:0] strb);
            logic [31:0] bytes;
            if (!is_rw(a)) return;
            for (int i = 0; i < 4; i++) bytes[8*i +: 8] = {8{strb[i]}};
            value[a] = ((value[a] & ~bytes) | (d & bytes)) & field_mask(a);
        endfunction

        function logic [40:0] cull_cfg();
            return {value[12'h010], value[12'h00C][8:0]};
        endfunction

        function logic [39:0] ring_base();
            return {value[12'h024][7:0], value[12'h020]};
        endfunction

        function int ring_size();
            return int'(value[12'h028][15:0]);
        endfunction
    endclass

endpackage
