module swp_config_master (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         access_start,
  input  wire         access_write,
  input  wire [15:0]  access_address,
  input  wire [31:0]  access_write_data,
  output wire         access_ready,
  output wire         access_done,
  output wire [31:0]  access_read_data,
  output wire [3:0]   cfg_req,
  output wire         cfg_write,
  output wire [11:0]  cfg_addr,
  output wire [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_ack,
  input  wire [127:0] cfg_rdata,
  output wire [8:0]   cell_share,
  output wire [8:0]   desc_share,
  input  wire [8:0]   free_cells,
  input  wire [8:0]   free_descs,
  output wire         drop_count_load,
  output wire [31:0]  drop_count_value,
  input  wire [31:0]  drop_count,
  input  wire         fabric_init_done,
  input  wire         mbist_done,
  input  wire         mbist_fail,
  input  wire [17:0]  mbist_fail_macro,
  output wire [15:0]  cm_window,
  output wire [39:0]  cm_schedule,
  output wire [23:0]  sync_period,
  input  wire [31:0]  cm_last,
  input  wire [3:0]   cm_count
);

  localparam [31:0] IDENTITY = 32'h53575001;

  // slice boundary registers
  reg  [3:0]   request_out;
  reg          write_out;
  reg  [11:0]  address_out;
  reg  [31:0]  write_data_out;
  reg  [3:0]   ack_in;
  reg  [127:0] read_data_in;

  reg          probe_start;
  reg  [3:0]   probe_pending;
  reg          slice_pending;
  reg          slice_waiting;
  reg  [1:0]   slice_target;
  reg          done;
  reg  [31:0]  read_data;

  reg  [8:0]   cell_share_value;
  reg  [8:0]   desc_share_value;
  reg          drop_load;
  reg  [15:0]  window_value;
  reg  [31:0]  schedule_value;
  reg  [7:0]   schedule_high_value;
  reg  [23:0]  period_value;

  wire         probing;
  wire         init_done;
  wire [3:0]   region;
  wire [1:0]   region_slice;
  wire         top_access;
  wire         slice_access;
  wire         slice_issue;
  wire         slice_answer;
  wire         top_write;
  reg  [31:0]  top_read_data;
  reg  [31:0]  slice_read_data;

  assign probing = |probe_pending;
  assign init_done = fabric_init_done & ~probing;

  // address decode
  assign region = access_address[15:12];
  assign region_slice = region[1:0] - 2'd1;
  assign top_access = access_start & (region == 4'd0);
  assign slice_access = access_start & (region >= 4'd1) & (region <= 4'd4);
  assign top_write = top_access & access_write;

  // slice accesses wait for the probe, which uses the shared request registers
  assign slice_issue = slice_pending & ~probing;
  assign slice_answer = slice_waiting & ack_in[slice_target];

  // slice answers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_in <= 4'b0000;
      read_data_in <= 128'd0;
    end else begin
      ack_in <= cfg_ack;
      read_data_in <= cfg_rdata;
    end
  end

  // a parameter read is answered only after the slice's initialisation pass, so it probes for the pass's end
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_start <= 1'b1;
      probe_pending <= 4'b1111;
    end else begin
      probe_start <= 1'b0;
      probe_pending <= probe_pending & ~ack_in;
    end
  end

  // slice requests
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_out <= 4'b0000;
      write_out <= 1'b0;
      address_out <= 12'h100;
      write_data_out <= 32'd0;
      slice_pending <= 1'b0;
      slice_waiting <= 1'b0;
      slice_target <= 2'd0;
    end else begin
      request_out <= {4{probe_start}};
      if (slice_access) begin
        slice_pending <= 1'b1;
        slice_target <= region_slice;
      end
      if (slice_issue) begin
        request_out[slice_target] <= 1'b1;
        write_out <= access_write;
        address_out <= access_address[11:0];
        write_data_out <= access_write_data;
        slice_pending <= 1'b0;
        slice_waiting <= 1'b1;
      end
      if (slice_answer) begin
        slice_waiting <= 1'b0;
      end
    end
  end

  // top registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_share_value <= 9'd16;
      desc_share_value <= 9'd16;
      drop_load <= 1'b0;
      window_value <= 16'd1000;
      schedule_value <= 32'd0;
      schedule_high_value <= 8'd0;
      period_value <= 24'd0;
    end else begin
      drop_load <= top_write & (access_address[11:0] == 12'h008);
      if (top_write) begin
        case (access_address[11:0])
          12'h004: cell_share_value <= access_write_data[8:0];
          12'h005: desc_share_value <= access_write_data[8:0];
          12'h010: window_value <= access_write_data[15:0];
          12'h011: schedule_value <= access_write_data;
          12'h015: schedule_high_value <= access_write_data[7:0];
          12'h012: period_value <= access_write_data[23:0];
          default: ;
        endcase
      end
    end
  end

  always @* begin
    case (access_address[11:0])
      12'h000: top_read_data = IDENTITY;
      12'h002: top_read_data = {29'd0, mbist_fail, mbist_done, init_done};
      12'h003: top_read_data = {14'd0, mbist_fail_macro};
      12'h004: top_read_data = {23'd0, cell_share_value};
      12'h005: top_read_data = {23'd0, desc_share_value};
      12'h006: top_read_data = {23'd0, free_cells};
      12'h007: top_read_data = {23'd0, free_descs};
      12'h008: top_read_data = drop_count;
      12'h010: top_read_data = {16'd0, window_value};
      12'h011: top_read_data = schedule_value;
      12'h015: top_read_data = {24'd0, schedule_high_value};
      12'h012: top_read_data = {8'd0, period_value};
      12'h013: top_read_data = cm_last;
      12'h014: top_read_data = {28'd0, cm_count};
      default: top_read_data = 32'd0;
    endcase
  end

  always @* begin
    case (slice_target)
      2'd0: slice_read_data = read_data_in[31:0];
      2'd1: slice_read_data = read_data_in[63:32];
      2'd2: slice_read_data = read_data_in[95:64];
      default: slice_read_data = read_data_in[127:96];
    endcase
  end

  // answers, with 0 from unmapped regions
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      read_data <= 32'd0;
    end else begin
      done <= (access_start & ~slice_access) | slice_answer;
      if (top_access) begin
        read_data <= top_read_data;
      end else if (slice_answer) begin
        read_data <= slice_read_data;
      end else if (access_start && !slice_access) begin
        read_data <= 32'd0;
      end
    end
  end

  assign access_ready = ~slice_pending & ~slice_waiting;
  assign access_done = done;
  assign access_read_data = read_data;

  assign cfg_req = request_out;
  assign cfg_write = write_out;
  assign cfg_addr = address_out;
  assign cfg_wdata = write_data_out;

  assign cell_share = cell_share_value;
  assign desc_share = desc_share_value;
  assign drop_count_load = drop_load;
  assign drop_count_value = access_write_data;
  assign cm_window = window_value;
  assign cm_schedule = {schedule_high_value, schedule_value};
  assign sync_period = period_value;

endmodule
