// Shift through every chain at once. The bench's module declares CHAINS,
// scan_in_bits, scan_out_bits and shift_clock, and the tracer's files give each
// chain's length and inversion.

reg [15:0] chain_length [0:CHAINS-1];
reg        chain_invert [0:CHAINS-1];
integer    chain_errors [0:CHAINS-1];
integer    first_error [0:CHAINS-1];
integer    seen_length [0:CHAINS-1];

// alternating bits, a walking one, then the chain's index between two ones
localparam PATTERN_BITS = 96;

function pattern_bit(input integer chain, input integer position);
  begin
    if (position < 32)
      pattern_bit = ~position[0];
    else if (position == 48)
      pattern_bit = 1'b1;
    else if (position == 64 || position == 73)
      pattern_bit = 1'b1;
    else if (position > 64 && position < 73)
      pattern_bit = chain[position - 65];
    else
      pattern_bit = 1'b0;
  end
endfunction

task run_scan_shift;
  integer chain;
  integer cycle;
  integer longest;
  integer position;
  integer errors;
  reg     expected;
  reg     observed;
  reg [1023:0] file_name;
  begin
    if (!$value$plusargs("chain_length=%s", file_name)) begin
      $display("NETSIM FAIL no +chain_length file");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      chain_length[chain] = 16'hxxxx;
    $readmemh(file_name, chain_length);
    if (!$value$plusargs("chain_invert=%s", file_name)) begin
      $display("NETSIM FAIL no +chain_invert file");
      $finish;
    end
    $readmemb(file_name, chain_invert);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_length[chain] === 1'bx || chain_length[chain] == 0) begin
        $display("NETSIM FAIL no length for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      chain_errors[chain] = 0;
      first_error[chain] = -1;
      seen_length[chain] = 0;
    end

    // shift mode; the tester holds both resets inactive
    scan_mode = 1'b1;
    scan_en = 1'b1;
    mbist_mode = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_in_bits = {CHAINS{1'b0}};

    // inputs change at the falling edge, outputs are read just before it
    for (cycle = 0; cycle < longest + PATTERN_BITS; cycle = cycle + 1) begin
      @(negedge shift_clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle > 0) begin
          position = cycle - chain_length[chain];
          observed = scan_out_bits[chain] ^ chain_invert[chain];
          if (seen_length[chain] == 0 && observed === 1'b1)
            seen_length[chain] = cycle;
          if (position >= 0 && position < PATTERN_BITS) begin
            expected = pattern_bit(chain, position);
            if (observed !== expected) begin
              if (chain_errors[chain] == 0)
                first_error[chain] = position;
              chain_errors[chain] = chain_errors[chain] + 1;
            end
          end
        end
        scan_in_bits[chain] = (cycle < PATTERN_BITS) ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_errors[chain] == 0 && seen_length[chain] == chain_length[chain])
        $display("chain %0d: %0d flops, pattern out after %0d cycles", chain, chain_length[chain],
                 seen_length[chain]);
      else begin
        $display("chain %0d: %0d flops in the netlist, first one out after %0d cycles, %0d of %0d bits wrong, first at bit %0d",
                 chain, chain_length[chain], seen_length[chain], chain_errors[chain], PATTERN_BITS,
                 first_error[chain]);
        errors = errors + 1;
      end
    end
    if (errors > 0)
      $display("NETSIM FAIL scan shift: %0d of %0d chains wrong", errors, CHAINS);
    else
      $display("NETSIM PASS scan shift: %0d chains, %0d cycles", CHAINS, longest + PATTERN_BITS);
  end
endtask
