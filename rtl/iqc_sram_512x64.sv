// Single-port 512x64 SRAM macro with its read data registered at the pins.
module iqc_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        read_issued;   // the macro read in the previous cycle
  logic        rdata_clk;
  logic [63:0] dout;

  // Scan keeps the array quiet: no access while test_mode is high
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req & ~test_mode),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // OUTPUT REGISTER
  // The register sits at the macro pins, because the 6.5 ns access leaves no room for logic. A_DOUT
  // changes only after a read, so loading the register only in the cycle after a read keeps it equal
  // to a register loaded every cycle.
  always_ff @(posedge clk) begin
    read_issued <= req & ~we & ~test_mode;
  end

  iqc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= dout;
  end

endmodule
