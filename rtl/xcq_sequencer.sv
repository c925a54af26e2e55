// Sequencer of the contraction lanes: walks the slots and issues up to LANES items a cycle, in order.
// The slot planner decides each slot's phases and fetches their basis rows ahead, and the item walk turns each
// phase into items in a 12-entry queue once the phase's inputs are final. The issue stage takes the first items
// of the queue that are ready and stops at the first that is not: a chain's previous term must have issued at
// least 6 cycles before (it is then written back), and the density element, the basis row and for V room in the
// scatter queues must be there.
module xcq_sequencer #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Ingress
  input  logic                density_write,
  input  logic [7:0]          density_address,
  input  logic [127:0]        density_data,
  input  logic                end_marker_take,
  input  logic                end_marker_valid,
  input  logic [15:0]         end_marker_points,
  output logic                end_marker_hold,
  output logic [15:0]         dphi_done_points,

  // Density memories
  output logic                density_ce,
  output logic                density_we,
  output logic [7:0]          density_address_out,
  output logic [63:0]         density_write_data_0,
  output logic [63:0]         density_write_data_1,
  input  logic [63:0]         density_read_data_0,
  input  logic [63:0]         density_read_data_1,

  // Cartesian unit
  input  logic                cart_point_done,
  input  logic [5:0]          cart_point_functions,
  input  logic [15:0]         cart_done_points,
  input  logic                basis_write_request,
  input  logic [7:0]          basis_write_address,
  input  logic [255:0]        basis_write_data,
  output logic                basis_write_grant,
  output logic [15:0]         basis_released_points,

  // Basis ring
  output logic                basis_ce,
  output logic                basis_we,
  output logic [7:0]          basis_address,
  output logic [255:0]        basis_write_data_out,
  input  logic [255:0]        basis_read_data,

  // Kernel
  output logic                kernel_start,
  input  logic [4:0]          chain_read_index,
  output logic [31:0]         chain_read_data,
  input  logic                chains_released,
  input  logic [15:0]         kernel_done_points,
  input  logic [31:0]         kernel_a,
  input  logic [31:0]         kernel_bx,
  input  logic [31:0]         kernel_by,
  input  logic [31:0]         kernel_bz,

  // Scatter unit
  output logic [LANES-1:0]    product_valid,
  output logic [10*LANES-1:0] product_index,
  output logic [32*LANES-1:0] product_value,
  input  logic                scatter_space,
  input  logic                scatter_idle,

  // Egress
  input  logic                egress_busy,
  output logic                readout_start,
  output logic                readout_pending
);

  localparam logic [1:0] KIND_DPHI = 2'd0;
  localparam logic [1:0] KIND_CHI = 2'd1;
  localparam logic [1:0] KIND_RHO = 2'd2;
  localparam logic [1:0] KIND_V = 2'd3;

  // Per-point function counts
  // Entry p mod 16 holds N of point p from its Cartesian pulse until point p + 16 overwrites it, which the
  // basis ring only allows once point p is released.
  logic [15:0] cart_points;
  logic [95:0] function_counts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cart_points <= 16'd0;
    end else begin
      cart_points <= cart_points + 16'(cart_point_done);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (cart_point_done && cart_points[3:0] == 4'(entry)) begin
        function_counts[6 * entry +: 6] <= cart_point_functions;
      end
    end
  end

  // Slot planner
  logic        phase_push;
  logic [1:0]  phase_kind;
  logic [5:0]  phase_functions;
  logic [15:0] phase_point;
  logic        phase_room;
  logic        request_push;
  logic [7:0]  request_address;
  logic        request_read;
  logic        request_release;
  logic        request_room;

  xcq_slot_planner u_planner (
    .clk                (clk),
    .rst_n              (rst_n),
    .cart_points        (cart_points),
    .function_counts    (function_counts),
    .kernel_done_points (kernel_done_points),
    .phase_push         (phase_push),
    .phase_kind         (phase_kind),
    .phase_functions    (phase_functions),
    .phase_point        (phase_point),
    .phase_room         (phase_room),
    .request_push       (request_push),
    .request_address    (request_address),
    .request_read       (request_read),
    .request_release    (request_release),
    .request_room       (request_room)
  );

  // Basis window
  logic [2:0]    rows_retired;
  logic [1023:0] window;
  logic [4:0]    rows_arrived;

  xcq_basis_window u_window (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .request_push         (request_push),
    .request_address      (request_address),
    .request_read         (request_read),
    .request_release      (request_release),
    .request_room         (request_room),
    .retired              (rows_retired),
    .window               (window),
    .arrived              (rows_arrived),
    .released_points      (basis_released_points),
    .basis_write_request  (basis_write_request),
    .basis_write_address  (basis_write_address),
    .basis_write_data     (basis_write_data),
    .basis_write_grant    (basis_write_grant),
    .basis_ce             (basis_ce),
    .basis_we             (basis_we),
    .basis_address        (basis_address),
    .basis_write_data_out (basis_write_data_out),
    .basis_read_data      (basis_read_data)
  );

  // Density stream
  logic [2:0]   elements_consumed;
  logic [511:0] density_queue;
  logic [4:0]   elements_arrived;

  xcq_density_stream u_density (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cart_points          (cart_points),
    .function_counts      (function_counts),
    .consumed             (elements_consumed),
    .queue                (density_queue),
    .arrived              (elements_arrived),
    .density_write        (density_write),
    .density_address      (density_address),
    .density_data         (density_data),
    .density_ce           (density_ce),
    .density_we           (density_we),
    .density_address_out  (density_address_out),
    .density_write_data_0 (density_write_data_0),
    .density_write_data_1 (density_write_data_1),
    .density_read_data_0  (density_read_data_0),
    .density_read_data_1  (density_read_data_1)
  );

  // Item walk
  logic        rho_allowed;
  logic        chi_written;
  logic        readout_idle;
  logic        marker_pending;
  logic [15:0] marker_next;
  logic        queue_room;
  logic        emit;
  logic [2:0]  emit_count;
  logic [1:0]  emit_kind;
  logic        emit_empty;
  logic        emit_first;
  logic [4:0]  emit_distance;
  logic [4:0]  emit_row;
  logic [19:0] emit_chain;
  logic [19:0] emit_operand;
  logic [19:0] emit_element;
  logic [11:0] emit_word;
  logic [3:0]  emit_row_last;
  logic [3:0]  emit_phase_last;
  logic        rho_begin;
  logic [5:0]  walk_rho_functions;
  logic        dphi_end;
  logic        chi_end;

  xcq_item_walk u_walk (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .phase_push         (phase_push),
    .phase_kind         (phase_kind),
    .phase_functions    (phase_functions),
    .phase_point        (phase_point),
    .phase_room         (phase_room),
    .kernel_done_points (kernel_done_points),
    .rho_allowed        (rho_allowed),
    .chi_written        (chi_written),
    .readout_idle       (readout_idle),
    .marker_pending     (marker_pending),
    .marker_points      (marker_next),
    .queue_room         (queue_room),
    .emit               (emit),
    .emit_count         (emit_count),
    .emit_kind          (emit_kind),
    .emit_empty         (emit_empty),
    .emit_first         (emit_first),
    .emit_distance      (emit_distance),
    .emit_row           (emit_row),
    .emit_chain         (emit_chain),
    .emit_operand       (emit_operand),
    .emit_element       (emit_element),
    .emit_word          (emit_word),
    .emit_row_last      (emit_row_last),
    .emit_phase_last    (emit_phase_last),
    .rho_begin          (rho_begin),
    .rho_functions      (walk_rho_functions),
    .dphi_end           (dphi_end),
    .chi_end            (chi_end)
  );

  // Item queue
  // Twelve entries keep at least LANES items ready while the walk adds four a cycle and the issue takes fewer.
  // An entry holds {kind, empty, first, distance, row, chain, operand, element, word, row last, phase last}.
  localparam int QUEUE_DEPTH = 12;

  logic [1:0]  queue_kind [QUEUE_DEPTH];
  logic        queue_empty [QUEUE_DEPTH];
  logic        queue_first [QUEUE_DEPTH];
  logic [4:0]  queue_distance [QUEUE_DEPTH];
  logic [4:0]  queue_row [QUEUE_DEPTH];
  logic [4:0]  queue_chain [QUEUE_DEPTH];
  logic [4:0]  queue_operand [QUEUE_DEPTH];
  logic [4:0]  queue_element [QUEUE_DEPTH];
  logic [2:0]  queue_word [QUEUE_DEPTH];
  logic        queue_row_last [QUEUE_DEPTH];
  logic        queue_phase_last [QUEUE_DEPTH];
  logic [3:0]  queue_read;
  logic [3:0]  queue_write;
  logic [3:0]  queue_count;
  logic [2:0]  issued;

  function automatic logic [3:0] queue_wrap(input logic [4:0] position);
    return (position >= 5'(QUEUE_DEPTH)) ? 4'(position - 5'(QUEUE_DEPTH)) : position[3:0];
  endfunction

  assign queue_room = queue_count <= 4'(QUEUE_DEPTH - 4);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : entry
    logic [3:0]  distance_to_write;
    logic [1:0]  offset;
    logic        load;
    logic        entry_clk;
    logic [33:0] value;

    assign distance_to_write = queue_wrap(5'(e) + 5'(QUEUE_DEPTH) - {1'b0, queue_write});
    assign offset = distance_to_write[1:0];
    assign load = emit & (distance_to_write < 4'(emit_count));

    xcq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {emit_kind, emit_empty, emit_first, emit_distance, emit_row, emit_chain[5*offset +: 5],
                emit_operand[5*offset +: 5], emit_element[5*offset +: 5], emit_word[3*offset +: 3],
                emit_row_last[offset], emit_phase_last[offset]};
    end

    assign {queue_kind[e], queue_empty[e], queue_first[e], queue_distance[e], queue_row[e], queue_chain[e],
            queue_operand[e], queue_element[e], queue_word[e], queue_row_last[e], queue_phase_last[e]} = value;
  end

  // The write pointer's four possible successors are ready before the walk decides
  logic [3:0] write_after [4];

  for (genvar k = 0; k < 4; k++) begin : write_step
    assign write_after[k] = queue_wrap({1'b0, queue_write} + 5'(k + 1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 4'd0;
      queue_write <= 4'd0;
      queue_count <= 4'd0;
    end else begin
      if (emit) begin
        queue_write <= write_after[2'(emit_count - 3'd1)];
      end
      queue_read <= queue_wrap({1'b0, queue_read} + 5'(issued));
      queue_count <= queue_count + 4'(emit ? emit_count : 3'd0) - 4'(issued);
    end
  end

  // Items issued in the last five cycles, and that count plus each lane's place in the group
  logic [2:0] issued_history [4];
  logic [4:0] recent_plus [LANES];
  logic [4:0] recent_next;

  assign recent_next = 5'(issued) + 5'(issued_history[0]) + 5'(issued_history[1]) + 5'(issued_history[2])
                     + 5'(issued_history[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < 4; h++) begin
        issued_history[h] <= 3'd0;
      end
      for (int i = 0; i < LANES; i++) begin
        recent_plus[i] <= 5'(i);
      end
    end else begin
      issued_history[0] <= issued;
      for (int h = 1; h < 4; h++) begin
        issued_history[h] <= issued_history[h-1];
      end
      for (int i = 0; i < LANES; i++) begin
        recent_plus[i] <= recent_next + 5'(i);
      end
    end
  end

  // Issue
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] ready;
  logic [LANES-1:0] issue;
  logic [3:0]       head_index [LANES];
  logic             all_ready;

  // Head entries
  // Each lane's entry is taken by comparing its index with every entry, so that an index past the last entry
  // reads an empty item instead of x.
  logic [1:0] head_kind [LANES];
  logic       head_empty [LANES];
  logic       head_first [LANES];
  logic [4:0] head_distance [LANES];
  logic [4:0] head_row [LANES];
  logic [4:0] head_chain [LANES];
  logic [4:0] head_operand [LANES];
  logic [4:0] head_element [LANES];
  logic [2:0] head_word [LANES];
  logic       head_row_last [LANES];
  logic       head_phase_last [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_index[i] = queue_wrap({1'b0, queue_read} + 5'(i));
      head_kind[i] = 2'd0;
      head_empty[i] = 1'b1;
      head_first[i] = 1'b0;
      head_distance[i] = 5'd0;
      head_row[i] = 5'd0;
      head_chain[i] = 5'd0;
      head_operand[i] = 5'd0;
      head_element[i] = 5'd0;
      head_word[i] = 3'd0;
      head_row_last[i] = 1'b0;
      head_phase_last[i] = 1'b0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (head_index[i] == 4'(e)) begin
          head_kind[i] = queue_kind[e];
          head_empty[i] = queue_empty[e];
          head_first[i] = queue_first[e];
          head_distance[i] = queue_distance[e];
          head_row[i] = queue_row[e];
          head_chain[i] = queue_chain[e];
          head_operand[i] = queue_operand[e];
          head_element[i] = queue_element[e];
          head_word[i] = queue_word[e];
          head_row_last[i] = queue_row_last[e];
          head_phase_last[i] = queue_phase_last[e];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [4:0] element_lag;
      logic [4:0] row_lag;
      logic       chain_ready;
      logic       element_ready;
      logic       row_ready;
      logic       space_ready;

      head_valid[i] = queue_count > 4'(i);
      element_lag = elements_arrived - head_element[i] - 5'd1;
      row_lag = rows_arrived - head_row[i] - 5'd1;
      chain_ready = head_distance[i] > recent_plus[i];
      element_ready = (head_kind[i] != KIND_DPHI) | ~element_lag[4];
      row_ready = ~row_lag[4];
      space_ready = (head_kind[i] != KIND_V) | scatter_space;
      ready[i] = head_valid[i] & (head_empty[i] | (chain_ready & element_ready & row_ready & space_ready));
    end

    all_ready = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      all_ready = all_ready & ready[i];
      issue[i] = all_ready;
    end

    issued = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      issued = issued + 3'(issue[i]);
    end
  end

  // Index ranges
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_read < 4'(QUEUE_DEPTH))
        else $error("bounds: xcq_sequencer queue_read %0d past entry 11", queue_read);
      assert (queue_write < 4'(QUEUE_DEPTH))
        else $error("bounds: xcq_sequencer queue_write %0d past entry 11", queue_write);
      for (int i = 0; i < LANES; i++) begin
        if (head_valid[i]) begin
          assert (head_index[i] < 4'(QUEUE_DEPTH))
            else $error("bounds: xcq_sequencer head_index[%0d] %0d past entry 11", i, head_index[i]);
        end
      end
    end
  end

  // Issue events
  logic       dphi_last_issued;
  logic       chi_last_issued;
  logic       rho_last_issued;
  logic       v_last_issued;
  logic       v_issued;

  always_comb begin
    elements_consumed = 3'd0;
    rows_retired = 3'd0;
    dphi_last_issued = 1'b0;
    chi_last_issued = 1'b0;
    rho_last_issued = 1'b0;
    v_last_issued = 1'b0;
    v_issued = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      logic real_item;
      logic last;

      real_item = issue[i] & ~head_empty[i];
      last = issue[i] & head_phase_last[i];
      elements_consumed = elements_consumed + 3'(real_item & (head_kind[i] == KIND_DPHI));
      rows_retired = rows_retired + 3'(real_item & head_row_last[i]);
      dphi_last_issued = dphi_last_issued | (last & (head_kind[i] == KIND_DPHI));
      chi_last_issued = chi_last_issued | (last & (head_kind[i] == KIND_CHI));
      rho_last_issued = rho_last_issued | (last & (head_kind[i] == KIND_RHO));
      v_last_issued = v_last_issued | (last & (head_kind[i] == KIND_V));
      v_issued = v_issued | (real_item & (head_kind[i] == KIND_V));
    end
  end

  // Lanes
  logic [LANES-1:0]    lane_write_valid;
  logic [2*LANES-1:0]  lane_write_kind;
  logic [5*LANES-1:0]  lane_write_index;
  logic [32*LANES-1:0] lane_write_data;
  logic [1023:0]       dphi_chains;
  logic [1023:0]       chi_chains;
  logic [1023:0]       rho_chains;
  logic [127:0]        coefficients;

  assign coefficients = {kernel_bz, kernel_by, kernel_bx, kernel_a};

  for (genvar l = 0; l < LANES; l++) begin : lane
    xcq_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .issue_in_valid   (issue[l] & ~head_empty[l]),
      .issue_in_kind    (head_kind[l]),
      .issue_in_first   (head_first[l]),
      .issue_in_chain   (head_chain[l]),
      .issue_in_operand (head_operand[l]),
      .issue_in_element (head_element[l][3:0]),
      .issue_in_slot    (head_row[l][1:0]),
      .issue_in_word    (head_word[l]),
      .window           (window),
      .density          (density_queue),
      .coefficients     (coefficients),
      .dphi_chains      (dphi_chains),
      .chi_chains       (chi_chains),
      .rho_chains       (rho_chains),
      .write_valid      (lane_write_valid[l]),
      .write_kind       (lane_write_kind[2*l +: 2]),
      .write_index      (lane_write_index[5*l +: 5]),
      .write_data       (lane_write_data[32*l +: 32]),
      .product_valid    (product_valid[l]),
      .product_index    (product_index[10*l +: 10]),
      .product_value    (product_value[32*l +: 32])
    );
  end

  // Chain register files
  logic [LANES-1:0] dphi_write;
  logic [LANES-1:0] chi_write;
  logic [LANES-1:0] rho_write;

  for (genvar l = 0; l < LANES; l++) begin : route
    assign dphi_write[l] = lane_write_valid[l] & (lane_write_kind[2*l +: 2] == KIND_DPHI);
    assign chi_write[l] = lane_write_valid[l] & (lane_write_kind[2*l +: 2] == KIND_CHI);
    assign rho_write[l] = lane_write_valid[l] & (lane_write_kind[2*l +: 2] == KIND_RHO);
  end

  xcq_chain_file #(
    .LANES (LANES)
  ) u_dphi_file (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (dphi_write),
    .write_index (lane_write_index),
    .write_data  (lane_write_data),
    .contents    (dphi_chains)
  );

  xcq_chain_file #(
    .LANES (LANES)
  ) u_chi_file (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (chi_write),
    .write_index (lane_write_index),
    .write_data  (lane_write_data),
    .contents    (chi_chains)
  );

  xcq_chain_file #(
    .LANES (LANES)
  ) u_rho_file (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (rho_write),
    .write_index (lane_write_index),
    .write_data  (lane_write_data),
    .contents    (rho_chains)
  );

  // Write-back of phase ends
  // An item issued in cycle t is written back at the end of cycle t + 6. The delay line marks that cycle for
  // the last item of each Dphi, chi and rho phase, empty phases included.
  logic [2:0] writeback_delay [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 6; d++) begin
        writeback_delay[d] <= 3'd0;
      end
    end else begin
      writeback_delay[0] <= {rho_last_issued, chi_last_issued, dphi_last_issued};
      for (int d = 1; d < 6; d++) begin
        writeback_delay[d] <= writeback_delay[d-1];
      end
    end
  end

  // Phase flags
  // Only one Dphi phase and one chi phase can be waiting for write-back, because the next one of each kind
  // lies behind a gate that waits for it.
  logic       dphi_outstanding;
  logic       chi_outstanding;
  logic       rho_busy;
  logic [5:0] rho_functions;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dphi_outstanding <= 1'b0;
      chi_outstanding <= 1'b0;
      rho_busy <= 1'b0;
      rho_functions <= 6'd0;
      kernel_start <= 1'b0;
    end else begin
      if (dphi_end) begin
        dphi_outstanding <= 1'b1;
      end else if (writeback_delay[5][0]) begin
        dphi_outstanding <= 1'b0;
      end

      if (chi_end) begin
        chi_outstanding <= 1'b1;
      end else if (writeback_delay[5][1]) begin
        chi_outstanding <= 1'b0;
      end

      if (rho_begin) begin
        rho_busy <= 1'b1;
        rho_functions <= walk_rho_functions;
      end else if (chains_released) begin
        rho_busy <= 1'b0;
      end

      kernel_start <= writeback_delay[5][2];
    end
  end

  assign rho_allowed = ~dphi_outstanding & ~rho_busy;
  assign chi_written = ~chi_outstanding;

  // Kernel read port
  // A chain with no term reads as +0
  logic chain_used;

  assign chain_used = {3'd0, chain_read_index[2:0]} < rho_functions;
  assign chain_read_data = chain_used ? rho_chains[32 * chain_read_index +: 32] : 32'd0;

  // Point counters, a cycle behind the issue
  // The counters of this unit add their event bit every cycle instead of loading on it, so that no 16-bit group
  // needs a clock gate.
  logic        dphi_counted;
  logic        v_counted;
  logic [15:0] v_done_points;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dphi_counted <= 1'b0;
      v_counted <= 1'b0;
      dphi_done_points <= 16'd0;
      v_done_points <= 16'd0;
    end else begin
      dphi_counted <= dphi_last_issued;
      v_counted <= v_last_issued;
      dphi_done_points <= dphi_done_points + 16'(dphi_counted);
      v_done_points <= v_done_points + 16'(v_counted);
    end
  end

  // End markers
  // A marker is registered on arrival. The V items that it holds back belong to points accepted after it, so
  // they cannot come within that cycle.
  logic        marker_arrived;
  logic [15:0] marker_arrived_points;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_arrived <= 1'b0;
    end else begin
      marker_arrived <= end_marker_valid;
    end
  end

  always_ff @(posedge clk) begin
    marker_arrived_points <= end_marker_points;
  end

  // Markers with the same point count share an entry and a repeat count. Points come in batches of 16. While the
  // oldest marker (count p) waits, V(p) holds the walk, so the kernel stops by point p + 2 and the ingress by point
  // p + 32, and at most three different counts are pending. The head marker leaves in the cycle of readout_start,
  // when the readout state already holds V items back.
  logic [15:0] marker_points [4];
  logic [15:0] marker_repeats [4];
  logic [1:0]  marker_head;
  logic [1:0]  marker_tail;
  logic [1:0]  marker_last;
  logic [2:0]  marker_count;
  logic        marker_merge;
  logic        marker_new;
  logic        marker_drop;
  logic        readout_go;

  assign marker_pending = marker_count != 3'd0;
  assign marker_next = marker_points[marker_head];
  assign marker_last = marker_tail - 2'd1;
  assign marker_merge = marker_arrived & marker_pending & (marker_points[marker_last] == marker_arrived_points);
  assign marker_new = marker_arrived & ~marker_merge;
  assign marker_drop = readout_start & (marker_repeats[marker_head] == 16'd1)
                       & ~(marker_merge & (marker_last == marker_head));

  for (genvar m = 0; m < 4; m++) begin : marker
    logic        fill;
    logic        increment;
    logic        decrement;
    logic        marker_clk;
    logic [31:0] value;

    assign fill = marker_new & (marker_tail == 2'(m));
    assign increment = marker_merge & (marker_last == 2'(m));
    assign decrement = readout_start & (marker_head == 2'(m));

    xcq_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill | increment | decrement),
      .scan_en   (scan_en),
      .gated_clk (marker_clk)
    );

    always_ff @(posedge marker_clk) begin
      if (fill) begin
        value <= {marker_arrived_points, 16'd1};
      end else begin
        value[15:0] <= value[15:0] + 16'(increment) - 16'(decrement);
      end
    end

    assign marker_points[m] = value[31:16];
    assign marker_repeats[m] = value[15:0];
  end

  // Marker hold
  // A repeat count stops at 65,535. Markers taken but not yet counted are still in the pipe, so they are added to the
  // tail entry when they carry its point count, and the ingress holds the next marker header while the sum is full.
  logic [16:0] marker_waiting;

  assign marker_waiting = 17'(marker_repeats[marker_last]) + 17'(marker_arrived) + 17'(end_marker_valid)
                          + 17'(end_marker_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_marker_hold <= 1'b0;
    end else begin
      end_marker_hold <= marker_pending && marker_points[marker_last] == end_marker_points
                         && marker_waiting >= 17'd65535;
    end
  end

  // Potential readout
  // The readout starts once every V item before the marker has issued, its products have had time to reach
  // the scatter queues, and the scatter unit is idle. V items then wait until the egress has seen the readout
  // through, and after a reset until it has cleared the store.
  localparam logic [1:0] READOUT_IDLE = 2'd0;
  localparam logic [1:0] READOUT_STARTED = 2'd1;
  localparam logic [1:0] READOUT_BUSY = 2'd2;

  logic [1:0]  readout_state;
  logic [3:0]  v_quiet;

  assign readout_go = marker_pending & readout_idle & (v_done_points == marker_next) & (v_quiet >= 4'd8)
                      & scatter_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_head <= 2'd0;
      marker_tail <= 2'd0;
      marker_count <= 3'd0;
      readout_state <= READOUT_IDLE;
      readout_start <= 1'b0;
      v_quiet <= 4'd0;
    end else begin
      if (marker_new) begin
        marker_tail <= marker_tail + 2'd1;
      end
      if (marker_drop) begin
        marker_head <= marker_head + 2'd1;
      end
      marker_count <= marker_count + 3'(marker_new) - 3'(marker_drop);
      readout_start <= readout_go;

      case (readout_state)
        READOUT_IDLE: begin
          if (readout_go) begin
            readout_state <= READOUT_STARTED;
          end
        end
        READOUT_STARTED: begin
          if (egress_busy) begin
            readout_state <= READOUT_BUSY;
          end
        end
        default: begin
          if (!egress_busy) begin
            readout_state <= READOUT_IDLE;
          end
        end
      endcase

      if (v_issued) begin
        v_quiet <= 4'd0;
      end else if (v_quiet != 4'd15) begin
        v_quiet <= v_quiet + 4'd1;
      end
    end
  end

  assign readout_idle = (readout_state == READOUT_IDLE) & ~egress_busy;
  assign readout_pending = marker_pending | (readout_state != READOUT_IDLE);

`ifndef SYNTHESIS
  // Scoreboard checks
  // A shadow of every chain register is busy from the issue of an item that writes it to that item's write-back.
  // Items that read a chain, as the addend or as an operand, must find it idle, and so must items that write it.
  logic [31:0] busy [3];
  logic [15:0] chi_phases_issued;
  logic [15:0] rho_phases_issued;
  logic [15:0] v_phases_issued;
  logic [15:0] dphi_phases_written;
  logic [15:0] chi_phases_written;
  logic [15:0] chains_taken;
  longint      cycle;
  longint      last_update [1024];
  logic [4:0]  elements_used;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      for (int f = 0; f < 3; f++) begin
        busy[f] <= 32'd0;
      end
      chi_phases_issued <= 16'd0;
      rho_phases_issued <= 16'd0;
      v_phases_issued <= 16'd0;
      dphi_phases_written <= 16'd0;
      chi_phases_written <= 16'd0;
      chains_taken <= 16'd0;
      cycle <= 0;
      elements_used <= 5'd0;
      for (int x = 0; x < 1024; x++) begin
        last_update[x] <= -100;
      end
    end else begin
      logic [31:0] busy_next [3];
      logic [4:0]  element_check;

      cycle <= cycle + 1;
      for (int f = 0; f < 3; f++) begin
        busy_next[f] = busy[f];
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_write_valid[l]) begin
          assert (busy[lane_write_kind[2*l +: 2]][lane_write_index[5*l +: 5]])
            else $error("write-back to chain %0d of file %0d that was not busy", lane_write_index[5*l +: 5],
                        lane_write_kind[2*l +: 2]);
          busy_next[lane_write_kind[2*l +: 2]][lane_write_index[5*l +: 5]] = 1'b0;
        end
      end

      element_check = elements_used;
      for (int i = 0; i < LANES; i++) begin
        logic [3:0] index;
        logic [1:0] kind;
        logic [4:0] chain;
        logic [4:0] operand;
        logic [4:0] element_ahead;
        logic [4:0] row_behind;
        logic [4:0] row_ahead;
        logic [15:0] marker_ahead;

        index = head_index[i];
        kind = queue_kind[index];
        chain = queue_chain[index];
        operand = queue_operand[index];
        if (issue[i] && !queue_empty[index]) begin
          row_behind = queue_row[index] - u_window.retired_count;
          row_ahead = rows_arrived - queue_row[index];
          assert (row_behind < 5'd4 && row_ahead >= 5'd1 && row_ahead <= 5'd4)
            else $error("item issued without its basis row in the window");
          if (kind == KIND_V) begin
            assert (!busy_next[KIND_CHI][chain] && !busy[KIND_CHI][chain])
              else $error("V item read chi %0d in flight", chain);
            assert (chi_phases_written != v_phases_issued)
              else $error("V item of point %0d before chi was written back", v_phases_issued);
            marker_ahead = v_phases_issued - marker_next;
            assert (readout_state == READOUT_IDLE && !egress_busy && (!marker_pending || marker_ahead[15]))
              else $error("V item of point %0d during a readout or for a block not yet read out", v_phases_issued);
            assert (cycle - last_update[{operand, chain}] >= 8)
              else $error("V element %0d updated again after %0d cycles", {operand, chain},
                          cycle - last_update[{operand, chain}]);
            last_update[{operand, chain}] <= cycle;
          end else begin
            assert (!busy_next[kind][chain])
              else $error("item touches chain %0d of file %0d in flight", chain, kind);
            busy_next[kind][chain] = 1'b1;
          end
          if (kind == KIND_DPHI) begin
            element_ahead = elements_arrived - queue_element[index];
            assert (queue_element[index] == element_check && element_ahead >= 5'd1 && element_ahead <= 5'd16)
              else $error("Dphi item issued without its density element");
            element_check = element_check + 5'd1;
          end
          if (kind == KIND_RHO) begin
            assert (!busy_next[KIND_DPHI][operand] && !busy[KIND_DPHI][operand])
              else $error("rho item read Dphi %0d in flight", operand);
            assert (dphi_phases_written != rho_phases_issued)
              else $error("rho item of point %0d before Dphi was written back", rho_phases_issued);
            assert (chains_taken == rho_phases_issued)
              else $error("rho item of point %0d before the kernel took the previous chains", rho_phases_issued);
          end
          if (kind == KIND_CHI) begin
            logic [15:0] kernel_lead;
            kernel_lead = kernel_done_points - chi_phases_issued - 16'd1;
            assert (!kernel_lead[15])
              else $error("chi item of point %0d before the kernel finished it", chi_phases_issued);
          end
        end
      end
      elements_used <= element_check;

      for (int f = 0; f < 3; f++) begin
        busy[f] <= busy_next[f];
      end
      if (chi_last_issued) begin
        chi_phases_issued <= chi_phases_issued + 16'd1;
      end
      if (rho_last_issued) begin
        rho_phases_issued <= rho_phases_issued + 16'd1;
      end
      if (v_last_issued) begin
        v_phases_issued <= v_phases_issued + 16'd1;
      end
      if (writeback_delay[5][0]) begin
        dphi_phases_written <= dphi_phases_written + 16'd1;
      end
      if (writeback_delay[5][1]) begin
        chi_phases_written <= chi_phases_written + 16'd1;
      end
      if (chains_released) begin
        chains_taken <= chains_taken + 16'd1;
      end

      if (kernel_start) begin
        assert (busy[KIND_RHO] == 32'd0)
          else $error("kernel start with rho chains in flight");
      end
      assert (!(marker_new && marker_count == 3'd4))
        else $error("end marker queue overflow");
      assert (!(marker_merge && marker_repeats[marker_last] == 16'hFFFF))
        else $error("end marker repeat count overflow");
      assert (!(readout_go && !scatter_idle))
        else $error("readout started with the scatter unit busy");
      assert (cart_done_points == cart_points || cart_done_points == cart_points + 16'd1)
        else $error("Cartesian point count %0d does not follow its pulses (%0d)", cart_done_points, cart_points);
    end
  end
`endif

endmodule
