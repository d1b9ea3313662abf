`timescale 1ns/1ps

`include "tb/swp_macro_faults.sv"

import swp_ref_pkg::*;

class swp_bench;
  localparam bit [39:0] PREFIX = 40'h03_1234_5678;
  localparam bit [15:0] A_ID = 16'h000;
  localparam bit [15:0] A_RESERVED = 16'h001;
  localparam bit [15:0] A_STATUS = 16'h002;
  localparam bit [15:0] A_MBIST_FAIL = 16'h003;
  localparam bit [15:0] A_CELL_SHARE = 16'h004;
  localparam bit [15:0] A_DESC_SHARE = 16'h005;
  localparam bit [15:0] A_FREE_CELLS = 16'h006;
  localparam bit [15:0] A_FREE_DESCS = 16'h007;
  localparam bit [15:0] A_DROP_COUNT = 16'h008;
  localparam bit [15:0] A_CM_WINDOW = 16'h010;
  localparam bit [15:0] A_CM_SCHED = 16'h011;
  localparam bit [15:0] A_CM_SCHED_HI = 16'h015;
  localparam bit [15:0] A_SYNC_PERIOD = 16'h012;
  localparam bit [15:0] A_CM_LAST = 16'h013;
  localparam bit [15:0] A_CM_COUNT = 16'h014;
  localparam int S_CONTROL = 12'h000;
  localparam int S_PREFIX_LO = 12'h001;
  localparam int S_PREFIX_HI = 12'h002;
  localparam int S_TICK_DIV = 12'h003;
  localparam int S_POLICE_TIME = 12'h004;
  localparam int S_SYNC_PERIOD = 12'h005;
  localparam int S_SYNC_PHASE = 12'h006;
  localparam int S_TT_OFFSET = 12'h007;
  localparam int S_TT_LENGTH = 12'h008;
  localparam int S_MAX_DELAY = 12'h009;
  localparam int S_COUNTERS = 12'h010;
  localparam int S_PARAM = 12'h100;
  localparam int S_STATE_LO = 12'h200;
  localparam int S_STATE_HI = 12'h300;
  localparam bit [31:0] ID_VALUE = 32'h5357_5001;


  // pins: inputs the bench drives, and the design's outputs as sampled at the last falling edge
  logic rst_n;
  logic reg_rst_n;
  logic [31:0] rx_a_data;
  logic [3:0] rx_a_valid;
  logic [3:0] rx_a_error;
  logic [31:0] rx_b_data;
  logic [3:0] rx_b_valid;
  logic [3:0] rx_b_error;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic scan_en;
  logic scan_mode;
  logic [20:0] scan_in;
  logic mbist_mode;
  logic mbist_start;
  logic [31:0] tx_a_data;
  logic [3:0] tx_a_valid;
  logic [31:0] tx_b_data;
  logic [3:0] tx_b_valid;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] time_corr;
  logic time_corr_valid;
  logic mbist_done;
  logic mbist_fail;
  event reg_edge;

  // plusargs
  string test_name;
  int unsigned seed;
  real period_ns;
  real reg_phase_ns;
  longint watchdog_cycles;

  swp_ref_model model;

  // random numbers, seeded from +seed
  longint unsigned random_state;

  function int unsigned random_word();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function int random_range(int lo, int hi);
    return lo + int'(random_word() % (hi - lo + 1));
  endfunction

  // failures
  int error_total;
  string first_error;
  bit finished;

  function void finish_bench();
    if (finished) return;
    finished = 1;
    if (error_total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_total, first_error);
    $finish;
  endfunction

  // the case under way, named in every failure
  string case_label;

  function void fail(string text);
    if (case_label != "") text = {case_label, ": ", text};
    error_total++;
    if (error_total == 1) first_error = $sformatf("[%s cycle %0d] %s", test_name, cyc, text);
    if (error_total <= 30) $display("ERROR %s cycle %0d (%0.1f ns): %s", test_name, cyc, $realtime, text);
    if (error_total >= 30) finish_bench();
  endfunction

  // receive links: link l is slice l % 4 on plane l / 4 (0 A, 1 B)
  longint cyc;
  event cycle_done;
  swp_copy link_queue[8][$];
  swp_copy link_current[8];
  int link_index[8];
  int link_idle[8];
  int link_slots[8];
  int link_phase[8];

  function bit forced_idle(int l, longint c);
    return ((c + link_phase[l]) & 15) == 15;
  endfunction

  // the cycle in which a copy of len bytes must start to end in cycle last, or -1
  function longint start_for_end(int l, longint last, int len);
    longint t;
    int n;
    if (forced_idle(l, last)) return -1;
    t = last;
    n = 0;
    forever begin
      if (!forced_idle(l, t)) n++;
      if (n == len) return t;
      t--;
    end
  endfunction

  function longint next_open_cycle(int l, longint t);
    while (forced_idle(l, t)) t++;
    return t;
  endfunction

  function bit link_busy(int l);
    return link_current[l] != null || link_queue[l].size() != 0;
  endfunction

  function bit links_busy();
    for (int l = 0; l < 8; l++) begin
      if (link_busy(l)) return 1;
    end
    return 0;
  endfunction

  function bit may_start(int l, swp_copy cp, longint c);
    longint first;
    if (c < cp.not_before) return 0;
    if (link_idle[l] < 12 || link_slots[l] < cp.gap_slots) begin
      if (cp.end_at >= 0 && start_for_end(l, cp.end_at, cp.frame.len) <= c)
        fail($sformatf("bench: link %0d cannot end %s in cycle %0d (gap)", l, cp.frame.describe(), cp.end_at));
      return 0;
    end
    if (cp.end_at >= 0) begin
      first = start_for_end(l, cp.end_at, cp.frame.len);
      if (first < c) begin
        fail($sformatf("bench: link %0d cannot end %s in cycle %0d (late by %0d)", l, cp.frame.describe(), cp.end_at, c - first));
        cp.end_at = -1;
        return 1;
      end
      return first == c;
    end
    return 1;
  endfunction

  swp_copy ended[$];

  function void drive_links(longint c);
    logic [7:0] data;
    logic valid;
    logic error;
    swp_copy cp;
    ended.delete();
    for (int l = 0; l < 8; l++) begin
      data = random_word();
      valid = 0;
      error = 0;
      if (!forced_idle(l, c)) begin
        if (link_current[l] == null && link_queue[l].size() != 0) begin
          if (may_start(l, link_queue[l][0], c)) begin
            link_current[l] = link_queue[l].pop_front();
            link_index[l] = 0;
            link_current[l].start_cyc = c;
          end
        end
        if (link_current[l] != null) begin
          cp = link_current[l];
          data = cp.byte_at(link_index[l]);
          valid = 1;
          error = (link_index[l] == cp.error_at);
          link_index[l]++;
          if (link_index[l] == cp.frame.len) begin
            cp.end_cyc = c;
            link_current[l] = null;
            link_idle[l] = 0;
            link_slots[l] = 0;
            ended.push_back(cp);
          end
        end else begin
          link_idle[l]++;
          link_slots[l]++;
        end
      end else begin
        link_idle[l]++;
      end
      if (l < 4) begin
        rx_a_data[8 * l +: 8] = data;
        rx_a_valid[l] = valid;
        rx_a_error[l] = error;
      end else begin
        rx_b_data[8 * (l - 4) +: 8] = data;
        rx_b_valid[l - 4] = valid;
        rx_b_error[l - 4] = error;
      end
    end
    foreach (ended[i]) void'(model.copy_end(ended[i]));
  endfunction

  // transmit monitors
  bit tx_in_frame[4];
  byte unsigned tx_bytes[4][$];
  longint tx_first[4];
  longint tx_last[4];
  int tx_idle_run[4];
  int tx_gap[4];
  int tx_phase[4];
  bit tx_after_frame[4];
  longint tx_starts[4][$];
  longint last_tx_activity;
  int rst_low_cycles;

  int trace_slice;
  bit trace_register;

  function void monitor_tx(longint c);
    bit va;
    bit vb;
    byte unsigned da;
    byte unsigned db;
    for (int s = 0; s < 4; s++) begin
      va = tx_a_valid[s];
      vb = tx_b_valid[s];
      da = tx_a_data[8 * s +: 8];
      db = tx_b_data[8 * s +: 8];
      if (s == trace_slice) $display("trace cycle %0d tx %0d: %b %02h", c, s, va, da);
      if (!rst_n || rst_low_cycles != 0) begin
        if ((va || vb) && reset_acted(rst_low_cycles, 4)) fail($sformatf("tx slice %0d valid while rst_n is low or in its release cycle", s));
        tx_in_frame[s] = 0;
        tx_bytes[s].delete();
        tx_phase[s] = -1;
        tx_after_frame[s] = 0;
        tx_gap[s] = 0;
        tx_idle_run[s] = 0;
        continue;
      end
      if (va !== vb || (va && da !== db)) fail($sformatf("tx slice %0d: plane A (%b %02h) and plane B (%b %02h) differ", s, va, da, vb, db));
      if (va) last_tx_activity = c;
      if (tx_phase[s] >= 0 && (c & 15) == tx_phase[s] && va) fail($sformatf("tx slice %0d valid in its idle phase", s));
      if (va) begin
        if (!tx_in_frame[s]) begin
          if (tx_after_frame[s] && tx_gap[s] < 20) fail($sformatf("tx slice %0d: only %0d idle cycles between frames", s, tx_gap[s]));
          tx_in_frame[s] = 1;
          tx_first[s] = c;
          tx_bytes[s].delete();
          tx_idle_run[s] = 0;
        end
        // a single idle followed by a byte lies inside the frame
        if (tx_in_frame[s] && tx_idle_run[s] == 1) begin
          if (tx_phase[s] < 0) begin
            tx_phase[s] = (c - 1) & 15;
            if (s == trace_slice) $display("trace tx %0d idle phase %0d learned in cycle %0d", s, tx_phase[s], c - 1);
            for (int o = 0; o < 4; o++) begin
              if (tx_phase[o] >= 0 && tx_phase[o] != tx_phase[s])
                fail($sformatf("tx slices %0d and %0d idle in different phases (%0d and %0d) though they left reset together", o, s, tx_phase[o], tx_phase[s]));
            end
          end
          else if (((c - 1) & 15) != tx_phase[s])
            fail($sformatf("tx slice %0d: idle in cycle %0d inside a frame outside the idle phase (underrun)", s, c - 1));
        end
        tx_bytes[s].push_back(da);
        tx_last[s] = c;
        tx_idle_run[s] = 0;
      end else if (tx_in_frame[s]) begin
        tx_idle_run[s]++;
        if (tx_idle_run[s] == 2) begin
          tx_in_frame[s] = 0;
          tx_after_frame[s] = 1;
          tx_gap[s] = 2;
          tx_starts[s].push_back(tx_first[s]);
          model.tx_frame(s, tx_bytes[s], tx_first[s], tx_last[s]);
        end
      end else begin
        tx_gap[s]++;
      end
    end
  endfunction

  // time output and test outputs
  bit corr_valid_last;
  bit [31:0] corr_held;
  int corr_pulses;
  int mbist_mode_low;

  function void monitor_misc(longint c);
    if (!rst_n) begin
      rst_low_cycles++;
      if (reset_acted(rst_low_cycles, 4) && (time_corr_valid !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0 || time_corr !== 0))
        fail($sformatf("time_corr_valid %b time_corr %08h mbist_done %b mbist_fail %b while rst_n is low",
                       time_corr_valid, time_corr, mbist_done, mbist_fail));
    end else if (rst_low_cycles != 0) begin
      if (time_corr !== 0) fail($sformatf("time_corr %08h after rst_n, expected 0", time_corr));
      rst_low_cycles = 0;
    end
    if (rst_n && rst_low_cycles == 0) begin
      if (time_corr_valid) begin
        if (corr_valid_last) fail("time_corr_valid longer than one cycle");
        corr_pulses++;
        corr_held = time_corr;
        model.correction_seen(c, time_corr);
      end else if (time_corr !== corr_held) begin
        fail($sformatf("time_corr changed to %08h without time_corr_valid", time_corr));
        corr_held = time_corr;
      end
    end else begin
      corr_held = time_corr;
    end
    corr_valid_last = time_corr_valid;
    if (mbist_mode) mbist_mode_low = 0;
    else if (mbist_mode_low < 100) mbist_mode_low++;
    if (mbist_mode_low > 4 && rst_n && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
      fail($sformatf("mbist_done %b mbist_fail %b outside mbist mode", mbist_done, mbist_fail));
  endfunction

  // Outputs are judged from the first edge of a reset, except in the power-on reset, whose level stands from time 0
  // and acts with the first clock edges on a random start state.
  function bit reset_acted(int edges_low, int power_on_edges);
    return resets_done > 0 || edges_low > power_on_edges;
  endfunction

  // both resets assert asynchronously: checked just after a reset pin falls, before a clock edge can act
  int reset_fall_checks;

  function void reset_fell(bit core);
    reset_fall_checks++;
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b just after %s fell", reg_ack, core ? "rst_n" : "reg_rst_n"));
    if (reset_ack_high && core) core_ack_falls++;
    if (reset_ack_high && !core) reg_ack_falls++;
    if (!core) return;
    if (tx_a_valid !== 4'd0 || tx_b_valid !== 4'd0)
      fail($sformatf("tx_a_valid %b tx_b_valid %b just after rst_n fell", tx_a_valid, tx_b_valid));
    if (time_corr_valid !== 1'b0 || time_corr !== 0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("time_corr_valid %b time_corr %08h mbist_done %b mbist_fail %b just after rst_n fell",
                     time_corr_valid, time_corr, mbist_done, mbist_fail));
  endfunction

  // called at every falling edge of clk: outputs of the cycle are stable, inputs set now are taken at the next rising edge
  function void on_clock();
    if (finished) return;
    cyc = cyc + 1;
    monitor_tx(cyc);
    monitor_misc(cyc);
    while (model.errors.size() != 0) fail(model.errors.pop_front());
    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cyc));
      finish_bench();
    end
    drive_links(cyc);
    -> cycle_done;
  endfunction

  task wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  task wait_until_cycle(longint t);
    while (cyc < t) @(cycle_done);
  endtask

  // register host, four-phase on reg_clk
  int host_phase;
  longint xfer_req_cyc;
  longint xfer_ack_cyc;
  int reg_reset_cycles;
  int core_reset_reg_cycles;

  // called at every falling edge of reg_clk
  function void on_reg_clock();
    -> reg_edge;
    reg_edges++;
    if (trace_register) $display("trace reg edge %0d cycle %0d: req %b write %b addr %04h ack %b rdata %08h rst_n %b reg_rst_n %b",
                                 reg_edges, cyc, reg_req, reg_write, reg_addr, reg_ack, reg_rdata, rst_n, reg_rst_n);
    if (!reg_rst_n) reg_reset_cycles++;
    else reg_reset_cycles = 0;
    if (!rst_n) core_reset_reg_cycles++;
    else core_reset_reg_cycles = 0;
    if (reg_reset_cycles > 0 && reset_acted(reg_reset_cycles, 1) && reg_ack) fail("reg_ack high while reg_rst_n is low");
    if (core_reset_reg_cycles > 0 && reset_acted(core_reset_reg_cycles, 3) && reg_ack) fail("reg_ack high while rst_n is low");
    if (reg_rst_n && reg_reset_cycles == 0 && reg_ack && host_phase == 0 && !reg_req)
      fail("reg_ack high with no request (stale or phantom acknowledge)");
  endfunction

  longint reg_edges;
  longint xfer_start_edge;
  int xfer_reg_cycles;

  task reg_xfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit ok);
    int wait_count;
    ok = 0;
    rdata = 0;
    @(reg_edge);
    wait_count = 0;
    while (reg_ack || !reg_rst_n) begin
      @(reg_edge);
      wait_count++;
      if (wait_count > 2000) begin
        fail($sformatf("register port: reg_ack stuck high before access to %04h", addr));
        return;
      end
    end
    reg_req = 1;
    xfer_start_edge = reg_edges;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    host_phase = 1;
    xfer_req_cyc = cyc;
    wait_count = 0;
    do begin
      @(reg_edge);
      wait_count++;
      if (!reg_rst_n) begin
        host_phase = 0;
        return;
      end
      if (wait_count > 600) begin
        fail($sformatf("register port: no acknowledge for access (write %0d) to %04h", write, addr));
        reg_req = 0;
        host_phase = 0;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    xfer_ack_cyc = cyc;
    reg_req = 0;
    host_phase = 2;
    wait_count = 0;
    do begin
      @(reg_edge);
      wait_count++;
      if (!reg_rst_n) begin
        host_phase = 0;
        ok = 1;
        return;
      end
      if (wait_count > 600) begin
        fail($sformatf("register port: reg_ack stays high after access to %04h", addr));
        host_phase = 0;
        return;
      end
    end while (reg_ack);
    host_phase = 0;
    xfer_reg_cycles = int'(reg_edges - xfer_start_edge);
    ok = 1;
  endtask

  function bit [15:0] slice_addr(int s, int offset);
    return 16'(((s + 1) << 12) | offset);
  endfunction

  // keeps the model's copy of the configuration
  function void model_written(bit [15:0] addr, bit [31:0] data, longint t_req, longint t_ack);
    int s;
    int a;
    if (addr[15:12] == 0) begin
      case (addr[11:0])
        A_DESC_SHARE: model.desc_share = data[8:0];
        A_DROP_COUNT: begin
          model.drop_lo = data;
          model.drop_hi = data;
        end
        A_CM_WINDOW: model.cm_window = data[15:0];
        A_CM_SCHED: model.cm_sched = {model.cm_sched[39:32], data};
        A_CM_SCHED_HI: model.cm_sched = {data[7:0], model.cm_sched[31:0]};
        A_SYNC_PERIOD: model.top_sync_period = data[23:0];
        default: ;
      endcase
    end else if (addr[15:12] <= 4) begin
      s = addr[15:12] - 1;
      a = addr[11:0];
      if (a == S_CONTROL) model.slice_enable[s] = data[0];
      else if (a == S_PREFIX_LO) model.prefix[s][31:0] = data;
      else if (a == S_PREFIX_HI) model.prefix[s][39:32] = data[7:0];
      else if (a == S_TICK_DIV) model.tick_div_written(s, data[15:0], t_req, t_ack);
      else if (a == S_POLICE_TIME) model.police_time_written(s, data[25:0], t_req, t_ack);
      else if (a == S_SYNC_PERIOD) begin
        // a new period restarts the phase at 0 in a cycle known only to within the access, and the same one leaves it counting
        if (data[23:0] != model.sync_period[s]) model.phase_known[s] = 0;
        model.sync_period[s] = data[23:0];
      end
      else if (a == S_MAX_DELAY) model.max_delay[s] = data;
      else if (a >= S_COUNTERS && a < S_COUNTERS + NUM_COUNTERS) begin
        model.count_lo[s][a - S_COUNTERS] = data;
        model.count_hi[s][a - S_COUNTERS] = data;
        if (a - S_COUNTERS == CNT_TX_FRAMES) model.tx_count[s] = data;
      end
      else if (a >= S_PARAM && a < S_PARAM + 256) model.param[s][a - S_PARAM] = data;
    end
  endfunction

  task reg_wr(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    reg_xfer(1, addr, data, unused, ok);
    if (!ok) fail($sformatf("register write of %08h to %04h did not complete", data, addr));
    else model_written(addr, data, xfer_req_cyc, xfer_ack_cyc);
  endtask

  // reg_wdata need not be stable for a read, so reads carry junk there; its own generator leaves the seed's choices alone
  bit [31:0] read_junk;

  task reg_rd(input bit [15:0] addr, output bit [31:0] data);
    bit ok;
    read_junk = read_junk * 32'd1664525 + 32'd1013904223;
    reg_xfer(0, addr, read_junk, data, ok);
    if (!ok) fail($sformatf("register read of %04h did not complete", addr));
  endtask

  task expect_reg(input bit [15:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_rd(addr, data);
    if (data !== value) fail($sformatf("%s (register %04h) reads %08h, expected %08h", what, addr, data, value));
  endtask

  task expect_range(input bit [15:0] addr, input longint lo, input longint hi, input string what);
    bit [31:0] data;
    reg_rd(addr, data);
    if (longint'(data) < lo || longint'(data) > hi)
      fail($sformatf("%s (register %04h) reads %0d, expected %0d to %0d", what, addr, data, lo, hi));
  endtask

  // configuration
  function bit [31:0] param_word(bit enable, int dest, int cls, int max_len, int bag_exp, int jitter);
    bit [31:0] w;
    w = 0;
    w[31] = enable;
    w[30:27] = dest[3:0];
    w[26:25] = cls[1:0];
    w[24:14] = max_len[10:0];
    w[13:9] = bag_exp[4:0];
    w[8:0] = jitter[8:0];
    return w;
  endfunction

  task set_vl(int s, int vl, int dest, int cls, int max_len, int bag_exp, int jitter);
    reg_wr(slice_addr(s, S_PARAM + vl), param_word(1, dest, cls, max_len, bag_exp, jitter));
  endtask

  task wait_init();
    bit [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_rd(A_STATUS, status);
      tries++;
      if (tries > 60) begin
        fail("STATUS.init_done never rose");
        return;
      end
    end while (!status[0]);
  endtask

  longint release_cyc;

  // resets are applied by the module with exact timing; kind 0: rst_n alone, 1: reg_rst_n alone, 2: both
  bit reset_request;
  int reset_kind;
  real reset_delay_ns;
  real reset_length_ns;
  bit reset_after_request;
  bit reset_from_anchor;
  bit reset_after_ack;
  bit reset_holds_request;
  bit reset_ack_high;
  int reg_ack_falls;
  int core_ack_falls;
  bit reset_active;
  int resets_done;
  real reset_release_ns;

  function void reset_asserted(int kind);
    reset_active = 1;
    if (kind != 1) model.reset_start();
    if (kind != 0 && !reset_holds_request) begin
      reg_req = 0;
      host_phase = 0;
    end
  endfunction

  function void reset_released(int kind);
    reset_active = 0;
    reset_release_ns = $realtime;
    if (kind != 1) begin
      release_cyc = cyc;
      model.reset_core(cyc);
    end
    resets_done++;
  endfunction

  int request_rises;
  real request_rise_ns;
  int reset_rise_base;

  // asks for a reset; with after_request it starts delay_ns after reg_req next rises
  function void request_reset(int kind, real length_ns, real delay_ns, bit after_request);
    reset_rise_base = request_rises;
    reset_kind = kind;
    reset_length_ns = length_ns;
    reset_delay_ns = delay_ns;
    reset_after_request = after_request;
    reset_from_anchor = 0;
    reset_after_ack = 0;
    reset_request = 1;
  endfunction

  // the same, with delay_ns counted from the request's clk anchor (may be negative) or from the next rise of reg_ack
  function void request_reset_anchored(int kind, real length_ns, real delay_ns);
    request_reset(kind, length_ns, delay_ns, 1);
    reset_from_anchor = 1;
  endfunction

  function void request_reset_after_ack(int kind, real length_ns, real delay_ns);
    request_reset(kind, length_ns, delay_ns, 1);
    reset_after_ack = 1;
  endfunction

  // The bridge takes reg_req at the first reg_clk rise after it rises, and its clk half samples that level at the
  // next clk rise, the anchor. Every clk-side step of the access then lies a fixed number of cycles after it,
  // whatever the phase between the clocks.
  function real next_rise(real after_ns, real first_ns, real step_ns);
    return first_ns + ($floor((after_ns - first_ns) / step_ns) + 1.0) * step_ns;
  endfunction

  real clk_rise_ns;
  real reg_rise_ns;

  function real request_anchor_ns(real rise_ns);
    return next_rise(next_rise(rise_ns, reg_rise_ns, 40.0), clk_rise_ns, period_ns);
  endfunction

  task wait_reset(int done_before);
    int n;
    n = 0;
    while (resets_done == done_before) begin
      @(cycle_done);
      n++;
      if (n > 20000) begin
        fail("bench: a requested reset never happened");
        return;
      end
    end
  endtask

  task pulse_reset(int kind, real length_ns);
    int done_before;
    done_before = resets_done;
    request_reset(kind, length_ns, 0.0, 0);
    wait_reset(done_before);
  endtask

  task power_on(real hold_ns);
    pulse_reset(2, hold_ns);
    wait_init();
  endtask

  task basic_config();
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_addr(s, S_PREFIX_LO), PREFIX[31:0]);
      reg_wr(slice_addr(s, S_PREFIX_HI), {24'd0, PREFIX[39:32]});
      reg_wr(slice_addr(s, S_CONTROL), 1);
    end
  endtask

  // traffic
  int unsigned next_id;

  function swp_frame new_frame(int s, int vl, int seq, int len);
    swp_frame f;
    f = make_frame(next_id, PREFIX, vl, seq, len, s);
    next_id++;
    return f;
  endfunction

  function swp_copy send(int s, int plane, swp_frame f, longint not_before = 0);
    swp_copy cp;
    cp = new(f, s, plane);
    cp.not_before = not_before;
    link_queue[plane * 4 + s].push_back(cp);
    return cp;
  endfunction

  function swp_copy send_end(int s, int plane, swp_frame f, longint last);
    swp_copy cp;
    cp = new(f, s, plane);
    cp.end_at = last;
    link_queue[plane * 4 + s].push_back(cp);
    return cp;
  endfunction

  // first cycle at or after t in which both links can end a frame, the second off cycles later
  function longint pair_end(int s, longint t, int off);
    while (forced_idle(s, t) || forced_idle(4 + s, t + off)) t++;
    return t;
  endfunction

  task wait_links_idle(int limit);
    int n;
    n = 0;
    while (links_busy()) begin
      @(cycle_done);
      n++;
      if (n > limit) begin
        fail("bench: receive links still busy");
        return;
      end
    end
  endtask

  // waits until the links are idle, tx has been quiet and every required frame was seen
  task drain(int limit);
    int n;
    wait_links_idle(limit);
    n = 0;
    forever begin
      @(cycle_done);
      n++;
      if (cyc - last_tx_activity > 300 && model.pending_required() == 0) break;
      if (n > limit) begin
        fail($sformatf("frames not delivered (%0d):%s", model.pending_required(), model.pending_list(6)));
        break;
      end
    end
  endtask

  task check_counters();
    bit [31:0] data;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        reg_rd(slice_addr(s, S_COUNTERS + k), data);
        if (k == CNT_TX_FRAMES) begin
          if (longint'(data) != model.tx_count[s])
            fail($sformatf("slice %0d TX_FRAMES reads %0d, %0d frames were seen", s, data, model.tx_count[s]));
        end else if (longint'(data) < model.count_lo[s][k] || longint'(data) > model.count_hi[s][k]) begin
          if (model.count_lo[s][k] == model.count_hi[s][k])
            fail($sformatf("slice %0d %s reads %0d, expected %0d", s, counter_name(k), data, model.count_lo[s][k]));
          else
            fail($sformatf("slice %0d %s reads %0d, expected %0d to %0d", s, counter_name(k), data, model.count_lo[s][k], model.count_hi[s][k]));
        end
      end
    end
  endtask

  task check_free_counts();
    expect_reg(A_FREE_CELLS, 256, "FREE_CELLS after traffic stopped");
    expect_reg(A_FREE_DESCS, 256, "FREE_DESCS after traffic stopped");
  endtask

  // end of every run: delivery, counters, drops and the free counts
  task final_checks(int drain_limit);
    longint lost;
    bit [31:0] data;
    drain(drain_limit);
    if (model.lossy) begin
      model.close_lossy(lost);
      $display("run %s: %0d accepted frames dropped by the drop rule", test_name, lost);
      model.drop_lo += lost;
      model.drop_hi += lost;
    end
    reg_rd(A_DROP_COUNT, data);
    if (longint'(data) < model.drop_lo || longint'(data) > model.drop_hi)
      fail($sformatf("DROP_COUNT reads %0d, expected %0d", data, model.drop_lo));
    check_counters();
    check_free_counts();
    expect_reg(A_STATUS, 1, "STATUS");
  endtask

  // descriptors held at cycle t, from the decisions and transmit starts seen
  function int descriptors_held(longint t, swp_frame except);
    int n;
    n = 0;
    foreach (model.frames[id]) begin
      swp_frame g;
      g = model.frames[id];
      if (g == except || !g.accepted || g.seen_mask == 0) continue;
      if (g.decided > t) continue;
      for (int d = 0; d < 4; d++) begin
        if (g.seen_mask[d] && g.tx_start[d] > t) n++;
      end
    end
    return n;
  endfunction

  // drops only where the rule allows them: estimated free descriptors at each decision
  function void check_drop_rule(int slack);
    int held;
    int need;
    int free;
    int drops;
    int checked;
    drops = 0;
    checked = 0;
    foreach (model.frames[id]) begin
      swp_frame f;
      f = model.frames[id];
      if (!f.accepted || f.dest_mask == 0 || f.optional) continue;
      held = descriptors_held(f.decided, f);
      free = 256 - held;
      need = $countones(f.dest_mask);
      checked++;
      if (f.seen_mask == 0) begin
        drops++;
        if (f.cls == CLASS_BE && free > model.desc_share + need + slack)
          fail($sformatf("%s (BE) dropped with about %0d free descriptors (DESC_SHARE %0d)", f.describe(), free, model.desc_share));
        if (f.cls != CLASS_BE && free > need + slack)
          fail($sformatf("%s (class %0d) dropped with about %0d free descriptors", f.describe(), f.cls, free));
      end else begin
        if (f.cls == CLASS_BE && free + slack < model.desc_share + need)
          fail($sformatf("%s (BE) kept with about %0d free descriptors (DESC_SHARE %0d)", f.describe(), free, model.desc_share));
      end
    end
    $display("run %s: drop rule checked on %0d frames, %0d drops", test_name, checked, drops);
  endfunction

  // mean interval between frame starts on the slowest transmit plane
  function real slowest_interval(int skip, output int intervals);
    real worst;
    real mean;
    int n;
    worst = 0.0;
    intervals = 1 << 30;
    for (int s = 0; s < 4; s++) begin
      n = tx_starts[s].size();
      if (n - skip - 1 < intervals) intervals = n - skip - 1;
      if (n - skip - 1 < 1) continue;
      mean = real'(tx_starts[s][n - 1] - tx_starts[s][skip]) / real'(n - skip - 1);
      $display("run %s: slice %0d mean frame interval %0.3f cycles over %0d frames", test_name, s, mean, n - skip - 1);
      if (mean > worst) worst = mean;
    end
    return worst;
  endfunction

  // runs
  task run_workload();
    int frames_per_link;
    frames_per_link = 40;
    power_on(400.0);
    basic_config();
    set_vl(0, 16, 4'hF, CLASS_RC, 1518, 0, 0);
    for (int s = 1; s < 4; s++) set_vl(s, 16 + s, 4'hF, CLASS_BE, 1518, 0, 0);
    reg_wr(A_DESC_SHARE, 160);
    model.lossy = 1;
    wait_cycles(20);
    $display("FIGURE workload_peak_start_ns %0.1f", $realtime);
    for (int i = 0; i < frames_per_link; i++) begin
      for (int s = 0; s < 4; s++) begin
        swp_frame f;
        f = new_frame(s, 16 + s, i + 1, 64);
        void'(send(s, 0, f));
        void'(send(s, 1, f));
      end
    end
    wait_links_idle(frames_per_link * 100 + 1000);
    $display("FIGURE workload_peak_end_ns %0.1f", $realtime);
    final_checks(12000);
    check_drop_rule(16);
  endtask

  // waits until every frame of the list was seen on each slice of its mask; a frame still missing fails, and is
  // then let go, so that the later frames of its queue are judged on their own
  task wait_sent(swp_frame list[$], int limit, string what);
    bit all;
    int n;
    n = 0;
    forever begin
      all = 1;
      foreach (list[i]) begin
        if (!list[i].accepted || list[i].dest_mask == 0 || (list[i].seen_mask & list[i].dest_mask) != list[i].dest_mask) all = 0;
      end
      if (all) return;
      if (n > limit) break;
      @(cycle_done);
      n++;
    end
    foreach (list[i]) begin
      if (!list[i].accepted || list[i].dest_mask == 0) fail($sformatf("bench: %s: %s was not accepted", what, list[i].describe()));
      for (int d = 0; d < 4; d++) begin
        if (list[i].dest_mask[d] && !list[i].seen_mask[d])
          fail($sformatf("%s: %s not sent on slice %0d within %0d cycles", what, list[i].describe(), d, limit));
      end
      list[i].droppable = 1;
    end
  endtask

  // one pair of dequeue_last_then_enqueue from slice s: the last frame on vl_p, the new one on vl_n k cycles later
  task multicast_pair(int s, int vl_p, int vl_n, int k, string what);
    swp_frame list[$];
    swp_frame f;
    longint p_end;
    case_label = $sformatf("dequeue_last_then_enqueue, multicast, %s, from slice %0d, k %0d", what, s, k);
    p_end = pair_end(s, cyc + 90, k);
    f = new_frame(s, vl_p, k + 1, 64);
    void'(send_end(s, 0, f, p_end));
    list.push_back(f);
    f = new_frame(s, vl_n, k + 1, 64);
    void'(send_end(s, 1, f, p_end + k));
    list.push_back(f);
    wait_sent(list, 1500, "new frame after the last");
  endtask

  // Q1 and Q2 of the pipeline model (dequeue_last_then_enqueue, dequeue_during_enqueue). Frame p finds its queue
  // empty and the egress idle, so the slice takes it at once and the queue empties. Frame n, for the same queue,
  // ends k cycles after p on the other plane of the same source slice. The dequeue comes at least 24 cycles
  // before p's first byte on tx and the enqueue at least 6 cycles after the last byte in, so with k from 0 to
  // the measured latency less 20, n is enqueued in every cycle from before p's dequeue to 3 cycles after it.
  task dequeue_meets_enqueue();
    swp_frame p[4];
    swp_frame n[4];
    swp_frame list[$];
    longint p_end[4];
    longint latency;
    longint lo;
    longint hi;
    int last_k;
    int stagger;
    for (int v = 0; v < 4; v++) begin
      set_vl(v, 40, 1 << ((v + 1) % 4), CLASS_RC, 1518, 0, 0);
      set_vl(v, 41, 1 << ((v + 1) % 4), CLASS_RC, 1518, 0, 0);
      set_vl(v, 42, 4'hF, CLASS_BE, 1518, 0, 0);
      set_vl(v, 43, 4'hF, CLASS_BE, 1518, 0, 0);
      set_vl(v, 44, 4'b0001, CLASS_BE, 1518, 0, 0);
      set_vl(v, 45, 4'hF, CLASS_BE, 1518, 0, 0);
      set_vl(v, 46, 4'hF, CLASS_BE, 1518, 0, 0);
      set_vl(v, 47, 4'b1000, CLASS_BE, 1518, 0, 0);
    end
    wait_cycles(50);

    // latency from a frame's last byte in to its first byte out, through an empty queue and an idle egress
    lo = 1 << 30;
    hi = 0;
    list.delete();
    for (int v = 0; v < 4; v++) begin
      p[v] = new_frame(v, 40, 1, 64);
      p_end[v] = next_open_cycle(v, cyc + 90 + 60 * v);
      void'(send_end(v, 0, p[v], p_end[v]));
      list.push_back(p[v]);
    end
    wait_sent(list, 1500, "dequeue_last_then_enqueue, latency probe");
    for (int v = 0; v < 4; v++) begin
      latency = p[v].tx_start[(v + 1) % 4] - p_end[v];
      if (latency < lo) lo = latency;
      if (latency > hi) hi = latency;
    end
    if (hi - lo > 4) fail($sformatf("dequeue_last_then_enqueue: latency through an idle egress varies from %0d to %0d cycles", lo, hi));
    last_k = int'(hi) - 20;
    if (last_k < 4 || last_k > 100) begin
      fail($sformatf("bench: dequeue_last_then_enqueue: latency %0d cycles leaves no sweep", hi));
      return;
    end
    stagger = last_k + 16;
    while (cyc - last_tx_activity <= 30) @(cycle_done);

    // one destination, all four slices at once, staggered so that their queue operations do not meet
    for (int k = 0; k <= last_k; k++) begin
      list.delete();
      case_label = $sformatf("dequeue_last_then_enqueue, one destination, k %0d", k);
      for (int v = 0; v < 4; v++) begin
        p[v] = new_frame(v, 40, k + 2, 64);
        n[v] = new_frame(v, 41, k + 1, 64);
        p_end[v] = pair_end(v, cyc + 90 + stagger * v, k);
        void'(send_end(v, 0, p[v], p_end[v]));
        void'(send_end(v, 1, n[v], p_end[v] + k));
        list.push_back(p[v]);
        list.push_back(n[v]);
      end
      wait_sent(list, 1500, "new frame after the last");
      for (int v = 0; v < 4; v++) begin
        latency = p[v].tx_start[(v + 1) % 4] - p_end[v];
        if (latency < lo) lo = latency;
        if (latency > hi) hi = latency;
      end
    end

    // multicast: both frames to all four slices; the old frame to slice 0 alone and the new one to all four, so that
    // the new frame is enqueued first into the queue just emptied; the old frame to all four and the new one to
    // slice 3 alone, whose queue empties last
    for (int k = 0; k <= last_k; k++) begin
      multicast_pair(k % 4, 42, 43, k, "both to all four slices");
      multicast_pair((k + 1) % 4, 44, 45, k, "the last to slice 0, the new one to all four");
      multicast_pair((k + 2) % 4, 46, 47, k, "the last to all four, the new one to slice 3");
    end
    case_label = "";
    $display("run %s: dequeue_last_then_enqueue: latency %0d to %0d cycles, new frame 0 to %0d cycles after the last, %0d pairs",
             test_name, lo, hi, last_k, 7 * (last_k + 1));
    drain(3000);
    expect_free(256, 256, "after dequeue_last_then_enqueue");
  endtask

  task run_linerate();
    int frames_per_link;
    int intervals;
    real figure;
    frames_per_link = 48;
    power_on(400.0);
    basic_config();
    for (int s = 0; s < 4; s++) set_vl(s, 32 + s, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
    wait_cycles(20);
    for (int s = 0; s < 4; s++) tx_starts[s].delete();
    for (int i = 0; i < frames_per_link; i++) begin
      for (int s = 0; s < 4; s++) begin
        swp_frame f;
        f = new_frame(s, 32 + s, i + 1, 64);
        void'(send(s, 0, f));
        void'(send(s, 1, f));
      end
    end
    wait_links_idle(frames_per_link * 100 + 1000);
    drain(3000);
    figure = slowest_interval(4, intervals);
    if (intervals < 20) fail($sformatf("throughput measured over only %0d intervals", intervals));
    $display("FIGURE tx_frame_interval_cycles %0.2f", figure);
    if (figure > 89.7) fail($sformatf("slowest transmit plane averages %0.2f cycles a frame, above 89.7", figure));
    dequeue_meets_enqueue();
    final_checks(3000);
  endtask

  task run_registers();
    bit [31:0] data;
    bit [31:0] masks[$];
    bit [15:0] addrs[$];
    longint t_write_req;
    longint t_write_ack;
    power_on(400.0);

    // reset values, top
    expect_reg(A_ID, ID_VALUE, "ID");
    expect_reg(A_STATUS, 1, "STATUS after init");
    expect_reg(A_MBIST_FAIL, 0, "MBIST_FAIL reset");
    expect_reg(A_CELL_SHARE, 16, "CELL_SHARE reset");
    expect_reg(A_DESC_SHARE, 16, "DESC_SHARE reset");
    expect_reg(A_FREE_CELLS, 256, "FREE_CELLS after init");
    expect_reg(A_FREE_DESCS, 256, "FREE_DESCS after init");
    expect_reg(A_DROP_COUNT, 0, "DROP_COUNT reset");
    expect_reg(A_CM_WINDOW, 1000, "CM_WINDOW reset");
    expect_reg(A_CM_SCHED, 0, "CM_SCHED reset");
    expect_reg(A_CM_SCHED_HI, 0, "CM_SCHED_HI reset");
    expect_reg(A_SYNC_PERIOD, 0, "top SYNC_PERIOD reset");
    expect_reg(A_CM_LAST, 0, "CM_LAST reset");
    expect_reg(A_CM_COUNT, 0, "CM_COUNT reset");

    // reset values, slices
    for (int s = 0; s < 4; s++) begin
      expect_reg(slice_addr(s, S_CONTROL), 0, $sformatf("slice %0d CONTROL reset", s));
      expect_reg(slice_addr(s, S_PREFIX_LO), 0, $sformatf("slice %0d VL_PREFIX_LO reset", s));
      begin
        expect_reg(slice_addr(s, S_PREFIX_HI), 0, $sformatf("slice %0d VL_PREFIX_HI reset", s));
        expect_reg(slice_addr(s, S_TICK_DIV), 0, $sformatf("slice %0d TICK_DIV reset", s));
        reg_rd(slice_addr(s, S_POLICE_TIME), data);
        if (longint'(data) + 20 < xfer_req_cyc - release_cyc || longint'(data) > xfer_ack_cyc - release_cyc + 20)
          fail($sformatf("slice %0d POLICE_TIME reads %0d, %0d to %0d cycles after reset", s, data,
                         xfer_req_cyc - release_cyc, xfer_ack_cyc - release_cyc));
        expect_reg(slice_addr(s, S_SYNC_PERIOD), 0, $sformatf("slice %0d SYNC_PERIOD reset", s));
        expect_reg(slice_addr(s, S_SYNC_PHASE), 0, $sformatf("slice %0d SYNC_PHASE with SYNC_PERIOD 0", s));
        expect_reg(slice_addr(s, S_TT_OFFSET), 0, $sformatf("slice %0d TT_OFFSET reset", s));
        expect_reg(slice_addr(s, S_TT_LENGTH), 0, $sformatf("slice %0d TT_LENGTH reset", s));
        expect_reg(slice_addr(s, S_MAX_DELAY), 0, $sformatf("slice %0d MAX_DELAY reset", s));
        for (int k = 0; k < NUM_COUNTERS; k++)
          expect_reg(slice_addr(s, S_COUNTERS + k), 0, $sformatf("slice %0d %s reset", s, counter_name(k)));
        expect_reg(slice_addr(s, S_PARAM + 0), 0, $sformatf("slice %0d PARAM[0] after init", s));
        expect_reg(slice_addr(s, S_PARAM + 255), 0, $sformatf("slice %0d PARAM[255] after init", s));
        reg_rd(slice_addr(s, S_STATE_LO + 7), data);
        if (data[8]) fail($sformatf("slice %0d STATE_LO[7] %08h: sequence valid after init", s, data));
        reg_rd(slice_addr(s, S_STATE_HI + 200), data);
        if (data[3] || data[30]) fail($sformatf("slice %0d STATE_HI[200] %08h: arrival valid after init", s, data));
      end
    end

    // read and write, each field with a pattern and its complement
    addrs = '{A_CELL_SHARE, A_DESC_SHARE, A_DROP_COUNT, A_CM_WINDOW, A_CM_SCHED, A_CM_SCHED_HI, A_SYNC_PERIOD};
    masks = '{32'h1FF, 32'h1FF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFF, 32'hFF_FFFF};
    foreach (addrs[i]) begin
      reg_wr(addrs[i], 32'hA5C3_5A3C);
      expect_reg(addrs[i], 32'hA5C3_5A3C & masks[i], "read back of a pattern");
      reg_wr(addrs[i], ~32'hA5C3_5A3C);
      expect_reg(addrs[i], ~32'hA5C3_5A3C & masks[i], "read back of a complement");
    end
    for (int s = 0; s < 4; s += 3) begin
      addrs = '{slice_addr(s, S_CONTROL), slice_addr(s, S_PREFIX_LO), slice_addr(s, S_PREFIX_HI), slice_addr(s, S_TICK_DIV),
                slice_addr(s, S_SYNC_PERIOD), slice_addr(s, S_TT_OFFSET), slice_addr(s, S_TT_LENGTH), slice_addr(s, S_MAX_DELAY),
                slice_addr(s, S_PARAM + 0), slice_addr(s, S_PARAM + 255)};
      masks = '{32'h1, 32'hFFFF_FFFF, 32'hFF, 32'hFFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        addrs.push_back(slice_addr(s, S_COUNTERS + k));
        masks.push_back(32'hFFFF_FFFF);
      end
      foreach (addrs[i]) begin
        reg_wr(addrs[i], 32'h5A3C_A5C3 ^ i);
        expect_reg(addrs[i], (32'h5A3C_A5C3 ^ i) & masks[i], $sformatf("slice %0d read back of a pattern", s));
        reg_wr(addrs[i], ~(32'h5A3C_A5C3 ^ i));
        expect_reg(addrs[i], ~(32'h5A3C_A5C3 ^ i) & masks[i], $sformatf("slice %0d read back of a complement", s));
        reg_wr(addrs[i], 0);
      end
      reg_wr(slice_addr(s, S_POLICE_TIME), 32'h02AB_CDEF);
      t_write_req = xfer_req_cyc;
      t_write_ack = xfer_ack_cyc;
      reg_rd(slice_addr(s, S_POLICE_TIME), data);
      if (longint'(data) + 20 < 32'h02AB_CDEF + (xfer_req_cyc - t_write_ack) ||
          longint'(data) > 32'h02AB_CDEF + (xfer_ack_cyc - t_write_req) + 20)
        fail($sformatf("slice %0d POLICE_TIME reads %08h, %0d to %0d cycles after writing 02abcdef", s, data,
                       xfer_req_cyc - t_write_ack, xfer_ack_cyc - t_write_req));
    end

    // reads write nothing: a distinct value in every RW register, each read once, then all read again
    addrs = '{A_CELL_SHARE, A_DESC_SHARE, A_DROP_COUNT, A_CM_WINDOW, A_CM_SCHED, A_CM_SCHED_HI, A_SYNC_PERIOD};
    masks = '{32'h1FF, 32'h1FF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFF, 32'hFF_FFFF};
    for (int s = 0; s < 4; s++) begin
      int offsets[$];
      offsets = '{S_CONTROL, S_PREFIX_LO, S_PREFIX_HI, S_TICK_DIV, S_SYNC_PERIOD, S_TT_OFFSET, S_TT_LENGTH, S_MAX_DELAY,
                  S_PARAM + 0, S_PARAM + 17 + s, S_PARAM + 255};
      foreach (offsets[i]) addrs.push_back(slice_addr(s, offsets[i]));
      masks = {masks, '{32'h1, 32'hFFFF_FFFF, 32'hFF, 32'hFFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFFFF_FFFF,
                        32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF}};
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        addrs.push_back(slice_addr(s, S_COUNTERS + k));
        masks.push_back(32'hFFFF_FFFF);
      end
    end
    begin
      bit [31:0] values[$];
      foreach (addrs[i]) begin
        values.push_back(((32'h2F6B_1D35 * (i + 1)) ^ (32'h0001_0001 << (i % 16))) & masks[i]);
        if (values[i] == 0) values[i] = masks[i];
        reg_wr(addrs[i], values[i]);
      end
      foreach (addrs[i]) expect_reg(addrs[i], values[i], "first read of a distinct value");
      foreach (addrs[i]) expect_reg(addrs[i], values[i], "second read, after every register was read once (a read wrote?)");
      foreach (addrs[i]) begin
        case (addrs[i])
          A_CELL_SHARE, A_DESC_SHARE: reg_wr(addrs[i], 16);
          A_CM_WINDOW: reg_wr(addrs[i], 1000);
          default: reg_wr(addrs[i], 0);
        endcase
      end
    end

    // each slice answers at its own addresses
    for (int s = 0; s < 4; s++) reg_wr(slice_addr(s, S_TT_OFFSET), 32'h0000_0A50 + s);
    for (int s = 0; s < 4; s++) expect_reg(slice_addr(s, S_TT_OFFSET), 32'h0000_0A50 + s, $sformatf("slice %0d TT_OFFSET among four slices", s));
    for (int s = 0; s < 4; s++) reg_wr(slice_addr(s, S_TT_OFFSET), 0);

    // read-only registers ignore writes
    reg_wr(A_ID, 0);
    reg_wr(A_STATUS, 32'hFFFF_FFFF);
    reg_wr(A_MBIST_FAIL, 32'hFFFF_FFFF);
    reg_wr(A_FREE_CELLS, 5);
    reg_wr(A_FREE_DESCS, 5);
    reg_wr(A_CM_LAST, 32'h1234);
    reg_wr(A_CM_COUNT, 7);
    reg_wr(slice_addr(1, S_SYNC_PHASE), 77);
    reg_wr(slice_addr(1, S_STATE_LO + 9), 32'hFFFF_FFFF);
    reg_wr(slice_addr(1, S_STATE_HI + 9), 32'hFFFF_FFFF);
    expect_reg(A_ID, ID_VALUE, "ID after a write");
    expect_reg(A_STATUS, 1, "STATUS after a write");
    expect_reg(A_MBIST_FAIL, 0, "MBIST_FAIL after a write");
    expect_reg(A_FREE_CELLS, 256, "FREE_CELLS after a write");
    expect_reg(A_FREE_DESCS, 256, "FREE_DESCS after a write");
    expect_reg(A_CM_LAST, 0, "CM_LAST after a write");
    expect_reg(A_CM_COUNT, 0, "CM_COUNT after a write");
    expect_reg(slice_addr(1, S_SYNC_PHASE), 0, "SYNC_PHASE after a write");
    reg_rd(slice_addr(1, S_STATE_LO + 9), data);
    if (data[8]) fail("STATE_LO accepted a write");
    reg_rd(slice_addr(1, S_STATE_HI + 9), data);
    if (data[3] || data[30]) fail("STATE_HI accepted a write");

    // unmapped addresses read 0, ignore writes and are acknowledged
    reg_wr(A_CELL_SHARE, 0);
    reg_wr(slice_addr(0, S_CONTROL), 0);
    addrs = '{A_RESERVED, 16'h0009, 16'h000F, 16'h0017, 16'h0FFF, 16'h0801, slice_addr(0, 12'h00A), slice_addr(0, 12'h018),
              slice_addr(0, 12'h0FF), slice_addr(0, 12'h400), slice_addr(0, 12'h800), slice_addr(0, 12'hFFF),
              16'h5000, 16'h5001, 16'h9001, 16'hF100};
    foreach (addrs[i]) reg_wr(addrs[i], 32'hFFFF_FFFF);
    foreach (addrs[i]) expect_reg(addrs[i], 0, "unmapped address");
    expect_reg(A_CELL_SHARE, 0, "CELL_SHARE after unmapped writes");
    expect_reg(slice_addr(0, S_CONTROL), 0, "slice 0 CONTROL after unmapped writes");
    expect_reg(slice_addr(0, S_TT_LENGTH), 0, "slice 0 TT_LENGTH after unmapped writes");
    expect_reg(slice_addr(0, S_COUNTERS), 0, "slice 0 FORWARDED after unmapped writes");
    expect_reg(slice_addr(0, S_PARAM + 0), 0, "slice 0 PARAM[0] after unmapped writes");
    expect_reg(slice_addr(0, S_PARAM + 255), 0, "slice 0 PARAM[255] after unmapped writes");
    expect_reg(slice_addr(0, S_PREFIX_HI), 0, "slice 0 VL_PREFIX_HI after unmapped writes");

    // back-to-back accesses
    for (int v = 0; v < 8; v++) reg_wr(slice_addr(2, S_PARAM + 100 + v), 32'h1357_0000 + v * 32'h0101_0101);
    for (int v = 0; v < 8; v++) expect_reg(slice_addr(2, S_PARAM + 100 + v), 32'h1357_0000 + v * 32'h0101_0101, "back-to-back PARAM");
    for (int v = 0; v < 8; v++) reg_wr(slice_addr(2, S_PARAM + 100 + v), 0);

    // restore shares for traffic
    reg_wr(A_CELL_SHARE, 16);
    reg_wr(A_DESC_SHARE, 16);
    reg_wr(A_DROP_COUNT, 0);
    reg_wr(A_CM_WINDOW, 1000);
    reg_wr(A_CM_SCHED, 0);
    reg_wr(A_SYNC_PERIOD, 0);
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_addr(s, S_SYNC_PERIOD), 0);
      reg_wr(slice_addr(s, S_TICK_DIV), 0);
    end
    basic_config();
    run_param_race();
    final_checks(4000);
  endtask

  // a PARAM write swept across the lookup of the same VL: the frame follows exactly one of the two words
  task run_param_race();
    swp_frame f;
    swp_copy cp;
    bit [31:0] new_word;
    bit [31:0] data;
    longint base;
    int old_dest;
    int new_dest;
    int olds;
    int news;
    swp_copy race[$];
    longint write_req[$];
    longint write_ack[$];
    int old_of[$];
    set_vl(0, 40, 4'b0010, CLASS_RC, 1518, 0, 0);
    set_vl(0, 41, 4'b0001, CLASS_RC, 1518, 0, 0);
    for (int k = 0; k < 12; k++) begin
      old_dest = (k % 2 == 0) ? 1 : 2;
      new_dest = (k % 2 == 0) ? 2 : 1;
      new_word = param_word(1, 1 << new_dest, CLASS_RC, 1518, 0, 0);
      f = new_frame(0, 40, k + 1, 64);
      f.race_mask = (1 << old_dest) | (1 << new_dest);
      base = cyc + 100;
      cp = send(0, 0, f, base);
      void'(send(0, 1, new_frame(0, 41, k + 1, 64), base + (k % 3)));
      wait_until_cycle(base - 25 + 5 * k);
      reg_wr(slice_addr(0, S_PARAM + 40), new_word);
      race.push_back(cp);
      write_req.push_back(xfer_req_cyc);
      write_ack.push_back(xfer_ack_cyc);
      old_of.push_back(old_dest);
      wait_links_idle(2000);
      wait_cycles(150);
      reg_rd(slice_addr(0, S_STATE_LO + 40), data);
      if (!data[8] || data[7:0] != ((k + 1) & 255))
        fail($sformatf("STATE_LO[40] reads %08h after sequence %0d was accepted", data, k + 1));
    end
    drain(3000);
    olds = 0;
    news = 0;
    foreach (race[i]) begin
      int where;
      where = -1;
      for (int d = 0; d < 4; d++) if (race[i].frame.seen_mask[d]) where = d;
      if (where < 0) fail($sformatf("%s lost while its PARAM word was written", race[i].frame.describe()));
      else if (where == old_of[i]) begin
        olds++;
        if (write_ack[i] < race[i].start_cyc)
          fail($sformatf("%s used the old PARAM word though the write was acknowledged in cycle %0d, before its first byte (%0d)",
                         race[i].frame.describe(), write_ack[i], race[i].start_cyc));
      end else begin
        news++;
        if (write_req[i] > race[i].end_cyc)
          fail($sformatf("%s used the new PARAM word though the write began in cycle %0d, after its last byte (%0d)",
                         race[i].frame.describe(), write_req[i], race[i].end_cyc));
      end
    end
    $display("run %s: PARAM race, %0d frames took the old word and %0d the new", test_name, olds, news);
  endtask

  function swp_frame new_frame_prefix(int s, int vl, int seq, int len, bit [39:0] prefix);
    swp_frame f;
    f = make_frame(next_id, prefix, vl, seq, len, s);
    next_id++;
    return f;
  endfunction

  // first cycle at or after t from which every offset is a cycle in which link l can end a frame
  function longint find_end(int l, longint t, int offsets[$]);
    bit ok;
    forever begin
      ok = 1;
      foreach (offsets[i]) if (forced_idle(l, t + offsets[i])) ok = 0;
      if (ok) return t;
      t++;
    end
  endfunction

  function void send_pair_end(int s, swp_frame f, longint t, int off);
    longint t_b;
    t_b = t + off;
    if (forced_idle(s, t)) fail($sformatf("bench: plane A of slice %0d cannot end in cycle %0d", s, t));
    if (forced_idle(4 + s, t_b)) fail($sformatf("bench: plane B of slice %0d cannot end in cycle %0d", s, t_b));
    void'(send_end(s, 0, f, t));
    void'(send_end(s, 1, f, t_b));
  endfunction

  // copies_offsets and spec_read_then_end of the pipeline model: on every slice, copies whose planes end -2 to +2
  // cycles apart, plane A's last byte p cycles after its PCS idle (slice s takes the p with p % 4 = s; at p = 0 the
  // idle has raised a read that the last byte drops, and p = 15 is the idle itself), first with equal numbers (one
  // frame sent), then with consecutive numbers, the lower on the copy that ends first (both sent, in order)
  task copies_offsets();
    longint t[4];
    int seq[4];
    int skipped;
    int pairs;
    int first;
    skipped = 0;
    pairs = 0;
    for (int s = 0; s < 4; s++) begin
      set_vl(s, 60, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
      t[s] = cyc + 120 + 20 * s;
      seq[s] = 1;
    end
    for (int off = -2; off <= 2; off++) begin
      for (int step = 0; step < 4; step++) begin
        for (int consecutive = 0; consecutive < 2; consecutive++) begin
          for (int s = 0; s < 4; s++) begin
            int place;
            place = 4 * step + s;
            t[s] = t[s] + 100;
            while (((t[s] + link_phase[s]) & 15) != place) t[s]++;
            if (forced_idle(s, t[s]) || forced_idle(4 + s, t[s] + off)) begin
              skipped++;
              continue;
            end
            pairs++;
            if (consecutive == 0) begin
              send_pair_end(s, new_frame(s, 60, seq[s], 64), t[s], off);
              seq[s]++;
            end else begin
              first = (off >= 0) ? 0 : 1;
              void'(send_end(s, first, new_frame(s, 60, seq[s], 64), (first == 0) ? t[s] : t[s] + off));
              void'(send_end(s, 1 - first, new_frame(s, 60, seq[s] + 1, 64), (first == 0) ? t[s] + off : t[s]));
              seq[s] += 2;
            end
          end
        end
      end
    end
    wait_links_idle(20000);
    $display("run %s: copies_offsets: %0d pairs, %0d skipped where an end falls on its link's idle", test_name, pairs, skipped);
  endtask

  task run_redundancy();
    longint t;
    swp_frame f;
    swp_copy cp;
    int seq;
    int seqs[$];
    power_on(400.0);
    basic_config();
    set_vl(1, 50, 4'b0100, CLASS_RC, 1518, 0, 0);
    set_vl(1, 51, 4'b1000, CLASS_RC, 1518, 0, 0);
    set_vl(1, 52, 4'b0001, CLASS_BE, 1518, 0, 0);
    set_vl(1, 53, 4'b0001, CLASS_BE, 1518, 0, 0);
    t = cyc + 300;

    // copy offsets -2..+2 between the planes
    for (int off = -2; off <= 2; off++) begin
      t = pair_end(1, t + 160, off);
      send_pair_end(1, new_frame(1, 50, off + 3, 64), t, off);
    end

    // one plane silent, then the other
    for (seq = 6; seq <= 8; seq++) begin
      t = next_open_cycle(1, t + 160);
      void'(send_end(1, 0, new_frame(1, 50, seq, 64), t));
    end
    for (seq = 9; seq <= 11; seq++) begin
      t = next_open_cycle(5, t + 160);
      void'(send_end(1, 1, new_frame(1, 50, seq, 64), t));
    end

    // duplicate of the last number on both planes
    t = pair_end(1, t + 160, 1);
    send_pair_end(1, new_frame(1, 50, 11, 64), t, 1);

    // a bad copy leaves the other plane to win
    t = pair_end(1, t + 160, 3);
    f = new_frame(1, 50, 12, 80);
    cp = send_end(1, 0, f, t);
    cp.bad_crc = 1;
    void'(send_end(1, 1, f, t + 3));
    t = pair_end(1, t + 160, 2);
    f = new_frame(1, 50, 13, 80);
    void'(send_end(1, 0, f, t));
    cp = send_end(1, 1, f, t + 2);
    cp.bad_crc = 1;
    t = pair_end(1, t + 160, 1);
    f = new_frame(1, 50, 14, 80);
    cp = send_end(1, 0, f, t);
    cp.error_at = 40;
    void'(send_end(1, 1, f, t + 1));
    t = pair_end(1, t + 160, 0);
    f = new_frame(1, 50, 15, 80);
    cp = send_end(1, 0, f, t);
    cp.bad_crc = 1;
    cp = send_end(1, 1, f, t);
    cp.bad_crc = 1;
    t = pair_end(1, t + 160, 0);
    send_pair_end(1, new_frame(1, 50, 16, 64), t, 0);

    // window edges: d = 127, 128, 0, 1
    seqs = '{143, 15, 143, 144};
    foreach (seqs[i]) begin
      t = next_open_cycle(1, t + 160);
      void'(send_end(1, 0, new_frame(1, 50, seqs[i], 64), t));
    end

    // a late copy of an older number
    t = next_open_cycle(1, t + 160);
    void'(send_end(1, 0, new_frame(1, 50, 150, 64), t));
    t = next_open_cycle(5, t + 160);
    void'(send_end(1, 1, new_frame(1, 50, 149, 64), t));

    // sequence wrap
    seqs = '{200, 254, 255, 0, 1, 128, 0};
    foreach (seqs[i]) begin
      t = pair_end(1, t + 160, -1);
      send_pair_end(1, new_frame(1, 50, seqs[i], 64), t, -1);
    end

    // different numbers one and two cycles apart on the planes
    wait_links_idle(20000);
    t = cyc + 200;
    for (int k = 0; k < 4; k++) begin
      int off;
      off = 1 + (k % 2);
      t = pair_end(1, t + 160, off);
      if (k < 2) begin
        void'(send_end(1, 0, new_frame(1, 51, 10 + 2 * k + 1, 64), t));
        void'(send_end(1, 1, new_frame(1, 51, 10 + 2 * k, 64), t + off));
      end else begin
        void'(send_end(1, 0, new_frame(1, 51, 10 + 2 * k, 64), t));
        void'(send_end(1, 1, new_frame(1, 51, 10 + 2 * k + 1, 64), t + off));
      end
    end

    // line rate on both planes with random offsets, and two VLs interleaved
    wait_links_idle(20000);
    t = cyc + 100;
    for (int k = 0; k < 16; k++) begin
      int off;
      off = random_range(-2, 2);
      f = new_frame(1, 51, 30 + k, 64 + random_range(0, 40));
      void'(send(1, 0, f, (k == 0) ? t : 0));
      void'(send(1, 1, f, (k == 0) ? t + off : 0));
    end
    wait_links_idle(20000);
    t = cyc + 100;
    for (int k = 0; k < 12; k++) begin
      t = pair_end(1, t + 100, 0);
      void'(send_end(1, 0, new_frame(1, 52 + (k % 2), k + 1, 64), t));
      void'(send_end(1, 1, new_frame(1, 53 - (k % 2), k + 1, 64), t));
    end
    wait_links_idle(20000);
    copies_offsets();
    final_checks(4000);
  endtask

  task run_policing();
    longint t;
    longint e;
    bit [31:0] data;
    swp_frame f;
    swp_frame faulty[$];
    power_on(400.0);
    basic_config();
    set_vl(0, 60, 4'b0010, CLASS_RC, 1518, 8, 20);
    set_vl(0, 61, 4'b0010, CLASS_RC, 1518, 7, 32);
    set_vl(0, 63, 4'b0010, CLASS_RC, 1518, 8, 0);
    set_vl(0, 64, 4'b0010, CLASS_RC, 1518, 0, 0);
    set_vl(0, 65, 4'b0010, CLASS_RC, 1518, 0, 0);
    set_vl(2, 62, 4'b1000, CLASS_RC, 1518, 6, 0);
    reg_wr(slice_addr(2, S_TICK_DIV), 3);

    // exact bounds: accept at T - J, reject one tick earlier, T unchanged by the rejection
    e = find_end(0, cyc + 200, '{0, 236, 491, 591, 827});
    e = find_end(4, e, '{1, 237, 541, 592, 828});
    if (forced_idle(0, e) || forced_idle(0, e + 236) || forced_idle(0, e + 491) || forced_idle(0, e + 591) || forced_idle(0, e + 827))
      e = find_end(0, e, '{0, 236, 491, 591, 827});
    f = new_frame(0, 60, 1, 64);
    void'(send_end(0, 0, f, e));
    if (!forced_idle(4, e + 1)) void'(send_end(0, 1, f, e + 1));
    f = new_frame(0, 60, 2, 64);
    void'(send_end(0, 0, f, e + 236));
    f = new_frame(0, 60, 3, 64);
    void'(send_end(0, 0, f, e + 491));
    if (!forced_idle(4, e + 541)) void'(send_end(0, 1, f, e + 541));
    f = new_frame(0, 60, 4, 64);
    void'(send_end(0, 0, f, e + 591));
    f = new_frame(0, 60, 5, 64);
    void'(send_end(0, 0, f, e + 827));

    // TICK_DIV: 64 ticks of 4 cycles
    e = find_end(2, cyc + 300, '{0, 240, 336});
    void'(send_end(2, 0, new_frame(2, 62, 1, 64), e));
    void'(send_end(2, 0, new_frame(2, 62, 2, 64), e + 240));
    void'(send_end(2, 0, new_frame(2, 62, 3, 64), e + 336));
    wait_links_idle(5000);
    policing_tick_bounds();

    // a sender at BAG - J for ever is cut to its BAG
    e = find_end(0, cyc + 200, '{0});
    if (forced_idle(4, e + 2)) e = find_end(0, e + 16, '{0});
    faulty.delete();
    for (int k = 0; k < 30; k++) begin
      f = new_frame(0, 61, k + 1, 64);
      faulty.push_back(f);
      void'(send_end(0, 0, f, e + 96 * k));
      if (!forced_idle(4, e + 96 * k + 2)) void'(send_end(0, 1, f, e + 96 * k + 2));
    end
    wait_links_idle(5000);
    drain(3000);
    begin
      int sent;
      int first;
      int last;
      sent = 0;
      first = -1;
      foreach (faulty[k]) begin
        if (faulty[k].seen_mask != 0) begin
          sent++;
          if (first < 0) first = k;
          last = k;
        end
      end
      // over the span of the accepted frames at most one frame per BAG of 128 cycles
      $display("run %s: faulty sender at BAG - J, %0d of 30 frames forwarded", test_name, sent);
      if (sent < 2 || (sent - 1) * 128 > (last - first) * 96 + 32)
        fail($sformatf("faulty sender at BAG - J: %0d frames forwarded between frames %0d and %0d, more than one per BAG", sent, first, last));
    end

    // the arrival field wraps
    reg_wr(slice_addr(0, S_POLICE_TIME), (1 << 26) - 400);
    e = find_end(0, cyc + 100, '{0, 256, 512, 712, 824});
    void'(send_end(0, 0, new_frame(0, 63, 1, 64), e));
    void'(send_end(0, 0, new_frame(0, 63, 2, 64), e + 256));
    void'(send_end(0, 0, new_frame(0, 63, 3, 64), e + 512));
    void'(send_end(0, 0, new_frame(0, 63, 4, 64), e + 712));
    void'(send_end(0, 0, new_frame(0, 63, 5, 64), e + 824));
    wait_links_idle(5000);
    f = new_frame(0, 64, 1, 64);
    void'(send(0, 0, f));
    void'(send(0, 1, f));
    f = new_frame(0, 65, 1, 64);
    void'(send(0, 0, f));
    void'(send(0, 1, f));
    wait_links_idle(5000);
    wait_cycles(100);

    // jump a quarter range and more: the sweep clears every arrival field now that old
    reg_rd(slice_addr(0, S_POLICE_TIME), data);
    reg_wr(slice_addr(0, S_POLICE_TIME), (data + (1 << 24) + (1 << 22)) & 32'h03FF_FFFF);
    f = new_frame(0, 64, 2, 64);
    void'(send(0, 0, f));
    for (int k = 0; k < 16; k++) begin
      void'(send(0, 0, new_frame(0, 65, 2 + k, 64)));
      void'(send(0, 0, new_frame(0, 65, 2 + k, 64)));
    end
    wait_links_idle(6000);
    wait_cycles(2500);
    model.sweep_settle(0, cyc);
    reg_rd(slice_addr(0, S_STATE_HI + 63), data);
    if (data[3] || data[30]) fail($sformatf("STATE_HI[63] %08h: an arrival field older than a quarter range is still valid", data));
    reg_rd(slice_addr(0, S_STATE_HI + 65), data);
    if (!data[3]) fail($sformatf("STATE_HI[65] %08h: a recent arrival field was cleared", data));
    if (data[30]) fail($sformatf("STATE_HI[65] %08h: plane B's old arrival field is still valid", data));
    reg_rd(slice_addr(0, S_STATE_HI + 60), data);
    if (data[3] || data[30]) fail($sformatf("STATE_HI[60] %08h: an old arrival field is still valid", data));

    // a second jump puts the old fields past half the range; the silent VLs are accepted
    reg_rd(slice_addr(0, S_POLICE_TIME), data);
    reg_wr(slice_addr(0, S_POLICE_TIME), (data + (1 << 24)) & 32'h03FF_FFFF);
    wait_cycles(2500);
    model.sweep_settle(0, cyc);
    void'(send(0, 0, new_frame(0, 63, 6, 64)));
    void'(send(0, 1, new_frame(0, 65, 30, 64)));
    void'(send(0, 0, new_frame(0, 60, 6, 64)));
    final_checks(4000);
  endtask

  // TICK_DIV on every slice at the exact bound: arrivals k * (TICK_DIV + 1) cycles apart are exactly k ticks apart.
  // BAG 64 ticks, J 7. Plane A (VL 66): accepted at T - J, rejected a tick before T - J, late, at T - J again.
  // Plane B (VL 67): rejected a tick early, late, at T - J, a tick early again.
  task policing_tick_bounds();
    int divs[4];
    int steps_a[$];
    int steps_b[$];
    int offsets[$];
    longint ends[8];
    swp_copy copies[8][$];
    int expected_a[$];
    int expected_b[$];
    divs = '{1, 2, 3, 6};
    expected_a = '{CNT_FORWARDED, CNT_FORWARDED, CNT_POLICED, CNT_FORWARDED, CNT_FORWARDED};
    expected_b = '{CNT_FORWARDED, CNT_POLICED, CNT_FORWARDED, CNT_FORWARDED, CNT_POLICED};
    steps_a = '{0, 57, 120, 185, 242};
    steps_b = '{0, 56, 121, 178, 241};
    for (int s = 0; s < 4; s++) begin
      set_vl(s, 66, 1 << ((s + 2) % 4), CLASS_RC, 1518, 6, 7);
      set_vl(s, 67, 1 << ((s + 3) % 4), CLASS_RC, 1518, 6, 7);
      reg_wr(slice_addr(s, S_TICK_DIV), divs[s]);
    end
    wait_cycles(40);
    for (int l = 0; l < 8; l++) begin
      offsets.delete();
      foreach (steps_a[i]) offsets.push_back(((l < 4) ? steps_a[i] : steps_b[i]) * (divs[l % 4] + 1));
      ends[l] = find_end(l, cyc + 100 + 7 * l, offsets);
      foreach (offsets[i])
        copies[l].push_back(send_end(l % 4, l / 4, new_frame(l % 4, 66 + l / 4, i + 1, 64), ends[l] + offsets[i]));
    end
    wait_links_idle(12000);
    for (int l = 0; l < 8; l++) begin
      foreach (copies[l][i]) begin
        if (copies[l][i].outcome != ((l < 4) ? expected_a[i] : expected_b[i]))
          fail($sformatf("bench: %s on link %0d was judged %s by the model, the test expects %s", copies[l][i].frame.describe(), l,
                         counter_name(copies[l][i].outcome), counter_name((l < 4) ? expected_a[i] : expected_b[i])));
      end
    end
    for (int s = 0; s < 4; s++) reg_wr(slice_addr(s, S_TICK_DIV), (s == 2) ? 3 : 0);
  endtask

  task run_errors();
    swp_frame f;
    swp_copy cp;
    bit [39:0] other;
    int lens[$];
    power_on(400.0);
    basic_config();
    set_vl(3, 70, 4'b0001, CLASS_RC, 1518, 0, 0);
    set_vl(3, 71, 4'b0001, CLASS_BE, 256, 0, 0);
    reg_wr(slice_addr(3, S_PARAM + 72), param_word(0, 4'b0001, CLASS_RC, 1518, 0, 0));
    other = PREFIX ^ 40'h00_0000_0100;

    // one bad copy, the other plane's copy wins
    f = new_frame(3, 70, 1, 100);
    cp = send(3, 0, f);
    cp.bad_crc = 1;
    void'(send(3, 1, f, cyc + 40));
    f = new_frame(3, 70, 2, 100);
    cp = send(3, 0, f);
    cp.error_at = 30;
    void'(send(3, 1, f, cyc + 140));
    f = new_frame(3, 70, 3, 100);
    cp = send(3, 1, f);
    cp.error_at = 99;
    void'(send(3, 0, f, cyc + 300));

    // both copies bad: lost, and the number stays free
    f = new_frame(3, 70, 4, 100);
    cp = send(3, 0, f);
    cp.bad_crc = 1;
    cp = send(3, 1, f);
    cp.bad_crc = 1;
    f = new_frame(3, 70, 4, 120);
    void'(send(3, 0, f));
    void'(send(3, 1, f));

    // runts and the length bounds
    lens = '{60, 63, 64, 20, 1518, 1519, 1530};
    foreach (lens[i]) begin
      f = new_frame(3, 70, 10 + i, lens[i]);
      void'(send(3, 0, f));
      if (lens[i] != 20) void'(send(3, 1, f));
    end

    // longer than the 11-bit length count; modulo 2048 its length would be legal
    f = new_frame(3, 70, 17, 2112);
    void'(send(3, 0, f));
    void'(send(3, 1, f));
    lens = '{256, 257, 300};
    foreach (lens[i]) begin
      f = new_frame(3, 71, 1 + i, lens[i]);
      void'(send(3, 0, f));
      void'(send(3, 1, f));
    end

    // unknown VLs: prefix mismatch, disabled, never configured
    f = new_frame_prefix(3, 70, 30, 64, other);
    void'(send(3, 0, f));
    void'(send(3, 1, f));
    f = new_frame_prefix(3, 70, 31, 64, {PREFIX[39:32] ^ 8'h80, PREFIX[31:0]});
    void'(send(3, 0, f));
    f = new_frame(3, 72, 1, 64);
    void'(send(3, 0, f));
    void'(send(3, 1, f));
    f = new_frame(3, 73, 1, 64);
    void'(send(3, 1, f));

    // malformed copies on one plane alone, on every slice and plane, each followed by a good copy
    for (int s = 0; s < 4; s++) begin
      set_vl(s, 75, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
      set_vl(s, 76, 1 << ((s + 1) % 4), CLASS_RC, 256, 0, 0);
    end
    for (int l = 0; l < 8; l++) begin
      int s;
      int p;
      int seq;
      s = l % 4;
      p = l / 4;
      seq = 100 + 20 * p;
      f = new_frame(s, 75, seq, 100);
      cp = send(s, p, f);
      cp.bad_crc = 1;
      f = new_frame(s, 75, seq + 1, 100);
      cp = send(s, p, f);
      cp.error_at = 50;
      void'(send(s, p, new_frame(s, 75, seq + 2, 60)));
      void'(send(s, p, new_frame(s, 76, seq + 3, 300)));
      void'(send(s, p, new_frame_prefix(s, 75, seq + 4, 64, other)));
      void'(send(s, p, new_frame(s, 77, seq + 5, 64)));
      void'(send(s, p, new_frame(s, 75, seq + 6, 64)));
    end
    wait_links_idle(12000);

    // traffic goes on afterwards
    for (int k = 0; k < 4; k++) begin
      f = new_frame(3, 70, 40 + k, 64);
      void'(send(3, 0, f));
      void'(send(3, 1, f));
    end
    final_checks(20000);
  endtask

  // cycle in which byte index of a copy starting at start is on the pins of link l
  function longint byte_cycle(int l, longint start, int index);
    longint t;
    int n;
    t = start;
    n = 0;
    forever begin
      if (!forced_idle(l, t)) begin
        if (n == index) return t;
        n++;
      end
      t++;
    end
  endfunction

  // end cycle of a len-byte copy on link l whose byte 64 falls in [lo, hi]
  function longint end_for_byte64(int l, int len, longint lo, longint hi);
    longint e;
    longint b;
    e = lo - len;
    forever begin
      if (!forced_idle(l, e)) begin
        b = byte_cycle(l, start_for_end(l, e, len), 64);
        if (b >= lo && b <= hi) return e;
        if (b > hi) begin
          fail("bench: no end cycle places byte 64 in the window");
          return e;
        end
      end
      e++;
    end
  endfunction

  task expect_free(int cells, int descs, string when);
    int errors_before;
    errors_before = error_total;
    expect_reg(A_FREE_CELLS, cells, $sformatf("FREE_CELLS %s", when));
    expect_reg(A_FREE_DESCS, descs, $sformatf("FREE_DESCS %s", when));
    if (error_total != errors_before) report_counters();
  endtask

  // prints every counter beside the model's, to place a failure
  task report_counters();
    bit [31:0] data;
    string line;
    reg_rd(A_DROP_COUNT, data);
    $display("run %s: DROP_COUNT %0d (model %0d)", test_name, data, model.drop_lo);
    for (int s = 0; s < 4; s++) begin
      line = "";
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        reg_rd(slice_addr(s, S_COUNTERS + k), data);
        line = {line, $sformatf(" %s %0d (%0d)", counter_name(k), data, (k == CNT_TX_FRAMES) ? model.tx_count[s] : model.count_lo[s][k])};
      end
      $display("run %s: slice %0d%s", test_name, s, line);
    end
  endtask

  // A refused a cell while B is stored (round with a BE frame), and the reserved share for RC
  task refusal_round(int round);
    longint y_end;
    longint a_end;
    swp_frame y;
    swp_frame x;
    swp_frame z;
    swp_copy cp;
    y = new_frame(1, 84, round, 1024);
    y_end = pair_end(1, cyc + 1300, 0);
    send_pair_end(1, y, y_end, 0);
    a_end = end_for_byte64(0, 192, y_end - 40, y_end - 8);
    x = new_frame(0, (round == 1) ? 85 : 86, round, 192);
    cp = send_end(0, 0, x, a_end);
    cp.expect_stored = (round == 1) ? 0 : 1;
    void'(send_end(0, 1, x, next_open_cycle(4, a_end + 1300)));
    if (round == 2) begin
      z = new_frame(2, 87, round, 192);
      cp = send_end(2, 0, z, end_for_byte64(2, 192, y_end - 40, y_end - 8));
      cp.expect_stored = 0;
      void'(send_end(2, 1, z, next_open_cycle(6, a_end + 1300)));
    end
    wait_links_idle(8000);
    drain(4000);
    expect_free(256, 256, $sformatf("after refusal round %0d", round));
  endtask

  // On every slice a BE copy refused its second cell, then at the shortest gap a stored RC copy on the same plane, and
  // one on the other plane ending three cycles later: the two stored copies leave in decision order. The refused
  // copy's length steps through eight values on each plane.
  task refusal_order();
    int len;
    int p;
    longint n_end;
    longint x_start;
    longint x_end;
    swp_copy cp;
    reg_wr(A_CELL_SHARE, 300);
    for (int s = 0; s < 4; s++) begin
      set_vl(s, 100, 1 << ((s + 1) % 4), CLASS_BE, 1518, 0, 0);
      set_vl(s, 101, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
      set_vl(s, 102, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
    end
    for (int round = 0; round < 16; round++) begin
      p = round % 2;
      len = 100 + 2 * (round / 2);
      for (int s = 0; s < 4; s++) begin
        int l;
        int idle;
        l = 4 * p + s;
        n_end = next_open_cycle(l, cyc + 250 + 40 * s);
        cp = send_end(s, p, new_frame(s, 100, round + 1, len), n_end);
        cp.expect_stored = 0;
        x_start = n_end + 1;
        idle = 0;
        while (idle < 12 || forced_idle(l, x_start)) begin
          if (!forced_idle(l, x_start)) idle++;
          x_start++;
        end
        x_end = byte_cycle(l, x_start, 63);
        cp = send_end(s, p, new_frame(s, 101, round + 1, 64), x_end);
        cp.gap_slots = 12;
        void'(send_end(s, 1 - p, new_frame(s, 102, round + 1, 64), next_open_cycle(4 * (1 - p) + s, x_end + 3)));
      end
      wait_links_idle(4000);
    end
    drain(4000);
    expect_free(256, 256, "after the refusals followed at the shortest gap");
  endtask

  task run_exhaustion();
    swp_frame f;
    swp_copy cp;
    longint t;
    for (int l = 0; l < 8; l++) link_phase[l] = 5;
    power_on(400.0);
    basic_config();

    // 1518-byte frames, aligned on all eight links, at line rate: no loss
    for (int s = 0; s < 4; s++) set_vl(s, 80 + s, 1 << ((s + 1) % 4), CLASS_BE, 1518, 0, 0);
    t = cyc + 100;
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 4; s++) begin
        f = new_frame(s, 80 + s, k + 1, 1518);
        void'(send(s, 0, f, (k == 0) ? t : 0));
        void'(send(s, 1, f, (k == 0) ? t : 0));
      end
    end
    wait_links_idle(8000);
    drain(4000);
    expect_free(256, 256, "after 1518-byte line rate");

    // refusals against the reserved share
    set_vl(1, 84, 4'b0100, CLASS_RC, 1518, 0, 0);
    set_vl(0, 85, 4'b1000, CLASS_BE, 1518, 0, 0);
    set_vl(0, 86, 4'b1000, CLASS_RC, 1518, 0, 0);
    set_vl(2, 87, 4'b0001, CLASS_BE, 1518, 0, 0);
    reg_wr(A_CELL_SHARE, 236);
    refusal_round(1);
    refusal_round(2);
    refusal_order();
    reg_wr(A_CELL_SHARE, 16);

    // cells run out: TT frames stay queued while no window is configured
    model.tt_held = 1;
    for (int s = 0; s < 4; s++) begin
      set_vl(s, 90 + 2 * s, 1 << s, CLASS_TT, 1518, 0, 0);
      set_vl(s, 91 + 2 * s, 1 << s, CLASS_TT, 1518, 0, 0);
    end
    set_vl(2, 110, 4'b1000, CLASS_BE, 1518, 0, 0);
    set_vl(3, 111, 4'b0001, CLASS_RC, 1518, 0, 0);
    set_vl(3, 112, 4'b0001, CLASS_TT, 1518, 0, 0);
    t = cyc + 50;
    for (int l = 0; l < 8; l++) void'(send(l % 4, l / 4, new_frame(l % 4, 90 + 2 * (l % 4) + l / 4, 1, 1518), t));
    wait_links_idle(4000);
    wait_cycles(200);
    expect_free(64, 248, "with eight TT frames queued");
    t = cyc + 50;
    void'(send(0, 0, new_frame(0, 90, 2, 1518), t));
    void'(send(1, 0, new_frame(1, 92, 2, 1518), t));
    wait_links_idle(4000);
    wait_cycles(200);
    expect_free(16, 246, "with ten TT frames queued");
    t = cyc + 50;
    cp = send(2, 0, new_frame(2, 110, 1, 192), t);
    cp.expect_stored = 0;
    void'(send(3, 0, new_frame(3, 111, 1, 192), t));
    wait_links_idle(4000);
    drain(3000);
    wait_cycles(100);
    expect_free(16, 246, "after a BE frame met the share");
    t = cyc + 50;
    cp = send(0, 1, new_frame(0, 91, 2, 1518), t);
    cp.expect_stored = 0;
    f = new_frame(3, 112, 1, 1518);
    cp = send(3, 0, f, t);
    cp.expect_stored = 0;
    cp = send(3, 1, f, t);
    cp.expect_stored = 0;
    wait_links_idle(4000);
    wait_cycles(200);
    expect_free(16, 246, "after three copies found no cells");

    // open the windows: the held frames leave whole and every cell returns
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_addr(s, S_SYNC_PERIOD), 4096);
      reg_wr(slice_addr(s, S_TT_LENGTH), 4096);
    end
    model.tt_held = 0;
    drain(8000);
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_addr(s, S_TT_LENGTH), 0);
      reg_wr(slice_addr(s, S_SYNC_PERIOD), 0);
    end
    expect_free(256, 256, "after the TT frames left");

    // descriptors run out: multicast TT frames held, then the share and the whole-frame rule
    model.tt_held = 1;
    for (int l = 0; l < 8; l++) set_vl(l % 4, 120 + l, 4'hF, CLASS_TT, 1518, 0, 0);
    set_vl(0, 130, 4'b0010, CLASS_BE, 1518, 0, 0);
    set_vl(1, 131, 4'b0100, CLASS_RC, 1518, 0, 0);
    set_vl(2, 132, 4'b1000, CLASS_TT, 1518, 0, 0);
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 8; l++) begin
        if (k < 7 || l < 4) void'(send(l % 4, l / 4, new_frame(l % 4, 120 + l, k + 1, 64)));
      end
    end
    wait_links_idle(4000);
    wait_cycles(200);
    expect_free(196, 16, "with sixty multicast TT frames queued");
    f = new_frame(0, 130, 1, 64);
    f.expect_drop = 1;
    void'(send(0, 0, f));
    void'(send(1, 0, new_frame(1, 131, 1, 64)));
    wait_links_idle(4000);
    drain(2000);
    expect_free(196, 16, "after a BE frame met the descriptor share");
    for (int l = 4; l < 7; l++) void'(send(l % 4, l / 4, new_frame(l % 4, 120 + l, 8, 64)));
    wait_links_idle(4000);
    wait_cycles(100);
    void'(send(2, 0, new_frame(2, 132, 1, 64)));
    wait_links_idle(4000);
    wait_cycles(100);
    expect_free(192, 3, "with three descriptors left");
    f = new_frame(3, 127, 8, 64);
    f.expect_drop = 1;
    void'(send(3, 1, f));
    wait_links_idle(4000);
    wait_cycles(100);
    expect_free(192, 3, "after a multicast frame found three descriptors");
    for (int k = 0; k < 3; k++) begin
      void'(send(2, 0, new_frame(2, 132, 2 + k, 64)));
    end
    wait_links_idle(4000);
    wait_cycles(100);
    expect_free(189, 0, "with every descriptor held");
    f = new_frame(2, 132, 5, 64);
    f.expect_drop = 1;
    void'(send(2, 0, f));
    wait_links_idle(4000);
    wait_cycles(100);
    expect_free(189, 0, "after a TT frame found no descriptor");
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_addr(s, S_SYNC_PERIOD), 4096);
      reg_wr(slice_addr(s, S_TT_LENGTH), 4096);
    end
    model.tt_held = 0;
    drain(9000);
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_addr(s, S_TT_LENGTH), 0);
      reg_wr(slice_addr(s, S_SYNC_PERIOD), 0);
    end
    final_checks(4000);
  endtask

  // sync rounds
  int sync_vl;

  task wait_correction(int pulses_before, int limit);
    int n;
    n = 0;
    while (corr_pulses == pulses_before) begin
      @(cycle_done);
      n++;
      if (n > limit) begin
        fail($sformatf("no time_corr_valid within %0d cycles of a round's first sync frame", limit));
        model.round_open = 0;
        return;
      end
    end
  endtask

  // one sync frame per entry: master, slice, plane, cycle offset, transparent clock, bad CRC
  task sync_round(int masters[$], int slices[$], int planes[$], int offsets[$], longint tcs[$], int bad[$]);
    longint base;
    int pulses_before;
    swp_frame f;
    swp_copy cp;
    pulses_before = corr_pulses;
    base = cyc + 60;
    foreach (masters[i]) begin
      f = make_sync(next_id, PREFIX, sync_vl, masters[i], tcs[i], 2, slices[i]);
      next_id++;
      cp = send(slices[i], planes[i], f, base + offsets[i]);
      cp.bad_crc = bad[i];
    end
    wait_correction(pulses_before, model.cm_window + 400);
    wait_cycles(20);
  endtask

  task calibrate(int s);
    int masters[$];
    int slices[$];
    int planes[$];
    int offsets[$];
    longint tcs[$];
    int bad[$];
    masters = '{200 + s};
    slices = '{s};
    planes = '{s % 2};
    offsets = '{0};
    tcs = '{0};
    bad = '{0};
    sync_round(masters, slices, planes, offsets, tcs, bad);
    if (!model.phase_known[s]) fail($sformatf("slice %0d phase not calibrated", s));
  endtask

  // SYNC_PHASE must lie between the model's phase at the request and at the acknowledge
  task check_phase_register(int s);
    bit [31:0] data;
    longint lo;
    longint hi;
    longint period;
    reg_rd(slice_addr(s, S_SYNC_PHASE), data);
    period = model.sync_period[s];
    lo = model.phase_at(s, xfer_req_cyc) >> 16;
    hi = model.phase_at(s, xfer_ack_cyc) >> 16;
    if (pos_mod(longint'(data) - lo, period) > pos_mod(hi - lo, period) + 2)
      fail($sformatf("slice %0d SYNC_PHASE reads %0d, the phase ran from %0d to %0d during the read", s, data, lo, hi));
  endtask

  task run_sync();
    int masters[$];
    int slices[$];
    int planes[$];
    int offsets[$];
    longint tcs[$];
    int bad[$];
    longint t;
    longint pcf;
    longint unit;
    power_on(400.0);
    basic_config();
    sync_vl = 140;
    unit = longint'(32768) << 16;
    reg_wr(A_SYNC_PERIOD, 10000);
    reg_wr(A_CM_WINDOW, 300);
    reg_wr(A_CM_SCHED, 32'h0010_0000);
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_addr(s, S_PARAM + sync_vl), param_word(1, 0, CLASS_RC, 1518, 0, 0));
      reg_wr(slice_addr(s, S_SYNC_PERIOD), 10000);
    end
    reg_wr(slice_addr(0, S_MAX_DELAY), 32'h0064_8000);
    reg_wr(slice_addr(1, S_MAX_DELAY), 32'h00FA_0000);
    reg_wr(slice_addr(2, S_MAX_DELAY), 32'h0000_0000);
    reg_wr(slice_addr(3, S_MAX_DELAY), 32'h0025_4000);
    for (int s = 0; s < 4; s++) calibrate(s);
    expect_reg(A_CM_COUNT, 1, "CM_COUNT after one master");
    expect_reg(A_CM_LAST, 32'(model.last_correction), "CM_LAST");
    for (int s = 0; s < 4; s++) check_phase_register(s);

    // five masters, two of them faulty; a second copy of one master and a bad CRC are ignored
    masters = '{2, 3, 4, 5, 6, 2, 7};
    slices = '{0, 1, 2, 3, 1, 0, 3};
    planes = '{0, 1, 0, 0, 0, 1, 1};
    offsets = '{0, 13, 27, 40, 120, 41, 70};
    tcs = '{0, 0, 0, 18 * unit, 0, 0, 0};
    bad = '{0, 0, 0, 0, 0, 0, 1};
    reg_wr(slice_addr(1, S_MAX_DELAY), 32'h0BB8_0000);
    sync_round(masters, slices, planes, offsets, tcs, bad);
    expect_reg(A_CM_COUNT, 5, "CM_COUNT with five masters");
    reg_wr(slice_addr(1, S_MAX_DELAY), 32'h00FA_0000);

    // four masters: the mean of two, with fractions
    masters = '{8, 9, 10, 11};
    slices = '{0, 3, 0, 3};
    planes = '{0, 1, 1, 0};
    offsets = '{0, 11, 58, 77};
    tcs = '{0, 0, 0, 0};
    bad = '{0, 0, 0, 0};
    sync_round(masters, slices, planes, offsets, tcs, bad);

    // seven masters below the scheduled point: the mean of three rounds toward minus infinity
    reg_wr(A_CM_SCHED, 32'h0100_0000);
    masters = '{12, 13, 14, 15, 16, 17, 18};
    slices = '{0, 1, 2, 3, 0, 1, 3};
    planes = '{0, 0, 0, 0, 1, 1, 1};
    offsets = '{0, 5, 9, 14, 19, 33, 60};
    tcs = '{0, 0, 0, 0, 0, 0, 0};
    bad = '{0, 0, 0, 0, 0, 0, 0};
    sync_round(masters, slices, planes, offsets, tcs, bad);

    // nine masters: the ninth is ignored
    masters = '{21, 22, 23, 24, 25, 26, 27, 28, 29};
    slices = '{0, 1, 2, 3, 0, 1, 2, 3, 0};
    planes = '{0, 0, 0, 0, 1, 1, 1, 1, 0};
    offsets = '{0, 3, 6, 9, 12, 15, 18, 21, 130};
    tcs = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
    bad = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
    sync_round(masters, slices, planes, offsets, tcs, bad);
    expect_reg(A_CM_COUNT, 8, "CM_COUNT with nine masters");

    // three masters, one far off
    masters = '{31, 32, 33};
    slices = '{2, 2, 1};
    planes = '{0, 1, 1};
    offsets = '{0, 4, 150};
    tcs = '{0, 0, 2 * unit};
    bad = '{0, 0, 0};
    sync_round(masters, slices, planes, offsets, tcs, bad);

    // two masters that agree, with different transparent clocks, give no correction
    reg_wr(A_CM_WINDOW, 5000);
    t = next_open_cycle(0, cyc + 200);
    pcf = pos_mod(model.phase_at(0, t + 1) + model.max_delay[0], model.sync_period[0] << 16);
    reg_wr(A_CM_SCHED, 32'(pcf));
    if (cyc + 40 > t) fail("bench: CM_SCHED written too late for the agreeing masters");
    begin
      int pulses_before;
      swp_frame f;
      pulses_before = corr_pulses;
      f = make_sync(next_id, PREFIX, sync_vl, 41, 0, 2, 0);
      next_id++;
      void'(send_end(0, 0, f, t));
      f = make_sync(next_id, PREFIX, sync_vl, 42, unit, 2, 0);
      next_id++;
      void'(send_end(0, 1, f, next_open_cycle(4, t + 4369)));
      if (forced_idle(4, t + 4369)) fail("bench: the second agreeing master cannot end 4369 cycles later");
      wait_correction(pulses_before, 5400);
      if (time_corr !== 0) fail($sformatf("two agreeing masters with different delays give time_corr %08h, expected 0", time_corr));
    end
    expect_reg(A_CM_COUNT, 2, "CM_COUNT with two masters");
    expect_reg(A_CM_LAST, 0, "CM_LAST with two agreeing masters");
    reg_wr(A_CM_WINDOW, 300);
    sync_third_master();
    sync_wide_period();

    // a correction beyond the 32-bit range saturates
    reg_wr(A_SYNC_PERIOD, 1 << 23);
    reg_wr(slice_addr(0, S_SYNC_PERIOD), 1 << 23);
    reg_wr(slice_addr(0, S_MAX_DELAY), 32'hFFFF_0000);
    reg_wr(A_CM_SCHED, 0);
    masters = '{50};
    slices = '{0};
    planes = '{0};
    offsets = '{0};
    tcs = '{0};
    bad = '{0};
    sync_round(masters, slices, planes, offsets, tcs, bad);
    if (time_corr !== 32'h8000_0000) fail($sformatf("a correction below -32768 cycles gives time_corr %08h, expected 80000000", time_corr));
    reg_wr(slice_addr(0, S_MAX_DELAY), 0);
    masters = '{51};
    tcs = '{16 * unit};
    model.phase_known[0] = 0;
    sync_round(masters, slices, planes, offsets, tcs, bad);
    if (time_corr !== 32'h7FFF_FFFF) fail($sformatf("a correction above 32768 cycles gives time_corr %08h, expected 7fffffff", time_corr));
    sync_period_writes();
    final_checks(3000);
  endtask

  // SYNC_PERIOD writes on slice 1, lowering and raising, each read back at once
  task sync_period_writes();
    localparam longint LONG_PERIOD = 4070305;
    int masters[$];
    int slices[$];
    int planes[$];
    int offsets[$];
    longint tcs[$];
    int bad[$];
    longint phase;
    longint step;

    // from phase 0 at the run's period, calibrated
    reg_wr(A_SYNC_PERIOD, 10000);
    write_period(1, 0);
    write_period(1, 10000);
    calibrate(1);

    // the same period again, which leaves the phase counting
    phase = model.phase_at(1, cyc) >> 16;
    if (phase < 2500 || phase > 9000) wait_cycles(int'(pos_mod(2500 - phase, 10000)));
    write_period(1, 10000);
    check_phase_register(1);
    check_phase_register(1);

    // from a phase above 2000 down to 2 and 1, then 0, 1 (from 0), 2, 3 and 849
    write_period(1, 2);
    check_restarted_phase(1, 4, "SYNC_PERIOD 10000 to 2");
    write_period(1, 1);
    check_restarted_phase(1, 3, "SYNC_PERIOD 2 to 1");
    write_period(1, 0);
    check_restarted_phase(1, 2, "SYNC_PERIOD 1 to 0");
    write_period(1, 1);
    check_restarted_phase(1, 4, "SYNC_PERIOD 0 to 1");
    write_period(1, 2);
    check_restarted_phase(1, 3, "SYNC_PERIOD 1 to 2");
    write_period(1, 3);
    check_restarted_phase(1, 3, "SYNC_PERIOD 2 to 3");
    write_period(1, 849);
    check_restarted_phase(1, 3, "SYNC_PERIOD 3 to 849");

    // a period of 4,070,305 corrected forward to a phase near 79,750, then 849 and back
    reg_wr(A_SYNC_PERIOD, 32'(LONG_PERIOD));
    reg_wr(slice_addr(1, S_MAX_DELAY), 0);
    write_period(1, LONG_PERIOD);
    check_restarted_phase(1, 2, "SYNC_PERIOD 849 to 4070305");
    calibrate(1);
    masters = '{93};
    slices = '{1};
    planes = '{1};
    offsets = '{0};
    tcs = '{0};
    bad = '{0};
    for (int round = 0; round < 3; round++) begin
      phase = model.phase_at(1, cyc + 260) >> 16;
      step = 79000 - phase;
      if (step > 30000) step = 30000;
      write_sched(1, cyc + 260, -step, -1);
      sync_round(masters, slices, planes, offsets, tcs, bad);
      masters[0]++;
    end
    check_phase_register(1);
    phase = model.phase_at(1, cyc) >> 16;
    if (phase < 70000 || phase > 90000) fail($sformatf("bench: slice 1 phase %0d is not near 79,750", phase));
    $display("run %s: slice 1 phase %0d before SYNC_PERIOD 4070305 is lowered to 849", test_name, phase);
    write_period(1, 849);
    check_restarted_phase(1, 6, "SYNC_PERIOD 4070305 to 849");
    write_period(1, LONG_PERIOD);
    check_restarted_phase(1, 3, "SYNC_PERIOD 849 to 4070305");
  endtask

  // after a SYNC_PERIOD write the phase lies below the period and, after a change, counts from 0 from a cycle of the
  // write's access
  longint period_write_req;
  longint period_write_ack;

  task write_period(int s, longint period);
    reg_wr(slice_addr(s, S_SYNC_PERIOD), 32'(period));
    period_write_req = xfer_req_cyc;
    period_write_ack = xfer_ack_cyc;
  endtask

  task check_restarted_phase(int s, int reads, string what);
    bit [31:0] data;
    longint period;
    longint lo;
    longint hi;
    period = model.sync_period[s];
    for (int i = 0; i < reads; i++) begin
      reg_rd(slice_addr(s, S_SYNC_PHASE), data);
      lo = xfer_req_cyc - period_write_ack - 2;
      hi = xfer_ack_cyc - period_write_req + 2;
      if (i == 0) $display("run %s: %s, SYNC_PHASE reads %0d, %0d cycles after the write's acknowledge", test_name, what, data,
                           xfer_ack_cyc - period_write_ack);
      if (period == 0) begin
        if (data != 0) fail($sformatf("%s: SYNC_PHASE reads %0d with SYNC_PERIOD 0", what, data));
      end else if (longint'(data) >= period) begin
        fail($sformatf("%s: SYNC_PHASE reads %0d, outside 0 to %0d", what, data, period - 1));
      end else if (hi - lo + 1 < period && pos_mod(longint'(data) - lo, period) > hi - lo) begin
        fail($sformatf("%s: SYNC_PHASE reads %0d, but %0d to %0d cycles after a restart at 0 the phase is %0d to %0d (mod %0d)",
                       what, data, lo, hi, pos_mod(lo, period), pos_mod(hi, period), period));
      end
    end
  endtask

  // the third master of a round, copied again later in the round, is taken once; master 0 after three others is taken
  task sync_third_master();
    int masters[$];
    int slices[$];
    int planes[$];
    int offsets[$];
    longint tcs[$];
    int bad[$];
    masters = '{60, 61, 62, 63, 62};
    slices = '{1, 2, 3, 0, 2};
    planes = '{0, 1, 0, 1, 0};
    offsets = '{0, 10, 20, 30, 60};
    tcs = '{0, 0, 0, 0, 0};
    bad = '{0, 0, 0, 0, 0};
    sync_round(masters, slices, planes, offsets, tcs, bad);
    expect_reg(A_CM_COUNT, 4, "CM_COUNT with a second copy of the third master");
    masters = '{65, 66, 67, 0};
    slices = '{3, 0, 1, 2};
    planes = '{1, 0, 1, 0};
    offsets = '{0, 12, 24, 48};
    tcs = '{0, 0, 0, 0};
    bad = '{0, 0, 0, 0};
    sync_round(masters, slices, planes, offsets, tcs, bad);
    expect_reg(A_CM_COUNT, 4, "CM_COUNT with master 0 after three others");
  endtask

  // CM_SCHED and CM_SCHED_HI that put the permanence time of slice s at cycle t (no delay, no transparent clock) dev cycles off
  task write_sched(int s, longint t, longint dev, int low_bits);
    longint period;
    longint sched;
    period = model.top_sync_period << 16;
    sched = pos_mod(model.phase_at(s, t + 1) - (dev << 16), period);
    if (low_bits >= 0) sched = (sched & ~longint'(3)) | longint'(low_bits);
    reg_wr(A_CM_SCHED_HI, 32'((sched >> 32) & 255));
    reg_wr(A_CM_SCHED, 32'(sched));
  endtask

  // a period with bit 22 set: a negative correction wraps every phase below 0, rounds of seven and of three masters
  // with fractions, and saturation of a mean over several masters in both directions
  task sync_wide_period();
    localparam longint WIDE = 64'h50_0000;
    int masters[$];
    int slices[$];
    int planes[$];
    int offsets[$];
    longint tcs[$];
    int bad[$];
    longint highest;
    longint fraction;
    longint corr;
    bit [31:0] delays[4];
    delays = '{32'h0064_8000, 32'h00FA_0000, 32'h0000_0000, 32'h0025_4000};
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_addr(s, S_SYNC_PERIOD), 0);
      reg_wr(slice_addr(s, S_MAX_DELAY), 0);
    end
    reg_wr(A_SYNC_PERIOD, WIDE);
    reg_wr(A_CM_SCHED_HI, 0);
    reg_wr(A_CM_SCHED, 0);
    for (int s = 0; s < 4; s++) reg_wr(slice_addr(s, S_SYNC_PERIOD), WIDE);
    for (int s = 0; s < 4; s++) calibrate(s);

    // the correction is larger than every phase when it lands
    highest = 0;
    for (int s = 0; s < 4; s++) begin
      if ((model.phase_at(s, cyc + 900) >> 16) > highest) highest = model.phase_at(s, cyc + 900) >> 16;
    end
    if (highest > 25000) fail($sformatf("bench: phases up to %0d cycles leave no room for a wrapping correction", highest));
    write_sched(0, cyc + 260, highest + 3000, -1);
    masters = '{70};
    slices = '{0};
    planes = '{0};
    offsets = '{0};
    tcs = '{0};
    bad = '{0};
    sync_round(masters, slices, planes, offsets, tcs, bad);
    corr = longint'($signed(time_corr));
    if (corr > -(highest << 16)) fail($sformatf("bench: correction %08h does not wrap phases of up to %0d cycles", time_corr, highest));
    for (int s = 0; s < 4; s++) check_phase_register(s);

    // every slice's permanence time after the wrap
    write_sched(0, cyc + 260, 300, -1);
    masters = '{71, 72, 73, 74};
    slices = '{0, 1, 2, 3};
    planes = '{0, 1, 1, 0};
    offsets = '{0, 7, 16, 29};
    tcs = '{0, 0, 0, 0};
    bad = '{0, 0, 0, 0};
    sync_round(masters, slices, planes, offsets, tcs, bad);
    for (int s = 0; s < 4; s++) check_phase_register(s);

    // seven masters: the three kept sum to a value with bit 1 set (all phases share their fraction)
    fraction = model.phase_at(0, cyc) & 3;
    for (int s = 1; s < 4; s++) begin
      if ((model.phase_at(s, cyc) & 3) != fraction) fail("bench: slice phases differ in their fraction");
    end
    for (int s = 0; s < 4; s++) reg_wr(slice_addr(s, S_MAX_DELAY), delays[s] & 32'hFFFF_FFFC);
    write_sched(0, cyc + 260, 500, int'((fraction + 2) & 3));
    masters = '{80, 81, 82, 83, 84, 85, 86};
    slices = '{0, 1, 2, 3, 0, 1, 3};
    planes = '{0, 0, 0, 0, 1, 1, 1};
    offsets = '{0, 5, 9, 14, 19, 33, 60};
    tcs = '{0, 0, 0, 0, 0, 0, 0};
    bad = '{0, 0, 0, 0, 0, 0, 0};
    sync_round(masters, slices, planes, offsets, tcs, bad);
    expect_reg(A_CM_COUNT, 7, "CM_COUNT with seven masters");
    for (int s = 0; s < 4; s++) reg_wr(slice_addr(s, S_MAX_DELAY), 0);

    // seven masters about 40,000 cycles late and three about 40,000 early saturate
    write_sched(0, cyc + 260, 40000, -1);
    sync_round(masters, slices, planes, offsets, tcs, bad);
    if (time_corr !== 32'h8000_0000) fail($sformatf("seven masters 40000 cycles late give time_corr %08h, expected 80000000", time_corr));
    write_sched(2, cyc + 260, -40000, -1);
    masters = '{87, 88, 89};
    slices = '{2, 3, 2};
    planes = '{0, 1, 1};
    offsets = '{0, 21, 43};
    tcs = '{0, 0, 0};
    bad = '{0, 0, 0};
    sync_round(masters, slices, planes, offsets, tcs, bad);
    if (time_corr !== 32'h7FFF_FFFF) fail($sformatf("three masters 40000 cycles early give time_corr %08h, expected 7fffffff", time_corr));
    for (int s = 0; s < 4; s++) check_phase_register(s);

    // back to the run's period and delays
    reg_wr(A_SYNC_PERIOD, 10000);
    reg_wr(A_CM_SCHED_HI, 0);
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_addr(s, S_SYNC_PERIOD), 0);
      reg_wr(slice_addr(s, S_SYNC_PERIOD), 10000);
      reg_wr(slice_addr(s, S_MAX_DELAY), delays[s]);
    end
  endtask

  // start of frames on slice d and what the schedule allows
  task check_start(swp_frame f, longint lo, longint hi, string what, int d = 2);
    $display("run %s: %s, %s starts on slice %0d in cycle %0d (allowed %0d to %0d)", test_name, what, f.describe(), d, f.tx_start[d], lo, hi);
    if (f.tx_start[d] < 0) fail($sformatf("%s: %s never sent", what, f.describe()));
    else if (f.tx_start[d] < lo || f.tx_start[d] > hi)
      fail($sformatf("%s: %s starts on slice %0d in cycle %0d, expected %0d to %0d", what, f.describe(), d, f.tx_start[d], lo, hi));
  endtask

  // the guard rule on slice d, 40 cycles either side of the bound, with RC frames from two other slices
  task guard_case(int d, int seq);
    longint open_at;
    longint close_at;
    swp_frame i;
    swp_frame j;
    open_at = next_phase(d, cyc + 1200, 1000);
    close_at = open_at + 300;
    i = new_frame((d + 1) % 4, 150 + d, seq, 200);
    j = new_frame((d + 3) % 4, 154 + d, seq, 200);
    void'(send_end((d + 1) % 4, 0, i, next_open_cycle((d + 1) % 4, open_at - 265 - 40 - DECISION_DELAY)));
    void'(send_end((d + 3) % 4, 0, j, next_open_cycle((d + 3) % 4, open_at - 265 + 40 - DECISION_DELAY)));
    wait_until_cycle(close_at + 800);
    check_start(i, i.decided, open_at - 200, "RC frame that fits with 40 cycles to spare", d);
    check_start(j, close_at, close_at + 200, "RC frame 40 cycles short of fitting", d);
    if (i.tx_end[d] > open_at + 8) fail($sformatf("slice %0d: RC frame runs into the window, ends in cycle %0d, window opens %0d", d, i.tx_end[d], open_at));
  endtask

  function longint next_phase(int s, longint from, longint phase);
    longint now;
    now = model.phase_at(s, from) >> 16;
    return from + pos_mod(phase - now, model.sync_period[s]);
  endfunction

  task run_schedule();
    localparam int LATENCY = 200;
    longint open_at;
    longint close_at;
    longint t;
    longint pcf;
    swp_frame a;
    swp_frame b;
    swp_frame c;
    swp_frame e;
    swp_frame g;
    swp_frame h;
    swp_frame i;
    swp_frame j;
    int pulses_before;
    power_on(400.0);
    basic_config();
    sync_vl = 139;
    reg_wr(A_SYNC_PERIOD, 2000);
    reg_wr(A_CM_WINDOW, 100);
    reg_wr(A_CM_SCHED, 0);
    reg_wr(slice_addr(2, S_SYNC_PERIOD), 2000);
    reg_wr(slice_addr(2, S_TT_OFFSET), 1000);
    reg_wr(slice_addr(2, S_TT_LENGTH), 300);
    reg_wr(slice_addr(2, S_PARAM + sync_vl), param_word(1, 0, CLASS_RC, 1518, 0, 0));
    set_vl(0, 130, 4'b0100, CLASS_TT, 1518, 0, 0);
    set_vl(0, 131, 4'b0100, CLASS_RC, 1518, 0, 0);
    set_vl(0, 132, 4'b0100, CLASS_BE, 1518, 0, 0);
    set_vl(1, 133, 4'b0100, CLASS_RC, 1518, 0, 0);
    set_vl(1, 134, 4'b0100, CLASS_RC, 1518, 0, 0);
    calibrate(2);

    // TT waits for the window, an RC frame that fits goes first, one that does not waits for the close
    open_at = next_phase(2, cyc + 1200, 1000);
    close_at = open_at + 300;
    a = new_frame(0, 130, 1, 64);
    b = new_frame(0, 131, 1, 200);
    c = new_frame(1, 133, 1, 400);
    e = new_frame(0, 132, 1, 64);
    g = new_frame(0, 130, 2, 64);
    void'(send_end(0, 0, a, next_open_cycle(0, open_at - 708)));
    void'(send_end(0, 0, b, next_open_cycle(0, open_at - 337)));
    void'(send_end(1, 0, c, next_open_cycle(1, open_at - 258)));
    void'(send_end(0, 0, e, next_open_cycle(0, open_at + 100)));
    void'(send_end(0, 0, g, next_open_cycle(0, open_at + 250)));
    wait_until_cycle(close_at + 1200);
    check_start(a, open_at, open_at + LATENCY, "TT frame queued before its window");
    check_start(b, b.decided, open_at - 200, "RC frame that fits before the window");
    if (b.tx_end[2] > open_at + 8) fail($sformatf("RC frame runs into the window, ends in cycle %0d, window opens %0d", b.tx_end[2], open_at));
    check_start(c, close_at, close_at + LATENCY, "RC frame too long for the gap before the window");
    check_start(e, c.tx_end[2] + 20, c.tx_end[2] + LATENCY + 40, "BE frame queued inside the window");
    check_start(g, g.decided, close_at + LATENCY, "TT frame queued inside its window");

    // a correction moves the window: +400 cycles opens it 400 cycles early
    open_at = next_phase(2, cyc + 1500, 1000);
    h = new_frame(0, 130, 3, 64);
    void'(send_end(0, 0, h, next_open_cycle(0, open_at - 900)));
    t = next_open_cycle(6, open_at - 800);
    pcf = pos_mod(model.phase_at(2, t + 1) + model.max_delay[2], model.sync_period[2] << 16);
    reg_wr(A_CM_SCHED, 32'(pos_mod(pcf + (longint'(400) << 16), model.sync_period[2] << 16)));
    if (cyc + 100 > t) fail("bench: CM_SCHED written too late for the moving correction");
    begin
      swp_frame f;
      pulses_before = corr_pulses;
      f = make_sync(next_id, PREFIX, sync_vl, 77, 0, 2, 2);
      next_id++;
      void'(send_end(2, 1, f, t));
      wait_until_cycle(t);
      wait_correction(pulses_before, 600);
      if (time_corr !== 32'h0190_0000) fail($sformatf("time_corr %08h, expected 01900000 (+400 cycles)", time_corr));
    end
    wait_until_cycle(open_at + 800);
    check_start(h, open_at - 400, open_at - 400 + LATENCY, "TT frame after a +400 correction");

    // the guard rule 40 cycles either side of the bound
    open_at = next_phase(2, cyc + 1200, 1000);
    close_at = open_at + 300;
    i = new_frame(1, 134, 1, 200);
    j = new_frame(0, 131, 2, 200);
    void'(send_end(1, 0, i, next_open_cycle(1, open_at - 265 - 40 - DECISION_DELAY)));
    void'(send_end(0, 0, j, next_open_cycle(0, open_at - 265 + 40 - DECISION_DELAY)));
    wait_until_cycle(close_at + 800);
    check_start(i, i.decided, open_at - 200, "RC frame that fits with 40 cycles to spare");
    check_start(j, close_at, close_at + LATENCY, "RC frame 40 cycles short of fitting");

    // no RC or BE byte inside a window on slice 2
    foreach (model.frames[id]) begin
      swp_frame f;
      f = model.frames[id];
      if (f.tx_start[2] < 0 || f.cls == CLASS_TT) continue;
      if ((f.tx_phase_start >= 1008 && f.tx_phase_start < 1300) || (f.tx_phase_end >= 1008 && f.tx_phase_end < 1300))
        fail($sformatf("%s (class %0d) on the wire inside the TT window (phase %0d to %0d)", f.describe(), f.cls, f.tx_phase_start, f.tx_phase_end));
    end

    // the same window on every slice, and the guard rule on each
    for (int d = 0; d < 4; d++) begin
      if (d != 2) begin
        reg_wr(slice_addr(d, S_PARAM + sync_vl), param_word(1, 0, CLASS_RC, 1518, 0, 0));
        reg_wr(slice_addr(d, S_SYNC_PERIOD), 2000);
        reg_wr(slice_addr(d, S_TT_OFFSET), 1000);
        reg_wr(slice_addr(d, S_TT_LENGTH), 300);
      end
      set_vl((d + 1) % 4, 150 + d, 1 << d, CLASS_RC, 1518, 0, 0);
      set_vl((d + 3) % 4, 154 + d, 1 << d, CLASS_RC, 1518, 0, 0);
    end
    for (int d = 0; d < 4; d++) begin
      if (d != 2) calibrate(d);
    end
    for (int d = 0; d < 4; d++) guard_case(d, 1);
    foreach (model.frames[id]) begin
      swp_frame f;
      f = model.frames[id];
      if (f.vl < 150 || f.vl > 157) continue;
      if ((f.tx_phase_start >= 1008 && f.tx_phase_start < 1300) || (f.tx_phase_end >= 1008 && f.tx_phase_end < 1300))
        fail($sformatf("%s (class %0d) on the wire inside the TT window (phase %0d to %0d)", f.describe(), f.cls, f.tx_phase_start, f.tx_phase_end));
    end
    final_checks(3000);
  endtask

  // resets
  bit gen_run;
  int gen_seq[4];

  task generator();
    swp_frame f;
    forever begin
      @(cycle_done);
      if (!gen_run) continue;
      for (int s = 0; s < 4; s++) begin
        if (link_queue[s].size() == 0 && link_queue[4 + s].size() == 0) begin
          gen_seq[s] = (gen_seq[s] + 1) & 255;
          f = new_frame(s, 32 + s, gen_seq[s], 64 + random_range(0, 60));
          void'(send(s, 0, f));
          void'(send(s, 1, f));
        end
      end
    end
  endtask

  task traffic_config();
    basic_config();
    for (int s = 0; s < 4; s++) set_vl(s, 32 + s, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
  endtask

  task stop_traffic();
    gen_run = 0;
    wait_links_idle(4000);
  endtask


  // one point of the sweep: a reset starting delay_ns after the request of a transfer
  task sweep_point(int kind, int k, real delay_ns);
    bit [15:0] r_addr;
    bit [15:0] t_addr;
    bit [31:0] r_reset;
    bit [31:0] t_reset;
    bit [31:0] mask;
    bit [31:0] v_old;
    bit [31:0] v_prev;
    bit [31:0] v_new;
    bit [31:0] v_third;
    bit [31:0] rdata;
    bit [31:0] data;
    bit ok;
    bit is_read;
    real ack_ns;
    int s;
    int done_before;
    s = k % 4;
    if (k % 2 == 0) begin
      r_addr = slice_addr(s, S_TT_OFFSET);
      t_addr = slice_addr(s, S_MAX_DELAY);
      r_reset = 0;
      t_reset = 0;
      mask = 32'hFF_FFFF;
    end else begin
      r_addr = A_CM_WINDOW;
      t_addr = A_CM_SCHED;
      r_reset = 1000;
      t_reset = 0;
      mask = 32'hFFFF;
    end
    v_old = (32'h0000_0310 + k) & mask;
    v_prev = 32'h0000_5500 + k;
    v_new = 32'h000A_BC00 + k;
    v_third = 32'h0000_7700 + k;
    is_read = (k % 3 == 2);
    reg_wr(r_addr, v_old);
    reg_wr(t_addr, v_prev);
    ack_ns = -1.0;
    done_before = resets_done;
    request_reset(kind, 200.0, delay_ns, 1);
    reg_xfer(is_read ? 0 : 1, is_read ? r_addr : t_addr, v_new, rdata, ok);
    if (ok) ack_ns = $realtime;
    wait_reset(done_before);

    // access in the first reg_clk cycle after the reset
    if (kind == 1) begin
      reg_wr(t_addr, v_third);
      expect_reg(t_addr, v_third, $sformatf("reg_rst_n at %0.1f ns into a transfer: register written right after", delay_ns));
      expect_reg(r_addr, v_old, $sformatf("reg_rst_n at %0.1f ns into a transfer: untouched register", delay_ns));
      if (ok && is_read && rdata !== v_old) fail($sformatf("reg_rst_n at %0.1f ns into a read: it returned %08h", delay_ns, rdata));
      wait_cycles(150);
      expect_reg(t_addr, v_third, $sformatf("reg_rst_n at %0.1f ns into a transfer: a late write landed", delay_ns));
    end else begin
      expect_reg(r_addr, r_reset, $sformatf("reset kind %0d at %0.1f ns into a transfer: register after rst_n (phantom write?)", kind, delay_ns));
      if (kind == 0) begin
        if (!ok) fail($sformatf("rst_n at %0.1f ns into a transfer: the request was never served", delay_ns));
        if (is_read) begin
          data = (ack_ns < reset_release_ns) ? v_old : r_reset;
          if (rdata !== data) fail($sformatf("rst_n at %0.1f ns into a read: it returned %08h, expected %08h", delay_ns, rdata, data));
          expect_reg(t_addr, t_reset, $sformatf("rst_n at %0.1f ns into a read: other register", delay_ns));
        end else begin
          data = (ack_ns < reset_release_ns) ? t_reset : v_new;
          expect_reg(t_addr, data, $sformatf("rst_n at %0.1f ns into a write (acknowledged %s the reset)", delay_ns,
                                            (ack_ns < reset_release_ns) ? "before the end of" : "after"));
          if (ack_ns >= reset_release_ns) model_written(t_addr, v_new, 0, 0);
        end
      end else begin
        expect_reg(t_addr, t_reset, $sformatf("both resets at %0.1f ns into a transfer: register (replayed write?)", delay_ns));
      end
    end
  endtask

  // reg_rst_n alone at one point of a write. With hold 0 reg_req falls with the reset, with 1 at the first reg_clk
  // edge after the release, and with 2 once the request has been served again.
  task anchored_write(input bit [15:0] addr, input bit [31:0] v_old, input bit [31:0] v_new, input real delay_ns,
                      input int hold, output bit acked);
    bit [31:0] unused;
    int done_before;
    int wait_count;
    reg_wr(addr, v_old);
    done_before = resets_done;
    reset_holds_request = (hold != 0);
    request_reset_anchored(1, 200.0, delay_ns);
    reg_xfer(1, addr, v_new, unused, acked);
    wait_reset(done_before);
    reset_holds_request = 0;
    if (!reg_req) return;
    if (hold == 1) begin
      @(reg_edge);
      reg_req = 0;
      return;
    end

    // the rest of the handshake for the request still raised
    host_phase = 1;
    wait_count = 0;
    while (!reg_ack) begin
      @(reg_edge);
      wait_count++;
      if (wait_count > 600) begin
        fail($sformatf("register port: the request still raised after reg_rst_n was never served (%04h)", addr));
        reg_req = 0;
        host_phase = 0;
        return;
      end
    end
    reg_req = 0;
    host_phase = 2;
    acked = 1;
    while (reg_ack) @(reg_edge);
    host_phase = 0;
  endtask

  // The first access after the release is one of four, each of which must be answered as if no access had been
  // abandoned.
  task first_access_after(int k, string what);
    bit [31:0] value;
    bit [15:0] addr;
    case (k % 4)
      0: begin
        value = 32'h100 + (k & 255);
        reg_wr(A_CELL_SHARE, value);
        expect_reg(A_CELL_SHARE, value, {what, ": CELL_SHARE written as the first access"});
        share_written = value;
      end
      1: expect_reg(A_CELL_SHARE, share_written, {what, ": CELL_SHARE read as the first access"});
      2: begin
        addr = slice_addr(k / 4 % 4, S_MAX_DELAY);
        value = 32'h3C00_0000 + k;
        reg_wr(addr, value);
        expect_reg(addr, value, {what, ": slice MAX_DELAY written as the first access"});
      end
      default: begin
        addr = slice_addr((k - 1) / 4 % 4, S_MAX_DELAY);
        expect_reg(addr, 32'h3C00_0000 + k - 1, {what, ": slice MAX_DELAY read as the first access"});
      end
    endcase
  endtask

  bit [31:0] share_written;

  string hold_text[3] = '{"dropped with it", "held to the release", "held until served again"};

  // reg_rst_n alone across a DROP_COUNT write, from the request's rise to a reg_clk cycle after reg_ack has fallen. At
  // every quarter of a clk cycle reg_req falls with the reset or at the release, in turn. With served_again it is held
  // until served, once per clk cycle at a quarter that turns with each point.
  task bridge_reset_sweep(bit served_again);
    bit [31:0] v_old;
    bit [31:0] v_new;
    bit [31:0] data;
    bit [31:0] share_before;
    bit acked;
    real step;
    real anchor_ns;
    real delay_ns;
    int first;
    int last;
    int hold;
    int kept;
    int taken;
    int falls_before;
    string what;
    step = served_again ? period_ns : period_ns / 4.0;
    reg_rd(A_CELL_SHARE, share_before);
    share_written = share_before;
    reg_wr(A_DROP_COUNT, 32'h0BAD_0000);
    anchor_ns = request_anchor_ns(request_rise_ns);
    first = -int'($floor((anchor_ns - request_rise_ns) / step));
    last = int'($floor(($realtime + 40.0 - anchor_ns) / step));
    $display("run %s: reg_rst_n swept over a DROP_COUNT write at %0d points, %0.3f ns apart", test_name, last - first + 1, step);
    falls_before = reg_ack_falls;
    kept = 0;
    taken = 0;
    for (int k = first; k <= last; k++) begin
      if (served_again) begin
        delay_ns = real'(k) * step + (real'(k & 3) + 0.5) * step / 4.0;
        hold = 2;
      end else begin
        delay_ns = (real'(k) + 0.5) * step;
        hold = (k - first) % 2;
      end
      v_old = 32'hE997_A36F + 32'(k - first);
      v_new = 32'h56EC_6E53 + 32'(k - first);
      anchored_write(A_DROP_COUNT, v_old, v_new, delay_ns, hold, acked);
      what = $sformatf("reg_rst_n %0.3f ns from the anchor of a DROP_COUNT write (reg_req %s)", delay_ns, hold_text[hold]);
      first_access_after(k - first, what);
      reg_rd(A_DROP_COUNT, data);
      if (data == v_old && !acked) kept++;
      else if (data == v_new) taken++;
      else if (data == v_old) fail($sformatf("%s: DROP_COUNT reads the old %08h though the write of %08h was acknowledged", what, data, v_new));
      else fail($sformatf("%s: DROP_COUNT reads %08h, expected %08h or %08h", what, data, v_old, v_new));
      model_written(A_DROP_COUNT, data, 0, 0);
    end
    $display("run %s: DROP_COUNT kept its old value at %0d points and took the written one at %0d; reg_ack high at %0d resets",
             test_name, kept, taken, reg_ack_falls - falls_before);
    if (reg_ack_falls == falls_before) fail("bench: no point of the DROP_COUNT sweep found reg_ack high");
    if (!served_again && (kept == 0 || taken == 0)) fail("bench: the DROP_COUNT sweep did not span the write");
    if (served_again && kept != 0) fail("bench: a request held until served was left unserved");
    reg_wr(A_CELL_SHARE, share_before);
  endtask

  // reg_rst_n alone over a slice write, once per clk cycle at a quarter that turns with each point
  task slice_reset_sweep();
    bit [15:0] addr;
    bit [31:0] v_old;
    bit [31:0] v_new;
    bit [31:0] data;
    bit acked;
    real anchor_ns;
    real delay_ns;
    int first;
    int last;
    string what;
    addr = slice_addr(2, S_TT_OFFSET);
    reg_wr(slice_addr(2, S_CONTROL), 1);
    reg_wr(slice_addr(2, S_TT_LENGTH), 0);
    reg_wr(addr, 0);
    anchor_ns = request_anchor_ns(request_rise_ns);
    first = -int'($floor((anchor_ns - request_rise_ns) / period_ns));
    last = int'($floor(($realtime + 40.0 - anchor_ns) / period_ns));
    $display("run %s: reg_rst_n swept over a slice TT_OFFSET write at %0d points", test_name, last - first + 1);
    for (int k = first; k <= last; k++) begin
      delay_ns = real'(k) * period_ns + (real'(k & 3) + 0.5) * period_ns / 4.0;
      v_old = 32'h0012_3400 + 32'(k - first);
      v_new = 32'h00AB_CD00 + 32'(k - first);
      anchored_write(addr, v_old, v_new, delay_ns, 0, acked);
      what = $sformatf("reg_rst_n %0.3f ns from the anchor of a slice 2 TT_OFFSET write", delay_ns);
      reg_rd(addr, data);
      if (data != v_new && (acked || data != v_old))
        fail($sformatf("%s: TT_OFFSET reads %08h, expected %s%08h", what, data, acked ? "" : $sformatf("%08h or ", v_old), v_new));
      expect_reg(slice_addr(2, S_CONTROL), 1, {what, ": CONTROL"});
      expect_reg(slice_addr(2, S_TT_LENGTH), 0, {what, ": TT_LENGTH"});
    end
  endtask

  // rst_n alone while reg_ack is high, with the write still raised
  task core_reset_at_ack();
    bit [31:0] data;
    bit ok;
    int done_before;
    int falls_before;
    falls_before = core_ack_falls;
    reg_wr(A_CELL_SHARE, 32'h0AB);
    done_before = resets_done;
    request_reset_after_ack(0, 200.0, 5.0);
    reg_xfer(1, A_DROP_COUNT, 32'h5A5A_0001, data, ok);
    wait_reset(done_before);
    if (core_ack_falls == falls_before) fail("bench: rst_n was not asserted while reg_ack was high");
    if (!ok) fail("rst_n while reg_ack was high: the write still raised was not served after the release");
    else if (xfer_ack_cyc < release_cyc) fail("rst_n while reg_ack was high: the host saw the acknowledge before the reset, so no request was left");
    else model_written(A_DROP_COUNT, 32'h5A5A_0001, 0, 0);
    expect_reg(A_DROP_COUNT, 32'h5A5A_0001, "rst_n while reg_ack was high: DROP_COUNT written by the request served after it");
    expect_reg(A_CELL_SHARE, 16, "rst_n while reg_ack was high: CELL_SHARE after it");
    wait_init();
  endtask

  // reg_rst_n alone while a PARAM read waits for the initialisation pass. The accesses after the release are raised
  // while the abandoned one still waits, and each must get its own answer.
  task reg_reset_while_waiting();
    bit [31:0] unused;
    bit ok;
    int done_before;
    longint pass_end;
    pulse_reset(0, 200.0);
    pass_end = release_cyc + 250;
    done_before = resets_done;
    request_reset(1, 200.0, 300.0, 1);
    reg_xfer(0, slice_addr(1, S_PARAM + 77), 0, unused, ok);
    wait_reset(done_before);
    if (ok) fail("bench: the PARAM read was answered before reg_rst_n");
    expect_reg(A_ID, ID_VALUE, "reg_rst_n while a PARAM read waits for the initialisation pass: ID read next");
    if (xfer_req_cyc > pass_end) fail("bench: the ID read after reg_rst_n was raised after the initialisation pass");
    $display("run %s: ID read raised %0d cycles after rst_n, answered after %0d", test_name, xfer_req_cyc - release_cyc,
             xfer_ack_cyc - release_cyc);
    reg_wr(A_CELL_SHARE, 32'h077);
    expect_reg(A_CELL_SHARE, 32'h077, "reg_rst_n while a PARAM read waits for the initialisation pass: CELL_SHARE written next");
    expect_reg(slice_addr(1, S_PARAM + 77), 0, "reg_rst_n while a PARAM read waits for the initialisation pass: PARAM read again");
    reg_wr(A_CELL_SHARE, 16);
    wait_init();
  endtask

  // rst_n while the packers hold ended copies. On one plane BE copies are refused their second cell, on the other RC
  // copies are stored, and the eight copies end one cycle apart, plane A then B of each slice. Across the rounds the
  // reset finds copies still arriving, copies waiting for their decision, decided copies waiting for their record, and
  // records waiting for the queue manager.
  task reset_after_ends();
    longint last;
    longint end_cycle;
    int refused_plane;
    swp_copy cp;
    for (int round = 0; round < 4; round++) begin
      refused_plane = round % 2;
      case_label = $sformatf("rst_n %0d cycles after ended copies, plane %s refused", 1 + 3 * round, refused_plane ? "B" : "A");
      basic_config();
      reg_wr(A_CELL_SHARE, 300);
      for (int s = 0; s < 4; s++) begin
        set_vl(s, 100, 1 << ((s + 1) % 4), CLASS_BE, 1518, 0, 0);
        set_vl(s, 101, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
      end
      last = 0;
      for (int l = 0; l < 8; l++) begin
        end_cycle = next_open_cycle(l, cyc + 250 + 2 * (l % 4) + l / 4);
        cp = send_end(l % 4, l / 4, new_frame(l % 4, (l / 4 == refused_plane) ? 100 : 101, round + 1, 96 + 8 * round + l), end_cycle);
        if (l / 4 == refused_plane) cp.expect_stored = 0;
        if (end_cycle > last) last = end_cycle;
      end
      wait_until_cycle(last + 1 + 3 * round);
      pulse_reset(0, 200.0);
      wait_links_idle(2000);
      wait_init();
    end

    // traffic through every packer afterwards
    case_label = "traffic after rst_n met ended copies";
    traffic_config();
    gen_run = 1;
    wait_cycles(600);
    stop_traffic();
    drain(3000);
    check_counters();
    check_free_counts();
    case_label = "";
  endtask

  // rst_n during the initialisation pass, before it reaches VL 131, so that entry still holds its old words when the
  // pass starts over. The first accesses are issued during the second pass, and frames start as soon as the
  // configuration is written.
  task reset_during_init();
    bit [31:0] data;
    swp_frame f;
    swp_frame list[$];
    case_label = "rst_n during the initialisation pass";
    basic_config();
    for (int s = 0; s < 4; s++) begin
      set_vl(s, 3, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
      set_vl(s, 131, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
      void'(send(s, 0, new_frame(s, 3, 5, 64)));
      void'(send(s, 1, new_frame(s, 131, 7, 64)));
    end
    wait_links_idle(2000);
    wait_cycles(20);
    reg_rd(slice_addr(1, S_STATE_LO + 131), data);
    if (data[8:0] != 9'h107) fail($sformatf("STATE_LO of VL 131 reads %08h before rst_n, expected S 7 and its valid bit", data));
    pulse_reset(0, 200.0);
    wait_cycles(random_range(10, 100));
    pulse_reset(0, 200.0);
    for (int s = 0; s < 4; s++) begin
      expect_reg(slice_addr(s, S_STATE_LO + 131), 0, $sformatf("slice %0d STATE_LO of VL 131 after rst_n in the pass", s));
      expect_reg(slice_addr(s, S_PARAM + 131), 0, $sformatf("slice %0d PARAM of VL 131 after rst_n in the pass", s));
    end
    expect_reg(slice_addr(2, S_STATE_LO + 3), 0, "slice 2 STATE_LO of VL 3 after rst_n in the pass");
    for (int s = 0; s < 4; s++) begin
      set_vl(s, 3, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
      set_vl(s, 131, 1 << ((s + 1) % 4), CLASS_RC, 1518, 0, 0);
    end
    basic_config();
    for (int s = 0; s < 4; s++) begin
      f = new_frame(s, 3, 1, 64);
      void'(send(s, 0, f));
      void'(send(s, 1, f));
      list.push_back(f);
      f = new_frame(s, 131, 1, 64);
      void'(send(s, 1, f));
      list.push_back(f);
    end
    wait_sent(list, 2000, "first frames after the pass");
    drain(3000);
    expect_free(256, 256, "after the first frames");
    case_label = "";
  endtask

  task run_resets();
    bit [31:0] data;
    bit ok;
    int points;

    // both resets at the minimum length from power-up, then an access in the first cycle after
    pulse_reset(2, 200.0);
    expect_reg(A_ID, ID_VALUE, "ID in the first access after power-up");
    reg_rd(A_STATUS, data);
    if (xfer_ack_cyc < release_cyc + 256 && data[0]) fail($sformatf("STATUS.init_done set %0d cycles after reset", xfer_ack_cyc - release_cyc));
    wait_init();

    // a random start state: traffic and register writes for a random time
    traffic_config();
    fork generator(); join_none
    gen_run = 1;
    for (int k = 0; k < 6; k++) begin
      reg_wr(slice_addr(random_range(0, 3), S_TT_OFFSET), random_word() & 32'hFF_FFFF);
      reg_wr(A_CM_SCHED, random_word());
      wait_cycles(random_range(20, 200));
    end

    // reg_rst_n alone in mid-traffic, during a transfer: traffic and registers carry on
    begin
      bit [31:0] unused;
      int done_before;
      done_before = resets_done;
      request_reset(1, 200.0, real'(random_range(0, 200)), 1);
      reg_xfer(1, A_CM_WINDOW, 1234, unused, ok);
      wait_reset(done_before);
    end
    expect_reg(slice_addr(0, S_CONTROL), 1, "slice 0 CONTROL after reg_rst_n (first access)");
    expect_reg(slice_addr(2, S_PARAM + 34), param_word(1, 1 << 3, CLASS_RC, 1518, 0, 0), "PARAM after reg_rst_n");
    expect_reg(slice_addr(3, S_PREFIX_LO), PREFIX[31:0], "VL_PREFIX_LO after reg_rst_n");
    wait_cycles(random_range(100, 400));

    // rst_n alone in mid-traffic; the first access is a PARAM write, which waits for the pass
    wait_cycles(random_range(0, 90));
    pulse_reset(0, 200.0);
    reg_wr(slice_addr(1, S_PARAM + 77), 32'h8765_4321);
    expect_reg(slice_addr(1, S_PARAM + 77), 32'h8765_4321, "PARAM written in the first access after rst_n");
    expect_reg(slice_addr(0, S_CONTROL), 0, "slice 0 CONTROL after rst_n");
    expect_reg(slice_addr(0, S_COUNTERS + CNT_FORWARDED), 0, "FORWARDED after rst_n");
    expect_reg(A_FREE_CELLS, 256, "FREE_CELLS after rst_n in traffic");
    expect_reg(A_FREE_DESCS, 256, "FREE_DESCS after rst_n in traffic");
    stop_traffic();
    traffic_config();
    gen_run = 1;
    wait_cycles(1500);

    // both resets together in mid-traffic
    pulse_reset(2, 200.0);
    expect_reg(A_ID, ID_VALUE, "ID in the first access after both resets");
    wait_init();
    stop_traffic();
    traffic_config();
    gen_run = 1;
    wait_cycles(1500);
    stop_traffic();
    drain(3000);
    check_counters();
    check_free_counts();

    // sweep each reset over the cycles of a transfer
    reg_wr(A_CM_WINDOW, 1000);
    reg_wr(A_CM_SCHED, 0);
    // one point per clk cycle from the request's rise to two reg_clk cycles past the transfer's end
    points = int'((real'(xfer_reg_cycles + 2) * 40.0) / period_ns);
    $display("run %s: a transfer takes %0d reg_clk cycles, sweeping %0d points for each reset", test_name, xfer_reg_cycles, points);
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < points; k++) begin
        sweep_point(kind, k, real'(k) * period_ns + real'(random_word() % 100) / 100.0);
        if (kind != 1) wait_init();
      end
    end

    // rst_n in the middle of copies refused their second cell, which still arrive at release and are ignored
    traffic_config();
    reg_wr(A_CELL_SHARE, 300);
    for (int s = 0; s < 4; s++) set_vl(s, 100, 1 << ((s + 1) % 4), CLASS_BE, 1518, 0, 0);
    for (int s = 0; s < 4; s++) begin
      swp_frame f;
      f = new_frame(s, 100, 1, 1000);
      void'(send(s, 0, f));
      void'(send(s, 1, f));
    end
    wait_cycles(400);
    pulse_reset(0, 200.0);
    wait_links_idle(2000);
    wait_init();
    reset_after_ends();
    reset_during_init();

    // reset in traffic, then traffic again
    if (reset_fall_checks == 0) fail("bench: no reset fell after power-up, so asynchronous assertion went unchecked");
    traffic_config();
    set_vl(1, 250, 1 << 2, CLASS_RC, 1518, 0, 0);
    begin
      swp_frame f;
      f = new_frame(1, 250, 9, 64);
      void'(send(1, 0, f));
      void'(send(1, 1, f));
    end
    gen_run = 1;
    wait_cycles(800 + random_range(0, 90));
    reg_rd(slice_addr(1, S_STATE_LO + 250), data);
    if (data[8:0] != 9'h109) fail($sformatf("STATE_LO of VL 250 reads %08h before rst_n, expected S 9 and its valid bit", data));
    pulse_reset(0, 200.0);

    // a STATE read as the first access waits for the pass, which clears entry 250 near its end
    reg_rd(slice_addr(1, S_STATE_LO + 250), data);
    if (data != 0) fail($sformatf("STATE_LO read during the initialisation pass returns %08h, not the cleared word", data));
    if (xfer_ack_cyc < release_cyc + 256) fail($sformatf("STATE_LO read answered %0d cycles after rst_n, inside the pass", xfer_ack_cyc - release_cyc));
    expect_reg(slice_addr(1, S_STATE_HI + 250), 0, "STATE_HI after rst_n");
    wait_init();
    stop_traffic();
    traffic_config();
    gen_run = 1;
    wait_cycles(2000);
    stop_traffic();
    drain(4000);

    // reg_rst_n alone in every quarter cycle of a top and of a slice write, and rst_n while reg_ack is high
    basic_config();
    bridge_reset_sweep(0);
    bridge_reset_sweep(1);
    slice_reset_sweep();
    core_reset_at_ack();
    reg_reset_while_waiting();
    final_checks(4000);
  endtask

  task wait_mbist_done();
    longint start;
    start = cyc;
    while (mbist_done !== 1'b1) begin
      @(cycle_done);
      if (cyc - start > 12000) begin
        fail("mbist_done not raised within 12000 cycles");
        break;
      end
    end
    $display("run %s: mbist_done after %0d cycles", test_name, cyc - start);
  endtask

  task run_mbist();
    bit [31:0] data;
    swp_frame f;
    power_on(400.0);
    traffic_config();
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < 4; s++) begin
        f = new_frame(s, 32 + s, k + 1, 64);
        void'(send(s, 0, f));
        void'(send(s, 1, f));
      end
    end
    drain(4000);
    check_counters();

    // MBIST entered through rst_n, then rst_n again, then traffic
    mbist_mode = 1;
    pulse_reset(0, 200.0);
    wait_cycles(300);
    if (mbist_done !== 1'b0) fail("mbist_done high before mbist_start");

    // mbist_mode held without mbist_start: no engine runs, so the tables answer as in func mode and mbist_done stays 0
    for (int s = 0; s < 4; s++) reg_wr(slice_addr(s, S_PARAM + 9 + s), 32'h8A5A_0F00 + s);
    for (int s = 0; s < 4; s++) begin
      expect_reg(slice_addr(s, S_PARAM + 9 + s), 32'h8A5A_0F00 + s, $sformatf("slice %0d PARAM in mbist mode before mbist_start", s));
      expect_reg(slice_addr(s, S_STATE_LO + 9 + s), 0, $sformatf("slice %0d STATE_LO in mbist mode before mbist_start", s));
      expect_reg(slice_addr(s, S_STATE_HI + 9 + s), 0, $sformatf("slice %0d STATE_HI in mbist mode before mbist_start", s));
    end
    while (cyc < release_cyc + 3000) begin
      @(cycle_done);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("mbist_done %b mbist_fail %b in mbist mode before mbist_start", mbist_done, mbist_fail));
        break;
      end
    end

    // planted faults: free-list port B address bit 2 stuck at 0, bit 5 of every parameter macro's read data stuck at 1
    swp_macro_faults::free_list_b_address_stuck = 8'h04;
    swp_macro_faults::parameter_read_stuck = 32'h0000_0020;
    mbist_start = 1;
    wait_mbist_done();
    if (mbist_fail !== 1'b1) fail("mbist_fail not raised with faults planted in five macros");
    expect_reg(A_STATUS, 32'h0000_0006, "STATUS after MBIST with planted faults");
    expect_reg(A_MBIST_FAIL, 32'h0002_AA00, "MBIST_FAIL with the free list and the four parameter macros faulty");
    wait_cycles(20);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) fail("MBIST result not held until rst_n");

    // the results clear with rst_n, and the repaired macros then pass
    mbist_start = 0;
    swp_macro_faults::free_list_b_address_stuck = 0;
    swp_macro_faults::parameter_read_stuck = 0;
    pulse_reset(0, 200.0);
    wait_cycles(300);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("MBIST result still shown after rst_n");
    expect_reg(A_MBIST_FAIL, 0, "MBIST_FAIL after rst_n");
    mbist_start = 1;
    wait_mbist_done();
    if (mbist_fail !== 1'b0) fail("mbist_fail raised on fault-free macros");
    reg_rd(A_STATUS, data);
    if (data[2:1] !== 2'b01) fail($sformatf("STATUS %08h after MBIST, expected mbist_done 1 and mbist_fail 0", data));
    expect_reg(A_MBIST_FAIL, 0, "MBIST_FAIL after MBIST");
    wait_cycles(20);
    if (mbist_done !== 1'b1) fail("mbist_done did not stay high");
    begin
      int done_before;
      done_before = resets_done;
      request_reset(0, 200.0, 0.0, 0);
      while (!reset_active) @(cycle_done);
      mbist_mode = 0;
      mbist_start = 0;
      wait_reset(done_before);
    end
    wait_init();
    traffic_config();
    for (int k = 0; k < 20; k++) begin
      for (int s = 0; s < 4; s++) begin
        f = new_frame(s, 32 + s, k + 1, 64 + (k % 5) * 40);
        void'(send(s, 0, f));
        void'(send(s, 1, f));
      end
    end
    final_checks(6000);
  endtask

  task run();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    if (!$value$plusargs("trace=%d", trace_slice)) trace_slice = -1;
    trace_register = $test$plusargs("trace_register");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
    if (random_state == 0) random_state = 1;
    void'(random_word());
    for (int l = 0; l < 8; l++) begin
      link_phase[l] = random_word() % 16;
      link_idle[l] = 100;
      link_slots[l] = 100;
      link_current[l] = null;
    end
    for (int s = 0; s < 4; s++) begin
      tx_phase[s] = -1;
      tx_in_frame[s] = 0;
      tx_idle_run[s] = 0;
      tx_gap[s] = 0;
      tx_after_frame[s] = 0;
      tx_starts[s].delete();
    end
    error_total = 0;
    finished = 0;
    rst_low_cycles = 0;
    corr_valid_last = 0;
    corr_held = 0;
    corr_pulses = 0;
    mbist_mode_low = 0;
    host_phase = 0;
    reg_reset_cycles = 0;
    core_reset_reg_cycles = 0;
    reg_edges = 0;
    xfer_reg_cycles = 0;
    request_rises = 0;
    gen_run = 0;
    for (int s = 0; s < 4; s++) gen_seq[s] = 0;
    model = new();
    read_junk = 32'h6A09_E667 ^ seed;
    cyc = 0;
    next_id = 1000 + (seed % 1000) * 100000;
    watchdog_cycles = 200000;
    last_tx_activity = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    mbist_mode = 0;
    mbist_start = 0;
    rx_a_data = 0;
    rx_a_valid = 0;
    rx_a_error = 0;
    rx_b_data = 0;
    rx_b_valid = 0;
    rx_b_error = 0;
    $display("run %s seed %0d clk %0.3f ns reg_clk phase %0.2f ns", test_name, seed, period_ns, reg_phase_ns);
    if (crc32('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}, 9) != 32'hCBF4_3926)
      fail("bench: CRC-32 self-test");
    case (test_name)
      "workload", "errors": watchdog_cycles = 40000;
      "exhaustion", "resets": watchdog_cycles = 150000;
      "linerate": watchdog_cycles = 120000;
      default: watchdog_cycles = 60000;
    endcase
    case (test_name)
      "workload": run_workload();
      "linerate": run_linerate();
      "registers": run_registers();
      "redundancy": run_redundancy();
      "policing": run_policing();
      "errors": run_errors();
      "exhaustion": run_exhaustion();
      "schedule": run_schedule();
      "resets": run_resets();
      "sync": run_sync();
      "mbist": run_mbist();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("run %s ended at cycle %0d (%0.1f ns)", test_name, cyc, $realtime);
    finish_bench();
  endtask

  function new();
    reset_request = 0;
    reset_active = 0;
    resets_done = 0;
    reset_from_anchor = 0;
    reset_after_ack = 0;
    reset_holds_request = 0;
    reset_ack_high = 0;
    reg_ack_falls = 0;
    core_ack_falls = 0;
  endfunction
endclass

module swp_tb;
  swp_bench bench;
  real period_ns;
  real reg_phase_ns;
  int unsigned seed;

  logic clk;
  logic rst_n;
  logic [31:0] rx_a_data;
  logic [3:0] rx_a_valid;
  logic [3:0] rx_a_error;
  logic [31:0] rx_b_data;
  logic [3:0] rx_b_valid;
  logic [3:0] rx_b_error;
  wire [31:0] tx_a_data;
  wire [3:0] tx_a_valid;
  wire [31:0] tx_b_data;
  wire [3:0] tx_b_valid;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  wire reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire [31:0] time_corr;
  wire time_corr_valid;
  logic scan_en;
  logic scan_mode;
  logic [20:0] scan_in;
  wire [20:0] scan_out;
  logic mbist_mode;
  logic mbist_start;
  wire mbist_done;
  wire mbist_fail;

  swp_group dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_a_data(rx_a_data),
    .rx_a_valid(rx_a_valid),
    .rx_a_error(rx_a_error),
    .rx_b_data(rx_b_data),
    .rx_b_valid(rx_b_valid),
    .rx_b_error(rx_b_error),
    .tx_a_data(tx_a_data),
    .tx_a_valid(tx_a_valid),
    .tx_b_data(tx_b_data),
    .tx_b_valid(tx_b_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .time_corr(time_corr),
    .time_corr_valid(time_corr_valid),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // the bench object sees the pins only through these copies
  function automatic void sample_pins();
    bench.rst_n = rst_n;
    bench.reg_rst_n = reg_rst_n;
    bench.tx_a_data = tx_a_data;
    bench.tx_a_valid = tx_a_valid;
    bench.tx_b_data = tx_b_data;
    bench.tx_b_valid = tx_b_valid;
    bench.reg_ack = reg_ack;
    bench.reg_rdata = reg_rdata;
    bench.time_corr = time_corr;
    bench.time_corr_valid = time_corr_valid;
    bench.mbist_done = mbist_done;
    bench.mbist_fail = mbist_fail;
  endfunction

  function automatic void drive_pins();
    reg_req = bench.reg_req;
    reg_write = bench.reg_write;
    reg_addr = bench.reg_addr;
    reg_wdata = bench.reg_wdata;
    scan_en = bench.scan_en;
    scan_mode = bench.scan_mode;
    scan_in = bench.scan_in;
    mbist_mode = bench.mbist_mode;
    mbist_start = bench.mbist_start;
  endfunction

  // reg_clk starts at a phase taken from the seed, so runs differ in how the two clocks meet
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reg_phase_ns = 3.0 + real'((seed * 32'd7919 + 32'd1237) % 32'd3000) / 100.0;
    rst_n = 0;
    reg_rst_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    mbist_mode = 0;
    mbist_start = 0;
    rx_a_data = 0;
    rx_a_valid = 0;
    rx_a_error = 0;
    rx_b_data = 0;
    rx_b_valid = 0;
    rx_b_error = 0;
    bench = new();
    bench.reg_phase_ns = reg_phase_ns;
    bench.run();
  end

  initial begin
    clk = 0;
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    #0.001;
    #(reg_phase_ns);
    forever #20.0 reg_clk = ~reg_clk;
  end

  // outputs are stable at the falling edge; inputs set here are taken at the next rising edge
  always @(negedge clk) begin
    if (bench != null) begin
      sample_pins();
      bench.on_clock();
      rx_a_data = bench.rx_a_data;
      rx_a_valid = bench.rx_a_valid;
      rx_a_error = bench.rx_a_error;
      rx_b_data = bench.rx_b_data;
      rx_b_valid = bench.rx_b_valid;
      rx_b_error = bench.rx_b_error;
      #0.5;
      drive_pins();
    end
  end

  always @(negedge reg_clk) begin
    if (bench != null) begin
      sample_pins();
      bench.on_reg_clock();
      #1.0;
      drive_pins();
    end
  end

  // A reset pin's fall is judged 0.2 ns later, before the next rising clock edge. Verilator with --timing settles an
  // edge of a net derived from the pin only at its next wake-up, so the wait is split in two.
  longint rising_edges;

  always @(posedge clk) begin
    rising_edges++;
    if (bench != null) bench.clk_rise_ns = $realtime;
  end

  always @(posedge reg_clk) begin
    if (bench != null) bench.reg_rise_ns = $realtime;
  end

  task automatic reset_fall_check(bit core);
    longint edges;
    edges = rising_edges;
    #0.1;
    #0.1;
    sample_pins();
    if (rising_edges == edges) bench.reset_fell(core);
  endtask

  always @(negedge rst_n) begin
    if (bench != null && bench.resets_done > 0) reset_fall_check(1);
  end

  always @(negedge reg_rst_n) begin
    if (bench != null && bench.resets_done > 0) reset_fall_check(0);
  end

  always @(posedge reg_req) begin
    bench.request_rises++;
    bench.request_rise_ns = $realtime;
  end

  // resets asked for by the bench, with exact start and length
  initial begin
    int kind;
    real start_ns;
    forever begin
      @(negedge clk);
      if (bench != null && bench.reset_request) begin
        bench.reset_request = 0;
        kind = bench.reset_kind;
        if (bench.reset_after_request) begin
          while (bench.request_rises == bench.reset_rise_base) @(posedge reg_req or negedge clk);
          start_ns = bench.request_rise_ns;
          if (bench.reset_from_anchor) start_ns = bench.request_anchor_ns(bench.request_rise_ns);
          if (bench.reset_after_ack) begin
            @(posedge reg_ack);
            start_ns = $realtime;
          end
          if (start_ns + bench.reset_delay_ns > $realtime) #(start_ns + bench.reset_delay_ns - $realtime);
        end else begin
          #(bench.reset_delay_ns);
        end
        bench.reset_ack_high = reg_ack;
        if (kind != 1) rst_n = 0;
        if (kind != 0) begin
          reg_rst_n = 0;
          if (!bench.reset_holds_request) reg_req = 0;
        end
        bench.rst_n = rst_n;
        bench.reg_rst_n = reg_rst_n;
        bench.reset_asserted(kind);
        if (bench.trace_slice >= 0 || bench.trace_register) $display("trace reset kind %0d from cycle %0d", kind, bench.cyc);
        #(bench.reset_length_ns);
        rst_n = 1;
        reg_rst_n = 1;
        bench.rst_n = 1;
        bench.reg_rst_n = 1;
        bench.reset_released(kind);
        if (bench.trace_slice >= 0 || bench.trace_register) $display("trace reset kind %0d released in cycle %0d", kind, bench.cyc);
      end
    end
  end
endmodule
