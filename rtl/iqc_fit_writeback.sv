// Fit engine results: one coefficient buffer per lane and the event pulses.
module iqc_fit_writeback (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              store_enable,
  input  logic              store_last,
  input  logic              store_lane,
  input  logic [9:0]        store_pair,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       store_data,   // [31:25] are zero in a result word
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              floor_guard,
  input  logic              residual_guard,
  input  logic              gain_saturated,
  output logic [1:0]        fit_req,
  output logic [1:0]        fit_bank,
  output logic [1:0][8:0]   fit_addr,
  output logic [1:0][47:0]  fit_coef,
  input  logic [1:0]        fit_ack,
  output logic              staged,
  output logic [4:0]        events
);

  logic        stage_clk;
  logic        offsets_clk;
  logic        buffer_clk;

  logic        stage_enable;
  logic        stage_last;
  logic        stage_lane;
  logic [9:0]  stage_pair;
  logic [24:0] stage_data;
  logic        stage_floor_guard;
  logic        stage_residual_guard;
  logic        stage_gain_saturated;

  logic [23:0] offsets;       // {offset_q, offset_i}, stored one step before the result
  logic        finished;
  logic        skew_saturated;
  logic        written;
  logic [1:0]  load;

  // STORE STAGE
  // The store read leaves the register file in the middle band and the lane buffers stand near
  // the coef macros at the rows' west ends, so the word crosses that distance in a cycle of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable <= 1'b0;
    end else begin
      stage_enable <= store_enable;
    end
  end

  iqc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_last           <= store_last;
    stage_lane           <= store_lane;
    stage_pair           <= store_pair;
    stage_data           <= store_data[24:0];
    stage_floor_guard    <= floor_guard;
    stage_residual_guard <= residual_guard;
    stage_gain_saturated <= gain_saturated;
  end

  assign staged = stage_enable;

  // OFFSETS
  iqc_clock_gate u_offsets_gate (
    .clk         (clk),
    .enable      (stage_enable & ~stage_last),
    .test_enable (scan_en),
    .gclk        (offsets_clk)
  );

  always_ff @(posedge offsets_clk) begin
    offsets <= stage_data[23:0];
  end

  // RESULT
  // The result word is {skew saturated, G, S}. A guarded bin only counts.
  assign finished       = stage_enable & stage_last;
  assign skew_saturated = stage_data[24];
  assign written        = finished & ~stage_floor_guard & ~stage_residual_guard;
  assign load[0]        = written & ~stage_lane;
  assign load[1]        = written & stage_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[0] <= finished;
      events[1] <= finished & stage_floor_guard;
      events[2] <= finished & ~stage_floor_guard & stage_residual_guard;
      events[3] <= written & stage_gain_saturated;
      events[4] <= written & skew_saturated;
    end
  end

  // LANE BUFFERS
  // The lane takes the word in a cycle in which it does not read that bank. Every field is 0
  // outside a request, so the lanes can merge their macro requesters by OR. The gate also opens
  // during reset, for a simulator that sees no falling reset edge.
  iqc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      ((|(load | fit_ack)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_req  <= '0;
      fit_bank <= '0;
      fit_addr <= '0;
      fit_coef <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (load[lane]) begin
          fit_req[lane]  <= 1'b1;
          fit_bank[lane] <= stage_pair[0];
          fit_addr[lane] <= stage_pair[9:1];
          fit_coef[lane] <= {stage_data[23:0], offsets};
        end else if (fit_ack[lane]) begin
          fit_req[lane]  <= 1'b0;
          fit_bank[lane] <= 1'b0;
          fit_addr[lane] <= '0;
          fit_coef[lane] <= '0;
        end
      end
    end
  end

  // CHECKS
  // Results come at most once per interval, so a buffer is always empty or acknowledged when the
  // next result for its lane arrives.
  assert property (@(posedge clk) (load[0] & fit_req[0] & ~fit_ack[0]) !== 1'b1);
  assert property (@(posedge clk) (load[1] & fit_req[1] & ~fit_ack[1]) !== 1'b1);

endmodule
