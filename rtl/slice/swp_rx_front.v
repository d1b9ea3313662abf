module swp_rx_front (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rx_valid,
  input  wire [7:0]  rx_data,
  input  wire        rx_error,
  input  wire        accept_enable,
  input  wire [39:0] vl_prefix,
  input  wire [25:0] police_time,
  input  wire [39:0] sync_phase,
  output reg         fbw_valid,
  output wire [7:0]  fbw_data,
  output reg         fbw_first,
  output reg         fbw_end,
  output reg  [1:0]  fbw_class,
  input  wire        fbw_refused,
  output wire        lookup_request,
  output wire [7:0]  lookup_index,
  input  wire        lookup_grant,
  input  wire        lookup_return,
  input  wire [31:0] lookup_word,
  output wire        end_request,
  input  wire        end_grant,
  output wire        byte_present,
  output wire [7:0]  frame_index,
  output wire [7:0]  frame_sequence,
  output wire [3:0]  frame_dest,
  output wire [1:0]  frame_class,
  output wire        frame_format_good,
  output wire        frame_known,
  output wire        frame_size_good,
  output wire        frame_sync,
  output wire        frame_integration,
  output wire        frame_refused,
  output wire [25:0] frame_arrival,
  output wire [25:0] frame_arrival_jitter,
  output wire [25:0] frame_arrival_gap,
  output wire [25:0] frame_gap,
  output wire [7:0]  frame_master,
  output wire [31:0] frame_clock_ns,
  output wire [39:0] frame_phase
);

  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam [10:0] LENGTH_MAX = 11'd1518;
  localparam [10:0] LENGTH_MIN = 11'd64;

  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  data;
    integer bit_index;
    reg [31:0] value;
    begin
      value = crc;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        if (value[0] ^ data[bit_index])
          value = {1'b0, value[31:1]} ^ 32'hEDB88320;
        else
          value = {1'b0, value[31:1]};
      end
      crc_byte = value;
    end
  endfunction

  // input register
  reg        valid_q;
  reg [7:0]  data_q;
  reg        error_q;
  reg        previous_valid_q;
  reg        earlier_valid_q;
  reg        first_q;

  reg        accepted_q;
  reg [10:0] received_q;
  reg        end_wait_q;
  reg [31:0] crc_q;
  reg        crc_good_q;
  reg        error_seen_q;
  reg        prefix_match_q;
  reg [7:0]  index_q;
  reg        lookup_pending_q;
  reg        param_valid_q;
  reg [31:0] param_q;
  reg [39:0] delay_line_q;
  reg        type_high_q;
  reg        sync_q;
  reg        integration_q;
  reg [7:0]  master_q;
  reg [31:0] clock_ns_q;
  reg [39:0] phase_q;
  reg [25:0] arrival_q;
  reg [25:0] arrival_jitter_q;
  reg [25:0] arrival_gap_q;
  reg        refused_q;

  wire        gap_before = ~valid_q & ~previous_valid_q;
  wire        accepted_now = first_q ? fbw_first : accepted_q;
  wire [10:0] byte_index = first_q ? 11'd0 : received_q;
  wire [10:0] byte_count = (byte_index == 11'h7FF) ? byte_index : byte_index + 11'd1;
  wire [10:0] received_next = valid_q ? byte_count : received_q;
  wire        stream_open = accepted_now & (received_next < LENGTH_MAX);
  wire        end_confirm = ~valid_q & ~previous_valid_q & earlier_valid_q;
  wire [31:0] crc_start = first_q ? 32'hFFFFFFFF : crc_q;
  wire [31:0] crc_next = crc_byte(crc_start, data_q);

  reg  [7:0]  prefix_byte;

  always @* begin
    case (byte_index[2:0])
      3'd0:    prefix_byte = vl_prefix[39:32];
      3'd1:    prefix_byte = vl_prefix[31:24];
      3'd2:    prefix_byte = vl_prefix[23:16];
      3'd3:    prefix_byte = vl_prefix[15:8];
      default: prefix_byte = vl_prefix[7:0];
    endcase
  end

  // input register, with fbw valid and first gated at the pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q          <= 1'b0;
      data_q           <= 8'd0;
      error_q          <= 1'b0;
      previous_valid_q <= 1'b0;
      earlier_valid_q  <= 1'b0;
      first_q          <= 1'b0;
      fbw_valid        <= 1'b0;
      fbw_first        <= 1'b0;
      fbw_end          <= 1'b0;
      refused_q        <= 1'b0;
    end else begin
      valid_q          <= rx_valid;
      data_q           <= rx_data;
      error_q          <= rx_error;
      previous_valid_q <= valid_q;
      earlier_valid_q  <= previous_valid_q;
      first_q          <= rx_valid & gap_before;
      fbw_valid        <= rx_valid & (gap_before ? accept_enable : stream_open);
      fbw_first        <= rx_valid & gap_before & accept_enable;
      fbw_end          <= end_confirm & accepted_q;
      refused_q        <= fbw_refused;
    end
  end

  assign fbw_data = data_q;

  // framing and byte count
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
      received_q <= 11'd0;
      end_wait_q <= 1'b0;
    end else begin
      accepted_q <= accepted_now;
      received_q <= received_next;
      end_wait_q <= end_request & ~end_grant;
    end
  end

  // the read is requested at the first idle and dropped if the frame goes on
  assign end_request = accepted_q & ~valid_q & (previous_valid_q | end_wait_q);

  // crc, error and prefix
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q          <= 32'd0;
      crc_good_q     <= 1'b0;
      error_seen_q   <= 1'b0;
      prefix_match_q <= 1'b0;
      delay_line_q   <= 40'd0;
    end else if (valid_q) begin
      crc_q          <= crc_next;
      crc_good_q     <= (crc_next == CRC_RESIDUE);
      error_seen_q   <= (error_seen_q & ~first_q) | error_q;
      prefix_match_q <= (prefix_match_q | first_q) & ((byte_index > 11'd4) | (data_q == prefix_byte));
      delay_line_q   <= {delay_line_q[31:0], data_q};
    end
  end

  // parser fields
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q       <= 8'd0;
      type_high_q   <= 1'b0;
      sync_q        <= 1'b0;
      integration_q <= 1'b0;
    end else if (valid_q) begin
      if (byte_index == 11'd5)
        index_q <= data_q;
      if (byte_index == 11'd12)
        type_high_q <= (data_q == 8'h89);
      if (first_q)
        sync_q <= 1'b0;
      else if (byte_index == 11'd13)
        sync_q <= type_high_q & (data_q == 8'h1D);
      if (first_q)
        integration_q <= 1'b0;
      else if (byte_index == 11'd28)
        integration_q <= (data_q[3:0] == 4'd2);
    end
  end

  // sync frame fields and arrival phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_q   <= 8'd0;
      clock_ns_q <= 32'd0;
      phase_q    <= 40'd0;
    end else if (valid_q) begin
      if (byte_index == 11'd11)
        master_q <= data_q;
      if ((byte_index >= 11'd44) & (byte_index <= 11'd47))
        clock_ns_q <= {clock_ns_q[23:0], data_q};
      phase_q <= sync_phase;
    end
  end

  // arrival time and the policing sums of the byte in the input register
  wire [4:0]  gap_exponent = param_q[13:9];
  wire [25:0] gap = (gap_exponent < 5'd26) ? (26'd1 << gap_exponent) : 26'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_q        <= 26'd0;
      arrival_jitter_q <= 26'd0;
      arrival_gap_q    <= 26'd0;
    end else if (valid_q) begin
      arrival_q        <= police_time;
      arrival_jitter_q <= police_time + {17'd0, param_q[8:0]};
      arrival_gap_q    <= police_time + gap;
    end
  end

  // parameter lookup
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending_q <= 1'b0;
      param_valid_q    <= 1'b0;
      param_q          <= 32'd0;
    end else begin
      if (valid_q & accepted_now & (byte_index == 11'd5))
        lookup_pending_q <= 1'b1;
      else if (lookup_grant)
        lookup_pending_q <= 1'b0;
      if (valid_q & first_q)
        param_valid_q <= 1'b0;
      else if (lookup_return)
        param_valid_q <= 1'b1;
      if (lookup_return)
        param_q <= lookup_word;
    end
  end

  // class on the write stream: TT until the lookup returns, and a lookup that returns after the
  // end of a short frame is not carried into the next one
  reg frame_open_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      fbw_class    <= 2'd2;
    end else begin
      if (valid_q & first_q)
        frame_open_q <= 1'b1;
      else if (end_confirm)
        frame_open_q <= 1'b0;
      if (end_confirm | ~frame_open_q)
        fbw_class <= 2'd2;
      else if (lookup_return)
        fbw_class <= lookup_word[26:25];
    end
  end

  assign lookup_request     = lookup_pending_q;
  assign lookup_index       = index_q;
  assign byte_present       = valid_q;
  assign frame_index        = index_q;
  assign frame_sequence     = delay_line_q[39:32];
  assign frame_dest         = param_q[30:27];
  assign frame_class        = param_q[26:25];
  assign frame_sync         = sync_q;
  assign frame_integration  = integration_q;
  assign frame_refused      = refused_q;
  assign frame_arrival      = arrival_q;

  // checks, final from the first idle on
  assign frame_format_good    = crc_good_q & ~error_seen_q & (received_q >= LENGTH_MIN) & (received_q <= LENGTH_MAX);
  assign frame_known          = prefix_match_q & param_valid_q & param_q[31];
  assign frame_size_good      = (received_q <= param_q[24:14]);
  assign frame_gap            = gap;
  assign frame_arrival_jitter = arrival_jitter_q;
  assign frame_arrival_gap    = arrival_gap_q;
  assign frame_master       = master_q;
  assign frame_clock_ns     = clock_ns_q;
  assign frame_phase        = phase_q;

endmodule
