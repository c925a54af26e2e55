// Argument reduction and table lookup of exp2, three stages deep. The argument y is rounded to a multiple of
// 2^-23 in two's complement, which splits it into the integer part n, the table index i (the next 6 bits) and
// the remainder d (17 bits, converted to binary32). The radial unit then forms fma(fma(k2, d, k1), d, k0) and
// scales it by 2^n, unless the special code gives the result: 1 for +0, 2 for +inf and 3 for the quiet NaN.
module xcq_exp2 (
  input  logic        clk,
  input  logic [31:0] y,
  output logic [7:0]  n,
  output logic [1:0]  special,
  output logic [31:0] k0,
  output logic [31:0] k1,
  output logic [31:0] k2,
  output logic [31:0] d
);

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF = 2'd2;
  localparam logic [1:0] SPECIAL_NAN = 2'd3;

  // Argument fields
  logic        sign;
  logic [7:0]  exponent;
  logic [23:0] significand;
  logic        nan;
  logic        above_range;
  logic        below_range;

  assign sign = y[31];
  assign exponent = y[30:23];
  assign significand = exponent == 8'd0 ? 24'd0 : {1'b1, y[22:0]};
  assign nan = (exponent == 8'hFF) & (y[22:0] != 23'd0);
  assign above_range = ~sign & (y[30:0] >= 31'h43000000);
  assign below_range = sign & (y[30:0] > 31'h42FC0000);

  // Fixed point with 23 fraction bits
  // A right shift of 27 or more leaves only the sticky bit, so the amount is clamped there. Left shifts above 6
  // only come with a special argument, whose fixed-point value is not used.
  logic [4:0]  right_shift;
  logic [50:0] shifted;
  logic [29:0] kept;
  logic        round_bit;
  logic        sticky_bit;

  assign right_shift = exponent >= 8'd127 ? 5'd0 : (exponent < 8'd100 ? 5'd27 : 5'(8'd127 - exponent));
  assign shifted = {significand, 27'd0} >> right_shift;

  // The left shift is exponent - 127, taken modulo 8
  always_comb begin
    if (exponent >= 8'd127) begin
      kept = {6'd0, significand} << 3'(exponent + 8'd1);
      round_bit = 1'b0;
      sticky_bit = 1'b0;
    end else begin
      kept = {6'd0, shifted[50:27]};
      round_bit = shifted[26];
      sticky_bit = shifted[25:0] != 26'd0;
    end
  end

  // Stage 1 registers
  logic        stage1_sign;
  logic [29:0] stage1_kept;
  logic        stage1_round;
  logic        stage1_sticky;
  logic [1:0]  stage1_special;

  always_ff @(posedge clk) begin
    stage1_sign <= sign;
    stage1_kept <= kept;
    stage1_round <= round_bit;
    stage1_sticky <= sticky_bit;
    if (nan) begin
      stage1_special <= SPECIAL_NAN;
    end else if (above_range) begin
      stage1_special <= SPECIAL_INF;
    end else if (below_range) begin
      stage1_special <= SPECIAL_ZERO;
    end else begin
      stage1_special <= SPECIAL_NONE;
    end
  end

  // Rounding to nearest even and the sign
  // -(kept + up) is ~kept + (1 - up), so one incrementer serves both signs.
  logic        round_up;
  logic [30:0] fixed;

  assign round_up = stage1_round & (stage1_sticky | stage1_kept[0]);
  assign fixed = ({1'b0, stage1_kept} ^ {31{stage1_sign}}) + {30'd0, round_up ^ stage1_sign};

  // Stage 2 registers
  logic [7:0]  stage2_n;
  logic [5:0]  stage2_index;
  logic [16:0] stage2_low;
  logic [1:0]  stage2_special;

  always_ff @(posedge clk) begin
    stage2_n <= fixed[30:23];
    stage2_index <= fixed[22:17];
    stage2_low <= fixed[16:0];
    stage2_special <= stage1_special;
  end

  // Table
  logic [31:0] table_k0;
  logic [31:0] table_k1;
  logic [31:0] table_k2;

  xcq_exp2_table u_table (
    .index (stage2_index),
    .k0    (table_k0),
    .k1    (table_k1),
    .k2    (table_k2)
  );

  // Remainder as binary32, low * 2^-23
  logic [4:0]  leading_zeros;
  logic [15:0] normalized;
  logic [31:0] remainder;

  always_comb begin
    leading_zeros = 5'd16;
    for (int b = 0; b < 17; b++) begin
      if (stage2_low[b]) begin
        leading_zeros = 5'(16 - b);
      end
    end
  end

  assign normalized = 16'(stage2_low << leading_zeros);
  assign remainder = stage2_low == 17'd0 ? 32'd0 : {1'b0, 8'(8'd120 - {3'd0, leading_zeros}), normalized[15:0], 7'd0};

  // Stage 3 registers
  always_ff @(posedge clk) begin
    n <= stage2_n;
    special <= stage2_special;
    k0 <= table_k0;
    k1 <= table_k1;
    k2 <= table_k2;
    d <= remainder;
  end

endmodule
