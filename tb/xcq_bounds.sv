// Index ranges of the arrays whose size is not a power of two, bound into the RTL for simulation only

module xcq_radial_bounds (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] allocate,
  input logic [2:0] retire,
  input logic [3:0] frame_shell,
  input logic [2:0] frame_context [4],
  input logic [2:0] a_primitive,
  input logic [2:0] b_primitive,
  input logic       a_enabled,
  input logic       b_enabled
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (allocate < 3'd5) else $error("bounds: xcq_radial allocate %0d past context 4", allocate);
      assert (retire < 3'd5) else $error("bounds: xcq_radial retire %0d past context 4", retire);
      for (int k = 0; k < 4; k++) begin
        if (frame_shell[k]) begin
          assert (frame_context[k] < 3'd5)
            else $error("bounds: xcq_radial frame_context[%0d] %0d past context 4", k, frame_context[k]);
        end
      end
      if (a_enabled) begin
        assert (a_primitive < 3'd6) else $error("bounds: xcq_radial a_primitive %0d past entry 5", a_primitive);
      end
      if (b_enabled) begin
        assert (b_primitive < 3'd6) else $error("bounds: xcq_radial b_primitive %0d past entry 5", b_primitive);
      end
    end
  end

endmodule

module xcq_cartesian_bounds (
  input logic       clk,
  input logic       rst_n,
  input logic       issue,
  input logic [1:0] index_i,
  input logic [1:0] index_j
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && issue) begin
      assert (index_i < 2'd3) else $error("bounds: xcq_cartesian index_i %0d past coordinate 2", index_i);
      assert (index_j < 2'd3) else $error("bounds: xcq_cartesian index_j %0d past coordinate 2", index_j);
    end
  end

endmodule

module xcq_sequencer_bounds #(
  parameter int LANES = 3
) (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       queue_read,
  input logic [3:0]       queue_write,
  input logic [LANES-1:0] head_valid,
  input logic [3:0]       head_index [LANES]
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (queue_read < 4'd12) else $error("bounds: xcq_sequencer queue_read %0d past entry 11", queue_read);
      assert (queue_write < 4'd12) else $error("bounds: xcq_sequencer queue_write %0d past entry 11", queue_write);
      for (int i = 0; i < LANES; i++) begin
        if (head_valid[i]) begin
          assert (head_index[i] < 4'd12)
            else $error("bounds: xcq_sequencer head_index[%0d] %0d past entry 11", i, head_index[i]);
        end
      end
    end
  end

endmodule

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

bind xcq_radial xcq_radial_bounds u_radial_bounds (.*);
bind xcq_cartesian xcq_cartesian_bounds u_cartesian_bounds (.*);
bind xcq_sequencer xcq_sequencer_bounds #(.LANES(LANES)) u_sequencer_bounds (.*);
bind xcq_kernel xcq_kernel_bounds u_kernel_bounds (.*);
