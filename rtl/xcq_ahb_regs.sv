// AHB-Lite slave of the register map. CAPABILITY is answered here without wait
// states, and a transfer to any other register is handed to the bridge once its
// handshake is free, with hreadyout low until the bridge answers. An access that
// needs the compute domain while it is in reset gets an ERROR response at once.

module xcq_ahb_regs #(
  parameter int LANES = 3
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        compute_rst_n_hclk,

  output logic        request_valid,
  output logic [2:0]  request_register,
  output logic [7:0]  request_row,
  output logic [1:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        bridge_ready,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [2:0] REGISTER_THRESHOLD = 3'd0;
  localparam logic [2:0] REGISTER_STATUS = 3'd1;
  localparam logic [2:0] REGISTER_TABLE = 3'd2;
  localparam logic [2:0] REGISTER_DENSITY_BANDS = 3'd3;
  localparam logic [2:0] REGISTER_GRADIENT_BANDS = 3'd4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PENDING,
    STATE_WAITING,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [2:0]  bus_register;
  logic [7:0]  bus_row;
  logic [1:0]  bus_word;
  logic        bus_write;

  // Address phase decode
  logic transfer;
  logic is_capability;
  logic is_threshold;
  logic is_status;
  logic is_density_bands;
  logic is_gradient_bands;
  logic is_table;
  logic access_error;
  logic compute_access;
  logic compute_error;

  assign transfer = hsel && hready && htrans[1];
  assign is_capability = haddr == 16'h0000;
  assign is_threshold = haddr == 16'h0004;
  assign is_status = haddr == 16'h0008;
  assign is_density_bands = haddr == 16'h000C;
  assign is_gradient_bands = haddr == 16'h0010;
  assign is_table = haddr[15:12] == 4'h1 && haddr[1:0] == 2'b00;
  assign compute_access = is_threshold || is_status || is_density_bands || is_gradient_bands || is_table;
  assign access_error = hsize != 3'd2 || !(is_capability || compute_access) || (hwrite && (is_capability || is_status));
  assign compute_error = compute_access && !compute_rst_n_hclk;

  // Data phase
  logic bridge_done;
  logic load_hrdata;
  logic [31:0] next_hrdata;

  assign request_valid = state == STATE_PENDING && hresetn && compute_rst_n_hclk && bridge_ready;
  assign bridge_done = state == STATE_WAITING && compute_rst_n_hclk && bridge_ready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (transfer) begin
            if (access_error || compute_error) begin
              state <= STATE_ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (compute_access) begin
              state <= STATE_PENDING;
              hreadyout_q <= 1'b0;
            end
          end
        end

        STATE_PENDING, STATE_WAITING: begin
          if (!compute_rst_n_hclk || (bridge_done && response_error)) begin
            state <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else if (request_valid) begin
            state <= STATE_WAITING;
          end else if (bridge_done) begin
            state <= STATE_IDLE;
            hreadyout_q <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // Transfer held for the bridge
  always_ff @(posedge hclk) begin
    if (state == STATE_IDLE && transfer) begin
      if (is_threshold) begin
        bus_register <= REGISTER_THRESHOLD;
      end else if (is_status) begin
        bus_register <= REGISTER_STATUS;
      end else if (is_density_bands) begin
        bus_register <= REGISTER_DENSITY_BANDS;
      end else if (is_gradient_bands) begin
        bus_register <= REGISTER_GRADIENT_BANDS;
      end else begin
        bus_register <= REGISTER_TABLE;
      end
      bus_row <= haddr[11:4];
      bus_word <= haddr[3:2];
      bus_write <= hwrite;
    end
  end

  assign request_register = bus_register;
  assign request_row = bus_row;
  assign request_word = bus_word;
  assign request_write = bus_write;
  assign request_write_data = hwdata;

  // Read data
  // Bit 8 of CAPABILITY marks the clamp flags of the batch energy packet.
  localparam logic [31:0] CAPABILITY = 32'(LANES) | 32'h0000_0100;

  logic hrdata_clk;

  assign load_hrdata = (state == STATE_IDLE && transfer && is_capability && !access_error) || bridge_done;
  assign next_hrdata = bridge_done ? response_data : CAPABILITY;

  xcq_clock_gate u_hrdata_gate (
    .clk       (hclk),
    .enable    (load_hrdata),
    .scan_en   (scan_en),
    .gated_clk (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    hrdata_q <= next_hrdata;
  end

  // While hresetn is low the bus must see a ready OKAY slave, from the first cycle on.
  assign hreadyout = hreadyout_q || !hresetn;
  assign hresp = hresp_q && hresetn;
  assign hrdata = hrdata_q;

endmodule
