module swp_buffer_manager (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        init_active,
  input  wire [7:0]  init_address,
  input  wire        init_done,
  input  wire [7:0]  cell_request,
  input  wire [7:0]  cell_may_share,
  input  wire [7:0]  cell_waiting,
  input  wire [7:0]  cell_slot,
  output wire [7:0]  cell_grant,
  output wire [7:0]  pool_cell,
  input  wire [7:0]  link_request,
  input  wire [63:0] link_cell,
  input  wire [63:0] link_next,
  output wire [7:0]  link_ack,
  input  wire        chain_request,
  input  wire [7:0]  chain_head,
  input  wire [7:0]  chain_tail,
  input  wire [4:0]  chain_count,
  output wire        chain_ack,
  input  wire [3:0]  pass_request,
  input  wire [31:0] pass_cell,
  input  wire [11:0] pass_readers,
  output wire [3:0]  pass_ack,
  output reg  [3:0]  pass_done,
  output reg  [7:0]  pass_link,
  input  wire [8:0]  cell_share,
  output reg  [8:0]  free_cells,
  input  wire        mbist_mode,
  input  wire        mbist_start,
  output wire        mbist_done,
  output wire        mbist_fail
);

  // a cell's word: [7:0] link (next cell of its frame or of the free list), [10:8] readers that have passed it
  localparam [1:0] ALLOCATE = 2'd0;
  localparam [1:0] PASS     = 2'd1;
  localparam [1:0] LINK     = 2'd2;
  localparam [1:0] CHAIN    = 2'd3;

  reg [7:0] free_head;
  reg [7:0] free_tail;
  reg [8:0] list_count;

  // Cells taken from the list wait in the pool, where they still count as free. A granted request is
  // given the pool's next cell in the slot before its packer visits bank 0. The initialisation pass puts
  // cells 0 to 15 in the pool, so the list starts at cell 16.
  wire [127:0] pool;
  reg [3:0]    pool_read;
  reg [3:0]    pool_write;
  reg [4:0]    pool_count;
  reg [4:0]    pool_free;

  // pipeline: issue, read, read data, modify and write
  reg        first_valid;
  reg        first_read;
  reg [1:0]  first_type;
  reg [7:0]  first_address;
  reg [7:0]  first_value;
  reg [7:0]  first_tail;
  reg [4:0]  first_count;
  reg [1:0]  first_source;
  reg        second_valid;
  reg [1:0]  second_type;
  reg [7:0]  second_address;
  reg [7:0]  second_value;
  reg [7:0]  second_tail;
  reg [4:0]  second_count;
  reg [1:0]  second_source;
  reg        third_valid;
  reg [1:0]  third_type;
  reg [7:0]  third_address;
  reg [7:0]  third_value;
  reg [7:0]  third_tail;
  reg [4:0]  third_count;
  reg [2:0]  third_others;
  reg [1:0]  third_source;
  reg [10:0] read_word;

  // the write in the port register and the two before it have not reached a read issued with them
  reg        store_valid;
  reg [7:0]  store_address;
  reg [10:0] store_word;
  reg        prior_valid;
  reg [7:0]  prior_address;
  reg [10:0] prior_word;
  reg        older_valid;
  reg [7:0]  older_address;
  reg [10:0] older_word;

  wire [15:0] a_read_data;
  wire [15:0] b_read_data;

  // Cell requests of one cycle are judged in a fixed order: those that may use the share first, then
  // those of best-effort frames, each in packer order against the free count and the pool left by those
  // before it. Counts are thermometer codes here, bit k set while the count is more than k.
  function [7:0] sorted;
    input [7:0] bits;
    reg [7:0] value;
    begin
      value = bits;
      value = exchange(value, 3'd0, 3'd1);
      value = exchange(value, 3'd2, 3'd3);
      value = exchange(value, 3'd4, 3'd5);
      value = exchange(value, 3'd6, 3'd7);
      value = exchange(value, 3'd0, 3'd2);
      value = exchange(value, 3'd1, 3'd3);
      value = exchange(value, 3'd4, 3'd6);
      value = exchange(value, 3'd5, 3'd7);
      value = exchange(value, 3'd1, 3'd2);
      value = exchange(value, 3'd5, 3'd6);
      value = exchange(value, 3'd0, 3'd4);
      value = exchange(value, 3'd1, 3'd5);
      value = exchange(value, 3'd2, 3'd6);
      value = exchange(value, 3'd3, 3'd7);
      value = exchange(value, 3'd2, 3'd4);
      value = exchange(value, 3'd3, 3'd5);
      value = exchange(value, 3'd1, 3'd2);
      value = exchange(value, 3'd3, 3'd4);
      value = exchange(value, 3'd5, 3'd6);
      sorted = value;
    end
  endfunction

  function [7:0] exchange;
    input [7:0] value;
    input [2:0] upper;
    input [2:0] lower;
    begin
      exchange        = value;
      exchange[upper] = value[upper] | value[lower];
      exchange[lower] = value[upper] & value[lower];
    end
  endfunction

  // The room above the share is kept as a count of its own, free_cells - CELL_SHARE, moved with the free
  // count and by each change of the share. The share so takes effect two cycles after it is written.
  reg  [8:0] share_last;
  reg  [9:0] share_step;
  reg  [9:0] share_room;

  wire [7:0] share_request = cell_request & cell_may_share;
  wire [7:0] plain_request = cell_request & ~cell_may_share;
  wire [7:0] share_count = sorted(share_request);
  wire [7:0] request_count = sorted(cell_request);
  reg  [7:0] pool_room;
  reg  [7:0] plain_room;
  reg  [7:0] lower;
  reg  [7:0] share_ahead;
  reg  [7:0] plain_ahead;
  reg  [7:0] grant;
  integer    index;

  // A share request is granted if the pool holds more cells than there are share requests before it. A
  // plain request is granted if the room is more than all share requests and the plain ones before it.
  always @(*) begin
    for (index = 0; index < 8; index = index + 1) begin
      pool_room[index]  = (pool_free > index[4:0]);
      plain_room[index] = pool_room[index] & ~share_room[9] & (share_room[8:0] > index[8:0]);
    end

    for (index = 0; index < 8; index = index + 1) begin
      lower        = (8'd1 << index) - 8'd1;
      share_ahead  = sorted(share_request & lower);
      plain_ahead  = sorted(share_request | (plain_request & lower));
      grant[index] = (share_request[index] & (|(~share_ahead & pool_room))) |
                     (plain_request[index] & (|(~plain_ahead & plain_room)));
    end
  end

  assign cell_grant = grant;

  // grants of the cycle, counted from the requests for the free count
  wire [7:0] granted_count = (share_count & pool_room) | (request_count & plain_room);
  wire [3:0] granted = {granted_count[7],
                        granted_count[3] & ~granted_count[7],
                        (granted_count[1] & ~granted_count[3]) | (granted_count[5] & ~granted_count[7]),
                        (granted_count[0] & ~granted_count[1]) | (granted_count[2] & ~granted_count[3]) |
                        (granted_count[4] & ~granted_count[5]) | (granted_count[6] & ~granted_count[7])};

  wire delivered = |(cell_slot & cell_waiting);

  assign pool_cell = pool[8*pool_read +: 8];

  // selection: passes, allocation, chain frees, links
  reg [1:0] pass_index;
  reg [2:0] link_index;

  always @(*) begin
    pass_index = 2'd0;
    for (index = 3; index >= 0; index = index - 1) begin
      if (pass_request[index]) begin
        pass_index = index[1:0];
      end
    end
    link_index = 3'd0;
    for (index = 7; index >= 0; index = index - 1) begin
      if (link_request[index]) begin
        link_index = index[2:0];
      end
    end
  end

  // Read data at the modify stage, with the writes still in flight. Which of them hits is found a stage
  // early: the write now being made goes to the tail or to the address at the modify stage.
  reg         store_match;
  reg         prior_match;
  reg         older_match;
  wire [10:0] word = store_match ? store_word : (prior_match ? prior_word : (older_match ? older_word : read_word));

  // one allocation at a time; the next may issue in the cycle the previous returns, from the head it read
  wire pop = third_valid & (third_type == ALLOCATE);
  wire allocating = (first_valid & (first_type == ALLOCATE)) | (second_valid & (second_type == ALLOCATE));
  wire allocate_free = pop ? (list_count > 9'd1) & (pool_count < 5'd15) : ~allocating & (list_count != 9'd0) & (pool_count != 5'd16);
  wire pool_load = pop | (init_active & (init_address[7:4] == 4'd0));
  wire [7:0] pool_input = init_active ? init_address : third_address;
  wire issue_pass = init_done & (|pass_request);
  wire issue_allocate = init_done & ~issue_pass & allocate_free;
  wire issue_chain = init_done & ~issue_pass & ~issue_allocate & chain_request;
  wire issue_link = init_done & ~issue_pass & ~issue_allocate & ~chain_request & (|link_request);

  assign pass_ack = issue_pass ? (4'd1 << pass_index) : 4'd0;
  assign chain_ack = issue_chain;
  assign link_ack = issue_link ? (8'd1 << link_index) : 8'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      first_read   <= 1'b0;
      first_type   <= ALLOCATE;
      second_valid <= 1'b0;
      second_type  <= ALLOCATE;
      third_valid  <= 1'b0;
      third_type   <= ALLOCATE;
    end else begin
      first_valid <= issue_pass | issue_chain | issue_allocate | issue_link;
      first_read  <= issue_pass | issue_allocate;
      if (issue_pass) begin
        first_type <= PASS;
      end else if (issue_allocate) begin
        first_type <= ALLOCATE;
      end else if (issue_chain) begin
        first_type <= CHAIN;
      end else begin
        first_type <= LINK;
      end
      second_valid <= first_valid;
      second_type  <= first_type;
      third_valid  <= second_valid;
      third_type   <= second_type;
    end
  end

  always @(posedge clk) begin
    if (issue_pass) begin
      first_address <= pass_cell[8*pass_index +: 8];
    end else if (issue_allocate) begin
      first_address <= pop ? word[7:0] : free_head;
    end else begin
      first_address <= link_cell[8*link_index +: 8];
    end
    first_source   <= pass_index;
    first_value    <= issue_chain ? chain_head : link_next[8*link_index +: 8];
    first_tail     <= chain_tail;
    first_count    <= issue_chain ? chain_count : {2'd0, pass_readers[3*pass_index +: 3]};
    second_address <= first_address;
    second_value   <= first_value;
    second_tail    <= first_tail;
    second_count   <= first_count;
    second_source  <= first_source;
    third_address  <= second_address;
    third_value    <= second_value;
    third_tail     <= second_tail;
    third_count    <= second_count;
    third_others   <= second_count[2:0] - 3'd1;
    third_source   <= second_source;
    read_word      <= a_read_data[10:0];
  end

  // modify; the last reader's test is made on each source of the word
  wire [2:0]  passes = word[10:8] + 3'd1;
  wire        store_last = (store_word[10:8] == third_others);
  wire        prior_last = (prior_word[10:8] == third_others);
  wire        older_last = (older_word[10:8] == third_others);
  wire        read_last = (read_word[10:8] == third_others);
  wire        last_reader = store_match ? store_last : (prior_match ? prior_last : (older_match ? older_last : read_last));

  reg        modify_write;
  reg [7:0]  modify_address;
  reg [10:0] modify_word;
  reg        append;
  reg [7:0]  append_head;
  reg [7:0]  append_tail;
  reg [4:0]  append_count;
  wire       tail_write = append & (list_count != 9'd0);

  // the next write's hit, for either outcome of the last reader's test, which comes late
  wire       match_tail = (list_count != 9'd0) & (free_tail == second_address);
  wire       match_third = (third_address == second_address);
  wire       match_last = third_valid & (((third_type == PASS) | (third_type == CHAIN)) ? match_tail : match_third);
  wire       match_other = third_valid & ((third_type == CHAIN) ? match_tail : match_third);

  always @(*) begin
    modify_write   = 1'b0;
    modify_address = third_address;
    modify_word    = 11'd0;
    append         = 1'b0;
    append_head    = third_value;
    append_tail    = third_tail;
    append_count   = third_count;
    case (third_type)
      ALLOCATE: begin
        modify_write = third_valid;
      end
      PASS: begin
        if (last_reader) begin
          append       = third_valid;
          append_head  = third_address;
          append_tail  = third_address;
          append_count = 5'd1;
        end else begin
          modify_write = third_valid;
          modify_word  = {passes, word[7:0]};
        end
      end
      LINK: begin
        modify_write = third_valid;
        modify_word  = {3'd0, third_value};
      end
      default: begin
        append = third_valid;
      end
    endcase
    if (tail_write) begin
      modify_write   = 1'b1;
      modify_address = free_tail;
      modify_word    = {3'd0, append_head};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_match <= 1'b0;
      prior_match <= 1'b0;
      older_match <= 1'b0;
    end else begin
      store_match <= init_active ? (init_address == second_address) : (last_reader ? match_last : match_other);
      prior_match <= store_valid & (store_address == second_address);
      older_match <= prior_valid & (prior_address == second_address);
    end
  end

  // Freed cells count as free a cycle later, so the last reader's test ends at a register. The grants,
  // which come late, are taken off the low bits, whose borrow selects the high bits or the high bits less one.
  reg  [4:0] freed_cells;

  wire       freed_pass = third_valid & (third_type == PASS) & last_reader;
  wire       freed_chain = third_valid & (third_type == CHAIN);
  wire [4:0] freed_now = freed_chain ? third_count : {4'd0, freed_pass};
  wire [8:0] free_kept = free_cells + {4'd0, freed_cells};
  wire [4:0] free_low = {1'b0, free_kept[3:0]} - {1'b0, granted};
  wire [8:0] free_next = {free_low[4] ? free_kept[8:4] - 5'd1 : free_kept[8:4], free_low[3:0]};
  wire [9:0] room_kept = share_room + share_step + {5'd0, freed_cells};
  wire [4:0] room_low = {1'b0, room_kept[3:0]} - {1'b0, granted};
  wire [9:0] room_next = {room_low[4] ? room_kept[9:4] - 6'd1 : room_kept[9:4], room_low[3:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head     <= 8'd16;
      free_tail     <= 8'd255;
      list_count    <= 9'd240;
      free_cells    <= 9'd256;
      freed_cells   <= 5'd0;
      share_last    <= 9'd0;
      share_step    <= 10'd0;
      share_room    <= 10'd256;
      pool_read     <= 4'd0;
      pool_write    <= 4'd0;
      pool_count    <= 5'd0;
      pool_free     <= 5'd0;
      store_valid   <= 1'b0;
      store_address <= 8'd0;
      store_word    <= 11'd0;
      prior_valid   <= 1'b0;
      prior_address <= 8'd0;
      prior_word    <= 11'd0;
      older_valid   <= 1'b0;
      older_address <= 8'd0;
      older_word    <= 11'd0;
      pass_done     <= 4'd0;
      pass_link     <= 8'd0;
    end else begin
      // free list
      if (pop) begin
        if (list_count != 9'd1) begin
          free_head <= word[7:0];
        end
        list_count <= list_count - 9'd1;
      end else if (append) begin
        if (list_count == 9'd0) begin
          free_head <= append_head;
        end
        free_tail  <= append_tail;
        list_count <= list_count + {4'd0, append_count};
      end
      freed_cells <= freed_now;
      free_cells <= free_next;
      share_last <= cell_share;
      share_step <= {1'b0, share_last} - {1'b0, cell_share};
      share_room <= room_next;

      // pool
      if (pool_load) begin
        pool_write <= pool_write + 4'd1;
      end
      if (delivered) begin
        pool_read <= pool_read + 4'd1;
      end
      pool_count <= pool_count + {4'd0, pool_load} - {4'd0, delivered};
      pool_free  <= pool_free + {4'd0, pool_load} - {1'b0, granted};

      // write port
      if (init_active) begin
        store_valid   <= 1'b1;
        store_address <= init_address;
        store_word    <= {3'd0, init_address + 8'd1};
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

      // answers
      pass_done <= (third_valid & (third_type == PASS)) ? (4'd1 << third_source) : 4'd0;
      pass_link <= word[7:0];
    end
  end

  // pool entries, loaded by the initialisation pass and by allocations
  genvar entry;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_pool
      wire      entry_clock;
      reg [7:0] entry_cell;

      swp_clock_gate u_gate (
        .clk         (clk),
        .enable      (pool_load & (pool_write == entry)),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry_cell <= pool_input;
      end

      assign pool[8*entry +: 8] = entry_cell;
    end
  endgenerate

  // memory test, port A then port B
  wire        a_bist_enable;
  wire        a_bist_memory_enable;
  wire        a_bist_write;
  wire        a_bist_read;
  wire [7:0]  a_bist_address;
  wire [15:0] a_bist_write_data;
  wire [15:0] a_bist_write_mask;
  wire        b_bist_enable;
  wire        b_bist_memory_enable;
  wire        b_bist_write;
  wire        b_bist_read;
  wire [7:0]  b_bist_address;
  wire [15:0] b_bist_write_data;
  wire [15:0] b_bist_write_mask;
  wire        a_done;
  wire        a_fail;
  wire        b_done;
  wire        b_fail;

  swp_ram_2p256x16 u_ram (
    .clk                  (clk),
    .a_enable             (first_read),
    .a_address            (first_address),
    .a_read_data          (a_read_data),
    .b_enable             (store_valid),
    .b_address            (store_address),
    .b_write_data         ({5'd0, store_word}),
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
    .WIDTH (16)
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
    .WIDTH (16)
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
