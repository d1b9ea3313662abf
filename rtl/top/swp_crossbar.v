module swp_crossbar #(
  parameter NUM_BANKS = 8
) (
  input  wire [4*NUM_BANKS-1:0]  bank_port,
  input  wire [11:0]             engine_source,
  input  wire [63:0]             packer_mask,
  input  wire [511:0]            packer_data,
  input  wire [63:0]             packer_cell,
  input  wire [3:0]              engine_fetch,
  input  wire [31:0]             engine_cell,
  input  wire [64*NUM_BANKS-1:0] bank_read_data,
  output wire [NUM_BANKS-1:0]    bank_enable,
  output wire [NUM_BANKS-1:0]    bank_write,
  output wire [8*NUM_BANKS-1:0]  bank_address,
  output wire [64*NUM_BANKS-1:0] bank_write_data,
  output wire [8*NUM_BANKS-1:0]  bank_byte_mask,
  output wire [255:0]            engine_data
);

  genvar bank;
  genvar engine;

  // ports 0-7 are the packers, 8-11 the read engines
  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
      wire [3:0] port = bank_port[4*bank +: 4];
      wire [7:0] mask = packer_mask[8*port[2:0] +: 8];
      wire       write = ~port[3] & (|mask);

      assign bank_write[bank]               = write;
      assign bank_enable[bank]              = write | (port[3] & engine_fetch[port[1:0]]);
      assign bank_address[8*bank +: 8]      = port[3] ? engine_cell[8*port[1:0] +: 8] : packer_cell[8*port[2:0] +: 8];
      assign bank_write_data[64*bank +: 64] = packer_data[64*port[2:0] +: 64];
      assign bank_byte_mask[8*bank +: 8]    = port[3] ? 8'd0 : mask;
    end
  endgenerate

  // read data reaches the engine three cycles after its visit; phases without a bank select zeros
  wire [511:0] read_data;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_read
      if (bank < NUM_BANKS) begin : g_present
        assign read_data[64*bank +: 64] = bank_read_data[64*bank +: 64];
      end else begin : g_absent
        assign read_data[64*bank +: 64] = 64'd0;
      end
    end
  endgenerate

  // sources 8 to 11 are phases without a bank, in which the engine has fetched nothing
  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : g_return
      wire [2:0] source = engine_source[3*engine +: 3];

      assign engine_data[64*engine +: 64] = read_data[64*source +: 64];
    end
  endgenerate

endmodule
