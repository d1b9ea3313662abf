module swp_compression_master (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   pcf_valid,
  input  wire [31:0]  pcf_master,
  input  wire [159:0] pcf_time,
  input  wire [15:0]  window,
  input  wire [39:0]  schedule,
  input  wire [23:0]  sync_period,
  output wire [31:0]  correction,
  output wire         correction_valid,
  output wire [3:0]   count
);

  // steps after the window has closed and every value has been taken in
  localparam [4:0] TRIM_FIRST = 5'd1;
  localparam [4:0] TRIM_LAST = 5'd4;
  localparam [4:0] DIVIDE_LOAD = 5'd7;
  localparam [4:0] DIVIDE_FIRST = 5'd8;
  localparam [4:0] DIVIDE_LAST = 5'd29;
  localparam [4:0] NEGATE = 5'd30;
  localparam [4:0] FINISH = 5'd31;

  localparam [40:0] LOWEST = {1'b1, 40'd0};
  localparam [40:0] HIGHEST = {1'b0, {40{1'b1}}};

  // wide sums and compares are split into parts so that each carry chain fits a stage
  function [24:0] add25;
    input [24:0] left;
    input [24:0] right;
    input        carry;
    reg   [12:0] low;
    reg   [12:0] high_zero;
    reg   [12:0] high_one;
    begin
      low = {1'b0, left[11:0]} + {1'b0, right[11:0]} + {12'd0, carry};
      high_zero = left[24:12] + right[24:12];
      high_one = left[24:12] + right[24:12] + 13'd1;
      add25 = {low[12] ? high_one : high_zero, low[11:0]};
    end
  endfunction

  function greater41;
    input [40:0] left;
    input [40:0] right;
    begin
      greater41 = (left[40:28] > right[40:28]) |
                  ((left[40:28] == right[40:28]) & (left[27:14] > right[27:14])) |
                  ((left[40:28] == right[40:28]) & (left[27:14] == right[27:14]) & (left[13:0] > right[13:0]));
    end
  endfunction

  // slice boundary registers, two entries a slice
  reg  [3:0]   entry_select;
  reg  [63:0]  entry_master;
  reg  [319:0] entry_time;
  reg  [3:0]   arrived;

  reg          window_open;
  reg          computing;
  reg  [15:0]  window_remaining;
  reg  [4:0]   step;

  reg  [23:0]  order_entry;
  reg  [2:0]   order_write;
  reg  [2:0]   order_read;
  reg  [3:0]   order_count;
  reg          serve_valid;
  reg  [7:0]   serve_master;
  reg  [39:0]  serve_time;

  reg  [7:0]   slot_valid;
  reg  [63:0]  slot_master;

  reg  [20:0]  raw_low;
  reg          raw_carry;
  reg  [18:0]  raw_time_high;
  reg          raw_valid;
  reg  [40:0]  deviation_raw;
  reg          deviation_raw_valid;
  reg  [40:0]  deviation_wrap;
  reg          deviation_wrap_valid;
  reg          wrap_down;
  reg          wrap_up;
  reg  [40:0]  deviation;
  reg          deviation_valid;
  reg          trim_add;
  reg  [21:0]  sum_low;
  reg          sum_carry;
  reg  [21:0]  sum_high;
  reg  [40:0]  highest_first;
  reg  [40:0]  highest_second;
  reg  [40:0]  lowest_first;
  reg  [40:0]  lowest_second;
  reg  [43:0]  divide_register;
  reg  [1:0]   remainder;
  reg  [15:0]  negated_low;
  reg          negate_carry;
  reg          saturate_high;
  reg          saturate_low;
  reg  [31:0]  correction_out;
  reg          correction_out_valid;
  reg  [3:0]   count_out;

  integer      capture_index;
  integer      push_index;
  integer      order_index;
  integer      position_index;
  integer      slot_index;
  reg  [3:0]   push;
  reg  [2:0]   push_position [0:3];
  reg  [2:0]   push_count;
  reg  [3:0]   space;

  wire         idle;
  wire         accepting;
  wire         opening;
  wire         closing;
  wire         pop;
  wire         drained;
  wire         stepping;
  wire [2:0]   head_index;
  reg          serve_known;
  wire         serve_accept;
  wire [7:0]   slot_free;
  wire [24:0]  phase_high;
  wire         beyond_half;
  wire [24:0]  period_addend;
  wire [40:0]  deviation_flip;
  wire         new_highest_first;
  wire         new_highest_second;
  wire         new_lowest_first;
  wire         new_lowest_second;
  wire         trim_one;
  wire         trim_two;
  wire         trimming;
  wire         dividing;
  wire         divide_by_two;
  wire         divide_by_three;
  wire         divide_by_four;
  reg  [40:0]  trim_value;
  wire [2:0]   partial_high;
  wire         quotient_high;
  wire [1:0]   remainder_high;
  wire [2:0]   partial_low;
  wire         quotient_low;
  wire [1:0]   remainder_low;
  wire [43:0]  sum;
  wire [22:0]  sum_low_next;
  wire [21:0]  sum_high_addend;
  wire [21:0]  raw_low_next;
  wire [19:0]  raw_high_next;
  wire [43:0]  quotient;
  wire [3:0]   value_count;

  // Capture on the slice's pulse, into fixed slices: Yosys reads a part-select write with a variable
  // offset as a select at a negative offset, which Verilator gets wrong.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_select <= 4'b0000;
      entry_master <= 64'd0;
      entry_time <= 320'd0;
      arrived <= 4'b0000;
    end else begin
      arrived <= pcf_valid;
      for (capture_index = 0; capture_index < 4; capture_index = capture_index + 1) begin
        if (pcf_valid[capture_index]) begin
          entry_select[capture_index] <= ~entry_select[capture_index];
        end
        if (pcf_valid[capture_index] & ~entry_select[capture_index]) begin
          entry_master[16*capture_index +: 8] <= pcf_master[8*capture_index +: 8];
          entry_time[80*capture_index +: 40] <= pcf_time[40*capture_index +: 40];
        end
        if (pcf_valid[capture_index] & entry_select[capture_index]) begin
          entry_master[16*capture_index+8 +: 8] <= pcf_master[8*capture_index +: 8];
          entry_time[80*capture_index+40 +: 40] <= pcf_time[40*capture_index +: 40];
        end
      end
    end
  end

  // window
  assign idle = ~window_open & ~computing;
  assign accepting = ~computing;
  assign opening = idle & (|arrived);
  assign closing = (opening & (window <= 16'd1)) | (window_open & (window_remaining == 16'd1));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_remaining <= 16'd0;
    end else begin
      if (opening) begin
        window_open <= window > 16'd1;
        window_remaining <= window - 16'd1;
      end else if (window_open) begin
        window_open <= window_remaining != 16'd1;
        window_remaining <= window_remaining - 16'd1;
      end
    end
  end

  // arrival order, with pulses of one cycle in slice order
  assign pop = order_count != 4'd0;

  always @* begin
    push_count = 3'd0;
    space = 4'd8 - order_count;
    for (push_index = 0; push_index < 4; push_index = push_index + 1) begin
      push[push_index] = accepting & arrived[push_index] & ({1'b0, push_count} < space);
      push_position[push_index] = order_write + push_count;
      if (push[push_index]) begin
        push_count = push_count + 3'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_entry <= 24'd0;
      order_write <= 3'd0;
      order_read <= 3'd0;
      order_count <= 4'd0;
      serve_valid <= 1'b0;
      serve_master <= 8'd0;
      serve_time <= 40'd0;
    end else begin
      for (order_index = 0; order_index < 4; order_index = order_index + 1) begin
        for (position_index = 0; position_index < 8; position_index = position_index + 1) begin
          if (push[order_index] && push_position[order_index] == position_index[2:0]) begin
            order_entry[3*position_index +: 3] <= {order_index[1:0], ~entry_select[order_index]};
          end
        end
      end
      order_write <= order_write + push_count;
      order_count <= order_count + {1'b0, push_count} - {3'd0, pop};
      if (pop) begin
        order_read <= order_read + 3'd1;
      end
      serve_valid <= pop;
      serve_master <= entry_master[8*head_index +: 8];
      serve_time <= entry_time[40*head_index +: 40];
    end
  end

  assign head_index = order_entry[3*order_read +: 3];

  // first value of each master, at most eight masters
  always @* begin
    serve_known = 1'b0;
    for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin
      if (slot_valid[slot_index] && slot_master[8*slot_index +: 8] == serve_master) begin
        serve_known = 1'b1;
      end
    end
  end

  assign serve_accept = serve_valid & ~serve_known & ~slot_valid[7];
  assign slot_free = ~slot_valid & {slot_valid[6:0], 1'b1};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 8'd0;
      slot_master <= 64'd0;
    end else begin
      if (computing && step == FINISH) begin
        slot_valid <= 8'd0;
      end else if (serve_accept) begin
        slot_valid <= slot_valid | slot_free;
      end
      for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin
        if (serve_accept && slot_free[slot_index]) begin
          slot_master[8*slot_index +: 8] <= serve_master;
        end
      end
    end
  end

  // deviation from the scheduled point, wrapped into [-period/2, period/2)
  assign raw_low_next = {1'b0, serve_time[20:0]} + {1'b0, ~schedule[20:0]} + 22'd1;
  assign raw_high_next = {1'b0, raw_time_high} + {1'b1, ~schedule[39:21]} + {19'd0, raw_carry};

  // The wrap compares bits 40:15 of the deviation (half cycles) with the period. A negative deviation is
  // compared as its ones' complement, so that one comparator serves both bounds.
  assign phase_high = deviation_raw[40] ? ~deviation_raw[39:15] : deviation_raw[39:15];
  assign beyond_half = (phase_high[24:12] > {1'b0, sync_period[23:12]}) | ((phase_high[24:12] == {1'b0, sync_period[23:12]}) & (phase_high[11:0] >= sync_period[11:0]));

  assign period_addend = wrap_down ? ~{1'b0, sync_period} : wrap_up ? {1'b0, sync_period} : 25'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_low <= 21'd0;
      raw_carry <= 1'b0;
      raw_time_high <= 19'd0;
      raw_valid <= 1'b0;
      deviation_raw <= 41'd0;
      deviation_raw_valid <= 1'b0;
      deviation_wrap <= 41'd0;
      deviation_wrap_valid <= 1'b0;
      wrap_down <= 1'b0;
      wrap_up <= 1'b0;
      deviation <= 41'd0;
      deviation_valid <= 1'b0;
      trim_add <= 1'b0;
    end else begin
      raw_low <= raw_low_next[20:0];
      raw_carry <= raw_low_next[21];
      raw_time_high <= serve_time[39:21];
      raw_valid <= serve_accept;
      deviation_raw <= {raw_high_next, raw_low};
      deviation_raw_valid <= raw_valid;
      deviation_wrap <= deviation_raw;
      deviation_wrap_valid <= deviation_raw_valid;
      wrap_down <= ~deviation_raw[40] & beyond_half;
      wrap_up <= deviation_raw[40] & beyond_half;
      // the idle deviation register carries each inverted trim operand to the sum
      if (trimming) begin
        deviation <= ~trim_value;
      end else begin
        deviation <= {add25(deviation_wrap[40:16], period_addend, wrap_down), deviation_wrap[15:0]};
      end
      deviation_valid <= deviation_wrap_valid;
      trim_add <= trimming;
    end
  end

  // sequence after the close
  assign drained = ~pop & ~serve_valid & ~raw_valid & ~deviation_raw_valid & ~deviation_wrap_valid & ~deviation_valid & ~sum_carry;
  assign stepping = computing & ((step != 5'd0) | drained);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      computing <= 1'b0;
      step <= 5'd0;
    end else begin
      if (closing) begin
        computing <= 1'b1;
      end else if (computing && step == FINISH) begin
        computing <= 1'b0;
      end
      if (computing && step == FINISH) begin
        step <= 5'd0;
      end else if (stepping) begin
        step <= step + 5'd1;
      end
    end
  end

  // two highest, two lowest and the sum, compared with the sign bit flipped
  assign deviation_flip = {~deviation[40], deviation[39:0]};
  assign new_highest_first = greater41(deviation_flip, {~highest_first[40], highest_first[39:0]});
  assign new_highest_second = greater41(deviation_flip, {~highest_second[40], highest_second[39:0]});
  assign new_lowest_first = greater41({~lowest_first[40], lowest_first[39:0]}, deviation_flip);
  assign new_lowest_second = greater41({~lowest_second[40], lowest_second[39:0]}, deviation_flip);

  // trim k = 1 from three values and k = 2 from five
  assign trim_one = slot_valid[2];
  assign trim_two = slot_valid[4];
  assign trimming = computing & (step >= TRIM_FIRST) & (step <= TRIM_LAST);

  always @* begin
    case (step[1:0])
      2'd1: trim_value = trim_one ? highest_first : 41'd0;
      2'd2: trim_value = trim_one ? lowest_first : 41'd0;
      2'd3: trim_value = trim_two ? highest_second : 41'd0;
      default: trim_value = trim_two ? lowest_second : 41'd0;
    endcase
  end

  // the high half takes the low half's carry one cycle later
  assign sum_low_next = {1'b0, sum_low} + {1'b0, deviation[21:0]} + {22'd0, trim_add};
  assign sum_high_addend = (deviation_valid | trim_add) ? {{3{deviation[40]}}, deviation[40:22]} : 22'd0;
  assign sum = {sum_high, sum_low};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low <= 22'd0;
      sum_carry <= 1'b0;
      sum_high <= 22'd0;
      highest_first <= LOWEST;
      highest_second <= LOWEST;
      lowest_first <= HIGHEST;
      lowest_second <= HIGHEST;
    end else if (computing && step == FINISH) begin
      sum_low <= 22'd0;
      sum_carry <= 1'b0;
      sum_high <= 22'd0;
      highest_first <= LOWEST;
      highest_second <= LOWEST;
      lowest_first <= HIGHEST;
      lowest_second <= HIGHEST;
    end else begin
      if (deviation_valid || trim_add) begin
        sum_low <= sum_low_next[21:0];
      end
      sum_carry <= (deviation_valid | trim_add) & sum_low_next[22];
      sum_high <= sum_high + sum_high_addend + {21'd0, sum_carry};
      if (deviation_valid) begin
        if (new_highest_first) begin
          highest_first <= deviation;
          highest_second <= highest_first;
        end else if (new_highest_second) begin
          highest_second <= deviation;
        end
        if (new_lowest_first) begin
          lowest_first <= deviation;
          lowest_second <= lowest_first;
        end else if (new_lowest_second) begin
          lowest_second <= deviation;
        end
      end
    end
  end

  // the mean shifts for m = 1, 2 and 4 and divides two bits a step for m = 3 (seven values)
  assign divide_by_four = slot_valid[7];
  assign divide_by_three = slot_valid[6] & ~slot_valid[7];
  assign divide_by_two = (slot_valid[1] & ~slot_valid[2]) | (slot_valid[3] & ~slot_valid[4]) | (slot_valid[5] & ~slot_valid[6]);
  assign dividing = computing & (step >= DIVIDE_FIRST) & (step <= DIVIDE_LAST);

  assign partial_high = {remainder, divide_register[43]};
  assign quotient_high = partial_high >= 3'd3;
  assign remainder_high = quotient_high ? partial_high[1:0] - 2'd3 : partial_high[1:0];
  assign partial_low = {remainder_high, divide_register[42]};
  assign quotient_low = partial_low >= 3'd3;
  assign remainder_low = quotient_low ? partial_low[1:0] - 2'd3 : partial_low[1:0];

  // The sum is biased by 3 * 2^43 to divide it as unsigned, and the bias leaves as bit 43 of the quotient.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_register <= 44'd0;
      remainder <= 2'd0;
    end else if (computing && step == DIVIDE_LOAD) begin
      divide_register <= {~sum[43], sum[42:0]};
      remainder <= 2'd1;
    end else if (dividing) begin
      divide_register <= {divide_register[41:0], quotient_high, quotient_low};
      remainder <= remainder_low;
    end
  end

  assign quotient = divide_by_three ? {~divide_register[43], divide_register[42:0]} :
                    divide_by_four ? {{2{sum[43]}}, sum[43:2]} :
                    divide_by_two ? {sum[43], sum[43:1]} :
                    sum;

  // masters in the window
  assign value_count[3] = slot_valid[7];
  assign value_count[2] = slot_valid[3] & ~slot_valid[7];
  assign value_count[1] = (slot_valid[1] & ~slot_valid[3]) | (slot_valid[5] & ~slot_valid[7]);
  assign value_count[0] = (slot_valid[0] & ~slot_valid[1]) | (slot_valid[2] & ~slot_valid[3]) | (slot_valid[4] & ~slot_valid[5]) | (slot_valid[6] & ~slot_valid[7]);

  // correction = -mean saturated to 32 bits, with the low half negated a step before the high half
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negated_low <= 16'd0;
      negate_carry <= 1'b0;
      saturate_high <= 1'b0;
      saturate_low <= 1'b0;
      correction_out <= 32'd0;
      correction_out_valid <= 1'b0;
      count_out <= 4'd0;
    end else begin
      if (computing && step == NEGATE) begin
        negated_low <= ~quotient[15:0] + 16'd1;
        negate_carry <= quotient[15:0] == 16'd0;
        saturate_high <= ~quotient[43] & (quotient[42:31] != 12'd0);
        saturate_low <= quotient[43] & ((quotient[42:31] != 12'hfff) | (quotient[30:0] == 31'd0));
      end
      correction_out_valid <= computing & (step == FINISH);
      if (computing && step == FINISH) begin
        count_out <= value_count;
        if (saturate_high) begin
          correction_out <= 32'h80000000;
        end else if (saturate_low) begin
          correction_out <= 32'h7fffffff;
        end else begin
          correction_out <= {~quotient[31:16] + {15'd0, negate_carry}, negated_low};
        end
      end
    end
  end

  assign correction = correction_out;
  assign correction_valid = correction_out_valid;
  assign count = count_out;

endmodule
