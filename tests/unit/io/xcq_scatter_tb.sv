// Scatter unit test: update streams from make_scatter_cases.py against the binary32 model
module xcq_scatter_tb #(
  parameter int LANES = 3,
  parameter int SPACE_LATENCY = 4
);

  localparam int MAX_CYCLES = 16384;
  localparam int DEPTH = (SPACE_LATENCY + 2) * LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  logic [LANES-1:0]    product_valid;
  logic [10*LANES-1:0] product_index;
  logic [32*LANES-1:0] product_value;
  logic                scatter_space;
  logic                scatter_idle;
  logic                readout_read = 1'b0;
  logic [6:0]          readout_word = 7'd0;
  logic [255:0]        readout_data;
  logic                readout_data_valid;
  logic [3:0]          read_enable;
  logic [27:0]         read_address;
  logic [255:0]        read_data;
  logic [3:0]          write_enable;
  logic [27:0]         write_address;
  logic [255:0]        write_data;
  logic [255:0]        write_mask;

  xcq_scatter #(
    .LANES         (LANES),
    .SPACE_LATENCY (SPACE_LATENCY)
  ) dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .product_valid           (product_valid),
    .product_index           (product_index),
    .product_value           (product_value),
    .scatter_space           (scatter_space),
    .scatter_idle            (scatter_idle),
    .readout_read            (readout_read),
    .readout_word            (readout_word),
    .readout_data            (readout_data),
    .readout_data_valid      (readout_data_valid),
    .potential_read_enable   (read_enable),
    .potential_read_address  (read_address),
    .potential_read_data     (read_data),
    .potential_write_enable  (write_enable),
    .potential_write_address (write_address),
    .potential_write_data    (write_data),
    .potential_write_mask    (write_mask)
  );

  for (genvar b = 0; b < 4; b++) begin : bank
    xcq_regfile_128x64 u_potential (
      .clk           (clk),
      .scan_en       (1'b0),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[7*b +: 7]),
      .read_data     (read_data[64*b +: 64]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[7*b +: 7]),
      .write_data    (write_data[64*b +: 64]),
      .write_mask    (write_mask[64*b +: 64])
    );
  end

  // Stream
  // A line holds an end flag (bit 175), lane valid bits (171:168), element indices (167:128) and values (127:0).
  // The lanes are held, as by the sequencer, when scatter_space was 0 SPACE_LATENCY cycles before a product arrives.
  logic [175:0] stream [MAX_CYCLES];
  logic [255:0] expected [128];
  logic [175:0] delay_line [SPACE_LATENCY];
  logic [175:0] decision;
  logic         running = 1'b0;
  int           position;
  int           stall_cycles;
  int           errors = 0;

  always @(posedge clk) begin
    decision = '0;
    if (running && !stream[position][175]) begin
      if (stream[position][171:168] == 4'd0 || scatter_space) begin
        decision = stream[position];
        position = position + 1;
      end else begin
        stall_cycles = stall_cycles + 1;
      end
    end
    for (int k = SPACE_LATENCY - 1; k > 0; k--) begin
      delay_line[k] <= delay_line[k-1];
    end
    delay_line[0] <= rst_n ? decision : '0;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      product_valid[l] = delay_line[SPACE_LATENCY-1][168+l];
      product_index[10*l +: 10] = delay_line[SPACE_LATENCY-1][128+10*l +: 10];
      product_value[32*l +: 32] = delay_line[SPACE_LATENCY-1][32*l +: 32];
    end
  end

  // Spacing of updates of one element at the unit's input, 0 for the same cycle
  int arrival_cycle [1024];
  int spacing [9];
  int now = 0;

  always @(posedge clk) begin
    now = now + 1;
    for (int l = 0; l < LANES; l++) begin
      if (product_valid[l]) begin
        int distance;
        distance = now - arrival_cycle[product_index[10*l +: 10]];
        if (distance <= 8) begin
          spacing[distance] = spacing[distance] + 1;
        end
        arrival_cycle[product_index[10*l +: 10]] = now;
      end
    end
  end

  // Queue depth
  int deepest = 0;

  for (genvar b = 0; b < 4; b++) begin : depth_check
    always @(posedge clk) begin
      if (rst_n && int'(dut.bank[b].count) > DEPTH) begin
        $display("ERROR: bank %0d queue holds %0d updates, more than %0d", b, dut.bank[b].count, DEPTH);
        errors = errors + 1;
      end
      if (int'(dut.bank[b].count) > deepest) begin
        deepest = int'(dut.bank[b].count);
      end
    end
  end

  // Forwarding paths taken: adder output, the last two writes, and stalls of one cycle
  int from_sum = 0;
  int from_writes = 0;
  int stalls = 0;

  for (genvar b = 0; b < 4; b++) begin : path_count
    always @(posedge clk) begin
      if (rst_n && dut.bank[b].stage4_valid) begin
        from_sum = from_sum + int'(dut.bank[b].stage4_select_sum);
        from_writes = from_writes + int'(dut.bank[b].stage4_select_forward);
      end
      if (rst_n && dut.bank[b].count != 0 && !dut.bank[b].pop) begin
        stalls = stalls + 1;
      end
    end
  end

  // No update may reach a bank while the unit reports idle
  always @(posedge clk) begin
    if (rst_n && scatter_idle && !readout_read && (write_enable != 4'd0 || read_enable != 4'd0)) begin
      $display("ERROR: bank port active while scatter_idle is 1");
      errors = errors + 1;
    end
  end

  // Readout
  logic       check_readout = 1'b0;
  logic       expect_zero = 1'b0;
  logic [6:0] word_delay [2];
  logic [1:0] read_delay = 2'd0;
  int         beats_checked;

  always @(posedge clk) begin
    word_delay[0] <= readout_word;
    word_delay[1] <= word_delay[0];
    read_delay <= {read_delay[0], readout_read};
    if (readout_data_valid != read_delay[1]) begin
      $display("ERROR: readout_data_valid is %b two cycles after readout_read %b", readout_data_valid, read_delay[1]);
      errors = errors + 1;
    end
    if (readout_data_valid && check_readout) begin
      beats_checked = beats_checked + 1;
      for (int k = 0; k < 8; k++) begin
        logic [31:0] want;
        want = expect_zero ? 32'd0 : expected[word_delay[1]][32*k +: 32];
        if (readout_data[32*k +: 32] !== want) begin
          if (errors < 20) begin
            $display("ERROR: element %0d is %08h, expected %08h", 8 * word_delay[1] + k, readout_data[32*k +: 32], want);
          end
          errors = errors + 1;
        end
      end
    end
  end

  task automatic sweep(input logic check, input logic zero);
    check_readout = check;
    expect_zero = zero;
    beats_checked = 0;
    for (int w = 0; w < 128; w++) begin
      @(negedge clk);
      readout_read = 1'b1;
      readout_word = 7'(w);
    end
    @(negedge clk);
    readout_read = 1'b0;
    repeat (3) @(negedge clk);
    if (check && beats_checked != 128) begin
      $display("ERROR: readout gave %0d beats", beats_checked);
      errors = errors + 1;
    end
    check_readout = 1'b0;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    repeat (SPACE_LATENCY + 2) @(negedge clk);
    while (!scatter_idle) begin
      @(negedge clk);
      cycles = cycles + 1;
      if (cycles > 1000) begin
        $display("ERROR: scatter_idle stays 0");
        errors = errors + 1;
        break;
      end
    end
  endtask

  // Cases
  string folder;
  string name;
  int    listing;
  int    status;
  int    cycles;

  // Watchdog
  initial begin
    repeat (1_000_000) @(posedge clk);
    $fatal(1, "FAIL xcq_scatter: no end after 1000000 cycles");
  end

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases=FOLDER");
    end
    for (int k = 0; k < SPACE_LATENCY; k++) begin
      delay_line[k] = '0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // The banks power up with any contents
    sweep(1'b0, 1'b0);

    listing = $fopen({folder, "/cases.txt"}, "r");
    if (listing == 0) begin
      $fatal(1, "cannot open %s/cases.txt", folder);
    end
    while ($fscanf(listing, "%s", name) == 1) begin
      int errors_before;
      errors_before = errors;
      for (int k = 0; k < MAX_CYCLES; k++) begin
        stream[k] = '0;
      end
      $readmemh({folder, "/", name, ".stream"}, stream);
      $readmemh({folder, "/", name, ".expected"}, expected);
      position = 0;
      stall_cycles = 0;
      for (int d = 0; d < 9; d++) begin
        spacing[d] = 0;
      end
      for (int e = 0; e < 1024; e++) begin
        arrival_cycle[e] = -100;
      end
      deepest = 0;
      cycles = 0;
      @(negedge clk);
      running = 1'b1;
      while (!stream[position][175]) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      running = 1'b0;
      wait_idle();
      sweep(1'b1, 1'b0);
      sweep(1'b1, 1'b1);
      $display("%-11s LANES=%0d: %0d lines in %0d cycles, lanes held %0d cycles, deepest queue %0d of %0d, %0d errors",
               name, LANES, position, cycles, stall_cycles, deepest, DEPTH, errors - errors_before);
      $display("%-11s updates of one element 0 to 8 cycles apart: %0d %0d %0d %0d %0d %0d %0d %0d %0d", name,
               spacing[0], spacing[1], spacing[2], spacing[3], spacing[4], spacing[5], spacing[6], spacing[7],
               spacing[8]);
    end
    $fclose(listing);

    $display("forwarded from the adder output %0d times, from the last two writes %0d times, %0d stalls", from_sum,
             from_writes, stalls);
    if (errors == 0) begin
      $display("PASS xcq_scatter LANES=%0d", LANES);
    end else begin
      $fatal(1, "FAIL xcq_scatter LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
