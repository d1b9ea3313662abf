`timescale 1ns/1ps

package swp_ref_pkg;

  localparam longint TICK_MOD = 64'd1 << 26;
  localparam longint TICK_HALF = 64'd1 << 25;
  localparam longint SWEEP_FROM = 64'd1 << 24;

  localparam int CNT_FORWARDED = 0;
  localparam int CNT_DUPLICATES = 1;
  localparam int CNT_INVALID = 2;
  localparam int CNT_POLICED = 3;
  localparam int CNT_UNKNOWN_VL = 4;
  localparam int CNT_NOT_STORED = 5;
  localparam int CNT_TX_FRAMES = 6;
  localparam int CNT_SYNC_FRAMES = 7;
  localparam int NUM_COUNTERS = 8;
  localparam int OUTCOME_IGNORED = -1;

  localparam int CLASS_BE = 0;
  localparam int CLASS_RC = 1;
  localparam int CLASS_TT = 2;

  localparam int ETHERTYPE_DATA = 16'h88B5;
  localparam int ETHERTYPE_PCF = 16'h891D;

  // cycles from a copy's last byte on the pins to its decision leaving the slice, plus the top's enqueue
  localparam int DECISION_DELAY = 8;
  // frames of different sources decided this close may be enqueued in either order
  localparam int ORDER_TOLERANCE = 48;

  function automatic string counter_name(int index);
    case (index)
      CNT_FORWARDED: return "FORWARDED";
      CNT_DUPLICATES: return "DUPLICATES";
      CNT_INVALID: return "INVALID";
      CNT_POLICED: return "POLICED";
      CNT_UNKNOWN_VL: return "UNKNOWN_VL";
      CNT_NOT_STORED: return "NOT_STORED";
      CNT_TX_FRAMES: return "TX_FRAMES";
      CNT_SYNC_FRAMES: return "SYNC_FRAMES";
      default: return "IGNORED";
    endcase
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && (a < 0)) q = q - 1;
    return q;
  endfunction

  function automatic longint pos_mod(longint a, longint m);
    longint r;
    r = a % m;
    if (r < 0) r = r + m;
    return r;
  endfunction

  // 1: every value of [p, q] lies in [a, b]; 0: none; 2: some
  function automatic int segment_in(longint p, longint q, longint a, longint b);
    if (a <= p && q <= b) return 1;
    if (q < a || p > b) return 0;
    return 2;
  endfunction

  // whether (v mod m) lies in [a, b] for every v of [lo, hi]: 1 all, 0 none, 2 some
  function automatic int serial_in(longint lo, longint hi, longint a, longint b, longint m);
    longint p;
    longint q;
    int first;
    int second;
    if (hi - lo >= m) begin
      if (a <= 0 && b >= m - 1) return 1;
      return 2;
    end
    p = pos_mod(lo, m);
    q = p + (hi - lo);
    if (q < m) return segment_in(p, q, a, b);
    first = segment_in(p, m - 1, a, b);
    second = segment_in(0, q - m, a, b);
    if (first == second) return first;
    return 2;
  endfunction

  function automatic bit [31:0] crc32(input byte unsigned data[], input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, data[i]};
      for (int k = 0; k < 8; k++) begin
        if (crc[0]) crc = (crc >> 1) ^ 32'hEDB8_8320;
        else crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic byte unsigned fill_byte(int unsigned id, int index);
    int unsigned h;
    h = id * 32'h9E37_79B1 + index * 32'h85EB_CA6B;
    h = h ^ (h >> 15);
    return h[7:0];
  endfunction

  class swp_frame;
    int unsigned id;
    byte unsigned data[];
    int len;
    int src;
    int vl;
    int seq;
    bit is_sync;
    int master;
    longint transparent_clock;

    bit accepted;
    int dest_mask;
    int cls;
    longint decided;
    bit droppable;
    bit optional;
    int race_mask;
    bit expect_drop;
    int seen_mask;
    int lost_mask;
    longint tx_start[4];
    longint tx_end[4];
    longint tx_phase_start;
    longint tx_phase_end;

    function new();
      accepted = 0;
      dest_mask = 0;
      seen_mask = 0;
      lost_mask = 0;
      droppable = 0;
      optional = 0;
      race_mask = 0;
      expect_drop = 0;
      is_sync = 0;
      for (int s = 0; s < 4; s++) begin
        tx_start[s] = -1;
        tx_end[s] = -1;
      end
    endfunction

    function void set_fcs();
      bit [31:0] crc;
      if (len < 5) return;
      crc = crc32(data, len - 4);
      data[len - 4] = crc[7:0];
      data[len - 3] = crc[15:8];
      data[len - 2] = crc[23:16];
      data[len - 1] = crc[31:24];
    endfunction

    function string describe();
      return $sformatf("frame %0d (src slice %0d, vl %0d, seq %0d, len %0d)", id, src, vl, seq, len);
    endfunction
  endclass

  function automatic swp_frame make_frame(int unsigned id, bit [39:0] prefix, int vl, int seq, int len, int src);
    swp_frame f;
    f = new();
    f.id = id;
    f.len = len;
    f.src = src;
    f.vl = vl;
    f.seq = seq & 255;
    f.data = new[len];
    for (int i = 0; i < len; i++) f.data[i] = fill_byte(id, i);
    for (int i = 0; i < 5 && i < len; i++) f.data[i] = prefix[39 - 8 * i -: 8];
    if (len > 5) f.data[5] = vl[7:0];
    if (len > 11) begin
      f.data[6] = 8'h02;
      f.data[7] = 8'h00;
      f.data[8] = 8'h5E;
      f.data[9] = 8'h10;
      f.data[10] = src[7:0];
      f.data[11] = vl[7:0];
    end
    if (len > 13) begin
      f.data[12] = ETHERTYPE_DATA[15:8];
      f.data[13] = ETHERTYPE_DATA[7:0];
    end
    if (len > 17) begin
      f.data[14] = id[31:24];
      f.data[15] = id[23:16];
      f.data[16] = id[15:8];
      f.data[17] = id[7:0];
    end
    if (len >= 5) f.data[len - 5] = f.seq[7:0];
    f.set_fcs();
    return f;
  endfunction

  // integration frame (PCF type 2 unless told otherwise); transparent clock in 2^-16 ns
  function automatic swp_frame make_sync(int unsigned id, bit [39:0] prefix, int vl, int master, longint tc, int pcf_type, int src);
    swp_frame f;
    bit [63:0] tc_bits;
    f = make_frame(id, prefix, vl, 0, 64, src);
    f.is_sync = 1;
    f.master = master;
    f.transparent_clock = tc;
    f.data[11] = master[7:0];
    f.data[12] = ETHERTYPE_PCF[15:8];
    f.data[13] = ETHERTYPE_PCF[7:0];
    for (int i = 14; i < 50; i++) f.data[i] = 8'h00;
    f.data[14 + 3] = id[7:0];
    f.data[14 + 14] = pcf_type[7:0] & 8'h0F;
    tc_bits = tc;
    for (int i = 0; i < 8; i++) f.data[14 + 28 + i] = tc_bits[63 - 8 * i -: 8];
    f.set_fcs();
    return f;
  endfunction

  class swp_copy;
    swp_frame frame;
    int slice;
    int plane;
    int error_at;
    bit bad_crc;
    int expect_stored;
    longint not_before;
    longint end_at;
    int gap_slots;
    longint start_cyc;
    longint end_cyc;
    int outcome;

    function new(swp_frame f, int s, int p);
      frame = f;
      slice = s;
      plane = p;
      error_at = -1;
      bad_crc = 0;
      expect_stored = 1;
      not_before = 0;
      end_at = -1;
      gap_slots = 20;
      start_cyc = -1;
      end_cyc = -1;
      outcome = -2;
    endfunction

    function byte unsigned byte_at(int i);
      byte unsigned b;
      b = frame.data[i];
      if (bad_crc && i == frame.len - 1) b = b ^ 8'h5A;
      return b;
    endfunction
  endclass

  class swp_ref_model;
    string errors[$];
    string notes[$];

    // configuration as the bench has written it
    bit slice_enable[4];
    bit [39:0] prefix[4];
    bit [31:0] param[4][256];
    int tick_div[4];
    longint sync_period[4];
    longint max_delay[4];
    int desc_share;
    longint cm_window;
    longint cm_sched;
    longint top_sync_period;

    // redundancy state
    bit seq_valid[4][256];
    int seq_last[4][256];

    // policing: tick = K(epoch) + f, K known within [k_lo, k_hi]
    int epoch_div[$];
    longint epoch_k_lo[$];
    longint epoch_k_hi[$];
    longint epoch_base_lo[$];
    longint epoch_base_hi[$];
    longint epoch_steady[$];
    int current_epoch[4];
    bit sweep_pending[4];
    bit next_valid[4][256][2];
    int next_epoch[4][256][2];
    longint next_lo[4][256][2];
    longint next_hi[4][256][2];
    // T as the tick at a reference arrival cycle plus an offset, while its epoch lasts
    longint next_ref[4][256][2];
    longint next_off[4][256][2];

    // counters as ranges
    longint count_lo[4][NUM_COUNTERS];
    longint count_hi[4][NUM_COUNTERS];
    longint drop_lo;
    longint drop_hi;

    // scoreboard
    swp_frame frames[int unsigned];
    swp_frame expected[4][4][$];
    bit lossy;
    bit in_reset;
    longint tx_count[4];

    // synchronised phase per slice, 16-bit fraction
    bit phase_known[4];
    longint phase_base[4];
    longint phase_cycle[4];

    // compression master
    bit round_open;
    longint round_start;
    int round_masters[$];
    longint round_values[$];
    int round_slices[$];
    bit round_calibrates;
    int round_calibration_slice;
    longint round_arrival;
    longint round_phase_hint;
    longint corrections_seen;
    longint last_correction;

    function new();
      reset_all();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void reset_all();
      desc_share = 16;
      cm_window = 1000;
      cm_sched = 0;
      top_sync_period = 0;
      drop_lo = 0;
      drop_hi = 0;
      for (int s = 0; s < 4; s++) begin
        slice_enable[s] = 0;
        prefix[s] = 0;
        tick_div[s] = 0;
        sync_period[s] = 0;
        max_delay[s] = 0;
        phase_known[s] = 0;
        sweep_pending[s] = 0;
        tx_count[s] = 0;
        for (int k = 0; k < NUM_COUNTERS; k++) begin
          count_lo[s][k] = 0;
          count_hi[s][k] = 0;
        end
        for (int v = 0; v < 256; v++) begin
          param[s][v] = 0;
          seq_valid[s][v] = 0;
          seq_last[s][v] = 0;
          for (int p = 0; p < 2; p++) begin
            next_valid[s][v][p] = 0;
            next_ref[s][v][p] = -1;
          end
        end
      end
      round_open = 0;
      round_masters.delete();
      round_values.delete();
      round_slices.delete();
      round_calibrates = 0;
      last_correction = 0;
    endfunction

    function void reset_start();
      in_reset = 1;
      flush_expected();
    endfunction

    // rst_n: every clk-domain register and table returns to its reset state
    function void reset_core(longint release_cycle);
      int e;
      flush_expected();
      reset_all();
      in_reset = 0;
      for (int s = 0; s < 4; s++) begin
        e = new_epoch(0, -(release_cycle + 12), -release_cycle, release_cycle, release_cycle + 12, release_cycle + 12);
        current_epoch[s] = e;
      end
    endfunction

    // ticks come every div + 1 cycles from cycle steady on
    function int new_epoch(int div, longint k_lo, longint k_hi, longint base_lo, longint base_hi, longint steady);
      epoch_steady.push_back(steady);
      epoch_div.push_back(div);
      epoch_k_lo.push_back(k_lo);
      epoch_k_hi.push_back(k_hi);
      epoch_base_lo.push_back(base_lo);
      epoch_base_hi.push_back(base_hi);
      return epoch_div.size() - 1;
    endfunction

    // within-epoch part of the tick at cycle c; with a divider the unknown phase of its tick gives one either way
    function void tick_part(int e, longint c, output longint lo, output longint hi);
      int d;
      d = epoch_div[e];
      if (d == 0) begin
        lo = c;
        hi = c;
      end else begin
        lo = floor_div(c - epoch_base_hi[e], d + 1) - 1;
        hi = floor_div(c - epoch_base_lo[e], d + 1) + 1;
      end
    endfunction

    // a - b for values held in epochs ea and eb
    function void tick_diff(int ea, longint a_lo, longint a_hi, int eb, longint b_lo, longint b_hi,
                            output longint lo, output longint hi);
      lo = a_lo - b_hi;
      hi = a_hi - b_lo;
      if (ea != eb) begin
        lo = lo + epoch_k_lo[ea] - epoch_k_hi[eb];
        hi = hi + epoch_k_hi[ea] - epoch_k_lo[eb];
      end
    endfunction

    function void police_time_written(int s, longint value, longint t_req, longint t_ack);
      int d;
      d = tick_div[s];
      if (d == 0) current_epoch[s] = new_epoch(0, value - t_ack, value - t_req, t_req, t_ack, t_ack + 4);
      else current_epoch[s] = new_epoch(d, value - (t_ack - t_req) / (d + 1) - 1, value, t_req, t_req, t_ack + 4);
      sweep_pending[s] = 1;
    endfunction

    function void tick_div_written(int s, int value, longint t_req, longint t_ack);
      int e;
      longint lo_req;
      longint hi_ack;
      longint unused;
      longint v_lo;
      longint v_hi;
      e = current_epoch[s];
      tick_part(e, t_req, lo_req, unused);
      tick_part(e, t_ack, unused, hi_ack);
      v_lo = epoch_k_lo[e] + lo_req;
      v_hi = epoch_k_hi[e] + hi_ack;
      if (value == 0) current_epoch[s] = new_epoch(0, v_lo - t_ack, v_hi - t_req, t_req, t_ack, t_ack + 4);
      else current_epoch[s] = new_epoch(value, v_lo - (t_ack - t_req) / (value + 1) - 1, v_hi, t_req, t_req,
                                        t_ack + 2 * (value + 1) + 4);
      tick_div[s] = value;
    endfunction

    // the sweep has had time to visit every VL: clear what it must clear
    function void sweep_settle(int s, longint now);
      int e;
      longint a_lo;
      longint a_hi;
      longint d_lo;
      longint d_hi;
      int r;
      e = current_epoch[s];
      tick_part(e, now, a_lo, a_hi);
      for (int v = 0; v < 256; v++) begin
        for (int p = 0; p < 2; p++) begin
          if (next_valid[s][v][p]) begin
            tick_diff(e, a_lo, a_hi, next_epoch[s][v][p], next_lo[s][v][p], next_hi[s][v][p], d_lo, d_hi);
            r = serial_in(d_lo, d_hi, SWEEP_FROM, TICK_HALF - 1, TICK_MOD);
            if (r == 2) error($sformatf("bench: sweep outcome of slice %0d vl %0d plane %0d is not determined", s, v, p));
            if (r == 1) next_valid[s][v][p] = 0;
          end
        end
      end
      sweep_pending[s] = 0;
    endfunction

    function void count(int s, int index, bit certain);
      if (index < 0) return;
      count_hi[s][index]++;
      if (certain) count_lo[s][index]++;
    endfunction

    // a copy's last byte was on the pins in cycle end_cyc
    function int copy_end(swp_copy c);
      swp_frame f;
      int s;
      int v;
      bit [31:0] w;
      int max_len;
      bit prefix_ok;
      int outcome;
      f = c.frame;
      s = c.slice;
      v = f.vl;
      w = param[s][v];
      max_len = w[24:14];
      outcome = OUTCOME_IGNORED;
      if (in_reset || !slice_enable[s]) begin
        c.outcome = OUTCOME_IGNORED;
        return OUTCOME_IGNORED;
      end
      prefix_ok = (f.len >= 6) && ({f.data[0], f.data[1], f.data[2], f.data[3], f.data[4]} == prefix[s]);
      if (c.bad_crc || c.error_at >= 0 || f.len < 64 || f.len > 1518) outcome = CNT_INVALID;
      else if (!prefix_ok || !w[31]) outcome = CNT_UNKNOWN_VL;
      else if (f.len > max_len) outcome = CNT_INVALID;
      else if (f.is_sync) outcome = CNT_SYNC_FRAMES;
      else if (c.expect_stored == 0) outcome = CNT_NOT_STORED;
      else if (!police(c)) outcome = CNT_POLICED;
      else if (redundancy(s, v, f.seq)) outcome = CNT_FORWARDED;
      else outcome = CNT_DUPLICATES;
      c.outcome = outcome;
      count(s, outcome, 1);
      if (outcome == CNT_FORWARDED && f.race_mask != 0)
        add_optional(f, f.race_mask, (w[26:25] == 3) ? CLASS_BE : int'(w[26:25]), c.end_cyc + DECISION_DELAY);
      else if (outcome == CNT_FORWARDED) accept(c, w);
      if (outcome == CNT_SYNC_FRAMES) pcf_arrival(c);
      return outcome;
    endfunction

    function bit redundancy(int s, int v, int seq);
      int d;
      d = (seq - seq_last[s][v]) & 255;
      if (!seq_valid[s][v] || (d >= 1 && d <= 127)) begin
        seq_valid[s][v] = 1;
        seq_last[s][v] = seq;
        return 1;
      end
      return 0;
    endfunction

    function bit police(swp_copy c);
      int s;
      int v;
      int p;
      int e;
      bit [31:0] w;
      longint bag;
      longint jitter;
      longint a_lo;
      longint a_hi;
      longint x_lo;
      longint x_hi;
      int r;
      int keep;
      s = c.slice;
      v = c.frame.vl;
      p = c.plane;
      w = param[s][v];
      bag = 64'd1 << w[13:9];
      jitter = w[8:0];
      e = current_epoch[s];
      tick_part(e, c.end_cyc + 1, a_lo, a_hi);
      if (next_valid[s][v][p]) begin
        tick_diff(e, a_lo, a_hi, next_epoch[s][v][p], next_lo[s][v][p], next_hi[s][v][p], x_lo, x_hi);
        if (next_ref[s][v][p] >= 0 && next_epoch[s][v][p] == e) exact_diff(e, next_ref[s][v][p], c.end_cyc + 1, next_off[s][v][p], x_lo, x_hi);
        r = serial_in(x_lo + jitter, x_hi + jitter, 0, TICK_HALF - 1, TICK_MOD);
        if (r == 2) begin
          error($sformatf("bench: policing of %s plane %0d is not determined", c.frame.describe(), p));
          return 1;
        end
        keep = 0;
        if (r == 1) keep = serial_in(-x_hi, -x_lo, 1, TICK_HALF - 1, TICK_MOD);
        if (keep == 2) begin
          error($sformatf("bench: policing update of %s plane %0d is not determined", c.frame.describe(), p));
          keep = 0;
        end
        // a field the sweep may have cleared must give the same outcome either way
        if (sweep_pending[s] && serial_in(x_lo, x_hi, SWEEP_FROM, TICK_HALF - 1, TICK_MOD) != 0 && !(r == 1 && keep == 0))
          error($sformatf("bench: slice %0d vl %0d plane %0d arrives while the sweep may be clearing it", s, v, p));
        if (r == 0) return 0;
        if (keep == 1) begin
          if (next_epoch[s][v][p] != e) begin
            next_lo[s][v][p] = next_lo[s][v][p] + epoch_k_lo[next_epoch[s][v][p]] - epoch_k_hi[e];
            next_hi[s][v][p] = next_hi[s][v][p] + epoch_k_hi[next_epoch[s][v][p]] - epoch_k_lo[e];
            next_epoch[s][v][p] = e;
            next_ref[s][v][p] = -1;
          end
          next_lo[s][v][p] = next_lo[s][v][p] + bag;
          next_hi[s][v][p] = next_hi[s][v][p] + bag;
          next_off[s][v][p] = next_off[s][v][p] + bag;
          return 1;
        end
      end
      next_valid[s][v][p] = 1;
      next_epoch[s][v][p] = e;
      next_lo[s][v][p] = a_lo + bag;
      next_hi[s][v][p] = a_hi + bag;
      next_ref[s][v][p] = (c.end_cyc + 1 >= epoch_steady[e]) ? c.end_cyc + 1 : -1;
      next_off[s][v][p] = bag;
      return 1;
    endfunction

    // x = a - T for T = tick(ref) + off in one epoch: ticks k * (div + 1) cycles apart differ by exactly k
    function void exact_diff(int e, longint ref_cyc, longint arrival_cyc, longint off, inout longint x_lo, inout longint x_hi);
      longint period;
      longint span;
      longint lo;
      longint hi;
      span = arrival_cyc - ref_cyc;
      if (span < 0 || ref_cyc < epoch_steady[e]) return;
      period = epoch_div[e] + 1;
      lo = span / period - off;
      hi = (span + period - 1) / period - off;
      if (lo > x_lo) x_lo = lo;
      if (hi < x_hi) x_hi = hi;
    endfunction

    function void accept(swp_copy c, bit [31:0] w);
      swp_frame f;
      int cls;
      f = c.frame;
      cls = w[26:25];
      if (cls == 3) cls = CLASS_BE;
      f.accepted = 1;
      f.dest_mask = w[30:27];
      f.cls = cls;
      f.decided = c.end_cyc + DECISION_DELAY;
      f.droppable = lossy;
      frames[f.id] = f;
      if (f.dest_mask == 0 || f.expect_drop) begin
        f.accepted = 0;
        drop_lo++;
        drop_hi++;
        return;
      end
      for (int d = 0; d < 4; d++) begin
        if (f.dest_mask[d]) expected[d][cls].push_back(f);
      end
    endfunction

    // a frame whose outcome a test leaves open: it may appear once on any slice of mask
    function void add_optional(swp_frame f, int mask, int cls, longint decided);
      f.accepted = 1;
      f.optional = 1;
      f.dest_mask = mask;
      f.cls = cls;
      f.decided = decided;
      frames[f.id] = f;
      for (int d = 0; d < 4; d++) begin
        if (mask[d]) expected[d][cls].push_back(f);
      end
    endfunction

    function void flush_expected();
      for (int d = 0; d < 4; d++) begin
        for (int k = 0; k < 4; k++) expected[d][k].delete();
      end
      frames.delete();
    endfunction

    bit tt_held;

    function int pending_required();
      int n;
      n = 0;
      for (int d = 0; d < 4; d++) begin
        for (int k = 0; k < 4; k++) begin
          if (tt_held && k == CLASS_TT) continue;
          foreach (expected[d][k][i]) begin
            if (!expected[d][k][i].optional && !expected[d][k][i].droppable) n++;
          end
        end
      end
      return n;
    endfunction

    function int pending_any(int d);
      int n;
      n = 0;
      for (int k = 0; k < 4; k++) n += expected[d][k].size();
      return n;
    endfunction

    function string pending_list(int limit);
      string text;
      int n;
      text = "";
      n = 0;
      for (int d = 0; d < 4; d++) begin
        for (int k = 0; k < 4; k++) begin
          if (tt_held && k == CLASS_TT) continue;
          foreach (expected[d][k][i]) begin
            if (n < limit && !expected[d][k][i].optional && !expected[d][k][i].droppable)
              text = {text, $sformatf(" [%s to slice %0d class %0d, decided near cycle %0d]",
                                      expected[d][k][i].describe(), d, k, expected[d][k][i].decided)};
            n++;
          end
        end
      end
      return text;
    endfunction

    // one frame seen on tx of slice s
    function void tx_frame(int s, byte unsigned data[$], longint start, longint last);
      int unsigned id;
      swp_frame f;
      int q;
      int found;
      int len;
      tx_count[s]++;
      len = data.size();
      if (len < 18) begin
        error($sformatf("tx slice %0d: unexpected %0d-byte frame starting at cycle %0d", s, len, start));
        return;
      end
      id = {data[14], data[15], data[16], data[17]};
      if (!frames.exists(id)) begin
        error($sformatf("tx slice %0d: unexpected frame at cycle %0d (len %0d, tag %0d, vl %0d, seq %0d)",
                        s, start, len, id, data[5], data[len - 5]));
        return;
      end
      f = frames[id];
      if (!f.accepted) begin
        error($sformatf("tx slice %0d: %s was not accepted, seen at cycle %0d", s, f.describe(), start));
        return;
      end
      if (!f.dest_mask[s]) begin
        error($sformatf("tx slice %0d: %s is not for this slice (mask %b), seen at cycle %0d", s, f.describe(), f.dest_mask[3:0], start));
        return;
      end
      if (f.seen_mask[s]) begin
        error($sformatf("tx slice %0d: %s duplicated, again at cycle %0d (first at %0d)", s, f.describe(), start, f.tx_start[s]));
        return;
      end
      if (f.optional && f.seen_mask != 0) begin
        error($sformatf("tx slice %0d: %s seen on a second slice at cycle %0d", s, f.describe(), start));
        return;
      end
      if (f.lost_mask[s]) begin
        error($sformatf("tx slice %0d: %s reordered, seen at cycle %0d after later frames", s, f.describe(), start));
        return;
      end
      if (len != f.len) begin
        error($sformatf("tx slice %0d: %s truncated or extended, %0d bytes seen at cycle %0d", s, f.describe(), len, start));
        return;
      end
      for (int i = 0; i < len; i++) begin
        if (data[i] != f.data[i]) begin
          error($sformatf("tx slice %0d: %s byte %0d is %02h, expected %02h (cycle %0d)", s, f.describe(), i, data[i], f.data[i], start));
          return;
        end
      end
      q = f.cls;
      found = -1;
      foreach (expected[s][q][i]) begin
        if (found < 0 && expected[s][q][i] == f) found = i;
      end
      if (found < 0) begin
        error($sformatf("tx slice %0d: %s not in its queue at cycle %0d", s, f.describe(), start));
        return;
      end
      for (int i = found - 1; i >= 0; i--) begin
        swp_frame g;
        g = expected[s][q][i];
        if (g.optional) continue;
        if (g.src == f.src || g.decided + ORDER_TOLERANCE < f.decided) begin
          if (g.droppable) begin
            g.lost_mask[s] = 1;
            expected[s][q].delete(i);
            found--;
          end else begin
            error($sformatf("tx slice %0d: %s sent at cycle %0d before %s, which was decided earlier (%0d against %0d)",
                            s, f.describe(), start, g.describe(), g.decided, f.decided));
            expected[s][q].delete(i);
            found--;
          end
        end
      end
      expected[s][q].delete(found);
      f.seen_mask[s] = 1;
      f.tx_start[s] = start;
      f.tx_end[s] = last;
      f.tx_phase_start = phase_at(s, start) >> 16;
      f.tx_phase_end = phase_at(s, last) >> 16;
      if (f.optional) begin
        for (int d = 0; d < 4; d++) begin
          if (d != s && f.dest_mask[d]) begin
            foreach (expected[d][q][i]) begin
              if (expected[d][q][i] == f) begin
                expected[d][q].delete(i);
                break;
              end
            end
          end
        end
      end
    endfunction

    // lossy runs: every accepted frame went to all of its slices or to none
    function void close_lossy(output longint lost);
      lost = 0;
      for (int d = 0; d < 4; d++) begin
        for (int k = 0; k < 4; k++) begin
          foreach (expected[d][k][i]) expected[d][k][i].lost_mask[d] = 1;
          expected[d][k].delete();
        end
      end
      foreach (frames[id]) begin
        swp_frame f;
        f = frames[id];
        if (!f.accepted || f.dest_mask == 0 || f.optional) continue;
        if (f.seen_mask == 0) lost++;
        else if (f.seen_mask != f.dest_mask)
          error($sformatf("%s reached slices %b of %b: a kept multicast frame must reach all", f.describe(), f.seen_mask[3:0], f.dest_mask[3:0]));
      end
    endfunction

    // synchronised phase of slice s in cycle c, 16-bit fraction
    function longint phase_at(int s, longint c);
      longint period;
      period = sync_period[s] << 16;
      if (period == 0) return 0;
      return pos_mod(phase_base[s] + ((c - phase_cycle[s]) << 16), period);
    endfunction

    function longint transparent_cycles(longint tc);
      longint whole_ns;
      whole_ns = (tc >> 16) & 64'hFFFF_FFFF;
      return whole_ns * 8738;
    endfunction

    function void pcf_arrival(swp_copy c);
      swp_frame f;
      int s;
      longint period;
      longint value;
      f = c.frame;
      s = c.slice;
      if (f.data[14 + 14][3:0] != 2) return;
      if (!round_open) begin
        round_open = 1;
        round_start = c.end_cyc;
        round_masters.delete();
        round_values.delete();
        round_slices.delete();
        round_calibrates = 0;
      end else if (c.end_cyc > round_start + cm_window - 24) begin
        error($sformatf("bench: sync frame of master %0d ends at cycle %0d, too near the window's close", f.master, c.end_cyc));
      end
      foreach (round_masters[i]) begin
        if (round_masters[i] == f.master) return;
      end
      if (round_masters.size() >= 8) return;
      period = sync_period[s] << 16;
      if (phase_known[s]) value = pos_mod(phase_at(s, c.end_cyc + 1) + max_delay[s] - transparent_cycles(f.transparent_clock), period);
      else begin
        value = 0;
        round_calibrates = 1;
        round_calibration_slice = s;
        round_arrival = c.end_cyc + 1;
        round_phase_hint = pos_mod(max_delay[s] - transparent_cycles(f.transparent_clock), period);
      end
      round_masters.push_back(f.master);
      round_values.push_back(value);
      round_slices.push_back(s);
    endfunction

    // the expected correction of the open round
    function longint round_correction(output int n);
      longint period;
      longint devs[$];
      longint d;
      longint sum;
      int k;
      int kept;
      longint mean;
      longint corr;
      period = top_sync_period << 16;
      n = round_values.size();
      foreach (round_values[i]) begin
        d = pos_mod(round_values[i] - cm_sched, period);
        if (d >= period / 2) d = d - period;
        devs.push_back(d);
      end
      devs.sort();
      if (n <= 2) k = 0;
      else if (n <= 4) k = 1;
      else k = 2;
      sum = 0;
      kept = 0;
      for (int i = k; i < n - k; i++) begin
        sum += devs[i];
        kept++;
      end
      if (kept == 0) return 0;
      mean = floor_div(sum, kept);
      corr = -mean;
      if (corr > 64'sh7FFF_FFFF) corr = 64'sh7FFF_FFFF;
      if (corr < -64'sh8000_0000) corr = -64'sh8000_0000;
      return corr;
    endfunction

    // time_corr_valid seen in cycle t with value v
    function void correction_seen(longint t, bit [31:0] v);
      longint value;
      longint expect_value;
      int n;
      int s;
      longint period;
      longint pcf;
      value = longint'($signed(v));
      corrections_seen++;
      if (!round_open) begin
        error($sformatf("time_corr_valid at cycle %0d with no sync frame received", t));
        return;
      end
      if (t < round_start + cm_window || t > round_start + cm_window + 64 + 24)
        error($sformatf("time_corr_valid at cycle %0d, window opened near %0d with CM_WINDOW %0d (bound 64 cycles after close)",
                        t, round_start, cm_window));
      if (round_calibrates) begin
        if (round_values.size() != 1)
          error("bench: a calibration round must hold one master");
        s = round_calibration_slice;
        period = sync_period[s] << 16;
        pcf = pos_mod(cm_sched - value, period);
        phase_base[s] = pos_mod(pcf - round_phase_hint, period);
        phase_cycle[s] = round_arrival;
        phase_known[s] = 1;
        n = 1;
      end else begin
        expect_value = round_correction(n);
        if (expect_value != value)
          error($sformatf("time_corr at cycle %0d is %0h (%0.5f cycles), expected %0h (%0.5f cycles) from %0d masters",
                          t, v, real'(value) / 65536.0, expect_value[31:0], real'(expect_value) / 65536.0, n));
      end
      last_correction = value;
      round_open = 0;
      for (int i = 0; i < 4; i++) begin
        if (phase_known[i] && sync_period[i] != 0) begin
          phase_base[i] = pos_mod(phase_at(i, t + 2) + value, sync_period[i] << 16);
          phase_cycle[i] = t + 2;
        end
      end
    endfunction
  endclass

endpackage
