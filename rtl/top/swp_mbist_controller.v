module swp_mbist_controller (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        mbist_mode,
  input  wire        mbist_start,
  input  wire [3:0]  slice_done,
  input  wire [7:0]  slice_fail,
  input  wire        fabric_done,
  input  wire [9:0]  fabric_fail,
  output wire        engine_start,
  output wire        mbist_done,
  output wire        mbist_fail,
  output wire [17:0] fail_macro
);

  reg       start;
  reg [3:0] slice_done_in;
  reg [7:0] slice_fail_in;
  reg       done;
  reg       fail;
  wire      all_done;

  // slice boundary registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_done_in <= 4'b0000;
      slice_fail_in <= 8'd0;
    end else begin
      slice_done_in <= slice_done;
      slice_fail_in <= slice_fail;
    end
  end

  assign all_done = (&slice_done_in) & fabric_done;
  assign fail_macro = {slice_fail_in, fabric_fail};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      start <= mbist_mode & mbist_start;
      done <= mbist_mode & all_done;
      fail <= mbist_mode & all_done & (|fail_macro);
    end
  end

  assign engine_start = start;
  assign mbist_done = done;
  assign mbist_fail = fail;

endmodule
