`timescale 1ns/10ps

module swp_group_netsim_tb;

  localparam CHAINS = 21;

  reg         clk = 1'b0;
  reg         reg_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         reg_rst_n = 1'b0;
  reg  [31:0] rx_a_data = 32'd0;
  reg  [3:0]  rx_a_valid = 4'd0;
  reg  [3:0]  rx_a_error = 4'd0;
  reg  [31:0] rx_b_data = 32'd0;
  reg  [3:0]  rx_b_valid = 4'd0;
  reg  [3:0]  rx_b_error = 4'd0;
  wire [31:0] tx_a_data;
  wire [3:0]  tx_a_valid;
  wire [31:0] tx_b_data;
  wire [3:0]  tx_b_valid;
  reg         reg_req = 1'b0;
  wire        reg_ack;
  reg         reg_write = 1'b0;
  reg  [15:0] reg_addr = 16'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire [31:0] reg_rdata;
  wire [31:0] time_corr;
  wire        time_corr_valid;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  wire [20:0] scan_out;
  reg         mbist_mode = 1'b0;
  reg         mbist_start = 1'b0;
  wire        mbist_done;
  wire        mbist_fail;

  reg  [CHAINS-1:0] scan_in_bits = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out_bits = scan_out;
  wire              shift_clock = clk;

  swp_group dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_a_data       (rx_a_data),
    .rx_a_valid      (rx_a_valid),
    .rx_a_error      (rx_a_error),
    .rx_b_data       (rx_b_data),
    .rx_b_valid      (rx_b_valid),
    .rx_b_error      (rx_b_error),
    .tx_a_data       (tx_a_data),
    .tx_a_valid      (tx_a_valid),
    .tx_b_data       (tx_b_data),
    .tx_b_valid      (tx_b_valid),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .time_corr       (time_corr),
    .time_corr_valid (time_corr_valid),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in_bits),
    .scan_out        (scan_out),
    .mbist_mode      (mbist_mode),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // clk 7.5 ns and reg_clk 40 ns, both 50 ns in shift
  real clk_half = 3.75;
  real reg_clk_half = 20.0;
  always #(clk_half) clk = ~clk;
  always #(reg_clk_half) reg_clk = ~reg_clk;

  // control outputs, which must be known once reset has acted
  wire [32:0] control = {tx_a_valid, tx_b_valid, reg_ack, time_corr_valid, mbist_done, mbist_fail, scan_out};
  wire [127:0] data = {tx_a_data, tx_b_data, reg_rdata, time_corr};

  function [8*16-1:0] control_name(input integer bit_index);
    if (bit_index >= 29)
      control_name = "tx_a_valid";
    else if (bit_index >= 25)
      control_name = "tx_b_valid";
    else if (bit_index == 24)
      control_name = "reg_ack";
    else if (bit_index == 23)
      control_name = "time_corr_valid";
    else if (bit_index == 22)
      control_name = "mbist_done";
    else if (bit_index == 21)
      control_name = "mbist_fail";
    else
      control_name = "scan_out";
  endfunction

  `include "scan_shift.vh"
  `include "control_watch.vh"

  // four-phase handshake on reg_clk
  task register_access(input write, input [15:0] address, input [31:0] value, output [31:0] answer);
    integer wait_cycles;
    begin
      @(negedge reg_clk);
      reg_write = write;
      reg_addr = address;
      reg_wdata = value;
      reg_req = 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < 500) begin
        @(negedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("NETSIM FAIL no reg_ack for address %h", address);
        $finish;
      end
      answer = reg_rdata;
      reg_req = 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < 500) begin
        @(negedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b0) begin
        $display("NETSIM FAIL reg_ack stays high for address %h", address);
        $finish;
      end
    end
  endtask

  task run_xcheck;
    reg [31:0] answer;
    begin
      repeat (8)
        @(negedge reg_clk);
      watch_start;
      @(negedge reg_clk);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (400)
        @(negedge clk);
      register_access(1'b0, 16'h0000, 32'd0, answer);
      if (answer !== 32'h53575001) begin
        $display("NETSIM FAIL ID read %h", answer);
        $finish;
      end
      register_access(1'b0, 16'h0002, 32'd0, answer);
      $display("STATUS read %h", answer);
      register_access(1'b1, 16'h4001, 32'h5a5a0102, answer);
      register_access(1'b0, 16'h4001, 32'd0, answer);
      if (answer !== 32'h5a5a0102) begin
        $display("NETSIM FAIL slice 3 VL_PREFIX_LO read %h after writing 5a5a0102", answer);
        $finish;
      end
      register_access(1'b0, 16'h1105, 32'd0, answer);
      $display("slice 0 PARAM[5] read %h", answer);
      repeat (50)
        @(negedge clk);
      watch_report("x check");
    end
  endtask

  function [8*24-1:0] macro_name(input integer index);
    case (index)
      8:  macro_name = "descriptors";
      9:  macro_name = "free list";
      default: macro_name = "";
    endcase
  endfunction

  task run_mbist;
    integer cycles;
    integer index;
    reg [31:0] status;
    reg [31:0] fail_macro;
    begin
      mbist_mode = 1'b1;
      repeat (8)
        @(negedge reg_clk);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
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
      register_access(1'b0, 16'h0002, 32'd0, status);
      register_access(1'b0, 16'h0003, 32'd0, fail_macro);
      for (index = 0; index < 18; index = index + 1) begin
        if (index < 8)
          $display("macro %2d, bank %0d: done %b, fail %b", index, index, status[1], fail_macro[index]);
        else if (index < 10)
          $display("macro %2d, %0s: done %b, fail %b", index, macro_name(index), status[1], fail_macro[index]);
        else
          $display("macro %2d, slice %0d %0s: done %b, fail %b", index, (index - 10) / 2,
                   index[0] ? "parameters" : "state", status[1], fail_macro[index]);
      end
      if (mbist_done !== 1'b1)
        $display("NETSIM FAIL mbist_done not high within 12000 cycles");
      else if (mbist_fail !== 1'b0 || status[2:1] !== 2'b01 || fail_macro[17:0] !== 18'd0)
        $display("NETSIM FAIL mbist_fail %b, STATUS %h, MBIST_FAIL %h after %0d cycles", mbist_fail, status,
                 fail_macro, cycles);
      else
        $display("NETSIM PASS mbist: 18 macros done and passed after %0d cycles", cycles);
    end
  endtask

  reg [8*16-1:0] test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("NETSIM FAIL no +test");
      $finish;
    end
    if (test == "scan") begin
      clk_half = 25.0;
      reg_clk_half = 25.0;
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
    #(2.0e6);
    $display("NETSIM FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
