// Top-level testbench of the engine
module xcq_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  xcq_engine dut (.*);

  xcq_bench_host host (.*);
endmodule
