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
  output wire                 cell_request,
  output wire                 cell_may_share,
  input  wire                 cell_grant,
  input  wire                 cell_slot,
  input  wire [7:0]           pool_cell,
  output reg                  cell_waiting,
  input  wire                 decision_valid,
  input  wire                 decision_keep,
  input  wire [3:0]           decision_dest,
  input  wire [1:0]           decision_class,
  input  wire [NUM_BANKS-1:0] visit,
  output wire [7:0]           slot_mask,
  output wire [63:0]          slot_data,
  output wire [7:0]           slot_cell,
  output reg                  link_request,
  output reg  [7:0]           link_cell,
  output reg  [7:0]           link_next,
  input  wire                 link_ack,
  output wire                 record_ready,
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

  // frame being received
  reg        storing;
  reg        waiting_first;
  reg [7:0]  first_cell;
  reg [7:0]  current_cell;
  reg [7:0]  previous_cell;
  reg [4:0]  cell_count;
  reg        cell_none;
  reg [10:0] byte_count;
  reg [3:0]  quiet;

  // position of the last byte taken into a lane
  reg [2:0]           last_lane;
  reg [NUM_BANKS-1:0] last_bank;
  reg                 last_half;
  reg                 cell_end;

  // Two word buffers hold even and odd words. A byte waits at most 13 cycles for its bank, so only the
  // words of the last stored byte (L) and the two before it can have unwritten bytes. L and L - 2 share
  // a buffer: the lanes up to the last lane are L's, the lanes above are what L - 2 has left.
  wire [63:0] even_data;
  wire [63:0] odd_data;
  reg [7:0]  even_pending;
  reg [7:0]  odd_pending;

  // ended frame, waiting for its decision, its last cell number and a free record
  reg       ended;
  reg       ended_refused;
  reg       skipped;
  reg       skip_decision;
  reg       decided;
  reg       decided_keep;
  reg [3:0] decided_dest;
  reg [1:0] decided_class;

  // record waiting for the queue manager
  reg        closing_valid;
  reg        closing_written;
  reg        closing_link;
  reg        closing_keep;
  reg [7:0]  closing_first;
  reg [7:0]  closing_last;
  reg [4:0]  closing_cells;
  reg [10:0] closing_length;
  reg [3:0]  closing_dest;
  reg [1:0]  closing_class;

  // Cell request at byte 8 * NUM_BANKS * k. A frame that starts while the frame before it still waits for
  // a free record is skipped: it is refused at its first byte and its end and decision are ignored.
  wire                 word_end = (last_lane == 3'd7);
  wire [2:0]           byte_lane = stream_first ? 3'd0 : last_lane + 3'd1;
  wire [NUM_BANKS-1:0] byte_bank = stream_first ? {{(NUM_BANKS-1){1'b0}}, 1'b1} :
                                   (word_end ? {last_bank[NUM_BANKS-2:0], last_bank[NUM_BANKS-1]} : last_bank);
  wire                 byte_half = stream_first ? 1'b0 : (last_half ^ word_end);
  wire                 boundary = stream_valid & (stream_first | cell_end);
  wire                 capture_ready = decided & ~cell_waiting & (cell_none | ~closing_valid);
  wire                 record_busy = ended & ~capture_ready;
  wire                 eligible = stream_first ? init_done & ~record_busy : storing;
  wire                 best_effort = (stream_class == 2'd0) | (stream_class == 2'd3);
  wire                 skip_byte = stream_first ? record_busy : skipped;
  wire                 grant = cell_grant;
  wire                 store = stream_valid & (boundary ? grant : storing);
  wire [7:0]           lane_bit = 8'd1 << byte_lane;

  // The grant comes late in the cycle, so the lane clocks, the position and the previous cell do not
  // depend on it. A refused byte is still taken into its lane, over a byte written long before, and moves
  // the position and the previous cell on, so that the words before it are still written to their own
  // cell. No byte of the frame follows it.
  wire                 lane_load = stream_valid & (boundary ? eligible : storing);

  assign cell_request   = boundary & eligible;
  assign cell_may_share = stream_first | ~best_effort;

  // The number of a granted cell comes from the pool in the slot before the packer's next visit to
  // bank 0. A grant in that slot itself waits for the next one, and the first write of the new cell
  // waits with it.
  wire deliver = cell_slot & cell_waiting;

  // Bank write in this cycle's visit: words L, L - 1 and L - 2 lie in three different banks. The hits
  // are found a cycle ahead from the next visit (the slot is the visit before bank 0) and position.
  reg                  hit_last;
  reg                  hit_before;
  reg                  hit_two_before;
  reg                  written_odd;
  wire [NUM_BANKS-1:0] next_visit = {visit[NUM_BANKS-2:0], cell_slot};
  wire [NUM_BANKS-1:0] next_bank = lane_load ? byte_bank : last_bank;
  wire [NUM_BANKS-1:0] next_before = {next_bank[0], next_bank[NUM_BANKS-1:1]};
  wire [NUM_BANKS-1:0] next_two_before = {next_before[0], next_before[NUM_BANKS-1:1]};
  wire [7:0]           last_lanes = {last_lane == 3'd7, last_lane >= 3'd6, last_lane >= 3'd5, last_lane >= 3'd4,
                                     last_lane >= 3'd3, last_lane >= 3'd2, last_lane >= 3'd1, 1'b1};
  wire [7:0]           same_pending = last_half ? odd_pending : even_pending;
  wire [7:0]           other_pending = last_half ? even_pending : odd_pending;
  wire [7:0]           visited = hit_last ? (same_pending & last_lanes) :
                                 (hit_before ? other_pending : (hit_two_before ? (same_pending & ~last_lanes) : 8'd0));
  wire                 current_used = hit_last | ~(last_bank[0] | (hit_two_before & last_bank[1]));
  wire [7:0]           written = (cell_waiting & current_used) ? 8'd0 : visited;

  assign slot_mask = written;
  assign slot_data = written_odd ? odd_data : even_data;
  assign slot_cell = current_used ? current_cell : previous_cell;

  // the record is handed over once its bytes and its last link are written
  wire resolved = closing_valid & closing_written & ~closing_link;
  wire handed = resolved & record_ack;
  wire capture = ended & capture_ready;
  wire record_load = capture & ~cell_none;

  assign record_ready  = closing_valid & closing_written;
  assign record_valid  = resolved;
  assign record_keep   = closing_keep;
  assign record_first  = closing_first;
  assign record_last   = closing_last;
  assign record_cells  = closing_cells;
  assign record_length = closing_length;
  assign record_class  = closing_class;
  assign record_dest   = closing_dest;

  // frame state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused       <= 1'b0;
      storing       <= 1'b0;
      skipped         <= 1'b0;
      cell_waiting  <= 1'b0;
      hit_last       <= 1'b0;
      hit_before     <= 1'b0;
      hit_two_before <= 1'b0;
      written_odd    <= 1'b0;
      waiting_first <= 1'b0;
      last_lane     <= 3'd0;
      last_bank     <= {{(NUM_BANKS-1){1'b0}}, 1'b1};
      last_half     <= 1'b0;
      cell_end      <= 1'b0;
      cell_count    <= 5'd0;
      cell_none     <= 1'b1;
      byte_count    <= 11'd0;
      quiet         <= SETTLED;
      link_request  <= 1'b0;
    end else begin
      if (stream_valid & stream_first) begin
        refused <= ~grant;
        skipped   <= record_busy;
      end else if (boundary & storing & ~grant) begin
        refused <= 1'b1;
      end

      if (stream_valid) begin
        storing <= boundary ? grant : storing;
      end
      if (stream_valid & ~skip_byte) begin
        byte_count <= stream_first ? 11'd1 : byte_count + 11'd1;
      end

      hit_last       <= |(next_visit & next_bank);
      hit_before     <= |(next_visit & next_before);
      hit_two_before <= |(next_visit & next_two_before);

      // word L - 1 lies in the other buffer; the choice is registered because it steers 64 data bits
      written_odd    <= (lane_load ? byte_half : last_half) ^ (|(next_visit & next_before));

      if (lane_load) begin
        last_lane <= byte_lane;
        last_bank <= byte_bank;
        last_half <= byte_half;
        cell_end  <= (byte_lane == 3'd7) & byte_bank[NUM_BANKS-1];
        quiet     <= 4'd0;
      end else if (quiet != SETTLED) begin
        quiet <= quiet + 4'd1;
      end

      if (grant) begin
        cell_count <= stream_first ? 5'd1 : cell_count + 5'd1;
        cell_none  <= ~stream_first & (&cell_count);
      end else if (stream_valid & ~skip_byte & stream_first) begin
        cell_count <= 5'd0;
        cell_none  <= 1'b1;
      end

      cell_waiting <= grant | (cell_waiting & ~cell_slot);
      if (grant) begin
        waiting_first <= stream_first;
      end

      if (deliver & ~waiting_first) begin
        link_request <= 1'b1;
      end else if (link_ack) begin
        link_request <= 1'b0;
      end
    end
  end

  // cells of the frame
  wire boundary_clock;
  wire cell_clock;

  swp_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (cell_request),
    .test_enable (test_enable),
    .gated_clk   (boundary_clock)
  );

  swp_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (test_enable),
    .gated_clk   (cell_clock)
  );

  always @(posedge boundary_clock or negedge rst_n) begin
    if (!rst_n) begin
      previous_cell <= 8'd0;
    end else begin
      previous_cell <= current_cell;
    end
  end

  always @(posedge cell_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_cell   <= 8'd0;
      current_cell <= 8'd0;
      link_cell    <= 8'd0;
      link_next    <= 8'd0;
    end else begin
      current_cell <= pool_cell;
      if (waiting_first) begin
        first_cell <= pool_cell;
      end else begin
        link_cell <= previous_cell;
        link_next <= pool_cell;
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
        .enable      (lane_load & ~byte_half & (byte_lane == lane)),
        .test_enable (test_enable),
        .gated_clk   (even_clock)
      );

      swp_clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (lane_load & byte_half & (byte_lane == lane)),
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

  // end, decision and record
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended           <= 1'b0;
      ended_refused   <= 1'b0;
      skip_decision   <= 1'b0;
      decided         <= 1'b0;
      decided_keep    <= 1'b0;
      decided_dest    <= 4'd0;
      decided_class   <= 2'd0;
      closing_valid   <= 1'b0;
      closing_written <= 1'b0;
      closing_link    <= 1'b0;
    end else begin
      if (stream_end & ~skipped) begin
        ended         <= 1'b1;
        ended_refused <= refused;
      end else if (capture) begin
        ended <= 1'b0;
      end

      if (stream_valid & stream_first & record_busy) begin
        skip_decision <= 1'b1;
      end else if (decision_valid) begin
        skip_decision <= 1'b0;
      end

      if (decision_valid & ~skip_decision) begin
        decided       <= 1'b1;
        decided_keep  <= decision_keep;
        decided_dest  <= decision_dest;
        decided_class <= decision_class;
      end else if (capture) begin
        decided <= 1'b0;
      end

      if (record_load) begin
        closing_link <= link_request & ~link_ack;
      end else if (link_ack) begin
        closing_link <= 1'b0;
      end

      if (record_load) begin
        closing_valid   <= 1'b1;
        closing_written <= (quiet == SETTLED);
      end else if (handed) begin
        closing_valid <= 1'b0;
      end else if (closing_valid & (quiet == SETTLED)) begin
        closing_written <= 1'b1;
      end
    end
  end

  wire record_clock;

  swp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (test_enable),
    .gated_clk   (record_clock)
  );

  always @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      closing_keep   <= 1'b0;
      closing_first  <= 8'd0;
      closing_last   <= 8'd0;
      closing_cells  <= 5'd0;
      closing_length <= 11'd0;
      closing_dest   <= 4'd0;
      closing_class  <= 2'd0;
    end else begin
      closing_keep   <= decided_keep & ~ended_refused;
      closing_first  <= first_cell;
      closing_last   <= current_cell;
      closing_cells  <= cell_count;
      closing_length <= byte_count;
      closing_dest   <= decided_dest;
      closing_class  <= decided_class;
    end
  end

endmodule
