module swp_read_engine #(
  parameter NUM_BANKS = 8
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 test_enable,
  input  wire [NUM_BANKS-1:0] visit,
  input  wire                 visit_ahead,
  input  wire                 start,
  input  wire [7:0]           start_cell,
  input  wire [10:0]          start_length,
  input  wire [2:0]           start_readers,
  output wire                 busy,
  output wire                 fetch_valid,
  output wire [7:0]           fetch_cell,
  input  wire [63:0]          return_data,
  output reg                  pass_request,
  output reg  [7:0]           pass_cell,
  output reg  [2:0]           pass_readers,
  input  wire                 pass_ack,
  input  wire                 pass_done,
  input  wire [7:0]           pass_link,
  input  wire                 ready,
  output reg                  read_valid,
  output reg  [7:0]           read_data,
  output reg                  read_last
);

  // the first word is in the buffer at most 15 cycles after the start whatever the rotation phase,
  // so streaming always starts then and the phase does not show in the transmit timing
  localparam [3:0] START_DELAY = 4'd15;

  reg                 active;
  reg [2:0]           readers;
  reg [10:0]          remaining;
  reg [7:0]           last_word;
  reg [3:0]           delay;
  reg                 delay_done;
  reg                 remaining_some;
  reg                 remaining_one;

  // fetch side
  reg [7:0]           fetch_word;
  reg [NUM_BANKS-1:0] fetch_bank;
  reg                 fetch_hit;
  reg                 final_word;
  reg [7:0]           frame_cell;
  reg                 cell_known;
  reg                 fetch_done;
  reg                 pass_outstanding;
  reg                 pass_for_link;
  reg [2:0]           used;
  reg                 return_first;
  reg                 return_second;
  reg                 return_third;
  reg [1:0]           slot_first;
  reg [1:0]           slot_second;
  reg [1:0]           slot_third;

  // four word buffer
  wire [255:0]        buffer;
  reg [3:0]           full;
  reg [4:0]           send_pointer;

  wire       needs_pass = fetch_bank[NUM_BANKS-1] | final_word;
  wire       pass_busy = pass_request | pass_outstanding;
  wire [1:0] send_slot = send_pointer[4:3];
  wire       send = active & ready & delay_done & full[send_slot] & remaining_some;
  wire       release_slot = send & ((send_pointer[2:0] == 3'd7) | remaining_one);
  wire [7:0] final_index = start_length[10:3] - {7'd0, (start_length[2:0] == 3'd0)};

  // the visit to the next word's bank is found a cycle ahead (visit_ahead: bank 0 in the next cycle)
  wire [NUM_BANKS-1:0] next_visit = {visit[NUM_BANKS-2:0], visit_ahead};
  wire [NUM_BANKS-1:0] next_bank = (start & ~active) ? {{(NUM_BANKS-1){1'b0}}, 1'b1} :
                                   (fetch_valid ? {fetch_bank[NUM_BANKS-2:0], fetch_bank[NUM_BANKS-1]} : fetch_bank);

  assign fetch_valid = active & cell_known & ~fetch_done & (used != 3'd4) & fetch_hit & ~(needs_pass & pass_busy);
  assign fetch_cell = frame_cell;
  assign busy = active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 1'b0;
      readers          <= 3'd0;
      remaining        <= 11'd0;
      last_word        <= 8'd0;
      delay            <= 4'd0;
      delay_done       <= 1'b1;
      remaining_some   <= 1'b0;
      remaining_one    <= 1'b0;
      fetch_word       <= 8'd0;
      fetch_bank       <= {{(NUM_BANKS-1){1'b0}}, 1'b1};
      fetch_hit        <= 1'b0;
      final_word       <= 1'b1;
      frame_cell       <= 8'd0;
      cell_known       <= 1'b0;
      fetch_done       <= 1'b0;
      pass_request     <= 1'b0;
      pass_cell        <= 8'd0;
      pass_readers     <= 3'd0;
      pass_outstanding <= 1'b0;
      pass_for_link    <= 1'b0;
      used             <= 3'd0;
      return_first     <= 1'b0;
      return_second    <= 1'b0;
      return_third     <= 1'b0;
      slot_first       <= 2'd0;
      slot_second      <= 2'd0;
      slot_third       <= 2'd0;
      full             <= 4'd0;
      send_pointer     <= 5'd0;
      read_valid       <= 1'b0;
      read_data        <= 8'd0;
      read_last        <= 1'b0;
    end else begin
      fetch_hit <= |(next_visit & next_bank);

      // frame start
      if (start & ~active) begin
        active       <= 1'b1;
        readers      <= start_readers;
        remaining    <= start_length;
        last_word    <= final_index;
        delay        <= START_DELAY;
        delay_done   <= 1'b0;
        remaining_some <= (start_length != 11'd0);
        remaining_one  <= (start_length == 11'd1);
        fetch_word   <= 8'd0;
        final_word   <= (final_index == 8'd0);
        fetch_bank   <= {{(NUM_BANKS-1){1'b0}}, 1'b1};
        frame_cell   <= start_cell;
        cell_known   <= 1'b1;
        fetch_done   <= 1'b0;
        send_pointer <= 5'd0;
      end else begin
        if (delay != 4'd0) begin
          delay      <= delay - 4'd1;
          delay_done <= (delay == 4'd1);
        end
        if (send) begin
          remaining      <= remaining - 11'd1;
          remaining_some <= ~remaining_one;
          remaining_one  <= (remaining == 11'd2);
          send_pointer   <= send_pointer + 5'd1;
          if (remaining_one) begin
            active <= 1'b0;
          end
        end
        if (fetch_valid) begin
          fetch_word <= fetch_word + 8'd1;
          final_word <= (fetch_word + 8'd1 == last_word);
          fetch_bank <= {fetch_bank[NUM_BANKS-2:0], fetch_bank[NUM_BANKS-1]};
          if (final_word) begin
            fetch_done <= 1'b1;
          end
          if (needs_pass) begin
            cell_known <= 1'b0;
          end
        end else if (pass_done & pass_for_link) begin
          frame_cell <= pass_link;
          cell_known <= 1'b1;
        end
      end

      // cell passes; the link is taken only when the frame goes on
      if (fetch_valid & needs_pass) begin
        pass_request  <= 1'b1;
        pass_cell     <= frame_cell;
        pass_readers  <= readers;
        pass_for_link <= ~final_word;
      end else if (pass_ack) begin
        pass_request <= 1'b0;
      end
      if (pass_ack) begin
        pass_outstanding <= 1'b1;
      end else if (pass_done) begin
        pass_outstanding <= 1'b0;
      end

      // words in flight from the banks
      return_first  <= fetch_valid;
      return_second <= return_first;
      return_third  <= return_second;
      slot_first    <= fetch_word[1:0];
      slot_second   <= slot_first;
      slot_third    <= slot_second;
      used          <= used + {2'd0, fetch_valid} - {2'd0, release_slot};
      full          <= (full & ~(release_slot ? (4'd1 << send_slot) : 4'd0)) | (return_third ? (4'd1 << slot_third) : 4'd0);

      // byte stream to the slice
      read_valid <= send;
      read_last  <= send & remaining_one;

      // the slice takes the byte only with read_valid, so the byte register has no enable and the
      // send decision does not reach it
      read_data <= buffer[8*send_pointer +: 8];
    end
  end

  // one clock gate for each buffer word
  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      wire       slot_clock;
      reg [63:0] word;

      swp_clock_gate u_gate (
        .clk         (clk),
        .enable      (return_third & (slot_third == slot)),
        .test_enable (test_enable),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock) begin
        word <= return_data;
      end

      assign buffer[64*slot +: 64] = word;
    end
  endgenerate

endmodule
