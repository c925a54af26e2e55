// Binary32 adder, round(a + b) with the same rules and results as the fused multiply-add with b = 1.0.
// Stage 1 orders the operands by magnitude, aligns the smaller one and adds or subtracts them. Stage 2
// normalizes, rounds to nearest even and packs. Subnormal inputs read as zeros, and a result below the normal
// range becomes a zero of the exact result's sign.
module xcq_fadd #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Operand fields
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign inf_a = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign inf_b = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign nan_a = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign magnitude_a = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : b[30:0];

  // Special results
  logic subtract;
  logic invalid;
  logic infinite;
  logic special_sign;

  assign subtract = a[31] ^ b[31];
  assign invalid = nan_a | nan_b | (inf_a & inf_b & subtract);
  assign infinite = inf_a | inf_b;
  assign special_sign = ~invalid & (inf_a ? a[31] : b[31]);

  // Operand order
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic        larger_sign;
  logic [7:0]  difference;
  logic [4:0]  shift_amount;

  assign swap = magnitude_b > magnitude_a;
  assign larger = swap ? magnitude_b : magnitude_a;
  assign smaller = swap ? magnitude_a : magnitude_b;
  assign larger_sign = swap ? b[31] : a[31];
  assign difference = larger[30:23] - smaller[30:23];
  assign shift_amount = (difference > 8'd31) ? 5'd31 : difference[4:0];

  // Alignment and addition
  // The window keeps two bits below the larger operand's last place. With the sticky bit set the smaller
  // operand is at least three places behind, so a subtraction leaves out the +1 of the complement and the
  // truncated difference with the sticky bit stands for the exact one.
  logic [49:0] aligned;
  logic        sticky;
  logic [26:0] sum;
  logic        result_sign;

  assign aligned = {smaller[30:23] != 8'd0, smaller[22:0], 26'd0} >> shift_amount;
  assign sticky = aligned[23:0] != 24'd0;
  assign sum = {1'b0, larger[30:23] != 8'd0, larger[22:0], 2'd0} + ({1'b0, aligned[49:24]} ^ {27{subtract}}) + {26'd0, subtract & ~sticky};

  // An exact zero is +0 unless both operands are -0
  assign result_sign = (invalid | infinite) ? special_sign : (subtract & (magnitude_a == magnitude_b)) ? 1'b0 : larger_sign;

  // Stage 1 registers
  logic                 stage1_valid;
  logic [26:0]          stage1_sum;
  logic                 stage1_sticky;
  logic                 stage1_sign;
  logic [7:0]           stage1_exponent;
  logic                 stage1_invalid;
  logic                 stage1_infinite;
  logic [TAG_WIDTH-1:0] stage1_tag;

  always_ff @(posedge clk) begin
    stage1_sum <= sum;
    stage1_sticky <= sticky;
    stage1_sign <= result_sign;
    stage1_exponent <= larger[30:23];
    stage1_invalid <= invalid;
    stage1_infinite <= infinite;
    stage1_tag <= in_tag;
  end

  // Leading zeros
  function automatic logic [4:0] count_leading_zeros(input logic [31:0] value);
    logic [31:0] found;
    logic [4:0]  zeros [32];

    found = value;
    for (int g = 0; g < 32; g++) begin
      zeros[g] = 5'd0;
    end

    // Pairs of groups merge level by level, the upper group first
    for (int k = 1; k < 6; k++) begin
      for (int g = 0; g < (32 >> k); g++) begin
        zeros[g] = found[2*g+1] ? zeros[2*g+1] : zeros[2*g] | 5'(1 << (k - 1));
        found[g] = found[2*g+1] | found[2*g];
      end
    end
    return zeros[0];
  endfunction

  // Normalization
  // Bit 2 of the sum holds the last place of the larger operand, so the leading one at bit 26 means an
  // exponent one above it.
  logic [4:0]  leading_zeros;
  logic [25:0] normalized;
  logic [9:0]  normalized_exponent;

  assign leading_zeros = count_leading_zeros({stage1_sum, 5'd0});
  assign normalized = 26'(stage1_sum << leading_zeros);
  assign normalized_exponent = (stage1_sum == 27'd0) ? 10'd0 : {2'd0, stage1_exponent} + 10'd1 - {5'd0, leading_zeros};

  // Rounding to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  final_exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign round_up = normalized[2] & ((normalized[1:0] != 2'd0) | stage1_sticky | normalized[3]);
  assign rounded = {1'b0, normalized[25:3]} + {23'd0, round_up};
  assign final_exponent = normalized_exponent + {9'd0, rounded[23]};
  assign overflow = ~final_exponent[9] & (final_exponent[8:0] > 9'd254);
  assign underflow = final_exponent[9] | (final_exponent == 10'd0);

  // Packing
  always_comb begin
    if (stage1_invalid | stage1_infinite) begin
      packed_result = {stage1_sign, 8'hFF, stage1_invalid, 22'd0};
    end else if (overflow) begin
      packed_result = {stage1_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = {stage1_sign, 31'd0};
    end else begin
      packed_result = {stage1_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Stage 2 registers
  logic                 stage2_valid;
  logic [31:0]          stage2_result;
  logic [TAG_WIDTH-1:0] stage2_tag;

  always_ff @(posedge clk) begin
    stage2_result <= packed_result;
    stage2_tag <= stage1_tag;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  assign out_valid = stage2_valid;
  assign result = stage2_result;
  assign out_tag = stage2_tag;

endmodule
