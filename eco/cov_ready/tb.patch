--- a/tb/pec_engine_tb.sv
+++ b/tb/pec_engine_tb.sv
@@ -340,6 +340,19 @@
   int          word_511_tile    = -1;
   longint      word_511_cycle   = -10;
 
+  // A paced source offers a word only at every source_pace-th clk edge after
+  // the last transfer, and word 511 first at word_511_first edges after the
+  // transfer of word 510. A following source offers a word only in the cycle
+  // after an edge at which it saw cov_ready high. Word 511 of due_tile is due
+  // from the edge after word_510_cycle until its transfer.
+  int          source_pace      = 1;
+  int          word_511_first   = 1;
+  bit          source_follow    = 1'b0;
+  longint      transfer_cycle   = 0;
+  int          due_tile         = -1;
+  longint      word_510_cycle   = -10;
+  bit          due_reported     = 1'b0;
+
   // ===========================================================================
   // Dose sink and scoreboard
   // ===========================================================================
@@ -627,6 +640,15 @@
     // Coverage source
     // =========================================================================
 
+    // Whether a paced source may offer this beat at the next edge
+    static function automatic bit source_paced(input beat_t beat);
+      longint distance;
+      int     first;
+      distance = cycle + 1 - transfer_cycle;
+      first    = beat.word_511 ? word_511_first : source_pace;
+      return distance >= first && (distance - first) % source_pace == 0;
+    endfunction
+
     static function automatic void source_drive();
       beat_t beat;
       if (source_valid)
@@ -636,6 +658,10 @@
       beat = source_queue[0];
       if (beat.gate && !source_gate_open)
         return;
+      if (source_follow && !s_cov_ready)
+        return;
+      if (!source_paced(beat))
+        return;
       if (gap_left > 0) begin
         gap_left--;
         return;
@@ -651,8 +677,10 @@
 
     // After the word that closes a tile, one more word may be taken at the next
     // edge, and no other until the tile's last dose word has been accepted.
-    // Word 511 is counted ahead, so cov_ready is already low at the edge after
-    // it, whether or not a word is offered.
+    // cov_ready falls at the edge that transfers word 511, so it is low at the
+    // edge after it, whether or not a word is offered. From the edge after word
+    // 510 until that transfer it stays high, whether or not word 511 is
+    // offered, unless a core reset cuts the tile.
     static function automatic void source_step();
       beat_t beat;
       if (cycle == word_511_cycle + 1) begin
@@ -660,9 +688,20 @@
         if (s_cov_ready !== 1'b0)
           fail("framing", $sformatf("cov_ready high at the edge after word 511 of tile %0d", word_511_tile));
       end
+      if (due_tile >= 0 && (core_in_reset || tile_dropped[due_tile]))
+        due_tile = -1;
+      if (due_tile >= 0) begin
+        check_count++;
+        if (s_cov_ready !== 1'b1 && !due_reported) begin
+          fail("framing", $sformatf("cov_ready low %0d edges after word 510 of tile %0d, before word 511",
+                                    cycle - word_510_cycle, due_tile));
+          due_reported = 1'b1;
+        end
+      end
       if (source_valid && s_cov_ready) begin
         beat = source_queue.pop_front();
         words_accepted++;
+        transfer_cycle = cycle;
         if (closed_tile >= 0 && !tile_done_seen[closed_tile] && !tile_dropped[closed_tile]) begin
           check_count++;
           if (cycle > closed_cycle + 1)
@@ -684,14 +723,22 @@
           closed_tile  = int'(beat.tile);
           closed_cycle = cycle;
         end
+        if (!beat.discard && !beat.closes && tile_input_words[beat.tile] == TILE_WORDS - 1) begin
+          due_tile       = int'(beat.tile);
+          word_510_cycle = cycle;
+          due_reported   = 1'b0;
+        end
         if (beat.word_511) begin
           word_511_tile  = int'(beat.tile);
           word_511_cycle = cycle;
+          due_tile       = -1;
         end
         source_valid = 1'b0;
       end
       if (source_hold && source_valid)
         source_valid = 1'b0;
+      else if (source_valid && (source_pace > 1 || (source_follow && !s_cov_ready)))
+        source_valid = 1'b0;
       else if (source_valid && withdraw_percent > 0 && random_below(100) < withdraw_percent) begin
         source_valid = 1'b0;
         gap_left     = 1 + random_below(3);
@@ -2661,6 +2708,48 @@
       check_quiet("at the end of the collision test");
     endtask
 
+    // =========================================================================
+    // Test: last word
+    // =========================================================================
+
+    // One tile from a source that the interface allows to wait before word
+    // 511. Its word 511 must be taken at the first edge at which it is offered,
+    // since cov_ready stays high until that word has been transferred.
+    static task automatic last_word_tile(input string name, input int pace, input int first, input bit follow,
+                                         input int terms, input int ratio);
+      int id;
+      configure(terms, ratio);
+      source_pace    = pace;
+      word_511_first = first;
+      source_follow  = follow;
+      id = queue_tile(plan_random(terms, ratio, 0, name));
+      wait_tile_done(id);
+      source_pace    = 1;
+      word_511_first = 1;
+      source_follow  = 1'b0;
+      $display("NOTE %s: word 511 offered from %0d edges after word 510, taken %0d edges after it", name, first,
+               word_511_cycle - word_510_cycle);
+      expect_true(word_511_tile == id && word_511_cycle - word_510_cycle == longint'(first), "framing",
+                  $sformatf("%s: word 511 of tile %0d taken %0d edges after word 510, first offered %0d edges after it",
+                            name, id, word_511_cycle - word_510_cycle, first));
+      check_quiet({"after the tile from a ", name});
+    endtask
+
+    // A source at half the clk rate offers word 511 at even distances from
+    // the transfer of word 510, and with its phase one edge later at odd
+    // distances from 3 on. A source that follows cov_ready offers a word only
+    // in the cycle after an edge at which it saw cov_ready high, and here has
+    // no word for the two edges after word 510.
+    static task automatic test_last_word();
+      ready_percent = 100;
+      check_rate    = 1'b1;
+      last_word_tile("half-rate source, word 511 at odd distances", 2, 3, 1'b0, 1, 120);
+      last_word_tile("half-rate source, word 511 at even distances", 2, 2, 1'b0, 2, 200);
+      last_word_tile("source that follows cov_ready", 1, 3, 1'b1, 1, 45);
+      check_rate = 1'b0;
+      check_quiet("at the end of the last-word test");
+    endtask
+
   endclass
 
   // ===========================================================================
@@ -2740,6 +2829,7 @@
       "core_reset": bench::test_core_reset();
       "apb_reset":  bench::test_apb_reset();
       "collisions": bench::test_collisions();
+      "last_word":  bench::test_last_word();
       default:      bench::fail("bench", {"unknown test ", test_name});
     endcase
 
