// Self-checking testbench of xcq_fadd on vectors from the binary32 model
module tb_xcq_fadd #(
  parameter int MAX_VECTORS = 1 << 18
);

  localparam int LATENCY = 2;
  localparam int TAG_WIDTH = 22;
  localparam int WORDS = 3;

  logic                 clk;
  logic                 rst_n;
  logic                 in_valid;
  logic [31:0]          a;
  logic [31:0]          b;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [31:0]          result;
  logic [TAG_WIDTH-1:0] out_tag;

  xcq_fadd #(
    .TAG_WIDTH(TAG_WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .result(result),
    .out_tag(out_tag)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Vectors
  logic [31:0] words [WORDS * MAX_VECTORS + 1];
  string       path;
  int          count;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_xcq_fadd: no +vectors=FILE");
    end
    $readmemh(path, words);
    count = int'(words[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "tb_xcq_fadd: %s holds %0d vectors", path, count);
    end
    if ($value$plusargs("count=%d", count)) begin
      count = (count > int'(words[0])) ? int'(words[0]) : count;
    end
  end

  function automatic logic [31:0] word(int vector, int field);
    return words[1 + WORDS * vector + field];
  endfunction

  // Expected valid bits and tags, one entry per pipeline stage
  logic                 expect_valid [LATENCY];
  logic [TAG_WIDTH-1:0] expect_tag [LATENCY];

  // Issue, check and resets
  // Resets come twice in mid-traffic with in_valid held high. Operations in flight are lost, so the issue
  // index steps back to the first one not yet checked, and issue resumes in the first cycle after reset.
  int          cycle = 0;
  int          issued = 0;
  int          checked = 0;
  int          errors = 0;
  int          resets = 0;
  int          reset_left = 4;
  int          next_reset = 1000;
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk) begin
    logic issue_now;

    cycle = cycle + 1;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

    // Compare the outputs with the expected pipeline
    if (cycle > 1) begin
      if (out_valid !== expect_valid[LATENCY-1]) begin
        errors = errors + 1;
        if (errors <= 20) $display("tb_xcq_fadd: cycle %0d out_valid %b, expected %b", cycle, out_valid, expect_valid[LATENCY-1]);
      end else if (out_valid) begin
        int vector;

        vector = int'(expect_tag[LATENCY-1]);
        if (out_tag !== expect_tag[LATENCY-1] || result !== word(vector, 2)) begin
          errors = errors + 1;
          if (errors <= 20) begin
            $display("tb_xcq_fadd: vector %0d add(%08h, %08h) gave %08h tag %0d, expected %08h",
                     vector, word(vector, 0), word(vector, 1), result, out_tag, word(vector, 2));
          end
        end
        checked = vector + 1;
      end
    end

    // Shift the expected pipeline as the valid bits will
    for (int s = LATENCY - 1; s > 0; s--) begin
      expect_valid[s] = rst_n & expect_valid[s-1];
      expect_tag[s] = expect_tag[s-1];
    end
    expect_valid[0] = rst_n & in_valid;
    expect_tag[0] = in_tag;
    if (rst_n && in_valid) begin
      issued = issued + 1;
    end
    if (!rst_n) begin
      issued = checked;
    end

    // Reset schedule
    if (reset_left > 0) begin
      reset_left = reset_left - 1;
    end else if (issued >= next_reset && count > next_reset) begin
      reset_left = 2;
      resets = resets + 1;
      next_reset = (next_reset < count / 2) ? count / 2 : count + 1;
    end
    rst_n <= (reset_left == 0);

    // Next operation, with a bubble now and then
    issue_now = (issued < count) && (lfsr[3:0] != 4'd0);
    in_valid <= issue_now;
    if (issue_now) begin
      a <= word(issued, 0);
      b <= word(issued, 1);
      in_tag <= TAG_WIDTH'(issued);
    end else begin
      a <= 'x;
      b <= 'x;
      in_tag <= 'x;
    end

    // End of run
    if (checked >= count && count > 0) begin
      if (errors > 0) begin
        $fatal(1, "tb_xcq_fadd: FAIL, %0d errors in %0d vectors", errors, count);
      end
      $display("tb_xcq_fadd: PASS, %0d vectors, %0d resets in traffic, %0d cycles", count, resets, cycle);
      $finish;
    end
    if (cycle > 2 * count + 1000) begin
      $fatal(1, "tb_xcq_fadd: FAIL, time-out with %0d of %0d vectors checked", checked, count);
    end
  end

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b1;
    a = '0;
    b = '0;
    in_tag = '0;
    for (int s = 0; s < LATENCY; s++) begin
      expect_valid[s] = 1'b0;
      expect_tag[s] = '0;
    end
  end

endmodule
