module swp_register_bridge (
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  output wire        reg_ack,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire [31:0] reg_rdata,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        access_ready,
  output wire        access_start,
  output wire        access_write,
  output wire [15:0] access_address,
  output wire [31:0] access_write_data,
  input  wire        access_done,
  input  wire [31:0] access_read_data
);

  reg         request_level;
  reg         ack_out;
  reg         held_write;
  reg  [15:0] held_address;
  reg  [31:0] held_write_data;
  reg  [31:0] read_data_out;
  wire        ack_returned;
  wire        request_begin;
  wire        request_end;

  reg         busy;
  reg         abandoned;
  reg         ack_level;
  reg         start;
  reg         captured_write;
  reg  [15:0] captured_address;
  reg  [31:0] captured_write_data;
  wire        request_seen;
  wire        access_begin;

  // reg_clk half
  swp_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_returned)
  );

  assign request_begin = reg_req & ~request_level & ~ack_out & ~ack_returned;
  assign request_end = request_level & ack_returned;

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      ack_out <= 1'b0;
      read_data_out <= 32'd0;
    end else begin
      if (request_begin) begin
        request_level <= 1'b1;
      end
      if (request_end) begin
        request_level <= 1'b0;
        read_data_out <= access_read_data;
      end
      if (request_end) begin
        ack_out <= 1'b1;
      end else if (!reg_req) begin
        ack_out <= 1'b0;
      end
    end
  end

  // The held words have no reset. The clk half may be capturing them when
  // reg_rst_n is asserted, and they change only when a request begins.
  always @(posedge reg_clk) begin
    if (request_begin) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  assign reg_ack = ack_out;
  assign reg_rdata = read_data_out;

  // clk half
  swp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign access_begin = request_seen & ~busy & ~ack_level & access_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
      ack_level <= 1'b0;
      start <= 1'b0;
      captured_write <= 1'b0;
      captured_address <= 16'd0;
      captured_write_data <= 32'd0;
    end else begin
      start <= access_begin;
      if (access_begin) begin
        busy <= 1'b1;
        captured_write <= held_write;
        captured_address <= held_address;
        captured_write_data <= held_write_data;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      // A request that falls while its access runs was abandoned by reg_rst_n.
      // Its access ends unacknowledged, so a later request is never answered by it.
      abandoned <= busy & ~access_done & (abandoned | ~request_seen);
      if (busy && access_done && request_seen && !abandoned) begin
        ack_level <= 1'b1;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  assign access_start = start;
  assign access_write = captured_write;
  assign access_address = captured_address;
  assign access_write_data = captured_write_data;

endmodule
