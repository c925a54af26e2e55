// Unit testbench of the sequencer and lanes, with stand-ins for the ingress, Cartesian, kernel, scatter and
// egress sides. Plusargs: +case=FOLDER, +kernel_latency=N (cycles from start to finish of a point), +stress=1
// (random Cartesian delays, scatter stalls and long readouts), +seed=N.
module xcq_core_tb;

  parameter int LANES = 3;

  localparam int MAX_BLOCKS = 16;
  localparam int MAX_POINTS = 256;
  localparam int MAX_ENTRIES = MAX_POINTS * 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Case data
  logic [31:0] sizes [6];
  logic [31:0] blocks [3*MAX_BLOCKS];
  logic [31:0] density_words [1024*MAX_BLOCKS];
  logic [31:0] point_words [132*MAX_POINTS];
  logic [63:0] expect_dphi [MAX_ENTRIES];
  logic [63:0] expect_chi [4*32*MAX_POINTS];
  logic [63:0] expect_rho [4*32*MAX_POINTS];
  logic [63:0] expect_v [MAX_ENTRIES];
  logic [31:0] expect_chains [32*MAX_POINTS];
  logic [15:0] point_block [MAX_POINTS];
  logic [5:0]  point_functions [MAX_POINTS];

  string  case_folder;
  int     kernel_latency;
  int     stress;
  int     seed;
  int     block_count;
  int     point_count;
  longint cycle = 0;
  int     errors = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "full";
    if (!$value$plusargs("kernel_latency=%d", kernel_latency)) kernel_latency = 133;
    if (!$value$plusargs("stress=%d", stress)) stress = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh({case_folder, "/sizes.hex"}, sizes);
    $readmemh({case_folder, "/blocks.hex"}, blocks);
    $readmemh({case_folder, "/density.hex"}, density_words);
    $readmemh({case_folder, "/points.hex"}, point_words);
    $readmemh({case_folder, "/expect_dphi.hex"}, expect_dphi);
    $readmemh({case_folder, "/expect_chi.hex"}, expect_chi);
    $readmemh({case_folder, "/expect_rho.hex"}, expect_rho);
    $readmemh({case_folder, "/expect_v.hex"}, expect_v);
    $readmemh({case_folder, "/expect_chains.hex"}, expect_chains);
    block_count = int'(sizes[0]);
    point_count = int'(sizes[1]);
    begin
      int p;
      p = 0;
      for (int b = 0; b < block_count; b++) begin
        for (int k = 0; k < int'(blocks[3*b+1]); k++) begin
          point_block[p] = 16'(b);
          point_functions[p] = 6'(blocks[3*b]);
          p++;
        end
      end
    end
    void'($urandom(seed));
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Device under test
  logic         density_write;
  logic [7:0]   density_address;
  logic [127:0] density_data;
  logic         end_marker_take;
  logic         end_marker_valid;
  logic [15:0]  end_marker_points;
  logic         end_marker_hold;
  logic [15:0]  dphi_done_points;
  logic         density_ce;
  logic         density_we;
  logic [7:0]   density_address_out;
  logic [63:0]  density_write_data_0;
  logic [63:0]  density_write_data_1;
  logic [63:0]  density_read_data_0;
  logic [63:0]  density_read_data_1;
  logic         cart_point_done;
  logic [5:0]   cart_point_functions;
  logic [15:0]  cart_done_points;
  logic         basis_write_request;
  logic [7:0]   basis_write_address;
  logic [255:0] basis_write_data;
  logic         basis_write_grant;
  logic [15:0]  basis_released_points;
  logic         basis_ce;
  logic         basis_we;
  logic [7:0]   basis_address;
  logic [255:0] basis_write_data_out;
  logic [255:0] basis_read_data;
  logic         kernel_start;
  logic [4:0]   chain_read_index;
  logic [31:0]  chain_read_data;
  logic         chains_released;
  logic [15:0]  kernel_done_points;
  logic [31:0]  kernel_a;
  logic [31:0]  kernel_bx;
  logic [31:0]  kernel_by;
  logic [31:0]  kernel_bz;
  logic [LANES-1:0]    product_valid;
  logic [10*LANES-1:0] product_index;
  logic [32*LANES-1:0] product_value;
  logic         scatter_space;
  logic         scatter_idle;
  logic         egress_busy;
  logic         readout_start;
  logic         readout_pending;

  xcq_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .density_write         (density_write),
    .density_address       (density_address),
    .density_data          (density_data),
    .end_marker_take       (end_marker_take),
    .end_marker_valid      (end_marker_valid),
    .end_marker_points     (end_marker_points),
    .end_marker_hold       (end_marker_hold),
    .dphi_done_points      (dphi_done_points),
    .density_ce            (density_ce),
    .density_we            (density_we),
    .density_address_out   (density_address_out),
    .density_write_data_0  (density_write_data_0),
    .density_write_data_1  (density_write_data_1),
    .density_read_data_0   (density_read_data_0),
    .density_read_data_1   (density_read_data_1),
    .cart_point_done       (cart_point_done),
    .cart_point_functions  (cart_point_functions),
    .cart_done_points      (cart_done_points),
    .basis_write_request   (basis_write_request),
    .basis_write_address   (basis_write_address),
    .basis_write_data      (basis_write_data),
    .basis_write_grant     (basis_write_grant),
    .basis_released_points (basis_released_points),
    .basis_ce              (basis_ce),
    .basis_we              (basis_we),
    .basis_address         (basis_address),
    .basis_write_data_out  (basis_write_data_out),
    .basis_read_data       (basis_read_data),
    .kernel_start          (kernel_start),
    .chain_read_index      (chain_read_index),
    .chain_read_data       (chain_read_data),
    .chains_released       (chains_released),
    .kernel_done_points    (kernel_done_points),
    .kernel_a              (kernel_a),
    .kernel_bx             (kernel_bx),
    .kernel_by             (kernel_by),
    .kernel_bz             (kernel_bz),
    .product_valid         (product_valid),
    .product_index         (product_index),
    .product_value         (product_value),
    .scatter_space         (scatter_space),
    .scatter_idle          (scatter_idle),
    .egress_busy           (egress_busy),
    .readout_start         (readout_start),
    .readout_pending       (readout_pending)
  );

  // Memories
  xcq_sram_256x64 u_density_0 (
    .clk        (clk),
    .scan_en    (1'b0),
    .ce         (density_ce),
    .we         (density_we),
    .address    (density_address_out),
    .write_data (density_write_data_0),
    .read_data  (density_read_data_0)
  );

  xcq_sram_256x64 u_density_1 (
    .clk        (clk),
    .scan_en    (1'b0),
    .ce         (density_ce),
    .we         (density_we),
    .address    (density_address_out),
    .write_data (density_write_data_1),
    .read_data  (density_read_data_1)
  );

  xcq_sram_256x256 u_basis (
    .clk        (clk),
    .scan_en    (1'b0),
    .ce         (basis_ce),
    .we         (basis_we),
    .address    (basis_address),
    .write_data (basis_write_data_out),
    .read_data  (basis_read_data)
  );

  // Ingress stand-in: density block unless the block keeps the previous one, then its points in batches of up
  // to 16, then the end marker. As in the ingress, the marker is taken in a cycle without end_marker_hold, pulses a
  // cycle later, and carries the accepted point count.
  localparam int INGRESS_HOLD = 0;
  localparam int INGRESS_DENSITY = 1;
  localparam int INGRESS_POINTS = 2;
  localparam int INGRESS_END = 3;
  localparam int INGRESS_DONE = 4;

  int          ingress_state;
  int          ingress_block;
  int          ingress_address;
  int          ingress_left;
  logic [15:0] accepted_points;

  assign end_marker_take = rst_n && ingress_state == INGRESS_END && !end_marker_hold;
  assign end_marker_points = accepted_points;

  always @(posedge clk) begin
    if (!rst_n) begin
      ingress_state <= INGRESS_HOLD;
      ingress_block <= 0;
      ingress_address <= 0;
      ingress_left <= 0;
      accepted_points <= 16'd0;
      density_write <= 1'b0;
      end_marker_valid <= 1'b0;
    end else begin
      density_write <= 1'b0;
      end_marker_valid <= 1'b0;
      case (ingress_state)
        INGRESS_HOLD: begin
          if (ingress_block == block_count) begin
            ingress_state <= INGRESS_DONE;
          end else if (blocks[3*ingress_block+2] != 0) begin
            ingress_state <= INGRESS_POINTS;
            ingress_left <= int'(blocks[3*ingress_block+1]);
          end else if (dphi_done_points == accepted_points) begin
            ingress_state <= INGRESS_DENSITY;
            ingress_address <= 0;
          end
        end
        INGRESS_DENSITY: begin
          density_write <= 1'b1;
          density_address <= 8'(ingress_address);
          for (int k = 0; k < 4; k++) begin
            density_data[32*k +: 32] <= density_words[1024*ingress_block + 4*ingress_address + k];
          end
          if (ingress_address == 255) begin
            ingress_state <= INGRESS_POINTS;
            ingress_left <= int'(blocks[3*ingress_block+1]);
          end
          ingress_address <= ingress_address + 1;
        end
        INGRESS_POINTS: begin
          if (ingress_left == 0) begin
            ingress_state <= INGRESS_END;
          end else if (16'(accepted_points - kernel_done_points) <= 16'd16) begin
            int batch;
            batch = (ingress_left < 16) ? ingress_left : 16;
            accepted_points <= accepted_points + 16'(batch);
            ingress_left <= ingress_left - batch;
          end
        end
        INGRESS_END: begin
          if (end_marker_take) begin
            end_marker_valid <= 1'b1;
            ingress_block <= ingress_block + 1;
            ingress_state <= INGRESS_HOLD;
          end
        end
        default: ;
      endcase
    end
  end

  // Cartesian stand-in: writes the rows of each accepted point, then pulses
  logic [15:0] cart_point;
  int          cart_row;
  int          cart_wait;

  function automatic logic [255:0] basis_row(int point, int component, int group);
    logic [255:0] row;
    for (int k = 0; k < 8; k++) begin
      row[32*k +: 32] = point_words[132*point + 4 + 32*component + 8*group + k];
    end
    return row;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cart_point <= 16'd0;
      cart_row <= 0;
      cart_wait <= 0;
      cart_point_done <= 1'b0;
      cart_done_points <= 16'd0;
      basis_write_request <= 1'b0;
    end else begin
      int groups;
      int rows;
      logic [15:0] ring_lead;

      cart_point_done <= 1'b0;
      groups = (int'(point_functions[cart_point]) + 7) / 8;
      rows = 4 * groups;
      ring_lead = cart_point - basis_released_points;

      if (basis_write_request && basis_write_grant) begin
        cart_row <= cart_row + 1;
        basis_write_request <= 1'b0;
      end else if (basis_write_request) begin
        basis_write_request <= 1'b1;
      end else if (cart_wait > 0) begin
        cart_wait <= cart_wait - 1;
      end else if (cart_point != accepted_points && ring_lead < 16'd16) begin
        if (cart_row == rows) begin
          cart_point_done <= 1'b1;
          cart_point_functions <= point_functions[cart_point];
          cart_done_points <= cart_done_points + 16'd1;
          cart_point <= cart_point + 16'd1;
          cart_row <= 0;
          cart_wait <= stress ? int'($urandom_range(0, 400)) : 0;
        end else if (!stress || $urandom_range(0, 3) != 0) begin
          basis_write_request <= 1'b1;
          basis_write_address <= 8'(16 * (cart_point % 16) + 4 * (cart_row / groups) + cart_row % groups);
          basis_write_data <= basis_row(int'(cart_point), cart_row / groups, cart_row % groups);
        end
      end
    end
  end

  // Kernel stand-in: reads and checks the 32 chains, releases them, and finishes the point after the latency.
  // The coefficients turn to noise once it starts the next point, as the real kernel's registers may.
  int          kernel_busy;
  int          kernel_step;
  int          kernel_starts;
  longint      start_cycle [MAX_POINTS];

  always @(posedge clk) begin
    if (!rst_n) begin
      kernel_busy <= 0;
      kernel_step <= 0;
      kernel_starts <= 0;
      kernel_done_points <= 16'd0;
      chains_released <= 1'b0;
      chain_read_index <= 5'd0;
    end else begin
      int starts;
      int point;

      starts = kernel_starts + int'(kernel_start);
      kernel_starts <= starts;
      if (kernel_start) begin
        start_cycle[kernel_starts] <= cycle;
      end
      chains_released <= 1'b0;
      point = int'(kernel_done_points);

      if (kernel_busy == 0) begin
        if (starts > point) begin
          kernel_busy <= 1;
          kernel_step <= 0;
          chain_read_index <= 5'd0;
          kernel_a <= 32'h7FC00000;
          kernel_bx <= 32'h7FC00000;
          kernel_by <= 32'h7FC00000;
          kernel_bz <= 32'h7FC00000;
        end
      end else begin
        kernel_step <= kernel_step + 1;
        if (kernel_step < 32) begin
          if (chain_read_data !== expect_chains[32*point + kernel_step]) begin
            $error("point %0d chain %0d: %08x, expected %08x", point, kernel_step, chain_read_data,
                   expect_chains[32*point + kernel_step]);
            errors <= errors + 1;
          end
          chain_read_index <= 5'(kernel_step + 1);
          if (kernel_step == 31) begin
            chains_released <= 1'b1;
          end
        end
        if (kernel_step >= kernel_latency - 2 && kernel_step >= 32) begin
          kernel_a <= point_words[132*point];
          kernel_bx <= point_words[132*point + 1];
          kernel_by <= point_words[132*point + 2];
          kernel_bz <= point_words[132*point + 3];
          kernel_done_points <= kernel_done_points + 16'd1;
          kernel_busy <= 0;
        end
      end
    end
  end

  // Scatter stand-in: checks every product in walk order, and models four bank queues of 6 L entries that drain
  // one update a cycle. Under stress they drain two in three, and now and then stop for up to 200 cycles.
  // scatter_space and scatter_idle are registered as in the real unit.
  int     v_checked;
  int     drain_stop;
  int     bank_count [4];
  longint last_product_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      v_checked <= 0;
      drain_stop <= 0;
      scatter_space <= 1'b1;
      scatter_idle <= 1'b1;
      last_product_cycle <= 0;
      for (int b = 0; b < 4; b++) begin
        bank_count[b] <= 0;
      end
    end else begin
      int checked;
      int count_next [4];
      logic space;
      logic idle;

      checked = v_checked;
      if (drain_stop > 0) begin
        drain_stop <= drain_stop - 1;
      end else if (stress && $urandom_range(0, 499) == 0) begin
        drain_stop <= int'($urandom_range(20, 200));
      end
      for (int b = 0; b < 4; b++) begin
        count_next[b] = bank_count[b];
        if (count_next[b] > 0 && drain_stop == 0 && (!stress || $urandom_range(0, 2) != 0)) begin
          count_next[b] = count_next[b] - 1;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (product_valid[l]) begin
          logic [63:0] expected;
          expected = expect_v[checked];
          if (checked >= int'(sizes[5])) begin
            $error("unexpected product %0d", product_index[10*l +: 10]);
            errors <= errors + 1;
          end else if (product_index[10*l +: 10] !== expected[41:32]
                       || product_value[32*l +: 32] !== expected[31:0]) begin
            $error("V product %0d of point %0d: %0d %08x, expected %0d %08x", checked, expected[63:48],
                   product_index[10*l +: 10], product_value[32*l +: 32], expected[41:32], expected[31:0]);
            errors <= errors + 1;
          end
          if (egress_busy) begin
            $error("V product during a readout");
            errors <= errors + 1;
          end
          count_next[product_index[10*l +: 2]] = count_next[product_index[10*l +: 2]] + 1;
          checked++;
          last_product_cycle <= cycle;
        end
      end
      space = 1'b1;
      idle = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (count_next[b] > 6 * LANES) begin
          $error("bank %0d queue overflow (%0d)", b, count_next[b]);
          errors <= errors + 1;
        end
        space = space & (count_next[b] <= LANES);
        idle = idle & (count_next[b] == 0);
        bank_count[b] <= count_next[b];
      end
      v_checked <= checked;
      scatter_space <= space;
      scatter_idle <= idle && (product_valid == '0) && (cycle - last_product_cycle > 5);
    end
  end

  // Egress stand-in: clears the store after reset, and runs each readout for 129 cycles or more
  int markers_seen;
  int readouts;
  int egress_left;
  int marker_points [MAX_BLOCKS];

  always @(posedge clk) begin
    if (!rst_n) begin
      egress_busy <= 1'b1;
      egress_left <= 128;
      markers_seen <= 0;
      readouts <= 0;
    end else begin
      if (end_marker_valid) begin
        marker_points[markers_seen] <= int'(end_marker_points);
        markers_seen <= markers_seen + 1;
      end
      if (readout_start) begin
        int products_before;
        products_before = 0;
        for (int p = 0; p < marker_points[readouts]; p++) begin
          products_before += int'(point_functions[p]) * int'(point_functions[p]);
        end
        if (egress_busy || readouts >= markers_seen) begin
          $error("readout start while busy or without a marker");
          errors <= errors + 1;
        end
        if (v_checked != products_before) begin
          $error("readout %0d started after %0d products, expected %0d", readouts, v_checked, products_before);
          errors <= errors + 1;
        end
        readouts <= readouts + 1;
        egress_busy <= 1'b1;
        egress_left <= stress ? int'($urandom_range(129, 1200)) : 129;
      end else if (egress_left > 0) begin
        egress_left <= egress_left - 1;
      end else begin
        egress_busy <= 1'b0;
      end
    end
  end

  // No case holds more than 16 markers, far from the 65,535 that the marker hold waits for
  int hold_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && end_marker_hold) begin
      hold_cycles <= hold_cycles + 1;
    end
  end

  // Chain write-back checks, in walk order within each file
  int dphi_checked = 0;
  int chi_checked = 0;
  int rho_checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int dphi_count;
      int chi_count;
      int rho_count;

      dphi_count = dphi_checked;
      chi_count = chi_checked;
      rho_count = rho_checked;
      for (int l = 0; l < LANES; l++) begin
        logic        valid;
        logic [1:0]  kind;
        logic [4:0]  index;
        logic [31:0] data;
        logic [63:0] expected;

        valid = u_sequencer.lane_write_valid[l];
        kind = u_sequencer.lane_write_kind[2*l +: 2];
        index = u_sequencer.lane_write_index[5*l +: 5];
        data = u_sequencer.lane_write_data[32*l +: 32];
        if (valid) begin
          case (kind)
            2'd0: begin
              expected = expect_dphi[dphi_count];
              dphi_count++;
            end
            2'd1: begin
              expected = expect_chi[chi_count];
              chi_count++;
            end
            default: begin
              expected = expect_rho[rho_count];
              rho_count++;
            end
          endcase
          if (index !== expected[36:32] || data !== expected[31:0]) begin
            $error("file %0d write of point %0d: chain %0d %08x, expected chain %0d %08x", kind, expected[63:48],
                   index, data, expected[36:32], expected[31:0]);
            errors <= errors + 1;
          end
        end
      end
      dphi_checked <= dphi_count;
      chi_checked <= chi_count;
      rho_checked <= rho_count;
    end
  end

  // Lane cycles lost, by the reason of the first item that did not issue
  longint lost_empty = 0;
  longint lost_chain = 0;
  longint lost_element = 0;
  longint lost_row = 0;
  longint lost_space = 0;

  always @(posedge clk) begin
    if (rst_n && u_sequencer.issued != 3'(LANES)) begin
      int i;
      int index;
      i = int'(u_sequencer.issued);
      index = int'(u_sequencer.head_index[i]);
      if (!u_sequencer.head_valid[i]) begin
        lost_empty += LANES - i;
      end else if (!(u_sequencer.queue_distance[index] > u_sequencer.recent_plus[i])) begin
        lost_chain += LANES - i;
      end else if (u_sequencer.queue_kind[index] == 2'd0
                   && 5'(u_sequencer.elements_arrived - u_sequencer.queue_element[index] - 5'd1) >= 5'd16) begin
        lost_element += LANES - i;
      end else if (5'(u_sequencer.rows_arrived - u_sequencer.queue_row[index] - 5'd1) >= 5'd16) begin
        lost_row += LANES - i;
      end else begin
        lost_space += LANES - i;
      end
    end
  end

  // Run, then report the rates from the kernel starts
  initial begin
    longint limit;

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    limit = 20000 + 4000 * longint'(point_count) + (stress ? 3000 * longint'(block_count) : 0);
    while (cycle < limit && !(readouts == block_count && v_checked == int'(sizes[5])
                              && kernel_done_points == 16'(point_count))) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (dphi_checked != int'(sizes[2]) || chi_checked != int'(sizes[3]) || rho_checked != int'(sizes[4])
        || v_checked != int'(sizes[5]) || readouts != block_count) begin
      $error("incomplete after %0d cycles: dphi %0d/%0d chi %0d/%0d rho %0d/%0d V %0d/%0d readouts %0d/%0d",
             cycle, dphi_checked, sizes[2], chi_checked, sizes[3], rho_checked, sizes[4], v_checked, sizes[5],
             readouts, block_count);
      errors++;
    end
    if (hold_cycles != 0) begin
      $error("end_marker_hold was 1 for %0d cycles", hold_cycles);
      errors++;
    end

    begin
      int first;
      first = 0;
      for (int b = 0; b < block_count; b++) begin
        int count;
        int skip;
        count = int'(blocks[3*b+1]);
        skip = (count >= 12) ? 4 : 1;
        if (count > skip + 1) begin
          $display("RATE lanes %0d N %0d points %0d..%0d cycles_per_point %0.1f", LANES, blocks[3*b],
                   first + skip, first + count - 1,
                   real'(start_cycle[first + count - 1] - start_cycle[first + skip]) / real'(count - 1 - skip));
        end
        first += count;
      end
    end

    $display("LOST lane slots: no item %0d, chain %0d, density %0d, basis row %0d, scatter %0d",
             lost_empty, lost_chain, lost_element, lost_row, lost_space);
    if (errors == 0) begin
      $display("PASS %s lanes %0d: %0d points, %0d cycles", case_folder, LANES, point_count, cycle);
    end else begin
      $display("FAIL %s lanes %0d: %0d errors", case_folder, LANES, errors);
    end
    $finish;
  end

endmodule
