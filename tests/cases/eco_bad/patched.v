// Patched side of the planner's fault case: flag takes c instead of b, and a new sticky register
module tiny(clk, scan_en, scan_in, a, b, c, y, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input [3:0] a;
  input b;
  input c;
  output y;
  output scan_out;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _8_;
  AND2x2_ASAP7_75t_L _10_ (
    .A(a[1]),
    .B(a[0]),
    .Y(_1_)
  );
  XOR2x2_ASAP7_75t_L _11_ (
    .A(b),
    .B(_1_),
    .Y(_2_)
  );
  OR3x1_ASAP7_75t_L _12_ (
    .A(a[2]),
    .B(a[3]),
    .C(c),
    .Y(_3_)
  );
  DFFHQNx1_ASAP7_75t_L \count[0]$_DFF_P_  (
    .CLK(clk),
    .D(_2_),
    .QN(_4_)
  );
  DFFHQNx1_ASAP7_75t_L \flag$_DFF_P_  (
    .CLK(clk),
    .D(_3_),
    .QN(_5_)
  );
  INVx1_ASAP7_75t_L _13_ (
    .A(_5_),
    .Y(y)
  );
  NAND2x1_ASAP7_75t_L _14_ (
    .A(_5_),
    .B(_6_),
    .Y(_7_)
  );
  DFFHQNx1_ASAP7_75t_L \sticky$_DFF_P_  (
    .CLK(clk),
    .D(_7_),
    .QN(_6_)
  );
  TIELOx1_ASAP7_75t_L _15_ (
    .L(scan_out)
  );
endmodule
