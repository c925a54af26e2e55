// Scatter-accumulate unit of the potential block V'.
// A crossbar sorts the lanes' products into one queue per bank (element mod 4), and every bank then does one
// read-add-write a cycle: read address in cycle 2, read data registered in cycle 3, adder in cycles 4 and 5,
// masked write in cycle 6. An update that reads its element before the previous sum of that element has been
// written takes that sum from the adder output or from one of the last two writes. One that follows its element
// by a single cycle waits a cycle, because that sum is still inside the adder.

module xcq_scatter #(
  parameter int LANES = 3,
  parameter int SPACE_LATENCY = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [LANES-1:0]    product_valid,
  input  logic [10*LANES-1:0] product_index,
  input  logic [32*LANES-1:0] product_value,
  output logic                scatter_space,
  output logic                scatter_idle,
  input  logic                readout_read,
  input  logic [6:0]          readout_word,
  output logic [255:0]        readout_data,
  output logic                readout_data_valid,
  output logic [3:0]          potential_read_enable,
  output logic [27:0]         potential_read_address,
  input  logic [255:0]        potential_read_data,
  output logic [3:0]          potential_write_enable,
  output logic [27:0]         potential_write_address,
  output logic [255:0]        potential_write_data,
  output logic [255:0]        potential_write_mask
);

  // Queue size
  // Products reach the unit up to SPACE_LATENCY cycles after a cycle in which scatter_space is 1, so a queue
  // that holds LANES updates must take SPACE_LATENCY + 1 more cycles of LANES updates.
  localparam int DEPTH = (SPACE_LATENCY + 2) * LANES;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int RANK_WIDTH = $clog2(LANES + 1);

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] slots, input logic [RANK_WIDTH-1:0] amount);
    return (slots << amount) | (slots >> (DEPTH - int'(amount)));
  endfunction

  logic [3:0] bank_space;
  logic [3:0] bank_idle;

  for (genvar b = 0; b < 4; b++) begin : bank

    // Crossbar
    // A lane's rank is the number of lower lanes with an update for this bank in the same cycle, so the
    // queue takes them in lane order.
    logic [LANES-1:0]      hit;
    logic [RANK_WIDTH-1:0] rank [LANES];
    logic [RANK_WIDTH-1:0] arrivals;
    logic [DEPTH-1:0]      tail;
    logic [DEPTH-1:0]      lane_slot [LANES];

    always_comb begin
      arrivals = '0;
      for (int l = 0; l < LANES; l++) begin
        hit[l] = product_valid[l] && product_index[10*l +: 2] == 2'(b);
        rank[l] = arrivals;
        arrivals = arrivals + RANK_WIDTH'(hit[l]);
        lane_slot[l] = rotate(tail, rank[l]);
      end
    end

    // Bank queue
    logic [7:0]  entry_element [DEPTH];
    logic [31:0] entry_value [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : entry
      logic        load;
      logic [7:0]  element_in;
      logic [31:0] value_in;
      logic        entry_clk;
      logic [7:0]  queue_element;
      logic [31:0] queue_value;

      always_comb begin
        load = 1'b0;
        element_in = '0;
        value_in = '0;
        for (int l = 0; l < LANES; l++) begin
          load = load | (hit[l] & lane_slot[l][e]);
          element_in = element_in | ({8{hit[l] & lane_slot[l][e]}} & product_index[10*l+2 +: 8]);
          value_in = value_in | ({32{hit[l] & lane_slot[l][e]}} & product_value[32*l +: 32]);
        end
      end

      xcq_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        queue_element <= element_in;
        queue_value <= value_in;
      end

      assign entry_element[e] = queue_element;
      assign entry_value[e] = queue_value;
    end

    // Queue head
    logic [DEPTH-1:0]       head;
    logic [COUNT_WIDTH-1:0] count;
    logic [COUNT_WIDTH-1:0] count_next;
    logic [7:0]             head_element;
    logic [31:0]            head_value;
    logic                   pop;

    always_comb begin
      head_element = '0;
      head_value = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head_element = head_element | ({8{head[e]}} & entry_element[e]);
        head_value = head_value | ({32{head[e]}} & entry_value[e]);
      end
    end

    // Stall an update that would enter one cycle behind an update of its own element
    logic       stage2_valid;
    logic [7:0] stage2_element;

    assign pop = count != '0 && !(stage2_valid && stage2_element == head_element);
    assign count_next = count + COUNT_WIDTH'(arrivals) - COUNT_WIDTH'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail <= DEPTH'(1);
        head <= DEPTH'(1);
        count <= '0;
      end else begin
        tail <= rotate(tail, arrivals);
        head <= rotate(head, RANK_WIDTH'(pop));
        count <= count_next;
      end
    end

    // Stage 2: read address
    logic [31:0] stage2_value;

    // Stage 3: read data registered at the bank
    logic        stage3_valid;
    logic [7:0]  stage3_element;
    logic [31:0] stage3_value;
    logic        stage3_forward_sum;

    // Stage 4: forwarding and adder stage 1
    logic        stage4_valid;
    logic [7:0]  stage4_element;
    logic [31:0] stage4_value;
    logic [31:0] stage4_forward_value;
    logic        stage4_select_low;
    logic        stage4_select_high;
    logic        stage4_select_sum;
    logic        stage4_select_forward;

    // Stage 5: adder stage 2
    logic        stage5_valid;

    // Stage 6: adder result and masked write
    logic        sum_valid;
    logic [7:0]  sum_element;
    logic [31:0] sum;

    // Stage 7: the last write
    logic        stage7_valid;
    logic [7:0]  stage7_element;
    logic [31:0] stage7_value;

    // Forwarding
    // An update in stage 4 takes the sum of an update of its element two, three or four stages ahead. The
    // matches are found a cycle or two early, and the sums three and four stages ahead exist one cycle early,
    // so stage 3 merges them into one register and stage 4 only selects among four one-hot sources. Two updates
    // of one element are at least two stages apart because of the stall, so only the adder output and the
    // update four stages ahead can both match, and the newer one wins.
    logic match_sum;
    logic match_written;
    logic match_older;

    assign match_sum = stage4_valid && stage2_element == stage4_element;
    assign match_written = sum_valid && stage3_element == sum_element;
    assign match_older = stage7_valid && stage3_element == stage7_element;

    always_ff @(posedge clk) begin
      stage2_element <= head_element;
      stage2_value <= head_value;

      stage3_element <= stage2_element;
      stage3_value <= stage2_value;
      stage3_forward_sum <= match_sum;

      stage4_element <= stage3_element;
      stage4_value <= stage3_value;
      stage4_forward_value <= match_written ? sum : stage7_value;
      stage4_select_sum <= stage3_forward_sum;
      stage4_select_forward <= !stage3_forward_sum && (match_written || match_older);
      stage4_select_low <= !stage3_forward_sum && !match_written && !match_older && !stage3_element[0];
      stage4_select_high <= !stage3_forward_sum && !match_written && !match_older && stage3_element[0];

      stage7_element <= sum_element;
      stage7_value <= sum;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage2_valid <= 1'b0;
        stage3_valid <= 1'b0;
        stage4_valid <= 1'b0;
        stage5_valid <= 1'b0;
        stage7_valid <= 1'b0;
      end else begin
        stage2_valid <= pop;
        stage3_valid <= stage2_valid;
        stage4_valid <= stage3_valid;
        stage5_valid <= stage4_valid;
        stage7_valid <= sum_valid;
      end
    end

    // Accumulated value
    logic [31:0] accumulated;

    assign accumulated = ({32{stage4_select_low}} & potential_read_data[64*b +: 32])
                       | ({32{stage4_select_high}} & potential_read_data[64*b+32 +: 32])
                       | ({32{stage4_select_sum}} & sum)
                       | ({32{stage4_select_forward}} & stage4_forward_value);

    xcq_fadd #(
      .TAG_WIDTH (8)
    ) u_adder (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage4_valid),
      .a         (stage4_value),
      .b         (accumulated),
      .in_tag    (stage4_element),
      .out_valid (sum_valid),
      .result    (sum),
      .out_tag   (sum_element)
    );

    // Bank port
    // A readout reads the word and clears it in the same cycle. It never meets an update, because the
    // sequencer starts it only with the unit idle.
    assign potential_read_enable[b] = readout_read || stage2_valid;
    assign potential_read_address[7*b +: 7] = readout_read ? readout_word : stage2_element[7:1];
    assign potential_write_enable[b] = readout_read || sum_valid;
    assign potential_write_address[7*b +: 7] = readout_read ? readout_word : sum_element[7:1];
    assign potential_write_data[64*b +: 64] = {64{!readout_read}} & {sum, sum};
    assign potential_write_mask[64*b +: 64] = {{32{readout_read || sum_element[0]}},
                                               {32{readout_read || !sum_element[0]}}};

    // Queue room and idle state of the next cycle
    assign bank_space[b] = count_next <= COUNT_WIDTH'(LANES);
    assign bank_idle[b] = count_next == '0 && !pop && !stage2_valid && !stage3_valid && !stage4_valid && !stage5_valid;
  end

  // Unit state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_space <= 1'b1;
      scatter_idle <= 1'b1;
    end else begin
      scatter_space <= &bank_space;
      scatter_idle <= &bank_idle;
    end
  end

  // Readout
  // Word w of bank b holds elements 8w + b (low half) and 8w + 4 + b (high half).
  logic readout_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_previous <= 1'b0;
      readout_data_valid <= 1'b0;
    end else begin
      readout_previous <= readout_read;
      readout_data_valid <= readout_previous;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : readout_element
    assign readout_data[32*k +: 32] = potential_read_data[64*(k%4) + 32*(k/4) +: 32];
  end

endmodule
