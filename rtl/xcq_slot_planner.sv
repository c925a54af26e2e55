// Slot planner: decides the phases of each slot and requests their basis rows in walk order.
// Slot s holds Dphi(s), chi(s-1), rho(s) and V(s-1). A slot starts with point s once its rows exist; if they do
// not yet and the kernel has finished s-1, the slot holds only chi(s-1) and V(s-1), and s waits for the next one.
// Each phase goes to the item walk as a record (kind, point, N), and its rows go to the basis window, one a cycle.
// The planner runs ahead of the lanes by as many rows as the window and its request queue hold.
module xcq_slot_planner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cart_points,
  input  logic [95:0] function_counts,
  input  logic [15:0] kernel_done_points,

  output logic        phase_push,
  output logic [1:0]  phase_kind,
  output logic [5:0]  phase_functions,
  output logic [15:0] phase_point,
  input  logic        phase_room,

  output logic        request_push,
  output logic [7:0]  request_address,
  output logic        request_read,
  output logic        request_release,
  input  logic        request_room
);

  localparam logic [2:0] STATE_DPHI = 3'd0;
  localparam logic [2:0] STATE_CHI = 3'd1;
  localparam logic [2:0] STATE_RHO = 3'd2;
  localparam logic [2:0] STATE_V = 3'd3;
  localparam logic [2:0] STATE_DECIDE = 3'd4;

  logic [2:0]  state;
  logic [15:0] slot_point;
  logic        previous_pending;
  logic        current_in_slot;
  logic [5:0]  current_functions;
  logic [5:0]  previous_functions;
  logic [1:0]  outer;
  logic [1:0]  inner;

  // Slot decision
  logic [15:0] cart_lead;
  logic [15:0] kernel_lead;
  logic        current_ready;
  logic        previous_done;

  assign cart_lead = cart_points - slot_point - 16'd1;
  assign kernel_lead = kernel_done_points - slot_point;
  assign current_ready = ~cart_lead[15];
  assign previous_done = ~kernel_lead[15];

  // Current phase
  logic        previous_phase;
  logic [15:0] point;
  logic [5:0]  functions;
  logic [1:0]  last_group;
  logic        empty;
  logic [1:0]  component;
  logic [1:0]  group;
  logic        phase_last;

  assign previous_phase = (state == STATE_CHI) | (state == STATE_V);
  assign point = previous_phase ? slot_point - 16'd1 : slot_point;
  assign functions = previous_phase ? previous_functions : current_functions;
  assign last_group = 2'((functions - 6'd1) >> 3);
  assign empty = functions == 6'd0;

  // Dphi and V read component 0 of groups 0 up, chi runs over groups within components, rho over components
  // within groups
  always_comb begin
    case (state)
      STATE_CHI: begin
        component = outer;
        group = inner;
        phase_last = empty | ((outer == 2'd3) & (inner == last_group));
      end
      STATE_RHO: begin
        component = inner;
        group = outer;
        phase_last = empty | ((inner == 2'd3) & (outer == last_group));
      end
      default: begin
        component = 2'd0;
        group = inner;
        phase_last = empty | (inner == last_group);
      end
    endcase
  end

  logic phase_first;
  logic working;
  logic needs_request;
  logic step;

  assign phase_first = (outer == 2'd0) & (inner == 2'd0);
  assign working = state != STATE_DECIDE;
  assign needs_request = ~empty | (state == STATE_V);
  assign step = working & (~phase_first | phase_room) & (~needs_request | request_room);

  assign phase_push = working & phase_first & step;
  assign phase_kind = state[1:0];
  assign phase_functions = functions;
  assign phase_point = point;

  assign request_push = step & needs_request;
  assign request_address = {point[3:0], component, group};
  assign request_read = ~empty;
  assign request_release = (state == STATE_V) & phase_last;

  // End of the inner row loop
  logic inner_last;

  assign inner_last = (state == STATE_CHI) ? (inner == last_group) : (state == STATE_RHO) & (inner == 2'd3);

  // Next phase of the slot
  logic [2:0] next_state;

  always_comb begin
    case (state)
      STATE_DPHI: next_state = previous_pending ? STATE_CHI : STATE_RHO;
      STATE_CHI: next_state = current_in_slot ? STATE_RHO : STATE_V;
      STATE_RHO: next_state = previous_pending ? STATE_V : STATE_DECIDE;
      default: next_state = STATE_DECIDE;
    endcase
  end

  // The slot advances past point s once its phases are all planned
  logic slot_advance;

  assign slot_advance = working & step & phase_last & (next_state == STATE_DECIDE) & current_in_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_point <= 16'd0;
    end else begin
      slot_point <= slot_point + 16'(slot_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_DECIDE;
      previous_pending <= 1'b0;
      current_in_slot <= 1'b0;
      current_functions <= 6'd0;
      previous_functions <= 6'd0;
      outer <= 2'd0;
      inner <= 2'd0;
    end else if (state == STATE_DECIDE) begin
      if (current_ready) begin
        state <= STATE_DPHI;
        current_in_slot <= 1'b1;
        current_functions <= function_counts[6 * slot_point[3:0] +: 6];
      end else if (previous_pending && previous_done) begin
        state <= STATE_CHI;
        current_in_slot <= 1'b0;
      end
    end else if (step) begin
      if (phase_last) begin
        outer <= 2'd0;
        inner <= 2'd0;
        state <= next_state;
        if (next_state == STATE_DECIDE) begin
          previous_pending <= current_in_slot;
          previous_functions <= current_functions;
        end
      end else if (inner_last) begin
        inner <= 2'd0;
        outer <= outer + 2'd1;
      end else begin
        inner <= inner + 2'd1;
      end
    end
  end

endmodule
