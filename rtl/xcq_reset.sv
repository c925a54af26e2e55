// Compute-domain reset and its view on hclk

module xcq_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  output logic compute_rst_n,
  output logic compute_rst_n_next,
  output logic compute_rst_n_hclk
);

  logic       rst_n_clk;
  logic [2:0] stretch_count;

  // Synchronizer into clk
  xcq_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_rst_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (rst_n_clk)
  );

  // Stretch to 8 cycles
  // A rst_n pulse that clk caught for a single cycle still lasts 8 clk cycles,
  // which the hclk synchronizer is sure to catch.
  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      stretch_count <= '0;
    end else if (stretch_count != 3'd7) begin
      stretch_count <= stretch_count + 3'd1;
    end
  end

  // Next value, for the stream port registers
  assign compute_rst_n_next = rst_n_clk && (stretch_count == 3'd7);

  always_ff @(posedge clk) begin
    compute_rst_n <= compute_rst_n_next;
  end

  // View on hclk
  xcq_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_hclk_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (compute_rst_n),
    .data_out (compute_rst_n_hclk)
  );

endmodule
