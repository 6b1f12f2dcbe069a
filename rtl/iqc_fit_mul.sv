// Three-cycle 32x32 signed multiplier with a per-operation shift and subtraction.
module iqc_fit_mul
  import iqc_fit_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,          // ungated clock for the stage gates
  input  logic        active,            // the enable of clk's own gate
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [3:0]  operation,
  input  logic [6:0]  target,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [31:0] write_data
);

  logic        operand_clk;
  logic        product_clk;
  logic        result_clk;

  logic        issued;
  logic [3:0]  operation_q;
  logic        square_q;
  logic [6:0]  target_q;
  logic [31:0] a_q;
  logic [31:0] b_q;

  logic        [31:0] factor_b;
  logic        [31:0] low_low;
  logic signed [31:0] low_high;
  logic signed [31:0] high_low;
  logic        [29:0] high_high;

  logic        multiplied;
  logic [3:0]  operation_m;
  logic [6:0]  target_m;
  logic [31:0] product_ll;
  logic [31:0] product_lh;
  logic [31:0] product_hl;
  logic [29:0] product_hh;
  logic [31:0] addend;

  logic        negate;
  logic [61:0] invert;
  logic [61:0] offset;
  logic [61:0] addend_term;
  logic [61:0] sum;
  logic [31:0] result;

  logic        summed;
  logic [6:0]  target_s;
  logic [31:0] result_s;

  // OPERAND REGISTERS
  // Each stage loads only behind an operation, so the products and the write bus stay still
  // between results.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  iqc_clock_gate u_operand_gate (
    .clk         (free_clk),
    .enable      (active & issue),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operation_q <= operation;
    square_q    <= operation == MUL_SQUARE_SUB;
    target_q    <= target;
    a_q         <= operand_a;
    b_q         <= operand_b;
  end

  // PARTIAL PRODUCTS
  // Operand b is the addend of a square, which then multiplies a by itself.
  assign factor_b  = square_q ? a_q : b_q;
  assign low_low   = a_q[15:0] * factor_b[15:0];
  assign low_high  = $signed({1'b0, a_q[15:0]}) * $signed(factor_b[31:16]);
  assign high_low  = $signed(a_q[31:16]) * $signed({1'b0, factor_b[15:0]});
  assign high_high = 30'($signed(a_q[31:16]) * $signed(factor_b[31:16]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplied <= 1'b0;
    end else begin
      multiplied <= issued;
    end
  end

  iqc_clock_gate u_product_gate (
    .clk         (free_clk),
    .enable      (active & issued),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    operation_m <= operation_q;
    target_m    <= target_q;
    product_ll  <= low_low;
    product_lh  <= low_high;
    product_hl  <= high_low;
    product_hh  <= high_high;
    addend      <= square_q ? b_q : 32'd0;
  end

  // SUM AND SHIFT
  // A subtraction c - (p >>> s) is summed as (c * 2^s + 2^s - 1 - p) >>> s, with -p taken as the
  // inverted partial products plus 4.
  always_comb begin
    negate = 1'b1;
    case (operation_m)
      MUL_RSQ_STEP:   offset = (62'd3 << 58) + (62'd1 << 30) + 62'd3;
      MUL_RCP_STEP:   offset = (62'd1 << 45) + (62'd1 << 15) + 62'd3;
      MUL_SQUARE_SUB: offset = 62'd259;
      default: begin
        offset = 62'd0;
        negate = 1'b0;
      end
    endcase
  end

  // Bits above 61 never reach a result, so the sum is kept to 62 bits.
  assign invert      = {62{negate}};
  assign addend_term = {{22{addend[31]}}, addend, 8'd0};

  assign sum = offset
             + addend_term
             + ({30'd0, product_ll} ^ invert)
             + ({{14{product_lh[31]}}, product_lh, 16'd0} ^ invert)
             + ({{14{product_hl[31]}}, product_hl, 16'd0} ^ invert)
             + ({product_hh, 32'd0} ^ invert);

  always_comb begin
    case (operation_m)
      MUL_SHIFT_8:    result = sum[39:8];
      MUL_SHIFT_14:   result = sum[45:14];
      MUL_SHIFT_15:   result = sum[46:15];
      MUL_SHIFT_17:   result = sum[48:17];
      MUL_SHIFT_29:   result = sum[60:29];
      MUL_SHIFT_30:   result = sum[61:30];
      MUL_RSQ_STEP:   result = sum[61:30];
      MUL_RCP_STEP:   result = sum[46:15];
      MUL_SQUARE_SUB: result = sum[39:8];
      default:        result = sum[31:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summed <= 1'b0;
    end else begin
      summed <= multiplied;
    end
  end

  iqc_clock_gate u_result_gate (
    .clk         (free_clk),
    .enable      (active & multiplied),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    target_s <= target_m;
    result_s <= result;
  end

  // WRITE PORT
  // The last cycle only carries the registered result to the register file and its bypass.
  assign write_enable  = summed;
  assign write_address = target_s;
  assign write_data    = result_s;

endmodule
