// Kernel unit test against model/kernel.py, through tests/cases/kernel_unit
module xcq_kernel_tb;

  localparam int POINTS = 496;
  localparam int WORDS = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  logic [31:0]  point_words [POINTS * WORDS];
  logic [127:0] table_rows [256];
  logic [31:0]  energies [POINTS / 16];
  logic [1:0]   batch_flags [POINTS / 16];

  logic         kernel_start = 1'b0;
  logic [4:0]   chain_read_index;
  logic [31:0]  chain_read_data;
  logic         chains_released;
  logic [15:0]  kernel_done_points;
  logic [31:0]  kernel_a;
  logic [31:0]  kernel_bx;
  logic [31:0]  kernel_by;
  logic [31:0]  kernel_bz;
  logic [31:0]  threshold;
  logic [31:0]  density_bands;
  logic [31:0]  gradient_bands;
  logic         point_port_phase = 1'b0;
  logic         point_read;
  logic [5:0]   point_read_address;
  logic [63:0]  point_read_data;
  logic         table_ce;
  logic         table_we;
  logic [7:0]   table_address_out;
  logic [127:0] table_write_data_out;
  logic [127:0] table_read_data;
  logic         energy_valid;
  logic [31:0]  energy_value;
  logic [15:0]  energy_batch;
  logic [1:0]   energy_flags;
  logic         energy_ready;

  int current;
  int cycles;
  int longest = 0;
  int errors = 0;
  int energy_count = 0;
  int flag_counts [4] = '{default: 0};

  xcq_kernel dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .kernel_start         (kernel_start),
    .chain_read_index     (chain_read_index),
    .chain_read_data      (chain_read_data),
    .chains_released      (chains_released),
    .kernel_done_points   (kernel_done_points),
    .kernel_a             (kernel_a),
    .kernel_bx            (kernel_bx),
    .kernel_by            (kernel_by),
    .kernel_bz            (kernel_bz),
    .threshold            (threshold),
    .density_bands        (density_bands),
    .gradient_bands       (gradient_bands),
    .point_port_phase     (point_port_phase),
    .point_read           (point_read),
    .point_read_address   (point_read_address),
    .point_read_data      (point_read_data),
    .table_access         (1'b0),
    .table_write          (1'b0),
    .table_address        (8'd0),
    .table_write_data     (128'd0),
    .table_read_data      (table_read_data),
    .table_ce             (table_ce),
    .table_we             (table_we),
    .table_address_out    (table_address_out),
    .table_write_data_out (table_write_data_out),
    .energy_valid         (energy_valid),
    .energy_ready         (energy_ready),
    .energy_value         (energy_value),
    .energy_batch         (energy_batch),
    .energy_flags         (energy_flags)
  );

  assign chain_read_data = point_words[current * WORDS + 32'(chain_read_index)];
  assign threshold = point_words[current * WORDS + 33];
  assign density_bands = point_words[current * WORDS + 34];
  assign gradient_bands = point_words[current * WORDS + 35];

  // memories with the wrappers' two-cycle read
  logic [127:0] table_stage;
  logic [63:0]  point_stage;
  logic [5:0]   expected_address;

  always @(posedge clk) begin
    point_port_phase <= ~point_port_phase;
    if (table_ce && !table_we) begin
      table_stage <= table_rows[table_address_out];
    end
    table_read_data <= table_stage;
    if (point_read) begin
      point_stage <= {point_words[current * WORDS + 32], 32'h0};
      if (point_read_address != expected_address) begin
        $error("point %0d: read address %0d, expected %0d", current, point_read_address, expected_address);
        errors++;
      end
    end
    point_read_data <= point_stage;
    energy_ready <= ($urandom % 4) != 0;
    if (energy_valid && energy_ready) begin
      if (energy_value !== energies[energy_batch] || energy_batch != 16'(energy_count)) begin
        $error("batch %0d: energy %08h, expected %08h", energy_batch, energy_value, energies[energy_batch]);
        errors++;
      end
      if (energy_flags !== batch_flags[energy_batch]) begin
        $error("batch %0d: clamp flags %b, expected %b", energy_batch, energy_flags, batch_flags[energy_batch]);
        errors++;
      end
      flag_counts[batch_flags[energy_batch]]++;
      energy_count++;
    end
  end

  assign expected_address = {current[4], current[3:0], 1'b1};

  initial begin
    $readmemh("tests/cases/kernel_unit/points.hex", point_words);
    $readmemh("tests/cases/kernel_unit/table.hex", table_rows);
    $readmemh("tests/cases/kernel_unit/energy.hex", energies);
    $readmemh("tests/cases/kernel_unit/flags.hex", batch_flags);
    current = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int point = 0; point < POINTS; point++) begin
      current = point;
      @(posedge clk);
      kernel_start = 1'b1;
      @(posedge clk);
      kernel_start = 1'b0;
      cycles = 1;
      while (kernel_done_points != 16'(point + 1)) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      @(negedge clk);
      if (kernel_a !== point_words[point * WORDS + 36] || kernel_bx !== point_words[point * WORDS + 37]
          || kernel_by !== point_words[point * WORDS + 38] || kernel_bz !== point_words[point * WORDS + 39]) begin
        $error("point %0d: a %08h bx %08h by %08h bz %08h, expected %08h %08h %08h %08h", point,
               kernel_a, kernel_bx, kernel_by, kernel_bz, point_words[point * WORDS + 36],
               point_words[point * WORDS + 37], point_words[point * WORDS + 38], point_words[point * WORDS + 39]);
        errors++;
      end
    end
    repeat (20) @(posedge clk);
    if (energy_count != POINTS / 16) begin
      $error("%0d energy words, expected %0d", energy_count, POINTS / 16);
      errors++;
    end
    $display("longest kernel run: %0d cycles", longest);
    $display("batches by clamp flags: 00 %0d, 01 %0d, 10 %0d, 11 %0d", flag_counts[0], flag_counts[1], flag_counts[2],
             flag_counts[3]);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", POINTS);
    end
    else begin
      $display("%0d passed, %0d failed", POINTS - errors, errors);
    end
    $finish;
  end

  initial begin
    #100000000;
    $error("watchdog");
    $finish;
  end

endmodule
