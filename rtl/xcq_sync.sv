// Two-flop synchronizer

module xcq_sync #(
  parameter int WIDTH = 1,
  parameter bit HAS_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_stage <= '0;
        second_stage <= '0;
      end else begin
        first_stage <= data_in;
        second_stage <= first_stage;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
