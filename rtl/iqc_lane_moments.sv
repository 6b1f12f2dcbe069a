// Exponentially weighted moments and unwrapped phase of a bin, updated once a pulse.
module iqc_lane_moments (
  input  logic                 clk,
  input  logic [1:0]           bank_clk,     // gated, one for each parity bank
  input  logic signed [11:0]   i_raw,        // E11
  input  logic signed [11:0]   q_raw,
  input  logic [3:0]           k,            // E12
  input  logic [63:0]          rec_lo,       // E12, from the macro pins
  input  logic [61:0]          rec_hi,
  input  logic [11:0]          phase,        // E12, ahead of the CORDIC's last register
  output logic [1:0][63:0]     rec_lo_next,  // E13, by bank
  output logic [1:0][63:0]     rec_hi_next,
  output logic [1:0][15:0]     unwrapped
);

  logic signed [11:0] i_held;
  logic signed [11:0] q_held;
  logic [22:0]        ii;
  logic [22:0]        qq;
  logic signed [23:0] iq;
  logic signed [19:0] i_scaled;
  logic signed [19:0] q_scaled;
  logic [2:0]         weight;
  logic signed [19:0] mean_i;
  logic signed [19:0] mean_q;
  logic signed [23:0] pow_iq;
  logic [22:0]        pow_ii;
  logic [22:0]        pow_qq;
  logic signed [19:0] mean_i_update;
  logic signed [19:0] mean_q_update;
  logic signed [23:0] pow_iq_update;
  logic [22:0]        pow_ii_update;
  logic [22:0]        pow_qq_update;

  // TRUNCATING STEP
  function automatic logic signed [24:0] follow(input logic signed [24:0] moment,
                                                input logic signed [24:0] target,
                                                input logic [2:0]         shift);
    logic signed [24:0] error;
    error = target - moment;
    return moment + ((error >>> 2) >>> shift);
  endfunction

  // RAW PRODUCTS (E12)
  always_ff @(posedge clk) begin
    i_held <= i_raw;
    q_held <= q_raw;
    ii     <= i_raw * i_raw;
    qq     <= q_raw * q_raw;
    iq     <= i_raw * q_raw;
  end

  // RECORD FIELDS
  assign mean_i = rec_lo[19:0];
  assign mean_q = rec_lo[39:20];
  assign pow_iq = rec_lo[63:40];
  assign pow_ii = rec_hi[22:0];
  assign pow_qq = rec_hi[45:23];

  // UPDATE
  // k is 2 to 8, so the shift splits into a fixed 2 and a three-bit 0 to 6
  assign weight   = 3'(k - 4'd2);
  assign i_scaled = {i_held, 8'h00};
  assign q_scaled = {q_held, 8'h00};

  assign mean_i_update = 20'(follow(mean_i, i_scaled, weight));
  assign mean_q_update = 20'(follow(mean_q, q_scaled, weight));
  assign pow_iq_update = 24'(follow(pow_iq, iq, weight));
  assign pow_ii_update = 23'(follow(pow_ii, ii, weight));
  assign pow_qq_update = 23'(follow(pow_qq, qq, weight));

  // NEXT RECORD, ONE SET PER BANK (E13)
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic signed [19:0] mean_i_next;
    logic signed [19:0] mean_q_next;
    logic signed [23:0] pow_iq_next;
    logic [22:0]        pow_ii_next;
    logic [22:0]        pow_qq_next;
    logic [15:0]        prev_phase;
    logic [11:0]        phase_held;
    logic [11:0]        phase_step;

    always_ff @(posedge bank_clk[bank]) begin
      mean_i_next <= mean_i_update;
      mean_q_next <= mean_q_update;
      pow_iq_next <= pow_iq_update;
      pow_ii_next <= pow_ii_update;
      pow_qq_next <= pow_qq_update;
      prev_phase  <= rec_hi[61:46];
      phase_held  <= phase;
    end

    // UNWRAP
    assign phase_step        = phase_held - prev_phase[11:0];
    assign unwrapped[bank]   = prev_phase + {{4{phase_step[11]}}, phase_step};
    assign rec_lo_next[bank] = {pow_iq_next, mean_q_next, mean_i_next};
    assign rec_hi_next[bank] = {2'b00, unwrapped[bank], pow_qq_next, pow_ii_next};
  end

endmodule
