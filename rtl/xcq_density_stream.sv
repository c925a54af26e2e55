// Density stream: reads the elements of every point's Dphi phase, in item order, into a queue of 16.
// For point p it reads columns nu < N, each from address 8 nu up, four elements an address from the two density
// memories, as soon as the point's basis rows exist. Element k of the stream sits in queue entry k mod 16 until
// the item that uses it has issued, and the issue logic checks arrival by the element's number mod 32. The
// ingress write takes the memory port, and the read waits a cycle.
module xcq_density_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  cart_points,
  input  logic [95:0]  function_counts,
  input  logic [2:0]   consumed,
  output logic [511:0] queue,
  output logic [4:0]   arrived,

  input  logic         density_write,
  input  logic [7:0]   density_address,
  input  logic [127:0] density_data,

  output logic         density_ce,
  output logic         density_we,
  output logic [7:0]   density_address_out,
  output logic [63:0]  density_write_data_0,
  output logic [63:0]  density_write_data_1,
  input  logic [63:0]  density_read_data_0,
  input  logic [63:0]  density_read_data_1
);

  // Point being read
  logic        active;
  logic [15:0] point;
  logic [5:0]  functions;
  logic [4:0]  column;
  logic [2:0]  word;
  logic [4:0]  requested;
  logic [4:0]  consumed_count;

  logic [15:0] point_lead;
  logic        point_ready;
  logic [5:0]  point_functions;
  logic [5:0]  word_first;
  logic [2:0]  word_count;
  logic        word_last;
  logic        column_last;
  logic [4:0]  in_use;
  logic        read;
  logic        point_end;
  logic        point_skip;

  assign point_lead = cart_points - point - 16'd1;
  assign point_ready = ~point_lead[15];
  assign point_functions = function_counts[6 * point[3:0] +: 6];

  assign word_first = {1'b0, word, 2'b00};
  assign word_count = ((functions - word_first) >= 6'd4) ? 3'd4 : 3'(functions - word_first);
  assign word_last = (word_first + 6'd4) >= functions;
  assign column_last = ({1'b0, column} + 6'd1) == functions;

  // Reads need four free entries, counting those still on their way from the memory
  assign in_use = requested - consumed_count;
  assign read = active & ~density_write & (in_use <= 5'd12);
  assign point_end = read & word_last & column_last;
  assign point_skip = ~active & point_ready & (point_functions == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      point <= 16'd0;
      functions <= 6'd0;
      column <= 5'd0;
      word <= 3'd0;
      requested <= 5'd0;
      consumed_count <= 5'd0;
    end else begin
      consumed_count <= consumed_count + 5'(consumed);

      // A point without functions has no Dphi items
      point <= point + 16'(point_end | point_skip);

      if (read) begin
        requested <= requested + 5'(word_count);
        if (word_last) begin
          word <= 3'd0;
          column <= column + 5'd1;
          if (column_last) begin
            active <= 1'b0;
          end
        end else begin
          word <= word + 3'd1;
        end
      end

      if (!active && point_ready && point_functions != 6'd0) begin
        active <= 1'b1;
        functions <= point_functions;
        column <= 5'd0;
        word <= 3'd0;
      end
    end
  end

  // Memory port
  assign density_ce = density_write | read;
  assign density_we = density_write;
  assign density_address_out = density_write ? density_address : {column, word};
  assign density_write_data_0 = density_data[63:0];
  assign density_write_data_1 = density_data[127:64];

  // Read pipeline, data usable two cycles after the address
  logic       fetch_valid [2];
  logic [2:0] fetch_count [2];
  logic [4:0] fetch_first [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid[0] <= 1'b0;
      fetch_valid[1] <= 1'b0;
    end else begin
      fetch_valid[0] <= read;
      fetch_valid[1] <= fetch_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    fetch_count[0] <= word_count;
    fetch_first[0] <= requested;
    fetch_count[1] <= fetch_count[0];
    fetch_first[1] <= fetch_first[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 5'd0;
    end else if (fetch_valid[1]) begin
      arrived <= arrived + 5'(fetch_count[1]);
    end
  end

  // Element queue
  logic [31:0] element_in [4];

  assign element_in[0] = density_read_data_0[31:0];
  assign element_in[1] = density_read_data_0[63:32];
  assign element_in[2] = density_read_data_1[31:0];
  assign element_in[3] = density_read_data_1[63:32];

  for (genvar e = 0; e < 16; e++) begin : entry
    logic [3:0]  offset;
    logic        load;
    logic        entry_clk;
    logic [31:0] value;

    assign offset = 4'(e) - fetch_first[1][3:0];
    assign load = fetch_valid[1] & (offset < 4'(fetch_count[1]));

    xcq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= element_in[offset[1:0]];
    end

    assign queue[32*e +: 32] = value;
  end

endmodule
