// 32 chain registers of 32 bits, written by any lane and read whole

module xcq_chain_file #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [LANES-1:0]    write_valid,
  input  logic [5*LANES-1:0]  write_index,
  input  logic [32*LANES-1:0] write_data,
  output logic [1023:0]       contents
);

  for (genvar x = 0; x < 32; x++) begin : chain
    logic        load;
    logic [31:0] data;
    logic        chain_clk;
    logic [31:0] value;

    // Items in flight never share a chain, so at most one lane writes a register
    always_comb begin
      load = 1'b0;
      data = 32'd0;
      for (int l = 0; l < LANES; l++) begin
        if (write_valid[l] && write_index[5*l +: 5] == 5'(x)) begin
          load = 1'b1;
          data = data | write_data[32*l +: 32];
        end
      end
    end

    xcq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      value <= data;
    end

    assign contents[32*x +: 32] = value;
  end

endmodule
