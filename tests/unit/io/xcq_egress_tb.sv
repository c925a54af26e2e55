// Egress unit test: clearing after reset, energy words with their clamp flags and readouts under back-pressure
module xcq_egress_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_next = 1'b0;

  always #500 clk = ~clk;

  // Reset as the reset unit gives it: a register, and its next value for the port register
  always @(posedge clk) begin
    rst_n <= rst_n_next;
  end

  logic         out_ready = 1'b0;
  logic         out_valid;
  logic [255:0] out_data;
  logic         energy_valid = 1'b0;
  logic [31:0]  energy_value = 32'd0;
  logic [15:0]  energy_batch = 16'd0;
  logic [1:0]   energy_flags = 2'd0;
  logic         energy_ready;
  logic         readout_start = 1'b0;
  logic         egress_busy;
  logic         readout_read;
  logic [6:0]   readout_word;
  logic [255:0] readout_data;
  logic         readout_data_valid;

  xcq_egress dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_n_next         (rst_n_next),
    .scan_en            (1'b0),
    .out_ready          (out_ready),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .energy_valid       (energy_valid),
    .energy_value       (energy_value),
    .energy_batch       (energy_batch),
    .energy_flags       (energy_flags),
    .energy_ready       (energy_ready),
    .readout_start      (readout_start),
    .egress_busy        (egress_busy),
    .readout_read       (readout_read),
    .readout_word       (readout_word),
    .readout_data       (readout_data),
    .readout_data_valid (readout_data_valid)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 30) begin
      $display("ERROR at %0t: %s", $time, message);
    end
    errors = errors + 1;
  endtask

  // Readout port of the scatter unit
  // A read returns the word two cycles later and clears it in the same cycle.
  logic [255:0] store [128];
  logic [255:0] read_stage;
  logic         read_stage_valid = 1'b0;
  logic         port_valid = 1'b0;
  logic [255:0] port_data;

  always @(posedge clk) begin
    read_stage_valid <= readout_read;
    port_valid <= read_stage_valid;
    if (readout_read) begin
      read_stage <= store[readout_word];
      store[readout_word] = '0;
    end
    port_data <= read_stage;
  end

  assign readout_data_valid = port_valid;
  assign readout_data = port_valid ? port_data : {8{32'hDEADBEEF}};

  function automatic logic store_clear();
    for (int w = 0; w < 128; w++) begin
      if (store[w] != '0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic fill_store();
    for (int w = 0; w < 128; w++) begin
      store[w] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // Expected output
  logic [255:0] energy_expected [$];
  logic [255:0] readout_expected [$];
  int           block_number = 0;
  int           batch_number = 0;

  // Receiver
  // ready_mode 0 keeps out_ready at 1, 1 draws it at random, 2 holds it low for long runs.
  int ready_mode = 0;
  int ready_run = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = ($urandom % 2) == 0;
      default: begin
        if (ready_run == 0) begin
          out_ready = !out_ready;
          ready_run = out_ready ? 1 + $urandom % 40 : 200 + $urandom % 900;
        end
        ready_run = ready_run - 1;
      end
    endcase
  end

  // Packet checker
  // A potential block must follow its header without a gap, whatever out_ready does.
  int           readout_beats_left = 0;
  int           beats_received = 0;
  int           energies_received = 0;
  int           flag_counts [4] = '{default: 0};
  int           blocks_received = 0;
  logic         held_valid = 1'b0;
  logic [255:0] held_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      readout_beats_left = 0;
    end else begin
      if (held_valid && (!out_valid || out_data != held_data)) begin
        fail("a beat offered and not taken changed or went away");
      end
      if (readout_beats_left != 0 && !out_valid) begin
        fail("gap inside a potential block");
      end
      held_valid <= out_valid && !out_ready;
      held_data <= out_data;
      if (out_valid && out_ready) begin
        beats_received = beats_received + 1;
        if (readout_beats_left != 0) begin
          if (readout_expected.size() == 0) begin
            fail("potential beat with nothing expected");
          end else begin
            if (out_data != readout_expected[0]) begin
              fail($sformatf("potential beat %0d is %h, expected %h", 128 - readout_beats_left, out_data, readout_expected[0]));
            end
            void'(readout_expected.pop_front());
          end
          readout_beats_left = readout_beats_left - 1;
        end else if (out_data[31:0] == 32'd1) begin
          energies_received = energies_received + 1;
          flag_counts[out_data[97:96]] = flag_counts[out_data[97:96]] + 1;
          if (energy_expected.size() == 0) begin
            fail("energy word with nothing expected");
          end else begin
            if (out_data[97:96] != energy_expected[0][97:96]) begin
              fail($sformatf("energy word of batch %0d: clamp flags %b, expected %b", energy_expected[0][47:32],
                             out_data[97:96], energy_expected[0][97:96]));
            end else if (out_data != energy_expected[0]) begin
              fail($sformatf("energy word %h, expected %h", out_data, energy_expected[0]));
            end
            void'(energy_expected.pop_front());
          end
        end else if (out_data[31:0] == 32'd2) begin
          blocks_received = blocks_received + 1;
          if (readout_expected.size() == 0) begin
            fail("potential header with nothing expected");
          end else begin
            if (out_data != readout_expected[0]) begin
              fail($sformatf("potential header %h, expected %h", out_data, readout_expected[0]));
            end
            void'(readout_expected.pop_front());
          end
          readout_beats_left = 128;
        end else begin
          fail($sformatf("beat of unknown type %h", out_data));
        end
      end
    end
  end

  // Reset
  // out_valid is sampled between edges, since its register has no value before the first edge.
  always @(negedge clk) begin
    if (!rst_n && out_valid) begin
      fail("out_valid is 1 in reset");
    end
    if (out_valid != (dut.output_valid && rst_n)) begin
      fail($sformatf("out_valid is %b with output_valid %b and rst_n %b", out_valid, dut.output_valid, rst_n));
    end
  end

  // Kernel
  // Sends energy words of consecutive batches, waiting a random time between them. The flags change to a new random
  // value in every cycle without a word on offer, so an egress that takes them late sends the wrong ones.
  int energy_to_send = 0;
  int energy_gap = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      if (energy_valid && energy_ready) begin
        energy_expected.push_back({158'd0, energy_flags, energy_value, 16'd0, energy_batch, 32'd1});
        batch_number = batch_number + 1;
        energy_to_send = energy_to_send - 1;
        energy_gap = $urandom % 4;
        energy_valid <= 1'b0;
        energy_flags <= 2'($urandom);
      end else if (energy_valid) begin
        energy_valid <= 1'b1;
      end else if (energy_to_send > 0 && energy_gap == 0) begin
        energy_valid <= 1'b1;
        energy_value <= $urandom;
        energy_batch <= 16'(batch_number);
        energy_flags <= 2'($urandom);
      end else begin
        energy_flags <= 2'($urandom);
        if (energy_gap > 0) begin
          energy_gap = energy_gap - 1;
        end
      end
    end
  end

  // Reads and the busy flag
  int  reads_seen = 0;

  always @(posedge clk) begin
    if (rst_n && readout_read) begin
      reads_seen = reads_seen + 1;
      if (readout_word != 7'(reads_seen - 1)) begin
        fail($sformatf("read of word %0d where word %0d is due", readout_word, (reads_seen - 1) % 128));
      end
      if (reads_seen == 128) begin
        reads_seen = 0;
      end
      if (!egress_busy) begin
        fail("read while egress_busy is 0");
      end
    end
  end

  // Scenario steps
  task automatic request_readout();
    while (egress_busy) begin
      @(negedge clk);
    end
    fill_store();
    readout_expected.push_back({160'd0, 32'd0, 16'd0, 16'(block_number), 32'd2});
    for (int w = 0; w < 128; w++) begin
      readout_expected.push_back(store[w]);
    end
    block_number = block_number + 1;
    readout_start = 1'b1;
    @(negedge clk);
    readout_start = 1'b0;
    if (!egress_busy) begin
      fail("egress_busy is 0 the cycle after readout_start");
    end
  endtask

  task automatic drain(input int limit);
    int cycles;
    cycles = 0;
    while ((egress_busy || energy_to_send != 0 || energy_valid || readout_expected.size() != 0
            || energy_expected.size() != 0 || out_valid) && cycles < limit) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (cycles >= limit) begin
      fail($sformatf("output not drained: %0d potential and %0d energy beats missing", readout_expected.size(),
                     energy_expected.size()));
    end
  endtask

  // Returns in the first cycle after the reset, one edge after rst_n_next rises
  task automatic reset_engine(input int cycles);
    rst_n_next = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n_next = 1'b1;
    @(negedge clk);
    readout_expected.delete();
    energy_expected.delete();
    energy_to_send = 0;
    block_number = 0;
    batch_number = 0;
    reads_seen = 0;
  endtask

  // After reset: 128 reads of words 0 to 127 from the first cycle on, no output, busy until the end
  task automatic check_clearing();
    int cycles;
    cycles = 0;
    if (!readout_read || readout_word != 7'd0 || !egress_busy) begin
      fail("clearing does not start in the first cycle after reset");
    end
    while (egress_busy && cycles < 400) begin
      if (cycles < 128 && !readout_read) begin
        fail($sformatf("clearing skipped cycle %0d", cycles));
      end
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (!store_clear()) begin
      fail("store not clear after the reset");
    end
    $display("clearing took %0d cycles", cycles);
  endtask

  // Watchdog
  initial begin
    repeat (1_000_000) @(posedge clk);
    $fatal(1, "FAIL xcq_egress: no end after 1000000 cycles");
  end

  initial begin
    fill_store();
    repeat (5) @(negedge clk);
    rst_n_next = 1'b1;
    @(negedge clk);
    check_clearing();

    // Energy words alone, then readouts alone, in each receiver mode
    for (int mode = 0; mode < 3; mode++) begin
      ready_mode = mode;
      energy_to_send = 20;
      drain(40000);
      for (int k = 0; k < 3; k++) begin
        request_readout();
      end
      drain(40000);
      if (!store_clear()) begin
        fail("store not clear after the readouts");
      end
      $display("mode %0d: %0d beats, %0d energy words, %0d blocks, %0d errors", mode, beats_received,
               energies_received, blocks_received, errors);
    end

    // Energy words and readouts at the same time
    for (int mode = 0; mode < 3; mode++) begin
      ready_mode = mode;
      energy_to_send = 60;
      for (int k = 0; k < 4; k++) begin
        repeat ($urandom % 50) @(negedge clk);
        request_readout();
      end
      drain(80000);
      $display("mixed, mode %0d: %0d beats, %0d energy words, %0d blocks, %0d errors", mode, beats_received,
               energies_received, blocks_received, errors);
    end

    // A readout asked for during the clearing waits for it, and its block is zero
    reset_engine(8);
    fill_store();
    ready_mode = 0;
    @(negedge clk);
    readout_expected.push_back({160'd0, 32'd0, 16'd0, 16'd0, 32'd2});
    for (int w = 0; w < 128; w++) begin
      readout_expected.push_back('0);
    end
    block_number = 1;
    readout_start = 1'b1;
    @(negedge clk);
    readout_start = 1'b0;
    drain(2000);
    $display("readout during clearing: %0d errors", errors);

    // Reset in the middle of a readout with out_ready held at 1, then a readout right after the clearing
    ready_mode = 0;
    request_readout();
    repeat (60) @(negedge clk);
    reset_engine(10);
    fill_store();
    check_clearing();
    energy_to_send = 5;
    request_readout();
    drain(2000);
    $display("reset inside a readout: %0d errors", errors);

    // Every flag value must have reached the port
    for (int value = 0; value < 4; value++) begin
      if (flag_counts[value] == 0) begin
        fail($sformatf("no energy word with clamp flags %b", 2'(value)));
      end
    end
    $display("energy words by clamp flags: 00 %0d, 01 %0d, 10 %0d, 11 %0d", flag_counts[0], flag_counts[1],
             flag_counts[2], flag_counts[3]);

    if (errors == 0) begin
      $display("PASS xcq_egress: %0d beats, %0d energy words, %0d blocks", beats_received, energies_received,
               blocks_received);
    end else begin
      $fatal(1, "FAIL xcq_egress: %0d errors", errors);
    end
    $finish;
  end

endmodule
