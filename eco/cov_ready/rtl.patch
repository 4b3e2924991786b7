--- a/rtl/pec_ingest.sv
+++ b/rtl/pec_ingest.sv
@@ -253,25 +253,32 @@
   // Ready
   // ===========================================================================
 
-  // Ready falls one edge ahead of word 511, since a word may already be on
-  // its way while this register loads. Only an early cov_last lets one word
-  // of the next tile in, and that word waits in the skid buffer. Without an
-  // enabled configuration, only the words of a tile that the ingest has
-  // started are taken, since a tile starts when its first word leaves the
-  // skid buffer.
+  // Ready falls at the edge that transfers word 511 and stays high while
+  // that word is not offered. The port flops show the word a cycle later, so
+  // the transfer is taken from the port itself. Only an early cov_last lets
+  // one word of the next tile in, and that word waits in the skid buffer.
+  // Without an enabled configuration, only the words of a tile that the
+  // ingest has started are taken, since a tile starts when its first word
+  // leaves the skid buffer.
   logic room;
-  logic tile_full_soon;
   logic start_allowed;
 
-  assign room           = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~ready_q);
-  assign tile_full_soon = ready_q & ~discard_next & (port_count_next == LAST_WORD);
-  assign start_allowed  = (cfg_valid & cfg_enable) | (state_next == RECEIVE);
+  assign room          = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~ready_q);
+  assign start_allowed = (cfg_valid & cfg_enable) | (state_next == RECEIVE);
+
+  // cov_valid arrives 578 ps into the cycle. Both terms are kept as nets so
+  // that synthesis joins it at the last gate and not deep in the compare.
+  (* keep *) logic ready_allowed;
+  (* keep *) logic last_word_due;
+
+  assign ready_allowed = room & start_allowed & (tiles_held_next == 2'd0);
+  assign last_word_due = cov_ready & ~discard_next & (port_count_next == LAST_WORD);
 
   always_ff @(posedge clk) begin
     if (!rst_n)
       ready_q <= 1'b0;
     else
-      ready_q <= room & ~tile_full_soon & start_allowed & (tiles_held_next == 2'd0);
+      ready_q <= ready_allowed & ~(cov_valid & last_word_due);
   end
 
   // ===========================================================================
