module swp_queue_manager (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        init_active,
  input  wire [7:0]  init_address,
  input  wire        init_done,
  input  wire [7:0]  record_valid,
  input  wire [7:0]  record_keep,
  input  wire [63:0] record_first,
  input  wire [63:0] record_last,
  input  wire [39:0] record_cells,
  input  wire [87:0] record_length,
  input  wire [15:0] record_class,
  input  wire [31:0] record_dest,
  output wire [7:0]  record_ack,
  output reg         chain_request,
  output reg  [7:0]  chain_head,
  output reg  [7:0]  chain_tail,
  output reg  [4:0]  chain_count,
  input  wire        chain_ack,
  input  wire [3:0]  dequeue_request,
  input  wire [7:0]  dequeue_class,
  input  wire [3:0]  engine_busy,
  output wire [3:0]  engine_start,
  output wire [31:0] engine_cell,
  output wire [43:0] engine_length,
  output wire [11:0] engine_readers,
  output reg  [11:0] deq_ready,
  output wire [43:0] deq_len_be,
  output wire [43:0] deq_len_rc,
  output wire [43:0] deq_len_tt,
  input  wire [8:0]  desc_share,
  output reg  [8:0]  free_descs,
  input  wire        drop_count_load,
  input  wire [31:0] drop_count_value,
  output reg  [31:0] drop_count,
  input  wire        mbist_mode,
  input  wire        mbist_start,
  output wire        mbist_done,
  output wire        mbist_fail
);

  // descriptor: [7:0] next, [15:8] first cell, [26:16] length, [29:27] readers.
  // Queue pointers, occupancy and the head's contents are registers. They change when a step issues,
  // except the new head after a dequeue and the head contents, which come from memory reads.
  localparam [2:0] DEQUEUE = 3'd0;
  localparam [2:0] FILL    = 3'd1;
  localparam [2:0] DATA    = 3'd2;
  localparam [2:0] LINK    = 3'd3;
  localparam [2:0] POP     = 3'd4;
  localparam [2:0] RELEASE = 3'd5;

  genvar queue;
  genvar engine;
  integer index;

  wire [11:0]  occupied;
  wire [11:0]  known;
  wire [11:0]  pending;
  wire [11:0]  fill_wanted;
  wire [95:0]  head;
  wire [95:0]  tail;
  wire [95:0]  head_cell;
  wire [131:0] head_length;
  wire [35:0]  head_readers;

  // free descriptor list and the stash of descriptors taken from it
  reg [7:0]  list_head;
  reg [7:0]  list_tail;
  reg [8:0]  list_count;
  reg [31:0] stash;
  reg [1:0]  stash_read;
  reg [1:0]  stash_write;
  reg [2:0]  stash_count;

  // frame being enqueued; a link to the old tail follows each data write into a non-empty queue
  reg        current_valid;
  reg [3:0]  current_dest;
  reg [1:0]  current_class;
  reg [7:0]  current_cell;
  reg [10:0] current_length;
  reg [2:0]  current_readers;
  reg        link_wanted;
  reg [7:0]  link_address;
  reg [7:0]  link_value;

  // pipeline: issue, read, read data, modify and write
  reg        first_valid;
  reg        first_read;
  reg [2:0]  first_type;
  reg [7:0]  first_address;
  reg [21:0] first_value;
  reg [3:0]  first_queue;
  reg        second_valid;
  reg [2:0]  second_type;
  reg [7:0]  second_address;
  reg [21:0] second_value;
  reg [3:0]  second_queue;
  reg        third_valid;
  reg [2:0]  third_type;
  reg [7:0]  third_address;
  reg [21:0] third_value;
  reg [3:0]  third_queue;
  reg [29:0] read_word;
  reg        pop_busy;

  // the write in the port register and the two before it have not reached a read issued with them
  reg        store_valid;
  reg [7:0]  store_address;
  reg [29:0] store_word;
  reg        prior_valid;
  reg [7:0]  prior_address;
  reg [29:0] prior_word;
  reg        older_valid;
  reg [7:0]  older_address;
  reg [29:0] older_word;

  wire [31:0] a_read_data;
  wire [31:0] b_read_data;

  // dequeue requests from the slices
  wire [11:0] accept;

  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : g_engine
      localparam [3:0] BASE = 3 * engine;

      wire [1:0] class_code = (dequeue_class[2*engine +: 2] == 2'd3) ? 2'd0 : dequeue_class[2*engine +: 2];
      wire [3:0] queue_number = BASE + {2'd0, class_code};
      wire       taken = dequeue_request[engine] & ~engine_busy[engine] & deq_ready[queue_number];

      assign engine_start[engine]           = taken;
      assign engine_cell[8*engine +: 8]     = head_cell[8*queue_number +: 8];
      assign engine_length[11*engine +: 11] = head_length[11*queue_number +: 11];
      assign engine_readers[3*engine +: 3]  = head_readers[3*queue_number +: 3];
      assign accept[3*engine]               = taken & (class_code == 2'd0);
      assign accept[3*engine+1]             = taken & (class_code == 2'd1);
      assign accept[3*engine+2]             = taken & (class_code == 2'd2);
      assign deq_len_be[11*engine +: 11]    = head_length[11*(3*engine) +: 11];
      assign deq_len_rc[11*engine +: 11]    = head_length[11*(3*engine+1) +: 11];
      assign deq_len_tt[11*engine +: 11]    = head_length[11*(3*engine+2) +: 11];
    end
  endgenerate

  // read data at the modify stage, with the writes still in flight
  wire [29:0] word = (store_valid & (store_address == third_address)) ? store_word :
                     (prior_valid & (prior_address == third_address)) ? prior_word :
                     (older_valid & (older_address == third_address)) ? older_word : read_word;
  wire        modify_dequeue = third_valid & (third_type == DEQUEUE);
  wire        modify_fill = third_valid & (third_type == FILL);
  wire        modify_pop = third_valid & (third_type == POP);
  wire        modify_free = modify_dequeue | (third_valid & (third_type == RELEASE));

  // one step a cycle: link, dequeue, free list pop, head fill, enqueue
  reg [3:0] dequeue_queue;
  reg [3:0] fill_queue;
  reg [1:0] enqueue_slice;

  always @(*) begin
    dequeue_queue = 4'd0;
    fill_queue = 4'd0;
    for (index = 11; index >= 0; index = index - 1) begin
      if (pending[index]) begin
        dequeue_queue = index[3:0];
      end
      if (fill_wanted[index]) begin
        fill_queue = index[3:0];
      end
    end
    enqueue_slice = 2'd0;
    for (index = 3; index >= 0; index = index - 1) begin
      if (current_dest[index]) begin
        enqueue_slice = index[1:0];
      end
    end
  end

  wire [3:0] enqueue_queue = 4'd3 * {2'd0, enqueue_slice} + {2'd0, current_class};
  wire       step_link = link_wanted;
  wire       step_dequeue = ~step_link & (|pending);
  // a pop may issue in the cycle the previous one returns, from the head it read
  wire       pop_free = modify_pop ? (list_count > 9'd1) & (stash_count < 3'd3) : ~pop_busy & (list_count != 9'd0) & (stash_count != 3'd4);
  wire       step_pop = ~step_link & ~step_dequeue & init_done & pop_free;
  wire       step_fill = ~step_link & ~step_dequeue & ~step_pop & (|fill_wanted);
  wire       step_enqueue = ~step_link & ~step_dequeue & ~step_pop & ~step_fill & current_valid & (stash_count != 3'd0);
  wire [3:0] step_queue = step_dequeue ? dequeue_queue : (step_fill ? fill_queue : enqueue_queue);

  wire       selected_occupied = occupied[step_queue];
  wire [7:0] selected_head = head[8*step_queue +: 8];
  wire [7:0] selected_tail = tail[8*step_queue +: 8];
  wire       selected_last = (selected_head == selected_tail);
  wire [7:0] descriptor = stash[8*stash_read +: 8];
  wire       enqueue_data = step_enqueue & selected_occupied;

  // writes of the modify stage
  reg        modify_write;
  reg [7:0]  modify_address;
  reg [29:0] modify_word;

  always @(*) begin
    modify_write   = 1'b0;
    modify_address = third_address;
    modify_word    = {third_value, 8'd0};
    case (third_type)
      DATA: begin
        modify_write = third_valid;
      end
      LINK: begin
        modify_write = third_valid;
        modify_word  = {word[29:8], third_value[7:0]};
      end
      DEQUEUE, RELEASE: begin
        modify_write   = third_valid & (list_count != 9'd0);
        modify_address = list_tail;
        modify_word    = {22'd0, third_value[7:0]};
      end
      default: begin
        modify_write = 1'b0;
      end
    endcase
  end

  generate
    for (queue = 0; queue < 12; queue = queue + 1) begin : g_queue
      reg        queue_occupied;
      reg        queue_known;
      reg        queue_pending;
      reg        queue_fill;
      reg [7:0]  queue_head;
      reg [7:0]  queue_tail;
      reg [7:0]  queue_cell;
      reg [10:0] queue_length;
      reg [2:0]  queue_readers;

      wire issue_here = (step_queue == queue);
      wire dequeue_here = step_dequeue & issue_here;
      wire enqueue_here = step_enqueue & issue_here;
      wire fill_here = step_fill & issue_here;
      wire returned_here = (third_queue == queue);
      wire cache_fill = modify_fill & returned_here;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_occupied <= 1'b0;
          queue_known    <= 1'b0;
          queue_pending  <= 1'b0;
          queue_fill     <= 1'b0;
          queue_head     <= 8'd0;
          queue_tail     <= 8'd0;
        end else begin
          if (accept[queue]) begin
            queue_pending <= 1'b1;
          end else if (dequeue_here) begin
            queue_pending <= 1'b0;
          end

          if (dequeue_here) begin
            queue_known <= 1'b0;
            if (selected_last) begin
              queue_occupied <= 1'b0;
            end
          end else if (enqueue_here) begin
            queue_tail <= descriptor;
            if (!queue_occupied) begin
              queue_occupied <= 1'b1;
              queue_known    <= 1'b1;
              queue_head     <= descriptor;
            end
          end

          // the new head arrives from the dequeue's read, then its contents from a fill
          if (modify_dequeue & returned_here) begin
            queue_head <= word[7:0];
          end
          if (fill_here) begin
            queue_fill <= 1'b0;
          end else if (modify_dequeue & returned_here) begin
            queue_fill <= 1'b1;
          end
          if (cache_fill) begin
            queue_known <= 1'b1;
          end
        end
      end

      // head contents, from the enqueue into an empty queue or from a fill
      wire cache_load = (enqueue_here & ~queue_occupied) | cache_fill;
      wire cache_clock;

      swp_clock_gate u_cache_gate (
        .clk         (clk),
        .enable      (cache_load),
        .test_enable (test_enable),
        .gated_clk   (cache_clock)
      );

      always @(posedge cache_clock or negedge rst_n) begin
        if (!rst_n) begin
          queue_cell    <= 8'd0;
          queue_length  <= 11'd0;
          queue_readers <= 3'd0;
        end else if (cache_fill) begin
          queue_cell    <= word[15:8];
          queue_length  <= word[26:16];
          queue_readers <= word[29:27];
        end else begin
          queue_cell    <= current_cell;
          queue_length  <= current_length;
          queue_readers <= current_readers;
        end
      end

      assign occupied[queue]             = queue_occupied;
      assign known[queue]                = queue_known;
      assign pending[queue]              = queue_pending;
      assign fill_wanted[queue]          = queue_fill;
      assign head[8*queue +: 8]          = queue_head;
      assign tail[8*queue +: 8]          = queue_tail;
      assign head_cell[8*queue +: 8]     = queue_cell;
      assign head_length[11*queue +: 11] = queue_length;
      assign head_readers[3*queue +: 3]  = queue_readers;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_ready <= 12'd0;
    end else begin
      deq_ready <= occupied & known & ~pending & ~accept;
    end
  end

  // frame records from the packers; a discard is taken even while a kept frame is being enqueued
  reg [2:0] keep_index;
  reg [2:0] discard_index;

  always @(*) begin
    keep_index = 3'd0;
    discard_index = 3'd0;
    for (index = 7; index >= 0; index = index - 1) begin
      if (record_valid[index] & record_keep[index]) begin
        keep_index = index[2:0];
      end
      if (record_valid[index] & ~record_keep[index]) begin
        discard_index = index[2:0];
      end
    end
  end

  wire       take_discard = init_done & ~chain_request & (|(record_valid & ~record_keep));
  wire       take_keep = init_done & ~take_discard & ~current_valid & ~chain_request & (|(record_valid & record_keep));
  wire [2:0] record_index = take_discard ? discard_index : keep_index;
  wire [3:0] taken_dest = record_dest[4*keep_index +: 4];
  wire [1:0] taken_class = record_class[2*keep_index +: 2];
  wire [2:0] taken_readers = {2'd0, taken_dest[0]} + {2'd0, taken_dest[1]} + {2'd0, taken_dest[2]} + {2'd0, taken_dest[3]};
  wire       taken_best_effort = (taken_class == 2'd0) | (taken_class == 2'd3);
  wire [9:0] needed = {7'd0, taken_readers} + (taken_best_effort ? {1'd0, desc_share} : 10'd0);
  wire       granted = take_keep & (taken_dest != 4'd0) & ({1'b0, free_descs} >= needed);
  wire       dropped = take_keep & ~granted;
  wire       take_record = take_discard | take_keep;

  assign record_ack = take_record ? (8'd1 << record_index) : 8'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      current_dest    <= 4'd0;
      current_class   <= 2'd0;
      current_cell    <= 8'd0;
      current_length  <= 11'd0;
      current_readers <= 3'd0;
      link_wanted     <= 1'b0;
      link_address    <= 8'd0;
      link_value      <= 8'd0;
      chain_request   <= 1'b0;
      chain_head      <= 8'd0;
      chain_tail      <= 8'd0;
      chain_count     <= 5'd0;
      drop_count      <= 32'd0;
      free_descs      <= 9'd256;
    end else begin
      if (granted) begin
        current_valid   <= 1'b1;
        current_dest    <= taken_dest;
        current_class   <= (taken_class == 2'd3) ? 2'd0 : taken_class;
        current_cell    <= record_first[8*keep_index +: 8];
        current_length  <= record_length[11*keep_index +: 11];
        current_readers <= taken_readers;
      end else if (step_enqueue) begin
        current_dest <= current_dest & ~(4'd1 << enqueue_slice);
        if (current_dest == (4'd1 << enqueue_slice)) begin
          current_valid <= 1'b0;
        end
      end

      // the link must issue before anything reads the old tail
      link_wanted  <= enqueue_data;
      link_address <= selected_tail;
      link_value   <= descriptor;

      if (take_record & ~granted) begin
        chain_request <= 1'b1;
        chain_head    <= record_first[8*record_index +: 8];
        chain_tail    <= record_last[8*record_index +: 8];
        chain_count   <= record_cells[5*record_index +: 5];
      end else if (chain_ack) begin
        chain_request <= 1'b0;
      end

      if (drop_count_load) begin
        drop_count <= drop_count_value;
      end else if (dropped) begin
        drop_count <= drop_count + 32'd1;
      end

      free_descs <= free_descs - (granted ? {6'd0, taken_readers} : 9'd0) + {8'd0, step_dequeue};
    end
  end

  // pipeline, free list and stash
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid   <= 1'b0;
      first_read    <= 1'b0;
      first_type    <= DEQUEUE;
      second_valid  <= 1'b0;
      second_type   <= DEQUEUE;
      third_valid   <= 1'b0;
      third_type    <= DEQUEUE;
      pop_busy      <= 1'b0;
      list_head     <= 8'd0;
      list_tail     <= 8'd255;
      list_count    <= 9'd256;
      stash_read    <= 2'd0;
      stash_write   <= 2'd0;
      stash_count   <= 3'd0;
      store_valid   <= 1'b0;
      store_address <= 8'd0;
      store_word    <= 30'd0;
      prior_valid   <= 1'b0;
      prior_address <= 8'd0;
      prior_word    <= 30'd0;
      older_valid   <= 1'b0;
      older_address <= 8'd0;
      older_word    <= 30'd0;
    end else begin
      first_valid <= step_link | step_dequeue | step_fill | enqueue_data | step_pop;
      first_read  <= step_link | (step_dequeue & ~selected_last) | step_fill | step_pop;
      if (step_link) begin
        first_type <= LINK;
      end else if (step_dequeue) begin
        first_type <= selected_last ? RELEASE : DEQUEUE;
      end else if (step_fill) begin
        first_type <= FILL;
      end else if (step_enqueue) begin
        first_type <= DATA;
      end else begin
        first_type <= POP;
      end
      second_valid <= first_valid;
      second_type  <= first_type;
      third_valid  <= second_valid;
      third_type   <= second_type;

      if (step_pop) begin
        pop_busy <= 1'b1;
      end else if (modify_pop) begin
        pop_busy <= 1'b0;
      end

      // free list: a dequeue returns the old head, a pop takes the list head into the stash
      if (modify_free) begin
        if (list_count == 9'd0) begin
          list_head <= third_value[7:0];
        end
        list_tail  <= third_value[7:0];
        list_count <= list_count + 9'd1;
      end else if (modify_pop) begin
        if (list_count != 9'd1) begin
          list_head <= word[7:0];
        end
        list_count <= list_count - 9'd1;
      end

      stash_count <= stash_count + {2'd0, modify_pop} - {2'd0, step_enqueue};
      if (modify_pop) begin
        stash_write <= stash_write + 2'd1;
      end
      if (step_enqueue) begin
        stash_read <= stash_read + 2'd1;
      end

      if (init_active) begin
        store_valid   <= 1'b1;
        store_address <= init_address;
        store_word    <= {22'd0, init_address + 8'd1};
      end else begin
        store_valid   <= modify_write;
        store_address <= modify_address;
        store_word    <= modify_word;
      end
      prior_valid   <= store_valid;
      prior_address <= store_address;
      prior_word    <= store_word;
      older_valid   <= prior_valid;
      older_address <= prior_address;
      older_word    <= prior_word;
    end
  end

  always @(posedge clk) begin
    if (modify_pop) begin
      stash[8*stash_write +: 8] <= third_address;
    end
    if (step_link) begin
      first_address <= link_address;
      first_value   <= {14'd0, link_value};
    end else if (step_pop) begin
      first_address <= modify_pop ? word[7:0] : list_head;
      first_value   <= 22'd0;
    end else if (step_enqueue) begin
      first_address <= descriptor;
      first_value   <= {current_readers, current_length, current_cell};
    end else begin
      first_address <= selected_head;
      first_value   <= {14'd0, selected_head};
    end
    first_queue    <= step_queue;
    second_address <= first_address;
    second_value   <= first_value;
    second_queue   <= first_queue;
    third_address  <= second_address;
    third_value    <= second_value;
    third_queue    <= second_queue;
    read_word      <= a_read_data[29:0];
  end

  // memory test, port A then port B
  wire        a_bist_enable;
  wire        a_bist_memory_enable;
  wire        a_bist_write;
  wire        a_bist_read;
  wire [7:0]  a_bist_address;
  wire [31:0] a_bist_write_data;
  wire [31:0] a_bist_write_mask;
  wire        b_bist_enable;
  wire        b_bist_memory_enable;
  wire        b_bist_write;
  wire        b_bist_read;
  wire [7:0]  b_bist_address;
  wire [31:0] b_bist_write_data;
  wire [31:0] b_bist_write_mask;
  wire        a_done;
  wire        a_fail;
  wire        b_done;
  wire        b_fail;

  swp_ram_2p256x32 u_ram (
    .clk                  (clk),
    .a_enable             (first_read),
    .a_address            (first_address),
    .a_read_data          (a_read_data),
    .b_enable             (store_valid),
    .b_address            (store_address),
    .b_write_data         ({2'd0, store_word}),
    .a_bist_enable        (a_bist_enable),
    .a_bist_memory_enable (a_bist_memory_enable),
    .a_bist_write         (a_bist_write),
    .a_bist_read          (a_bist_read),
    .a_bist_address       (a_bist_address),
    .a_bist_write_data    (a_bist_write_data),
    .a_bist_write_mask    (a_bist_write_mask),
    .b_read_data          (b_read_data),
    .b_bist_enable        (b_bist_enable),
    .b_bist_memory_enable (b_bist_memory_enable),
    .b_bist_write         (b_bist_write),
    .b_bist_read          (b_bist_read),
    .b_bist_address       (b_bist_address),
    .b_bist_write_data    (b_bist_write_data),
    .b_bist_write_mask    (b_bist_write_mask)
  );

  swp_mbist_engine #(
    .WIDTH (32)
  ) u_mbist_a (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (mbist_mode & mbist_start),
    .bist_enable        (a_bist_enable),
    .bist_memory_enable (a_bist_memory_enable),
    .bist_write         (a_bist_write),
    .bist_read          (a_bist_read),
    .bist_address       (a_bist_address),
    .bist_write_data    (a_bist_write_data),
    .bist_write_mask    (a_bist_write_mask),
    .read_data          (a_read_data),
    .done               (a_done),
    .fail               (a_fail)
  );

  swp_mbist_engine #(
    .WIDTH (32)
  ) u_mbist_b (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (mbist_mode & mbist_start & a_done),
    .bist_enable        (b_bist_enable),
    .bist_memory_enable (b_bist_memory_enable),
    .bist_write         (b_bist_write),
    .bist_read          (b_bist_read),
    .bist_address       (b_bist_address),
    .bist_write_data    (b_bist_write_data),
    .bist_write_mask    (b_bist_write_mask),
    .read_data          (b_read_data),
    .done               (b_done),
    .fail               (b_fail)
  );

  assign mbist_done = b_done;
  assign mbist_fail = a_fail | b_fail;

endmodule
