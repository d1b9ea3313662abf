module swp_bank_controller (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        request_enable,
  input  wire        request_write,
  input  wire [7:0]  request_address,
  input  wire [63:0] request_data,
  input  wire [7:0]  request_mask,
  output reg  [63:0] read_data,
  input  wire        mbist_mode,
  input  wire        mbist_start,
  output wire        mbist_done,
  output wire        mbist_fail
);

  reg        enable;
  reg        write;
  reg [7:0]  address;
  reg [63:0] write_data;
  reg [7:0]  byte_mask;

  wire [63:0] macro_read_data;
  wire        bist_enable;
  wire        bist_memory_enable;
  wire        bist_write;
  wire        bist_read;
  wire [7:0]  bist_address;
  wire [63:0] bist_write_data;
  wire [63:0] bist_write_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write  <= 1'b0;
    end else begin
      enable <= request_enable;
      write  <= request_write;
    end
  end

  always @(posedge clk) begin
    address    <= request_address;
    write_data <= request_data;
    byte_mask  <= request_mask;
    read_data  <= macro_read_data;
  end

  swp_ram_1p256x64 u_ram (
    .clk                (clk),
    .enable             (enable),
    .write              (write),
    .address            (address),
    .write_data         (write_data),
    .write_mask         ({{8{byte_mask[7]}}, {8{byte_mask[6]}}, {8{byte_mask[5]}}, {8{byte_mask[4]}},
                          {8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}}),
    .read_data          (macro_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_write_mask    (bist_write_mask)
  );

  swp_mbist_engine #(
    .WIDTH (64)
  ) u_mbist (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (mbist_mode & mbist_start),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_write_mask    (bist_write_mask),
    .read_data          (macro_read_data),
    .done               (mbist_done),
    .fail               (mbist_fail)
  );

endmodule
