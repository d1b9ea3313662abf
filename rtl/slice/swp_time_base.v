module swp_time_base (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] tick_divider,
  input  wire        police_load,
  input  wire [25:0] police_value,
  input  wire [23:0] sync_period,
  input  wire        period_load,
  input  wire [23:0] period_value,
  input  wire        pcf_corr_valid,
  input  wire [31:0] pcf_corr,
  output reg  [25:0] police_time,
  output wire [39:0] sync_phase
);

  reg [15:0] divider_q;
  reg [31:0] correction_q;
  reg [23:0] phase_integer_q;
  reg [15:0] phase_fraction_q;

  // policing counter
  wire tick = (divider_q >= tick_divider);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_q   <= 16'd0;
      police_time <= 26'd0;
    end else if (police_load) begin
      divider_q   <= 16'd0;
      police_time <= police_value;
    end else begin
      divider_q   <= tick ? 16'd0 : divider_q + 16'd1;
      police_time <= police_time + {25'd0, tick};
    end
  end

  // correction input register, zero when no correction is offered
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      correction_q <= 32'd0;
    else
      correction_q <= pcf_corr_valid ? pcf_corr : 32'd0;
  end

  // negated period for the wrap, registered for timing
  // It is loaded with the written value in the write's own cycle, so the period
  // it subtracts never lags the register.
  reg [25:0] period_negated_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      period_negated_q <= 26'd0;
    else
      period_negated_q <= 26'd0 - {2'b00, period_load ? period_value : sync_period};
  end

  // synchronised phase
  // The sum and its two wrapped forms are carry-save trees over the whole 42-bit word, each
  // ending in a single carry chain.
  wire [41:0] phase_word      = {2'b00, phase_integer_q, phase_fraction_q};
  wire [41:0] correction_word = {{10{correction_q[31]}}, correction_q};
  wire [41:0] one_word        = 42'h10000;
  wire [41:0] period_word     = {2'b00, sync_period, 16'd0};
  wire [41:0] negated_word    = {period_negated_q, 16'd0};
  wire [41:0] step_sum        = phase_word ^ correction_word ^ one_word;
  wire [41:0] step_carry      = {(phase_word[40:0] & correction_word[40:0]) | (phase_word[40:0] & one_word[40:0]) | (correction_word[40:0] & one_word[40:0]), 1'b0};
  wire [41:0] below_sum       = step_sum ^ step_carry ^ period_word;
  wire [41:0] below_carry     = {(step_sum[40:0] & step_carry[40:0]) | (step_sum[40:0] & period_word[40:0]) | (step_carry[40:0] & period_word[40:0]), 1'b0};
  wire [41:0] above_sum       = step_sum ^ step_carry ^ negated_word;
  wire [41:0] above_carry     = {(step_sum[40:0] & step_carry[40:0]) | (step_sum[40:0] & negated_word[40:0]) | (step_carry[40:0] & negated_word[40:0]), 1'b0};
  wire [41:0] phase_sum       = step_sum + step_carry;
  wire [41:0] phase_below     = below_sum + below_carry;
  wire [41:0] phase_above     = above_sum + above_carry;
  reg  [39:0] phase_next;

  always @* begin
    if (phase_sum[41])
      phase_next = phase_below[39:0];
    else if (~phase_above[41])
      phase_next = phase_above[39:0];
    else
      phase_next = phase_sum[39:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_integer_q  <= 24'd0;
      phase_fraction_q <= 16'd0;
    end else if (period_load || sync_period == 24'd0) begin
      phase_integer_q  <= 24'd0;
      phase_fraction_q <= 16'd0;
    end else begin
      phase_integer_q  <= phase_next[39:16];
      phase_fraction_q <= phase_next[15:0];
    end
  end

  assign sync_phase = {phase_integer_q, phase_fraction_q};

endmodule
