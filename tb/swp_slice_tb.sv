`timescale 1ns/1ps

module swp_slice_tb;

  // register map
  localparam int GUARD_CYCLES    = 40;
  localparam int REG_CONTROL     = 'h000;
  localparam int REG_PREFIX_LO   = 'h001;
  localparam int REG_PREFIX_HI   = 'h002;
  localparam int REG_TICK_DIV    = 'h003;
  localparam int REG_POLICE_TIME = 'h004;
  localparam int REG_SYNC_PERIOD = 'h005;
  localparam int REG_SYNC_PHASE  = 'h006;
  localparam int REG_TT_OFFSET   = 'h007;
  localparam int REG_TT_LENGTH   = 'h008;
  localparam int REG_MAX_DELAY   = 'h009;
  localparam int REG_COUNTERS    = 'h010;
  localparam int REG_TX_FRAMES   = 'h016;
  localparam int REG_SYNC_FRAMES = 'h017;
  localparam int REG_PARAM       = 'h100;
  localparam int REG_STATE_LO    = 'h200;
  localparam int REG_STATE_HI    = 'h300;

  // copy outcomes, in the order of the counters from 0x010
  localparam int OUTCOME_FORWARDED  = 0;
  localparam int OUTCOME_DUPLICATE  = 1;
  localparam int OUTCOME_INVALID    = 2;
  localparam int OUTCOME_POLICED    = 3;
  localparam int OUTCOME_UNKNOWN    = 4;
  localparam int OUTCOME_NOT_STORED = 5;
  localparam int OUTCOME_SYNC       = 6;
  localparam int OUTCOME_CANDIDATE  = 7;

  localparam int POL_PASS = 0;
  localparam int POL_FAIL = 1;

  localparam int PCF_NONE  = 0;
  localparam int PCF_ANY   = 1;
  localparam int PCF_CALIB = 2;
  localparam int PCF_EXACT = 3;

  localparam int CLASS_BE = 0;
  localparam int CLASS_RC = 1;
  localparam int CLASS_TT = 2;

  localparam longint POLICE_RANGE = 64'd1 << 26;
  localparam int SYNC_ETHERTYPE = 'h891D;

  string outcome_name [8] = '{"forwarded", "duplicate", "invalid", "policed", "unknown VL", "not stored", "sync", "candidate"};
  string plane_name [2] = '{"A", "B"};

  // clock, reset and run control
  real    period_ns;
  string  test_name;
  int     seed;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  longint release_cycle = -1;
  longint max_cycles = 400000;
  int     errors = 0;
  int     checks = 0;
  bit     finished = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // dut
  logic [7:0]  rx_data [2];
  logic        rx_valid [2];
  logic        rx_error [2];
  logic        fbw_refused [2];
  wire  [7:0]  tx_a_data;
  wire         tx_a_valid;
  wire  [7:0]  tx_b_data;
  wire         tx_b_valid;
  wire         fbw_a_valid;
  wire  [7:0]  fbw_a_data;
  wire         fbw_a_first;
  wire         fbw_a_end;
  wire  [1:0]  fbw_a_class;
  wire         fbw_b_valid;
  wire  [7:0]  fbw_b_data;
  wire         fbw_b_first;
  wire         fbw_b_end;
  wire  [1:0]  fbw_b_class;
  wire         dec_valid;
  wire         dec_plane;
  wire         dec_keep;
  wire  [3:0]  dec_dest;
  wire  [1:0]  dec_class;
  logic [2:0]  deq_ready;
  logic [10:0] deq_len_be;
  logic [10:0] deq_len_rc;
  logic [10:0] deq_len_tt;
  wire         deq_req;
  wire  [1:0]  deq_class;
  logic        fbr_valid;
  logic [7:0]  fbr_data;
  logic        fbr_last;
  wire         fbr_ready;
  wire         pcf_valid;
  wire  [7:0]  pcf_master;
  wire  [39:0] pcf_time;
  logic        pcf_corr_valid;
  logic [31:0] pcf_corr;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  logic        mbist_mode;
  logic        mbist_start;
  wire         mbist_done;
  wire  [1:0]  mbist_fail;

  swp_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_a_data      (rx_data[0]),
    .rx_a_valid     (rx_valid[0]),
    .rx_a_error     (rx_error[0]),
    .rx_b_data      (rx_data[1]),
    .rx_b_valid     (rx_valid[1]),
    .rx_b_error     (rx_error[1]),
    .tx_a_data      (tx_a_data),
    .tx_a_valid     (tx_a_valid),
    .tx_b_data      (tx_b_data),
    .tx_b_valid     (tx_b_valid),
    .fbw_a_valid    (fbw_a_valid),
    .fbw_a_data     (fbw_a_data),
    .fbw_a_first    (fbw_a_first),
    .fbw_a_end      (fbw_a_end),
    .fbw_a_class    (fbw_a_class),
    .fbw_a_refused  (fbw_refused[0]),
    .fbw_b_valid    (fbw_b_valid),
    .fbw_b_data     (fbw_b_data),
    .fbw_b_first    (fbw_b_first),
    .fbw_b_end      (fbw_b_end),
    .fbw_b_class    (fbw_b_class),
    .fbw_b_refused  (fbw_refused[1]),
    .dec_valid      (dec_valid),
    .dec_plane      (dec_plane),
    .dec_keep       (dec_keep),
    .dec_dest       (dec_dest),
    .dec_class      (dec_class),
    .deq_ready      (deq_ready),
    .deq_len_be     (deq_len_be),
    .deq_len_rc     (deq_len_rc),
    .deq_len_tt     (deq_len_tt),
    .deq_req        (deq_req),
    .deq_class      (deq_class),
    .fbr_valid      (fbr_valid),
    .fbr_data       (fbr_data),
    .fbr_last       (fbr_last),
    .fbr_ready      (fbr_ready),
    .pcf_valid      (pcf_valid),
    .pcf_master     (pcf_master),
    .pcf_time       (pcf_time),
    .pcf_corr_valid (pcf_corr_valid),
    .pcf_corr       (pcf_corr),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  wire [1:0] fbw_valid_pin = {fbw_b_valid, fbw_a_valid};
  wire [1:0] fbw_first_pin = {fbw_b_first, fbw_a_first};
  wire [1:0] fbw_end_pin   = {fbw_b_end, fbw_a_end};
  wire [7:0] fbw_data_pin [2];
  wire [1:0] fbw_class_pin [2];
  assign fbw_data_pin[0]  = fbw_a_data;
  assign fbw_data_pin[1]  = fbw_b_data;
  assign fbw_class_pin[0] = fbw_a_class;
  assign fbw_class_pin[1] = fbw_b_class;

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) $display("ERROR further errors are counted only");
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // random numbers, seeded by +seed
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random_word();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // crc-32, reflected
  function automatic bit [31:0] crc_step(bit [31:0] crc, byte unsigned value);
    bit [31:0] c;
    c = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  // receive frames
  class frame_c;
    int          id;
    int          plane;
    int          vl;
    int          seq;
    int          len;
    bit [39:0]   prefix;
    bit [47:0]   sa;
    bit [15:0]   ethertype;
    bit          bad_crc;
    int          err_at;
    bit          sync;
    int          pcf_type;
    bit [63:0]   tc;
    int          refuse_cell;
    int          refuse_lag;
    int          pol;
    bit          streamed;
    int          pcf_mode;
    bit [39:0]   pcf_allowed [$];
    byte unsigned b [$];
    bit          prefix_ok;
    int          vl_class;
    int          base_outcome;
    longint      start_cycle;
    longint      end_cycle;
    bit          class_seen;
    bit          late;
    bit          processed;
    bit          decided;
    bit          exp_keep;
    int          outcome;
    function new();
      err_at = -1;
      refuse_cell = -1;
      refuse_lag = 2;
      pol = POL_PASS;
      streamed = 1;
      end_cycle = 64'h7FFF_FFFF_FFFF;
      ethertype = 16'h88B5;
    endfunction
  endclass

  typedef struct packed {
    bit        valid;
    bit        err;
    bit [7:0]  data;
    bit [11:0] idx;
    bit [31:0] frame_id;
  } lane_t;

  frame_c frames [int];
  int     frame_count = 0;
  lane_t  lanes [2][longint];
  lane_t  driven [2][8];
  longint lane_free [2] = '{0, 0};
  int     waiting_decision_a [$];
  int     waiting_decision_b [$];
  int     waiting_end_a [$];
  int     waiting_end_b [$];
  int     unprocessed [$];
  int     pcf_pending [$];

  bit [31:0] param [256];
  bit [39:0] vl_prefix;
  int        next_seq [256];
  bit [7:0]  last_seq [256];
  bit        last_seq_valid [256];

  typedef struct packed {
    longint   end_cycle;
    bit       valid;
    bit [7:0] value;
  } seq_history_t;
  seq_history_t seq_history [$];
  int      seq_history_vl [$];

  int outcome_count [8];
  int latency_by_offset [5][16];
  int decisions_checked = 0;
  int fbw_bytes_checked = 0;
  int fbw_ends_checked = 0;
  int refusals_raised = 0;
  int pcf_checked = 0;
  int pcf_exact_checked = 0;
  int pcf_mode_b = 0;
  int pcf_mode_c = 0;
  int state_reads_checked = 0;

  // separate queues: verilator 5.046 drops entries of queues held in unpacked arrays on some pop_front calls
  function automatic int waiting_decision_size(int p);
    return p == 0 ? waiting_decision_a.size() : waiting_decision_b.size();
  endfunction

  function automatic int waiting_decision_head(int p);
    return p == 0 ? waiting_decision_a[0] : waiting_decision_b[0];
  endfunction

  function automatic int waiting_decision_pop(int p);
    if (p == 0) return waiting_decision_a.pop_front();
    return waiting_decision_b.pop_front();
  endfunction

  function automatic int waiting_end_size(int p);
    return p == 0 ? waiting_end_a.size() : waiting_end_b.size();
  endfunction

  function automatic int waiting_end_head(int p);
    return p == 0 ? waiting_end_a[0] : waiting_end_b[0];
  endfunction

  function automatic int waiting_end_pop(int p);
    if (p == 0) return waiting_end_a.pop_front();
    return waiting_end_b.pop_front();
  endfunction

  function automatic int queue_size(int c);
    if (c == 0) return queue_be.size();
    if (c == 1) return queue_rc.size();
    return queue_tt.size();
  endfunction

  function automatic int queue_head(int c);
    if (c == 0) return queue_be[0];
    if (c == 1) return queue_rc[0];
    return queue_tt[0];
  endfunction

  function automatic int queue_pop(int c);
    if (c == 0) return queue_be.pop_front();
    if (c == 1) return queue_rc.pop_front();
    return queue_tt.pop_front();
  endfunction

  function automatic void queue_push(int c, int id);
    if (c == 0) queue_be.push_back(id);
    else if (c == 1) queue_rc.push_back(id);
    else queue_tt.push_back(id);
  endfunction

  function automatic frame_c frame_new(int vl, int len);
    frame_c f;
    f = new();
    frame_count++;
    f.id = frame_count;
    f.vl = vl;
    f.len = len;
    f.prefix = vl_prefix;
    f.sa = {16'h0200, random_word()};
    f.seq = next_seq[vl];
    return f;
  endfunction

  function automatic void seq_advance(int vl, int by);
    next_seq[vl] = (next_seq[vl] + by) & 255;
  endfunction

  function automatic byte unsigned pcf_byte(frame_c f, int j);
    if (j < 8) return 8'(random_word());
    if (j < 12) return 8'h00;
    if (j < 14) return 8'(random_word());
    if (j == 14) return {4'(random_word()), 4'(f.pcf_type)};
    if (j < 28) return 8'h00;
    return f.tc[63 - 8 * (j - 28) -: 8];
  endfunction

  function automatic void frame_build(frame_c f);
    bit [31:0] crc;
    bit [31:0] fcs;
    bit [31:0] word;
    int        max_length;
    crc = 32'hFFFF_FFFF;
    f.b.delete();
    if (f.sync) f.ethertype = 16'(SYNC_ETHERTYPE);
    for (int i = 0; i < f.len - 5; i++) begin
      byte unsigned v;
      if (i < 5) v = f.prefix[39 - 8 * i -: 8];
      else if (i == 5) v = 8'(f.vl);
      else if (i < 12) v = f.sa[47 - 8 * (i - 6) -: 8];
      else if (i == 12) v = f.ethertype[15:8];
      else if (i == 13) v = f.ethertype[7:0];
      else if (f.sync && i < 50) v = pcf_byte(f, i - 14);
      else v = 8'(random_word());
      f.b.push_back(v);
    end
    f.b.push_back(8'(f.seq));
    foreach (f.b[i]) crc = crc_step(crc, f.b[i]);
    fcs = ~crc;
    if (f.bad_crc) fcs ^= 32'h0000_0100 << (random_word() % 24);
    for (int i = 0; i < 4; i++) f.b.push_back(fcs[8 * i +: 8]);
    word = param[f.vl];
    max_length = int'(word[24:14]);
    f.prefix_ok = (f.prefix == vl_prefix);
    f.vl_class = int'(word[26:25]);
    if (f.err_at >= 0 || f.bad_crc || f.len < 64 || f.len > 1518 || f.len > max_length) f.base_outcome = OUTCOME_INVALID;
    else if (!f.prefix_ok || !word[31]) f.base_outcome = OUTCOME_UNKNOWN;
    else if (f.sync) f.base_outcome = OUTCOME_SYNC;
    else if (f.refuse_cell >= 0) f.base_outcome = OUTCOME_NOT_STORED;
    else f.base_outcome = OUTCOME_CANDIDATE;
    if (!(f.base_outcome == OUTCOME_SYNC && f.pcf_type == 2 && f.streamed)) f.pcf_mode = PCF_NONE;
    else if (f.pcf_mode == PCF_NONE) f.pcf_mode = PCF_ANY;
  endfunction

  // cycles from the first to the last byte of a frame ending in cycle e, with the receive idle where (e - c) mod 16 = idle_phase
  function automatic int frame_duration(int len, int idle_phase);
    longint c;
    c = 0;
    for (int i = len - 1; i >= 0; i--) begin
      while (idle_phase != 0 && (((-c) % 16 + 16) % 16) == idle_phase) c--;
      if (i > 0) c--;
    end
    return int'(-c);
  endfunction

  function automatic void unprocessed_insert(int id);
    int at;
    at = unprocessed.size();
    while (at > 0 && frames[unprocessed[at - 1]].end_cycle > frames[id].end_cycle) at--;
    unprocessed.insert(at, id);
  endfunction

  function automatic void frame_register(frame_c f, int p);
    f.plane = p;
    frames[f.id] = f;
    if (f.streamed) begin
      if (p == 0) begin
        waiting_decision_a.push_back(f.id);
        waiting_end_a.push_back(f.id);
      end else begin
        waiting_decision_b.push_back(f.id);
        waiting_end_b.push_back(f.id);
      end
      if (f.pcf_mode != PCF_NONE) pcf_pending.push_back(f.id);
    end
  endfunction

  function automatic void frame_commit(frame_c f, int p, longint e, int idle_phase);
    longint c;
    longint pos [$];
    c = e;
    for (int i = f.len - 1; i >= 0; i--) begin
      while (idle_phase != 0 && (((e - c) % 16 + 16) % 16) == idle_phase) c--;
      pos.push_front(c);
      c--;
    end
    if (pos[0] < lane_free[p] || pos[0] < cycle + 2) fail($sformatf("bench: frame %0d placed too early on plane %s", f.id, plane_name[p]));
    for (int i = 0; i < f.len; i++) lanes[p][pos[i]] = '{1'b1, (i == f.err_at), f.b[i], 12'(i), 32'(f.id)};
    f.start_cycle = pos[0];
    f.end_cycle = e;
    lane_free[p] = e + 13;
    frame_register(f, p);
    if (f.streamed) unprocessed_insert(f.id);
  endfunction

  function automatic longint earliest_end(frame_c f, int p, int idle_phase, int extra);
    longint bound;
    bound = lane_free[p];
    if (bound < cycle + 4) bound = cycle + 4;
    return bound + extra + frame_duration(f.len, idle_phase);
  endfunction

  function automatic void vl_param(int vl, bit enable, int dest, int traffic_class, int max_length, int bag_exponent, int jitter);
    param[vl] = {enable, 4'(dest), 2'(traffic_class), 11'(max_length), 5'(bag_exponent), 9'(jitter)};
  endfunction

  // open-ended frame, closed at a chosen end cycle
  frame_c open_frame [2];
  longint open_next [2];
  int     open_idle_phase [2];
  int     open_scheduled [2];
  longint open_close [2] = '{0, 0};

  function automatic void open_start(frame_c f, int p, longint start, int idle_phase);
    f.b.delete();
    for (int i = 0; i < 14; i++) begin
      byte unsigned v;
      if (i < 5) v = f.prefix[39 - 8 * i -: 8];
      else if (i == 5) v = 8'(f.vl);
      else if (i < 12) v = f.sa[47 - 8 * (i - 6) -: 8];
      else if (i == 12) v = f.ethertype[15:8];
      else v = f.ethertype[7:0];
      f.b.push_back(v);
    end
    f.prefix_ok = 1;
    f.vl_class = int'(param[f.vl][26:25]);
    f.base_outcome = OUTCOME_CANDIDATE;
    f.start_cycle = start;
    open_frame[p] = f;
    open_next[p] = start;
    open_idle_phase[p] = idle_phase;
    open_scheduled[p] = 0;
    open_close[p] = 0;
    frame_register(f, p);
  endfunction

  function automatic void open_put(int p, longint t);
    frame_c f;
    f = open_frame[p];
    if (open_scheduled[p] >= f.b.size()) f.b.push_back(8'(random_word()));
    lanes[p][t] = '{1'b1, 1'b0, f.b[open_scheduled[p]], 12'(open_scheduled[p]), 32'(f.id)};
    open_scheduled[p]++;
  endfunction

  function automatic bit open_is_idle(int p, longint c);
    return (c % 16) == open_idle_phase[p];
  endfunction

  // runs in the driver: keeps the open frame scheduled a few cycles ahead, and closes it on request
  function automatic void open_service(int p, longint now);
    frame_c f;
    f = open_frame[p];
    if (f == null) return;
    if (open_close[p] != 0) begin
      longint e;
      longint pos [$];
      longint c;
      bit [31:0] crc;
      bit [31:0] fcs;
      e = open_close[p];
      forever begin
        pos.delete();
        c = e;
        for (int i = 0; i < 5; i++) begin
          while (open_is_idle(p, c)) c--;
          pos.push_front(c);
          c--;
        end
        if (pos[0] >= open_next[p] && !open_is_idle(p, e)) break;
        e++;
      end
      for (longint t = open_next[p]; t < pos[0]; t++) begin
        if (!open_is_idle(p, t)) open_put(p, t);
      end
      while (f.b.size() > open_scheduled[p]) void'(f.b.pop_back());
      f.b.push_back(8'(f.seq));
      crc = 32'hFFFF_FFFF;
      foreach (f.b[i]) crc = crc_step(crc, f.b[i]);
      fcs = ~crc;
      for (int i = 0; i < 4; i++) f.b.push_back(fcs[8 * i +: 8]);
      for (int i = 0; i < 5; i++) begin
        int idx;
        idx = f.b.size() - 5 + i;
        lanes[p][pos[i]] = '{1'b1, 1'b0, f.b[idx], 12'(idx), 32'(f.id)};
      end
      f.len = f.b.size();
      f.end_cycle = e;
      if (f.len > 1518 || f.len < 64) f.base_outcome = OUTCOME_INVALID;
      lane_free[p] = e + 13;
      unprocessed_insert(f.id);
      open_frame[p] = null;
      open_close[p] = 0;
      return;
    end
    while (open_next[p] <= now + 10) begin
      if (!open_is_idle(p, open_next[p])) open_put(p, open_next[p]);
      open_next[p]++;
    end
  endfunction

  // earliest end cycle that a close request made now can get
  function automatic longint open_earliest_close(int p);
    longint c;
    int n;
    c = open_next[p] + 1;
    n = 0;
    while (n < 5) begin
      if (!open_is_idle(p, c)) n++;
      c++;
    end
    return c + 1;
  endfunction

  // refusal timeline of the packer model
  bit     refused_schedule [2][longint];

  // egress model
  class egress_frame_c;
    int           id;
    int           traffic_class;
    int           len;
    byte unsigned b [$];
    longint       delivered_cycle [$];
  endclass

  int        queue_be [$];
  int        queue_rc [$];
  int        queue_tt [$];
  egress_frame_c egress_by_id [int];
  egress_frame_c tx_expect [$];
  egress_frame_c read_frame;
  int        egress_count = 0;
  int        read_index;
  longint    read_start;
  int        read_bubble_at;
  longint    shown_stale_until = -1;
  longint    read_hold_last_until = -1;
  longint    read_hold_first_cycle = -1;
  longint    last_hold_start_cycle = -1;
  bit        read_steady = 0;
  longint    last_deq_cycle = -100;
  longint    last_fbr_last_cycle = -100;
  bit        ready_ring [16];
  bit        shown_ready [3];
  int        shown_length [3];
  longint    ready_stable_since [3];
  int        deq_count [3];
  int        fbr_bytes = 0;
  int        tx_bytes_total = 0;
  longint    fbr_delivered_total = 0;
  int        ready_falls = 0;
  bit        ready_prev = 0;
  int        flow_checks = 0;
  longint    tx_sent_before [64];

  // transmit monitor
  bit        tx_in_frame = 0;
  int        tx_idle_run = 1000;
  int        tx_last_idle_phase = 0;
  byte unsigned tx_bytes [$];
  int        tx_frames_seen = 0;
  int        tx_frames_checked = 0;
  int        tx_phase_checks = 0;

  // egress schedule model
  bit        egress_checks_on = 0;
  int        window_period = 0;
  int        window_offset = 0;
  int        window_length = 0;
  longint    phase_base_low = 0;
  longint    phase_base_high = 0;
  longint    egress_correction = 0;
  longint    egress_correction_before = 0;
  longint    egress_correction_cycle = -100;
  longint    window_quiet_until = -1;
  int        window_checks = 0;
  int        tt_in_window = 0;
  int        eligible_run = 0;
  bit        eligible_reported = 0;

  // pcf correction schedule
  bit [31:0] correction_schedule [longint];

  // cfg master state
  bit        cfg_busy = 0;
  bit        cfg_pending = 0;
  bit        cfg_ack_seen = 0;
  bit [31:0] cfg_rdata_captured;
  longint    cfg_req_cycle;
  longint    cfg_ack_cycle;

  typedef struct packed {
    int        vl;
    longint    req_cycle;
    longint    ack_cycle;
    bit [31:0] value;
  } state_check_t;
  state_check_t state_checks [$];

  // driver: every input for the cycle that follows the negative edge
  always @(negedge clk) begin : driver
    lane_t e;
    for (int p = 0; p < 2; p++) begin
      open_service(p, cycle);
      if (lanes[p].exists(cycle)) begin
        e = lanes[p][cycle];
        lanes[p].delete(cycle);
      end else begin
        e = '0;
      end
      driven[p][cycle & 7] = e;
      rx_valid[p] = e.valid;
      rx_data[p] = e.valid ? e.data : 8'(random_word());
      rx_error[p] = e.valid & e.err;
      if (refused_schedule[p].exists(cycle)) begin
        fbw_refused[p] = refused_schedule[p][cycle];
        refused_schedule[p].delete(cycle);
      end
    end

    if (cycle > shown_stale_until) begin
      for (int c = 0; c < 3; c++) begin
        bit r;
        r = queue_size(c) > 0;
        if (r != shown_ready[c] || (r && shown_length[c] != egress_by_id[queue_head(c)].len)) ready_stable_since[c] = cycle;
        shown_ready[c] = r;
        shown_length[c] = r ? egress_by_id[queue_head(c)].len : int'(random_word() & 11'h7FF);
      end
    end
    deq_ready = {shown_ready[2], shown_ready[1], shown_ready[0]};
    deq_len_be = 11'(shown_length[0]);
    deq_len_rc = 11'(shown_length[1]);
    deq_len_tt = 11'(shown_length[2]);

    fbr_valid = 1'b0;
    fbr_last = 1'b0;
    fbr_data = 8'(random_word());
    if (read_frame != null && cycle >= read_start) begin
      bit bubble;
      bubble = (read_index == read_bubble_at);
      if (bubble) read_bubble_at = -1;
      if (read_index == read_frame.len - 1 && ready_ring[(cycle - 4) & 15] && read_hold_first_cycle < 0) read_hold_first_cycle = cycle;
      if (read_index == read_frame.len - 1 && cycle < read_hold_last_until) bubble = 1;
      if (ready_ring[(cycle - 4) & 15] && !bubble) begin
        fbr_valid = 1'b1;
        fbr_data = read_frame.b[read_index];
        fbr_last = (read_index == read_frame.len - 1);
        read_frame.delivered_cycle.push_back(cycle);
        fbr_bytes++;
        read_index++;
        if (read_index % 32 == 0 && random_word() % 2 == 0 && !read_steady) read_bubble_at = read_index + random_range(0, 20);
        if (fbr_last) begin
          last_fbr_last_cycle = cycle;
          last_hold_start_cycle = read_hold_first_cycle;
          read_frame = null;
        end
      end
    end

    if (correction_schedule.exists(cycle)) begin
      pcf_corr_valid = 1'b1;
      pcf_corr = correction_schedule[cycle];
      correction_schedule.delete(cycle);
    end else begin
      pcf_corr_valid = 1'b0;
      pcf_corr = random_word();
    end
  end

  // pcf model of the synchronised phase
  longint pcf_period = 0;
  longint pcf_base = 0;
  longint pcf_correction_now = 0;
  longint pcf_correction_before = 0;
  longint pcf_correction_cycle = -100;
  longint pcf_write_q = 0;
  longint pcf_write_r = 0;
  bit     pcf_write_check = 0;
  bit     pcf_calibrated = 0;

  function automatic longint mod_floor(longint a, longint m);
    longint r;
    r = a % m;
    if (r < 0) r += m;
    return r;
  endfunction

  function automatic longint phase_fx(longint t, longint base, longint corr, longint period);
    if (period == 0) return 0;
    return mod_floor((mod_floor(t - base, period) << 16) + corr, period << 16);
  endfunction

  function automatic longint tc_cycles(bit [63:0] tc, int mode);
    longint ns;
    ns = longint'(tc[47:16]);
    if (mode == 0) return ((ns * 8738) >> 16) << 16;
    return ns * 8738;
  endfunction

  function automatic bit [39:0] pcf_value(longint t_arr, longint corr, bit [31:0] max_delay, bit [63:0] tc, int mode);
    longint v;
    v = phase_fx(t_arr, pcf_base, corr, pcf_period) + longint'(max_delay) - tc_cycles(tc, mode);
    return 40'(mod_floor(v, pcf_period << 16));
  endfunction

  function automatic void pcf_expect_values(frame_c f, longint e, bit [31:0] max_delay);
    longint t_arr;
    t_arr = e + 1;
    f.pcf_allowed.delete();
    for (int mode = 0; mode < 2; mode++) begin
      if (t_arr <= pcf_correction_cycle + 1) f.pcf_allowed.push_back(pcf_value(t_arr, pcf_correction_before, max_delay, f.tc, mode));
      else if (t_arr >= pcf_correction_cycle + 3) f.pcf_allowed.push_back(pcf_value(t_arr, pcf_correction_now, max_delay, f.tc, mode));
      else begin
        f.pcf_allowed.push_back(pcf_value(t_arr, pcf_correction_before, max_delay, f.tc, mode));
        f.pcf_allowed.push_back(pcf_value(t_arr, pcf_correction_now, max_delay, f.tc, mode));
      end
    end
  endfunction

  // reference model of the decision
  function automatic void model_process(frame_c f);
    int outcome;
    int d;
    outcome = f.base_outcome;
    if (outcome == OUTCOME_CANDIDATE) begin
      if (f.pol == POL_FAIL) begin
        outcome = OUTCOME_POLICED;
      end else begin
        d = (f.seq - int'(last_seq[f.vl])) & 255;
        if (!last_seq_valid[f.vl] || (d >= 1 && d <= 127)) begin
          outcome = OUTCOME_FORWARDED;
          last_seq[f.vl] = 8'(f.seq);
          last_seq_valid[f.vl] = 1'b1;
          seq_history.push_back('{f.end_cycle, 1'b1, 8'(f.seq)});
          seq_history_vl.push_back(f.vl);
        end else begin
          outcome = OUTCOME_DUPLICATE;
        end
      end
    end
    f.outcome = outcome;
    f.exp_keep = (outcome == OUTCOME_FORWARDED);
    f.processed = 1;
    outcome_count[outcome]++;
  endfunction

  function automatic void unprocessed_remove(int id);
    foreach (unprocessed[i]) begin
      if (unprocessed[i] == id) begin
        unprocessed.delete(i);
        return;
      end
    end
  endfunction

  function automatic void model_before(frame_c f);
    while (unprocessed.size() > 0 && frames[unprocessed[0]].end_cycle < f.end_cycle) begin
      frame_c g;
      g = frames[unprocessed.pop_front()];
      model_process(g);
    end
    if (!f.processed) begin
      unprocessed_remove(f.id);
      model_process(f);
    end
  endfunction

  function automatic string frame_text(frame_c f);
    return $sformatf("frame %0d (plane %s, VL %0d, seq %0d, %0d bytes, ends cycle %0d, expected %s)",
                     f.id, plane_name[f.plane], f.vl, f.seq, f.len, f.end_cycle, f.processed ? outcome_name[f.outcome] : outcome_name[f.base_outcome]);
  endfunction

  // monitor: fbw stream, packer refusal model
  function automatic void monitor_fbw(longint k);
    for (int p = 0; p < 2; p++) begin
      lane_t e;
      bit expect_valid;
      frame_c f;
      e = driven[p][(k - 1) & 7];
      f = null;
      if (e.valid && e.frame_id != 0) f = frames[int'(e.frame_id)];
      expect_valid = f != null && f.streamed && e.idx < 1518;
      if (fbw_valid_pin[p] !== expect_valid) begin
        if (expect_valid) fail($sformatf("fbw_%s_valid low for byte %0d of %s", plane_name[p], e.idx, frame_text(f)));
        else fail($sformatf("fbw_%s_valid high in cycle %0d with no receive byte in the previous cycle", plane_name[p], k));
      end else if (expect_valid) begin
        fbw_bytes_checked++;
        if (fbw_data_pin[p] !== e.data || fbw_first_pin[p] !== (e.idx == 0))
          fail($sformatf("fbw_%s data %02h first %0d, expected %02h %0d, byte %0d of %s", plane_name[p], fbw_data_pin[p],
                         fbw_first_pin[p], e.data, e.idx == 0, e.idx, frame_text(f)));
        if (f.prefix_ok) begin
          int traffic_class;
          traffic_class = int'(fbw_class_pin[p]);
          if (f.class_seen && traffic_class != f.vl_class)
            fail($sformatf("fbw_%s_class %0d after the VL class %0d, byte %0d of %s", plane_name[p], traffic_class, f.vl_class, e.idx, frame_text(f)));
          else if (!f.class_seen && traffic_class == f.vl_class) f.class_seen = 1;
          else if (!f.class_seen && traffic_class != 2)
            fail($sformatf("fbw_%s_class %0d before the lookup (expected 2 or %0d), byte %0d of %s", plane_name[p], traffic_class, f.vl_class, e.idx, frame_text(f)));
          if (!f.class_seen && e.idx >= 24)
            fail($sformatf("fbw_%s_class still %0d at byte %0d (VL class %0d) of %s", plane_name[p], traffic_class, e.idx, f.vl_class, frame_text(f)));
        end
        if (e.idx == 0) begin
          refused_schedule[p][k + 2] = 1'b0;
        end
        if (e.idx % 64 == 0 && f.refuse_cell == e.idx / 64) begin
          refused_schedule[p][k + (f.refuse_lag < 1 ? 1 : f.refuse_lag)] = 1'b1;
          refusals_raised++;
        end
      end

      if (waiting_end_size(p) > 0) begin
        frame_c g;
        g = frames[waiting_end_head(p)];
        if (fbw_end_pin[p]) begin
          if (k >= g.end_cycle + 2 && k <= g.end_cycle + 4) begin
            fbw_ends_checked++;
            if (fbw_valid_pin[p]) fail($sformatf("fbw_%s_end with fbw_%s_valid high for %s", plane_name[p], plane_name[p], frame_text(g)));
            void'(waiting_end_pop(p));
          end else begin
            fail($sformatf("fbw_%s_end in cycle %0d, %0d cycles after the end of %s (allowed 2..4)", plane_name[p], k, k - g.end_cycle, frame_text(g)));
            if (k > g.end_cycle) void'(waiting_end_pop(p));
          end
        end else if (k > g.end_cycle + 4) begin
          fail($sformatf("no fbw_%s_end by pin cycle 4 for %s", plane_name[p], frame_text(g)));
          void'(waiting_end_pop(p));
        end
      end else if (fbw_end_pin[p]) begin
        fail($sformatf("fbw_%s_end with no frame streamed", plane_name[p]));
      end
    end
  endfunction

  // monitor: decisions
  int offset_of_frame [int];

  function automatic void monitor_decision(longint k);
    for (int p = 0; p < 2; p++) begin
      if (waiting_decision_size(p) > 0) begin
        frame_c g;
        g = frames[waiting_decision_head(p)];
        if (!g.late && g.end_cycle + 8 < k) begin
          g.late = 1;
          fail($sformatf("DR-1: no decision within 8 cycles for %s", frame_text(g)));
        end
      end
    end
    if (dec_valid !== 1'b1) return;
    begin
      int p;
      int latency;
      frame_c f;
      p = int'(dec_plane);
      if (waiting_decision_size(p) == 0 || frames[waiting_decision_head(p)].end_cycle >= k) begin
        fail($sformatf("decision for plane %s with no frame of that plane waiting for one", plane_name[p]));
        return;
      end
      f = frames[waiting_decision_pop(p)];
      f.decided = 1;
      latency = int'(k - f.end_cycle);
      if (offset_of_frame.exists(f.id)) latency_by_offset[offset_of_frame[f.id] + 2][latency > 15 ? 15 : latency]++;
      if (latency > 8 && !f.late) fail($sformatf("DR-1: decision in cycle %0d after the last FCS byte for %s", latency, frame_text(f)));
      model_before(f);
      decisions_checked++;
      checks++;
      if (dec_keep !== f.exp_keep) begin
        fail($sformatf("dec_keep %0d, expected %0d (%s) for %s", dec_keep, f.exp_keep, outcome_name[f.outcome], frame_text(f)));
      end else if (f.exp_keep) begin
        if (dec_dest !== param[f.vl][30:27] || dec_class !== param[f.vl][26:25])
          fail($sformatf("dec_dest %0h dec_class %0d, expected %0h %0d for %s", dec_dest, dec_class,
                         param[f.vl][30:27], param[f.vl][26:25], frame_text(f)));
      end
    end
  endfunction

  // monitor: pcf
  function automatic void monitor_pcf(longint k);
    if (pcf_pending.size() > 0) begin
      frame_c g;
      g = frames[pcf_pending[0]];
      if (g.end_cycle + 200 < k) begin
        fail($sformatf("no pcf_valid within 200 cycles for %s", frame_text(g)));
        void'(pcf_pending.pop_front());
      end
    end
    if (pcf_valid !== 1'b1) return;
    begin
      int at;
      frame_c f;
      at = -1;
      foreach (pcf_pending[i]) begin
        if (at < 0 && frames[pcf_pending[i]].sa[7:0] == pcf_master && frames[pcf_pending[i]].end_cycle < k) at = i;
      end
      if (at < 0) begin
        fail($sformatf("pcf_valid with master %02h and no valid integration frame waiting for it", pcf_master));
        return;
      end
      f = frames[pcf_pending[at]];
      pcf_pending.delete(at);
      pcf_checked++;
      checks++;
      if (f.pcf_mode == PCF_CALIB) begin
        longint integer_part;
        integer_part = longint'(pcf_time[39:16]);
        if (pcf_time[15:0] != 16'h0) fail($sformatf("pcf_time fraction %04h before any correction, expected 0 (%s)", pcf_time[15:0], frame_text(f)));
        if (integer_part >= pcf_period) fail($sformatf("pcf_time %0d not below SYNC_PERIOD %0d", integer_part, pcf_period));
        pcf_base = mod_floor(f.end_cycle + 1 - integer_part, pcf_period);
        if (pcf_write_check) begin
          longint d;
          d = mod_floor(pcf_base - pcf_write_q, pcf_period);
          if (d > pcf_write_r - pcf_write_q + 2) fail($sformatf("phase 0 lies %0d cycles from the SYNC_PERIOD write in cycles %0d..%0d (phase held at 0 before it)",
                                                                d, pcf_write_q, pcf_write_r));
        end
        $display("pcf: arrival phase %0d in cycle %0d, phase 0 in cycle %0d (mod %0d)", integer_part, f.end_cycle + 1, pcf_base, pcf_period);
        pcf_calibrated = 1;
      end else if (f.pcf_mode == PCF_EXACT) begin
        bit hit_c;
        bit hit_b;
        int n;
        hit_c = 0;
        hit_b = 0;
        n = f.pcf_allowed.size() / 2;
        for (int i = 0; i < n; i++) if (pcf_time == f.pcf_allowed[i]) hit_c = 1;
        for (int i = n; i < 2 * n; i++) if (pcf_time == f.pcf_allowed[i]) hit_b = 1;
        pcf_exact_checked++;
        if (hit_c) pcf_mode_c++;
        else if (hit_b) pcf_mode_b++;
        if (!hit_c && !hit_b)
          fail($sformatf("pcf_time %h (%0d + %04h/65536), expected %h (transparent clock in whole cycles) or %h (with fraction) for %s, TC %h",
                         pcf_time, pcf_time[39:16], pcf_time[15:0], f.pcf_allowed[0], f.pcf_allowed[n], frame_text(f), f.tc));
      end
    end
  endfunction

  // monitor: transmit side
  function automatic bit in_window(longint phase);
    if (window_length == 0 || window_period == 0) return 0;
    return mod_floor(phase - window_offset, window_period) < window_length;
  endfunction

  function automatic longint to_open(longint phase);
    if (window_length == 0 || window_period == 0) return 64'd1 << 40;
    return mod_floor(window_offset - phase, window_period);
  endfunction

  // may a frame of this class and length start when the phase reads phase
  function automatic bit may_start(int traffic_class, int len, longint phase);
    if (traffic_class == CLASS_TT) return in_window(phase);
    if (in_window(phase)) return 0;
    return to_open(phase) >= longint'(len + (len >> 3) + GUARD_CYCLES);
  endfunction

  // evaluates the rule over the uncertainty of the phase: 1 = allowed for some case, 2 = allowed for every case
  function automatic int rule_range(int traffic_class, int len, longint t0, longint t1);
    bit any;
    bit all;
    any = 0;
    all = 1;
    for (longint base = phase_base_low; base <= phase_base_high; base++) begin
      for (longint t = t0; t <= t1; t++) begin
        longint corrections_here [$];
        if (t <= egress_correction_cycle + 1) corrections_here.push_back(egress_correction_before);
        else if (t >= egress_correction_cycle + 3) corrections_here.push_back(egress_correction);
        else begin
          corrections_here.push_back(egress_correction_before);
          corrections_here.push_back(egress_correction);
        end
        foreach (corrections_here[i]) begin
          bit ok;
          ok = may_start(traffic_class, len, phase_fx(t, base, corrections_here[i], window_period) >>> 16);
          if (ok) any = 1;
          else all = 0;
        end
      end
    end
    return all ? 2 : (any ? 1 : 0);
  endfunction

  // fewest cycles to the window opening over the uncertainty of the phase in cycles t0..t1 (0 inside the window)
  function automatic longint min_to_open(longint t0, longint t1);
    longint best;
    best = 64'd1 << 40;
    for (longint base = phase_base_low; base <= phase_base_high; base++) begin
      for (longint t = t0; t <= t1; t++) begin
        longint corrections_here [$];
        if (t <= egress_correction_cycle + 1) corrections_here.push_back(egress_correction_before);
        else if (t >= egress_correction_cycle + 3) corrections_here.push_back(egress_correction);
        else begin
          corrections_here.push_back(egress_correction_before);
          corrections_here.push_back(egress_correction);
        end
        foreach (corrections_here[i]) begin
          longint phase;
          longint d;
          phase = phase_fx(t, base, corrections_here[i], window_period) >>> 16;
          d = in_window(phase) ? 0 : to_open(phase);
          if (d < best) best = d;
        end
      end
    end
    return best;
  endfunction

  function automatic void monitor_egress(longint k);
    ready_ring[k & 15] = fbr_ready;
    tx_sent_before[k & 63] = tx_bytes_total;
    if (fbr_valid) fbr_delivered_total++;

    if (fbr_ready === 1'b0 && ready_prev) ready_falls++;
    ready_prev = fbr_ready;

    // ready low needs a nearly full buffer: 32 places, ready while 8 are free
    if (last_deq_cycle >= 0 && k > last_deq_cycle && fbr_ready === 1'b0) begin
      longint occupancy;
      occupancy = fbr_delivered_total - tx_sent_before[(k - 4) & 63];
      flow_checks++;
      if (occupancy < 23) fail($sformatf("fbr_ready low with at most %0d bytes delivered and not yet sent", occupancy));
    end

    if (deq_req === 1'b1) begin
      int traffic_class;
      traffic_class = int'(deq_class);
      checks++;
      if (traffic_class > 2) begin
        fail($sformatf("deq_req with deq_class %0d", traffic_class));
      end else if (queue_size(traffic_class) == 0) begin
        fail($sformatf("deq_req for class %0d with that queue empty", traffic_class));
      end else begin
        egress_frame_c f;
        if (read_frame != null || k <= last_fbr_last_cycle) fail("deq_req before the fbr_last byte of the previous frame");
        if (k < last_deq_cycle + 5) fail($sformatf("deq_req %0d cycles after the previous one, before deq_ready had 4 cycles to update", k - last_deq_cycle));
        f = egress_by_id[queue_head(traffic_class)];
        if (egress_checks_on && k > window_quiet_until) begin
          int r;
          r = rule_range(traffic_class, f.len, k - 3, k);
          window_checks++;
          if (r == 0) begin
            longint phase;
            phase = phase_fx(k, phase_base_low, egress_correction, window_period) >>> 16;
            fail($sformatf("class %0d frame of %0d bytes dequeued at phase %0d (window %0d+%0d of %0d): %s", traffic_class, f.len, phase,
                           window_offset, window_length, window_period, traffic_class == CLASS_TT ? "outside the TT window" : "inside the window or not fitting before it opens"));
          end
          if (traffic_class == CLASS_TT) tt_in_window++;
          if (traffic_class == CLASS_BE && queue_size(CLASS_RC) > 0 && shown_ready[CLASS_RC] && ready_stable_since[CLASS_RC] + 8 < k) begin
            // the RC frame cannot start on tx before the bytes still buffered and the 20-cycle gap have gone
            int  rc_len;
            int  rc_need;
            int  wait_tx;
            rc_len = egress_by_id[queue_head(CLASS_RC)].len;
            wait_tx = int'(((fbr_delivered_total - tx_bytes_total) * 16 + 14) / 15) + 20 + 4;
            rc_need = rc_len + (rc_len >> 3) + GUARD_CYCLES + wait_tx;
            if (min_to_open(k - 6, k) >= rc_need) begin
              longint phase;
              phase = phase_fx(k, phase_base_low, egress_correction, window_period) >>> 16;
              fail($sformatf("BE frame of %0d bytes dequeued at phase %0d (window %0d+%0d of %0d, %0d cycles ahead) while an RC frame of %0d bytes, ready since cycle %0d, needs %0d cycles and %0d more for the frame in flight (%0d bytes buffered); fbr_last of that frame in cycle %0d",
                             f.len, phase, window_offset, window_length, window_period, to_open(phase), rc_len, ready_stable_since[CLASS_RC],
                             rc_len + (rc_len >> 3) + GUARD_CYCLES, wait_tx, fbr_delivered_total - tx_bytes_total, last_fbr_last_cycle));
            end
          end
        end
        void'(queue_pop(traffic_class));
        deq_count[traffic_class]++;
        read_frame = f;
        read_index = 0;
        read_start = k + (read_steady ? 4 : random_range(2, 10));
        read_bubble_at = read_steady ? -1 : random_range(0, 40);
        read_hold_first_cycle = -1;
        shown_stale_until = k + 3;
        last_deq_cycle = k;
        tx_expect.push_back(f);
      end
    end

    // eligible frame left waiting while the transmitter is idle
    if (egress_checks_on && k > window_quiet_until + 8 && read_frame == null && !tx_in_frame && tx_idle_run > 30 && k > last_deq_cycle + 30) begin
      bit eligible;
      eligible = 0;
      for (int c = 0; c < 3; c++) begin
        if (queue_size(c) > 0 && shown_ready[c] && ready_stable_since[c] + 8 < k && rule_range(c, egress_by_id[queue_head(c)].len, k - 6, k) == 2) eligible = 1;
      end
      if (eligible) eligible_run++;
      else eligible_run = 0;
      if (eligible_run > 60 && !eligible_reported) begin
        eligible_reported = 1;
        fail($sformatf("a ready frame that may start has waited 60 cycles with the transmitter idle (queues BE %0d RC %0d TT %0d)",
                       queue_size(0), queue_size(1), queue_size(2)));
      end
    end else begin
      eligible_run = 0;
    end

    // transmit framing
    if (tx_a_valid !== tx_b_valid) fail($sformatf("tx_a_valid %0d and tx_b_valid %0d differ", tx_a_valid, tx_b_valid));
    else if (tx_a_valid && tx_a_data !== tx_b_data) fail($sformatf("tx_a_data %02h and tx_b_data %02h differ", tx_a_data, tx_b_data));
    if (((k - release_cycle) % 16) == 15) begin
      tx_phase_checks++;
      if (tx_a_valid !== 1'b0) fail($sformatf("tx_a_valid high in cycle %0d, where the transmit phase counter reads 15", k));
    end
    if (tx_a_valid === 1'b1) begin
      if (!tx_in_frame) begin
        if (tx_frames_seen > 0 && tx_idle_run < 20) fail($sformatf("only %0d idle cycles between transmit frames", tx_idle_run));
        tx_in_frame = 1;
        tx_bytes.delete();
        tx_frames_seen++;
        if (tx_expect.size() > 0) begin
          int need;
          int have;
          need = tx_expect[0].len < 24 ? tx_expect[0].len : 24;
          have = 0;
          foreach (tx_expect[0].delivered_cycle[i]) if (tx_expect[0].delivered_cycle[i] < k) have++;
          if (have < need) fail($sformatf("transmit frame started with %0d of its bytes delivered (needs 24 or the last)", have));
        end
      end else if (tx_idle_run == 1 && tx_last_idle_phase != 15) begin
        fail($sformatf("idle cycle inside a transmit frame at phase %0d (only phase 15 idles)", tx_last_idle_phase));
      end
      tx_bytes.push_back(tx_a_data);
      tx_bytes_total++;
      tx_idle_run = 0;
    end else begin
      tx_idle_run++;
      if (tx_idle_run == 1) tx_last_idle_phase = int'((k - release_cycle) % 16);
      if (tx_in_frame && tx_idle_run == 2) begin
        tx_in_frame = 0;
        if (tx_expect.size() == 0) begin
          fail($sformatf("transmit frame of %0d bytes with no frame dequeued", tx_bytes.size()));
        end else begin
          egress_frame_c f;
          int diff;
          f = tx_expect.pop_front();
          diff = -1;
          for (int i = 0; i < f.len && i < tx_bytes.size(); i++) if (diff < 0 && tx_bytes[i] != f.b[i]) diff = i;
          tx_frames_checked++;
          checks++;
          if (tx_bytes.size() != f.len || diff >= 0)
            fail($sformatf("transmit frame %0d: %0d bytes, expected %0d, first difference at byte %0d", f.id, tx_bytes.size(), f.len, diff));
        end
      end
    end
  endfunction

  // monitor: register port
  function automatic void monitor_cfg(longint k);
    if (cfg_ack !== 1'b1) return;
    if (!cfg_pending || cfg_ack_seen || k <= cfg_req_cycle) begin
      fail("cfg_ack with no access outstanding");
      return;
    end
    cfg_ack_seen = 1;
    cfg_rdata_captured = cfg_rdata;
    cfg_ack_cycle = k;
  endfunction

  function automatic void monitor_state_checks(longint k);
    while (state_checks.size() > 0 && state_checks[0].ack_cycle + 12 <= k) begin
      state_check_t entry;
      bit [8:0] cur;
      bit [8:0] allowed [$];
      bit hit;
      entry = state_checks.pop_front();
      cur = 9'h0;
      foreach (seq_history[i]) begin
        if (seq_history_vl[i] != entry.vl) continue;
        if (seq_history[i].end_cycle <= entry.req_cycle - 12) cur = {seq_history[i].valid, seq_history[i].value};
        else if (seq_history[i].end_cycle <= entry.ack_cycle) begin
          allowed.push_back(cur);
          cur = {seq_history[i].valid, seq_history[i].value};
        end
      end
      allowed.push_back(cur);
      hit = 0;
      foreach (allowed[i]) if (allowed[i] == entry.value[8:0]) hit = 1;
      state_reads_checked++;
      checks++;
      if (!hit) fail($sformatf("STATE_LO of VL %0d read %03h (valid, S) between cycles %0d and %0d, expected one of %p", entry.vl, entry.value[8:0],
                               entry.req_cycle, entry.ack_cycle, allowed));
    end
  endfunction

  always @(posedge clk) begin : monitor
    longint k;
    k = cycle;
    if (release_cycle >= 0 && k > release_cycle && !finished) begin
      monitor_fbw(k);
      monitor_decision(k);
      monitor_pcf(k);
      monitor_egress(k);
      monitor_cfg(k);
      monitor_state_checks(k);
      if (scan_out !== 4'h0 || mbist_done !== 1'b0 || mbist_fail !== 2'b00) begin
        if (k == release_cycle + 1 || (k % 1024) == 0) fail("scan_out, mbist_done or mbist_fail not 0 in functional mode");
      end
      if (k > max_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
        finish_run();
      end
    end
    cycle = cycle + 1;
  end

  // register access on cfg_
  task automatic cfg_access(input bit write, input int addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output longint req_cycle, output longint ack_cycle);
    while (cfg_busy) @(negedge clk);
    cfg_busy = 1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = 12'(addr);
    cfg_wdata = wdata;
    cfg_req_cycle = cycle;
    cfg_ack_seen = 0;
    cfg_pending = 1;
    req_cycle = cycle;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_write = 1'(random_word());
    cfg_addr = 12'(random_word());
    cfg_wdata = random_word();
    while (!cfg_ack_seen) begin
      @(negedge clk);
      if (cycle - req_cycle > 5000) begin
        fail($sformatf("no cfg_ack within 5000 cycles for the %s of address %03h", write ? "write" : "read", addr));
        break;
      end
    end
    rdata = cfg_rdata_captured;
    ack_cycle = cfg_ack_cycle;
    cfg_pending = 0;
    cfg_busy = 0;
  endtask

  task automatic cfg_wr(input int addr, input bit [31:0] data);
    bit [31:0] unused;
    longint q;
    longint r;
    cfg_access(1'b1, addr, data, unused, q, r);
  endtask

  task automatic cfg_rd(input int addr, output bit [31:0] data);
    longint q;
    longint r;
    cfg_access(1'b0, addr, 32'h0, data, q, r);
  endtask

  task automatic cfg_rd_t(input int addr, output bit [31:0] data, output longint q, output longint r);
    cfg_access(1'b0, addr, 32'h0, data, q, r);
  endtask

  task automatic cfg_wr_t(input int addr, input bit [31:0] data, output longint q, output longint r);
    bit [31:0] unused;
    cfg_access(1'b1, addr, data, unused, q, r);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until(input longint c);
    while (cycle < c) @(negedge clk);
  endtask

  task automatic wait_decided(input frame_c f, input int limit);
    longint t0;
    t0 = cycle;
    while (!f.decided && cycle - t0 < limit) @(negedge clk);
    if (!f.decided) fail($sformatf("no decision for %s", frame_text(f)));
  endtask

  task automatic wait_all_decided();
    longint t0;
    t0 = cycle;
    while ((waiting_decision_a.size() > 0 || waiting_decision_b.size() > 0 || open_frame[0] != null || open_frame[1] != null) && cycle - t0 < 20000) @(negedge clk);
    if (waiting_decision_a.size() > 0 || waiting_decision_b.size() > 0) fail("frames still waiting for a decision");
    wait_cycles(12);
  endtask

  // one frame on one plane, as soon as the plane is free
  task automatic send_one(input frame_c f, input int p, input int extra);
    int idle_phase;
    longint e;
    idle_phase = random_range(1, 15);
    frame_build(f);
    e = earliest_end(f, p, idle_phase, extra);
    frame_commit(f, p, e, idle_phase);
  endtask

  // copies ending offset cycles apart (end of B minus end of A)
  task automatic send_pair(input frame_c fa, input frame_c fb, input int offset, input int idle_a, input int idle_b, input int extra);
    longint ea;
    longint eb;
    if (fa != null) frame_build(fa);
    if (fb != null) frame_build(fb);
    ea = 0;
    if (fa != null) ea = earliest_end(fa, 0, idle_a, extra);
    if (fb != null) begin
      eb = earliest_end(fb, 1, idle_b, extra);
      if (fa == null) ea = eb - offset;
      else if (eb - offset > ea) ea = eb - offset;
    end
    if (fa != null) frame_commit(fa, 0, ea, idle_a);
    if (fb != null) frame_commit(fb, 1, ea + offset, idle_b);
  endtask

  // start of every run
  task automatic start_run();
    bit [31:0] v;
    frame_c f;
    for (int p = 0; p < 2; p++) begin
      rx_valid[p] = 0;
      rx_data[p] = 0;
      rx_error[p] = 0;
      fbw_refused[p] = 0;
    end
    deq_ready = 0;
    deq_len_be = 0;
    deq_len_rc = 0;
    deq_len_tt = 0;
    fbr_valid = 0;
    fbr_data = 0;
    fbr_last = 0;
    pcf_corr_valid = 0;
    pcf_corr = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    mbist_mode = 0;
    mbist_start = 0;
    for (int i = 0; i < 256; i++) begin
      next_seq[i] = random_range(0, 255);
      param[i] = 0;
    end
    vl_prefix = {8'h03, random_word()};
    for (int i = 0; i < 64; i++) tx_sent_before[i] = 0;
    rst_n = 1'b0;
    wait_cycles(40);
    rst_n = 1'b1;
    release_cycle = cycle;

    // a frame before initialisation ends and before enable: ignored
    f = frame_new(7, 80);
    f.streamed = 0;
    send_one(f, 0, 0);

    cfg_rd(REG_CONTROL, v);
    check(v == 0, $sformatf("CONTROL reads %h after reset, expected 0", v));
    cfg_rd(REG_TICK_DIV, v);
    check(v == 0, $sformatf("TICK_DIV reads %h after reset, expected 0", v));
    for (int i = 0; i < 8; i++) begin
      cfg_rd(REG_COUNTERS + i, v);
      check(v == 0, $sformatf("counter %03h reads %h after reset, expected 0", REG_COUNTERS + i, v));
    end
    cfg_wr(REG_PREFIX_LO, vl_prefix[31:0]);
    cfg_wr(REG_PREFIX_HI, {24'h0, vl_prefix[39:32]});
    for (int i = 0; i < 4; i++) begin
      int vl;
      vl = random_range(0, 255);
      cfg_rd(REG_PARAM + vl, v);
      check(v == 0, $sformatf("PARAM[%0d] reads %h after initialisation, expected 0", vl, v));
      cfg_rd(REG_STATE_LO + vl, v);
      check(v[8] == 0, $sformatf("STATE_LO[%0d] reads %h after initialisation, S valid set", vl, v));
      cfg_rd(REG_STATE_HI + vl, v);
      check(v[3] == 0 && v[30] == 0 && v[31] == 0, $sformatf("STATE_HI[%0d] reads %h after initialisation, a valid bit set", vl, v));
    end
  endtask

  task automatic write_params();
    bit [31:0] v;
    for (int i = 0; i < 256; i++) cfg_wr(REG_PARAM + i, param[i]);
    for (int i = 0; i < 6; i++) begin
      int vl;
      vl = random_range(0, 255);
      cfg_rd(REG_PARAM + vl, v);
      check(v == param[vl], $sformatf("PARAM[%0d] reads %h, written %h", vl, v, param[vl]));
    end
  endtask

  // a frame after initialisation while disabled: ignored; then enable
  task automatic enable_slice();
    frame_c f;
    f = frame_new(9, 70);
    f.streamed = 0;
    send_one(f, 1, 0);
    wait_until(f.end_cycle + 3);
    cfg_wr(REG_CONTROL, 32'h1);
  endtask

  task automatic check_counters();
    bit [31:0] v;
    wait_all_decided();
    for (int i = 0; i < 6; i++) begin
      cfg_rd(REG_COUNTERS + i, v);
      check(v == outcome_count[i], $sformatf("%s counter reads %0d, expected %0d", outcome_name[i], v, outcome_count[i]));
    end
    cfg_rd(REG_SYNC_FRAMES, v);
    check(v == outcome_count[OUTCOME_SYNC], $sformatf("SYNC_FRAMES reads %0d, expected %0d valid sync frames", v, outcome_count[OUTCOME_SYNC]));
    cfg_rd(REG_TX_FRAMES, v);
    check(v == tx_frames_seen, $sformatf("TX_FRAMES reads %0d, expected %0d", v, tx_frames_seen));
    if (unprocessed.size() != 0) fail($sformatf("%0d frames never decided", unprocessed.size()));
    if (pcf_pending.size() != 0) fail($sformatf("%0d integration frames without pcf_valid", pcf_pending.size()));
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("summary: test %s seed %0d, %0d cycles, %0d checks, %0d errors", test_name, seed, cycle - release_cycle, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // police time counter
  task automatic police_jump(input longint delta);
    bit [31:0] v;
    cfg_rd(REG_POLICE_TIME, v);
    cfg_wr(REG_POLICE_TIME, 32'(mod_floor(longint'(v[25:0]) + delta + 6, POLICE_RANGE)));
  endtask

  task automatic state_hi_read(input int vl, output bit [31:0] v, output longint q, output longint r);
    cfg_rd_t(REG_STATE_HI + vl, v, q, r);
    if (v[31] !== 1'b0) fail($sformatf("STATE_HI[%0d] bit 31 (state bit 63) set: %h", vl, v));
  endtask

  function automatic bit t_valid(bit [31:0] hi, int p);
    return p == 0 ? hi[3] : hi[30];
  endfunction

  // sweep calibration: VLs 0, 64, 128, 192 made stale, then watched until the sweep clears them
  int    sweep_dir = 0;
  string direction_name;
  real   sweep_cycles_per_vl = 0.0;
  longint sweep_pass = 0;
  longint sweep_clear_cycle [4];

  task automatic sweep_calibrate();
    frame_c f [4];
    bit     cleared [4];
    longint last_mid [4];
    int     order [4];
    int     n;
    longint t0;
    for (int i = 0; i < 4; i++) begin
      f[i] = frame_new(64 * i, 64);
      seq_advance(64 * i, 1);
      send_one(f[i], i % 2, 0);
    end
    wait_all_decided();
    police_jump((64'd1 << 24) + (64'd1 << 22));
    t0 = cycle;
    for (int i = 0; i < 4; i++) begin
      cleared[i] = 0;
      last_mid[i] = t0;
    end
    n = 0;
    while (n < 4 && cycle - t0 < 200000) begin
      for (int i = 0; i < 4; i++) begin
        bit [31:0] v;
        longint q;
        longint r;
        if (cleared[i]) continue;
        state_hi_read(64 * i, v, q, r);
        if (!t_valid(v, i % 2)) begin
          cleared[i] = 1;
          sweep_clear_cycle[i] = (last_mid[i] + (q + r) / 2) / 2;
          order[n] = i;
          n++;
        end else begin
          last_mid[i] = (q + r) / 2;
        end
      end
    end
    if (n < 4) begin
      fail("DR-7: the sweep did not clear a T older than a quarter of its range within 200000 cycles");
      sweep_dir = 1;
      sweep_cycles_per_vl = 8.0;
      sweep_pass = 2048;
      return;
    end
    begin
      int up;
      int down;
      real gap;
      up = 0;
      down = 0;
      for (int i = 0; i < 3; i++) begin
        if (order[i + 1] == (order[i] + 1) % 4) up++;
        if (order[i + 1] == (order[i] + 3) % 4) down++;
      end
      gap = real'(sweep_clear_cycle[order[3]] - sweep_clear_cycle[order[0]]) / 3.0;
      if (up == 3) sweep_dir = 1;
      else if (down == 3) sweep_dir = -1;
      else begin
        fail($sformatf("sweep order of VLs 0, 64, 128, 192 not sequential: %0d %0d %0d %0d", 64 * order[0], 64 * order[1], 64 * order[2], 64 * order[3]));
        sweep_dir = 1;
      end
      sweep_cycles_per_vl = gap / 64.0;
      if (sweep_cycles_per_vl < 1.0) sweep_cycles_per_vl = 1.0;
      sweep_pass = longint'(256.0 * sweep_cycles_per_vl);
      direction_name = sweep_dir > 0 ? "upwards" : "downwards";
      $display("sweep: visits VLs %s, %0.2f cycles a VL, a pass about %0d cycles (clears at %0d %0d %0d %0d)",
               direction_name, sweep_cycles_per_vl, sweep_pass,
               sweep_clear_cycle[0] - t0, sweep_clear_cycle[1] - t0, sweep_clear_cycle[2] - t0, sweep_clear_cycle[3] - t0);
    end
  endtask

  // decision run
  localparam int SCENARIO_COPY       = 0;
  localparam int SCENARIO_DIFFERENT  = 1;
  localparam int SCENARIO_CRC_A      = 2;
  localparam int SCENARIO_REFUSE_A   = 3;
  localparam int SCENARIO_REFUSE_B   = 4;
  localparam int SCENARIO_RX_ERROR_A    = 5;
  localparam int SCENARIO_ORDER      = 6;
  localparam int SCENARIO_SINGLE     = 7;
  localparam int SCENARIO_SYNC       = 8;
  localparam int SCENARIO_UNKNOWN_A  = 9;
  localparam int SCENARIO_RUNT_A     = 10;
  localparam int SCENARIO_OLD        = 11;
  localparam int SCENARIO_REFUSE_AB  = 12;
  localparam int SCENARIO_OVERSIZE   = 13;
  localparam int SCENARIO_DISABLED   = 14;
  localparam int SCENARIO_REFUSE_MID = 15;
  localparam int SCENARIOS       = 16;

  int activity_done [6];
  int activity_skipped = 0;

  function automatic int pick_vl();
    return random_range(0, 239);
  endfunction

  function automatic int vl_has_frame_waiting(int vl);
    foreach (unprocessed[i]) if (frames[unprocessed[i]].vl == vl) return 1;
    return 0;
  endfunction

  task automatic activity(input int kind, input int vl, input longint at);
    bit [31:0] v;
    longint q;
    longint r;
    wait_until(at);
    if (cfg_busy) begin
      activity_skipped++;
      return;
    end
    activity_done[kind]++;
    case (kind)
      1: begin
        cfg_rd_t(REG_STATE_LO + vl, v, q, r);
        state_checks.push_back('{vl, q, r, v});
      end
      2: begin
        cfg_rd_t(REG_STATE_HI + vl, v, q, r);
        if (v[31] !== 1'b0) fail($sformatf("STATE_HI[%0d] bit 31 set: %h", vl, v));
      end
      3: cfg_wr(REG_PARAM + vl, param[vl]);
      4: begin
        longint stop;
        stop = at + 28;
        while (cycle < stop) begin
          cfg_rd_t(REG_STATE_LO + vl, v, q, r);
          state_checks.push_back('{vl, q, r, v});
        end
      end
      5: begin
        int other;
        other = (vl + 1 + random_range(0, 200)) & 255;
        cfg_rd_t(REG_STATE_LO + other, v, q, r);
        state_checks.push_back('{other, q, r, v});
      end
      default: ;
    endcase
  endtask

  task automatic decision_iteration(input int offset, input int idle_a, input int scenario, input int activity_kind, input int activity_phase);
    frame_c fa;
    frame_c fb;
    int vl;
    int vl_b;
    int len;
    int idle_b;
    int extra;
    fa = null;
    fb = null;
    vl = pick_vl();
    len = (random_word() % 4 == 0) ? random_range(64, 200) : 64;
    idle_b = random_range(1, 15);
    extra = (random_word() % 3 == 0) ? random_range(0, 40) : 0;
    case (scenario)
      SCENARIO_COPY, SCENARIO_CRC_A, SCENARIO_RX_ERROR_A, SCENARIO_UNKNOWN_A, SCENARIO_RUNT_A, SCENARIO_REFUSE_A, SCENARIO_REFUSE_B, SCENARIO_REFUSE_AB, SCENARIO_REFUSE_MID: begin
        if (scenario == SCENARIO_REFUSE_A || scenario == SCENARIO_REFUSE_B || scenario == SCENARIO_REFUSE_AB) len = 64 * random_range(1, 3) + 1;
        if (scenario == SCENARIO_REFUSE_MID) len = random_range(150, 300);
        fa = frame_new(vl, len);
        fb = frame_new(vl, len);
        seq_advance(vl, 1);
        case (scenario)
          SCENARIO_CRC_A: fa.bad_crc = 1;
          SCENARIO_RX_ERROR_A: fa.err_at = random_range(0, len - 1);
          SCENARIO_UNKNOWN_A: fa.prefix[random_range(0, 39)] ^= 1'b1;
          SCENARIO_RUNT_A: begin
            fa.len = random_range(20, 63);
          end
          SCENARIO_REFUSE_A: fa.refuse_cell = (len - 1) / 64;
          SCENARIO_REFUSE_B: fb.refuse_cell = (len - 1) / 64;
          SCENARIO_REFUSE_AB: begin
            fa.refuse_cell = (len - 1) / 64;
            fb.refuse_cell = (len - 1) / 64;
          end
          SCENARIO_REFUSE_MID: begin
            fa.refuse_cell = 1;
            fa.refuse_lag = random_range(1, 2);
          end
          default: ;
        endcase
      end
      SCENARIO_DIFFERENT: begin
        vl_b = pick_vl();
        while (vl_b == vl) vl_b = pick_vl();
        fa = frame_new(vl, len);
        fb = frame_new(vl_b, (random_word() % 2) ? len : random_range(64, 200));
        seq_advance(vl, 1);
        seq_advance(vl_b, 1);
      end
      SCENARIO_ORDER: begin
        fa = frame_new(vl, len);
        fb = frame_new(vl, len);
        fa.seq = (next_seq[vl] + 1) & 255;
        seq_advance(vl, 2);
      end
      SCENARIO_SINGLE: begin
        if (random_word() % 2) fa = frame_new(vl, len);
        else fb = frame_new(vl, len);
        seq_advance(vl, 1);
      end
      SCENARIO_SYNC: begin
        fa = frame_new(250, 64);
        fa.sync = 1;
        fa.pcf_type = (random_word() % 4 == 0) ? 3 : 2;
        fa.sa[7:0] = 8'(random_range(1, 255));
        fa.tc = 64'(random_word()) << 8;
        vl_b = pick_vl();
        fb = frame_new(vl_b, len);
        seq_advance(vl_b, 1);
      end
      SCENARIO_OLD: begin
        int tries;
        tries = 0;
        while ((!last_seq_valid[vl] || vl_has_frame_waiting(vl)) && tries < 20) begin
          vl = pick_vl();
          tries++;
        end
        fa = frame_new(vl, len);
        fb = frame_new(vl, len);
        fa.seq = (int'(last_seq[vl]) - random_range(0, 3)) & 255;
        fb.seq = fa.seq;
      end
      SCENARIO_OVERSIZE: begin
        vl = random_range(240, 243);
        len = random_range(101, 140);
        fa = frame_new(vl, len);
        fb = frame_new(vl, len);
        seq_advance(vl, 1);
      end
      SCENARIO_DISABLED: begin
        vl = random_range(244, 247);
        fa = frame_new(vl, len);
        fb = frame_new(vl, len);
        seq_advance(vl, 1);
      end
      default: ;
    endcase
    send_pair(fa, fb, offset, idle_a, idle_b, extra);
    if (fa != null) offset_of_frame[fa.id] = offset;
    if (fb != null) offset_of_frame[fb.id] = offset;
    if (activity_kind == 0) activity_done[0]++;
    if (activity_kind != 0) begin
      longint at;
      at = (fa != null ? fa.end_cycle : fb.end_cycle) + activity_phase;
      fork
        activity(activity_kind, vl, at);
      join_none
    end
    wait_until((fa != null ? fa.end_cycle : fb.end_cycle) - 30);
  endtask

  task automatic run_decision();
    int unmapped [5] = '{'h00A, 'h018, 'h0FF, 'h400, 'hFFF};
    int iteration;
    int jumps;
    longint last_jump;
    bit [31:0] v;
    max_cycles = 600000;
    start_run();
    for (int i = 0; i < 256; i++) vl_param(i, 1, random_range(0, 15), random_range(0, 3), 1518, 0, 0);
    for (int i = 240; i < 244; i++) vl_param(i, 1, random_range(1, 15), random_range(0, 3), 100, 0, 0);
    for (int i = 244; i < 248; i++) vl_param(i, 0, random_range(1, 15), random_range(0, 3), 1518, 0, 0);
    vl_param(250, 1, 0, 2, 1518, 0, 0);
    write_params();

    // register behaviour
    cfg_wr(REG_COUNTERS, 32'h1234_5678);
    cfg_rd(REG_COUNTERS, v);
    check(v == 32'h1234_5678, $sformatf("FORWARDED reads %h after writing 12345678", v));
    cfg_wr(REG_COUNTERS, 32'h0);
    cfg_wr(REG_TT_OFFSET, 32'hFFAB_CDEF);
    cfg_rd(REG_TT_OFFSET, v);
    check(v == 32'h00AB_CDEF, $sformatf("TT_OFFSET reads %h after writing ffabcdef", v));
    cfg_wr(REG_TT_OFFSET, 32'h0);
    cfg_wr(REG_MAX_DELAY, 32'h89AB_CDEF);
    cfg_rd(REG_MAX_DELAY, v);
    check(v == 32'h89AB_CDEF, $sformatf("MAX_DELAY reads %h after writing 89abcdef", v));
    cfg_wr(REG_MAX_DELAY, 32'h0);
    cfg_rd(REG_PREFIX_HI, v);
    check(v == {24'h0, vl_prefix[39:32]}, $sformatf("VL_PREFIX_HI reads %h", v));
    cfg_rd(REG_PREFIX_LO, v);
    check(v == vl_prefix[31:0], $sformatf("VL_PREFIX_LO reads %h", v));
    cfg_wr(REG_STATE_LO + 3, 32'hFFFF_FFFF);
    cfg_rd(REG_STATE_LO + 3, v);
    check(v[8] == 0, $sformatf("STATE_LO[3] reads %h after a write (read only)", v));
    for (int i = 0; i < 5; i++) begin
      int a;
      a = unmapped[i];
      cfg_wr(a, 32'hDEAD_BEEF);
      cfg_rd(a, v);
      check(v == 0, $sformatf("unmapped cfg_addr %03h reads %h", a, v));
    end

    enable_slice();
    sweep_calibrate();
    last_jump = cycle;

    iteration = 0;
    jumps = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      for (int idle_a = 1; idle_a <= 15; idle_a++) begin
        for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
          int activity_kind;
          int activity_phase;
          activity_kind = iteration % 6;
          activity_phase = (iteration / 6) % 16 - 8;
          decision_iteration(offset, idle_a, scenario, activity_kind, activity_phase);
          iteration++;
          if (cycle - last_jump > 3 * sweep_pass + 2000 && iteration % 97 == 0) begin
            police_jump((64'd1 << 24) + (64'd1 << 22));
            last_jump = cycle;
            jumps++;
          end
        end
      end
    end

    // long and truncated frames
    for (int i = 0; i < 3; i++) begin
      frame_c fa;
      frame_c fb;
      int vl;
      vl = pick_vl();
      fa = frame_new(vl, i == 0 ? 1518 : (i == 1 ? 1530 : 1000));
      fb = frame_new(vl, i == 2 ? 1000 : 1518);
      seq_advance(vl, 1);
      send_pair(fa, fb, random_range(-2, 2), random_range(1, 15), random_range(1, 15), 0);
    end
    wait_all_decided();
    check_counters();

    $display("decision: %0d iterations, %0d decisions checked, %0d fbw bytes, %0d fbw_end pulses, %0d refusals raised, %0d STATE_LO reads checked",
             iteration, decisions_checked, fbw_bytes_checked, fbw_ends_checked, refusals_raised, state_reads_checked);
    $display("decision: activity none/state_lo/state_hi/param/burst/other %0d %0d %0d %0d %0d %0d, skipped %0d; %0d stale-time jumps for sweep clears",
             activity_done[0], activity_done[1], activity_done[2], activity_done[3], activity_done[4], activity_done[5], activity_skipped, jumps);
    for (int o = 0; o < 5; o++) begin
      string line;
      line = "";
      for (int l = 0; l < 16; l++) if (latency_by_offset[o][l] != 0) line = {line, $sformatf(" cycle %0d: %0d", l, latency_by_offset[o][l])};
      $display("decision: offset %0d, decisions by cycle after the last FCS byte:%s", o - 2, line);
    end
    for (int c = 0; c < 7; c++) $display("decision: %s %0d", outcome_name[c], outcome_count[c]);
    check(decisions_checked > 1000, "decision run checked too few decisions");
    check(outcome_count[OUTCOME_NOT_STORED] > 50 && outcome_count[OUTCOME_DUPLICATE] > 50, "decision run saw too few refused or duplicate copies");
  endtask

  // sweep run
  typedef struct packed {
    int     vl;
    int     target;
    longint rel;
  } trial_t;
  trial_t trials [$];
  longint trial_errors [$];
  int     trials_missed = 0;
  longint trial_bias = 0;

  task automatic poll_until_clear(input int vl, input int p, input longint limit, output longint t_clear, output bit ok);
    longint t0;
    longint last_mid;
    bit [31:0] v;
    longint q;
    longint r;
    t0 = cycle;
    last_mid = cycle;
    ok = 0;
    t_clear = 0;
    while (cycle - t0 < limit) begin
      state_hi_read(vl, v, q, r);
      if (!t_valid(v, p)) begin
        t_clear = (last_mid + (q + r) / 2) / 2;
        ok = 1;
        return;
      end
      last_mid = (q + r) / 2;
    end
  endtask

  function automatic bit reserved_vl(int vl);
    return vl >= 248 || vl == 10 || vl == 0 || vl == 64 || vl == 128 || vl == 192;
  endfunction

  task automatic race_trial(input int k, input int vl, input int target);
    int     distance;
    int     near_marker;
    int     next_marker;
    int     far_marker;
    bit     use_far;
    frame_c f;
    frame_c near_frame;
    frame_c next_frame;
    frame_c far_frame;
    frame_c late_frame;
    longint jump_c;
    longint t1;
    longint t2;
    longint e;
    bit     ok;
    bit [31:0] v;
    longint q;
    longint r;
    distance = int'(60.0 / sweep_cycles_per_vl) + 2;
    use_far = sweep_pass > 1100;
    for (int tries = 0; tries < 256; tries++) begin
      near_marker = (vl - sweep_dir * distance) & 255;
      next_marker = (vl + sweep_dir * distance) & 255;
      far_marker = (vl - sweep_dir * (int'(700.0 / sweep_cycles_per_vl) + distance)) & 255;
      if (!reserved_vl(vl) && !reserved_vl(near_marker) && !reserved_vl(next_marker) && !(use_far && reserved_vl(far_marker))) break;
      vl = (vl + 1) & 255;
    end

    f = frame_new(vl, 64);
    seq_advance(vl, 1);
    send_one(f, 0, 0);
    near_frame = frame_new(near_marker, 64);
    seq_advance(near_marker, 1);
    send_one(near_frame, 1, 0);
    next_frame = frame_new(next_marker, 64);
    seq_advance(next_marker, 1);
    send_one(next_frame, 1, 0);
    if (use_far) begin
      far_frame = frame_new(far_marker, 64);
      seq_advance(far_marker, 1);
      send_one(far_frame, 1, 0);
    end
    wait_all_decided();

    police_jump((64'd1 << 24) + (64'd1 << 22));
    jump_c = cycle;
    if (use_far) begin
      poll_until_clear(far_marker, 1, 3 * sweep_pass, t1, ok);
      if (!ok) fail($sformatf("race trial %0d: far marker VL %0d not cleared", k, far_marker));
    end

    // the copy under test stays open until the sweep nears its VL; polling never pauses, so the sweep keeps the pace
    // it had in the calibration, and the aim is corrected by what earlier trials measured
    f = frame_new(vl, 64);
    seq_advance(vl, 1);
    open_start(f, 0, lane_free[0] > cycle + 4 ? lane_free[0] : cycle + 4, random_range(0, 15));
    poll_until_clear(near_marker, 1, 3 * sweep_pass, t1, ok);
    if (!ok) begin
      fail($sformatf("race trial %0d: marker VL %0d not cleared", k, near_marker));
      open_close[0] = open_earliest_close(0) + 4;
      wait_all_decided();
      return;
    end
    e = t1 + longint'(real'(distance) * sweep_cycles_per_vl) - 3 - target + trial_bias;
    if (e < open_earliest_close(0) + 2) e = open_earliest_close(0) + 2;
    if (e < f.start_cycle + 76) e = f.start_cycle + 76;
    open_close[0] = e;
    while (open_frame[0] != null) @(negedge clk);

    // 90 cycles after the copy: early, must be policed
    late_frame = frame_new(vl, 64);
    seq_advance(vl, 1);
    late_frame.pol = POL_FAIL;
    frame_build(late_frame);
    frame_commit(late_frame, 0, f.end_cycle + 90, 5);

    poll_until_clear(next_marker, 1, 3 * sweep_pass, t2, ok);
    if (ok && t1 < f.start_cycle + 20) begin
      // the sweep had passed this VL before the copy began: no collision possible in this trial
      trials_missed++;
    end else if (ok) begin
      longint rel;
      rel = (t1 + t2) / 2 - f.end_cycle;
      trials.push_back('{vl, target, rel});
      trial_errors.push_back(rel - (target + 3) + trial_bias);
      begin
        longint sorted [$];
        sorted = trial_errors;
        sorted.sort();
        trial_bias = sorted[sorted.size() / 2];
      end
    end else begin
      fail($sformatf("race trial %0d: marker VL %0d not cleared", k, next_marker));
    end
    wait_decided(late_frame, 400);
    state_hi_read(vl, v, q, r);
    check(t_valid(v, 0), $sformatf("sweep collision: T of VL %0d plane A not valid after the copy ending in cycle %0d (sweep write not cancelled)", vl, f.end_cycle));
    wait_until(jump_c + sweep_pass + sweep_pass / 2 + 200);
  endtask

  task automatic run_sweep();
    longint t;
    bit ok;
    bit [31:0] v;
    bit [31:0] pt;
    longint q;
    longint r;
    frame_c f;
    max_cycles = 800000;
    start_run();
    for (int i = 0; i < 256; i++) vl_param(i, 1, 1, CLASS_RC, 1518, 8, 0);
    vl_param(251, 1, 2, CLASS_RC, 1518, 5, 4);
    write_params();
    enable_slice();

    sweep_calibrate();

    // a young T survives a pass
    f = frame_new(10, 64);
    seq_advance(10, 1);
    send_one(f, 0, 0);
    wait_decided(f, 400);
    wait_cycles(int'(sweep_pass + sweep_pass / 2));
    state_hi_read(10, v, q, r);
    check(t_valid(v, 0), "sweep cleared a T younger than a quarter of its range");
    begin
      frame_c g;
      frame_c h;
      g = frame_new(10, 64);
      seq_advance(10, 1);
      send_one(g, 0, 0);
      h = frame_new(10, 64);
      seq_advance(10, 1);
      h.pol = POL_FAIL;
      frame_build(h);
      frame_commit(h, 0, g.end_cycle + 90, 3);
      wait_all_decided();
    end

    // sweep meeting a frame transaction of the same VL
    for (int k = 0; k < 25; k++) race_trial(k, 20 + (k * 37) % 200, (k % 9) - 4);
    begin
      int near;
      near = 0;
      foreach (trials[i]) begin
        $display("sweep: trial %0d VL %0d aim %0d, sweep visit estimated %0d cycles after the last FCS byte", i, trials[i].vl, trials[i].target + 3, trials[i].rel);
        if (trials[i].rel >= 0 && trials[i].rel <= 6) near++;
      end
      $display("sweep: %0d of %0d trials with the visit estimated inside cycles 0..6 of the transaction, %0d trials where the sweep had passed before the copy began",
               near, trials.size(), trials_missed);
      check(near >= 3, "sweep collision: too few trials placed the sweep visit inside the frame's transaction");
    end

    // policing with a divided tick: exact, since all arrivals are a multiple of 4 cycles apart
    cfg_wr(REG_TICK_DIV, 32'd3);
    begin
      longint e_ref;
      longint e_last [2];
      longint due [2];
      bit     due_valid [2];
      int     passes;
      int     fails;
      passes = 0;
      fails = 0;
      due_valid[0] = 0;
      due_valid[1] = 0;
      e_ref = -1;
      for (int i = 0; i < 24; i++) begin
        frame_c g;
        int p;
        longint e;
        longint a;
        longint gap;
        bit pass;
        p = i % 2;
        g = frame_new(251, 64);
        seq_advance(251, 1);
        frame_build(g);
        e = earliest_end(g, p, 7, 0);
        if (e_ref < 0) e_ref = e;
        gap = 4 * random_range(21, 36);
        if (i >= 2 && e < e_last[p] + gap) e = e_last[p] + gap;
        e += mod_floor(e_ref - e, 4);
        a = (e - e_ref) / 4;
        pass = !due_valid[p] || mod_floor(a - (due[p] - 4), POLICE_RANGE) < (64'd1 << 25);
        g.pol = pass ? POL_PASS : POL_FAIL;
        if (pass) begin
          longint ahead;
          ahead = mod_floor(due[p] - a, POLICE_RANGE);
          due[p] = ((due_valid[p] && ahead >= 1 && ahead < (64'd1 << 25)) ? due[p] : a) + 32;
          due_valid[p] = 1;
          passes++;
        end else begin
          fails++;
        end
        frame_commit(g, p, e, 7);
        e_last[p] = e;
        wait_until(e - 40);
      end
      wait_all_decided();
      $display("sweep: divided tick, %0d copies passed and %0d policed by the model", passes, fails);
      check(fails >= 3 && passes >= 10, "divided-tick policing sequence did not exercise both outcomes");
    end
    cfg_wr(REG_TICK_DIV, 32'd0);

    // sweep range [2^24, 2^25) and the silent VL (DR-7)
    begin
      frame_c g;
      g = frame_new(252, 64);
      seq_advance(252, 1);
      send_one(g, 0, 0);
      g = frame_new(253, 64);
      seq_advance(253, 1);
      send_one(g, 0, 0);
      wait_all_decided();
      police_jump((64'd1 << 24) - (64'd1 << 20));
      wait_cycles(int'(sweep_pass + sweep_pass / 2 + 200));
      state_hi_read(252, v, q, r);
      check(t_valid(v, 0), "sweep cleared a T aged 2^24 - 2^20 (VL 252)");
      g = frame_new(252, 64);
      seq_advance(252, 1);
      send_one(g, 0, 0);
      wait_all_decided();
      police_jump(64'd1 << 21);
      wait_cycles(int'(sweep_pass + sweep_pass / 2 + 200));
      state_hi_read(253, v, q, r);
      check(!t_valid(v, 0), "sweep left a T aged 2^24 + 2^20 valid (VL 253)");
      state_hi_read(252, v, q, r);
      check(t_valid(v, 0), "sweep cleared a T aged 2^21 (VL 252)");
      police_jump(64'd1 << 24);
      wait_cycles(int'(sweep_pass + sweep_pass / 2 + 200));
      state_hi_read(252, v, q, r);
      check(!t_valid(v, 0), "sweep left a T aged 2^24 + 2^21 valid (VL 252)");
      g = frame_new(254, 64);
      seq_advance(254, 1);
      send_one(g, 0, 0);
      wait_all_decided();
      police_jump((64'd1 << 25) - (64'd1 << 20));
      wait_cycles(int'(sweep_pass + sweep_pass / 2 + 200));
      state_hi_read(254, v, q, r);
      check(!t_valid(v, 0), "sweep left a T aged 2^25 - 2^20 valid (VL 254)");
      g = frame_new(255, 64);
      seq_advance(255, 1);
      send_one(g, 0, 0);
      wait_all_decided();
      police_jump((64'd1 << 25) + (64'd1 << 20));
      wait_cycles(int'(sweep_pass + sweep_pass / 2 + 200));
      state_hi_read(255, v, q, r);
      check(t_valid(v, 0), "sweep cleared a T aged 2^25 + 2^20, outside [2^24, 2^25) (VL 255)");
      // T now reads as 2^25 + 2^20 ahead of an arrival: policed
      g = frame_new(255, 64);
      seq_advance(255, 1);
      g.pol = POL_FAIL;
      send_one(g, 0, 0);
      // VL 253 has been silent for 2^25 + 2^20 ticks; its T was cleared, so no policing against a wrapped time
      g = frame_new(253, 64);
      seq_advance(253, 1);
      send_one(g, 1, 0);
      g = frame_new(253, 64);
      seq_advance(253, 1);
      send_one(g, 0, 0);
      wait_all_decided();
    end
    check_counters();
    $display("sweep: %0d decisions checked, %0d policed, %0d forwarded", decisions_checked, outcome_count[OUTCOME_POLICED], outcome_count[OUTCOME_FORWARDED]);
  endtask

  // egress run
  function automatic egress_frame_c egress_new(int traffic_class, int len);
    egress_frame_c e;
    frame_c f;
    e = new();
    egress_count++;
    e.id = egress_count;
    e.traffic_class = traffic_class;
    e.len = len;
    f = new();
    f.vl = random_range(0, 255);
    f.len = len;
    f.prefix = vl_prefix;
    f.sa = {16'h0200, random_word()};
    f.seq = random_range(0, 255);
    frame_build(f);
    e.b = f.b;
    egress_by_id[e.id] = e;
    return e;
  endfunction

  function automatic int egress_push(int traffic_class, int len);
    egress_frame_c e;
    e = egress_new(traffic_class, len);
    return e.id;
  endfunction

  function automatic int egress_length_pick();
    int pick;
    pick = random_range(0, 9);
    case (pick)
      0, 1: return 64;
      2: return 65;
      3: return random_range(66, 127);
      4, 5: return random_range(128, 400);
      6: return random_range(401, 1000);
      7: return 1518;
      default: return random_range(64, 1518);
    endcase
  endfunction

  bit feeder_on = 0;
  int feeder_max = 6;

  task automatic feeder();
    while (feeder_on) begin
      wait_cycles(random_range(20, 200));
      if (queue_size(0) + queue_size(1) + queue_size(2) < feeder_max) begin
        int traffic_class;
        traffic_class = random_range(0, 2);
        queue_push(traffic_class, egress_push(traffic_class, traffic_class == CLASS_TT ? random_range(64, 300) : egress_length_pick()));
      end
    end
  endtask

  task automatic phase_calibrate();
    bit [31:0] v;
    longint q;
    longint r;
    longint low;
    longint high;
    phase_base_low = -(64'd1 << 40);
    phase_base_high = 64'd1 << 40;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(random_range(3, 40));
      cfg_rd_t(REG_SYNC_PHASE, v, q, r);
      // the phase read v in some cycle of q..r: phase 0 was in cycle t - v, taken to the window nearest the last estimate
      low = q - longint'(v[23:0]);
      high = r - longint'(v[23:0]);
      if (i > 0) begin
        while (high < phase_base_low) begin
          low += window_period;
          high += window_period;
        end
        while (low > phase_base_high) begin
          low -= window_period;
          high -= window_period;
        end
        if (low < phase_base_low) low = phase_base_low;
        if (high > phase_base_high) high = phase_base_high;
        if (low > high) fail($sformatf("SYNC_PHASE read %0d in cycles %0d..%0d does not advance one a cycle from earlier reads", v[23:0], q, r));
      end
      phase_base_low = low;
      phase_base_high = high;
    end
    if (phase_base_high - phase_base_low > 64) begin
      fail("SYNC_PHASE reads leave the phase uncertain by more than 64 cycles");
      phase_base_low = phase_base_high - 64;
    end
    egress_correction = 0;
    egress_correction_before = 0;
    $display("egress: phase 0 in cycles %0d..%0d", phase_base_low, phase_base_high);
  endtask

  task automatic apply_correction(input bit [31:0] value);
    longint c;
    c = cycle + 5;
    correction_schedule[c] = value;
    wait_until(c);
    egress_correction_before = egress_correction;
    egress_correction = mod_floor(egress_correction + longint'($signed(value)), longint'(window_period) << 16);
    egress_correction_cycle = c;
    wait_cycles(8);
  endtask

  task automatic check_phase_read();
    bit [31:0] v;
    longint q;
    longint r;
    bit hit;
    cfg_rd_t(REG_SYNC_PHASE, v, q, r);
    hit = 0;
    for (longint base = phase_base_low; base <= phase_base_high; base++)
      for (longint t = q; t <= r; t++)
        if ((phase_fx(t, base, egress_correction, window_period) >>> 16) == longint'(v[23:0])) hit = 1;
    check(hit, $sformatf("SYNC_PHASE reads %0d in cycles %0d..%0d, expected %0d..%0d", v[23:0], q, r,
                         phase_fx(q, phase_base_high, egress_correction, window_period) >>> 16, phase_fx(r, phase_base_low, egress_correction, window_period) >>> 16));
  endtask

  task automatic window_config(input int period, input int offset, input int length);
    longint q;
    longint r;
    window_quiet_until = 64'd1 << 40;
    cfg_wr(REG_TT_LENGTH, 32'(length));
    cfg_wr(REG_TT_OFFSET, 32'(offset));
    if (period != window_period) begin
      cfg_wr_t(REG_SYNC_PERIOD, 32'(period), q, r);
      window_period = period;
      window_offset = offset;
      window_length = length;
      if (period != 0) phase_calibrate();
    end else begin
      window_offset = offset;
      window_length = length;
    end
    window_quiet_until = cycle + 4;
  endtask

  task automatic egress_drain(input bit keep_tt, input int limit);
    longint t0;
    t0 = cycle;
    while ((queue_size(0) > 0 || queue_size(1) > 0 || (!keep_tt && queue_size(2) > 0) || read_frame != null || tx_in_frame || tx_expect.size() > 0)
           && cycle - t0 < limit) @(negedge clk);
    if (cycle - t0 >= limit) fail($sformatf("egress queues not drained within %0d cycles (BE %0d RC %0d TT %0d)", limit, queue_size(0), queue_size(1), queue_size(2)));
    wait_cycles(30);
  endtask

  // the cycle from now on at which a frame of need cycles has margin cycles to spare before the window
  function automatic longint cycle_with_margin(int need, int margin, longint from);
    longint t;
    t = from;
    while (to_open(phase_fx(t, phase_base_low, egress_correction, window_period) >>> 16) != need + margin) t++;
    return t;
  endfunction

  // transmitter idle: a frame with margin to spare starts, one without waits for the window to pass
  task automatic guard_case(input int traffic_class, input int len, input int margin);
    int     need;
    int     count0;
    longint t;
    longint t0;
    need = len + (len >> 3) + GUARD_CYCLES;
    t = cycle_with_margin(need, margin, cycle + 20);
    wait_until(t);
    count0 = deq_count[traffic_class];
    queue_push(traffic_class, egress_push(traffic_class, len));
    t0 = cycle;
    while (deq_count[traffic_class] == count0 && cycle - t0 < 60) @(negedge clk);
    if (margin >= 60) check(deq_count[traffic_class] != count0, $sformatf("class %0d frame of %0d bytes fitting with %0d cycles to spare not started within 60 cycles", traffic_class, len, margin));
    if (margin <= 0) check(deq_count[traffic_class] == count0, $sformatf("class %0d frame of %0d bytes started %0d cycles short of the window", traffic_class, len, -margin));
    egress_drain(0, 12000);
  endtask

  // transmitter busy with a BE frame while an RC and a BE frame wait; the read engine runs steadily and the busy
  // frame's last byte is held back for about 2 cycles, so that the next choice falls when the RC frame has margin
  // cycles to spare beyond its own need, with the usual bytes still buffered
  longint handover_delay = 760;

  task automatic priority_case(input int margin);
    int     count_be;
    int     count_rc;
    longint t;
    longint t_enqueue;
    read_steady = 1;
    t = cycle_with_margin(1518 + (1518 >> 3) + GUARD_CYCLES, margin, cycle + 900);
    t_enqueue = t - 4 - handover_delay;
    wait_until(t_enqueue);
    count_be = deq_count[CLASS_BE];
    queue_push(CLASS_BE, egress_push(CLASS_BE, 700));
    while (deq_count[CLASS_BE] == count_be) @(negedge clk);
    read_hold_last_until = t - 2;
    queue_push(CLASS_RC, egress_push(CLASS_RC, 1518));
    queue_push(CLASS_BE, egress_push(CLASS_BE, 64));
    count_rc = deq_count[CLASS_RC];
    while (deq_count[CLASS_RC] == count_rc && deq_count[CLASS_BE] == count_be + 1) @(negedge clk);
    read_hold_last_until = -1;
    $display("egress: priority case, RC with %0d cycles to spare in cycle %0d: next started %s in cycle %0d (last byte of the busy frame held %0d cycles)",
             margin, t, deq_count[CLASS_RC] != count_rc ? "RC" : "BE", last_deq_cycle, last_fbr_last_cycle - last_hold_start_cycle);
    if (last_hold_start_cycle > t_enqueue) handover_delay = last_hold_start_cycle - t_enqueue;
    egress_drain(0, 12000);
    read_steady = 0;
  endtask

  task automatic run_egress();
    bit [31:0] v;
    max_cycles = 300000;
    start_run();
    for (int i = 0; i < 256; i++) vl_param(i, 1, 1, CLASS_BE, 1518, 0, 0);
    write_params();
    enable_slice();
    egress_checks_on = 1;
    window_period = 0;
    window_length = 0;
    phase_base_low = 0;
    phase_base_high = 0;

    // no window: RC before BE, TT never
    for (int i = 0; i < 8; i++) queue_push(CLASS_BE, egress_push(CLASS_BE, egress_length_pick()));
    for (int i = 0; i < 8; i++) queue_push(CLASS_RC, egress_push(CLASS_RC, egress_length_pick()));
    queue_push(CLASS_TT, egress_push(CLASS_TT, 100));
    queue_push(CLASS_BE, egress_push(CLASS_BE, 1518));
    queue_push(CLASS_BE, egress_push(CLASS_BE, 1518));
    egress_drain(1, 40000);
    check(deq_count[CLASS_TT] == 0, "TT frame started with TT_LENGTH 0 and SYNC_PERIOD 0");
    check(deq_count[CLASS_RC] == 8 && deq_count[CLASS_BE] == 10, "not every RC and BE frame was sent");

    // windows
    window_config(4000, 1500, 700);
    feeder_on = 1;
    fork
      feeder();
    join_none
    wait_cycles(12000);
    check_phase_read();
    apply_correction(32'h04D2_8000);
    check_phase_read();
    wait_cycles(8000);
    apply_correction(-32'sh07D0_4000);
    check_phase_read();
    wait_cycles(8000);
    window_config(4000, 3600, 800);
    wait_cycles(9000);
    check_phase_read();
    feeder_on = 0;
    egress_drain(0, 20000);

    // guard rule at its boundary and RC priority, with the window at 1500+700 of 4000
    window_config(4000, 1500, 700);
    guard_case(CLASS_RC, 1518, 80);
    guard_case(CLASS_RC, 1518, -3);
    guard_case(CLASS_BE, 64, 70);
    guard_case(CLASS_BE, 64, -2);
    guard_case(CLASS_RC, 200, 0);
    priority_case(300);
    priority_case(100);
    priority_case(70);
    priority_case(62);
    priority_case(20);
    window_config(4000, 3600, 0);
    queue_push(CLASS_TT, egress_push(CLASS_TT, 80));
    queue_push(CLASS_RC, egress_push(CLASS_RC, 1518));
    queue_push(CLASS_BE, egress_push(CLASS_BE, 1518));
    begin
      int tt_before;
      tt_before = deq_count[CLASS_TT];
      egress_drain(1, 10000);
      wait_cycles(4200);
      check(deq_count[CLASS_TT] == tt_before, "TT frame started with TT_LENGTH 0");
    end
    check_counters();
    $display("egress: dequeued BE %0d RC %0d TT %0d, %0d transmit frames checked, %0d fbr bytes, %0d fbr_ready falls, %0d flow checks",
             deq_count[0], deq_count[1], deq_count[2], tx_frames_checked, fbr_bytes, ready_falls, flow_checks);
    $display("egress: %0d dequeues checked against the window rule, %0d TT starts, %0d phase-15 idles checked",
             window_checks, tt_in_window, tx_phase_checks);
    check(ready_falls > 0, "fbr_ready never fell: flow control not exercised");
    check(tt_in_window > 3, "too few TT frames started in a window");
    check(tx_frames_checked > 30, "too few transmit frames checked");
  endtask

  // pcf run
  int pcf_master_next = 16;

  task automatic pcf_send(input int p, input longint e, input bit [63:0] tc, input bit [31:0] max_delay, input int mode);
    frame_c f;
    f = frame_new(200, 64);
    f.sync = 1;
    f.pcf_type = 2;
    f.tc = tc;
    f.sa[7:0] = 8'(pcf_master_next);
    pcf_master_next = pcf_master_next == 255 ? 16 : pcf_master_next + 1;
    f.pcf_mode = mode;
    frame_build(f);
    if (mode == PCF_EXACT) pcf_expect_values(f, e, max_delay);
    frame_commit(f, p, e, random_range(1, 15));
  endtask

  function automatic longint next_end(int p);
    frame_c f;
    f = new();
    f.len = 64;
    return earliest_end(f, p, 15, 0) + 2;
  endfunction

  // MAX_DELAY changes only with no integration frame waiting for its pcf_valid
  task automatic wait_pcf_done();
    longint t0;
    t0 = cycle;
    while (pcf_pending.size() > 0 && cycle - t0 < 400) @(negedge clk);
  endtask

  task automatic pcf_check_phase_read();
    bit [31:0] v;
    longint q;
    longint r;
    bit hit;
    cfg_rd_t(REG_SYNC_PHASE, v, q, r);
    hit = 0;
    for (longint t = q; t <= r; t++) begin
      if ((phase_fx(t, pcf_base, pcf_correction_now, pcf_period) >>> 16) == longint'(v[23:0])) hit = 1;
      if (t <= pcf_correction_cycle + 3 && (phase_fx(t, pcf_base, pcf_correction_before, pcf_period) >>> 16) == longint'(v[23:0])) hit = 1;
    end
    check(hit, $sformatf("SYNC_PHASE reads %0d in cycles %0d..%0d, expected %0d..%0d", v[23:0], q, r,
                         phase_fx(q, pcf_base, pcf_correction_now, pcf_period) >>> 16, phase_fx(r, pcf_base, pcf_correction_now, pcf_period) >>> 16));
  endtask

  // After a change of SYNC_PERIOD the phase is predicted as 0 a fixed number of cycles after the write's request.
  // That count is measured once, on a change to a long period.
  longint restart_lag = 0;
  longint restart_cycle = 0;
  longint period_now = 0;
  int     read_interval = 0;
  int     read_length = 0;

  task automatic period_write(input longint period);
    longint q;
    longint r;
    cfg_wr_t(REG_SYNC_PERIOD, 32'(period), q, r);
    if (period != period_now) restart_cycle = q;
    period_now = period;
  endtask

  // near target by corrections smaller than the period, each read back first
  task automatic phase_move(input longint target);
    bit [31:0] v;
    longint q;
    longint r;
    longint c;
    longint step;
    for (int i = 0; i < 6; i++) begin
      cfg_rd_t(REG_SYNC_PHASE, v, q, r);
      c = cycle + 3;
      step = mod_floor(target - longint'(v[23:0]) - (c - q), period_now);
      if (step > period_now / 2) step -= period_now;
      if (step > 30000) step = 30000;
      if (step < -30000) step = -30000;
      if (step > -20 && step < 20) return;
      correction_schedule[c] = 32'(step << 16);
      wait_until(c + 4);
    end
  endtask

  // one change, repeated with the reads started 0 to read_interval-1 cycles later, so that the reads together see
  // every cycle from the earliest one a read can reach to window cycles after the write
  task automatic period_trial(input longint from_period, input longint from_phase, input longint to_period, input int window);
    bit [31:0] v;
    longint q;
    longint r;
    longint w;
    longint expected;
    bit seen [];
    int earliest;
    int reads;
    int gaps;
    int errors_before;
    string what;
    what = $sformatf("SYNC_PERIOD %0d to %0d", from_period, to_period);
    errors_before = errors;
    seen = new[window + 1];
    earliest = window;
    reads = 0;
    for (int d = 0; d < read_interval; d++) begin
      if (period_now != from_period) period_write(from_period);
      if (from_phase >= 0) phase_move(from_phase);
      period_write(to_period);
      w = cfg_req_cycle;
      wait_cycles(d);
      while (cycle - w <= window) begin
        cfg_rd_t(REG_SYNC_PHASE, v, q, r);
        reads++;
        if (q - w <= window) seen[q - w] = 1;
        if (q - w < earliest) earliest = int'(q - w);
        if (r - q != read_length) fail($sformatf("%s: SYNC_PHASE read took %0d cycles, not %0d", what, r - q, read_length));
        expected = (to_period == 0) ? 0 : mod_floor(q - restart_cycle - restart_lag, to_period);
        if (to_period == 0 && v != 0)
          fail($sformatf("%s: SYNC_PHASE reads %0d %0d cycles after the write, with SYNC_PERIOD 0", what, v, q - w));
        else if (to_period != 0 && longint'(v) >= to_period)
          fail($sformatf("%s: SYNC_PHASE reads %0d %0d cycles after the write, outside 0 to %0d", what, v, q - w, to_period - 1));
        else if (longint'(v) != expected)
          fail($sformatf("%s: SYNC_PHASE reads %0d %0d cycles after the write, expected %0d, counted from 0 at the last change",
                         what, v, q - w, expected));
        checks++;
      end
    end
    gaps = 0;
    for (int k = earliest; k <= window; k++) if (!seen[k]) gaps++;
    if (gaps != 0) fail($sformatf("bench: %s: %0d cycles of %0d to %0d after the write were never read", what, gaps, earliest, window));
    $display("pcf: %s, %0d reads, every cycle from %0d to %0d after the write's request read, %0d failed", what, reads, earliest, window,
             errors - errors_before);
  endtask

  task automatic period_changes();
    localparam longint LONG_PERIOD = 4070305;
    bit [31:0] v;
    longint q;
    longint r;
    longint q_next;
    longint r_next;
    longint lags [$];

    // the read's length and spacing, and the count from a change to phase 0
    period_now = pcf_period;
    period_write(0);
    period_write(40000);
    for (int i = 0; i < 3; i++) begin
      cfg_rd_t(REG_SYNC_PHASE, v, q, r);
      cfg_rd_t(REG_SYNC_PHASE, v, q_next, r_next);
      lags.push_back(q_next - restart_cycle - longint'(v));
      wait_cycles(i * 7);
    end
    read_interval = int'(q_next - q);
    read_length = int'(r_next - q_next);
    restart_lag = lags[0];
    foreach (lags[i]) if (lags[i] != restart_lag) fail($sformatf("SYNC_PHASE after a change to 40000 does not count one a cycle from 0: lags %p", lags));
    $display("pcf: SYNC_PHASE reads take %0d cycles, one every %0d; phase 0 %0d cycles after a changing write's request",
             read_length, read_interval, restart_lag);

    // periods 1, 2 and 3 from 0 and from each other, from a high phase down, then 849 and the long period
    period_trial(0, -1, 1, 48);
    period_trial(1, -1, 2, 48);
    period_trial(2, -1, 1, 48);
    period_trial(40000, 30000, 2, 48);
    period_trial(2, -1, 3, 48);
    period_trial(3, -1, 2, 48);
    period_trial(40000, 30000, 849, 120);
    period_trial(LONG_PERIOD, 79750, 849, 900);
    period_trial(849, -1, 849, 120);
    period_trial(849, -1, LONG_PERIOD, 120);
    period_trial(LONG_PERIOD, -1, 0, 48);
  endtask

  task automatic run_pcf();
    bit [31:0] corrections [5] = '{32'h0005_4000, 32'hFF9B_4000, 32'h7530_0000, 32'h8ACF_8000, 32'h0000_0001};
    bit [31:0] v;
    bit [31:0] max_delay;
    longint q;
    longint r;
    longint e;
    frame_c f;
    bit [63:0] tc_list [$];
    max_cycles = 200000;
    start_run();
    vl_param(200, 1, 0, CLASS_TT, 1518, 0, 0);
    vl_param(201, 0, 0, CLASS_TT, 1518, 0, 0);
    vl_param(5, 1, 3, CLASS_RC, 1518, 0, 0);
    write_params();
    enable_slice();

    cfg_rd(REG_SYNC_PERIOD, v);
    $display("pcf: SYNC_PERIOD reads %0d after reset", v);
    pcf_write_check = (v == 0);
    cfg_rd(REG_SYNC_PHASE, v);
    if (pcf_write_check) check(v == 0, $sformatf("SYNC_PHASE reads %0d with SYNC_PERIOD 0", v));
    pcf_period = 40000;
    cfg_wr_t(REG_SYNC_PERIOD, 32'(pcf_period), pcf_write_q, pcf_write_r);
    cfg_wr(REG_MAX_DELAY, 32'h0);
    max_delay = 0;

    // arrival phase alone
    e = next_end(0);
    pcf_send(0, e, 64'h0, 32'h0, PCF_CALIB);
    wait_until(e + 60);
    if (!pcf_calibrated) begin
      fail("no pcf_valid for the first integration frame; the remaining pcf checks cannot run");
      return;
    end
    pcf_correction_now = 0;
    pcf_correction_before = 0;
    pcf_check_phase_read();

    // transparent clocks: whole multiples of 32768 ns, where whole-cycle and fractional conversions agree
    tc_list = '{64'h0000_0000_8000_1234, 64'h0000_0001_0000_FFFF, 64'h0000_0000_0000_8000, 64'h0000_0001_8000_0000, 64'h0000_0000_0000_0000};
    foreach (tc_list[i]) begin
      for (int j = 0; j < 3; j++) begin
        case (j)
          0: max_delay = 32'h2710_8000;
          1: max_delay = 32'h7530_C000;
          default: max_delay = 32'h0100_0001;
        endcase
        wait_pcf_done();
        cfg_wr(REG_MAX_DELAY, max_delay);
        e = next_end(j % 2);
        pcf_send(j % 2, e, tc_list[i], max_delay, PCF_EXACT);
        wait_until(e + 4);
      end
    end

    // both planes ending together, and a transparent clock beyond MAX_DELAY
    max_delay = 32'h1388_4000;
    wait_pcf_done();
    cfg_wr(REG_MAX_DELAY, max_delay);
    e = next_end(0);
    if (next_end(1) > e) e = next_end(1);
    pcf_send(0, e, 64'h0000_0001_8000_0000, max_delay, PCF_EXACT);
    pcf_send(1, e, 64'h0000_0000_8000_0000, max_delay, PCF_EXACT);
    wait_until(e + 40);

    // transparent clock not a multiple of 32768 ns, and bits above 47 set
    e = next_end(0);
    pcf_send(0, e, 64'h0000_0000_03E8_8000, max_delay, PCF_EXACT);
    e = next_end(1);
    pcf_send(1, e, 64'hABCD_0000_8000_0000, max_delay, PCF_EXACT);
    wait_until(e + 40);

    // corrections: frames arriving before and after, and SYNC_PHASE
    for (int i = 0; i < 5; i++) begin
      bit [31:0] value;
      longint c;
      value = corrections[i];
      e = next_end(0);
      if (next_end(1) - 2 > e) e = next_end(1) - 2;
      c = e;
      pcf_correction_before = pcf_correction_now;
      pcf_correction_now = mod_floor(pcf_correction_now + longint'($signed(value)), pcf_period << 16);
      pcf_correction_cycle = c;
      correction_schedule[c] = value;
      pcf_send(0, c, 64'h0000_0000_8000_0000, max_delay, PCF_EXACT);
      pcf_send(1, c + 2, 64'h0, max_delay, PCF_EXACT);
      wait_until(c + 40);
      pcf_check_phase_read();
      e = next_end(i % 2);
      pcf_send(i % 2, e, 64'h0000_0001_0000_0000, max_delay, PCF_EXACT);
      wait_until(e + 40);
    end

    // invalid integration frames and a data frame: no pulse
    for (int i = 0; i < 6; i++) begin
      f = frame_new(i == 2 ? 201 : 200, i == 4 ? 60 : 64);
      f.sync = 1;
      f.pcf_type = (i == 0) ? 3 : 2;
      f.sa[7:0] = 8'(pcf_master_next);
      f.tc = 0;
      if (i == 1) f.bad_crc = 1;
      if (i == 3) f.prefix[0] ^= 1'b1;
      if (i == 5) f.err_at = 30;
      send_one(f, i % 2, 0);
    end
    f = frame_new(5, 64);
    seq_advance(5, 1);
    send_one(f, 0, 0);
    wait_all_decided();
    wait_cycles(220);
    check_counters();
    $display("pcf: %0d pulses checked, %0d exact, %0d matched the whole-cycle transparent clock, %0d only the fractional one",
             pcf_checked, pcf_exact_checked, pcf_mode_c, pcf_mode_b);
    check(pcf_exact_checked >= 25, "too few pcf_time values checked");
    period_changes();
  endtask

  // every piece of bench state starts defined, whatever a gate-level run fills in
  function automatic void clear_state();
    for (int i = 0; i < 8; i++) outcome_count[i] = 0;
    for (int i = 0; i < 16; i++) begin
      ready_ring[i] = 0;
      for (int o = 0; o < 5; o++) latency_by_offset[o][i] = 0;
    end
    for (int i = 0; i < 6; i++) activity_done[i] = 0;
    for (int i = 0; i < 3; i++) begin
      deq_count[i] = 0;
      shown_ready[i] = 0;
      shown_length[i] = 0;
      ready_stable_since[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      last_seq[i] = 0;
      last_seq_valid[i] = 0;
      next_seq[i] = 0;
      param[i] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      open_frame[p] = null;
      open_next[p] = 0;
      open_idle_phase[p] = 0;
      open_scheduled[p] = 0;
      for (int i = 0; i < 8; i++) driven[p][i] = '0;
    end
    for (int i = 0; i < 64; i++) tx_sent_before[i] = 0;
    read_frame = null;
  endfunction

  initial begin
    clear_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "decision";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    void'(random_word());
    for (int p = 0; p < 2; p++) begin
      rx_valid[p] = 0;
      rx_data[p] = 0;
      rx_error[p] = 0;
      fbw_refused[p] = 0;
    end
    cfg_req = 0;
    $display("swp_slice_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "decision": run_decision();
      "sweep": run_sweep();
      "egress": run_egress();
      "pcf": run_pcf();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
