module swp_fabric #(
  parameter NUM_BANKS = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_mode,
  input  wire [3:0]   fbw_a_valid,
  input  wire [31:0]  fbw_a_data,
  input  wire [3:0]   fbw_a_first,
  input  wire [3:0]   fbw_a_end,
  input  wire [7:0]   fbw_a_class,
  output wire [3:0]   fbw_a_refused,
  input  wire [3:0]   fbw_b_valid,
  input  wire [31:0]  fbw_b_data,
  input  wire [3:0]   fbw_b_first,
  input  wire [3:0]   fbw_b_end,
  input  wire [7:0]   fbw_b_class,
  output wire [3:0]   fbw_b_refused,
  input  wire [3:0]   dec_valid,
  input  wire [3:0]   dec_plane,
  input  wire [3:0]   dec_keep,
  input  wire [15:0]  dec_dest,
  input  wire [7:0]   dec_class,
  output wire [11:0]  deq_ready,
  output wire [43:0]  deq_len_be,
  output wire [43:0]  deq_len_rc,
  output wire [43:0]  deq_len_tt,
  input  wire [3:0]   deq_req,
  input  wire [7:0]   deq_class,
  output wire [3:0]   fbr_valid,
  output wire [31:0]  fbr_data,
  output wire [3:0]   fbr_last,
  input  wire [3:0]   fbr_ready,
  input  wire [8:0]   cell_share,
  input  wire [8:0]   desc_share,
  output wire [8:0]   free_cells,
  output wire [8:0]   free_descs,
  input  wire         drop_count_load,
  input  wire [31:0]  drop_count_value,
  output wire [31:0]  drop_count,
  output wire         init_done,
  input  wire         mbist_mode,
  input  wire         mbist_start,
  output wire         mbist_done,
  output wire [9:0]   mbist_fail
);

  genvar slice;
  genvar packer;
  genvar engine;
  genvar bank;

  // packer p takes plane p[0] of slice p/2
  wire [7:0]  stream_valid_in;
  wire [63:0] stream_data_in;
  wire [7:0]  stream_first_in;
  wire [7:0]  stream_end_in;
  wire [15:0] stream_class_in;
  wire [7:0]  refused;

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_planes
      assign stream_valid_in[2*slice]           = fbw_a_valid[slice];
      assign stream_valid_in[2*slice+1]         = fbw_b_valid[slice];
      assign stream_data_in[16*slice +: 8]      = fbw_a_data[8*slice +: 8];
      assign stream_data_in[16*slice+8 +: 8]    = fbw_b_data[8*slice +: 8];
      assign stream_first_in[2*slice]           = fbw_a_first[slice];
      assign stream_first_in[2*slice+1]         = fbw_b_first[slice];
      assign stream_end_in[2*slice]             = fbw_a_end[slice];
      assign stream_end_in[2*slice+1]           = fbw_b_end[slice];
      assign stream_class_in[4*slice +: 2]      = fbw_a_class[2*slice +: 2];
      assign stream_class_in[4*slice+2 +: 2]    = fbw_b_class[2*slice +: 2];
      assign fbw_a_refused[slice]               = refused[2*slice];
      assign fbw_b_refused[slice]               = refused[2*slice+1];
    end
  endgenerate

  // slice input registers
  reg [7:0]  stream_valid;
  reg [63:0] stream_data;
  reg [7:0]  stream_first;
  reg [7:0]  stream_end;
  reg [15:0] stream_class;
  reg [3:0]  decision_valid;
  reg [3:0]  decision_plane;
  reg [3:0]  decision_keep;
  reg [15:0] decision_dest;
  reg [7:0]  decision_class;
  reg [3:0]  dequeue_request;
  reg [7:0]  dequeue_class;
  reg [3:0]  read_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid    <= 8'd0;
      stream_first    <= 8'd0;
      stream_end      <= 8'd0;
      stream_class    <= 16'd0;
      decision_valid  <= 4'd0;
      decision_plane  <= 4'd0;
      decision_keep   <= 4'd0;
      decision_dest   <= 16'd0;
      decision_class  <= 8'd0;
      dequeue_request <= 4'd0;
      dequeue_class   <= 8'd0;
      read_ready      <= 4'd0;
    end else begin
      stream_valid    <= stream_valid_in;
      stream_first    <= stream_first_in;
      stream_end      <= stream_end_in;
      stream_class    <= stream_class_in;
      decision_valid  <= dec_valid;
      decision_plane  <= dec_plane;
      decision_keep   <= dec_keep;
      decision_dest   <= dec_dest;
      decision_class  <= dec_class;
      dequeue_request <= deq_req;
      dequeue_class   <= deq_class;
      read_ready      <= fbr_ready;
    end
  end

  always @(posedge clk) begin
    stream_data <= stream_data_in;
  end

  // Bank rotation: in phase t bank b serves port (t - b) mod 12; ports 0-7 packers, 8-11 read engines.
  // The one-hot phase gives each port its visits. Each bank and each engine's return keeps its own count
  // of the port it serves, to spare the crossbar selects a decode and a wide fanout.
  reg [11:0] phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 12'd1;
    end else begin
      phase <= {phase[10:0], phase[11]};
    end
  end

  wire [4*NUM_BANKS-1:0] bank_port;
  wire [11:0]            engine_source;

  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_port
      localparam [3:0] START = (12 - bank) % 12;

      reg [3:0] port;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          port <= START;
        end else begin
          port <= (port == 4'd11) ? 4'd0 : port + 4'd1;
        end
      end

      assign bank_port[4*bank +: 4] = port;
    end

    // an engine's read data returns from the bank it visited three cycles before
    for (engine = 0; engine < 4; engine = engine + 1) begin : g_source
      localparam [3:0] START = (13 - engine) % 12;

      reg [3:0] source;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          source <= START;
        end else begin
          source <= (source == 4'd11) ? 4'd0 : source + 4'd1;
        end
      end

      assign engine_source[3*engine +: 3] = source[2:0];
    end
  endgenerate

  // initialisation pass; it waits while in mbist mode, whose exit requires rst_n
  reg [8:0] init_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 9'd0;
    end else if (!init_count[8] & ~mbist_mode) begin
      init_count <= init_count + 9'd1;
    end
  end

  wire init_active = ~init_count[8] & ~mbist_mode;
  assign init_done = init_count[8];

  // packers
  wire [8*NUM_BANKS-1:0]   packer_visit;
  wire [63:0]              slot_mask;
  wire [511:0]             slot_data;
  wire [63:0]              slot_cell;
  wire [7:0]               cell_request;
  wire [7:0]               cell_may_share;
  wire [7:0]               cell_grant;
  wire [7:0]               cell_slot;
  wire [7:0]               cell_waiting;
  wire [7:0]               pool_cell;
  wire [7:0]               link_request;
  wire [63:0]              link_cell;
  wire [63:0]              link_next;
  wire [7:0]               link_ack;
  wire [7:0]               record_ready;
  wire [7:0]               record_valid;
  wire [7:0]               record_keep;
  wire [63:0]              record_first;
  wire [63:0]              record_last;
  wire [39:0]              record_cells;
  wire [87:0]              record_length;
  wire [15:0]              record_class;
  wire [31:0]              record_dest;
  wire [7:0]               record_ack;

  generate
    for (packer = 0; packer < 8; packer = packer + 1) begin : g_packer
      localparam PLANE = packer % 2;

      for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_visit
        assign packer_visit[NUM_BANKS*packer + bank] = phase[(packer + bank) % 12];
      end

      // the cycle before the visit to bank 0
      assign cell_slot[packer] = phase[(packer + 11) % 12];

      swp_packer #(
        .NUM_BANKS (NUM_BANKS)
      ) u_packer (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (scan_mode),
        .init_done      (init_done),
        .stream_valid   (stream_valid[packer]),
        .stream_data    (stream_data[8*packer +: 8]),
        .stream_first   (stream_first[packer]),
        .stream_end     (stream_end[packer]),
        .stream_class   (stream_class[2*packer +: 2]),
        .refused        (refused[packer]),
        .cell_request   (cell_request[packer]),
        .cell_may_share (cell_may_share[packer]),
        .cell_grant     (cell_grant[packer]),
        .cell_slot      (cell_slot[packer]),
        .pool_cell      (pool_cell),
        .cell_waiting   (cell_waiting[packer]),
        .decision_valid (decision_valid[packer/2] & (decision_plane[packer/2] == PLANE[0])),
        .decision_keep  (decision_keep[packer/2]),
        .decision_dest  (decision_dest[4*(packer/2) +: 4]),
        .decision_class (decision_class[2*(packer/2) +: 2]),
        .visit          (packer_visit[NUM_BANKS*packer +: NUM_BANKS]),
        .slot_mask      (slot_mask[8*packer +: 8]),
        .slot_data      (slot_data[64*packer +: 64]),
        .slot_cell      (slot_cell[8*packer +: 8]),
        .link_request   (link_request[packer]),
        .link_cell      (link_cell[8*packer +: 8]),
        .link_next      (link_next[8*packer +: 8]),
        .link_ack       (link_ack[packer]),
        .record_ready   (record_ready[packer]),
        .record_valid   (record_valid[packer]),
        .record_keep    (record_keep[packer]),
        .record_first   (record_first[8*packer +: 8]),
        .record_last    (record_last[8*packer +: 8]),
        .record_cells   (record_cells[5*packer +: 5]),
        .record_length  (record_length[11*packer +: 11]),
        .record_class   (record_class[2*packer +: 2]),
        .record_dest    (record_dest[4*packer +: 4]),
        .record_ack     (record_ack[packer])
      );
    end
  endgenerate

  // read engines
  wire [4*NUM_BANKS-1:0] engine_visit;
  wire [3:0]             engine_fetch;
  wire [31:0]            engine_fetch_cell;
  wire [255:0]           engine_data;
  wire [3:0]             engine_busy;
  wire [3:0]             engine_start;
  wire [31:0]            engine_cell;
  wire [43:0]            engine_length;
  wire [11:0]            engine_readers;
  wire [3:0]             pass_request;
  wire [31:0]            pass_cell;
  wire [11:0]            pass_readers;
  wire [3:0]             pass_ack;
  wire [3:0]             pass_done;
  wire [7:0]             pass_link;

  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : g_engine
      for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_visit
        assign engine_visit[NUM_BANKS*engine + bank] = phase[(engine + 8 + bank) % 12];
      end

      swp_read_engine #(
        .NUM_BANKS (NUM_BANKS)
      ) u_engine (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (scan_mode),
        .visit         (engine_visit[NUM_BANKS*engine +: NUM_BANKS]),
        .visit_ahead   (phase[(engine + 7) % 12]),
        .start         (engine_start[engine]),
        .start_cell    (engine_cell[8*engine +: 8]),
        .start_length  (engine_length[11*engine +: 11]),
        .start_readers (engine_readers[3*engine +: 3]),
        .busy          (engine_busy[engine]),
        .fetch_valid   (engine_fetch[engine]),
        .fetch_cell    (engine_fetch_cell[8*engine +: 8]),
        .return_data   (engine_data[64*engine +: 64]),
        .pass_request  (pass_request[engine]),
        .pass_cell     (pass_cell[8*engine +: 8]),
        .pass_readers  (pass_readers[3*engine +: 3]),
        .pass_ack      (pass_ack[engine]),
        .pass_done     (pass_done[engine]),
        .pass_link     (pass_link),
        .ready         (read_ready[engine]),
        .read_valid    (fbr_valid[engine]),
        .read_data     (fbr_data[8*engine +: 8]),
        .read_last     (fbr_last[engine])
      );
    end
  endgenerate

  // crossbar and banks
  wire [NUM_BANKS-1:0]    bank_enable;
  wire [NUM_BANKS-1:0]    bank_write;
  wire [8*NUM_BANKS-1:0]  bank_address;
  wire [64*NUM_BANKS-1:0] bank_write_data;
  wire [8*NUM_BANKS-1:0]  bank_byte_mask;
  wire [64*NUM_BANKS-1:0] bank_read_data;
  wire [NUM_BANKS-1:0]    bank_mbist_done;
  wire [NUM_BANKS-1:0]    bank_mbist_fail;

  swp_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .bank_port       (bank_port),
    .engine_source   (engine_source),
    .packer_mask     (slot_mask),
    .packer_data     (slot_data),
    .packer_cell     (slot_cell),
    .engine_fetch    (engine_fetch),
    .engine_cell     (engine_fetch_cell),
    .bank_read_data  (bank_read_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_byte_mask  (bank_byte_mask),
    .engine_data     (engine_data)
  );

  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
      swp_bank_controller u_bank (
        .clk             (clk),
        .rst_n           (rst_n),
        .request_enable  (bank_enable[bank]),
        .request_write   (bank_write[bank]),
        .request_address (bank_address[8*bank +: 8]),
        .request_data    (bank_write_data[64*bank +: 64]),
        .request_mask    (bank_byte_mask[8*bank +: 8]),
        .read_data       (bank_read_data[64*bank +: 64]),
        .mbist_mode      (mbist_mode),
        .mbist_start     (mbist_start),
        .mbist_done      (bank_mbist_done[bank]),
        .mbist_fail      (bank_mbist_fail[bank])
      );
    end
  endgenerate

  // buffer manager
  wire chain_request;
  wire [7:0] chain_head;
  wire [7:0] chain_tail;
  wire [4:0] chain_count;
  wire chain_ack;
  wire buffer_mbist_done;
  wire buffer_mbist_fail;

  swp_buffer_manager u_buffer_manager (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_mode),
    .init_active    (init_active),
    .init_address   (init_count[7:0]),
    .init_done      (init_done),
    .cell_request   (cell_request),
    .cell_may_share (cell_may_share),
    .cell_waiting   (cell_waiting),
    .cell_slot      (cell_slot),
    .cell_grant     (cell_grant),
    .pool_cell      (pool_cell),
    .link_request   (link_request),
    .link_cell      (link_cell),
    .link_next      (link_next),
    .link_ack       (link_ack),
    .chain_request  (chain_request),
    .chain_head     (chain_head),
    .chain_tail     (chain_tail),
    .chain_count    (chain_count),
    .chain_ack      (chain_ack),
    .pass_request   (pass_request),
    .pass_cell      (pass_cell),
    .pass_readers   (pass_readers),
    .pass_ack       (pass_ack),
    .pass_done      (pass_done),
    .pass_link      (pass_link),
    .cell_share     (cell_share),
    .free_cells     (free_cells),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_done     (buffer_mbist_done),
    .mbist_fail     (buffer_mbist_fail)
  );

  // queue manager
  wire queue_mbist_done;
  wire queue_mbist_fail;

  swp_queue_manager u_queue_manager (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_mode),
    .init_active      (init_active),
    .init_address     (init_count[7:0]),
    .init_done        (init_done),
    .record_ready     (record_ready),
    .record_valid     (record_valid),
    .record_keep      (record_keep),
    .record_first     (record_first),
    .record_last      (record_last),
    .record_cells     (record_cells),
    .record_length    (record_length),
    .record_class     (record_class),
    .record_dest      (record_dest),
    .record_ack       (record_ack),
    .chain_request    (chain_request),
    .chain_head       (chain_head),
    .chain_tail       (chain_tail),
    .chain_count      (chain_count),
    .chain_ack        (chain_ack),
    .dequeue_request  (dequeue_request),
    .dequeue_class    (dequeue_class),
    .engine_busy      (engine_busy),
    .engine_start     (engine_start),
    .engine_cell      (engine_cell),
    .engine_length    (engine_length),
    .engine_readers   (engine_readers),
    .deq_ready        (deq_ready),
    .deq_len_be       (deq_len_be),
    .deq_len_rc       (deq_len_rc),
    .deq_len_tt       (deq_len_tt),
    .desc_share       (desc_share),
    .free_descs       (free_descs),
    .drop_count_load  (drop_count_load),
    .drop_count_value (drop_count_value),
    .drop_count       (drop_count),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (queue_mbist_done),
    .mbist_fail       (queue_mbist_fail)
  );

  // memory test results, zero outside mbist mode
  assign mbist_done = mbist_mode & (&bank_mbist_done) & queue_mbist_done & buffer_mbist_done;
  wire [7:0] bank_fail;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank_fail
      if (bank < NUM_BANKS) begin : g_present
        assign bank_fail[bank] = bank_mbist_fail[bank];
      end else begin : g_absent
        assign bank_fail[bank] = 1'b0;
      end
    end
  endgenerate

  assign mbist_fail = {10{mbist_mode}} & {buffer_mbist_fail, queue_mbist_fail, bank_fail};

endmodule
