module swp_slice (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  rx_a_data,
  input  wire        rx_a_valid,
  input  wire        rx_a_error,
  input  wire [7:0]  rx_b_data,
  input  wire        rx_b_valid,
  input  wire        rx_b_error,
  output wire [7:0]  tx_a_data,
  output wire        tx_a_valid,
  output wire [7:0]  tx_b_data,
  output wire        tx_b_valid,
  output wire        fbw_a_valid,
  output wire [7:0]  fbw_a_data,
  output wire        fbw_a_first,
  output wire        fbw_a_end,
  output wire [1:0]  fbw_a_class,
  input  wire        fbw_a_refused,
  output wire        fbw_b_valid,
  output wire [7:0]  fbw_b_data,
  output wire        fbw_b_first,
  output wire        fbw_b_end,
  output wire [1:0]  fbw_b_class,
  input  wire        fbw_b_refused,
  output wire        dec_valid,
  output wire        dec_plane,
  output wire        dec_keep,
  output wire [3:0]  dec_dest,
  output wire [1:0]  dec_class,
  input  wire [2:0]  deq_ready,
  input  wire [10:0] deq_len_be,
  input  wire [10:0] deq_len_rc,
  input  wire [10:0] deq_len_tt,
  output wire        deq_req,
  output wire [1:0]  deq_class,
  input  wire        fbr_valid,
  input  wire [7:0]  fbr_data,
  input  wire        fbr_last,
  output wire        fbr_ready,
  output wire        pcf_valid,
  output wire [7:0]  pcf_master,
  output wire [39:0] pcf_time,
  input  wire        pcf_corr_valid,
  input  wire [31:0] pcf_corr,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [11:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire        mbist_mode,
  input  wire        mbist_start,
  output wire        mbist_done,
  output wire [1:0]  mbist_fail
);

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  reg         mbist_mode_q;
  reg         mbist_start_q;
  reg         mbist_done_q;
  reg  [1:0]  mbist_fail_q;

  wire        init_active;
  wire [7:0]  init_index;
  wire        init_done;
  reg         accept_enable_q;

  wire        control_enable;
  wire [39:0] vl_prefix;
  wire [15:0] tick_divider;
  wire        police_load;
  wire [25:0] police_value;
  wire        period_load;
  wire [23:0] period_value;
  wire [23:0] sync_period;
  wire [23:0] tt_offset;
  wire [23:0] tt_length;
  wire [31:0] max_delay;
  wire [25:0] police_time;
  wire [39:0] sync_phase;

  wire        lookup_request_a;
  wire [7:0]  lookup_index_a;
  wire        lookup_grant_a;
  wire        lookup_return_a;
  wire        lookup_request_b;
  wire [7:0]  lookup_index_b;
  wire        lookup_grant_b;
  wire        lookup_return_b;
  wire [31:0] lookup_word;

  wire        end_request_a;
  wire        end_grant_a;
  wire        present_a;
  wire [7:0]  index_a;
  wire [7:0]  sequence_a;
  wire        format_good_a;
  wire        known_a;
  wire        size_good_a;
  wire [3:0]  dest_a;
  wire [1:0]  class_a;
  wire        sync_a;
  wire        integration_a;
  wire        refused_a;
  wire [25:0] arrival_a;
  wire [25:0] arrival_jitter_a;
  wire [25:0] arrival_gap_a;
  wire [25:0] gap_a;
  wire [7:0]  master_a;
  wire [31:0] clock_ns_a;
  wire [39:0] phase_a;

  wire        end_request_b;
  wire        end_grant_b;
  wire        present_b;
  wire [7:0]  index_b;
  wire [7:0]  sequence_b;
  wire        format_good_b;
  wire        known_b;
  wire        size_good_b;
  wire [3:0]  dest_b;
  wire [1:0]  class_b;
  wire        sync_b;
  wire        integration_b;
  wire        refused_b;
  wire [25:0] arrival_b;
  wire [25:0] arrival_jitter_b;
  wire [25:0] arrival_gap_b;
  wire [25:0] gap_b;
  wire [7:0]  master_b;
  wire [31:0] clock_ns_b;
  wire [39:0] phase_b;

  wire        config_param_request;
  wire        config_param_write;
  wire [7:0]  config_param_index;
  wire [31:0] config_param_data;
  wire        config_param_grant;
  wire        config_param_return;
  wire        state_request;
  wire [7:0]  state_index;
  wire        state_grant;
  wire        state_return;
  wire [63:0] state_word;

  wire        pcf_start_a;
  wire        pcf_start_b;
  wire        count_forwarded;
  wire        count_duplicate;
  wire        count_invalid;
  wire        count_policed;
  wire        count_unknown;
  wire        count_not_stored;
  wire        count_sync;
  wire        frame_started;
  wire        last_received;
  wire [11:0] backlog;

  wire        state_enable;
  wire        state_write;
  wire [7:0]  state_address;
  wire [63:0] state_write_data;
  wire [63:0] state_write_mask;
  wire [63:0] state_read_data;
  wire        param_enable;
  wire        param_write;
  wire [7:0]  param_address;
  wire [31:0] param_write_data;
  wire [31:0] param_read_data;

  wire        state_bist_enable;
  wire        state_bist_memory_enable;
  wire        state_bist_write;
  wire        state_bist_read;
  wire [7:0]  state_bist_address;
  wire [63:0] state_bist_write_data;
  wire [63:0] state_bist_write_mask;
  wire        state_bist_done;
  wire        state_bist_fail;
  wire        param_bist_enable;
  wire        param_bist_memory_enable;
  wire        param_bist_write;
  wire        param_bist_read;
  wire [7:0]  param_bist_address;
  wire [31:0] param_bist_write_data;
  wire [31:0] param_bist_write_mask;
  wire        param_bist_done;
  wire        param_bist_fail;

  // initialisation pass and receive enable
  swp_init_pass u_init (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (init_active),
    .index  (init_index),
    .done   (init_done)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      accept_enable_q <= 1'b0;
    else
      accept_enable_q <= control_enable & init_done;
  end

  // time bases
  swp_time_base u_time (
    .clk            (clk),
    .rst_n          (rst_n),
    .tick_divider   (tick_divider),
    .police_load    (police_load),
    .police_value   (police_value),
    .sync_period    (sync_period),
    .period_load    (period_load),
    .period_value   (period_value),
    .pcf_corr_valid (pcf_corr_valid),
    .pcf_corr       (pcf_corr),
    .police_time    (police_time),
    .sync_phase     (sync_phase)
  );

  // receive front ends
  swp_rx_front u_rx_a (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rx_valid             (rx_a_valid),
    .rx_data              (rx_a_data),
    .rx_error             (rx_a_error),
    .accept_enable        (accept_enable_q),
    .vl_prefix            (vl_prefix),
    .police_time          (police_time),
    .sync_phase           (sync_phase),
    .fbw_valid            (fbw_a_valid),
    .fbw_data             (fbw_a_data),
    .fbw_first            (fbw_a_first),
    .fbw_end              (fbw_a_end),
    .fbw_class            (fbw_a_class),
    .fbw_refused          (fbw_a_refused),
    .lookup_request       (lookup_request_a),
    .lookup_index         (lookup_index_a),
    .lookup_grant         (lookup_grant_a),
    .lookup_return        (lookup_return_a),
    .lookup_word          (lookup_word),
    .end_request          (end_request_a),
    .end_grant            (end_grant_a),
    .byte_present         (present_a),
    .frame_index          (index_a),
    .frame_sequence       (sequence_a),
    .frame_dest           (dest_a),
    .frame_class          (class_a),
    .frame_format_good    (format_good_a),
    .frame_known          (known_a),
    .frame_size_good      (size_good_a),
    .frame_sync           (sync_a),
    .frame_integration    (integration_a),
    .frame_refused        (refused_a),
    .frame_arrival        (arrival_a),
    .frame_arrival_jitter (arrival_jitter_a),
    .frame_arrival_gap    (arrival_gap_a),
    .frame_gap            (gap_a),
    .frame_master         (master_a),
    .frame_clock_ns       (clock_ns_a),
    .frame_phase          (phase_a)
  );

  swp_rx_front u_rx_b (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rx_valid             (rx_b_valid),
    .rx_data              (rx_b_data),
    .rx_error             (rx_b_error),
    .accept_enable        (accept_enable_q),
    .vl_prefix            (vl_prefix),
    .police_time          (police_time),
    .sync_phase           (sync_phase),
    .fbw_valid            (fbw_b_valid),
    .fbw_data             (fbw_b_data),
    .fbw_first            (fbw_b_first),
    .fbw_end              (fbw_b_end),
    .fbw_class            (fbw_b_class),
    .fbw_refused          (fbw_b_refused),
    .lookup_request       (lookup_request_b),
    .lookup_index         (lookup_index_b),
    .lookup_grant         (lookup_grant_b),
    .lookup_return        (lookup_return_b),
    .lookup_word          (lookup_word),
    .end_request          (end_request_b),
    .end_grant            (end_grant_b),
    .byte_present         (present_b),
    .frame_index          (index_b),
    .frame_sequence       (sequence_b),
    .frame_dest           (dest_b),
    .frame_class          (class_b),
    .frame_format_good    (format_good_b),
    .frame_known          (known_b),
    .frame_size_good      (size_good_b),
    .frame_sync           (sync_b),
    .frame_integration    (integration_b),
    .frame_refused        (refused_b),
    .frame_arrival        (arrival_b),
    .frame_arrival_jitter (arrival_jitter_b),
    .frame_arrival_gap    (arrival_gap_b),
    .frame_gap            (gap_b),
    .frame_master         (master_b),
    .frame_clock_ns       (clock_ns_b),
    .frame_phase          (phase_b)
  );

  // parameter lookup on the 256x32
  swp_param_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_active    (init_active),
    .init_index     (init_index),
    .request_a      (lookup_request_a),
    .index_a        (lookup_index_a),
    .grant_a        (lookup_grant_a),
    .return_a       (lookup_return_a),
    .request_b      (lookup_request_b),
    .index_b        (lookup_index_b),
    .grant_b        (lookup_grant_b),
    .return_b       (lookup_return_b),
    .config_request (config_param_request),
    .config_write   (config_param_write),
    .config_index   (config_param_index),
    .config_data    (config_param_data),
    .config_grant   (config_param_grant),
    .config_return  (config_param_return),
    .word           (lookup_word),
    .ram_enable     (param_enable),
    .ram_write      (param_write),
    .ram_address    (param_address),
    .ram_write_data (param_write_data),
    .ram_read_data  (param_read_data)
  );

  swp_ram_1p256x32 u_param_ram (
    .clk                (clk),
    .enable             (param_enable),
    .write              (param_write),
    .address            (param_address),
    .write_data         (param_write_data),
    .write_mask         ({32{1'b1}}),
    .read_data          (param_read_data),
    .bist_enable        (param_bist_enable),
    .bist_memory_enable (param_bist_memory_enable),
    .bist_write         (param_bist_write),
    .bist_read          (param_bist_read),
    .bist_address       (param_bist_address),
    .bist_write_data    (param_bist_write_data),
    .bist_write_mask    (param_bist_write_mask)
  );

  // decision pipeline on the 256x64
  swp_decision u_decision (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_active      (init_active),
    .init_index       (init_index),
    .police_time      (police_time),
    .sweep_enable     (~mbist_mode_q),
    .request_a        (end_request_a),
    .grant_a          (end_grant_a),
    .present_a        (present_a),
    .index_a          (index_a),
    .sequence_a       (sequence_a),
    .format_good_a    (format_good_a),
    .known_a          (known_a),
    .size_good_a      (size_good_a),
    .dest_a           (dest_a),
    .class_a          (class_a),
    .sync_a           (sync_a),
    .integration_a    (integration_a),
    .refused_a        (refused_a),
    .arrival_a        (arrival_a),
    .arrival_jitter_a (arrival_jitter_a),
    .arrival_gap_a    (arrival_gap_a),
    .gap_a            (gap_a),
    .request_b        (end_request_b),
    .grant_b          (end_grant_b),
    .present_b        (present_b),
    .index_b          (index_b),
    .sequence_b       (sequence_b),
    .format_good_b    (format_good_b),
    .known_b          (known_b),
    .size_good_b      (size_good_b),
    .dest_b           (dest_b),
    .class_b          (class_b),
    .sync_b           (sync_b),
    .integration_b    (integration_b),
    .refused_b        (refused_b),
    .arrival_b        (arrival_b),
    .arrival_jitter_b (arrival_jitter_b),
    .arrival_gap_b    (arrival_gap_b),
    .gap_b            (gap_b),
    .state_request    (state_request),
    .state_index      (state_index),
    .state_grant      (state_grant),
    .state_return     (state_return),
    .state_word       (state_word),
    .dec_valid        (dec_valid),
    .dec_plane        (dec_plane),
    .dec_keep         (dec_keep),
    .dec_dest         (dec_dest),
    .dec_class        (dec_class),
    .pcf_start_a      (pcf_start_a),
    .pcf_start_b      (pcf_start_b),
    .count_forwarded  (count_forwarded),
    .count_duplicate  (count_duplicate),
    .count_invalid    (count_invalid),
    .count_policed    (count_policed),
    .count_unknown    (count_unknown),
    .count_not_stored (count_not_stored),
    .count_sync       (count_sync),
    .ram_enable       (state_enable),
    .ram_write        (state_write),
    .ram_address      (state_address),
    .ram_write_data   (state_write_data),
    .ram_write_mask   (state_write_mask),
    .ram_read_data    (state_read_data)
  );

  swp_ram_1p256x64 u_state_ram (
    .clk                (clk),
    .enable             (state_enable),
    .write              (state_write),
    .address            (state_address),
    .write_data         (state_write_data),
    .write_mask         (state_write_mask),
    .read_data          (state_read_data),
    .bist_enable        (state_bist_enable),
    .bist_memory_enable (state_bist_memory_enable),
    .bist_write         (state_bist_write),
    .bist_read          (state_bist_read),
    .bist_address       (state_bist_address),
    .bist_write_data    (state_bist_write_data),
    .bist_write_mask    (state_bist_write_mask)
  );

  // egress
  swp_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .deq_ready     (deq_ready),
    .deq_len_be    (deq_len_be),
    .deq_len_rc    (deq_len_rc),
    .deq_req       (deq_req),
    .deq_class     (deq_class),
    .phase         (sync_phase[39:16]),
    .sync_period   (sync_period),
    .tt_offset     (tt_offset),
    .tt_length     (tt_length),
    .last_received (last_received),
    .backlog       (backlog)
  );

  swp_tx_framer u_framer (
    .clk           (clk),
    .rst_n         (rst_n),
    .fbr_valid     (fbr_valid),
    .fbr_data      (fbr_data),
    .fbr_last      (fbr_last),
    .fbr_ready     (fbr_ready),
    .tx_a_data     (tx_a_data),
    .tx_a_valid    (tx_a_valid),
    .tx_b_data     (tx_b_data),
    .tx_b_valid    (tx_b_valid),
    .last_received (last_received),
    .backlog       (backlog),
    .frame_started (frame_started)
  );

  // sync frames
  swp_pcf_unit u_pcf (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_a     (pcf_start_a),
    .master_a    (master_a),
    .clock_ns_a  (clock_ns_a),
    .phase_a     (phase_a),
    .start_b     (pcf_start_b),
    .master_b    (master_b),
    .clock_ns_b  (clock_ns_b),
    .phase_b     (phase_b),
    .max_delay   (max_delay),
    .sync_period (sync_period),
    .pcf_valid   (pcf_valid),
    .pcf_master  (pcf_master),
    .pcf_time    (pcf_time)
  );

  // configuration slave
  swp_slice_config u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .control_enable  (control_enable),
    .vl_prefix       (vl_prefix),
    .tick_divider    (tick_divider),
    .police_load     (police_load),
    .police_value    (police_value),
    .police_time     (police_time),
    .sync_period     (sync_period),
    .period_load     (period_load),
    .period_value    (period_value),
    .sync_phase      (sync_phase[39:16]),
    .tt_offset       (tt_offset),
    .tt_length       (tt_length),
    .max_delay       (max_delay),
    .event_increment ({count_sync, frame_started, count_not_stored, count_unknown, count_policed, count_invalid, count_duplicate, count_forwarded}),
    .param_request   (config_param_request),
    .param_write     (config_param_write),
    .param_index     (config_param_index),
    .param_data      (config_param_data),
    .param_grant     (config_param_grant),
    .param_return    (config_param_return),
    .param_word      (lookup_word),
    .state_request   (state_request),
    .state_index     (state_index),
    .state_grant     (state_grant),
    .state_return    (state_return),
    .state_word      (state_word)
  );

  // memory test

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_mode_q  <= 1'b0;
      mbist_start_q <= 1'b0;
      mbist_done_q  <= 1'b0;
      mbist_fail_q  <= 2'd0;
    end else begin
      mbist_mode_q  <= mbist_mode;
      mbist_start_q <= mbist_start & mbist_mode;
      mbist_done_q  <= mbist_mode_q & state_bist_done & param_bist_done;
      mbist_fail_q  <= mbist_mode_q ? {param_bist_done & param_bist_fail, state_bist_done & state_bist_fail} : 2'd0;
    end
  end

  assign mbist_done = mbist_done_q;
  assign mbist_fail = mbist_fail_q;

  swp_mbist_engine #(
    .WIDTH (64)
  ) u_state_bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (mbist_start_q & mbist_mode_q),
    .bist_enable        (state_bist_enable),
    .bist_memory_enable (state_bist_memory_enable),
    .bist_write         (state_bist_write),
    .bist_read          (state_bist_read),
    .bist_address       (state_bist_address),
    .bist_write_data    (state_bist_write_data),
    .bist_write_mask    (state_bist_write_mask),
    .read_data          (state_read_data),
    .done               (state_bist_done),
    .fail               (state_bist_fail)
  );

  swp_mbist_engine #(
    .WIDTH (32)
  ) u_param_bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (mbist_start_q & mbist_mode_q),
    .bist_enable        (param_bist_enable),
    .bist_memory_enable (param_bist_memory_enable),
    .bist_write         (param_bist_write),
    .bist_read          (param_bist_read),
    .bist_address       (param_bist_address),
    .bist_write_data    (param_bist_write_data),
    .bist_write_mask    (param_bist_write_mask),
    .read_data          (param_read_data),
    .done               (param_bist_done),
    .fail               (param_bist_fail)
  );

endmodule
