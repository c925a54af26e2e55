// Engine testbench for the accepted point count at the ports, batch and block numbers past 4,096 batches, and the
// end-marker hold
module xcq_ports_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [15:0] THRESHOLD = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] DENSITY_BANDS = 16'h000C;
  localparam logic [15:0] GRADIENT_BANDS = 16'h0010;
  localparam logic [15:0] KERNEL_TABLE = 16'h1000;

  // Bus encodings and outcomes
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int HUNG = 2;
  localparam int BUS_TIMEOUT = 400;

  // Clocks in ns
  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_HALF = 1.25;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TOLERANCE = 0.002;

  // Case storage
  localparam int STREAM_DEPTH = 1024;
  localparam int ENERGY_DEPTH = 64;
  localparam int POTENTIAL_DEPTH = 1032;
  localparam int BATCH_DEPTH = 64;

  // Values that the accesses in the window try to write
  localparam logic [31:0] THRESHOLD_TRIED = 32'h7F00_0000;
  localparam logic [31:0] DENSITY_BANDS_TRIED = 32'h001F_0260;
  localparam logic [31:0] GRADIENT_BANDS_TRIED = 32'h0025_0170;
  localparam logic [31:0] TABLE_WORD_TRIED = 32'h7F80_0000;
  localparam int TABLE_ROW_TRIED = 60;

  // Batch numbers: batches after the compute reset, and an end marker after every BLOCK_BATCHES of them
  localparam int NUMBER_BATCHES = 4200;
  localparam int BLOCK_BATCHES = 300;
  localparam int EARLY_BATCHES = 3;

  // End markers with the output closed
  // Every end header after a reset carries point count 0. One readout starts and stalls at the closed output, 65,535
  // markers wait for theirs, and the next header is held at the head of the two-beat input buffer with one more
  // behind it, so 65,538 headers move before in_ready stays 0.
  localparam int MARKERS = 65600;
  localparam int MARKERS_TAKEN = 65538;
  localparam int HOLD_CYCLES = 2000;
  localparam int OUTPUT_TIMEOUT = 20000;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready = 1'b1;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = WORD;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;

  xcq_engine dut (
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
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // Clocks
  // hclk holds one low phase longer by hclk_hold when the bench sets it, which steps its phase against clk. The
  // bench does that only while the bus is idle.
  real hclk_hold = 0.0;
  real hclk_rise = 0.0;
  longint unsigned cycle = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
      while (hclk_hold > 0.0) begin
        real hold;
        hold = hclk_hold;
        hclk_hold = 0.0;
        #(hold);
      end
    end
  end

  always @(posedge hclk) hclk_rise = $realtime;

  // Errors
  int errors = 0;
  string test_name = "timing";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %s (at %0.3f ns, clk cycle %0d)", message, $realtime, cycle);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic bit near(input real a, input real b);
    return (a - b < TOLERANCE) && (b - a < TOLERANCE);
  endfunction

  // Case files, as the reference model writes them
  logic [32:0]  case_sizes [7];
  logic [255:0] stream_beats [STREAM_DEPTH];
  logic [255:0] energy_beats [ENERGY_DEPTH];
  logic [255:0] potential_beats [POTENTIAL_DEPTH];
  logic [135:0] table_rows [256];
  int stream_count = 0;
  int energy_count = 0;
  int potential_count = 0;
  int row_count = 0;
  logic [31:0] case_threshold;
  logic [31:0] case_density_bands;
  logic [31:0] case_gradient_bands;
  int packet_start [STREAM_DEPTH];
  int packet_length [STREAM_DEPTH];
  int packet_count = 0;
  int batch_packet [BATCH_DEPTH];
  int batch_count = 0;

  task automatic read_case(input string folder);
    foreach (case_sizes[k]) case_sizes[k] = '1;
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    if (case_sizes[6] === '1) begin
      fail($sformatf("%s/sizes.hex is missing or short", folder));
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
        || row_count > 256 || stream_count == 0 || energy_count == 0 || row_count == 0) begin
      fail($sformatf("%s: sizes out of range", folder));
      finish_run();
    end
    stream_beats[stream_count - 1] = '1;
    energy_beats[energy_count - 1] = '1;
    table_rows[row_count - 1] = '1;
    $readmemh({folder, "/stream.hex"}, stream_beats);
    $readmemh({folder, "/energy.hex"}, energy_beats);
    $readmemh({folder, "/table.hex"}, table_rows);
    if (potential_count > 0) begin
      potential_beats[potential_count - 1] = '1;
      $readmemh({folder, "/potential.hex"}, potential_beats);
    end
    if (stream_beats[stream_count - 1] === '1 || energy_beats[energy_count - 1] === '1
        || table_rows[row_count - 1] === '1
        || (potential_count > 0 && potential_beats[potential_count - 1] === '1)) begin
      fail($sformatf("%s: a file is missing or shorter than sizes.hex says", folder));
      finish_run();
    end

    // Packets, and which of them are point batches
    packet_count = 0;
    batch_count = 0;
    for (int index = 0; index < stream_count; index += packet_length[packet_count - 1]) begin
      logic [31:0] header;
      header = stream_beats[index][31:0];
      packet_start[packet_count] = index;
      case (header[3:0])
        4'd1: packet_length[packet_count] = 129;
        4'd2: packet_length[packet_count] = 1 + 2 * (header[13:8] > 6'd32 ? 32 : int'(header[13:8]));
        4'd3: begin
          packet_length[packet_count] = 9;
          if (batch_count < BATCH_DEPTH) batch_packet[batch_count] = packet_count;
          batch_count++;
        end
        default: packet_length[packet_count] = 1;
      endcase
      packet_count++;
    end
    if (batch_count != energy_count || batch_count > BATCH_DEPTH) begin
      fail($sformatf("%s: %0d batches for %0d energy words", folder, batch_count, energy_count));
      finish_run();
    end
    $display("case %s: %0d beats, %0d packets, %0d batches, %0d table rows", folder, stream_count, packet_count,
             batch_count, row_count);
  endtask

  // Bus master
  // Every bench process drives and samples at falling edges. The design's outputs change only at rising edges.
  task automatic transfer_now(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output int status, output logic [31:0] read_data, output real taken);
    int waits;
    status = OKAY;
    read_data = '0;
    taken = 0.0;
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = WORD;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < BUS_TIMEOUT) begin
      @(negedge hclk);
      waits++;
    end
    if (hreadyout !== 1'b1) begin
      fail($sformatf("the bus stays busy before the transfer to %h", address));
      hsel = 1'b0;
      htrans = IDLE;
      status = HUNG;
      return;
    end

    // data phase
    @(negedge hclk);
    taken = hclk_rise;
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write ? data : 32'h0;
    waits = 0;
    forever begin
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1) fail($sformatf("one-cycle ERROR response to %h", address));
        status = hresp === 1'b1 ? ERROR : OKAY;
        read_data = hrdata;
        break;
      end
      if (hresp === 1'b1) begin
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b1) fail($sformatf("ERROR response to %h is not two cycles", address));
        status = ERROR;
        break;
      end
      waits++;
      if (waits > BUS_TIMEOUT) begin
        fail($sformatf("bus transfer to %h hangs", address));
        status = HUNG;
        break;
      end
      @(negedge hclk);
    end
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output int status, output logic [31:0] read_data);
    real taken;
    @(negedge hclk);
    transfer_now(write, address, data, status, read_data, taken);
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    int status;
    logic [31:0] unused;
    transfer(1'b1, address, data, status, unused);
    if (status != OKAY) fail($sformatf("write of %h to %h ended with %s", data, address, status_name(status)));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    int status;
    logic [31:0] data;
    transfer(1'b0, address, 32'h0, status, data);
    if (status != OKAY) begin
      fail($sformatf("%s: read of %h ended with %s", what, address, status_name(status)));
    end else if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    end
  endtask

  // After a compute reset the compute half answers ERROR for a while, so the first access is retried.
  task automatic wait_compute_ready();
    int status;
    logic [31:0] data;
    for (int attempt = 0; attempt < 100; attempt++) begin
      transfer(1'b0, STATUS, 32'h0, status, data);
      if (status == OKAY) return;
    end
    fail("STATUS never ends OKAY after the reset");
    finish_run();
  endtask

  function automatic string status_name(input int status);
    case (status)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "a hang";
    endcase
  endfunction

  function automatic logic [15:0] table_address(input int row, input int word);
    return KERNEL_TABLE + 16'(16 * row + 4 * word);
  endfunction

  task automatic load_table();
    for (int r = 0; r < row_count; r++) begin
      for (int w = 0; w < 4; w++) begin
        write_okay(table_address(int'(table_rows[r][135:128]), w), table_rows[r][32 * w +: 32]);
      end
    end
  endtask

  function automatic logic [31:0] table_word(input int row, input int word);
    for (int r = 0; r < row_count; r++) begin
      if (int'(table_rows[r][135:128]) == row) return table_rows[r][32 * word +: 32];
    end
    return 32'h0;
  endfunction

  // Input stream
  // A beat is offered at a falling edge and moves at the next rising edge if in_ready is 1. Each beat of a packet
  // is offered as soon as the one before it has moved.
  logic [255:0] beat_queue [$];
  real first_move = 0.0;
  real last_move = 0.0;

  task automatic send_queue();
    bit first;
    first = 1'b1;
    while (beat_queue.size() != 0) begin
      in_valid = 1'b1;
      in_data = beat_queue[0];
      if (in_ready === 1'b1) begin
        if (first) first_move = $realtime + CLK_PERIOD / 2.0;
        if (beat_queue.size() == 1) last_move = $realtime + CLK_PERIOD / 2.0;
        first = 1'b0;
        void'(beat_queue.pop_front());
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data = '0;
  endtask

  task automatic queue_packet(input int packet);
    for (int k = 0; k < packet_length[packet]; k++) beat_queue.push_back(stream_beats[packet_start[packet] + k]);
  endtask

  task automatic send_packets(input int first, input int count);
    @(negedge clk);
    for (int p = first; p < first + count; p++) queue_packet(p);
    send_queue();
  endtask

  // One packet from the falling edge before the rising edge at start, which the header must move at
  task automatic send_packet_at(input int packet, input real start);
    while ($realtime < start - CLK_PERIOD / 2.0 - TOLERANCE) @(negedge clk);
    if (!near($realtime, start - CLK_PERIOD / 2.0)) fail($sformatf("no falling clk edge before %0.3f ns", start));
    if (in_ready !== 1'b1) fail($sformatf("in_ready is 0 before the header at %0.3f ns", start));
    queue_packet(packet);
    send_queue();
    if (!near(first_move, start)) fail($sformatf("the header moved at %0.3f ns, expected %0.3f ns", first_move, start));
  endtask

  // Output stream
  // The monitor drives out_ready from output_open at each falling edge before it looks at the beat, so that a test
  // can close the output without a race against the monitor.
  localparam int FROM_CASE = 0;
  localparam int NUMBERED = 1;

  int expect_mode = FROM_CASE;
  int energy_seen = 0;
  int blocks_seen = 0;
  int readout_left = 0;
  int highest_batch = -1;
  int highest_block = -1;
  bit started = 1'b0;
  bit output_open = 1'b1;
  longint unsigned last_output = 0;

  function automatic logic [255:0] expected_energy(input int index);
    if (expect_mode == NUMBERED) return {160'd0, 32'd0, 16'd0, 16'(index), 32'd1};
    if (index < energy_count) return energy_beats[index];
    return '1;
  endfunction

  function automatic logic [255:0] expected_potential(input int block, input int beat);
    if (expect_mode == NUMBERED) return beat == 0 ? {192'd0, 16'd0, 16'(block), 32'd2} : '0;
    if (129 * block + beat < potential_count) return potential_beats[129 * block + beat];
    return '1;
  endfunction

  always @(negedge clk) begin
    out_ready = output_open;
    if (started && out_valid === 1'b1 && out_ready) begin
      last_output = cycle;
      if (readout_left > 0) begin
        if (out_data !== expected_potential(blocks_seen, 129 - readout_left)) begin
          fail($sformatf("block %0d beat %0d: %h, expected %h", blocks_seen, 129 - readout_left, out_data,
                         expected_potential(blocks_seen, 129 - readout_left)));
        end
        readout_left--;
        if (readout_left == 0) blocks_seen++;
      end else if (out_data[31:0] == 32'd1) begin
        logic [255:0] expected;
        expected = expected_energy(energy_seen);
        if (out_data !== expected) begin
          fail($sformatf("energy word %0d: batch number %0d, energy %h, flags %0d, expected %0d, %h and %0d",
                         energy_seen, out_data[47:32], out_data[95:64], out_data[97:96], expected[47:32],
                         expected[95:64], expected[97:96]));
        end
        if (int'(out_data[47:32]) > highest_batch) highest_batch = int'(out_data[47:32]);
        energy_seen++;
      end else if (out_data[31:0] == 32'd2) begin
        if (out_data !== expected_potential(blocks_seen, 0)) begin
          fail($sformatf("block %0d header: %h, expected %h", blocks_seen, out_data,
                         expected_potential(blocks_seen, 0)));
        end
        if (int'(out_data[47:32]) > highest_block) highest_block = int'(out_data[47:32]);
        readout_left = 128;
      end else begin
        fail($sformatf("output beat of unknown type: %h", out_data));
      end
    end
  end

  task automatic wait_outputs(input int energy_words, input int blocks, input int limit);
    longint unsigned start;
    start = cycle;
    while ((energy_seen < energy_words || blocks_seen < blocks) && cycle - start < longint'(limit)) @(negedge clk);
    if (energy_seen < energy_words || blocks_seen < blocks) begin
      fail($sformatf("%0d of %0d energy words and %0d of %0d potential blocks after %0d cycles", energy_seen,
                     energy_words, blocks_seen, blocks, limit));
      finish_run();
    end
  endtask

  // Resets
  task automatic power_up();
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    started = 1'b1;
    wait_compute_ready();
  endtask

  task automatic compute_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);
    energy_seen = 0;
    blocks_seen = 0;
    highest_batch = -1;
    highest_block = -1;
    wait_compute_ready();
  endtask

  // Accesses just after a batch is accepted
  // A trial sends one batch at full rate and starts one bus access whose address phase is taken offset ns after
  // the rising clk edge E at which the batch's last beat moves. Between trials the bench steps the phase of hclk
  // so that an hclk edge falls exactly there.
  typedef enum int {
    NO_ACCESS,
    WRITE_THRESHOLD,
    READ_STATUS,
    WRITE_DENSITY_BANDS,
    WRITE_GRADIENT_BANDS,
    WRITE_TABLE,
    READ_TABLE
  } access_t;

  int last_beat_cycles = 0;

  function automatic string access_name(input access_t access);
    case (access)
      WRITE_THRESHOLD: return "THRESHOLD write";
      READ_STATUS: return "STATUS read";
      WRITE_DENSITY_BANDS: return "KERNEL_DENSITY_BANDS write";
      WRITE_GRADIENT_BANDS: return "KERNEL_GRADIENT_BANDS write";
      WRITE_TABLE: return "kernel table write";
      READ_TABLE: return "kernel table read";
      default: return "no access";
    endcase
  endfunction

  task automatic access_at(input access_t access, input real address_edge, output int status,
                           output logic [31:0] data, output real taken);
    while ($realtime < address_edge - HCLK_HALF - TOLERANCE) @(negedge hclk);
    if (!near($realtime, address_edge - HCLK_HALF)) begin
      fail($sformatf("no falling hclk edge before %0.3f ns", address_edge));
    end
    if (hreadyout !== 1'b1) fail("the bus is busy before the access in the window");
    case (access)
      WRITE_THRESHOLD: transfer_now(1'b1, THRESHOLD, THRESHOLD_TRIED, status, data, taken);
      READ_STATUS: transfer_now(1'b0, STATUS, 32'h0, status, data, taken);
      WRITE_DENSITY_BANDS: transfer_now(1'b1, DENSITY_BANDS, DENSITY_BANDS_TRIED, status, data, taken);
      WRITE_GRADIENT_BANDS: transfer_now(1'b1, GRADIENT_BANDS, GRADIENT_BANDS_TRIED, status, data, taken);
      WRITE_TABLE: transfer_now(1'b1, table_address(TABLE_ROW_TRIED, 0), TABLE_WORD_TRIED, status, data, taken);
      default: transfer_now(1'b0, table_address(TABLE_ROW_TRIED, 1), 32'h0, status, data, taken);
    endcase
  endtask

  task automatic trial(input int batch, input access_t access, input real offset);
    real now;
    real start;
    real last_edge;
    real address_edge;
    real shift;
    real taken;
    int status;
    logic [31:0] data;
    string outcome;

    // Header 12 ns or more ahead, and an hclk edge offset ns after its last beat
    @(negedge hclk);
    now = $realtime;
    start = $ceil(now + 12.0 - CLK_PERIOD / 2.0) + CLK_PERIOD / 2.0;
    last_edge = start + CLK_PERIOD * real'(last_beat_cycles);
    address_edge = last_edge + offset;
    shift = address_edge - (now + HCLK_HALF);
    shift = shift - HCLK_PERIOD * $floor(shift / HCLK_PERIOD);
    if (shift > HCLK_PERIOD - TOLERANCE) shift = 0.0;
    hclk_hold = shift;

    status = OKAY;
    data = '0;
    taken = 0.0;
    fork
      send_packet_at(batch_packet[batch], start);
      if (access != NO_ACCESS) access_at(access, address_edge, status, data, taken);
    join

    if (!near(last_move, last_edge)) begin
      fail($sformatf("batch %0d: its last beat moved at %0.3f ns, %0.3f ns after its header, expected %0d cycles",
                     batch, last_move, last_move - start, last_beat_cycles));
    end
    if (access == NO_ACCESS) begin
      wait_outputs(batch + 1, 0, 200000);
      return;
    end
    if (!near(taken - last_move, offset)) begin
      fail($sformatf("batch %0d: address phase %0.3f ns after the last beat, expected %0.3f ns", batch,
                     taken - last_move, offset));
    end
    outcome = status_name(status);
    if (access == READ_STATUS && status == OKAY) outcome = $sformatf("OKAY, STATUS %h", data);
    $display("trial %0d: %s, address phase %0.3f ns after the batch's last beat: %s", batch, access_name(access),
             taken - last_move, outcome);

    if (access == READ_STATUS) begin
      if (status != OKAY) begin
        fail($sformatf("batch %0d: STATUS read ended with %s", batch, status_name(status)));
      end else if (data[31:16] !== 16'(16 * (batch + 1)) || data[0] !== 1'b1) begin
        fail($sformatf("batch %0d: STATUS %h, expected %0d points accepted and points in flight", batch, data,
                       16 * (batch + 1)));
      end
    end else if (status != ERROR) begin
      fail($sformatf("batch %0d: %s with points in flight ended with %s, expected ERROR", batch,
                     access_name(access), status_name(status)));
    end

    // Once the batch is done, the register or table word must still hold its value. It is written back in case it
    // does not.
    wait_outputs(batch + 1, 0, 200000);
    case (access)
      WRITE_THRESHOLD: begin
        read_expect(THRESHOLD, case_threshold, $sformatf("batch %0d: THRESHOLD after the refused write", batch));
        write_okay(THRESHOLD, case_threshold);
      end
      WRITE_DENSITY_BANDS: begin
        read_expect(DENSITY_BANDS, case_density_bands, $sformatf("batch %0d: bands after the refused write", batch));
        write_okay(DENSITY_BANDS, case_density_bands);
      end
      WRITE_GRADIENT_BANDS: begin
        read_expect(GRADIENT_BANDS, case_gradient_bands, $sformatf("batch %0d: bands after the refused write", batch));
        write_okay(GRADIENT_BANDS, case_gradient_bands);
      end
      WRITE_TABLE: begin
        read_expect(table_address(TABLE_ROW_TRIED, 0), table_word(TABLE_ROW_TRIED, 0),
                    $sformatf("batch %0d: table word after the refused write", batch));
        write_okay(table_address(TABLE_ROW_TRIED, 0), table_word(TABLE_ROW_TRIED, 0));
      end
      default: ;
    endcase
  endtask

  task automatic test_timing();
    int batch;
    real threshold_offsets [9] = '{0.8, 0.95, 1.1, 1.25, 1.4, 1.55, 1.7, 1.85, 2.0};
    real status_offsets [9] = '{0.3, 0.5, 0.7, 0.9, 1.1, 1.3, 1.5, 1.7, 2.0};
    real other_offsets [3] = '{0.8, 1.4, 2.0};
    access_t others [4] = '{WRITE_DENSITY_BANDS, WRITE_GRADIENT_BANDS, WRITE_TABLE, READ_TABLE};

    power_up();
    read_case("tests/cases/ports");
    load_table();
    write_okay(THRESHOLD, case_threshold);
    write_okay(DENSITY_BANDS, case_density_bands);
    write_okay(GRADIENT_BANDS, case_gradient_bands);

    // Density block and shell table, then the first batch, which gives the cycles from header to last beat
    send_packets(0, batch_packet[0]);
    repeat (200) @(negedge clk);
    if (in_ready !== 1'b1) fail("in_ready is 0 before the first batch");
    queue_packet(batch_packet[0]);
    send_queue();
    last_beat_cycles = int'((last_move - first_move) / CLK_PERIOD);
    $display("timing: the last beat of a batch sent at full rate moves %0d cycles after its header", last_beat_cycles);
    wait_outputs(1, 0, 200000);

    batch = 1;
    foreach (threshold_offsets[k]) begin
      trial(batch, WRITE_THRESHOLD, threshold_offsets[k]);
      batch++;
    end
    foreach (status_offsets[k]) begin
      trial(batch, READ_STATUS, status_offsets[k]);
      batch++;
    end
    foreach (others[a]) begin
      foreach (other_offsets[k]) begin
        trial(batch, others[a], other_offsets[k]);
        batch++;
      end
    end
    while (batch < batch_count) begin
      trial(batch, NO_ACCESS, 0.0);
      batch++;
    end

    // The end marker and the potential block of every batch
    send_packets(batch_packet[batch_count - 1] + 1, packet_count - batch_packet[batch_count - 1] - 1);
    wait_outputs(batch_count, potential_count / 129, 200000);
    repeat (20) @(negedge clk);
    read_expect(STATUS, {16'(16 * batch_count), 16'h0000}, "STATUS at the end");
    $display("timing: %0d batches, %0d energy words and %0d potential blocks checked against the model", batch_count,
             energy_seen, blocks_seen);
  endtask

  // Batch and block numbers
  // Blocks without shells, whose energy words and potential blocks are all zeros, run past 4,096 batches after a
  // compute reset. A few batches before that reset check that it clears both numbers.
  task automatic queue_numbered(input int batches, input int block_batches);
    beat_queue.push_back(256'h2);
    for (int b = 0; b < batches; b++) begin
      beat_queue.push_back(256'h3);
      for (int k = 0; k < 8; k++) beat_queue.push_back('0);
      if ((b + 1) % block_batches == 0 || b + 1 == batches) beat_queue.push_back(256'h4);
    end
  endtask

  task automatic test_numbers();
    longint unsigned start;
    int blocks;
    expect_mode = NUMBERED;
    power_up();

    @(negedge clk);
    queue_numbered(EARLY_BATCHES, EARLY_BATCHES);
    send_queue();
    wait_outputs(EARLY_BATCHES, 1, 100000);
    compute_reset();

    start = cycle;
    blocks = (NUMBER_BATCHES + BLOCK_BATCHES - 1) / BLOCK_BATCHES;
    @(negedge clk);
    queue_numbered(NUMBER_BATCHES, BLOCK_BATCHES);
    fork
      send_queue();
      wait_outputs(NUMBER_BATCHES, blocks, 10_000_000);
    join
    repeat (20) @(negedge clk);
    read_expect(STATUS, {16'(16 * NUMBER_BATCHES), 16'h0000}, "STATUS after the batches");
    $display("numbers: %0d energy words with batch numbers up to %0d, %0d potential blocks up to %0d, in %0d cycles",
             energy_seen, highest_batch, blocks_seen, highest_block, cycle - start);
  endtask

  // End markers
  // The headers go back to back, one a cycle, while out_ready is 0. Once in_ready has stayed 0 for HOLD_CYCLES, the
  // output opens, the rest of the headers follow, and every potential block must come out with its number.
  task automatic test_markers();
    int taken;
    longint unsigned first_take;
    longint unsigned last_take;
    longint unsigned fell;
    longint unsigned opened;

    expect_mode = NUMBERED;
    output_open = 1'b0;
    power_up();

    @(negedge clk);
    taken = 0;
    first_take = 0;
    last_take = cycle;
    fell = 0;
    in_valid = 1'b1;
    in_data = 256'h4;
    while (taken < MARKERS && cycle - last_take < longint'(HOLD_CYCLES)) begin
      if (in_ready === 1'b1) begin
        if (taken == 0) first_take = cycle + 1;
        taken++;
        last_take = cycle + 1;
      end else if (fell < last_take) begin
        fell = cycle;
      end
      @(negedge clk);
    end

    if (taken == MARKERS) begin
      fail($sformatf("all %0d end headers moved with the output closed", MARKERS));
      $display("markers: %0d end headers moved with the output closed, in_ready never stayed 0", taken);
    end else begin
      if (taken != MARKERS_TAKEN) begin
        fail($sformatf("%0d end headers moved before in_ready stayed 0, expected %0d", taken, MARKERS_TAKEN));
      end
      $display("markers: %0d end headers moved at clk cycles %0d to %0d, in_ready fell at %0d and stayed 0 for %0d",
               taken, first_take, last_take, fell, cycle - fell);
    end
    if (blocks_seen != 0 || energy_seen != 0 || readout_left != 0) fail("an output beat moved with out_ready at 0");

    // Output open
    opened = cycle;
    output_open = 1'b1;
    last_output = cycle;
    for (int k = taken; k < MARKERS; k++) beat_queue.push_back(256'h4);
    fork
      send_queue();
      begin
        while (blocks_seen < MARKERS && cycle - last_output < longint'(OUTPUT_TIMEOUT)) @(negedge clk);
        if (blocks_seen < MARKERS) begin
          fail($sformatf("%0d of %0d potential blocks, then no output beat for %0d cycles", blocks_seen, MARKERS,
                         OUTPUT_TIMEOUT));
          $display("markers: %0d of %0d potential blocks, highest block number %0d", blocks_seen, MARKERS,
                   highest_block);
          finish_run();
        end
      end
    join

    repeat (HOLD_CYCLES) @(negedge clk);
    if (blocks_seen != MARKERS || energy_seen != 0 || readout_left != 0) begin
      fail($sformatf("%0d potential blocks and %0d energy words, expected %0d and none", blocks_seen, energy_seen,
                     MARKERS));
    end
    read_expect(STATUS, 32'h0, "STATUS after the blocks");
    $display("markers: %0d potential blocks numbered up to %0d, %0d energy words, in %0d cycles after out_ready rose",
             blocks_seen, highest_block, energy_seen, last_output - opened);
  endtask

  // Watchdog
  initial begin
    #(20_000_000.0);
    fail("no end after 20 ms");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "timing": test_timing();
      "numbers": test_numbers();
      "markers": test_markers();
      default: fail($sformatf("no test %s", test_name));
    endcase
    finish_run();
  end

endmodule
