// Whydah-XCQ exchange-correlation quadrature engine. The input stream feeds the
// ingress, which loads the density block, the shell table and the point store.
// The radial and Cartesian units build each point's basis rows, the sequencer
// runs the lanes over them, the kernel evaluates the functional, and the scatter
// unit accumulates the potential that the egress reads out. The register bridge
// connects the AHB-Lite slave on hclk to the threshold, the two band registers,
// the status and the kernel table.

module xcq_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,

  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic compute_rst_n;
  logic compute_rst_n_next;
  logic compute_rst_n_hclk;

  xcq_reset u_reset (
    .clk                (clk),
    .hclk               (hclk),
    .rst_n              (rst_n),
    .compute_rst_n      (compute_rst_n),
    .compute_rst_n_next (compute_rst_n_next),
    .compute_rst_n_hclk (compute_rst_n_hclk)
  );

  // Point counters
  logic [15:0] accepted_points;
  logic [15:0] port_accepted_points;
  logic [15:0] dphi_done_points;
  logic [15:0] cart_done_points;
  logic [15:0] kernel_done_points;
  logic [15:0] basis_released_points;

  // Ingress
  logic         density_write;
  logic [7:0]   density_address;
  logic [127:0] density_data;
  logic         shell_load_start;
  logic [5:0]   shell_count;
  logic         shell_write;
  logic [100:0] shell_descriptor;
  logic         primitive_write;
  logic [63:0]  primitive_data;
  logic         shell_load_end;
  logic         point_write;
  logic [5:0]   point_address;
  logic [63:0]  point_data;
  logic         end_marker_take;
  logic         end_marker_hold;
  logic         end_marker_valid;
  logic [15:0]  end_marker_points;

  xcq_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .rst_n_next           (compute_rst_n_next),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_ready             (in_ready),
    .dphi_done_points     (dphi_done_points),
    .cart_done_points     (cart_done_points),
    .kernel_done_points   (kernel_done_points),
    .density_write        (density_write),
    .density_address      (density_address),
    .density_data         (density_data),
    .shell_load_start     (shell_load_start),
    .shell_count          (shell_count),
    .shell_write          (shell_write),
    .shell_descriptor     (shell_descriptor),
    .primitive_write      (primitive_write),
    .primitive_data       (primitive_data),
    .shell_load_end       (shell_load_end),
    .point_write          (point_write),
    .point_address        (point_address),
    .point_data           (point_data),
    .accepted_points      (accepted_points),
    .port_accepted_points (port_accepted_points),
    .end_marker_take      (end_marker_take),
    .end_marker_hold      (end_marker_hold),
    .end_marker_valid     (end_marker_valid),
    .end_marker_points    (end_marker_points)
  );

  // Basis pipes
  // A pipe is a shell table, a radial unit and a Cartesian unit, and pipe k builds the rows of the points p with
  // p mod PIPES = k. Two lanes need one pipe, three and four need two. The first pipe keeps the instance names of
  // the one-pipe engine, and the second stands in basis_pipe_1.
  localparam int PIPES = (LANES + 1) / 2;

  // Shell table
  logic         table_ready;
  logic [5:0]   table_shell_count;
  logic [5:0]   function_count;
  logic [100:0] head_shell;
  logic [63:0]  head_primitive;
  logic         shell_advance;
  logic         primitive_advance;
  logic         rewind;

  xcq_shell_table u_shell_table (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .scan_en           (scan_en),
    .shell_load_start  (shell_load_start),
    .shell_count       (shell_count),
    .shell_write       (shell_write),
    .shell_descriptor  (shell_descriptor),
    .primitive_write   (primitive_write),
    .primitive_data    (primitive_data),
    .shell_load_end    (shell_load_end),
    .table_ready       (table_ready),
    .table_shell_count (table_shell_count),
    .function_count    (function_count),
    .head_shell        (head_shell),
    .head_primitive    (head_primitive),
    .shell_advance     (shell_advance),
    .primitive_advance (primitive_advance),
    .rewind            (rewind)
  );

  // Point store read port, even cycles radial units, odd cycles kernel
  logic             point_port_phase;
  logic [PIPES-1:0] pipe_port_phase;
  logic [PIPES-1:0] pipe_point_read;
  logic [5:0]       pipe_point_read_address [PIPES];
  logic             radial_point_read;
  logic [5:0]       radial_point_read_address;
  logic             kernel_point_read;
  logic [5:0]       kernel_point_read_address;
  logic             point_read_enable;
  logic [5:0]       point_read_address;
  logic [63:0]      point_read_data;

  always_ff @(posedge clk) begin
    if (!compute_rst_n) begin
      point_port_phase <= 1'b0;
    end else begin
      point_port_phase <= !point_port_phase;
    end
  end

  assign point_read_enable = point_port_phase ? kernel_point_read : radial_point_read;
  assign point_read_address = point_port_phase ? kernel_point_read_address : radial_point_read_address;

  xcq_regfile_64x64 u_points (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (point_read_enable),
    .read_address  (point_read_address),
    .read_data     (point_read_data),
    .write_enable  (point_write),
    .write_address (point_address),
    .write_data    (point_data),
    .write_mask    ({64{1'b1}})
  );

  // Radial unit
  logic        record_valid;
  logic        record_ready;
  logic [1:0]  record_type;
  logic [5:0]  record_first_function;
  logic [31:0] record_dx;
  logic [31:0] record_dy;
  logic [31:0] record_dz;
  logic [31:0] record_r;
  logic [31:0] record_r_prime;
  logic        record_last;
  logic        record_empty;
  logic [5:0]  record_functions;

  xcq_radial #(
    .PIPE  (0),
    .PIPES (PIPES)
  ) u_radial (
    .clk                   (clk),
    .rst_n                 (compute_rst_n),
    .scan_en               (scan_en),
    .accepted_points       (accepted_points),
    .basis_released_points (basis_released_points),
    .table_ready           (table_ready),
    .shell_count           (table_shell_count),
    .function_count        (function_count),
    .head_shell            (head_shell),
    .head_primitive        (head_primitive),
    .shell_advance         (shell_advance),
    .primitive_advance     (primitive_advance),
    .rewind                (rewind),
    .point_port_phase      (pipe_port_phase[0]),
    .point_read            (pipe_point_read[0]),
    .point_read_address    (pipe_point_read_address[0]),
    .point_read_data       (point_read_data),
    .record_valid          (record_valid),
    .record_ready          (record_ready),
    .record_type           (record_type),
    .record_first_function (record_first_function),
    .record_dx             (record_dx),
    .record_dy             (record_dy),
    .record_dz             (record_dz),
    .record_r              (record_r),
    .record_r_prime        (record_r_prime),
    .record_last           (record_last),
    .record_empty          (record_empty),
    .record_functions      (record_functions)
  );

  // Cartesian unit
  logic             basis_write_request;
  logic             basis_write_grant;
  logic [7:0]       basis_write_address;
  logic [255:0]     basis_write_data;
  logic             cart_point_done;
  logic [5:0]       cart_point_functions;
  logic [PIPES-1:0] pipe_write_request;
  logic [PIPES-1:0] pipe_write_grant;
  logic [7:0]       pipe_write_address [PIPES];
  logic [255:0]     pipe_write_data [PIPES];
  logic [PIPES-1:0] pipe_turn;
  logic [PIPES-1:0] pipe_point_done;
  logic [5:0]       pipe_point_functions [PIPES];
  logic [15:0]      pipe_done_points [PIPES];

  xcq_cartesian #(
    .PIPE  (0),
    .PIPES (PIPES)
  ) u_cartesian (
    .clk                   (clk),
    .rst_n                 (compute_rst_n),
    .scan_en               (scan_en),
    .record_valid          (record_valid),
    .record_ready          (record_ready),
    .record_type           (record_type),
    .record_first_function (record_first_function),
    .record_dx             (record_dx),
    .record_dy             (record_dy),
    .record_dz             (record_dz),
    .record_r              (record_r),
    .record_r_prime        (record_r_prime),
    .record_last           (record_last),
    .record_empty          (record_empty),
    .record_functions      (record_functions),
    .basis_write_request   (pipe_write_request[0]),
    .basis_write_grant     (pipe_write_grant[0]),
    .basis_write_address   (pipe_write_address[0]),
    .basis_write_data      (pipe_write_data[0]),
    .done_turn             (pipe_turn[0]),
    .cart_point_done       (pipe_point_done[0]),
    .cart_point_functions  (pipe_point_functions[0]),
    .cart_done_points      (pipe_done_points[0])
  );

  // Second pipe
  // Both shell tables take the same writes from the ingress, and each one is read, stepped and rewound by its own
  // radial unit only.
  if (PIPES > 1) begin : basis_pipe_1
    logic         table_ready_1;
    logic [5:0]   table_shell_count_1;
    logic [5:0]   function_count_1;
    logic [100:0] head_shell_1;
    logic [63:0]  head_primitive_1;
    logic         shell_advance_1;
    logic         primitive_advance_1;
    logic         rewind_1;
    logic         record_valid_1;
    logic         record_ready_1;
    logic [1:0]   record_type_1;
    logic [5:0]   record_first_function_1;
    logic [31:0]  record_dx_1;
    logic [31:0]  record_dy_1;
    logic [31:0]  record_dz_1;
    logic [31:0]  record_r_1;
    logic [31:0]  record_r_prime_1;
    logic         record_last_1;
    logic         record_empty_1;
    logic [5:0]   record_functions_1;

    xcq_shell_table u_shell_table (
      .clk               (clk),
      .rst_n             (compute_rst_n),
      .scan_en           (scan_en),
      .shell_load_start  (shell_load_start),
      .shell_count       (shell_count),
      .shell_write       (shell_write),
      .shell_descriptor  (shell_descriptor),
      .primitive_write   (primitive_write),
      .primitive_data    (primitive_data),
      .shell_load_end    (shell_load_end),
      .table_ready       (table_ready_1),
      .table_shell_count (table_shell_count_1),
      .function_count    (function_count_1),
      .head_shell        (head_shell_1),
      .head_primitive    (head_primitive_1),
      .shell_advance     (shell_advance_1),
      .primitive_advance (primitive_advance_1),
      .rewind            (rewind_1)
    );

    xcq_radial #(
      .PIPE  (1),
      .PIPES (PIPES)
    ) u_radial (
      .clk                   (clk),
      .rst_n                 (compute_rst_n),
      .scan_en               (scan_en),
      .accepted_points       (accepted_points),
      .basis_released_points (basis_released_points),
      .table_ready           (table_ready_1),
      .shell_count           (table_shell_count_1),
      .function_count        (function_count_1),
      .head_shell            (head_shell_1),
      .head_primitive        (head_primitive_1),
      .shell_advance         (shell_advance_1),
      .primitive_advance     (primitive_advance_1),
      .rewind                (rewind_1),
      .point_port_phase      (pipe_port_phase[1]),
      .point_read            (pipe_point_read[1]),
      .point_read_address    (pipe_point_read_address[1]),
      .point_read_data       (point_read_data),
      .record_valid          (record_valid_1),
      .record_ready          (record_ready_1),
      .record_type           (record_type_1),
      .record_first_function (record_first_function_1),
      .record_dx             (record_dx_1),
      .record_dy             (record_dy_1),
      .record_dz             (record_dz_1),
      .record_r              (record_r_1),
      .record_r_prime        (record_r_prime_1),
      .record_last           (record_last_1),
      .record_empty          (record_empty_1),
      .record_functions      (record_functions_1)
    );

    xcq_cartesian #(
      .PIPE  (1),
      .PIPES (PIPES)
    ) u_cartesian (
      .clk                   (clk),
      .rst_n                 (compute_rst_n),
      .scan_en               (scan_en),
      .record_valid          (record_valid_1),
      .record_ready          (record_ready_1),
      .record_type           (record_type_1),
      .record_first_function (record_first_function_1),
      .record_dx             (record_dx_1),
      .record_dy             (record_dy_1),
      .record_dz             (record_dz_1),
      .record_r              (record_r_1),
      .record_r_prime        (record_r_prime_1),
      .record_last           (record_last_1),
      .record_empty          (record_empty_1),
      .record_functions      (record_functions_1),
      .basis_write_request   (pipe_write_request[1]),
      .basis_write_grant     (pipe_write_grant[1]),
      .basis_write_address   (pipe_write_address[1]),
      .basis_write_data      (pipe_write_data[1]),
      .done_turn             (pipe_turn[1]),
      .cart_point_done       (pipe_point_done[1]),
      .cart_point_functions  (pipe_point_functions[1]),
      .cart_done_points      (pipe_done_points[1])
    );
  end

  // Pipes to the shared ports
  // The oldest unfinished point belongs to oldest_pipe. Only that pipe may report a point done, its count is the
  // in-order count of the engine, and its row writes go first. The other pipe therefore never holds up the oldest
  // point: it waits in its done state without a request, or writes when the oldest pipe does not ask.
  if (PIPES > 1) begin : basis_merge
    logic oldest_pipe;
    logic point_port_pipe;
    logic second_writes;

    always_ff @(posedge clk) begin
      if (!compute_rst_n) begin
        oldest_pipe <= 1'b0;
        point_port_pipe <= 1'b0;
      end else begin
        if (cart_point_done) begin
          oldest_pipe <= ~oldest_pipe;
        end
        if (point_port_phase) begin
          point_port_pipe <= ~point_port_pipe;
        end
      end
    end

    // Point store, each radial unit in every other even cycle
    assign pipe_port_phase = {point_port_phase | ~point_port_pipe, point_port_phase | point_port_pipe};
    assign radial_point_read = point_port_pipe ? pipe_point_read[1] : pipe_point_read[0];
    assign radial_point_read_address = point_port_pipe ? pipe_point_read_address[1] : pipe_point_read_address[0];

    always_ff @(posedge clk) begin
      if (compute_rst_n) begin
        assert ((pipe_point_read & pipe_port_phase) == '0)
          else $error("point store read of radial unit %b outside its slot", pipe_point_read & pipe_port_phase);
      end
    end

    // Points done in order
    assign pipe_turn = {oldest_pipe, ~oldest_pipe};
    assign cart_point_done = |pipe_point_done;
    assign cart_point_functions = oldest_pipe ? pipe_point_functions[1] : pipe_point_functions[0];
    assign cart_done_points = oldest_pipe ? pipe_done_points[1] : pipe_done_points[0];

    // Basis ring write port
    assign second_writes = pipe_write_request[1] & (oldest_pipe | ~pipe_write_request[0]);
    assign basis_write_request = |pipe_write_request;
    assign basis_write_address = second_writes ? pipe_write_address[1] : pipe_write_address[0];
    assign basis_write_data = second_writes ? pipe_write_data[1] : pipe_write_data[0];
    assign pipe_write_grant = {basis_write_grant & second_writes, basis_write_grant & ~second_writes};
  end else begin : basis_single
    assign pipe_port_phase = point_port_phase;
    assign radial_point_read = pipe_point_read[0];
    assign radial_point_read_address = pipe_point_read_address[0];
    assign pipe_turn = 1'b1;
    assign cart_point_done = pipe_point_done;
    assign cart_point_functions = pipe_point_functions[0];
    assign cart_done_points = pipe_done_points[0];
    assign basis_write_request = pipe_write_request;
    assign basis_write_address = pipe_write_address[0];
    assign basis_write_data = pipe_write_data[0];
    assign pipe_write_grant = basis_write_grant;
  end

  // Sequencer and lanes
  logic                density_ce;
  logic                density_we;
  logic [7:0]          density_memory_address;
  logic [63:0]         density_write_data_0;
  logic [63:0]         density_write_data_1;
  logic [63:0]         density_read_data_0;
  logic [63:0]         density_read_data_1;
  logic                basis_ce;
  logic                basis_we;
  logic [7:0]          basis_address;
  logic [255:0]        basis_memory_write_data;
  logic [255:0]        basis_read_data;
  logic                kernel_start;
  logic [4:0]          chain_read_index;
  logic [31:0]         chain_read_data;
  logic                chains_released;
  logic [31:0]         kernel_a;
  logic [31:0]         kernel_bx;
  logic [31:0]         kernel_by;
  logic [31:0]         kernel_bz;
  logic [LANES-1:0]    product_valid;
  logic [10*LANES-1:0] product_index;
  logic [32*LANES-1:0] product_value;
  logic                scatter_space;
  logic                scatter_idle;
  logic                egress_busy;
  logic                readout_start;
  logic                readout_pending;

  xcq_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (compute_rst_n),
    .scan_en               (scan_en),
    .density_write         (density_write),
    .density_address       (density_address),
    .density_data          (density_data),
    .cart_point_done       (cart_point_done),
    .cart_point_functions  (cart_point_functions),
    .cart_done_points      (cart_done_points),
    .kernel_done_points    (kernel_done_points),
    .kernel_a              (kernel_a),
    .kernel_bx             (kernel_bx),
    .kernel_by             (kernel_by),
    .kernel_bz             (kernel_bz),
    .chains_released       (chains_released),
    .chain_read_index      (chain_read_index),
    .scatter_space         (scatter_space),
    .scatter_idle          (scatter_idle),
    .end_marker_take       (end_marker_take),
    .end_marker_valid      (end_marker_valid),
    .end_marker_points     (end_marker_points),
    .end_marker_hold       (end_marker_hold),
    .egress_busy           (egress_busy),
    .basis_write_request   (basis_write_request),
    .basis_write_address   (basis_write_address),
    .basis_write_data      (basis_write_data),
    .density_ce            (density_ce),
    .density_we            (density_we),
    .density_address_out   (density_memory_address),
    .density_write_data_0  (density_write_data_0),
    .density_write_data_1  (density_write_data_1),
    .density_read_data_0   (density_read_data_0),
    .density_read_data_1   (density_read_data_1),
    .basis_ce              (basis_ce),
    .basis_we              (basis_we),
    .basis_address         (basis_address),
    .basis_write_data_out  (basis_memory_write_data),
    .basis_read_data       (basis_read_data),
    .basis_write_grant     (basis_write_grant),
    .kernel_start          (kernel_start),
    .chain_read_data       (chain_read_data),
    .product_valid         (product_valid),
    .product_index         (product_index),
    .product_value         (product_value),
    .dphi_done_points      (dphi_done_points),
    .basis_released_points (basis_released_points),
    .readout_start         (readout_start),
    .readout_pending       (readout_pending)
  );

  xcq_sram_256x64 u_density_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (density_ce),
    .we         (density_we),
    .address    (density_memory_address),
    .write_data (density_write_data_0),
    .read_data  (density_read_data_0)
  );

  xcq_sram_256x64 u_density_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (density_ce),
    .we         (density_we),
    .address    (density_memory_address),
    .write_data (density_write_data_1),
    .read_data  (density_read_data_1)
  );

  xcq_sram_256x256 u_basis (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (basis_ce),
    .we         (basis_we),
    .address    (basis_address),
    .write_data (basis_memory_write_data),
    .read_data  (basis_read_data)
  );

  // Functional kernel
  logic [31:0]  threshold;
  logic [31:0]  density_bands;
  logic [31:0]  gradient_bands;
  logic         table_access;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  logic         table_ce;
  logic         table_we;
  logic [7:0]   table_memory_address;
  logic [127:0] table_memory_write_data;
  logic [127:0] table_read_data;
  logic         energy_valid;
  logic         energy_ready;
  logic [31:0]  energy_value;
  logic [15:0]  energy_batch;
  logic [1:0]   energy_flags;

  xcq_kernel u_kernel (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .scan_en              (scan_en),
    .kernel_start         (kernel_start),
    .chain_read_index     (chain_read_index),
    .chain_read_data      (chain_read_data),
    .chains_released      (chains_released),
    .kernel_done_points   (kernel_done_points),
    .kernel_a             (kernel_a),
    .kernel_bx            (kernel_bx),
    .kernel_by            (kernel_by),
    .kernel_bz            (kernel_bz),
    .threshold            (threshold),
    .density_bands        (density_bands),
    .gradient_bands       (gradient_bands),
    .point_port_phase     (point_port_phase),
    .point_read           (kernel_point_read),
    .point_read_address   (kernel_point_read_address),
    .point_read_data      (point_read_data),
    .table_access         (table_access),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .table_read_data      (table_read_data),
    .table_ce             (table_ce),
    .table_we             (table_we),
    .table_address_out    (table_memory_address),
    .table_write_data_out (table_memory_write_data),
    .energy_valid         (energy_valid),
    .energy_ready         (energy_ready),
    .energy_value         (energy_value),
    .energy_batch         (energy_batch),
    .energy_flags         (energy_flags)
  );

  xcq_sram_256x128 u_kernel_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (table_ce),
    .we         (table_we),
    .address    (table_memory_address),
    .write_data (table_memory_write_data),
    .read_data  (table_read_data)
  );

  // Scatter-accumulate and the potential banks
  logic         readout_read;
  logic [6:0]   readout_word;
  logic [255:0] readout_data;
  logic         readout_data_valid;
  logic [3:0]   potential_read_enable;
  logic [27:0]  potential_read_address;
  logic [255:0] potential_read_data;
  logic [3:0]   potential_write_enable;
  logic [27:0]  potential_write_address;
  logic [255:0] potential_write_data;
  logic [255:0] potential_write_mask;

  // A product reaches the scatter unit 6 cycles after the sequencer sampled scatter_space
  xcq_scatter #(
    .LANES         (LANES),
    .SPACE_LATENCY (6)
  ) u_scatter (
    .clk                     (clk),
    .rst_n                   (compute_rst_n),
    .scan_en                 (scan_en),
    .product_valid           (product_valid),
    .product_index           (product_index),
    .product_value           (product_value),
    .scatter_space           (scatter_space),
    .scatter_idle            (scatter_idle),
    .readout_read            (readout_read),
    .readout_word            (readout_word),
    .readout_data            (readout_data),
    .readout_data_valid      (readout_data_valid),
    .potential_read_enable   (potential_read_enable),
    .potential_read_address  (potential_read_address),
    .potential_read_data     (potential_read_data),
    .potential_write_enable  (potential_write_enable),
    .potential_write_address (potential_write_address),
    .potential_write_data    (potential_write_data),
    .potential_write_mask    (potential_write_mask)
  );

  xcq_regfile_128x64 u_potential_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (potential_read_enable[0]),
    .read_address  (potential_read_address[6:0]),
    .read_data     (potential_read_data[63:0]),
    .write_enable  (potential_write_enable[0]),
    .write_address (potential_write_address[6:0]),
    .write_data    (potential_write_data[63:0]),
    .write_mask    (potential_write_mask[63:0])
  );

  xcq_regfile_128x64 u_potential_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (potential_read_enable[1]),
    .read_address  (potential_read_address[13:7]),
    .read_data     (potential_read_data[127:64]),
    .write_enable  (potential_write_enable[1]),
    .write_address (potential_write_address[13:7]),
    .write_data    (potential_write_data[127:64]),
    .write_mask    (potential_write_mask[127:64])
  );

  xcq_regfile_128x64 u_potential_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (potential_read_enable[2]),
    .read_address  (potential_read_address[20:14]),
    .read_data     (potential_read_data[191:128]),
    .write_enable  (potential_write_enable[2]),
    .write_address (potential_write_address[20:14]),
    .write_data    (potential_write_data[191:128]),
    .write_mask    (potential_write_mask[191:128])
  );

  xcq_regfile_128x64 u_potential_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (potential_read_enable[3]),
    .read_address  (potential_read_address[27:21]),
    .read_data     (potential_read_data[255:192]),
    .write_enable  (potential_write_enable[3]),
    .write_address (potential_write_address[27:21]),
    .write_data    (potential_write_data[255:192]),
    .write_mask    (potential_write_mask[255:192])
  );

  // Egress
  xcq_egress u_egress (
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .rst_n_next         (compute_rst_n_next),
    .scan_en            (scan_en),
    .out_ready          (out_ready),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .energy_valid       (energy_valid),
    .energy_value       (energy_value),
    .energy_batch       (energy_batch),
    .energy_flags       (energy_flags),
    .energy_ready       (energy_ready),
    .readout_start      (readout_start),
    .egress_busy        (egress_busy),
    .readout_read       (readout_read),
    .readout_word       (readout_word),
    .readout_data       (readout_data),
    .readout_data_valid (readout_data_valid)
  );

  // Register slave and bridge
  logic        request_valid;
  logic [2:0]  request_register;
  logic [7:0]  request_row;
  logic [1:0]  request_word;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        bridge_ready;
  logic [31:0] response_data;
  logic        response_error;

  xcq_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .compute_rst_n_hclk (compute_rst_n_hclk),
    .request_valid      (request_valid),
    .request_register   (request_register),
    .request_row        (request_row),
    .request_word       (request_word),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .bridge_ready       (bridge_ready),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  xcq_cdc_bridge u_bridge (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .compute_rst_n_hclk (compute_rst_n_hclk),
    .request_valid      (request_valid),
    .request_register   (request_register),
    .request_row        (request_row),
    .request_word       (request_word),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .bridge_ready       (bridge_ready),
    .response_data      (response_data),
    .response_error     (response_error),
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .scan_en            (scan_en),
    .accepted_points    (port_accepted_points),
    .kernel_done_points (kernel_done_points),
    .readout_pending    (readout_pending),
    .threshold          (threshold),
    .density_bands      (density_bands),
    .gradient_bands     (gradient_bands),
    .table_access       (table_access),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
