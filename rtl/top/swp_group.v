module swp_group (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] rx_a_data,
  input  wire [3:0]  rx_a_valid,
  input  wire [3:0]  rx_a_error,
  input  wire [31:0] rx_b_data,
  input  wire [3:0]  rx_b_valid,
  input  wire [3:0]  rx_b_error,
  output wire [31:0] tx_a_data,
  output wire [3:0]  tx_a_valid,
  output wire [31:0] tx_b_data,
  output wire [3:0]  tx_b_valid,
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  output wire        reg_ack,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire [31:0] reg_rdata,
  output wire [31:0] time_corr,
  output wire        time_corr_valid,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [20:0] scan_in,
  output wire [20:0] scan_out,
  input  wire        mbist_mode,
  input  wire        mbist_start,
  output wire        mbist_done,
  output wire        mbist_fail
);

  // resets
  wire [3:0]   slice_rst_n;
  wire         fabric_rst_n;
  wire         control_rst_n;
  wire         bridge_clk_rst_n;
  wire         bridge_reg_rst_n;

  // slice to fabric
  wire [3:0]   fbw_a_valid;
  wire [31:0]  fbw_a_data;
  wire [3:0]   fbw_a_first;
  wire [3:0]   fbw_a_end;
  wire [7:0]   fbw_a_class;
  wire [3:0]   fbw_a_refused;
  wire [3:0]   fbw_b_valid;
  wire [31:0]  fbw_b_data;
  wire [3:0]   fbw_b_first;
  wire [3:0]   fbw_b_end;
  wire [7:0]   fbw_b_class;
  wire [3:0]   fbw_b_refused;
  wire [3:0]   dec_valid;
  wire [3:0]   dec_plane;
  wire [3:0]   dec_keep;
  wire [15:0]  dec_dest;
  wire [7:0]   dec_class;
  wire [11:0]  deq_ready;
  wire [43:0]  deq_len_be;
  wire [43:0]  deq_len_rc;
  wire [43:0]  deq_len_tt;
  wire [3:0]   deq_req;
  wire [7:0]   deq_class;
  wire [3:0]   fbr_valid;
  wire [31:0]  fbr_data;
  wire [3:0]   fbr_last;
  wire [3:0]   fbr_ready;

  // slice to control units
  wire [3:0]   pcf_valid;
  wire [31:0]  pcf_master;
  wire [159:0] pcf_time;
  wire [31:0]  correction;
  wire         correction_valid;
  wire [3:0]   cfg_req;
  wire         cfg_write;
  wire [11:0]  cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [3:0]   cfg_ack;
  wire [127:0] cfg_rdata;
  wire         engine_start;
  wire [3:0]   slice_mbist_done;
  wire [7:0]   slice_mbist_fail;

  // register access
  wire         access_ready;
  wire         access_start;
  wire         access_write;
  wire [15:0]  access_address;
  wire [31:0]  access_write_data;
  wire         access_done;
  wire [31:0]  access_read_data;

  // top registers
  wire [8:0]   cell_share;
  wire [8:0]   desc_share;
  wire [8:0]   free_cells;
  wire [8:0]   free_descs;
  wire         drop_count_load;
  wire [31:0]  drop_count_value;
  wire [31:0]  drop_count;
  wire         fabric_init_done;
  wire [15:0]  cm_window;
  wire [39:0]  cm_schedule;
  wire [23:0]  sync_period;
  wire [3:0]   cm_count;

  // mbist
  wire         fabric_mbist_done;
  wire [9:0]   fabric_mbist_fail;
  wire [17:0]  mbist_fail_macro;

  swp_reset_pipeline u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_mode        (scan_mode),
    .slice_rst_n      (slice_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .control_rst_n    (control_rst_n),
    .bridge_clk_rst_n (bridge_clk_rst_n),
    .bridge_reg_rst_n (bridge_reg_rst_n)
  );

  swp_register_bridge u_bridge (
    .reg_clk           (reg_clk),
    .reg_rst_n         (bridge_reg_rst_n),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (bridge_clk_rst_n),
    .access_ready      (access_ready),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  swp_config_master u_config (
    .clk               (clk),
    .rst_n             (control_rst_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ready      (access_ready),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cell_share        (cell_share),
    .desc_share        (desc_share),
    .free_cells        (free_cells),
    .free_descs        (free_descs),
    .drop_count_load   (drop_count_load),
    .drop_count_value  (drop_count_value),
    .drop_count        (drop_count),
    .fabric_init_done  (fabric_init_done),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_fail_macro  (mbist_fail_macro),
    .cm_window         (cm_window),
    .cm_schedule       (cm_schedule),
    .sync_period       (sync_period),
    .cm_last           (correction),
    .cm_count          (cm_count)
  );

  swp_compression_master u_compression (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .pcf_valid        (pcf_valid),
    .pcf_master       (pcf_master),
    .pcf_time         (pcf_time),
    .window           (cm_window),
    .schedule         (cm_schedule),
    .sync_period      (sync_period),
    .correction       (correction),
    .correction_valid (correction_valid),
    .count            (cm_count)
  );

  assign time_corr = correction;
  assign time_corr_valid = correction_valid;

  swp_mbist_controller u_mbist (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .mbist_mode   (mbist_mode),
    .mbist_start  (mbist_start),
    .slice_done   (slice_mbist_done),
    .slice_fail   (slice_mbist_fail),
    .fabric_done  (fabric_mbist_done),
    .fabric_fail  (fabric_mbist_fail),
    .engine_start (engine_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .fail_macro   (mbist_fail_macro)
  );

  swp_fabric u_fabric (
    .clk              (clk),
    .rst_n            (fabric_rst_n),
    .scan_mode        (scan_mode),
    .fbw_a_valid      (fbw_a_valid),
    .fbw_a_data       (fbw_a_data),
    .fbw_a_first      (fbw_a_first),
    .fbw_a_end        (fbw_a_end),
    .fbw_a_class      (fbw_a_class),
    .fbw_a_refused    (fbw_a_refused),
    .fbw_b_valid      (fbw_b_valid),
    .fbw_b_data       (fbw_b_data),
    .fbw_b_first      (fbw_b_first),
    .fbw_b_end        (fbw_b_end),
    .fbw_b_class      (fbw_b_class),
    .fbw_b_refused    (fbw_b_refused),
    .dec_valid        (dec_valid),
    .dec_plane        (dec_plane),
    .dec_keep         (dec_keep),
    .dec_dest         (dec_dest),
    .dec_class        (dec_class),
    .deq_ready        (deq_ready),
    .deq_len_be       (deq_len_be),
    .deq_len_rc       (deq_len_rc),
    .deq_len_tt       (deq_len_tt),
    .deq_req          (deq_req),
    .deq_class        (deq_class),
    .fbr_valid        (fbr_valid),
    .fbr_data         (fbr_data),
    .fbr_last         (fbr_last),
    .fbr_ready        (fbr_ready),
    .cell_share       (cell_share),
    .desc_share       (desc_share),
    .free_cells       (free_cells),
    .free_descs       (free_descs),
    .drop_count_load  (drop_count_load),
    .drop_count_value (drop_count_value),
    .drop_count       (drop_count),
    .init_done        (fabric_init_done),
    .mbist_mode       (mbist_mode),
    .mbist_start      (engine_start),
    .mbist_done       (fabric_mbist_done),
    .mbist_fail       (fabric_mbist_fail)
  );

  // slices, whose scan ports carry the chains inserted inside them

  swp_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .rx_a_data      (rx_a_data[7:0]),
    .rx_a_valid     (rx_a_valid[0]),
    .rx_a_error     (rx_a_error[0]),
    .rx_b_data      (rx_b_data[7:0]),
    .rx_b_valid     (rx_b_valid[0]),
    .rx_b_error     (rx_b_error[0]),
    .tx_a_data      (tx_a_data[7:0]),
    .tx_a_valid     (tx_a_valid[0]),
    .tx_b_data      (tx_b_data[7:0]),
    .tx_b_valid     (tx_b_valid[0]),
    .fbw_a_valid    (fbw_a_valid[0]),
    .fbw_a_data     (fbw_a_data[7:0]),
    .fbw_a_first    (fbw_a_first[0]),
    .fbw_a_end      (fbw_a_end[0]),
    .fbw_a_class    (fbw_a_class[1:0]),
    .fbw_a_refused  (fbw_a_refused[0]),
    .fbw_b_valid    (fbw_b_valid[0]),
    .fbw_b_data     (fbw_b_data[7:0]),
    .fbw_b_first    (fbw_b_first[0]),
    .fbw_b_end      (fbw_b_end[0]),
    .fbw_b_class    (fbw_b_class[1:0]),
    .fbw_b_refused  (fbw_b_refused[0]),
    .dec_valid      (dec_valid[0]),
    .dec_plane      (dec_plane[0]),
    .dec_keep       (dec_keep[0]),
    .dec_dest       (dec_dest[3:0]),
    .dec_class      (dec_class[1:0]),
    .deq_ready      (deq_ready[2:0]),
    .deq_len_be     (deq_len_be[10:0]),
    .deq_len_rc     (deq_len_rc[10:0]),
    .deq_len_tt     (deq_len_tt[10:0]),
    .deq_req        (deq_req[0]),
    .deq_class      (deq_class[1:0]),
    .fbr_valid      (fbr_valid[0]),
    .fbr_data       (fbr_data[7:0]),
    .fbr_last       (fbr_last[0]),
    .fbr_ready      (fbr_ready[0]),
    .pcf_valid      (pcf_valid[0]),
    .pcf_master     (pcf_master[7:0]),
    .pcf_time       (pcf_time[39:0]),
    .pcf_corr_valid (correction_valid),
    .pcf_corr       (correction),
    .cfg_req        (cfg_req[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[31:0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .mbist_mode     (mbist_mode),
    .mbist_start    (engine_start),
    .mbist_done     (slice_mbist_done[0]),
    .mbist_fail     (slice_mbist_fail[1:0])
  );

  swp_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .rx_a_data      (rx_a_data[15:8]),
    .rx_a_valid     (rx_a_valid[1]),
    .rx_a_error     (rx_a_error[1]),
    .rx_b_data      (rx_b_data[15:8]),
    .rx_b_valid     (rx_b_valid[1]),
    .rx_b_error     (rx_b_error[1]),
    .tx_a_data      (tx_a_data[15:8]),
    .tx_a_valid     (tx_a_valid[1]),
    .tx_b_data      (tx_b_data[15:8]),
    .tx_b_valid     (tx_b_valid[1]),
    .fbw_a_valid    (fbw_a_valid[1]),
    .fbw_a_data     (fbw_a_data[15:8]),
    .fbw_a_first    (fbw_a_first[1]),
    .fbw_a_end      (fbw_a_end[1]),
    .fbw_a_class    (fbw_a_class[3:2]),
    .fbw_a_refused  (fbw_a_refused[1]),
    .fbw_b_valid    (fbw_b_valid[1]),
    .fbw_b_data     (fbw_b_data[15:8]),
    .fbw_b_first    (fbw_b_first[1]),
    .fbw_b_end      (fbw_b_end[1]),
    .fbw_b_class    (fbw_b_class[3:2]),
    .fbw_b_refused  (fbw_b_refused[1]),
    .dec_valid      (dec_valid[1]),
    .dec_plane      (dec_plane[1]),
    .dec_keep       (dec_keep[1]),
    .dec_dest       (dec_dest[7:4]),
    .dec_class      (dec_class[3:2]),
    .deq_ready      (deq_ready[5:3]),
    .deq_len_be     (deq_len_be[21:11]),
    .deq_len_rc     (deq_len_rc[21:11]),
    .deq_len_tt     (deq_len_tt[21:11]),
    .deq_req        (deq_req[1]),
    .deq_class      (deq_class[3:2]),
    .fbr_valid      (fbr_valid[1]),
    .fbr_data       (fbr_data[15:8]),
    .fbr_last       (fbr_last[1]),
    .fbr_ready      (fbr_ready[1]),
    .pcf_valid      (pcf_valid[1]),
    .pcf_master     (pcf_master[15:8]),
    .pcf_time       (pcf_time[79:40]),
    .pcf_corr_valid (correction_valid),
    .pcf_corr       (correction),
    .cfg_req        (cfg_req[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[63:32]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .mbist_mode     (mbist_mode),
    .mbist_start    (engine_start),
    .mbist_done     (slice_mbist_done[1]),
    .mbist_fail     (slice_mbist_fail[3:2])
  );

  swp_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .rx_a_data      (rx_a_data[23:16]),
    .rx_a_valid     (rx_a_valid[2]),
    .rx_a_error     (rx_a_error[2]),
    .rx_b_data      (rx_b_data[23:16]),
    .rx_b_valid     (rx_b_valid[2]),
    .rx_b_error     (rx_b_error[2]),
    .tx_a_data      (tx_a_data[23:16]),
    .tx_a_valid     (tx_a_valid[2]),
    .tx_b_data      (tx_b_data[23:16]),
    .tx_b_valid     (tx_b_valid[2]),
    .fbw_a_valid    (fbw_a_valid[2]),
    .fbw_a_data     (fbw_a_data[23:16]),
    .fbw_a_first    (fbw_a_first[2]),
    .fbw_a_end      (fbw_a_end[2]),
    .fbw_a_class    (fbw_a_class[5:4]),
    .fbw_a_refused  (fbw_a_refused[2]),
    .fbw_b_valid    (fbw_b_valid[2]),
    .fbw_b_data     (fbw_b_data[23:16]),
    .fbw_b_first    (fbw_b_first[2]),
    .fbw_b_end      (fbw_b_end[2]),
    .fbw_b_class    (fbw_b_class[5:4]),
    .fbw_b_refused  (fbw_b_refused[2]),
    .dec_valid      (dec_valid[2]),
    .dec_plane      (dec_plane[2]),
    .dec_keep       (dec_keep[2]),
    .dec_dest       (dec_dest[11:8]),
    .dec_class      (dec_class[5:4]),
    .deq_ready      (deq_ready[8:6]),
    .deq_len_be     (deq_len_be[32:22]),
    .deq_len_rc     (deq_len_rc[32:22]),
    .deq_len_tt     (deq_len_tt[32:22]),
    .deq_req        (deq_req[2]),
    .deq_class      (deq_class[5:4]),
    .fbr_valid      (fbr_valid[2]),
    .fbr_data       (fbr_data[23:16]),
    .fbr_last       (fbr_last[2]),
    .fbr_ready      (fbr_ready[2]),
    .pcf_valid      (pcf_valid[2]),
    .pcf_master     (pcf_master[23:16]),
    .pcf_time       (pcf_time[119:80]),
    .pcf_corr_valid (correction_valid),
    .pcf_corr       (correction),
    .cfg_req        (cfg_req[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[95:64]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .mbist_mode     (mbist_mode),
    .mbist_start    (engine_start),
    .mbist_done     (slice_mbist_done[2]),
    .mbist_fail     (slice_mbist_fail[5:4])
  );

  swp_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .rx_a_data      (rx_a_data[31:24]),
    .rx_a_valid     (rx_a_valid[3]),
    .rx_a_error     (rx_a_error[3]),
    .rx_b_data      (rx_b_data[31:24]),
    .rx_b_valid     (rx_b_valid[3]),
    .rx_b_error     (rx_b_error[3]),
    .tx_a_data      (tx_a_data[31:24]),
    .tx_a_valid     (tx_a_valid[3]),
    .tx_b_data      (tx_b_data[31:24]),
    .tx_b_valid     (tx_b_valid[3]),
    .fbw_a_valid    (fbw_a_valid[3]),
    .fbw_a_data     (fbw_a_data[31:24]),
    .fbw_a_first    (fbw_a_first[3]),
    .fbw_a_end      (fbw_a_end[3]),
    .fbw_a_class    (fbw_a_class[7:6]),
    .fbw_a_refused  (fbw_a_refused[3]),
    .fbw_b_valid    (fbw_b_valid[3]),
    .fbw_b_data     (fbw_b_data[31:24]),
    .fbw_b_first    (fbw_b_first[3]),
    .fbw_b_end      (fbw_b_end[3]),
    .fbw_b_class    (fbw_b_class[7:6]),
    .fbw_b_refused  (fbw_b_refused[3]),
    .dec_valid      (dec_valid[3]),
    .dec_plane      (dec_plane[3]),
    .dec_keep       (dec_keep[3]),
    .dec_dest       (dec_dest[15:12]),
    .dec_class      (dec_class[7:6]),
    .deq_ready      (deq_ready[11:9]),
    .deq_len_be     (deq_len_be[43:33]),
    .deq_len_rc     (deq_len_rc[43:33]),
    .deq_len_tt     (deq_len_tt[43:33]),
    .deq_req        (deq_req[3]),
    .deq_class      (deq_class[7:6]),
    .fbr_valid      (fbr_valid[3]),
    .fbr_data       (fbr_data[31:24]),
    .fbr_last       (fbr_last[3]),
    .fbr_ready      (fbr_ready[3]),
    .pcf_valid      (pcf_valid[3]),
    .pcf_master     (pcf_master[31:24]),
    .pcf_time       (pcf_time[159:120]),
    .pcf_corr_valid (correction_valid),
    .pcf_corr       (correction),
    .cfg_req        (cfg_req[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[127:96]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .mbist_mode     (mbist_mode),
    .mbist_start    (engine_start),
    .mbist_done     (slice_mbist_done[3]),
    .mbist_fail     (slice_mbist_fail[7:6])
  );

  // the top's own chains are inserted by the flow
  assign scan_out[20:16] = 5'd0;
  wire unused_scan_in = &{1'b0, scan_in[20:16]};

endmodule
