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
        int unsigned accepted;
        int          reset_cycles;
        int          sc_reset_cycles;
        longint      end_cycles[$];

        function new(virtual vcp_link_if vif, int lane, top_model top);
            this.vif  = vif;
            this.lane = lane;
            this.top  = top;
        endfunction

        function bit idle();
            return q.size() == 0 && !driving;
        endfunction

        task run();
            vif.valid = 1'b0;
            vif.data  = '0;
            forever begin
                @(posedge vif.clk);

                // reset behaviour of the port
                if (ctrl.rst_sc_n[lane] !== 1'b1 || ctrl.rst_core_n !== 1'b1) reset_cycles++;
                else reset_cycles = 0;
                if (ctrl.rst_sc_n[lane] !== 1'b1) sc_reset_cycles++;
                else sc_reset_cycles = 0;
                // the lane's own reset acts after its synchronizer and two
                // stages, rst_core_n after the lane's handshake as well
                if (vif.ready !== 1'b0 && (ctrl.rst_sc_n[lane] !== 1'b1 ? sc_reset_cycles > 5 : reset_cycles > 16))
                    fail($sformatf("vtx%0d_ready is %b while its logic is in reset", lane, vif.ready));

                if (ctrl.rst_sc_n[lane] !== 1'b1) begin
                    driving = 0;
                    #DRIVE_NS;
                    vif.valid = 1'b0;
                    vif.data  = '0;
                    -> vif.drive;
                    continue;
                end

                // transfer
                if (driving) begin
                    if (vif.ready === 1'b1) begin
                        driving = 0;
                        accepted++;
                        if (cur.last && !cur.first) end_cycles.push_back(cycle);
                        top.lanes[lane].beat(cur);
                        top.advance();
                    end else if (vif.ready !== 1'b0 && reset_cycles == 0) begin
                        fail($sformatf("vtx%0d_ready is %b", lane, vif.ready));
                    end
                end

                // next beat
                if (!driving && !paused && q.size() > 0 && $urandom_range(99) >= gap_pct) begin
                    cur     = q.pop_front();
                    driving = 1;
                end
                #DRIVE_NS;
                vif.valid = driving;
                vif.data  = driving ? 112'(cur) : 112'({$urandom, $urandom, $urandom, $urandom});
                -> vif.drive;
            end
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

    class attr_partner;
        virtual vcp_core_if vif;
        virtual vcp_ctrl_if ctrl;
        top_model    top;
        int          lat_min = 16;
        int          lat_max = 40;
        int          gap_pct;
        int          fetch_pct = 100;
        bit          in_order;
        bit          hold;
        ret_t        pend[$];
        bit          showing;
        ret_t        cur;
        bit          fetch_ready;
        bit          fetch_wait;
        logic [44:0] fetch_seen;
        int          reset_cycles;
        logic        ready_seen;
        bit          took;
        bit          measuring;
        longint      offered;
        longint      taken;
        int unsigned fetches;
        int unsigned returns;

        function new(virtual vcp_core_if vif, top_model top);
            this.vif = vif;
            this.top = top;
        endfunction

        function bit idle();
            return pend.size() == 0 && !showing;
        endfunction

        function void fetched(logic [31:0] id, logic [12:0] tag);
            fetch_t e;
            ret_t   r;
            int     lat;
            fetches++;
            if (top.fq.size() == 0) begin
                fail($sformatf("vfetch id %h tag %h with no allocation due", id, tag));
                return;
            end
            e = top.fq.pop_front();
            if (id !== e.id || tag !== e.tag)
                fail($sformatf("vfetch id %h tag %h (window %0d index %0d), expected id %h tag %h (window %0d index %0d)",
                               id, tag, tag[12:9], tag[8:0], e.id, e.tag, e.tag[12:9], e.tag[8:0]));
            for (int b = 0; b < e.b; b++) begin
                lat   = $urandom_range(lat_max, lat_min);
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

        task run();
            vif.vfetch_ready = 1'b0;
            vif.attr_valid   = 1'b0;
            forever begin
                @(posedge vif.clk);
                if (ctrl.rst_core_n !== 1'b1) begin
                    reset_cycles++;
                    pend.delete();
                    showing     = 0;
                    fetch_ready = 0;
                    fetch_wait  = 0;
                    ready_seen  = 1'bx;
                    if (reset_cycles > 4 && vif.vfetch_valid !== 1'b0)
                        fail($sformatf("vfetch_valid is %b in reset", vif.vfetch_valid));
                    if (reset_cycles > 4 && vif.attr_ready !== 1'b0)
                        fail($sformatf("attr_ready is %b in reset", vif.attr_ready));
                    #DRIVE_NS;
                    vif.vfetch_ready = 1'b0;
                    vif.attr_valid   = 1'b0;
                    -> vif.drive;
                    continue;
                end
                reset_cycles = 0;

                // fetch channel
                if (vif.vfetch_valid !== 1'b0 && vif.vfetch_valid !== 1'b1)
                    fail($sformatf("vfetch_valid is %b", vif.vfetch_valid));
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

                // attribute channel, where attr_ready falls only after a transfer
                if (ready_seen === 1'b1 && !took && vif.attr_ready === 1'b0)
                    fail("attr_ready fell with no beat taken in the cycle before");
                ready_seen = vif.attr_ready;
                took       = showing && vif.attr_ready === 1'b1;
                if (showing) begin
                    if (measuring) offered++;
                    if (vif.attr_ready === 1'b1) begin
                        showing = 0;
                        returns++;
                        if (measuring) taken++;
                    end else if (vif.attr_ready !== 1'b0) begin
                        fail($sformatf("attr_ready is %b", vif.attr_ready));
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
            end
        endtask
    endclass

    // ------------------------------------------------------------------------
    // AXI4 write slave memory holding the ring
    // ------------------------------------------------------------------------
    typedef class slot_t;

    class burst_t;
        slot_t sl;
        int    first;
        int    len;
        int    got;
        bit    responded;
    endclass

    class slot_t;
        int           s;
        burst_t       bursts[$];
        logic [255:0] data[64];
        int           wcount[64];
        int           outstanding;
        bit           released;
        longint       start_cycle;
    endclass

    class axi_mem;
        virtual vcp_core_if vif;
        virtual vcp_ctrl_if ctrl;
        logic [39:0]  base;
        int           size;
        slot_t        slots[int];
        int           head;
        burst_t       awq[$];
        logic [255:0] wbuf[$];
        bit           wlast_buf[$];
        burst_t       respq[$];
        longint       resp_due[$];
        logic [1:0]   resp_code[$];

        int           aw_pct = 100;
        int           w_pct = 100;
        int           b_pct = 100;
        int           b_lat_min = 1;
        int           b_lat_max = 6;
        int           err_pct;
        longint       w_stall_until;
        longint       aw_stall_until;

        bit           aw_rdy;
        bit           w_rdy;
        bit           b_vld;
        logic [1:0]   b_code;
        bit           aw_wait;
        logic [47:0]  aw_seen;
        bit           w_wait;
        logic [256:0] w_seen;
        int           reset_cycles;

        int           axi_errors;
        int unsigned  blocks_started;
        int unsigned  beats_written;
        longint       last_aw_cycle;

        // histories for the ring checks
        int           head_val[$];
        longint       head_cyc[$];
        int           tail_val[$];
        longint       tail_cyc[$];
        bit           en_val[$];
        longint       en_cyc[$];

        function new(virtual vcp_core_if vif);
            this.vif = vif;
            note_tail(0);
            note_enable(0);
            head_val.push_back(0);
            head_cyc.push_back(0);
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

        // Could the master's copy of RING_TAIL differ from next during the
        // last 24 cycles? The copy follows within 8 cycles while ENABLE is
        // set and is frozen at the value it held when ENABLE fell.
        function bit start_allowed(int next);
            longint fell;
            for (longint c = cycle - 24; c <= cycle; c++) begin
                if (enable_at(c)) begin
                    for (longint u = c - 8; u <= c; u++) if (tail_at(u) != next) return 1;
                end else begin
                    fell = enable_fell_before(c);
                    for (longint u = fell - 8; u <= fell; u++) if (tail_at(u) != next) return 1;
                end
            end
            return 0;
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
            respq.delete();
            resp_due.delete();
            resp_code.delete();
            head       = 0;
            axi_errors = 0;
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

        function void w_apply(logic [255:0] data, bit last);
            burst_t b;
            int     i;
            b = awq[0];
            i = b.first + b.got;
            b.sl.data[i] = data;
            b.sl.wcount[i]++;
            b.got++;
            beats_written++;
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
                slots[s].start_cycle = cycle;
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
            b.first = first;
            b.len   = first + len > 64 ? 64 - first : len;
            slots[s].bursts.push_back(b);
            slots[s].outstanding++;
            awq.push_back(b);
            while (wbuf.size() > 0 && awq.size() > 0) w_apply(wbuf.pop_front(), wlast_buf.pop_front());
        endfunction

        task run();
            vif.pb_awready = 1'b0;
            vif.pb_wready  = 1'b0;
            vif.pb_bvalid  = 1'b0;
            vif.pb_bresp   = 2'b00;
            forever begin
                @(posedge vif.clk);
                if (ctrl.rst_core_n !== 1'b1) begin
                    reset_cycles++;
                    if (reset_cycles == 1) reset();
                    if (reset_cycles > 4 && (vif.pb_awvalid !== 1'b0 || vif.pb_wvalid !== 1'b0 || vif.pb_bready !== 1'b0))
                        fail($sformatf("pb_awvalid %b pb_wvalid %b pb_bready %b in reset",
                                       vif.pb_awvalid, vif.pb_wvalid, vif.pb_bready));
                    #DRIVE_NS;
                    vif.pb_awready = 1'b0;
                    vif.pb_wready  = 1'b0;
                    vif.pb_bvalid  = 1'b0;
                    -> vif.drive;
                    continue;
                end
                reset_cycles = 0;

                // protocol
                if (vif.pb_awvalid !== 1'b0 && vif.pb_awvalid !== 1'b1) fail($sformatf("pb_awvalid is %b", vif.pb_awvalid));
                if (vif.pb_wvalid !== 1'b0 && vif.pb_wvalid !== 1'b1) fail($sformatf("pb_wvalid is %b", vif.pb_wvalid));
                if (vif.pb_bready !== 1'b0 && vif.pb_bready !== 1'b1) fail($sformatf("pb_bready is %b", vif.pb_bready));
                if (aw_wait && (vif.pb_awvalid !== 1'b1 || {vif.pb_awaddr, vif.pb_awlen} !== aw_seen))
                    fail("write address changed or withdrawn before pb_awready");
                if (w_wait && (vif.pb_wvalid !== 1'b1 || {vif.pb_wlast, vif.pb_wdata} !== w_seen))
                    fail("write data changed or withdrawn before pb_wready");
                aw_wait = vif.pb_awvalid === 1'b1 && !aw_rdy;
                aw_seen = {vif.pb_awaddr, vif.pb_awlen};
                w_wait  = vif.pb_wvalid === 1'b1 && !w_rdy;
                w_seen  = {vif.pb_wlast, vif.pb_wdata};

                // transfers
                if (vif.pb_awvalid === 1'b1 && aw_rdy) aw_take(vif.pb_awaddr, vif.pb_awlen);
                if (vif.pb_wvalid === 1'b1 && w_rdy) begin
                    if (awq.size() > 0) w_apply(vif.pb_wdata, vif.pb_wlast);
                    else if (wbuf.size() < 256) begin
                        wbuf.push_back(vif.pb_wdata);
                        wlast_buf.push_back(vif.pb_wlast);
                    end else fail("more than 256 write beats ahead of their addresses");
                end
                if (b_vld && vif.pb_bready === 1'b1) begin
                    burst_t b;
                    b = respq.pop_front();
                    void'(resp_due.pop_front());
                    void'(resp_code.pop_front());
                    b.responded = 1;
                    b.sl.outstanding--;
                    if (b_code != 2'b00) axi_errors++;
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
            end
        endtask
    endclass

    // ------------------------------------------------------------------------
    // Tiler with descriptor sink, block check and free pointer
    // ------------------------------------------------------------------------
    class desc_sink;
        virtual vcp_core_if vif;
        virtual vcp_ctrl_if ctrl;
        top_model    top;
        axi_mem      mem;
        int          ready_pct = 100;
        bit          rdy;
        bit          showing;
        logic [58:0] shown;
        int          tail;
        bit          tail_dirty;
        int          reset_cycles;
        int unsigned received;

        function new(virtual vcp_core_if vif, top_model top, axi_mem mem);
            this.vif = vif;
            this.top = top;
            this.mem = mem;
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

        function void check(logic [58:0] d);
            blk_t        k;
            blk_t        vb;
            longint      off;
            int          s;
            string       what;
            bit          kind;
            kind = d[57];
            if (verbose) info($sformatf("descriptor %h", d));
            what = $sformatf("%s descriptor (slot %h number %0d count %0d window %0d last %0d)",
                             kind ? "vertex" : "primitive", d[28:0], d[44:29], d[52:45], d[56:53], d[58]);
            if (kind) k = top.vq.size() > 0 ? top.vq.pop_front() : null;
            else      k = top.pq.size() > 0 ? top.pq.pop_front() : null;
            if (k == null) begin
                fail($sformatf("%s with no block of its kind due", what));
                return;
            end
            if (int'(d[56:53]) != k.window || int'(d[44:29]) != k.number || int'(d[52:45]) != (k.count & 8'hFF))
                fail($sformatf("%s, expected number %0d count %0d window %0d", what, k.number, k.count, k.window));
            if ((k.last == 0 || k.last == 1) && int'(d[58]) != k.last)
                fail($sformatf("%s, expected last %0d", what, k.last));
            k.dut_last = d[58];

            // data in the slot
            off = longint'({d[28:0], 11'h0}) - longint'(mem.base);
            if (off < 0 || off >= longint'(mem.size) * 2048) begin
                fail($sformatf("%s names a slot outside the ring", what));
            end else begin
                s = int'(off / 2048);
                if (!mem.slots.exists(s)) fail($sformatf("%s names slot %0d, which holds no block", what, s));
                else begin
                    check_slot(mem.slots[s], k, what);
                    k.start_cycle = mem.slots[s].start_cycle;
                end
            end

            // order against the vertex block it needs
            if (!kind) begin
                vb = k.need_k < k.win.vblocks.size() ? k.win.vblocks[k.need_k] : null;
                if (vb == null || !vb.released)
                    fail($sformatf("%s left before the vertex block it needs (number %0d)", what, k.number));
                else if (vb.start_cycle >= k.start_cycle)
                    fail($sformatf("%s started at cycle %0d, before vertex block %0d took its slot at %0d",
                                   what, k.start_cycle, vb.number, vb.start_cycle));
            end
            k.released = 1;
            received++;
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

        task run();
            vif.tdesc_ready = 1'b0;
            forever begin
                @(posedge vif.clk);
                if (ctrl.rst_core_n !== 1'b1) begin
                    reset_cycles++;
                    showing    = 0;
                    rdy        = 0;
                    tail       = 0;
                    tail_dirty = 0;
                    if (reset_cycles > 4 && vif.tdesc_valid !== 1'b0)
                        fail($sformatf("tdesc_valid is %b in reset", vif.tdesc_valid));
                    #DRIVE_NS;
                    vif.tdesc_ready = 1'b0;
                    -> vif.drive;
                    continue;
                end
                reset_cycles = 0;
                if (vif.tdesc_valid === 1'b1) begin
                    if (!showing) begin
                        check(vif.tdesc_data);
                        showing = 1;
                        shown   = vif.tdesc_data;
                    end else if (vif.tdesc_data !== shown) begin
                        fail("tdesc_data changed before tdesc_ready");
                    end
                    if (rdy) begin
                        showing = 0;
                        take(shown);
                    end
                end else begin
                    if (vif.tdesc_valid !== 1'b0) fail($sformatf("tdesc_valid is %b", vif.tdesc_valid));
                    if (showing) fail("tdesc_valid fell before tdesc_ready");
                    showing = 0;
                end
                rdy = $urandom_range(99) < ready_pct;
                #DRIVE_NS;
                vif.tdesc_ready = rdy;
                -> vif.drive;
            end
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
        longint      w_taken;
        longint      r_taken;
    endclass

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
        int          ready_pct = 100;
        bit          phase_check;
        logic        prev_phase;
        int          reset_rises;
        bit          b_wait, r_wait;
        logic [33:0] r_seen;
        logic [1:0]  b_seen;
        int unsigned transfers;
        longint      cur_start;

        function new(virtual vcp_core_if vif, reg_model regs, top_model top, axi_mem mem);
            this.vif  = vif;
            this.regs = regs;
            this.top  = top;
            this.mem  = mem;
        endfunction

        // side effects of a register write on the models
        function void apply(logic [11:0] a, logic [31:0] d, logic [3:0] strb);
            regs.write(int'(a), d, strb);
            case (a)
                12'h000: begin
                    mem.note_enable(regs.value[0][0]);
                    top.set_enable(regs.value[0][0]);
                    if (strb[0] && d[1]) top.restart(regs.value[12'h008][7:0]);
                end
                12'h00C, 12'h010: top.set_cfg(regs.cull_cfg());
                12'h014: top.attr_b = int'(regs.value[12'h014][1:0]) + 1;
                12'h02C: mem.note_tail(int'(regs.value[12'h02C][15:0]));
                default: ;
            endcase
        endfunction

        // rst_cfg_n acts on the registers at once
        function void cfg_reset();
            regs.reset();
            mem.note_enable(0);
            mem.note_tail(0);
            top.attr_b = 1;
            top.set_cfg(regs.cull_cfg());
            top.set_enable(0);
        endfunction

        task write(logic [11:0] a, logic [31:0] d, logic [3:0] strb = 4'hF);
            lite_req r;
            r = new();
            r.is_write = 1;
            r.waddr    = a;
            r.wdata    = d;
            r.wstrb    = strb;
            q.push_back(r);
            while (!r.done) @(posedge vif.clk);
        endtask

        task read(logic [11:0] a, output logic [31:0] d);
            lite_req r;
            r = new();
            r.is_read = 1;
            r.raddr   = a;
            q.push_back(r);
            while (!r.done) @(posedge vif.clk);
            d = r.rdata;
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
                if (reset_rises > 4 && {vif.lite_awready, vif.lite_wready, vif.lite_arready, vif.lite_bvalid, vif.lite_rvalid} !== 5'b0)
                    fail($sformatf("AXI4-Lite port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   vif.lite_awready, vif.lite_wready, vif.lite_arready, vif.lite_bvalid, vif.lite_rvalid));
                if (cur != null) begin
                    cur.dropped = 1;
                    cur.done    = 1;
                    cur         = null;
                end
                b_wait = 0;
                r_wait = 0;
                return;
            end
            reset_rises = 0;

            if (vif.lite_bvalid !== 1'b0 && vif.lite_bvalid !== 1'b1) fail($sformatf("lite_bvalid is %b", vif.lite_bvalid));
            if (vif.lite_rvalid !== 1'b0 && vif.lite_rvalid !== 1'b1) fail($sformatf("lite_rvalid is %b", vif.lite_rvalid));
            if (b_wait && (vif.lite_bvalid !== 1'b1 || vif.lite_bresp !== b_seen)) fail("write response withdrawn before lite_bready");
            if (r_wait && (vif.lite_rvalid !== 1'b1 || {vif.lite_rresp, vif.lite_rdata} !== r_seen)) fail("read data withdrawn before lite_rready");
            b_wait = 0;
            r_wait = 0;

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

            aw_hs = !aw_done && vif.lite_awready === 1'b1;
            w_hs  = !w_done && vif.lite_wready === 1'b1;
            ar_hs = !ar_done && vif.lite_arready === 1'b1;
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
                aw_done = !cur.is_write;
                w_done  = !cur.is_write;
                b_done  = !cur.is_write;
                ar_done = !cur.is_read;
                r_done  = !cur.is_read;
            end
            bready_d = $urandom_range(99) < ready_pct;
            rready_d = $urandom_range(99) < ready_pct;
            vif.lite_awvalid = cur != null && !aw_done;
            vif.lite_wvalid  = cur != null && !w_done;
            vif.lite_arvalid = cur != null && !ar_done;
            vif.lite_awaddr  = (cur != null && !aw_done) ? cur.waddr : 12'($urandom);
            vif.lite_wdata   = (cur != null && !w_done) ? cur.wdata : $urandom;
            vif.lite_wstrb   = (cur != null && !w_done) ? cur.wstrb : 4'($urandom);
            vif.lite_araddr  = (cur != null && !ar_done) ? cur.raddr : 12'($urandom);
            vif.lite_bready  = bready_d;
            vif.lite_rready  = rready_d;
            -> vif.drive;
        endtask

        task run();
            logic ph;
            vif.lite_awvalid = 1'b0;
            vif.lite_wvalid  = 1'b0;
            vif.lite_arvalid = 1'b0;
            vif.lite_bready  = 1'b0;
            vif.lite_rready  = 1'b0;
            forever begin
                @(posedge vif.clk);
                ph = vif.lite_phase;
                if (phase_check) begin
                    if (ph !== 1'b0 && ph !== 1'b1) fail($sformatf("lite_phase is %b", ph));
                    else if (ph === prev_phase) fail("lite_phase did not alternate");
                end
                prev_phase = ph;
                if (ph === 1'b1) rise();
                else if (ph === 1'b0) mid();
            end
        endtask
    endclass

endpackage
