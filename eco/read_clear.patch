--- a/rtl/iqc_config.sv
+++ b/rtl/iqc_config.sv
@@ -52,6 +52,9 @@
     8'h0C, 8'h0B, 8'h0A, 8'h09, 8'h08
   };
 
+  // CORR_SAT0 and CORR_SAT1 also clear when a read of them executes
+  localparam logic [COUNTERS-1:0] CLEAR_ON_READ = {2'b11, 12'd0};
+
   logic        held;          // first word of a memory write waits for its second
   logic [3:0]  held_macro;
   logic [8:0]  held_addr;
@@ -97,6 +100,7 @@
   logic [15:0] counter [COUNTERS];
   logic [COUNTERS-1:0] counter_event;
   logic [COUNTERS-1:0] counter_clear;
+  logic [COUNTERS-1:0] counter_read_clear;
 
   // PACKET ASSEMBLY
   assign opcode = cfg_word[47:44];
@@ -293,13 +297,16 @@
   assign counter_event = {corr_sat, packet_error, overflow, link_errors, fit_events};
 
   for (genvar j = 0; j < COUNTERS; j++) begin : g_counter
-    assign counter_clear[j] = reg_write & (head_target == COUNTER_INDEX[j]);
+    assign counter_clear[j]      = reg_write & (head_target == COUNTER_INDEX[j]);
+    assign counter_read_clear[j] = reg_read & (head_target == COUNTER_INDEX[j]) & CLEAR_ON_READ[j];
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         counter[j] <= '0;
       end else if (counter_clear[j]) begin
         counter[j] <= '0;
+      end else if (counter_read_clear[j]) begin
+        counter[j] <= {15'd0, counter_event[j]};
       end else if (counter_event[j] & ~(&counter[j])) begin
         counter[j] <= counter[j] + 16'd1;
       end
--- a/tb/iqc_model_pkg.sv
+++ b/tb/iqc_model_pkg.sv
@@ -7,6 +7,7 @@
   localparam int LATENCY     = 15;    // sampling edges from dc_sop to ph_valid
   localparam int WRITE_BACK  = 14;    // record write and capture, edges after E0
   localparam int CORR_EVENT  = 6;     // correction-saturation count, edges after E0
+  localparam int ERROR_EVENT = 1;     // error count, edges after the word's sampling edge
   localparam int GAP_MIN     = 64;
   localparam int QUEUE_DEPTH = 4;
   localparam int INIT_CYCLES = 512;
@@ -17,9 +18,8 @@
 
   // A register access that runs at once acts in the cycle that ends two edges
   // after the port samples its word, while the model executes it at that sample
-  // edge. The interface specification leaves this delay open, so the value is
-  // the one seen at the ports, and saturation events are entered that much
-  // earlier.
+  // edge. Every counter event is entered that much earlier, so that the model's
+  // edge numbers of events and accesses compare directly.
   localparam int EXECUTE_DELAY = 2;
 
   // 48 residues and a capture every 24 pairs if RF_ENTRIES is below 64.
@@ -497,6 +497,11 @@
     bit [1:0] lanes;
   } saturation_t;
 
+  typedef struct {
+    longint cycle;
+    int     slot;
+  } error_event_t;
+
   // BLOCK MODEL
   typedef enum int {IDLE, OPEN, LONG_TAIL, SHORT_TAIL} framing_t;
 
@@ -538,10 +543,12 @@
     capture_t    captures [$];
     completion_t completions [$];
     saturation_t saturations [$];
+    error_event_t error_events [$];
 
     // configuration
     packet_t   queue [$];
     response_t responses [$];
+    longint    head_free;    // first edge at which the next packet may execute
 
     // statistics for the bench
     longint    accepted_pairs;
@@ -596,28 +603,36 @@
       captures.delete();
       completions.delete();
       saturations.delete();
+      error_events.delete();
       queue.delete();
       responses.delete();
+      head_free = 0;
       ready_seen = 0;
     endfunction
 
     // COUNTERS
     function void count_error(int slot);
-      if (error_count[slot] < 'hFFFF) error_count[slot]++;
+      error_events.push_back('{current_edge + ERROR_EVENT - EXECUTE_DELAY, slot});
     endfunction
 
     function int saturate16(int value);
       return (value > 'hFFFF) ? 'hFFFF : value;
     endfunction
 
-    // An event counts at the end of its cycle: a read in that cycle does not see
-    // it, and a clearing write in that cycle wins.
-    function void count_saturations(longint cycle);
+    // An event counts at the end of its cycle: an access in that cycle does not
+    // see it, and a clearing write in that cycle wins. Each clock edge enters
+    // events only up to EXECUTE_DELAY edges back, because a packet that waited
+    // behind a read is executed that late (see response_finished).
+    function void count_events(longint cycle);
       while (saturations.size() > 0 && saturations[0].cycle < cycle) begin
         for (int lane = 0; lane < 2; lane++)
           if (saturations[0].lanes[lane] && corr_sat_count[lane] < 'hFFFF) corr_sat_count[lane]++;
         void'(saturations.pop_front());
       end
+      while (error_events.size() > 0 && error_events[0].cycle < cycle) begin
+        if (error_count[error_events[0].slot] < 'hFFFF) error_count[error_events[0].slot]++;
+        void'(error_events.pop_front());
+      end
     endfunction
 
     // completions that may have been counted by now
@@ -645,11 +660,13 @@
     endfunction
 
     // REGISTER VIEW
-    // Value at this moment: low takes uncertain completions as not yet done, high as done.
-    function void register_value(int index, output bit [31:0] low, output bit [31:0] high, output bit [31:0] dont_care);
+    // Value at edge when: low takes uncertain completions as not yet done, high as done.
+    function void register_value(int index, longint when, output bit [31:0] low, output bit [31:0] high,
+                                 output bit [31:0] dont_care);
       low = 0;
       high = 0;
       dont_care = 0;
+      count_events(when);
       case (index)
         R_CONTROL: low = {31'b0, fit_enable};
         R_K: low = k_register;
@@ -671,14 +688,21 @@
       high = low;
     endfunction
 
-    // Counters read against a window. CORR_SAT0 and CORR_SAT1 move at fixed edges, so they are left out and
-    // compared exactly.
-    function bit is_counter(int index);
-      return (index >= R_FIT_DONE && index <= R_FIT_SAT_SKEW) || (index >= R_ERR_EARLY && index <= R_ERR_PACKET);
+    // FIT_DONE to FIT_SAT_SKEW are read against a window, because a bin's completion is bounded only from
+    // above, FIT_BUSY edges after its capture. The window holds the bins captured in the last FIT_BUSY edges
+    // (at most five at one capture every 12 cycles) and any that were in flight at the counter's last
+    // clearing write. Every other register is exact.
+    function bit is_window(int index);
+      return index >= R_FIT_DONE && index <= R_FIT_SAT_SKEW;
+    endfunction
+
+    function bit is_read_clear(int index);
+      return index == R_CORR_SAT0 || index == R_CORR_SAT1;
     endfunction
 
-    function void write_register(int index, bit [31:0] data);
+    function void write_register(int index, bit [31:0] data, longint when);
       int value;
+      count_events(when);
       case (index)
         R_CONTROL: fit_enable = data[0];
         R_K: begin
@@ -697,10 +721,14 @@
         R_CORR_SAT0, R_CORR_SAT1: begin
           corr_sat_count[index - R_CORR_SAT0] = 0;
           foreach (saturations[entry])
-            if (saturations[entry].cycle == current_edge) saturations[entry].lanes[index - R_CORR_SAT0] = 0;
+            if (saturations[entry].cycle == when) saturations[entry].lanes[index - R_CORR_SAT0] = 0;
         end
-        R_ERR_EARLY, R_ERR_CFG_IN_PULSE, R_ERR_SHORT_GAP, R_ERR_LONG, R_ERR_NO_SOP, R_ERR_OVERFLOW, R_ERR_PACKET:
+        R_ERR_EARLY, R_ERR_CFG_IN_PULSE, R_ERR_SHORT_GAP, R_ERR_LONG, R_ERR_NO_SOP, R_ERR_OVERFLOW, R_ERR_PACKET: begin
           error_count[index - R_ERR_EARLY] = 0;
+          for (int entry = error_events.size() - 1; entry >= 0; entry--)
+            if (error_events[entry].cycle == when && error_events[entry].slot == index - R_ERR_EARLY)
+              error_events.delete(entry);
+        end
         default: ;
       endcase
     endfunction
@@ -886,33 +914,48 @@
     endfunction
 
     // CONFIGURATION QUEUE
+    // The lanes hold no pair from the cycle after the last write-back, which ends
+    // at edge E15. The fit engine's busy time is not modelled.
     function bit memories_free(longint cycle);
-      return framing != OPEN && (!have_accepted || cycle >= last_accepted + WRITE_BACK);
+      return framing != OPEN && (!have_accepted || cycle + EXECUTE_DELAY >= last_accepted + WRITE_BACK + 1);
     endfunction
 
+    // A register access executes at its arrival edge or, when it waited, at the edge at which the head
+    // became free. A memory access executes at the edge of the call once the lanes are free. The model does
+    // not follow the fit engine's busy time, so with the engine on the design may run it later.
     function void run_queue(longint cycle);
       response_t response;
       bit [31:0] low;
       bit [31:0] high;
       bit [31:0] dont_care;
+      longint    when;
       while (queue.size() > 0 && !queue[0].executed) begin
-        if ((queue[0].opcode == OP_MEM_WRITE || queue[0].opcode == OP_MEM_READ) && !memories_free(cycle))
-          return;
+        when = (queue[0].arrival > head_free) ? queue[0].arrival : head_free;
+        if (when > cycle) return;
+        if (queue[0].opcode == OP_MEM_WRITE || queue[0].opcode == OP_MEM_READ) begin
+          if (!memories_free(cycle)) return;
+          when = cycle;
+        end
         response = '{default: 0};
-        response.executed = cycle;
+        response.executed = when;
         case (queue[0].opcode)
           OP_REG_WRITE: begin
-            write_register(queue[0].index, queue[0].data);
+            write_register(queue[0].index, queue[0].data, when);
             void'(queue.pop_front());
+            head_free = when + 1;
           end
           OP_MEM_WRITE: begin
             memory[queue[0].lane][queue[0].bank][queue[0].role][queue[0].address] = queue[0].memory_data;
             void'(queue.pop_front());
+            head_free = when + 1;
           end
           OP_REG_READ: begin
             response.words = 2;
             response.index = queue[0].index;
-            register_value(queue[0].index, low, high, dont_care);
+            register_value(queue[0].index, when, low, high, dont_care);
+
+            // An event in the read's own cycle is still queued, so it falls into the new count.
+            if (is_read_clear(queue[0].index)) corr_sat_count[queue[0].index - R_CORR_SAT0] = 0;
             response.data = {32'b0, low};
             response.high = high;
             response.dont_care = dont_care;
@@ -930,10 +973,15 @@
       end
     endfunction
 
-    // Called by the bench after the edge at which the last word of the oldest
-    // response was seen, since queue occupancy is taken at the start of a cycle.
+    // Called by the bench after the edge at which the converter samples the last
+    // word of the oldest response, since queue occupancy is taken at the start of
+    // a cycle. The next packet executes in the cycle that ends at that edge, which
+    // is EXECUTE_DELAY edges earlier in the model's numbering.
     function void response_finished();
-      if (queue.size() > 0 && queue[0].executed) void'(queue.pop_front());
+      if (queue.size() > 0 && queue[0].executed) begin
+        void'(queue.pop_front());
+        head_free = current_edge - EXECUTE_DELAY;
+      end
     endfunction
 
     // CLOCK EDGE
@@ -963,7 +1011,7 @@
 
       run_captures(cycle);
       mature_completions(cycle);
-      count_saturations(cycle);
+      count_events(cycle - EXECUTE_DELAY);
 
       sample = valid && !cfg;
       config_word = valid && cfg;
@@ -1004,8 +1052,8 @@
     endfunction
 
     function bit busy();
-      return results.size() > 0 || captures.size() > 0 || saturations.size() > 0 || queue.size() > 0 ||
-             responses.size() > 0;
+      return results.size() > 0 || captures.size() > 0 || saturations.size() > 0 || error_events.size() > 0 ||
+             queue.size() > 0 || responses.size() > 0;
     endfunction
   endclass
 
--- a/tb/iqc_tb.sv
+++ b/tb/iqc_tb.sv
@@ -148,9 +148,6 @@
   task automatic check_response();
     response_t expected;
     bit [15:0] word_expected;
-    bit [31:0] low;
-    bit [31:0] high;
-    bit [31:0] dont_care;
     bit [31:0] value;
     if (dc_rsp_valid === 1'bx || dc_rsp_valid === 1'bz) begin
       fail("dc_rsp_valid is unknown");
@@ -186,11 +183,10 @@
     // whole response
     if (!expected.memory) begin
       value = response_value[31:0];
-      if (model.is_counter(expected.index)) begin
-        model.register_value(expected.index, low, high, dont_care);
-        if (high < expected.high) high = expected.high;
-        if (value < expected.data[31:0] || value > high)
-          fail($sformatf("register %02h reads %0d, expected %0d to %0d", expected.index, value, expected.data[31:0], high));
+      if (model.is_window(expected.index)) begin
+        if (value < expected.data[31:0] || value > expected.high)
+          fail($sformatf("register %02h reads %0d, expected %0d to %0d", expected.index, value, expected.data[31:0],
+                         expected.high));
       end else if ((value & ~expected.dont_care) !== (expected.data[31:0] & ~expected.dont_care))
         fail($sformatf("register %02h reads %h, expected %h", expected.index, value, expected.data[31:0]));
     end
@@ -1060,7 +1056,8 @@
     bin_list = '{0, 1, 2, 3, 36, 37, 38, 39};
     read_bins(bin_list, 1'b1);
 
-    // every counter, then clear on write
+    // every counter twice, since reads leave these counters alone, then clear on write
+    read_registers_all();
     read_registers_all();
     for (int index = R_ERR_EARLY; index <= R_ERR_PACKET; index++) begin
       write_register(index, 32'hFFFF_FFFF);
@@ -1121,6 +1118,7 @@
     read_bins(bin_list, 1'b1);
     read_registers_all();
     expect_register(R_FIT_DONE, 3 * 2 * pairs);
+    read_registers_all();
     $display("NOTE degenerate: guarded by the var_i floor %0d, residual floor %0d, gain saturated %0d, skew saturated %0d",
              model.fit_count[FIT_FLOOR_I], model.fit_count[FIT_FLOOR_RES], model.fit_count[FIT_SAT_GAIN],
              model.fit_count[FIT_SAT_SKEW]);
@@ -1343,26 +1341,152 @@
     if (outstanding.size() >= QUEUE_DEPTH - 1 && !(1'b1 inside {outstanding})) read_register(R_STATUS);
   endtask
 
-  task automatic expect_corr_sat(int count [2]);
+  task automatic load_clamp_coef(int first, int last);
+    for (int address = first; address <= last; address++)
+      for (int lane = 0; lane < 2; lane++)
+        for (int bank = 0; bank < 2; bank++)
+          load_coef(lane, bank, address, clamp_coef(clamp_case(lane, address)));
+    settle();
+  endtask
+
+  // Both reads run when no event is due, so each clears its counter to 0.
+  task automatic expect_corr_sat(ref int count [2]);
     expect_register(R_CORR_SAT0, count[0]);
     expect_register(R_CORR_SAT1, count[1]);
+    count = '{0, 0};
   endtask
 
+  // CORRECTION COUNTER ACCESSES
+  localparam int MEMORY = -1;                     // access index of a coef word of the last address
+  localparam int MEMORY_FREE = WRITE_BACK + 1;    // earliest memory access, edges after the last pair
+
+  typedef struct {
+    int index;
+    bit write;
+    int gap;     // edges from the previous word, or from the last pair for the first packet
+  } access_t;
+
   typedef struct {
     int lane;
+    bit write;
     int pairs;
-    int delay;   // edges from the last pair to the clearing write
-  } clear_t;
+    int gap;
+  } single_t;
+
+  // cases reached by the counter accesses, by lane, bank of the pair whose event meets the access, and that event
+  bit read_reached [2][2][2];
+  bit write_reached [2][2][2];
+  bit read_waited [2];    // behind a read, behind a write
+  bit write_waited;
+
+  function automatic int saturate16(int value);
+    return (value > 'hFFFF) ? 'hFFFF : value;
+  endfunction
+
+  // saturated bins of a lane among pairs first to last of a pulse
+  function automatic int saturated_pairs(int pattern, int lane, int first, int last, int pairs);
+    if (first < 0) first = 0;
+    if (last > pairs - 1) last = pairs - 1;
+    if (first > last) return 0;
+    if (pattern == PATTERN_FILL) return last - first + 1;
+    return clamp_count(lane, first, last);
+  endfunction
+
+  // Sends a pulse and then the packets, and checks every CORR_SAT0 and CORR_SAT1
+  // read against the count that the queue's execution rules give. count holds
+  // both counters before the pulse and after the packets.
+  task automatic pulse_accesses(ref int pulse, input int pattern, input int pairs, input access_t accesses [$],
+                                ref int count [2]);
+    int        arrival;
+    int        start;
+    int        free;
+    int        event_pair;
+    int        next_pair [2];
+    int        lane;
+    bit        saturated;
+    bit        waited;
+    int        expected [$];
+    int        lanes [$];
+    bit [63:0] word;
+    longint    edge_seen;
+
+    // execution edges after the last pair, and the counts they give
+    arrival = 0;
+    free = 0;
+    next_pair = '{0, 0};
+    foreach (accesses[entry]) begin
+      arrival += accesses[entry].gap;
+      if (accesses[entry].index == MEMORY && accesses[entry].write) arrival++;
+      start = arrival + EXECUTE_DELAY;
+      if (start < free) start = free;
+      if (accesses[entry].index == MEMORY && start < MEMORY_FREE) start = MEMORY_FREE;
+      waited = start > arrival + EXECUTE_DELAY;
+      event_pair = pairs - 1 + start - CORR_EVENT;
+      for (int side = 0; side < 2; side++) begin
+        count[side] = saturate16(count[side] + saturated_pairs(pattern, side, next_pair[side], event_pair - 1, pairs));
+        if (next_pair[side] < event_pair) next_pair[side] = event_pair;
+      end
+
+      if (accesses[entry].index == R_CORR_SAT0 || accesses[entry].index == R_CORR_SAT1) begin
+        lane = accesses[entry].index - R_CORR_SAT0;
+        saturated = saturated_pairs(pattern, lane, event_pair, event_pair, pairs) != 0;
+        if (accesses[entry].write) begin
+          count[lane] = 0;
+          next_pair[lane] = event_pair + 1;
+          if (event_pair >= 0 && event_pair < pairs) write_reached[lane][event_pair & 1][saturated] = 1;
+          if (waited) write_waited = 1;
+        end else begin
+          expected.push_back(count[lane]);
+          lanes.push_back(lane);
+          count[lane] = 0;
+          if (event_pair >= 0 && event_pair < pairs) read_reached[lane][event_pair & 1][saturated] = 1;
+          if (waited) read_waited[accesses[entry - 1].write] = 1;
+        end
+      end else if (!accesses[entry].write) begin
+        expected.push_back(0);
+        lanes.push_back(-1);
+      end
+
+      // A write leaves the queue as it executes, and a register read when the
+      // converter samples its last word, two edges later. Packets behind a memory
+      // access run after every event of the pulse, so a lower bound does there.
+      if (accesses[entry].write || accesses[entry].index == MEMORY) free = start + 1;
+      else free = start + 2;
+    end
+    for (int side = 0; side < 2; side++)
+      count[side] = saturate16(count[side] + saturated_pairs(pattern, side, next_pair[side], pairs - 1, pairs));
+
+    // pulse and packets
+    settle();
+    send_pulse(pattern, pulse++, pairs);
+    foreach (accesses[entry]) begin
+      idle(accesses[entry].gap - 1);
+      if (accesses[entry].index == MEMORY) begin
+        if (accesses[entry].write) write_memory(0, 0, COEF, DEPTH - 1, COEF_IDENTITY);
+        else read_memory(0, 0, COEF, DEPTH - 1);
+      end else if (accesses[entry].write) write_register(accesses[entry].index, 32'hFFFF_FFFF);
+      else read_register(accesses[entry].index);
+    end
+
+    foreach (expected[entry]) begin
+      fetch(word, edge_seen);
+      if (lanes[entry] >= 0 && word[31:0] != expected[entry])
+        fail($sformatf("CORR_SAT%0d read after a %0d-pair pulse returns %0d, expected %0d", lanes[entry], pairs,
+                       word[31:0], expected[entry]));
+    end
+    settle();
+    idle(GAP_MIN);
+  endtask
 
   task automatic test_corrsat();
-    int     pulse;
-    int     pairs;
-    int     count [2];
-    int     corrected_i;
-    int     corrected_q;
-    bit     saturated;
-    int     first;
-    clear_t clears [$];
+    int      pulse;
+    int      pairs;
+    int      count [2];
+    int      corrected_i;
+    int      corrected_q;
+    bit      saturated;
+    single_t singles [$];
+    access_t accesses [$];
 
     // the hand outcomes against the model's correction
     make_clamp_cases();
@@ -1384,51 +1508,84 @@
     expect_corr_sat(count);
 
     // case coefficients in both lanes and both banks
-    for (int address = 0; address <= clamp_cases.size(); address++)
-      for (int lane = 0; lane < 2; lane++)
-        for (int bank = 0; bank < 2; bank++)
-          load_coef(lane, bank, address, clamp_coef(clamp_case(lane, address)));
-    settle();
+    load_clamp_coef(0, clamp_cases.size());
     idle(GAP_MIN);
-
-    // two case pulses, the second read right after its last pair while events are still due
     send_pulse(PATTERN_CLAMP, pulse++, pairs);
     idle(GAP_MIN);
-    for (int lane = 0; lane < 2; lane++) count[lane] += clamp_count(lane, 0, pairs - 1);
+    for (int lane = 0; lane < 2; lane++) count[lane] = clamp_count(lane, 0, pairs - 1);
     expect_corr_sat(count);
+
+    // reads and writes of the neighbours clear neither counter
     send_pulse(PATTERN_CLAMP, pulse++, pairs);
-    idle(1);
-    read_register(R_CORR_SAT0);
-    read_register(R_CORR_SAT1);
     idle(GAP_MIN);
-    for (int lane = 0; lane < 2; lane++) count[lane] += clamp_count(lane, 0, pairs - 1);
-    expect_corr_sat(count);
-
-    // writes to the neighbours clear nothing
+    for (int lane = 0; lane < 2; lane++) count[lane] = clamp_count(lane, 0, pairs - 1);
     write_register(R_FIT_SAT_SKEW, 32'hFFFF_FFFF);
     write_register('h0F, 32'hFFFF_FFFF);
     write_register(R_ERR_EARLY, 32'hFFFF_FFFF);
+    read_register(R_FIT_SAT_SKEW);
+    read_register('h0F);
+    read_register(R_ERR_EARLY);
+    read_register(R_STATUS);
     expect_corr_sat(count);
 
-    // A clearing write in the cycle of a bin's event wins, and the bin one
-    // cycle later counts. The write is the only packet, so it executes as it
-    // arrives, delay edges after the last pair. Each lost bin and the one after
-    // it are saturated.
-    clears = '{'{0, 8, 2}, '{1, 4, 3}, '{1, 12, 2}, '{0, 8, 4}};
-    foreach (clears[entry]) begin
-      send_pulse(PATTERN_CLAMP, pulse++, clears[entry].pairs);
-      idle(clears[entry].delay - 1);
-      write_register(R_CORR_SAT0 + clears[entry].lane, 32'hFFFF_FFFF);
-      idle(GAP_MIN);
-      first = clears[entry].pairs + clears[entry].delay + EXECUTE_DELAY - CORR_EVENT;
-      if ((first < clears[entry].pairs && clamp_count(clears[entry].lane, first - 1, first) != 2) ||
-          clamp_count(clears[entry].lane, first - 1, first - 1) != 1)
-        fail($sformatf("clear case %0d meets no saturated bin", entry));
-      count[clears[entry].lane] = clamp_count(clears[entry].lane, first, clears[entry].pairs - 1);
-      count[1 - clears[entry].lane] += clamp_count(1 - clears[entry].lane, 0, clears[entry].pairs - 1);
+    // one packet after a pulse, which executes at once: each lane and bank, with
+    // and without an event in the packet's cycle
+    singles = '{
+      '{0, 1'b1, 8, 2}, '{1, 1'b1, 4, 3}, '{1, 1'b1, 12, 2}, '{0, 1'b1, 8, 4}, '{0, 1'b1, 7, 2}, '{1, 1'b1, 7, 2},
+      '{0, 1'b0, 5, 2}, '{0, 1'b0, 5, 3}, '{0, 1'b0, 25, 4}, '{0, 1'b0, 24, 2},
+      '{1, 1'b0, 10, 3}, '{1, 1'b0, 10, 4}, '{1, 1'b0, 7, 2}, '{1, 1'b0, 9, 3}
+    };
+    foreach (singles[entry]) begin
+      accesses = '{'{R_CORR_SAT0 + singles[entry].lane, singles[entry].write, singles[entry].gap}};
+      pulse_accesses(pulse, PATTERN_CLAMP, singles[entry].pairs, accesses, count);
       expect_corr_sat(count);
     end
 
+    // a read behind a read of another register, and back to back
+    accesses = '{'{R_FIT_SAT_SKEW, 1'b0, 2}, '{R_CORR_SAT1, 1'b0, 1}};
+    pulse_accesses(pulse, PATTERN_CLAMP, 12, accesses, count);
+    expect_corr_sat(count);
+    accesses = '{'{R_CORR_SAT0, 1'b0, 2}, '{R_CORR_SAT0, 1'b0, 1}};
+    pulse_accesses(pulse, PATTERN_CLAMP, 8, accesses, count);
+    expect_corr_sat(count);
+    accesses = '{'{R_CORR_SAT1, 1'b0, 2}, '{R_CORR_SAT0, 1'b0, 1}, '{R_CORR_SAT1, 1'b0, 1}};
+    pulse_accesses(pulse, PATTERN_CLAMP, 10, accesses, count);
+    expect_corr_sat(count);
+
+    // a read behind a write that waited, and behind a memory write
+    accesses = '{'{'h0F, 1'b0, 2}, '{R_CORR_SAT1, 1'b1, 1}, '{R_CORR_SAT0, 1'b0, 1}};
+    pulse_accesses(pulse, PATTERN_CLAMP, 12, accesses, count);
+    expect_corr_sat(count);
+    accesses = '{'{MEMORY, 1'b1, 2}, '{R_CORR_SAT1, 1'b0, 1}, '{R_CORR_SAT0, 1'b1, 1}};
+    pulse_accesses(pulse, PATTERN_CLAMP, 10, accesses, count);
+    expect_corr_sat(count);
+    accesses = '{'{MEMORY, 1'b0, 2}, '{R_CORR_SAT0, 1'b0, 1}, '{R_CORR_SAT1, 1'b0, 1}};
+    pulse_accesses(pulse, PATTERN_CLAMP, 10, accesses, count);
+    expect_corr_sat(count);
+
+    // a write and a read of one counter right after each other, both orders
+    accesses = '{'{R_CORR_SAT0, 1'b1, 2}, '{R_CORR_SAT0, 1'b0, 1}};
+    pulse_accesses(pulse, PATTERN_CLAMP, 6, accesses, count);
+    expect_corr_sat(count);
+    accesses = '{'{R_CORR_SAT1, 1'b0, 2}, '{R_CORR_SAT1, 1'b1, 1}};
+    pulse_accesses(pulse, PATTERN_CLAMP, 12, accesses, count);
+    expect_corr_sat(count);
+
+    // a clearing write behind a read of another register
+    accesses = '{'{R_STATUS, 1'b0, 2}, '{R_CORR_SAT0, 1'b1, 1}};
+    pulse_accesses(pulse, PATTERN_CLAMP, 8, accesses, count);
+    expect_corr_sat(count);
+
+    for (int lane = 0; lane < 2; lane++)
+      for (int bank = 0; bank < 2; bank++) begin
+        for (int due = 0; due < 2; due++)
+          if (!read_reached[lane][bank][due])
+            fail($sformatf("no CORR_SAT%0d read met bank %0d with event %0d", lane, bank, due));
+        if (!write_reached[lane][bank][1]) fail($sformatf("no CORR_SAT%0d write met an event of bank %0d", lane, bank));
+      end
+    if (!read_waited[0] || !read_waited[1] || !write_waited)
+      fail("the counter accesses did not wait behind both a read and a write");
+
     // samples dropped past pair 1,023, without dc_sop or after a short gap never count
     send_pairs(PATTERN_CLAMP, pulse++, 0, PAIRS_MAX + 4, 1'b1);
     idle(GAP_MIN);
@@ -1438,11 +1595,23 @@
     idle(GAP_MIN - 1);
     send_pulse(PATTERN_CLAMP, pulse++, pairs);
     idle(GAP_MIN);
-    for (int lane = 0; lane < 2; lane++) count[lane] += clamp_count(lane, 0, PAIRS_MAX - 1) + clamp_count(lane, 0, 19);
+    for (int lane = 0; lane < 2; lane++) count[lane] = clamp_count(lane, 0, PAIRS_MAX - 1) + clamp_count(lane, 0, 19);
+    expect_corr_sat(count);
+    repeat (2) begin
+      expect_register(R_ERR_LONG, 4);
+      expect_register(R_ERR_NO_SOP, 6);
+      expect_register(R_ERR_SHORT_GAP, pairs);
+    end
+
+    // a reset while a read waits behind a memory read and events are due
+    send_pulse(PATTERN_CLAMP, pulse++, pairs);
+    idle(1);
+    read_memory(0, 0, COEF, 1);
+    read_register(R_CORR_SAT0);
+    apply_reset(2);
+    outstanding.delete();
+    wait_ready();
     expect_corr_sat(count);
-    expect_register(R_ERR_LONG, 4);
-    expect_register(R_ERR_NO_SOP, 6);
-    expect_register(R_ERR_SHORT_GAP, pairs);
 
     // a reset in mid-pulse with events due, after which the coefficients are the identity again
     fork
@@ -1454,19 +1623,34 @@
     send_pulse(PATTERN_CLAMP, pulse++, pairs);
     outstanding.delete();
     wait_ready();
-    count = '{0, 0};
     expect_corr_sat(count);
     send_pulse(PATTERN_CLAMP, pulse++, pairs);
     idle(GAP_MIN);
     expect_corr_sat(count);
+
+    // reads clear again after the reset
+    load_clamp_coef(0, 2);
+    idle(GAP_MIN);
+    accesses = '{'{R_CORR_SAT0, 1'b0, 2}, '{R_CORR_SAT1, 1'b0, 1}};
+    pulse_accesses(pulse, PATTERN_CLAMP, 5, accesses, count);
+    expect_corr_sat(count);
     read_registers_all();
   endtask
 
-  // Fills both counters with the fewest cycles: full pulses at the minimum gap,
-  // every bin saturated, 65,535 bins in 64 pulses.
+  // 65,535 saturated bins in each lane, in the fewest cycles
+  task automatic fill_corr_sat(ref int pulse);
+    for (int number = 0; number < 64; number++) begin
+      send_pulse(PATTERN_FILL, pulse++, (number == 63) ? PAIRS_MAX - 1 : PAIRS_MAX);
+      idle(GAP_MIN);
+    end
+  endtask
+
+  // Fills both counters to 0xFFFF twice, with full pulses at the minimum gap and
+  // every bin saturated.
   task automatic test_corrsat_full();
-    int pulse;
-    int count [2];
+    int      pulse;
+    int      count [2];
+    access_t accesses [$];
 
     start_up();
     for (int lane = 0; lane < 2; lane++)
@@ -1486,32 +1670,32 @@
     count = '{PAIRS_MAX, PAIRS_MAX};
     expect_corr_sat(count);
 
-    for (int number = 1; number < 64; number++) begin
-      send_pulse(PATTERN_FILL, pulse++, (number == 63) ? PAIRS_MAX - 1 : PAIRS_MAX);
-      idle(GAP_MIN);
-      if (number % 16 == 0) begin
-        count = '{(number + 1) * PAIRS_MAX, (number + 1) * PAIRS_MAX};
-        expect_corr_sat(count);
-      end
-    end
+    // held at 0xFFFF, then both read back to back with an event in each read's cycle
+    fill_corr_sat(pulse);
     count = '{'hFFFF, 'hFFFF};
+    accesses = '{'{R_CORR_SAT0, 1'b0, 2}, '{R_CORR_SAT1, 1'b0, 1}};
+    pulse_accesses(pulse, PATTERN_FILL, 16, accesses, count);
     expect_corr_sat(count);
 
-    // held at 0xFFFF, then cleared from there
+    // at exactly 0xFFFF, a read clears one counter, and the other is held and cleared by a write
+    fill_corr_sat(pulse);
+    expect_register(R_CORR_SAT1, 'hFFFF);
     send_pulse(PATTERN_FILL, pulse++, 16);
     idle(GAP_MIN);
-    expect_corr_sat(count);
     write_register(R_CORR_SAT0, 0);
+    count = '{0, 16};
+    expect_corr_sat(count);
     send_pulse(PATTERN_FILL, pulse++, 5);
     idle(GAP_MIN);
-    count = '{5, 'hFFFF};
+    count = '{5, 5};
     expect_corr_sat(count);
 
     // back to 0 across a reset
+    send_pulse(PATTERN_FILL, pulse++, 5);
+    idle(GAP_MIN);
     apply_reset(2);
     outstanding.delete();
     wait_ready();
-    count = '{0, 0};
     expect_corr_sat(count);
     read_registers_all();
   endtask
