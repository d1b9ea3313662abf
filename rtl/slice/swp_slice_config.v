module swp_slice_config (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [11:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg         cfg_ack,
  output reg  [31:0] cfg_rdata,
  output reg         control_enable,
  output wire [39:0] vl_prefix,
  output reg  [15:0] tick_divider,
  output wire        police_load,
  output wire [25:0] police_value,
  input  wire [25:0] police_time,
  output reg  [23:0] sync_period,
  output wire        period_load,
  output wire [23:0] period_value,
  input  wire [23:0] sync_phase,
  output reg  [23:0] tt_offset,
  output reg  [23:0] tt_length,
  output reg  [31:0] max_delay,
  input  wire [7:0]  event_increment,
  output reg         param_request,
  output reg         param_write,
  output reg  [7:0]  param_index,
  output reg  [31:0] param_data,
  input  wire        param_grant,
  input  wire        param_return,
  input  wire [31:0] param_word,
  output reg         state_request,
  output reg  [7:0]  state_index,
  input  wire        state_grant,
  input  wire        state_return,
  input  wire [63:0] state_word
);

  localparam [11:0] ADDRESS_CONTROL      = 12'h000;
  localparam [11:0] ADDRESS_PREFIX_LOW   = 12'h001;
  localparam [11:0] ADDRESS_PREFIX_HIGH  = 12'h002;
  localparam [11:0] ADDRESS_TICK_DIV     = 12'h003;
  localparam [11:0] ADDRESS_POLICE_TIME  = 12'h004;
  localparam [11:0] ADDRESS_SYNC_PERIOD  = 12'h005;
  localparam [11:0] ADDRESS_SYNC_PHASE   = 12'h006;
  localparam [11:0] ADDRESS_TT_OFFSET    = 12'h007;
  localparam [11:0] ADDRESS_TT_LENGTH    = 12'h008;
  localparam [11:0] ADDRESS_MAX_DELAY    = 12'h009;

  reg        request_q;
  reg        write_q;
  reg [11:0] address_q;
  reg [31:0] data_q;
  reg [31:0] prefix_low_q;
  reg [7:0]  prefix_high_q;
  reg        state_high_q;
  reg        param_wait_q;
  reg        state_wait_q;

  wire [31:0] count [0:7];

  // input registers, held from the request pulse on
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q   <= 1'b0;
      address_q <= 12'd0;
      data_q    <= 32'd0;
    end else begin
      request_q <= cfg_req;
      if (cfg_req) begin
        write_q   <= cfg_write;
        address_q <= cfg_addr;
        data_q    <= cfg_wdata;
      end
    end
  end

  wire param_access    = (address_q[11:8] == 4'h1);
  wire state_access    = (address_q[11:8] == 4'h2) | (address_q[11:8] == 4'h3);
  wire counter_access  = (address_q[11:3] == 9'h002);
  wire register_write  = request_q & write_q & ~param_access & ~state_access;
  wire immediate       = request_q & ~param_access & ~(state_access & ~write_q);

  // slice registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      prefix_low_q   <= 32'd0;
      prefix_high_q  <= 8'd0;
      tick_divider   <= 16'd0;
      sync_period    <= 24'd0;
      tt_offset      <= 24'd0;
      tt_length      <= 24'd0;
      max_delay      <= 32'd0;
    end else if (register_write) begin
      case (address_q)
        ADDRESS_CONTROL:     control_enable <= data_q[0];
        ADDRESS_PREFIX_LOW:  prefix_low_q   <= data_q;
        ADDRESS_PREFIX_HIGH: prefix_high_q  <= data_q[7:0];
        ADDRESS_TICK_DIV:    tick_divider   <= data_q[15:0];
        ADDRESS_SYNC_PERIOD: sync_period    <= data_q[23:0];
        ADDRESS_TT_OFFSET:   tt_offset      <= data_q[23:0];
        ADDRESS_TT_LENGTH:   tt_length      <= data_q[23:0];
        ADDRESS_MAX_DELAY:   max_delay      <= data_q;
        default: ;
      endcase
    end
  end

  assign vl_prefix    = {prefix_high_q, prefix_low_q};
  assign police_load  = register_write & (address_q == ADDRESS_POLICE_TIME);
  assign police_value = data_q[25:0];
  assign period_value = data_q[23:0];
  assign period_load  = register_write & (address_q == ADDRESS_SYNC_PERIOD) & (period_value != sync_period);

  // event counters
  genvar counter;
  generate
    for (counter = 0; counter < 8; counter = counter + 1) begin : event_counters
      swp_event_counter u_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (event_increment[counter]),
        .load      (register_write & counter_access & (address_q[2:0] == counter)),
        .value     (data_q),
        .count     (count[counter])
      );
    end
  endgenerate

  // table accesses wait for their port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_request <= 1'b0;
      param_write   <= 1'b0;
      param_index   <= 8'd0;
      param_data    <= 32'd0;
      param_wait_q  <= 1'b0;
      state_request <= 1'b0;
      state_index   <= 8'd0;
      state_high_q  <= 1'b0;
      state_wait_q  <= 1'b0;
    end else begin
      if (request_q & param_access) begin
        param_request <= 1'b1;
        param_write   <= write_q;
        param_index   <= address_q[7:0];
        param_data    <= data_q;
      end else if (param_grant) begin
        param_request <= 1'b0;
      end
      if (param_grant & ~param_write)
        param_wait_q <= 1'b1;
      else if (param_return)
        param_wait_q <= 1'b0;
      if (request_q & state_access & ~write_q) begin
        state_request <= 1'b1;
        state_index   <= address_q[7:0];
        state_high_q  <= address_q[8];
      end else if (state_grant) begin
        state_request <= 1'b0;
      end
      if (state_grant)
        state_wait_q <= 1'b1;
      else if (state_return)
        state_wait_q <= 1'b0;
    end
  end

  // read data and acknowledge
  reg [31:0] register_data;

  always @* begin
    case (address_q)
      ADDRESS_CONTROL:     register_data = {31'd0, control_enable};
      ADDRESS_PREFIX_LOW:  register_data = prefix_low_q;
      ADDRESS_PREFIX_HIGH: register_data = {24'd0, prefix_high_q};
      ADDRESS_TICK_DIV:    register_data = {16'd0, tick_divider};
      ADDRESS_POLICE_TIME: register_data = {6'd0, police_time};
      ADDRESS_SYNC_PERIOD: register_data = {8'd0, sync_period};
      ADDRESS_SYNC_PHASE:  register_data = {8'd0, sync_phase};
      ADDRESS_TT_OFFSET:   register_data = {8'd0, tt_offset};
      ADDRESS_TT_LENGTH:   register_data = {8'd0, tt_length};
      ADDRESS_MAX_DELAY:   register_data = max_delay;
      default:             register_data = counter_access ? count[address_q[2:0]] : 32'd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= immediate | (param_grant & param_write) | (param_wait_q & param_return) | (state_wait_q & state_return);
      if (immediate)
        cfg_rdata <= write_q ? 32'd0 : register_data;
      else if (param_wait_q & param_return)
        cfg_rdata <= param_word;
      else if (state_wait_q & state_return)
        cfg_rdata <= state_high_q ? state_word[63:32] : state_word[31:0];
      else if (param_grant & param_write)
        cfg_rdata <= 32'd0;
    end
  end

endmodule
