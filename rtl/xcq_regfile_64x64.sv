// Register file with one read and one write port and registered read data

module xcq_regfile_64x64 (
  input logic         clk,
  input logic         scan_en,
  input logic         read_enable,
  input logic  [5:0]  read_address,
  output logic [63:0] read_data,
  input logic         write_enable,
  input logic  [5:0]  write_address,
  input logic  [63:0] write_data,
  input logic  [63:0] write_mask
);

  logic [63:0] macro_read_data;
  logic        read_pending;
  logic        read_clk;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  // Read data register, loaded the cycle after a read
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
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
