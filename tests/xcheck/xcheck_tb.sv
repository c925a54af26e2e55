// Unknown values on the control outputs, from an unknown start through reset, idle time and a short block
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_TIMEOUT = 40000;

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

  // The only slave on the bus
  assign hready = hreadyout;

  // Clocks
  // hclk starts at an odd offset, so the two clocks' edges drift past each other.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Watch
  // Control outputs are sampled at the falling edge of their clock. in_ready and out_valid must be known from the
  // fourth clk edge with rst_n low, once the registered compute reset holds them at 0. hreadyout and hresp must
  // be known from the second hclk edge with hresetn low. scan_out is judged with them, as scan_en stays low.
  bit   clk_watch = 1'b0;
  bit   hclk_watch = 1'b0;
  int   clk_cycle = 0;
  int   hclk_cycle = 0;
  int   rst_n_low_edges = 0;
  int   hresetn_low_edges = 0;
  int   errors = 0;
  string phase = "reset";

  always @(posedge clk) begin
    clk_cycle++;
    if (rst_n === 1'b0) rst_n_low_edges++;
    if (rst_n_low_edges >= 4) clk_watch = 1'b1;
  end

  always @(posedge hclk) begin
    hclk_cycle++;
    if (hresetn === 1'b0) hresetn_low_edges++;
    if (hresetn_low_edges >= 2) hclk_watch = 1'b1;
  end

  typedef enum int {IN_READY, OUT_VALID, SCAN_OUT, HREADYOUT, HRESP, OUTPUTS} output_t;
  string output_name [OUTPUTS] = '{"in_ready", "out_valid", "scan_out", "hreadyout", "hresp"};
  int    unknown_count [OUTPUTS];
  int    sample_count [OUTPUTS];
  string first_unknown [OUTPUTS];

  task automatic judge(input output_t port, input logic [15:0] value, input bit wide);
    sample_count[port]++;
    if ($isunknown(wide ? value : value[0])) begin
      if (unknown_count[port] == 0) begin
        first_unknown[port] = $sformatf("%s at %t in %s, clk cycle %0d, hclk cycle %0d",
                                        wide ? $sformatf("%b", value) : $sformatf("%b", value[0]),
                                        $realtime, phase, clk_cycle, hclk_cycle);
      end
      unknown_count[port]++;
    end
  endtask

  always @(negedge clk) begin
    if (clk_watch) begin
      judge(IN_READY, 16'(in_ready), 1'b0);
      judge(OUT_VALID, 16'(out_valid), 1'b0);
      judge(SCAN_OUT, scan_out, 1'b1);
    end
  end

  always @(negedge hclk) begin
    if (hclk_watch) begin
      judge(HREADYOUT, 16'(hreadyout), 1'b0);
      judge(HRESP, 16'(hresp), 1'b0);
    end
  end

  // Bus master
  // Signals change 0.2 ns after a rising hclk edge. The address, size and direction are unknown outside an
  // address phase and the write data outside a data phase, so that no control output may depend on them.
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
  endtask

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [2:0] size,
                            input logic [31:0] data, output bit error, output logic [31:0] read_data);
    int waits;
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    do @(negedge hclk); while (hready !== 1'b1);
    @(posedge hclk);
    #0.2;
    bus_idle();
    hwdata = write ? data : 'x;
    waits = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waits < 200) begin
      waits++;
      @(negedge hclk);
    end
    error = hresp !== 1'b0;
    read_data = hrdata;
    if (waits >= 200) begin
      errors++;
      $display("%t: bus access to %h has no answer after %0d cycles", $realtime, address, waits);
    end
    @(posedge hclk);
    #0.2;
    hwdata = 'x;
  endtask

  task automatic bus_expect(input bit write, input logic [15:0] address, input logic [2:0] size,
                            input logic [31:0] data, input bit expect_error);
    bit error;
    logic [31:0] read_data;
    bus_access(write, address, size, data, error, read_data);
    $display("%t: %s %h: %s%s", $realtime, write ? "write" : "read", address, error ? "ERROR" : "OKAY",
             write || error ? "" : $sformatf(", %h", read_data));
    if (error != expect_error) begin
      errors++;
      $display("%t: expected %s", $realtime, expect_error ? "ERROR" : "OKAY");
    end
  endtask

  // Input block
  // One p shell of two primitives, a density block, one batch of 16 points and the end marker.
  logic [255:0] beats [$];

  function automatic logic [255:0] header(input logic [3:0] kind, input logic [5:0] shells);
    return {224'd0, 18'd0, shells, 4'd0, kind};
  endfunction

  task automatic build_block();
    logic [255:0] beat;
    beats = {};

    beats.push_back(header(4'd2, 6'd1));
    beats.push_back({32'h3E80_0000, 32'h3F80_0000, 32'h3F00_0000, 32'h3F80_0000,
                     32'h0000_0009, 32'h0000_0000, 32'hBE80_0000, 32'h3F00_0000});
    beats.push_back('0);

    beats.push_back(header(4'd1, 6'd0));
    for (int j = 0; j < 128; j++) begin
      for (int k = 0; k < 8; k++) beat[32 * k +: 32] = 32'h3E00_0000 + 32'((8 * j + k) << 16);
      beats.push_back(beat);
    end

    beats.push_back(header(4'd3, 6'd0));
    for (int j = 0; j < 8; j++) begin
      for (int h = 0; h < 2; h++) begin
        int point;
        point = 2 * j + h;
        beat[128 * h +: 32] = 32'h3E00_0000 + 32'(point << 19);
        beat[128 * h + 32 +: 32] = 32'hBE00_0000 + 32'(point << 18);
        beat[128 * h + 64 +: 32] = 32'h3D80_0000;
        beat[128 * h + 96 +: 32] = 32'h3F80_0000;
      end
      beats.push_back(beat);
    end

    beats.push_back(header(4'd4, 6'd0));
  endtask

  // Input data is unknown whenever in_valid is low.
  task automatic send_block();
    @(posedge clk);
    #0.2;
    foreach (beats[index]) begin
      in_valid = 1'b1;
      in_data = beats[index];
      do @(negedge clk); while (in_ready !== 1'b1);
      @(posedge clk);
      #0.2;
      in_valid = 1'b0;
      in_data = 'x;
      if (index % 5 == 4) begin
        @(posedge clk);
        #0.2;
      end
    end
  endtask

  // Output side
  // out_ready is low for one cycle in three. An energy word is a header alone, a potential block a header and
  // 128 beats.
  int energy_words = 0;
  int potential_blocks = 0;
  int potential_left = 0;
  int ready_count = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (potential_left > 0) begin
        potential_left--;
        if (potential_left == 0) potential_blocks++;
      end else if (out_data[3:0] === 4'd1) begin
        energy_words++;
      end else if (out_data[3:0] === 4'd2) begin
        potential_left = 128;
      end
    end
    #0.2;
    ready_count++;
    out_ready = ready_count % 3 != 0;
  end

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 12);
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_valid = 1'b0;
    in_data = 'x;
    out_ready = 1'b0;
    bus_idle();
    hwdata = 'x;
    // Functional mode ignores the scan inputs, so they stay unknown
    scan_en = 1'b0;
    scan_in = 'x;
    build_block();

    // hresetn is released after an hclk edge, rst_n between two clk edges
    repeat (6) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (20) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;

    phase = "idle after reset";
    repeat (IDLE_CYCLES) @(posedge clk);

    phase = "traffic";
    bus_expect(1'b0, 16'h0000, 3'd2, 32'h0, 1'b0);
    bus_expect(1'b1, 16'h0004, 3'd2, 32'h0F80_0000, 1'b0);
    bus_expect(1'b0, 16'h0004, 3'd2, 32'h0, 1'b0);
    bus_expect(1'b1, 16'h0004, 3'd1, 32'h0, 1'b1);
    bus_expect(1'b1, 16'h0008, 3'd2, 32'h0, 1'b1);
    for (int w = 0; w < 4; w++) bus_expect(1'b1, 16'(16'h1000 + 4 * w), 3'd2, 32'h3F80_0000 + 32'(w), 1'b0);
    bus_expect(1'b0, 16'h1008, 3'd2, 32'h0, 1'b0);
    bus_expect(1'b0, 16'h1010, 3'd2, 32'h0, 1'b0);

    fork
      send_block();
      begin
        repeat (60) @(posedge clk);
        bus_expect(1'b0, 16'h0008, 3'd2, 32'h0, 1'b0);
      end
    join

    fork : wait_outputs
      wait (energy_words >= 1 && potential_blocks >= 1);
      begin
        repeat (TRAFFIC_TIMEOUT) @(posedge clk);
        errors++;
        $display("%t: %0d energy words and %0d potential blocks after %0d cycles, expected 1 and 1", $realtime,
                 energy_words, potential_blocks, TRAFFIC_TIMEOUT);
      end
    join_any
    disable wait_outputs;
    $display("%t: %0d energy words and %0d potential blocks received", $realtime, energy_words, potential_blocks);

    phase = "idle after traffic";
    bus_expect(1'b0, 16'h0008, 3'd2, 32'h0, 1'b0);
    repeat (IDLE_CYCLES) @(posedge clk);

    for (int port = 0; port < OUTPUTS; port++) begin
      if (unknown_count[port] == 0) begin
        $display("%s: known in all %0d samples", output_name[port], sample_count[port]);
      end else begin
        errors++;
        $display("%s: unknown in %0d of %0d samples, first %s", output_name[port], unknown_count[port],
                 sample_count[port], first_unknown[port]);
      end
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
