module swp_decision (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        init_active,
  input  wire [7:0]  init_index,
  input  wire [25:0] police_time,
  input  wire        sweep_enable,
  input  wire        request_a,
  output wire        grant_a,
  input  wire        present_a,
  input  wire [7:0]  index_a,
  input  wire [7:0]  sequence_a,
  input  wire        format_good_a,
  input  wire        known_a,
  input  wire        size_good_a,
  input  wire [3:0]  dest_a,
  input  wire [1:0]  class_a,
  input  wire        sync_a,
  input  wire        integration_a,
  input  wire        refused_a,
  input  wire [25:0] arrival_a,
  input  wire [25:0] arrival_jitter_a,
  input  wire [25:0] arrival_gap_a,
  input  wire [25:0] gap_a,
  input  wire        request_b,
  output wire        grant_b,
  input  wire        present_b,
  input  wire [7:0]  index_b,
  input  wire [7:0]  sequence_b,
  input  wire        format_good_b,
  input  wire        known_b,
  input  wire        size_good_b,
  input  wire [3:0]  dest_b,
  input  wire [1:0]  class_b,
  input  wire        sync_b,
  input  wire        integration_b,
  input  wire        refused_b,
  input  wire [25:0] arrival_b,
  input  wire [25:0] arrival_jitter_b,
  input  wire [25:0] arrival_gap_b,
  input  wire [25:0] gap_b,
  input  wire        state_request,
  input  wire [7:0]  state_index,
  output wire        state_grant,
  output wire        state_return,
  output wire [63:0] state_word,
  output reg         dec_valid,
  output reg         dec_plane,
  output reg         dec_keep,
  output reg  [3:0]  dec_dest,
  output reg  [1:0]  dec_class,
  output reg         pcf_start_a,
  output reg         pcf_start_b,
  output reg         count_forwarded,
  output reg         count_duplicate,
  output reg         count_invalid,
  output reg         count_policed,
  output reg         count_unknown,
  output reg         count_not_stored,
  output reg         count_sync,
  output reg         ram_enable,
  output reg         ram_write,
  output reg  [7:0]  ram_address,
  output wire [63:0] ram_write_data,
  output wire [63:0] ram_write_mask,
  input  wire [63:0] ram_read_data
);

  localparam [1:0] KIND_NONE  = 2'd0;
  localparam [1:0] KIND_FRAME = 2'd1;
  localparam [1:0] KIND_SWEEP = 2'd2;
  localparam [1:0] KIND_STATE = 2'd3;

  // port stage (the macro inputs themselves)
  reg [1:0]  port_kind_q;
  reg        port_plane_q;

  // read data stage
  reg [1:0]  data_kind_q;
  reg        data_plane_q;
  reg [7:0]  data_index_q;

  // check stage
  reg [63:0] state_q;
  reg [1:0]  check_kind_q;
  reg        check_plane_q;
  reg [7:0]  check_index_q;
  reg [7:0]  check_sequence_q;
  reg        check_eligible_q;
  reg        check_sync_q;
  reg        check_integration_q;
  reg        check_invalid_q;
  reg        check_unknown_q;
  reg        check_not_stored_q;
  reg [25:0] check_arrival_q;
  reg [25:0] check_arrival_jitter_q;
  reg [25:0] check_arrival_gap_q;
  reg [25:0] check_gap_q;
  reg [3:0]  check_dest_q;
  reg [1:0]  check_class_q;

  // write-back register: the macro's data and mask inputs
  reg        write_pending_q;
  reg [7:0]  write_index_q;
  reg [8:0]  write_redundancy_q;
  reg [25:0] write_due_q;
  reg        write_due_valid_q;
  reg        mask_redundancy_q;
  reg        mask_due_a_q;
  reg        mask_valid_a_q;
  reg        mask_due_b_q;
  reg        mask_valid_b_q;
  reg        mask_spare_q;

  // forwarding of the redundancy field
  reg        forward_valid_q;
  reg [7:0]  forward_index_q;
  reg [8:0]  forward_state_q;

  // background sweep
  reg [7:0]  sweep_index_q;
  reg        sweep_busy_q;
  reg        sweep_write_q;
  reg        sweep_conflict_q;
  reg        sweep_check_q;
  reg [25:0] sweep_time_q;
  reg        sweep_expire_a_q;
  reg        sweep_expire_b_q;

  // register reads of the table
  reg [3:0]  state_wait_q;

  // port arbitration
  wire check_frame    = (check_kind_q == KIND_FRAME);
  wire check_sweep    = (check_kind_q == KIND_SWEEP);
  wire data_frame     = (data_kind_q == KIND_FRAME);
  wire pending_write  = write_pending_q | check_frame;
  // A waiting write goes ahead of reads only when the next result would overwrite it.
  wire forced_write   = pending_write & data_frame;
  // A register read that has waited 8 cycles goes ahead of frame reads, which delays a decision
  // by at most one cycle and keeps the read within its answer time.
  wire state_urgent   = state_request & state_wait_q[3] & ~init_active & ~forced_write;
  wire select_a       = ~forced_write & ~state_urgent & request_a;
  wire select_b       = ~forced_write & ~state_urgent & ~request_a & request_b;
  wire select_write   = forced_write | (~state_urgent & ~request_a & ~request_b & pending_write);
  wire leftover       = ~forced_write & ~state_urgent & ~request_a & ~request_b & ~pending_write;
  wire select_init    = leftover & init_active;
  wire port_frame_hit = (port_kind_q == KIND_FRAME) & (ram_address == sweep_index_q);
  wire sweep_clash    = sweep_conflict_q | port_frame_hit;
  wire select_sweep_write = leftover & ~init_active & sweep_write_q & ~sweep_clash;
  wire select_state   = state_urgent | (leftover & ~init_active & ~sweep_write_q & state_request);
  wire pipeline_empty = (port_kind_q == KIND_NONE) & (data_kind_q == KIND_NONE) & (check_kind_q == KIND_NONE);
  wire select_sweep_read = leftover & ~init_active & sweep_enable & ~sweep_write_q & ~state_request & ~sweep_busy_q & pipeline_empty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable   <= 1'b0;
      ram_write    <= 1'b0;
      ram_address  <= 8'd0;
      port_kind_q  <= KIND_NONE;
      port_plane_q <= 1'b0;
    end else begin
      ram_enable <= select_a | select_b | select_write | select_init | select_sweep_write | select_state | select_sweep_read;
      ram_write  <= select_write | select_init | select_sweep_write;
      if (select_write)
        ram_address <= check_frame ? check_index_q : write_index_q;
      else if (select_a)
        ram_address <= index_a;
      else if (select_b)
        ram_address <= index_b;
      else if (select_init)
        ram_address <= init_index;
      else if (select_sweep_write | select_sweep_read)
        ram_address <= sweep_index_q;
      else if (select_state)
        ram_address <= state_index;
      if (select_a | select_b)
        port_kind_q <= KIND_FRAME;
      else if (select_sweep_read)
        port_kind_q <= KIND_SWEEP;
      else if (select_state)
        port_kind_q <= KIND_STATE;
      else
        port_kind_q <= KIND_NONE;
      port_plane_q <= select_b;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state_wait_q <= 4'd0;
    else if (~state_request | select_state)
      state_wait_q <= 4'd0;
    else if (~state_wait_q[3])
      state_wait_q <= state_wait_q + 4'd1;
  end

  assign grant_a     = select_a;
  assign grant_b     = select_b;
  assign state_grant = select_state;

  // read data stage
  // A frame whose input register holds a byte again did not end, so its read is dropped.
  wire port_cancel = (port_kind_q == KIND_FRAME) & (port_plane_q ? present_b : present_a);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_kind_q  <= KIND_NONE;
      data_plane_q <= 1'b0;
      data_index_q <= 8'd0;
      state_q      <= 64'd0;
    end else begin
      data_kind_q  <= port_cancel ? KIND_NONE : port_kind_q;
      data_plane_q <= port_plane_q;
      data_index_q <= ram_address;
      if (data_kind_q != KIND_NONE)
        state_q <= ram_read_data;
    end
  end

  // frame checks of the plane whose word is being read
  wire [7:0]  frame_sequence    = data_plane_q ? sequence_b : sequence_a;
  wire        format_good    = data_plane_q ? format_good_b : format_good_a;
  wire        known          = data_plane_q ? known_b : known_a;
  wire        size_good      = data_plane_q ? size_good_b : size_good_a;
  wire [3:0]  dest           = data_plane_q ? dest_b : dest_a;
  wire [1:0]  traffic_class  = data_plane_q ? class_b : class_a;
  wire        sync           = data_plane_q ? sync_b : sync_a;
  wire        integration    = data_plane_q ? integration_b : integration_a;
  wire        refused        = data_plane_q ? refused_b : refused_a;
  wire [25:0] arrival        = data_plane_q ? arrival_b : arrival_a;
  wire [25:0] arrival_jitter = data_plane_q ? arrival_jitter_b : arrival_jitter_a;
  wire [25:0] arrival_gap    = data_plane_q ? arrival_gap_b : arrival_gap_a;
  wire [25:0] gap            = data_plane_q ? gap_b : gap_a;
  wire        acceptable     = format_good & known & size_good;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_kind_q           <= KIND_NONE;
      check_plane_q          <= 1'b0;
      check_index_q          <= 8'd0;
      check_sequence_q       <= 8'd0;
      check_eligible_q       <= 1'b0;
      check_sync_q           <= 1'b0;
      check_integration_q    <= 1'b0;
      check_invalid_q        <= 1'b0;
      check_unknown_q        <= 1'b0;
      check_not_stored_q     <= 1'b0;
      check_arrival_q        <= 26'd0;
      check_arrival_jitter_q <= 26'd0;
      check_arrival_gap_q    <= 26'd0;
      check_gap_q            <= 26'd0;
      check_dest_q           <= 4'd0;
      check_class_q          <= 2'd0;
    end else begin
      check_kind_q           <= data_kind_q;
      check_plane_q          <= data_plane_q;
      check_index_q          <= data_index_q;
      check_sequence_q       <= frame_sequence;
      check_eligible_q       <= acceptable & ~sync & ~refused;
      check_sync_q           <= acceptable & sync;
      check_integration_q    <= acceptable & sync & integration;
      check_invalid_q        <= ~format_good | (known & ~size_good);
      check_unknown_q        <= format_good & ~known;
      check_not_stored_q     <= acceptable & ~sync & refused;
      check_arrival_q        <= arrival;
      check_arrival_jitter_q <= arrival_jitter;
      check_arrival_gap_q    <= arrival_gap;
      check_gap_q            <= gap;
      check_dest_q           <= dest;
      check_class_q          <= traffic_class;
    end
  end

  // one-cycle check and update, from the output register to the write-back register
  wire        forward_hit = forward_valid_q & (forward_index_q == check_index_q);
  wire [8:0]  redundancy  = forward_hit ? forward_state_q : state_q[8:0];
  wire [25:0] due_a       = state_q[34:9];
  wire [25:0] due_b       = state_q[61:36];
  wire        due_valid_a = state_q[35];
  wire        due_valid_b = state_q[62];
  wire [25:0] earliness_a = check_arrival_jitter_q - due_a;
  wire [25:0] earliness_b = check_arrival_jitter_q - due_b;
  wire [25:0] lead_a      = due_a - check_arrival_q;
  wire [25:0] lead_b      = due_b - check_arrival_q;
  wire        later_a     = due_valid_a & ~lead_a[25] & (due_a != check_arrival_q);
  wire        later_b     = due_valid_b & ~lead_b[25] & (due_b != check_arrival_q);
  wire [25:0] due_next_a  = later_a ? (due_a + check_gap_q) : check_arrival_gap_q;
  wire [25:0] due_next_b  = later_b ? (due_b + check_gap_q) : check_arrival_gap_q;
  wire        pass_a      = ~due_valid_a | ~earliness_a[25];
  wire        pass_b      = ~due_valid_b | ~earliness_b[25];
  // Both planes are worked out and selected late, to keep the plane select off the carry chains.
  wire        police_pass = check_plane_q ? pass_b : pass_a;
  wire [25:0] due_next    = check_plane_q ? due_next_b : due_next_a;
  wire [7:0]  distance    = check_sequence_q - redundancy[7:0];
  wire        fresh       = ~redundancy[8] | ((distance != 8'd0) & ~distance[7]);
  wire        update      = check_frame & check_eligible_q & police_pass;
  wire        keep        = update & fresh;
  wire [8:0]  redundancy_next = keep ? {1'b1, check_sequence_q} : redundancy;

  // sweep ageing, now taken at the sweep's read
  wire [25:0] age_a    = sweep_time_q - state_q[34:9];
  wire [25:0] age_b    = sweep_time_q - state_q[61:36];
  wire        expire_a = state_q[35] & (age_a[25:24] == 2'b01);
  wire        expire_b = state_q[62] & (age_b[25:24] == 2'b01);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q    <= 1'b0;
      write_index_q      <= 8'd0;
      write_redundancy_q <= 9'd0;
      write_due_q        <= 26'd0;
      write_due_valid_q  <= 1'b0;
      mask_redundancy_q  <= 1'b0;
      mask_due_a_q       <= 1'b0;
      mask_valid_a_q     <= 1'b0;
      mask_due_b_q       <= 1'b0;
      mask_valid_b_q     <= 1'b0;
      mask_spare_q       <= 1'b0;
    end else begin
      write_pending_q <= (write_pending_q | (check_frame & update)) & ~select_write;
      if (check_frame) begin
        write_index_q      <= check_index_q;
        write_redundancy_q <= redundancy_next;
        write_due_q        <= due_next;
        write_due_valid_q  <= 1'b1;
        mask_redundancy_q  <= update;
        mask_due_a_q       <= update & ~check_plane_q;
        mask_valid_a_q     <= update & ~check_plane_q;
        mask_due_b_q       <= update & check_plane_q;
        mask_valid_b_q     <= update & check_plane_q;
        mask_spare_q       <= 1'b0;
      end else if (select_init) begin
        write_redundancy_q <= 9'd0;
        write_due_q        <= 26'd0;
        write_due_valid_q  <= 1'b0;
        mask_redundancy_q  <= 1'b1;
        mask_due_a_q       <= 1'b1;
        mask_valid_a_q     <= 1'b1;
        mask_due_b_q       <= 1'b1;
        mask_valid_b_q     <= 1'b1;
        mask_spare_q       <= 1'b1;
      end else if (select_sweep_write) begin
        write_due_valid_q <= 1'b0;
        mask_redundancy_q <= 1'b0;
        mask_due_a_q      <= 1'b0;
        mask_valid_a_q    <= sweep_expire_a_q;
        mask_due_b_q      <= 1'b0;
        mask_valid_b_q    <= sweep_expire_b_q;
        mask_spare_q      <= 1'b0;
      end
    end
  end

  assign ram_write_data = {1'b0, write_due_valid_q, write_due_q, write_due_valid_q, write_due_q, write_redundancy_q};
  assign ram_write_mask = {mask_spare_q, mask_valid_b_q, {26{mask_due_b_q}}, mask_valid_a_q, {26{mask_due_a_q}}, {9{mask_redundancy_q}}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid_q <= 1'b0;
      forward_index_q <= 8'd0;
      forward_state_q <= 9'd0;
    end else if (update) begin
      forward_valid_q <= 1'b1;
      forward_index_q <= check_index_q;
      forward_state_q <= redundancy_next;
    end
  end

  // The ageing result is registered before the sweep decides. Its write is dropped when a frame
  // of the same link reads before the write lands.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index_q    <= 8'd0;
      sweep_busy_q     <= 1'b0;
      sweep_write_q    <= 1'b0;
      sweep_conflict_q <= 1'b0;
      sweep_check_q    <= 1'b0;
      sweep_time_q     <= 26'd0;
      sweep_expire_a_q <= 1'b0;
      sweep_expire_b_q <= 1'b0;
    end else begin
      sweep_check_q <= check_sweep;
      if (port_kind_q == KIND_SWEEP)
        sweep_time_q <= police_time;
      if (check_sweep) begin
        sweep_expire_a_q <= expire_a;
        sweep_expire_b_q <= expire_b;
      end
      if (select_sweep_read)
        sweep_conflict_q <= 1'b0;
      else if (sweep_busy_q & port_frame_hit)
        sweep_conflict_q <= 1'b1;
      if (select_sweep_read) begin
        sweep_busy_q <= 1'b1;
      end else if (sweep_check_q & ~sweep_write_q) begin
        if ((sweep_expire_a_q | sweep_expire_b_q) & ~sweep_clash) begin
          sweep_write_q <= 1'b1;
        end else begin
          sweep_busy_q  <= 1'b0;
          sweep_index_q <= sweep_index_q + 8'd1;
        end
      end else if (sweep_write_q & (select_sweep_write | sweep_clash)) begin
        sweep_write_q <= 1'b0;
        sweep_busy_q  <= 1'b0;
        sweep_index_q <= sweep_index_q + 8'd1;
      end
    end
  end

  // decision and event pulses
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid        <= 1'b0;
      dec_plane        <= 1'b0;
      dec_keep         <= 1'b0;
      dec_dest         <= 4'd0;
      dec_class        <= 2'd0;
      pcf_start_a      <= 1'b0;
      pcf_start_b      <= 1'b0;
      count_forwarded  <= 1'b0;
      count_duplicate  <= 1'b0;
      count_invalid    <= 1'b0;
      count_policed    <= 1'b0;
      count_unknown    <= 1'b0;
      count_not_stored <= 1'b0;
      count_sync       <= 1'b0;
    end else begin
      dec_valid        <= check_frame;
      dec_plane        <= check_plane_q;
      dec_keep         <= keep;
      dec_dest         <= keep ? check_dest_q : 4'd0;
      dec_class        <= keep ? check_class_q : 2'd0;
      pcf_start_a      <= check_frame & check_integration_q & ~check_plane_q;
      pcf_start_b      <= check_frame & check_integration_q & check_plane_q;
      count_forwarded  <= keep;
      count_duplicate  <= update & ~fresh;
      count_invalid    <= check_frame & check_invalid_q;
      count_policed    <= check_frame & check_eligible_q & ~police_pass;
      count_unknown    <= check_frame & check_unknown_q;
      count_not_stored <= check_frame & check_not_stored_q;
      count_sync       <= check_frame & check_sync_q;
    end
  end

  assign state_return = (check_kind_q == KIND_STATE);
  assign state_word   = state_q;

endmodule
