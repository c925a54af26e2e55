// Shell table against release 2.0's ring, both driven by the same ingress and radial stimulus
module xcq_shell_table_tb;

  localparam int SHELLS = 32;
  localparam int PRIMITIVES = 192;
  localparam int PERIOD = 22;
  localparam int QUIET = 49;
  localparam int STALL_LIMIT = 200000;

  logic clk = 1'b0;

  always #500 clk = ~clk;

  // Ingress side
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         shell_load_start = 1'b0;
  logic [5:0]   shell_count = 6'd0;
  logic         shell_write = 1'b0;
  logic [100:0] shell_descriptor = '0;
  logic         primitive_write = 1'b0;
  logic [63:0]  primitive_data = '0;
  logic         shell_load_end = 1'b0;

  // Radial side
  logic         shell_advance;
  logic         primitive_advance;
  logic         rewind;

  // Outputs of both tables
  logic         ring_table_ready;
  logic [5:0]   ring_table_shell_count;
  logic [5:0]   ring_function_count;
  logic [100:0] ring_head_shell;
  logic [63:0]  ring_head_primitive;
  logic         store_table_ready;
  logic [5:0]   store_table_shell_count;
  logic [5:0]   store_function_count;
  logic [100:0] store_head_shell;
  logic [63:0]  store_head_primitive;

  xcq_shell_table_ring ring (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .shell_load_start  (shell_load_start),
    .shell_count       (shell_count),
    .shell_write       (shell_write),
    .shell_descriptor  (shell_descriptor),
    .primitive_write   (primitive_write),
    .primitive_data    (primitive_data),
    .shell_load_end    (shell_load_end),
    .table_ready       (ring_table_ready),
    .table_shell_count (ring_table_shell_count),
    .function_count    (ring_function_count),
    .head_shell        (ring_head_shell),
    .head_primitive    (ring_head_primitive),
    .shell_advance     (shell_advance),
    .primitive_advance (primitive_advance),
    .rewind            (rewind)
  );

  xcq_shell_table dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .shell_load_start  (shell_load_start),
    .shell_count       (shell_count),
    .shell_write       (shell_write),
    .shell_descriptor  (shell_descriptor),
    .primitive_write   (primitive_write),
    .primitive_data    (primitive_data),
    .shell_load_end    (shell_load_end),
    .table_ready       (store_table_ready),
    .table_shell_count (store_table_shell_count),
    .function_count    (store_function_count),
    .head_shell        (store_head_shell),
    .head_primitive    (store_head_primitive),
    .shell_advance     (shell_advance),
    .primitive_advance (primitive_advance),
    .rewind            (rewind)
  );

  // Cycle count
  // Cycle n runs from the nth rising edge to the next one.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Loaded table, as the ingress sends it
  logic [100:0] plan_shells [SHELLS];
  logic [63:0]  plan_primitives [PRIMITIVES];
  int           plan_base [SHELLS + 1];

  // Radial unit
  // The same frame schedule and point rules as xcq_radial, reading the ring's outputs. A shell is decided at phase
  // 0 of a 22-cycle frame and advanced at phase 6. Its primitives leave at phases 4, 9, 14 and 19 of the next
  // frame and at 2 and 3 of the one after, and an early point end asks for a rewind at phase 4 of that frame.
  logic [4:0] phase;
  logic [3:0] frame_shell;
  logic [2:0] frame_settle;
  logic [2:0] frame_early;
  logic [2:0] frame_primitives [4];
  logic [5:0] frame_index [4];
  logic       in_point;
  logic [5:0] shell_index;
  logic [5:0] first_function;
  logic       all_six;
  logic       settling;
  logic       continue_full;
  logic       contexts_busy;
  logic       frame_start;

  assign frame_start = phase == 5'd0;

  // Decision at the frame start
  logic [2:0] new_primitives;
  logic [1:0] new_type;
  logic [2:0] new_functions;
  logic [6:0] functions_sum;
  logic       new_last;
  logic       new_all_six;
  logic       point_ready;
  logic       start_point;
  logic       decide;
  logic       decide_empty;
  logic       decide_shell;
  logic       point_end;
  logic       full_end;
  logic       settle;
  logic       early_end;

  assign new_primitives = ring_head_shell[100:98];
  assign new_type = ring_head_shell[97:96] == 2'd3 ? 2'd0 : ring_head_shell[97:96];

  always_comb begin
    case (new_type)
      2'd1: new_functions = 3'd3;
      2'd2: new_functions = 3'd6;
      default: new_functions = 3'd1;
    endcase
  end

  assign functions_sum = {1'b0, first_function} + {4'd0, new_functions};
  assign new_last = (shell_index == ring_table_shell_count - 6'd1) | (functions_sum >= 7'd32);
  assign new_all_six = (all_six | ~in_point) & (new_primitives >= 3'd6);
  assign start_point = ~in_point & point_ready & (continue_full | (ring_table_ready & ~settling));
  assign decide = frame_start & ~contexts_busy & (in_point | start_point);
  assign decide_empty = decide & ~in_point & (ring_table_shell_count == 6'd0);
  assign decide_shell = decide & ~decide_empty;
  assign point_end = decide_empty | (decide_shell & new_last);
  assign full_end = (shell_index == 6'd31) & new_all_six;
  assign settle = decide_shell & new_last & ~full_end;
  assign early_end = decide_shell & new_last & (shell_index != ring_table_shell_count - 6'd1);

  // Take schedule
  logic       take;
  logic [2:0] take_primitive;
  logic [1:0] take_frame;

  always_comb begin
    take = 1'b1;
    take_primitive = 3'd0;
    take_frame = 2'd1;
    case (phase)
      5'd2: begin take_primitive = 3'd4; take_frame = 2'd2; end
      5'd3: begin take_primitive = 3'd5; take_frame = 2'd2; end
      5'd4: begin take_primitive = 3'd0; end
      5'd9: begin take_primitive = 3'd1; end
      5'd14: begin take_primitive = 3'd2; end
      5'd19: begin take_primitive = 3'd3; end
      default: begin take = 1'b0; end
    endcase
  end

  assign shell_advance = frame_shell[0] & (phase == 5'd6);
  assign primitive_advance = take & frame_shell[take_frame] & (take_primitive < frame_primitives[take_frame]);
  assign rewind = frame_early[2] & (phase == 5'd4);

  // Frames and point state
  int since_decide_shell = 1000;
  int point_ends = 0;
  int points_started = 0;
  int full_continues = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'd0;
      frame_shell <= '0;
      frame_settle <= '0;
      frame_early <= '0;
      in_point <= 1'b0;
      shell_index <= 6'd0;
      first_function <= 6'd0;
      all_six <= 1'b0;
      settling <= 1'b0;
      continue_full <= 1'b0;
      since_decide_shell <= 1000;
    end else begin
      phase <= phase == 5'(PERIOD - 1) ? 5'd0 : phase + 5'd1;
      since_decide_shell <= decide_shell ? 0 : (since_decide_shell < 1000 ? since_decide_shell + 1 : 1000);

      if (frame_start) begin
        frame_shell <= {frame_shell[2:0], decide_shell};
        frame_settle <= {frame_settle[1:0], settle};
        frame_early <= {frame_early[1:0], early_end};
        frame_primitives[0] <= new_primitives;
        frame_index[0] <= shell_index;
        for (int k = 1; k < 4; k++) begin
          frame_primitives[k] <= frame_primitives[k-1];
          frame_index[k] <= frame_index[k-1];
        end
        continue_full <= decide_shell & new_last & full_end;
      end

      if (decide_shell) begin
        in_point <= ~new_last;
        shell_index <= new_last ? 6'd0 : shell_index + 6'd1;
        first_function <= new_last ? 6'd0 : functions_sum[5:0];
        all_six <= new_all_six;
      end

      if (settle) begin
        settling <= 1'b1;
      end else if (frame_settle[2] && phase == 5'd4) begin
        settling <= 1'b0;
      end

      if (decide & point_end) begin
        point_ends <= point_ends + 1;
      end
      if (decide & start_point) begin
        points_started <= points_started + 1;
        if (continue_full) begin
          full_continues <= full_continues + 1;
        end
      end
    end
  end

  // Point coordinates
  // A point's coordinates are fetched only after the previous point has ended, at least 12 cycles later, and the
  // frame decisions stall now and then as they do when every context is busy.
  int points_requested = 0;
  int points_fetched = 0;
  int fetch_wait = 0;
  int busy_percent = 15;
  logic coordinates_used;

  always @(posedge clk) begin
    contexts_busy <= ($urandom % 100) < busy_percent;
    if (!rst_n) begin
      point_ready <= 1'b0;
      coordinates_used <= 1'b0;
      fetch_wait <= 2;
      points_fetched <= points_requested;
    end else if (decide & point_end) begin
      point_ready <= 1'b0;
      coordinates_used <= 1'b0;
      fetch_wait <= 12 + (($urandom % 4) == 0 ? $urandom % 60 : 0);
    end else if (decide & start_point) begin
      point_ready <= 1'b0;
      coordinates_used <= 1'b1;
    end else if (!point_ready && !coordinates_used && points_requested != points_fetched) begin
      if (fetch_wait > 0) begin
        fetch_wait <= fetch_wait - 1;
      end else begin
        point_ready <= 1'b1;
        points_fetched <= points_fetched + 1;
      end
    end
  end

  // Comparison and counts
  int   checked_cycles = 0;
  int   head_compares = 0;
  int   head_differences = 0;
  bit   checking = 1'b0;
  bit   forcing = 1'b0;
  bit   shells_defined = 1'b0;
  bit   load_active = 1'b0;
  bit   rewind_active = 1'b0;
  int   load_shell_writes = 0;
  int   load_primitive_writes = 0;
  int   last_shells = -1;
  int   last_primitives = -1;
  int   last_take_cycle = -1;
  int   last_load_end_cycle = -1;
  int   loads = 0;
  int   loads_completed = 0;
  int   loads_full = 0;
  int   loads_one = 0;
  int   loads_empty = 0;
  int   loads_fewer = 0;
  int   loads_turning = 0;
  int   loads_turning_one = 0;
  int   turning_one_first = 1000;
  int   turning_one_last = 0;
  int   loads_rewinding = 0;
  int   loads_after_reset = 0;
  int   takes = 0;
  int   shell_takes = 0;
  int   rewinds = 0;
  int   resets = 0;
  int   resets_loading = 0;
  int   resets_taking = 0;
  int   reset_release_cycle = -100;
  logic previous_rst_n = 1'b0;

  function automatic string activity();
    if (!rst_n) return "in reset";
    if (load_active) return "loading";
    if (rewind_active) return "rewinding";
    if (in_point || since_decide_shell < QUIET) return "taking";
    if (!ring_table_ready) return "turning";
    return "idle";
  endfunction

  task automatic mismatch(input string port, input string ring_value, input string store_value);
    $error("cycle %0d: %s differs while %s: ring %s, store %s", cycle, port, activity(), ring_value, store_value);
    $fatal(1, "FAIL xcq_shell_table: ports differ from the release 2.0 ring");
  endtask

  task automatic stimulus_fault(input string message);
    $fatal(1, "FAIL xcq_shell_table: stimulus at cycle %0d: %s", cycle, message);
  endtask

  // Each cycle's outputs and inputs are sampled at the edge that ends it
  always @(posedge clk) begin
    if (checking && !forcing) begin
      checked_cycles++;
      if (store_table_ready !== ring_table_ready) begin
        mismatch("table_ready", $sformatf("%b", ring_table_ready), $sformatf("%b", store_table_ready));
      end
      if (store_table_shell_count !== ring_table_shell_count) begin
        mismatch("table_shell_count", $sformatf("%0d", ring_table_shell_count),
                 $sformatf("%0d", store_table_shell_count));
      end
      if (store_function_count !== ring_function_count) begin
        mismatch("function_count", $sformatf("%0d", ring_function_count), $sformatf("%0d", store_function_count));
      end
      if (shells_defined && store_head_shell !== ring_head_shell) begin
        mismatch("head_shell", $sformatf("%h", ring_head_shell), $sformatf("%h", store_head_shell));
      end
      if (primitive_advance) begin
        head_compares++;
        if (store_head_primitive !== ring_head_primitive) begin
          mismatch("head_primitive", $sformatf("%h", ring_head_primitive), $sformatf("%h", store_head_primitive));
        end
      end else if (shells_defined && store_head_primitive !== ring_head_primitive) begin
        head_differences++;
      end
    end

    // The ring must give what was loaded, or the stimulus is not what the radial unit sees
    if (rst_n && shell_advance && ring_head_shell !== plan_shells[frame_index[0]]) begin
      stimulus_fault($sformatf("ring head_shell %h at shell %0d, loaded %h", ring_head_shell, frame_index[0],
                               plan_shells[frame_index[0]]));
    end
    if (rst_n && (load_active || shell_load_start) && (shell_advance || primitive_advance || rewind)) begin
      stimulus_fault("take or rewind during a load");
    end
    if (rst_n && primitive_advance) begin
      if (ring_head_primitive !== plan_primitives[plan_base[frame_index[take_frame]] + take_primitive]) begin
        stimulus_fault($sformatf("ring head_primitive %h at primitive %0d of shell %0d, loaded %h",
                                 ring_head_primitive, take_primitive, frame_index[take_frame],
                                 plan_primitives[plan_base[frame_index[take_frame]] + take_primitive]));
      end
    end

    // Counts
    if (primitive_advance) begin
      takes++;
      last_take_cycle = cycle;
    end
    if (shell_advance) begin
      shell_takes++;
    end
    if (!rst_n && previous_rst_n) begin
      resets++;
      if (load_active) begin
        resets_loading++;
      end else if (in_point || since_decide_shell < QUIET) begin
        resets_taking++;
      end
    end
    if (rst_n && !previous_rst_n) begin
      reset_release_cycle = cycle;
    end
    previous_rst_n = rst_n;
    if (!rst_n) begin
      checking = 1'b1;
    end

    if (!rst_n) begin
      load_active = 1'b0;
      rewind_active = 1'b0;
    end else begin
      if (rewind) begin
        rewinds++;
        rewind_active = 1'b1;
      end else if (ring_table_ready) begin
        rewind_active = 1'b0;
      end
      if (shell_load_start) begin
        loads++;
        if (cycle - reset_release_cycle < 8) begin
          loads_after_reset++;
        end
        if (!ring_table_ready && rewind_active) begin
          loads_rewinding++;
        end else if (!ring_table_ready) begin
          loads_turning++;
          if (last_primitives == 1 && last_take_cycle > last_load_end_cycle) begin
            loads_turning_one++;
            turning_one_first = cycle - last_take_cycle - 1 < turning_one_first ? cycle - last_take_cycle - 1
                                                                                : turning_one_first;
            turning_one_last = cycle - last_take_cycle - 1 > turning_one_last ? cycle - last_take_cycle - 1
                                                                               : turning_one_last;
          end
        end
        load_active = 1'b1;
        rewind_active = 1'b0;
        load_shell_writes = 0;
        load_primitive_writes = 0;
      end
      if (shell_write) begin
        load_shell_writes++;
      end
      if (primitive_write) begin
        load_primitive_writes++;
      end
      if (shell_load_end && load_active) begin
        loads_completed++;
        load_active = 1'b0;
        last_load_end_cycle = cycle;
        if (load_shell_writes == SHELLS) begin
          shells_defined = 1'b1;
        end
        loads_full += load_primitive_writes == PRIMITIVES;
        loads_one += load_primitive_writes == 1;
        loads_empty += load_shell_writes == 0;
        loads_fewer += last_shells >= 0 && load_shell_writes < last_shells;
        last_shells = load_shell_writes;
        last_primitives = load_primitive_writes;
      end
    end
  end

  // Director
  // Its inputs change at the falling edge, to keep clear of the tables' rising edge, where a timed process's
  // assignments race with the registers in the simulator. A sequence is a list of actions run by one executor,
  // since the simulator expands every call of a timed task in place. A reset falls due at a chosen write or take,
  // or at a random cycle of some rounds, and skips the actions up to the next RESUME.
  localparam int LOAD = 0;
  localparam int POINTS = 1;
  localparam int IDLE = 2;
  localparam int QUIET_WAIT = 3;
  localparam int ROTATIONS = 4;
  localparam int RESET = 5;
  localparam int RESUME = 6;

  localparam int SHAPE_RANDOM = 0;
  localparam int SHAPE_FULL = 1;
  localparam int SHAPE_ONE = 2;
  localparam int SHAPE_EARLY = 3;

  typedef struct {
    int kind;
    int count;
    int shape;
    int stall;
    int reset_at;
    int reset_delay;
  } action_t;

  action_t actions [$];
  bit      aborted = 1'b0;
  int      reset_countdown = -1;

  function automatic void add(input int kind, input int count = 0, input int shape = SHAPE_RANDOM,
                              input int reset_at = -1, input int reset_delay = 0);
    action_t action;
    action.kind = kind;
    action.count = count;
    action.shape = shape;
    action.stall = ($urandom % 3) == 0 ? 0 : $urandom % 40;
    action.reset_at = reset_at;
    action.reset_delay = reset_delay;
    actions.push_back(action);
  endfunction

  task automatic step();
    @(negedge clk);
    if (reset_countdown > 0) begin
      reset_countdown--;
    end
    if (reset_countdown == 0) begin
      reset_countdown = -1;
      rst_n = 1'b0;
      aborted = 1'b1;
    end
  endtask

  task automatic drive_idle(input int shells_left);
    shell_load_start = 1'b0;
    shell_write = 1'b0;
    primitive_write = 1'b0;
    shell_load_end = 1'b0;
    shell_count = 6'(shells_left);
    shell_descriptor = {3'($urandom % 7), 2'($urandom % 3), $urandom, $urandom, $urandom};
    primitive_data = {$urandom, $urandom};
  endtask

  // Reset of one to four edges, with the ingress and the radial unit in reset as well
  task automatic finish_reset();
    int extra = $urandom % 4;

    @(negedge clk);
    drive_idle(0);
    repeat (extra) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    aborted = 1'b0;

    // The ingress's first start pulse comes in the third cycle after the reset
    @(negedge clk);
    drive_idle(0);
  endtask

  // Table shapes
  int table_primitives [SHELLS];
  int table_types [SHELLS];

  function automatic void shape_table(input int shells, input int shape);
    int one = $urandom % (shells > 0 ? shells : 1);
    for (int s = 0; s < SHELLS; s++) begin
      case (shape)
        SHAPE_FULL: begin
          table_primitives[s] = 6;
          table_types[s] = 0;
        end
        SHAPE_ONE: begin
          table_primitives[s] = s == one ? 1 : 0;
          table_types[s] = $urandom % 3;
        end
        SHAPE_EARLY: begin
          table_primitives[s] = ($urandom % 3) == 0 ? 6 : 1 + $urandom % 6;
          table_types[s] = ($urandom % 4) == 0 ? 1 : 2;
        end
        default: begin
          case ($urandom % 8)
            0: table_primitives[s] = 0;
            1, 2, 3: table_primitives[s] = 6;
            default: table_primitives[s] = 1 + $urandom % 5;
          endcase
          table_types[s] = ($urandom % 2) == 0 ? 0 : 1 + $urandom % 2;
        end
      endcase
    end
  endfunction

  function automatic void plan_table(input int shells);
    int index = 0;
    for (int s = 0; s < SHELLS; s++) begin
      plan_base[s] = index;
      plan_shells[s] = {3'(table_primitives[s]), 2'(table_types[s]), $urandom, $urandom, $urandom};
      for (int j = 0; j < table_primitives[s]; j++) begin
        plan_primitives[index] = {$urandom, $urandom};
        index++;
      end
    end
    plan_base[SHELLS] = index;
  endfunction

  // Load in the ingress's steps: the start pulse with the shell count, then for each shell a first beat
  // (descriptor, then primitives 0 and 1) and a second beat (primitives 2 to 5, or one empty step), with stalls
  // where a beat is late, and the end pulse after the last step. A beat, once there, gives one step a cycle.
  // reset_write puts a reset on that write, counted from 0 over shells and primitives.
  task automatic load_table(input int shells, input int stall_percent, input int reset_write);
    int writes = 0;
    int index = 0;

    plan_table(shells);
    step();
    if (aborted) return;
    drive_idle(shells);
    shell_load_start = 1'b1;

    for (int s = 0; s < shells; s++) begin
      int p = table_primitives[s];
      int first_steps = p > 2 ? 3 : p + 1;
      int second_steps = p > 3 ? p - 2 : 1;

      for (int st = 0; st < first_steps + second_steps; st++) begin
        step();
        if (aborted) return;
        drive_idle(shells - s);
        while ((st == 0 || st == first_steps) && ($urandom % 100) < stall_percent) begin
          step();
          if (aborted) return;
          drive_idle(shells - s);
        end
        if (st == 0) begin
          shell_write = 1'b1;
          shell_descriptor = plan_shells[s];
        end else if (st < first_steps || st - first_steps + 2 < p) begin
          primitive_write = 1'b1;
          primitive_data = plan_primitives[index];
          index++;
        end else begin
          continue;
        end
        if (writes == reset_write) begin
          rst_n = 1'b0;
          aborted = 1'b1;
          return;
        end
        writes++;
      end
    end

    // An empty table still takes one step in the shell state
    if (shells == 0) begin
      step();
      if (aborted) return;
      drive_idle(0);
    end
    step();
    if (aborted) return;
    drive_idle(0);
    shell_load_end = 1'b1;
    step();
    if (aborted) return;
    drive_idle(0);
  endtask

  // Until the radial unit has no point, no coordinates and no take or rewind left
  task automatic wait_quiet();
    int waited = 0;
    while (in_point || point_ready || points_requested != points_fetched || since_decide_shell < QUIET) begin
      step();
      if (aborted) return;
      drive_idle(0);
      waited++;
      if (waited > STALL_LIMIT) begin
        stimulus_fault("the radial unit never became quiet");
      end
    end
  endtask

  // Points on the loaded table. reset_take puts a reset that many cycles after that take of these points.
  task automatic run_points(input int count, input int reset_take, input int reset_delay);
    int target = point_ends + count;
    int first_take = takes;
    int waited = 0;

    points_requested = points_fetched + count;
    while (point_ends < target) begin
      step();
      if (aborted) return;
      drive_idle(0);
      if (reset_take >= 0 && takes > first_take + reset_take) begin
        if (reset_delay == 0) begin
          rst_n = 1'b0;
          aborted = 1'b1;
          return;
        end
        reset_delay--;
      end
      waited++;
      if (waited > STALL_LIMIT) begin
        stimulus_fault("points never ended");
      end
    end
    wait_quiet();
  endtask

  task automatic execute();
    while (actions.size() != 0) begin
      action_t action = actions.pop_front();

      if (aborted) begin
        if (action.kind == RESUME) begin
          finish_reset();
        end
        continue;
      end
      case (action.kind)
        LOAD: begin
          shape_table(action.count, action.shape);
          load_table(action.count, action.stall, action.reset_at);
        end
        POINTS: run_points(action.count, action.reset_at, action.reset_delay);
        IDLE: begin
          repeat (action.count) begin
            step();
            if (aborted) break;
            drive_idle(0);
          end
        end
        QUIET_WAIT: wait_quiet();
        ROTATIONS: begin
          // The next action's start pulse comes after the ring has turned this many times since the last take
          wait_quiet();
          while (!aborted && cycle < last_take_cycle + action.count) begin
            step();
            if (!aborted) drive_idle(0);
          end
        end
        RESET: begin
          rst_n = 1'b0;
          aborted = 1'b1;
        end
        default: begin
        end
      endcase
    end
    if (aborted) begin
      finish_reset();
    end
    reset_countdown = -1;
  endtask

  function automatic int random_shells();
    case ($urandom % 6)
      0: return 0;
      1: return SHELLS;
      2: return 1 + $urandom % 3;
      default: return 1 + $urandom % SHELLS;
    endcase
  endfunction

  // Directed sequences
  function automatic void directed(input int number);
    case (number)
      // Full table read to its end, point after point
      0: begin
        add(LOAD, SHELLS, SHAPE_FULL);
        add(POINTS, 3);
      end
      // One primitive, then a load about 40 rotations into the 191 that bring the ring back
      1: begin
        add(LOAD, 1, SHAPE_ONE);
        add(POINTS, 1);
        add(ROTATIONS, 40);
        add(LOAD, 1 + $urandom % SHELLS);
        add(POINTS, 2);
      end
      // The same with one primitive among empty shells, and a full table loaded over it
      2: begin
        add(LOAD, 5, SHAPE_ONE);
        add(POINTS, 1);
        add(ROTATIONS, 40 + $urandom % 20);
        add(LOAD, SHELLS, SHAPE_FULL);
        add(POINTS, 1);
      end
      // Fewer shells than before
      3: begin
        add(LOAD, SHELLS);
        add(POINTS, 1);
        add(LOAD, 3);
        add(POINTS, 2);
      end
      // Early end and a rewind, then loads while the ring rewinds
      4: begin
        add(LOAD, 12, SHAPE_EARLY);
        add(POINTS, 2);
        add(IDLE, 5);
        add(LOAD, 20, SHAPE_EARLY);
        add(POINTS, 1);
        add(LOAD, 6);
        add(POINTS, 1);
      end
      // Rewind from a table of 192 entries
      5: begin
        add(LOAD, SHELLS, SHAPE_EARLY);
        add(POINTS, 2);
      end
      // Reset in mid-load, then a load in the third cycle after the reset, the first that the ingress allows
      6: begin
        add(LOAD, 20, SHAPE_RANDOM, 17);
        add(RESUME);
        add(LOAD, 8);
        add(POINTS, 1);
      end
      // Reset in mid-take, a point on the cleared table, then a new load
      7: begin
        add(LOAD, 10, SHAPE_FULL);
        add(POINTS, 2, SHAPE_RANDOM, 7);
        add(RESUME);
        add(POINTS, 1);
        add(LOAD, 10);
        add(POINTS, 1);
      end
      // Empty table, then loads back to back
      8: begin
        add(LOAD, 0);
        add(POINTS, 1);
        add(LOAD, 5);
        add(LOAD, 7);
        add(POINTS, 1);
      end
      // Reset while the ring turns after one primitive, then a load
      9: begin
        add(LOAD, 1, SHAPE_ONE);
        add(POINTS, 1);
        add(IDLE, 30);
        add(RESET);
        add(RESUME);
        add(LOAD, 4);
        add(POINTS, 1);
      end
      // Reset in mid-take on a full table, among the consecutive takes
      default: begin
        add(LOAD, SHELLS, SHAPE_FULL);
        add(POINTS, 1, SHAPE_RANDOM, 40 + $urandom % 100, $urandom % 3);
      end
    endcase
  endfunction

  // Random rounds
  function automatic void random_round();
    case ($urandom % 10)
      0, 1, 2, 3: begin
        add(LOAD, random_shells());
        add(POINTS, $urandom % 4);
      end
      4: begin
        add(LOAD, 1 + $urandom % 6, SHAPE_ONE);
        add(POINTS, 1);
        add(ROTATIONS, 22 + $urandom % 170);
        add(LOAD, random_shells());
        add(POINTS, $urandom % 3);
      end
      5: begin
        add(LOAD, SHELLS, SHAPE_FULL);
        add(POINTS, 1 + $urandom % 3);
      end
      6: begin
        add(LOAD, 4 + $urandom % 29, SHAPE_EARLY);
        add(POINTS, 1 + $urandom % 2);
        add(IDLE, $urandom % 100);
        add(LOAD, random_shells());
      end
      7: begin
        add(LOAD, 1 + $urandom % SHELLS, ($urandom % 2) == 0 ? SHAPE_FULL : SHAPE_RANDOM);
        add(POINTS, 1 + $urandom % 2, SHAPE_RANDOM, $urandom % 60, $urandom % 4);
      end
      8: begin
        int shells = 1 + $urandom % SHELLS;
        add(LOAD, shells, SHAPE_RANDOM, $urandom % (shells * 3 + 1));
        add(RESUME);
        add(IDLE, $urandom % 3);
        add(LOAD, random_shells());
      end
      default: begin
        add(LOAD, random_shells());
        add(LOAD, random_shells());
        add(POINTS, 1 + $urandom % 2);
      end
    endcase
  endfunction

  // Run
  int seed = 1;
  int rounds = 150;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("rounds=%d", rounds)) begin
    end
    void'($urandom(seed));

    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    // Bounds check of the new store
    // The comparison stops once the position is forced, so that only the store's own assertion can end the run.
    if ($test$plusargs("bad_position")) begin
      repeat (3) begin
        @(negedge clk);
      end
      forcing = 1'b1;
      force dut.primitive_position = 8'd192;
      @(negedge clk);
      release dut.primitive_position;
      repeat (2) begin
        @(negedge clk);
      end
      $fatal(1, "FAIL xcq_shell_table: primitive_position 192 raised no bounds report");
    end

    for (int number = 0; number <= 10 + rounds; number++) begin
      if (number <= 10) begin
        directed(number);
      end else begin
        random_round();
        if (($urandom % 5) == 0) begin
          reset_countdown = 1 + $urandom % 1500;
        end
      end
      execute();
    end
    add(LOAD, SHELLS, SHAPE_FULL);
    add(QUIET_WAIT);
    add(IDLE, 200);
    execute();

    $display("seed %0d: %0d loads started, %0d ended: %0d of 192 primitives, %0d of one, %0d empty, %0d with fewer shells than the one before",
             seed, loads, loads_completed, loads_full, loads_one, loads_empty, loads_fewer);
    $display("seed %0d: loads while the ring turned %0d (after a point on one primitive %0d, at %0d to %0d rotations), while it rewound %0d, within 8 cycles of a reset %0d",
             seed, loads_turning, loads_turning_one, turning_one_first, turning_one_last, loads_rewinding,
             loads_after_reset);
    $display("seed %0d: %0d points (%0d straight after a full table), %0d shell takes, %0d primitive takes, %0d rewinds, %0d resets (%0d in mid-load, %0d in mid-take), scan_en held at 0",
             seed, points_started, full_continues, shell_takes, takes, rewinds, resets, resets_loading,
             resets_taking);
    $display("seed %0d: head_primitive differed between takes, where it is not compared, in %0d cycles",
             seed, head_differences);
    $display("PASS xcq_shell_table seed %0d: %0d cycles, %0d loads, %0d takes, %0d rewinds, %0d resets, head_primitive compared in %0d cycles",
             seed, checked_cycles, loads, takes, rewinds, resets, head_compares);
    $finish;
  end

endmodule
