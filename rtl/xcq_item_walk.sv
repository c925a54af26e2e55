// Item walk: expands the planner's phase records into items, in the loop order of the specification.
// Each cycle it writes a chunk of up to four consecutive items of one inner loop to the item queue, so a chunk
// never spans two basis rows, and each item carries the distance in items back to its chain's previous term
// (31 for none). A phase starts once its inputs are final: chi(p) when the kernel has finished p, rho(p) when
// Dphi(p) is written back and the kernel has taken the previous chains, and V(p) when chi(p) is written back and
// the potential store is free for p. A phase without functions is one empty item.
module xcq_item_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        phase_push,
  input  logic [1:0]  phase_kind,
  input  logic [5:0]  phase_functions,
  input  logic [15:0] phase_point,
  output logic        phase_room,

  input  logic [15:0] kernel_done_points,
  input  logic        rho_allowed,
  input  logic        chi_written,
  input  logic        readout_idle,
  input  logic        marker_pending,
  input  logic [15:0] marker_points,
  input  logic        queue_room,

  output logic        emit,
  output logic [2:0]  emit_count,
  output logic [1:0]  emit_kind,
  output logic        emit_empty,
  output logic        emit_first,
  output logic [4:0]  emit_distance,
  output logic [4:0]  emit_row,
  output logic [19:0] emit_chain,
  output logic [19:0] emit_operand,
  output logic [19:0] emit_element,
  output logic [11:0] emit_word,
  output logic [3:0]  emit_row_last,
  output logic [3:0]  emit_phase_last,
  output logic        rho_begin,
  output logic [5:0]  rho_functions,
  output logic        dphi_end,
  output logic        chi_end
);

  localparam logic [1:0] KIND_DPHI = 2'd0;
  localparam logic [1:0] KIND_CHI = 2'd1;
  localparam logic [1:0] KIND_RHO = 2'd2;
  localparam logic [1:0] KIND_V = 2'd3;

  // Phase queue
  // A record is {kind, N, point, N - 1, size of the last rho block, N as a chain distance}, so that the walk does
  // no arithmetic on N.
  logic [37:0] record [4];
  logic [1:0]  record_head;
  logic [1:0]  record_tail;
  logic [2:0]  record_count;
  logic        phase_valid;
  logic        phase_done;
  logic [5:0]  push_last_index;
  logic [3:0]  push_last_block_size;
  logic [4:0]  push_distance;
  logic [37:0] pushed;

  assign phase_room = record_count != 3'd4;
  assign phase_valid = record_count != 3'd0;
  assign push_last_index = phase_functions - 6'd1;
  assign push_last_block_size = 4'(phase_functions - {push_last_index[4:3], 3'd0});
  assign push_distance = (phase_functions >= 6'd31) ? 5'd31 : phase_functions[4:0];
  assign pushed = {phase_kind, phase_functions, phase_point, push_last_index[4:0], push_last_block_size,
                   push_distance};

  for (genvar r = 0; r < 4; r++) begin : phase_record
    logic        load;
    logic        record_clk;
    logic [37:0] value;

    assign load = phase_push & (record_tail == 2'(r));

    xcq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      value <= pushed;
    end

    assign record[r] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head <= 2'd0;
      record_tail <= 2'd0;
      record_count <= 3'd0;
    end else begin
      if (phase_push) begin
        record_tail <= record_tail + 2'd1;
      end
      if (phase_done) begin
        record_head <= record_head + 2'd1;
      end
      record_count <= record_count + 3'(phase_push) - 3'(phase_done);
    end
  end

  // Current phase
  // The head record, but for its point, is copied into a register, so that the walk starts from a flop and not
  // from the queue's read multiplexer. A record pushed into an empty queue goes straight there.
  logic [21:0] current;
  logic [1:0]  head_after;
  logic [1:0]  kind;
  logic [5:0]  functions;
  logic [4:0]  last_index;
  logic [3:0]  last_block_size;
  logic [4:0]  functions_distance;

  assign head_after = record_head + 2'(phase_done);

  always_ff @(posedge clk) begin
    if (phase_push && record_tail == head_after) begin
      current <= {pushed[37:30], pushed[13:0]};
    end else if (phase_done) begin
      current <= {record[record_head + 2'd1][37:30], record[record_head + 2'd1][13:0]};
    end else begin
      current <= {record[record_head][37:30], record[record_head][13:0]};
    end
  end

  assign {kind, functions, last_index, last_block_size, functions_distance} = current;

  // Loop position
  // Dphi: outer nu, inner mu. chi: outer q, inner nu. rho: outer b, middle q, inner j. V: outer mu, inner nu.
  // left holds the items of the inner loop not yet written, from its second chunk on.
  logic [4:0] outer;
  logic [1:0] middle;
  logic [4:0] inner;
  logic [5:0] left;
  logic [4:0] element_next;
  logic [4:0] row_next;

  logic       empty;
  logic       last_block;
  logic [5:0] limit;
  logic [5:0] remaining;
  logic       run_last;
  logic       outer_last;
  logic       row_start;
  logic       row_end;
  logic       phase_end;
  logic       begin_phase;
  logic [5:0] chain_gap;
  logic [4:0] distance;

  assign empty = functions == 6'd0;
  assign last_block = outer[1:0] == last_index[4:3];
  assign limit = (kind != KIND_RHO) ? functions : last_block ? {2'd0, last_block_size} : 6'd8;
  assign remaining = (inner == 5'd0) ? limit : left;
  assign run_last = remaining <= 6'd4;
  assign outer_last = outer == last_index;
  assign begin_phase = (outer == 5'd0) & (middle == 2'd0) & (inner == 5'd0);

  // A rho chain comes round after the rest of block b-1 and the start of block b, 32 items when b is full
  assign chain_gap = 6'd32 - 6'(middle) * (6'd8 - {2'd0, last_block_size});

  always_comb begin
    case (kind)
      KIND_DPHI: begin
        row_start = (inner == 5'd0) & (outer[2:0] == 3'd0);
        row_end = run_last & ((outer[2:0] == 3'd7) | outer_last);
        phase_end = run_last & outer_last;
        emit_first = outer == 5'd0;
        distance = (outer == 5'd0) ? 5'd31 : functions_distance;
      end
      KIND_CHI: begin
        row_start = inner[2:0] == 3'd0;
        row_end = run_last | inner[2];
        phase_end = run_last & (outer[1:0] == 2'd3);
        emit_first = outer == 5'd0;
        distance = (outer == 5'd0) ? 5'd31 : functions_distance;
      end
      KIND_RHO: begin
        row_start = inner == 5'd0;
        row_end = run_last;
        phase_end = run_last & (middle == 2'd3) & last_block;
        emit_first = outer == 5'd0;
        distance = ((outer == 5'd0) || !last_block || (chain_gap >= 6'd31)) ? 5'd31 : chain_gap[4:0];
      end
      default: begin
        row_start = (inner == 5'd0) & (outer[2:0] == 3'd0);
        row_end = run_last & ((outer[2:0] == 3'd7) | outer_last);
        phase_end = run_last & outer_last;
        emit_first = 1'b1;
        distance = 5'd31;
      end
    endcase
  end

  // Phase gates, checked at the first chunk
  // The kernel and readout conditions are registered for the record that is current in the next cycle. Once
  // true for a phase they stay true: kernel_done_points only grows, and a readout can only start for a marker
  // at or before the point, which the same condition excludes. A record that bypasses the queue waits a cycle
  // for them. The write-back flags change within a cycle of the phase before, so they are taken as they are.
  logic [15:0] head_point;
  logic [15:0] following_point;
  logic        kernel_ok;
  logic        readout_ok;
  logic        gate;

  function automatic logic kernel_finished(input logic [15:0] done, input logic [15:0] item_point);
    logic [15:0] lead;
    lead = done - item_point - 16'd1;
    return ~lead[15];
  endfunction

  function automatic logic store_free(input logic idle, input logic pending, input logic [15:0] marker,
                                      input logic [15:0] item_point);
    logic [15:0] ahead;
    ahead = item_point - marker;
    return idle & (~pending | ahead[15]);
  endfunction

  assign head_point = record[record_head][29:14];
  assign following_point = record[record_head + 2'd1][29:14];

  always_ff @(posedge clk) begin
    if (phase_push && record_tail == head_after) begin
      kernel_ok <= 1'b0;
      readout_ok <= 1'b0;
    end else if (phase_done) begin
      kernel_ok <= kernel_finished(kernel_done_points, following_point);
      readout_ok <= store_free(readout_idle, marker_pending, marker_points, following_point);
    end else begin
      kernel_ok <= kernel_finished(kernel_done_points, head_point);
      readout_ok <= store_free(readout_idle, marker_pending, marker_points, head_point);
    end
  end

  always_comb begin
    case (kind)
      KIND_CHI: gate = kernel_ok;
      KIND_RHO: gate = rho_allowed;
      KIND_V: gate = chi_written & readout_ok;
      default: gate = 1'b1;
    endcase
  end

  assign emit = phase_valid & queue_room & (~begin_phase | gate);
  assign phase_done = emit & (empty | phase_end);

  // Chunk
  assign emit_count = empty ? 3'd1 : run_last ? remaining[2:0] : 3'd4;
  assign emit_kind = kind;
  assign emit_empty = empty;
  assign emit_distance = distance;
  assign emit_row = row_start ? row_next : row_next - 5'd1;

  for (genvar i = 0; i < 4; i++) begin : item
    logic [4:0] position;
    logic       last;

    assign position = inner + 5'(i);
    assign last = 3'(i + 1) == emit_count;

    always_comb begin
      case (kind)
        KIND_DPHI: begin
          emit_chain[5*i +: 5] = position;
          emit_operand[5*i +: 5] = outer;
          emit_word[3*i +: 3] = outer[2:0];
        end
        KIND_CHI: begin
          emit_chain[5*i +: 5] = position;
          emit_operand[5*i +: 5] = outer;
          emit_word[3*i +: 3] = position[2:0];
        end
        KIND_RHO: begin
          emit_chain[5*i +: 5] = {middle, position[2:0]};
          emit_operand[5*i +: 5] = {outer[1:0], position[2:0]};
          emit_word[3*i +: 3] = position[2:0];
        end
        default: begin
          emit_chain[5*i +: 5] = position;
          emit_operand[5*i +: 5] = outer;
          emit_word[3*i +: 3] = outer[2:0];
        end
      endcase
    end

    assign emit_element[5*i +: 5] = element_next + 5'(i);
    assign emit_row_last[i] = ~empty & row_end & last;
    assign emit_phase_last[i] = (empty | phase_end) & last;
  end

  // Events for the sequencer's phase flags
  assign rho_begin = emit & (kind == KIND_RHO) & begin_phase;
  assign rho_functions = functions;
  assign dphi_end = phase_done & (kind == KIND_DPHI);
  assign chi_end = phase_done & (kind == KIND_CHI);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outer <= 5'd0;
      middle <= 2'd0;
      inner <= 5'd0;
      left <= 6'd0;
      element_next <= 5'd0;
      row_next <= 5'd0;
    end else if (emit) begin
      if (kind == KIND_DPHI && !empty) begin
        element_next <= element_next + 5'(emit_count);
      end
      if (row_start && !empty) begin
        row_next <= row_next + 5'd1;
      end

      if (phase_done) begin
        outer <= 5'd0;
        middle <= 2'd0;
        inner <= 5'd0;
      end else if (!run_last) begin
        inner <= inner + 5'd4;
        left <= remaining - 6'd4;
      end else if (kind == KIND_RHO && middle != 2'd3) begin
        inner <= 5'd0;
        middle <= middle + 2'd1;
      end else begin
        inner <= 5'd0;
        middle <= 2'd0;
        outer <= outer + 5'd1;
      end
    end
  end

endmodule
