// Self-checking top-level testbench of Albacore-IQC against the reference model.
`timescale 1ns / 1ps

module iqc_tb;
  import iqc_model_pkg::*;

  // CLOCK AND RESET
  real  period_ns;
  logic clk;
  logic rst_n;

  initial begin
    period_ns = 8.0;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic        dc_valid;
  logic        dc_sop;
  logic        dc_cfg;
  logic [47:0] dc_data;
  logic        dc_rsp_valid;
  logic        dc_rsp_last;
  logic [15:0] dc_rsp_data;
  logic        dc_ready;
  logic        ph_valid;
  logic [15:0] ph_phase0;
  logic [15:0] ph_phase1;
  logic [11:0] ph_amp0;
  logic [11:0] ph_amp1;
  logic [7:0]  scan_out;

  albacore_iqc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .dc_valid     (dc_valid),
    .dc_sop       (dc_sop),
    .dc_cfg       (dc_cfg),
    .dc_data      (dc_data),
    .dc_rsp_valid (dc_rsp_valid),
    .dc_rsp_last  (dc_rsp_last),
    .dc_rsp_data  (dc_rsp_data),
    .dc_ready     (dc_ready),
    .ph_valid     (ph_valid),
    .ph_phase0    (ph_phase0),
    .ph_phase1    (ph_phase1),
    .ph_amp0      (ph_amp0),
    .ph_amp1      (ph_amp1)
  );

  // BENCH STATE
  iqc_model  model;
  iqc_random rng;
  string     test_name;
  int        seed;
  longint    cycle;
  longint    cycle_limit;
  int        failures;
  bit        checking;         // set once the first reset has acted
  bit        ready_expected;   // dc_ready must stay high until the next reset
  longint    ph_count;
  int        latency_min;
  int        latency_max;
  longint    sop_edges [$];
  bit        ph_was;

  // responses as they arrive, and what software still counts as outstanding
  int        response_word;
  bit [63:0] response_value;
  longint    response_last_edge;
  bit [63:0] received [$];
  longint    received_edge [$];
  bit        outstanding [$];  // 1 for a read, 0 for a write not yet confirmed by a later read
  bit        response_done;

  localparam int MAX_FAILURES = 20;

  function automatic void fail(string message);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: %0d errors, stopped", failures);
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic int signed12(bit [11:0] value);
    return int'($signed(value));
  endfunction

  // MONITOR
  // Everything is sampled at the falling edge before the rising edge that it is
  // judged for, because inputs only change in the first half of a cycle.
  task automatic check_phase_output();
    result_t expected;
    bit      valid;
    valid = model.result_at(cycle, expected);
    if (ph_valid !== valid) begin
      fail($sformatf("ph_valid is %b, expected %b", ph_valid, valid));
      return;
    end
    if (valid) begin
      if (ph_phase0 !== expected.phase0 || ph_phase1 !== expected.phase1 ||
          ph_amp0 !== expected.amp0 || ph_amp1 !== expected.amp1)
        fail($sformatf("ph_ outputs %h %h %h %h, expected %h %h %h %h", ph_phase0, ph_phase1, ph_amp0, ph_amp1,
                       expected.phase0, expected.phase1, expected.amp0, expected.amp1));
    end else if (!model.in_reset && (ph_phase0 !== 0 || ph_phase1 !== 0 || ph_amp0 !== 0 || ph_amp1 !== 0))
      fail($sformatf("ph_ data %h %h %h %h while ph_valid is low", ph_phase0, ph_phase1, ph_amp0, ph_amp1));

    // latency from the sampling edge of dc_sop to that of the first ph_valid
    if (ph_valid === 1'b1 && !ph_was && sop_edges.size() > 0) begin
      int latency;
      latency = int'(cycle - sop_edges.pop_front());
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
    ph_was = (ph_valid === 1'b1);
    if (ph_was) ph_count++;
  endtask

  task automatic check_ready();
    if (dc_ready === 1'bx || dc_ready === 1'bz) begin
      fail("dc_ready is unknown");
      return;
    end
    if (!rst_n || model.in_reset) begin
      if (dc_ready !== 1'b0) fail("dc_ready high in reset");
      ready_expected = 0;
      return;
    end
    if (ready_expected && dc_ready !== 1'b1) fail("dc_ready fell outside reset");
    if (!ready_expected && dc_ready === 1'b1) begin
      longint rise;
      rise = cycle - model.release_edge;
      if (rise != READY_EDGE)
        fail($sformatf("dc_ready rose at edge %0d after rst_n rose, expected %0d", rise, READY_EDGE));
      ready_expected = 1;
    end
  endtask

  task automatic check_response();
    response_t expected;
    bit [15:0] word_expected;
    bit [31:0] value;
    if (dc_rsp_valid === 1'bx || dc_rsp_valid === 1'bz) begin
      fail("dc_rsp_valid is unknown");
      return;
    end
    if (dc_rsp_valid !== 1'b1) begin
      if (dc_rsp_data !== 0 || dc_rsp_last !== 1'b0) fail("response data or last set while dc_rsp_valid is low");
      if (response_word != 0) begin
        fail("response broken off before its last word");
        response_word = 0;
      end
      return;
    end
    if (model.responses.size() == 0) begin
      fail($sformatf("unexpected response word %h", dc_rsp_data));
      return;
    end
    expected = model.responses[0];
    if (response_word != 0 && response_last_edge != cycle - 1) fail("response words not in consecutive cycles");
    response_last_edge = cycle;
    if (dc_rsp_last !== (response_word == expected.words - 1))
      fail($sformatf("dc_rsp_last is %b on word %0d of %0d", dc_rsp_last, response_word, expected.words));
    response_value[16 * response_word +: 16] = dc_rsp_data;
    if (expected.memory) begin
      word_expected = expected.data[16 * response_word +: 16];
      if (dc_rsp_data !== word_expected)
        fail($sformatf("memory read word %0d is %h, expected %h (whole word %h)", response_word, dc_rsp_data,
                       word_expected, expected.data));
    end
    response_word++;
    if (response_word < expected.words && dc_rsp_last !== 1'b1) return;

    // whole response
    if (!expected.memory) begin
      value = response_value[31:0];
      if (model.is_window(expected.index)) begin
        if (value < expected.data[31:0] || value > expected.high)
          fail($sformatf("register %02h reads %0d, expected %0d to %0d", expected.index, value, expected.data[31:0],
                         expected.high));
      end else if ((value & ~expected.dont_care) !== (expected.data[31:0] & ~expected.dont_care))
        fail($sformatf("register %02h reads %h, expected %h", expected.index, value, expected.data[31:0]));
    end
    received.push_back(response_value);
    received_edge.push_back(cycle);
    while (outstanding.size() > 0) begin
      bit read;
      read = outstanding.pop_front();
      if (read) break;
    end
    void'(model.responses.pop_front());
    response_done = 1;
    response_word = 0;
    response_value = 0;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) checking = 1;
    if (checking) begin
      check_ready();
      if (!rst_n) begin
        if (ph_valid !== 1'b0) fail("ph_valid high in reset");
        if (dc_rsp_valid !== 1'b0) fail("dc_rsp_valid high in reset");
        response_word = 0;
        response_value = 0;
        received.delete();
        received_edge.delete();
        outstanding.delete();
        sop_edges.delete();
        ph_was = 0;
        model.results.delete();
      end else begin
        check_phase_output();
        check_response();
      end
      model.clock_edge(cycle, rst_n, dc_valid, dc_sop, dc_cfg, dc_data, dc_ready === 1'b1);
      if (response_done) begin
        model.response_finished();
        model.run_queue(cycle);
      end
      response_done = 0;
      if (model.last_sop_edge == cycle) sop_edges.push_back(cycle);
    end
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, the run did not end", cycle);
      $display("BENCH FAIL: watchdog");
      $error("bench failed");
      $finish;
    end
  end

  // STIMULUS
  // The test thread wakes a quarter period after each rising edge and sets the
  // inputs for the next one.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic drive_idle();
    dc_valid = 1'b0;
    dc_sop = 1'b0;
    dc_cfg = 1'b0;
    dc_data = '0;
  endtask

  task automatic idle(int cycles);
    drive_idle();
    repeat (cycles) next_cycle();
  endtask

  // The word is sampled at the rising edge that ends this task.
  task automatic send_word(bit sop, bit cfg, bit [47:0] data);
    dc_valid = 1'b1;
    dc_sop = sop;
    dc_cfg = cfg;
    dc_data = data;
    next_cycle();
    drive_idle();
  endtask

  function automatic bit [47:0] pack_pair(int i0, int q0, int i1, int q1);
    bit [11:0] f0;
    bit [11:0] f1;
    bit [11:0] f2;
    bit [11:0] f3;
    f0 = i0[11:0];
    f1 = q0[11:0];
    f2 = i1[11:0];
    f3 = q1[11:0];
    return {f3, f2, f1, f0};
  endfunction

  // Software keeps at most four packets outstanding.
  task automatic throttle();
    longint start;
    start = cycle;
    if (outstanding.size() >= QUEUE_DEPTH && !(1'b1 inside {outstanding})) begin
      $display("ERROR cycle %0d: four writes outstanding and no read to confirm them", cycle);
      $display("BENCH FAIL: test sequence");
      $error("bench failed");
      $finish;
    end
    while (outstanding.size() >= QUEUE_DEPTH) begin
      if (cycle - start > 4000) begin
        fail("no response for 4,000 cycles");
        $display("BENCH FAIL: responses stopped");
        $error("bench failed");
        $finish;
      end
      idle(1);
    end
  endtask

  task automatic config_word(bit [47:0] word);
    send_word(1'b0, 1'b1, word);
  endtask

  function automatic bit [47:0] register_write_word(int index, bit [31:0] value);
    bit [7:0] field;
    field = index[7:0];
    return {4'h1, 4'h0, field, value};
  endfunction

  function automatic bit [47:0] register_read_word(int index);
    bit [7:0] field;
    field = index[7:0];
    return {4'h2, 4'h0, field, 32'h0};
  endfunction

  function automatic bit [47:0] memory_word(int opcode, int lane, int bank, int role, int address, bit [15:0] data);
    bit [3:0] code;
    bit [3:0] macro;
    bit [8:0] field;
    code = opcode[3:0];
    macro = {lane[0], bank[0], role[1:0]};
    field = address[8:0];
    return {code, macro, 15'h0, field, data};
  endfunction

  task automatic write_register(int index, bit [31:0] value, bit counted = 1);
    if (counted) throttle();
    config_word(register_write_word(index, value));
    if (counted) outstanding.push_back(1'b0);
  endtask

  task automatic read_register(int index, bit counted = 1);
    if (counted) throttle();
    config_word(register_read_word(index));
    if (counted) outstanding.push_back(1'b1);
  endtask

  task automatic write_memory(int lane, int bank, int role, int address, bit [63:0] data, bit counted = 1);
    if (counted) throttle();
    config_word(memory_word(OP_MEM_WRITE, lane, bank, role, address, data[63:48]));
    config_word(data[47:0]);
    if (counted) outstanding.push_back(1'b0);
  endtask

  task automatic read_memory(int lane, int bank, int role, int address, bit counted = 1);
    if (counted) throttle();
    config_word(memory_word(OP_MEM_READ, lane, bank, role, address, 16'h0));
    if (counted) outstanding.push_back(1'b1);
  endtask

  task automatic write_bin(int bin, int role, bit [63:0] data);
    write_memory(iqc_model::bin_lane(bin), iqc_model::bin_bank(bin), role, iqc_model::bin_address(bin), data);
  endtask

  task automatic read_bin(int bin, int role);
    read_memory(iqc_model::bin_lane(bin), iqc_model::bin_bank(bin), role, iqc_model::bin_address(bin));
  endtask

  // Waits until every packet has been answered, with a read if writes are still unconfirmed.
  task automatic settle();
    longint start;
    if (outstanding.size() > 0 && outstanding[outstanding.size() - 1] == 1'b0) read_register(R_STATUS);
    start = cycle;
    while (outstanding.size() > 0 || model.queue.size() > 0 || model.responses.size() > 0) begin
      if (cycle - start > 20000) begin
        fail($sformatf("configuration queue did not drain: %0d outstanding, %0d queued, %0d responses due",
                       outstanding.size(), model.queue.size(), model.responses.size()));
        $display("BENCH FAIL: queue stuck");
        $error("bench failed");
        $finish;
      end
      idle(1);
    end
    received.delete();
    received_edge.delete();
  endtask

  task automatic fetch(output bit [63:0] value, output longint edge_seen);
    longint start;
    start = cycle;
    while (received.size() == 0) begin
      if (cycle - start > 20000) begin
        fail("a read was never answered");
        $display("BENCH FAIL: no response");
        $error("bench failed");
        $finish;
      end
      idle(1);
    end
    value = received.pop_front();
    edge_seen = received_edge.pop_front();
  endtask

  task automatic register_now(int index, output bit [31:0] value);
    bit [63:0] word;
    longint    edge_seen;
    settle();
    read_register(index);
    fetch(word, edge_seen);
    value = word[31:0];
  endtask

  task automatic expect_register(int index, bit [31:0] value);
    bit [31:0] got;
    register_now(index, got);
    if (got !== value) fail($sformatf("register %02h is %0d, the test expects %0d", index, got, value));
  endtask

  // RESET
  task automatic wait_ready();
    longint start;
    start = cycle;
    while (dc_ready !== 1'b1) begin
      if (cycle - start > 2000) begin
        fail("dc_ready never rose");
        $display("BENCH FAIL: no dc_ready");
        $error("bench failed");
        $finish;
      end
      idle(1);
    end
  endtask

  // Holds rst_n low over exactly cycles rising edges. It falls and rises at a
  // random point of the first half of a cycle, where the monitor sees what the
  // next rising edge sees.
  task automatic reset_low(int cycles);
    #(period_ns * 0.2 * real'(rng.range(1, 1000)) / 1000.0);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic apply_reset(int cycles);
    reset_low(cycles);
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic start_up();
    drive_idle();
    apply_reset(2);
    wait_ready();
  endtask

  // SAMPLES
  // Bin parameters of the sustained workload: offset, imbalance and a phase that moves between pulses.
  int  bin_offset_i [2048];
  int  bin_offset_q [2048];
  real bin_amplitude [2048];
  real bin_gain [2048];
  real bin_skew [2048];
  real bin_rate [2048];
  real bin_start [2048];

  function automatic void make_bins();
    for (int bin = 0; bin < 2048; bin++) begin
      bin_offset_i[bin] = rng.range(-60, 60);
      bin_offset_q[bin] = rng.range(-60, 60);
      bin_amplitude[bin] = real'(rng.range(100, 1700));
      bin_gain[bin] = 0.8 + 0.4 * real'(rng.range(0, 1000)) / 1000.0;
      bin_skew[bin] = 0.3 * (real'(rng.range(0, 1000)) / 1000.0 - 0.5);
      bin_rate[bin] = 0.1 + 0.8 * real'(rng.range(0, 100000)) / 100000.0;
      bin_start[bin] = 6.2831853 * real'(rng.range(0, 1000)) / 1000.0;
    end
  endfunction

  function automatic int clip12(real value);
    int whole;
    whole = int'(value);
    if (whole > 2047) whole = 2047;
    if (whole < -2048) whole = -2048;
    return whole;
  endfunction

  // CORRECTION CASES
  // Coefficients and a sample for each way in which sat12 may clamp, with the
  // outcome worked out by hand: I or Q over either end, both, and the values
  // right at the ends, where the +1024 of the rounding decides.
  typedef struct {
    int offset_i;
    int offset_q;
    int skew;
    int gain;
    int i;
    int q;
    bit saturated;
  } clamp_case_t;

  clamp_case_t clamp_cases [$];

  localparam int CASE_NEITHER       = 0;
  localparam int CASE_BOTH_POSITIVE = 7;

  function automatic void make_clamp_cases();
    clamp_cases = '{
      '{0, 0, 0, 2048, 1000, -1000, 1'b0},        // neither
      '{-100, 0, 0, 2048, 2000, 300, 1'b1},       // I over 2047
      '{100, 0, 0, 2048, -2000, -300, 1'b1},      // I under -2048
      '{0, 0, 0, 4095, 100, 1500, 1'b1},          // Q over by the gain
      '{0, 0, 0, 4095, -100, -1500, 1'b1},        // Q under by the gain
      '{0, 0, -2048, 2048, 1500, -1000, 1'b1},    // Q under by the skew
      '{0, 0, 2047, 2048, 1500, 1000, 1'b1},      // Q over by the skew
      '{-200, -200, 0, 2048, 2000, 2000, 1'b1},   // both over
      '{200, 200, 0, 2048, -2000, -2000, 1'b1},   // both under
      '{-300, 300, 0, 2048, 1900, -1900, 1'b1},   // I over, Q under
      '{0, 0, 0, 2048, 2047, 5, 1'b0},            // I at 2047
      '{-1, 0, 0, 2048, 2047, 5, 1'b1},           // I at 2048
      '{1, 0, 0, 2048, -2047, -5, 1'b0},          // I at -2048
      '{1, 0, 0, 2048, -2048, -5, 1'b1},          // I at -2049
      '{0, 0, 0, 4095, 7, 1024, 1'b1},            // Q rounded up to 2048
      '{0, 0, 0, 4094, 7, 1024, 1'b0},            // Q rounded to 2047
      '{0, 0, 0, 2048, -7, -2048, 1'b0},          // Q at -2048
      '{0, 1, 0, 2048, -7, -2048, 1'b1},          // Q at -2049
      '{0, -1, 0, 2048, 7, 2047, 1'b1}            // Q at 2048 by the offset
    };
  endfunction

  // Lane 0 runs through the cases upwards and lane 1 downwards, one address each
  // and so in both banks. The address after the last case saturates lane 0 only.
  function automatic int clamp_case(int lane, int address);
    if (address < clamp_cases.size()) return (lane == 0) ? address : clamp_cases.size() - 1 - address;
    if (address == clamp_cases.size()) return (lane == 0) ? CASE_BOTH_POSITIVE : CASE_NEITHER;
    return -1;
  endfunction

  function automatic bit [63:0] clamp_coef(int entry);
    if (entry < 0) return COEF_IDENTITY;
    return pack_coef(clamp_cases[entry].offset_i, clamp_cases[entry].offset_q, clamp_cases[entry].skew,
                     clamp_cases[entry].gain);
  endfunction

  // saturated bins of a lane among pairs first to last of a case pulse
  function automatic int clamp_count(int lane, int first, int last);
    int total;
    int entry;
    total = 0;
    for (int pair = first; pair <= last; pair++) begin
      entry = clamp_case(lane, pair >> 1);
      if (entry >= 0 && clamp_cases[entry].saturated) total++;
    end
    return total;
  endfunction

  // Every bin of the fill run saturates, in one of four ways that change from
  // bin to bin and between the lanes: I over, I under, Q over and Q under.
  function automatic int fill_kind(int lane, int bank, int address);
    return (address + bank + 2 * lane) % 4;
  endfunction

  function automatic bit [63:0] fill_coef(int lane, int bank, int address);
    case (fill_kind(lane, bank, address))
      0: return pack_coef(-1024, 0, 0, 2048);
      1: return pack_coef(1024, 0, 0, 2048);
      default: return pack_coef(0, 0, 0, 4095);
    endcase
  endfunction

  localparam int PATTERN_WORKLOAD   = 0;
  localparam int PATTERN_RANDOM     = 1;
  localparam int PATTERN_DEGENERATE = 2;
  localparam int PATTERN_TONE       = 3;
  localparam int PATTERN_EXTREME    = 4;
  localparam int PATTERN_CLAMP      = 5;
  localparam int PATTERN_FILL       = 6;

  function automatic real tone_rate(int bin);
    real golden;
    golden = 0.6180339887 * real'(bin + 1);
    return 0.13 + 0.3 * (golden - $floor(golden));
  endfunction

  function automatic void bin_sample(int pattern, int pulse, int bin, output int i, output int q);
    real angle;
    real noise_i;
    real noise_q;
    int  sign;
    int  entry;
    case (pattern)
      PATTERN_WORKLOAD: begin
        angle = 6.2831853 * bin_rate[bin] * real'(pulse) + bin_start[bin];
        noise_i = real'(rng.range(-6, 6));
        noise_q = real'(rng.range(-6, 6));
        i = clip12(bin_offset_i[bin] + bin_amplitude[bin] * $cos(angle) + noise_i);
        q = clip12(bin_offset_q[bin] + bin_gain[bin] * bin_amplitude[bin] * $sin(angle + bin_skew[bin]) + noise_q);
      end
      PATTERN_DEGENERATE: begin
        sign = (pulse % 2 == 0) ? 1 : -1;
        case ((bin >> 2) % 6)
          0: begin
            i = rng.range(-2048, 2047);
            q = i;
          end
          1: begin
            i = rng.range(-2047, 2047);
            q = -i;
          end
          2: begin
            i = 200 * sign;
            q = -i;
          end
          3: begin
            angle = 6.2831853 * real'(pulse) / 97.0 + 0.1 * real'(bin);
            i = clip12(1000.0 * $cos(angle));
            q = clip12(1000.0 * $sin(angle));
          end
          4: begin
            i = 1000;
            q = 500;
          end
          default: begin
            i = rng.range(-2000, 2000);
            q = i / 4 + rng.range(-2, 2);
          end
        endcase
      end
      PATTERN_TONE: begin
        angle = 6.2831853 * tone_rate(bin) * real'(pulse) + 0.7 * real'(bin);
        i = clip12(40.0 * $cos(angle));
        q = clip12(40.0 * $sin(angle));
      end
      PATTERN_EXTREME: begin
        i = (rng.range(0, 3) == 0) ? -2048 : rng.range(-2048, 2047);
        q = (rng.range(0, 3) == 0) ? 2047 : rng.range(-2048, 2047);
      end
      PATTERN_CLAMP: begin
        entry = clamp_case(bin & 1, bin >> 2);
        if (entry < 0) begin
          i = rng.range(-2048, 2047);
          q = rng.range(-2048, 2047);
        end else begin
          i = clamp_cases[entry].i;
          q = clamp_cases[entry].q;
        end
      end
      PATTERN_FILL: begin
        i = rng.range(-2048, 2047);
        q = rng.range(-2048, 2047);
        case (fill_kind(bin & 1, (bin >> 1) & 1, bin >> 2))
          0: i = rng.range(1024, 2047);
          1: i = rng.range(-2048, -1025);
          2: q = rng.range(1024, 2047);
          default: q = rng.range(-2048, -1025);
        endcase
      end
      default: begin
        i = rng.range(-2048, 2047);
        q = rng.range(-2048, 2047);
      end
    endcase
  endfunction

  function automatic bit [47:0] pair_word(int pattern, int pulse, int pair);
    int i0;
    int q0;
    int i1;
    int q1;
    bin_sample(pattern, pulse, 2 * pair, i0, q0);
    bin_sample(pattern, pulse, 2 * pair + 1, i1, q1);
    return pack_pair(i0, q0, i1, q1);
  endfunction

  // Sends pairs first to first + count - 1 of a pulse, the first with dc_sop when sop is set.
  task automatic send_pairs(int pattern, int pulse, int first, int count, bit sop);
    for (int pair = first; pair < first + count; pair++)
      send_word(sop && pair == first, 1'b0, pair_word(pattern, pulse, pair % PAIRS_MAX));
  endtask

  task automatic send_pulse(int pattern, int pulse, int pairs);
    send_pairs(pattern, pulse, 0, pairs, 1'b1);
  endtask

  // CHECKED READ-BACK
  // The monitor compares every response with the model; these only issue the reads.
  task automatic read_registers_all();
    int indices [$] = '{R_CONTROL, R_K, R_FLOOR, R_STATUS, 'h04, 'h07, R_FIT_DONE, R_FIT_FLOOR_I, R_FIT_FLOOR_RES,
                       R_FIT_SAT_GAIN, R_FIT_SAT_SKEW, R_CORR_SAT0, R_CORR_SAT1, 'h0F, R_ERR_EARLY,
                       R_ERR_CFG_IN_PULSE, R_ERR_SHORT_GAP, R_ERR_LONG, R_ERR_NO_SOP, R_ERR_OVERFLOW, R_ERR_PACKET,
                       'h17, 'h80, 'hFF};
    foreach (indices[entry]) read_register(indices[entry]);
    settle();
  endtask

  task automatic read_bins(int bin_list [$], bit records);
    foreach (bin_list[entry]) begin
      read_bin(bin_list[entry], COEF);
      if (records) begin
        read_bin(bin_list[entry], REC_LO);
        read_bin(bin_list[entry], REC_HI);
      end
    end
    settle();
  endtask

  function automatic void edge_bins(ref int bin_list [$], input int count);
    bin_list = '{0, 1, 2, 3, 4, 5, 6, 7, 2040, 2041, 2042, 2043, 2044, 2045, 2046, 2047};
    repeat (count) bin_list.push_back(rng.range(8, 2039));
  endfunction

  // TESTS
  task automatic test_workload();
    int        settle_pulses;
    int        refresh_pulses;
    int        pulse;
    longint    refresh_start;
    longint    refresh_end;
    longint    refresh_samples;
    bit [31:0] done;
    bit [63:0] word;
    int        bin_list [$];
    int        residue;

    settle_pulses = 8 * (1 << 2);
    refresh_pulses = RESIDUES;
    make_bins();
    start_up();
    write_register(R_K, 2);
    settle();
    idle(20);

    // settling at k = 2, fit engine off
    for (pulse = 0; pulse < settle_pulses; pulse++) begin
      send_pulse(PATTERN_WORKLOAD, pulse, PAIRS_MAX);

      // The enable waits for the last write-back of the pulse, so that the
      // refresh is exactly the next 24 pulses.
      if (pulse == settle_pulses - 1) begin
        idle(WRITE_BACK + 6);
        write_register(R_CONTROL, 1);
        idle(GAP_MIN - WRITE_BACK - 7);
      end else idle(GAP_MIN);
    end

    // refresh at the minimum gap, FIT_DONE read in every gap
    residue = settle_pulses % RESIDUES;
    refresh_samples = 0;
    for (int count = 0; count < refresh_pulses; count++) begin
      send_pulse(PATTERN_WORKLOAD, pulse, PAIRS_MAX);
      if (count == 0) refresh_start = model.last_sop_edge + (residue >> 1) + WRITE_BACK;
      refresh_samples += PAIRS_MAX;
      pulse++;
      idle(1);
      if (count < refresh_pulses - 1) begin
        read_register(R_FIT_DONE);
        idle(GAP_MIN - 2);
        if (received.size() != 1) fail("FIT_DONE read in the gap was not answered in the gap");
        received.delete();
        received_edge.delete();
      end
    end

    // poll until every bin of the refresh is done
    done = 0;
    refresh_end = 0;
    while (done < 2048) begin
      read_register(R_FIT_DONE);
      fetch(word, refresh_end);
      done = word[31:0];
      if (cycle - refresh_start > 40000) begin
        fail($sformatf("FIT_DONE stopped at %0d", done));
        break;
      end
    end
    expect_register(R_FIT_DONE, 2048);
    expect_register(R_STATUS, 3);

    $display("FIGURE lane_bins_per_cycle %0.3f", 2.0 * real'(ph_count) / real'(model.accepted_pairs));
    $display("FIGURE fit_interval_cycles %0.3f", real'(refresh_samples) / real'(done));
    $display("FIGURE refresh_cycles %0d", refresh_end - refresh_start);
    $display("NOTE refresh from the capture at cycle %0d to the poll answered at %0d", refresh_start, refresh_end);

    // coefficients and records of a spread of bins, then every counter
    edge_bins(bin_list, 40);
    read_bins(bin_list, 1'b1);
    read_registers_all();
    $display("NOTE fit engine: %0d captures, %0d coefficient writes", model.fit_captures, model.coef_writes);
  endtask

  task automatic test_config();
    int        bin_list [$];
    bit [63:0] data;
    int        pulse;
    int        address;
    int        k_values [$];
    int        floor_values [$];
    int        addresses [$];

    k_values = '{0, 1, 9, 15, 5, 8, 2, 3, 7};
    floor_values = '{0, 1234, 65535, 64};
    addresses = '{0, 511, 3, 200};
    start_up();

    // reset values
    read_registers_all();

    // initial memory contents, all twelve macros
    for (int lane = 0; lane < 2; lane++)
      for (int bank = 0; bank < 2; bank++)
        for (int role = 0; role < 3; role++) begin
          read_memory(lane, bank, role, 0);
          read_memory(lane, bank, role, 511);
          read_memory(lane, bank, role, rng.range(1, 510));
        end
    settle();

    // register writes
    write_register(R_CONTROL, 1);
    read_register(R_CONTROL);
    write_register(R_CONTROL, 32'hFFFF_FFFE);
    read_register(R_CONTROL);
    foreach (k_values[entry]) begin
      write_register(R_K, k_values[entry]);
      read_register(R_K);
    end
    foreach (floor_values[entry]) begin
      write_register(R_FLOOR, floor_values[entry]);
      read_register(R_FLOOR);
    end
    write_register(R_STATUS, 0);
    read_register(R_STATUS);
    write_register('h05, 32'h1234_5678);
    read_register('h05);
    settle();
    expect_register(R_K, 7);
    expect_register(R_FLOOR, 64);
    write_register(R_FLOOR, 0);
    expect_register(R_FLOOR, 1);
    write_register(R_K, 'h10);
    expect_register(R_K, 2);
    write_register(R_K, 'hFFFF_FFF5);
    expect_register(R_K, 5);
    write_register(R_FLOOR, 'h1_0000);
    expect_register(R_FLOOR, 1);
    write_register(R_FLOOR, 'hABCD_0123);
    expect_register(R_FLOOR, 'h0123);
    write_register(R_FLOOR, 64);
    write_register(R_K, 4);
    settle();

    // random words into every macro, read back
    for (int lane = 0; lane < 2; lane++)
      for (int bank = 0; bank < 2; bank++)
        for (int role = 0; role < 3; role++)
          foreach (addresses[entry]) begin
            data = rng.word64();
            write_memory(lane, bank, role, addresses[entry], data);
            read_memory(lane, bank, role, addresses[entry]);
          end
    settle();

    // pulses through the random words: saturating correction and odd records
    for (pulse = 0; pulse < 3; pulse++) begin
      send_pulse(PATTERN_EXTREME, pulse, 420);
      idle(GAP_MIN + rng.range(0, 20));
    end
    bin_list = '{0, 1, 2, 3, 12, 13, 14, 15, 800, 801, 802, 803, 2044, 2045, 2046, 2047};
    read_bins(bin_list, 1'b1);

    // configuration against the drain of a full pulse whose last capture is bin 2,046
    write_register(R_CONTROL, 1);
    settle();
    while (model.pulse_number % RESIDUES != 6) begin
      send_pulse(PATTERN_RANDOM, pulse, 1);
      pulse++;
      idle(GAP_MIN + 2);
    end
    send_pulse(PATTERN_RANDOM, pulse, PAIRS_MAX);
    pulse++;

    // The first idle cycle itself is left free, because a configuration word
    // right after a sample is a protocol error.
    idle(1);
    write_register(R_K, 7);
    read_bin(2026, REC_LO);
    write_bin(2046, REC_HI, 64'h3FFF_0123_4567_89AB);
    write_bin(2022, COEF, {16'h0, 12'd2100, 12'd16, 12'd5, 12'hFFD});
    read_bin(2046, REC_HI);
    write_bin(2046, COEF, {16'h0, 12'd1900, 12'hFF0, 12'd3, 12'd2});
    read_bin(2047, REC_LO);
    write_bin(2047, REC_LO, 64'h0000_0123_0000_0456);
    read_bin(2047, REC_LO);
    read_bin(2022, COEF);
    read_bin(2046, COEF);
    read_bin(2026, REC_LO);
    read_register(R_K);
    settle();

    // the next pulse runs at k = 7 through the new words
    idle(GAP_MIN);
    send_pulse(PATTERN_RANDOM, pulse, PAIRS_MAX);
    pulse++;
    idle(GAP_MIN + 30);
    bin_list = '{2022, 2026, 2046, 2047, 0, 1, 100, 1001};
    read_bins(bin_list, 1'b1);

    // a memory read that meets the next pulse waits for the gap after it
    write_register(R_CONTROL, 0);
    settle();
    idle(40);
    read_memory(1, 0, REC_HI, 300);
    idle(2);
    send_pulse(PATTERN_RANDOM, pulse, 8);
    pulse++;
    idle(GAP_MIN + 10);
    settle();
    read_registers_all();
  endtask

  task automatic test_errors();
    int     pulse;
    longint words_counted;
    int     bin_list [$];

    // words during initialization, from the first edge after the reset
    drive_idle();
    reset_low(2);
    send_word(1'b1, 1'b0, 48'h123);
    config_word(register_read_word(R_STATUS));
    config_word(register_read_word(R_CONTROL));
    send_word(1'b1, 1'b0, 48'h456);
    words_counted = 2;
    for (int index = 0; index < 40; index++) begin
      idle(rng.range(1, 9));
      if (index % 3 == 0) config_word(register_read_word(R_K));
      else send_word(index % 2, 1'b0, rng.word64());
      words_counted++;
    end
    wait_ready();
    expect_register(R_ERR_EARLY, words_counted);
    write_register(R_ERR_EARLY, 0);
    expect_register(R_ERR_EARLY, 0);

    // configuration word right after the last sample, and inside a pulse
    pulse = 0;
    send_pulse(PATTERN_RANDOM, pulse++, 100);
    config_word(register_read_word(R_CONTROL));
    idle(GAP_MIN);
    send_pulse(PATTERN_RANDOM, pulse++, 50);
    config_word(memory_word(OP_MEM_WRITE, 0, 0, COEF, 5, 16'h0));
    config_word(register_read_word(R_STATUS));
    outstanding.push_back(1'b1);
    idle(1);
    send_pairs(PATTERN_RANDOM, pulse, 51, 10, 1'b0);
    idle(GAP_MIN);
    expect_register(R_ERR_CFG_IN_PULSE, 2);
    expect_register(R_ERR_NO_SOP, 10);

    // a configuration word right after the 1,024th pair, and right after a dropped sample
    idle(GAP_MIN);
    send_pulse(PATTERN_RANDOM, pulse++, PAIRS_MAX);
    config_word(register_read_word(R_K));
    idle(GAP_MIN);
    send_word(1'b0, 1'b0, 48'h0);
    config_word(register_read_word(R_K));
    idle(GAP_MIN);
    expect_register(R_ERR_CFG_IN_PULSE, 4);
    write_register(R_ERR_NO_SOP, 0);
    read_register(R_ERR_NO_SOP);

    // short gaps: 63 idle cycles drop the pulse, 64 do not, a second dc_sop ends the pulse
    idle(GAP_MIN);
    send_pulse(PATTERN_RANDOM, pulse++, 20);
    idle(GAP_MIN - 1);
    send_pulse(PATTERN_RANDOM, pulse++, 10);
    idle(GAP_MIN);
    send_pulse(PATTERN_RANDOM, pulse++, 20);
    idle(GAP_MIN);
    send_pulse(PATTERN_RANDOM, pulse++, 30);
    send_pulse(PATTERN_RANDOM, pulse++, 5);
    idle(GAP_MIN);
    expect_register(R_ERR_SHORT_GAP, 15);

    // a dc_sop inside a short-gap tail keeps the reason
    send_pulse(PATTERN_RANDOM, pulse++, 8);
    idle(GAP_MIN - 10);
    send_pulse(PATTERN_RANDOM, pulse++, 20);
    send_pulse(PATTERN_RANDOM, pulse++, 3);
    idle(GAP_MIN);
    expect_register(R_ERR_SHORT_GAP, 38);

    // long pulse, and a dc_sop right after pair 1,023
    send_pairs(PATTERN_RANDOM, pulse++, 0, PAIRS_MAX + 6, 1'b1);
    idle(GAP_MIN);
    send_pairs(PATTERN_RANDOM, pulse++, 0, PAIRS_MAX, 1'b1);
    send_pulse(PATTERN_RANDOM, pulse++, 4);
    idle(GAP_MIN);
    expect_register(R_ERR_LONG, 10);
    expect_register(R_ERR_SHORT_GAP, 38);

    // samples without dc_sop
    for (int index = 0; index < 5; index++) begin
      send_word(1'b0, 1'b0, rng.word64());
      idle(3);
    end
    send_pairs(PATTERN_RANDOM, pulse, 0, 7, 1'b0);
    idle(GAP_MIN);
    expect_register(R_ERR_NO_SOP, 12);

    // dc_sop is ignored on a configuration word, and so are unused field bits
    send_word(1'b1, 1'b1, register_read_word(R_K) | 48'h0F00_FFFF_FFFF);
    outstanding.push_back(1'b1);
    idle(2);
    config_word(memory_word(OP_MEM_READ, 1, 0, REC_LO, 17, 16'hBEEF) | 48'h00FF_FE00_0000);
    outstanding.push_back(1'b1);
    idle(2);
    config_word(memory_word(OP_MEM_WRITE, 0, 1, COEF, 17, 16'h0000) | 48'h00FF_FE00_0000);
    config_word(48'h8000_0000_0001);
    outstanding.push_back(1'b0);
    config_word(register_write_word(R_FLOOR, 32'h0000_0100) | 48'h0F00_0000_0000);
    outstanding.push_back(1'b0);
    read_memory(0, 1, COEF, 17);
    read_register(R_FLOOR);
    settle();

    // queue overflow: four memory reads wait for the lanes to drain
    send_pulse(PATTERN_RANDOM, pulse++, 30);
    idle(1);
    read_memory(0, 0, REC_LO, 1, 1'b0);
    read_memory(1, 1, REC_HI, 2, 1'b0);
    read_memory(0, 1, COEF, 3, 1'b0);
    read_memory(1, 0, REC_LO, 4, 1'b0);
    read_register(R_STATUS, 1'b0);
    write_memory(0, 0, COEF, 9, 64'h1, 1'b0);
    idle(200);
    if (model.responses.size() != 0) fail("memory reads before the overflow were not answered");
    received.delete();
    received_edge.delete();
    expect_register(R_ERR_OVERFLOW, 2);

    // malformed packets
    config_word({4'h0, 44'h123});
    idle(2);
    config_word({4'h5, 44'h123});
    idle(2);
    config_word({4'hF, 44'h123});
    idle(2);
    read_memory(0, 1, 3, 7, 1'b0);
    idle(2);
    write_memory(1, 0, 3, 7, 64'h55, 1'b0);
    idle(2);
    config_word(memory_word(OP_MEM_WRITE, 0, 0, COEF, 8, 16'h0));
    idle(2);
    config_word(register_write_word(R_K, 6));
    read_register(R_K);
    idle(GAP_MIN);
    config_word(memory_word(OP_MEM_WRITE, 0, 0, COEF, 9, 16'h0));
    send_pulse(PATTERN_RANDOM, pulse++, 12);
    idle(GAP_MIN);
    expect_register(R_ERR_PACKET, 7);
    expect_register(R_K, 6);
    bin_list = '{0, 1, 2, 3, 36, 37, 38, 39};
    read_bins(bin_list, 1'b1);

    // every counter twice, since reads leave these counters alone, then clear on write
    read_registers_all();
    read_registers_all();
    for (int index = R_ERR_EARLY; index <= R_ERR_PACKET; index++) begin
      write_register(index, 32'hFFFF_FFFF);
      read_register(index);
    end
    for (int index = R_FIT_DONE; index <= R_CORR_SAT1; index++) begin
      write_register(index, 0);
      read_register(index);
    end
    read_registers_all();
    for (int index = R_ERR_EARLY; index <= R_ERR_PACKET; index++) expect_register(index, 0);

    // counters stop at 0xFFFF
    send_pairs(PATTERN_RANDOM, pulse, 0, 'h1_0003, 1'b0);
    idle(GAP_MIN);
    expect_register(R_ERR_NO_SOP, 'hFFFF);
    write_register(R_ERR_NO_SOP, 0);
    expect_register(R_ERR_NO_SOP, 0);

    // one last ordinary pulse
    send_pulse(PATTERN_RANDOM, pulse++, 64);
    idle(GAP_MIN + 20);
  endtask

  task automatic test_degenerate();
    int pulse;
    int bin_list [$];
    int pairs;
    int sent_fits;

    pairs = 96;
    start_up();
    write_register(R_K, 2);
    write_register(R_CONTROL, 1);
    settle();
    idle(10);
    pulse = 0;

    // k = 2 at the reset floor, then at a floor of 1, then k = 8
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1) write_register(R_FLOOR, 1);
      if (phase == 2) write_register(R_K, 8);
      if (phase != 0) begin
        settle();
        idle(10);
      end
      for (int count = 0; count < RESIDUES; count++) begin
        send_pulse(PATTERN_DEGENERATE, pulse++, pairs);
        idle(GAP_MIN + 4);
      end
    end
    idle(60);

    // every coefficient word of the bins in the pulses, and a few outside
    for (int bin = 0; bin < 2 * pairs + 8; bin++) bin_list.push_back(bin);
    read_bins(bin_list, 1'b0);
    bin_list = '{0, 5, 9, 14, 18, 23, 100, 150, 191};
    read_bins(bin_list, 1'b1);
    read_registers_all();
    expect_register(R_FIT_DONE, 3 * 2 * pairs);
    read_registers_all();
    $display("NOTE degenerate: guarded by the var_i floor %0d, residual floor %0d, gain saturated %0d, skew saturated %0d",
             model.fit_count[FIT_FLOOR_I], model.fit_count[FIT_FLOOR_RES], model.fit_count[FIT_SAT_GAIN],
             model.fit_count[FIT_SAT_SKEW]);
    if (model.fit_count[FIT_FLOOR_I] == 0 || model.fit_count[FIT_FLOOR_RES] == 0 ||
        model.fit_count[FIT_SAT_GAIN] == 0 || model.fit_count[FIT_SAT_SKEW] == 0)
      fail("the degenerate patterns did not reach every guard and saturation");
  endtask

  task automatic test_kvalues();
    int        pulse;
    int        bin_list [$];
    bit [63:0] rec_lo [24];
    bit [63:0] rec_hi [24];
    bit [63:0] word;
    longint    edge_seen;
    int        phase;
    int        amplitude;
    int        i;
    int        q;
    int        gain;
    int        skew;
    int        history;
    int        k_values [$];
    bit [63:0] low;
    bit [63:0] high;
    bit        saturated;

    // k changes between pulses and applies at the next dc_sop
    start_up();
    bin_list = '{0, 1, 2, 3, 20, 21, 22, 23, 120, 121, 122, 123};
    pulse = 0;
    k_values = '{2, 8, 5, 3, 8, 2};
    foreach (k_values[entry]) begin
      write_register(R_K, k_values[entry]);
      settle();
      idle(12);
      repeat (3) begin
        send_pulse(PATTERN_RANDOM, pulse++, 64);
        idle(GAP_MIN);
      end
      read_bins(bin_list, 1'b1);
    end

    // truncation bias: rotating tones at amplitude 40 and k = 8, settled over
    // 2,048 pulses in the model and loaded into the records of bins 0 to 23
    history = 2048;
    for (int bin = 0; bin < 24; bin++) begin
      low = 0;
      high = 0;
      for (int count = 0; count < history; count++) begin
        bin_sample(PATTERN_TONE, count, bin, i, q);
        lane_pass(COEF_IDENTITY, low, high, i, q, 8, phase, amplitude, saturated);
      end
      rec_lo[bin] = low;
      rec_hi[bin] = high;
    end
    idle(4);
    apply_reset(2);
    wait_ready();
    write_register(R_K, 8);
    for (int bin = 0; bin < 24; bin++) begin
      write_bin(bin, REC_LO, rec_lo[bin]);
      write_bin(bin, REC_HI, rec_hi[bin]);
      read_register(R_STATUS);
    end
    write_register(R_CONTROL, 1);
    settle();
    idle(10);
    for (int count = 0; count < RESIDUES; count++) begin
      send_pulse(PATTERN_TONE, history + count, 12);
      idle(GAP_MIN);
    end
    idle(60);
    bin_list.delete();
    for (int bin = 0; bin < 24; bin++) bin_list.push_back(bin);
    read_bins(bin_list, 1'b1);

    // absolute bound, independent of the model
    for (int bin = 0; bin < 24; bin++) begin
      read_bin(bin, COEF);
      fetch(word, edge_seen);
      gain = word[47:36];
      skew = signed12(word[35:24]);
      $display("NOTE tone bin %0d: gain %0d skew %0d offsets %0d %0d", bin, gain, skew,
               signed12(word[11:0]), signed12(word[23:12]));
      if (gain < 2048 - 24 || gain > 2048 + 24 || skew < -32 || skew > 32 ||
          signed12(word[11:0]) < -1 || signed12(word[11:0]) > 1 ||
          signed12(word[23:12]) < -1 || signed12(word[23:12]) > 1)
        fail($sformatf("tone bin %0d: gain %0d, skew %0d out of bounds", bin, gain, skew));
    end
    settle();
    read_registers_all();
  endtask

  task automatic test_short();
    int pulse;
    int bin_list [$];
    int pairs;

    start_up();
    write_register(R_K, rng.range(2, 4));
    settle();
    idle(5);
    pulse = 0;

    // one-pair pulses
    for (int count = 0; count < 30; count++) begin
      if (count == 10) write_register(R_CONTROL, 1);
      send_pulse(PATTERN_RANDOM, pulse++, 1);
      idle(GAP_MIN + rng.range(0, 16));
    end

    // random lengths at random gaps
    for (int count = 0; count < 30; count++) begin
      pairs = (count % 5 == 0) ? rng.range(1, 4) : rng.range(1, PAIRS_MAX);
      send_pulse(PATTERN_RANDOM, pulse++, pairs);
      idle(GAP_MIN + ((count % 3 == 0) ? 0 : rng.range(0, 120)));
    end
    idle(60);
    edge_bins(bin_list, 24);
    read_bins(bin_list, 1'b1);
    read_registers_all();
  endtask

  task automatic test_reset();
    int        pulse;
    int        bin_list [$];
    int        cut;
    bit [31:0] early;
    longint    release_cycle;

    // an access in each of the first cycles after the reset ends
    drive_idle();
    reset_low(2);
    send_word(1'b1, 1'b0, 48'h0000_0FFF_0001);
    config_word(register_read_word(R_STATUS));
    config_word(register_write_word(R_K, 8));
    send_word(1'b1, 1'b0, 48'h0000_0FFF_0001);
    wait_ready();
    expect_register(R_ERR_EARLY, 4 - SYNC_STAGES);
    expect_register(R_K, 4);
    pulse = 0;

    // ordinary traffic, then a reset in mid-pulse while the converter carries on
    write_register(R_K, 3);
    write_register(R_CONTROL, 1);
    write_register(R_FLOOR, 9);
    settle();
    idle(10);
    send_pulse(PATTERN_RANDOM, pulse++, PAIRS_MAX);
    idle(GAP_MIN);
    cut = rng.range(200, 320);
    fork
      begin
        repeat (cut) next_cycle();
        reset_low(2);
      end
    join_none
    send_pulse(PATTERN_RANDOM, pulse++, PAIRS_MAX);
    wait_ready();
    idle(GAP_MIN);
    read_registers_all();
    bin_list = '{0, 1, 2, 3, 400, 401, 402, 403, 2046, 2047};
    read_bins(bin_list, 1'b1);
    register_now(R_ERR_NO_SOP, early);
    if (early == 0) fail("no sample after the reset was counted in ERR_NO_SOP");

    // reset with packets queued behind a draining pulse
    send_pulse(PATTERN_RANDOM, pulse++, 100);
    idle(1);
    read_memory(0, 0, REC_LO, 1);
    read_memory(1, 0, REC_HI, 2);
    read_register(R_STATUS);
    apply_reset(2);
    outstanding.delete();
    wait_ready();
    read_registers_all();

    // resets of the minimum length at random points of random traffic
    for (int round = 0; round < 6; round++) begin
      int when;
      when = rng.range(1, 1400);
      fork
        begin
          repeat (when) next_cycle();
          reset_low(2);
        end
      join_none
      release_cycle = cycle + when;
      while (cycle < release_cycle + 3) begin
        int choice;
        choice = rng.range(0, 3);
        if (choice == 0) send_pulse(PATTERN_RANDOM, pulse++, rng.range(1, 300));
        else if (choice == 1) read_register(rng.range(0, 'h16), 1'b0);
        else if (choice == 2) read_memory(rng.range(0, 1), rng.range(0, 1), rng.range(0, 2), rng.range(0, 511), 1'b0);
        idle(rng.range(GAP_MIN, GAP_MIN + 40));
      end
      outstanding.delete();
      wait_ready();
      read_registers_all();
      send_pulse(PATTERN_RANDOM, pulse++, 40);
      idle(GAP_MIN);
      bin_list = '{0, 1, 2, 3, 160, 161, 162, 163};
      read_bins(bin_list, 1'b1);
    end

    // a reset during initialization
    apply_reset(2);
    idle(rng.range(10, 400));
    apply_reset(2);
    wait_ready();
    read_registers_all();
    send_pulse(PATTERN_RANDOM, pulse++, 16);
    idle(GAP_MIN + 20);
  endtask

  // Writes coefficient words three at a time, each three confirmed by a read.
  task automatic load_coef(int lane, int bank, int address, bit [63:0] word);
    write_memory(lane, bank, COEF, address, word);
    if (outstanding.size() >= QUEUE_DEPTH - 1 && !(1'b1 inside {outstanding})) read_register(R_STATUS);
  endtask

  task automatic load_clamp_coef(int first, int last);
    for (int address = first; address <= last; address++)
      for (int lane = 0; lane < 2; lane++)
        for (int bank = 0; bank < 2; bank++)
          load_coef(lane, bank, address, clamp_coef(clamp_case(lane, address)));
    settle();
  endtask

  // Both reads run when no event is due, so each clears its counter to 0.
  task automatic expect_corr_sat(ref int count [2]);
    expect_register(R_CORR_SAT0, count[0]);
    expect_register(R_CORR_SAT1, count[1]);
    count = '{0, 0};
  endtask

  // CORRECTION COUNTER ACCESSES
  localparam int MEMORY = -1;                     // access index of a coef word of the last address
  localparam int MEMORY_FREE = WRITE_BACK + 1;    // earliest memory access, edges after the last pair

  typedef struct {
    int index;
    bit write;
    int gap;     // edges from the previous word, or from the last pair for the first packet
  } access_t;

  typedef struct {
    int lane;
    bit write;
    int pairs;
    int gap;
  } single_t;

  // cases reached by the counter accesses, by lane, bank of the pair whose event meets the access, and that event
  bit read_reached [2][2][2];
  bit write_reached [2][2][2];
  bit read_waited [2];    // behind a read, behind a write
  bit write_waited;

  function automatic int saturate16(int value);
    return (value > 'hFFFF) ? 'hFFFF : value;
  endfunction

  // saturated bins of a lane among pairs first to last of a pulse
  function automatic int saturated_pairs(int pattern, int lane, int first, int last, int pairs);
    if (first < 0) first = 0;
    if (last > pairs - 1) last = pairs - 1;
    if (first > last) return 0;
    if (pattern == PATTERN_FILL) return last - first + 1;
    return clamp_count(lane, first, last);
  endfunction

  // Sends a pulse and then the packets, and checks every CORR_SAT0 and CORR_SAT1
  // read against the count that the queue's execution rules give. count holds
  // both counters before the pulse and after the packets.
  task automatic pulse_accesses(ref int pulse, input int pattern, input int pairs, input access_t accesses [$],
                                ref int count [2]);
    int        arrival;
    int        start;
    int        free;
    int        event_pair;
    int        next_pair [2];
    int        lane;
    bit        saturated;
    bit        waited;
    int        expected [$];
    int        lanes [$];
    bit [63:0] word;
    longint    edge_seen;

    // execution edges after the last pair, and the counts they give
    arrival = 0;
    free = 0;
    next_pair = '{0, 0};
    foreach (accesses[entry]) begin
      arrival += accesses[entry].gap;
      if (accesses[entry].index == MEMORY && accesses[entry].write) arrival++;
      start = arrival + EXECUTE_DELAY;
      if (start < free) start = free;
      if (accesses[entry].index == MEMORY && start < MEMORY_FREE) start = MEMORY_FREE;
      waited = start > arrival + EXECUTE_DELAY;
      event_pair = pairs - 1 + start - CORR_EVENT;
      for (int side = 0; side < 2; side++) begin
        count[side] = saturate16(count[side] + saturated_pairs(pattern, side, next_pair[side], event_pair - 1, pairs));
        if (next_pair[side] < event_pair) next_pair[side] = event_pair;
      end

      if (accesses[entry].index == R_CORR_SAT0 || accesses[entry].index == R_CORR_SAT1) begin
        lane = accesses[entry].index - R_CORR_SAT0;
        saturated = saturated_pairs(pattern, lane, event_pair, event_pair, pairs) != 0;
        if (accesses[entry].write) begin
          count[lane] = 0;
          next_pair[lane] = event_pair + 1;
          if (event_pair >= 0 && event_pair < pairs) write_reached[lane][event_pair & 1][saturated] = 1;
          if (waited) write_waited = 1;
        end else begin
          expected.push_back(count[lane]);
          lanes.push_back(lane);
          count[lane] = 0;
          if (event_pair >= 0 && event_pair < pairs) read_reached[lane][event_pair & 1][saturated] = 1;
          if (waited) read_waited[accesses[entry - 1].write] = 1;
        end
      end else if (!accesses[entry].write) begin
        expected.push_back(0);
        lanes.push_back(-1);
      end

      // A write leaves the queue as it executes, and a register read when the
      // converter samples its last word, two edges later. Packets behind a memory
      // access run after every event of the pulse, so a lower bound does there.
      if (accesses[entry].write || accesses[entry].index == MEMORY) free = start + 1;
      else free = start + 2;
    end
    for (int side = 0; side < 2; side++)
      count[side] = saturate16(count[side] + saturated_pairs(pattern, side, next_pair[side], pairs - 1, pairs));

    // pulse and packets
    settle();
    send_pulse(pattern, pulse++, pairs);
    foreach (accesses[entry]) begin
      idle(accesses[entry].gap - 1);
      if (accesses[entry].index == MEMORY) begin
        if (accesses[entry].write) write_memory(0, 0, COEF, DEPTH - 1, COEF_IDENTITY);
        else read_memory(0, 0, COEF, DEPTH - 1);
      end else if (accesses[entry].write) write_register(accesses[entry].index, 32'hFFFF_FFFF);
      else read_register(accesses[entry].index);
    end

    foreach (expected[entry]) begin
      fetch(word, edge_seen);
      if (lanes[entry] >= 0 && word[31:0] != expected[entry])
        fail($sformatf("CORR_SAT%0d read after a %0d-pair pulse returns %0d, expected %0d", lanes[entry], pairs,
                       word[31:0], expected[entry]));
    end
    settle();
    idle(GAP_MIN);
  endtask

  task automatic test_corrsat();
    int      pulse;
    int      pairs;
    int      count [2];
    int      corrected_i;
    int      corrected_q;
    bit      saturated;
    single_t singles [$];
    access_t accesses [$];

    // the hand outcomes against the model's correction
    make_clamp_cases();
    foreach (clamp_cases[entry]) begin
      correct(clamp_coef(entry), clamp_cases[entry].i, clamp_cases[entry].q, corrected_i, corrected_q, saturated);
      if (saturated != clamp_cases[entry].saturated)
        fail($sformatf("correction case %0d: the model gives saturated %b", entry, saturated));
    end

    start_up();
    count = '{0, 0};
    expect_corr_sat(count);
    pulse = 0;
    pairs = 2 * clamp_cases.size() + 2;

    // identity coefficients never clamp
    send_pulse(PATTERN_CLAMP, pulse++, pairs);
    idle(GAP_MIN);
    expect_corr_sat(count);

    // case coefficients in both lanes and both banks
    load_clamp_coef(0, clamp_cases.size());
    idle(GAP_MIN);
    send_pulse(PATTERN_CLAMP, pulse++, pairs);
    idle(GAP_MIN);
    for (int lane = 0; lane < 2; lane++) count[lane] = clamp_count(lane, 0, pairs - 1);
    expect_corr_sat(count);

    // reads and writes of the neighbours clear neither counter
    send_pulse(PATTERN_CLAMP, pulse++, pairs);
    idle(GAP_MIN);
    for (int lane = 0; lane < 2; lane++) count[lane] = clamp_count(lane, 0, pairs - 1);
    write_register(R_FIT_SAT_SKEW, 32'hFFFF_FFFF);
    write_register('h0F, 32'hFFFF_FFFF);
    write_register(R_ERR_EARLY, 32'hFFFF_FFFF);
    read_register(R_FIT_SAT_SKEW);
    read_register('h0F);
    read_register(R_ERR_EARLY);
    read_register(R_STATUS);
    expect_corr_sat(count);

    // one packet after a pulse, which executes at once: each lane and bank, with
    // and without an event in the packet's cycle
    singles = '{
      '{0, 1'b1, 8, 2}, '{1, 1'b1, 4, 3}, '{1, 1'b1, 12, 2}, '{0, 1'b1, 8, 4}, '{0, 1'b1, 7, 2}, '{1, 1'b1, 7, 2},
      '{0, 1'b0, 5, 2}, '{0, 1'b0, 5, 3}, '{0, 1'b0, 25, 4}, '{0, 1'b0, 24, 2},
      '{1, 1'b0, 10, 3}, '{1, 1'b0, 10, 4}, '{1, 1'b0, 7, 2}, '{1, 1'b0, 9, 3}
    };
    foreach (singles[entry]) begin
      accesses = '{'{R_CORR_SAT0 + singles[entry].lane, singles[entry].write, singles[entry].gap}};
      pulse_accesses(pulse, PATTERN_CLAMP, singles[entry].pairs, accesses, count);
      expect_corr_sat(count);
    end

    // a read behind a read of another register, and back to back
    accesses = '{'{R_FIT_SAT_SKEW, 1'b0, 2}, '{R_CORR_SAT1, 1'b0, 1}};
    pulse_accesses(pulse, PATTERN_CLAMP, 12, accesses, count);
    expect_corr_sat(count);
    accesses = '{'{R_CORR_SAT0, 1'b0, 2}, '{R_CORR_SAT0, 1'b0, 1}};
    pulse_accesses(pulse, PATTERN_CLAMP, 8, accesses, count);
    expect_corr_sat(count);
    accesses = '{'{R_CORR_SAT1, 1'b0, 2}, '{R_CORR_SAT0, 1'b0, 1}, '{R_CORR_SAT1, 1'b0, 1}};
    pulse_accesses(pulse, PATTERN_CLAMP, 10, accesses, count);
    expect_corr_sat(count);

    // a read behind a write that waited, and behind a memory write
    accesses = '{'{'h0F, 1'b0, 2}, '{R_CORR_SAT1, 1'b1, 1}, '{R_CORR_SAT0, 1'b0, 1}};
    pulse_accesses(pulse, PATTERN_CLAMP, 12, accesses, count);
    expect_corr_sat(count);
    accesses = '{'{MEMORY, 1'b1, 2}, '{R_CORR_SAT1, 1'b0, 1}, '{R_CORR_SAT0, 1'b1, 1}};
    pulse_accesses(pulse, PATTERN_CLAMP, 10, accesses, count);
    expect_corr_sat(count);
    accesses = '{'{MEMORY, 1'b0, 2}, '{R_CORR_SAT0, 1'b0, 1}, '{R_CORR_SAT1, 1'b0, 1}};
    pulse_accesses(pulse, PATTERN_CLAMP, 10, accesses, count);
    expect_corr_sat(count);

    // a write and a read of one counter right after each other, both orders
    accesses = '{'{R_CORR_SAT0, 1'b1, 2}, '{R_CORR_SAT0, 1'b0, 1}};
    pulse_accesses(pulse, PATTERN_CLAMP, 6, accesses, count);
    expect_corr_sat(count);
    accesses = '{'{R_CORR_SAT1, 1'b0, 2}, '{R_CORR_SAT1, 1'b1, 1}};
    pulse_accesses(pulse, PATTERN_CLAMP, 12, accesses, count);
    expect_corr_sat(count);

    // a clearing write behind a read of another register
    accesses = '{'{R_STATUS, 1'b0, 2}, '{R_CORR_SAT0, 1'b1, 1}};
    pulse_accesses(pulse, PATTERN_CLAMP, 8, accesses, count);
    expect_corr_sat(count);

    for (int lane = 0; lane < 2; lane++)
      for (int bank = 0; bank < 2; bank++) begin
        for (int due = 0; due < 2; due++)
          if (!read_reached[lane][bank][due])
            fail($sformatf("no CORR_SAT%0d read met bank %0d with event %0d", lane, bank, due));
        if (!write_reached[lane][bank][1]) fail($sformatf("no CORR_SAT%0d write met an event of bank %0d", lane, bank));
      end
    if (!read_waited[0] || !read_waited[1] || !write_waited)
      fail("the counter accesses did not wait behind both a read and a write");

    // samples dropped past pair 1,023, without dc_sop or after a short gap never count
    send_pairs(PATTERN_CLAMP, pulse++, 0, PAIRS_MAX + 4, 1'b1);
    idle(GAP_MIN);
    send_pairs(PATTERN_CLAMP, pulse, 0, 6, 1'b0);
    idle(GAP_MIN);
    send_pulse(PATTERN_CLAMP, pulse++, 20);
    idle(GAP_MIN - 1);
    send_pulse(PATTERN_CLAMP, pulse++, pairs);
    idle(GAP_MIN);
    for (int lane = 0; lane < 2; lane++) count[lane] = clamp_count(lane, 0, PAIRS_MAX - 1) + clamp_count(lane, 0, 19);
    expect_corr_sat(count);
    repeat (2) begin
      expect_register(R_ERR_LONG, 4);
      expect_register(R_ERR_NO_SOP, 6);
      expect_register(R_ERR_SHORT_GAP, pairs);
    end

    // a reset while a read waits behind a memory read and events are due
    send_pulse(PATTERN_CLAMP, pulse++, pairs);
    idle(1);
    read_memory(0, 0, COEF, 1);
    read_register(R_CORR_SAT0);
    apply_reset(2);
    outstanding.delete();
    wait_ready();
    expect_corr_sat(count);

    // a reset in mid-pulse with events due, after which the coefficients are the identity again
    fork
      begin
        repeat (pairs / 2) next_cycle();
        reset_low(2);
      end
    join_none
    send_pulse(PATTERN_CLAMP, pulse++, pairs);
    outstanding.delete();
    wait_ready();
    expect_corr_sat(count);
    send_pulse(PATTERN_CLAMP, pulse++, pairs);
    idle(GAP_MIN);
    expect_corr_sat(count);

    // reads clear again after the reset
    load_clamp_coef(0, 2);
    idle(GAP_MIN);
    accesses = '{'{R_CORR_SAT0, 1'b0, 2}, '{R_CORR_SAT1, 1'b0, 1}};
    pulse_accesses(pulse, PATTERN_CLAMP, 5, accesses, count);
    expect_corr_sat(count);
    read_registers_all();
  endtask

  // 65,535 saturated bins in each lane, in the fewest cycles
  task automatic fill_corr_sat(ref int pulse);
    for (int number = 0; number < 64; number++) begin
      send_pulse(PATTERN_FILL, pulse++, (number == 63) ? PAIRS_MAX - 1 : PAIRS_MAX);
      idle(GAP_MIN);
    end
  endtask

  // Fills both counters to 0xFFFF twice, with full pulses at the minimum gap and
  // every bin saturated.
  task automatic test_corrsat_full();
    int      pulse;
    int      count [2];
    access_t accesses [$];

    start_up();
    for (int lane = 0; lane < 2; lane++)
      for (int bank = 0; bank < 2; bank++)
        for (int address = 0; address < DEPTH; address++)
          load_coef(lane, bank, address, fill_coef(lane, bank, address));
    settle();
    $display("NOTE coefficients loaded at cycle %0d", cycle);
    idle(GAP_MIN);
    pulse = 0;

    // the first pulse runs past pair 1,023 and samples without dc_sop follow it
    send_pairs(PATTERN_FILL, pulse++, 0, PAIRS_MAX + 5, 1'b1);
    idle(2);
    send_pairs(PATTERN_FILL, pulse, 0, 3, 1'b0);
    idle(GAP_MIN);
    count = '{PAIRS_MAX, PAIRS_MAX};
    expect_corr_sat(count);

    // held at 0xFFFF, then both read back to back with an event in each read's cycle
    fill_corr_sat(pulse);
    count = '{'hFFFF, 'hFFFF};
    accesses = '{'{R_CORR_SAT0, 1'b0, 2}, '{R_CORR_SAT1, 1'b0, 1}};
    pulse_accesses(pulse, PATTERN_FILL, 16, accesses, count);
    expect_corr_sat(count);

    // at exactly 0xFFFF, a read clears one counter, and the other is held and cleared by a write
    fill_corr_sat(pulse);
    expect_register(R_CORR_SAT1, 'hFFFF);
    send_pulse(PATTERN_FILL, pulse++, 16);
    idle(GAP_MIN);
    write_register(R_CORR_SAT0, 0);
    count = '{0, 16};
    expect_corr_sat(count);
    send_pulse(PATTERN_FILL, pulse++, 5);
    idle(GAP_MIN);
    count = '{5, 5};
    expect_corr_sat(count);

    // back to 0 across a reset
    send_pulse(PATTERN_FILL, pulse++, 5);
    idle(GAP_MIN);
    apply_reset(2);
    outstanding.delete();
    wait_ready();
    expect_corr_sat(count);
    read_registers_all();
  endtask

  // RUN
  initial begin
    cycle = 0;
    cycle_limit = 400000;
    failures = 0;
    checking = 0;
    ready_expected = 0;
    ph_count = 0;
    latency_min = 1000;
    latency_max = -1;
    ph_was = 0;
    response_word = 0;
    response_value = 0;
    response_last_edge = 0;
    response_done = 0;

    // rst_n falls after time 0, so that a four-state simulator sees the edge,
    // and before the first rising edge, which would meet unknown state
    rst_n = 1'b1;
    dc_valid = 1'b0;
    dc_sop = 1'b0;
    dc_cfg = 1'b0;
    dc_data = '0;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    model = new();
    rng = new(seed);
    #(period_ns * 0.1);
    rst_n = 1'b0;
    next_cycle();

    case (test_name)
      "workload": test_workload();
      "config": test_config();
      "errors": test_errors();
      "degenerate": test_degenerate();
      "kvalues": test_kvalues();
      "short": test_short();
      "reset": test_reset();
      "corrsat": test_corrsat();
      "corrsat_full": test_corrsat_full();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    idle(LATENCY + 2);

    // verdict
    if (model.results.size() != 0) fail("results still expected at the end");
    if (model.responses.size() != 0 || model.queue.size() != 0) fail("packets still unanswered at the end");
    if (latency_max < 0) fail("no pulse reached the phase output");
    else $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != latency_max) fail($sformatf("latency varied from %0d to %0d", latency_min, latency_max));
    $display("NOTE %0d cycles, %0d pairs accepted, %0d pulses, saturated bins %0d in lane 0 and %0d in lane 1", cycle,
             model.accepted_pairs, model.accepted_pulses, model.saturated_bins[0], model.saturated_bins[1]);
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", failures);
      $error("bench failed");
    end
    $finish;
  end

endmodule
