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
