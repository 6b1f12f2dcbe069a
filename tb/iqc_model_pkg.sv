// Bit-accurate reference model of Albacore-IQC as seen at its ports.
package iqc_model_pkg;

  // SIZES AND TIMING
  localparam int PAIRS_MAX   = 1024;
  localparam int DEPTH       = 512;
  localparam int LATENCY     = 15;    // sampling edges from dc_sop to ph_valid
  localparam int WRITE_BACK  = 14;    // record write and capture, edges after E0
  localparam int CORR_EVENT  = 6;     // correction-saturation count, edges after E0
  localparam int ERROR_EVENT = 1;     // error count, edges after the word's sampling edge
  localparam int GAP_MIN     = 64;
  localparam int QUEUE_DEPTH = 4;
  localparam int INIT_CYCLES = 512;

  // The first two edges after rst_n rises only load the synchronizer, so words
  // sampled there are lost without being counted.
  localparam int SYNC_STAGES = 2;

  // A register access that runs at once acts in the cycle that ends two edges
  // after the port samples its word, while the model executes it at that sample
  // edge. Every counter event is entered that much earlier, so that the model's
  // edge numbers of events and accesses compare directly.
  localparam int EXECUTE_DELAY = 2;

  // 48 residues and a capture every 24 pairs if RF_ENTRIES is below 64.
  localparam int RESIDUES = 24;

  // Completion of a captured bin is only bounded from above (49 cycles plus the
  // write-back wait), so fit counters are checked against a window.
  localparam int FIT_BUSY = 54;

  // dc_ready rises at the 516th edge after rst_n rises, so the converter first
  // samples it high at the 517th.
  localparam int READY_EDGE = SYNC_STAGES + INIT_CYCLES + 2;

  // MACRO ROLES
  localparam int COEF   = 0;
  localparam int REC_LO = 1;
  localparam int REC_HI = 2;

  localparam bit [63:0] COEF_IDENTITY = 64'h0000_8000_0000_0000;

  // REGISTER INDICES
  localparam int R_CONTROL          = 'h00;
  localparam int R_K                = 'h01;
  localparam int R_FLOOR            = 'h02;
  localparam int R_STATUS           = 'h03;
  localparam int R_FIT_DONE         = 'h08;
  localparam int R_FIT_FLOOR_I      = 'h09;
  localparam int R_FIT_FLOOR_RES    = 'h0A;
  localparam int R_FIT_SAT_GAIN     = 'h0B;
  localparam int R_FIT_SAT_SKEW     = 'h0C;
  localparam int R_CORR_SAT0        = 'h0D;
  localparam int R_CORR_SAT1        = 'h0E;
  localparam int R_ERR_EARLY        = 'h10;
  localparam int R_ERR_CFG_IN_PULSE = 'h11;
  localparam int R_ERR_SHORT_GAP    = 'h12;
  localparam int R_ERR_LONG         = 'h13;
  localparam int R_ERR_NO_SOP       = 'h14;
  localparam int R_ERR_OVERFLOW     = 'h15;
  localparam int R_ERR_PACKET       = 'h16;

  // COUNTER SLOTS
  localparam int FIT_DONE      = 0;
  localparam int FIT_FLOOR_I   = 1;
  localparam int FIT_FLOOR_RES = 2;
  localparam int FIT_SAT_GAIN  = 3;
  localparam int FIT_SAT_SKEW  = 4;

  localparam int ERR_EARLY        = 0;
  localparam int ERR_CFG_IN_PULSE = 1;
  localparam int ERR_SHORT_GAP    = 2;
  localparam int ERR_LONG         = 3;
  localparam int ERR_NO_SOP       = 4;
  localparam int ERR_OVERFLOW     = 5;
  localparam int ERR_PACKET       = 6;

  // OPCODES
  localparam int OP_REG_WRITE = 1;
  localparam int OP_REG_READ  = 2;
  localparam int OP_MEM_WRITE = 3;
  localparam int OP_MEM_READ  = 4;

  // CONSTANT TABLES
  localparam int ATAN [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                               652, 326, 163, 81, 41, 20, 10, 5};

  localparam int RSQ [48] = '{
    1057347856, 1026693558,  998559613,  972618566,  948599586,  926276469,
     905458609,  885984104,  867714429,  850530263,  834328203,  819018128,
     804521086,  790767575,  777696137,  765252196,  753387102,  742057327,
     731223792,  720851298,  710908045,  701365222,  692196655,  683378504,
     674889000,  666708225,  658817909,  651201261,  643842818,  636728315,
     629844563,  623179354,  616721362,  610460069,  604385689,  598489102,
     592761802,  587195840,  581783781,  576518662,  571393950,  566403514,
     561541591,  556802759,  552181909,  547674226,  543275165,  538980433};

  localparam int RCP [64] = '{
    1065418244, 1049152317, 1033375590, 1018066322, 1003204040,  988769449,
     974744351,  961111563,  947854852,  934958867,  922409084,  910191745,
     898293814,  886702926,  875407347,  864395934,  853658096,  843183764,
     832963354,  822987745,  813248245,  803736570,  794444818,  785365448,
     776491263,  767815383,  759331235,  751032533,  742913262,  734967666,
     727190230,  719575673,  712118930,  704815146,  697659662,  690648007,
     683775888,  677039180,  670433919,  663956297,  657602648,  651369448,
     645253303,  639250946,  633359233,  627575130,  621895717,  616318177,
     610839793,  605457945,  600170102,  594973825,  589866753,  584846611,
     579911196,  575058383,  570286114,  565592401,  560975320,  556433010,
     551963669,  547565552,  543236970,  538976288};

  localparam int AMP_SCALE = 39797;

  // WORD FUNCTIONS
  function automatic int sat12(longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  function automatic int field_signed(bit [63:0] word, int low, int width);
    bit [63:0] bits;
    bits = (word >> low) & ((64'd1 << width) - 1);
    if (bits[width - 1]) bits = bits | ~((64'd1 << width) - 1);
    return int'(bits);
  endfunction

  function automatic int field_unsigned(bit [63:0] word, int low, int width);
    return int'((word >> low) & ((64'd1 << width) - 1));
  endfunction

  function automatic bit [63:0] pack_coef(int offset_i, int offset_q, int skew, int gain);
    bit [11:0] f0;
    bit [11:0] f1;
    bit [11:0] f2;
    bit [11:0] f3;
    f0 = offset_i[11:0];
    f1 = offset_q[11:0];
    f2 = skew[11:0];
    f3 = gain[11:0];
    return {16'b0, f3, f2, f1, f0};
  endfunction

  // LANE ARITHMETIC
  typedef struct {
    int corrected_i;
    int corrected_q;
    int phase;      // 12 bits, one turn is 4,096
    int amplitude;  // 12 bits
  } cordic_t;

  function automatic void correct(bit [63:0] coef, int i, int q, output int corrected_i, output int corrected_q,
                                  output bit saturated);
    int offset_i;
    int offset_q;
    int skew;
    int gain;
    longint i1;
    longint q1;
    longint sum_q;
    offset_i = field_signed(coef, 0, 12);
    offset_q = field_signed(coef, 12, 12);
    skew = field_signed(coef, 24, 12);
    gain = field_unsigned(coef, 36, 12);
    i1 = i - offset_i;
    q1 = q - offset_q;
    sum_q = (gain * q1 + skew * i1 + 1024) >>> 11;
    corrected_i = sat12(i1);
    corrected_q = sat12(sum_q);
    saturated = corrected_i != i1 || corrected_q != sum_q;
  endfunction

  function automatic cordic_t cordic(int corrected_i, int corrected_q);
    cordic_t result;
    int x;
    int y;
    int z;
    int x_next;
    longint product;
    result.corrected_i = corrected_i;
    result.corrected_q = corrected_q;

    // fold into the right half plane
    if (corrected_i < 0) begin
      x = -corrected_i;
      y = -corrected_q;
      z = 1 << 19;
    end else begin
      x = corrected_i;
      y = corrected_q;
      z = 0;
    end
    x = x << 4;
    y = y << 4;

    // vectoring iterations
    for (int step = 0; step < 16; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y = y - (x >>> step);
        z = z + ATAN[step];
      end else begin
        x_next = x - (y >>> step);
        y = y + (x >>> step);
        z = z - ATAN[step];
      end
      x = x_next;
      if (x >= (1 << 17) || x < -(1 << 17) || y >= (1 << 17) || y < -(1 << 17))
        $display("MODEL NOTE cordic word beyond 18 bits at step %0d", step);
    end

    result.phase = ((z + 128) & 32'h000F_FFFF) >> 8;
    product = (longint'(x) * AMP_SCALE + (64'sd1 << 19)) >>> 20;
    result.amplitude = (product > 4095) ? 4095 : int'(product);
    return result;
  endfunction

  function automatic int unwrap(int phase, int previous);
    int difference;
    difference = (phase - (previous & 'hFFF)) & 'hFFF;
    if (difference >= 2048) difference = difference - 4096;
    return (previous + difference) & 'hFFFF;
  endfunction

  // One pass of a bin through its lane: the records are rewritten in place.
  function automatic void lane_pass(bit [63:0] coef, ref bit [63:0] rec_lo, ref bit [63:0] rec_hi,
                                    input int i, input int q, input int k,
                                    output int phase, output int amplitude, output bit saturated);
    int corrected_i;
    int corrected_q;
    cordic_t angle;
    int mean_i;
    int mean_q;
    int pow_iq;
    int pow_ii;
    int pow_qq;
    int previous;
    bit [19:0] mean_i_bits;
    bit [19:0] mean_q_bits;
    bit [23:0] pow_iq_bits;
    bit [22:0] pow_ii_bits;
    bit [22:0] pow_qq_bits;
    bit [15:0] phase_bits;

    correct(coef, i, q, corrected_i, corrected_q, saturated);
    angle = cordic(corrected_i, corrected_q);

    // moment update on the raw sample
    mean_i = field_signed(rec_lo, 0, 20);
    mean_q = field_signed(rec_lo, 20, 20);
    pow_iq = field_signed(rec_lo, 40, 24);
    pow_ii = field_unsigned(rec_hi, 0, 23);
    pow_qq = field_unsigned(rec_hi, 23, 23);
    previous = field_unsigned(rec_hi, 46, 16);
    mean_i = mean_i + (((i <<< 8) - mean_i) >>> k);
    mean_q = mean_q + (((q <<< 8) - mean_q) >>> k);
    pow_ii = pow_ii + ((i * i - pow_ii) >>> k);
    pow_qq = pow_qq + ((q * q - pow_qq) >>> k);
    pow_iq = pow_iq + ((i * q - pow_iq) >>> k);

    phase = unwrap(angle.phase, previous);
    amplitude = angle.amplitude;

    mean_i_bits = mean_i[19:0];
    mean_q_bits = mean_q[19:0];
    pow_iq_bits = pow_iq[23:0];
    pow_ii_bits = pow_ii[22:0];
    pow_qq_bits = pow_qq[22:0];
    phase_bits = phase[15:0];
    rec_lo = {pow_iq_bits, mean_q_bits, mean_i_bits};
    rec_hi = {2'b00, phase_bits, pow_qq_bits, pow_ii_bits};
  endfunction

  // FIT ARITHMETIC
  typedef struct {
    bit        guard_i;
    bit        guard_residual;
    bit        sat_gain;
    bit        sat_skew;
    bit [63:0] coef;
    int        gain;
    int        skew;
    int        offset_i;
    int        offset_q;
  } fit_t;

  function automatic int mul(int a, int b, int s);
    longint product;
    product = longint'(a) * longint'(b);
    return int'(product >>> s);
  endfunction

  function automatic int bitlen(int x);
    bit [31:0] bits;
    bits = x;
    for (int position = 31; position >= 0; position--)
      if (bits[position]) return position + 1;
    return 0;
  endfunction

  function automatic int shift(int x, int s);
    if (s >= 0) return x >>> s;
    return x <<< (-s);
  endfunction

  function automatic fit_t fit(int mean_i, int mean_q, int pow_ii, int pow_qq, int pow_iq, int k, int floor_value);
    fit_t result;
    int bias;
    int mi, mq, pii, pqq, piq;
    int vi, vq, cv, abs_vq;
    int length, sh, a, c, d, big_d;
    int f;
    longint rhs;
    int t, n, r, u, v, w;
    int g, gain;
    int na, x, y, e;
    int h, z, skew;

    result = '{default: 0};

    // load with bias
    bias = 1 << (k - 1);
    mi = mean_i + bias;
    mq = mean_q + bias;
    pii = (pow_ii + bias) <<< 8;
    pqq = (pow_qq + bias) <<< 8;
    piq = (pow_iq + bias) <<< 8;

    // second moments about the mean
    vi = pii - mul(mi, mi, 8);
    vq = pqq - mul(mq, mq, 8);
    cv = piq - mul(mi, mq, 8);

    // offsets
    result.offset_i = sat12((mi + 128) >>> 8);
    result.offset_q = sat12((mq + 128) >>> 8);

    // first floor
    if (vi < (floor_value <<< 8)) begin
      result.guard_i = 1;
      return result;
    end

    // normalization
    abs_vq = (vq < 0) ? -vq : vq;
    length = bitlen(vi | abs_vq);
    sh = length - 15;
    a = shift(vi, sh);
    c = shift(vq, sh);
    d = shift(cv, sh);

    // determinant and residual floor
    big_d = mul(a, c, 0) - mul(d, d, 0);
    f = mul(floor_value, a, 0);
    if (sh >= 8) rhs = f >>> (sh - 8);
    else begin
      rhs = longint'(f) <<< (8 - sh);
      if (rhs > 64'sh7FFF_FFFF) rhs = 64'sh7FFF_FFFF;
    end
    if (longint'(big_d) < rhs || big_d < 1 || a == 0) begin
      result.guard_residual = 1;
      return result;
    end

    // reciprocal square root of the determinant
    t = (30 - bitlen(big_d)) >>> 1;
    n = shift(big_d, -2 * t);
    r = RSQ[((n >> 24) & 'h3F) - 16];
    for (int step = 0; step < 2; step++) begin
      u = mul(r, r, 30);
      v = mul(n, u, 30);
      w = (3 <<< 28) - v;
      r = mul(r, w, 29);
    end

    // gain
    g = mul(a, r, 15);
    gain = (g + (1 <<< (17 - t))) >>> (18 - t);
    if (gain > 4095) begin
      gain = 4095;
      result.sat_gain = 1;
    end

    // reciprocal of a
    na = 15 - bitlen(a);
    x = a <<< na;
    y = RCP[(x >> 8) & 'h3F];
    for (int step = 0; step < 2; step++) begin
      e = (1 <<< 30) - mul(x, y, 15);
      y = mul(y, e, 29);
    end

    // skew from the gain as written
    h = mul(d, y, 14);
    z = mul(h, gain, 15);
    skew = ((1 <<< (14 - na)) - z) >>> (15 - na);
    if (skew > 2047) begin
      skew = 2047;
      result.sat_skew = 1;
    end else if (skew < -2048) begin
      skew = -2048;
      result.sat_skew = 1;
    end

    result.gain = gain;
    result.skew = skew;
    result.coef = pack_coef(result.offset_i, result.offset_q, skew, gain);
    return result;
  endfunction

  function automatic fit_t fit_record(bit [63:0] rec_lo, bit [63:0] rec_hi, int k, int floor_value);
    return fit(field_signed(rec_lo, 0, 20), field_signed(rec_lo, 20, 20), field_unsigned(rec_hi, 0, 23),
               field_unsigned(rec_hi, 23, 23), field_signed(rec_lo, 40, 24), k, floor_value);
  endfunction

  // STIMULUS RANDOM NUMBERS
  // A generator of its own keeps every run the same whatever seeds the simulator's.
  class iqc_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit [63:0] word64();
      bit [31:0] upper;
      upper = next();
      return {upper, next()};
    endfunction
  endclass

  // PACKETS AND RESPONSES
  typedef struct {
    int        opcode;
    int        index;
    bit [31:0] data;
    int        lane;
    int        bank;
    int        role;
    int        address;
    bit [63:0] memory_data;
    bit        executed;
    longint    arrival;
  } packet_t;

  typedef struct {
    bit        memory;
    int        words;
    int        index;
    bit [63:0] data;       // memory word, or the register value at execution
    bit [31:0] high;       // counters: the most that may have been counted then
    bit [31:0] dont_care;  // register bits whose value the model cannot fix
    longint    executed;
  } response_t;

  typedef struct {
    longint    cycle;
    bit [15:0] phase0;
    bit [15:0] phase1;
    bit [11:0] amp0;
    bit [11:0] amp1;
  } result_t;

  typedef struct {
    longint    cycle;
    int        lane;
    int        bank;
    int        address;
    int        k;
    bit [63:0] rec_lo;
    bit [63:0] rec_hi;
  } capture_t;

  typedef struct {
    longint cycle;
    bit     sure;
    bit [4:0] events;
  } completion_t;

  typedef struct {
    longint   cycle;
    bit [1:0] lanes;
  } saturation_t;

  typedef struct {
    longint cycle;
    int     slot;
  } error_event_t;

  // BLOCK MODEL
  typedef enum int {IDLE, OPEN, LONG_TAIL, SHORT_TAIL} framing_t;

  class iqc_model;
    // memories, by lane, bank and role
    bit [63:0] memory [2][2][3][DEPTH];

    // registers and counters
    bit        fit_enable;
    int        k_register;
    int        floor_register;
    int        fit_count [5];
    int        fit_maybe [5];
    int        error_count [7];
    int        corr_sat_count [2];

    // reset and initialization
    bit        in_reset;
    int        since_release;
    bit        ready_seen;
    longint    release_edge;
    longint    ready_edge;
    longint    current_edge;

    // link framing
    framing_t  framing;
    bit        previous_sample;
    bit        have_accepted;
    longint    last_accepted;
    int        pair;
    int        pulse_k;
    longint    pulse_number;
    int        pulse_residue;
    bit        write_pending;
    bit [47:0] first_word;

    // pipeline and fit engine
    result_t     results [$];
    capture_t    captures [$];
    completion_t completions [$];
    saturation_t saturations [$];
    error_event_t error_events [$];

    // configuration
    packet_t   queue [$];
    response_t responses [$];
    longint    head_free;    // first edge at which the next packet may execute

    // statistics for the bench
    longint    accepted_pairs;
    longint    accepted_pulses;
    longint    last_sop_edge;
    longint    fit_captures;
    longint    coef_writes;
    longint    saturated_bins [2];

    function new();
      in_reset = 1;
      since_release = 0;
      accepted_pairs = 0;
      accepted_pulses = 0;
      fit_captures = 0;
      coef_writes = 0;
      saturated_bins = '{0, 0};
      last_sop_edge = -1;
      ready_edge = -1;
      release_edge = -1;
      current_edge = -1;
      clear_state();
    endfunction

    // RESET
    function void clear_state();
      for (int lane = 0; lane < 2; lane++)
        for (int bank = 0; bank < 2; bank++)
          for (int address = 0; address < DEPTH; address++) begin
            memory[lane][bank][COEF][address] = COEF_IDENTITY;
            memory[lane][bank][REC_LO][address] = 0;
            memory[lane][bank][REC_HI][address] = 0;
          end
      fit_enable = 0;
      k_register = 4;
      floor_register = 64;
      foreach (fit_count[slot]) fit_count[slot] = 0;
      foreach (fit_maybe[slot]) fit_maybe[slot] = 0;
      foreach (error_count[slot]) error_count[slot] = 0;
      corr_sat_count = '{0, 0};
      framing = IDLE;
      previous_sample = 0;
      have_accepted = 0;
      last_accepted = 0;
      pair = 0;
      pulse_k = 4;
      pulse_number = 0;
      pulse_residue = 0;
      write_pending = 0;
      first_word = 0;
      results.delete();
      captures.delete();
      completions.delete();
      saturations.delete();
      error_events.delete();
      queue.delete();
      responses.delete();
      head_free = 0;
      ready_seen = 0;
    endfunction

    // COUNTERS
    function void count_error(int slot);
      error_events.push_back('{current_edge + ERROR_EVENT - EXECUTE_DELAY, slot});
    endfunction

    function int saturate16(int value);
      return (value > 'hFFFF) ? 'hFFFF : value;
    endfunction

    // An event counts at the end of its cycle: an access in that cycle does not
    // see it, and a clearing write in that cycle wins. Each clock edge enters
    // events only up to EXECUTE_DELAY edges back, because a packet that waited
    // behind a read is executed that late (see response_finished).
    function void count_events(longint cycle);
      while (saturations.size() > 0 && saturations[0].cycle < cycle) begin
        for (int lane = 0; lane < 2; lane++)
          if (saturations[0].lanes[lane] && corr_sat_count[lane] < 'hFFFF) corr_sat_count[lane]++;
        void'(saturations.pop_front());
      end
      while (error_events.size() > 0 && error_events[0].cycle < cycle) begin
        if (error_count[error_events[0].slot] < 'hFFFF) error_count[error_events[0].slot]++;
        void'(error_events.pop_front());
      end
    endfunction

    // completions that may have been counted by now
    function int fit_possible(int slot);
      int total;
      total = fit_count[slot] + fit_maybe[slot];
      foreach (completions[entry])
        if (completions[entry].events[slot]) total++;
      return saturate16(total);
    endfunction

    function int fit_certain(int slot);
      return saturate16(fit_count[slot]);
    endfunction

    function void mature_completions(longint cycle);
      while (completions.size() > 0 && completions[0].cycle + FIT_BUSY <= cycle) begin
        for (int slot = 0; slot < 5; slot++)
          if (completions[0].events[slot]) begin
            if (completions[0].sure) fit_count[slot]++;
            else fit_maybe[slot]++;
          end
        void'(completions.pop_front());
      end
    endfunction

    // REGISTER VIEW
    // Value at edge when: low takes uncertain completions as not yet done, high as done.
    function void register_value(int index, longint when, output bit [31:0] low, output bit [31:0] high,
                                 output bit [31:0] dont_care);
      low = 0;
      high = 0;
      dont_care = 0;
      count_events(when);
      case (index)
        R_CONTROL: low = {31'b0, fit_enable};
        R_K: low = k_register;
        R_FLOOR: low = floor_register;
        R_STATUS: begin
          low = 32'h1 | (completions.size() == 0 ? 32'h2 : 32'h0);
          if (completions.size() != 0) dont_care = 32'h2;
        end
        R_FIT_DONE, R_FIT_FLOOR_I, R_FIT_FLOOR_RES, R_FIT_SAT_GAIN, R_FIT_SAT_SKEW: begin
          low = fit_certain(index - R_FIT_DONE);
          high = fit_possible(index - R_FIT_DONE);
          return;
        end
        R_CORR_SAT0, R_CORR_SAT1: low = corr_sat_count[index - R_CORR_SAT0];
        R_ERR_EARLY, R_ERR_CFG_IN_PULSE, R_ERR_SHORT_GAP, R_ERR_LONG, R_ERR_NO_SOP, R_ERR_OVERFLOW, R_ERR_PACKET:
          low = error_count[index - R_ERR_EARLY];
        default: low = 0;
      endcase
      high = low;
    endfunction

    // FIT_DONE to FIT_SAT_SKEW are read against a window, because a bin's completion is bounded only from
    // above, FIT_BUSY edges after its capture. The window holds the bins captured in the last FIT_BUSY edges
    // (at most five at one capture every 12 cycles) and any that were in flight at the counter's last
    // clearing write. Every other register is exact.
    function bit is_window(int index);
      return index >= R_FIT_DONE && index <= R_FIT_SAT_SKEW;
    endfunction

    function bit is_read_clear(int index);
      return index == R_CORR_SAT0 || index == R_CORR_SAT1;
    endfunction

    function void write_register(int index, bit [31:0] data, longint when);
      int value;
      count_events(when);
      case (index)
        R_CONTROL: fit_enable = data[0];
        R_K: begin
          value = data[3:0];
          if (value < 2) value = 2;
          if (value > 8) value = 8;
          k_register = value;
        end
        R_FLOOR: floor_register = (data[15:0] == 0) ? 1 : int'(data[15:0]);
        R_FIT_DONE, R_FIT_FLOOR_I, R_FIT_FLOOR_RES, R_FIT_SAT_GAIN, R_FIT_SAT_SKEW: begin
          fit_count[index - R_FIT_DONE] = 0;
          fit_maybe[index - R_FIT_DONE] = 0;
          foreach (completions[entry])
            if (completions[entry].events[index - R_FIT_DONE]) completions[entry].sure = 0;
        end
        R_CORR_SAT0, R_CORR_SAT1: begin
          corr_sat_count[index - R_CORR_SAT0] = 0;
          foreach (saturations[entry])
            if (saturations[entry].cycle == when) saturations[entry].lanes[index - R_CORR_SAT0] = 0;
        end
        R_ERR_EARLY, R_ERR_CFG_IN_PULSE, R_ERR_SHORT_GAP, R_ERR_LONG, R_ERR_NO_SOP, R_ERR_OVERFLOW, R_ERR_PACKET: begin
          error_count[index - R_ERR_EARLY] = 0;
          for (int entry = error_events.size() - 1; entry >= 0; entry--)
            if (error_events[entry].cycle == when && error_events[entry].slot == index - R_ERR_EARLY)
              error_events.delete(entry);
        end
        default: ;
      endcase
    endfunction

    // MEMORY MAP
    // bin b: lane b mod 2, bank (b >> 1) mod 2, address b >> 2
    static function int bin_lane(int bin);
      return bin & 1;
    endfunction

    static function int bin_bank(int bin);
      return (bin >> 1) & 1;
    endfunction

    static function int bin_address(int bin);
      return bin >> 2;
    endfunction

    static function int macro_code(int lane, int bank, int role);
      return (lane << 3) | (bank << 2) | role;
    endfunction

    function bit [63:0] peek(int bin, int role);
      return memory[bin_lane(bin)][bin_bank(bin)][role][bin_address(bin)];
    endfunction

    // LANES
    function void accept_pair(longint cycle, bit [47:0] data);
      result_t result;
      int bank;
      int address;
      int phase;
      int amplitude;
      int i;
      int q;
      bit [63:0] rec_lo;
      bit [63:0] rec_hi;
      bit        saturated;
      saturation_t saturation;

      bank = pair & 1;
      address = pair >> 1;
      result.cycle = cycle + LATENCY;
      saturation = '{cycle + CORR_EVENT - EXECUTE_DELAY, 2'b00};
      for (int lane = 0; lane < 2; lane++) begin
        i = field_signed({16'b0, data}, 24 * lane, 12);
        q = field_signed({16'b0, data}, 24 * lane + 12, 12);
        rec_lo = memory[lane][bank][REC_LO][address];
        rec_hi = memory[lane][bank][REC_HI][address];
        lane_pass(memory[lane][bank][COEF][address], rec_lo, rec_hi, i, q, pulse_k, phase, amplitude, saturated);
        saturation.lanes[lane] = saturated;
        if (saturated) saturated_bins[lane]++;
        memory[lane][bank][REC_LO][address] = rec_lo;
        memory[lane][bank][REC_HI][address] = rec_hi;
        if (lane == 0) begin
          result.phase0 = phase[15:0];
          result.amp0 = amplitude[11:0];
        end else begin
          result.phase1 = phase[15:0];
          result.amp1 = amplitude[11:0];
        end

        // capture by pulse residue
        if (lane == pulse_residue % 2 && pair % (RESIDUES / 2) == pulse_residue / 2)
          captures.push_back('{cycle + WRITE_BACK, lane, bank, address, pulse_k, rec_lo, rec_hi});
      end
      results.push_back(result);
      if (saturation.lanes != 0) saturations.push_back(saturation);
      accepted_pairs++;
      last_accepted = cycle;
      have_accepted = 1;
      pair++;
    endfunction

    // FIT ENGINE
    function void run_captures(longint cycle);
      fit_t outcome;
      completion_t done;
      while (captures.size() > 0 && captures[0].cycle <= cycle) begin
        if (fit_enable) begin
          outcome = fit_record(captures[0].rec_lo, captures[0].rec_hi, captures[0].k, floor_register);
          done.cycle = cycle;
          done.sure = 1;
          done.events = {outcome.sat_skew, outcome.sat_gain, outcome.guard_residual, outcome.guard_i, 1'b1};
          completions.push_back(done);
          fit_captures++;
          if (!outcome.guard_i && !outcome.guard_residual) begin
            memory[captures[0].lane][captures[0].bank][COEF][captures[0].address] = outcome.coef;
            coef_writes++;
          end
        end
        void'(captures.pop_front());
      end
    endfunction

    // LINK
    function void close_pulse();
      framing = IDLE;
    endfunction

    // A pulse being dropped as short or long keeps its reason up to the next
    // cycle without a sample, even across a dc_sop.
    function void take_sample(longint cycle, bit sop, bit [47:0] data);
      if (framing == SHORT_TAIL) begin
        count_error(ERR_SHORT_GAP);
        return;
      end
      if (framing == LONG_TAIL) begin
        count_error(ERR_LONG);
        return;
      end
      if (sop) begin
        if (have_accepted && cycle - last_accepted <= GAP_MIN) begin
          count_error(ERR_SHORT_GAP);
          framing = SHORT_TAIL;
          return;
        end
        framing = OPEN;
        pair = 0;
        pulse_k = k_register;
        pulse_residue = int'(pulse_number % RESIDUES);
        pulse_number++;
        accepted_pulses++;
        last_sop_edge = cycle;
        accept_pair(cycle, data);
        if (pair == PAIRS_MAX) framing = LONG_TAIL;
        return;
      end
      case (framing)
        OPEN: begin
          accept_pair(cycle, data);
          if (pair == PAIRS_MAX) framing = LONG_TAIL;
        end
        default: count_error(ERR_NO_SOP);
      endcase
    endfunction

    function void enqueue(packet_t packet);
      if (queue.size() >= QUEUE_DEPTH) begin
        count_error(ERR_OVERFLOW);
        return;
      end
      queue.push_back(packet);
    endfunction

    function void take_config(longint cycle, bit [47:0] word);
      packet_t packet;
      packet = '{default: 0};
      packet.arrival = cycle;
      if (write_pending) begin
        write_pending = 0;
        packet.opcode = OP_MEM_WRITE;
        packet.lane = first_word[43];
        packet.bank = first_word[42];
        packet.role = first_word[41:40];
        packet.address = first_word[24:16];
        packet.memory_data = {first_word[15:0], word};
        if (packet.role == 3) count_error(ERR_PACKET);
        else enqueue(packet);
        return;
      end
      packet.opcode = word[47:44];
      case (packet.opcode)
        OP_REG_WRITE, OP_REG_READ: begin
          packet.index = word[39:32];
          packet.data = word[31:0];
          enqueue(packet);
        end
        OP_MEM_WRITE: begin
          write_pending = 1;
          first_word = word;
        end
        OP_MEM_READ: begin
          packet.lane = word[43];
          packet.bank = word[42];
          packet.role = word[41:40];
          packet.address = word[24:16];
          if (packet.role == 3) count_error(ERR_PACKET);
          else enqueue(packet);
        end
        default: count_error(ERR_PACKET);
      endcase
    endfunction

    // CONFIGURATION QUEUE
    // The lanes hold no pair from the cycle after the last write-back, which ends
    // at edge E15. The fit engine's busy time is not modelled.
    function bit memories_free(longint cycle);
      return framing != OPEN && (!have_accepted || cycle + EXECUTE_DELAY >= last_accepted + WRITE_BACK + 1);
    endfunction

    // A register access executes at its arrival edge or, when it waited, at the edge at which the head
    // became free. A memory access executes at the edge of the call once the lanes are free. The model does
    // not follow the fit engine's busy time, so with the engine on the design may run it later.
    function void run_queue(longint cycle);
      response_t response;
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] dont_care;
      longint    when;
      while (queue.size() > 0 && !queue[0].executed) begin
        when = (queue[0].arrival > head_free) ? queue[0].arrival : head_free;
        if (when > cycle) return;
        if (queue[0].opcode == OP_MEM_WRITE || queue[0].opcode == OP_MEM_READ) begin
          if (!memories_free(cycle)) return;
          when = cycle;
        end
        response = '{default: 0};
        response.executed = when;
        case (queue[0].opcode)
          OP_REG_WRITE: begin
            write_register(queue[0].index, queue[0].data, when);
            void'(queue.pop_front());
            head_free = when + 1;
          end
          OP_MEM_WRITE: begin
            memory[queue[0].lane][queue[0].bank][queue[0].role][queue[0].address] = queue[0].memory_data;
            void'(queue.pop_front());
            head_free = when + 1;
          end
          OP_REG_READ: begin
            response.words = 2;
            response.index = queue[0].index;
            register_value(queue[0].index, when, low, high, dont_care);

            // An event in the read's own cycle is still queued, so it falls into the new count.
            if (is_read_clear(queue[0].index)) corr_sat_count[queue[0].index - R_CORR_SAT0] = 0;
            response.data = {32'b0, low};
            response.high = high;
            response.dont_care = dont_care;
            responses.push_back(response);
            queue[0].executed = 1;
          end
          default: begin
            response.memory = 1;
            response.words = 4;
            response.data = memory[queue[0].lane][queue[0].bank][queue[0].role][queue[0].address];
            responses.push_back(response);
            queue[0].executed = 1;
          end
        endcase
      end
    endfunction

    // Called by the bench after the edge at which the converter samples the last
    // word of the oldest response, since queue occupancy is taken at the start of
    // a cycle. The next packet executes in the cycle that ends at that edge, which
    // is EXECUTE_DELAY edges earlier in the model's numbering.
    function void response_finished();
      if (queue.size() > 0 && queue[0].executed) begin
        void'(queue.pop_front());
        head_free = current_edge - EXECUTE_DELAY;
      end
    endfunction

    // CLOCK EDGE
    // One call per rising edge of clk, with the inputs that the block samples there
    // and the dc_ready level that the converter saw in the cycle before it.
    function void clock_edge(longint cycle, bit rst_n, bit valid, bit sop, bit cfg, bit [47:0] data, bit ready);
      bit sample;
      bit config_word;

      current_edge = cycle;
      if (!rst_n) begin
        clear_state();
        in_reset = 1;
        since_release = 0;
        return;
      end
      if (in_reset) begin
        since_release++;
        if (since_release == 1) release_edge = cycle;
        if (since_release <= SYNC_STAGES) return;
        in_reset = 0;
      end
      if (ready && !ready_seen) begin
        ready_seen = 1;
        ready_edge = cycle;
      end

      run_captures(cycle);
      mature_completions(cycle);
      count_events(cycle - EXECUTE_DELAY);

      sample = valid && !cfg;
      config_word = valid && cfg;
      if (valid && !ready) begin
        count_error(ERR_EARLY);
        previous_sample = sample;
        run_queue(cycle);
        return;
      end

      // a memory write whose second word is missing
      if (write_pending && !config_word) begin
        write_pending = 0;
        count_error(ERR_PACKET);
      end

      if (sample) take_sample(cycle, sop, data);
      else begin
        close_pulse();
        if (config_word) begin
          if (previous_sample) count_error(ERR_CFG_IN_PULSE);
          else take_config(cycle, data);
        end
      end
      previous_sample = sample;
      run_queue(cycle);
    endfunction

    // expected ph_ outputs at this edge, if any
    function bit result_at(longint cycle, output result_t result);
      while (results.size() > 0 && results[0].cycle < cycle) void'(results.pop_front());
      if (results.size() > 0 && results[0].cycle == cycle) begin
        result = results.pop_front();
        return 1;
      end
      result = '{default: 0};
      return 0;
    endfunction

    function bit busy();
      return results.size() > 0 || captures.size() > 0 || saturations.size() > 0 || error_events.size() > 0 ||
             queue.size() > 0 || responses.size() > 0;
    endfunction
  endclass

endpackage
