// Request steering for a lane's six macros and the configuration read-back.
module iqc_lane_memory (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // INITIALIZATION
  input  logic             init_req,
  input  logic [8:0]       init_addr,

  // LANE PIPELINE
  input  logic             coef_read,       // E0
  input  logic             coef_read_bank,
  input  logic [8:0]       coef_read_addr,
  input  logic             rec_read,        // E10
  input  logic             rec_read_bank,
  input  logic [8:0]       rec_read_addr,
  input  logic             rec_write,       // E13
  input  logic             rec_write_bank,
  input  logic [8:0]       rec_write_addr,
  input  logic [1:0][63:0] rec_write_lo,    // by bank, held between that bank's writes
  input  logic [1:0][63:0] rec_write_hi,
  input  logic             lane_busy,

  // FIT ENGINE
  input  logic             fit_req,
  input  logic             fit_bank,
  input  logic [8:0]       fit_addr,
  input  logic [47:0]      fit_coef,
  output logic             fit_ack,

  // CONFIGURATION
  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic             cfg_bank,
  input  logic [1:0]       cfg_role,
  input  logic [8:0]       cfg_addr,
  input  logic [63:0]      cfg_wdata,
  output logic [63:0]      cfg_rdata,

  // MACROS, INDEXED BY BANK
  output logic [1:0]       coef_req,
  output logic [1:0]       coef_we,
  output logic [1:0][8:0]  coef_addr,
  output logic [1:0][63:0] coef_wdata,
  input  logic [1:0][63:0] coef_rdata,
  output logic [1:0]       reclo_req,
  output logic [1:0]       reclo_we,
  output logic [1:0][8:0]  reclo_addr,
  output logic [1:0][63:0] reclo_wdata,
  input  logic [1:0][63:0] reclo_rdata,
  output logic [1:0]       rechi_req,
  output logic [1:0]       rechi_we,
  output logic [1:0][8:0]  rechi_addr,
  output logic [1:0][63:0] rechi_wdata,
  input  logic [1:0][63:0] rechi_rdata
);

  localparam logic [63:0] IDENTITY_COEF = 64'h0000_8000_0000_0000;
  localparam logic [1:0]  ROLE_COEF     = 2'd0;
  localparam logic [1:0]  ROLE_REC_LO   = 2'd1;
  localparam logic [1:0]  ROLE_REC_HI   = 2'd2;

  logic        cfg_read;
  logic        read_issued;
  logic        read_ready;
  logic [1:0]  role_issued;
  logic        bank_issued;
  logic [1:0]  role_ready;
  logic        bank_ready;
  logic [63:0] read_word;
  logic [63:0] read_held;
  logic        held_clk;

  function automatic logic at_most_one(input logic [3:0] requests);
    return (requests & (requests - 4'd1)) == 4'd0;
  endfunction

  // FIT WRITE SLOT
  // The fit write takes any cycle in which the lane's coef read goes to the
  // other bank or there is none. Configuration never overlaps it, because the
  // configuration unit waits for the fit engine to go idle.
  assign fit_ack = fit_req & ~init_req & ~(coef_read & (coef_read_bank == fit_bank));

  // REQUESTS PER BANK
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic coef_lane;
    logic coef_fit;
    logic coef_cfg;
    logic rec_lane_read;
    logic rec_lane_write;
    logic reclo_cfg;
    logic rechi_cfg;
    logic reclo_lane;
    logic rechi_lane;

    assign coef_lane      = coef_read & (coef_read_bank == bank[0]);
    assign coef_fit       = fit_ack & (fit_bank == bank[0]);
    assign coef_cfg       = cfg_req & (cfg_bank == bank[0]) & (cfg_role == ROLE_COEF);
    assign rec_lane_read  = rec_read & (rec_read_bank == bank[0]);
    assign rec_lane_write = rec_write & (rec_write_bank == bank[0]);
    assign reclo_cfg      = cfg_req & (cfg_bank == bank[0]) & (cfg_role == ROLE_REC_LO);
    assign rechi_cfg      = cfg_req & (cfg_bank == bank[0]) & (cfg_role == ROLE_REC_HI);

    // LANE RECORD DATA
    // The lane's word stays on the data pins unless initialization or configuration uses the macro, so
    // the pins change only when the bank's next record does.
    assign reclo_lane = rec_lane_write | ~(init_req | reclo_cfg);
    assign rechi_lane = rec_lane_write | ~(init_req | rechi_cfg);

    // COEF
    assign coef_req[bank]   = init_req | coef_lane | coef_fit | coef_cfg;
    assign coef_we[bank]    = init_req | coef_fit | (coef_cfg & cfg_we);
    assign coef_addr[bank]  = ({9{init_req}} & init_addr)
                            | ({9{coef_lane}} & coef_read_addr)
                            | ({9{coef_fit}} & fit_addr)
                            | ({9{coef_cfg}} & cfg_addr);
    assign coef_wdata[bank] = ({64{init_req}} & IDENTITY_COEF)
                            | ({64{coef_fit}} & {16'h0000, fit_coef})
                            | ({64{coef_cfg}} & cfg_wdata);

    // RECORD, LOW WORD
    assign reclo_req[bank]   = init_req | rec_lane_read | rec_lane_write | reclo_cfg;
    assign reclo_we[bank]    = init_req | rec_lane_write | (reclo_cfg & cfg_we);
    assign reclo_addr[bank]  = ({9{init_req}} & init_addr)
                             | ({9{rec_lane_read}} & rec_read_addr)
                             | ({9{rec_lane_write}} & rec_write_addr)
                             | ({9{reclo_cfg}} & cfg_addr);
    assign reclo_wdata[bank] = ({64{reclo_lane}} & rec_write_lo[bank])
                             | ({64{reclo_cfg}} & cfg_wdata);

    // RECORD, HIGH WORD
    assign rechi_req[bank]   = init_req | rec_lane_read | rec_lane_write | rechi_cfg;
    assign rechi_we[bank]    = init_req | rec_lane_write | (rechi_cfg & cfg_we);
    assign rechi_addr[bank]  = ({9{init_req}} & init_addr)
                             | ({9{rec_lane_read}} & rec_read_addr)
                             | ({9{rec_lane_write}} & rec_write_addr)
                             | ({9{rechi_cfg}} & cfg_addr);
    assign rechi_wdata[bank] = ({64{rechi_lane}} & rec_write_hi[bank])
                             | ({64{rechi_cfg}} & cfg_wdata);

    // ONE REQUEST PER MACRO AND EDGE
    // Scan holds every macro disabled, so the checks rest in test mode and
    // until the reset is known to be released.
    coef_one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
      at_most_one({init_req, coef_lane, coef_fit, coef_cfg}));
    reclo_one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
      at_most_one({init_req, rec_lane_read, rec_lane_write, reclo_cfg}));
    rechi_one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
      at_most_one({init_req, rec_lane_read, rec_lane_write, rechi_cfg}));

    // FIT WRITE AGAINST LANE COEF READ
    fit_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
      !(coef_fit && coef_lane));
  end

  // CONFIGURATION ONLY ON AN IDLE LANE
  cfg_on_idle_lane: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
    !(cfg_req && (coef_read || lane_busy || init_req)));

  // CONFIGURATION READ-BACK
  // The data register at the macro pins follows every later lane read, so the
  // word passes straight through two cycles after the request and is then held
  // until the next configuration read.
  assign cfg_read = cfg_req & ~cfg_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      read_issued <= cfg_read;
      read_ready  <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    role_issued <= cfg_role;
    bank_issued <= cfg_bank;
    role_ready  <= role_issued;
    bank_ready  <= bank_issued;
  end

  always_comb begin
    case (role_ready)
      ROLE_COEF:   read_word = coef_rdata[bank_ready];
      ROLE_REC_LO: read_word = reclo_rdata[bank_ready];
      default:     read_word = rechi_rdata[bank_ready];
    endcase
  end

  iqc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (read_ready),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    read_held <= read_word;
  end

  assign cfg_rdata = read_ready ? read_word : read_held;

endmodule
