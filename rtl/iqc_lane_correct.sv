// Affine correction of one raw sample with its bin's coefficients.
module iqc_lane_correct (
  input  logic               clk,
  input  logic signed [11:0] i_raw,     // E2
  input  logic signed [11:0] q_raw,
  input  logic [23:0]        offsets,   // E2, the bank's offsets from the coef macro's read register
  input  logic [47:0]        coef,      // E3
  output logic signed [11:0] i_corr,    // E5
  output logic signed [11:0] q_corr,
  output logic               saturated  // E5: i_corr or q_corr was clipped
);

  localparam logic signed [25:0] ROUND_HALF = 26'sd1024;

  logic signed [11:0] offset_i;
  logic signed [11:0] offset_q;
  logic signed [11:0] skew;
  logic signed [12:0] gain;             // unsigned Q1.11, widened
  logic signed [12:0] i_diff;
  logic signed [12:0] q_diff;
  logic signed [12:0] i_held;
  logic signed [24:0] gain_product;
  logic signed [23:0] skew_product;
  logic signed [14:0] q_scaled;

  function automatic logic clips(input logic signed [14:0] value);
    return (value > 15'sd2047) || (value < -15'sd2048);
  endfunction

  function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end
    if (value < -15'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // COEFFICIENT FIELDS
  assign offset_i = offsets[11:0];
  assign offset_q = offsets[23:12];
  assign skew     = coef[35:24];
  assign gain     = {1'b0, coef[47:36]};

  // OFFSETS (E3)
  // The offsets are taken beside the coefficient bank select, a stage ahead of the products, which leaves the
  // 140 MHz grade's E4 stage the products alone.
  always_ff @(posedge clk) begin
    i_diff <= i_raw - offset_i;
    q_diff <= q_raw - offset_q;
  end

  // PRODUCTS (E4)
  always_ff @(posedge clk) begin
    i_held       <= i_diff;
    gain_product <= gain * q_diff;
    skew_product <= skew * i_diff;
  end

  // ROUND AND SATURATE (E5)
  assign q_scaled = 15'((26'(gain_product) + 26'(skew_product) + ROUND_HALF) >>> 11);

  always_ff @(posedge clk) begin
    i_corr <= saturate(15'(i_held));
    q_corr <= saturate(q_scaled);
    saturated <= clips(15'(i_held)) | clips(q_scaled);
  end

endmodule
