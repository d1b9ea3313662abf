module swp_param_lookup (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        init_active,
  input  wire [7:0]  init_index,
  input  wire        request_a,
  input  wire [7:0]  index_a,
  output wire        grant_a,
  output wire        return_a,
  input  wire        request_b,
  input  wire [7:0]  index_b,
  output wire        grant_b,
  output wire        return_b,
  input  wire        config_request,
  input  wire        config_write,
  input  wire [7:0]  config_index,
  input  wire [31:0] config_data,
  output wire        config_grant,
  output wire        config_return,
  output wire [31:0] word,
  output reg         ram_enable,
  output reg         ram_write,
  output reg  [7:0]  ram_address,
  output reg  [31:0] ram_write_data,
  input  wire [31:0] ram_read_data
);

  localparam [1:0] TAG_NONE   = 2'd0;
  localparam [1:0] TAG_A      = 2'd1;
  localparam [1:0] TAG_B      = 2'd2;
  localparam [1:0] TAG_CONFIG = 2'd3;

  reg [1:0]  port_tag_q;
  reg [1:0]  data_tag_q;
  reg [1:0]  word_tag_q;
  reg [31:0] word_q;

  // the pass after reset, then lookups, then register accesses
  wire select_a      = ~init_active & request_a;
  wire select_b      = ~init_active & ~request_a & request_b;
  wire select_config = ~init_active & ~request_a & ~request_b & config_request;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable     <= 1'b0;
      ram_write      <= 1'b0;
      ram_address    <= 8'd0;
      ram_write_data <= 32'd0;
      port_tag_q     <= TAG_NONE;
    end else begin
      ram_enable <= init_active | select_a | select_b | select_config;
      ram_write  <= init_active | (select_config & config_write);
      if (init_active)
        ram_address <= init_index;
      else if (select_a)
        ram_address <= index_a;
      else if (select_b)
        ram_address <= index_b;
      else if (select_config)
        ram_address <= config_index;
      if (init_active)
        ram_write_data <= 32'd0;
      else if (select_config)
        ram_write_data <= config_data;
      if (select_a)
        port_tag_q <= TAG_A;
      else if (select_b)
        port_tag_q <= TAG_B;
      else if (select_config & ~config_write)
        port_tag_q <= TAG_CONFIG;
      else
        port_tag_q <= TAG_NONE;
    end
  end

  // macro output captured with no logic in front
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_tag_q <= TAG_NONE;
      word_tag_q <= TAG_NONE;
      word_q     <= 32'd0;
    end else begin
      data_tag_q <= port_tag_q;
      word_tag_q <= data_tag_q;
      if (data_tag_q != TAG_NONE)
        word_q <= ram_read_data;
    end
  end

  assign grant_a       = select_a;
  assign grant_b       = select_b;
  assign config_grant  = select_config;
  assign return_a      = (word_tag_q == TAG_A);
  assign return_b      = (word_tag_q == TAG_B);
  assign config_return = (word_tag_q == TAG_CONFIG);
  assign word          = word_q;

endmodule
