// Bench of the index assertions: the engine runs a test of the main bench, and +bad_index=NAME forces one index
// past its array from clk cycle 3000 on. Every run must end on that index's assertion.
module xcq_bounds_selftest_tb;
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

  string bad_index = "";

  initial begin
    if (!$value$plusargs("bad_index=%s", bad_index)) begin
      $error("bounds self-test: no +bad_index given");
      $finish;
    end
    wait (host.cycle == 3000);
    $display("bounds self-test: forcing %s", bad_index);
    case (bad_index)
      "radial_allocate": force dut.u_radial.allocate = 3'd5;
      "radial_retire": force dut.u_radial.retire = 3'd6;
      "radial_frame_context": force dut.u_radial.frame_context[0] = 3'd7;
      "radial_a_primitive": force dut.u_radial.a_primitive = 3'd6;
      "radial_b_primitive": force dut.u_radial.b_primitive = 3'd7;
      "cartesian_index_i": force dut.u_cartesian.index_i = 2'd3;
      "cartesian_index_j": force dut.u_cartesian.index_j = 2'd3;
      "sequencer_queue_read": force dut.u_sequencer.queue_read = 4'd12;
      "sequencer_queue_write": force dut.u_sequencer.queue_write = 4'd13;
      "sequencer_head_index": force dut.u_sequencer.head_index[0] = 4'd14;
      "kernel_inverse_index": force dut.u_kernel.inverse_index = 8'd192;
      "kernel_source_a": force dut.u_kernel.source_a = 6'd60;
      "kernel_source_b": force dut.u_kernel.source_b = 6'd61;
      "kernel_source_c": force dut.u_kernel.source_c = 6'd63;
      default: $error("bounds self-test: unknown index %s", bad_index);
    endcase
  end
endmodule
