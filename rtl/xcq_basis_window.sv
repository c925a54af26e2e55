// Basis window: the four most recent rows of the walk's row sequence, fetched ahead from the basis ring.
// Row requests arrive in walk order, and row k of the sequence lands in window slot k mod 4 once the row four
// before it has retired, that is once its last item has issued. The issue logic checks arrival by the row's number
// mod 32. The Cartesian unit writes the ring in every cycle without a fetch. A request can also carry the
// release of a point, which counts once its read has gone to the memory.
module xcq_basis_window (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          request_push,
  input  logic [7:0]    request_address,
  input  logic          request_read,
  input  logic          request_release,
  output logic          request_room,
  input  logic [2:0]    retired,
  output logic [1023:0] window,
  output logic [4:0]    arrived,
  output logic [15:0]   released_points,

  input  logic          basis_write_request,
  input  logic [7:0]    basis_write_address,
  input  logic [255:0]  basis_write_data,
  output logic          basis_write_grant,

  output logic          basis_ce,
  output logic          basis_we,
  output logic [7:0]    basis_address,
  output logic [255:0]  basis_write_data_out,
  input  logic [255:0]  basis_read_data
);

  // Request queue
  logic [7:0] request_queue_address [8];
  logic       request_queue_read [8];
  logic       request_queue_release [8];
  logic [2:0] request_head;
  logic [2:0] request_tail;
  logic [3:0] request_count;

  logic       head_valid;
  logic [7:0] head_address;
  logic       head_read;
  logic       head_release;
  logic [4:0] fetched;
  logic [4:0] retired_count;
  logic [4:0] in_window;
  logic       fetch;
  logic       pop;

  assign request_room = request_count != 4'd8;
  assign head_valid = request_count != 4'd0;
  assign head_address = request_queue_address[request_head];
  assign head_read = request_queue_read[request_head];
  assign head_release = request_queue_release[request_head];

  assign in_window = fetched - retired_count;
  assign fetch = head_valid & head_read & (in_window != 5'd4);
  assign pop = head_valid & (fetch | ~head_read);

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_queue_address[request_tail] <= request_address;
      request_queue_read[request_tail] <= request_read;
      request_queue_release[request_tail] <= request_release;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head <= 3'd0;
      request_tail <= 3'd0;
      request_count <= 4'd0;
      fetched <= 5'd0;
      retired_count <= 5'd0;
      released_points <= 16'd0;
    end else begin
      if (request_push) begin
        request_tail <= request_tail + 3'd1;
      end
      if (pop) begin
        request_head <= request_head + 3'd1;
      end
      request_count <= request_count + 4'(request_push) - 4'(pop);
      if (fetch) begin
        fetched <= fetched + 5'd1;
      end
      retired_count <= retired_count + 5'(retired);
      released_points <= released_points + 16'(pop & head_release);
    end
  end

  // Memory port
  assign basis_write_grant = basis_write_request & ~fetch;
  assign basis_ce = fetch | basis_write_request;
  assign basis_we = basis_write_grant;
  assign basis_address = fetch ? head_address : basis_write_address;
  assign basis_write_data_out = basis_write_data;

  // Read pipeline, data usable two cycles after the address
  logic       fetch_valid [2];
  logic [1:0] fetch_slot [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid[0] <= 1'b0;
      fetch_valid[1] <= 1'b0;
    end else begin
      fetch_valid[0] <= fetch;
      fetch_valid[1] <= fetch_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot[0] <= fetched[1:0];
    fetch_slot[1] <= fetch_slot[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 5'd0;
    end else if (fetch_valid[1]) begin
      arrived <= arrived + 5'd1;
    end
  end

  // Window rows
  for (genvar r = 0; r < 4; r++) begin : row
    logic         load;
    logic         row_clk;
    logic [255:0] value;

    assign load = fetch_valid[1] & (fetch_slot[1] == 2'(r));

    xcq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= basis_read_data;
    end

    assign window[256*r +: 256] = value;
  end

endmodule
