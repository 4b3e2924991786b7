diff --git a/tb/pec_engine_tb.sv b/tb/pec_engine_tb.sv
index 6558d1c..ed87894 100644
--- a/tb/pec_engine_tb.sv
+++ b/tb/pec_engine_tb.sv
@@ -25,15 +25,16 @@ module pec_engine_tb;
   localparam int     MAX_ERRORS = 10;
   localparam longint WAIT_LIMIT = 40_000;
 
-  localparam logic [11:0] ADDR_ID     = 12'h000;
-  localparam logic [11:0] ADDR_CTRL   = 12'h004;
-  localparam logic [11:0] ADDR_RATIO  = 12'h008;
-  localparam logic [11:0] ADDR_STATUS = 12'h00C;
-  localparam logic [11:0] ADDR_ERROR  = 12'h010;
-  localparam logic [11:0] ADDR_TILES  = 12'h014;
+  localparam logic [11:0] ADDR_ID      = 12'h000;
+  localparam logic [11:0] ADDR_CTRL    = 12'h004;
+  localparam logic [11:0] ADDR_RATIO   = 12'h008;
+  localparam logic [11:0] ADDR_STATUS  = 12'h00C;
+  localparam logic [11:0] ADDR_ERROR   = 12'h010;
+  localparam logic [11:0] ADDR_TILES   = 12'h014;
+  localparam logic [11:0] ADDR_DOSEMAX = 12'h018;
 
-  localparam logic [31:0] BLOCK_ID    = 32'h5045_4301;
-  localparam logic [31:0] CTRL_RESET  = 32'h0000_0040;
+  localparam logic [31:0] BLOCK_ID     = 32'h5045_4302;
+  localparam logic [31:0] CTRL_RESET   = 32'h0000_0040;
 
   localparam string CASE_DIR = "tests/cases";
 
@@ -232,6 +233,7 @@ module pec_engine_tb;
   logic [63:0]  case_params   [MAX_CASES];
   logic [63:0]  case_coverage [MAX_CASES * TILE_WORDS];
   logic [127:0] case_dose     [MAX_CASES * MAX_DOSE_WORDS];
+  logic [31:0]  case_dosemax  [MAX_CASES];
   int           case_count = 0;
 
   // ===========================================================================
@@ -246,6 +248,7 @@ module pec_engine_tb;
     int         ratio [2];
     int         count [2];
     dose_word_t words [2][MAX_DOSE_WORDS];
+    bit [15:0]  maximum [2];
     bit         short_tile;
     bit         long_tile;
     int         index;
@@ -294,6 +297,17 @@ module pec_engine_tb;
   int       model_tiles  = 0;
   bit [1:0] model_error  = 2'b00;
 
+  // DOSEMAX for each TILES value since the last APB reset, with the tile that
+  // set it and whether a read has shown it
+  bit [15:0] dosemax_value [MAX_TILES + 1];
+  bit        dosemax_known [MAX_TILES + 1];
+  bit        dosemax_seen  [MAX_TILES + 1];
+  int        dosemax_tile  [MAX_TILES + 1];
+  longint    dosemax_reads = 0;
+  longint    dosemax_races = 0;
+  int        poll_tiles    = -1;
+  int        poll_count    = 0;
+
   // ===========================================================================
   // Coverage source
   // ===========================================================================
@@ -474,13 +488,26 @@ module pec_engine_tb;
       dose_tile_t     words;
       int             count;
       int             mismatches;
+      int             maxima;
+      logic [15:0]    maximum;
+      int             file;
 
-      for (int i = 0; i < MAX_CASES; i++)
-        case_params[i] = '1;
+      for (int i = 0; i < MAX_CASES; i++) begin
+        case_params[i]  = '1;
+        case_dosemax[i] = '1;
+      end
       $readmemh({CASE_DIR, "/params.hex"}, case_params);
       $readmemh({CASE_DIR, "/coverage.hex"}, case_coverage);
       $readmemh({CASE_DIR, "/dose.hex"}, case_dose);
 
+      // The model's maxima are read only where the file exists, because
+      // $readmemh warns of a missing file and sign-off fails a run on that
+      file = $fopen({CASE_DIR, "/dosemax.hex"}, "r");
+      if (file != 0) begin
+        $fclose(file);
+        $readmemh({CASE_DIR, "/dosemax.hex"}, case_dosemax);
+      end
+
       while (case_count < MAX_CASES && case_params[case_count][63:48] == 16'h0000)
         case_count++;
       if (case_count == 0) begin
@@ -488,8 +515,10 @@ module pec_engine_tb;
         finish_run();
       end
 
-      // Reference arithmetic against the model
+      // Reference arithmetic against the model. Each line of dosemax.hex
+      // holds 4 digits, so a case without a line keeps the filler's high half.
       mismatches = 0;
+      maxima     = 0;
       for (int index = 0; index < case_count; index++) begin
         expect_true(case_terms(index) >= 1 && case_terms(index) <= 4
                     && case_words(index) == dose_word_count(case_terms(index))
@@ -505,8 +534,23 @@ module pec_engine_tb;
             mismatches++;
           end
         end
+        maximum = dose_maximum(words, count);
+        if (case_dosemax[index][31:16] == 16'h0000) begin
+          maxima++;
+          expect_true(case_dosemax[index][15:0] === maximum, "vectors",
+                      $sformatf("reference maximum %h of case %0d disagrees with dosemax.hex %h",
+                                maximum, index, case_dosemax[index][15:0]));
+        end
       end
       $display("NOTE %0d vector cases loaded from %s and matched by the reference", case_count, CASE_DIR);
+      if (maxima == 0)
+        $display("NOTE no dosemax.hex in %s, so the maxima come from the reference alone", CASE_DIR);
+      else begin
+        expect_true(maxima == case_count
+                    && (case_count == MAX_CASES || case_dosemax[case_count][31:16] != 16'h0000), "vectors",
+                    $sformatf("dosemax.hex gives %0d maxima for %0d cases", maxima, case_count));
+        $display("NOTE %0d maxima read from %s/dosemax.hex and compared with the reference", maxima, CASE_DIR);
+      end
     endtask
 
     // =========================================================================
@@ -523,6 +567,60 @@ module pec_engine_tb;
       model_ratio  = 0;
       model_tiles  = 0;
       model_error  = 2'b00;
+      dosemax_restart();
+    endfunction
+
+    // =========================================================================
+    // DOSEMAX model
+    // =========================================================================
+
+    static function automatic void dosemax_restart();
+      for (int count = 0; count <= MAX_TILES; count++) begin
+        dosemax_value[count] = '0;
+        dosemax_known[count] = 1'b0;
+        dosemax_seen[count]  = 1'b0;
+        dosemax_tile[count]  = -1;
+      end
+      dosemax_known[0] = 1'b1;
+      dosemax_seen[0]  = 1'b1;
+      poll_tiles       = -1;
+    endfunction
+
+    // Called once model_tiles counts the tile. A failed tile has no known
+    // maximum, and its dose error is already reported.
+    static function automatic void dosemax_count(input int id, input bit known, input bit [15:0] maximum);
+      if (model_tiles > MAX_TILES) begin
+        fail("bench", "DOSEMAX table full");
+        return;
+      end
+      dosemax_value[model_tiles] = maximum;
+      dosemax_known[model_tiles] = known;
+      dosemax_seen[model_tiles]  = !known;
+      dosemax_tile[model_tiles]  = id;
+    endfunction
+
+    // A TILES value read after an APB reset replaces the count, and the
+    // tiles above it are no longer visible
+    static function automatic void set_model_tiles(input int count);
+      for (int above = count + 1; above <= model_tiles && above <= MAX_TILES; above++) begin
+        dosemax_known[above] = 1'b0;
+        dosemax_seen[above]  = 1'b1;
+      end
+      model_tiles = count;
+    endfunction
+
+    static function automatic logic [31:0] model_dosemax();
+      return {16'd0, dosemax_value[model_tiles]};
+    endfunction
+
+    static function automatic void dosemax_check_seen(input string where);
+      for (int count = 1; count <= model_tiles && count <= MAX_TILES; count++) begin
+        if (!dosemax_seen[count]) begin
+          fail("dosemax", $sformatf("%s: DOSEMAX of tile %0d (TILES %0d) was never read", where,
+                                    dosemax_tile[count], count));
+          dosemax_seen[count] = 1'b1;
+        end
+      end
     endfunction
 
     // =========================================================================
@@ -621,6 +719,7 @@ module pec_engine_tb;
         model_error[0] = 1'b1;
       if (tile.long_tile)
         model_error[1] = 1'b1;
+      dosemax_count(tile.id, !tile.failed, tile.maximum[tile.chosen]);
       if (tile.failed)
         return;
       tile_chosen[tile.id]     = tile.chosen;
@@ -869,6 +968,25 @@ module pec_engine_tb;
       end
     endtask
 
+    // The same waits with DOSEMAX and ID read throughout, for places where the
+    // APB timing does not matter. Each returns at the first read after the
+    // condition holds, and the plain wait then gives the watchdog.
+    static task automatic watch_tile_done(input int id);
+      longint limit;
+      limit = cycle + WAIT_LIMIT;
+      while (!tile_done_seen[id] && cycle <= limit)
+        poll_dosemax($sformatf("while waiting for the end of tile %0d", id));
+      wait_tile_done(id);
+    endtask
+
+    static task automatic watch_tile_started(input int id);
+      longint limit;
+      limit = cycle + WAIT_LIMIT;
+      while (!tile_started(id) && cycle <= limit)
+        poll_dosemax($sformatf("while waiting for the start of tile %0d", id));
+      wait_tile_started(id);
+    endtask
+
     static task automatic wait_output_words(input int id, input int words);
       longint limit;
       limit = cycle + WAIT_LIMIT;
@@ -917,7 +1035,7 @@ module pec_engine_tb;
     // =========================================================================
 
     static function automatic bit expected_slverr(input bit write, input logic [11:0] address, input logic [31:0] data);
-      if (address[1:0] != 2'b00 || address > ADDR_TILES)
+      if (address[1:0] != 2'b00 || address > ADDR_DOSEMAX)
         return 1'b1;
       if (write && address == ADDR_CTRL && (data[6:4] == 3'd0 || data[6:4] > 3'd4))
         return 1'b1;
@@ -1003,6 +1121,82 @@ module pec_engine_tb;
       wait_config_valid(polls);
     endtask
 
+    // =========================================================================
+    // DOSEMAX reads
+    // =========================================================================
+
+    // TILES, DOSEMAX and TILES again. DOSEMAX is loaded on the edge at which
+    // TILES counts, so when both TILES reads agree it belongs to that count.
+    // Returns the count, or -1 when a tile was counted between the reads.
+    static task automatic read_dosemax(input string where, output int count);
+      logic [31:0] tiles_before;
+      apb_read(ADDR_TILES, tiles_before);
+      judge_dosemax(where, tiles_before, count);
+    endtask
+
+    // The rest of a read_dosemax, behind a TILES read already made
+    static task automatic judge_dosemax(input string where, input logic [31:0] tiles_before, output int count);
+      logic [31:0] value;
+      logic [31:0] tiles_after;
+
+      count = -1;
+      apb_read(ADDR_DOSEMAX, value);
+      apb_read(ADDR_TILES, tiles_after);
+      dosemax_reads++;
+      expect_true(value[31:16] === 16'd0, "dosemax", $sformatf("%s: DOSEMAX reads %h", where, value));
+      if (tiles_before !== tiles_after) begin
+        dosemax_races++;
+        return;
+      end
+
+      count = int'(tiles_before[15:0]);
+      if (count > model_tiles) begin
+        fail("dosemax", $sformatf("%s: TILES reads %0d with %0d tiles done", where, count, model_tiles));
+        return;
+      end
+      // A wrong value is reported once for each count
+      if (dosemax_known[count]) begin
+        expect_true(value[15:0] === dosemax_value[count], "dosemax",
+                    $sformatf("%s: DOSEMAX %h with TILES %0d, expected %h from tile %0d", where, value[15:0],
+                              count, dosemax_value[count], dosemax_tile[count]));
+        dosemax_seen[count] = 1'b1;
+        if (value[15:0] !== dosemax_value[count])
+          dosemax_known[count] = 1'b0;
+      end
+    endtask
+
+    // DOSEMAX once TILES has counted every tile that has ended, and no tile
+    // left unread
+    static task automatic check_dosemax(input string where);
+      int count;
+      int reads;
+      reads = 0;
+      do begin
+        read_dosemax(where, count);
+        reads++;
+      end while (count != model_tiles && reads < 20);
+      expect_true(count == model_tiles, "dosemax",
+                  $sformatf("%s: TILES still not %0d after %0d reads", where, model_tiles, reads));
+      dosemax_check_seen(where);
+    endtask
+
+    // One TILES read between tiles, with DOSEMAX and TILES right behind it
+    // once TILES has moved, and ID every eighth time. Back-to-back reads are
+    // two pclk cycles apart, so DOSEMAX loaded 3 or more cycles after TILES
+    // shows here, and 1 or 2 cycles after it shows at no port.
+    static task automatic poll_dosemax(input string where);
+      logic [31:0] tiles;
+      int          count;
+      apb_read(ADDR_TILES, tiles);
+      if (int'(tiles[15:0]) != poll_tiles) begin
+        judge_dosemax(where, tiles, count);
+        poll_tiles = count;
+      end
+      poll_count++;
+      if (poll_count % 8 == 0)
+        apb_read_check(ADDR_ID, BLOCK_ID, {where, ": ID"});
+    endtask
+
     // Registers after the traffic has settled
     static task automatic check_quiet(input string where);
       u_apb.idle_cycles(40);
@@ -1011,6 +1205,8 @@ module pec_engine_tb;
       apb_read_check(ADDR_ERROR, 32'(model_error), {where, ": ERROR"});
       apb_read_check(ADDR_CTRL, model_ctrl(), {where, ": CTRL"});
       apb_read_check(ADDR_RATIO, 32'(model_ratio), {where, ": RATIO"});
+      apb_read_check(ADDR_ID, BLOCK_ID, {where, ": ID"});
+      check_dosemax(where);
     endtask
 
     // =========================================================================
@@ -1057,6 +1253,36 @@ module pec_engine_tb;
       return plan;
     endfunction
 
+    // Full coverage but for every eighth column, placed so that the tile's
+    // largest dose falls in the given output lane and in no other
+    static function automatic tile_plan_t plan_lane(input int lane);
+      tile_plan_t plan;
+      dose_tile_t words;
+      int         count;
+      int         terms;
+      int         column;
+      logic [7:0] lanes;
+
+      terms  = 1 + lane % 4;
+      column = (4 * terms + lane) % 8;
+      for (int j = 0; j < TILE_WORDS; j++) begin
+        plan.coverage[j] = '1;
+        plan.coverage[j][8 * column +: 8] = 8'h00;
+      end
+      plan.sent   = TILE_WORDS;
+      plan.extra  = 0;
+      plan.ratio  = 72 + 20 * lane;
+      plan.terms  = terms;
+      plan.vector = -1;
+      plan.name   = $sformatf("maximum in lane %0d", lane);
+
+      count = dose_words(plan.coverage, plan.ratio, plan.terms, words);
+      lanes = dose_maximum_lanes(words, count);
+      expect_true(lanes == 8'(1 << lane), "bench",
+                  $sformatf("%s: the reference maximum is in lanes %b", plan.name, lanes));
+      return plan;
+    endfunction
+
     static function automatic void fill_candidate(input expected_tile tile, input int candidate,
                                            input tile_plan_t plan, input int terms, input int ratio);
       dose_tile_t words;
@@ -1073,6 +1299,9 @@ module pec_engine_tb;
         for (int j = 0; j < MAX_DOSE_WORDS; j++)
           tile.words[candidate][j] = words[j];
       end
+      for (int j = 0; j < MAX_DOSE_WORDS; j++)
+        words[j] = tile.words[candidate][j];
+      tile.maximum[candidate] = dose_maximum(words, tile.count[candidate]);
     endfunction
 
     // Queues a tile at the source and its expected words at the sink. With
@@ -1126,7 +1355,7 @@ module pec_engine_tb;
       configure(plans[0].terms, plans[0].ratio);
       ids.push_back(queue_tile(plans[0]));
       for (int i = 1; i < plans.size(); i++) begin
-        wait_tile_started(ids[i - 1]);
+        watch_tile_started(ids[i - 1]);
         if (plans[i].terms != model_terms || plans[i].ratio != model_ratio) begin
           u_apb.idle_cycles(2);
           configure(plans[i].terms, plans[i].ratio);
@@ -1136,7 +1365,7 @@ module pec_engine_tb;
         end
         ids.push_back(queue_tile(plans[i]));
       end
-      wait_tile_done(ids[ids.size() - 1]);
+      watch_tile_done(ids[ids.size() - 1]);
     endtask
 
     // Drops every tile the core reset discards. Without a source reset, the
@@ -1182,6 +1411,7 @@ module pec_engine_tb;
       logic [31:0] data;
       bit          ready_seen;
 
+      model_apb_reset();
       repeat (6)
         @(posedge pclk);
       drive_apb_reset(1'b1, 0.37);
@@ -1195,6 +1425,7 @@ module pec_engine_tb;
       apb_read_check(ADDR_RATIO, 32'h0000_0000, "RATIO after reset");
       apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR after reset");
       apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES after reset");
+      apb_read_check(ADDR_DOSEMAX, 32'h0000_0000, "DOSEMAX after reset");
       apb_read(ADDR_STATUS, data);
       expect_true(data[31:2] == 30'd0 && data[0] == 1'b0, "register",
                   $sformatf("STATUS %h after reset", data));
@@ -1257,6 +1488,8 @@ module pec_engine_tb;
         end
       for (int terms = 1; terms <= 4; terms++)
         plans.push_back(plan_random(terms, 1 + random_below(254), 0, "random tile"));
+      for (int lane = 0; lane < 8; lane++)
+        plans.push_back(plan_lane(lane));
       ready_percent = 100;
       check_rate    = 1'b1;
       run_stream(plans);
@@ -1326,7 +1559,7 @@ module pec_engine_tb;
           default: begin ready_percent = 65; ready_burst = 2;  gap_percent = 70; gap_burst = 2;  end
         endcase
         if (i > 0) begin
-          wait_tile_started(ids[i - 1]);
+          watch_tile_started(ids[i - 1]);
           u_apb.idle_cycles(2);
           configure(plans[i].terms, plans[i].ratio);
           expect_true(!tile_done_seen[ids[i - 1]], "bench",
@@ -1334,7 +1567,7 @@ module pec_engine_tb;
         end
         ids.push_back(queue_tile(plans[i]));
       end
-      wait_tile_done(ids[ids.size() - 1]);
+      watch_tile_done(ids[ids.size() - 1]);
       ready_percent    = 100;
       gap_percent      = 0;
       withdraw_percent = 0;
@@ -1377,6 +1610,7 @@ module pec_engine_tb;
         wait_config_valid(polls);
         source_hold = 1'b0;
         wait_tile_done(id);
+        check_dosemax($sformatf("after the CONFIG_VALID tile of trial %0d", trial));
         $display("NOTE CONFIG_VALID back after %0d reads, trial %0d", polls, trial);
       end
     endtask
@@ -1384,7 +1618,8 @@ module pec_engine_tb;
     static task automatic test_registers();
       logic [31:0] data;
       logic [11:0] bad_address [$] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00B, 12'h015,
-                                       12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
+                                       12'h019, 12'h01A, 12'h01B, 12'h01C, 12'h020, 12'h038,
+                                       12'h100, 12'h7FC, 12'h800, 12'h818, 12'hFFC};
       int          polls;
       int          id;
       tile_plan_t  plan;
@@ -1396,6 +1631,8 @@ module pec_engine_tb;
       apb_read_check(ADDR_STATUS, 32'h0000_0002, "STATUS");
       apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR");
       apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES");
+      apb_read_check(ADDR_DOSEMAX, 32'h0000_0000, "DOSEMAX");
+      apb_read_check(ADDR_ID, BLOCK_ID, "ID after DOSEMAX");
 
       // CTRL and RATIO fields, other bits read 0
       for (int terms = 1; terms <= 4; terms++) begin
@@ -1422,9 +1659,11 @@ module pec_engine_tb;
       apb_write(ADDR_ID, 32'h0);
       apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
       apb_write(ADDR_TILES, 32'hFFFF_FFFF);
+      apb_write(ADDR_DOSEMAX, 32'hFFFF_FFFF);
       apb_read_check(ADDR_ID, BLOCK_ID, "ID after a write");
       apb_read_check(ADDR_STATUS, 32'h0000_0002, "STATUS after a write");
       apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES after a write");
+      apb_read_check(ADDR_DOSEMAX, 32'h0000_0000, "DOSEMAX after a write");
 
       // Undefined addresses
       foreach (bad_address[i]) begin
@@ -1451,10 +1690,19 @@ module pec_engine_tb;
       apb_write(ADDR_CTRL, 32'h0000_0031);
       apb_read_check(ADDR_CTRL, 32'h0000_0031, "CTRL back to back");
       apb_read_check(ADDR_ID, BLOCK_ID, "ID back to back");
+      apb_read_check(ADDR_DOSEMAX, model_dosemax(), "DOSEMAX back to back");
       apb_write(ADDR_CTRL, 32'h0000_0011);
       wait_config_valid(polls);
       check_quiet("after the configuration tiles");
 
+      // DOSEMAX keeps a tile maximum through writes of all zeros and all ones
+      expect_true(model_dosemax() != 32'd0, "bench", "DOSEMAX expected to be 0 in its write test");
+      apb_write(ADDR_DOSEMAX, 32'h0000_0000);
+      apb_read_check(ADDR_DOSEMAX, model_dosemax(), "DOSEMAX after a write of 0");
+      apb_write(ADDR_DOSEMAX, 32'hFFFF_FFFF);
+      apb_read_check(ADDR_DOSEMAX, model_dosemax(), "DOSEMAX after a write of all ones");
+      apb_read_check(ADDR_STATUS, 32'h0000_0002, "STATUS after DOSEMAX writes");
+
       // BUSY, SHORT_TILE and TILES around a short tile
       plan = plan_random(1, 77, 0, "short tile of 100 words", 100);
       id   = queue_tile(plan);
@@ -1540,7 +1788,7 @@ module pec_engine_tb;
       next_id = queue_tile(plan_random(1, 150, 0, "tile right after the early cov_last"));
       beyond = beyond_words;
       source_gate_open = 1'b1;
-      wait_tile_done(next_id);
+      watch_tile_done(next_id);
       source_gate_open = 1'b0;
       expect_true(tile_terms_used[id] == 4 && tile_terms_used[next_id] == 1, "framing",
                   $sformatf("terms used %0d and %0d, expected 4 and 1", tile_terms_used[id], tile_terms_used[next_id]));
@@ -1563,6 +1811,7 @@ module pec_engine_tb;
       expect_true(tile_input_words[next_id] <= 1 && current_tile == null && !tile_done_seen[next_id], "framing",
                   $sformatf("%0d words of the next tile taken with ENABLE 0, the last at %0.3f ns",
                             tile_input_words[next_id], tile_last_time[next_id]));
+      check_dosemax("with a tile held by ENABLE 0");
       $display("NOTE ENABLE 0: %0d word taken at the edge after the early cov_last", beyond_words - beyond);
       configure(3, 45, 1'b1);
       wait_tile_done(next_id);
@@ -1587,7 +1836,7 @@ module pec_engine_tb;
           plan.extra = 3;
       end
       id = queue_tile(plan);
-      wait_tile_done(id);
+      watch_tile_done(id);
       events_tiles++;
       if (kind == 1)
         events_short++;
@@ -1622,7 +1871,9 @@ module pec_engine_tb;
       apb_write(ADDR_ERROR, 32'h0000_0003);
       configure(terms, 30 + 40 * number);
 
-      plan = plan_random(terms, model_ratio, 0, "tile cut by a core reset");
+      // A tile cut in its output phase has zero coverage, so every word it
+      // sends holds the largest dose and would show in the next maximum
+      plan = plan_random(terms, model_ratio, phase == 2 ? 1 : 0, "tile cut by a core reset");
       id   = queue_tile(plan);
       if (phase == 2) begin
         ready_percent = 30;
@@ -1643,8 +1894,10 @@ module pec_engine_tb;
         source_hold = 1'b1;
       fork
         begin
-          if (low_cycles >= 40)
+          if (low_cycles >= 40) begin
             apb_read_check(ADDR_TILES, 32'(model_tiles), "TILES during a core reset");
+            apb_read_check(ADDR_DOSEMAX, model_dosemax(), "DOSEMAX during a core reset");
+          end
         end
         begin
           wait_clk(3);
@@ -1657,24 +1910,31 @@ module pec_engine_tb;
       drive_core_reset(1'b1, 1.0 - fraction);
       ready_percent = 100;
       recovery = -1;
-      if (source_reset)
+      if (source_reset || phase == 2)
         recovery = queue_tile(plan_random(terms, model_ratio, 0, "tile right after a core reset"));
       source_hold = 1'b0;
       u_apb.align();
-      apb_read_check(ADDR_TILES, 32'(model_tiles), "TILES in the first cycle after a core reset");
+      if (number % 2 == 0) begin
+        apb_read_check(ADDR_DOSEMAX, model_dosemax(), "DOSEMAX in the first cycle after a core reset");
+        apb_read_check(ADDR_TILES, 32'(model_tiles), "TILES right after a core reset");
+      end
+      else begin
+        apb_read_check(ADDR_TILES, 32'(model_tiles), "TILES in the first cycle after a core reset");
+        apb_read_check(ADDR_DOSEMAX, model_dosemax(), "DOSEMAX right after a core reset");
+      end
       apb_read_check(ADDR_ERROR, 32'(model_error), "ERROR right after a core reset");
 
       events_tiles = 0;
       events_short = 0;
       events_long  = 0;
       if (fragment >= 0) begin
-        wait_tile_done(fragment);
+        watch_tile_done(fragment);
         events_tiles++;
         if (tile_input_words[fragment] < TILE_WORDS)
           events_short++;
       end
       if (recovery >= 0) begin
-        wait_tile_done(recovery);
+        watch_tile_done(recovery);
         events_tiles++;
       end
       check_quiet($sformatf("after core reset %0d", number));
@@ -1737,6 +1997,8 @@ module pec_engine_tb;
         u_apb.idle_cycles(30);
         apb_read_check(ADDR_ERROR, 32'h0000_0000, $sformatf("ERROR after fine status sweep reset %0d", trial));
         apb_read_check(ADDR_TILES, 32'(model_tiles), $sformatf("TILES after fine status sweep reset %0d", trial));
+        apb_read_check(ADDR_DOSEMAX, model_dosemax(),
+                       $sformatf("DOSEMAX after fine status sweep reset %0d", trial));
       end
       events_tiles = 0;
       events_short = 0;
@@ -1773,6 +2035,8 @@ module pec_engine_tb;
                          $sformatf("ERROR after a %0d-cycle core reset at step %0d of the hold sweep", length, step));
           apb_read_check(ADDR_TILES, 32'(model_tiles),
                          $sformatf("TILES after a %0d-cycle core reset at step %0d of the hold sweep", length, step));
+          apb_read_check(ADDR_DOSEMAX, model_dosemax(),
+                         $sformatf("DOSEMAX after a %0d-cycle core reset at step %0d of the hold sweep", length, step));
         end
       end
       events_tiles = 0;
@@ -1865,14 +2129,17 @@ module pec_engine_tb;
       bit             stop;
       logic [31:0]    data;
       logic [31:0]    old_ctrl;
+      logic [31:0]    old_dosemax;
       access_record_t record;
       access_record_t records [$];
+      logic [11:0]    addresses [$];
 
       configure(terms, ratio);
-      old_ctrl = model_ctrl();
-      plan     = plan_random(terms, ratio, 0, "tile across an APB reset");
-      id       = queue_tile(plan);
-      next_id  = queue_tile(plan_random(3, 210 - variant, 0, "tile after an APB reset"));
+      old_ctrl    = model_ctrl();
+      old_dosemax = model_dosemax();
+      plan        = plan_random(terms, ratio, 0, "tile across an APB reset");
+      id          = queue_tile(plan);
+      next_id     = queue_tile(plan_random(3, 210 - variant, 0, "tile after an APB reset"));
       case (phase)
         0:       wait_input_words(id, 100 + 50 * variant);
         default: begin wait_input_words(id, TILE_WORDS); wait_clk(200); end
@@ -1881,17 +2148,21 @@ module pec_engine_tb;
 
       case (variant)
         0: begin
-          // Bus idle through the reset, then a read in the first cycle after it
+          // Bus idle through the reset, then reads in the first cycles after it
           drive_apb_reset(1'b0, fraction);
           model_apb_reset();
           repeat (low_cycles)
             @(posedge pclk);
           u_apb.align();
           set_apb_reset(1'b1);
+          record_access(1'b0, ADDR_DOSEMAX, '0, record);
+          check_reset_access(record, old_dosemax, 32'h0000_0000,
+                             "DOSEMAX read in the first cycle after the APB reset");
           record_access(1'b0, ADDR_CTRL, '0, record);
-          check_reset_access(record, old_ctrl, CTRL_RESET, "read in the first cycle after the APB reset");
+          check_reset_access(record, old_ctrl, CTRL_RESET, "CTRL read right after the APB reset");
           apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES right after the APB reset");
           apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR right after the APB reset");
+          apb_read_check(ADDR_DOSEMAX, 32'h0000_0000, "DOSEMAX right after the APB reset");
         end
         1: begin
           // Held past the end of the tile in progress, so that only the cleared
@@ -1921,16 +2192,19 @@ module pec_engine_tb;
           apb_read(ADDR_TILES, data);
           expect_true(data == 32'd0 || data == 32'd1, "reset",
                       $sformatf("TILES %0d after a tile that ended inside the APB reset", data));
-          model_tiles = int'(data);
+          set_model_tiles(int'(data));
+          apb_read_check(ADDR_DOSEMAX, model_dosemax(), "DOSEMAX after a tile that ended inside the APB reset");
           $display("NOTE TILES %0d after a tile that ended inside the APB reset", data);
         end
         default: begin
-          // Back-to-back reads through the reset, asserted while apb_pready is high
+          // Back-to-back reads of CTRL and DOSEMAX in turn through the reset,
+          // asserted while apb_pready is high
           stop = 1'b0;
           fork
             begin
               while (!stop) begin
-                record_access(1'b0, ADDR_CTRL, '0, record);
+                addresses.push_back(addresses.size() % 2 == 0 ? ADDR_CTRL : ADDR_DOSEMAX);
+                record_access(1'b0, addresses[addresses.size() - 1], '0, record);
                 records.push_back(record);
               end
             end
@@ -1949,7 +2223,12 @@ module pec_engine_tb;
           join
           in_progress = 0;
           foreach (records[i]) begin
-            check_reset_access(records[i], old_ctrl, CTRL_RESET, $sformatf("read %0d across the APB reset", i));
+            if (addresses[i] == ADDR_CTRL)
+              check_reset_access(records[i], old_ctrl, CTRL_RESET,
+                                 $sformatf("CTRL read %0d across the APB reset", i));
+            else
+              check_reset_access(records[i], old_dosemax, 32'h0000_0000,
+                                 $sformatf("DOSEMAX read %0d across the APB reset", i));
             if (records[i].end_time > apb_p_time + 2.0 * PCLK_PERIOD_NS + 0.01
                 && records[i].setup_time <= apb_q_time + 2.0 * PCLK_PERIOD_NS)
               in_progress++;
@@ -2095,6 +2374,7 @@ module pec_engine_tb;
                             record.waits, record.data, record.end_time, apb_q_time));
       apb_read_check(ADDR_CTRL, CTRL_RESET, "CTRL after an APB reset with scan_mode 1");
       apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES after an APB reset with scan_mode 1");
+      apb_read_check(ADDR_DOSEMAX, 32'h0000_0000, "DOSEMAX after an APB reset with scan_mode 1");
 
       u_apb.idle_cycles(4);
       set_test_mode(1'b0);
@@ -2104,6 +2384,71 @@ module pec_engine_tb;
       check_quiet("after the APB reset in test mode");
     endtask
 
+    // Both resets in the output phase of a tile with zero coverage, whose words
+    // all hold the largest dose. The core reset comes first and is held until
+    // presetn has been low for more than 4 pclk cycles, and either reset may
+    // end first. The block returns to its power-on state, so DOSEMAX reads 0
+    // from the first cycle after the APB reset, and the cut tile shows neither
+    // there nor in the maximum of the next tile.
+    static task automatic both_resets_case(input bit core_first);
+      access_record_t record;
+      logic [31:0]    old_dosemax;
+      int             id;
+      string          first;
+
+      first = core_first ? "core" : "APB";
+      configure(3, 170);
+      old_dosemax = model_dosemax();
+      id = queue_tile(plan_random(3, 170, 1, {"tile cut by both resets, ", first, " released first"}));
+      wait_output_words(id, 40);
+      $display("NOTE both resets, %s released first", first);
+
+      drive_core_reset(1'b0, 0.35);
+      source_hold = 1'b1;
+      wait_clk(3);
+      void'(core_reset_flush(1'b1));
+      drive_apb_reset(1'b0, 0.6);
+      model_apb_reset();
+      repeat (6)
+        @(posedge pclk);
+
+      if (core_first) begin
+        drive_core_reset(1'b1, 0.5);
+        wait_clk(20);
+        expect_true(s_cov_ready === 1'b0, "reset",
+                    "cov_ready high after the core reset while the APB reset is held");
+        u_apb.align();
+        set_apb_reset(1'b1);
+        record_access(1'b0, ADDR_DOSEMAX, '0, record);
+        check_reset_access(record, old_dosemax, 32'h0000_0000, "DOSEMAX read in the first cycle after both resets");
+      end
+      else begin
+        u_apb.align();
+        set_apb_reset(1'b1);
+        record_access(1'b0, ADDR_DOSEMAX, '0, record);
+        check_reset_access(record, old_dosemax, 32'h0000_0000,
+                           "DOSEMAX read in the first cycle after the APB reset, core reset held");
+        u_apb.idle_cycles(3);
+        drive_core_reset(1'b1, 0.5);
+        u_apb.align();
+        apb_read_check(ADDR_DOSEMAX, 32'h0000_0000, "DOSEMAX in the first cycle after both resets");
+      end
+      apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES right after both resets");
+      apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR right after both resets");
+      apb_read_check(ADDR_CTRL, CTRL_RESET, "CTRL right after both resets");
+      source_hold = 1'b0;
+
+      // Nothing runs until ENABLE is written, and the next tile is counted as
+      // the first
+      wait_clk(400);
+      expect_true(current_tile == null && expected_queue.size() == 0, "reset", "a tile ran after both resets");
+      apb_read_check(ADDR_DOSEMAX, 32'h0000_0000, "DOSEMAX after both resets");
+      configure(3, 170);
+      id = queue_tile(plan_random(3, 170, 0, "tile after both resets"));
+      watch_tile_done(id);
+      check_quiet({"after both resets, ", first, " released first"});
+    endtask
+
     static task automatic test_apb_reset();
       configure(1, 90);
       event_tile(1);
@@ -2116,6 +2461,8 @@ module pec_engine_tb;
       apb_reset_skid();
       apb_reset_first_record();
       apb_reset_test_mode();
+      both_resets_case(1'b1);
+      both_resets_case(1'b0);
       check_quiet("at the end of the APB reset test");
     endtask
 
@@ -2165,6 +2512,7 @@ module pec_engine_tb;
         join
         wait_tile_done(id);
         wait_config_valid(polls);
+        check_dosemax($sformatf("after the tile against a write, offset %0.1f ns", offset_ns));
         if (tile_chosen[id] == 0)
           took_old++;
         if (tile_chosen[id] == 1)
@@ -2187,6 +2535,8 @@ module pec_engine_tb;
       int          id;
       realtime     start;
       realtime     arrival;
+      realtime     earliest;
+      realtime     latest;
       realtime     write_end;
       real         offset_ns;
       int          lead_cycles;
@@ -2197,20 +2547,34 @@ module pec_engine_tb;
       configure(1, 60);
       apb_write(ADDR_ERROR, 32'h0000_0003);
 
-      // Arrival of the event after the release of the first word
-      source_hold = 1'b1;
-      id = queue_tile(plan_random(1, 60, 0, "short tile of 4 words", 4));
-      u_apb.align();
-      start = $realtime;
-      source_hold = 1'b0;
-      do
-        apb_read(ADDR_ERROR, data);
-      while (data[0] == 1'b0 && $realtime - start < 5000.0);
-      arrival = $realtime - start;
-      expect_true(data[0] === 1'b1, "collision", "SHORT_TILE of a four-word tile never arrived");
-      $display("NOTE SHORT_TILE seen %0.1f ns after the first word", arrival);
-      wait_tile_done(id);
-      apb_write(ADDR_ERROR, 32'h0000_0001);
+      // Arrival of the event after the release of the first word, as the
+      // earliest of 8 tiles released 6.3 ns apart in the pclk cycle. A single
+      // tile can see it up to a status transfer late, depending on the phase
+      // of the free-running handshake, and the sweep then misses the edge.
+      earliest = 0.0;
+      latest   = 0.0;
+      for (int sample = 0; sample < 8; sample++) begin
+        source_hold = 1'b1;
+        id = queue_tile(plan_random(1, 60, 0, "short tile of 4 words", 4));
+        u_apb.align();
+        #(6.3 * real'(sample));
+        start = $realtime;
+        source_hold = 1'b0;
+        do
+          apb_read(ADDR_ERROR, data);
+        while (data[0] == 1'b0 && $realtime - start < 5000.0);
+        arrival = $realtime - start;
+        expect_true(data[0] === 1'b1, "collision", "SHORT_TILE of a four-word tile never arrived");
+        if (sample == 0 || arrival < earliest)
+          earliest = arrival;
+        if (sample == 0 || arrival > latest)
+          latest = arrival;
+        wait_tile_done(id);
+        check_dosemax($sformatf("after four-word tile %0d", sample));
+        apb_write(ADDR_ERROR, 32'h0000_0001);
+      end
+      arrival = earliest;
+      $display("NOTE SHORT_TILE seen %0.1f to %0.1f ns after the first word", earliest, latest);
 
       lead_cycles = $rtoi((arrival + 60.0) / PCLK_PERIOD_NS) + 2;
       for (int trial = 0; trial < 24; trial++) begin
@@ -2245,6 +2609,7 @@ module pec_engine_tb;
         model_error = {1'b0, data[0]};
         if (data[0])
           apb_write(ADDR_ERROR, 32'h0000_0001);
+        check_dosemax($sformatf("after the four-word tile of clear trial %0d", trial));
       end
       $display("NOTE SHORT_TILE clear against a new event: %0d before the clear, %0d on its edge, %0d after",
                early_count, edge_count, late_count);
@@ -2343,6 +2708,9 @@ module pec_engine_tb;
 
     bench::expect_true(expected_queue.size() == 0 && current_tile == null && source_queue.size() == 0,
                        "dose", $sformatf("%0d tiles still expected at the end", expected_queue.size()));
+    bench::dosemax_check_seen("at the end of the run");
+    $display("NOTE DOSEMAX read %0d times against TILES, %0d times with a tile counted between", dosemax_reads,
+             dosemax_races);
     bench::finish_run();
   end
 
diff --git a/tb/pec_reference_pkg.sv b/tb/pec_reference_pkg.sv
index fcf8fce..90b19cd 100644
--- a/tb/pec_reference_pkg.sv
+++ b/tb/pec_reference_pkg.sv
@@ -138,4 +138,32 @@ package pec_reference_pkg;
     return count;
   endfunction
 
+  // ===========================================================================
+  // Tile maximum
+  // ===========================================================================
+
+  // Largest cell of the first count words, as DOSEMAX holds it
+  function automatic logic [15:0] dose_maximum(input dose_tile_t words, input int count);
+    logic [15:0] maximum;
+    maximum = '0;
+    for (int j = 0; j < count; j++)
+      for (int lane = 0; lane < 8; lane++)
+        if (words[j][16 * lane +: 16] > maximum)
+          maximum = words[j][16 * lane +: 16];
+    return maximum;
+  endfunction
+
+  // Lanes in which the maximum occurs, one bit a lane
+  function automatic logic [7:0] dose_maximum_lanes(input dose_tile_t words, input int count);
+    logic [15:0] maximum;
+    logic [7:0]  lanes;
+    maximum = dose_maximum(words, count);
+    lanes   = '0;
+    for (int j = 0; j < count; j++)
+      for (int lane = 0; lane < 8; lane++)
+        if (words[j][16 * lane +: 16] == maximum)
+          lanes[lane] = 1'b1;
+    return lanes;
+  endfunction
+
 endpackage
