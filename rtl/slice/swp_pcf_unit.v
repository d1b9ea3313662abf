module swp_pcf_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start_a,
  input  wire [7:0]  master_a,
  input  wire [31:0] clock_ns_a,
  input  wire [39:0] phase_a,
  input  wire        start_b,
  input  wire [7:0]  master_b,
  input  wire [31:0] clock_ns_b,
  input  wire [39:0] phase_b,
  input  wire [31:0] max_delay,
  input  wire [23:0] sync_period,
  output reg         pcf_valid,
  output reg  [7:0]  pcf_master,
  output reg  [39:0] pcf_time
);

  localparam [2:0] STEP_IDLE       = 3'd0;
  localparam [2:0] STEP_SCALE      = 3'd1;
  localparam [2:0] STEP_PRODUCT    = 3'd2;
  localparam [2:0] STEP_DIFFERENCE = 3'd3;
  localparam [2:0] STEP_SUM        = 3'd4;
  localparam [2:0] STEP_MAGNITUDE  = 3'd5;
  localparam [2:0] STEP_REDUCE     = 3'd6;
  localparam [2:0] STEP_RESULT     = 3'd7;

  reg [2:0]  step_q;
  reg        plane_q;
  reg        pending_a_q;
  reg        pending_b_q;
  reg [7:0]  master_a_q;
  reg [31:0] clock_ns_a_q;
  reg [39:0] phase_a_q;
  reg [7:0]  master_b_q;
  reg [31:0] clock_ns_b_q;
  reg [39:0] phase_b_q;
  reg [47:0] value_q;
  reg        negative_q;
  reg [31:0] dividend_q;
  reg [24:0] remainder_q;
  reg [4:0]  round_q;

  wire [7:0]  master   = plane_q ? master_b_q : master_a_q;
  wire [31:0] clock_ns = plane_q ? clock_ns_b_q : clock_ns_a_q;
  wire [39:0] phase    = plane_q ? phase_b_q : phase_a_q;

  // The transparent clock in cycles with a 16-bit fraction is ns * 8738, and 8738 = 2 * 17 * 257.
  wire [47:0] scaled     = {12'd0, clock_ns, 4'd0} + {16'd0, clock_ns};
  wire [47:0] product    = {value_q[38:0], 9'd0} + {value_q[46:0], 1'b0};
  wire [47:0] difference = {8'd0, phase} - value_q;
  wire [47:0] permanence = value_q + {16'd0, max_delay};
  wire [31:0] whole      = value_q[47:16];
  wire [31:0] magnitude  = whole[31] ? (32'd0 - whole) : whole;
  wire [24:0] trial      = {remainder_q[23:0], dividend_q[31]};
  wire [24:0] reduced    = trial - {1'b0, sync_period};
  wire        trial_fits = ~reduced[24];
  wire [23:0] complement = sync_period - remainder_q[23:0];
  wire [23:0] residue    = (negative_q & (remainder_q != 25'd0)) ? complement : remainder_q[23:0];
  wire        finish     = (step_q == STEP_RESULT);

  // One slot per plane, taken from the front end before its next frame can reach the captured bytes.
  // A slot is read in place until its result has left. At 38 cycles a result the unit keeps up with
  // sync frames on both planes at line rate.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_a_q  <= 1'b0;
      pending_b_q  <= 1'b0;
      master_a_q   <= 8'd0;
      clock_ns_a_q <= 32'd0;
      phase_a_q    <= 40'd0;
      master_b_q   <= 8'd0;
      clock_ns_b_q <= 32'd0;
      phase_b_q    <= 40'd0;
    end else begin
      if (start_a & ~pending_a_q) begin
        pending_a_q  <= 1'b1;
        master_a_q   <= master_a;
        clock_ns_a_q <= clock_ns_a;
        phase_a_q    <= phase_a;
      end else if (finish & ~plane_q) begin
        pending_a_q <= 1'b0;
      end
      if (start_b & ~pending_b_q) begin
        pending_b_q  <= 1'b1;
        master_b_q   <= master_b;
        clock_ns_b_q <= clock_ns_b;
        phase_b_q    <= phase_b;
      end else if (finish & plane_q) begin
        pending_b_q <= 1'b0;
      end
    end
  end

  // A sequential remainder keeps any transparent clock value exact. The whole part of the sum is
  // below 2^31 in magnitude, so 31 rounds cover it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q      <= STEP_IDLE;
      plane_q     <= 1'b0;
      value_q     <= 48'd0;
      negative_q  <= 1'b0;
      dividend_q  <= 32'd0;
      remainder_q <= 25'd0;
      round_q     <= 5'd0;
      pcf_valid   <= 1'b0;
      pcf_master  <= 8'd0;
      pcf_time    <= 40'd0;
    end else begin
      pcf_valid <= 1'b0;
      case (step_q)
        STEP_IDLE: begin
          if (pending_a_q | pending_b_q) begin
            plane_q <= ~pending_a_q;
            step_q  <= STEP_SCALE;
          end
        end
        STEP_SCALE: begin
          value_q <= scaled;
          step_q  <= STEP_PRODUCT;
        end
        STEP_PRODUCT: begin
          value_q <= product;
          step_q  <= STEP_DIFFERENCE;
        end
        STEP_DIFFERENCE: begin
          value_q <= difference;
          step_q  <= STEP_SUM;
        end
        STEP_SUM: begin
          value_q <= permanence;
          step_q  <= STEP_MAGNITUDE;
        end
        STEP_MAGNITUDE: begin
          negative_q  <= whole[31];
          dividend_q  <= {magnitude[30:0], 1'b0};
          remainder_q <= 25'd0;
          round_q     <= 5'd30;
          step_q      <= STEP_REDUCE;
        end
        STEP_REDUCE: begin
          remainder_q <= trial_fits ? reduced : trial;
          dividend_q  <= {dividend_q[30:0], 1'b0};
          round_q     <= round_q - 5'd1;
          if (round_q == 5'd0)
            step_q <= STEP_RESULT;
        end
        default: begin
          pcf_valid  <= 1'b1;
          pcf_master <= master;
          if (sync_period == 24'd0)
            pcf_time <= value_q[39:0];
          else
            pcf_time <= {residue, value_q[15:0]};
          step_q <= STEP_IDLE;
        end
      endcase
    end
  end

endmodule
