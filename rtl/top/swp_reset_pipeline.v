module swp_reset_pipeline (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       reg_clk,
  input  wire       reg_rst_n,
  input  wire       scan_mode,
  output wire [3:0] slice_rst_n,
  output wire       fabric_rst_n,
  output wire       control_rst_n,
  output wire       bridge_clk_rst_n,
  output wire       bridge_reg_rst_n
);

  wire       core_rst_n;
  wire       bridge_clk_source_n;
  wire       bridge_reg_source_n;
  reg        common_stage;
  reg  [3:0] slice_stage;
  reg        fabric_stage;
  reg        control_stage;

  swp_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // two stages, the second one per partition, so all partitions leave reset together
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      common_stage <= 1'b0;
      slice_stage <= 4'b0000;
      fabric_stage <= 1'b0;
      control_stage <= 1'b0;
    end else begin
      common_stage <= 1'b1;
      slice_stage <= {4{common_stage}};
      fabric_stage <= common_stage;
      control_stage <= common_stage;
    end
  end

  // the pipeline flops are scan cells, so scan mode takes the pin as the synchronisers do
  assign slice_rst_n = scan_mode ? {4{rst_n}} : slice_stage;
  assign fabric_rst_n = scan_mode ? rst_n : fabric_stage;
  assign control_rst_n = scan_mode ? rst_n : control_stage;

  // The clk half is held by rst_n alone and released after the control units.
  // Clearing it from reg_rst_n would change the words that the configuration
  // master is reading at any point of a clk cycle.
  assign bridge_clk_source_n = control_rst_n;
  assign bridge_reg_source_n = rst_n & reg_rst_n;

  swp_reset_sync u_bridge_clk_sync (
    .clk       (clk),
    .rst_n     (bridge_clk_source_n),
    .scan_mode (scan_mode),
    .rst_n_out (bridge_clk_rst_n)
  );

  swp_reset_sync u_bridge_reg_sync (
    .clk       (reg_clk),
    .rst_n     (bridge_reg_source_n),
    .scan_mode (scan_mode),
    .rst_n_out (bridge_reg_rst_n)
  );

endmodule
