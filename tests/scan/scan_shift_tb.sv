// Shift test of the stitched scan chains
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 16;
  localparam int WALK_BITS = 48;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  xcq_engine dut (.*);

  // Clocks
  // Both run at 10 ns, and hclk leads clk by a quarter period. An hclk flop then changes before the clk flop
  // after it samples, so a chain that passed from hclk to clk without its lockup latch would lose one bit.
  initial begin
    clk = 1'b0;
    #5;
    forever begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  initial begin
    hclk = 1'b0;
    #2.5;
    forever begin
      hclk = 1'b1;
      #5;
      hclk = 1'b0;
      #5;
    end
  end

  // Expected chain lengths, and the scan flops of the netlist that they must add up to
  int expected_length [CHAINS];
  int scan_flops;
  int chained_flops;
  int longest;
  int pattern_bits;
  int cycles;

  initial begin
    longest = 0;
    chained_flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), expected_length[c])) begin
        $fatal(1, "scan_shift_tb: no +length%0d=N", c);
      end
      if (expected_length[c] > longest) longest = expected_length[c];
      chained_flops += expected_length[c];
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "scan_shift_tb: no +scan_flops=N");
    end
    pattern_bits = longest + 256;
    cycles = pattern_bits + longest + 8;
  end

  // Pattern
  // A walking one, at its own position in each chain, then a pseudo-random sequence seeded by the chain number.
  bit pattern [CHAINS][$];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic build_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      pattern[c] = {};
      for (int k = 0; k < pattern_bits; k++) begin
        if (k < WALK_BITS) begin
          pattern[c].push_back(k == 8 + 2 * c);
        end else begin
          state = xorshift(state);
          pattern[c].push_back(state[31]);
        end
      end
    end
  endtask

  function automatic logic expected_bit(input int c, input int k);
    if (k < 0) return 1'bx;
    if (k >= pattern_bits) return 1'b0;
    return pattern[c][k];
  endfunction

  // Shift
  // Inputs change and outputs are sampled 4 ns after each clk edge, away from both clocks' edges. The bit
  // applied at cycle k leaves a chain of n flops at cycle k + n, inverted when n is odd, since the scan flops
  // give only QN.
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int errors;

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    #0.1;
    build_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end
    $display("scan_shift_tb: %0d chains of %0d flops together, longest %0d, %0d pattern bits, %0d cycles",
             CHAINS, chained_flops, longest, pattern_bits, cycles);

    #8.9;
    for (int m = 0; m < cycles; m++) begin
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = m;
        if (m >= expected_length[c]) begin
          expected = expected_bit(c, m - expected_length[c]) ^ expected_length[c][0];
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0) first_mismatch[c] = m;
            mismatches[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) scan_in[c] = expected_bit(c, m);
      #10;
    end

    // Verdict by chain
    errors = 0;
    if (chained_flops != scan_flops) begin
      errors++;
      $display("the chains hold %0d flops, the netlist %0d scan flops", chained_flops, scan_flops);
    end
    for (int c = 0; c < CHAINS; c++) begin
      string measured;
      if (first_known[c] < 0) begin
        measured = "nothing known came out";
      end else begin
        measured = $sformatf("first known bit after %0d cycles", first_known[c]);
      end
      if (mismatches[c] == 0 && first_known[c] == expected_length[c]) begin
        $display("chain %2d: %5d flops, %s, every bit matched", c, expected_length[c], measured);
      end else begin
        errors++;
        $display("chain %2d: %5d flops expected, %s, %0d of %0d bits wrong from cycle %0d", c, expected_length[c],
                 measured, mismatches[c], cycles - expected_length[c], first_mismatch[c]);
      end
    end

    // Balance of the measured lengths
    begin
      int shortest;
      int longest_seen;
      shortest = cycles;
      longest_seen = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] >= 0 && first_known[c] < shortest) shortest = first_known[c];
        if (first_known[c] > longest_seen) longest_seen = first_known[c];
      end
      $display("measured lengths %0d to %0d", shortest, longest_seen);
      if (longest_seen - shortest > 1) begin
        errors++;
        $display("chains differ by %0d flops", longest_seen - shortest);
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
