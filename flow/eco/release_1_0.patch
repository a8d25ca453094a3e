--- a/rtl/ufr_block_dec.sv
+++ b/rtl/ufr_block_dec.sv
@@ -99,7 +99,6 @@
     logic       enabled;
     logic       early_start;
     logic       uncorr;
-    logic       cut_first;
     logic       cut;
     logic       start_block;
 
@@ -114,11 +113,7 @@
     // The codeword flag of a block that overruns index 26 belongs to the
     // codeword before it, so only its own flag counts.
     assign uncorr = s0_uncorr_i | (uncorr_q & !s0_cw_start_i & !last_block);
-
-    // A block that cuts the open frame counts it as cut, whatever its own
-    // enable or codeword state. A burst end ranks after both.
-    assign cut_first = misaligned[port] | early_start | is_start;
-    assign cut       = cut_first | (s0_burst_end_i & !is_term);
+    assign cut    = misaligned[port] | early_start | is_start | (s0_burst_end_i & !is_term);
 
     // Decide the frame events
     assign frame_abort[port]   = open_q & (lane_abort | (block & (!enabled | uncorr | cut | is_other)));
@@ -129,7 +124,7 @@
     assign start_refused[port] = start_block & !start_taken[port];
 
     always_comb begin
-      if (lane_abort | cut_first) begin
+      if (lane_abort) begin
         abort_cause[port] = CAUSE_CUT;
       end else if (!enabled) begin
         abort_cause[port] = CAUSE_DISABLED;
