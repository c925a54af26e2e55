// Ingress unit test: hand-built packets, holds, unknown headers and resets
module xcq_ingress_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_next = 1'b0;

  always #500 clk = ~clk;

  // Reset as the reset unit gives it: a register, and its next value for the port register
  always @(posedge clk) begin
    rst_n <= rst_n_next;
  end

  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_ready;
  logic [15:0]  dphi_done_points = 16'd0;
  logic [15:0]  cart_done_points = 16'd0;
  logic [15:0]  kernel_done_points = 16'd0;
  logic         density_write;
  logic [7:0]   density_address;
  logic [127:0] density_data;
  logic         shell_load_start;
  logic [5:0]   shell_count;
  logic         shell_write;
  logic [100:0] shell_descriptor;
  logic         primitive_write;
  logic [63:0]  primitive_data;
  logic         shell_load_end;
  logic         point_write;
  logic [5:0]   point_address;
  logic [63:0]  point_data;
  logic [15:0]  accepted_points;
  logic [15:0]  port_accepted_points;
  logic         end_marker_take;
  logic         end_marker_hold = 1'b0;
  logic         end_marker_valid;
  logic [15:0]  end_marker_points;

  xcq_ingress dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_n_next           (rst_n_next),
    .scan_en              (1'b0),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_ready             (in_ready),
    .dphi_done_points     (dphi_done_points),
    .cart_done_points     (cart_done_points),
    .kernel_done_points   (kernel_done_points),
    .density_write        (density_write),
    .density_address      (density_address),
    .density_data         (density_data),
    .shell_load_start     (shell_load_start),
    .shell_count          (shell_count),
    .shell_write          (shell_write),
    .shell_descriptor     (shell_descriptor),
    .primitive_write      (primitive_write),
    .primitive_data       (primitive_data),
    .shell_load_end       (shell_load_end),
    .point_write          (point_write),
    .point_address        (point_address),
    .point_data           (point_data),
    .accepted_points      (accepted_points),
    .port_accepted_points (port_accepted_points),
    .end_marker_take      (end_marker_take),
    .end_marker_hold      (end_marker_hold),
    .end_marker_valid     (end_marker_valid),
    .end_marker_points    (end_marker_points)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 30) begin
      $display("ERROR at %0t: %s", $time, message);
    end
    errors = errors + 1;
  endtask

  // Events at the unit's outputs: kind, address and data
  typedef enum logic [3:0] {
    EVENT_DENSITY,
    EVENT_START,
    EVENT_SHELL,
    EVENT_PRIMITIVE,
    EVENT_END,
    EVENT_POINT,
    EVENT_MARKER
  } kind_t;

  typedef struct packed {
    kind_t        kind;
    logic [7:0]   address;
    logic [127:0] data;
  } event_t;

  event_t       expected [$];
  logic [255:0] source [$];
  bit           source_last [$];
  int           batches_built = 0;

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Every beat enters the source with a flag that marks the last beat of a batch
  function automatic void push_beat(input logic [255:0] beat, input bit last = 1'b0);
    source.push_back(beat);
    source_last.push_back(last);
  endfunction

  function automatic void expect_event(input kind_t kind, input logic [7:0] address, input logic [127:0] data);
    expected.push_back('{kind, address, data});
  endfunction

  // Packet builders
  // Header bits other than the type and the shell count are filled at random, since they must be ignored.
  function automatic logic [255:0] header(input logic [3:0] kind, input logic [5:0] shells);
    logic [255:0] beat;
    beat = random_beat();
    beat[3:0] = kind;
    beat[13:8] = shells;
    return beat;
  endfunction

  function automatic void density_packet();
    push_beat(header(4'd1, 6'($urandom)));
    for (int j = 0; j < 128; j++) begin
      logic [255:0] beat;
      beat = random_beat();
      push_beat(beat);
      expect_event(EVENT_DENSITY, 8'(2 * j), beat[127:0]);
      expect_event(EVENT_DENSITY, 8'(2 * j + 1), beat[255:128]);
    end
  endfunction

  // primitives[s] < 0 draws the field at random, 7 included
  function automatic void shell_packet(input int count_field, input int count_sent);
    int kept;
    kept = count_field > 32 ? 32 : count_field;
    push_beat(header(4'd2, 6'(count_field)));
    expect_event(EVENT_START, 8'(kept), '0);
    for (int s = 0; s < count_sent; s++) begin
      logic [255:0] first;
      logic [255:0] second;
      logic [2:0]   primitive_field;
      logic [1:0]   type_field;
      int           primitives;
      first = random_beat();
      second = random_beat();
      primitive_field = 3'(s % 8);
      type_field = 2'($urandom);
      first[100:98] = primitive_field;
      first[97:96] = type_field;
      push_beat(first);
      push_beat(second);
      primitives = primitive_field == 3'd7 ? 6 : int'(primitive_field);
      expect_event(EVENT_SHELL, 8'd0, {27'd0, 3'(primitives), type_field == 2'd3 ? 2'd0 : type_field, first[95:0]});
      for (int p = 0; p < primitives; p++) begin
        expect_event(EVENT_PRIMITIVE, 8'd0, {64'd0, p < 2 ? first[128 + 64*p +: 64] : second[64*(p-2) +: 64]});
      end
    end
    expect_event(EVENT_END, 8'd0, '0);
  endfunction

  function automatic void batch_packet();
    push_beat(header(4'd3, 6'($urandom)));
    for (int j = 0; j < 8; j++) begin
      logic [255:0] beat;
      beat = random_beat();
      push_beat(beat, j == 7);
      for (int k = 0; k < 4; k++) begin
        expect_event(EVENT_POINT, 8'(32 * (batches_built % 2) + 4 * j + k), {64'd0, beat[64*k +: 64]});
      end
    end
    batches_built = batches_built + 1;
  endfunction

  function automatic void end_packet();
    push_beat(header(4'd4, 6'($urandom)));
    expect_event(EVENT_MARKER, 8'd0, {112'd0, 16'(16 * batches_built)});
  endfunction

  function automatic void unknown_packet(input logic [3:0] kind);
    push_beat(header(kind, 6'($urandom)));
  endfunction

  // Source
  // offer_percent sets how often a free stream carries a beat. A beat offered stays until it is taken.
  int offer_percent = 100;
  int beats_taken = 0;
  bit in_last = 1'b0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      beats_taken = beats_taken + 1;
    end
    if (!in_valid || in_ready) begin
      if (source.size() != 0 && int'($urandom % 100) < offer_percent) begin
        in_valid <= 1'b1;
        in_data <= source.pop_front();
        in_last <= source_last.pop_front();
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // Reset
  // in_ready is sampled between edges, since its register has no value before the first edge.
  always @(negedge clk) begin
    if (!rst_n && in_ready) begin
      fail("in_ready is 1 in reset");
    end
    if (in_ready != (dut.ready && rst_n)) begin
      fail($sformatf("in_ready is %b with ready %b and rst_n %b", in_ready, dut.ready, rst_n));
    end
  end

  // Output monitor
  // A cycle's events are listed in the order of their packets: the end of a shell table before anything new.
  int point_words_seen = 0;
  int events_seen = 0;

  task automatic observe(input kind_t kind, input logic [7:0] address, input logic [127:0] data);
    event_t want;
    events_seen = events_seen + 1;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected event %s at %h: %h", kind.name(), address, data));
      return;
    end
    want = expected.pop_front();
    if (want.kind != kind || want.address != address || want.data != data) begin
      fail($sformatf("event %s at %h: %h, expected %s at %h: %h", kind.name(), address, data, want.kind.name(),
                     want.address, want.data));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (accepted_points != 16'(16 * (point_words_seen / 32))) begin
        fail($sformatf("accepted_points %0d after %0d point words", accepted_points, point_words_seen));
      end
      if (shell_load_end) begin
        observe(EVENT_END, 8'd0, '0);
      end
      if (shell_load_start) begin
        observe(EVENT_START, {2'd0, shell_count}, '0);
      end
      if (shell_write) begin
        observe(EVENT_SHELL, 8'd0, {27'd0, shell_descriptor});
      end
      if (primitive_write) begin
        observe(EVENT_PRIMITIVE, 8'd0, {64'd0, primitive_data});
      end
      if (density_write) begin
        observe(EVENT_DENSITY, density_address, density_data);
      end
      if (point_write) begin
        observe(EVENT_POINT, {2'd0, point_address}, {64'd0, point_data});
        point_words_seen = point_words_seen + 1;
      end
      if (end_marker_valid) begin
        observe(EVENT_MARKER, 8'd0, {112'd0, end_marker_points});
      end
      if (int'(shell_load_start) + int'(shell_write) + int'(primitive_write) + int'(shell_load_end) > 1) begin
        fail("two shell table signals in one cycle");
      end
    end
  end

  // Port-side count
  // A batch counts from the edge at which its last beat moves, so port_accepted_points leads accepted_points by
  // one batch while the decoder writes that batch, and by none otherwise.
  int port_batches = 0;
  int port_lead_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_batches = 0;
    end else begin
      if (port_accepted_points != 16'(16 * port_batches)) begin
        fail($sformatf("port_accepted_points %0d after %0d batches moved at the port", port_accepted_points,
                       port_batches));
      end
      if (16'(port_accepted_points - accepted_points) > 16'd16) begin
        fail($sformatf("port_accepted_points %0d with accepted_points %0d", port_accepted_points, accepted_points));
      end
      if (port_accepted_points != accepted_points) begin
        port_lead_cycles = port_lead_cycles + 1;
      end
      if (in_valid && in_ready && in_last) begin
        port_batches = port_batches + 1;
      end
    end
  end

  // Holds
  // Whenever a header waits at the head of the skid buffer, it is taken exactly when its condition holds.
  // end_marker_take marks the cycle in which an end header is taken, and its marker pulse follows a cycle later.
  int held_cycles = 0;
  int markers_held = 0;
  bit marker_taken = 1'b0;

  always @(posedge clk) begin
    logic end_taken;
    end_taken = 1'b0;
    if (rst_n && dut.state == dut.HEADER && dut.head_valid) begin
      logic go;
      logic [15:0] accepted;
      accepted = 16'(16 * (point_words_seen / 32));
      case (dut.head[3:0])
        4'd1: go = dphi_done_points == accepted;
        4'd2: go = cart_done_points == accepted;
        4'd3: go = 16'(accepted - kernel_done_points) <= 16'd16;
        4'd4: go = !end_marker_hold;
        default: go = 1'b1;
      endcase
      if (dut.take != go) begin
        fail($sformatf("header of type %0d taken %b, its condition is %b", dut.head[3:0], dut.take, go));
      end
      if (!go) begin
        held_cycles = held_cycles + 1;
      end
      if (!go && dut.head[3:0] == 4'd4) begin
        markers_held = markers_held + 1;
      end
      end_taken = go && dut.head[3:0] == 4'd4;
    end
    if (rst_n && end_marker_take != end_taken) begin
      fail($sformatf("end_marker_take is %b, an end header taken is %b", end_marker_take, end_taken));
    end
    if (rst_n && end_marker_valid != marker_taken) begin
      fail($sformatf("end_marker_valid is %b a cycle after end_marker_take was %b", end_marker_valid, marker_taken));
    end
    marker_taken = rst_n && end_taken;
  end

  // The counters of the other units follow accepted_points unless a step holds them
  logic follow = 1'b1;
  int   kernel_lag = 0;

  always @(posedge clk) begin
    if (follow) begin
      dphi_done_points <= accepted_points;
      cart_done_points <= accepted_points;
      kernel_done_points <= accepted_points - 16'(kernel_lag);
    end
  end

  task automatic run_until_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((source.size() != 0 || in_valid || expected.size() != 0) && cycles < limit) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (cycles >= limit) begin
      fail($sformatf("stream stuck: %0d beats and %0d events left", source.size() + int'(in_valid), expected.size()));
    end
  endtask

  task automatic run_until_events_left(input int left, input int limit);
    int cycles;
    cycles = 0;
    while (expected.size() > left && cycles < limit) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (cycles >= limit) begin
      fail($sformatf("stream stuck: %0d events left", expected.size()));
    end
  endtask

  task automatic expect_held(input int cycles, input string what);
    int events_before;
    events_before = events_seen;
    repeat (cycles) @(negedge clk);
    if (in_ready) begin
      fail($sformatf("in_ready is 1 while the %s header is held", what));
    end
    if (events_seen != events_before) begin
      fail($sformatf("%0d events while the %s header is held", events_seen - events_before, what));
    end
  endtask

  // The unit enters reset one edge after rst_n_next falls, so the stream is dropped after that edge's events.
  task automatic reset_begin();
    rst_n_next = 1'b0;
    @(negedge clk);
    source.delete();
    source_last.delete();
    expected.delete();
    batches_built = 0;
    point_words_seen = 0;
  endtask

  // Watchdog
  initial begin
    repeat (1_000_000) @(posedge clk);
    $fatal(1, "FAIL xcq_ingress: no end after 1000000 cycles");
  end

  initial begin
    repeat (3) @(negedge clk);
    if (in_ready) begin
      fail("in_ready is 1 in reset");
    end
    rst_n_next = 1'b1;
    @(negedge clk);
    if (!in_ready) begin
      fail("in_ready is 0 in the first cycle after reset");
    end

    // Every packet type, unknown headers between them, beats back to back
    unknown_packet(4'd0);
    density_packet();
    unknown_packet(4'd5);
    shell_packet(3, 3);
    batch_packet();
    unknown_packet(4'd15);
    batch_packet();
    batch_packet();
    end_packet();
    shell_packet(0, 0);
    shell_packet(16, 16);
    shell_packet(40, 32);
    for (int k = 6; k < 15; k++) begin
      unknown_packet(4'(k));
    end
    density_packet();
    batch_packet();
    end_packet();
    end_packet();
    run_until_drained(20000);
    $display("packets back to back: %0d beats, %0d events, %0d errors", beats_taken, events_seen, errors);

    // The same with gaps in the stream
    offer_percent = 40;
    for (int k = 0; k < 3; k++) begin
      shell_packet(8, 8);
      density_packet();
      unknown_packet(4'd9);
      batch_packet();
      batch_packet();
      end_packet();
    end
    run_until_drained(40000);
    offer_percent = 100;
    $display("packets with gaps: %0d beats, %0d events, %0d errors", beats_taken, events_seen, errors);

    // Batch hold: the third batch waits until the kernel has finished the first
    follow = 1'b0;
    kernel_done_points = accepted_points;
    batch_packet();
    batch_packet();
    batch_packet();
    run_until_events_left(32, 1000);
    expect_held(40, "batch");
    kernel_done_points = accepted_points - 16'd17;
    expect_held(20, "batch");
    kernel_done_points = accepted_points - 16'd16;
    run_until_drained(2000);

    // Density hold until Dphi has ended for every accepted point
    dphi_done_points = accepted_points - 16'd16;
    cart_done_points = accepted_points;
    kernel_done_points = accepted_points;
    density_packet();
    end_packet();
    expect_held(40, "density");
    dphi_done_points = accepted_points - 16'd1;
    expect_held(10, "density");
    dphi_done_points = accepted_points;
    run_until_drained(2000);

    // Shell hold until the Cartesian unit has written every accepted point
    cart_done_points = accepted_points - 16'd1;
    shell_packet(2, 2);
    batch_packet();
    expect_held(40, "shell");
    cart_done_points = accepted_points;
    run_until_drained(2000);
    follow = 1'b1;

    // End marker hold, with a batch waiting behind the end header
    end_marker_hold = 1'b1;
    end_packet();
    batch_packet();
    expect_held(40, "end marker");
    end_marker_hold = 1'b0;
    run_until_drained(2000);
    if (markers_held < 30) begin
      fail($sformatf("the end header was held for %0d cycles", markers_held));
    end
    $display("holds: %0d held cycles, %0d of them an end header, %0d errors", held_cycles, markers_held, errors);

    // Point counters wrap: the kernel one batch behind, until accepted_points is 16 again
    kernel_lag = 16;
    for (int k = batches_built; k < 4097; k++) begin
      batch_packet();
      if (k % 64 == 0) begin
        unknown_packet(4'd12);
      end
    end
    end_packet();
    run_until_drained(400000);
    follow = 1'b0;
    kernel_done_points = accepted_points - 16'd32;
    batch_packet();
    expect_held(30, "batch");
    kernel_done_points = accepted_points - 16'd16;
    run_until_drained(2000);
    follow = 1'b1;
    kernel_lag = 0;
    $display("counter wrap: accepted_points %0d, %0d errors", accepted_points, errors);

    // Reset in the middle of a density block, with a beat offered through the reset. It is replaced by an unknown
    // header, which the unit drops once the reset has ended.
    density_packet();
    repeat (100) @(negedge clk);
    reset_begin();
    repeat (7) @(negedge clk);
    if (!in_valid) begin
      fail("no beat offered through the reset");
    end
    in_data = header(4'd7, 6'd0);
    in_last = 1'b0;
    rst_n_next = 1'b1;
    shell_packet(1, 1);
    batch_packet();
    end_packet();
    run_until_drained(2000);
    if (accepted_points != 16'd16) begin
      fail($sformatf("accepted_points %0d after reset and one batch", accepted_points));
    end

    // A packet offered through the reset and taken in the first cycle after it
    @(negedge clk);
    reset_begin();
    density_packet();
    end_packet();
    repeat (7) @(negedge clk);
    rst_n_next = 1'b1;
    @(negedge clk);
    if (!in_valid || !in_ready) begin
      fail("the header is not taken in the first cycle after reset");
    end
    run_until_drained(2000);
    $display("resets: %0d errors", errors);
    $display("port-side count: %0d cycles ahead of the decoder", port_lead_cycles);

    if (errors == 0) begin
      $display("PASS xcq_ingress: %0d beats, %0d events", beats_taken, events_seen);
    end else begin
      $fatal(1, "FAIL xcq_ingress: %0d errors", errors);
    end
    $finish;
  end

endmodule
