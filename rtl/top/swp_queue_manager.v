module swp_queue_manager (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        init_active,
  input  wire [7:0]  init_address,
  input  wire        init_done,
  input  wire [7:0]  record_ready,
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

  // A queued descriptor's word holds the next descriptor and that descriptor's contents: [7:0] next,
  // [15:8] first cell, [26:16] length, [29:27] readers. So an enqueue is one write into the old tail and a
  // dequeue reads the new head with its contents. The head's contents are kept in registers.
  // Free descriptors are kept in nodes of four: a node's word holds [7:0] the next node and [31:8] three
  // more free descriptors. Freed descriptors gather in a group of three until the fourth makes a node.
  localparam [1:0] DEQUEUE = 2'd0;
  localparam [1:0] RELEASE = 2'd1;
  localparam [1:0] POP     = 2'd2;
  localparam [1:0] ENQUEUE = 2'd3;

  genvar queue;
  genvar engine;
  integer index;

  wire [11:0]  occupied;
  wire [11:0]  pending;
  wire [11:0]  known_head;
  wire [95:0]  head;
  wire [95:0]  tail;
  wire [95:0]  head_cell;
  wire [131:0] head_length;
  wire [35:0]  head_readers;

  // free nodes, the group and the stash of descriptors taken from nodes
  reg [7:0]  top;
  reg [6:0]  node_count;
  reg [23:0] group;
  reg [1:0]  group_count;
  reg [63:0] stash;
  reg [2:0]  stash_read;
  reg        stash_write;
  reg [3:0]  stash_count;

  // frame being enqueued
  reg        current_valid;
  reg [3:0]  current_dest;
  reg [1:0]  current_class;
  reg [7:0]  current_cell;
  reg [10:0] current_length;
  reg [2:0]  current_readers;

  // pipeline: issue, read, read data, modify and write
  reg        first_valid;
  reg        first_read;
  reg [1:0]  first_type;
  reg [7:0]  first_address;
  reg [29:0] first_value;
  reg [3:0]  first_queue;
  reg        second_valid;
  reg [1:0]  second_type;
  reg [7:0]  second_address;
  reg [29:0] second_value;
  reg [3:0]  second_queue;
  reg        third_valid;
  reg [1:0]  third_type;
  reg [7:0]  third_address;
  reg [29:0] third_value;
  reg [3:0]  third_queue;
  reg [31:0] read_word;

  // the write in the port register and the two before it have not reached a read issued with them
  reg        store_valid;
  reg [7:0]  store_address;
  reg [31:0] store_word;
  reg        prior_valid;
  reg [7:0]  prior_address;
  reg [31:0] prior_word;
  reg        older_valid;
  reg [7:0]  older_address;
  reg [31:0] older_word;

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
  wire [31:0] word = (store_valid & (store_address == third_address)) ? store_word :
                     (prior_valid & (prior_address == third_address)) ? prior_word :
                     (older_valid & (older_address == third_address)) ? older_word : read_word;
  wire        modify_dequeue = third_valid & (third_type == DEQUEUE);
  wire        modify_free = third_valid & ~third_type[1];
  wire        modify_pop = third_valid & (third_type == POP);
  wire        modify_enqueue = third_valid & (third_type == ENQUEUE);

  // one step a cycle: dequeue, node pop, enqueue
  reg [3:0] dequeue_queue;
  reg [1:0] enqueue_slice;

  always @(*) begin
    dequeue_queue = 4'd0;
    for (index = 11; index >= 0; index = index - 1) begin
      if (pending[index]) begin
        dequeue_queue = index[3:0];
      end
    end
    enqueue_slice = 2'd0;
    for (index = 3; index >= 0; index = index - 1) begin
      if (current_dest[index]) begin
        enqueue_slice = index[1:0];
      end
    end
  end

  // a node pop must not pass a free that may push a node, since both move the top
  wire       pop_in_flight = (first_valid & (first_type == POP)) | (second_valid & (second_type == POP)) | modify_pop;
  wire       free_in_flight = (first_valid & ~first_type[1]) | (second_valid & ~second_type[1]) | modify_free;
  wire       from_stash = (stash_count != 4'd0);
  wire       supplied = from_stash | (group_count != 2'd0);
  wire [3:0] enqueue_queue = 4'd3 * {2'd0, enqueue_slice} + {2'd0, current_class};
  wire       step_dequeue = init_done & (|pending);
  wire       step_pop = init_done & ~step_dequeue & ~pop_in_flight & ~free_in_flight & (node_count != 7'd0) & (stash_count <= 4'd4);
  wire       step_enqueue = ~step_dequeue & ~step_pop & current_valid & supplied;
  wire       take_group = step_enqueue & ~from_stash;
  wire [3:0] step_queue = step_dequeue ? dequeue_queue : enqueue_queue;
  wire       finished = step_enqueue & (current_dest == (4'd1 << enqueue_slice));

  wire       selected_occupied = occupied[step_queue];
  wire [7:0] selected_head = head[8*step_queue +: 8];
  wire [7:0] selected_tail = tail[8*step_queue +: 8];
  wire       selected_last = (selected_head == selected_tail);
  wire [1:0] group_last = group_count - 2'd1;
  wire [1:0] group_slot = take_group ? group_last : group_count;
  wire [7:0] descriptor = from_stash ? stash[8*stash_read +: 8] : group[8*group_last +: 8];
  wire       enqueue_write = step_enqueue & selected_occupied;

  // a free with a full group writes the node
  wire        push = modify_free & ~take_group & (group_count == 2'd3);
  wire        modify_write = modify_enqueue | push;
  wire [31:0] modify_word = push ? {group, top} : {2'd0, third_value};

  generate
    for (queue = 0; queue < 12; queue = queue + 1) begin : g_queue
      reg        queue_occupied;
      reg        queue_known;
      reg        queue_pending;
      reg [7:0]  queue_head;
      reg [7:0]  queue_tail;
      reg [7:0]  queue_cell;
      reg [10:0] queue_length;
      reg [2:0]  queue_readers;

      wire issue_here = (step_queue == queue);
      wire dequeue_here = step_dequeue & issue_here;
      wire enqueue_here = step_enqueue & issue_here;
      wire returned_here = modify_dequeue & (third_queue == queue);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_occupied <= 1'b0;
          queue_known    <= 1'b0;
          queue_pending  <= 1'b0;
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

          // the new head and its contents return from the dequeue's read
          if (returned_here) begin
            queue_head  <= word[7:0];
            queue_known <= 1'b1;
          end
        end
      end

      // head contents, from the enqueue into an empty queue or from a dequeue's read
      wire contents_load = (enqueue_here & ~queue_occupied) | returned_here;
      wire contents_clock;

      swp_clock_gate u_contents_gate (
        .clk         (clk),
        .enable      (contents_load),
        .test_enable (test_enable),
        .gated_clk   (contents_clock)
      );

      always @(posedge contents_clock or negedge rst_n) begin
        if (!rst_n) begin
          queue_cell    <= 8'd0;
          queue_length  <= 11'd0;
          queue_readers <= 3'd0;
        end else if (returned_here) begin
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
      assign pending[queue]              = queue_pending;
      assign head[8*queue +: 8]          = queue_head;
      assign tail[8*queue +: 8]          = queue_tail;
      assign head_cell[8*queue +: 8]     = queue_cell;
      assign head_length[11*queue +: 11] = queue_length;
      assign head_readers[3*queue +: 3]  = queue_readers;
      assign known_head[queue]           = queue_known;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_ready <= 12'd0;
    end else begin
      deq_ready <= occupied & known_head & ~pending & ~accept;
    end
  end

  // Frame records from the packers are taken in turn, so that none waits for more than seven others. Of
  // the two planes of a slice the record whose bytes were written first goes first, plane A on a tie,
  // which is the order of their decisions. The next record is chosen a cycle ahead and held until taken.
  reg [3:0] later_a;
  reg [2:0] turn;
  reg [2:0] chosen;
  reg [2:0] offset;
  reg       nominee_valid;
  reg [2:0] nominee;
  wire [7:0] offered;
  wire [3:0] ready_a = {record_ready[6], record_ready[4], record_ready[2], record_ready[0]};
  wire [3:0] ready_b = {record_ready[7], record_ready[5], record_ready[3], record_ready[1]};

  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : g_age
      assign offered[2*engine]   = record_valid[2*engine] & ~(ready_b[engine] & later_a[engine]);
      assign offered[2*engine+1] = record_valid[2*engine+1] & ~(ready_a[engine] & ~later_a[engine]);
    end
  endgenerate

  always @(*) begin
    chosen = turn;
    for (index = 7; index >= 0; index = index - 1) begin
      offset = index[2:0];
      if (offered[turn + offset]) begin
        chosen = turn + offset;
      end
    end
  end

  // The nominee's record stays put until it is taken, so its fields are registered when it is nominated.
  // The free count above the share is kept beside the free count and follows DESC_SHARE a cycle late.
  reg        nominee_keep;
  reg        nominee_any;
  reg [3:0]  nominee_dest;
  reg [1:0]  nominee_class;
  reg [2:0]  nominee_readers;
  reg        nominee_best_effort;
  reg [9:0]  descs_above_share;

  wire [3:0] chosen_dest = record_dest[4*chosen +: 4];
  wire [1:0] chosen_class = record_class[2*chosen +: 2];
  wire [2:0] chosen_readers = {2'd0, chosen_dest[0]} + {2'd0, chosen_dest[1]} + {2'd0, chosen_dest[2]} + {2'd0, chosen_dest[3]};
  wire       chosen_best_effort = (chosen_class == 2'd0) | (chosen_class == 2'd3);
  wire       nominate = ~nominee_valid & init_done & (|offered);
  wire       room = nominee_best_effort ? ~descs_above_share[9] & (descs_above_share[8:0] >= {6'd0, nominee_readers}) :
                                          (free_descs >= {6'd0, nominee_readers});
  wire       grantable = nominee_keep & nominee_any & room;
  wire       take = nominee_valid & (grantable ? (~current_valid | finished) : (~chain_request | chain_ack));
  wire       granted = take & grantable;
  wire       dropped = take & nominee_keep & ~grantable;

  // a grant leaves the free count and a drop reaches the count a cycle later
  reg        grant_pending;
  reg [2:0]  grant_readers;
  reg        drop_pending;

  wire [8:0] descs_next = free_descs - (grant_pending ? {6'd0, grant_readers} : 9'd0) + {8'd0, step_dequeue};

  // drop count incremented in bytes, each carry from the bytes below
  wire [3:0] drop_byte_full = {&drop_count[31:24], &drop_count[23:16], &drop_count[15:8], &drop_count[7:0]};
  wire [3:0] drop_byte_carry = {&drop_byte_full[2:0], &drop_byte_full[1:0], drop_byte_full[0], 1'b1};
  wire [31:0] drop_count_next = {drop_count[31:24] + {7'd0, drop_byte_carry[3]},
                                 drop_count[23:16] + {7'd0, drop_byte_carry[2]},
                                 drop_count[15:8] + {7'd0, drop_byte_carry[1]},
                                 drop_count[7:0] + {7'd0, drop_byte_carry[0]}};

  assign record_ack = take ? (8'd1 << nominee) : 8'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn            <= 3'd0;
      later_a         <= 4'd0;
      nominee_valid   <= 1'b0;
      nominee         <= 3'd0;
      nominee_keep        <= 1'b0;
      nominee_any         <= 1'b0;
      nominee_dest        <= 4'd0;
      nominee_class       <= 2'd0;
      nominee_readers     <= 3'd0;
      nominee_best_effort <= 1'b0;
      descs_above_share   <= 10'd240;
      grant_pending       <= 1'b0;
      grant_readers       <= 3'd0;
      drop_pending        <= 1'b0;
      current_valid   <= 1'b0;
      current_dest    <= 4'd0;
      current_class   <= 2'd0;
      current_cell    <= 8'd0;
      current_length  <= 11'd0;
      current_readers <= 3'd0;
      chain_request   <= 1'b0;
      chain_head      <= 8'd0;
      chain_tail      <= 8'd0;
      chain_count     <= 5'd0;
      drop_count      <= 32'd0;
      free_descs      <= 9'd256;
    end else begin
      if (take) begin
        turn          <= nominee + 3'd1;
        nominee_valid <= 1'b0;
      end else if (nominate) begin
        nominee_valid       <= 1'b1;
        nominee             <= chosen;
        nominee_keep        <= record_keep[chosen];
        nominee_any         <= (chosen_dest != 4'd0);
        nominee_dest        <= chosen_dest;
        nominee_class       <= chosen_class;
        nominee_readers     <= chosen_readers;
        nominee_best_effort <= chosen_best_effort;
      end
      later_a <= (ready_b & ~ready_a) | (later_a & ready_a & ready_b);

      if (granted) begin
        current_valid   <= 1'b1;
        current_dest    <= nominee_dest;
        current_class   <= nominee_best_effort ? 2'd0 : nominee_class;
        current_cell    <= record_first[8*nominee +: 8];
        current_length  <= record_length[11*nominee +: 11];
        current_readers <= nominee_readers;
      end else if (step_enqueue) begin
        current_dest <= current_dest & ~(4'd1 << enqueue_slice);
        if (finished) begin
          current_valid <= 1'b0;
        end
      end

      if (take & ~grantable) begin
        chain_request <= 1'b1;
        chain_head    <= record_first[8*nominee +: 8];
        chain_tail    <= record_last[8*nominee +: 8];
        chain_count   <= record_cells[5*nominee +: 5];
      end else if (chain_ack) begin
        chain_request <= 1'b0;
      end

      // A drop in the cycle of a load is lost, as is one whose increment meets a load.
      drop_pending <= dropped & ~drop_count_load;
      if (drop_count_load) begin
        drop_count <= drop_count_value;
      end else if (drop_pending) begin
        drop_count <= drop_count_next;
      end

      // A grant is at least two cycles ahead of the next, so the count is exact when the next is judged.
      grant_pending <= granted;
      grant_readers <= nominee_readers;
      free_descs    <= descs_next;
      descs_above_share <= {1'b0, descs_next} - {1'b0, desc_share};
    end
  end

  // pipeline, free nodes, group and stash
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid   <= 1'b0;
      first_read    <= 1'b0;
      first_type    <= DEQUEUE;
      second_valid  <= 1'b0;
      second_type   <= DEQUEUE;
      third_valid   <= 1'b0;
      third_type    <= DEQUEUE;
      top           <= 8'd0;
      node_count    <= 7'd64;
      group_count   <= 2'd0;
      stash_read    <= 3'd0;
      stash_write   <= 1'b0;
      stash_count   <= 4'd0;
      store_valid   <= 1'b0;
      store_address <= 8'd0;
      store_word    <= 32'd0;
      prior_valid   <= 1'b0;
      prior_address <= 8'd0;
      prior_word    <= 32'd0;
      older_valid   <= 1'b0;
      older_address <= 8'd0;
      older_word    <= 32'd0;
    end else begin
      first_valid <= step_dequeue | step_pop | enqueue_write;
      first_read  <= (step_dequeue & ~selected_last) | step_pop;
      if (step_dequeue) begin
        first_type <= selected_last ? RELEASE : DEQUEUE;
      end else if (step_pop) begin
        first_type <= POP;
      end else begin
        first_type <= ENQUEUE;
      end
      second_valid <= first_valid;
      second_type  <= first_type;
      third_valid  <= second_valid;
      third_type   <= second_type;

      // a node pop fills a quad of the stash and moves the top on; a push makes the freed descriptor the top
      if (modify_pop) begin
        top        <= word[7:0];
        node_count <= node_count - 7'd1;
      end else if (push) begin
        top        <= third_address;
        node_count <= node_count + 7'd1;
      end

      if (modify_free & take_group) begin
        group_count <= group_count;
      end else if (push) begin
        group_count <= 2'd0;
      end else if (modify_free) begin
        group_count <= group_count + 2'd1;
      end else if (take_group) begin
        group_count <= group_count - 2'd1;
      end

      stash_count <= stash_count + (modify_pop ? 4'd4 : 4'd0) - {3'd0, step_enqueue & from_stash};
      if (modify_pop) begin
        stash_write <= ~stash_write;
      end
      if (step_enqueue & from_stash) begin
        stash_read <= stash_read + 3'd1;
      end

      // the initialisation pass makes a node of every fourth descriptor
      if (init_active) begin
        store_valid   <= 1'b1;
        store_address <= init_address;
        store_word    <= {init_address + 8'd3, init_address + 8'd2, init_address + 8'd1, init_address + 8'd4};
      end else begin
        store_valid   <= modify_write;
        store_address <= third_address;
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

  // Stash and group slots are written by fixed slices. Yosys reads a part-select write with a variable
  // offset as a select at a negative offset, which Verilator gets wrong.
  always @(posedge clk) begin
    if (modify_pop & ~stash_write) begin
      stash[31:0] <= {word[31:8], third_address};
    end
    if (modify_pop & stash_write) begin
      stash[63:32] <= {word[31:8], third_address};
    end
    if (modify_free & (group_slot == 2'd0)) begin
      group[7:0] <= third_address;
    end
    if (modify_free & (group_slot == 2'd1)) begin
      group[15:8] <= third_address;
    end
    if (modify_free & (group_slot == 2'd2)) begin
      group[23:16] <= third_address;
    end
    if (step_dequeue) begin
      first_address <= selected_head;
    end else if (step_pop) begin
      first_address <= top;
    end else begin
      first_address <= selected_tail;
    end
    first_value    <= {current_readers, current_length, current_cell, descriptor};
    first_queue    <= step_queue;
    second_address <= first_address;
    second_value   <= first_value;
    second_queue   <= first_queue;
    third_address  <= second_address;
    third_value    <= second_value;
    third_queue    <= second_queue;
    read_word      <= a_read_data;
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
    .b_write_data         (store_word),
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
