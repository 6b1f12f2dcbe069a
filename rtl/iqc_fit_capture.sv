// Fit engine capture of one record per interval from the lanes' write-back stream.
module iqc_fit_capture #(
  parameter int RF_ENTRIES = 96
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [15:0]       floor_cfg,
  input  logic [1:0]        wb_valid,
  input  logic [1:0]        wb_sop,
  input  logic [1:0][9:0]   wb_pair,
  input  logic [1:0][3:0]   wb_k,
  input  logic [1:0][127:0] wb_rec,
  output logic [1:0]        wb_open,       // a capture can take the lane's record this cycle
  output logic              start,
  output logic              start_lane,
  output logic [9:0]        start_pair,
  output logic [31:0]       mean_i,
  output logic [31:0]       mean_q,
  output logic [31:0]       pow_ii,
  output logic [31:0]       pow_qq,
  output logic [31:0]       pow_iq,
  output logic [15:0]       floor_value,
  output logic [23:0]       offsets       // {offset_q, offset_i}
);

  // Below 64 entries fewer than four bins fit in the file, so captures come every 24 pairs.
  localparam int RESIDUES = (RF_ENTRIES < 64) ? 48 : 24;
  localparam int STRIDE   = RESIDUES / 2;

  logic         pulse_start;
  logic [5:0]   residue;
  logic [5:0]   residue_next;
  logic [5:0]   current;
  logic         lane;
  logic [9:0]   pair;
  logic         opening_match;     // pair 0 of a starting pulse is captured
  logic         next_match;        // the following pair of this pulse is captured
  logic         match_q;
  logic         captured;          // the record is moved to the load stage
  logic         capture_clk;
  logic         load_clk;

  // The previous phase and the spare bits of the record are not held
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [109:0] held;
  logic [3:0]   held_k;
  logic [15:0]  held_floor;
  logic [8:0]   bias;
  logic [12:0]  rounded_mean_i;    // (mean + bias + 128) >>> 8
  logic [12:0]  rounded_mean_q;
  logic [20:0]  biased_mean_i;
  logic [20:0]  biased_mean_q;
  logic [23:0]  biased_pow_ii;
  logic [23:0]  biased_pow_qq;
  logic [23:0]  biased_pow_iq;
  logic [20:0]  load_mean_i;
  logic [20:0]  load_mean_q;
  logic [23:0]  load_pow_ii;
  logic [23:0]  load_pow_qq;
  logic [23:0]  load_pow_iq;

  function automatic logic [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      saturate = 12'h7ff;
    end else if (value < -13'sd2048) begin
      saturate = 12'h800;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // PULSE RESIDUE
  // Pulse n, counted from the first pulse after reset, has residue n mod 24 (48 below 64 entries).
  assign pulse_start  = |(wb_valid & wb_sop);
  assign residue_next = (residue == 6'(RESIDUES - 1)) ? 6'd0 : residue + 6'd1;
  assign current      = pulse_start ? residue_next : residue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue <= 6'(RESIDUES - 1);
    end else if (pulse_start) begin
      residue <= residue_next;
    end
  end

  // SELECTION
  // Pairs of a pulse reach the write-back in consecutive cycles, so whether the next pair is
  // captured is decided a cycle ahead, which leaves only a gate behind the lanes' valid bits.
  assign lane          = current[0];
  assign pair          = wb_pair[lane];
  assign opening_match = residue_next[5:1] == 5'd0;
  assign next_match    = wb_valid[lane] && (((pair + 10'd1) % 10'(STRIDE)) == {5'd0, current[5:1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= 1'b0;
    end else begin
      match_q <= next_match;
    end
  end

  assign start      = enable & wb_valid[lane] & (pulse_start ? opening_match : match_q);
  assign start_lane = lane;
  assign start_pair = pair;

  // RECORD ISOLATION
  // Each lane passes its record only when a capture of it can follow, which is known from registers
  // alone: the opening match goes to the lane of the next residue and a later match to the lane of
  // the present one.
  for (genvar index = 0; index < 2; index++) begin : g_open
    assign wb_open[index] = (opening_match & (residue_next[0] == index[0]))
                          | (match_q & (residue[0] == index[0]));
  end

  // CAPTURE REGISTER
  // The record is taken as it arrives and biased in the next cycle, so the lanes' wires reach a
  // register with no arithmetic behind them.
  assign record = wb_rec[lane];

  iqc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held       <= record[109:0];
    held_k     <= wb_k[lane];
    held_floor <= floor_cfg;
  end

  // BIAS AND OFFSETS
  // Every captured moment gets 2^(k-1) back for the truncation of the moment update.
  assign bias           = 9'd1 << (held_k - 4'd1);
  assign biased_mean_i  = {held[19], held[19:0]} + {12'd0, bias};
  assign biased_mean_q  = {held[39], held[39:20]} + {12'd0, bias};
  assign rounded_mean_i = 13'(({held[19], held[19:0]} + {12'd0, bias} + 21'd128) >> 8);
  assign rounded_mean_q = 13'(({held[39], held[39:20]} + {12'd0, bias} + 21'd128) >> 8);
  assign biased_pow_iq  = held[63:40] + {15'd0, bias};
  assign biased_pow_ii  = {1'b0, held[86:64]} + {15'd0, bias};
  assign biased_pow_qq  = {1'b0, held[109:87]} + {15'd0, bias};

  // LOAD STAGE
  // Loaded one cycle after the capture and held for one interval, which covers every load of
  // the bin and its var_i floor.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= start;
    end
  end

  iqc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (captured),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_mean_i <= biased_mean_i;
    load_mean_q <= biased_mean_q;
    load_pow_ii <= biased_pow_ii;
    load_pow_qq <= biased_pow_qq;
    load_pow_iq <= biased_pow_iq;
    offsets     <= {saturate(rounded_mean_q), saturate(rounded_mean_i)};
    floor_value <= held_floor;
  end

  assign mean_i = {{11{load_mean_i[20]}}, load_mean_i};
  assign mean_q = {{11{load_mean_q[20]}}, load_mean_q};
  assign pow_ii = {load_pow_ii, 8'd0};
  assign pow_qq = {load_pow_qq, 8'd0};
  assign pow_iq = {load_pow_iq, 8'd0};

endmodule
