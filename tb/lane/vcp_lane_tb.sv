// ============================================================================
// vcp_lane_tb.sv  Self-checking testbench of the lane partition
// ============================================================================

`timescale 1ns/1ps

module vcp_lane_tb;

  import vcp_lane_ref_pkg::*;
  import vcp_lane_stim_pkg::*;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_sc     = 1'b0;
  logic         clk_core   = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         rst_sc_n   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic         scan_in    = 1'b0;
  logic         scan_out;
  logic         vtx_valid  = 1'b0;
  logic [111:0] vtx_data   = '0;
  logic         vtx_ready;
  logic         tri_valid;
  logic [134:0] tri_data;
  logic         tri_ready  = 1'b0;
  logic         tri_reset;
  logic         cfg_load   = 1'b0;
  logic [40:0]  cfg_data   = '0;
  logic         cfg_ready;
  logic [2:0]   cnt_sel    = 3'd0;
  logic [31:0]  cnt_value;

  vcp_lane dut (
    .clk_sc     (clk_sc),
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .rst_sc_n   (rst_sc_n),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .vtx_valid  (vtx_valid),
    .vtx_data   (vtx_data),
    .vtx_ready  (vtx_ready),
    .tri_valid  (tri_valid),
    .tri_data   (tri_data),
    .tri_ready  (tri_ready),
    .tri_reset  (tri_reset),
    .cfg_load   (cfg_load),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .cnt_sel    (cnt_sel),
    .cnt_value  (cnt_value)
  );

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  localparam realtime LEAD        = 0.02;   // sampling point ahead of each rising edge
  localparam int      RESET_EDGES = 6;      // edges for an asserted reset to reach the ports
  localparam int      PIPE_SC     = 12;     // clk_sc cycles from a beat to its counter update
  localparam int      LIVE_CYCLES = 400;    // bound on any wait for the lane
  localparam int      OUT_QUEUE_DEPTH = 16;
  localparam int      TAKE_EDGE   = 3;      // edge after a reset port falls that resets the registers
  localparam int      LEAVE_EDGE  = 5;      // edge after it rises that releases them
  localparam int      PORT_LAG    = 1;      // further edges before the handshake ports show it
  localparam realtime SCAN_HALF   = 5.0;
  localparam int      SCAN_FIRST  = 128;    // shift cycles before the chain length is first sought
  localparam int      SCAN_BLOCK  = 512;
  localparam int      SCAN_WINDOW = 64;     // bits that fix a chain length
  localparam int      SCAN_LONGEST = 16384;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL  = 2;
  localparam int READY_COUNT  = 3;

  lane_model   model;
  rng          r;
  rng          r_link;
  rng          r_core;
  triangle_gen gen;

  string   test_name       = "random";
  int      seed            = 1;
  realtime sc_period       = 0.8;
  realtime core_period     = 0.9375;
  realtime sc_period_max   = 0.8;
  realtime core_period_max = 0.9375;
  realtime watchdog_ns     = 400000.0;

  // clocks
  bit      sc_stop      = 1'b0;
  bit      core_stop    = 1'b0;
  bit      sc_stopped   = 1'b0;
  bit      core_stopped = 1'b0;
  longint  sc_edges     = 0;
  longint  core_edges   = 0;
  realtime sc_rise      = -1.0;
  realtime core_rise    = -1.0;

  // link driver
  beat_t   link_q[$];
  bit      link_hold_start   = 1'b0;
  bit      link_pause        = 1'b0;
  int      valid_gap_percent = 0;
  bit      offering          = 1'b0;
  beat_t   offered           = '0;
  bit      accepted_now      = 1'b0;
  longint  beats_accepted    = 0;
  longint  first_accept_edge = -1;
  longint  last_accept_edge  = -1;

  // tri port driver
  int      ready_mode    = READY_ALWAYS;
  int      ready_percent = 100;
  int      ready_budget  = 0;
  longint  records_out   = 0;
  bit      held_valid    = 1'b0;
  logic [134:0] held_data = '0;

  // configuration driver
  bit      cfg_request       = 1'b0;
  config_t cfg_request_value = '0;
  bit      load_taken_prev   = 1'b0;
  bit      load_on_start     = 1'b0;
  longint  loads             = 0;

  // counter sampling
  int          forced_sel   = -1;
  logic [31:0] cnt_seen     = '0;
  int          cnt_seen_sel = 0;
  bit          cnt_check_en = 1'b0;
  bit          need_slack   = 1'b0;
  longint      cnt_samples  = 0;

  // reset checks
  bit      armed            = 1'b0;
  bit      in_reset         = 1'b1;
  bit      port_released    = 1'b0;
  bit      seen_treset      = 1'b0;
  bit      treset_fell      = 1'b0;
  bit      chk_ready_low    = 1'b0;
  bit      chk_valid_low    = 1'b0;
  bit      chk_treset_high  = 1'b0;
  bit      chk_count_zero   = 1'b0;
  bit      chk_first_core   = 1'b0;
  bit      room_failed      = 1'b0;
  realtime ready_low_since  = -1.0;
  int      resets_done      = 0;

  // reset edges, as clock edge counts at the last fall and rise of each port
  longint  sc_fell_at       = -1;
  longint  sc_rose_at       = -1;
  longint  core_fell_at     = -1;
  longint  core_rose_at     = -1;
  bit      treset_quiet     = 1'b0;
  longint  edge_checks      = 0;

  // scan shift
  bit      shifting         = 1'b0;
  bit      scan_drive_high  = 1'b0;
  logic    scan_next        = 1'b0;
  logic    scan_held        = 1'b0;
  logic    shifted_in[$];
  logic    shifted_out[$];
  int      scan_length      = -1;
  bit      scan_inverted    = 1'b0;
  longint  scan_checks      = 0;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic realtime max_period();
    return (sc_period > core_period) ? sc_period : core_period;
  endfunction

  function automatic realtime lag_ns();
    return 12.0 * core_period_max + 6.0 * sc_period_max + core_period_max;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock samples the ports LEAD ahead of its rising edge and drives
  // them a quarter period after it, so no input moves near an edge.
  initial begin : sc_clock
    forever begin
      if (sc_stop) begin
        sc_stopped = 1'b1;
        wait (!sc_stop);
        sc_stopped = 1'b0;
      end
      #(sc_period / 2.0 - LEAD);
      sc_sample();
      #(LEAD);
      clk_sc   = 1'b1;
      sc_rise  = $realtime;
      sc_edges = sc_edges + 1;
      #(sc_period / 4.0);
      sc_drive();
      #(sc_period / 4.0);
      clk_sc = 1'b0;
    end
  end

  initial begin : core_clock
    forever begin
      if (core_stop) begin
        core_stopped = 1'b1;
        wait (!core_stop);
        core_stopped = 1'b0;
      end
      #(core_period / 2.0 - LEAD);
      core_sample();
      #(LEAD);
      clk_core   = 1'b1;
      core_rise  = $realtime;
      core_edges = core_edges + 1;
      #(core_period / 4.0);
      core_drive();
      #(core_period / 4.0);
      clk_core = 1'b0;
    end
  end

  // In shift mode each cycle moves scan_in once, in the low or the high
  // phase, samples scan_in and scan_out just before the rising edge, and
  // checks scan_out twice while scan_clk is high.
  initial begin : scan_clock
    forever begin
      #(SCAN_HALF / 2.0);
      if (shifting && !scan_drive_high) scan_in = scan_next;
      #(SCAN_HALF / 2.0 - LEAD);
      if (shifting) scan_sample();
      #(LEAD);
      scan_clk = 1'b1;
      #(SCAN_HALF / 5.0);
      if (shifting) scan_check_held("early in");
      #(SCAN_HALF / 5.0);
      if (shifting && scan_drive_high) scan_in = scan_next;
      #(3.0 * SCAN_HALF / 5.0 - LEAD);
      if (shifting) scan_check_held("at the end of");
      #(LEAD);
      scan_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reset edges
  // --------------------------------------------------------------------------

  always @(negedge rst_sc_n) begin
    sc_fell_at   = sc_edges;
    treset_quiet = 1'b0;
  end
  always @(posedge rst_sc_n) sc_rose_at = sc_edges;
  always @(negedge rst_core_n) core_fell_at = core_edges;
  always @(posedge rst_core_n) core_rose_at = core_edges;

  // After edge e of its clock the logic behind a reset port is in reset when
  // the port fell TAKE_EDGE edges or more before and has not been high for
  // LEAVE_EDGE edges. The handshake ports are reset through the crossing's
  // own reset register, so they show an assertion lag edges later.
  function automatic bit held_in_reset(longint fell, longint rose, logic port, longint e,
                                       int lag);
    if (fell < 0 || e < fell + TAKE_EDGE + lag) return 0;
    if (port === 1'b1 && rose >= fell && e >= rose + LEAVE_EDGE) return 0;
    return 1;
  endfunction

  // A reset port moves only away from both clocks' rising edges, so that the
  // edge count after it is exact.
  function automatic bit near_edge(realtime t);
    realtime gap, to_sc, to_core;
    gap     = 0.03;
    to_sc   = sc_rise + sc_period - t;
    to_core = core_rise + core_period - t;
    if (!sc_stopped && (t - sc_rise < gap || (to_sc >= 0 && to_sc < gap))) return 1;
    if (!core_stopped && (t - core_rise < gap || (to_core >= 0 && to_core < gap))) return 1;
    return 0;
  endfunction

  task automatic set_resets(bit set_sc, bit sc_value, bit set_core, bit core_value);
    while (near_edge($realtime)) #(0.011);
    if (set_sc) rst_sc_n = sc_value;
    if (set_core) rst_core_n = core_value;
  endtask

  // ==========================================================================
  // Link side
  // ==========================================================================

  // Each clock's drivers draw from their own stream, so that the stimulus does
  // not depend on the order in which simulators run coincident events.
  function automatic logic [111:0] noise(rng g);
    return {g.word(), g.word(), g.word(), 16'(g.word())};
  endfunction

  // A run that has gone wrong stops early, so that failing runs stay short.
  function automatic void error_limit();
    if (model.errors < 20) return;
    $display("stopped after %0d errors", model.errors);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void sc_sample();
    beat_t   b;
    realtime t_edge;
    t_edge       = $realtime + LEAD;
    accepted_now = 1'b0;
    if (!armed) return;
    error_limit();

    if ($isunknown(vtx_ready)) fail("vtx_ready is unknown");
    if (vtx_valid && vtx_ready === 1'b1) begin
      accepted_now = 1'b1;
      b = beat_t'(vtx_data);
      model.beat(b, t_edge);
      beats_accepted++;
      if (load_on_start && b.first && b.last) begin
        load_on_start = 1'b0;
        cfg_request   = 1'b1;
      end
      if (first_accept_edge < 0) first_accept_edge = sc_edges + 1;
      last_accept_edge = sc_edges + 1;
    end

    if (chk_ready_low && vtx_ready !== 1'b0)
      fail("vtx_ready high while the logic behind it is in reset");
    if (held_in_reset(sc_fell_at, sc_rose_at, rst_sc_n, sc_edges, PORT_LAG)) begin
      edge_checks++;
      if (vtx_ready !== 1'b0)
        fail($sformatf("vtx_ready high at clk_sc edge %0d after rst_sc_n fell (%0d after it rose)",
                       sc_edges + 1 - sc_fell_at, sc_edges + 1 - sc_rose_at));
    end

    // The input side takes a beat in every cycle while the queue has room.
    if (!in_reset && vtx_ready === 1'b0 && model.pending_records() <= 3) begin
      if (ready_low_since < 0) ready_low_since = $realtime;
      if (!room_failed && $realtime - ready_low_since > 16.0 * sc_period + 8.0 * core_period) begin
        room_failed = 1'b1;
        fail($sformatf("vtx_ready low for %0.1f ns with %0d records in the lane",
                       $realtime - ready_low_since, model.pending_records()));
      end
    end else begin
      ready_low_since = -1.0;
    end
  endfunction

  function automatic void sc_drive();
    if (accepted_now) offering = 1'b0;
    if (!offering && !link_pause && link_q.size() > 0 &&
        !(link_hold_start && link_q[0].first && link_q[0].last) &&
        !(valid_gap_percent > 0 && r_link.chance(valid_gap_percent))) begin
      offered  = link_q.pop_front();
      offering = 1'b1;
    end
    vtx_valid = offering;
    vtx_data  = offering ? 112'(offered) : noise(r_link);
    scan_in   = r_link.chance(50);
  endfunction

  // vtx_ready is a register on clk_sc: it may change only at a clk_sc edge.
  always @(vtx_ready) begin
    if (armed && $realtime != sc_rise)
      fail($sformatf("vtx_ready changed at %0t, away from a clk_sc edge", $realtime));
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  function automatic void core_sample();
    realtime t_edge;
    t_edge = $realtime + LEAD;
    if (!armed) return;
    error_limit();

    if ($isunknown(tri_valid)) fail("tri_valid is unknown");
    if ($isunknown(tri_reset)) fail("tri_reset is unknown");
    if ($isunknown(cfg_ready)) fail("cfg_ready is unknown");
    if ($isunknown(cnt_value)) fail($sformatf("cnt_value is unknown for cnt_sel %0d", cnt_sel));
    if (tri_valid === 1'b1 && $isunknown(tri_data)) fail("tri_data is unknown while tri_valid");

    // tri_valid is held with tri_data stable until tri_ready
    if (!in_reset && held_valid && (tri_valid !== 1'b1 || tri_data !== held_data))
      fail("tri_valid fell or tri_data changed before tri_ready");
    held_valid = (tri_valid === 1'b1 && tri_ready !== 1'b1);
    held_data  = tri_data;

    if (tri_valid === 1'b1 && tri_ready === 1'b1) begin
      model.record(record_t'(tri_data), t_edge);
      records_out++;
      if (ready_mode == READY_COUNT && ready_budget > 0) ready_budget--;
    end

    // reset behaviour
    if (chk_valid_low && tri_valid !== 1'b0) fail("tri_valid high while the output side is in reset");
    if (chk_treset_high && tri_reset !== 1'b1) fail("tri_reset low while the lane is in reset");
    if (!in_reset && tri_reset !== 1'b0) fail("tri_reset high outside a reset");
    if (tri_reset === 1'b1) seen_treset = 1'b1;
    if (port_released && seen_treset && tri_reset === 1'b0) treset_fell = 1'b1;
    if (held_in_reset(core_fell_at, core_rose_at, rst_core_n, core_edges, 0)) begin
      edge_checks++;
      if (cnt_value !== 32'd0)
        fail($sformatf("cnt_value %0d at clk_core edge %0d after rst_core_n fell (%0d after it rose)",
                       cnt_value, core_edges + 1 - core_fell_at, core_edges + 1 - core_rose_at));
    end
    if (held_in_reset(core_fell_at, core_rose_at, rst_core_n, core_edges, PORT_LAG) &&
        (tri_valid !== 1'b0 || tri_reset !== 1'b1 || cfg_ready !== 1'b0))
      fail($sformatf("tri_valid %b, tri_reset %b, cfg_ready %b at clk_core edge %0d after rst_core_n fell (%0d after it rose)",
                     tri_valid, tri_reset, cfg_ready, core_edges + 1 - core_fell_at,
                     core_edges + 1 - core_rose_at));
    if (treset_quiet && core_edges < core_fell_at + TAKE_EDGE && tri_reset !== 1'b0)
      fail($sformatf("tri_reset rose before clk_core edge %0d after rst_core_n fell", TAKE_EDGE));
    if (core_edges >= core_fell_at + TAKE_EDGE) treset_quiet = 1'b0;
    if (chk_count_zero && cnt_value !== 32'd0)
      fail($sformatf("cnt_value %0d for cnt_sel %0d while the copies are in reset", cnt_value, cnt_sel));
    if (chk_first_core) begin
      chk_first_core = 1'b0;
      if (tri_valid !== 1'b0) fail("tri_valid high in the first cycle after rst_core_n");
      if (cnt_value !== 32'd0) fail("cnt_value not cleared in the first cycle after rst_core_n");
    end

    // configuration
    if (load_taken_prev && cfg_ready !== 1'b0) fail("cfg_ready still high the cycle after cfg_load");
    load_taken_prev = 1'b0;
    if (cfg_load === 1'b1) begin
      if (cfg_ready !== 1'b1) begin
        fail("bench drove cfg_load while cfg_ready was low");
      end else begin
        model.config_load(cfg_data);
        load_taken_prev = 1'b1;
        loads++;
      end
    end else if (model.pending && cfg_ready === 1'b1 && !in_reset) begin
      model.config_ready(t_edge);
    end

    // counters
    cnt_seen     = cnt_value;
    cnt_seen_sel = int'(cnt_sel);
    if (cnt_sel >= 3'd6 && cnt_value !== 32'd0) fail($sformatf("cnt_sel %0d reads %0d", cnt_sel, cnt_value));
    if (cnt_check_en && !in_reset && cnt_sel < 3'd6) begin
      model.check_sample(int'(cnt_sel), cnt_value, $realtime, lag_ns(), PIPE_SC * sc_period_max);
      cnt_samples++;
    end
  endfunction

  function automatic void core_drive();
    case (ready_mode)
      READY_ALWAYS: tri_ready = 1'b1;
      READY_RANDOM: tri_ready = r_core.chance(ready_percent);
      READY_STALL:  tri_ready = 1'b0;
      default:      tri_ready = (ready_budget > 0);
    endcase

    cfg_load = 1'b0;
    cfg_data = 41'(noise(r_core));
    if (cfg_request && cfg_ready === 1'b1 && !in_reset && !model.pending && !load_taken_prev) begin
      cfg_load    = 1'b1;
      cfg_data    = cfg_request_value;
      cfg_request = 1'b0;
    end

    cnt_sel = (forced_sel >= 0) ? 3'(forced_sel) : 3'(r_core.range(0, 7));
  endfunction

  // ==========================================================================
  // Scan shift
  // ==========================================================================

  // The chain ends in a lockup latch that is open while scan_clk is low, so
  // scan_out holds from the rising edge to the falling edge.
  function automatic void scan_sample();
    shifted_in.push_back(scan_in);
    shifted_out.push_back(scan_out);
    scan_held       = scan_out;
    scan_next       = r.chance(50);
    scan_drive_high = r.chance(50);
  endfunction

  function automatic void scan_check_held(string when);
    scan_checks++;
    if (scan_out !== scan_held)
      fail($sformatf("scan_out moved %s the high phase of scan_clk (%b, held %b)", when,
                     scan_out, scan_held));
  endfunction

  // A chain of n flip-flops gives each bit n cycles after it went in, and
  // inverted if an odd number of its stages invert.
  function automatic bit scan_fits(int n, bit inverted, int from, int upto);
    for (int k = from; k < upto; k++)
      if (shifted_out[k] !== (shifted_in[k - n] ^ inverted)) return 0;
    return 1;
  endfunction

  // Shift mode with clk_sc and clk_core stopped low: the chain length is the
  // only one that explains the last SCAN_WINDOW bits, and it must then
  // explain every bit that has had time to pass.
  task automatic scan_shift();
    int cycles, tried;
    stop_clock(1);
    stop_clock(0);
    rst_sc_n   = 1'b1;
    rst_core_n = 1'b1;
    @(negedge scan_clk);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    shifted_in.delete();
    shifted_out.delete();
    scan_length = -1;
    tried       = 0;
    shifting    = 1'b1;
    cycles      = SCAN_FIRST;
    while (scan_length < 0 && cycles <= SCAN_LONGEST + SCAN_BLOCK) begin
      while (shifted_out.size() < cycles) @(negedge scan_clk);
      for (int n = tried; n <= cycles - SCAN_WINDOW && scan_length < 0; n++)
        for (int inverted = 0; inverted < 2 && scan_length < 0; inverted++)
          if (scan_fits(n, inverted, cycles - SCAN_WINDOW, cycles)) begin
            scan_length   = n;
            scan_inverted = inverted;
          end
      tried  = cycles - SCAN_WINDOW + 1;
      cycles = cycles + SCAN_BLOCK;
    end
    @(negedge scan_clk);
    shifting = 1'b0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    rst_sc_n   = 1'b0;
    rst_core_n = 1'b0;

    if (scan_length < 0) begin
      fail($sformatf("scan_out follows scan_in through no chain of up to %0d flip-flops",
                     SCAN_LONGEST));
    end else begin
      if (!scan_fits(scan_length, scan_inverted, scan_length, shifted_out.size()))
        fail($sformatf("scan_out strays from a chain of %0d flip-flops", scan_length));
      $display("[%0t] scan shift: %0d cycles, a chain of %0d flip-flops, inverted %0d, %0d checks of the held output",
               $realtime, shifted_out.size(), scan_length, scan_inverted, scan_checks);
    end
    start_clock(1);
    start_clock(0);
  endtask

  // ==========================================================================
  // Bench tasks
  // ==========================================================================

  task automatic sc_cycles(int n);
    repeat (n) @(posedge clk_sc);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic set_periods(realtime sc, realtime core);
    sc_period   = sc;
    core_period = core;
    if (sc > sc_period_max) sc_period_max = sc;
    if (core > core_period_max) core_period_max = core;
  endtask

  task automatic wait_link_drained();
    int n;
    n = 0;
    while ((link_q.size() > 0 || offering) && n < 40 * LIVE_CYCLES) begin
      @(posedge clk_sc);
      n++;
    end
    if (link_q.size() > 0 || offering) fail("link beats were not taken");
  endtask

  task automatic wait_records_drained();
    int n;
    n = 0;
    while (!model.idle() && n < 40 * LIVE_CYCLES) begin
      @(posedge clk_core);
      n++;
    end
    if (!model.idle())
      fail($sformatf("%0d expected records did not leave the lane", model.pending_records()));
  endtask

  // Drains the lane and compares all six counters exactly.
  task automatic settle();
    logic [31:0] seen[COUNTERS];
    int          mode;
    mode = ready_mode;
    wait_link_drained();
    if (ready_mode != READY_ALWAYS && ready_mode != READY_RANDOM) ready_mode = READY_ALWAYS;
    wait_records_drained();
    #(lag_ns() + PIPE_SC * sc_period_max);
    for (int sel = 0; sel < 8; sel++) begin
      forced_sel = sel;
      core_cycles(2);
      if (cnt_seen_sel != sel) fail("counter read came from the wrong cnt_sel");
      if (sel < COUNTERS) seen[sel] = cnt_seen;
    end
    forced_sel = -1;
    void'(model.counts_match(seen, need_slack ? -3 : 0, need_slack ? 2 * RESET_EDGES : 0));
    need_slack      = 1'b0;
    cnt_check_en    = 1'b1;
    sc_period_max   = sc_period;
    core_period_max = core_period;
    ready_mode      = mode;
  endtask

  // Loads a configuration once cfg_ready allows and waits until it is across.
  task automatic load_config(config_t cfg);
    int n;
    cfg_request_value = cfg;
    cfg_request       = 1'b1;
    n = 0;
    while (cfg_request && n < LIVE_CYCLES) begin
      @(posedge clk_core);
      n++;
    end
    if (cfg_request) begin
      fail("cfg_ready did not allow a load");
      cfg_request = 1'b0;
      return;
    end
    n = 0;
    while (model.pending && n < LIVE_CYCLES) begin
      @(posedge clk_core);
      n++;
    end
    if (model.pending) fail("cfg_ready did not rise again after cfg_load");
  endtask

  // Loads a configuration from the idle link and waits until it applies.
  task automatic quiet_config(config_t cfg);
    wait_link_drained();
    load_config(cfg);
  endtask

  function automatic config_t random_config();
    return make_config(r.range(0, 3), r.chance(50), r.chance(60), r.chance(70), r.range(0, 3),
                       r.range(0, 3), r.word());
  endfunction

  function automatic config_t open_config();
    return make_config(0, 0, 0, 0, r.range(0, 3), 0, 32'h88);
  endfunction

  task automatic random_batches(int batches, int max_len, int error_percent);
    for (int i = 0; i < batches; i++) begin
      if (r.chance(error_percent)) push_error_batch(link_q, gen, r.range(0, 7), SHAPE_MIXED);
      else push_batch(link_q, gen, r.range(1, max_len), SHAPE_MIXED);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic stop_clock(bit sc);
    int n;
    n = 0;
    // a frozen batch-start offer would be taken in the undecided cycles
    if (sc) while (offering && offered.first && offered.last && n < LIVE_CYCLES) begin
      @(posedge clk_sc);
      n++;
    end
    if (sc) begin
      sc_stop = 1'b1;
      wait (sc_stopped);
    end else begin
      core_stop = 1'b1;
      wait (core_stopped);
    end
  endtask

  task automatic start_clock(bit sc);
    if (sc) sc_stop = 1'b0;
    else core_stop = 1'b0;
  endtask

  task automatic wait_edges(longint sc_from, longint core_from, int n, bit use_sc, bit use_core);
    if (use_sc) wait (sc_edges >= sc_from + n);
    if (use_core) wait (core_edges >= core_from + n);
  endtask

  // Pulses rst_sc_n, rst_core_n or both. stop = 1 stops clk_sc and stop = 2
  // stops clk_core around the pulse, which is then given pulses times. With
  // both ports, fall and rise choose which moves first (0 together, 1
  // rst_sc_n, 2 rst_core_n, -1 at random), lag is the number of edges
  // between the falls, and bounce releases and reasserts one port while the
  // other stays low. Beats taken before the reset has surely reached the
  // input side are left out of the model, so the link never offers a batch
  // start then.
  task automatic reset_pulse(bit do_sc, bit do_core, int stop, int hold_cycles, bit first,
                             int pulses = 1, int fall = 0, int lag = 0, int rise = -1,
                             bit bounce = 0);
    longint sc0, core0;
    int     n, stale_mark;
    bit     core_only, sc_first, sc_bounce;
    core_only = do_core && !do_sc;

    if (!first) begin
      if (stop == 1) stop_clock(1);
      if (stop == 2) stop_clock(0);
      n = 0;
      do begin
        #(r.range(3, 97) * 0.01 * (stop == 1 ? core_period : sc_period));
        n++;
      end while (offering && offered.first && offered.last && stop != 1 && n < 1000);
    end

    if (model.verbose)
      $display("[%0t] reset%s%s, stop %0d, pulses %0d, fall %0d, lag %0d, rise %0d, bounce %0d, clk_sc %0.3f ns, clk_core %0.3f ns",
               $realtime, do_sc ? " rst_sc_n" : "", do_core ? " rst_core_n" : "", stop, pulses,
               fall, lag, rise, bounce, sc_period, core_period);
    treset_quiet    = !in_reset && tri_reset === 1'b0;
    in_reset        = 1'b1;
    port_released   = 1'b0;
    seen_treset     = 1'b0;
    treset_fell     = 1'b0;
    link_hold_start = 1'b1;
    cnt_check_en    = 1'b0;
    model.reset_begin();
    if (do_sc) model.restart_counts(1);
    else need_slack = 1'b1;
    if (do_core) model.config_resend(do_sc ? CONFIG_RESET : model.committed, CONFIG_RESET);
    else model.config_resend(CONFIG_RESET, model.loaded);
    if (do_sc && do_core && fall > 0 && stop == 0) begin
      sc_first = (fall == 1);
      set_resets(sc_first, 1'b0, !sc_first, 1'b0);
      if (sc_first) sc_cycles(lag);
      else core_cycles(lag);
      set_resets(!sc_first, 1'b0, sc_first, 1'b0);
    end else begin
      set_resets(do_sc, 1'b0, do_core, 1'b0);
    end
    sc0   = sc_edges;
    core0 = core_edges;

    if (stop == 1) begin
      // rst_core_n while clk_sc is stopped
      wait_edges(sc0, core0, 2 * RESET_EDGES, 0, 1);
      model.stale_q.delete();
      chk_valid_low   = 1'b1;
      chk_treset_high = 1'b1;
      chk_count_zero  = 1'b1;
      core_cycles(hold_cycles);
      #(r.range(3, 97) * 0.01 * core_period);
      set_resets(0, 1'b0, 1, 1'b1);
      port_released  = 1'b1;
      chk_count_zero = 1'b0;
      chk_first_core = 1'b1;
      // the clk_sc side has not acknowledged, so the lane stays in reset
      core_cycles(40);
      for (int p = 1; p < pulses; p++) begin
        #(r.range(3, 97) * 0.01 * core_period);
        set_resets(0, 1'b0, 1, 1'b0);
        core_cycles(r.range(1, 2 * RESET_EDGES));
        #(r.range(3, 97) * 0.01 * core_period);
        set_resets(0, 1'b0, 1, 1'b1);
        chk_first_core = 1'b1;
        core_cycles(r.range(1, 40));
      end
      chk_valid_low   = 1'b0;
      chk_treset_high = 1'b0;
      link_pause      = 1'b1;
      start_clock(1);
      wait_edges(sc_edges, core0, 2 * RESET_EDGES, 1, 0);
      model.reset_realign();
      link_hold_start = 1'b0;
      link_pause      = 1'b0;
      stale_mark      = model.stale_seen;
    end else if (stop == 2) begin
      // rst_sc_n while clk_core is stopped
      wait_edges(sc0, core0, 2 * RESET_EDGES, 1, 0);
      model.reset_realign();
      link_hold_start = 1'b0;
      chk_ready_low   = 1'b1;
      sc_cycles(hold_cycles);
      #(r.range(3, 97) * 0.01 * sc_period);
      set_resets(1, 1'b1, 0, 1'b0);
      port_released = 1'b1;
      // the clk_core side has not acknowledged, so vtx_ready stays low
      sc_cycles(40);
      for (int p = 1; p < pulses; p++) begin
        #(r.range(3, 97) * 0.01 * sc_period);
        set_resets(1, 1'b0, 0, 1'b0);
        sc_cycles(r.range(1, 2 * RESET_EDGES));
        #(r.range(3, 97) * 0.01 * sc_period);
        set_resets(1, 1'b1, 0, 1'b0);
        sc_cycles(r.range(1, 40));
      end
      chk_ready_low = 1'b0;
      start_clock(0);
      stale_mark = model.stale_seen;
      core_cycles(RESET_EDGES);
      stale_mark = model.stale_seen;
    end else begin
      wait_edges(sc0, core0, RESET_EDGES, 1, 1);
      wait_edges(sc_edges, core_edges, RESET_EDGES, 1, 1);
      if (first) armed = 1'b1;
      model.reset_realign();
      link_hold_start = 1'b0;
      stale_mark      = model.stale_seen;
      if (do_core) model.stale_q.delete();
      chk_ready_low   = 1'b1;
      chk_valid_low   = do_core;
      chk_treset_high = 1'b1;
      chk_count_zero  = do_core;
      if (sc_period > core_period) sc_cycles(hold_cycles);
      else core_cycles(hold_cycles);
      // one port leaves reset for a few edges and goes back while the other stays low
      if (do_sc && do_core && bounce) begin
        sc_bounce = r.chance(50);
        #(r.range(3, 97) * 0.01 * max_period());
        set_resets(sc_bounce, 1'b1, !sc_bounce, 1'b1);
        if (sc_bounce) sc_cycles(r.range(0, 2 * LEAVE_EDGE));
        else core_cycles(r.range(0, 2 * LEAVE_EDGE));
        #(r.range(3, 97) * 0.01 * max_period());
        set_resets(sc_bounce, 1'b0, !sc_bounce, 1'b0);
        if (sc_period > core_period) sc_cycles(r.range(1, hold_cycles));
        else core_cycles(r.range(1, hold_cycles));
      end
      #(r.range(3, 97) * 0.01 * max_period());
      // with both asserted, either may end first
      if (do_sc && do_core && (rise < 0 ? r.chance(60) : rise > 0)) begin
        if (rise < 0 ? r.chance(50) : rise == 1) set_resets(1, 1'b1, 0, 1'b0);
        else set_resets(0, 1'b0, 1, 1'b1);
        #(r.range(0, 24) * 0.5 * max_period() + 0.013);
      end
      set_resets(do_sc, 1'b1, do_core, 1'b1);
      port_released   = 1'b1;
      chk_ready_low   = 1'b0;
      chk_valid_low   = 1'b0;
      chk_treset_high = 1'b0;
      chk_count_zero  = 1'b0;
      chk_first_core  = do_core;
    end

    // the lane leaves reset once both sides have acknowledged
    n = 0;
    while (!treset_fell && n < LIVE_CYCLES) begin
      @(posedge clk_core);
      n++;
    end
    if (!seen_treset) fail("tri_reset never rose for the reset");
    else if (!treset_fell) fail("tri_reset did not fall after the reset");
    if (!core_only && model.stale_seen - stale_mark > 2)
      fail($sformatf("%0d queued records left the lane while its crossing was in reset",
                     model.stale_seen - stale_mark));
    model.reset_complete();
    in_reset = 1'b0;
    resets_done++;

    n = 0;
    while (vtx_ready !== 1'b1 && n < LIVE_CYCLES) begin
      @(posedge clk_sc);
      n++;
    end
    if (vtx_ready !== 1'b1) fail("vtx_ready did not rise after the reset");

    if (!need_slack) begin
      #(lag_ns() + PIPE_SC * sc_period_max);
      cnt_check_en = 1'b1;
    end
  endtask

  // Waits until k beats of the batch now at the head of the link are taken.
  task automatic wait_beats(int k);
    longint target;
    int     n;
    target = beats_accepted + k;
    n = 0;
    while (beats_accepted < target && n < 40 * LIVE_CYCLES) begin
      @(posedge clk_sc);
      n++;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    realtime per_triangle;
    longint  triangles0;
    set_periods(0.8, 0.9375);
    ready_mode        = READY_ALWAYS;
    valid_gap_percent = 0;
    for (int i = 0; i < 260; i++) push_batch(link_q, gen, r.range(4, 16), SHAPE_MIXED);
    first_accept_edge = -1;
    triangles0        = model.triangles;
    wait_link_drained();
    per_triangle = real'(last_accept_edge - first_accept_edge + 1) /
                   real'(model.triangles - triangles0);
    settle();
    $display("FIGURE lane_cycles_per_triangle %0.4f", per_triangle);
    if (per_triangle > 3.0) fail($sformatf("%0.4f clk_sc cycles per triangle", per_triangle));
  endtask

  task automatic test_random();
    realtime base, ratio;
    for (int phase = 0; phase < 12; phase++) begin
      base  = 0.5 + r.range(0, 250) * 0.01;
      ratio = 1.2 + r.range(0, 280) * 0.01;
      if (phase % 2 == 0) set_periods(base / ratio < 0.3 ? 0.3 : base / ratio, base);
      else set_periods(base, base / ratio < 0.3 ? 0.3 : base / ratio);
      $display("[%0t] phase %0d: clk_sc %0.3f ns, clk_core %0.3f ns", $realtime, phase,
               sc_period, core_period);
      quiet_config(random_config());
      valid_gap_percent = r.range(0, 60);
      ready_mode        = READY_RANDOM;
      ready_percent     = r.range(15, 100);
      for (int k = 0; k < 8; k++) begin
        random_batches(r.range(3, 8), 8, 10);
        if (r.chance(50)) begin
          wait_beats(r.range(1, 40));
          load_config(random_config());
        end
        if (r.chance(30)) begin
          ready_mode = READY_STALL;
          core_cycles(r.range(10, 60));
          ready_mode = READY_RANDOM;
        end
      end
      settle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cull cases
  // ---------------------------------------------------------------------------

  function automatic beat_t at(longint x, longint y, logic [23:0] z, logic [5:0] clip);
    beat_t b;
    b      = '0;
    b.x    = 24'(x);
    b.y    = 24'(y);
    b.z    = z;
    b.clip = clip;
    b.id   = r.word();
    return b;
  endfunction

  function automatic void push_triangle(beat_t v0, beat_t v1, beat_t v2, bit swap);
    push_batch_of(swap ? v0 : v0, swap ? v2 : v1, swap ? v1 : v2);
  endfunction

  function automatic void push_batch_of(beat_t v0, beat_t v1, beat_t v2);
    link_q.push_back(flagged(v0, 1, 1));
    link_q.push_back(flagged(v1, 0, 0));
    link_q.push_back(flagged(v2, 0, 1));
  endfunction

  // Triangles about each sample of pixel (px, py): a vertex on the sample,
  // an edge through it, a box side on it, and each moved off by one unit.
  function automatic void push_sample_cases(config_t cfg, longint px, longint py);
    int     samples;
    longint sx, sy;
    samples = (cfg[8:7] == 0) ? 1 : (cfg[8:7] == 1) ? 2 : 4;
    for (int i = 0; i < samples; i++) begin
      sx = 256 * px + 16 * longint'(cfg[9 + 8*i +: 4]);
      sy = 256 * py + 16 * longint'(cfg[13 + 8*i +: 4]);
      for (int swap = 0; swap < 2; swap++) begin
        for (int d = 0; d < 2; d++) begin
          push_triangle(at(sx + d, sy, 24'h000100, 0), at(sx + 40, sy, 24'h000200, 0),
                        at(sx + d, sy + 40, 24'h000300, 0), swap);
          push_triangle(at(sx - 32, sy + d, 24'h7F0000, 0), at(sx + 32, sy + d, 24'hFFFFFF, 0),
                        at(sx, sy + 32, 24'h800000, 0), swap);
          push_triangle(at(sx - 40, sy - 40, 0, 0), at(sx + 40 - d, sy - 40, 0, 0),
                        at(sx - 40, sy + 40 - d, 0, 0), swap);
          push_triangle(at(sx - 7, sy - 5 - d, 24'h123456, 0), at(sx + 9, sy - 5 - d, 0, 0),
                        at(sx + 1, sy - 1 - d, 24'h654321, 0), swap);
          push_triangle(at(sx - 300, sy - 3 + d, 0, 0), at(sx + 300, sy - 3 + d, 0, 0),
                        at(sx, sy - 1 + d, 0, 0), swap);
        end
        // two pixels wide, only the far pixel's sample inside
        push_triangle(at(sx + 256, sy - 20, 5, 0), at(sx + 300, sy + 20, 6, 0),
                      at(sx + 200, sy + 20, 7, 0), swap);
      end
    end
  endfunction

  task automatic test_cull();
    config_t cfg;
    logic [31:0] patterns[5];
    patterns[0] = 32'h0000_0088;
    patterns[1] = 32'hF0_0F_FF_00;
    patterns[2] = 32'h26_A6_62_E2;
    patterns[3] = 32'h5C_C5_3A_A3;
    patterns[4] = r.word();
    ready_mode        = READY_RANDOM;
    ready_percent     = 70;
    valid_gap_percent = 10;

    // clip and facing: every cull mode and winding
    for (int mode = 0; mode < 4; mode++)
      for (int cw = 0; cw < 2; cw++)
        for (int clip = 0; clip < 2; clip++) begin
          quiet_config(make_config(mode, cw, clip, r.chance(50), r.range(0, 3), r.range(0, 3),
                                   patterns[r.range(0, 4)]));
          gen.clip_percent = 40;
          for (int k = 0; k < 8; k++) begin
            push_batch(link_q, gen, r.range(2, 6), SHAPE_LARGE);
            push_batch(link_q, gen, r.range(1, 4), SHAPE_DEGENERATE);
            push_batch(link_q, gen, r.range(1, 4), SHAPE_MIXED);
          end
          settle();
        end
    gen.clip_percent = 15;

    // coverage: every sample count, the exact test and the box test
    for (int samples = 0; samples < 4; samples++)
      for (int p = 0; p < 5; p++) begin
        cfg = make_config(0, r.chance(50), 0, 1, r.range(0, 3), samples, patterns[p]);
        quiet_config(cfg);
        push_sample_cases(cfg, r.range(-40, 40), r.range(-40, 40));
        for (int k = 0; k < 6; k++) begin
          push_batch(link_q, gen, r.range(2, 6), SHAPE_PIXEL);
          push_batch(link_q, gen, r.range(2, 6), SHAPE_SMALL);
          push_batch(link_q, gen, r.range(2, 6), SHAPE_SLIVER);
        end
        settle();
      end

    // tile box clamp and depth at every tile size
    for (int size = 0; size < 4; size++) begin
      quiet_config(make_config(0, 0, 0, 0, size, 0, 32'h88));
      for (int k = 0; k < 4; k++) begin
        push_batch(link_q, gen, r.range(2, 6), SHAPE_EXTREME);
        push_batch(link_q, gen, r.range(2, 6), SHAPE_LARGE);
      end
      settle();
    end

    // the reset configuration and a mix
    for (int k = 0; k < 4; k++) begin
      quiet_config(k == 0 ? CONFIG_RESET : random_config());
      random_batches(6, 6, 0);
      settle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Flag errors and counters
  // ---------------------------------------------------------------------------

  task automatic test_flags();
    ready_mode        = READY_RANDOM;
    ready_percent     = 80;
    valid_gap_percent = 20;
    quiet_config(make_config(1, 0, 1, 1, 1, 2, 32'h26A662E2));
    for (int round = 0; round < 12; round++) begin
      for (int rule = 0; rule < 8; rule++) begin
        push_error_batch(link_q, gen, rule, SHAPE_MIXED);
        push_batch(link_q, gen, r.range(1, 4), SHAPE_MIXED);
      end
      settle();
    end
    push_soup(link_q, gen, 400);
    push_batch(link_q, gen, 3, SHAPE_MIXED);
    settle();
    valid_gap_percent = 0;
    ready_mode        = READY_ALWAYS;
    push_soup(link_q, gen, 300);
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration in mid-traffic
  // ---------------------------------------------------------------------------

  function automatic config_t contrast_config(int k);
    case (k % 4)
      0:       return make_config(3, 0, 0, 0, 2, 0, 32'h88);
      1:       return make_config(0, 0, 0, 0, 1, 0, 32'h88);
      2:       return make_config(1, 1, 1, 1, 3, 3, r.word());
      default: return random_config();
    endcase
  endfunction

  // The batch start is taken before cfg_load and the rest of the batch after
  // cfg_ready has risen again, so the whole batch must use the old copy. With
  // fill > 0 a stalled tri_ready first backs the lane up, so that the batch
  // start may wait inside the lane while the new copy arrives.
  task automatic config_during_batch(config_t old_cfg, config_t new_cfg, int fill);
    beat_t held_beats[$];
    int    n;
    quiet_config(old_cfg);
    if (fill > 0) begin
      ready_mode = READY_STALL;
      push_batch(link_q, gen, fill, SHAPE_LARGE);
    end
    push_batch(held_beats, gen, r.range(3, 5), SHAPE_LARGE);
    repeat (r.range(1, 6)) link_q.push_back(held_beats.pop_front());
    n = 0;
    while ((link_q.size() > 0 || offering) && n < 60) begin
      @(posedge clk_sc);
      n = (vtx_ready === 1'b0) ? n + 1 : 0;
    end
    if (r.chance(50)) sc_cycles(r.range(0, 8));
    load_config(new_cfg);
    core_cycles(r.range(0, 20));
    // the rest of the batch may also wait inside the stalled lane
    if (fill > 0 && r.chance(50)) begin
      while (held_beats.size() > 0) link_q.push_back(held_beats.pop_front());
      sc_cycles(r.range(10, 40));
      if (r.chance(50)) load_config(random_config());
      core_cycles(r.range(0, 20));
    end
    ready_mode = READY_RANDOM;
    while (held_beats.size() > 0) link_q.push_back(held_beats.pop_front());
    push_batch(link_q, gen, r.range(1, 3), SHAPE_LARGE);
    settle();
  endtask

  // cfg_load lands in the cycles right after a batch start is taken, while
  // the rest of the batch follows at full rate.
  task automatic config_at_start(config_t old_cfg, config_t new_cfg);
    int n;
    quiet_config(old_cfg);
    ready_mode        = READY_RANDOM;
    cfg_request_value = new_cfg;
    load_on_start     = 1'b1;
    push_batch(link_q, gen, r.range(1, 4), SHAPE_LARGE);
    push_batch(link_q, gen, r.range(1, 4), SHAPE_LARGE);
    n = 0;
    while ((load_on_start || cfg_request || model.pending) && n < LIVE_CYCLES) begin
      @(posedge clk_core);
      n++;
    end
    if (load_on_start || cfg_request || model.pending) fail("configuration load at a batch start did not complete");
    load_on_start = 1'b0;
    settle();
  endtask

  task automatic test_config();
    ready_mode        = READY_RANDOM;
    ready_percent     = 85;
    valid_gap_percent = 5;
    gen.no_degenerate = 1;
    for (int round = 0; round < 20; round++) begin
      for (int k = 0; k < 3; k++) begin
        for (int b = 0; b < 12; b++) push_batch(link_q, gen, r.range(1, 3), SHAPE_LARGE);
        wait_beats(r.range(2, 30));
        load_config(contrast_config(r.range(0, 7)));
      end
      settle();
    end

    // loads while the lane is backed up by a stalled tri_ready
    gen.no_degenerate = 0;
    for (int k = 0; k < 40; k++) begin
      ready_mode = READY_RANDOM;
      ready_percent = r.range(20, 90);
      for (int b = 0; b < 6; b++) push_batch(link_q, gen, r.range(1, 2), SHAPE_MIXED);
      wait_beats(r.range(1, 12));
      if (r.chance(60)) begin
        ready_mode = READY_STALL;
        load_config(k % 3 == 0 ? random_config() : contrast_config(k));
        core_cycles(r.range(5, 40));
        ready_mode = READY_RANDOM;
      end else begin
        load_config(random_config());
      end
      if (k % 10 == 9) settle();
    end
    settle();
    gen.no_degenerate = 1;

    // written during a batch
    for (int k = 0; k < 4; k++) begin
      if (k % 2 == 0) config_during_batch(contrast_config(1), contrast_config(0), 0);
      else config_during_batch(contrast_config(0), contrast_config(1), 0);
    end
    for (int k = 0; k < 16; k++) begin
      valid_gap_percent = (k % 4) * 15;
      config_at_start(contrast_config(1), contrast_config(k % 2 ? 0 : 2));
    end
    valid_gap_percent = 5;
    for (int k = 0; k < 24; k++)
      config_during_batch(contrast_config(1), contrast_config(k % 2 ? 0 : 2),
                          r.range(OUT_QUEUE_DEPTH / 2, 2 * OUT_QUEUE_DEPTH));

    // a reset of the crossings resends the held configuration
    quiet_config(make_config(0, 0, 0, 0, 1, 0, 32'h88));
    settle();
    for (int b = 0; b < 6; b++) push_batch(link_q, gen, r.range(2, 4), SHAPE_LARGE);
    wait_beats(r.range(3, 12));
    reset_pulse(1, 0, 0, r.range(4, 12), 0);
    for (int b = 0; b < 6; b++) push_batch(link_q, gen, r.range(1, 4), SHAPE_LARGE);
    settle();

    // rst_core_n returns the held copy to its reset value
    quiet_config(make_config(0, 0, 0, 0, 3, 0, 32'h88));
    for (int b = 0; b < 6; b++) push_batch(link_q, gen, r.range(2, 4), SHAPE_MIXED);
    wait_beats(r.range(3, 12));
    reset_pulse(0, 1, 0, r.range(4, 12), 0);
    for (int b = 0; b < 6; b++) push_batch(link_q, gen, r.range(1, 4), SHAPE_MIXED);
    settle();
    load_config(make_config(2, 1, 0, 1, 0, 1, r.word()));
    for (int b = 0; b < 6; b++) push_batch(link_q, gen, r.range(1, 4), SHAPE_MIXED);
    settle();
    gen.no_degenerate = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Output queue full and empty
  // ---------------------------------------------------------------------------

  task automatic fill_and_drain(int rounds);
    int n, held;
    for (int k = 0; k < rounds; k++) begin
      ready_mode = READY_STALL;
      push_batch(link_q, gen, OUT_QUEUE_DEPTH + 12 + r.range(0, 8), SHAPE_LARGE);
      n = 0;
      while (n < 20 * LIVE_CYCLES) begin
        @(posedge clk_sc);
        n++;
        if (vtx_ready === 1'b0 && offering) break;
      end
      sc_cycles(24);
      core_cycles(8);
      held = model.pending_records();
      if (vtx_ready !== 1'b0) fail("vtx_ready did not fall with the output queue full");
      else if (held < OUT_QUEUE_DEPTH)
        fail($sformatf("the lane stalled holding %0d records", held));

      // drain part of it, stall again, then drain to empty
      ready_budget = r.range(1, OUT_QUEUE_DEPTH + 2);
      ready_mode   = READY_COUNT;
      n = 0;
      while (ready_budget > 0 && n < LIVE_CYCLES) begin
        @(posedge clk_core);
        n++;
      end
      ready_mode = READY_STALL;
      sc_cycles(30);
      core_cycles(10);
      ready_mode = (k % 2) ? READY_ALWAYS : READY_RANDOM;
      wait_link_drained();
      wait_records_drained();
      ready_mode = READY_ALWAYS;
      core_cycles(r.range(0, 5));
    end
  endtask

  task automatic test_queue();
    gen.no_degenerate = 1;
    ready_percent     = 60;
    valid_gap_percent = 0;
    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0:       set_periods(0.8, 0.9375);
        1:       set_periods(0.4, 2.1);
        default: set_periods(2.3, 0.5);
      endcase
      quiet_config(open_config());
      settle();
      fill_and_drain(phase == 0 ? 18 : 8);
      // single records through an empty queue at every pointer position
      ready_mode = READY_ALWAYS;
      for (int k = 0; k < 18; k++) begin
        push_batch(link_q, gen, 1, SHAPE_LARGE);
        wait_link_drained();
        wait_records_drained();
        sc_cycles(r.range(0, 12));
      end
      settle();
    end
    gen.no_degenerate = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic reset_rounds(bit do_sc, bit do_core, int rounds);
    for (int k = 0; k < rounds; k++) begin
      case (do_sc && do_core ? 3 + k % 2 : k % 3)
        0: set_periods(0.8, 0.9375);
        3: set_periods(0.6, 2.3);
        1: set_periods(0.5 + r.range(0, 100) * 0.01, 0.5 + r.range(0, 300) * 0.01);
        default: set_periods(0.5 + r.range(0, 300) * 0.01, 0.5 + r.range(0, 100) * 0.01);
      endcase
      quiet_config(random_config());
      ready_mode        = READY_RANDOM;
      ready_percent     = r.range(40, 100);
      valid_gap_percent = r.range(0, 30);
      if (k % 2 == 0) begin
        // in mid-batch
        push_batch(link_q, gen, 12, SHAPE_MIXED);
        random_batches(3, 5, 0);
        wait_beats(r.range(2, 30));
      end else begin
        // between batches
        random_batches(3, 5, 0);
        wait_link_drained();
        sc_cycles(r.range(0, 6));
      end
      // with both ports, every order of the falls and of the rises in turn
      if (do_sc && do_core)
        reset_pulse(1, 1, 0, r.range(2 * RESET_EDGES, 40), 0, 1, k % 3, r.range(0, 8),
                    (k / 3) % 3, k % 4 == 3);
      else
        reset_pulse(do_sc, do_core, 0, r.range(2 * RESET_EDGES, 40), 0);
      random_batches(4, 5, 0);
      settle();
    end
  endtask

  task automatic test_reset_sc();
    reset_rounds(1, 0, 16);
  endtask

  task automatic test_reset_core();
    reset_rounds(0, 1, 16);
    reset_rounds(1, 1, 9);
  endtask

  // A reset of one domain while the other clock is stopped, once or several
  // times, must keep the lane in reset until the stopped side runs, and must
  // not leave the queue pointers apart: no record is lost or invented
  // afterwards.
  task automatic test_r7();
    int fill;
    gen.no_degenerate = 1;
    for (int k = 0; k < 16; k++) begin
      set_periods(k < 4 ? 0.8 : 0.5 + r.range(0, 150) * 0.01,
                  k < 4 ? 0.9375 : 0.5 + r.range(0, 150) * 0.01);
      quiet_config(open_config());
      valid_gap_percent = r.range(0, 20);
      // move the pointers on and leave 0 to full records queued
      fill = (k * 3) % (OUT_QUEUE_DEPTH + 3);
      ready_mode = READY_ALWAYS;
      push_batch(link_q, gen, r.range(1, 9), SHAPE_LARGE);
      wait_link_drained();
      wait_records_drained();
      ready_mode = READY_STALL;
      push_batch(link_q, gen, fill + 2, SHAPE_LARGE);
      wait_beats(3 * fill + r.range(0, 2));
      sc_cycles(8);
      reset_pulse(k % 2 == 0, k % 2 == 1, (k % 2 == 0) ? 2 : 1, r.range(2 * RESET_EDGES, 30), 0,
                  1 + (k / 2) % 3);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      push_batch(link_q, gen, OUT_QUEUE_DEPTH + 5, SHAPE_LARGE);
      random_batches(3, 4, 0);
      settle();
    end
    gen.no_degenerate = 0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    realtime limit;
    #1;
    limit = watchdog_ns;
    #(limit);
    $display("[%0t] ERROR watchdog: test %s did not finish", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    longint unsigned s;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    s     = longint'(seed);
    r      = new(s);
    r_link = new(s + 1000);
    r_core = new(s + 2000);
    gen   = new(r);
    model = new();
    model.verbose = $test$plusargs("verbose");
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      default:    watchdog_ns = 400000.0;
    endcase
    $display("test %s seed %0d", test_name, seed);

    // shift mode straight after power-up, which the first reset must undo
    if (test_name == "r7") scan_shift();

    // power-on reset with both clocks at their stated periods
    reset_pulse(1, 1, 0, 10, 1);

    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "cull":       test_cull();
      "flags":      test_flags();
      "config":     test_config();
      "queue":      test_queue();
      "reset_sc":   test_reset_sc();
      "reset_core": test_reset_core();
      "r7":         test_r7();
      default:      fail($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

  task automatic finish_bench();
    $display("beats %0d, triangles %0d, records %0d (kinds %0d %0d %0d %0d), stale %0d",
             beats_accepted, model.triangles, model.records_seen, model.kind_hits[0],
             model.kind_hits[1], model.kind_hits[2], model.kind_hits[3], model.stale_seen);
    $display("culled clip %0d, facing %0d, coverage %0d, survivors %0d",
             model.outcome_hits[CULLED_CLIP], model.outcome_hits[CULLED_FACING],
             model.outcome_hits[CULLED_COVERAGE], model.outcome_hits[SURVIVORS]);
    $display("loads %0d, resets %0d, counter samples %0d, reset edge samples %0d, errors %0d, %0.1f us",
             loads, resets_done, cnt_samples, edge_checks, model.errors, $realtime / 1000.0);
    if (model.records_seen == 0 || cnt_samples == 0)
      fail("the run checked no record or no counter sample");
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
