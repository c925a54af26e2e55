// Single-port memory with registered read data

module xcq_sram_256x128 (
  input logic          clk,
  input logic          scan_en,
  input logic          ce,
  input logic          we,
  input logic  [7:0]   address,
  input logic  [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_read_data;
  logic         read_pending;
  logic         read_clk;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // Read data register, loaded the cycle after an access
  always_ff @(posedge clk) begin
    read_pending <= ce;
  end

  xcq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule
