// Fit engine adder, which also normalizes, compares, rounds and saturates.
module iqc_fit_adder
  import iqc_fit_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,          // ungated clock for the stage gates
  input  logic        active,            // the enable of clk's own gate
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [2:0]  operation,
  input  logic [1:0]  slot,
  input  logic [6:0]  target,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [15:0] floor_value,       // FLOOR of the bin being normalized
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [31:0] write_data,
  output logic [5:0]  rsq_index,
  output logic [5:0]  rcp_index,
  output logic [3:0]  floor_guard,       // per slot: var_i below the floor
  output logic [3:0]  residual_guard,    // per slot: residual variance below the floor
  output logic [3:0]  gain_saturated     // per slot
);

  logic        operand_clk;
  logic        stage_clk;

  logic        issued;
  logic [2:0]  operation_q;
  logic [1:0]  slot_q;
  logic [6:0]  target_q;
  logic [31:0] a_q;
  logic [31:0] b_q;

  logic        [3:0][5:0] scale_shift;   // sh = L - 15
  logic        [3:0][4:0] det_shift;     // t
  logic        [3:0][3:0] var_shift;     // na
  logic signed [5:0]      issue_t;
  logic        [3:0]      issue_na;
  logic        [5:0]      scale_shift_q;
  logic        [32:0]     round_q;       // 2^(17 - t) for the gain, 2^(14 - na) for the skew
  logic        [4:0]      round_shift_q; // 18 - t or 15 - na

  logic        [31:0] magnitude_b;
  logic        [5:0]  length_ab;
  logic        [5:0]  length_a;
  logic        [31:0] power;
  logic signed [5:0]  det_half;
  logic        [31:0] det_normal;
  logic        [4:0]  var_left;
  logic        [31:0] var_normal;
  logic signed [5:0]  floor_shift;
  logic        [54:0] floor_wide;
  logic        [31:0] floor_rhs;
  logic        [32:0] gain_sum;
  logic        [32:0] skew_diff;

  logic        first_result;
  logic [31:0] first_value;
  logic        second_stage;
  logic [32:0] stage_value;
  logic [4:0]  stage_shift;

  logic        staged;
  logic [2:0]  operation_s;
  logic [1:0]  slot_s;
  logic [6:0]  target_s;
  logic [32:0] value_s;
  logic [31:0] pass_s;
  logic [4:0]  shift_s;

  logic signed [32:0] rounded;
  logic               gain_over;
  logic        [31:0] gain;
  logic               skew_over;
  logic        [11:0] skew;
  logic               below_floor;
  logic               scale_zero_s;      // a = 0, seen as FLOOR * a = 0
  logic               second_result;
  logic        [31:0] second_value;
  logic               first_write;

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    bit_length = 6'd0;
    for (int index = 0; index < 32; index++) begin
      if (value[index]) begin
        bit_length = 6'(index + 1);
      end
    end
  endfunction

  // OPERAND REGISTERS
  // The bin's side values are picked at issue, which is long after the operation that set them.
  assign issue_t  = $signed({det_shift[slot][4], det_shift[slot]});
  assign issue_na = var_shift[slot];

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
    operation_q   <= operation;
    slot_q        <= slot;
    target_q      <= target;
    a_q           <= operand_a;
    b_q           <= operand_b;
    scale_shift_q <= scale_shift[slot];
    if (operation == ADD_GAIN) begin
      round_q       <= 33'd1 << (6'sd17 - issue_t);
      round_shift_q <= 5'(6'sd18 - issue_t);
    end else begin
      round_q       <= 33'd1 << (4'd14 - issue_na);
      round_shift_q <= 5'd15 - {1'b0, issue_na};
    end
  end

  // SCALE OF THE MOMENTS
  // 2^(32 - L) turns the multiplier's shift by 17 into the shift by sh.
  assign magnitude_b = b_q[31] ? (32'd0 - b_q) : b_q;
  assign length_ab   = bit_length(a_q | magnitude_b);
  assign power       = 32'(33'd1 << (6'd32 - length_ab));

  // DETERMINANT NORMALIZATION
  assign length_a   = bit_length(a_q);
  assign det_half   = 6'((7'sd30 - $signed({1'b0, length_a})) >>> 1);
  assign det_normal = det_half[5] ? (a_q >> 2) : (a_q << {det_half[4:0], 1'b0});

  // VARIANCE NORMALIZATION
  // An a of 16 bits or more only comes with a guarded bin, and is left as it is.
  assign var_left   = (length_a > 6'd15) ? 5'd0 : 5'(6'd15 - length_a);
  assign var_normal = a_q << var_left;

  // FLOOR SCALING
  // f >>> (sh - 8) for sh of 8 or more, else f << (8 - sh) clamped to 2^31 - 1.
  assign floor_shift = $signed(scale_shift_q) - 6'sd8;
  assign floor_wide  = {23'd0, b_q} << (floor_shift[5] ? 6'(-floor_shift) : 6'd0);

  always_comb begin
    if (!floor_shift[5]) begin
      floor_rhs = 32'($signed(b_q) >>> floor_shift);
    end else if ((|floor_wide[54:31]) || b_q[31]) begin
      floor_rhs = 32'h7fff_ffff;
    end else begin
      floor_rhs = floor_wide[31:0];
    end
  end

  // ROUNDING TERMS
  assign gain_sum  = {a_q[31], a_q} + round_q;
  assign skew_diff = round_q - {a_q[31], a_q};

  // FIRST STAGE
  always_comb begin
    first_result = 1'b0;
    first_value  = a_q - b_q;
    second_stage = 1'b1;
    stage_value  = {1'b0, det_normal};
    stage_shift  = 5'd0;
    case (operation_q)
      ADD_SUB: begin
        first_result = 1'b1;
        second_stage = 1'b0;
      end
      ADD_NORMALIZE: begin
        first_result = 1'b1;
        first_value  = power;
        second_stage = 1'b0;
      end
      ADD_DET_NORM: begin
        stage_value = {1'b0, det_normal};
      end
      ADD_VAR_NORM: begin
        stage_value = {1'b0, var_normal};
      end
      ADD_FLOOR: begin
        stage_value = {1'b0, floor_rhs};
      end
      ADD_GAIN: begin
        stage_value = gain_sum;
        stage_shift = round_shift_q;
      end
      ADD_SKEW: begin
        stage_value = skew_diff;
        stage_shift = round_shift_q;
      end
      default: begin
        second_stage = 1'b0;
      end
    endcase
  end

  // SIDE VALUES PER SLOT
  always_ff @(posedge clk) begin
    if (issued && (operation_q == ADD_NORMALIZE)) begin
      scale_shift[slot_q] <= length_ab - 6'd15;
      floor_guard[slot_q] <= $signed(a_q) < $signed({8'd0, floor_value, 8'd0});
    end
    if (issued && (operation_q == ADD_DET_NORM)) begin
      det_shift[slot_q] <= det_half[4:0];
      rsq_index         <= det_normal[29:24];
    end
    if (issued && (operation_q == ADD_VAR_NORM)) begin
      var_shift[slot_q] <= var_left[3:0];
      rcp_index         <= var_normal[13:8];
    end
  end

  // SECOND STAGE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= issued & second_stage;
    end
  end

  iqc_clock_gate u_stage_gate (
    .clk         (free_clk),
    .enable      (active & (issued & second_stage)),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    operation_s <= operation_q;
    slot_s      <= slot_q;
    target_s    <= target_q;
    value_s     <= stage_value;
    pass_s      <= (operation_q == ADD_FLOOR) ? a_q : b_q;
    scale_zero_s <= (b_q == '0);
    shift_s     <= stage_shift;
  end

  // SECOND STAGE
  assign rounded     = $signed(value_s) >>> shift_s;
  assign gain_over   = rounded > 33'sd4095;
  assign gain        = gain_over ? 32'd4095 : rounded[31:0];
  assign skew_over   = (rounded > 33'sd2047) || (rounded < -33'sd2048);
  // A determinant that wrapped past 2^31 can pass with a = 0, whose reciprocal has no seed
  assign below_floor = ($signed(pass_s) < $signed(value_s[31:0])) || ($signed(pass_s) < 32'sd1)
                       || scale_zero_s;

  always_comb begin
    second_result = staged;
    second_value  = value_s[31:0];
    case (operation_s)
      ADD_FLOOR: begin
        second_result = 1'b0;
      end
      ADD_GAIN: begin
        second_value = gain;
      end
      ADD_SKEW: begin
        second_value = {7'd0, skew_over, pass_s[11:0], skew};
      end
      default: begin
        second_value = value_s[31:0];
      end
    endcase
  end

  always_comb begin
    if (rounded > 33'sd2047) begin
      skew = 12'h7ff;
    end else if (rounded < -33'sd2048) begin
      skew = 12'h800;
    end else begin
      skew = rounded[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (staged && (operation_s == ADD_FLOOR)) begin
      residual_guard[slot_s] <= below_floor;
    end
    if (staged && (operation_s == ADD_GAIN)) begin
      gain_saturated[slot_s] <= gain_over;
    end
  end

  // WRITE PORT
  // The schedule never issues a subtraction or scale one cycle after a two-stage operation, which
  // would meet it here.
  // The data is 0 outside a write, so the bus to every register-file entry stays still.
  assign first_write   = issued & first_result;
  assign write_enable  = first_write | second_result;
  assign write_address = first_write ? target_q : target_s;
  assign write_data    = first_write ? first_value : ({32{second_result}} & second_value);

  // CHECKS
  assert property (@(posedge clk) (issued & first_result & second_result) !== 1'b1);

endmodule
