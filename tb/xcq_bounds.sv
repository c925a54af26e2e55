// Index ranges of the kernel, bound into the RTL for simulation only

// The kernel reads the invpow43 table at inverse_index, and the three input rows at (source - 48) / 4 for every
// source from 48 up.
module xcq_kernel_bounds (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] inverse_index,
  input logic [5:0] source_a,
  input logic [5:0] source_b,
  input logic [5:0] source_c
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (!$isunknown(inverse_index)) begin
        assert (inverse_index < 8'd192) else $error("bounds: xcq_kernel inverse_index %0d past row 191", inverse_index);
      end
      assert (source_a < 6'd60) else $error("bounds: xcq_kernel source_a %0d past row 2", source_a);
      assert (source_b < 6'd60) else $error("bounds: xcq_kernel source_b %0d past row 2", source_b);
      assert (source_c < 6'd60) else $error("bounds: xcq_kernel source_c %0d past row 2", source_c);
    end
  end

endmodule

bind xcq_kernel xcq_kernel_bounds u_kernel_bounds (.*);
