module swp_packer #(
  parameter NUM_BANKS = 8
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 test_enable,
  input  wire                 init_done,
  input  wire                 stream_valid,
  input  wire [7:0]           stream_data,
  input  wire                 stream_first,
  input  wire                 stream_end,
  input  wire [1:0]           stream_class,
  output reg                  refused,
  input  wire                 share_ok,
  input  wire                 decision_valid,
  input  wire                 decision_keep,
  input  wire [3:0]           decision_dest,
  input  wire [1:0]           decision_class,
  input  wire [NUM_BANKS-1:0] visit,
  output wire [7:0]           slot_mask,
  output wire [63:0]          slot_data,
  output wire [7:0]           slot_cell,
  output wire                 refill_request,
  input  wire                 refill_ack,
  input  wire                 refill_valid,
  input  wire [7:0]           refill_cell,
  output reg                  cell_taken,
  output reg                  link_request,
  output reg  [7:0]           link_cell,
  output reg  [7:0]           link_next,
  input  wire                 link_ack,
  output wire                 record_valid,
  output wire                 record_keep,
  output wire [7:0]           record_first,
  output wire [7:0]           record_last,
  output wire [4:0]           record_cells,
  output wire [10:0]          record_length,
  output wire [1:0]           record_class,
  output wire [3:0]           record_dest,
  input  wire                 record_ack
);

  localparam [3:0] SETTLED = 4'd12;

  // cells held ready for the next requests
  reg [7:0] hold_first;
  reg [7:0] hold_second;
  reg [1:0] hold_count;
  reg       refill_pending;

  // frame being received
  reg        storing;
  reg [7:0]  first_cell;
  reg [7:0]  current_cell;
  reg [7:0]  previous_cell;
  reg [4:0]  cell_count;
  reg [10:0] byte_count;
  reg [3:0]  quiet;

  // position of the last stored byte
  reg [2:0]           last_lane;
  reg [NUM_BANKS-1:0] last_bank;
  reg                 last_half;

  // Two word buffers hold even and odd words. A byte waits at most 12 cycles for its bank, so only the
  // words of the last stored byte (L) and the two before it can have unwritten bytes. L and L - 2 share
  // a buffer: the lanes up to the last lane are L's, the lanes above are what L - 2 has left.
  wire [63:0] even_data;
  wire [63:0] odd_data;
  reg [7:0]  even_pending;
  reg [7:0]  odd_pending;

  // frame waiting for its decision and its last writes
  reg        closing_valid;
  reg        closing_written;
  reg        closing_refused;
  reg [7:0]  closing_first;
  reg [7:0]  closing_last;
  reg [4:0]  closing_cells;
  reg [10:0] closing_length;

  reg       decided;
  reg       decided_keep;
  reg [3:0] decided_dest;
  reg [1:0] decided_class;

  // cell request at byte 8 * NUM_BANKS * k
  wire                 word_end = (last_lane == 3'd7);
  wire [2:0]           byte_lane = stream_first ? 3'd0 : last_lane + 3'd1;
  wire [NUM_BANKS-1:0] byte_bank = stream_first ? {{(NUM_BANKS-1){1'b0}}, 1'b1} :
                                   (word_end ? {last_bank[NUM_BANKS-2:0], last_bank[NUM_BANKS-1]} : last_bank);
  wire                 byte_half = stream_first ? 1'b0 : (last_half ^ word_end);
  wire                 boundary = stream_valid & (stream_first | (word_end & last_bank[NUM_BANKS-1]));
  wire                 eligible = stream_first ? init_done : storing;
  wire                 best_effort = (stream_class == 2'd0) | (stream_class == 2'd3);
  wire                 grant = boundary & eligible & (hold_count != 2'd0) & (stream_first | ~best_effort | share_ok);
  wire                 store = stream_valid & (boundary ? grant : storing);
  wire [7:0]           lane_bit = 8'd1 << byte_lane;

  // bank write in this cycle's visit: words L, L - 1 and L - 2 lie in three different banks
  wire [NUM_BANKS-1:0] bank_before = {last_bank[0], last_bank[NUM_BANKS-1:1]};
  wire [NUM_BANKS-1:0] bank_two_before = {bank_before[0], bank_before[NUM_BANKS-1:1]};
  wire                 hit_last = |(visit & last_bank);
  wire                 hit_before = |(visit & bank_before);
  wire                 hit_two_before = |(visit & bank_two_before);
  wire [7:0]           last_lanes = {last_lane == 3'd7, last_lane >= 3'd6, last_lane >= 3'd5, last_lane >= 3'd4,
                                     last_lane >= 3'd3, last_lane >= 3'd2, last_lane >= 3'd1, 1'b1};
  wire [7:0]           same_pending = last_half ? odd_pending : even_pending;
  wire [7:0]           other_pending = last_half ? even_pending : odd_pending;
  wire                 write_other = hit_before;
  wire [7:0]           written = hit_last ? (same_pending & last_lanes) :
                                 (hit_before ? other_pending : (hit_two_before ? (same_pending & ~last_lanes) : 8'd0));
  wire                 written_odd = last_half ^ write_other;

  assign slot_mask = written;
  assign slot_data = written_odd ? odd_data : even_data;
  assign slot_cell = (hit_last | ~(last_bank[0] | (hit_two_before & last_bank[1]))) ? current_cell : previous_cell;

  assign refill_request = (hold_count != 2'd2) & ~refill_pending;

  // the closing frame is handed over from its own registers once decided and written
  wire resolved = closing_valid & closing_written & decided & ~link_request;
  wire handed = resolved & ((closing_cells == 5'd0) | record_ack);

  assign record_valid  = resolved & (closing_cells != 5'd0);
  assign record_keep   = decided_keep & ~closing_refused;
  assign record_first  = closing_first;
  assign record_last   = closing_last;
  assign record_cells  = closing_cells;
  assign record_length = closing_length;
  assign record_class  = decided_class;
  assign record_dest   = decided_dest;

  // cell holds
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_first     <= 8'd0;
      hold_second    <= 8'd0;
      hold_count     <= 2'd0;
      refill_pending <= 1'b0;
      cell_taken     <= 1'b0;
    end else begin
      cell_taken <= grant;
      if (refill_ack) begin
        refill_pending <= 1'b1;
      end else if (refill_valid) begin
        refill_pending <= 1'b0;
      end
      if (grant & refill_valid) begin
        hold_first <= (hold_count == 2'd1) ? refill_cell : hold_second;
        if (hold_count == 2'd2) begin
          hold_second <= refill_cell;
        end
      end else if (grant) begin
        hold_first <= hold_second;
        hold_count <= hold_count - 2'd1;
      end else if (refill_valid) begin
        if (hold_count == 2'd0) begin
          hold_first <= refill_cell;
        end else begin
          hold_second <= refill_cell;
        end
        hold_count <= hold_count + 2'd1;
      end
    end
  end

  // frame state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused      <= 1'b0;
      storing      <= 1'b0;
      last_lane    <= 3'd0;
      last_bank    <= {{(NUM_BANKS-1){1'b0}}, 1'b1};
      last_half    <= 1'b0;
      cell_count   <= 5'd0;
      byte_count   <= 11'd0;
      quiet        <= SETTLED;
      link_request <= 1'b0;
    end else begin
      if (stream_valid & stream_first) begin
        refused <= ~grant;
      end else if (boundary & storing & ~grant) begin
        refused <= 1'b1;
      end

      if (stream_valid) begin
        storing    <= boundary ? grant : storing;
        byte_count <= stream_first ? 11'd1 : byte_count + 11'd1;
      end

      if (store) begin
        last_lane <= byte_lane;
        last_bank <= byte_bank;
        last_half <= byte_half;
        quiet     <= 4'd0;
      end else if (quiet != SETTLED) begin
        quiet <= quiet + 4'd1;
      end

      if (grant) begin
        cell_count <= stream_first ? 5'd1 : cell_count + 5'd1;
      end else if (stream_valid & stream_first) begin
        cell_count <= 5'd0;
      end

      if (grant & ~stream_first) begin
        link_request <= 1'b1;
      end else if (link_ack) begin
        link_request <= 1'b0;
      end
    end
  end

  // cells of the frame, loaded on a grant
  wire grant_clock;

  swp_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (test_enable),
    .gated_clk   (grant_clock)
  );

  always @(posedge grant_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_cell    <= 8'd0;
      current_cell  <= 8'd0;
      previous_cell <= 8'd0;
      link_cell     <= 8'd0;
      link_next     <= 8'd0;
    end else begin
      current_cell  <= hold_first;
      previous_cell <= current_cell;
      if (stream_first) begin
        first_cell <= hold_first;
      end else begin
        link_cell <= current_cell;
        link_next <= hold_first;
      end
    end
  end

  // unwritten lanes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_pending <= 8'd0;
      odd_pending  <= 8'd0;
    end else begin
      even_pending <= (even_pending & ~(written_odd ? 8'd0 : written)) | ((store & ~byte_half) ? lane_bit : 8'd0);
      odd_pending  <= (odd_pending & ~(written_odd ? written : 8'd0)) | ((store & byte_half) ? lane_bit : 8'd0);
    end
  end

  // one clock gate for each byte lane
  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire      even_clock;
      wire      odd_clock;
      reg [7:0] even_byte;
      reg [7:0] odd_byte;

      swp_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (store & ~byte_half & (byte_lane == lane)),
        .test_enable (test_enable),
        .gated_clk   (even_clock)
      );

      swp_clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (store & byte_half & (byte_lane == lane)),
        .test_enable (test_enable),
        .gated_clk   (odd_clock)
      );

      always @(posedge even_clock) begin
        even_byte <= stream_data;
      end

      always @(posedge odd_clock) begin
        odd_byte <= stream_data;
      end

      assign even_data[8*lane +: 8] = even_byte;
      assign odd_data[8*lane +: 8]  = odd_byte;
    end
  endgenerate

  // closing and decision
  wire end_clock;

  swp_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (stream_end),
    .test_enable (test_enable),
    .gated_clk   (end_clock)
  );

  always @(posedge end_clock or negedge rst_n) begin
    if (!rst_n) begin
      closing_refused <= 1'b0;
      closing_first   <= 8'd0;
      closing_last    <= 8'd0;
      closing_cells   <= 5'd0;
      closing_length  <= 11'd0;
    end else begin
      closing_refused <= refused;
      closing_first   <= first_cell;
      closing_last    <= current_cell;
      closing_cells   <= cell_count;
      closing_length  <= byte_count;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_valid   <= 1'b0;
      closing_written <= 1'b0;
      decided         <= 1'b0;
      decided_keep    <= 1'b0;
      decided_dest    <= 4'd0;
      decided_class   <= 2'd0;
    end else begin
      if (stream_end) begin
        closing_valid   <= 1'b1;
        closing_written <= 1'b0;
      end else if (handed) begin
        closing_valid <= 1'b0;
      end else if (closing_valid & (quiet == SETTLED)) begin
        closing_written <= 1'b1;
      end

      if (decision_valid) begin
        decided       <= 1'b1;
        decided_keep  <= decision_keep;
        decided_dest  <= decision_dest;
        decided_class <= decision_class;
      end else if (handed) begin
        decided <= 1'b0;
      end
    end
  end

endmodule
