`timescale 1ns/10ps

module swp_slice_netsim_tb;

  localparam CHAINS = 4;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         reg_rst_n = 1'b1;
  reg  [7:0]  rx_a_data = 8'd0;
  reg         rx_a_valid = 1'b0;
  reg         rx_a_error = 1'b0;
  reg  [7:0]  rx_b_data = 8'd0;
  reg         rx_b_valid = 1'b0;
  reg         rx_b_error = 1'b0;
  wire [7:0]  tx_a_data;
  wire        tx_a_valid;
  wire [7:0]  tx_b_data;
  wire        tx_b_valid;
  wire        fbw_a_valid;
  wire [7:0]  fbw_a_data;
  wire        fbw_a_first;
  wire        fbw_a_end;
  wire [1:0]  fbw_a_class;
  reg         fbw_a_refused = 1'b0;
  wire        fbw_b_valid;
  wire [7:0]  fbw_b_data;
  wire        fbw_b_first;
  wire        fbw_b_end;
  wire [1:0]  fbw_b_class;
  reg         fbw_b_refused = 1'b0;
  wire        dec_valid;
  wire        dec_plane;
  wire        dec_keep;
  wire [3:0]  dec_dest;
  wire [1:0]  dec_class;
  reg  [2:0]  deq_ready = 3'd0;
  reg  [10:0] deq_len_be = 11'd0;
  reg  [10:0] deq_len_rc = 11'd0;
  reg  [10:0] deq_len_tt = 11'd0;
  wire        deq_req;
  wire [1:0]  deq_class;
  reg         fbr_valid = 1'b0;
  reg  [7:0]  fbr_data = 8'd0;
  reg         fbr_last = 1'b0;
  wire        fbr_ready;
  wire        pcf_valid;
  wire [7:0]  pcf_master;
  wire [39:0] pcf_time;
  reg         pcf_corr_valid = 1'b0;
  reg  [31:0] pcf_corr = 32'd0;
  reg         cfg_req = 1'b0;
  reg         cfg_write = 1'b0;
  reg  [11:0] cfg_addr = 12'd0;
  reg  [31:0] cfg_wdata = 32'd0;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  wire [3:0]  scan_out;
  reg         mbist_mode = 1'b0;
  reg         mbist_start = 1'b0;
  wire        mbist_done;
  wire [1:0]  mbist_fail;

  reg  [CHAINS-1:0] scan_in_bits = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out_bits = scan_out;
  wire              shift_clock = clk;

  swp_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_a_data      (rx_a_data),
    .rx_a_valid     (rx_a_valid),
    .rx_a_error     (rx_a_error),
    .rx_b_data      (rx_b_data),
    .rx_b_valid     (rx_b_valid),
    .rx_b_error     (rx_b_error),
    .tx_a_data      (tx_a_data),
    .tx_a_valid     (tx_a_valid),
    .tx_b_data      (tx_b_data),
    .tx_b_valid     (tx_b_valid),
    .fbw_a_valid    (fbw_a_valid),
    .fbw_a_data     (fbw_a_data),
    .fbw_a_first    (fbw_a_first),
    .fbw_a_end      (fbw_a_end),
    .fbw_a_class    (fbw_a_class),
    .fbw_a_refused  (fbw_a_refused),
    .fbw_b_valid    (fbw_b_valid),
    .fbw_b_data     (fbw_b_data),
    .fbw_b_first    (fbw_b_first),
    .fbw_b_end      (fbw_b_end),
    .fbw_b_class    (fbw_b_class),
    .fbw_b_refused  (fbw_b_refused),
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
    .scan_in        (scan_in_bits),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // clk: 7.5 ns, or 50 ns in shift
  real clk_half = 3.75;
  always #(clk_half) clk = ~clk;

  // control outputs, which must be known once reset has acted
  wire [19:0] control = {tx_a_valid, tx_b_valid, fbw_a_valid, fbw_a_first, fbw_a_end, fbw_b_valid,
                         fbw_b_first, fbw_b_end, dec_valid, deq_req, fbr_ready, pcf_valid, cfg_ack,
                         mbist_done, mbist_fail, scan_out};
  wire [125:0] data = {tx_a_data, tx_b_data, fbw_a_data, fbw_a_class, fbw_b_data, fbw_b_class, dec_plane,
                       dec_keep, dec_dest, dec_class, deq_class, pcf_master, pcf_time, cfg_rdata};

  function [8*16-1:0] control_name(input integer bit_index);
    case (bit_index)
      19: control_name = "tx_a_valid";
      18: control_name = "tx_b_valid";
      17: control_name = "fbw_a_valid";
      16: control_name = "fbw_a_first";
      15: control_name = "fbw_a_end";
      14: control_name = "fbw_b_valid";
      13: control_name = "fbw_b_first";
      12: control_name = "fbw_b_end";
      11: control_name = "dec_valid";
      10: control_name = "deq_req";
      9:  control_name = "fbr_ready";
      8:  control_name = "pcf_valid";
      7:  control_name = "cfg_ack";
      6:  control_name = "mbist_done";
      5:  control_name = "mbist_fail[1]";
      4:  control_name = "mbist_fail[0]";
      default: control_name = "scan_out";
    endcase
  endfunction

  `include "scan_shift.vh"
  `include "control_watch.vh"

  task configure(input write, input [11:0] address, input [31:0] value, output [31:0] answer);
    integer wait_cycles;
    begin
      @(negedge clk);
      cfg_req = 1'b1;
      cfg_write = write;
      cfg_addr = address;
      cfg_wdata = value;
      @(negedge clk);
      cfg_req = 1'b0;
      wait_cycles = 0;
      while (cfg_ack !== 1'b1 && wait_cycles < 2000) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      if (cfg_ack !== 1'b1) begin
        $display("NETSIM FAIL no cfg_ack for address %h", address);
        $finish;
      end
      answer = cfg_rdata;
    end
  endtask

  task run_xcheck;
    reg [31:0] answer;
    begin
      repeat (30)
        @(negedge clk);
      watch_start;
      repeat (3)
        @(negedge clk);
      rst_n = 1'b1;
      repeat (400)
        @(negedge clk);
      configure(1'b0, 12'h000, 32'd0, answer);
      $display("CONTROL read %h", answer);
      configure(1'b1, 12'h001, 32'h5a5a0102, answer);
      configure(1'b0, 12'h001, 32'd0, answer);
      if (answer !== 32'h5a5a0102) begin
        $display("NETSIM FAIL VL_PREFIX_LO read %h after writing 5a5a0102", answer);
        $finish;
      end
      configure(1'b0, 12'h105, 32'd0, answer);
      $display("PARAM[5] read %h", answer);
      configure(1'b0, 12'h205, 32'd0, answer);
      $display("STATE_LO[5] read %h", answer);
      repeat (50)
        @(negedge clk);
      watch_report("x check");
    end
  endtask

  task run_mbist;
    integer cycles;
    begin
      mbist_mode = 1'b1;
      repeat (30)
        @(negedge clk);
      rst_n = 1'b1;
      repeat (300)
        @(negedge clk);
      if (mbist_done !== 1'b0) begin
        $display("NETSIM FAIL mbist_done is %b before mbist_start", mbist_done);
        $finish;
      end
      mbist_start = 1'b1;
      cycles = 0;
      while (mbist_done !== 1'b1 && cycles < 12000) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      repeat (4)
        @(negedge clk);
      $display("state macro (u_state_ram): done %b, fail %b", mbist_done, mbist_fail[0]);
      $display("parameter macro (u_param_ram): done %b, fail %b", mbist_done, mbist_fail[1]);
      if (mbist_done !== 1'b1)
        $display("NETSIM FAIL mbist_done not high within 12000 cycles");
      else if (mbist_fail !== 2'b00)
        $display("NETSIM FAIL mbist_fail %b after %0d cycles", mbist_fail, cycles);
      else
        $display("NETSIM PASS mbist: both macros done and passed after %0d cycles", cycles);
    end
  endtask

  reg [8*16-1:0] test;
  real timeout_ns;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("NETSIM FAIL no +test");
      $finish;
    end
    if (test == "scan") begin
      clk_half = 25.0;
      run_scan_shift;
    end else if (test == "xcheck") begin
      run_xcheck;
    end else if (test == "mbist") begin
      run_mbist;
    end else begin
      $display("NETSIM FAIL unknown test %0s", test);
    end
    $finish;
  end

  // watchdog
  initial begin
    timeout_ns = 2.0e6;
    #(timeout_ns);
    $display("NETSIM FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
