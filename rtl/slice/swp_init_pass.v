module swp_init_pass (
  input  wire       clk,
  input  wire       rst_n,
  output wire       active,
  output reg  [7:0] index,
  output reg        done
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 8'd0;
      done  <= 1'b0;
    end else if (!done) begin
      index <= index + 8'd1;
      if (index == 8'd255)
        done <= 1'b1;
    end
  end

  assign active = ~done;

endmodule
