module swp_egress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  deq_ready,
  input  wire [10:0] deq_len_be,
  input  wire [10:0] deq_len_rc,
  output reg         deq_req,
  output reg  [1:0]  deq_class,
  input  wire [23:0] phase,
  input  wire [23:0] sync_period,
  input  wire [23:0] tt_offset,
  input  wire [23:0] tt_length,
  input  wire        last_received,
  input  wire [11:0] backlog
);

  localparam [1:0]  CLASS_BE = 2'd0;
  localparam [1:0]  CLASS_RC = 2'd1;
  localparam [1:0]  CLASS_TT = 2'd2;
  // 40 cycles of gap and read latency, and 4 more because the window distance lags the phase by 3 cycles
  localparam [13:0] GUARD_CYCLES = 14'd44;
  localparam [3:0]  SETTLE_CYCLES = 4'd8;

  reg [2:0]  ready_q;
  reg [2:0]  ready_aligned_q;
  reg [10:0] length_be_q;
  reg [10:0] length_rc_q;
  reg [24:0] difference_q;
  reg [23:0] distance_q;
  reg [23:0] until_q;
  reg        open_q;
  reg [23:0] until_open_q;
  reg [13:0] need_be_q;
  reg [13:0] need_rc_q;
  reg        outstanding_q;
  reg [3:0]  settle_q;

  // input registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q         <= 3'd0;
      ready_aligned_q <= 3'd0;
      length_be_q     <= 11'd0;
      length_rc_q     <= 11'd0;
    end else begin
      ready_q         <= deq_ready;
      ready_aligned_q <= ready_q;
      length_be_q     <= deq_len_be;
      length_rc_q     <= deq_len_rc;
    end
  end

  // window: distance from the opening and time until it next opens, mod the period
  wire        difference_negative = difference_q[24];
  wire        difference_positive = ~difference_q[24] & (difference_q != 25'd0);
  wire [23:0] distance_wrapped = difference_q[23:0] + sync_period;
  wire [23:0] until_wrapped = sync_period - difference_q[23:0];
  wire [23:0] until_direct = 24'd0 - difference_q[23:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_q <= 25'd0;
      distance_q   <= 24'd0;
      until_q      <= 24'd0;
      open_q       <= 1'b0;
      until_open_q <= 24'd0;
    end else begin
      difference_q <= {1'b0, phase} - {1'b0, tt_offset};
      distance_q   <= difference_negative ? distance_wrapped : difference_q[23:0];
      until_q      <= difference_positive ? until_wrapped : until_direct;
      open_q       <= (tt_length != 24'd0) & (distance_q < tt_length);
      until_open_q <= until_q;
    end
  end

  // guard rule, counted from when the transmitter is free
  // The ready bits are delayed a cycle so that they meet the sums of their lengths.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_be_q <= 14'd0;
      need_rc_q <= 14'd0;
    end else begin
      need_be_q <= {3'd0, length_be_q} + {6'd0, length_be_q[10:3]} + {2'd0, backlog} + GUARD_CYCLES;
      need_rc_q <= {3'd0, length_rc_q} + {6'd0, length_rc_q[10:3]} + {2'd0, backlog} + GUARD_CYCLES;
    end
  end

  wire no_window = (tt_length == 24'd0);
  wire fit_be = no_window | ({10'd0, need_be_q} <= until_open_q);
  wire fit_rc = no_window | ({10'd0, need_rc_q} <= until_open_q);
  wire idle = (~outstanding_q | last_received) & (settle_q == 4'd0);
  wire start_tt = idle & open_q & ready_aligned_q[2];
  wire start_rc = idle & ~open_q & ready_aligned_q[1] & fit_rc;
  wire start_be = idle & ~open_q & ~(ready_aligned_q[1] & fit_rc) & ready_aligned_q[0] & fit_be;
  wire start = start_tt | start_rc | start_be;

  // one frame outstanding until its last byte is in and the queue state has settled
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_req       <= 1'b0;
      deq_class     <= CLASS_BE;
      outstanding_q <= 1'b0;
      settle_q      <= 4'd0;
    end else begin
      deq_req <= start;
      if (start_tt)
        deq_class <= CLASS_TT;
      else if (start_rc)
        deq_class <= CLASS_RC;
      else if (start_be)
        deq_class <= CLASS_BE;
      if (start)
        outstanding_q <= 1'b1;
      else if (last_received)
        outstanding_q <= 1'b0;
      if (start)
        settle_q <= SETTLE_CYCLES;
      else if (settle_q != 4'd0)
        settle_q <= settle_q - 4'd1;
    end
  end

endmodule
