// Egress of the output stream: batch energy words and potential readouts.
// After every reset the egress clears the 128 words of the potential store, one a cycle, with no output. A
// readout sends a header and then the 128 words through a four-beat output queue. A word is read only while the
// queue has room for it and for every read still in flight, so a readout leaves without gaps while out_ready is 1.

module xcq_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_next,
  input  logic         scan_en,
  input  logic         out_ready,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         energy_valid,
  input  logic [31:0]  energy_value,
  input  logic [15:0]  energy_batch,
  input  logic [1:0]   energy_flags,
  output logic         energy_ready,
  input  logic         readout_start,
  output logic         egress_busy,
  output logic         readout_read,
  output logic [6:0]   readout_word,
  input  logic [255:0] readout_data,
  input  logic         readout_data_valid
);

  localparam int QUEUE_DEPTH = 4;

  // Sweep over the store
  // A sweep reads all 128 words and clears them. The one after reset keeps nothing, a readout sweep queues the
  // words behind its header.
  logic       sweep_active;
  logic       sweep_output;
  logic [7:0] sweep_count;
  logic       read_previous;
  logic       header_pending;
  logic       readout_requested;
  logic       first_read;
  logic       room;
  logic       sweep_done;
  logic       start;
  logic       landing;

  // Output queue
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [3:0]   committed;
  logic         output_valid;
  logic         output_valid_next;
  logic         pop;
  logic         push;
  logic         energy_take;
  logic [255:0] push_data;
  logic [255:0] beat [QUEUE_DEPTH];

  // Queue room
  // Committed counts the queued beats, the header due next cycle and the two reads in flight. The first read of a
  // readout also reserves the place of its header.
  assign committed = 4'(count) + 4'(header_pending) + 4'(read_previous) + 4'(readout_data_valid);
  assign first_read = sweep_output && sweep_count == 8'd0;

  assign room = committed + (first_read ? 4'd2 : 4'd1) <= 4'(QUEUE_DEPTH);
  assign readout_read = sweep_active && !sweep_count[7] && (!sweep_output || room);
  assign readout_word = sweep_count[6:0];
  assign landing = readout_data_valid && sweep_output;
  assign sweep_done = sweep_active && sweep_count[7] && !read_previous && !readout_data_valid;

  // Energy words go first, and never inside a readout
  assign energy_ready = !(sweep_active && sweep_output) && committed < 4'(QUEUE_DEPTH);
  assign energy_take = energy_valid && energy_ready;
  assign start = readout_requested && !sweep_active && !energy_valid;
  assign egress_busy = sweep_active || readout_requested;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_output <= 1'b0;
      sweep_count <= 8'd0;
      read_previous <= 1'b0;
      header_pending <= 1'b0;
      readout_requested <= 1'b0;
    end else begin
      read_previous <= readout_read;
      header_pending <= readout_read && first_read;
      readout_requested <= readout_start || (readout_requested && !start);
      if (start) begin
        sweep_active <= 1'b1;
        sweep_output <= 1'b1;
        sweep_count <= 8'd0;
      end else begin
        if (readout_read) begin
          sweep_count <= sweep_count + 8'd1;
        end
        if (sweep_done) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // Block number
  logic [15:0] block_number;
  logic        block_clk;

  xcq_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (header_pending || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      block_number <= 16'd0;
    end else begin
      block_number <= block_number + 16'd1;
    end
  end

  // Beats into the queue
  // The header goes in the cycle after the first read, one cycle ahead of that read's word.
  assign push = landing || header_pending || energy_take;
  assign push_data = landing ? readout_data
                   : {158'd0, header_pending ? 2'b00 : energy_flags, header_pending ? 32'd0 : energy_value,
                      16'd0, header_pending ? block_number : energy_batch,
                      30'd0, header_pending, !header_pending};

  // Output queue
  // Entry 0 drives the port. The queue shifts on every beat taken, and a new beat lands behind the last one
  // kept, so out_ready reaches only the clock gates and the count.
  assign pop = output_valid && out_ready;
  assign count_next = count + 3'(push) - 3'(pop);
  assign output_valid_next = rst_n && count_next != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  // Valid and its port register
  // out_valid is output_valid gated by the compute reset. Its register takes the next value of both, so that no
  // gate stands between it and the pin.
  always_ff @(posedge clk) begin
    output_valid <= output_valid_next;
    out_valid <= output_valid_next && rst_n_next;
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
    logic         entry_clk;
    logic [255:0] beat_in;
    logic [255:0] queue_beat;

    if (i + 1 < QUEUE_DEPTH) begin : shift
      assign beat_in = count > 3'(i + 1) ? beat[i+1] : push_data;
    end else begin : last
      assign beat_in = push_data;
    end

    xcq_clock_gate u_gate (
      .clk       (clk),
      .enable    (pop || (push && count == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_beat <= beat_in;
    end

    assign beat[i] = queue_beat;
  end

  assign out_data = beat[0];

endmodule
