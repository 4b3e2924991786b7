diff --git a/rtl/pec_apb_regs.sv b/rtl/pec_apb_regs.sv
index 68e577c..d81d6e7 100644
--- a/rtl/pec_apb_regs.sv
+++ b/rtl/pec_apb_regs.sv
@@ -24,25 +24,30 @@ module pec_apb_regs (
   output logic [7:0]  cfg_ratio,
   output logic        cfg_valid,
   input  logic        stat_busy,
+  input  logic [15:0] tile_max,
   input  logic        ev_tile_done,
   input  logic        ev_short,
   input  logic        ev_long
 );
 
   // Register word offsets
-  localparam logic [2:0] REG_ID     = 3'd0;
-  localparam logic [2:0] REG_CTRL   = 3'd1;
-  localparam logic [2:0] REG_RATIO  = 3'd2;
-  localparam logic [2:0] REG_STATUS = 3'd3;
-  localparam logic [2:0] REG_ERROR  = 3'd4;
-  localparam logic [2:0] REG_TILES  = 3'd5;
+  localparam logic [2:0] REG_ID      = 3'd0;
+  localparam logic [2:0] REG_CTRL    = 3'd1;
+  localparam logic [2:0] REG_RATIO   = 3'd2;
+  localparam logic [2:0] REG_STATUS  = 3'd3;
+  localparam logic [2:0] REG_ERROR   = 3'd4;
+  localparam logic [2:0] REG_TILES   = 3'd5;
+  localparam logic [2:0] REG_DOSEMAX = 3'd6;
 
   // Status record fields
-  localparam int REC_MARK  = 4;
-  localparam int REC_BUSY  = 3;
-  localparam int REC_TILE  = 2;
-  localparam int REC_SHORT = 1;
-  localparam int REC_LONG  = 0;
+  localparam int REC_BITS    = 21;
+  localparam int REC_MAX_MSB = 20;
+  localparam int REC_MAX_LSB = 5;
+  localparam int REC_MARK    = 4;
+  localparam int REC_BUSY    = 3;
+  localparam int REC_TILE    = 2;
+  localparam int REC_SHORT   = 1;
+  localparam int REC_LONG    = 0;
 
   // Restart hold of 64 clk cycles, ended by the top count bit
   localparam int HOLD_BITS = 7;
@@ -72,9 +77,10 @@ module pec_apb_regs (
   logic        error_short;
   logic        error_long;
   logic [15:0] tile_count;
+  logic [15:0] dose_max;
 
   assign index         = apb_paddr[4:2];
-  assign address_ok    = (apb_paddr[11:5] == 7'd0) && (apb_paddr[1:0] == 2'd0) && (index <= REG_TILES);
+  assign address_ok    = (apb_paddr[11:5] == 7'd0) && (apb_paddr[1:0] == 2'd0) && (index <= REG_DOSEMAX);
   assign terms_bad     = (apb_pwdata[6:4] == 3'd0) || (apb_pwdata[6:4] > 3'd4);
   assign request_error = !address_ok || (apb_pwrite && (index == REG_CTRL) && terms_bad);
 
@@ -85,13 +91,14 @@ module pec_apb_regs (
 
   always_comb begin
     case (index)
-      REG_ID:     read_value = pec_pkg::BLOCK_ID;
-      REG_CTRL:   read_value = {25'd0, ctrl_terms, 3'd0, ctrl_enable};
-      REG_RATIO:  read_value = {24'd0, ratio};
-      REG_STATUS: read_value = {30'd0, config_valid, status_busy};
-      REG_ERROR:  read_value = {30'd0, error_long, error_short};
-      REG_TILES:  read_value = {16'd0, tile_count};
-      default:    read_value = 32'd0;
+      REG_ID:      read_value = pec_pkg::BLOCK_ID;
+      REG_CTRL:    read_value = {25'd0, ctrl_terms, 3'd0, ctrl_enable};
+      REG_RATIO:   read_value = {24'd0, ratio};
+      REG_STATUS:  read_value = {30'd0, config_valid, status_busy};
+      REG_ERROR:   read_value = {30'd0, error_long, error_short};
+      REG_TILES:   read_value = {16'd0, tile_count};
+      REG_DOSEMAX: read_value = {16'd0, dose_max};
+      default:     read_value = 32'd0;
     endcase
   end
 
@@ -312,7 +319,7 @@ module pec_apb_regs (
   logic                 status_ack_sync;
   logic                 status_load;
   logic                 status_done;
-  logic [4:0]           status_data;
+  logic [REC_BITS-1:0]  status_data;
 
   // Event toggles
   always_ff @(posedge clk) begin
@@ -363,8 +370,9 @@ module pec_apb_regs (
   // arrives during the hold is counted by the next record.
   always_ff @(posedge clk) begin
     if (status_load) begin
-      status_data[REC_MARK] <= restart_pending;
-      status_data[REC_BUSY] <= stat_busy;
+      status_data[REC_MAX_MSB:REC_MAX_LSB] <= tile_max;
+      status_data[REC_MARK]                <= restart_pending;
+      status_data[REC_BUSY]                <= stat_busy;
       if (restart_pending) begin
         status_data[REC_TILE:REC_LONG] <= 3'b000;
       end else begin
@@ -377,12 +385,12 @@ module pec_apb_regs (
   // Status bundle, receiver (pclk)
   // ===========================================================================
 
-  logic       status_request_sync;
-  logic       status_ack;
-  logic       status_capture;
-  logic       first_record;
-  logic [4:0] status_record;
-  logic [2:0] reference;
+  logic                status_request_sync;
+  logic                status_ack;
+  logic                status_capture;
+  logic                first_record;
+  logic [REC_BITS-1:0] status_record;
+  logic [2:0]          reference;
 
   pec_sync u_status_request_sync (
     .clk (pclk),
@@ -437,6 +445,15 @@ module pec_apb_regs (
     end
   end
 
+  // DOSEMAX, loaded on the edge that counts the tile
+  always_ff @(posedge pclk) begin
+    if (!prst_n) begin
+      dose_max <= 16'd0;
+    end else if (tile_event) begin
+      dose_max <= status_record[REC_MAX_MSB:REC_MAX_LSB];
+    end
+  end
+
   // ===========================================================================
   // Assertions
   // ===========================================================================
diff --git a/rtl/pec_dose_max.sv b/rtl/pec_dose_max.sv
new file mode 100644
index 0000000..1556eb2
--- /dev/null
+++ b/rtl/pec_dose_max.sv
@@ -0,0 +1,126 @@
+// =============================================================================
+// pec_dose_max.sv : largest dose cell of each tile
+// =============================================================================
+
+module pec_dose_max
+  import pec_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  rst_n,
+
+  input  logic                  fifo_valid,
+  input  logic                  fifo_last,
+  input  logic [WORD_BITS-1:0]  fifo_data,
+  input  logic                  ev_tile_done,
+
+  output logic [CELL_BITS-1:0]  tile_max
+);
+
+  // Unsigned maximum of two cells
+  function automatic logic [CELL_BITS-1:0] larger(input logic [CELL_BITS-1:0] a,
+                                                  input logic [CELL_BITS-1:0] b);
+    return (a >= b) ? a : b;
+  endfunction
+
+  // ===========================================================================
+  // Word capture (stage 0)
+  // ===========================================================================
+
+  logic                            s0_valid;
+  logic                            s0_last;
+  logic [LANES-1:0][CELL_BITS-1:0] s0_cell;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      s0_valid <= 1'b0;
+    else
+      s0_valid <= fifo_valid;
+  end
+
+  always_ff @(posedge clk) begin
+    s0_last <= fifo_last;
+    s0_cell <= fifo_data;
+  end
+
+  // ===========================================================================
+  // Pairwise maxima (stages 1 and 2)
+  // ===========================================================================
+
+  logic                      s1_valid;
+  logic                      s1_last;
+  logic [3:0][CELL_BITS-1:0] s1_max;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      s1_valid <= 1'b0;
+    else
+      s1_valid <= s0_valid;
+  end
+
+  always_ff @(posedge clk) begin
+    s1_last <= s0_last;
+    for (int pair = 0; pair < 4; pair++)
+      s1_max[pair] <= larger(s0_cell[2*pair], s0_cell[2*pair + 1]);
+  end
+
+  logic                      s2_valid;
+  logic                      s2_last;
+  logic [1:0][CELL_BITS-1:0] s2_max;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      s2_valid <= 1'b0;
+    else
+      s2_valid <= s1_valid;
+  end
+
+  always_ff @(posedge clk) begin
+    s2_last <= s1_last;
+    for (int pair = 0; pair < 2; pair++)
+      s2_max[pair] <= larger(s1_max[2*pair], s1_max[2*pair + 1]);
+  end
+
+  // ===========================================================================
+  // Running and tile maximum (stage 3)
+  // ===========================================================================
+
+  // The three comparisons run side by side, so the stage is one comparison
+  // deep. high_over_running alone selects the high maximum, because when the
+  // low maximum loses only to the running maximum, the high one is below it.
+  logic [CELL_BITS-1:0] running_max;
+  logic                 low_over_high;
+  logic                 low_over_running;
+  logic                 high_over_running;
+  logic                 low_wins;
+  logic [CELL_BITS-1:0] peak;
+
+  assign low_over_high     = (s2_max[0] >= s2_max[1]);
+  assign low_over_running  = (s2_max[0] >= running_max);
+  assign high_over_running = (s2_max[1] >= running_max);
+  assign low_wins          = low_over_high && low_over_running;
+  assign peak              = low_wins ? s2_max[0] : high_over_running ? s2_max[1] : running_max;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      running_max <= '0;
+    else if (s2_valid)
+      running_max <= s2_last ? '0 : peak;
+  end
+
+  always_ff @(posedge clk) begin
+    if (s2_valid && s2_last)
+      tile_max <= peak;
+  end
+
+  // ===========================================================================
+  // Assertions
+  // ===========================================================================
+
+  // Pipeline empty at the tile-done event
+  always @(posedge clk) begin
+    if (rst_n && ev_tile_done) begin
+      assert (!s0_valid && !s1_valid && !s2_valid);
+    end
+  end
+
+endmodule
diff --git a/rtl/pec_engine.sv b/rtl/pec_engine.sv
index 7df9501..f480959 100644
--- a/rtl/pec_engine.sv
+++ b/rtl/pec_engine.sv
@@ -115,14 +115,15 @@ module pec_engine
   // Registers
   // ===========================================================================
 
-  logic       cfg_enable;
-  logic [2:0] cfg_terms;
-  logic [7:0] cfg_ratio;
-  logic       cfg_valid;
-  logic       busy;
-  logic       ev_tile_done;
-  logic       ev_short;
-  logic       ev_long;
+  logic                 cfg_enable;
+  logic [2:0]           cfg_terms;
+  logic [7:0]           cfg_ratio;
+  logic                 cfg_valid;
+  logic                 busy;
+  logic [CELL_BITS-1:0] tile_max;
+  logic                 ev_tile_done;
+  logic                 ev_short;
+  logic                 ev_long;
 
   pec_apb_regs u_apb_regs (
     .pclk         (pclk),
@@ -142,6 +143,7 @@ module pec_engine
     .cfg_ratio    (cfg_ratio),
     .cfg_valid    (cfg_valid),
     .stat_busy    (busy),
+    .tile_max     (tile_max),
     .ev_tile_done (ev_tile_done),
     .ev_short     (ev_short),
     .ev_long      (ev_long)
@@ -332,6 +334,8 @@ module pec_engine
   // Output
   // ===========================================================================
 
+  logic [WORD_BITS-1:0] fifo_data;
+
   pec_output u_output (
     .clk            (clk),
     .gclk           (output_clk),
@@ -346,12 +350,27 @@ module pec_engine
     .dose_rdata1    (dose_rdata1),
     .out_allow      (out_allow),
     .out_done       (out_done),
+    .fifo_data      (fifo_data),
     .dose_valid     (dose_valid),
     .dose_data      (dose_data),
     .dose_last      (dose_last),
     .dose_ready     (dose_ready)
   );
 
+  // ===========================================================================
+  // Dose maximum
+  // ===========================================================================
+
+  pec_dose_max u_dose_max (
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .fifo_valid   (out_rd_valid),
+    .fifo_last    (out_rd_last),
+    .fifo_data    (fifo_data),
+    .ev_tile_done (ev_tile_done),
+    .tile_max     (tile_max)
+  );
+
   // ===========================================================================
   // Memories
   // ===========================================================================
diff --git a/rtl/pec_output.sv b/rtl/pec_output.sv
index a84daee..e2e4c1b 100644
--- a/rtl/pec_output.sv
+++ b/rtl/pec_output.sv
@@ -19,6 +19,7 @@ module pec_output
   input  logic [WORD_BITS-1:0]  dose_rdata1,
   output logic                  out_allow,
   output logic                  out_done,
+  output logic [WORD_BITS-1:0]  fifo_data,
 
   output logic                  dose_valid,
   output logic [WORD_BITS-1:0]  dose_data,
@@ -47,6 +48,7 @@ module pec_output
   assign left_half  = out_rd_odd_row ? left_word[WORD_BITS-1:HALF_BITS] : left_word[HALF_BITS-1:0];
   assign right_half = out_rd_odd_row ? right_word[WORD_BITS-1:HALF_BITS] : right_word[HALF_BITS-1:0];
   assign entry_in   = {out_rd_last, right_half, left_half};
+  assign fifo_data  = entry_in[WORD_BITS-1:0];
 
   // ===========================================================================
   // Read credit
diff --git a/rtl/pec_pkg.sv b/rtl/pec_pkg.sv
index b0b4ed5..cbf5168 100644
--- a/rtl/pec_pkg.sv
+++ b/rtl/pec_pkg.sv
@@ -32,6 +32,6 @@ package pec_pkg;
   localparam int WRITE_CYCLE       = 17;
 
   // Register bank
-  localparam logic [31:0] BLOCK_ID = 32'h5045_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h5045_4302;
 
 endpackage
