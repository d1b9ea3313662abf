module swp_tx_framer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        fbr_valid,
  input  wire [7:0]  fbr_data,
  input  wire        fbr_last,
  output reg         fbr_ready,
  output reg  [7:0]  tx_a_data,
  output reg         tx_a_valid,
  output reg  [7:0]  tx_b_data,
  output reg         tx_b_valid,
  output wire        last_received,
  output reg  [11:0] backlog,
  output reg         frame_started
);

  // 40 places, so that a minimum frame streams in without stalling on fbr_ready
  localparam [5:0] DEPTH = 6'd40;
  localparam [5:0] READY_LEVEL = DEPTH - 6'd8;
  localparam [5:0] START_LEVEL = 6'd24;
  localparam [4:0] GAP_CYCLES = 5'd20;

  reg        write_q;
  reg [7:0]  write_data_q;
  reg        write_last_q;
  reg [7:0]  entry [0:39];
  reg [5:0]  write_pointer_q;
  reg [5:0]  read_pointer_q;
  reg [5:0]  count_q;
  reg        last_valid_q;
  reg [5:0]  last_position_q;
  reg        next_last_valid_q;
  reg [5:0]  next_last_position_q;
  reg [3:0]  phase_q;
  reg [4:0]  gap_q;
  reg        sending_q;

  // input register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q      <= 1'b0;
      write_data_q <= 8'd0;
      write_last_q <= 1'b0;
    end else begin
      write_q      <= fbr_valid;
      write_data_q <= fbr_data;
      write_last_q <= fbr_last;
    end
  end

  // one idle in 16, and a frame starts after 20 idle cycles once 24 bytes or its last byte are in
  wire [3:0] phase_next = phase_q + 4'd1;
  wire       slot = (phase_next != 4'd15);
  wire [7:0] head = entry[read_pointer_q];
  wire       head_last = last_valid_q & (read_pointer_q == last_position_q);
  wire       available = (count_q != 6'd0);
  wire       push = write_q & (count_q != DEPTH);
  wire       push_last = push & write_last_q;
  wire       held = (count_q >= START_LEVEL) | ((count_q == START_LEVEL - 6'd1) & push) | last_valid_q | push_last;
  wire       start = ~sending_q & slot & available & (gap_q >= GAP_CYCLES) & held;
  wire       emit = start | (sending_q & slot & available);
  wire [5:0] count_next = count_q + {5'd0, push} - {5'd0, emit};
  wire       pop_last = emit & head_last;
  wire       first_last_valid = pop_last ? next_last_valid_q : last_valid_q;
  wire [5:0] first_last_position = pop_last ? next_last_position_q : last_position_q;
  wire       second_last_valid = pop_last ? 1'b0 : next_last_valid_q;

  assign last_received = push & write_last_q;

  always @(posedge clk) begin
    if (push)
      entry[write_pointer_q] <= write_data_q;
  end

  // Positions of the last bytes held, oldest first, so that the end of a frame needs no read of the store.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid_q         <= 1'b0;
      last_position_q      <= 6'd0;
      next_last_valid_q    <= 1'b0;
      next_last_position_q <= 6'd0;
    end else begin
      last_valid_q      <= first_last_valid | push_last;
      last_position_q   <= (push_last & ~first_last_valid) ? write_pointer_q : first_last_position;
      next_last_valid_q <= second_last_valid | (push_last & first_last_valid);
      if (push_last & first_last_valid)
        next_last_position_q <= write_pointer_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 6'd0;
      read_pointer_q  <= 6'd0;
      count_q         <= 6'd0;
      fbr_ready       <= 1'b0;
    end else begin
      if (push)
        write_pointer_q <= (write_pointer_q == DEPTH - 6'd1) ? 6'd0 : write_pointer_q + 6'd1;
      if (emit)
        read_pointer_q <= (read_pointer_q == DEPTH - 6'd1) ? 6'd0 : read_pointer_q + 6'd1;
      count_q   <= count_next;
      fbr_ready <= (count_next <= READY_LEVEL);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= 4'd0;
      gap_q         <= 5'd31;
      sending_q     <= 1'b0;
      tx_a_data     <= 8'd0;
      tx_a_valid    <= 1'b0;
      tx_b_data     <= 8'd0;
      tx_b_valid    <= 1'b0;
      frame_started <= 1'b0;
      backlog       <= 12'd0;
    end else begin
      phase_q <= phase_next;
      if (emit)
        gap_q <= 5'd0;
      else if (gap_q != 5'd31)
        gap_q <= gap_q + 5'd1;
      if (pop_last)
        sending_q <= 1'b0;
      else if (start)
        sending_q <= 1'b1;
      tx_a_valid <= emit;
      tx_b_valid <= emit;
      if (emit) begin
        tx_a_data <= head;
        tx_b_data <= head;
      end
      frame_started <= start;
      if (sending_q | (count_q != 6'd0) | (gap_q < GAP_CYCLES))
        backlog <= {6'd0, count_q} + {9'd0, count_q[5:3]} + {7'd0, GAP_CYCLES};
      else
        backlog <= 12'd0;
    end
  end

endmodule
