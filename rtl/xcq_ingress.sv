// Ingress of the input stream: skid buffer, packet decoder and the writes into the loaded stores.
// Beats enter a two-entry skid buffer, and the decoder works on its head. A header whose hold applies stays at the
// head, so the buffer fills and in_ready drops. A body beat is spread over one write a cycle: two density
// addresses, a shell descriptor and its primitives, or four point words. A packet tracker on the port side
// counts a batch as accepted at the edge at which its last beat moves, for the register bridge.

module xcq_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_next,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,
  input  logic [15:0]  dphi_done_points,
  input  logic [15:0]  cart_done_points,
  input  logic [15:0]  kernel_done_points,
  output logic         density_write,
  output logic [7:0]   density_address,
  output logic [127:0] density_data,
  output logic         shell_load_start,
  output logic [5:0]   shell_count,
  output logic         shell_write,
  output logic [100:0] shell_descriptor,
  output logic         primitive_write,
  output logic [63:0]  primitive_data,
  output logic         shell_load_end,
  output logic         point_write,
  output logic [5:0]   point_address,
  output logic [63:0]  point_data,
  output logic [15:0]  accepted_points,
  output logic [15:0]  port_accepted_points,
  output logic         end_marker_take,
  input  logic         end_marker_hold,
  output logic         end_marker_valid,
  output logic [15:0]  end_marker_points
);

  typedef enum logic [1:0] {
    HEADER,
    DENSITY,
    SHELLS,
    POINTS
  } state_t;

  localparam logic [3:0] TYPE_DENSITY = 4'd1;
  localparam logic [3:0] TYPE_SHELLS = 4'd2;
  localparam logic [3:0] TYPE_BATCH = 4'd3;
  localparam logic [3:0] TYPE_END = 4'd4;

  // Skid buffer
  // The head beat is what the decoder works on. The skid register catches the beat that arrives while the head
  // is held, and in_ready falls a cycle later.
  logic         ready;
  logic         ready_next;
  logic         accept;
  logic         take;
  logic         advance;
  logic         head_valid;
  logic [255:0] head;
  logic         skid_valid;
  logic [255:0] skid;
  logic         head_clk;
  logic         skid_clk;

  assign accept = in_valid && ready && rst_n;
  assign advance = take || !head_valid;
  assign ready_next = !rst_n || advance || (ready && !accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        head_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Ready and its port register
  // in_ready is ready gated by the compute reset. Its register takes the next value of both, so that no gate
  // stands between it and the pin.
  always_ff @(posedge clk) begin
    ready <= ready_next;
    in_ready <= ready_next && rst_n_next;
  end

  xcq_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (advance && (skid_valid || accept)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : in_data;
  end

  xcq_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (accept && !advance),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= in_data;
  end

  // Port-side packet tracker
  // The decoder writes a batch 8 to 12 cycles after its last beat has moved, and the register bridge needs the
  // batch in flight from that move on. The tracker follows the packet framing of the beats as they move. It decodes
  // a header in the cycle after the header moved, from a register of its fields, so that no logic stands behind
  // the data pins.
  logic        port_moved;
  logic [3:0]  port_type;
  logic [5:0]  port_shells;
  logic [7:0]  port_beats_left;
  logic        port_in_batch;
  logic [7:0]  beats_left;
  logic        in_batch;
  logic        batch_ends;
  logic [11:0] port_batches;
  logic        port_header_clk;

  xcq_clock_gate u_port_header_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_header_clk)
  );

  always_ff @(posedge port_header_clk) begin
    port_type <= in_data[3:0];
    port_shells <= in_data[13:8];
  end

  // Body beats still to come, after every beat that has moved
  always_comb begin
    beats_left = port_beats_left;
    in_batch = port_in_batch;
    if (port_moved) begin
      if (port_beats_left == 8'd0) begin
        in_batch = port_type == TYPE_BATCH;
        case (port_type)
          TYPE_DENSITY: beats_left = 8'd128;
          TYPE_SHELLS: beats_left = port_shells > 6'd32 ? 8'd64 : {1'b0, port_shells, 1'b0};
          TYPE_BATCH: beats_left = 8'd8;
          default: beats_left = 8'd0;
        endcase
      end else begin
        beats_left = port_beats_left - 8'd1;
      end
    end
  end

  assign batch_ends = in_batch && beats_left == 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_moved <= 1'b0;
      port_beats_left <= 8'd0;
      port_in_batch <= 1'b0;
      port_batches <= 12'd0;
    end else begin
      port_moved <= accept;
      port_beats_left <= beats_left;
      port_in_batch <= in_batch;
      if (accept && batch_ends) begin
        port_batches <= port_batches + 12'd1;
      end
    end
  end

  assign port_accepted_points = {port_batches, 4'd0};

  // Header fields
  logic [3:0] header_type;
  logic [5:0] header_shells;

  assign header_type = head[3:0];
  assign header_shells = head[13:8] > 6'd32 ? 6'd32 : head[13:8];

  // Shell shape, in word 3 of the first shell beat
  logic [1:0] shape_type;
  logic [2:0] shape_primitives;

  assign shape_type = head[97:96] == 2'd3 ? 2'd0 : head[97:96];
  assign shape_primitives = head[100:98] == 3'd7 ? 3'd6 : head[100:98];

  // Holds
  // accepted_points counts the batches that the decoder has written into the point store. Point counters wrap, so
  // the batch hold compares a difference.
  logic [11:0] batches;
  logic [15:0] points_in_flight;
  logic        density_hold;
  logic        shell_hold;
  logic        batch_hold;

  assign accepted_points = {batches, 4'd0};
  assign points_in_flight = accepted_points - kernel_done_points;
  assign density_hold = dphi_done_points != accepted_points;
  assign shell_hold = cart_done_points != accepted_points;
  assign batch_hold = points_in_flight > 16'd16;

  // Decoder state
  state_t     state;
  logic [6:0] beat;
  logic [1:0] step;
  logic [5:0] shells_left;
  logic       second_beat;
  logic [2:0] primitive_count;
  logic       start_pulse;
  logic       end_pulse;
  logic       marker_pulse;

  // Shell beats
  // The first beat gives the descriptor and primitives 0 and 1, the second primitives 2 to 5. A beat with no
  // write left still takes one cycle.
  logic       shell_active;
  logic       first_last;
  logic       second_last;
  logic [1:0] primitive_chunk;

  assign shell_active = state == SHELLS && !start_pulse && shells_left != 6'd0 && head_valid;
  assign first_last = {1'b0, step} == (shape_primitives > 3'd2 ? 3'd2 : shape_primitives);
  assign second_last = {1'b0, step} + 3'd3 >= primitive_count;
  assign primitive_chunk = second_beat ? step : {1'b1, step[1]};

  always_comb begin
    take = 1'b0;
    if (head_valid) begin
      case (state)
        HEADER: begin
          case (header_type)
            TYPE_DENSITY: take = !density_hold;
            TYPE_SHELLS: take = !shell_hold;
            TYPE_BATCH: take = !batch_hold;
            TYPE_END: take = !end_marker_hold;
            default: take = 1'b1;
          endcase
        end
        DENSITY: take = step[0];
        SHELLS: take = shell_active && (second_beat ? second_last : first_last);
        POINTS: take = step == 2'd3;
        default: take = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      beat <= 7'd0;
      step <= 2'd0;
      shells_left <= 6'd0;
      second_beat <= 1'b0;
      primitive_count <= 3'd0;
      batches <= 12'd0;
      start_pulse <= 1'b0;
      end_pulse <= 1'b0;
      marker_pulse <= 1'b0;
    end else begin
      start_pulse <= 1'b0;
      end_pulse <= 1'b0;
      marker_pulse <= 1'b0;
      case (state)
        HEADER: begin
          beat <= 7'd0;
          step <= 2'd0;
          second_beat <= 1'b0;
          if (take) begin
            case (header_type)
              TYPE_DENSITY: state <= DENSITY;
              TYPE_SHELLS: begin
                state <= SHELLS;
                shells_left <= header_shells;
                start_pulse <= 1'b1;
              end
              TYPE_BATCH: state <= POINTS;
              TYPE_END: marker_pulse <= 1'b1;
              default: state <= HEADER;
            endcase
          end
        end

        DENSITY: begin
          if (head_valid) begin
            step <= step + 2'd1;
          end
          if (take) begin
            step <= 2'd0;
            beat <= beat + 7'd1;
            if (beat == 7'd127) begin
              state <= HEADER;
            end
          end
        end

        SHELLS: begin
          if (!start_pulse && shells_left == 6'd0) begin
            end_pulse <= 1'b1;
            state <= HEADER;
          end else if (shell_active) begin
            step <= step + 2'd1;
            if (take) begin
              step <= 2'd0;
              second_beat <= !second_beat;
              if (!second_beat) begin
                primitive_count <= shape_primitives;
              end else begin
                shells_left <= shells_left - 6'd1;
                if (shells_left == 6'd1) begin
                  end_pulse <= 1'b1;
                  state <= HEADER;
                end
              end
            end
          end
        end

        POINTS: begin
          if (head_valid) begin
            step <= step + 2'd1;
          end
          if (take) begin
            beat <= beat + 7'd1;
            if (beat[2:0] == 3'd7) begin
              batches <= batches + 12'd1;
              state <= HEADER;
            end
          end
        end

        default: state <= HEADER;
      endcase
    end
  end

  // Density block
  // Beat j holds elements 8j to 8j + 7, and address a holds 4a to 4a + 3.
  assign density_write = state == DENSITY && head_valid;
  assign density_address = {beat, step[0]};
  assign density_data = step[0] ? head[255:128] : head[127:0];

  // Shell table
  assign shell_load_start = start_pulse;
  assign shell_count = shells_left;
  assign shell_write = shell_active && !second_beat && step == 2'd0;
  assign shell_descriptor = {shape_primitives, shape_type, head[95:0]};
  assign primitive_write = shell_active && (second_beat ? {1'b0, step} + 3'd2 < primitive_count : step != 2'd0);
  assign primitive_data = head[64*primitive_chunk +: 64];
  assign shell_load_end = end_pulse;

  // Point store
  // Beat j of a batch holds points 2j and 2j + 1, which are words 4j to 4j + 3 of the batch's half.
  assign point_write = state == POINTS && head_valid;
  assign point_address = {batches[0], beat[2:0], step};
  assign point_data = head[64*step +: 64];

  // End markers
  assign end_marker_take = state == HEADER && take && header_type == TYPE_END;
  assign end_marker_valid = marker_pulse;
  assign end_marker_points = accepted_points;

endmodule
