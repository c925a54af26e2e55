// Host side of the engine testbench: clocks, resets, streams, bus master and checks
module xcq_bench_host (
  output logic         clk,
  output logic         rst_n,
  output logic         in_valid,
  output logic [255:0] in_data,
  input  logic         in_ready,
  input  logic         out_valid,
  input  logic [255:0] out_data,
  output logic         out_ready,
  output logic         hclk,
  output logic         hresetn,
  output logic         hsel,
  output logic [15:0]  haddr,
  output logic [1:0]   htrans,
  output logic         hwrite,
  output logic [2:0]   hsize,
  output logic [31:0]  hwdata,
  output logic         hready,
  input  logic         hreadyout,
  input  logic [31:0]  hrdata,
  input  logic         hresp,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [15:0] CAPABILITY = 16'h0000;
  localparam logic [15:0] THRESHOLD = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] DENSITY_BANDS = 16'h000C;
  localparam logic [15:0] GRADIENT_BANDS = 16'h0010;
  localparam logic [15:0] KERNEL_TABLE = 16'h1000;
  localparam logic [31:0] THRESHOLD_RESET = 32'h2800_0000;
  localparam logic [31:0] DENSITY_BANDS_RESET = 32'h001F_026B;
  localparam logic [31:0] GRADIENT_BANDS_RESET = 32'h0025_017D;

  // CAPABILITY bit 8: the energy packet carries the clamp flags
  localparam logic [31:0] CLAMP_FLAGS = 32'h0000_0100;

  // Count, shift and base of a band register; its other bits read 0
  localparam logic [31:0] BAND_FIELDS = 32'h007F_03FF;

  // Bus encodings and outcomes
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;
  localparam int HUNG = 3;
  localparam int AHB_TIMEOUT = 400;

  // Case storage
  localparam int STREAM_DEPTH = 8192;
  localparam int ENERGY_DEPTH = 1024;
  localparam int POTENTIAL_DEPTH = 4096;
  localparam int BATCH_DEPTH = 1024;

  // Unused table rows, free for write tests
  localparam int SPARE_ROW = 250;
  localparam int SPARE_ROW_2 = 251;

  localparam real HCLK_PERIOD = 2.5;

  // Addresses outside the map, some of which alias a register if address bits are ignored
  logic [15:0] unmapped [10] = '{16'h0014, 16'h0018, 16'h0040, 16'h0400, 16'h0FFC, 16'h2000, 16'h2004, 16'h3000, 16'h8004, 16'hFFFC};

  real clk_period = 1.176;
  int unsigned cycle = 0;
  int unsigned last_activity = 0;
  bit in_reset_window = 1'b0;
  int errors = 0;
  int expected_lanes = 0;
  int lanes = 0;
  string test_name = "workload";
  string case_root = "tests/cases";

  // Clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts off the clk grid, since the two clocks are asynchronous
  initial begin
    hclk = 1'b0;
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  assign hready = hreadyout;
  assign scan_en = 1'b0;
  assign scan_in = 16'h0000;

  // Error reporting
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0.3f ns, clk cycle %0d)", message, $realtime, cycle);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
    // The simulation ends with this time step, so the caller goes no further.
    #1;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // Random numbers
  // Each process keeps its own generator, so the sequences do not depend on the simulator's process order.
  int seed = 1;
  logic [31:0] input_random = 32'h1234_5679;
  logic [31:0] output_random = 32'h8765_4321;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Case files

  // One bit wider than a word, so that the sentinel can never be read from the file
  logic [32:0]  case_sizes [7];
  logic [255:0] stream_beats [STREAM_DEPTH];
  logic [255:0] energy_beats [ENERGY_DEPTH];
  logic [255:0] potential_beats [POTENTIAL_DEPTH];
  logic [135:0] table_rows [256];
  string case_name = "";
  int stream_count = 0;
  int energy_count = 0;
  int potential_count = 0;
  int row_count = 0;
  logic [31:0] case_threshold = THRESHOLD_RESET;
  logic [31:0] case_density_bands = DENSITY_BANDS_RESET;
  logic [31:0] case_gradient_bands = GRADIENT_BANDS_RESET;

  int batch_count = 0;
  int block_count = 0;
  int batch_beat [BATCH_DEPTH];
  int batch_functions [BATCH_DEPTH];
  int batch_block [BATCH_DEPTH];
  bit batch_start [STREAM_DEPTH];
  int block_end_beat [BATCH_DEPTH];

  function automatic int shell_functions(input logic [31:0] shape);
    case (shape[1:0])
      2'd1: return 3;
      2'd2: return 6;
      default: return 1;
    endcase
  endfunction

  // Packet boundaries, batches and block sizes of the loaded stream
  function automatic void parse_stream();
    int index;
    int functions;
    index = 0;
    functions = 0;
    batch_count = 0;
    block_count = 0;
    foreach (batch_start[k]) batch_start[k] = 1'b0;
    while (index < stream_count) begin
      logic [31:0] header;
      int shells;
      header = stream_beats[index][31:0];
      case (header[3:0])
        4'd1: index += 129;
        4'd2: begin
          shells = (header[13:8] > 6'd32) ? 32 : int'(header[13:8]);
          functions = 0;
          for (int s = 0; s < shells; s++) begin
            if (index + 1 + 2 * s < stream_count) begin
              functions += shell_functions(stream_beats[index + 1 + 2 * s][127:96]);
            end
          end
          if (functions > 32) functions = 32;
          index += 1 + 2 * shells;
        end
        4'd3: begin
          batch_start[index] = 1'b1;
          if (batch_count < BATCH_DEPTH) begin
            batch_beat[batch_count] = index;
            batch_functions[batch_count] = functions;
            batch_block[batch_count] = block_count;
          end
          batch_count++;
          index += 9;
        end
        4'd4: begin
          if (block_count < BATCH_DEPTH) block_end_beat[block_count] = index;
          block_count++;
          index += 1;
        end
        default: index += 1;
      endcase
    end
    if (index != stream_count) fail($sformatf("case %s: the stream ends inside a packet", case_name));
    if (batch_count > BATCH_DEPTH) fail($sformatf("case %s: more than %0d batches", case_name, BATCH_DEPTH));
  endfunction

  // A missing or short file leaves the sentinel in the last entry that the sizes promise.
  task automatic read_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    foreach (case_sizes[k]) case_sizes[k] = '1;
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    if (case_sizes[6] === '1) begin
      fail($sformatf("case %s: sizes.hex is missing or short", folder));
      finish_run();
    end
    stream_count = int'(case_sizes[0]);
    energy_count = int'(case_sizes[1]);
    potential_count = int'(case_sizes[2]);
    row_count = int'(case_sizes[3]);
    case_threshold = case_sizes[4][31:0];
    case_density_bands = case_sizes[5][31:0];
    case_gradient_bands = case_sizes[6][31:0];
    if (stream_count > STREAM_DEPTH || energy_count > ENERGY_DEPTH || potential_count > POTENTIAL_DEPTH
        || row_count > 256 || potential_count % 129 != 0) begin
      fail($sformatf("case %s: sizes out of range", folder));
      finish_run();
    end

    if (stream_count > 0) begin
      stream_beats[stream_count - 1] = '1;
      $readmemh({folder, "/stream.hex"}, stream_beats);
      if (stream_beats[stream_count - 1] === '1) missing_file(folder, "stream.hex");
    end
    if (energy_count > 0) begin
      energy_beats[energy_count - 1] = '1;
      $readmemh({folder, "/energy.hex"}, energy_beats);
      if (energy_beats[energy_count - 1] === '1) missing_file(folder, "energy.hex");
    end
    if (potential_count > 0) begin
      potential_beats[potential_count - 1] = '1;
      $readmemh({folder, "/potential.hex"}, potential_beats);
      if (potential_beats[potential_count - 1] === '1) missing_file(folder, "potential.hex");
    end
    if (row_count > 0) begin
      table_rows[row_count - 1] = '1;
      $readmemh({folder, "/table.hex"}, table_rows);
      if (table_rows[row_count - 1] === '1) missing_file(folder, "table.hex");
    end

    parse_stream();
    $display("case %s: %0d input beats, %0d batches, %0d blocks, %0d energy words, %0d potential blocks, %0d table rows, threshold %h, bands %h %h",
             name, stream_count, batch_count, block_count, energy_count, potential_count / 129, row_count, case_threshold,
             case_density_bands, case_gradient_bands);
    if (energy_count != 0 && energy_count != batch_count) fail($sformatf("case %s: %0d energy words for %0d batches", name, energy_count, batch_count));
    if (potential_count != 0 && potential_count != 129 * block_count) fail($sformatf("case %s: %0d potential beats for %0d blocks", name, potential_count, block_count));
  endtask

  task automatic missing_file(input string folder, input string file);
    fail($sformatf("case %s: %s is missing or shorter than sizes.hex says", folder, file));
    finish_run();
  endtask

  // Bus master
  // Every bench process drives and samples at falling edges. The design acts on rising edges only and its stream
  // and bus outputs come from registers, so nothing the bench does can race with the design in any simulator.

  int bus_address_edges = 0;
  real bus_address_time = 0.0;
  real bus_end_time = 0.0;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size, input logic [31:0] data,
                              output int status, output logic [31:0] read_data, output int waits);
    @(negedge hclk);
    ahb_transfer_now(write, address, size, data, status, read_data, waits);
  endtask

  // One single transfer from this falling edge: address phase, then the data phase until hreadyout, an ERROR or hresetn
  task automatic ahb_transfer_now(input bit write, input logic [15:0] address, input logic [2:0] size, input logic [31:0] data,
                                  output int status, output logic [31:0] read_data, output int waits);
    int stall;
    status = OKAY;
    read_data = 32'h0;
    waits = 0;

    // address phase
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    stall = 0;
    while (hresetn === 1'b1 && hreadyout !== 1'b1 && stall < AHB_TIMEOUT) begin
      @(negedge hclk);
      stall++;
    end
    if (hresetn !== 1'b1) begin
      hsel = 1'b0;
      htrans = IDLE;
      status = ABANDONED;
      bus_end_time = $realtime;
      return;
    end
    if (hreadyout !== 1'b1) begin
      fail($sformatf("bus stays busy before the transfer to %h", address));
      status = HUNG;
      return;
    end
    bus_address_edges++;
    bus_address_time = $realtime + HCLK_PERIOD / 2.0;

    // data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write ? data : 32'h0;
    forever begin
      if (hresetn !== 1'b1) begin
        status = ABANDONED;
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1) begin
          fail($sformatf("one-cycle ERROR response to %h", address));
          status = ERROR;
        end else begin
          read_data = hrdata;
        end
        break;
      end
      if (hresp === 1'b1) begin
        @(negedge hclk);
        if (hresetn !== 1'b1) begin
          status = ABANDONED;
          break;
        end
        if (hreadyout !== 1'b1 || hresp !== 1'b1) fail($sformatf("ERROR response to %h is not two cycles", address));
        status = ERROR;
        break;
      end
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("bus transfer to %h hangs", address));
        status = HUNG;
        break;
      end
      @(negedge hclk);
    end
    bus_end_time = $realtime + HCLK_PERIOD / 2.0;
    last_activity = cycle;
  endtask

  // Two transfers back to back, the second address phase in the first data phase
  task automatic ahb_pair(input bit write_0, input logic [15:0] address_0, input logic [31:0] data_0,
                          input bit write_1, input logic [15:0] address_1, input logic [31:0] data_1,
                          output logic [31:0] read_0, output logic [31:0] read_1);
    int waits;
    read_0 = 32'h0;
    read_1 = 32'h0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address_0;
    htrans = NONSEQ;
    hwrite = write_0;
    hsize = WORD;
    while (hreadyout !== 1'b1) @(negedge hclk);

    @(negedge hclk);
    haddr = address_1;
    hwrite = write_1;
    hwdata = write_0 ? data_0 : 32'h0;
    waits = 0;
    while (hreadyout !== 1'b1 && hresp !== 1'b1 && waits < AHB_TIMEOUT) begin
      @(negedge hclk);
      waits++;
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("first of two pipelined transfers (%h) did not end OKAY", address_0));
      hsel = 1'b0;
      htrans = IDLE;
      wait_hclk(4);
      return;
    end
    read_0 = hrdata;

    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write_1 ? data_1 : 32'h0;
    waits = 0;
    while (hreadyout !== 1'b1 && hresp !== 1'b1 && waits < AHB_TIMEOUT) begin
      @(negedge hclk);
      waits++;
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("second of two pipelined transfers (%h) did not end OKAY", address_1));
      wait_hclk(4);
      return;
    end
    read_1 = hrdata;
    last_activity = cycle;
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output int status);
    int waits;
    ahb_transfer(1'b0, address, WORD, 32'h0, status, data, waits);
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, output int status);
    logic [31:0] unused;
    int waits;
    ahb_transfer(1'b1, address, WORD, data, status, unused, waits);
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
    int status;
    bus_read(address, data, status);
    if (status != OKAY) fail($sformatf("read of %h ended with %s", address, status_name(status)));
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    int status;
    bus_write(address, data, status);
    if (status != OKAY) fail($sformatf("write of %h to %h ended with %s", data, address, status_name(status)));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_okay(address, data);
    if (data !== expected) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input string what);
    int status;
    int waits;
    logic [31:0] data;
    ahb_transfer(write, address, size, 32'hDEAD_BEEF ^ {16'h0, address}, status, data, waits);
    if (status != ERROR) fail($sformatf("%s: %s of %h with size %0d ended with %s, expected ERROR",
                                      what, access_name(write), address, size, status_name(status)));
  endtask

  // Accesses to the compute half may get ERROR for a while after a reset, so they are retried.
  task automatic read_retry(input logic [15:0] address, output logic [31:0] data);
    int status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      bus_read(address, data, status);
      if (status == OKAY) return;
      wait_hclk(4);
    end
    fail($sformatf("read of %h never ends OKAY", address));
  endtask

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string status_name(input int status);
    case (status)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABANDONED: return "hresetn";
      default: return "a hang";
    endcase
  endfunction

  // Kernel table image as written by the bench
  logic [127:0] table_image [256];
  bit table_known [256];

  function automatic logic [15:0] table_address(input int row, input int word);
    return KERNEL_TABLE + 16'(16 * row + 4 * word);
  endfunction

  task automatic write_table_word(input int row, input int word, input logic [31:0] value);
    write_okay(table_address(row, word), value);
    table_image[row][32 * word +: 32] = value;
  endtask

  // Rows of the loaded case, four word writes each. With reuse_rows set, a row that holds its value already is left.
  bit reuse_rows = 1'b0;

  task automatic load_table();
    for (int r = 0; r < row_count; r++) begin
      int row;
      logic [127:0] coefficients;
      row = int'(table_rows[r][135:128]);
      coefficients = table_rows[r][127:0];
      if (table_known[row] && table_image[row] !== coefficients) begin
        fail($sformatf("case %s: table row %0d differs from the row already loaded", case_name, row));
      end
      if (reuse_rows && table_known[row]) continue;
      for (int w = 0; w < 4; w++) write_table_word(row, w, coefficients[32 * w +: 32]);
      table_known[row] = 1'b1;
    end
  endtask

  task automatic check_table_row(input int row, input string what);
    for (int w = 0; w < 4; w++) read_expect(table_address(row, w), table_image[row][32 * w +: 32], what);
  endtask

  task automatic learn_table_row(input int row);
    logic [31:0] data;
    for (int w = 0; w < 4; w++) begin
      read_okay(table_address(row, w), data);
      table_image[row][32 * w +: 32] = data;
    end
    table_known[row] = 1'b1;
  endtask

  task automatic check_capability();
    logic [31:0] data;
    int status;
    int waits;
    ahb_transfer(1'b0, CAPABILITY, WORD, 32'h0, status, data, waits);
    if (status != OKAY) fail($sformatf("CAPABILITY read ended with %s", status_name(status)));
    if (waits != 0) fail($sformatf("CAPABILITY read took %0d wait states", waits));
    if (data[31:4] !== 28'h010 || data[3:0] < 4'd2 || data[3:0] > 4'd4) fail($sformatf("CAPABILITY reads %h", data));
    if (expected_lanes != 0 && int'(data[3:0]) != expected_lanes) fail($sformatf("CAPABILITY gives %0d lanes, built with %0d", data[3:0], expected_lanes));
    lanes = int'(data[3:0]);
  endtask

  // Input stream

  bit stream_stop = 1'b0;
  bit stream_busy = 1'b0;
  bit batch_gate = 1'b1;
  bit stream_at_gate = 1'b0;
  bit input_gaps = 1'b0;
  int beats_accepted = 0;
  int batches_accepted = 0;
  int batch_accept_cycle [BATCH_DEPTH];

  // Offers the beats from first on. Valid drops only after a beat has moved, and a batch header waits for batch_gate.
  // A beat moves at the rising edge after a falling edge at which in_valid and in_ready are both seen high.
  task automatic send_stream(input int first);
    int index;
    stream_busy = 1'b1;
    beats_accepted = 0;
    batches_accepted = 0;
    index = first;
    @(negedge clk);
    while (index < stream_count && !stream_stop) begin
      bit batch_header;
      batch_header = batch_start[index];

      if (input_gaps) begin
        input_random = xorshift(input_random);
        if (input_random[1:0] == 2'd0) begin
          in_valid = 1'b0;
          wait_clk(1 + int'(input_random[10:8]) + (input_random[21:16] == 6'd0 ? 50 + int'(input_random[29:23]) : 0));
        end
      end
      if (batch_header && !batch_gate) begin
        in_valid = 1'b0;
        stream_at_gate = 1'b1;
        while (!batch_gate) @(negedge clk);
        stream_at_gate = 1'b0;
      end

      in_valid = 1'b1;
      in_data = stream_beats[index];
      while (in_ready !== 1'b1 && !stream_stop) @(negedge clk);
      if (in_ready !== 1'b1) break;

      if (batch_header) begin
        if (batches_accepted < BATCH_DEPTH) batch_accept_cycle[batches_accepted] = int'(cycle);
        batches_accepted++;
      end
      beats_accepted++;
      last_activity = cycle;
      index++;
      @(negedge clk);
    end
    if (!stream_stop) in_valid = 1'b0;
    stream_busy = 1'b0;
  endtask

  // The flag is set here, since a forked process only starts when its parent waits.
  task automatic start_stream();
    stream_busy = 1'b1;
    fork
      send_stream(0);
    join_none
  endtask

  // Output stream and compute reset

  localparam int EXACT = 0;
  localparam int PREFIX = 1;
  localparam int UNCHECKED = 2;

  int check_mode = EXACT;
  int energy_seen = 0;
  int potential_seen = 0;
  int potential_left = 0;
  int energy_cycle [ENERGY_DEPTH];
  bit ready_random = 1'b0;
  int ready_run = 0;
  bit ready_level = 1'b1;
  int ready_hold = 0;
  int hold_after_beats = -1;
  int hold_cycles = 0;
  bit ready_stalled = 1'b0;
  bit offered_last = 1'b0;
  logic [255:0] offered_data = '0;

  // rst_n passes two flops and the stretch register, so the reset cycles run from the fourth rising edge that sees
  // rst_n low until at least eight cycles later, or until three edges after rst_n rises. No beat may move in them.
  int rst_fall_cycle = 0;
  int rst_rise_cycle = -100;
  bit rst_sampled_low = 1'b0;
  // At power-up the engine's registers hold no defined value until the first reset window begins, so out_valid
  // offers no beat before then, whatever it shows.
  bit engine_defined = 1'b0;

  always @(negedge clk) begin
    int window_end;

    // compute reset watch
    if (rst_n !== 1'b1) begin
      if (!rst_sampled_low) rst_fall_cycle = int'(cycle);
      rst_sampled_low = 1'b1;
    end else begin
      if (rst_sampled_low) rst_rise_cycle = int'(cycle);
      rst_sampled_low = 1'b0;
    end
    window_end = rst_fall_cycle + 10;
    if (rst_rise_cycle >= rst_fall_cycle && rst_rise_cycle + 2 > window_end) window_end = rst_rise_cycle + 2;
    in_reset_window = int'(cycle) >= rst_fall_cycle + 3 && (rst_sampled_low || int'(cycle) <= window_end);
    if (in_reset_window) engine_defined = 1'b1;
    if (in_reset_window) begin
      if (in_ready !== 1'b0) fail($sformatf("in_ready is %b in a reset cycle", in_ready));
      if (out_valid !== 1'b0) fail($sformatf("out_valid is %b in a reset cycle", out_valid));
    end else if (int'(cycle) > rst_fall_cycle + 3) begin
      if ($isunknown({in_ready, out_valid})) fail($sformatf("in_ready %b, out_valid %b after reset", in_ready, out_valid));
    end

    // out_ready for the coming rising edge
    if (ready_stalled) begin
      out_ready = 1'b0;
    end else if (ready_hold > 0) begin
      out_ready = 1'b0;
      ready_hold--;
    end else if (ready_random) begin
      if (ready_run == 0) begin
        output_random = xorshift(output_random);
        ready_level = output_random[0] | output_random[1];
        if (ready_level) ready_run = 1 + int'(output_random[6:2]);
        else if (output_random[15:11] == 5'd0) ready_run = 100 + int'(output_random[24:16]);
        else ready_run = 1 + int'(output_random[9:7]);
      end
      out_ready = ready_level;
      ready_run--;
    end else begin
      out_ready = 1'b1;
    end

    // A beat offered and not taken stays until it moves, except across a compute reset.
    if (offered_last && !in_reset_window && rst_n === 1'b1) begin
      if (out_valid !== 1'b1) fail("out_valid dropped before the beat moved");
      else if (out_data !== offered_data) fail("out_data changed before the beat moved");
    end
    offered_last = out_valid === 1'b1 && out_ready !== 1'b1;
    offered_data = out_data;

    if (engine_defined && out_valid === 1'b1 && out_ready === 1'b1) begin
      take_beat(out_data);
      last_activity = cycle;
      if (hold_after_beats >= 0 && potential_seen == hold_after_beats) begin
        ready_hold = hold_cycles;
        hold_after_beats = -1;
      end
    end
  end

  function automatic void take_beat(input logic [255:0] beat);
    if (potential_left > 0) begin
      check_potential(beat);
      potential_seen++;
      potential_left--;
    end else if (beat[31:0] == 32'd1) begin
      check_energy(beat);
      if (energy_seen < ENERGY_DEPTH) energy_cycle[energy_seen] = int'(cycle);
      energy_seen++;
    end else if (beat[31:0] == 32'd2) begin
      check_potential(beat);
      potential_seen++;
      potential_left = 128;
    end else begin
      fail($sformatf("output beat with header word %h", beat[31:0]));
    end
  endfunction

  function automatic void check_energy(input logic [255:0] beat);
    logic [255:0] expected;
    if (check_mode == UNCHECKED) return;
    if (energy_seen >= energy_count) begin
      fail($sformatf("energy word beyond the case: batch %0d, E %h", beat[63:32], beat[95:64]));
      return;
    end
    expected = energy_beats[energy_seen];
    if (beat !== expected) begin
      fail($sformatf("energy word %0d: batch %0d E %h, expected batch %0d E %h (beat %h)",
                     energy_seen, beat[63:32], beat[95:64], expected[63:32], expected[95:64], beat));
    end
  endfunction

  function automatic void check_potential(input logic [255:0] beat);
    logic [255:0] expected;
    int packet;
    int offset;
    if (check_mode == UNCHECKED) return;
    if (potential_seen >= potential_count) begin
      fail($sformatf("potential beat beyond the case: %h", beat));
      return;
    end
    expected = potential_beats[potential_seen];
    if (beat === expected) return;
    packet = potential_seen / 129;
    offset = potential_seen % 129;
    if (offset == 0) begin
      fail($sformatf("potential header %0d: block %0d, expected block %0d (beat %h)", packet, beat[63:32], expected[63:32], beat));
      return;
    end
    for (int w = 0; w < 8; w++) begin
      if (beat[32 * w +: 32] !== expected[32 * w +: 32]) begin
        int element;
        element = 8 * (offset - 1) + w;
        fail($sformatf("potential block %0d: V'(%0d, %0d) is %h, expected %h",
                       packet, element / 32, element % 32, beat[32 * w +: 32], expected[32 * w +: 32]));
      end
    end
  endfunction

  // Cases under tb_selftest/ may come without expected outputs. Their outputs are then counted, not compared.
  task automatic expect_outputs(input int mode);
    check_mode = mode;
    if (mode == EXACT && energy_count + potential_count == 0 && batch_count + block_count > 0) begin
      if (case_name.substr(0, 10) == "tb_selftest") begin
        check_mode = UNCHECKED;
        $display("case %s has no expected outputs: they are counted, not compared", case_name);
      end else begin
        fail($sformatf("case %s has traffic but no expected outputs", case_name));
      end
    end
    energy_seen = 0;
    potential_seen = 0;
    potential_left = 0;
  endtask

  function automatic bit outputs_pending();
    if (check_mode == UNCHECKED) return energy_seen < batch_count || potential_seen < 129 * block_count;
    return energy_seen < energy_count || potential_seen < potential_count;
  endfunction

  // All expected outputs, then a quiet stretch in which nothing more may come
  task automatic wait_for_outputs();
    int energy_target;
    int potential_target;
    energy_target = check_mode == UNCHECKED ? batch_count : energy_count;
    potential_target = check_mode == UNCHECKED ? 129 * block_count : potential_count;
    while (energy_seen < energy_target || potential_seen < potential_target) @(negedge clk);
    wait_clk(2000);
    if (potential_left != 0) fail("a potential block stopped short of 129 beats");
    if (energy_seen != energy_target || potential_seen != potential_target) begin
      fail($sformatf("%0d energy words and %0d potential beats, expected %0d and %0d",
                     energy_seen, potential_seen, energy_target, potential_target));
    end
    if (!stream_busy && in_ready !== 1'b1) fail("in_ready is low with the engine idle");
  endtask

  // Bus watch, a moment after each falling edge so that the bench's own drives are in place
  bit bus_data_phase = 1'b0;
  bit bus_error_first = 1'b0;
  int hresetn_low_edges = 0;

  always @(negedge hclk) begin
    #(0.05);
    if (hresetn !== 1'b1) begin
      if (hresetn_low_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b, hresp %b while hresetn is low", hreadyout, hresp));
      end
      hresetn_low_edges++;
      bus_data_phase = 1'b0;
      bus_error_first = 1'b0;
    end else begin
      hresetn_low_edges = 0;
      if ($isunknown({hreadyout, hresp})) begin
        fail($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
      end else begin
        if (bus_error_first && !(hreadyout && hresp)) fail("the second cycle of an ERROR response is missing");
        if (!bus_data_phase && !(hreadyout && !hresp)) fail("the slave is not ready and OKAY with no transfer");
        bus_error_first = bus_data_phase && !hreadyout && hresp;
        if (hreadyout) bus_data_phase = hsel === 1'b1 && htrans[1] === 1'b1;
      end
    end
  end

  // Watchdog
  int unsigned watchdog_limit = 3000000;
  int unsigned stall_limit = 60000;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_run();
    end
    if (cycle - last_activity > stall_limit) begin
      fail($sformatf("watchdog: no beat or bus transfer for %0d cycles (energy words %0d of %0d, potential beats %0d of %0d, input beats %0d)",
                     stall_limit, energy_seen, energy_count, potential_seen, potential_count, beats_accepted));
      finish_run();
    end
    if (errors >= 20) finish_run();
  end

  // Start-up and common steps

  // rst_n changes early in a clk cycle, so the reset watch sees it at the falling edge before the design does.
  task automatic set_rst_n(input logic level);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = level;
  endtask

  // Both resets from time 0. hresetn is released after an hclk edge, rst_n between two clk edges.
  task automatic start_engine();
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    hsel = 1'b0;
    haddr = 16'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = 32'h0;
    wait_hclk(4);
    hresetn = 1'b1;
    wait_clk(20);
    set_rst_n(1'b1);
    wait_clk(16);
    if (in_ready !== 1'b1) fail("in_ready does not rise after the reset");
    wait_hclk(4);
  endtask

  task automatic write_threshold(input logic [31:0] value);
    write_okay(THRESHOLD, value);
    read_expect(THRESHOLD, value, "THRESHOLD read-back");
  endtask

  task automatic write_bands(input logic [31:0] density, input logic [31:0] gradient);
    write_okay(DENSITY_BANDS, density);
    read_expect(DENSITY_BANDS, density & BAND_FIELDS, "KERNEL_DENSITY_BANDS read-back");
    write_okay(GRADIENT_BANDS, gradient);
    read_expect(GRADIENT_BANDS, gradient & BAND_FIELDS, "KERNEL_GRADIENT_BANDS read-back");
  endtask

  task automatic write_case_settings();
    write_threshold(case_threshold);
    write_bands(case_density_bands, case_gradient_bands);
  endtask

  task automatic check_settings(input logic [31:0] threshold, input logic [31:0] density, input logic [31:0] gradient,
                                input string what);
    read_expect(THRESHOLD, threshold, {"THRESHOLD ", what});
    read_expect(DENSITY_BANDS, density & BAND_FIELDS, {"KERNEL_DENSITY_BANDS ", what});
    read_expect(GRADIENT_BANDS, gradient & BAND_FIELDS, {"KERNEL_GRADIENT_BANDS ", what});
  endtask

  function automatic bit case_settings_at_reset();
    return case_threshold == THRESHOLD_RESET && (case_density_bands & BAND_FIELDS) == DENSITY_BANDS_RESET
           && (case_gradient_bands & BAND_FIELDS) == GRADIENT_BANDS_RESET;
  endfunction

  task automatic check_status_idle(input int points);
    logic [31:0] data;
    read_okay(STATUS, data);
    if (data[1:0] !== 2'b00 || data[31:16] !== 16'(points)) begin
      fail($sformatf("STATUS %h at the end, expected %0d points accepted and nothing in flight or pending", data, points));
    end
  endtask

  // Table, threshold and band words of the loaded case, then its stream, with every output checked
  task automatic run_case(input string name);
    read_case(name);
    load_table();
    write_case_settings();
    expect_outputs(EXACT);
    start_stream();
    wait_for_outputs();
    check_status_idle(16 * batch_count);
  endtask

  function automatic string plusarg_string(input string name, input string fallback);
    string value;
    if ($value$plusargs({name, "=%s"}, value)) return value;
    return fallback;
  endfunction

  // Tests

  task automatic test_workload();
    int first;
    int last;
    real per_point;
    check_capability();
    $display("FIGURE lanes %0d", lanes);
    run_case(plusarg_string("case", "workload"));
    if (energy_seen < 2) begin
      fail("the workload needs at least two batches");
      return;
    end
    first = energy_cycle[0];
    last = energy_cycle[energy_seen - 1];
    per_point = real'(last - first) / (16.0 * real'(energy_seen - 1));
    $display("workload: %0d cycles from the first energy word to the last, %0d batches", last - first, energy_seen);
    $display("FIGURE cycles_per_point %0.3f", per_point);
  endtask

  task automatic test_small();
    check_capability();
    run_case(plusarg_string("case", "small"));
    for (int b = 0; b < batch_count && b < energy_seen; b++) begin
      int latency;
      latency = energy_cycle[b] - batch_accept_cycle[b];
      if (b == 0) begin
        $display("block %0d (N = %0d): %0d cycles from batch header to energy word, %0.2f per point",
                 batch_block[b], batch_functions[b], latency, real'(latency) / 16.0);
      end else begin
        int interval;
        interval = energy_cycle[b] - energy_cycle[b - 1];
        $display("block %0d (N = %0d): %0d cycles from batch header to energy word, %0.2f per point; %0d cycles after the previous energy word, %0.2f per point",
                 batch_block[b], batch_functions[b], latency, real'(latency) / 16.0, interval, real'(interval) / 16.0);
      end
    end
  endtask

  task automatic test_mixed();
    input_gaps = 1'b1;
    ready_random = 1'b1;
    run_case(plusarg_string("case", "mixed"));
  endtask

  task automatic test_boundary();
    hold_after_beats = 17;
    hold_cycles = 1000;
    run_case(plusarg_string("case", "boundary"));
    if (hold_after_beats >= 0) fail("no potential readout to hold");
  endtask

  task automatic test_threshold();
    run_case(plusarg_string("case", "threshold"));
  endtask

  // Any case of tests/cases, with its own threshold and band words
  task automatic test_case();
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      fail("test case needs +case=NAME");
      return;
    end
    run_case(name);
  endtask

  function automatic bit store_in_use();
    int block;
    if (energy_seen == 0 || energy_seen > BATCH_DEPTH) return 1'b0;
    block = batch_block[energy_seen - 1];
    return block < block_count && block < BATCH_DEPTH && block_end_beat[block] >= beats_accepted;
  endfunction

  // Bus accesses during a compute reset, logged for checking afterwards
  localparam int LOG_DEPTH = 512;
  bit background_run = 1'b0;
  bit background_busy = 1'b0;
  int log_count = 0;
  logic [15:0] log_address [LOG_DEPTH];
  bit log_write [LOG_DEPTH];
  real log_start [LOG_DEPTH];
  real log_end [LOG_DEPTH];
  int log_status [LOG_DEPTH];
  int log_waits [LOG_DEPTH];
  logic [31:0] log_data [LOG_DEPTH];
  real reset_fall_time = 0.0;
  real reset_rise_time = 0.0;

  task automatic background_traffic();
    int step;
    background_busy = 1'b1;
    step = 0;
    while (background_run) begin
      logic [15:0] address;
      bit write;
      int status;
      int waits;
      logic [31:0] data;
      case (step % 6)
        0: address = THRESHOLD;
        1: address = STATUS;
        2: address = CAPABILITY;
        3: address = DENSITY_BANDS;
        4: address = GRADIENT_BANDS;
        default: address = table_address(SPARE_ROW, 0);
      endcase
      // Threshold and band writes go out only inside the reset, where they must have no effect
      write = step % 8 == 4 && rst_n === 1'b0;
      if (write) begin
        case ((step / 8) % 3)
          0: address = THRESHOLD;
          1: address = DENSITY_BANDS;
          default: address = GRADIENT_BANDS;
        endcase
      end
      ahb_transfer(write, address, WORD, 32'h3F80_0000, status, data, waits);
      if (log_count < LOG_DEPTH) begin
        log_address[log_count] = address;
        log_write[log_count] = write;
        log_start[log_count] = bus_address_time;
        log_end[log_count] = bus_end_time;
        log_status[log_count] = status;
        log_waits[log_count] = waits;
        log_data[log_count] = data;
        log_count++;
      end
      step++;
      wait_hclk(1);
    end
    background_busy = 1'b0;
  endtask

  // The hclk half sees the reset within four clk and four hclk cycles of rst_n falling, and keeps answering ERROR
  // until two hclk cycles after the stretched reset ends, so accesses inside these bounds have a known outcome.
  task automatic check_background_log();
    real sure_error_from;
    real sure_okay_from;
    int errors_seen;
    sure_error_from = reset_fall_time + 4.0 * clk_period + 4.0 * HCLK_PERIOD;
    sure_okay_from = reset_rise_time + 4.0 * clk_period + 6.0 * HCLK_PERIOD;
    errors_seen = 0;
    for (int k = 0; k < log_count; k++) begin
      string what;
      what = $sformatf("%s of %h starting at %0.3f ns", access_name(log_write[k]), log_address[k], log_start[k]);
      if (log_status[k] == HUNG) fail({what, " hangs"});
      if (log_address[k] == CAPABILITY) begin
        if (log_status[k] != OKAY || log_waits[k] != 0) fail({what, ": CAPABILITY must answer at once throughout"});
      end else if (log_start[k] >= sure_error_from && log_start[k] <= reset_rise_time) begin
        if (log_status[k] != ERROR) fail({what, ": compute register access in reset did not end with ERROR"});
        else if (log_waits[k] != 0) fail({what, $sformatf(": ERROR in reset came after %0d wait states", log_waits[k])});
        errors_seen++;
      end else if (log_start[k] < sure_error_from && log_end[k] > sure_error_from + 2.0 * HCLK_PERIOD && log_start[k] <= reset_rise_time) begin
        if (log_status[k] != ERROR) fail({what, $sformatf(": transfer waiting when the reset arrived ended with %s at %0.3f ns", status_name(log_status[k]), log_end[k])});
      end else if (log_start[k] >= sure_okay_from && log_address[k] != table_address(SPARE_ROW, 0)) begin
        if (log_status[k] != OKAY) fail({what, ": access after the reset did not end OKAY"});
      end
    end
    if (errors_seen == 0) fail("no bus access fell inside the compute reset");
    $display("reset_compute: %0d bus accesses logged, %0d inside the reset", log_count, errors_seen);
  endtask

  task automatic test_reset_compute();
    string cut_case;
    string fresh_case;
    logic [31:0] after_threshold;
    logic [31:0] after_density_bands;
    logic [31:0] after_gradient_bands;
    bit after_at_reset;
    int after_points;
    int edges;
    logic [31:0] data;

    cut_case = plusarg_string("case", "reset_before");
    fresh_case = plusarg_string("after", "reset_after");

    // Both tables before any traffic, because the first beat after the reset leaves no time to load one
    read_case(fresh_case);
    load_table();
    after_threshold = case_threshold;
    after_density_bands = case_density_bands;
    after_gradient_bands = case_gradient_bands;
    after_at_reset = case_settings_at_reset();
    read_case(cut_case);
    load_table();
    write_case_settings();
    learn_table_row(SPARE_ROW);

    expect_outputs((energy_count + potential_count > 0) ? PREFIX : UNCHECKED);
    start_stream();
    background_run = 1'b1;
    background_busy = 1'b1;
    fork
      background_traffic();
    join_none

    // Mid-traffic, with in_valid and out_ready high, and with the potential store holding updates: an energy word
    // has come out for a block whose end marker the engine has not yet taken.
    while (stream_busy && !(beats_accepted >= stream_count / 3 && store_in_use())) @(negedge clk);
    if (!stream_busy) fail("reset_compute: the traffic ended before the store held updates");
    wait_clk(40);
    log_count = 0;
    set_rst_n(1'b0);
    reset_fall_time = $realtime;
    if (!stream_busy || in_valid !== 1'b1 || out_ready !== 1'b1) fail("reset_compute: the stream had ended or paused before the reset");
    if (out_valid === 1'b1) $display("reset_compute: an output beat was offered when rst_n fell");
    $display("reset_compute: rst_n asserted after %0d input beats, %0d energy words and %0d potential beats of %s",
             beats_accepted, energy_seen, potential_seen, cut_case);

    wait_clk(30);
    stream_stop = 1'b1;
    while (stream_busy) @(negedge clk);
    stream_stop = 1'b0;

    // The next case's first beat is offered through the rest of the reset, with in_valid still high.
    read_case(fresh_case);
    after_points = 16 * batch_count;
    expect_outputs(EXACT);
    batch_gate = after_at_reset;
    start_stream();
    wait_clk(30);
    set_rst_n(1'b1);
    reset_rise_time = $realtime;
    edges = 0;
    while (in_ready !== 1'b1 && edges < 40) begin
      @(negedge clk);
      edges++;
    end
    $display("reset_compute: in_ready returns %0d edges after rst_n rises", edges);
    if (edges > 16) fail("in_ready does not return after the reset");

    wait_hclk(30);
    background_run = 1'b0;
    while (background_busy) @(negedge hclk);
    check_background_log();

    read_retry(THRESHOLD, data);
    if (data !== THRESHOLD_RESET) fail($sformatf("THRESHOLD is %h after the compute reset", data));
    read_expect(DENSITY_BANDS, DENSITY_BANDS_RESET, "KERNEL_DENSITY_BANDS after the compute reset");
    read_expect(GRADIENT_BANDS, GRADIENT_BANDS_RESET, "KERNEL_GRADIENT_BANDS after the compute reset");
    read_okay(STATUS, data);
    if (int'(data[31:16]) > 16 * batches_accepted) fail($sformatf("STATUS %h after the reset counts points from before it", data));
    if (!batch_gate) begin
      write_threshold(after_threshold);
      write_bands(after_density_bands, after_gradient_bands);
      batch_gate = 1'b1;
    end

    wait_for_outputs();
    check_status_idle(after_points);
    check_table_row(SPARE_ROW, "spare table row after writes in reset");
  endtask

  // hresetn asserted in the data phase of the transfer that starts now
  task automatic bus_reset_during(input bit write, input logic [15:0] address, input logic [31:0] data, input int delay);
    int status;
    int waits;
    logic [31:0] read_data;
    int start_edges;
    start_edges = bus_address_edges;
    fork
      ahb_transfer(write, address, WORD, data, status, read_data, waits);
      begin
        wait (bus_address_edges != start_edges);
        wait_hclk(delay);
        if (hreadyout === 1'b1) fail($sformatf("transfer to %h was not waiting when hresetn fell", address));
        hresetn = 1'b0;
      end
    join
    if (status != ABANDONED) fail($sformatf("transfer to %h ended with %s before hresetn", address, status_name(status)));
    wait_hclk(3);
  endtask

  // Release after an hclk edge with the address phase of a read in the same cycle. Reads are taken with points in
  // flight too, where a write would end with ERROR.
  task automatic release_bus_with_read(input logic [15:0] address, input logic [31:0] expected);
    int status;
    int waits;
    logic [31:0] data;
    hresetn = 1'b1;
    ahb_transfer_now(1'b0, address, WORD, 32'h0, status, data, waits);
    if (status != OKAY) fail($sformatf("read of %h in the first cycle after hresetn ended with %s", address, status_name(status)));
    else if (data !== expected) fail($sformatf("read of %h in the first cycle after hresetn gives %h, expected %h", address, data, expected));
  endtask

  // Release after an hclk edge with the address phase of a write in the same cycle, then read it back
  task automatic release_bus_with_write(input logic [31:0] value);
    int status;
    int waits;
    logic [31:0] unused;
    hresetn = 1'b1;
    ahb_transfer_now(1'b1, THRESHOLD, WORD, value, status, unused, waits);
    if (status != OKAY) fail($sformatf("write in the first cycle after hresetn ended with %s", status_name(status)));
    read_expect(THRESHOLD, value, "THRESHOLD written in the first cycle after hresetn");
  endtask

  task automatic test_reset_bus();
    int row;
    logic [31:0] old_value;
    logic [31:0] value;

    read_case(plusarg_string("case", "mixed"));
    load_table();
    write_case_settings();
    row = row_count > 0 ? int'(table_rows[0][135:128]) : SPARE_ROW;
    if (!table_known[row]) learn_table_row(row);
    old_value = table_image[row][31:0];

    // Density and shells stream while the batches are held back, so the table can still be written.
    expect_outputs(EXACT);
    batch_gate = 1'b0;
    start_stream();

    bus_reset_during(1'b1, table_address(row, 0), ~old_value, 2);
    release_bus_with_write(32'h3E80_0000);
    read_okay(table_address(row, 0), value);
    if (value !== old_value && value !== ~old_value) fail($sformatf("table word cut by hresetn reads %h", value));
    write_table_word(row, 0, old_value);
    check_table_row(row, "table row after hresetn");
    write_threshold(case_threshold);
    batch_gate = 1'b1;

    // Again with points in flight, during a read and during a write. The write repeats the value held, which is
    // kept whether the write is carried out or refused.
    while (energy_seen == 0 && energy_count > 0) @(negedge clk);
    bus_reset_during(1'b0, STATUS, 32'h0, 2);
    release_bus_with_read(THRESHOLD, case_threshold);
    bus_reset_during(1'b1, THRESHOLD, case_threshold, 1);
    release_bus_with_read(GRADIENT_BANDS, case_gradient_bands & BAND_FIELDS);
    read_okay(STATUS, value);

    wait_for_outputs();
    check_status_idle(16 * batch_count);
    check_settings(case_threshold, case_density_bands, case_gradient_bands, "at the end");
  endtask

  function automatic bit all_placed(input int counts [5]);
    foreach (counts[k]) begin
      if (counts[k] == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] scratch;
    logic [31:0] capability;
    logic [31:0] band_patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'hFF80_FC00, 32'h007F_03FF};
    int row;
    int attempts;

    check_capability();
    capability = 32'(lanes) | CLAMP_FLAGS;
    check_settings(THRESHOLD_RESET, DENSITY_BANDS_RESET, GRADIENT_BANDS_RESET, "after reset");
    wait_clk(200);
    read_expect(STATUS, 32'h0, "STATUS after reset");

    // Band registers keep their count, shift and base fields, and each its own
    foreach (band_patterns[k]) begin
      write_okay(DENSITY_BANDS, band_patterns[k]);
      write_okay(GRADIENT_BANDS, ~band_patterns[k]);
      read_expect(DENSITY_BANDS, band_patterns[k] & BAND_FIELDS, "KERNEL_DENSITY_BANDS pattern");
      read_expect(GRADIENT_BANDS, ~band_patterns[k] & BAND_FIELDS, "KERNEL_GRADIENT_BANDS pattern");
    end
    read_expect(THRESHOLD, THRESHOLD_RESET, "THRESHOLD after band writes");
    ahb_pair(1'b1, DENSITY_BANDS, 32'h0012_0134, 1'b0, DENSITY_BANDS, 32'h0, scratch, data);
    if (data !== 32'h0012_0134) fail($sformatf("KERNEL_DENSITY_BANDS read right behind its write gives %h", data));
    ahb_pair(1'b1, GRADIENT_BANDS, 32'h0056_0278, 1'b0, DENSITY_BANDS, 32'h0, scratch, data);
    if (data !== 32'h0012_0134) fail($sformatf("KERNEL_DENSITY_BANDS read right behind a gradient band write gives %h", data));
    read_expect(GRADIENT_BANDS, 32'h0056_0278, "KERNEL_GRADIENT_BANDS after a pipelined write");

    // Table load and read-back
    read_case(plusarg_string("case", "ahb"));
    load_table();
    for (int r = 0; r < 256; r++) begin
      if (table_known[r]) check_table_row(r, "table read-back");
    end

    // Word writes keep the other words of the row
    for (int w = 0; w < 4; w++) write_table_word(SPARE_ROW, w, 32'h1111_1111 * (w + 1));
    write_table_word(SPARE_ROW, 2, 32'hC0DE_0002);
    write_table_word(SPARE_ROW_2, 3, 32'h5A5A_0003);
    learn_table_row(SPARE_ROW_2);
    check_table_row(SPARE_ROW, "table row after a word write");
    write_table_word(SPARE_ROW_2, 1, 32'hA5A5_0001);
    check_table_row(SPARE_ROW_2, "table row after a word write");

    // Threshold, and two transfers back to back
    write_threshold(32'h1234_5678);
    ahb_pair(1'b1, THRESHOLD, case_threshold, 1'b0, THRESHOLD, 32'h0, scratch, data);
    if (data !== case_threshold) fail($sformatf("THRESHOLD read right behind its write gives %h", data));
    write_bands(case_density_bands, case_gradient_bands);
    ahb_pair(1'b1, table_address(SPARE_ROW, 1), 32'h0BAD_F00D, 1'b0, CAPABILITY, 32'h0, scratch, data);
    if (data !== capability) fail($sformatf("CAPABILITY read behind a table write gives %h", data));
    table_image[SPARE_ROW][63:32] = 32'h0BAD_F00D;
    ahb_pair(1'b0, CAPABILITY, 32'h0, 1'b0, table_address(SPARE_ROW, 1), 32'h0, scratch, data);
    if (data !== 32'h0BAD_F00D) fail($sformatf("table read behind a CAPABILITY read gives %h", data));

    // Rows that a decoder which ignores address bits could reach
    foreach (table_known[r]) begin
      if ((r == 0 || r == 1 || r == 255) && !table_known[r]) learn_table_row(r);
    end

    // Sizes other than a word
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      expect_error(1'b0, CAPABILITY, 3'(s), "size");
      expect_error(1'b0, THRESHOLD, 3'(s), "size");
      expect_error(1'b0, STATUS, 3'(s), "size");
      expect_error(1'b0, DENSITY_BANDS, 3'(s), "size");
      expect_error(1'b0, GRADIENT_BANDS, 3'(s), "size");
      expect_error(1'b0, table_address(SPARE_ROW, 1), 3'(s), "size");
      expect_error(1'b1, THRESHOLD, 3'(s), "size");
      expect_error(1'b1, DENSITY_BANDS, 3'(s), "size");
      expect_error(1'b1, GRADIENT_BANDS, 3'(s), "size");
      expect_error(1'b1, table_address(SPARE_ROW, 1), 3'(s), "size");
    end
    expect_error(1'b1, THRESHOLD + 16'd1, 3'd0, "byte");
    expect_error(1'b1, THRESHOLD + 16'd2, 3'd1, "halfword");
    expect_error(1'b0, THRESHOLD + 16'd3, 3'd0, "byte");
    expect_error(1'b1, DENSITY_BANDS + 16'd2, 3'd1, "halfword");
    expect_error(1'b1, GRADIENT_BANDS + 16'd1, 3'd0, "byte");

    // Addresses outside the map
    foreach (unmapped[k]) begin
      expect_error(1'b0, unmapped[k], WORD, "unmapped address");
      expect_error(1'b1, unmapped[k], WORD, "unmapped address");
    end

    // Read-only registers
    expect_error(1'b1, CAPABILITY, WORD, "read-only register");
    expect_error(1'b1, STATUS, WORD, "read-only register");

    // None of these may have changed anything
    read_expect(CAPABILITY, capability, "CAPABILITY after ERROR cases");
    check_settings(case_threshold, case_density_bands, case_gradient_bands, "after ERROR cases");
    read_expect(STATUS, 32'h0, "STATUS after ERROR cases");
    for (int r = 0; r < 256; r++) begin
      if (table_known[r]) check_table_row(r, "table after ERROR cases");
    end

    // Kernel table accesses, and threshold and band writes, while points are in flight. An access counts when
    // STATUS shows the same accepted count with points in flight before and after it, because the same points were
    // then in flight throughout, and it must end with ERROR. Batches after the first are held back while the
    // accesses go on, so that a register write which lands once the points have left reaches no point: it is put
    // back before the next batch goes in.
    row = row_count > 0 ? int'(table_rows[0][135:128]) : SPARE_ROW;
    expect_outputs(EXACT);
    hold_after_beats = 17;
    hold_cycles = 400;
    start_stream();
    while (stream_busy && batches_accepted == 0) @(negedge clk);
    batch_gate = 1'b0;
    begin
      int bracketed [5];
      int kind;
      logic [15:0] register_address [3];
      logic [31:0] register_value [3];

      register_address = '{THRESHOLD, DENSITY_BANDS, GRADIENT_BANDS};
      register_value = '{case_threshold, case_density_bands & BAND_FIELDS, case_gradient_bands & BAND_FIELDS};
      foreach (bracketed[k]) bracketed[k] = 0;
      attempts = 0;
      kind = 0;
      while (!all_placed(bracketed) && attempts < 400 && (stream_busy || outputs_pending())) begin
        logic [31:0] first_status;
        logic [31:0] second_status;
        logic [31:0] value;
        int status;
        attempts++;

        // No batch may be half-way in: the stream waits at the gate or has ended, and the engine has counted it.
        while (stream_busy && !stream_at_gate) @(negedge clk);
        read_okay(STATUS, first_status);
        if (int'(first_status[31:16]) != 16 * batches_accepted) continue;

        // With nothing in flight, the next batch goes in.
        if (first_status[0] !== 1'b1) begin
          if (!stream_busy) break;
          batch_gate = 1'b1;
          while (stream_at_gate) @(negedge clk);
          batch_gate = 1'b0;
          continue;
        end

        case (kind)
          0: bus_read(table_address(row, 0), data, status);
          1: bus_write(table_address(SPARE_ROW, 0), 32'hF00D_0000 + 32'(attempts), status);
          default: begin
            value = register_value[kind - 2] ^ (kind == 2 ? 32'h0000_0100 : 32'h0001_0001);
            bus_write(register_address[kind - 2], value, status);
          end
        endcase
        read_okay(STATUS, second_status);
        if (status == OKAY && kind == 1) table_image[SPARE_ROW][31:0] = 32'hF00D_0000 + 32'(attempts);

        // A register write that landed is put back at once; no batch can start before that.
        if (kind >= 2) begin
          read_okay(register_address[kind - 2], value);
          if (status == OKAY) write_okay(register_address[kind - 2], register_value[kind - 2]);
          else if (value !== register_value[kind - 2]) begin
            fail($sformatf("%h reads %h after a refused write, expected %h", register_address[kind - 2], value,
                           register_value[kind - 2]));
          end
        end

        if (second_status[0] === 1'b1 && second_status[31:16] === first_status[31:16]) begin
          if (status != ERROR) begin
            fail($sformatf("%s of %s with points in flight (STATUS %h) ended with %s",
                           kind == 0 ? "read" : "write", kind < 2 ? "the table" : "a register", first_status,
                           status_name(status)));
          end
          bracketed[kind]++;
          kind = (kind + 1) % 5;
        end
      end
      batch_gate = 1'b1;
      $display("ahb: accesses with points in flight: %0d table reads, %0d table writes, %0d THRESHOLD, %0d KERNEL_DENSITY_BANDS and %0d KERNEL_GRADIENT_BANDS writes, in %0d attempts",
               bracketed[0], bracketed[1], bracketed[2], bracketed[3], bracketed[4], attempts);
      if (!all_placed(bracketed)) fail("not every access kind could be placed while points were in flight");
    end

    // Readout pending while out_ready is held low inside a readout
    while (hold_after_beats >= 0 && potential_count > 0) @(negedge clk);
    if (potential_count > 0) begin
      wait_clk(20);
      read_okay(STATUS, data);
      if (data[1] !== 1'b1) fail($sformatf("STATUS %h during a stalled readout", data));
    end

    wait_for_outputs();
    check_status_idle(16 * batch_count);
    check_table_row(row, "table row after accesses in flight");
    check_table_row(SPARE_ROW, "spare row after writes in flight");
    check_settings(case_threshold, case_density_bands, case_gradient_bands, "at the end");
  endtask

  // Short rst_n pulses while a transfer waits on the compute half, at several points of its wait
  task automatic test_reset_pulse();
    int errors_seen;
    int delays [9] = '{0, 1, 2, 3, 4, 5, 6, 8, 10};
    logic [31:0] data;

    errors_seen = 0;
    foreach (delays[k]) begin
      int status;
      int waits;
      bit write;
      int start_edges;
      real pulse_time;
      real end_time;

      write = k % 2 == 1;
      write_threshold(32'h3F80_0000);
      write_bands(32'h0001_0000 + 32'(k), 32'h0002_0100 + 32'(k));
      start_edges = bus_address_edges;
      pulse_time = 0.0;
      fork
        ahb_transfer(write, write ? THRESHOLD : STATUS, WORD, 32'h4000_0000, status, data, waits);
        begin
          wait (bus_address_edges != start_edges);
          wait_hclk(delays[k]);
          @(posedge clk);
          #(clk_period * 0.3);
          rst_n = 1'b0;
          pulse_time = $realtime;
          #(clk_period * 3.0);
          rst_n = 1'b1;
        end
      join
      end_time = bus_end_time;
      $display("reset_pulse: pulse %0d hclk cycles into the wait, %s of %h ended with %s after %0d wait states",
               delays[k], access_name(write), write ? THRESHOLD : STATUS, status_name(status), waits);
      if (status == HUNG) fail("transfer hangs after a short rst_n pulse");
      if (status == ERROR && pulse_time < end_time) errors_seen++;
      if (status == OKAY && end_time > pulse_time + 4.0 * clk_period + 4.0 * HCLK_PERIOD) begin
        fail("transfer ended OKAY after the hclk half must have seen the compute reset");
      end
      wait_clk(20);
      read_retry(THRESHOLD, data);
      if (data !== THRESHOLD_RESET) fail($sformatf("THRESHOLD is %h after a short rst_n pulse", data));
      read_expect(DENSITY_BANDS, DENSITY_BANDS_RESET, "KERNEL_DENSITY_BANDS after a short rst_n pulse");
      read_expect(GRADIENT_BANDS, GRADIENT_BANDS_RESET, "KERNEL_GRADIENT_BANDS after a short rst_n pulse");
    end
    if (errors_seen == 0) fail("no waiting transfer met a short rst_n pulse");

    // The engine still works: end markers alone give blocks of zeros from block 0
    run_case(plusarg_string("case", "tb_selftest/end_only"));
  endtask

  // Point counter wrap
  // Blocks without shells run 16,640 points, past bit 14 of every point counter, with their all-zero outputs
  // checked, and a model case then runs with its batch and block numbers moved on by those blocks.
  localparam int WRAP_BATCHES = 520;
  localparam int WRAP_BLOCKS = 2;

  task automatic empty_blocks(input int batch_base, input int block_base);
    case_name = "empty blocks";
    stream_count = 0;
    stream_beats[stream_count++] = 256'h2;
    for (int b = 0; b < WRAP_BATCHES; b++) begin
      stream_beats[stream_count++] = 256'h3;
      for (int k = 0; k < 8; k++) stream_beats[stream_count++] = '0;
      energy_beats[b] = {160'd0, 32'd0, 16'd0, 16'(batch_base + b), 32'd1};
    end
    stream_beats[stream_count++] = 256'h4;
    energy_count = WRAP_BATCHES;
    potential_count = 129;
    potential_beats[0] = {192'd0, 16'd0, 16'(block_base), 32'd2};
    for (int k = 1; k < 129; k++) potential_beats[k] = '0;
    parse_stream();
    expect_outputs(EXACT);
    start_stream();
    wait_for_outputs();
  endtask

  task automatic test_wrap();
    string name;
    int batch_base;
    int block_base;
    name = plusarg_string("case", "boundary");
    read_case(name);
    load_table();
    write_threshold(case_threshold);
    for (int k = 0; k < WRAP_BLOCKS; k++) begin
      empty_blocks(k * WRAP_BATCHES, k);
    end
    batch_base = WRAP_BLOCKS * WRAP_BATCHES;
    block_base = WRAP_BLOCKS;
    $display("wrap: %0d points in %0d blocks without shells, done at clk cycle %0d", 16 * batch_base, block_base, cycle);

    read_case(name);
    for (int e = 0; e < energy_count; e++) energy_beats[e][63:32] += 32'(batch_base);
    for (int b = 0; b < potential_count; b += 129) potential_beats[b][63:32] += 32'(block_base);
    expect_outputs(EXACT);
    start_stream();
    wait_for_outputs();
    check_status_idle(16 * (batch_base + batch_count));
  endtask

  // The band cases one after another, each with its own table, threshold and band words. Each case's table is
  // loaded over the last one's. Batch and block numbers run on from case to case, because no reset comes between
  // them.
  localparam int BAND_CASES = 5;

  task automatic test_bands();
    int batch_base;
    int block_base;
    batch_base = 0;
    block_base = 0;
    for (int k = 0; k < BAND_CASES; k++) begin
      read_case($sformatf("bands_%0d", k));
      foreach (table_known[r]) table_known[r] = 1'b0;
      load_table();
      write_case_settings();
      for (int e = 0; e < energy_count; e++) energy_beats[e][63:32] += 32'(batch_base);
      for (int b = 0; b < potential_count; b += 129) potential_beats[b][63:32] += 32'(block_base);
      expect_outputs(EXACT);
      start_stream();
      wait_for_outputs();
      batch_base += batch_count;
      block_base += block_count;
      check_status_idle(16 * batch_base);
    end
  endtask

  // Clamp flags
  // The parts run one after another with no reset between them, each with its own table rows, threshold and band
  // words, so the band registers are rewritten between batches of one block. Their files carry the batch and block
  // numbers that the engine counts from the reset.
  localparam int CLAMP_PARTS = 5;

  int clamp_points = 0;

  task automatic run_clamp_part(input string name);
    read_case(name);
    load_table();
    write_case_settings();
    expect_outputs(EXACT);
    start_stream();

    // A late or extra output would meet the next part's expected ones, so the parts go without a quiet stretch.
    while (outputs_pending()) @(negedge clk);
    clamp_points += 16 * batch_count;
    check_status_idle(clamp_points);
  endtask

  task automatic test_clamp();
    int interval;
    int released;

    check_capability();
    reuse_rows = 1'b1;
    for (int k = 0; k < CLAMP_PARTS; k++) begin
      run_clamp_part($sformatf("clamp_%0d", k));
      if (k == 0) interval = energy_cycle[energy_seen - 1] - energy_cycle[energy_seen - 2];
    end
    $display("clamp: %0d cycles from one energy word to the next", interval);

    // out_ready is held low from the start for five batch times. Four energy words then wait in the output queue and
    // the fifth in the kernel, while the next batch's first point runs. Once out_ready rises, all five must leave at
    // once. The readout that follows is held as well, after 17 of its beats.
    read_case("clamp_queue");
    load_table();
    write_case_settings();
    expect_outputs(EXACT);
    hold_after_beats = 17;
    hold_cycles = 1000;
    ready_stalled = 1'b1;
    start_stream();
    wait_clk(5 * interval);
    ready_stalled = 1'b0;
    released = int'(cycle);
    while (energy_seen < 5 && int'(cycle) < released + 1000) @(negedge clk);
    if (energy_seen < 5 || energy_cycle[4] - released > 12) begin
      fail($sformatf("%0d energy words came within 12 cycles of the stall's end, expected five waiting", energy_seen));
    end
    wait_for_outputs();
    if (hold_after_beats >= 0) fail("no potential readout to hold");
    clamp_points += 16 * batch_count;
    check_status_idle(clamp_points);

    // A bus reset in the middle of the first batch leaves its flag alone, and a compute reset in the middle of the
    // second clears the flags of the batch cut, so the next batch after it carries none. The next case's table goes
    // in first, because the first beat after the reset leaves no time to load one.
    read_case("clamp_fresh");
    load_table();
    read_case("clamp_cut");
    load_table();
    write_case_settings();
    expect_outputs(PREFIX);
    start_stream();
    while (batches_accepted == 0) @(negedge clk);
    wait_clk(interval / 2);
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(4);
    hresetn = 1'b1;
    while (energy_seen == 0) @(negedge clk);
    wait_clk(interval / 2);
    if (energy_seen != 1) fail($sformatf("%0d energy words of the cut case before the compute reset, expected 1", energy_seen));
    set_rst_n(1'b0);
    wait_clk(30);
    while (stream_busy) @(negedge clk);

    read_case("clamp_fresh");
    expect_outputs(EXACT);
    set_rst_n(1'b1);
    wait_clk(16);
    if (in_ready !== 1'b1) fail("in_ready does not return after the compute reset");
    start_stream();
    wait_for_outputs();
    check_status_idle(16 * batch_count);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("lanes=%d", expected_lanes));
    if ($value$plusargs("seed=%d", seed)) begin
      input_random = xorshift(32'h1234_5679 ^ (32'(seed) * 32'h9E37_79B9));
      output_random = xorshift(32'h8765_4321 ^ (32'(seed) * 32'h85EB_CA6B));
    end
    foreach (table_known[r]) table_known[r] = 1'b0;
    $display("test %s, clk period %0.3f ns, seed %0d", test_name, clk_period, seed);

    start_engine();
    case (test_name)
      "workload": test_workload();
      "small": test_small();
      "mixed": test_mixed();
      "boundary": test_boundary();
      "threshold": test_threshold();
      "case": test_case();
      "reset_compute": test_reset_compute();
      "reset_bus": test_reset_bus();
      "ahb": test_ahb();
      "reset_pulse": test_reset_pulse();
      "wrap": test_wrap();
      "bands": test_bands();
      "clamp": test_clamp();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
