// One lane: correction, CORDIC, moment update, unwrap and its six macros.
module iqc_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         smp_valid,
  input  logic         smp_sop,
  input  logic [9:0]   smp_pair,
  input  logic [11:0]  smp_i,
  input  logic [11:0]  smp_q,
  input  logic [3:0]   smp_k,
  input  logic         init_req,
  input  logic [8:0]   init_addr,
  input  logic         fit_req,
  input  logic         fit_bank,
  input  logic [8:0]   fit_addr,
  input  logic [47:0]  fit_coef,
  output logic         fit_ack,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic         cfg_bank,
  input  logic [1:0]   cfg_role,
  input  logic [8:0]   cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic [63:0]  cfg_rdata,
  output logic         busy,
  output logic         corr_sat,    // a bin left E5 with its corrected I or Q saturated
  output logic         out_valid,
  output logic [15:0]  out_phase,
  output logic [11:0]  out_amp,
  output logic         wb_valid,
  output logic         wb_sop,
  output logic [9:0]   wb_pair,
  output logic [3:0]   wb_k,
  output logic [127:0] wb_rec,
  input  logic         wb_open       // the fit engine can capture this lane's record now
);

  localparam int DEPTH = 13;             // E1 to E13

  typedef struct packed {
    logic       sop;
    logic [9:0] pair;
    logic [3:0] k;
  } tag_t;

  logic               pipe_clk;
  logic [DEPTH:1]     valid;
  tag_t               tag [1:DEPTH];
  logic signed [11:0] i_raw [1:11];
  logic signed [11:0] q_raw [1:11];
  logic [47:0]        coef;
  logic signed [11:0] i_corr;
  logic signed [11:0] q_corr;
  logic               saturated;
  logic [11:0]        phase_next;
  logic [11:0]        amplitude;
  logic [1:0]         record_clk;
  logic [1:0][63:0]   rec_lo_next;
  logic [1:0][63:0]   rec_hi_next;
  logic [1:0][15:0]   unwrapped;
  logic               write_bank;
  logic [1:0]         record_taken;

  logic [1:0]         coef_req;
  logic [1:0]         coef_we;
  logic [1:0][8:0]    coef_addr;
  logic [1:0][63:0]   coef_wdata;
  logic [1:0][63:0]   coef_rdata;
  logic [1:0]         reclo_req;
  logic [1:0]         reclo_we;
  logic [1:0][8:0]    reclo_addr;
  logic [1:0][63:0]   reclo_wdata;
  logic [1:0][63:0]   reclo_rdata;
  logic [1:0]         rechi_req;
  logic [1:0]         rechi_we;
  logic [1:0][8:0]    rechi_addr;
  logic [1:0][63:0]   rechi_wdata;
  logic [1:0][63:0]   rechi_rdata;

  // PIPELINE CLOCK GATE
  assign busy = |valid;

  iqc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (smp_valid | busy),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // PAIR TRACKING
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], smp_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    tag[1] <= '{sop: smp_sop, pair: smp_pair, k: smp_k};
    for (int s = 2; s <= DEPTH; s++) begin
      tag[s] <= tag[s - 1];
    end
  end

  // RAW SAMPLES
  always_ff @(posedge pipe_clk) begin
    i_raw[1] <= smp_i;
    q_raw[1] <= smp_q;
    for (int s = 2; s <= 11; s++) begin
      i_raw[s] <= i_raw[s - 1];
      q_raw[s] <= q_raw[s - 1];
    end
  end

  // COEFFICIENT BANK SELECT (E3)
  always_ff @(posedge pipe_clk) begin
    coef <= tag[2].pair[0] ? coef_rdata[1][47:0] : coef_rdata[0][47:0];
  end

  // CORRECTION (E4, E5)
  iqc_lane_correct u_correct (
    .clk    (pipe_clk),
    .i_raw  (i_raw[2]),
    .q_raw  (q_raw[2]),
    .offsets (tag[2].pair[0] ? coef_rdata[1][23:0] : coef_rdata[0][23:0]),
    .coef   (coef),
    .i_corr    (i_corr),
    .q_corr    (q_corr),
    .saturated (saturated)
  );

  // CORRECTION SATURATION EVENT (E5), counted in CORR_SAT0 or CORR_SAT1
  assign corr_sat = valid[5] & saturated;

  // CORDIC (E6 TO E13)
  iqc_cordic u_cordic (
    .clk        (pipe_clk),
    .i_corr     (i_corr),
    .q_corr     (q_corr),
    .phase_next (phase_next),
    .amplitude  (amplitude)
  );

  // RECORD CLOCK GATES
  // A bank's set loads only when a valid pair of that bank enters E13, so the bank's data pins change
  // only with its own writes. Empty stages leave both sets as they are, which no port sees, because
  // out_phase and wb_rec are used only with valid[13].
  for (genvar bank = 0; bank < 2; bank++) begin : g_record_gate
    iqc_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (valid[12] & (tag[12].pair[0] == bank[0])),
      .test_enable (scan_en),
      .gclk        (record_clk[bank])
    );
  end

  // MOMENT UPDATE AND UNWRAP (E12 TO E14)
  iqc_lane_moments u_moments (
    .clk         (pipe_clk),
    .bank_clk    (record_clk),
    .i_raw       (i_raw[11]),
    .q_raw       (q_raw[11]),
    .k           (tag[12].k),
    .rec_lo      (tag[12].pair[0] ? reclo_rdata[1] : reclo_rdata[0]),
    .rec_hi      (tag[12].pair[0] ? rechi_rdata[1][61:0] : rechi_rdata[0][61:0]),
    .phase       (phase_next),
    .rec_lo_next (rec_lo_next),
    .rec_hi_next (rec_hi_next),
    .unwrapped   (unwrapped)
  );

  // RESULTS AND WRITE-BACK (PRESENTED BEFORE E14)
  assign write_bank = tag[DEPTH].pair[0];

  assign out_valid = valid[DEPTH];
  assign out_phase = unwrapped[write_bank];
  assign out_amp   = amplitude;
  assign wb_valid  = valid[DEPTH];
  assign wb_sop    = tag[DEPTH].sop;
  assign wb_pair   = tag[DEPTH].pair;
  assign wb_k      = tag[DEPTH].k;

  // The record wires to the fit engine carry 0 unless a capture can take them, to keep them still.
  assign record_taken[0] = wb_open & valid[DEPTH] & ~write_bank;
  assign record_taken[1] = wb_open & valid[DEPTH] & write_bank;
  assign wb_rec          = ({128{record_taken[0]}} & {rec_hi_next[0], rec_lo_next[0]})
                         | ({128{record_taken[1]}} & {rec_hi_next[1], rec_lo_next[1]});

  // MEMORY REQUESTS
  iqc_lane_memory u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .init_req       (init_req),
    .init_addr      (init_addr),
    .coef_read      (smp_valid),
    .coef_read_bank (smp_pair[0]),
    .coef_read_addr (smp_pair[9:1]),
    .rec_read       (valid[10]),
    .rec_read_bank  (tag[10].pair[0]),
    .rec_read_addr  (tag[10].pair[9:1]),
    .rec_write      (valid[DEPTH]),
    .rec_write_bank (write_bank),
    .rec_write_addr (tag[DEPTH].pair[9:1]),
    .rec_write_lo   (rec_lo_next),
    .rec_write_hi   (rec_hi_next),
    .lane_busy      (busy),
    .fit_req        (fit_req),
    .fit_bank       (fit_bank),
    .fit_addr       (fit_addr),
    .fit_coef       (fit_coef),
    .fit_ack        (fit_ack),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_bank       (cfg_bank),
    .cfg_role       (cfg_role),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .coef_req       (coef_req),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_rdata     (coef_rdata),
    .reclo_req      (reclo_req),
    .reclo_we       (reclo_we),
    .reclo_addr     (reclo_addr),
    .reclo_wdata    (reclo_wdata),
    .reclo_rdata    (reclo_rdata),
    .rechi_req      (rechi_req),
    .rechi_we       (rechi_we),
    .rechi_addr     (rechi_addr),
    .rechi_wdata    (rechi_wdata),
    .rechi_rdata    (rechi_rdata)
  );

  // MACROS
  iqc_sram_512x64 u_coef_b0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (coef_req[0]),
    .we        (coef_we[0]),
    .addr      (coef_addr[0]),
    .wdata     (coef_wdata[0]),
    .rdata     (coef_rdata[0])
  );

  iqc_sram_512x64 u_coef_b1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (coef_req[1]),
    .we        (coef_we[1]),
    .addr      (coef_addr[1]),
    .wdata     (coef_wdata[1]),
    .rdata     (coef_rdata[1])
  );

  iqc_sram_512x64 u_reclo_b0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (reclo_req[0]),
    .we        (reclo_we[0]),
    .addr      (reclo_addr[0]),
    .wdata     (reclo_wdata[0]),
    .rdata     (reclo_rdata[0])
  );

  iqc_sram_512x64 u_reclo_b1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (reclo_req[1]),
    .we        (reclo_we[1]),
    .addr      (reclo_addr[1]),
    .wdata     (reclo_wdata[1]),
    .rdata     (reclo_rdata[1])
  );

  iqc_sram_512x64 u_rechi_b0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (rechi_req[0]),
    .we        (rechi_we[0]),
    .addr      (rechi_addr[0]),
    .wdata     (rechi_wdata[0]),
    .rdata     (rechi_rdata[0])
  );

  iqc_sram_512x64 u_rechi_b1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (rechi_req[1]),
    .we        (rechi_we[1]),
    .addr      (rechi_addr[1]),
    .wdata     (rechi_wdata[1]),
    .rdata     (rechi_rdata[1])
  );

endmodule
