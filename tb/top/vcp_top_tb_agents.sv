// ============================================================================
// vcp_top_tb_agents.sv  Drivers and partner models of the top
// ============================================================================

`timescale 1ns / 1ps

package vcp_top_tb_agents_pkg;

    import vcp_top_tb_model_pkg::*;

    // Inputs change this long after the clock edge, so that flip-flops on
    // gated clocks, which see the edge a few deltas late, still take the
    // old value.
    localparam realtime DRIVE_NS = 0.05;

    // ------------------------------------------------------------------------
    // Shader link driver, one per lane
    // ------------------------------------------------------------------------
    class link_driver;
        virtual vcp_link_if vif;
        virtual vcp_ctrl_if ctrl;
        int          lane;
        top_model    top;
        beat_t       q[$];
        int          gap_pct;
        bit          paused;
        bit          driving;
        beat_t       cur;
        int          cur_n;
        int          pushed;
        int          popped;
        int          gap_at[int];
        bit          flush_at[int];
        int          gap_left;
        int unsigned accepted;
        int          reset_cycles;
        int          sc_reset_cycles;
        int          sc_release;
        longint      last_stall = -1000;
        longint      end_cycles[$];
        bit          watch;
        int unsigned dry;
        int unsigned held;

        function new(virtual vcp_link_if vif, int lane, top_model top);
            this.vif  = vif;
            this.lane = lane;
            this.top  = top;
            defaults();
        endfunction

        function void defaults();
            gap_pct = 0;
            paused  = 0;
        endfunction

        function bit idle();
            return q.size() == 0 && !driving;
        endfunction

        // beats not yet offered are forgotten, before a reset of the lane
        function void drop();
            q.delete();
            gap_at.delete();
            flush_at.delete();
            gap_left = 0;
            pushed   = popped;
        endfunction

        // A beat may wait gap idle link cycles. With flush set, the model
        // closes the window once the beat is taken, where the bench has timed
        // an idle flush to follow the triangle.
        function void add(beat_t b, int gap = 0, bit flush = 0);
            if (gap > 0) gap_at[pushed] = gap;
            if (flush) flush_at[pushed] = 1;
            q.push_back(b);
            pushed++;
        endfunction

        // Takes back the batches that have not started, which the top has
        // not seen. Returns how many beats it took back.
        function int take_back();
            int keep, dropped;
            keep = q.size();
            foreach (q[i])
                if (q[i].first && q[i].last) begin
                    keep = i;
                    break;
                end
            dropped = q.size() - keep;
            while (q.size() > keep) void'(q.pop_back());
            pushed -= dropped;
            return dropped;
        endfunction

        // idle values before the first edge
        function void start();
            vif.valid = 1'b0;
            vif.data  = '0;
        endfunction

        // one rising edge of the clock
        task step();
            // reset behaviour of the port
            if (ctrl.rst_sc_n[lane] !== 1'b1 || ctrl.rst_core_n !== 1'b1) reset_cycles++;
            else reset_cycles = 0;
            if (ctrl.rst_sc_n[lane] !== 1'b1) begin
                sc_reset_cycles++;
                sc_release = 0;
            end else begin
                sc_release      = sc_reset_cycles > 0 ? 1 : (sc_release > 0 && sc_release < 6) ? sc_release + 1 : 0;
                sc_reset_cycles = 0;
            end

            // The lane's own reset reaches its registers at the third clk_sc
            // edge and its ports after the fourth; it holds to the fifth
            // edge after release. rst_core_n acts through the crossings.
            if (vif.ready !== 1'b0 && sc_reset_cycles > 4)
                fail_kind("vtx_reset", $sformatf("vtx%0d_ready is %b %0d clk_sc edges into rst_sc%0d_n", lane, vif.ready, sc_reset_cycles, lane));
            if (vif.ready !== 1'b0 && sc_release > 0 && sc_release <= 5)
                fail($sformatf("vtx%0d_ready is %b at clk_sc edge %0d after rst_sc%0d_n rose", lane, vif.ready, sc_release, lane));
            if (vif.ready !== 1'b0 && ctrl.rst_sc_n[lane] === 1'b1 && reset_cycles > 16)
                fail($sformatf("vtx%0d_ready is %b %0d clk_sc edges into rst_core_n", lane, vif.ready, reset_cycles));

            if (ctrl.rst_sc_n[lane] !== 1'b1) begin
                driving = 0;
                #DRIVE_NS;
                vif.valid = 1'b0;
                vif.data  = '0;
                -> vif.drive;
                return;
            end

            // a full queue may hold triangles ahead of the cull
            if (vif.ready !== 1'b1) last_stall = cycle;

            // transfer
            if (watch && driving && vif.ready !== 1'b1) held++;
            if (driving) begin
                if (vif.ready === 1'b1) begin
                    driving = 0;
                    accepted++;
                    if (cur.last && !cur.first) end_cycles.push_back(cycle);
                    top.lanes[lane].beat(cur);
                    top.advance();
                    if (flush_at.exists(cur_n)) begin
                        flush_at.delete(cur_n);
                        top.flush();
                        top.advance();
                    end
                end else if (vif.ready !== 1'b0 && reset_cycles == 0) begin
                    fail($sformatf("vtx%0d_ready is %b", lane, vif.ready));
                end
            end

            // next beat
            if (!driving && !paused && q.size() > 0) begin
                if (gap_at.exists(popped)) begin
                    gap_left = gap_at[popped];
                    gap_at.delete(popped);
                end
                if (gap_left > 0) gap_left--;
                else if ($urandom_range(99) >= gap_pct) begin
                    cur     = q.pop_front();
                    cur_n   = popped++;
                    driving = 1;
                end
            end
            if (watch && !driving) dry++;
            #DRIVE_NS;
            vif.valid = driving;
            vif.data  = driving ? 112'(cur) : 112'({$urandom, $urandom, $urandom, $urandom});
            -> vif.drive;
        endtask
    endclass

    // ------------------------------------------------------------------------
    // Varying fetch and attribute return partner
    // ------------------------------------------------------------------------
    typedef struct {
        logic [31:0] id;
        logic [12:0] tag;
        int          beat;
        longint      due;
    } ret_t;

    // a beat taken at attr_* that may not have landed yet, with the
    // running number of its vertex block (-1 while the model cannot tell)
    class wait_beat;
        int          running;
        int          slot;
        int unsigned held_by[$];
    endclass

    class attr_partner;
        virtual vcp_core_if vif;
        virtual vcp_ctrl_if ctrl;
        top_model    top;
        int          lat_min;
        int          lat_max;
        int          lat_plan[$];
        bit          last_first;
        bit          stall_armed;
        longint      stall_at;
        int          gap_pct;
        int          fetch_pct;
        bit          in_order;
        bit          hold;
        ret_t        pend[$];
        bit          showing;
        ret_t        cur;
        bit          fetch_ready;
        bit          fetch_wait;
        logic [44:0] fetch_seen;
        int          reset_cycles;
        int          release_cycles;
        bit          armed;
        logic        ready_seen;
        bit          took;
        bit          took_clash;
        vbeat_t      took_beat;
        int unsigned clash_by[$];
        bit          holding;
        bit          complained;
        bit          unjudged;
        int unsigned hold_by[$];
        int unsigned holds;
        int unsigned queue_holds;
        wait_beat    landing[$];
        logic        ready_mid;
        bit          mid_valid;
        longint      log_from = -1;
        longint      taken_at[$];
        longint      refused_at[$];
        int unsigned fetches;
        int unsigned returns;

        function new(virtual vcp_core_if vif, top_model top);
            this.vif = vif;
            this.top = top;
            defaults();
        endfunction

        function void defaults();
            lat_min     = 16;
            lat_max     = 40;
            lat_plan.delete();
            last_first  = 0;
            stall_armed = 0;
            stall_at    = -1;
            gap_pct     = 0;
            fetch_pct   = 100;
            in_order    = 0;
        endfunction

        function bit idle();
            return pend.size() == 0 && !showing;
        endfunction

        // lat_plan sets the latency of the next fetches one by one, and
        // last_first makes a vertex's last beat due first. With stall_armed,
        // stall_at marks the first fetch into a block issued while the block
        // two before it was still being written out.
        function void fetched(logic [31:0] id, logic [12:0] tag);
            fetch_t e;
            ret_t   r;
            int     lat, fixed, beats;
            fetches++;

            // a trailing model matches the request later, B is the current one
            if (top.trailing) begin
                top.fetch_log.push_back('{id: id, tag: tag, at: cycle});
                beats = top.attr_b;
                fixed = lat_plan.size() > 0 ? lat_plan.pop_front() : -1;
                for (int b = 0; b < beats; b++) begin
                    lat    = fixed >= 0 ? fixed : $urandom_range(lat_max, lat_min);
                    if (last_first) lat += 2 * (beats - 1 - b);
                    r.id   = id;
                    r.tag  = tag;
                    r.beat = b;
                    r.due  = cycle + lat;
                    pend.push_back(r);
                end
                return;
            end
            if (top.fq.size() == 0) begin
                fail($sformatf("vfetch id %h tag %h with no allocation due", id, tag));
                return;
            end
            e = top.fq.pop_front();
            if (id !== e.id || tag !== e.tag)
                fail($sformatf("vfetch id %h tag %h (window %0d index %0d), expected id %h tag %h (window %0d index %0d)",
                               id, tag, tag[12:9], tag[8:0], e.id, e.tag, e.tag[12:9], e.tag[8:0]));
            if (tag === e.tag) e.win.fetch_at[int'(tag[8:0])] = cycle;
            if (stall_armed && stall_at < 0 && top.earlier_busy(e.win.r0 + (int'(tag[8:0]) * e.b + e.b - 1) / 64))
                stall_at = cycle;
            fixed = lat_plan.size() > 0 ? lat_plan.pop_front() : -1;
            for (int b = 0; b < e.b; b++) begin
                lat    = fixed >= 0 ? fixed : $urandom_range(lat_max, lat_min);
                if (last_first) lat += 2 * (e.b - 1 - b);
                r.id   = e.id;
                r.tag  = e.tag;
                r.beat = b;
                r.due  = cycle + lat;
                pend.push_back(r);
            end
        endfunction

        function void pick();
            int choice[$];
            int k;
            foreach (pend[i]) begin
                if (pend[i].due <= cycle) choice.push_back(i);
                if (in_order) break;
            end
            if (choice.size() == 0) return;
            k       = choice[$urandom_range(choice.size() - 1)];
            cur     = pend[k];
            showing = 1;
            pend.delete(k);
        endfunction

        // The oldest beat that may still wait to land stays while a beat
        // of an earlier block holds its slot, or while a burst of an
        // earlier block or an earlier burst of its own block may be in its
        // drain. Beats land in order, at most one a cycle and at the
        // earliest in the cycle after they were taken.
        function bit may_wait(wait_beat w);
            foreach (w.held_by[i]) if (top.block_busy(w.held_by[i], 12)) return 1;
            return top.drain_before(w.running, w.slot, w.running < 0 ? 12 : 0);
        endfunction

        // attr_ready is low only in a cycle that begins with three beats
        // that may not have landed, or after a beat whose slot an earlier
        // block held, until that block has been written out
        function void check_ready();
            bit busy;
            if (vif.attr_ready !== 1'b0 && vif.attr_ready !== 1'b1) begin
                fail($sformatf("attr_ready is %b", vif.attr_ready));
                return;
            end

            // A cycle with attr_ready high began with at most two beats
            // not landed, so the older ones have landed.
            if (vif.attr_ready === 1'b1)
                while (landing.size() > 2) void'(landing.pop_front());

            // A trailing model cannot tell which slots are held, so a hold
            // that starts then is not judged until attr_ready rises.
            if (top.trailing || (unjudged && vif.attr_ready === 1'b0)) begin
                unjudged = vif.attr_ready === 1'b0;
                holding  = 0;
                return;
            end
            unjudged = 0;
            if (vif.attr_ready === 1'b1) begin
                holding    = 0;
                complained = 0;
                return;
            end
            if (ready_seen === 1'b1) begin
                if (!took) fail("attr_ready fell with no beat taken in the cycle before");
                else if (took_clash) begin
                    holding = 1;
                    hold_by = clash_by;
                    holds++;
                end else if (landing.size() >= 3) begin
                    queue_holds++;
                end else
                    fail($sformatf("attr_ready fell after a beat for slot %0d of vertex block %0d, which no earlier block held, with %0d beats that could be waiting to land",
                                   took_beat == null ? -1 : took_beat.slot, took_beat == null ? -1 : took_beat.running, landing.size()));
                return;
            end
            if (release_cycles > 0 || complained || landing.size() >= 3) return;
            if (!holding) begin
                fail($sformatf("attr_ready low with no beat held and %0d beats that could be waiting to land", landing.size()));
                complained = 1;
                return;
            end
            busy = 0;
            foreach (hold_by[i]) if (top.block_busy(hold_by[i], 12)) busy = 1;
            if (!busy) begin
                fail($sformatf("attr_ready still low 12 cycles after vertex block %0d, which held the slot, was written out",
                               hold_by[0]));
                complained = 1;
            end
        endfunction

        // idle values before the first edge
        function void start();
            vif.vfetch_ready = 1'b0;
            vif.attr_valid   = 1'b0;
        endfunction

        // one rising edge of the clock
        task step();
            vbeat_t   vb;
            wait_beat waiting;
            if (ctrl.rst_core_n !== 1'b1) begin
                reset_cycles++;
                release_cycles = 0;
                pend.delete();
                showing     = 0;
                fetch_ready = 0;
                fetch_wait  = 0;
                ready_seen  = 1'bx;
                holding     = 0;
                took        = 0;
                mid_valid   = 0;
                landing.delete();
                if (reset_cycles > 3) begin
                    armed = 1;
                    if (vif.vfetch_valid !== 1'b0) fail($sformatf("vfetch_valid is %b in reset", vif.vfetch_valid));
                    if (vif.attr_ready !== 1'b0) fail($sformatf("attr_ready is %b in reset", vif.attr_ready));
                end
                #DRIVE_NS;
                vif.vfetch_ready = 1'b0;
                vif.attr_valid   = 1'b0;
                -> vif.drive;
                return;
            end
            release_cycles = reset_cycles > 0 ? 1 : (release_cycles > 0 && release_cycles < 8) ? release_cycles + 1 : 0;
            reset_cycles   = 0;

            // the port stays in reset up to the fifth edge after release
            if (armed && release_cycles > 0 && release_cycles <= 5 &&
                (vif.vfetch_valid !== 1'b0 || vif.attr_ready !== 1'b0))
                fail($sformatf("vfetch_valid %b attr_ready %b at edge %0d after rst_core_n rose",
                               vif.vfetch_valid, vif.attr_ready, release_cycles));

            // fetch channel
            if (vif.vfetch_valid !== 1'b0 && vif.vfetch_valid !== 1'b1)
                fail($sformatf("vfetch_valid is %b", vif.vfetch_valid));
            if (vif.vfetch_valid === 1'b1 && $isunknown({vif.vfetch_id, vif.vfetch_tag}))
                fail($sformatf("vfetch request %h %h has unknown bits", vif.vfetch_id, vif.vfetch_tag));
            if (fetch_wait && (vif.vfetch_valid !== 1'b1 || {vif.vfetch_id, vif.vfetch_tag} !== fetch_seen))
                fail("vfetch request changed or withdrawn before vfetch_ready");
            fetch_wait = 0;
            if (vif.vfetch_valid === 1'b1) begin
                if (fetch_ready) fetched(vif.vfetch_id, vif.vfetch_tag);
                else begin
                    fetch_wait = 1;
                    fetch_seen = {vif.vfetch_id, vif.vfetch_tag};
                end
            end

            // attribute channel
            if (mid_valid && vif.attr_ready !== ready_mid)
                fail($sformatf("attr_ready went from %b to %b within a cycle, after the inputs changed", ready_mid, vif.attr_ready));
            if (armed) check_ready();
            ready_seen = vif.attr_ready;
            took       = 0;
            if (landing.size() > 0 && !may_wait(landing[0])) void'(landing.pop_front());
            if (showing) begin
                if (log_from >= 0 && cycle >= log_from) begin
                    if (vif.attr_ready === 1'b1) taken_at.push_back(cycle);
                    else refused_at.push_back(cycle);
                end
                if (vif.attr_ready === 1'b1) begin
                    showing = 0;
                    returns++;
                    took       = 1;
                    took_clash = top.beat_landed(attr_word(cur.id, cur.tag, cur.beat), vb, clash_by);
                    took_beat  = vb;
                    waiting         = new();
                    waiting.running = vb == null ? -1 : vb.running;
                    waiting.slot    = vb == null ? 0 : vb.slot;
                    waiting.held_by = clash_by;
                    landing.push_back(waiting);
                end
            end
            if (!showing && !hold && pend.size() > 0 && $urandom_range(99) >= gap_pct) pick();

            #DRIVE_NS;
            vif.attr_valid = showing;
            if (showing) begin
                vif.attr_tag  = cur.tag;
                vif.attr_beat = 2'(cur.beat);
                vif.attr_data = attr_word(cur.id, cur.tag, cur.beat);
            end else begin
                vif.attr_tag  = 13'($urandom);
                vif.attr_beat = 2'($urandom);
                vif.attr_data = {8{$urandom}};
            end
            fetch_ready = $urandom_range(99) < fetch_pct;
            vif.vfetch_ready = fetch_ready;
            -> vif.drive;

            // a register output holds from here to the next edge
            #DRIVE_NS;
            ready_mid = vif.attr_ready;
            mid_valid = ctrl.rst_core_n === 1'b1;
        endtask
    endclass

    // ------------------------------------------------------------------------
    // AXI4 write slave memory holding the ring
    // ------------------------------------------------------------------------
    typedef class slot_t;

    class burst_t;
        slot_t  sl;
        longint start;
        int     first;
        int     len;
        int     got;
        bit     responded;
        longint resp_cycle;
    endclass

    class slot_t;
        int           s;
        int           ring_size;
        burst_t       bursts[$];
        logic [255:0] data[64];
        int           wcount[64];
        longint       wcycle[64];
        int           outstanding;
        bit           released;
        longint       start_cycle;

        // cycle of the last write response once the bursts of a block of
        // count beats are all written and answered, else -1
        function longint done_cycle(bit vertex, int count);
            int     want, seen;
            longint last;
            want = vertex ? (count + 15) / 16 : (count + 3) / 4;
            seen = 0;
            last = -1;
            foreach (bursts[i]) begin
                if (!bursts[i].responded || bursts[i].got != bursts[i].len) return -1;
                seen++;
                if (bursts[i].resp_cycle > last) last = bursts[i].resp_cycle;
            end
            return seen == want ? last : -1;
        endfunction
    endclass

    class axi_mem;
        virtual vcp_core_if vif;
        virtual vcp_ctrl_if ctrl;
        top_model     top;
        logic [39:0]  base;
        int           size;
        slot_t        slots[int];
        int           head;
        burst_t       awq[$];
        logic [255:0] wbuf[$];
        bit           wlast_buf[$];
        longint       wcyc_buf[$];
        burst_t       respq[$];
        longint       resp_due[$];
        logic [1:0]   resp_code[$];

        int           aw_pct;
        int           w_pct;
        int           b_pct;
        int           b_lat_min;
        int           b_lat_max;
        int           err_pct;
        longint       w_stall_until;
        longint       aw_stall_until;

        bit           aw_rdy;
        bit           w_rdy;
        bit           b_vld;
        logic [1:0]   b_code;
        bit           aw_wait;
        logic [47:0]  aw_seen;
        longint       aw_since;
        bit           w_wait;
        logic [256:0] w_seen;
        int           reset_cycles;
        int           release_cycles;
        bit           armed;

        int           axi_errors;
        longint       err_cyc[$];
        int unsigned  blocks_started;
        int unsigned  beats_written;
        longint       last_aw_cycle;
        int unsigned  aw_taken;
        int unsigned  w_taken;
        int unsigned  b_taken;

        // write log of a rate measurement, kept from log_from on
        longint       log_from = -1;
        longint       records_at[$];
        int           records[$];
        longint       vertex_at[$];
        longint       wvalid_at[$];
        longint       window_first[int];
        int           window_records[int];
        int           window_prim_beats[int];
        int           window_vertex_beats[int];
        win_t         window_of[int];

        // histories for the ring checks
        int           head_val[$];
        longint       head_cyc[$];
        int           tail_val[$];
        longint       tail_cyc[$];
        bit           en_val[$];
        longint       en_cyc[$];

        function new(virtual vcp_core_if vif, top_model top);
            this.vif = vif;
            this.top = top;
            note_tail(0);
            note_enable(0);
            head_val.push_back(0);
            head_cyc.push_back(0);
            defaults();
        endfunction

        function void defaults();
            aw_pct         = 100;
            w_pct          = 100;
            b_pct          = 100;
            b_lat_min      = 1;
            b_lat_max      = 6;
            err_pct        = 0;
            w_stall_until  = 0;
            aw_stall_until = 0;
        endfunction

        function void note_tail(int v);
            tail_val.push_back(v);
            tail_cyc.push_back(cycle);
        endfunction

        function void note_enable(bit e);
            en_val.push_back(e);
            en_cyc.push_back(cycle);
        endfunction

        function int tail_at(longint c);
            for (int i = tail_val.size() - 1; i >= 0; i--) if (tail_cyc[i] <= c) return tail_val[i];
            return 0;
        endfunction

        function bit enable_at(longint c);
            for (int i = en_val.size() - 1; i >= 0; i--) if (en_cyc[i] <= c) return en_val[i];
            return 0;
        endfunction

        function longint enable_fell_before(longint c);
            for (int i = en_val.size() - 1; i >= 0; i--)
                if (en_cyc[i] <= c && !en_val[i] && (i == 0 || en_val[i-1])) return en_cyc[i];
            return 0;
        endfunction

        // The values the master's copy of RING_TAIL can hold at cycle c. It
        // follows RING_TAIL within 8 cycles while ENABLE is set and keeps
        // the value it had when ENABLE fell.
        function void copies_at(longint c, ref int values[$]);
            longint fell, from, upto;
            values.delete();
            if (enable_at(c)) begin
                from = c - 8;
                upto = c;
            end else begin
                fell = enable_fell_before(c);
                from = fell - 8;
                upto = fell;
            end
            for (longint u = from; u <= upto; u++) values.push_back(tail_at(u));
        endfunction

        // A block may start at slot s when the next slot can differ from the
        // copy, from the cycle its address was first offered, with 16 more
        // cycles for the register crossing.
        function bit start_allowed(int next);
            int values[$];
            for (longint c = aw_since - 16; c <= cycle; c++) begin
                copies_at(c, values);
                foreach (values[i]) if (values[i] != next) return 1;
            end
            return 0;
        endfunction

        // After a block at slot s started at cycle c, could the ring still
        // hold free slots for pending more blocks?
        function bit room_after(int s, int ring_size, longint c, int pending);
            int values[$];
            int used;
            for (longint u = c - 16; u <= c; u++) begin
                copies_at(u, values);
                foreach (values[i]) begin
                    used = (s + 1 - values[i] + ring_size) % ring_size;
                    if (used == 0) used = ring_size;
                    if (used + pending <= ring_size - 1) return 1;
                end
            end
            return 0;
        endfunction

        function int errors_at(longint c);
            int count = 0;
            foreach (err_cyc[i]) if (err_cyc[i] <= c) count++;
            return count > 255 ? 255 : count;
        endfunction

        function bit head_was(int v, longint since);
            for (int i = head_val.size() - 1; i >= 0; i--) begin
                if (head_val[i] == v) return 1;
                if (head_cyc[i] < since) break;
            end
            return 0;
        endfunction

        function void reset();
            slots.delete();
            awq.delete();
            wbuf.delete();
            wlast_buf.delete();
            wcyc_buf.delete();
            respq.delete();
            resp_due.delete();
            resp_code.delete();
            head       = 0;
            axi_errors = 0;
            err_cyc.delete();
            b_vld      = 0;
            aw_rdy     = 0;
            w_rdy      = 0;
            aw_wait    = 0;
            w_wait     = 0;
            head_val.push_back(0);
            head_cyc.push_back(cycle);
        endfunction

        function bit idle();
            return awq.size() == 0 && wbuf.size() == 0 && respq.size() == 0 && !b_vld;
        endfunction

        function void clear_log(longint from);
            log_from = from;
            records_at.delete();
            records.delete();
            vertex_at.delete();
            wvalid_at.delete();
            window_first.delete();
            window_records.delete();
            window_prim_beats.delete();
            window_vertex_beats.delete();
            window_of.delete();
        endfunction

        // The records of a primitive block by the cycle their beat was
        // written. Each remap window keeps its first such cycle and the
        // records, primitive beats and vertex beats that it holds.
        function void log_block(slot_t sl, blk_t k);
            int count, window_seq;
            if (log_from < 0) return;
            count      = k.count;
            window_seq = k.win.seq;
            window_records[window_seq]      = (window_records.exists(window_seq) ? window_records[window_seq] : 0) + count;
            window_prim_beats[window_seq]   = (window_prim_beats.exists(window_seq) ? window_prim_beats[window_seq] : 0) + (count + 3) / 4;
            window_vertex_beats[window_seq] = k.win.ids.size() * k.win.b;
            window_of[window_seq]           = k.win;
            for (int j = 0; j < (count + 3) / 4; j++) begin
                if (!window_first.exists(window_seq) || sl.wcycle[j] < window_first[window_seq])
                    window_first[window_seq] = sl.wcycle[j];
                if (sl.wcycle[j] >= log_from) begin
                    records_at.push_back(sl.wcycle[j]);
                    records.push_back(count - 4 * j < 4 ? count - 4 * j : 4);
                end
            end
        endfunction

        function void w_apply(logic [255:0] data, bit last, longint at);
            burst_t b;
            int     i;
            b = awq[0];
            i = b.first + b.got;
            b.sl.data[i] = data;
            b.sl.wcount[i]++;
            b.sl.wcycle[i] = at;
            b.got++;
            beats_written++;
            if (log_from >= 0 && at >= log_from && top.vbeat_of.exists(data)) vertex_at.push_back(at);
            top.beat_written(data);
            if (b.got == b.len) begin
                if (!last) fail($sformatf("pb_wlast low on the last beat of a %0d-beat burst", b.len));
                void'(awq.pop_front());
                respq.push_back(b);
                resp_due.push_back(cycle + $urandom_range(b_lat_max, b_lat_min));
                resp_code.push_back(($urandom_range(99) < err_pct) ? 2'b10 : 2'b00);
            end else if (last) begin
                fail($sformatf("pb_wlast high on beat %0d of a %0d-beat burst", b.got, b.len));
            end
        endfunction

        function void aw_take(logic [39:0] addr, logic [7:0] awlen);
            longint off;
            int     s, first, len;
            burst_t b;
            len = int'(awlen) + 1;
            last_aw_cycle = cycle;
            if (addr[4:0] != 0) fail($sformatf("pb_awaddr %h is not beat aligned", addr));
            off = longint'(addr) - longint'(base);
            if (off < 0 || off >= longint'(size) * 2048) begin
                fail($sformatf("pb_awaddr %h outside the ring (base %h, %0d slots)", addr, base, size));
                return;
            end
            s     = int'(off / 2048);
            first = int'((off % 2048) / 32);
            if (!slots.exists(s)) begin
                if (s != head) fail($sformatf("block started at slot %0d, RING_HEAD is %0d", s, head));
                if (size < 2)
                    fail($sformatf("block started with RING_SIZE %0d", size));
                else if (!start_allowed((s + 1) % size))
                    fail($sformatf("block started at slot %0d while RING_TAIL is %0d (ring full)", s, (s + 1) % size));
                slots[s]             = new();
                slots[s].s           = s;
                slots[s].ring_size   = size;
                slots[s].start_cycle = aw_since;
                head = size > 0 ? (s + 1) % size : 0;
                head_val.push_back(head);
                head_cyc.push_back(cycle);
                blocks_started++;
            end else if (slots[s].released) begin
                fail($sformatf("burst to slot %0d after its descriptor was released", s));
            end
            if (!(len == 1 || (first % 16 == 0 && len <= 16)))
                fail($sformatf("burst of %0d beats at slot offset %0d", len, 32 * first));
            if (first + len > 64) fail($sformatf("burst at %h runs past its slot", addr));
            b       = new();
            b.sl    = slots[s];
            b.start = aw_since;
            b.first = first;
            b.len   = first + len > 64 ? 64 - first : len;
            slots[s].bursts.push_back(b);
            slots[s].outstanding++;
            awq.push_back(b);
            while (wbuf.size() > 0 && awq.size() > 0) w_apply(wbuf.pop_front(), wlast_buf.pop_front(), wcyc_buf.pop_front());
        endfunction

        // idle values before the first edge
        function void start();
            vif.pb_awready = 1'b0;
            vif.pb_wready  = 1'b0;
            vif.pb_bvalid  = 1'b0;
            vif.pb_bresp   = 2'b00;
        endfunction

        // one rising edge of the clock
        task step();
            if (ctrl.rst_core_n !== 1'b1) begin
                reset_cycles++;
                release_cycles = 0;
                if (reset_cycles == 1) reset();
                if (reset_cycles > 3) begin
                    armed = 1;
                    if (vif.pb_awvalid !== 1'b0 || vif.pb_wvalid !== 1'b0 || vif.pb_bready !== 1'b0)
                        fail($sformatf("pb_awvalid %b pb_wvalid %b pb_bready %b in reset",
                                       vif.pb_awvalid, vif.pb_wvalid, vif.pb_bready));
                end
                #DRIVE_NS;
                vif.pb_awready = 1'b0;
                vif.pb_wready  = 1'b0;
                vif.pb_bvalid  = 1'b0;
                -> vif.drive;
                return;
            end
            release_cycles = reset_cycles > 0 ? 1 : (release_cycles > 0 && release_cycles < 6) ? release_cycles + 1 : 0;
            reset_cycles   = 0;

            // protocol
            if (armed && release_cycles > 0 && release_cycles <= 5 &&
                (vif.pb_awvalid !== 1'b0 || vif.pb_wvalid !== 1'b0 || vif.pb_bready !== 1'b0))
                fail($sformatf("pb_awvalid %b pb_wvalid %b pb_bready %b at edge %0d after rst_core_n rose",
                               vif.pb_awvalid, vif.pb_wvalid, vif.pb_bready, release_cycles));
            if (armed && vif.pb_awaddr[4:0] !== 5'b0) fail($sformatf("pb_awaddr[4:0] is %b", vif.pb_awaddr[4:0]));
            if (vif.pb_awvalid !== 1'b0 && vif.pb_awvalid !== 1'b1) fail($sformatf("pb_awvalid is %b", vif.pb_awvalid));
            if (vif.pb_wvalid !== 1'b0 && vif.pb_wvalid !== 1'b1) fail($sformatf("pb_wvalid is %b", vif.pb_wvalid));
            if (vif.pb_bready !== 1'b0 && vif.pb_bready !== 1'b1) fail($sformatf("pb_bready is %b", vif.pb_bready));
            if (vif.pb_awvalid === 1'b1 && $isunknown({vif.pb_awaddr, vif.pb_awlen}))
                fail($sformatf("pb_awaddr %h pb_awlen %h have unknown bits", vif.pb_awaddr, vif.pb_awlen));
            if (vif.pb_wvalid === 1'b1 && $isunknown({vif.pb_wlast, vif.pb_wdata}))
                fail("pb_wdata or pb_wlast has unknown bits");
            if (aw_wait && (vif.pb_awvalid !== 1'b1 || {vif.pb_awaddr, vif.pb_awlen} !== aw_seen))
                fail("write address changed or withdrawn before pb_awready");
            if (w_wait && (vif.pb_wvalid !== 1'b1 || {vif.pb_wlast, vif.pb_wdata} !== w_seen))
                fail("write data changed or withdrawn before pb_wready");
            if (vif.pb_awvalid === 1'b1 && !aw_wait) aw_since = cycle;
            aw_wait = vif.pb_awvalid === 1'b1 && !aw_rdy;
            aw_seen = {vif.pb_awaddr, vif.pb_awlen};
            w_wait  = vif.pb_wvalid === 1'b1 && !w_rdy;
            w_seen  = {vif.pb_wlast, vif.pb_wdata};

            // transfers
            if (vif.pb_awvalid === 1'b1 && aw_rdy) begin
                aw_taken++;
                aw_take(vif.pb_awaddr, vif.pb_awlen);
            end
            if (vif.pb_wvalid === 1'b1 && log_from >= 0 && cycle >= log_from) wvalid_at.push_back(cycle);
            if (vif.pb_wvalid === 1'b1 && w_rdy) begin
                w_taken++;
                if (awq.size() > 0) w_apply(vif.pb_wdata, vif.pb_wlast, cycle);
                else if (wbuf.size() < 256) begin
                    wbuf.push_back(vif.pb_wdata);
                    wlast_buf.push_back(vif.pb_wlast);
                    wcyc_buf.push_back(cycle);
                end else fail("more than 256 write beats ahead of their addresses");
            end
            if (b_vld && vif.pb_bready === 1'b1) begin
                burst_t b;
                b_taken++;
                b = respq.pop_front();
                void'(resp_due.pop_front());
                void'(resp_code.pop_front());
                b.responded  = 1;
                b.resp_cycle = cycle;
                b.sl.outstanding--;
                if (b_code != 2'b00) begin
                    axi_errors++;
                    err_cyc.push_back(cycle);
                end
                b_vld = 0;
            end

            // next cycle
            if (!b_vld && respq.size() > 0 && resp_due[0] <= cycle && $urandom_range(99) < b_pct) begin
                b_vld  = 1;
                b_code = resp_code[0];
            end
            aw_rdy = cycle >= aw_stall_until && $urandom_range(99) < aw_pct;
            w_rdy  = cycle >= w_stall_until && $urandom_range(99) < w_pct;
            #DRIVE_NS;
            vif.pb_awready = aw_rdy;
            vif.pb_wready  = w_rdy;
            vif.pb_bvalid  = b_vld;
            vif.pb_bresp   = b_vld ? b_code : 2'($urandom);
            -> vif.drive;
        endtask
    endclass

    // ------------------------------------------------------------------------
    // Tiler with descriptor sink, block check and free pointer
    // ------------------------------------------------------------------------
    // a descriptor seen while the model trails, with its slot as written
    class desc_rec;
        logic [58:0] d;
        slot_t       snap;
        longint      seen;
        longint      taken = -1;
        blk_t        blk;
    endclass

    class desc_sink;
        virtual vcp_core_if vif;
        virtual vcp_ctrl_if ctrl;
        top_model    top;
        axi_mem      mem;
        int          ready_pct;
        longint      stall_until;
        bit          rdy;
        bit          showing;
        logic [58:0] shown;
        int          tail;
        bit          tail_dirty;
        int          reset_cycles;
        int          release_cycles;
        bit          armed;
        blk_t        shown_blk;
        blk_t        shown_log[$];
        blk_t        vdone[$];
        int unsigned received;
        int unsigned ties;
        int unsigned early;
        int unsigned answered_first;
        int unsigned taken;
        desc_rec     log[$];
        desc_rec     shown_rec;

        // Primitive records of each window by its number since rst_core_n,
        // known once its last primitive descriptor is seen, and that cycle.
        int          p_window;
        int          p_sum;
        int          window_total[int];
        longint      window_total_at[int];

        function new(virtual vcp_core_if vif, top_model top, axi_mem mem);
            this.vif = vif;
            this.top = top;
            this.mem = mem;
            defaults();
        endfunction

        function void defaults();
            ready_pct   = 100;
            stall_until = 0;
        endfunction

        function void check_slot(slot_t sl, blk_t k, string what);
            int exp_len[64];
            int used[64];
            int beats;
            foreach (exp_len[i]) begin
                exp_len[i] = 0;
                used[i]    = 0;
            end
            if (k.vertex) begin
                for (int j = 0; j < (k.count + 15) / 16; j++)
                    exp_len[16*j] = (k.count - 16 * j) < 16 ? k.count - 16 * j : 16;
            end else begin
                for (int j = 0; j < (k.count + 3) / 4; j++) exp_len[j] = 1;
            end
            if (sl.outstanding != 0)
                fail($sformatf("%s released with %0d write responses outstanding", what, sl.outstanding));
            foreach (sl.bursts[i]) begin
                if (exp_len[sl.bursts[i].first] != sl.bursts[i].len || used[sl.bursts[i].first] != 0)
                    fail($sformatf("%s: unexpected burst of %0d beats at offset %0d", what,
                                   sl.bursts[i].len, 32 * sl.bursts[i].first));
                used[sl.bursts[i].first]++;
                if (!sl.bursts[i].responded || sl.bursts[i].got != sl.bursts[i].len)
                    fail($sformatf("%s: burst at offset %0d not complete and answered", what, 32 * sl.bursts[i].first));
            end
            foreach (exp_len[i])
                if (exp_len[i] != 0 && used[i] == 0)
                    fail($sformatf("%s: burst at offset %0d missing", what, 32 * i));
            beats = k.beats.size();
            for (int i = 0; i < beats; i++) begin
                if (sl.wcount[i] != 1) begin
                    fail($sformatf("%s: beat %0d written %0d times", what, i, sl.wcount[i]));
                    break;
                end
                if (sl.data[i] !== k.beats[i]) begin
                    fail($sformatf("%s: beat %0d is %h, expected %h", what, i, sl.data[i], k.beats[i]));
                    break;
                end
            end
        endfunction

        // the slot that holds vertex block k, found by its first beat
        function slot_t find_slot(blk_t k);
            foreach (mem.slots[s])
                if (mem.slots[s].wcount[0] > 0 && mem.slots[s].data[0] === k.beats[0]) return mem.slots[s];
            return null;
        endfunction

        // A primitive descriptor must not pass the next vertex block when
        // that block was answered four or more cycles before the primitive
        // block was ready, because both were then ready together.
        function void check_tie(blk_t k, slot_t sl, blk_t need, string what);
            blk_t   v;
            slot_t  vs;
            longint v_done, p_ready;
            if (top.vq.size() == 0) return;
            v  = top.vq[0];
            vs = find_slot(v);
            if (vs == null) return;
            v_done = vs.done_cycle(1, v.count);
            if (v_done < 0) return;
            ties++;
            p_ready = sl.done_cycle(0, k.count);
            if (need != null && need.taken_cycle > p_ready) p_ready = need.taken_cycle;
            if (v_done + 4 <= p_ready)
                fail($sformatf("%s went ahead of vertex block %0d, answered at cycle %0d, while it was ready only at %0d",
                               what, v.number, v_done, p_ready));
        endfunction

        // A full vertex block that is not its window's last starts after
        // the model allocated an index with a beat beyond it, which the
        // model does no later than the design. A last block starts after
        // the fetch of the index five before its window's last, and a full
        // one also after the close. Each burst starts after every beat of it was taken.
        // The close of a partial block is not judged, because a window that
        // a new ID[31:16] closes in the model may have closed earlier in the
        // design by an idle flush, with the same records.
        function void check_vertex_start(blk_t k, slot_t sl, string what);
            int     last_index, key;
            longint fetch, taken, first_write;
            if (k.last == 3) begin
                fail_kind("full", $sformatf("%s: block written before an allocation beyond it or the window's close", what));
                return;
            end
            if (k.last == 0) begin
                if (k.known_at >= 0 && k.start_cycle <= k.known_at)
                    fail_kind("full", $sformatf("%s: full block started at cycle %0d, not after the allocation of the first index with a beat beyond it (%0d)",
                                                what, k.start_cycle, k.known_at));
            end else begin
                // up to five requests of the window may still wait on vfetch_
                last_index = k.win.ids.size() - 1;
                if (last_index >= 5) begin
                    fetch = k.win.fetched_at(last_index - 5);
                    if (fetch < 0 || k.start_cycle <= fetch)
                        fail_kind("full", $sformatf("%s: last block started at cycle %0d, not after the fetch of index %0d, five before the window's last (%0d)",
                                                    what, k.start_cycle, last_index - 5, fetch));
                end
                if (k.count == 64 && !k.win.close_told && (k.win.close_cycle < 0 || k.start_cycle <= k.win.close_cycle))
                    fail_kind("full", $sformatf("%s: last block started at cycle %0d, before its window closed", what, k.start_cycle));
            end

            // bursts against the take of their beats
            foreach (sl.bursts[i]) begin
                key         = top.burst_key(k.running, sl.bursts[i].first / 16);
                taken       = top.burst_taken_at.exists(key) ? top.burst_taken_at[key] : -1;
                first_write = sl.wcycle[sl.bursts[i].first];
                if (taken < 0 || sl.bursts[i].start <= taken || first_write <= taken)
                    fail_kind("burst", $sformatf("%s: burst at offset %0d offered at cycle %0d and first written at %0d, not after the take of its last beat (%0d)",
                                                 what, 32 * sl.bursts[i].first, sl.bursts[i].start, first_write, taken));
            end
        endfunction

        // A primitive block that started before the vertex blocks it needs
        // had to leave a free slot for each of them.
        function void check_early(blk_t k, slot_t sl, blk_t need, string what);
            int pending = 0;
            foreach (vdone[i])
                if (vdone[i].seq <= need.seq && vdone[i].start_cycle > k.start_cycle) pending++;
            if (pending == 0) return;
            early++;
            if (!mem.room_after(sl.s, sl.ring_size, k.start_cycle, pending))
                fail($sformatf("%s started at cycle %0d ahead of %0d vertex blocks it needs, with no free slot kept for each",
                               what, k.start_cycle, pending));
        endfunction

        // the record count of each window, from its primitive descriptors
        function void count_window(logic [58:0] d);
            if (d[57]) return;
            p_sum += int'(d[52:45]);
            if (d[58]) begin
                window_total[p_window]    = p_sum;
                window_total_at[p_window] = cycle;
                p_window++;
                p_sum = 0;
            end
        endfunction

        // The next descriptor seen while trailing is checked once the model
        // holds a block of its kind whose last flag is known.
        function bit replay_next();
            desc_rec e;
            blk_t    k;
            longint  now;
            if (log.size() == 0) return 0;
            e = log[0];
            if (e.d[57]) k = top.vq.size() > 0 ? top.vq[0] : null;
            else         k = top.pq.size() > 0 ? top.pq[0] : null;
            if (k == null || k.last == 3) return 0;
            void'(log.pop_front());
            now   = cycle;
            cycle = e.seen;
            check(e.d, e.snap);
            cycle = now;
            e.blk = shown_blk;
            if (e.blk != null && e.taken >= 0) e.blk.taken_cycle = e.taken;
            return 1;
        endfunction

        function void check(logic [58:0] d, slot_t snap = null);
            blk_t        k;
            blk_t        need;
            slot_t       sl;
            longint      off;
            int          s;
            string       what;
            bit          kind;
            kind = d[57];
            if (verbose) info($sformatf("descriptor %h", d));
            what = $sformatf("%s descriptor (slot %h number %0d count %0d window %0d last %0d)",
                             kind ? "vertex" : "primitive", d[28:0], d[44:29], d[52:45], d[56:53], d[58]);
            if ($isunknown(d)) begin
                fail($sformatf("tdesc_data %h has unknown bits", d));
                return;
            end
            if (kind) k = top.vq.size() > 0 ? top.vq.pop_front() : null;
            else      k = top.pq.size() > 0 ? top.pq.pop_front() : null;
            shown_blk = k;
            if (k != null) shown_log.push_back(k);
            if (k == null) begin
                fail($sformatf("%s with no block of its kind due", what));
                return;
            end
            if (int'(d[56:53]) != k.window || int'(d[44:29]) != k.number || int'(d[52:45]) != (k.count & 8'hFF))
                fail($sformatf("%s, expected number %0d count %0d window %0d", what, k.number, k.count, k.window));
            if (k.last == 3 && !kind)
                fail($sformatf("%s: full block written before the next record of its window or its close", what));
            else if (k.last != 3 && int'(d[58]) != k.last)
                fail($sformatf("%s, expected last %0d", what, k.last));
            k.dut_last = d[58];

            // data in the slot
            off = longint'({d[28:0], 11'h0}) - longint'(mem.base);
            sl  = null;
            if (off < 0 || off >= longint'(mem.size) * 2048 || off % 2048 != 0) begin
                fail($sformatf("%s names a slot outside the ring", what));
            end else begin
                s = int'(off / 2048);
                if (snap != null) sl = snap;
                else if (mem.slots.exists(s)) sl = mem.slots[s];
                if (sl == null) fail($sformatf("%s names slot %0d, which holds no block", what, s));
                else begin
                    check_slot(sl, k, what);
                    k.start_cycle = sl.start_cycle;
                    k.slot        = s;
                end
            end

            if (kind) begin
                if (sl != null) check_vertex_start(k, sl, what);
                vdone.push_back(k);
                if (vdone.size() > 64) void'(vdone.pop_front());
            end else begin
                if (sl != null) mem.log_block(sl, k);

                // order against the vertex block it needs
                need = k.need_k < k.win.vblocks.size() ? k.win.vblocks[k.need_k] : null;
                if (need == null || !need.released)
                    fail($sformatf("%s left before the vertex block it needs (number %0d)", what, k.number));
                else if (sl != null) begin
                    if (sl.done_cycle(0, k.count) < need.start_cycle) answered_first++;
                    check_early(k, sl, need, what);
                    check_tie(k, sl, need, what);
                end
            end
            k.released = 1;
            received++;
        endfunction

        // the slot as it stands when its descriptor is first seen
        function slot_t slot_copy(logic [58:0] d);
            longint off;
            slot_t  sl;
            off = longint'({d[28:0], 11'h0}) - longint'(mem.base);
            if (off < 0 || off >= longint'(mem.size) * 2048 || off % 2048 != 0) return null;
            if (!mem.slots.exists(int'(off / 2048))) return null;
            sl = new mem.slots[int'(off / 2048)];
            return sl;
        endfunction

        // the tiler is done with a block as soon as its descriptor is taken
        function void take(logic [58:0] d);
            longint off;
            int     s;
            off = longint'({d[28:0], 11'h0}) - longint'(mem.base);
            if (off < 0 || off >= longint'(mem.size) * 2048) return;
            s = int'(off / 2048);
            if (!mem.slots.exists(s)) return;
            mem.slots[s].released = 1;
            while (mem.slots.exists(tail) && mem.slots[tail].released) begin
                mem.slots.delete(tail);
                tail       = (tail + 1) % mem.size;
                tail_dirty = 1;
            end
        endfunction

        // idle values before the first edge
        function void start();
            vif.tdesc_ready = 1'b0;
        endfunction

        // one rising edge of the clock
        task step();
            if (ctrl.rst_core_n !== 1'b1) begin
                reset_cycles++;
                release_cycles = 0;
                showing    = 0;
                rdy        = 0;
                tail       = 0;
                tail_dirty = 0;
                p_window   = 0;
                p_sum      = 0;
                window_total.delete();
                window_total_at.delete();
                log.delete();
                vdone.delete();
                if (reset_cycles > 3) begin
                    armed = 1;
                    if (vif.tdesc_valid !== 1'b0) fail($sformatf("tdesc_valid is %b in reset", vif.tdesc_valid));
                end
                #DRIVE_NS;
                vif.tdesc_ready = 1'b0;
                -> vif.drive;
                return;
            end
            release_cycles = reset_cycles > 0 ? 1 : (release_cycles > 0 && release_cycles < 6) ? release_cycles + 1 : 0;
            reset_cycles   = 0;
            if (armed && release_cycles > 0 && release_cycles <= 5 && vif.tdesc_valid !== 1'b0)
                fail($sformatf("tdesc_valid is %b at edge %0d after rst_core_n rose", vif.tdesc_valid, release_cycles));
            if (vif.tdesc_valid === 1'b1) begin
                if (!showing) begin
                    count_window(vif.tdesc_data);
                    if (top.trailing) begin
                        shown_rec      = new();
                        shown_rec.d    = vif.tdesc_data;
                        shown_rec.seen = cycle;
                        shown_rec.snap = slot_copy(vif.tdesc_data);
                        log.push_back(shown_rec);
                        shown_blk = null;
                    end else begin
                        shown_rec = null;
                        check(vif.tdesc_data);
                    end
                    showing = 1;
                    shown   = vif.tdesc_data;
                end else if (vif.tdesc_data !== shown) begin
                    fail("tdesc_data changed before tdesc_ready");
                end
                if (rdy) begin
                    showing = 0;
                    taken++;
                    if (shown_rec != null) begin
                        shown_rec.taken = cycle;
                        if (shown_rec.blk != null) shown_rec.blk.taken_cycle = cycle;
                    end else if (shown_blk != null) begin
                        shown_blk.taken_cycle = cycle;
                    end
                    take(shown);
                end
            end else begin
                if (vif.tdesc_valid !== 1'b0) fail($sformatf("tdesc_valid is %b", vif.tdesc_valid));
                if (showing) fail("tdesc_valid fell before tdesc_ready");
                showing = 0;
            end
            rdy = cycle >= stall_until && $urandom_range(99) < ready_pct;
            #DRIVE_NS;
            vif.tdesc_ready = rdy;
            -> vif.drive;
        endtask
    endclass

    // ------------------------------------------------------------------------
    // AXI4-Lite master on the clk_core edges that lite_phase marks
    // ------------------------------------------------------------------------
    class lite_req;
        bit          is_write;
        bit          is_read;
        logic [11:0] waddr;
        logic [31:0] wdata;
        logic [3:0]  wstrb;
        logic [11:0] raddr;
        logic [31:0] rdata;
        logic [1:0]  bresp;
        logic [1:0]  rresp;
        logic [31:0] expect_rw;
        bit          done;
        bit          dropped;
        bit          aw_early;
        bit          w_early;
        bit          ar_early;
        longint      w_taken;
        longint      r_taken;
    endclass

    localparam int AHEAD_NONE = 0;
    localparam int AHEAD_W    = 1;
    localparam int AHEAD_AW   = 2;
    localparam int AHEAD_AR   = 3;

    class lite_master;
        virtual vcp_core_if vif;
        virtual vcp_ctrl_if ctrl;
        reg_model    regs;
        top_model    top;
        axi_mem      mem;
        lite_req     q[$];
        lite_req     cur;
        bit          aw_done, w_done, ar_done, b_done, r_done;
        bit          bready_d, rready_d;
        int          ready_pct;
        logic        prev_phase;
        longint      phase_edges;
        int          power_on_edges;
        bit          both_low;
        int          release_edges;
        bit          stretched;
        int          reset_rises;
        int          release_rises;
        bit          armed;
        bit          b_wait, r_wait;
        logic [33:0] r_seen;
        logic [1:0]  b_seen;
        int unsigned transfers;
        longint      cur_start;

        // One channel ahead of the other. With ahead set to AHEAD_W
        // (AHEAD_AW), a write's address (data) is offered lag clk_cfg cycles
        // after its data (address), and the data (address) of the queued
        // write is offered as soon as the port has taken that of the current
        // write, while the current write waits for its other half or its
        // response. With AHEAD_AR the address of the queued read is offered
        // as soon as the port has taken that of the current read, while the
        // current read waits for its data. nxt is the queued request so
        // offered. early counts its transfers taken while the current
        // request was open, refused the clk_cfg cycles in which the port did
        // not take it.
        int          ahead;
        int          lag;
        int          cur_age;
        lite_req     nxt;
        int unsigned early;
        int unsigned refused;

        // clk_core copies that rst_cfg_n leaves as they are
        logic [7:0]  mask_copy = 8'hFF;
        logic [15:0] idle_copy = 16'h100;

        function new(virtual vcp_core_if vif, reg_model regs, top_model top, axi_mem mem);
            this.vif  = vif;
            this.regs = regs;
            this.top  = top;
            this.mem  = mem;
            defaults();
        endfunction

        function void defaults();
            ready_pct = 100;
            ahead     = AHEAD_NONE;
            lag       = 0;
        endfunction

        // Requests still queued are given up, before a reset of the port.
        // Their callers see them done and dropped.
        function void drop();
            foreach (q[i]) begin
                q[i].dropped = 1;
                q[i].done    = 1;
            end
            q.delete();
            nxt = null;
        endfunction

        // side effects of a register write on the models
        function void apply(logic [11:0] a, logic [31:0] d, logic [3:0] strb);
            regs.write(int'(a), d, strb);
            case (a)
                12'h000: begin
                    mem.note_enable(regs.value[0][0]);
                    top.set_enable(regs.value[0][0]);
                    if (strb[0] && d[1]) top.restart(mask_copy);
                end
                12'h008: mask_copy = regs.value[12'h008][7:0];
                12'h00C, 12'h010: top.set_cfg(regs.cull_cfg());
                12'h014: top.attr_b = int'(regs.value[12'h014][1:0]) + 1;
                12'h018: idle_copy = regs.value[12'h018][15:0];
                12'h02C: mem.note_tail(int'(regs.value[12'h02C][15:0]));
                default: ;
            endcase
        endfunction

        // rst_cfg_n acts on the registers at once and clears ENABLE. The
        // datapath keeps its copies of LANE_MASK, the cull configuration,
        // ATTR_CONFIG, IDLE_LIMIT, RING_BASE, RING_SIZE and RING_TAIL until
        // each is written again. The master's RING_TAIL copy therefore never
        // takes the register's reset value, and the ring of mem (base and
        // size, set by program_ring) is left as it is. The design's copy of
        // ENABLE falls some cycles after the model's, and a window that it
        // opens in between is accepted (see case_crossing_window).
        function void cfg_reset();
            regs.reset();
            mem.note_enable(0);
            top.set_enable(0);
        endfunction

        task write(logic [11:0] a, logic [31:0] d, logic [3:0] strb = 4'hF);
            lite_req r;
            r = post_write(a, d, strb);
            while (!r.done) @(posedge vif.clk);
        endtask

        // a write queued without waiting for it
        function lite_req post_write(logic [11:0] a, logic [31:0] d, logic [3:0] strb = 4'hF);
            lite_req r;
            r = new();
            r.is_write = 1;
            r.waddr    = a;
            r.wdata    = d;
            r.wstrb    = strb;
            q.push_back(r);
            return r;
        endfunction

        // a read queued without waiting for it
        function lite_req post_read(logic [11:0] a);
            lite_req r;
            r = new();
            r.is_read = 1;
            r.raddr   = a;
            q.push_back(r);
            return r;
        endfunction

        task read(logic [11:0] a, output logic [31:0] d);
            longint taken;
            read_at(a, d, taken);
        endtask

        // a read with the cycle at which the slave took its address
        task read_at(logic [11:0] a, output logic [31:0] d, output longint taken);
            lite_req r;
            r = new();
            r.is_read = 1;
            r.raddr   = a;
            q.push_back(r);
            while (!r.done) @(posedge vif.clk);
            d     = r.rdata;
            taken = r.r_taken;
        endtask

        // a read and a write offered together
        task write_read(logic [11:0] wa, logic [31:0] d, logic [11:0] ra, output logic [31:0] rd,
                        output longint w_taken, output longint r_taken);
            lite_req r;
            r = new();
            r.is_write = 1;
            r.is_read  = 1;
            r.waddr    = wa;
            r.wdata    = d;
            r.wstrb    = 4'hF;
            r.raddr    = ra;
            q.push_back(r);
            while (!r.done) @(posedge vif.clk);
            rd      = r.rdata;
            w_taken = r.w_taken;
            r_taken = r.r_taken;
        endtask

        function void finish_request();
            if (verbose)
                info($sformatf("lite %s%s %h %h -> %h %b%b", cur.is_write ? "W" : "", cur.is_read ? "R" : "",
                               cur.is_write ? cur.waddr : cur.raddr, cur.wdata, cur.rdata, cur.bresp, cur.rresp));
            if (cur.is_write) begin
                if (regs.listed(int'(cur.waddr)) && cur.bresp !== 2'b00)
                    fail($sformatf("write to %h answered %b", cur.waddr, cur.bresp));
                if (!regs.listed(int'(cur.waddr)) && cur.bresp !== 2'b10)
                    fail($sformatf("write to unlisted %h answered %b, expected SLVERR", cur.waddr, cur.bresp));
            end
            if (cur.is_read) begin
                if (!regs.listed(int'(cur.raddr))) begin
                    if (cur.rresp !== 2'b10 || cur.rdata !== 32'h0)
                        fail($sformatf("read of unlisted %h gave %h/%b, expected 0/SLVERR", cur.raddr, cur.rdata, cur.rresp));
                end else begin
                    if (cur.rresp !== 2'b00) fail($sformatf("read of %h answered %b", cur.raddr, cur.rresp));
                    if (regs.is_rw(int'(cur.raddr)) && cur.rdata !== cur.expect_rw)
                        fail($sformatf("read of %h gave %h, expected %h", cur.raddr, cur.rdata, cur.expect_rw));
                end
            end
            cur.done = 1;
            cur      = null;
            transfers++;
        endfunction

        // handshakes at a clk_cfg rising edge
        function void rise();
            bit aw_hs, w_hs, ar_hs, b_hs, r_hs;
            if (ctrl.rst_cfg_n !== 1'b1) begin
                reset_rises++;
                release_rises = 0;
                if (reset_rises > 3 && {vif.lite_awready, vif.lite_wready, vif.lite_arready, vif.lite_bvalid, vif.lite_rvalid} !== 5'b0)
                    fail($sformatf("AXI4-Lite port active %0d clk_cfg edges into rst_cfg_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   reset_rises, vif.lite_awready, vif.lite_wready, vif.lite_arready, vif.lite_bvalid, vif.lite_rvalid));
                if (reset_rises > 3) armed = 1;
                if (cur != null) begin
                    cur.dropped = 1;
                    cur.done    = 1;
                    cur         = null;
                end
                nxt    = null;
                b_wait = 0;
                r_wait = 0;
                return;
            end
            release_rises = reset_rises > 0 ? 1 : (release_rises > 0 && release_rises < 6) ? release_rises + 1 : 0;
            reset_rises   = 0;
            if (armed && release_rises > 0 && release_rises <= 5 &&
                {vif.lite_awready, vif.lite_wready, vif.lite_arready, vif.lite_bvalid, vif.lite_rvalid} !== 5'b0)
                fail($sformatf("AXI4-Lite port active at clk_cfg edge %0d after rst_cfg_n rose: awready %b wready %b arready %b bvalid %b rvalid %b",
                               release_rises, vif.lite_awready, vif.lite_wready, vif.lite_arready, vif.lite_bvalid, vif.lite_rvalid));

            if (vif.lite_bvalid !== 1'b0 && vif.lite_bvalid !== 1'b1) fail($sformatf("lite_bvalid is %b", vif.lite_bvalid));
            if (vif.lite_rvalid !== 1'b0 && vif.lite_rvalid !== 1'b1) fail($sformatf("lite_rvalid is %b", vif.lite_rvalid));
            if (vif.lite_bvalid === 1'b1 && $isunknown(vif.lite_bresp)) fail($sformatf("lite_bresp is %b", vif.lite_bresp));
            if (vif.lite_rvalid === 1'b1 && $isunknown({vif.lite_rresp, vif.lite_rdata}))
                fail($sformatf("lite_rdata %h lite_rresp %b have unknown bits", vif.lite_rdata, vif.lite_rresp));
            if (b_wait && (vif.lite_bvalid !== 1'b1 || vif.lite_bresp !== b_seen)) fail("write response withdrawn before lite_bready");
            if (r_wait && (vif.lite_rvalid !== 1'b1 || {vif.lite_rresp, vif.lite_rdata} !== r_seen)) fail("read data withdrawn before lite_rready");
            b_wait = 0;
            r_wait = 0;

            // the queued write's half, taken while the current write is open
            if (nxt != null && ahead == AHEAD_W) begin
                if (vif.lite_wvalid === 1'b1 && vif.lite_wready === 1'b1) begin
                    nxt.w_early = 1;
                    early++;
                end else begin
                    refused++;
                end
            end
            if (nxt != null && ahead == AHEAD_AW) begin
                if (vif.lite_awvalid === 1'b1 && vif.lite_awready === 1'b1) begin
                    nxt.aw_early = 1;
                    early++;
                end else begin
                    refused++;
                end
            end
            if (nxt != null && ahead == AHEAD_AR) begin
                if (vif.lite_arvalid === 1'b1 && vif.lite_arready === 1'b1) begin
                    nxt.ar_early  = 1;
                    nxt.r_taken   = cycle;
                    nxt.expect_rw = regs.is_rw(int'(nxt.raddr)) ? regs.value[int'(nxt.raddr)] : 32'h0;
                    early++;
                end else begin
                    refused++;
                end
            end

            if (cur == null) begin
                if (vif.lite_bvalid === 1'b1 || vif.lite_rvalid === 1'b1) fail("AXI4-Lite response with no request");
                return;
            end
            if (cycle - cur_start > 400) begin
                fail($sformatf("AXI4-Lite %s of %h not answered in 200 clk_cfg cycles",
                               cur.is_write ? "write" : "read", cur.is_write ? cur.waddr : cur.raddr));
                cur.dropped = 1;
                cur.done    = 1;
                cur         = null;
                return;
            end
            if (vif.lite_bvalid === 1'b1 && !(aw_done && w_done && !b_done)) fail("lite_bvalid before the write was taken");
            if (vif.lite_rvalid === 1'b1 && !(ar_done && !r_done)) fail("lite_rvalid before the read was taken");

            aw_hs = !aw_done && vif.lite_awvalid === 1'b1 && vif.lite_awready === 1'b1;
            w_hs  = !w_done && vif.lite_wvalid === 1'b1 && vif.lite_wready === 1'b1;
            ar_hs = !ar_done && vif.lite_arvalid === 1'b1 && vif.lite_arready === 1'b1;
            b_hs  = aw_done && w_done && !b_done && vif.lite_bvalid === 1'b1 && bready_d;
            r_hs  = ar_done && !r_done && vif.lite_rvalid === 1'b1 && rready_d;

            // a read taken with the write returns the old value
            if (ar_hs) begin
                ar_done       = 1;
                cur.r_taken   = cycle;
                cur.expect_rw = regs.is_rw(int'(cur.raddr)) ? regs.value[int'(cur.raddr)] : 32'h0;
            end
            if (aw_hs) aw_done = 1;
            if (w_hs) w_done = 1;
            if ((aw_hs || w_hs) && aw_done && w_done) begin
                cur.w_taken = cycle;
                apply(cur.waddr, cur.wdata, cur.wstrb);
            end
            if (b_hs) begin
                b_done    = 1;
                cur.bresp = vif.lite_bresp;
            end else if (vif.lite_bvalid === 1'b1) begin
                b_wait = 1;
                b_seen = vif.lite_bresp;
            end
            if (r_hs) begin
                r_done    = 1;
                cur.rdata = vif.lite_rdata;
                cur.rresp = vif.lite_rresp;
            end else if (vif.lite_rvalid === 1'b1) begin
                r_wait = 1;
                r_seen = {vif.lite_rresp, vif.lite_rdata};
            end
            if (b_done && r_done) finish_request();
        endfunction

        // drive at a clk_cfg falling edge
        task mid();
            bit aw_cur, w_cur, ar_cur, aw_nxt, w_nxt, ar_nxt;
            #DRIVE_NS;
            if (ctrl.rst_cfg_n !== 1'b1) begin
                vif.lite_awvalid = 1'b0;
                vif.lite_wvalid  = 1'b0;
                vif.lite_arvalid = 1'b0;
                vif.lite_bready  = 1'b0;
                vif.lite_rready  = 1'b0;
                -> vif.drive;
                return;
            end
            if (cur == null && q.size() > 0) begin
                cur       = q.pop_front();
                cur_start = cycle;
                cur_age   = 0;
                aw_done = !cur.is_write || cur.aw_early;
                w_done  = !cur.is_write || cur.w_early;
                b_done  = !cur.is_write;
                ar_done = !cur.is_read || cur.ar_early;
                r_done  = !cur.is_read;
            end else if (cur != null) begin
                cur_age++;
            end
            // Once offered, the queued request's half stays offered until it
            // is taken: the request stays at q[0] while cur is open and
            // becomes cur next.
            nxt = null;
            if (ahead != AHEAD_NONE && cur != null && cur.is_write && !cur.is_read &&
                q.size() > 0 && q[0].is_write && !q[0].is_read) begin
                if (ahead == AHEAD_W && w_done && !q[0].w_early) nxt = q[0];
                if (ahead == AHEAD_AW && aw_done && !q[0].aw_early) nxt = q[0];
            end
            if (ahead == AHEAD_AR && cur != null && cur.is_read && !cur.is_write && ar_done &&
                q.size() > 0 && q[0].is_read && !q[0].is_write && !q[0].ar_early)
                nxt = q[0];
            bready_d = $urandom_range(99) < ready_pct;
            rready_d = $urandom_range(99) < ready_pct;
            aw_cur = cur != null && !aw_done && (ahead != AHEAD_W || cur_age >= lag);
            w_cur  = cur != null && !w_done && (ahead != AHEAD_AW || cur_age >= lag);
            aw_nxt = nxt != null && ahead == AHEAD_AW;
            w_nxt  = nxt != null && ahead == AHEAD_W;
            vif.lite_awvalid = aw_cur || aw_nxt;
            vif.lite_wvalid  = w_cur || w_nxt;
            ar_cur = cur != null && !ar_done;
            ar_nxt = nxt != null && ahead == AHEAD_AR;
            vif.lite_arvalid = ar_cur || ar_nxt;
            vif.lite_awaddr  = aw_cur ? cur.waddr : aw_nxt ? nxt.waddr : 12'($urandom);
            vif.lite_wdata   = w_cur ? cur.wdata : w_nxt ? nxt.wdata : $urandom;
            vif.lite_wstrb   = w_cur ? cur.wstrb : w_nxt ? nxt.wstrb : 4'($urandom);
            vif.lite_araddr  = ar_cur ? cur.raddr : ar_nxt ? nxt.raddr : 12'($urandom);
            vif.lite_bready  = bready_d;
            vif.lite_rready  = rready_d;
            -> vif.drive;
        endtask

        // Nothing is judged before the power-on reset has acted: the
        // interface datasheet (section 2.1) has outputs show a reset after
        // the fourth clk_core edge with the port low, and until then the
        // registers hold their start values, from which the divider may be
        // loaded once. lite_phase is judged from its value after that edge,
        // and alternates from there through every reset. One repeated low is
        // allowed when the first of rst_core_n and rst_cfg_n rises after
        // both were low, from the second to the seventh clk_core edge after
        // the port rose.
        function void check_phase(logic ph);
            string msg;
            bit    judged;

            // power-on: edges with both ports low, up to the fourth
            judged = power_on_edges >= 4;
            if (!judged && ctrl.rst_core_n !== 1'b1 && ctrl.rst_cfg_n !== 1'b1)
                power_on_edges++;

            // edges since the release
            if (ctrl.rst_core_n !== 1'b1 && ctrl.rst_cfg_n !== 1'b1) begin
                both_low      = 1;
                release_edges = 0;
                stretched     = 0;
            end else if (both_low) begin
                both_low      = 0;
                release_edges = 1;
            end else if (release_edges > 0 && release_edges < 8) begin
                release_edges++;
            end

            if (judged) phase_edges++;
            if (phase_edges >= 1 && ph !== 1'b0 && ph !== 1'b1) fail($sformatf("lite_phase is %b", ph));
            else if (phase_edges >= 2 && ph === prev_phase) begin
                if (ph === 1'b0 && release_edges >= 2 && release_edges <= 7 && !stretched) begin
                    stretched = 1;
                end else begin
                    msg = $sformatf("lite_phase did not alternate, %b in two clk_core cycles in a row", ph);
                    if (release_edges > 0 && release_edges < 8)
                        msg = {msg, $sformatf(" at clk_core edge %0d after the first of rst_core_n and rst_cfg_n rose",
                                              release_edges)};
                    fail(msg);
                end
            end
            prev_phase = ph;
        endfunction

        // idle values before the first edge
        function void start();
            vif.lite_awvalid = 1'b0;
            vif.lite_wvalid  = 1'b0;
            vif.lite_arvalid = 1'b0;
            vif.lite_bready  = 1'b0;
            vif.lite_rready  = 1'b0;
        endfunction

        // one rising edge of the clock
        task step();
            logic ph;
            ph = vif.lite_phase;
            check_phase(ph);
            if (ph === 1'b1) rise();
            else if (ph === 1'b0) mid();
        endtask
    endclass

endpackage
