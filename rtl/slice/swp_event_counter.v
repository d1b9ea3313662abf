module swp_event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        increment,
  input  wire        load,
  input  wire [31:0] value,
  output reg  [31:0] count
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= 32'd0;
    else if (load)
      count <= value;
    else if (increment)
      count <= count + 32'd1;
  end

endmodule
