// Every bit of control is read at each falling clk edge once watch_start has
// been called; its first unknown value is kept. The bench's module declares
// control, data and control_name.

localparam CONTROL_BITS = $bits(control);

reg     watching = 1'b0;
integer unknown_count [0:CONTROL_BITS-1];
real    unknown_first [0:CONTROL_BITS-1];
integer samples = 0;

task watch_start;
  integer bit_index;
  begin
    for (bit_index = 0; bit_index < CONTROL_BITS; bit_index = bit_index + 1)
      unknown_count[bit_index] = 0;
    samples = 0;
    watching = 1'b1;
  end
endtask

always @(negedge clk) begin
  if (watching) begin : sample
    integer bit_index;
    samples = samples + 1;
    for (bit_index = 0; bit_index < CONTROL_BITS; bit_index = bit_index + 1) begin
      if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
        if (unknown_count[bit_index] == 0)
          unknown_first[bit_index] = $realtime;
        unknown_count[bit_index] = unknown_count[bit_index] + 1;
      end
    end
  end
end

task watch_report(input [8*16-1:0] what);
  integer bit_index;
  integer failing;
  integer unknown_data;
  begin
    watching = 1'b0;
    failing = 0;
    for (bit_index = 0; bit_index < CONTROL_BITS; bit_index = bit_index + 1) begin
      if (unknown_count[bit_index] > 0) begin
        $display("control output %0s (bit %0d): unknown in %0d of %0d samples, first at %0.1f ns",
                 control_name(bit_index), bit_index, unknown_count[bit_index], samples,
                 unknown_first[bit_index]);
        failing = failing + 1;
      end
    end
    unknown_data = 0;
    for (bit_index = 0; bit_index < $bits(data); bit_index = bit_index + 1)
      if (data[bit_index] !== 1'b0 && data[bit_index] !== 1'b1)
        unknown_data = unknown_data + 1;
    $display("%0s: %0d control bits read in %0d samples, %0d data bits unknown at the end",
             what, CONTROL_BITS, samples, unknown_data);
    if (failing > 0)
      $display("NETSIM FAIL %0s: %0d control outputs unknown after reset", what, failing);
    else
      $display("NETSIM PASS %0s: no control output unknown after reset", what);
  end
endtask
