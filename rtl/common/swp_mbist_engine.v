module swp_mbist_engine #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             start,
  output wire             bist_enable,
  output wire             bist_memory_enable,
  output wire             bist_write,
  output wire             bist_read,
  output wire [7:0]       bist_address,
  output wire [WIDTH-1:0] bist_write_data,
  output wire [WIDTH-1:0] bist_write_mask,
  input  wire [WIDTH-1:0] read_data,
  output wire             done,
  output wire             fail
);

  localparam [2:0] STATE_IDLE  = 3'd0;
  localparam [2:0] STATE_MARCH = 3'd1;
  localparam [2:0] STATE_LEAVE = 3'd2;
  localparam [2:0] STATE_DRAIN = 3'd3;
  localparam [2:0] STATE_DONE  = 3'd4;

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam [2:0] LAST_ELEMENT = 3'd5;

  reg [2:0]       state_q;
  reg             start_q;
  reg [2:0]       element_q;
  reg [7:0]       address_q;
  reg             second_q;
  reg [1:0]       drain_q;
  reg             enable_q;
  reg             memory_enable_q;
  reg             write_q;
  reg             read_q;
  reg [7:0]       port_address_q;
  reg             data_q;
  reg             check_data_q;
  reg             expect_data_q;
  reg             check_compare_q;
  reg             expect_compare_q;
  reg [WIDTH-1:0] read_data_q;
  reg             done_q;
  reg             fail_q;

  wire element_reads  = (element_q != 3'd0);
  wire element_writes = (element_q != LAST_ELEMENT);
  wire element_down   = (element_q == 3'd3) | (element_q == 3'd4);
  wire read_value     = (element_q == 3'd2) | (element_q == 3'd4);
  wire write_value    = (element_q == 3'd1) | (element_q == 3'd3);
  wire operation_read = element_reads & ~second_q;
  wire address_done   = ~(element_reads & element_writes) | second_q;
  wire element_end    = address_done & (element_down ? (address_q == 8'd0) : (address_q == 8'd255));
  wire next_down      = (element_q == 3'd2) | (element_q == 3'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= STATE_IDLE;
      start_q         <= 1'b0;
      element_q       <= 3'd0;
      address_q       <= 8'd0;
      second_q        <= 1'b0;
      drain_q         <= 2'd0;
      enable_q        <= 1'b0;
      memory_enable_q <= 1'b0;
      write_q         <= 1'b0;
      read_q          <= 1'b0;
      port_address_q  <= 8'd0;
      data_q          <= 1'b0;
      done_q          <= 1'b0;
    end else begin
      start_q         <= start;
      memory_enable_q <= 1'b0;
      write_q         <= 1'b0;
      read_q          <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (start & ~start_q) begin
            enable_q  <= 1'b1;
            element_q <= 3'd0;
            address_q <= 8'd0;
            second_q  <= 1'b0;
            state_q   <= STATE_MARCH;
          end
        end
        STATE_MARCH: begin
          memory_enable_q <= 1'b1;
          write_q         <= ~operation_read;
          read_q          <= operation_read;
          port_address_q  <= address_q;
          data_q          <= operation_read ? read_value : write_value;
          if (!address_done) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (element_end) begin
              if (element_q == LAST_ELEMENT) begin
                state_q <= STATE_LEAVE;
              end else begin
                element_q <= element_q + 3'd1;
                address_q <= next_down ? 8'd255 : 8'd0;
              end
            end else begin
              address_q <= element_down ? address_q - 8'd1 : address_q + 8'd1;
            end
          end
        end
        STATE_LEAVE: begin
          state_q <= STATE_DRAIN;
          drain_q <= 2'd2;
        end
        STATE_DRAIN: begin
          enable_q <= 1'b0;
          if (drain_q == 2'd0) begin
            state_q <= STATE_DONE;
            done_q  <= 1'b1;
          end else begin
            drain_q <= drain_q - 2'd1;
          end
        end
        default: ;
      endcase
    end
  end

  // read data is registered at the macro, compared one cycle later
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_data_q     <= 1'b0;
      expect_data_q    <= 1'b0;
      check_compare_q  <= 1'b0;
      expect_compare_q <= 1'b0;
      read_data_q      <= {WIDTH{1'b0}};
      fail_q           <= 1'b0;
    end else begin
      check_data_q     <= read_q;
      expect_data_q    <= data_q;
      check_compare_q  <= check_data_q;
      expect_compare_q <= expect_data_q;
      if (check_data_q)
        read_data_q <= read_data;
      if (check_compare_q & (read_data_q != {WIDTH{expect_compare_q}}))
        fail_q <= 1'b1;
    end
  end

  assign bist_enable        = enable_q;
  assign bist_memory_enable = memory_enable_q;
  assign bist_write         = write_q;
  assign bist_read          = read_q;
  assign bist_address       = port_address_q;
  assign bist_write_data    = {WIDTH{data_q}};
  assign bist_write_mask    = {WIDTH{1'b1}};
  assign done               = done_q;
  assign fail               = fail_q;

endmodule
