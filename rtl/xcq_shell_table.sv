// Shell table: 32 shell descriptors in a ring of registers that shifts toward the head, and 192 primitives in
// addressed entries. The ingress writes the shells at the ring's tail and the primitives at the entry that the
// primitive position names. The radial unit reads both heads and advances each by one as it takes an entry. A
// position counter per table counts the advances since the first entry was at the head, and a table whose loaded
// entries have all been taken, or that is asked to rewind, steps on until it is back at zero.
module xcq_shell_table (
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

  // Table motion
  // A full table never steps on its own, since its position wraps to zero with the last entry taken.
  logic shell_past_end;
  logic primitive_past_end;
  logic shell_rotate;
  logic primitive_rotate;
  logic shell_shift;

  assign shell_past_end = (shell_position != 5'd0) & (rewinding | ({1'b0, shell_position} >= table_shell_count));
  assign primitive_past_end = (primitive_position != 8'd0) & (rewinding | (primitive_position >= primitive_count));
  assign shell_rotate = shell_advance | (~loading & shell_past_end);
  assign primitive_rotate = primitive_advance | (~loading & primitive_past_end);
  assign shell_shift = shell_write | shell_rotate;

  // Shell ring
  // Odd entries hold the complement, so that the inverted output of each flop drives the next one directly. The
  // ring has an even length, so the head always holds the true value.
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

  // Primitive store
  // Each entry has a clock gate of its own and is clocked only when the ingress writes it, so a primitive taken
  // clocks no entry. The head is read through a multiplexer tree on the position's bits.
  logic [63:0] primitives [PRIMITIVES];

  for (genvar entry = 0; entry < PRIMITIVES; entry++) begin : g_primitive
    logic        entry_clk;
    logic [63:0] entry_data;

    xcq_clock_gate u_gate (
      .clk       (clk),
      .enable    (primitive_write & (primitive_position == 8'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= primitive_data;
    end

    assign primitives[entry] = entry_data;
  end

  // Index range
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (primitive_position < 8'(PRIMITIVES))
        else $error("bounds: xcq_shell_table primitive_position %0d past entry 191", primitive_position);
    end
  end

  assign head_shell = shells[0];
  assign head_primitive = primitives[primitive_position];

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
