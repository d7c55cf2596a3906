// ============================================================================
// vcp_lane_stim_pkg.sv  Random triangles and link streams
// ============================================================================

package vcp_lane_stim_pkg;

  import vcp_lane_ref_pkg::*;

  // ==========================================================================
  // Generator
  // ==========================================================================

  // xorshift64*, so that a seed gives the same stream in every simulator
  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int lo, int hi);
      longint unsigned span;
      span = longint'(hi) - longint'(lo) + 1;
      return lo + int'((next() >> 8) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] word();
      return 32'(next() >> 16);
    endfunction
  endclass

  // ==========================================================================
  // Triangles
  // ==========================================================================

  typedef enum int {
    SHAPE_LARGE,
    SHAPE_SMALL,
    SHAPE_SLIVER,
    SHAPE_DEGENERATE,
    SHAPE_EXTREME,
    SHAPE_PIXEL,
    SHAPE_MIXED
  } shape_e;

  class triangle_gen;
    rng          r;
    int          clip_percent;
    bit          no_degenerate;
    logic [31:0] next_id;

    function new(rng r);
      this.r        = r;
      clip_percent  = 15;
      no_degenerate = 0;
      next_id       = r.word();
    endfunction

    function logic [23:0] clamp24(longint v);
      if (v > 64'sh7F_FFFF) v = 64'sh7F_FFFF;
      if (v < -64'sh80_0000) v = -64'sh80_0000;
      return v[23:0];
    endfunction

    function longint snap(longint v, int grid);
      if (grid <= 1) return v;
      return (v >>> $clog2(grid)) <<< $clog2(grid);
    endfunction

    function void vertex(ref beat_t b, input longint x, input longint y);
      b       = '0;
      b.x     = clamp24(x);
      b.y     = clamp24(y);
      b.z     = r.chance(20) ? 24'(r.range(0, 255)) : 24'(r.word());
      b.id    = r.chance(30) ? r.word() : next_id;
      next_id = next_id + 1;
      b.clip  = 0;
    endfunction

    function void clip_codes(ref beat_t v[3]);
      logic [5:0] common;
      if (!r.chance(clip_percent)) return;
      for (int i = 0; i < 3; i++) v[i].clip = 6'(r.range(0, 63)) & 6'(r.range(0, 63));
      if (r.chance(50)) begin
        common = 6'(1 << r.range(0, 5));
        for (int i = 0; i < 3; i++) v[i].clip |= common;
      end
    endfunction

    function longint area(beat_t v[3]);
      longint x0, y0, x1, y1, x2, y2;
      x0 = coord(v[0].x);  y0 = coord(v[0].y);
      x1 = coord(v[1].x);  y1 = coord(v[1].y);
      x2 = coord(v[2].x);  y2 = coord(v[2].y);
      return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0);
    endfunction

    function void shape(input shape_e kind, ref beat_t v[3]);
      longint cx, cy, span, dx, dy;
      int     grid, scale, k;
      case (kind)
        SHAPE_LARGE: begin
          scale = r.range(8, 20);
          cx = longint'(r.range(-(1 << 22), 1 << 22));
          cy = longint'(r.range(-(1 << 22), 1 << 22));
          for (int i = 0; i < 3; i++)
            vertex(v[i], cx + r.range(-(1 << scale), 1 << scale),
                   cy + r.range(-(1 << scale), 1 << scale));
        end
        SHAPE_SMALL: begin
          grid = r.chance(50) ? 16 : r.chance(50) ? 8 : 1;
          span = r.range(4, 600);
          cx = longint'(r.range(-4000, 4000)) * 256 + r.range(0, 255);
          cy = longint'(r.range(-4000, 4000)) * 256 + r.range(0, 255);
          for (int i = 0; i < 3; i++)
            vertex(v[i], snap(cx + r.range(-span, span), grid),
                   snap(cy + r.range(-span, span), grid));
        end
        SHAPE_SLIVER: begin
          grid = r.chance(50) ? 16 : 4;
          cx = longint'(r.range(-2000, 2000)) * 256 + r.range(0, 255);
          cy = longint'(r.range(-2000, 2000)) * 256 + r.range(0, 255);
          span = r.range(1, 96);
          dx   = r.range(300, 3000);
          if (r.chance(50)) begin
            vertex(v[0], snap(cx, grid), snap(cy - dx, grid));
            vertex(v[1], snap(cx + span, grid), snap(cy, grid));
            vertex(v[2], snap(cx + r.range(0, span), grid), snap(cy + dx, grid));
          end else begin
            vertex(v[0], snap(cx - dx, grid), snap(cy, grid));
            vertex(v[1], snap(cx, grid), snap(cy + span, grid));
            vertex(v[2], snap(cx + dx, grid), snap(cy + r.range(0, span), grid));
          end
        end
        SHAPE_DEGENERATE: begin
          cx = longint'(r.range(-(1 << 20), 1 << 20));
          cy = longint'(r.range(-(1 << 20), 1 << 20));
          dx = r.range(-5000, 5000);
          dy = r.range(-5000, 5000);
          k  = r.range(-3, 3);
          vertex(v[0], cx, cy);
          vertex(v[1], cx + dx, cy + dy);
          if (r.chance(30)) vertex(v[2], cx, cy);
          else vertex(v[2], cx + k * dx, cy + k * dy);
          if (r.chance(30)) begin
            beat_t t;
            t = v[0]; v[0] = v[2]; v[2] = t;
          end
        end
        SHAPE_EXTREME: begin
          for (int i = 0; i < 3; i++) begin
            case (r.range(0, 3))
              0: cx = 64'sh7F_FFFF - r.range(0, 300);
              1: cx = -64'sh80_0000 + r.range(0, 300);
              2: cx = r.range(-(1 << 23), (1 << 23) - 1);
              default: cx = r.range(-600, 600);
            endcase
            case (r.range(0, 3))
              0: cy = 64'sh7F_FFFF - r.range(0, 300);
              1: cy = -64'sh80_0000 + r.range(0, 300);
              2: cy = r.range(-(1 << 23), (1 << 23) - 1);
              default: cy = r.range(-600, 600);
            endcase
            vertex(v[i], cx, cy);
          end
        end
        SHAPE_PIXEL: begin
          // Vertices on a 16-unit grid about one pixel, so that edges and box
          // sides fall on sample positions.
          cx = longint'(r.range(-300, 300)) * 256;
          cy = longint'(r.range(-300, 300)) * 256;
          for (int i = 0; i < 3; i++)
            vertex(v[i], cx + 16 * r.range(-4, 20), cy + 16 * r.range(-4, 20));
        end
        default: begin
          case (r.range(0, 9))
            0, 1, 2: shape(SHAPE_LARGE, v);
            3, 4:    shape(SHAPE_SMALL, v);
            5:       shape(SHAPE_SLIVER, v);
            6:       shape(SHAPE_DEGENERATE, v);
            7:       shape(SHAPE_EXTREME, v);
            default: shape(SHAPE_PIXEL, v);
          endcase
          return;
        end
      endcase
      clip_codes(v);
    endfunction

    function void make(input shape_e kind, ref beat_t v[3]);
      int tries;
      tries = 0;
      do begin
        shape(kind, v);
        tries++;
      end while (no_degenerate && area(v) == 0 && tries < 50);
    endfunction
  endclass

  // ==========================================================================
  // Link streams
  // ==========================================================================

  function automatic beat_t flagged(beat_t b, bit first, bit last);
    b.first = first;
    b.last  = last;
    return b;
  endfunction

  // Appends one batch of n triangles with the flags of a correct link.
  function automatic void push_batch(ref beat_t q[$], input triangle_gen g, input int n, input shape_e kind);
    beat_t v[3];
    for (int t = 0; t < n; t++) begin
      g.make(kind, v);
      q.push_back(flagged(v[0], 1, t == 0));
      q.push_back(flagged(v[1], 0, 0));
      q.push_back(flagged(v[2], 0, t == n - 1));
    end
  endfunction

  // Appends a batch with one flag error of the given rule at a random place.
  //   0 batch start inside an open batch     4 first = 0 with no triangle started
  //   1 first vertex after one vertex        5 stray beat between batches
  //   2 first vertex after two vertices      6 last = 1 on the second vertex
  //   3 batch start after a whole triangle   7 last = 1 on the first vertex slot
  function automatic void push_error_batch(ref beat_t q[$], input triangle_gen g, input int rule,
                                           input shape_e kind);
    beat_t v[3];
    int    n, at;
    n  = g.r.range(2, 5);
    at = g.r.range(0, n - 1);
    for (int t = 0; t < n; t++) begin
      g.make(kind, v);
      if (t == at) begin
        case (rule)
          0: begin
            q.push_back(flagged(v[0], 1, t == 0));
            q.push_back(flagged(v[1], 0, 0));
            g.make(kind, v);
            q.push_back(flagged(v[0], 1, 1));
            q.push_back(flagged(v[1], 0, 0));
            q.push_back(flagged(v[2], 0, t == n - 1));
            continue;
          end
          1: begin
            q.push_back(flagged(v[0], 1, t == 0));
            g.make(kind, v);
          end
          2: begin
            q.push_back(flagged(v[0], 1, t == 0));
            q.push_back(flagged(v[1], 0, 0));
            g.make(kind, v);
          end
          3: begin
            if (t > 0) begin
              q.push_back(flagged(v[0], 1, 1));
              q.push_back(flagged(v[1], 0, 0));
              q.push_back(flagged(v[2], 0, t == n - 1));
              continue;
            end
          end
          4: begin
            if (t > 0) q.push_back(flagged(v[0], 0, g.r.chance(50)));
          end
          5: begin
            if (t == 0) begin
              case (g.r.range(0, 2))
                0:       q.push_back(flagged(v[0], 1, 0));
                1:       q.push_back(flagged(v[0], 0, 0));
                default: q.push_back(flagged(v[0], 0, 1));
              endcase
              g.make(kind, v);
            end
          end
          6: begin
            q.push_back(flagged(v[0], 1, t == 0));
            q.push_back(flagged(v[1], 0, 1));
            return;
          end
          7: begin
            if (t > 0) begin
              q.push_back(flagged(v[0], 0, 1));
              // the batch stays open; the rest of it continues below
            end
          end
          default: ;
        endcase
      end
      q.push_back(flagged(v[0], 1, t == 0));
      q.push_back(flagged(v[1], 0, 0));
      q.push_back(flagged(v[2], 0, t == n - 1));
    end
  endfunction

  // Any flags at all, with the pairs weighted towards a correct link.
  function automatic void push_soup(ref beat_t q[$], input triangle_gen g, input int beats);
    beat_t v[3];
    int    pick;
    for (int i = 0; i < beats; i++) begin
      g.make(SHAPE_MIXED, v);
      pick = g.r.range(0, 99);
      if (pick < 10)      q.push_back(flagged(v[0], 1, 1));
      else if (pick < 35) q.push_back(flagged(v[0], 1, 0));
      else if (pick < 88) q.push_back(flagged(v[0], 0, 0));
      else                q.push_back(flagged(v[0], 0, 1));
    end
  endfunction

endpackage
