// ============================================================================
// vcp_lane_ref_pkg.sv  Lane reference model and record scoreboard
// ============================================================================

package vcp_lane_ref_pkg;

  // ==========================================================================
  // Port formats
  // ==========================================================================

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
    logic [6:0]  tile_y_max;
    logic [6:0]  tile_y_min;
    logic [6:0]  tile_x_max;
    logic [6:0]  tile_x_min;
    logic        front;
    logic [31:0] id2;
    logic [31:0] id1;
    logic [31:0] id0;
    logic [1:0]  kind;
  } record_t;

  typedef logic [40:0] config_t;

  localparam config_t CONFIG_RESET = {32'h0000_0088, 9'h059};

  localparam int KIND_TRIANGLE  = 0;
  localparam int KIND_TRI_END   = 1;
  localparam int KIND_END       = 2;
  localparam int KIND_ABORTED   = 3;

  localparam int TRIANGLES_IN    = 0;
  localparam int CULLED_CLIP     = 1;
  localparam int CULLED_FACING   = 2;
  localparam int CULLED_COVERAGE = 3;
  localparam int SURVIVORS       = 4;
  localparam int LINK_ERRORS     = 5;
  localparam int COUNTERS        = 6;

  typedef longint counts_t [COUNTERS];

  function automatic config_t make_config(int cull_mode, bit front_cw, bit clip_en,
                                          bit cover_en, int tile_size, int samples,
                                          logic [31:0] pattern);
    logic [8:0] cull;
    cull = {samples[1:0], tile_size[1:0], cover_en, clip_en, front_cw, cull_mode[1:0]};
    return {pattern, cull};
  endfunction

  function automatic string config_text(config_t cfg);
    return $sformatf("mode=%0d cw=%0d clip=%0d cover=%0d tile=%0d samples=%0d pattern=%08h",
                     cfg[1:0], cfg[2], cfg[3], cfg[4], cfg[6:5], cfg[8:7], cfg[40:9]);
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("kind=%0d ids=%08h,%08h,%08h front=%0d tx=%0d..%0d ty=%0d..%0d depth=%02h",
                     r.kind, r.id0, r.id1, r.id2, r.front, r.tile_x_min, r.tile_x_max,
                     r.tile_y_min, r.tile_y_max, r.depth);
  endfunction

  function automatic string beat_text(beat_t b);
    return $sformatf("first=%0d last=%0d id=%08h x=%0d y=%0d z=%06h clip=%02h",
                     b.first, b.last, b.id, $signed(b.x), $signed(b.y), b.z, b.clip);
  endfunction

  // ==========================================================================
  // Cull arithmetic
  // ==========================================================================

  function automatic longint coord(logic [23:0] v);
    return longint'($signed(v));
  endfunction

  function automatic longint floor256(longint a);
    return a >>> 8;
  endfunction

  function automatic longint ceil256(longint a);
    return -((-a) >>> 8);
  endfunction

  function automatic int tile_of(longint v, int tile_size);
    longint t;
    t = (v >>> 8) >>> (3 + tile_size);
    if (t < 0) return 0;
    if (t > 127) return 127;
    return int'(t);
  endfunction

  function automatic longint min3(longint a, longint b, longint c);
    longint m;
    m = a;
    if (b < m) m = b;
    if (c < m) m = c;
    return m;
  endfunction

  function automatic longint max3(longint a, longint b, longint c);
    longint m;
    m = a;
    if (b > m) m = b;
    if (c > m) m = c;
    return m;
  endfunction

  function automatic bit candidate_passes(longint x[3], longint y[3], longint area,
                                          longint px, longint py);
    longint e0, e1, e2;
    if (px < min3(x[0], x[1], x[2]) || px > max3(x[0], x[1], x[2])) return 0;
    if (py < min3(y[0], y[1], y[2]) || py > max3(y[0], y[1], y[2])) return 0;
    e0 = (x[1] - x[0]) * (py - y[0]) - (y[1] - y[0]) * (px - x[0]);
    e1 = (x[2] - x[1]) * (py - y[1]) - (y[2] - y[1]) * (px - x[1]);
    e2 = (x[0] - x[2]) * (py - y[2]) - (y[0] - y[2]) * (px - x[2]);
    if (area > 0) return (e0 >= 0) && (e1 >= 0) && (e2 >= 0);
    return (e0 <= 0) && (e1 <= 0) && (e2 <= 0);
  endfunction

  function automatic bit covered(longint x[3], longint y[3], longint area, config_t cfg);
    int          samples;
    logic [31:0] pattern;
    longint      x_min, x_max, y_min, y_max, xl, xh, yl, yh, ox, oy;
    bit          exact;
    samples = (cfg[8:7] == 0) ? 1 : (cfg[8:7] == 1) ? 2 : 4;
    pattern = cfg[40:9];
    x_min = min3(x[0], x[1], x[2]);
    x_max = max3(x[0], x[1], x[2]);
    y_min = min3(y[0], y[1], y[2]);
    y_max = max3(y[0], y[1], y[2]);
    xl = floor256(x_min);
    xh = floor256(x_max);
    yl = floor256(y_min);
    yh = floor256(y_max);
    exact = (samples == 1 && xh - xl <= 1 && yh - yl <= 1) ||
            (samples > 1 && xh == xl && yh == yl);

    if (exact) begin
      if (samples == 1) begin
        ox = 16 * longint'(pattern[3:0]);
        oy = 16 * longint'(pattern[7:4]);
        for (int dx = 0; dx < 2; dx++)
          for (int dy = 0; dy < 2; dy++)
            if (candidate_passes(x, y, area, 256 * (xl + dx) + ox, 256 * (yl + dy) + oy))
              return 1;
      end else begin
        for (int i = 0; i < samples; i++) begin
          ox = 16 * longint'(pattern[8*i +: 4]);
          oy = 16 * longint'(pattern[8*i+4 +: 4]);
          if (candidate_passes(x, y, area, 256 * xl + ox, 256 * yl + oy)) return 1;
        end
      end
      return 0;
    end

    for (int i = 0; i < samples; i++) begin
      ox = 16 * longint'(pattern[8*i +: 4]);
      oy = 16 * longint'(pattern[8*i+4 +: 4]);
      if (ceil256(x_min - ox) <= floor256(x_max - ox) &&
          ceil256(y_min - oy) <= floor256(y_max - oy))
        return 1;
    end
    return 0;
  endfunction

  // Returns the counter index of the outcome; rec is filled for survivors.
  function automatic int cull_triangle(beat_t v0, beat_t v1, beat_t v2, config_t cfg,
                                       output record_t rec);
    longint     x[3], y[3], area, z_min;
    int         tile_size;
    bit         front;
    logic [5:0] clip_and;
    rec = '0;
    x[0] = coord(v0.x);  y[0] = coord(v0.y);
    x[1] = coord(v1.x);  y[1] = coord(v1.y);
    x[2] = coord(v2.x);  y[2] = coord(v2.y);

    clip_and = v0.clip & v1.clip & v2.clip;
    if (cfg[3] && clip_and != 0) return CULLED_CLIP;

    area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
    if (area == 0) return CULLED_FACING;
    front = (area > 0) ^ cfg[2];
    if ((cfg[0] && !front) || (cfg[1] && front)) return CULLED_FACING;

    if (cfg[4] && !covered(x, y, area, cfg)) return CULLED_COVERAGE;

    tile_size = int'(cfg[6:5]);
    z_min = min3(longint'(v0.z), longint'(v1.z), longint'(v2.z));
    rec.kind       = KIND_TRIANGLE;
    rec.id0        = v0.id;
    rec.id1        = v1.id;
    rec.id2        = v2.id;
    rec.front      = front;
    rec.tile_x_min = 7'(tile_of(min3(x[0], x[1], x[2]), tile_size));
    rec.tile_x_max = 7'(tile_of(max3(x[0], x[1], x[2]), tile_size));
    rec.tile_y_min = 7'(tile_of(min3(y[0], y[1], y[2]), tile_size));
    rec.tile_y_max = 7'(tile_of(max3(y[0], y[1], y[2]), tile_size));
    rec.depth      = z_min[23:16];
    return SURVIVORS;
  endfunction

  // ==========================================================================
  // Expected batch
  // ==========================================================================

  // A batch that starts inside a configuration window has two candidate
  // configurations; the records decide which one the lane used.
  class batch_exp;
    int        number;
    int        window;
    int        candidates;
    config_t   cfg[2];
    record_t   recs0[$];
    record_t   recs1[$];
    bit        viable[2];
    bit        closed;
    bit        done;
    int        matched;
    realtime   times[$];
    realtime   done_time;
    longint    delta[2][COUNTERS];
    longint    folded[2][COUNTERS];
    batch_exp  prev;

    function new(int number, int window, int candidates, config_t cfg0, config_t cfg1,
                 batch_exp prev);
      this.number     = number;
      this.window     = window;
      this.candidates = candidates;
      this.cfg[0]     = cfg0;
      this.cfg[1]     = cfg1;
      this.viable[0]  = 1;
      this.viable[1]  = (candidates > 1);
      this.closed     = 0;
      this.done       = 0;
      this.matched    = 0;
      this.done_time  = 0;
      this.prev       = prev;
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < COUNTERS; k++) begin
          delta[c][k]  = 0;
          folded[c][k] = 0;
        end
    endfunction

    function int size(int c);
      return (c == 0) ? recs0.size() : recs1.size();
    endfunction

    function record_t get(int c, int i);
      return (c == 0) ? recs0[i] : recs1[i];
    endfunction

    function void push(int c, record_t r);
      if (c == 0) recs0.push_back(r);
      else recs1.push_back(r);
    endfunction

    function int resolved();
      if (viable[0] && !viable[1]) return 0;
      if (viable[1] && !viable[0]) return 1;
      return -1;
    endfunction
  endclass

  class count_event;
    realtime   accept;
    batch_exp  batch;
    int        need;
    longint    low[COUNTERS];
    longint    high[COUNTERS];
  endclass

  // ==========================================================================
  // Lane model and scoreboard
  // ==========================================================================

  class lane_model;

    // assembly state
    bit        batch_open;
    int        held;
    beat_t     verts[3];
    bit        realign;
    bit        ignore;

    // configuration tracking
    config_t   committed;
    config_t   pending_cfg;
    config_t   last_old;
    config_t   loaded;
    bit        pending;
    realtime   last_rise;
    int        window;
    bit        switched[int];

    // expected records
    batch_exp  expect_q[$];
    batch_exp  stale_q[$];
    batch_exp  history[$];
    batch_exp  current;
    batch_exp  last_batch;
    int        batch_number;

    // counters
    counts_t   base;
    longint    link_errors;
    count_event events[$];
    counts_t   low_sum;
    counts_t   high_sum;
    counts_t   high_pending;

    // results
    int        errors;
    int        records_seen;
    int        stale_seen;
    longint    triangles;
    longint    beats;
    longint    outcome_hits[COUNTERS];
    longint    kind_hits[4];
    bit        verbose;

    function new();
      committed    = CONFIG_RESET;
      pending_cfg  = CONFIG_RESET;
      last_old     = CONFIG_RESET;
      loaded       = CONFIG_RESET;
      pending      = 0;
      last_rise    = -1.0;
      window       = 0;
      batch_number = 0;
      current      = null;
      last_batch   = null;
      errors       = 0;
      records_seen = 0;
      stale_seen   = 0;
      triangles    = 0;
      beats        = 0;
      verbose      = 0;
      for (int k = 0; k < 4; k++) kind_hits[k] = 0;
      for (int k = 0; k < COUNTERS; k++) outcome_hits[k] = 0;
      restart_counts(1);
      power_on();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20) $display("[%0t] ERROR %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void power_on();
      batch_open = 0;
      held       = 0;
      realign    = 1;
      ignore     = 0;
    endfunction

    // Records still expected at a reset may leave only before the lane has
    // finished its reset; the scoreboard keeps them apart from new batches.
    function void reset_begin();
      ignore = 1;
      foreach (expect_q[i]) stale_q.push_back(expect_q[i]);
      expect_q.delete();
      current    = null;
      last_batch = null;
      batch_open = 0;
      held       = 0;
      clear_events();
    endfunction

    function void reset_realign();
      ignore  = 0;
      realign = 1;
    endfunction

    function void reset_complete();
      stale_q.delete();
      last_batch = null;
    endfunction

    function void restart_counts(bit cleared);
      for (int k = 0; k < COUNTERS; k++) begin
        if (cleared) base[k] = 0;
        low_sum[k]  = 0;
        high_sum[k] = 0;
      end
      if (cleared) link_errors = 0;
      history.delete();
      clear_events();
    endfunction

    function void clear_events();
      events.delete();
      for (int k = 0; k < COUNTERS; k++) high_pending[k] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration windows
    // ------------------------------------------------------------------------

    function void config_load(config_t cfg);
      if (pending) fail("configuration loaded while a window is open");
      pending     = 1;
      pending_cfg = cfg;
      loaded      = cfg;
      window++;
      if (verbose) $display("[%0t] load %s", $realtime, config_text(cfg));
    endfunction

    // A crossing reset resends the held copy; until cfg_ready rises again a
    // new batch may use the copy the input side had or the resent one.
    function void config_resend(config_t applied, config_t resent);
      committed   = applied;
      pending     = 1;
      pending_cfg = resent;
      window++;
    endfunction

    function void config_ready(realtime t);
      if (!pending) return;
      last_old  = committed;
      committed = pending_cfg;
      pending   = 0;
      last_rise = t;
      if (verbose) $display("[%0t] configuration across", $realtime);
    endfunction

    // ------------------------------------------------------------------------
    // Link beats
    // ------------------------------------------------------------------------

    function void open_batch(beat_t b, realtime t);
      int      candidates;
      config_t cfg0, cfg1;
      if (pending) begin
        cfg0 = committed;
        cfg1 = pending_cfg;
      end else if (last_rise >= 0 && t <= last_rise + 0.001) begin
        cfg0 = last_old;
        cfg1 = committed;
      end else begin
        cfg0 = committed;
        cfg1 = committed;
      end
      candidates = (cfg0 == cfg1) ? 1 : 2;
      if (verbose) $display("[%0t] batch %0d opens with %0d candidates", $realtime, batch_number,
                            candidates);
      current = new(batch_number, window, candidates, cfg0, cfg1, last_batch);
      batch_number++;
      expect_q.push_back(current);
      history.push_back(current);
      last_batch = current;
      batch_open = 1;
      verts[0]   = b;
      held       = 1;
    endfunction

    function int max_size(batch_exp b);
      int n;
      n = b.size(0);
      if (b.candidates > 1 && b.size(1) > n) n = b.size(1);
      return n;
    endfunction

    function void add_event(realtime t, batch_exp b, longint low[COUNTERS],
                            longint high[COUNTERS]);
      count_event e;
      e = new();
      e.accept = t;
      e.batch  = b;
      e.need   = (b == null) ? 0 : max_size(b);
      for (int k = 0; k < COUNTERS; k++) begin
        e.low[k]  = low[k];
        e.high[k] = high[k];
        high_pending[k] += high[k];
      end
      events.push_back(e);
    endfunction

    function void link_error(realtime t);
      longint one[COUNTERS];
      for (int k = 0; k < COUNTERS; k++) one[k] = (k == LINK_ERRORS);
      link_errors++;
      add_event(t, last_batch, one, one);
    endfunction

    function void close_batch(int kind);
      record_t r;
      r      = '0;
      r.kind = 2'(kind);
      for (int c = 0; c < current.candidates; c++) current.push(c, r);
      current.closed = 1;
      batch_open     = 0;
      held           = 0;
    endfunction

    function void triangle(realtime t, bit last);
      record_t r;
      int      outcome[2];
      longint  low[COUNTERS], high[COUNTERS];
      triangles++;
      for (int c = 0; c < current.candidates; c++) begin
        outcome[c] = cull_triangle(verts[0], verts[1], verts[2], current.cfg[c], r);
        current.delta[c][TRIANGLES_IN]++;
        current.delta[c][outcome[c]]++;
        if (outcome[c] == SURVIVORS) begin
          r.kind = last ? 2'(KIND_TRI_END) : 2'(KIND_TRIANGLE);
          current.push(c, r);
        end else if (last) begin
          r      = '0;
          r.kind = 2'(KIND_END);
          current.push(c, r);
        end
      end
      outcome_hits[outcome[0]]++;
      if (verbose)
        $display("[%0t] triangle %0d outcome %0d/%0d\n    v0 %s\n    v1 %s\n    v2 %s", $realtime,
                 triangles, outcome[0], outcome[current.candidates - 1], beat_text(verts[0]),
                 beat_text(verts[1]), beat_text(verts[2]));
      if (current.candidates < 2) outcome[1] = outcome[0];
      for (int k = 0; k < COUNTERS; k++) begin
        low[k]  = (k == TRIANGLES_IN || (k == outcome[0] && k == outcome[1])) ? 1 : 0;
        high[k] = (k == TRIANGLES_IN || k == outcome[0] || k == outcome[1]) ? 1 : 0;
      end
      add_event(t, current, low, high);
      if (last) begin
        current.closed = 1;
        batch_open     = 0;
      end
      held = 0;
    endfunction

    function void beat(beat_t b, realtime t);
      beats++;
      if (verbose) $display("[%0t] beat %s%s", $realtime, beat_text(b), ignore ? " (ignored)" : "");
      if (ignore) return;
      if (realign) begin
        if (!(b.first && b.last)) return;
        realign = 0;
        open_batch(b, t);
        return;
      end
      case ({b.first, b.last})
        2'b11: begin
          if (batch_open) begin
            close_batch(KIND_ABORTED);
            link_error(t);
          end
          open_batch(b, t);
        end
        2'b10: begin
          if (!batch_open) begin
            link_error(t);
          end else begin
            if (held != 0) link_error(t);
            verts[0] = b;
            held     = 1;
          end
        end
        2'b00: begin
          if (!batch_open || held == 0) begin
            link_error(t);
          end else begin
            verts[held] = b;
            held++;
            if (held == 3) triangle(t, 0);
          end
        end
        2'b01: begin
          if (!batch_open || held == 0) begin
            link_error(t);
          end else if (held == 1) begin
            close_batch(KIND_END);
            link_error(t);
          end else begin
            verts[2] = b;
            triangle(t, 1);
          end
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Records at tri_data
    // ------------------------------------------------------------------------

    function bit match_in(batch_exp b, record_t r, bit report);
      bit any;
      bit ok[2];
      int c_end;
      any = 0;
      for (int c = 0; c < b.candidates; c++) begin
        ok[c] = 0;
        if (b.viable[c] && b.matched < b.size(c) && b.get(c, b.matched) === r) ok[c] = 1;
        any |= ok[c];
      end
      if (!any) begin
        if (report && errors < 20) begin
          fail($sformatf("record mismatch in batch %0d, record %0d: seen %s",
                         b.number, b.matched, record_text(r)));
          for (int c = 0; c < b.candidates; c++)
            if (b.viable[c]) begin
              if (b.matched < b.size(c))
                $display("          expected %s (%s)", record_text(b.get(c, b.matched)),
                         config_text(b.cfg[c]));
              else
                $display("          expected no record yet (%s)", config_text(b.cfg[c]));
            end
        end
        return 0;
      end
      for (int c = 0; c < b.candidates; c++) b.viable[c] = ok[c];
      return 1;
    endfunction

    function void note_resolution(batch_exp b);
      int c;
      c = b.resolved();
      if (b.candidates < 2 || c < 0) return;
      if (c == 1) switched[b.window] = 1;
      else if (switched.exists(b.window))
        fail($sformatf("batch %0d used the old configuration after a later batch used the new one",
                       b.number));
    endfunction

    function void record(record_t r, realtime t);
      batch_exp b;
      records_seen++;
      kind_hits[r.kind]++;
      if (verbose) $display("[%0t] record %s", $realtime, record_text(r));

      if (stale_q.size() > 0) begin
        b = stale_q[0];
        if (match_in(b, r, 0)) begin
          stale_seen++;
          b.matched++;
          b.times.push_back(t);
          if (r.kind != KIND_TRIANGLE) stale_q.pop_front();
          return;
        end
        stale_q.delete();
      end

      if (expect_q.size() == 0) begin
        fail($sformatf("unexpected record %s", record_text(r)));
        return;
      end
      b = expect_q[0];
      if (!match_in(b, r, 1)) return;
      b.matched++;
      b.times.push_back(t);
      note_resolution(b);
      if (r.kind != KIND_TRIANGLE) begin
        if (!b.closed) fail($sformatf("batch %0d ended early with %s", b.number, record_text(r)));
        b.done      = 1;
        b.done_time = t;
        expect_q.pop_front();
      end
    endfunction

    function int pending_records();
      int n;
      n = 0;
      foreach (expect_q[i]) n += max_size(expect_q[i]) - expect_q[i].matched;
      return n;
    endfunction

    function int pending_records_min();
      int n, m;
      n = 0;
      foreach (expect_q[i]) begin
        m = expect_q[i].size(0);
        if (expect_q[i].candidates > 1 && expect_q[i].size(1) < m) m = expect_q[i].size(1);
        n += m - expect_q[i].matched;
      end
      return n;
    endfunction

    function bit idle();
      return expect_q.size() == 0 || (expect_q.size() == 1 && !expect_q[0].closed &&
                                      pending_records() == 0);
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Time by which every record ahead of the event has left the lane.
    function realtime ready_time(count_event e);
      batch_exp b;
      b = e.batch;
      if (b == null) return e.accept;
      if (e.need == 0) begin
        if (b.prev == null || b.prev.done) return (b.prev == null) ? e.accept : b.prev.done_time;
        return -1.0;
      end
      if (b.matched >= e.need) return b.times[e.need - 1];
      if (b.done) return b.done_time;
      return -1.0;
    endfunction

    // A sampled copy lies between the counts of every event older than the
    // lag and the counts of every event accepted so far.
    function void check_sample(int sel, logic [31:0] value, realtime t, realtime lag,
                               realtime pipe);
      realtime r;
      longint  low, high;
      while (events.size() > 0) begin
        r = ready_time(events[0]);
        if (r < 0) break;
        if (r < events[0].accept) r = events[0].accept;
        if (r + pipe + lag > t) break;
        for (int k = 0; k < COUNTERS; k++) low_sum[k] += events[0].low[k];
        for (int k = 0; k < COUNTERS; k++) begin
          high_sum[k]     += events[0].high[k];
          high_pending[k] -= events[0].high[k];
        end
        events.pop_front();
      end
      if (sel >= COUNTERS) begin
        if (value !== 32'd0) fail($sformatf("cnt_sel %0d reads %0d", sel, value));
        return;
      end
      low  = base[sel] + low_sum[sel];
      high = base[sel] + high_sum[sel] + high_pending[sel];
      for (int i = events.size() - 1; i >= 0 && events[i].accept > t; i--)
        high -= events[i].high[sel];
      if ($isunknown(value) || longint'(value) < low || longint'(value) > high)
        fail($sformatf("counter %0d reads %0d during traffic, allowed %0d..%0d",
                       sel, value, low, high));
    endfunction

    // Exact totals after traffic has settled; batches whose records could not
    // tell the two configurations apart may have used either. The differences
    // to the model must lie within slack (zero but after a reset that left
    // beats undecided).
    function bit counts_match(logic [31:0] seen[COUNTERS], longint slack_low,
                              longint slack_high);
      batch_exp open_list[$];
      counts_t  fixed, sum, diff;
      int       n, c;
      bit       ok, any;
      for (int k = 0; k < COUNTERS; k++) fixed[k] = base[k];
      fixed[LINK_ERRORS] += link_errors;
      foreach (history[i]) begin
        c = history[i].resolved();
        if (history[i].candidates < 2) c = 0;
        if (c >= 0) begin
          for (int k = 0; k < LINK_ERRORS; k++)
            fixed[k] += history[i].delta[c][k] - history[i].folded[c][k];
        end else begin
          open_list.push_back(history[i]);
        end
      end
      n = open_list.size();
      if (n > 12) begin
        fail($sformatf("%0d batches left undecided between configurations", n));
        n = 12;
      end
      any = 0;
      for (int pick = 0; pick < (1 << n) && !any; pick++) begin
        for (int k = 0; k < COUNTERS; k++) sum[k] = fixed[k];
        for (int i = 0; i < n; i++) begin
          c = (pick >> i) & 1;
          for (int k = 0; k < LINK_ERRORS; k++)
            sum[k] += open_list[i].delta[c][k] - open_list[i].folded[c][k];
        end
        ok = 1;
        for (int k = 0; k < COUNTERS; k++) begin
          diff[k] = longint'(seen[k]) - (sum[k] & 64'hFFFF_FFFF);
          if ($isunknown(seen[k]) || diff[k] < slack_low || diff[k] > slack_high) ok = 0;
        end
        if (ok && diff[TRIANGLES_IN] != diff[CULLED_CLIP] + diff[CULLED_FACING] +
                                        diff[CULLED_COVERAGE] + diff[SURVIVORS]) ok = 0;
        any = ok;
      end
      if (!any) begin
        for (int k = 0; k < COUNTERS; k++) sum[k] = fixed[k];
        for (int i = 0; i < n; i++)
          for (int k = 0; k < LINK_ERRORS; k++)
            sum[k] += open_list[i].delta[0][k] - open_list[i].folded[0][k];
        fail($sformatf("settled counters %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d%s%s",
                       seen[0], seen[1], seen[2], seen[3], seen[4], seen[5],
                       sum[0], sum[1], sum[2], sum[3], sum[4], sum[5],
                       n > 0 ? " or another configuration choice" : "",
                       slack_high > 0 ? $sformatf(" (a reset left %0d..%0d each undecided, but triangles_in must stay the sum of the outcomes)",
                                                  slack_low, slack_high) : ""));
      end
      fold(seen);
      return any;
    endfunction

    // The checked totals become the new base for later samples.
    function void fold(logic [31:0] seen[COUNTERS]);
      batch_exp keep[$];
      for (int k = 0; k < COUNTERS; k++) begin
        base[k]     = $isunknown(seen[k]) ? 0 : longint'(seen[k]);
        low_sum[k]  = 0;
        high_sum[k] = 0;
      end
      link_errors = 0;
      clear_events();
      foreach (history[i]) begin
        for (int c = 0; c < 2; c++)
          for (int k = 0; k < COUNTERS; k++) history[i].folded[c][k] = history[i].delta[c][k];
        if (!history[i].done) keep.push_back(history[i]);
      end
      history = keep;
    endfunction

  endclass

endpackage
