// Contraction lane: one item a cycle through one FMA.
// The issued item is registered, its three operands are picked from the basis window, the density queue, the
// coefficients and the chain files and registered, and the FMA then runs for four cycles. The FMA's output
// register is the lane result register, which drives a chain write or a product for the scatter unit.
module xcq_lane (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          issue_in_valid,
  input  logic [1:0]    issue_in_kind,
  input  logic          issue_in_first,
  input  logic [4:0]    issue_in_chain,
  input  logic [4:0]    issue_in_operand,
  input  logic [3:0]    issue_in_element,
  input  logic [1:0]    issue_in_slot,
  input  logic [2:0]    issue_in_word,

  input  logic [1023:0] window,
  input  logic [511:0]  density,
  input  logic [127:0]  coefficients,
  input  logic [1023:0] dphi_chains,
  input  logic [1023:0] chi_chains,
  input  logic [1023:0] rho_chains,

  output logic          write_valid,
  output logic [1:0]    write_kind,
  output logic [4:0]    write_index,
  output logic [31:0]   write_data,

  output logic          product_valid,
  output logic [9:0]    product_index,
  output logic [31:0]   product_value
);

  localparam logic [1:0] KIND_DPHI = 2'd0;
  localparam logic [1:0] KIND_CHI = 2'd1;
  localparam logic [1:0] KIND_RHO = 2'd2;
  localparam logic [1:0] KIND_V = 2'd3;

  // Issue register
  logic       issue_valid;
  logic [1:0] issue_kind;
  logic       issue_first;
  logic [4:0] issue_chain;
  logic [4:0] issue_operand;
  logic [3:0] issue_element;
  logic [1:0] issue_slot;
  logic [2:0] issue_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_kind <= issue_in_kind;
    issue_first <= issue_in_first;
    issue_chain <= issue_in_chain;
    issue_operand <= issue_in_operand;
    issue_element <= issue_in_element;
    issue_slot <= issue_in_slot;
    issue_word <= issue_in_word;
  end

  // Operand selection
  logic [4:0]  dphi_index;
  logic [31:0] window_word;
  logic [31:0] density_word;
  logic [31:0] coefficient;
  logic [31:0] dphi_word;
  logic [31:0] chi_word;
  logic [31:0] rho_word;
  logic [31:0] select_a;
  logic [31:0] select_b;
  logic [31:0] select_c;

  assign dphi_index = (issue_kind == KIND_RHO) ? issue_operand : issue_chain;
  assign window_word = window[32 * {issue_slot, issue_word} +: 32];
  assign density_word = density[32 * issue_element +: 32];
  assign coefficient = coefficients[32 * issue_operand[1:0] +: 32];
  assign dphi_word = dphi_chains[32 * dphi_index +: 32];
  assign chi_word = chi_chains[32 * issue_chain +: 32];
  assign rho_word = rho_chains[32 * issue_chain +: 32];

  always_comb begin
    case (issue_kind)
      KIND_DPHI: begin
        select_a = density_word;
        select_b = window_word;
        select_c = dphi_word;
      end
      KIND_CHI: begin
        select_a = coefficient;
        select_b = window_word;
        select_c = chi_word;
      end
      KIND_RHO: begin
        select_a = window_word;
        select_b = dphi_word;
        select_c = rho_word;
      end
      default: begin
        select_a = window_word;
        select_b = chi_word;
        select_c = 32'd0;
      end
    endcase
  end

  // Operand register
  logic        operand_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [11:0] operand_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
    end
  end

  // The first term of a chain adds +0, and a product for V' has no chain at all
  always_ff @(posedge clk) begin
    operand_a <= select_a;
    operand_b <= select_b;
    operand_c <= issue_first ? 32'd0 : select_c;
    operand_tag <= {issue_kind, issue_operand, issue_chain};
  end

  // FMA and result register
  logic        result_valid;
  logic [31:0] result;
  logic [11:0] result_tag;

  xcq_fma #(
    .TAG_WIDTH (12)
  ) u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (operand_valid),
    .a         (operand_a),
    .b         (operand_b),
    .c         (operand_c),
    .in_tag    (operand_tag),
    .out_valid (result_valid),
    .result    (result),
    .out_tag   (result_tag)
  );

  // Write-back routing
  assign write_valid = result_valid & (result_tag[11:10] != KIND_V);
  assign write_kind = result_tag[11:10];
  assign write_index = result_tag[4:0];
  assign write_data = result;

  assign product_valid = result_valid & (result_tag[11:10] == KIND_V);
  assign product_index = result_tag[9:0];
  assign product_value = result;

endmodule
