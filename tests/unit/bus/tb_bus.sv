// Register bus testbench: AHB slave, bridge and reset unit with a kernel table memory

`timescale 1ps/1ps

module tb_bus;

  localparam int LANES = 3;

  localparam logic [31:0] CAPABILITY = 32'(LANES) | 32'h0000_0100;
  localparam logic [31:0] THRESHOLD_RESET = 32'h2800_0000;
  localparam logic [31:0] DENSITY_BANDS_RESET = 32'h001F_026B;
  localparam logic [31:0] GRADIENT_BANDS_RESET = 32'h0025_017D;
  localparam int CLK_HALF = 500;
  localparam int HCLK_HALF = 1250;

  // Clocks and resets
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

  // Bus
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // Compute-domain inputs
  logic [15:0] accepted_points = '0;
  logic [15:0] kernel_done_points = '0;
  logic        readout_pending = 1'b0;

  // Design
  logic         compute_rst_n;
  logic         compute_rst_n_next;
  logic         compute_rst_n_hclk;
  logic         request_valid;
  logic [2:0]   request_register;
  logic [7:0]   request_row;
  logic [1:0]   request_word;
  logic         request_write;
  logic [31:0]  request_write_data;
  logic         bridge_ready;
  logic [31:0]  response_data;
  logic         response_error;
  logic [31:0]  threshold;
  logic [31:0]  density_bands;
  logic [31:0]  gradient_bands;
  logic         table_access;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  logic [127:0] table_read_data;

  xcq_reset u_reset (
    .clk                (clk),
    .hclk               (hclk),
    .rst_n              (rst_n),
    .compute_rst_n      (compute_rst_n),
    .compute_rst_n_next (compute_rst_n_next),
    .compute_rst_n_hclk (compute_rst_n_hclk)
  );

  xcq_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hreadyout),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .compute_rst_n_hclk (compute_rst_n_hclk),
    .request_valid      (request_valid),
    .request_register   (request_register),
    .request_row        (request_row),
    .request_word       (request_word),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .bridge_ready       (bridge_ready),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  xcq_cdc_bridge u_bridge (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .compute_rst_n_hclk (compute_rst_n_hclk),
    .request_valid      (request_valid),
    .request_register   (request_register),
    .request_row        (request_row),
    .request_word       (request_word),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .bridge_ready       (bridge_ready),
    .response_data      (response_data),
    .response_error     (response_error),
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .scan_en            (scan_en),
    .accepted_points    (accepted_points),
    .kernel_done_points (kernel_done_points),
    .readout_pending    (readout_pending),
    .threshold          (threshold),
    .density_bands      (density_bands),
    .gradient_bands     (gradient_bands),
    .table_access       (table_access),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data)
  );

  // The kernel passes bridge accesses straight to the table port while it is idle
  xcq_sram_256x128 u_kernel_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (table_access),
    .we         (table_access && table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  `include "ahb_master.svh"

  int reset_errors = 0;
  int reset_okays = 0;
  int bus_reset_old = 0;
  int bus_reset_new = 0;

  // Resets
  task automatic pulse_rst_n(input int duration);
    rst_n = 1'b0;
    #(duration);
    rst_n = 1'b1;
  endtask

  // compute_rst_n_next gives every value of compute_rst_n one clk edge ahead. A check counts each change.
  logic announced;
  bit   clocked = 1'b0;

  always @(posedge clk) begin
    if (clocked && compute_rst_n !== announced) begin
      fail($sformatf("compute_rst_n is %b, a cycle after compute_rst_n_next was %b", compute_rst_n, announced));
    end
    if (clocked && compute_rst_n_next !== compute_rst_n) begin
      checks++;
    end
    announced <= compute_rst_n_next;
    clocked <= 1'b1;
  end

  task automatic wait_compute_ready();
    while (!compute_rst_n_hclk) begin
      @(posedge hclk);
    end
    #(100);
  endtask

  // Bus invariants while hresetn is low
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("bus not ready and OKAY while hresetn is low");
      end
    end
  end

  always @(negedge hclk) begin
    if (!hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail("bus not ready and OKAY while hresetn is low");
    end
    if ($isunknown({hreadyout, hresp})) begin
      fail("bus response unknown");
    end
  end

  // Tests
  logic [31:0] value;
  logic [31:0] row_words [4];
  response_t   response;

  task automatic test_registers();
    read_okay(16'h0000, value);
    expect_equal("CAPABILITY", value, CAPABILITY);
    transfer(16'h0000, 1'b0, 3'd2, 32'h0, response);
    expect_equal("CAPABILITY wait states", 32'(response.waits), 32'd0);

    read_okay(16'h0004, value);
    expect_equal("THRESHOLD after reset", value, THRESHOLD_RESET);
    write_okay(16'h0004, 32'h3F80_0000);
    read_okay(16'h0004, value);
    expect_equal("THRESHOLD read back", value, 32'h3F80_0000);
    expect_equal("threshold output", threshold, 32'h3F80_0000);
    transfer(16'h0004, 1'b0, 3'd2, 32'h0, response);
    checks++;
    if (response.waits < 2 || response.waits > 12) begin
      fail($sformatf("THRESHOLD read took %0d wait cycles", response.waits));
    end
    $display("THRESHOLD read: %0d wait cycles", response.waits);

    // Band registers keep their fields only
    read_okay(16'h000C, value);
    expect_equal("KERNEL_DENSITY_BANDS after reset", value, DENSITY_BANDS_RESET);
    read_okay(16'h0010, value);
    expect_equal("KERNEL_GRADIENT_BANDS after reset", value, GRADIENT_BANDS_RESET);
    write_okay(16'h000C, 32'hFFFF_FFFF);
    read_okay(16'h000C, value);
    expect_equal("KERNEL_DENSITY_BANDS all ones", value, 32'h007F_03FF);
    expect_equal("density band output", density_bands, 32'h007F_03FF);
    write_okay(16'h0010, 32'h5A5A_5A5A);
    read_okay(16'h0010, value);
    expect_equal("KERNEL_GRADIENT_BANDS pattern", value, 32'h005A_025A);
    expect_equal("gradient band output", gradient_bands, 32'h005A_025A);
    read_okay(16'h000C, value);
    expect_equal("KERNEL_DENSITY_BANDS kept", value, 32'h007F_03FF);

    accepted_points = 16'h0030;
    kernel_done_points = 16'h0030;
    readout_pending = 1'b0;
    read_okay(16'h0008, value);
    expect_equal("STATUS idle", value, 32'h0030_0000);
    readout_pending = 1'b1;
    kernel_done_points = 16'h0021;
    read_okay(16'h0008, value);
    expect_equal("STATUS busy", value, 32'h0030_0003);
    accepted_points = 16'hFFF0;
    kernel_done_points = 16'hFFF0;
    readout_pending = 1'b0;
    read_okay(16'h0008, value);
    expect_equal("STATUS wrapped count", value, 32'hFFF0_0000);
  endtask

  task automatic test_table();
    for (int row = 0; row < 256; row += 85) begin
      for (int word = 0; word < 4; word++) begin
        write_okay(table_word_address(row, word), 32'(row * 16 + word) ^ 32'hA5A5_0000);
      end
    end
    for (int row = 0; row < 256; row += 85) begin
      for (int word = 0; word < 4; word++) begin
        read_okay(table_word_address(row, word), value);
        expect_equal($sformatf("table row %0d word %0d", row, word), value, 32'(row * 16 + word) ^ 32'hA5A5_0000);
      end
    end

    // One word written, the other three kept
    write_okay(table_word_address(170, 2), 32'h1234_5678);
    for (int word = 0; word < 4; word++) begin
      read_okay(table_word_address(170, word), value);
      expect_equal($sformatf("row 170 word %0d after one write", word), value,
                   word == 2 ? 32'h1234_5678 : 32'(170 * 16 + word) ^ 32'hA5A5_0000);
    end
    read_okay(table_word_address(255, 3), value);
    expect_equal("row 255 word 3", value, 32'(255 * 16 + 3) ^ 32'hA5A5_0000);
    transfer(table_word_address(255, 3), 1'b0, 3'd2, 32'h0, response);
    $display("table read: %0d wait cycles", response.waits);
    transfer(table_word_address(255, 3), 1'b1, 3'd2, 32'(255 * 16 + 3) ^ 32'hA5A5_0000, response);
    $display("table write: %0d wait cycles", response.waits);
  endtask

  task automatic test_errors();
    write_okay(16'h0004, 32'h4000_0000);

    // Sizes
    expect_error("byte write to THRESHOLD", 16'h0004, 1'b1, 3'd0, 32'h1111_1111, 1);
    expect_error("halfword read of THRESHOLD", 16'h0004, 1'b0, 3'd1, 32'h0, 1);
    expect_error("doubleword read of CAPABILITY", 16'h0000, 1'b0, 3'd3, 32'h0, 1);
    expect_error("halfword read of the table", 16'h1000, 1'b0, 3'd1, 32'h0, 1);

    // Addresses outside the map
    expect_error("read of 0x0014", 16'h0014, 1'b0, 3'd2, 32'h0, 1);
    expect_error("read of 0x0FFC", 16'h0FFC, 1'b0, 3'd2, 32'h0, 1);
    expect_error("write of 0x2000", 16'h2000, 1'b1, 3'd2, 32'h0, 1);
    expect_error("read of 0xF004", 16'hF004, 1'b0, 3'd2, 32'h0, 1);
    expect_error("unaligned read of THRESHOLD", 16'h0006, 1'b0, 3'd2, 32'h0, 1);
    expect_error("unaligned table write", 16'h1002, 1'b1, 3'd2, 32'h0, 1);

    // Read-only registers
    expect_error("write to CAPABILITY", 16'h0000, 1'b1, 3'd2, 32'h0000_0007, 1);
    expect_error("write to STATUS", 16'h0008, 1'b1, 3'd2, 32'hFFFF_FFFF, 1);

    read_okay(16'h0004, value);
    expect_equal("THRESHOLD unchanged by refused writes", value, 32'h4000_0000);
    read_okay(16'h0000, value);
    expect_equal("CAPABILITY unchanged", value, CAPABILITY);

    // Table access with points in flight
    write_okay(table_word_address(7, 1), 32'h0707_0707);
    write_okay(16'h000C, DENSITY_BANDS_RESET);
    write_okay(16'h0010, GRADIENT_BANDS_RESET);
    accepted_points = 16'h0010;
    kernel_done_points = 16'h000F;
    expect_error("table write with points in flight", table_word_address(7, 1), 1'b1, 3'd2, 32'h0BAD_0BAD, 20);
    expect_error("table read with points in flight", table_word_address(7, 1), 1'b0, 3'd2, 32'h0, 20);
    read_okay(16'h0004, value);
    expect_equal("THRESHOLD readable with points in flight", value, 32'h4000_0000);

    // Threshold and band writes with points in flight
    expect_error("THRESHOLD write with points in flight", 16'h0004, 1'b1, 3'd2, 32'h3000_0000, 20);
    expect_error("KERNEL_DENSITY_BANDS write with points in flight", 16'h000C, 1'b1, 3'd2, 32'h0001_0001, 20);
    expect_error("KERNEL_GRADIENT_BANDS write with points in flight", 16'h0010, 1'b1, 3'd2, 32'h0001_0001, 20);
    read_okay(16'h0004, value);
    expect_equal("THRESHOLD unchanged by a write in flight", value, 32'h4000_0000);
    read_okay(16'h000C, value);
    expect_equal("KERNEL_DENSITY_BANDS unchanged by a write in flight", value, DENSITY_BANDS_RESET);
    read_okay(16'h0010, value);
    expect_equal("KERNEL_GRADIENT_BANDS unchanged by a write in flight", value, GRADIENT_BANDS_RESET);
    kernel_done_points = 16'h0010;
    read_okay(table_word_address(7, 1), value);
    expect_equal("table unchanged by refused write", value, 32'h0707_0707);

    // Idle and busy transfers have no effect and no wait
    hsel = 1'b1;
    haddr = 16'h0004;
    hwrite = 1'b1;
    hsize = 3'd2;
    htrans = 2'b00;
    after_edge();
    htrans = 2'b01;
    hwdata = 32'h5555_5555;
    after_edge();
    checks++;
    if (!hreadyout || hresp) begin
      fail("IDLE or BUSY transfer not answered with a ready OKAY");
    end
    hsel = 1'b0;
    htrans = 2'b00;
    after_edge();
    read_okay(16'h0004, value);
    expect_equal("THRESHOLD unchanged by IDLE and BUSY", value, 32'h4000_0000);
  endtask

  // Back-to-back transfers: each address phase in the last cycle of the previous data phase
  task automatic test_pipelined();
    logic [15:0] addresses [5] = '{16'h0000, 16'h0004, 16'h0014, 16'h0004, 16'h0000};
    bit          writes [5] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    logic [31:0] expected [5] = '{CAPABILITY, 32'h0, 32'h0, 32'h3E00_0000, CAPABILITY};
    bit          errors_expected [5] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    logic [31:0] write_data;
    hsel = 1'b1;
    haddr = addresses[0];
    htrans = 2'b10;
    hwrite = writes[0];
    hsize = 3'd2;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    for (int i = 0; i < 5; i++) begin
      #(100);
      write_data = 32'h3E00_0000;
      hwdata = write_data;
      if (i < 4) begin
        haddr = addresses[i + 1];
        hwrite = writes[i + 1];
        htrans = 2'b10;
      end else begin
        htrans = 2'b00;
        hsel = 1'b0;
      end
      @(posedge hclk);
      while (!hreadyout) begin
        @(posedge hclk);
      end
      checks++;
      if (hresp != errors_expected[i]) begin
        fail($sformatf("pipelined transfer %0d: response %0d", i, hresp));
      end else if (!writes[i] && !errors_expected[i] && hrdata !== expected[i]) begin
        fail($sformatf("pipelined transfer %0d: data %08h, expected %08h", i, hrdata, expected[i]));
      end
    end
    #(100);
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // rst_n alone: immediate ERROR in reset, CAPABILITY answered, threshold back at its reset value
  task automatic test_compute_reset();
    int cycles;
    write_okay(16'h0004, 32'h4100_0000);
    write_okay(table_word_address(9, 0), 32'h0909_0909);
    after_edge();
    rst_n = 1'b0;
    while (compute_rst_n_hclk) begin
      @(posedge hclk);
    end
    #(100);
    expect_error("THRESHOLD read in compute reset", 16'h0004, 1'b0, 3'd2, 32'h0, 1);
    expect_error("STATUS read in compute reset", 16'h0008, 1'b0, 3'd2, 32'h0, 1);
    expect_error("table write in compute reset", table_word_address(9, 0), 1'b1, 3'd2, 32'h0, 1);
    read_okay(16'h0000, value);
    expect_equal("CAPABILITY in compute reset", value, CAPABILITY);
    repeat (20) @(posedge hclk);
    #(100);
    rst_n = 1'b1;

    // Access in every hclk cycle from the release on: ERROR until the hclk side sees the end
    cycles = 0;
    forever begin
      transfer(16'h0004, 1'b0, 3'd2, 32'h0, response);
      cycles++;
      if (!response.error) begin
        break;
      end
      checks++;
      if (response.waits > 1 || response.bad_error_shape) begin
        fail("ERROR after compute reset not immediate");
      end
      if (cycles > 40) begin
        fail("compute domain never seen out of reset");
        break;
      end
    end
    expect_equal("THRESHOLD at first OKAY after compute reset", response.data, THRESHOLD_RESET);
    $display("rst_n released: %0d ERROR responses before the first OKAY", cycles - 1);
    read_okay(table_word_address(9, 0), value);
    expect_equal("table kept through compute reset", value, 32'h0909_0909);
  endtask

  // rst_n alone while a transfer waits on the compute half: it must end with ERROR,
  // and an abandoned write must not be carried out after the reset
  task automatic test_reset_during_transfer(input bit write, input logic [15:0] address,
                                            input int pulse_delay, input int pulse_width);
    write_okay(16'h0004, 32'h4200_0000);
    fork
      begin
        transfer(address, write, 3'd2, 32'h4300_0000, response);
      end
      begin
        @(posedge hclk);
        #(pulse_delay);
        pulse_rst_n(pulse_width);
      end
    join
    // A reset that reaches the compute half before it can have answered must end the transfer with ERROR
    checks++;
    if (!response.error && pulse_delay < 2000) begin
      fail($sformatf("transfer to %04h (write %0d) with rst_n %0d ps after its address phase ended OKAY",
                     address, write, pulse_delay));
    end else if (response.error && response.bad_error_shape) begin
      fail("ERROR without the two-cycle shape after rst_n");
    end
    if (response.error) begin
      reset_errors++;
    end else begin
      reset_okays++;
    end
    wait_compute_ready();
    read_okay(16'h0004, value);
    expect_equal($sformatf("THRESHOLD after rst_n at %0d ps", pulse_delay), value, THRESHOLD_RESET);
    repeat (30) @(posedge clk);
    read_okay(16'h0004, value);
    expect_equal("THRESHOLD not written late", value, THRESHOLD_RESET);
  endtask

  // hresetn alone mid-transfer: the bus sees a ready OKAY slave at once, the compute domain carries on,
  // and a transfer in the first cycle after the release is taken
  task automatic test_bus_reset_during_transfer(input bit write, input logic [15:0] address,
                                                input int delay_cycles, input int low_cycles,
                                                input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] first_value;
    fork
      begin
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        hsize = 3'd2;
        after_edge();
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = new_value;
      end
      begin
        repeat (delay_cycles) @(posedge hclk);
        #(100);
        hresetn = 1'b0;
        repeat (low_cycles) @(posedge hclk);
        #(100);
        hresetn = 1'b1;
      end
    join
    // The first cycle after the release: the slave must take this read
    transfer(address, 1'b0, 3'd2, 32'h0, response);
    checks++;
    if (response.error) begin
      fail($sformatf("read in the first cycle after hresetn (delay %0d) ended with ERROR", delay_cycles));
    end else if (response.data !== old_value && response.data !== new_value) begin
      fail($sformatf("read after hresetn (delay %0d): %08h, neither old nor new", delay_cycles, response.data));
    end
    first_value = response.data;
    if (first_value == new_value) begin
      bus_reset_new++;
    end else begin
      bus_reset_old++;
    end
    repeat (20) @(posedge hclk);
    read_okay(address, value);
    expect_equal("value settled after hresetn", value, first_value);
  endtask

  task automatic test_bus_reset_first_cycle();
    // Write in the first cycle after the release, then read it back
    after_edge();
    hresetn = 1'b0;
    after_edge();
    hresetn = 1'b1;
    write_okay(16'h0004, 32'h4400_0000);
    read_okay(16'h0004, value);
    expect_equal("write in the first cycle after hresetn", value, 32'h4400_0000);

    after_edge();
    hresetn = 1'b0;
    repeat (5) after_edge();
    hresetn = 1'b1;
    write_okay(table_word_address(33, 3), 32'h3333_3333);
    read_okay(table_word_address(33, 3), value);
    expect_equal("table write in the first cycle after hresetn", value, 32'h3333_3333);

    // hresetn alone leaves the compute domain and the threshold alone
    checks++;
    if (!compute_rst_n) begin
      fail("hresetn reached the compute reset");
    end
    expect_equal("threshold kept through hresetn", threshold, 32'h4400_0000);
  endtask

  initial begin
    // Power-up with both resets
    repeat (12) @(posedge clk);
    after_edge();
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("test: first transfer after both resets");
    read_okay(16'h0000, value);
    expect_equal("CAPABILITY after power-up", value, CAPABILITY);
    wait_compute_ready();

    $display("test: registers");
    test_registers();
    $display("test: kernel table");
    test_table();
    $display("test: errors");
    test_errors();
    $display("test: pipelined transfers");
    test_pipelined();
    $display("test: rst_n alone");
    test_compute_reset();

    $display("test: rst_n while a transfer waits");
    for (int delay = 0; delay < 4000; delay += 173) begin
      test_reset_during_transfer(1'b0, 16'h0004, delay, 1200);
      test_reset_during_transfer(1'b1, 16'h0004, delay, 1200);
      test_reset_during_transfer(1'b1, table_word_address(12, 1), delay, 1200);
      test_reset_during_transfer(1'b0, 16'h0008, delay, 2400);
    end

    $display("rst_n during a transfer: %0d ended with ERROR, %0d had completed", reset_errors, reset_okays);
    $display("test: hresetn alone");
    test_bus_reset_first_cycle();
    write_okay(16'h0004, 32'h4500_0000);
    for (int delay = 1; delay < 10; delay++) begin
      for (int low = 1; low < 4; low++) begin
        test_bus_reset_during_transfer(1'b1, 16'h0004, delay, low, 32'h4500_0000, 32'h4600_0000 + 32'(delay));
        write_okay(16'h0004, 32'h4500_0000);
        write_okay(table_word_address(40, 2), 32'h4040_4040);
        test_bus_reset_during_transfer(1'b1, table_word_address(40, 2), delay, low, 32'h4040_4040, 32'h5050_0000 + 32'(low));
      end
    end

    $display("hresetn during a write: %0d left the old value, %0d carried it out", bus_reset_old, bus_reset_new);
    $display("tb_bus: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
