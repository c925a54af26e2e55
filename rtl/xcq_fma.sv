// Binary32 fused multiply-add, round(a*b + c) with a single rounding, one operation a cycle, four cycles deep.
// Stage 1 forms the exact 48-bit product in a radix-4 Booth tree while the addend is aligned against it in a
// 74-bit window. Stage 2 adds the two and takes the magnitude, stage 3 normalizes it, and stage 4 rounds to
// nearest even and packs the result. Subnormal inputs read as zeros, and a result below the normal range
// becomes a zero of the exact result's sign.
module xcq_fma #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [31:0]          c,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Operand fields
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] significand_c;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign exponent_c = c[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign inf_a = (exponent_a == 8'hFF) & (a[22:0] == 23'd0);
  assign inf_b = (exponent_b == 8'hFF) & (b[22:0] == 23'd0);
  assign inf_c = (exponent_c == 8'hFF) & (c[22:0] == 23'd0);
  assign nan_a = (exponent_a == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) & (b[22:0] != 23'd0);
  assign nan_c = (exponent_c == 8'hFF) & (c[22:0] != 23'd0);
  assign significand_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = zero_b ? 24'd0 : {1'b1, b[22:0]};
  assign significand_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  // Special results
  logic product_sign;
  logic subtract;
  logic product_inf;
  logic invalid;
  logic infinite;
  logic special_sign;

  assign product_sign = a[31] ^ b[31];
  assign subtract = product_sign ^ c[31];
  assign product_inf = inf_a | inf_b;
  assign invalid = nan_a | nan_b | nan_c | (product_inf & (zero_a | zero_b)) | (product_inf & inf_c & subtract);
  assign infinite = product_inf | inf_c;
  assign special_sign = ~invalid & (product_inf ? product_sign : c[31]);

  // Booth digits of b, radix 4
  logic [26:0] booth_window;
  logic [25:0] multiplicand;
  logic [12:0] booth_negative;
  logic [24:0] booth_pattern [13];

  assign booth_window = {2'b00, significand_b, 1'b0};
  assign multiplicand = {1'b0, significand_a, 1'b0};

  for (genvar i = 0; i < 13; i++) begin : booth
    logic [2:0] triplet;
    logic       one;
    logic       two;

    assign triplet = booth_window[2*i +: 3];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet == 3'b011) | (triplet == 3'b100);
    assign booth_negative[i] = triplet[2];
    assign booth_pattern[i] = (({25{one}} & multiplicand[25:1]) | ({25{two}} & multiplicand[24:0])) ^ {25{triplet[2]}};
  end

  // Partial products
  // Each row carries its sign as a few constant and inverted bits instead of a sign extension, and the +1 of a
  // negated row rides in the two free bits below the next row. The rows then sum to the product modulo 2^48.
  logic [47:0] partial_row [13];

  assign partial_row[0] = {20'd0, ~booth_negative[0], booth_negative[0], booth_negative[0], booth_pattern[0]};

  for (genvar i = 1; i < 13; i++) begin : rows
    assign partial_row[i] = {19'd0, 1'b1, ~booth_negative[i], booth_pattern[i], 1'b0, booth_negative[i-1]} << (2*i - 2);
  end

  // Carry-save tree, 13 rows to 2
  logic [47:0] tree_level1 [9];
  logic [47:0] tree_level2 [6];
  logic [47:0] tree_level3 [4];
  logic [47:0] tree_level4 [3];
  logic [47:0] tree_level5 [2];

  for (genvar g = 0; g < 4; g++) begin : level1
    assign tree_level1[2*g] = partial_row[3*g] ^ partial_row[3*g+1] ^ partial_row[3*g+2];
    assign tree_level1[2*g+1] = ((partial_row[3*g] & partial_row[3*g+1]) | (partial_row[3*g] & partial_row[3*g+2]) | (partial_row[3*g+1] & partial_row[3*g+2])) << 1;
  end
  assign tree_level1[8] = partial_row[12];

  for (genvar g = 0; g < 3; g++) begin : level2
    assign tree_level2[2*g] = tree_level1[3*g] ^ tree_level1[3*g+1] ^ tree_level1[3*g+2];
    assign tree_level2[2*g+1] = ((tree_level1[3*g] & tree_level1[3*g+1]) | (tree_level1[3*g] & tree_level1[3*g+2]) | (tree_level1[3*g+1] & tree_level1[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : level3
    assign tree_level3[2*g] = tree_level2[3*g] ^ tree_level2[3*g+1] ^ tree_level2[3*g+2];
    assign tree_level3[2*g+1] = ((tree_level2[3*g] & tree_level2[3*g+1]) | (tree_level2[3*g] & tree_level2[3*g+2]) | (tree_level2[3*g+1] & tree_level2[3*g+2])) << 1;
  end

  assign tree_level4[0] = tree_level3[0] ^ tree_level3[1] ^ tree_level3[2];
  assign tree_level4[1] = ((tree_level3[0] & tree_level3[1]) | (tree_level3[0] & tree_level3[2]) | (tree_level3[1] & tree_level3[2])) << 1;
  assign tree_level4[2] = tree_level3[3];

  assign tree_level5[0] = tree_level4[0] ^ tree_level4[1] ^ tree_level4[2];
  assign tree_level5[1] = ((tree_level4[0] & tree_level4[1]) | (tree_level4[0] & tree_level4[2]) | (tree_level4[1] & tree_level4[2])) << 1;

  logic [47:0] product;

  assign product = tree_level5[0] + tree_level5[1];

  // Addend alignment
  // The addend starts at bit 73 of a 74-bit window over the product and moves right by the exponent gap, and
  // what falls out below bit 0 is kept as a sticky bit. An addend further ahead stays at bit 73 and gives the
  // exponent, because with two empty bits above the product it still rounds the same way.
  logic [9:0]  exponent_sum;
  logic [9:0]  exponent_gap;
  logic        product_zero;
  logic        addend_ahead;
  logic [6:0]  shift_amount;
  logic [97:0] aligned;
  logic [9:0]  base_exponent;

  assign exponent_sum = {2'd0, exponent_a} + {2'd0, exponent_b} - 10'd100;
  assign exponent_gap = exponent_sum - {2'd0, exponent_c};
  assign product_zero = zero_a | zero_b;
  assign addend_ahead = product_zero | exponent_gap[9];
  assign shift_amount = addend_ahead ? 7'd0 : (exponent_gap[8:0] > 9'd97) ? 7'd97 : exponent_gap[6:0];
  assign aligned = {significand_c, 74'd0} >> shift_amount;
  assign base_exponent = (addend_ahead & ~zero_c) ? {2'd0, exponent_c} : exponent_sum;

  // Stage 1 registers
  logic        stage1_valid;
  logic [47:0] stage1_product;
  logic [73:0] stage1_addend;
  logic        stage1_sticky;
  logic        stage1_subtract;
  logic        stage1_sign;
  logic [9:0]  stage1_exponent;
  logic        stage1_invalid;
  logic        stage1_infinite;
  logic        stage1_special_sign;
  logic [TAG_WIDTH-1:0] stage1_tag;

  always_ff @(posedge clk) begin
    stage1_product <= product;
    stage1_addend <= aligned[97:24];
    stage1_sticky <= aligned[23:0] != 24'd0;
    stage1_subtract <= subtract;
    stage1_sign <= product_sign;
    stage1_exponent <= base_exponent;
    stage1_invalid <= invalid;
    stage1_infinite <= infinite;
    stage1_special_sign <= special_sign;
    stage1_tag <= in_tag;
  end

  // Addition
  // With the sticky bit set, the addend is smaller than the product, so the sum stays positive. A subtraction
  // then leaves out the +1 of the complement, and the truncated difference with the sticky bit stands for the
  // exact one.
  logic [74:0] addend_term;
  logic [74:0] sum;
  logic [73:0] magnitude;
  logic        exact_zero;
  logic        result_sign;

  assign addend_term = {1'b0, stage1_addend} ^ {75{stage1_subtract}};
  assign sum = {27'd0, stage1_product} + addend_term + {74'd0, stage1_subtract & ~stage1_sticky};
  assign magnitude = sum[74] ? ~sum[73:0] + 74'd1 : sum[73:0];

  // An exact zero is +0 unless both addends are -0, which only an addition of two zeros can give
  assign exact_zero = ({26'd0, stage1_product} == stage1_addend) & ~stage1_sticky & (stage1_subtract | (stage1_product == 48'd0));
  assign result_sign = (stage1_infinite | stage1_invalid) ? stage1_special_sign : exact_zero ? stage1_sign & ~stage1_subtract : stage1_sign ^ sum[74];

  // Stage 2 registers
  logic        stage2_valid;
  logic [73:0] stage2_magnitude;
  logic        stage2_sticky;
  logic        stage2_sign;
  logic [9:0]  stage2_exponent;
  logic        stage2_invalid;
  logic        stage2_infinite;
  logic [TAG_WIDTH-1:0] stage2_tag;

  always_ff @(posedge clk) begin
    stage2_magnitude <= magnitude;
    stage2_sticky <= stage1_sticky;
    stage2_sign <= result_sign;
    stage2_exponent <= stage1_exponent;
    stage2_invalid <= stage1_invalid;
    stage2_infinite <= stage1_infinite;
    stage2_tag <= stage1_tag;
  end

  // Leading zeros
  function automatic logic [6:0] count_leading_zeros(input logic [127:0] value);
    logic [127:0] found;
    logic [6:0]   zeros [128];

    found = value;
    for (int g = 0; g < 128; g++) begin
      zeros[g] = 7'd0;
    end

    // Pairs of groups merge level by level, the upper group first
    for (int k = 1; k < 8; k++) begin
      for (int g = 0; g < (128 >> k); g++) begin
        zeros[g] = found[2*g+1] ? zeros[2*g+1] : zeros[2*g] | 7'(1 << (k - 1));
        found[g] = found[2*g+1] | found[2*g];
      end
    end
    return zeros[0];
  endfunction

  // Normalization
  logic [6:0]  leading_zeros;
  logic [72:0] normalized;
  logic [9:0]  normalized_exponent;

  assign leading_zeros = count_leading_zeros({stage2_magnitude, 54'd0});
  assign normalized = 73'(stage2_magnitude << leading_zeros);
  assign normalized_exponent = (stage2_magnitude == 74'd0) ? 10'd0 : stage2_exponent - {3'd0, leading_zeros};

  // Stage 3 registers
  logic        stage3_valid;
  logic [23:0] stage3_fraction;
  logic        stage3_sticky;
  logic        stage3_sign;
  logic [9:0]  stage3_exponent;
  logic        stage3_invalid;
  logic        stage3_infinite;
  logic [TAG_WIDTH-1:0] stage3_tag;

  always_ff @(posedge clk) begin
    stage3_fraction <= normalized[72:49];
    stage3_sticky <= (normalized[48:0] != 49'd0) | stage2_sticky;
    stage3_sign <= stage2_sign;
    stage3_exponent <= normalized_exponent;
    stage3_invalid <= stage2_invalid;
    stage3_infinite <= stage2_infinite;
    stage3_tag <= stage2_tag;
  end

  // Rounding to nearest even
  // The leading one is not kept, so a carry out of the fraction stands for a significand of 2^24
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  final_exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign round_up = stage3_fraction[0] & (stage3_sticky | stage3_fraction[1]);
  assign rounded = {1'b0, stage3_fraction[23:1]} + {23'd0, round_up};
  assign final_exponent = stage3_exponent + {9'd0, rounded[23]};
  assign overflow = ~final_exponent[9] & (final_exponent[8:0] > 9'd254);
  assign underflow = final_exponent[9] | (final_exponent == 10'd0);

  // Packing
  always_comb begin
    if (stage3_invalid | stage3_infinite) begin
      packed_result = {stage3_sign, 8'hFF, stage3_invalid, 22'd0};
    end else if (overflow) begin
      packed_result = {stage3_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = {stage3_sign, 31'd0};
    end else begin
      packed_result = {stage3_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Stage 4 registers
  logic        stage4_valid;
  logic [31:0] stage4_result;
  logic [TAG_WIDTH-1:0] stage4_tag;

  always_ff @(posedge clk) begin
    stage4_result <= packed_result;
    stage4_tag <= stage3_tag;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  assign out_valid = stage4_valid;
  assign result = stage4_result;
  assign out_tag = stage4_tag;

endmodule
