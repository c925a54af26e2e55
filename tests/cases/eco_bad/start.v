// Start of the planner's fault case: a scan-stitched pair of flops
module tiny (clk, scan_en, scan_in, a, b, c, y, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input [3:0] a;
 input b;
 input c;
 output y;
 output scan_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire q0;
 wire q1;

 AND2x2_ASAP7_75t_L g1 (.A(a[0]),
    .B(a[1]),
    .Y(n1));
 XOR2x2_ASAP7_75t_L g2 (.A(n1),
    .B(b),
    .Y(n2));
 OR2x2_ASAP7_75t_L g3 (.A(a[2]),
    .B(a[3]),
    .Y(n3));
 OR2x2_ASAP7_75t_L g4 (.A(n3),
    .B(b),
    .Y(n4));
 SDFHx1_ASAP7_75t_L \count[0]$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(n2),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \flag$_DFF_P_  (.CLK(clk),
    .QN(q1),
    .D(n4),
    .SE(scan_en),
    .SI(q0));
 INVx1_ASAP7_75t_L g5 (.A(q1),
    .Y(y));
 AND2x2_ASAP7_75t_L g6 (.A(q1),
    .B(scan_en),
    .Y(scan_out));
endmodule
