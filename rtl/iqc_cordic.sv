// Vectoring CORDIC giving the phase and amplitude of a corrected sample.
module iqc_cordic (
  input  logic               clk,
  input  logic signed [11:0] i_corr,     // E5
  input  logic signed [11:0] q_corr,
  output logic [11:0]        phase_next, // registered by the lane at E13
  output logic [11:0]        amplitude
);

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [19:0]        z;               // 2^-20 turn
  } vector_t;

  localparam logic [19:0] HALF_TURN    = 20'h80000;
  localparam logic [19:0] PHASE_ROUND  = 20'h00080;
  localparam logic [32:0] GAIN_INVERSE = 33'd39797;
  localparam logic [32:0] AMP_ROUND    = 33'h0_0008_0000;

  logic signed [17:0] x_scaled;
  logic signed [17:0] y_scaled;
  vector_t            folded;
  vector_t            stage [1:8];       // stage[s] is registered at E(5 + s)
  vector_t            last;              // iterations 14 and 15

  // ANGLE TABLE
  function automatic logic [19:0] angle(input int index);
    case (index)
      0:       return 20'd131072;
      1:       return 20'd77376;
      2:       return 20'd40884;
      3:       return 20'd20753;
      4:       return 20'd10417;
      5:       return 20'd5213;
      6:       return 20'd2607;
      7:       return 20'd1304;
      8:       return 20'd652;
      9:       return 20'd326;
      10:      return 20'd163;
      11:      return 20'd81;
      12:      return 20'd41;
      13:      return 20'd20;
      14:      return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  // ONE VECTORING STEP
  function automatic vector_t rotate(input vector_t v, input int index);
    vector_t result;
    if (!v.y[17]) begin
      result.x = v.x + (v.y >>> index);
      result.y = v.y - (v.x >>> index);
      result.z = v.z + angle(index);
    end else begin
      result.x = v.x - (v.y >>> index);
      result.y = v.y + (v.x >>> index);
      result.z = v.z - angle(index);
    end
    return result;
  endfunction

  // FOLD INTO THE RIGHT HALF-PLANE
  // Z starts at the phase rounding offset instead of 0. Z only accumulates
  // modulo 2^20, so the rounded phase is simply its top twelve bits at the end.
  assign x_scaled = {{2{i_corr[11]}}, i_corr, 4'b0000};
  assign y_scaled = {{2{q_corr[11]}}, q_corr, 4'b0000};

  always_comb begin
    if (i_corr[11]) begin
      folded.x = -x_scaled;
      folded.y = -y_scaled;
      folded.z = HALF_TURN + PHASE_ROUND;
    end else begin
      folded.x = x_scaled;
      folded.y = y_scaled;
      folded.z = PHASE_ROUND;
    end
  end

  // ITERATIONS, TWO PER STAGE
  assign last = rotate(rotate(stage[7], 14), 15);

  always_ff @(posedge clk) begin
    stage[1] <= rotate(rotate(folded, 0), 1);
    for (int s = 2; s <= 7; s++) begin
      stage[s] <= rotate(rotate(stage[s - 1], 2 * s - 2), 2 * s - 1);
    end
    stage[8] <= last;
  end

  // PHASE
  // The phase leaves ahead of its E13 register, because the lane keeps one copy of it for each parity
  // bank.
  assign phase_next = last.z[19:8];

  // AMPLITUDE
  // X is never negative and peaks at 76,313 over all 12-bit inputs, so its low
  // 17 bits hold it and the amplitude peaks at 2,896. The clamp to 4,095 could
  // never act and is left out.
  assign amplitude = 12'((stage[8].x[16:0] * GAIN_INVERSE + AMP_ROUND) >> 20);

endmodule
