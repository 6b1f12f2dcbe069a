diff --git a/design.json b/design.json
index 11c9014..f7a6b84 100644
--- a/design.json
+++ b/design.json
@@ -44,7 +44,7 @@
     ],
     "inc": [],
     "data": [],
-    "seconds": 3,
+    "seconds": 4,
     "plusargs": [
       "+test=workload",
       "+test=config",
@@ -54,7 +54,9 @@
       "+test=short +seed=1",
       "+test=short +seed=2",
       "+test=reset +seed=1",
-      "+test=reset +seed=2"
+      "+test=reset +seed=2",
+      "+test=corrsat",
+      "+test=corrsat_full"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/albacore_iqc.sv b/rtl/albacore_iqc.sv
index 77c1840..0ac3cc7 100644
--- a/rtl/albacore_iqc.sv
+++ b/rtl/albacore_iqc.sv
@@ -64,6 +64,7 @@ module albacore_iqc #(
   logic              fit_idle;
 
   logic [1:0]        lane_busy;
+  logic [1:0]        corr_sat;
   logic [1:0]        out_valid;
   logic [1:0][15:0]  out_phase;
   logic [1:0][11:0]  out_amp;
@@ -141,6 +142,7 @@ module albacore_iqc #(
       .cfg_wdata  (cfg_wdata),
       .cfg_rdata  (cfg_rdata[lane]),
       .busy       (lane_busy[lane]),
+      .corr_sat   (corr_sat[lane]),
       .out_valid  (out_valid[lane]),
       .out_phase  (out_phase[lane]),
       .out_amp    (out_amp[lane]),
@@ -185,6 +187,7 @@ module albacore_iqc #(
     .cfg_word     (cfg_word),
     .link_errors  (link_errors),
     .fit_events   (fit_events),
+    .corr_sat     (corr_sat),
     .fit_idle     (fit_idle),
     .init_done    (init_done),
     .mem_free     (mem_free),
diff --git a/rtl/iqc_config.sv b/rtl/iqc_config.sv
index 9f1ec0e..69312ee 100644
--- a/rtl/iqc_config.sv
+++ b/rtl/iqc_config.sv
@@ -6,6 +6,7 @@ module iqc_config (
   input  logic [47:0]     cfg_word,
   input  logic [4:0]      link_errors,
   input  logic [4:0]      fit_events,
+  input  logic [1:0]      corr_sat,
   input  logic            fit_idle,
   input  logic            init_done,
   input  logic            mem_free,
@@ -26,7 +27,7 @@ module iqc_config (
 );
 
   localparam int DEPTH    = 4;
-  localparam int COUNTERS = 12;
+  localparam int COUNTERS = 14;
 
   typedef enum logic [1:0] {
     REG_WRITE,
@@ -42,8 +43,11 @@ module iqc_config (
     RESPOND     // remaining response words
   } step_t;
 
-  // Counter order: FIT_DONE to FIT_SAT_SKEW, ERR_EARLY to ERR_NO_SOP, ERR_OVERFLOW, ERR_PACKET
+  // Counter order: FIT_DONE to FIT_SAT_SKEW, ERR_EARLY to ERR_NO_SOP, ERR_OVERFLOW, ERR_PACKET, CORR_SAT0,
+  // CORR_SAT1. The correction counters came after release 1.0 and take the last places, so that every counter
+  // of that release keeps its register names.
   localparam logic [COUNTERS-1:0][7:0] COUNTER_INDEX = {
+    8'h0E, 8'h0D,
     8'h16, 8'h15, 8'h14, 8'h13, 8'h12, 8'h11, 8'h10,
     8'h0C, 8'h0B, 8'h0A, 8'h09, 8'h08
   };
@@ -286,7 +290,7 @@ module iqc_config (
   end
 
   // EVENT COUNTERS
-  assign counter_event = {packet_error, overflow, link_errors, fit_events};
+  assign counter_event = {corr_sat, packet_error, overflow, link_errors, fit_events};
 
   for (genvar j = 0; j < COUNTERS; j++) begin : g_counter
     assign counter_clear[j] = reg_write & (head_target == COUNTER_INDEX[j]);
diff --git a/rtl/iqc_lane.sv b/rtl/iqc_lane.sv
index a255bb1..de01cb0 100644
--- a/rtl/iqc_lane.sv
+++ b/rtl/iqc_lane.sv
@@ -27,6 +27,7 @@ module iqc_lane #(
   input  logic [63:0]  cfg_wdata,
   output logic [63:0]  cfg_rdata,
   output logic         busy,
+  output logic         corr_sat,    // a bin left E5 with its corrected I or Q saturated
   output logic         out_valid,
   output logic [15:0]  out_phase,
   output logic [11:0]  out_amp,
@@ -53,6 +54,7 @@ module iqc_lane #(
   logic [47:0]        coef;
   logic signed [11:0] i_corr;
   logic signed [11:0] q_corr;
+  logic               saturated;
   logic [11:0]        phase;
   logic [11:0]        amplitude;
   logic [63:0]        rec_lo_next;
@@ -125,10 +127,14 @@ module iqc_lane #(
     .i_raw  (i_raw[3]),
     .q_raw  (q_raw[3]),
     .coef   (coef),
-    .i_corr (i_corr),
-    .q_corr (q_corr)
+    .i_corr    (i_corr),
+    .q_corr    (q_corr),
+    .saturated (saturated)
   );
 
+  // CORRECTION SATURATION EVENT (E5), counted in CORR_SAT0 or CORR_SAT1
+  assign corr_sat = valid[5] & saturated;
+
   // CORDIC (E6 TO E13)
   iqc_cordic u_cordic (
     .clk       (pipe_clk),
diff --git a/rtl/iqc_lane_correct.sv b/rtl/iqc_lane_correct.sv
index 256a5dd..f4fcf49 100644
--- a/rtl/iqc_lane_correct.sv
+++ b/rtl/iqc_lane_correct.sv
@@ -5,7 +5,8 @@ module iqc_lane_correct (
   input  logic signed [11:0] q_raw,
   input  logic [47:0]        coef,
   output logic signed [11:0] i_corr,    // E5
-  output logic signed [11:0] q_corr
+  output logic signed [11:0] q_corr,
+  output logic               saturated  // E5: i_corr or q_corr was clipped
 );
 
   localparam logic signed [25:0] ROUND_HALF = 26'sd1024;
@@ -21,6 +22,10 @@ module iqc_lane_correct (
   logic signed [23:0] skew_product;
   logic signed [14:0] q_scaled;
 
+  function automatic logic clips(input logic signed [14:0] value);
+    return (value > 15'sd2047) || (value < -15'sd2048);
+  endfunction
+
   function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
     if (value > 15'sd2047) begin
       return 12'sd2047;
@@ -53,6 +58,7 @@ module iqc_lane_correct (
   always_ff @(posedge clk) begin
     i_corr <= saturate(15'(i_held));
     q_corr <= saturate(q_scaled);
+    saturated <= clips(15'(i_held)) | clips(q_scaled);
   end
 
 endmodule
diff --git a/tb/iqc_model_pkg.sv b/tb/iqc_model_pkg.sv
index 7a1d26f..b8abf5d 100644
--- a/tb/iqc_model_pkg.sv
+++ b/tb/iqc_model_pkg.sv
@@ -6,6 +6,7 @@ package iqc_model_pkg;
   localparam int DEPTH       = 512;
   localparam int LATENCY     = 15;    // sampling edges from dc_sop to ph_valid
   localparam int WRITE_BACK  = 14;    // record write and capture, edges after E0
+  localparam int CORR_EVENT  = 6;     // correction-saturation count, edges after E0
   localparam int GAP_MIN     = 64;
   localparam int QUEUE_DEPTH = 4;
   localparam int INIT_CYCLES = 512;
@@ -14,6 +15,13 @@ package iqc_model_pkg;
   // sampled there are lost without being counted.
   localparam int SYNC_STAGES = 2;
 
+  // A register access that runs at once acts in the cycle that ends two edges
+  // after the port samples its word, while the model executes it at that sample
+  // edge. The interface specification leaves this delay open, so the value is
+  // the one seen at the ports, and saturation events are entered that much
+  // earlier.
+  localparam int EXECUTE_DELAY = 2;
+
   // 48 residues and a capture every 24 pairs if RF_ENTRIES is below 64.
   localparam int RESIDUES = 24;
 
@@ -42,6 +50,8 @@ package iqc_model_pkg;
   localparam int R_FIT_FLOOR_RES    = 'h0A;
   localparam int R_FIT_SAT_GAIN     = 'h0B;
   localparam int R_FIT_SAT_SKEW     = 'h0C;
+  localparam int R_CORR_SAT0        = 'h0D;
+  localparam int R_CORR_SAT1        = 'h0E;
   localparam int R_ERR_EARLY        = 'h10;
   localparam int R_ERR_CFG_IN_PULSE = 'h11;
   localparam int R_ERR_SHORT_GAP    = 'h12;
@@ -138,21 +148,25 @@ package iqc_model_pkg;
     int amplitude;  // 12 bits
   } cordic_t;
 
-  function automatic void correct(bit [63:0] coef, int i, int q, output int corrected_i, output int corrected_q);
+  function automatic void correct(bit [63:0] coef, int i, int q, output int corrected_i, output int corrected_q,
+                                  output bit saturated);
     int offset_i;
     int offset_q;
     int skew;
     int gain;
     longint i1;
     longint q1;
+    longint sum_q;
     offset_i = field_signed(coef, 0, 12);
     offset_q = field_signed(coef, 12, 12);
     skew = field_signed(coef, 24, 12);
     gain = field_unsigned(coef, 36, 12);
     i1 = i - offset_i;
     q1 = q - offset_q;
+    sum_q = (gain * q1 + skew * i1 + 1024) >>> 11;
     corrected_i = sat12(i1);
-    corrected_q = sat12((gain * q1 + skew * i1 + 1024) >>> 11);
+    corrected_q = sat12(sum_q);
+    saturated = corrected_i != i1 || corrected_q != sum_q;
   endfunction
 
   function automatic cordic_t cordic(int corrected_i, int corrected_q);
@@ -210,7 +224,7 @@ package iqc_model_pkg;
   // One pass of a bin through its lane: the records are rewritten in place.
   function automatic void lane_pass(bit [63:0] coef, ref bit [63:0] rec_lo, ref bit [63:0] rec_hi,
                                     input int i, input int q, input int k,
-                                    output int phase, output int amplitude);
+                                    output int phase, output int amplitude, output bit saturated);
     int corrected_i;
     int corrected_q;
     cordic_t angle;
@@ -227,7 +241,7 @@ package iqc_model_pkg;
     bit [22:0] pow_qq_bits;
     bit [15:0] phase_bits;
 
-    correct(coef, i, q, corrected_i, corrected_q);
+    correct(coef, i, q, corrected_i, corrected_q, saturated);
     angle = cordic(corrected_i, corrected_q);
 
     // moment update on the raw sample
@@ -478,6 +492,11 @@ package iqc_model_pkg;
     bit [4:0] events;
   } completion_t;
 
+  typedef struct {
+    longint   cycle;
+    bit [1:0] lanes;
+  } saturation_t;
+
   // BLOCK MODEL
   typedef enum int {IDLE, OPEN, LONG_TAIL, SHORT_TAIL} framing_t;
 
@@ -492,6 +511,7 @@ package iqc_model_pkg;
     int        fit_count [5];
     int        fit_maybe [5];
     int        error_count [7];
+    int        corr_sat_count [2];
 
     // reset and initialization
     bit        in_reset;
@@ -499,6 +519,7 @@ package iqc_model_pkg;
     bit        ready_seen;
     longint    release_edge;
     longint    ready_edge;
+    longint    current_edge;
 
     // link framing
     framing_t  framing;
@@ -516,6 +537,7 @@ package iqc_model_pkg;
     result_t     results [$];
     capture_t    captures [$];
     completion_t completions [$];
+    saturation_t saturations [$];
 
     // configuration
     packet_t   queue [$];
@@ -527,6 +549,7 @@ package iqc_model_pkg;
     longint    last_sop_edge;
     longint    fit_captures;
     longint    coef_writes;
+    longint    saturated_bins [2];
 
     function new();
       in_reset = 1;
@@ -535,9 +558,11 @@ package iqc_model_pkg;
       accepted_pulses = 0;
       fit_captures = 0;
       coef_writes = 0;
+      saturated_bins = '{0, 0};
       last_sop_edge = -1;
       ready_edge = -1;
       release_edge = -1;
+      current_edge = -1;
       clear_state();
     endfunction
 
@@ -556,6 +581,7 @@ package iqc_model_pkg;
       foreach (fit_count[slot]) fit_count[slot] = 0;
       foreach (fit_maybe[slot]) fit_maybe[slot] = 0;
       foreach (error_count[slot]) error_count[slot] = 0;
+      corr_sat_count = '{0, 0};
       framing = IDLE;
       previous_sample = 0;
       have_accepted = 0;
@@ -569,6 +595,7 @@ package iqc_model_pkg;
       results.delete();
       captures.delete();
       completions.delete();
+      saturations.delete();
       queue.delete();
       responses.delete();
       ready_seen = 0;
@@ -583,6 +610,16 @@ package iqc_model_pkg;
       return (value > 'hFFFF) ? 'hFFFF : value;
     endfunction
 
+    // An event counts at the end of its cycle: a read in that cycle does not see
+    // it, and a clearing write in that cycle wins.
+    function void count_saturations(longint cycle);
+      while (saturations.size() > 0 && saturations[0].cycle < cycle) begin
+        for (int lane = 0; lane < 2; lane++)
+          if (saturations[0].lanes[lane] && corr_sat_count[lane] < 'hFFFF) corr_sat_count[lane]++;
+        void'(saturations.pop_front());
+      end
+    endfunction
+
     // completions that may have been counted by now
     function int fit_possible(int slot);
       int total;
@@ -626,6 +663,7 @@ package iqc_model_pkg;
           high = fit_possible(index - R_FIT_DONE);
           return;
         end
+        R_CORR_SAT0, R_CORR_SAT1: low = corr_sat_count[index - R_CORR_SAT0];
         R_ERR_EARLY, R_ERR_CFG_IN_PULSE, R_ERR_SHORT_GAP, R_ERR_LONG, R_ERR_NO_SOP, R_ERR_OVERFLOW, R_ERR_PACKET:
           low = error_count[index - R_ERR_EARLY];
         default: low = 0;
@@ -633,6 +671,8 @@ package iqc_model_pkg;
       high = low;
     endfunction
 
+    // Counters read against a window. CORR_SAT0 and CORR_SAT1 move at fixed edges, so they are left out and
+    // compared exactly.
     function bit is_counter(int index);
       return (index >= R_FIT_DONE && index <= R_FIT_SAT_SKEW) || (index >= R_ERR_EARLY && index <= R_ERR_PACKET);
     endfunction
@@ -654,6 +694,11 @@ package iqc_model_pkg;
           foreach (completions[entry])
             if (completions[entry].events[index - R_FIT_DONE]) completions[entry].sure = 0;
         end
+        R_CORR_SAT0, R_CORR_SAT1: begin
+          corr_sat_count[index - R_CORR_SAT0] = 0;
+          foreach (saturations[entry])
+            if (saturations[entry].cycle == current_edge) saturations[entry].lanes[index - R_CORR_SAT0] = 0;
+        end
         R_ERR_EARLY, R_ERR_CFG_IN_PULSE, R_ERR_SHORT_GAP, R_ERR_LONG, R_ERR_NO_SOP, R_ERR_OVERFLOW, R_ERR_PACKET:
           error_count[index - R_ERR_EARLY] = 0;
         default: ;
@@ -693,16 +738,21 @@ package iqc_model_pkg;
       int q;
       bit [63:0] rec_lo;
       bit [63:0] rec_hi;
+      bit        saturated;
+      saturation_t saturation;
 
       bank = pair & 1;
       address = pair >> 1;
       result.cycle = cycle + LATENCY;
+      saturation = '{cycle + CORR_EVENT - EXECUTE_DELAY, 2'b00};
       for (int lane = 0; lane < 2; lane++) begin
         i = field_signed({16'b0, data}, 24 * lane, 12);
         q = field_signed({16'b0, data}, 24 * lane + 12, 12);
         rec_lo = memory[lane][bank][REC_LO][address];
         rec_hi = memory[lane][bank][REC_HI][address];
-        lane_pass(memory[lane][bank][COEF][address], rec_lo, rec_hi, i, q, pulse_k, phase, amplitude);
+        lane_pass(memory[lane][bank][COEF][address], rec_lo, rec_hi, i, q, pulse_k, phase, amplitude, saturated);
+        saturation.lanes[lane] = saturated;
+        if (saturated) saturated_bins[lane]++;
         memory[lane][bank][REC_LO][address] = rec_lo;
         memory[lane][bank][REC_HI][address] = rec_hi;
         if (lane == 0) begin
@@ -718,6 +768,7 @@ package iqc_model_pkg;
           captures.push_back('{cycle + WRITE_BACK, lane, bank, address, pulse_k, rec_lo, rec_hi});
       end
       results.push_back(result);
+      if (saturation.lanes != 0) saturations.push_back(saturation);
       accepted_pairs++;
       last_accepted = cycle;
       have_accepted = 1;
@@ -892,6 +943,7 @@ package iqc_model_pkg;
       bit sample;
       bit config_word;
 
+      current_edge = cycle;
       if (!rst_n) begin
         clear_state();
         in_reset = 1;
@@ -911,6 +963,7 @@ package iqc_model_pkg;
 
       run_captures(cycle);
       mature_completions(cycle);
+      count_saturations(cycle);
 
       sample = valid && !cfg;
       config_word = valid && cfg;
@@ -951,7 +1004,8 @@ package iqc_model_pkg;
     endfunction
 
     function bit busy();
-      return results.size() > 0 || captures.size() > 0 || queue.size() > 0 || responses.size() > 0;
+      return results.size() > 0 || captures.size() > 0 || saturations.size() > 0 || queue.size() > 0 ||
+             responses.size() > 0;
     endfunction
   endclass
 
diff --git a/tb/iqc_tb.sv b/tb/iqc_tb.sv
index b682ce9..638f193 100644
--- a/tb/iqc_tb.sv
+++ b/tb/iqc_tb.sv
@@ -482,11 +482,96 @@ module iqc_tb;
     return whole;
   endfunction
 
+  // CORRECTION CASES
+  // Coefficients and a sample for each way in which sat12 may clamp, with the
+  // outcome worked out by hand: I or Q over either end, both, and the values
+  // right at the ends, where the +1024 of the rounding decides.
+  typedef struct {
+    int offset_i;
+    int offset_q;
+    int skew;
+    int gain;
+    int i;
+    int q;
+    bit saturated;
+  } clamp_case_t;
+
+  clamp_case_t clamp_cases [$];
+
+  localparam int CASE_NEITHER       = 0;
+  localparam int CASE_BOTH_POSITIVE = 7;
+
+  function automatic void make_clamp_cases();
+    clamp_cases = '{
+      '{0, 0, 0, 2048, 1000, -1000, 1'b0},        // neither
+      '{-100, 0, 0, 2048, 2000, 300, 1'b1},       // I over 2047
+      '{100, 0, 0, 2048, -2000, -300, 1'b1},      // I under -2048
+      '{0, 0, 0, 4095, 100, 1500, 1'b1},          // Q over by the gain
+      '{0, 0, 0, 4095, -100, -1500, 1'b1},        // Q under by the gain
+      '{0, 0, -2048, 2048, 1500, -1000, 1'b1},    // Q under by the skew
+      '{0, 0, 2047, 2048, 1500, 1000, 1'b1},      // Q over by the skew
+      '{-200, -200, 0, 2048, 2000, 2000, 1'b1},   // both over
+      '{200, 200, 0, 2048, -2000, -2000, 1'b1},   // both under
+      '{-300, 300, 0, 2048, 1900, -1900, 1'b1},   // I over, Q under
+      '{0, 0, 0, 2048, 2047, 5, 1'b0},            // I at 2047
+      '{-1, 0, 0, 2048, 2047, 5, 1'b1},           // I at 2048
+      '{1, 0, 0, 2048, -2047, -5, 1'b0},          // I at -2048
+      '{1, 0, 0, 2048, -2048, -5, 1'b1},          // I at -2049
+      '{0, 0, 0, 4095, 7, 1024, 1'b1},            // Q rounded up to 2048
+      '{0, 0, 0, 4094, 7, 1024, 1'b0},            // Q rounded to 2047
+      '{0, 0, 0, 2048, -7, -2048, 1'b0},          // Q at -2048
+      '{0, 1, 0, 2048, -7, -2048, 1'b1},          // Q at -2049
+      '{0, -1, 0, 2048, 7, 2047, 1'b1}            // Q at 2048 by the offset
+    };
+  endfunction
+
+  // Lane 0 runs through the cases upwards and lane 1 downwards, one address each
+  // and so in both banks. The address after the last case saturates lane 0 only.
+  function automatic int clamp_case(int lane, int address);
+    if (address < clamp_cases.size()) return (lane == 0) ? address : clamp_cases.size() - 1 - address;
+    if (address == clamp_cases.size()) return (lane == 0) ? CASE_BOTH_POSITIVE : CASE_NEITHER;
+    return -1;
+  endfunction
+
+  function automatic bit [63:0] clamp_coef(int entry);
+    if (entry < 0) return COEF_IDENTITY;
+    return pack_coef(clamp_cases[entry].offset_i, clamp_cases[entry].offset_q, clamp_cases[entry].skew,
+                     clamp_cases[entry].gain);
+  endfunction
+
+  // saturated bins of a lane among pairs first to last of a case pulse
+  function automatic int clamp_count(int lane, int first, int last);
+    int total;
+    int entry;
+    total = 0;
+    for (int pair = first; pair <= last; pair++) begin
+      entry = clamp_case(lane, pair >> 1);
+      if (entry >= 0 && clamp_cases[entry].saturated) total++;
+    end
+    return total;
+  endfunction
+
+  // Every bin of the fill run saturates, in one of four ways that change from
+  // bin to bin and between the lanes: I over, I under, Q over and Q under.
+  function automatic int fill_kind(int lane, int bank, int address);
+    return (address + bank + 2 * lane) % 4;
+  endfunction
+
+  function automatic bit [63:0] fill_coef(int lane, int bank, int address);
+    case (fill_kind(lane, bank, address))
+      0: return pack_coef(-1024, 0, 0, 2048);
+      1: return pack_coef(1024, 0, 0, 2048);
+      default: return pack_coef(0, 0, 0, 4095);
+    endcase
+  endfunction
+
   localparam int PATTERN_WORKLOAD   = 0;
   localparam int PATTERN_RANDOM     = 1;
   localparam int PATTERN_DEGENERATE = 2;
   localparam int PATTERN_TONE       = 3;
   localparam int PATTERN_EXTREME    = 4;
+  localparam int PATTERN_CLAMP      = 5;
+  localparam int PATTERN_FILL       = 6;
 
   function automatic real tone_rate(int bin);
     real golden;
@@ -499,6 +584,7 @@ module iqc_tb;
     real noise_i;
     real noise_q;
     int  sign;
+    int  entry;
     case (pattern)
       PATTERN_WORKLOAD: begin
         angle = 6.2831853 * bin_rate[bin] * real'(pulse) + bin_start[bin];
@@ -546,6 +632,26 @@ module iqc_tb;
         i = (rng.range(0, 3) == 0) ? -2048 : rng.range(-2048, 2047);
         q = (rng.range(0, 3) == 0) ? 2047 : rng.range(-2048, 2047);
       end
+      PATTERN_CLAMP: begin
+        entry = clamp_case(bin & 1, bin >> 2);
+        if (entry < 0) begin
+          i = rng.range(-2048, 2047);
+          q = rng.range(-2048, 2047);
+        end else begin
+          i = clamp_cases[entry].i;
+          q = clamp_cases[entry].q;
+        end
+      end
+      PATTERN_FILL: begin
+        i = rng.range(-2048, 2047);
+        q = rng.range(-2048, 2047);
+        case (fill_kind(bin & 1, (bin >> 1) & 1, bin >> 2))
+          0: i = rng.range(1024, 2047);
+          1: i = rng.range(-2048, -1025);
+          2: q = rng.range(1024, 2047);
+          default: q = rng.range(-2048, -1025);
+        endcase
+      end
       default: begin
         i = rng.range(-2048, 2047);
         q = rng.range(-2048, 2047);
@@ -577,8 +683,9 @@ module iqc_tb;
   // The monitor compares every response with the model; these only issue the reads.
   task automatic read_registers_all();
     int indices [$] = '{R_CONTROL, R_K, R_FLOOR, R_STATUS, 'h04, 'h07, R_FIT_DONE, R_FIT_FLOOR_I, R_FIT_FLOOR_RES,
-                       R_FIT_SAT_GAIN, R_FIT_SAT_SKEW, 'h0D, R_ERR_EARLY, R_ERR_CFG_IN_PULSE, R_ERR_SHORT_GAP,
-                       R_ERR_LONG, R_ERR_NO_SOP, R_ERR_OVERFLOW, R_ERR_PACKET, 'h17, 'h80, 'hFF};
+                       R_FIT_SAT_GAIN, R_FIT_SAT_SKEW, R_CORR_SAT0, R_CORR_SAT1, 'h0F, R_ERR_EARLY,
+                       R_ERR_CFG_IN_PULSE, R_ERR_SHORT_GAP, R_ERR_LONG, R_ERR_NO_SOP, R_ERR_OVERFLOW, R_ERR_PACKET,
+                       'h17, 'h80, 'hFF};
     foreach (indices[entry]) read_register(indices[entry]);
     settle();
   endtask
@@ -959,7 +1066,7 @@ module iqc_tb;
       write_register(index, 32'hFFFF_FFFF);
       read_register(index);
     end
-    for (int index = R_FIT_DONE; index <= R_FIT_SAT_SKEW; index++) begin
+    for (int index = R_FIT_DONE; index <= R_CORR_SAT1; index++) begin
       write_register(index, 0);
       read_register(index);
     end
@@ -1039,6 +1146,7 @@ module iqc_tb;
     int        k_values [$];
     bit [63:0] low;
     bit [63:0] high;
+    bit        saturated;
 
     // k changes between pulses and applies at the next dc_sop
     start_up();
@@ -1064,7 +1172,7 @@ module iqc_tb;
       high = 0;
       for (int count = 0; count < history; count++) begin
         bin_sample(PATTERN_TONE, count, bin, i, q);
-        lane_pass(COEF_IDENTITY, low, high, i, q, 8, phase, amplitude);
+        lane_pass(COEF_IDENTITY, low, high, i, q, 8, phase, amplitude, saturated);
       end
       rec_lo[bin] = low;
       rec_hi[bin] = high;
@@ -1229,6 +1337,185 @@ module iqc_tb;
     idle(GAP_MIN + 20);
   endtask
 
+  // Writes coefficient words three at a time, each three confirmed by a read.
+  task automatic load_coef(int lane, int bank, int address, bit [63:0] word);
+    write_memory(lane, bank, COEF, address, word);
+    if (outstanding.size() >= QUEUE_DEPTH - 1 && !(1'b1 inside {outstanding})) read_register(R_STATUS);
+  endtask
+
+  task automatic expect_corr_sat(int count [2]);
+    expect_register(R_CORR_SAT0, count[0]);
+    expect_register(R_CORR_SAT1, count[1]);
+  endtask
+
+  typedef struct {
+    int lane;
+    int pairs;
+    int delay;   // edges from the last pair to the clearing write
+  } clear_t;
+
+  task automatic test_corrsat();
+    int     pulse;
+    int     pairs;
+    int     count [2];
+    int     corrected_i;
+    int     corrected_q;
+    bit     saturated;
+    int     first;
+    clear_t clears [$];
+
+    // the hand outcomes against the model's correction
+    make_clamp_cases();
+    foreach (clamp_cases[entry]) begin
+      correct(clamp_coef(entry), clamp_cases[entry].i, clamp_cases[entry].q, corrected_i, corrected_q, saturated);
+      if (saturated != clamp_cases[entry].saturated)
+        fail($sformatf("correction case %0d: the model gives saturated %b", entry, saturated));
+    end
+
+    start_up();
+    count = '{0, 0};
+    expect_corr_sat(count);
+    pulse = 0;
+    pairs = 2 * clamp_cases.size() + 2;
+
+    // identity coefficients never clamp
+    send_pulse(PATTERN_CLAMP, pulse++, pairs);
+    idle(GAP_MIN);
+    expect_corr_sat(count);
+
+    // case coefficients in both lanes and both banks
+    for (int address = 0; address <= clamp_cases.size(); address++)
+      for (int lane = 0; lane < 2; lane++)
+        for (int bank = 0; bank < 2; bank++)
+          load_coef(lane, bank, address, clamp_coef(clamp_case(lane, address)));
+    settle();
+    idle(GAP_MIN);
+
+    // two case pulses, the second read right after its last pair while events are still due
+    send_pulse(PATTERN_CLAMP, pulse++, pairs);
+    idle(GAP_MIN);
+    for (int lane = 0; lane < 2; lane++) count[lane] += clamp_count(lane, 0, pairs - 1);
+    expect_corr_sat(count);
+    send_pulse(PATTERN_CLAMP, pulse++, pairs);
+    idle(1);
+    read_register(R_CORR_SAT0);
+    read_register(R_CORR_SAT1);
+    idle(GAP_MIN);
+    for (int lane = 0; lane < 2; lane++) count[lane] += clamp_count(lane, 0, pairs - 1);
+    expect_corr_sat(count);
+
+    // writes to the neighbours clear nothing
+    write_register(R_FIT_SAT_SKEW, 32'hFFFF_FFFF);
+    write_register('h0F, 32'hFFFF_FFFF);
+    write_register(R_ERR_EARLY, 32'hFFFF_FFFF);
+    expect_corr_sat(count);
+
+    // A clearing write in the cycle of a bin's event wins, and the bin one
+    // cycle later counts. The write is the only packet, so it executes as it
+    // arrives, delay edges after the last pair. Each lost bin and the one after
+    // it are saturated.
+    clears = '{'{0, 8, 2}, '{1, 4, 3}, '{1, 12, 2}, '{0, 8, 4}};
+    foreach (clears[entry]) begin
+      send_pulse(PATTERN_CLAMP, pulse++, clears[entry].pairs);
+      idle(clears[entry].delay - 1);
+      write_register(R_CORR_SAT0 + clears[entry].lane, 32'hFFFF_FFFF);
+      idle(GAP_MIN);
+      first = clears[entry].pairs + clears[entry].delay + EXECUTE_DELAY - CORR_EVENT;
+      if ((first < clears[entry].pairs && clamp_count(clears[entry].lane, first - 1, first) != 2) ||
+          clamp_count(clears[entry].lane, first - 1, first - 1) != 1)
+        fail($sformatf("clear case %0d meets no saturated bin", entry));
+      count[clears[entry].lane] = clamp_count(clears[entry].lane, first, clears[entry].pairs - 1);
+      count[1 - clears[entry].lane] += clamp_count(1 - clears[entry].lane, 0, clears[entry].pairs - 1);
+      expect_corr_sat(count);
+    end
+
+    // samples dropped past pair 1,023, without dc_sop or after a short gap never count
+    send_pairs(PATTERN_CLAMP, pulse++, 0, PAIRS_MAX + 4, 1'b1);
+    idle(GAP_MIN);
+    send_pairs(PATTERN_CLAMP, pulse, 0, 6, 1'b0);
+    idle(GAP_MIN);
+    send_pulse(PATTERN_CLAMP, pulse++, 20);
+    idle(GAP_MIN - 1);
+    send_pulse(PATTERN_CLAMP, pulse++, pairs);
+    idle(GAP_MIN);
+    for (int lane = 0; lane < 2; lane++) count[lane] += clamp_count(lane, 0, PAIRS_MAX - 1) + clamp_count(lane, 0, 19);
+    expect_corr_sat(count);
+    expect_register(R_ERR_LONG, 4);
+    expect_register(R_ERR_NO_SOP, 6);
+    expect_register(R_ERR_SHORT_GAP, pairs);
+
+    // a reset in mid-pulse with events due, after which the coefficients are the identity again
+    fork
+      begin
+        repeat (pairs / 2) next_cycle();
+        reset_low(2);
+      end
+    join_none
+    send_pulse(PATTERN_CLAMP, pulse++, pairs);
+    outstanding.delete();
+    wait_ready();
+    count = '{0, 0};
+    expect_corr_sat(count);
+    send_pulse(PATTERN_CLAMP, pulse++, pairs);
+    idle(GAP_MIN);
+    expect_corr_sat(count);
+    read_registers_all();
+  endtask
+
+  // Fills both counters with the fewest cycles: full pulses at the minimum gap,
+  // every bin saturated, 65,535 bins in 64 pulses.
+  task automatic test_corrsat_full();
+    int pulse;
+    int count [2];
+
+    start_up();
+    for (int lane = 0; lane < 2; lane++)
+      for (int bank = 0; bank < 2; bank++)
+        for (int address = 0; address < DEPTH; address++)
+          load_coef(lane, bank, address, fill_coef(lane, bank, address));
+    settle();
+    $display("NOTE coefficients loaded at cycle %0d", cycle);
+    idle(GAP_MIN);
+    pulse = 0;
+
+    // the first pulse runs past pair 1,023 and samples without dc_sop follow it
+    send_pairs(PATTERN_FILL, pulse++, 0, PAIRS_MAX + 5, 1'b1);
+    idle(2);
+    send_pairs(PATTERN_FILL, pulse, 0, 3, 1'b0);
+    idle(GAP_MIN);
+    count = '{PAIRS_MAX, PAIRS_MAX};
+    expect_corr_sat(count);
+
+    for (int number = 1; number < 64; number++) begin
+      send_pulse(PATTERN_FILL, pulse++, (number == 63) ? PAIRS_MAX - 1 : PAIRS_MAX);
+      idle(GAP_MIN);
+      if (number % 16 == 0) begin
+        count = '{(number + 1) * PAIRS_MAX, (number + 1) * PAIRS_MAX};
+        expect_corr_sat(count);
+      end
+    end
+    count = '{'hFFFF, 'hFFFF};
+    expect_corr_sat(count);
+
+    // held at 0xFFFF, then cleared from there
+    send_pulse(PATTERN_FILL, pulse++, 16);
+    idle(GAP_MIN);
+    expect_corr_sat(count);
+    write_register(R_CORR_SAT0, 0);
+    send_pulse(PATTERN_FILL, pulse++, 5);
+    idle(GAP_MIN);
+    count = '{5, 'hFFFF};
+    expect_corr_sat(count);
+
+    // back to 0 across a reset
+    apply_reset(2);
+    outstanding.delete();
+    wait_ready();
+    count = '{0, 0};
+    expect_corr_sat(count);
+    read_registers_all();
+  endtask
+
   // RUN
   initial begin
     cycle = 0;
@@ -1269,6 +1556,8 @@ module iqc_tb;
       "kvalues": test_kvalues();
       "short": test_short();
       "reset": test_reset();
+      "corrsat": test_corrsat();
+      "corrsat_full": test_corrsat_full();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     idle(LATENCY + 2);
@@ -1279,7 +1568,8 @@ module iqc_tb;
     if (latency_max < 0) fail("no pulse reached the phase output");
     else $display("FIGURE latency_cycles %0d", latency_max);
     if (latency_min != latency_max) fail($sformatf("latency varied from %0d to %0d", latency_min, latency_max));
-    $display("NOTE %0d cycles, %0d pairs accepted, %0d pulses", cycle, model.accepted_pairs, model.accepted_pulses);
+    $display("NOTE %0d cycles, %0d pairs accepted, %0d pulses, saturated bins %0d in lane 0 and %0d in lane 1", cycle,
+             model.accepted_pairs, model.accepted_pulses, model.saturated_bins[0], model.saturated_bins[1]);
     if (failures == 0) $display("BENCH PASS");
     else begin
       $display("BENCH FAIL: %0d errors", failures);
