// Simulation model of the ICGx1_ASAP7_75t_L clock gate: enable latched while the clock is low

module ICGx1_ASAP7_75t_L (
  input    CLK,
  input    ENA,
  input    SE,
  output   GCLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
