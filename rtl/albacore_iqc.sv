// Quadrature imbalance corrector and phase extractor, two bins a cycle.
module albacore_iqc #(
  parameter int RF_ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // CONVERTER LINK
  input  logic        dc_valid,
  input  logic        dc_sop,
  input  logic        dc_cfg,
  input  logic [47:0] dc_data,
  output logic        dc_rsp_valid,
  output logic        dc_rsp_last,
  output logic [15:0] dc_rsp_data,
  output logic        dc_ready,

  // PHASE OUTPUT
  output logic        ph_valid,
  output logic [15:0] ph_phase0,
  output logic [15:0] ph_phase1,
  output logic [11:0] ph_amp0,
  output logic [11:0] ph_amp1
);

  logic        rst_n_sync;
  logic        link_ready;

  logic        ready_reg;
  logic        rsp_valid_reg;
  logic        rsp_last_reg;
  logic [15:0] rsp_data_reg;
  logic        phase_valid_reg;
  logic [15:0] phase0_reg;
  logic [15:0] phase1_reg;
  logic [11:0] amp0_reg;
  logic [11:0] amp1_reg;

  logic        smp_valid;
  logic        smp_sop;
  logic [9:0]  smp_pair;
  logic [47:0] smp_data;
  logic [3:0]  smp_k;
  logic        cfg_valid;
  logic [47:0] cfg_word;
  logic [4:0]  link_errors;

  logic        init_req;
  logic [8:0]  init_addr;
  logic        init_done;

  logic        fit_enable;
  logic [3:0]  k_cfg;
  logic [15:0] floor_cfg;
  logic        cfg_req;
  logic        cfg_lane;
  logic        cfg_we;
  logic        cfg_bank;
  logic [1:0]  cfg_role;
  logic [8:0]  cfg_addr;
  logic [63:0] cfg_wdata;
  logic        mem_free;

  logic [1:0]        fit_req;
  logic [1:0]        fit_bank;
  logic [1:0][8:0]   fit_addr;
  logic [1:0][47:0]  fit_coef;
  logic [1:0]        fit_ack;
  logic [4:0]        fit_events;
  logic              fit_idle;

  logic [1:0]        lane_busy;
  logic [1:0]        corr_sat;
  logic [1:0]        out_valid;
  logic [1:0][15:0]  out_phase;
  logic [1:0][11:0]  out_amp;
  logic [1:0]        wb_valid;
  logic [1:0]        wb_sop;
  logic [1:0][9:0]   wb_pair;
  logic [1:0][3:0]   wb_k;
  logic [1:0][127:0] wb_rec;
  logic [1:0]        wb_open;
  logic [1:0][63:0]  cfg_rdata;

  // RESET
  iqc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // LINK INPUT
  iqc_link u_link (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .dc_valid    (dc_valid),
    .dc_sop      (dc_sop),
    .dc_cfg      (dc_cfg),
    .dc_data     (dc_data),
    .ready       (link_ready),
    .k_cfg       (k_cfg),
    .smp_valid   (smp_valid),
    .smp_sop     (smp_sop),
    .smp_pair    (smp_pair),
    .smp_data    (smp_data),
    .smp_k       (smp_k),
    .cfg_valid   (cfg_valid),
    .cfg_word    (cfg_word),
    .errors      (link_errors)
  );

  // MEMORY INITIALIZATION
  iqc_init u_init (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .init_req  (init_req),
    .init_addr (init_addr),
    .init_done (init_done)
  );

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    iqc_lane #(
      .LANE (lane)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n_sync),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .smp_valid  (smp_valid),
      .smp_sop    (smp_sop),
      .smp_pair   (smp_pair),
      .smp_i      (smp_data[24*lane +: 12]),
      .smp_q      (smp_data[24*lane+12 +: 12]),
      .smp_k      (smp_k),
      .init_req   (init_req),
      .init_addr  (init_addr),
      .fit_req    (fit_req[lane]),
      .fit_bank   (fit_bank[lane]),
      .fit_addr   (fit_addr[lane]),
      .fit_coef   (fit_coef[lane]),
      .fit_ack    (fit_ack[lane]),
      .cfg_req    (cfg_req & (cfg_lane == lane[0])),
      .cfg_we     (cfg_we),
      .cfg_bank   (cfg_bank),
      .cfg_role   (cfg_role),
      .cfg_addr   (cfg_addr),
      .cfg_wdata  (cfg_wdata),
      .cfg_rdata  (cfg_rdata[lane]),
      .busy       (lane_busy[lane]),
      .corr_sat   (corr_sat[lane]),
      .out_valid  (out_valid[lane]),
      .out_phase  (out_phase[lane]),
      .out_amp    (out_amp[lane]),
      .wb_valid   (wb_valid[lane]),
      .wb_sop     (wb_sop[lane]),
      .wb_pair    (wb_pair[lane]),
      .wb_k       (wb_k[lane]),
      .wb_rec     (wb_rec[lane]),
      .wb_open    (wb_open[lane])
    );
  end

  // FIT ENGINE
  iqc_fit #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_fit (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .enable     (fit_enable),
    .floor_cfg  (floor_cfg),
    .wb_valid   (wb_valid),
    .wb_sop     (wb_sop),
    .wb_pair    (wb_pair),
    .wb_k       (wb_k),
    .wb_rec     (wb_rec),
    .wb_open    (wb_open),
    .fit_req    (fit_req),
    .fit_bank   (fit_bank),
    .fit_addr   (fit_addr),
    .fit_coef   (fit_coef),
    .fit_ack    (fit_ack),
    .events     (fit_events),
    .idle       (fit_idle)
  );

  // CONFIGURATION AND RESPONSES
  assign mem_free = init_done & ~smp_valid & ~(|lane_busy) & fit_idle;

  iqc_config u_config (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_word     (cfg_word),
    .link_errors  (link_errors),
    .fit_events   (fit_events),
    .corr_sat     (corr_sat),
    .fit_idle     (fit_idle),
    .init_done    (init_done),
    .mem_free     (mem_free),
    .fit_enable   (fit_enable),
    .k_cfg        (k_cfg),
    .floor_cfg    (floor_cfg),
    .mem_req      (cfg_req),
    .mem_lane     (cfg_lane),
    .mem_we       (cfg_we),
    .mem_bank     (cfg_bank),
    .mem_role     (cfg_role),
    .mem_addr     (cfg_addr),
    .mem_wdata    (cfg_wdata),
    .mem_rdata    (cfg_rdata),
    .dc_rsp_valid (rsp_valid_reg),
    .dc_rsp_last  (rsp_last_reg),
    .dc_rsp_data  (rsp_data_reg)
  );

  // OUTPUT FLIP-FLOPS
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      ready_reg       <= 1'b0;
      link_ready      <= 1'b0;
      phase_valid_reg <= 1'b0;
      phase0_reg      <= '0;
      phase1_reg      <= '0;
      amp0_reg        <= '0;
      amp1_reg        <= '0;
    end else begin
      ready_reg       <= init_done;
      link_ready      <= ready_reg;
      phase_valid_reg <= out_valid[0];
      phase0_reg      <= out_valid[0] ? out_phase[0] : '0;
      phase1_reg      <= out_valid[1] ? out_phase[1] : '0;
      amp0_reg        <= out_valid[0] ? out_amp[0] : '0;
      amp1_reg        <= out_valid[1] ? out_amp[1] : '0;
    end
  end

  // OUTPUT CLEAR
  // rst_n clears every output through one gate, so that a reset's assertion reaches the ports on paths timed
  // from the flip-flop on clk that drives rst_n. The registers behind them clear later, at an untimed moment.
  assign dc_ready     = ready_reg & rst_n;
  assign dc_rsp_valid = rsp_valid_reg & rst_n;
  assign dc_rsp_last  = rsp_last_reg & rst_n;
  assign dc_rsp_data  = rsp_data_reg & {16{rst_n}};
  assign ph_valid     = phase_valid_reg & rst_n;
  assign ph_phase0    = phase0_reg & {16{rst_n}};
  assign ph_phase1    = phase1_reg & {16{rst_n}};
  assign ph_amp0      = amp0_reg & {12{rst_n}};
  assign ph_amp1      = amp1_reg & {12{rst_n}};

  // Chains are stitched in the layout; the outputs stay low until then
  assign scan_out = 8'h00;

endmodule
