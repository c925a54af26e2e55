// Release 2.0's shell table (commit 975a8d0), kept as the reference of the shell table unit test
// Shell table: 32 shell descriptors and 192 primitives in two rings of registers that shift toward the head.
// The ingress shifts entries in at the tail, and the radial unit reads the heads and rotates each ring by one
// entry as it takes one. A position counter per ring counts the rotations since the first entry was at the head.
// A ring whose loaded entries have all been taken, or that is asked to rewind, rotates until it is back at zero.
module xcq_shell_table_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         shell_load_start,
  input  logic [5:0]   shell_count,
  input  logic         shell_write,
  input  logic [100:0] shell_descriptor,
  input  logic         primitive_write,
  input  logic [63:0]  primitive_data,
  input  logic         shell_load_end,

  output logic         table_ready,
  output logic [5:0]   table_shell_count,
  output logic [5:0]   function_count,
  output logic [100:0] head_shell,
  output logic [63:0]  head_primitive,
  input  logic         shell_advance,
  input  logic         primitive_advance,
  input  logic         rewind
);

  localparam int SHELLS = 32;
  localparam int PRIMITIVES = 192;

  logic       loading;
  logic       rewinding;
  logic [4:0] shell_position;
  logic [7:0] primitive_position;
  logic [7:0] primitive_count;

  // Ring motion
  // A full ring never rotates on its own, since its position wraps to zero with the last entry taken.
  logic shell_past_end;
  logic primitive_past_end;
  logic shell_rotate;
  logic primitive_rotate;
  logic shell_shift;
  logic primitive_shift;

  assign shell_past_end = (shell_position != 5'd0) & (rewinding | ({1'b0, shell_position} >= table_shell_count));
  assign primitive_past_end = (primitive_position != 8'd0) & (rewinding | (primitive_position >= primitive_count));
  assign shell_rotate = shell_advance | (~loading & shell_past_end);
  assign primitive_rotate = primitive_advance | (~loading & primitive_past_end);
  assign shell_shift = shell_write | shell_rotate;
  assign primitive_shift = primitive_write | primitive_rotate;

  // Shell ring
  // Odd entries hold the complement, so that the inverted output of each flop drives the next one directly. Both
  // rings have an even length, so the head always holds the true value.
  logic [100:0] shells [SHELLS];
  logic         shell_clk;

  xcq_clock_gate u_shell_gate (
    .clk       (clk),
    .enable    (shell_shift),
    .scan_en   (scan_en),
    .gated_clk (shell_clk)
  );

  always_ff @(posedge shell_clk) begin
    for (int i = 0; i < SHELLS - 1; i++) begin
      shells[i] <= ~shells[i+1];
    end
    shells[SHELLS-1] <= shell_write ? ~shell_descriptor : ~shells[0];
  end

  // Primitive ring
  logic [63:0] primitives [PRIMITIVES];
  logic        primitive_clk;

  xcq_clock_gate u_primitive_gate (
    .clk       (clk),
    .enable    (primitive_shift),
    .scan_en   (scan_en),
    .gated_clk (primitive_clk)
  );

  always_ff @(posedge primitive_clk) begin
    for (int i = 0; i < PRIMITIVES - 1; i++) begin
      primitives[i] <= ~primitives[i+1];
    end
    primitives[PRIMITIVES-1] <= primitive_write ? ~primitive_data : ~primitives[0];
  end

  assign head_shell = shells[0];
  assign head_primitive = primitives[0];

  // Functions of the loaded shells, at most 32
  logic [2:0] shell_functions;
  logic [6:0] functions_sum;

  always_comb begin
    case (shell_descriptor[97:96])
      2'd1: shell_functions = 3'd3;
      2'd2: shell_functions = 3'd6;
      default: shell_functions = 3'd1;
    endcase
  end

  assign functions_sum = {1'b0, function_count} + {4'd0, shell_functions};

  // Positions and state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      rewinding <= 1'b0;
      shell_position <= 5'd0;
      primitive_position <= 8'd0;
      primitive_count <= 8'd0;
      table_shell_count <= 6'd0;
      function_count <= 6'd0;
    end else if (shell_load_start) begin
      loading <= 1'b1;
      rewinding <= 1'b0;
      shell_position <= 5'd0;
      primitive_position <= 8'd0;
      primitive_count <= 8'd0;
      table_shell_count <= shell_count;
      function_count <= 6'd0;
    end else begin
      if (shell_load_end) begin
        loading <= 1'b0;
      end

      if (rewind) begin
        rewinding <= 1'b1;
      end else if (shell_position == 5'd0 && primitive_position == 8'd0) begin
        rewinding <= 1'b0;
      end

      if (primitive_write) begin
        primitive_count <= primitive_count + 8'd1;
      end

      if (shell_write | shell_rotate) begin
        shell_position <= shell_position + 5'd1;
      end

      if (primitive_write | primitive_rotate) begin
        primitive_position <= primitive_position == 8'(PRIMITIVES - 1) ? 8'd0 : primitive_position + 8'd1;
      end

      if (shell_write) begin
        function_count <= functions_sum > 7'd32 ? 6'd32 : functions_sum[5:0];
      end
    end
  end

  // Both first entries at the heads
  assign table_ready = ~loading & ~rewinding & (shell_position == 5'd0) & (primitive_position == 8'd0);

endmodule
