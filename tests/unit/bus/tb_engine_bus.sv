// Register bus through the whole engine: registers, the kernel table behind the kernel, and the stream ports in reset

`timescale 1ps/1ps

module tb_engine_bus;

  localparam int LANES = 3;

  localparam logic [31:0] CAPABILITY = 32'(LANES) | 32'h0000_0100;
  localparam logic [31:0] THRESHOLD_RESET = 32'h2800_0000;
  localparam int CLK_HALF = 500;
  localparam int HCLK_HALF = 1250;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(317);
    forever #(HCLK_HALF) hclk = !hclk;
  end

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic         in_valid = 1'b1;
  logic [255:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready = 1'b1;
  logic [15:0]  scan_out;

  xcq_engine #(
    .LANES (LANES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  `include "ahb_master.svh"

  // No stream transfer while the compute domain is in reset; in_valid is held high throughout.
  // The header beats offered are all zero, which the ingress drops as packets of type 0.
  bit started = 1'b0;

  always @(posedge clk) begin
    if (started && !dut.compute_rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail("stream port active in compute reset");
    end
    if (started && $isunknown({in_ready, out_valid, hreadyout, hresp})) begin
      fail("control output unknown after reset");
    end
  end

  logic [31:0] value;

  initial begin
    repeat (12) @(posedge clk);
    #(100);
    started = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;

    read_okay(16'h0000, value);
    expect_equal("CAPABILITY", value, CAPABILITY);
    while (!dut.compute_rst_n_hclk) @(posedge hclk);
    #(100);
    read_okay(16'h0004, value);
    expect_equal("THRESHOLD after reset", value, THRESHOLD_RESET);
    read_okay(16'h0008, value);
    expect_equal("STATUS points and in-flight bit after reset", value & 32'hFFFF_0001, 32'h0);

    write_okay(16'h0004, 32'h2000_0000);
    expect_equal("kernel threshold", dut.u_kernel.threshold, 32'h2000_0000);

    for (int row = 0; row < 256; row += 51) begin
      for (int word = 0; word < 4; word++) begin
        write_okay(table_word_address(row, word), 32'(row * 4 + word) + 32'h3F00_0000);
      end
    end
    write_okay(table_word_address(102, 1), 32'h1111_2222);
    for (int row = 0; row < 256; row += 51) begin
      for (int word = 0; word < 4; word++) begin
        read_okay(table_word_address(row, word), value);
        expect_equal($sformatf("table row %0d word %0d", row, word), value,
                     row == 102 && word == 1 ? 32'h1111_2222 : 32'(row * 4 + word) + 32'h3F00_0000);
      end
    end
    expect_equal("table macro row 153 word 2", dut.u_kernel_table.u_macro.mem[153][95:64], 32'(153 * 4 + 2) + 32'h3F00_0000);

    // rst_n alone
    rst_n = 1'b0;
    #(1300);
    rst_n = 1'b1;
    while (dut.compute_rst_n_hclk) @(posedge hclk);
    while (!dut.compute_rst_n_hclk) @(posedge hclk);
    #(100);
    read_okay(16'h0004, value);
    expect_equal("THRESHOLD after rst_n", value, THRESHOLD_RESET);
    read_okay(table_word_address(51, 3), value);
    expect_equal("table kept through rst_n", value, 32'(51 * 4 + 3) + 32'h3F00_0000);

    // hresetn alone, then a write in the first cycle after the release
    @(posedge hclk);
    #(100);
    hresetn = 1'b0;
    @(posedge hclk);
    #(100);
    hresetn = 1'b1;
    write_okay(16'h0004, 32'h2100_0000);
    read_okay(16'h0004, value);
    expect_equal("THRESHOLD written in the first cycle after hresetn", value, 32'h2100_0000);

    $display("tb_engine_bus: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
