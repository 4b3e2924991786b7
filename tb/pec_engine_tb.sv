// =============================================================================
// pec_engine_tb.sv : self-checking top-level testbench of pec_engine
// =============================================================================

module pec_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pec_reference_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.217;
  localparam real DRIVE_NS       = 0.1;
  localparam real SAMPLE_NS      = 0.05;
  localparam real TEST_NS        = 0.2;
  localparam real RUN_LIMIT_NS   = 400_000.0;

  localparam int     MAX_CASES  = 64;
  localparam int     MAX_TILES  = 1024;
  localparam int     MAX_ERRORS = 10;
  localparam longint WAIT_LIMIT = 40_000;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_RATIO  = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR  = 12'h010;
  localparam logic [11:0] ADDR_TILES  = 12'h014;

  localparam logic [31:0] BLOCK_ID    = 32'h5045_4301;
  localparam logic [31:0] CTRL_RESET  = 32'h0000_0040;

  localparam string CASE_DIR = "tests/cases";

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         cov_valid  = 1'b0;
  logic         cov_last   = 1'b0;
  logic [63:0]  cov_data   = '0;
  logic         cov_ready;
  logic         dose_valid;
  logic         dose_last;
  logic [127:0] dose_data;
  logic         dose_ready = 1'b0;
  logic         pclk       = 1'b0;
  logic         presetn    = 1'b0;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [31:0]  scan_in    = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  pec_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cov_valid   (cov_valid),
    .cov_data    (cov_data),
    .cov_last    (cov_last),
    .cov_ready   (cov_ready),
    .dose_valid  (dose_valid),
    .dose_data   (dose_data),
    .dose_last   (dose_last),
    .dose_ready  (dose_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  pec_apb_master u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ===========================================================================
  // Run options and clocks
  // ===========================================================================

  string test_name    = "workload";
  int    seed         = 1;
  real   period_ns    = 0.88888;
  real   clk_high_ns  = 0.444;
  real   clk_low_ns   = 0.445;
  real   clk_cycle_ns = 0.889;

  // The clk period is rounded to whole picoseconds (889 ps for 888.88 ps)
  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns  = (period_ps / 2) / 1000.0;
    clk_low_ns   = (period_ps - period_ps / 2) / 1000.0;
    clk_cycle_ns = period_ps / 1000.0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  int     error_count        = 0;
  longint check_count        = 0;
  longint words_checked      = 0;
  int     tiles_checked      = 0;
  longint cycle              = 0;
  longint pclk_cycle         = 0;
  int     figure_tile_cycles = 0;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // A private generator keeps every run repeatable on any simulator
  logic [31:0] random_state = 32'h1234_5678;

  // ===========================================================================
  // Sampling
  // ===========================================================================

  // Outputs are sampled just before each edge and inputs change just after
  // it, so the cycle model of the bench sees no race with the design.
  logic         s_rst_n;
  logic         s_cov_ready;
  logic         s_dose_valid;
  logic         s_dose_last;
  logic [127:0] s_dose_data;
  logic         s_presetn;
  logic         s_pready;
  logic         s_pslverr;
  logic [31:0]  s_prdata;

  initial begin
    s_rst_n      = 1'b0;
    s_cov_ready  = 1'b0;
    s_dose_valid = 1'b0;
    s_dose_last  = 1'b0;
    s_dose_data  = '0;
    s_presetn    = 1'b0;
    s_pready     = 1'b0;
    s_pslverr    = 1'b0;
    s_prdata     = '0;
  end

  always begin
    @(posedge clk);
    #(clk_cycle_ns - SAMPLE_NS);
    s_rst_n      = rst_n;
    s_cov_ready  = cov_ready;
    s_dose_valid = dose_valid;
    s_dose_last  = dose_last;
    s_dose_data  = dose_data;
  end

  always begin
    @(posedge pclk);
    #(PCLK_PERIOD_NS - SAMPLE_NS);
    s_presetn = presetn;
    s_pready  = apb_pready;
    s_pslverr = apb_pslverr;
    s_prdata  = apb_prdata;
  end

  // ===========================================================================
  // Output edges
  // ===========================================================================

  realtime clk_edge_time  = -1.0;
  realtime pclk_edge_time = -1.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge pclk)
    pclk_edge_time = $realtime;

  // ===========================================================================
  // Test vectors
  // ===========================================================================

  logic [63:0]  case_params   [MAX_CASES];
  logic [63:0]  case_coverage [MAX_CASES * TILE_WORDS];
  logic [127:0] case_dose     [MAX_CASES * MAX_DOSE_WORDS];
  int           case_count = 0;

  // ===========================================================================
  // Tile records
  // ===========================================================================

  class expected_tile;
    int         id;
    string      name;
    int         candidates;
    int         terms [2];
    int         ratio [2];
    int         count [2];
    dose_word_t words [2][MAX_DOSE_WORDS];
    bit         short_tile;
    bit         long_tile;
    int         index;
    bit         alive [2];
    bit         failed;
    int         chosen;
  endclass

  expected_tile expected_queue [$];
  expected_tile current_tile = null;

  int      next_tile_id = 0;
  bit      tile_first_seen  [MAX_TILES];
  longint  tile_first_cycle [MAX_TILES];
  realtime tile_first_time  [MAX_TILES];
  int      tile_input_words [MAX_TILES];
  realtime tile_last_time   [MAX_TILES];
  bit      tile_done_seen   [MAX_TILES];
  longint  tile_done_cycle  [MAX_TILES];
  bit      tile_dropped     [MAX_TILES];
  int      tile_chosen      [MAX_TILES];
  int      tile_terms_used  [MAX_TILES];

  initial begin
    for (int i = 0; i < MAX_TILES; i++) begin
      tile_first_seen[i]  = 1'b0;
      tile_first_cycle[i] = 0;
      tile_first_time[i]  = 0.0;
      tile_input_words[i] = 0;
      tile_last_time[i]   = 0.0;
      tile_done_seen[i]   = 1'b0;
      tile_done_cycle[i]  = 0;
      tile_dropped[i]     = 1'b0;
      tile_chosen[i]      = -1;
      tile_terms_used[i]  = 0;
    end
  end

  // ===========================================================================
  // Register model
  // ===========================================================================

  bit       model_enable = 1'b0;
  int       model_terms  = 4;
  int       model_ratio  = 0;
  int       model_tiles  = 0;
  bit [1:0] model_error  = 2'b00;

  // ===========================================================================
  // Coverage source
  // ===========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        first;
    logic        discard;
    logic        closes;
    logic        word_511;
    logic        gate;
    logic [15:0] tile;
  } beat_t;

  beat_t       source_queue [$];
  logic        source_valid     = 1'b0;
  logic [63:0] source_data      = '0;
  logic        source_last      = 1'b0;
  bit          source_hold      = 1'b0;
  bit          source_gate_open = 1'b0;
  int          gap_percent      = 0;
  int          gap_burst        = 1;
  int          gap_left         = 0;
  int          withdraw_percent = 0;
  longint      words_accepted   = 0;
  int          closed_tile      = -1;
  longint      closed_cycle     = 0;
  int          beyond_words     = 0;
  int          word_511_tile    = -1;
  longint      word_511_cycle   = -10;

  // ===========================================================================
  // Dose sink and scoreboard
  // ===========================================================================

  int           ready_percent = 100;
  int           ready_burst   = 1;
  int           ready_left    = 0;
  logic         sink_ready    = 1'b0;
  bit           check_rate    = 1'b0;
  bit           hold_pending  = 1'b0;
  logic [127:0] hold_data     = '0;
  logic         hold_last     = 1'b0;

  // ===========================================================================
  // Reset monitors
  // ===========================================================================

  // Edge R is the first clk edge that samples rst_n low and S the first that
  // samples it high again. The ports may transfer up to R + 1 and must stay
  // quiet from R + 2 until S + 3, the edge at which the core leaves reset.
  // The APB port likewise completes up to P + 2 and is quiet to Q + 3. With
  // scan_mode 1 the synchronizers are bypassed, so both ports are quiet from
  // edge R or P and the logic behind them leaves reset at S or Q.
  bit      core_in_reset    = 1'b1;
  bit      core_power_on    = 1'b1;
  int      core_low_edges   = 0;
  int      core_high_edges  = 0;
  bit      apb_in_reset     = 1'b1;
  int      apb_low_edges    = 0;
  int      apb_high_edges   = 0;
  realtime apb_p_time       = 0.0;
  realtime apb_q_time       = 0.0;
  bit      core_reset_level = 1'b0;
  bit      apb_reset_level  = 1'b0;
  bit      test_mode_level  = 1'b0;
  event    reset_event;

  // ===========================================================================
  // Tiles
  // ===========================================================================

  typedef struct {
    coverage_tile_t coverage;
    int             sent;
    int             extra;
    int             ratio;
    int             terms;
    int             vector;
    string          name;
  } tile_plan_t;

  // ===========================================================================
  // Test: core reset
  // ===========================================================================

  int events_tiles = 0;
  int events_short = 0;
  int events_long  = 0;

  // ===========================================================================
  // Test: APB reset
  // ===========================================================================

  typedef struct {
    realtime     setup_time;
    realtime     end_time;
    int          waits;
    logic [31:0] data;
    bit          error;
    bit          timed_out;
  } access_record_t;

  // ===========================================================================
  // Bench methods
  // ===========================================================================

  // Every task and function is a static method of this class. Verilator
  // copies a module task into each of its callers, which made this bench take
  // half an hour to build, while a class method is compiled once.
  class bench;

    // =========================================================================
    // Results
    // =========================================================================

    static function automatic void fail(input string check, input string message);
      error_count++;
      $display("ERROR %0.3f ns [%s] %s", $realtime, check, message);
    endfunction

    static function automatic void expect_true(input bit condition, input string check, input string message);
      check_count++;
      if (!condition)
        fail(check, message);
    endfunction

    static task automatic finish_run();
      $display("SUMMARY test=%s seed=%0d tiles=%0d words=%0d apb=%0d checks=%0d errors=%0d cycles=%0d time=%0.1f ns",
               test_name, seed, tiles_checked, words_checked, u_apb.access_count, check_count,
               error_count, cycle, $realtime);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // =========================================================================
    // Random numbers
    // =========================================================================

    static function automatic logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function automatic int random_below(input int limit);
      return int'(random_word() % 32'(limit));
    endfunction

    // =========================================================================
    // Test vectors
    // =========================================================================

    static function automatic int case_ratio(input int index);
      return int'(case_params[index][7:0]);
    endfunction

    static function automatic int case_terms(input int index);
      return int'(case_params[index][15:8]);
    endfunction

    static function automatic int case_words(input int index);
      return int'(case_params[index][31:16]);
    endfunction

    static function automatic int case_sent(input int index);
      return int'(case_params[index][47:32]);
    endfunction

    // A missing file leaves the filler in place and fails below
    static task automatic load_cases();
      coverage_tile_t coverage;
      dose_tile_t     words;
      int             count;
      int             mismatches;

      for (int i = 0; i < MAX_CASES; i++)
        case_params[i] = '1;
      $readmemh({CASE_DIR, "/params.hex"}, case_params);
      $readmemh({CASE_DIR, "/coverage.hex"}, case_coverage);
      $readmemh({CASE_DIR, "/dose.hex"}, case_dose);

      while (case_count < MAX_CASES && case_params[case_count][63:48] == 16'h0000)
        case_count++;
      if (case_count == 0) begin
        fail("vectors", {"no case read from ", CASE_DIR, "/params.hex"});
        finish_run();
      end

      // Reference arithmetic against the model
      mismatches = 0;
      for (int index = 0; index < case_count; index++) begin
        expect_true(case_terms(index) >= 1 && case_terms(index) <= 4
                    && case_words(index) == dose_word_count(case_terms(index))
                    && case_sent(index) >= 1 && case_sent(index) <= TILE_WORDS,
                    "vectors", $sformatf("case %0d has bad parameters %h", index, case_params[index]));
        for (int j = 0; j < TILE_WORDS; j++)
          coverage[j] = case_coverage[index * TILE_WORDS + j];
        count = dose_words(coverage, case_ratio(index), case_terms(index), words);
        for (int j = 0; j < count; j++) begin
          if (words[j] !== case_dose[index * MAX_DOSE_WORDS + j] && mismatches == 0) begin
            fail("vectors", $sformatf("reference disagrees with case %0d word %0d: %h against %h",
                                      index, j, words[j], case_dose[index * MAX_DOSE_WORDS + j]));
            mismatches++;
          end
        end
      end
      $display("NOTE %0d vector cases loaded from %s and matched by the reference", case_count, CASE_DIR);
    endtask

    // =========================================================================
    // Register model
    // =========================================================================

    static function automatic logic [31:0] model_ctrl();
      return {25'd0, 3'(model_terms), 3'd0, model_enable};
    endfunction

    static function automatic void model_apb_reset();
      model_enable = 1'b0;
      model_terms  = 4;
      model_ratio  = 0;
      model_tiles  = 0;
      model_error  = 2'b00;
    endfunction

    // =========================================================================
    // Coverage source
    // =========================================================================

    static function automatic void source_drive();
      beat_t beat;
      if (source_valid)
        return;
      if (source_hold || source_queue.size() == 0)
        return;
      beat = source_queue[0];
      if (beat.gate && !source_gate_open)
        return;
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        gap_left = random_below(gap_burst);
        return;
      end
      source_valid = 1'b1;
      source_data  = beat.data;
      source_last  = beat.last;
    endfunction

    // After the word that closes a tile, one more word may be taken at the next
    // edge, and no other until the tile's last dose word has been accepted.
    // Word 511 is counted ahead, so cov_ready is already low at the edge after
    // it, whether or not a word is offered.
    static function automatic void source_step();
      beat_t beat;
      if (cycle == word_511_cycle + 1) begin
        check_count++;
        if (s_cov_ready !== 1'b0)
          fail("framing", $sformatf("cov_ready high at the edge after word 511 of tile %0d", word_511_tile));
      end
      if (source_valid && s_cov_ready) begin
        beat = source_queue.pop_front();
        words_accepted++;
        if (closed_tile >= 0 && !tile_done_seen[closed_tile] && !tile_dropped[closed_tile]) begin
          check_count++;
          if (cycle > closed_cycle + 1)
            fail("framing", $sformatf("word accepted %0d edges after tile %0d closed, before its last dose word",
                                      cycle - closed_cycle, closed_tile));
          else
            beyond_words++;
        end
        if (beat.first) begin
          tile_first_seen[beat.tile]  = 1'b1;
          tile_first_cycle[beat.tile] = cycle;
          tile_first_time[beat.tile]  = $realtime - DRIVE_NS;
        end
        if (!beat.discard) begin
          tile_input_words[beat.tile]++;
          tile_last_time[beat.tile] = $realtime - DRIVE_NS;
        end
        if (beat.closes) begin
          closed_tile  = int'(beat.tile);
          closed_cycle = cycle;
        end
        if (beat.word_511) begin
          word_511_tile  = int'(beat.tile);
          word_511_cycle = cycle;
        end
        source_valid = 1'b0;
      end
      if (source_hold && source_valid)
        source_valid = 1'b0;
      else if (source_valid && withdraw_percent > 0 && random_below(100) < withdraw_percent) begin
        source_valid = 1'b0;
        gap_left     = 1 + random_below(3);
      end
      source_drive();
    endfunction

    // =========================================================================
    // Dose sink and scoreboard
    // =========================================================================

    static function automatic string describe_candidate(input expected_tile tile, input int candidate);
      return $sformatf("terms %0d ratio %0d", tile.terms[candidate], tile.ratio[candidate]);
    endfunction

    // A word held in the skid buffer waits for the tile before it, so a tile's
    // time counts from its first word or from the end of the previous tile.
    static function automatic void finish_tile(input expected_tile tile);
      longint start;
      tile_done_seen[tile.id]  = 1'b1;
      tile_done_cycle[tile.id] = cycle;
      tiles_checked++;
      model_tiles++;
      if (tile.short_tile)
        model_error[0] = 1'b1;
      if (tile.long_tile)
        model_error[1] = 1'b1;
      if (tile.failed)
        return;
      tile_chosen[tile.id]     = tile.chosen;
      tile_terms_used[tile.id] = tile.terms[tile.chosen];
      start = tile_first_cycle[tile.id];
      if (tile.id > 0 && tile_done_seen[tile.id - 1] && tile_done_cycle[tile.id - 1] > start)
        start = tile_done_cycle[tile.id - 1];
      if (tile.terms[tile.chosen] == 4 && int'(cycle - start) > figure_tile_cycles)
        figure_tile_cycles = int'(cycle - start);
      $display("NOTE %0.3f ns tile %0d (%s) done: %s, %0d words, %0d cycles", $realtime - DRIVE_NS, tile.id,
               tile.name, describe_candidate(tile, tile.chosen), tile.index, cycle - start);
    endfunction

    // A tile with two candidates may use either configuration, but only whole
    static function automatic void accept_word(input logic [127:0] data, input logic last);
      bit    any_alive;
      bit    expected_last;
      string detail;

      if (current_tile == null) begin
        if (expected_queue.size() == 0) begin
          fail("dose", $sformatf("word %h accepted with no tile pending", data));
          return;
        end
        current_tile = expected_queue.pop_front();
      end

      words_checked++;
      check_count++;
      any_alive = 1'b0;
      detail    = "";
      for (int c = 0; c < current_tile.candidates; c++) begin
        if (!current_tile.alive[c])
          continue;
        expected_last = (current_tile.index == current_tile.count[c] - 1);
        if (current_tile.index >= current_tile.count[c]) begin
          current_tile.alive[c] = 1'b0;
          detail = {detail, $sformatf(" [%s: word beyond the %0d expected]",
                                      describe_candidate(current_tile, c), current_tile.count[c])};
        end
        else if (data !== current_tile.words[c][current_tile.index] || last !== expected_last) begin
          current_tile.alive[c] = 1'b0;
          detail = {detail, $sformatf(" [%s: expected %h last %0d]", describe_candidate(current_tile, c),
                                      current_tile.words[c][current_tile.index], expected_last)};
        end
        else
          any_alive = 1'b1;
      end

      if (!any_alive && !current_tile.failed) begin
        current_tile.failed = 1'b1;
        fail("dose", $sformatf("tile %0d (%s) word %0d: seen %h last %0d;%s", current_tile.id,
                               current_tile.name, current_tile.index, data, last, detail));
      end

      current_tile.index++;
      if (last) begin
        for (int c = current_tile.candidates - 1; c >= 0; c--)
          if (current_tile.alive[c])
            current_tile.chosen = c;
        finish_tile(current_tile);
        current_tile = null;
      end
    endfunction

    static function automatic void sink_step(input bit reset_window);
      bit accepted;

      if (reset_window)
        hold_pending = 1'b0;

      if (hold_pending) begin
        check_count++;
        if (!s_dose_valid)
          fail("dose", "dose_valid fell before its word was accepted");
        else if (s_dose_data !== hold_data || s_dose_last !== hold_last)
          fail("dose", $sformatf("word changed while waiting: %h last %0d became %h last %0d",
                                 hold_data, hold_last, s_dose_data, s_dose_last));
      end

      if (check_rate && !reset_window && current_tile != null && !s_dose_valid)
        fail("rate", $sformatf("no word at clk edge %0d of tile %0d with dose_ready high (word %0d of %0d)",
                               cycle, current_tile.id, current_tile.index, current_tile.count[0]));

      accepted     = s_dose_valid && sink_ready && !reset_window;
      hold_pending = s_dose_valid && !sink_ready && !reset_window;
      hold_data    = s_dose_data;
      hold_last    = s_dose_last;

      if (s_dose_valid && $isunknown({s_dose_data, s_dose_last}))
        fail("unknown", "dose_data or dose_last unknown while dose_valid is high");

      if (accepted)
        accept_word(s_dose_data, s_dose_last);

      // Next dose_ready
      if (ready_left > 0)
        ready_left--;
      else if (ready_percent >= 100)
        sink_ready = 1'b1;
      else begin
        sink_ready = (random_below(100) < ready_percent);
        ready_left = random_below(ready_burst);
      end
    endfunction

    // =========================================================================
    // Reset monitors
    // =========================================================================

    static function automatic string core_edge_name();
      if (core_high_edges == 0)
        return $sformatf("R + %0d", core_low_edges - 1);
      return $sformatf("S + %0d", core_high_edges - 1);
    endfunction

    static function automatic string apb_edge_name();
      if (apb_high_edges == 0)
        return $sformatf("P + %0d", apb_low_edges - 1);
      return $sformatf("Q + %0d", apb_high_edges - 1);
    endfunction

    static function automatic void clk_step();
      cycle++;

      if (!s_rst_n) begin
        if (!core_in_reset || core_high_edges > 0)
          core_low_edges = 0;
        core_in_reset   = 1'b1;
        core_high_edges = 0;
        core_low_edges++;
      end
      else if (core_in_reset) begin
        core_high_edges++;
      end

      if (core_in_reset && core_low_edges >= (test_mode_level ? 1 : 3)
          && core_high_edges <= (test_mode_level ? 2 : 4)) begin
        check_count++;
        if (s_cov_ready !== 1'b0)
          fail("reset", {"cov_ready high at clk edge ", core_edge_name(), " of a core reset"});
        if (s_dose_valid !== 1'b0)
          fail("reset", {"dose_valid high at clk edge ", core_edge_name(), " of a core reset"});
      end

      if (!core_in_reset && $isunknown({s_cov_ready, s_dose_valid}))
        fail("unknown", "cov_ready or dose_valid unknown after reset");

      source_step();
      // A random start leaves dose_valid undefined until the power-on reset
      // has passed the synchronizer, so no word is taken before then.
      sink_step(core_in_reset && (core_power_on || core_low_edges >= (test_mode_level ? 1 : 3)));

      if (core_in_reset && core_high_edges >= 4) begin
        core_in_reset = 1'b0;
        core_power_on = 1'b0;
      end
    endfunction

    static function automatic void pclk_step();
      pclk_cycle++;

      if (!s_presetn) begin
        if (!apb_in_reset || apb_high_edges > 0) begin
          apb_low_edges = 0;
          apb_p_time    = $realtime - DRIVE_NS;
        end
        apb_in_reset   = 1'b1;
        apb_high_edges = 0;
        apb_low_edges++;
      end
      else if (apb_in_reset) begin
        if (apb_high_edges == 0)
          apb_q_time = $realtime - DRIVE_NS;
        apb_high_edges++;
      end

      if (apb_in_reset && apb_low_edges >= (test_mode_level ? 1 : 4)
          && apb_high_edges <= (test_mode_level ? 1 : 4)) begin
        check_count++;
        if (s_pready !== 1'b0)
          fail("reset", {"apb_pready high at pclk edge ", apb_edge_name(), " of an APB reset"});
      end

      if (!apb_in_reset && $isunknown({s_pready, s_pslverr}))
        fail("unknown", "apb_pready or apb_pslverr unknown after reset");
      if (!apb_in_reset && s_pready === 1'b1 && $isunknown(s_prdata))
        fail("unknown", "apb_prdata unknown in a completing access");

      if (apb_in_reset && apb_high_edges >= 4)
        apb_in_reset = 1'b0;
    endfunction

    // =========================================================================
    // Waiting
    // =========================================================================

    static task automatic wait_clk(input int cycles);
      repeat (cycles)
        @(posedge clk);
      #(TEST_NS);
    endtask

    static task automatic watchdog_fail(input string message);
      fail("watchdog", message);
      finish_run();
    endtask

    static task automatic wait_tile_done(input int id);
      longint limit;
      limit = cycle + WAIT_LIMIT;
      while (!tile_done_seen[id]) begin
        if (cycle > limit)
          watchdog_fail($sformatf("tile %0d not finished after %0d cycles (%0d input words accepted, %0d output words)",
                                  id, WAIT_LIMIT, tile_input_words[id],
                                  current_tile != null && current_tile.id == id ? current_tile.index : 0));
        wait_clk(1);
      end
    endtask

    static function automatic bit tile_started(input int id);
      if (!tile_first_seen[id])
        return 1'b0;
      if (id == 0)
        return 1'b1;
      return tile_done_seen[id - 1] || tile_dropped[id - 1];
    endfunction

    static task automatic wait_tile_started(input int id);
      longint limit;
      limit = cycle + WAIT_LIMIT;
      while (!tile_started(id)) begin
        if (cycle > limit)
          watchdog_fail($sformatf("tile %0d not started after %0d cycles", id, WAIT_LIMIT));
        wait_clk(1);
      end
    endtask

    static task automatic wait_input_words(input int id, input int words);
      longint limit;
      limit = cycle + WAIT_LIMIT;
      while (tile_input_words[id] < words) begin
        if (cycle > limit)
          watchdog_fail($sformatf("tile %0d took only %0d input words", id, tile_input_words[id]));
        wait_clk(1);
      end
    endtask

    static task automatic wait_output_words(input int id, input int words);
      longint limit;
      limit = cycle + WAIT_LIMIT;
      while (!(current_tile != null && current_tile.id == id && current_tile.index >= words)) begin
        if (cycle > limit || tile_done_seen[id])
          watchdog_fail($sformatf("tile %0d never reached output word %0d", id, words));
        wait_clk(1);
      end
    endtask

    // =========================================================================
    // Reset drivers
    // =========================================================================

    static task automatic set_core_reset(input bit level);
      core_reset_level = level;
      -> reset_event;
    endtask

    static task automatic set_apb_reset(input bit level);
      apb_reset_level = level;
      -> reset_event;
    endtask

    static task automatic set_test_mode(input bit level);
      test_mode_level = level;
      -> reset_event;
    endtask

    // Each reset changes between edges, at a fraction of the cycle after the
    // next edge, and never within 0.15 ns of an edge.
    static task automatic drive_core_reset(input bit level, input real fraction);
      @(posedge clk);
      #(0.15 + fraction * (clk_cycle_ns - 0.3));
      set_core_reset(level);
    endtask

    static task automatic drive_apb_reset(input bit level, input real fraction);
      @(posedge pclk);
      #(0.15 + fraction * (PCLK_PERIOD_NS - 0.3));
      set_apb_reset(level);
    endtask

    // =========================================================================
    // APB access
    // =========================================================================

    static function automatic bit expected_slverr(input bit write, input logic [11:0] address, input logic [31:0] data);
      if (address[1:0] != 2'b00 || address > ADDR_TILES)
        return 1'b1;
      if (write && address == ADDR_CTRL && (data[6:4] == 3'd0 || data[6:4] > 3'd4))
        return 1'b1;
      return 1'b0;
    endfunction

    static task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input int max_waits = 0);
      bit error;
      int waits;
      bit timed_out;
      bit expect_error;

      expect_error = expected_slverr(write, address, data);
      u_apb.access(write, address, data, read_data, error, waits, timed_out);
      if (timed_out) begin
        fail("apb", $sformatf("%s of %h never completed", write ? "write" : "read", address));
        return;
      end
      expect_true(waits <= max_waits, "apb",
                  $sformatf("%s of %h took %0d wait states (%0d allowed)", write ? "write" : "read",
                            address, waits, max_waits));
      expect_true(error === expect_error, "apb",
                  $sformatf("%s of %h data %h: PSLVERR %0d, expected %0d", write ? "write" : "read",
                            address, data, error, expect_error));
      if (!write && expect_error)
        expect_true(read_data === 32'd0, "apb", $sformatf("read of %h with PSLVERR returned %h", address, read_data));
      if (!write && !expect_error)
        expect_true(!$isunknown(read_data), "unknown", $sformatf("read of %h returned %h", address, read_data));

      // Register model
      if (write && !expect_error) begin
        if (address == ADDR_CTRL) begin
          model_enable = data[0];
          model_terms  = int'(data[6:4]);
        end
        if (address == ADDR_RATIO)
          model_ratio = int'(data[7:0]);
        if (address == ADDR_ERROR)
          model_error = model_error & ~data[1:0];
      end
    endtask

    static task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int max_waits = 0);
      logic [31:0] unused;
      apb_access(1'b1, address, data, unused, max_waits);
    endtask

    static task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input int max_waits = 0);
      apb_access(1'b0, address, '0, data, max_waits);
    endtask

    static task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected,
                                  input string what, input int max_waits = 0);
      logic [31:0] data;
      apb_read(address, data, max_waits);
      expect_true(data === expected, "register",
                  $sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
    endtask

    static task automatic wait_config_valid(output int polls);
      logic [31:0] status;
      polls = 0;
      forever begin
        apb_read(ADDR_STATUS, status);
        polls++;
        if (status[1])
          return;
        if (polls >= 100) begin
          fail("register", "STATUS.CONFIG_VALID did not rise within 100 reads");
          return;
        end
      end
    endtask

    // Writes only what changes, then waits until the core holds the copy
    static task automatic configure(input int terms, input int ratio, input bit enable = 1'b1);
      int polls;
      if (ratio != model_ratio)
        apb_write(ADDR_RATIO, 32'(ratio));
      if (terms != model_terms || enable != model_enable)
        apb_write(ADDR_CTRL, {25'd0, 3'(terms), 3'd0, enable});
      wait_config_valid(polls);
    endtask

    // Registers after the traffic has settled
    static task automatic check_quiet(input string where);
      u_apb.idle_cycles(40);
      apb_read_check(ADDR_STATUS, 32'h0000_0002, {where, ": STATUS (BUSY 0, CONFIG_VALID 1)"});
      apb_read_check(ADDR_TILES, 32'(model_tiles & 16'hFFFF), {where, ": TILES"});
      apb_read_check(ADDR_ERROR, 32'(model_error), {where, ": ERROR"});
      apb_read_check(ADDR_CTRL, model_ctrl(), {where, ": CTRL"});
      apb_read_check(ADDR_RATIO, 32'(model_ratio), {where, ": RATIO"});
    endtask

    // =========================================================================
    // Tiles
    // =========================================================================

    static function automatic void random_coverage(output coverage_tile_t coverage, input int style);
      for (int j = 0; j < TILE_WORDS; j++) begin
        case (style)
          0:       coverage[j] = {random_word(), random_word()};
          1:       coverage[j] = '0;
          2:       coverage[j] = '1;
          3:       coverage[j] = ((j / 8) % 2 == 0) ? 64'hFF00_FF00_FF00_FF00 : 64'h00FF_00FF_00FF_00FF;
          default: coverage[j] = {random_word(), random_word()} & {8{(random_below(2) != 0) ? 8'hFF : 8'h00}};
        endcase
      end
    endfunction

    static function automatic tile_plan_t plan_from_case(input int index);
      tile_plan_t plan;
      for (int j = 0; j < TILE_WORDS; j++)
        plan.coverage[j] = case_coverage[index * TILE_WORDS + j];
      plan.sent   = case_sent(index);
      plan.extra  = 0;
      plan.ratio  = case_ratio(index);
      plan.terms  = case_terms(index);
      plan.vector = index;
      plan.name   = $sformatf("case %0d", index);
      return plan;
    endfunction

    static function automatic tile_plan_t plan_random(input int terms, input int ratio, input int style,
                                               input string name, input int sent = TILE_WORDS);
      tile_plan_t plan;
      random_coverage(plan.coverage, style);
      for (int j = sent; j < TILE_WORDS; j++)
        plan.coverage[j] = '0;
      plan.sent   = sent;
      plan.extra  = 0;
      plan.ratio  = ratio;
      plan.terms  = terms;
      plan.vector = -1;
      plan.name   = name;
      return plan;
    endfunction

    static function automatic void fill_candidate(input expected_tile tile, input int candidate,
                                           input tile_plan_t plan, input int terms, input int ratio);
      dose_tile_t words;
      tile.terms[candidate] = terms;
      tile.ratio[candidate] = ratio;
      tile.alive[candidate] = 1'b1;
      if (plan.vector >= 0 && terms == case_terms(plan.vector) && ratio == case_ratio(plan.vector)) begin
        tile.count[candidate] = case_words(plan.vector);
        for (int j = 0; j < MAX_DOSE_WORDS; j++)
          tile.words[candidate][j] = case_dose[plan.vector * MAX_DOSE_WORDS + j];
      end
      else begin
        tile.count[candidate] = dose_words(plan.coverage, ratio, terms, words);
        for (int j = 0; j < MAX_DOSE_WORDS; j++)
          tile.words[candidate][j] = words[j];
      end
    endfunction

    // Queues a tile at the source and its expected words at the sink. With
    // other_terms set, the tile may use either configuration.
    static function automatic int queue_tile(input tile_plan_t plan, input int gate_at = -1,
                                      input int other_terms = 0, input int other_ratio = 0);
      expected_tile tile;
      beat_t        beat;
      int           id;

      id = next_tile_id;
      next_tile_id++;
      if (id >= MAX_TILES) begin
        fail("bench", "tile table full");
        return id;
      end
      tile            = new();
      tile.id         = id;
      tile.name       = plan.name;
      tile.candidates = (other_terms != 0) ? 2 : 1;
      tile.short_tile = (plan.sent < TILE_WORDS);
      tile.long_tile  = (plan.extra > 0);
      tile.index      = 0;
      tile.failed     = 1'b0;
      tile.chosen     = 0;
      tile.alive[1]   = 1'b0;
      fill_candidate(tile, 0, plan, plan.terms, plan.ratio);
      if (other_terms != 0)
        fill_candidate(tile, 1, plan, other_terms, other_ratio);
      expected_queue.push_back(tile);

      for (int j = 0; j < plan.sent + plan.extra; j++) begin
        beat.data     = (j < TILE_WORDS) ? plan.coverage[j] : {random_word(), random_word()};
        beat.last     = (plan.extra > 0) ? (j == plan.sent + plan.extra - 1) : (j == plan.sent - 1);
        beat.first    = (j == 0);
        beat.discard  = (j >= TILE_WORDS);
        beat.closes   = (plan.extra > 0) ? (j == TILE_WORDS - 1) : (j == plan.sent - 1);
        beat.word_511 = (j == TILE_WORDS - 1);
        beat.gate     = (j == gate_at);
        beat.tile     = 16'(id);
        source_queue.push_back(beat);
      end
      return id;
    endfunction

    // Sends tiles back to back. The configuration of tile i is written once
    // tile i-1 has started and confirmed before tile i-1 ends, so tile i takes
    // it at its own start while the input stays continuous.
    static task automatic run_stream(input tile_plan_t plans [$]);
      int ids [$];
      configure(plans[0].terms, plans[0].ratio);
      ids.push_back(queue_tile(plans[0]));
      for (int i = 1; i < plans.size(); i++) begin
        wait_tile_started(ids[i - 1]);
        if (plans[i].terms != model_terms || plans[i].ratio != model_ratio) begin
          u_apb.idle_cycles(2);
          configure(plans[i].terms, plans[i].ratio);
          expect_true(!tile_done_seen[ids[i - 1]], "bench",
                      $sformatf("configuration of tile %0d confirmed only after tile %0d ended", ids[i - 1] + 1,
                                ids[i - 1]));
        end
        ids.push_back(queue_tile(plans[i]));
      end
      wait_tile_done(ids[ids.size() - 1]);
    endtask

    // Drops every tile the core reset discards. Without a source reset, the
    // words not yet taken become a tile of their own.
    static function automatic int core_reset_flush(input bit source_reset);
      tile_plan_t plan;
      int         remaining;

      if (current_tile != null) begin
        tile_dropped[current_tile.id] = 1'b1;
        current_tile = null;
      end
      while (expected_queue.size() > 0)
        tile_dropped[expected_queue.pop_front().id] = 1'b1;
      hold_pending = 1'b0;

      if (source_reset || source_queue.size() == 0) begin
        source_queue.delete();
        return -1;
      end

      remaining = source_queue.size();
      for (int j = 0; j < TILE_WORDS; j++)
        plan.coverage[j] = (j < remaining) ? source_queue[j].data : '0;
      for (int j = 0; j < remaining; j++)
        if (source_queue[j].tile != source_queue[0].tile || source_queue[j].discard)
          fail("bench", "core reset with more than one tile at the source");
      plan.sent   = remaining;
      plan.extra  = 0;
      plan.ratio  = model_ratio;
      plan.terms  = model_terms;
      plan.vector = -1;
      plan.name   = $sformatf("fragment of %0d words", remaining);
      source_queue.delete();
      return queue_tile(plan);
    endfunction

    // =========================================================================
    // Power-on reset
    // =========================================================================

    static task automatic initial_reset();
      logic [31:0] data;
      bit          ready_seen;

      repeat (6)
        @(posedge pclk);
      drive_apb_reset(1'b1, 0.37);
      repeat (5)
        @(posedge clk);
      drive_core_reset(1'b1, 0.61);

      u_apb.idle_cycles(4);
      apb_read_check(ADDR_ID, BLOCK_ID, "ID after reset");
      apb_read_check(ADDR_CTRL, CTRL_RESET, "CTRL after reset");
      apb_read_check(ADDR_RATIO, 32'h0000_0000, "RATIO after reset");
      apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR after reset");
      apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES after reset");
      apb_read(ADDR_STATUS, data);
      expect_true(data[31:2] == 30'd0 && data[0] == 1'b0, "register",
                  $sformatf("STATUS %h after reset", data));

      ready_seen = 1'b0;
      repeat (200) begin
        wait_clk(1);
        if (s_cov_ready !== 1'b0 || s_dose_valid !== 1'b0)
          ready_seen = 1'b1;
      end
      expect_true(!ready_seen, "reset", "cov_ready or dose_valid high after reset with ENABLE 0");
      check_quiet("after reset");
    endtask

    // =========================================================================
    // Case selection
    // =========================================================================

    static function automatic bit case_is_full(input int index);
      return case_sent(index) == TILE_WORDS;
    endfunction

    static function automatic bit case_uniform(input int index, input logic [63:0] value);
      for (int j = 0; j < TILE_WORDS; j++)
        if (case_coverage[index * TILE_WORDS + j] !== value)
          return 1'b0;
      return 1'b1;
    endfunction

    // =========================================================================
    // Test: workload
    // =========================================================================

    static task automatic test_workload();
      tile_plan_t plans [$];
      for (int i = 0; i < case_count; i++)
        if (case_terms(i) == 4 && case_is_full(i))
          plans.push_back(plan_from_case(i));
      while (plans.size() < 8)
        plans.push_back(plan_random(4, 1 + random_below(255), 0, "random four-term tile"));
      ready_percent = 100;
      check_rate    = 1'b1;
      run_stream(plans);
      check_rate = 1'b0;
      check_quiet("after the workload");
      $display("FIGURE tile_cycles %0d", figure_tile_cycles);
    endtask

    // =========================================================================
    // Test: terms
    // =========================================================================

    static task automatic test_terms();
      tile_plan_t plans [$];
      int         per_terms [5] = '{0, 0, 0, 0, 0};
      for (int i = 0; i < case_count; i++)
        if (case_is_full(i)) begin
          plans.push_back(plan_from_case(i));
          per_terms[case_terms(i)]++;
        end
      for (int terms = 1; terms <= 4; terms++)
        plans.push_back(plan_random(terms, 1 + random_below(254), 0, "random tile"));
      ready_percent = 100;
      check_rate    = 1'b1;
      run_stream(plans);
      check_rate = 1'b0;
      for (int terms = 1; terms <= 4; terms++)
        $display("NOTE %0d vector tiles of %0d terms", per_terms[terms], terms);
      check_quiet("after the term tiles");
    endtask

    // =========================================================================
    // Test: extremes
    // =========================================================================

    static task automatic test_extremes();
      tile_plan_t plans [$];
      for (int i = 0; i < case_count; i++)
        if (case_is_full(i) && (case_ratio(i) == 0 || case_ratio(i) == 255
                                || case_uniform(i, '0) || case_uniform(i, '1)))
          plans.push_back(plan_from_case(i));
      plans.push_back(plan_random(4, 0, 2, "full coverage, ratio 0"));
      plans.push_back(plan_random(1, 255, 1, "zero coverage, ratio 255"));
      plans.push_back(plan_random(2, 255, 3, "column stripes, ratio 255"));
      plans.push_back(plan_random(3, 255, 4, "random full and empty cells, ratio 255"));
      plans.push_back(plan_random(4, 255, 2, "full coverage, ratio 255"));
      plans.push_back(plan_random(1, 1, 2, "full coverage, ratio 1"));
      ready_percent = 100;
      check_rate    = 1'b1;
      run_stream(plans);
      check_rate = 1'b0;
      check_quiet("after the extremes");
    endtask

    // =========================================================================
    // Test: stalls
    // =========================================================================

    static task automatic test_stalls();
      tile_plan_t plans [$];
      int         ids [$];
      int         picks [$];
      int         index;

      // One vector tile of each term count, then a random one
      for (int terms = 1; terms <= 4; terms++) begin
        picks.delete();
        for (int i = 0; i < case_count; i++)
          if (case_is_full(i) && case_terms(i) == terms)
            picks.push_back(i);
        if (picks.size() > 0)
          plans.push_back(plan_from_case(picks[random_below(picks.size())]));
        else
          plans.push_back(plan_random(terms, 1 + random_below(254), 0, "random tile"));
      end
      plans.push_back(plan_random(1 + random_below(4), 1 + random_below(254), 0, "random tile"));

      // Back-pressure and gaps change with every tile, and a waiting word is
      // sometimes withdrawn before it is taken
      configure(plans[0].terms, plans[0].ratio);
      withdraw_percent = 5;
      for (int i = 0; i < plans.size(); i++) begin
        index = (i + seed) % 5;
        case (index)
          0:       begin ready_percent = 50; ready_burst = 1;  gap_percent = 30; gap_burst = 3;  end
          1:       begin ready_percent = 20; ready_burst = 4;  gap_percent = 5;  gap_burst = 40; end
          2:       begin ready_percent = 80; ready_burst = 30; gap_percent = 50; gap_burst = 1;  end
          3:       begin ready_percent = 35; ready_burst = 60; gap_percent = 10; gap_burst = 8;  end
          default: begin ready_percent = 65; ready_burst = 2;  gap_percent = 70; gap_burst = 2;  end
        endcase
        if (i > 0) begin
          wait_tile_started(ids[i - 1]);
          u_apb.idle_cycles(2);
          configure(plans[i].terms, plans[i].ratio);
          expect_true(!tile_done_seen[ids[i - 1]], "bench",
                      $sformatf("configuration of tile %0d confirmed only after tile %0d ended", i, i - 1));
        end
        ids.push_back(queue_tile(plans[i]));
      end
      wait_tile_done(ids[ids.size() - 1]);
      ready_percent    = 100;
      gap_percent      = 0;
      withdraw_percent = 0;
      check_quiet("after the stalls");
    endtask

    // =========================================================================
    // Test: registers
    // =========================================================================

    // CONFIG_VALID falls on the write and rises once the new value is in the
    // core, so a tile started right after the rising read must use it. The
    // write is moved across the free-running transfer from trial to trial.
    static task automatic config_valid_tiles();
      logic [31:0] data;
      int          polls;
      int          id;
      int          terms;
      int          ratio;

      for (int trial = 0; trial < 8; trial++) begin
        terms = model_terms;
        ratio = model_ratio;
        if (trial % 2 == 0)
          ratio = (ratio + 61 + 7 * trial) % 256;
        else
          terms = (terms == 1) ? 2 : 1;

        source_hold = 1'b1;
        id = queue_tile(plan_random(terms, ratio, 0, $sformatf("tile right after CONFIG_VALID, trial %0d", trial)));
        u_apb.idle_cycles(trial % 5);
        if (trial % 2 == 0)
          apb_write(ADDR_RATIO, 32'(ratio));
        else
          apb_write(ADDR_CTRL, {25'd0, 3'(terms), 3'd0, 1'b1});
        apb_read(ADDR_STATUS, data);
        expect_true(data[1] === 1'b0, "register",
                    $sformatf("CONFIG_VALID still 1 in the read right after a %s write",
                              trial % 2 == 0 ? "RATIO" : "CTRL"));
        wait_config_valid(polls);
        source_hold = 1'b0;
        wait_tile_done(id);
        $display("NOTE CONFIG_VALID back after %0d reads, trial %0d", polls, trial);
      end
    endtask

    static task automatic test_registers();
      logic [31:0] data;
      logic [11:0] bad_address [$] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00B, 12'h015,
                                       12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
      int          polls;
      int          id;
      tile_plan_t  plan;

      // Back-to-back reads of every register
      apb_read_check(ADDR_ID, BLOCK_ID, "ID");
      apb_read_check(ADDR_CTRL, model_ctrl(), "CTRL");
      apb_read_check(ADDR_RATIO, 32'(model_ratio), "RATIO");
      apb_read_check(ADDR_STATUS, 32'h0000_0002, "STATUS");
      apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR");
      apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES");

      // CTRL and RATIO fields, other bits read 0
      for (int terms = 1; terms <= 4; terms++) begin
        apb_write(ADDR_CTRL, 32'hFFFF_FF8E | (32'(terms) << 4) | 32'(terms % 2));
        apb_read_check(ADDR_CTRL, (32'(terms) << 4) | 32'(terms % 2), "CTRL fields");
      end
      for (int value = 0; value < 4; value++) begin
        data = (value == 0) ? 32'h0 : (value == 1) ? 32'hFF : (value == 2) ? 32'hA5 : 32'h5A;
        apb_write(ADDR_RATIO, 32'hFFFF_FF00 | data);
        apb_read_check(ADDR_RATIO, data, "RATIO field");
      end

      // Rejected TERMS values leave CTRL and CONFIG_VALID alone
      configure(2, 99, 1'b1);
      for (int terms = 0; terms < 8; terms++) begin
        if (terms >= 1 && terms <= 4)
          continue;
        apb_write(ADDR_CTRL, (32'(terms) << 4));
        apb_read_check(ADDR_CTRL, 32'h0000_0021, $sformatf("CTRL after a write of TERMS %0d", terms));
        apb_read_check(ADDR_STATUS, 32'h0000_0002, $sformatf("STATUS after a write of TERMS %0d", terms));
      end

      // Read-only registers ignore writes
      apb_write(ADDR_ID, 32'h0);
      apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
      apb_write(ADDR_TILES, 32'hFFFF_FFFF);
      apb_read_check(ADDR_ID, BLOCK_ID, "ID after a write");
      apb_read_check(ADDR_STATUS, 32'h0000_0002, "STATUS after a write");
      apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES after a write");

      // Undefined addresses
      foreach (bad_address[i]) begin
        apb_read(bad_address[i], data);
        apb_write(bad_address[i], 32'hFFFF_FFFF);
      end
      apb_read_check(ADDR_CTRL, 32'h0000_0021, "CTRL after undefined writes");
      apb_read_check(ADDR_RATIO, 32'd99, "RATIO after undefined writes");
      apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR after undefined writes");
      apb_read_check(ADDR_STATUS, 32'h0000_0002, "STATUS after undefined writes");

      // CONFIG_VALID falls on an accepted write, even one that rewrites a value
      apb_write(ADDR_RATIO, 32'd99);
      apb_read_check(ADDR_STATUS, 32'h0000_0000, "STATUS right after a RATIO write");
      wait_config_valid(polls);
      apb_write(ADDR_CTRL, 32'h0000_0021);
      apb_read_check(ADDR_STATUS, 32'h0000_0000, "STATUS right after a CTRL write");
      wait_config_valid(polls);
      config_valid_tiles();

      // Mixed back-to-back traffic
      apb_write(ADDR_RATIO, 32'd77);
      apb_read_check(ADDR_RATIO, 32'd77, "RATIO back to back");
      apb_write(ADDR_CTRL, 32'h0000_0031);
      apb_read_check(ADDR_CTRL, 32'h0000_0031, "CTRL back to back");
      apb_read_check(ADDR_ID, BLOCK_ID, "ID back to back");
      apb_write(ADDR_CTRL, 32'h0000_0011);
      wait_config_valid(polls);
      check_quiet("after the configuration tiles");

      // BUSY, SHORT_TILE and TILES around a short tile
      plan = plan_random(1, 77, 0, "short tile of 100 words", 100);
      id   = queue_tile(plan);
      wait_tile_started(id);
      wait_clk(300);
      apb_read(ADDR_STATUS, data);
      expect_true(data[0] === 1'b1, "register", $sformatf("STATUS %h during a tile, BUSY expected", data));
      apb_read_check(ADDR_ERROR, 32'h0000_0001, "ERROR during a short tile");
      wait_tile_done(id);
      check_quiet("after a short tile");

      // W1C of each bit alone
      apb_write(ADDR_ERROR, 32'h0000_0002);
      apb_read_check(ADDR_ERROR, 32'h0000_0001, "ERROR after clearing LONG_TILE only");
      apb_write(ADDR_ERROR, 32'h0000_0000);
      apb_read_check(ADDR_ERROR, 32'h0000_0001, "ERROR after writing 0");
      apb_write(ADDR_ERROR, 32'hFFFF_FFFE);
      apb_read_check(ADDR_ERROR, 32'h0000_0001, "ERROR after clearing every bit but SHORT_TILE");
      apb_write(ADDR_ERROR, 32'h0000_0001);
      apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing SHORT_TILE");

      // LONG_TILE
      plan       = plan_random(1, 77, 0, "long tile with 9 extra words");
      plan.extra = 9;
      id         = queue_tile(plan);
      wait_tile_done(id);
      check_quiet("after a long tile");
      apb_write(ADDR_ERROR, 32'h0000_0001);
      apb_read_check(ADDR_ERROR, 32'h0000_0002, "ERROR after clearing SHORT_TILE only");
      apb_write(ADDR_ERROR, 32'h0000_0003);
      apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing both");
      check_quiet("at the end of the register test");
    endtask

    // =========================================================================
    // Test: framing
    // =========================================================================

    static task automatic test_framing();
      tile_plan_t plans [$];
      tile_plan_t plan;
      int         short_count;
      int         id;
      int         next_id;
      int         beyond;

      // Vector short tiles, each with a full tile right behind
      short_count = 0;
      for (int i = 0; i < case_count; i++)
        if (!case_is_full(i)) begin
          plans.push_back(plan_from_case(i));
          plans.push_back(plan_random(1 + random_below(4), 1 + random_below(254), 0, "tile after a short one"));
          short_count++;
        end
      expect_true(short_count > 0, "vectors", "no short tile among the vector cases");
      plans.push_back(plan_random(2, 200, 0, "short tile of 1 word", 1));
      plans.push_back(plan_random(2, 200, 0, "tile after a one-word tile"));
      run_stream(plans);
      check_quiet("after short tiles");
      apb_write(ADDR_ERROR, 32'h0000_0001);

      // Long tiles, one and 37 words over, each with a tile right behind
      plans.delete();
      plan       = plan_random(3, 180, 0, "long tile with 1 extra word");
      plan.extra = 1;
      plans.push_back(plan);
      plans.push_back(plan_random(3, 180, 0, "tile after a long one"));
      plan       = plan_random(1, 60, 0, "long tile with 37 extra words");
      plan.extra = 37;
      plans.push_back(plan);
      plans.push_back(plan_random(2, 60, 0, "tile after a long one"));
      run_stream(plans);
      check_quiet("after long tiles");
      apb_write(ADDR_ERROR, 32'h0000_0002);

      // Early cov_last with a TERMS change pending and the next tile right
      // behind it: the change must reach the next tile and not the short one.
      configure(4, 150);
      plan = plan_random(4, 150, 0, "short tile of 101 words, TERMS change pending", 101);
      id   = queue_tile(plan, 10);
      wait_input_words(id, 10);
      configure(1, 150);
      next_id = queue_tile(plan_random(1, 150, 0, "tile right after the early cov_last"));
      beyond = beyond_words;
      source_gate_open = 1'b1;
      wait_tile_done(next_id);
      source_gate_open = 1'b0;
      expect_true(tile_terms_used[id] == 4 && tile_terms_used[next_id] == 1, "framing",
                  $sformatf("terms used %0d and %0d, expected 4 and 1", tile_terms_used[id], tile_terms_used[next_id]));
      $display("NOTE early cov_last: %0d word taken at the edge after it", beyond_words - beyond);
      check_quiet("after the early cov_last");

      // ENABLE written 0 while the next tile's first word waits in the skid
      // buffer. The word starts its tile only once ENABLE 1 has been captured,
      // and the tile takes the values of that moment.
      configure(2, 90);
      id = queue_tile(plan_random(2, 90, 0, "short tile of 64 words, ENABLE 0 pending", 64), 10);
      wait_input_words(id, 10);
      configure(2, 90, 1'b0);
      next_id = queue_tile(plan_random(3, 45, 0, "tile held by ENABLE 0"));
      beyond = beyond_words;
      source_gate_open = 1'b1;
      wait_tile_done(id);
      source_gate_open = 1'b0;
      wait_clk(1500);
      expect_true(tile_input_words[next_id] <= 1 && current_tile == null && !tile_done_seen[next_id], "framing",
                  $sformatf("%0d words of the next tile taken with ENABLE 0, the last at %0.3f ns",
                            tile_input_words[next_id], tile_last_time[next_id]));
      $display("NOTE ENABLE 0: %0d word taken at the edge after the early cov_last", beyond_words - beyond);
      configure(3, 45, 1'b1);
      wait_tile_done(next_id);
      check_quiet("after the tile held by ENABLE 0");
      apb_write(ADDR_ERROR, 32'h0000_0003);
      check_quiet("at the end of the framing test");
    endtask

    // =========================================================================
    // Test: core reset
    // =========================================================================

    // Runs a one-term tile and counts its events since the last core reset
    static task automatic event_tile(input int kind);
      tile_plan_t plan;
      int         id;
      if (kind == 1)
        plan = plan_random(1, model_ratio, 0, "short tile of 30 words", 30);
      else begin
        plan = plan_random(1, model_ratio, 0, kind == 2 ? "long tile with 3 extra words" : "tile");
        if (kind == 2)
          plan.extra = 3;
      end
      id = queue_tile(plan);
      wait_tile_done(id);
      events_tiles++;
      if (kind == 1)
        events_short++;
      if (kind == 2)
        events_long++;
    endtask

    // Leaves an odd number of tile-done and framing events in the core
    static task automatic odd_events(input bit with_long);
      if (model_terms != 1)
        configure(1, model_ratio);
      if (with_long && events_long % 2 == 0)
        event_tile(2);
      if (events_short % 2 == 0)
        event_tile(1);
      if (events_tiles % 2 == 0)
        event_tile(0);
    endtask

    // Cuts a tile with a core reset asserted between clk edges. The ERROR bits
    // are cleared first, so a false event after the reset would show.
    static task automatic core_reset_case(input int number, input int phase, input int trigger,
                                   input bit source_reset, input int low_cycles, input real fraction,
                                   input int terms);
      tile_plan_t plan;
      int         id;
      int         fragment;
      int         recovery;

      odd_events(number == 0);
      check_quiet($sformatf("before core reset %0d", number));
      apb_write(ADDR_ERROR, 32'h0000_0003);
      configure(terms, 30 + 40 * number);

      plan = plan_random(terms, model_ratio, 0, "tile cut by a core reset");
      id   = queue_tile(plan);
      if (phase == 2) begin
        ready_percent = 30;
        ready_burst   = 3;
      end
      case (phase)
        0:       wait_input_words(id, trigger);
        1:       begin wait_input_words(id, TILE_WORDS); wait_clk(trigger); end
        default: wait_output_words(id, trigger);
      endcase

      // Assert, with an APB access while the core is held
      drive_core_reset(1'b0, fraction);
      $display("NOTE core reset %0d: phase %0d, source reset %0d, %0d cycles low, %s",
               number, phase, source_reset, low_cycles,
               $sformatf("cov_ready %0d dose_valid %0d at assertion", cov_ready, dose_valid));
      if (source_reset)
        source_hold = 1'b1;
      fork
        begin
          if (low_cycles >= 40)
            apb_read_check(ADDR_TILES, 32'(model_tiles), "TILES during a core reset");
        end
        begin
          wait_clk(3);
          fragment = core_reset_flush(source_reset);
          wait_clk(low_cycles - 3);
        end
      join

      // Release, with a coverage word and an APB access in the first cycle
      drive_core_reset(1'b1, 1.0 - fraction);
      ready_percent = 100;
      recovery = -1;
      if (source_reset)
        recovery = queue_tile(plan_random(terms, model_ratio, 0, "tile right after a core reset"));
      source_hold = 1'b0;
      u_apb.align();
      apb_read_check(ADDR_TILES, 32'(model_tiles), "TILES in the first cycle after a core reset");
      apb_read_check(ADDR_ERROR, 32'(model_error), "ERROR right after a core reset");

      events_tiles = 0;
      events_short = 0;
      events_long  = 0;
      if (fragment >= 0) begin
        wait_tile_done(fragment);
        events_tiles++;
        if (tile_input_words[fragment] < TILE_WORDS)
          events_short++;
      end
      if (recovery >= 0) begin
        wait_tile_done(recovery);
        events_tiles++;
      end
      check_quiet($sformatf("after core reset %0d", number));
    endtask

    // Core resets swept across the free-running status transfer, each after an
    // odd number of tile-done and error events with the ERROR bits cleared.
    // TILES and ERROR must not move.
    static task automatic status_reset_sweep();
      int id;
      for (int trial = 0; trial < 10; trial++) begin
        if (model_terms != 1)
          configure(1, model_ratio);
        event_tile(trial % 2 == 0 ? 1 : 2);
        check_quiet($sformatf("before status sweep reset %0d", trial));
        apb_write(ADDR_ERROR, 32'h0000_0003);

        id = queue_tile(plan_random(1, model_ratio, 0, "tile cut in the status sweep"));
        wait_input_words(id, 20 + 37 * trial);
        u_apb.align();
        #(4.7 * trial);
        drive_core_reset(1'b0, 0.1 * real'(trial % 10));
        source_hold = 1'b1;
        wait_clk(3);
        void'(core_reset_flush(1'b1));
        wait_clk(2 + trial % 4);
        drive_core_reset(1'b1, 0.5);
        source_hold  = 1'b0;
        events_tiles = 0;
        events_short = 0;
        events_long  = 0;
        u_apb.idle_cycles(30);
        check_quiet($sformatf("after status sweep reset %0d", trial));
      end
    endtask

    // A short core reset lands on every phase of the status handshake in
    // 1.3 ns steps. Each reset cuts a one-word tile whose SHORT_TILE event has
    // been counted and cleared, so the short-tile toggle is 1 at the reset and
    // a record missed or torn by it shows as a false SHORT_TILE.
    static task automatic status_reset_fine_sweep();
      logic [31:0] data;
      int          polls;
      for (int trial = 0; trial < 56; trial++) begin
        void'(queue_tile(plan_random(1, model_ratio, 0, "one-word tile cut in the fine status sweep", 1)));
        polls = 0;
        do begin
          apb_read(ADDR_ERROR, data);
          polls++;
        end while (data[0] !== 1'b1 && polls < 100);
        expect_true(data[0] === 1'b1, "reset", "SHORT_TILE of a one-word tile never arrived");
        apb_write(ADDR_ERROR, 32'h0000_0001);
        u_apb.idle_cycles(8);
        #(1.3 * real'(trial));
        drive_core_reset(1'b0, 0.37);
        wait_clk(3);
        void'(core_reset_flush(1'b1));
        wait_clk(1 + trial % 3);
        drive_core_reset(1'b1, 0.61);
        u_apb.idle_cycles(30);
        apb_read_check(ADDR_ERROR, 32'h0000_0000, $sformatf("ERROR after fine status sweep reset %0d", trial));
        apb_read_check(ADDR_TILES, 32'(model_tiles), $sformatf("TILES after fine status sweep reset %0d", trial));
      end
      events_tiles = 0;
      events_short = 0;
      events_long  = 0;
    endtask

    // A core reset of 4 and then 6 clk cycles is swept in 0.43 ns steps across
    // a whole status transfer. With a status hold of about 20 cycles or less,
    // the marked record goes out while the APB side is still acknowledging the
    // record that the reset cut, so the APB side misses it and compares the
    // next record with the old reference.
    static task automatic status_hold_sweep();
      logic [31:0] data;
      int          polls;
      for (int length = 4; length <= 6; length += 2) begin
        for (int step = 0; step < 150; step++) begin
          void'(queue_tile(plan_random(1, model_ratio, 0, "one-word tile cut in the hold sweep", 1)));
          polls = 0;
          do begin
            apb_read(ADDR_ERROR, data);
            polls++;
          end while (data[0] !== 1'b1 && polls < 100);
          expect_true(data[0] === 1'b1, "reset", "SHORT_TILE of a one-word tile never arrived");
          apb_write(ADDR_ERROR, 32'h0000_0001);
          u_apb.idle_cycles(8);
          #(0.43 * real'(step));
          drive_core_reset(1'b0, 0.37);
          wait_clk(3);
          void'(core_reset_flush(1'b1));
          wait_clk(length - 4);
          drive_core_reset(1'b1, 0.61);
          u_apb.idle_cycles(30);
          apb_read_check(ADDR_ERROR, 32'h0000_0000,
                         $sformatf("ERROR after a %0d-cycle core reset at step %0d of the hold sweep", length, step));
          apb_read_check(ADDR_TILES, 32'(model_tiles),
                         $sformatf("TILES after a %0d-cycle core reset at step %0d of the hold sweep", length, step));
        end
      end
      events_tiles = 0;
      events_short = 0;
      events_long  = 0;
    endtask

    // Core reset with scan_mode 1. The reset ports bypass the synchronizers,
    // so cov_ready falls with rst_n itself, between edges. The core then holds
    // no configuration until the handshake delivers it again.
    static task automatic core_reset_test_mode();
      int id;

      configure(2, 150);
      wait_clk(4);
      set_test_mode(1'b1);
      wait_clk(4);
      expect_true(s_cov_ready === 1'b1, "test mode", "cov_ready low with ENABLE 1 and scan_mode 1 before the core reset");

      drive_core_reset(1'b0, 0.5);
      #(0.01);
      expect_true(cov_ready === 1'b0, "test mode",
                  $sformatf("cov_ready %b 10 ps after rst_n fell with scan_mode 1", cov_ready));
      wait_clk(5);

      drive_core_reset(1'b1, 0.5);
      id = queue_tile(plan_random(2, 150, 0, "tile after a core reset in test mode"));
      wait_tile_done(id);
      set_test_mode(1'b0);
      check_quiet("after the core reset in test mode");
    endtask

    static task automatic test_core_reset();
      configure(1, 30);
      core_reset_case(0, 0, 200, 1'b0, 4, 0.30, 2);
      core_reset_case(1, 0, 300, 1'b1, 45, 0.70, 1);
      core_reset_case(2, 1, 400, 1'b1, 6, 0.50, 4);
      core_reset_case(3, 2, 40, 1'b0, 50, 0.15, 2);
      core_reset_case(4, 0, 5, 1'b0, 20, 0.85, 3);
      status_reset_sweep();
      status_reset_fine_sweep();
      status_hold_sweep();
      core_reset_test_mode();
      check_quiet("at the end of the core reset test");
    endtask

    // =========================================================================
    // Test: APB reset
    // =========================================================================

    // Accesses around an APB reset: one that ends by P + 2 completes normally,
    // one still in progress ends at Q + 4 with the reset values, and one whose
    // setup phase follows Q + 2 has no wait state.
    static function automatic void check_reset_access(input access_record_t record, input logic [31:0] old_value,
                                               input logic [31:0] reset_value, input string what);
      string detail;
      detail = $sformatf("%s: setup at %0.1f ns, end at %0.1f ns, P at %0.1f ns, Q at %0.1f ns, %0d waits, data %h",
                         what, record.setup_time, record.end_time, apb_p_time, apb_q_time, record.waits, record.data);
      if (record.timed_out) begin
        fail("reset", {detail, ", never completed"});
        return;
      end
      if (record.end_time <= apb_p_time + 2.0 * PCLK_PERIOD_NS + 0.01)
        expect_true(record.waits == 0 && record.data === old_value && !record.error, "reset",
                    {detail, $sformatf(", expected a normal access returning %h", old_value)});
      else if (record.setup_time > apb_q_time + 2.0 * PCLK_PERIOD_NS)
        expect_true(record.waits == 0 && record.data === reset_value && !record.error, "reset",
                    {detail, $sformatf(", expected a zero-wait access returning %h", reset_value)});
      else
        expect_true(record.end_time > apb_q_time + 4.0 * PCLK_PERIOD_NS - 0.01
                    && record.end_time < apb_q_time + 4.0 * PCLK_PERIOD_NS + 0.01
                    && record.data === reset_value && !record.error, "reset",
                    {detail, $sformatf(", expected the end at Q + 4 returning %h", reset_value)});
    endfunction

    static task automatic record_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output access_record_t record);
      u_apb.access(write, address, data, record.data, record.error, record.waits, record.timed_out);
      record.setup_time = u_apb.setup_time;
      record.end_time   = u_apb.end_time;
    endtask

    static task automatic apb_reset_case(input int variant, input int phase, input int low_cycles,
                                  input int terms, input int ratio, input real fraction);
      tile_plan_t     plan;
      int             id;
      int             next_id;
      int             polls;
      int             in_progress;
      bit             stop;
      logic [31:0]    data;
      logic [31:0]    old_ctrl;
      access_record_t record;
      access_record_t records [$];

      configure(terms, ratio);
      old_ctrl = model_ctrl();
      plan     = plan_random(terms, ratio, 0, "tile across an APB reset");
      id       = queue_tile(plan);
      next_id  = queue_tile(plan_random(3, 210 - variant, 0, "tile after an APB reset"));
      case (phase)
        0:       wait_input_words(id, 100 + 50 * variant);
        default: begin wait_input_words(id, TILE_WORDS); wait_clk(200); end
      endcase
      $display("NOTE APB reset %0d: phase %0d, %0d pclk cycles low", variant, phase, low_cycles);

      case (variant)
        0: begin
          // Bus idle through the reset, then a read in the first cycle after it
          drive_apb_reset(1'b0, fraction);
          model_apb_reset();
          repeat (low_cycles)
            @(posedge pclk);
          u_apb.align();
          set_apb_reset(1'b1);
          record_access(1'b0, ADDR_CTRL, '0, record);
          check_reset_access(record, old_ctrl, CTRL_RESET, "read in the first cycle after the APB reset");
          apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES right after the APB reset");
          apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR right after the APB reset");
        end
        1: begin
          // Held past the end of the tile in progress, so that only the cleared
          // core ENABLE keeps the next tile out
          drive_apb_reset(1'b0, fraction);
          model_apb_reset();
          wait_tile_done(id);
          wait_clk(1000);
          expect_true(tile_input_words[next_id] <= 1 && current_tile == null, "reset",
                      $sformatf("%0d words of the next tile taken in the APB reset, the last at %0.3f ns",
                                tile_input_words[next_id], tile_last_time[next_id]));

          // A write whose setup phase follows edge Q + 2 has no wait state
          drive_apb_reset(1'b1, fraction);
          u_apb.align();
          u_apb.idle_cycles(2);
          apb_write(ADDR_RATIO, 32'd5);
          expect_true(u_apb.setup_time > apb_q_time + 2.0 * PCLK_PERIOD_NS
                      && u_apb.end_time < apb_q_time + 4.0 * PCLK_PERIOD_NS + 0.01, "reset",
                      $sformatf("write after the APB reset set up at %0.1f ns and ended at %0.1f ns, Q at %0.1f ns",
                                u_apb.setup_time, u_apb.end_time, apb_q_time));
          apb_read_check(ADDR_RATIO, 32'd5, "RATIO written right after the APB reset");

          // The tile ended inside the reset, so its event may fall into the
          // first record, which only sets the reference
          u_apb.idle_cycles(40);
          apb_read(ADDR_TILES, data);
          expect_true(data == 32'd0 || data == 32'd1, "reset",
                      $sformatf("TILES %0d after a tile that ended inside the APB reset", data));
          model_tiles = int'(data);
          $display("NOTE TILES %0d after a tile that ended inside the APB reset", data);
        end
        default: begin
          // Back-to-back reads through the reset, asserted while apb_pready is high
          stop = 1'b0;
          fork
            begin
              while (!stop) begin
                record_access(1'b0, ADDR_CTRL, '0, record);
                records.push_back(record);
              end
            end
            begin
              wait (apb_penable === 1'b1 && apb_pready === 1'b1);
              #(3.3);
              set_apb_reset(1'b0);
              model_apb_reset();
              repeat (low_cycles)
                @(posedge pclk);
              drive_apb_reset(1'b1, fraction);
              repeat (8)
                @(posedge pclk);
              stop = 1'b1;
            end
          join
          in_progress = 0;
          foreach (records[i]) begin
            check_reset_access(records[i], old_ctrl, CTRL_RESET, $sformatf("read %0d across the APB reset", i));
            if (records[i].end_time > apb_p_time + 2.0 * PCLK_PERIOD_NS + 0.01
                && records[i].setup_time <= apb_q_time + 2.0 * PCLK_PERIOD_NS)
              in_progress++;
          end
          expect_true(in_progress == 1, "reset",
                      $sformatf("%0d reads spanned the APB reset, expected 1", in_progress));
        end
      endcase

      // The tile in progress keeps its snapshot and is counted afresh
      wait_tile_done(id);
      check_quiet($sformatf("after APB reset %0d", variant));

      // No new tile with ENABLE 0; only the word beyond the last may be taken
      wait_clk(2000);
      expect_true(tile_input_words[next_id] <= 1 && !tile_done_seen[next_id] && current_tile == null,
                  "reset", $sformatf("%0d words of the next tile taken after an APB reset, the last at %0.3f ns",
                                     tile_input_words[next_id], tile_last_time[next_id]));
      apb_read_check(ADDR_STATUS, 32'h0000_0002, "STATUS while waiting for ENABLE");

      apb_write(ADDR_RATIO, 32'(210 - variant));
      apb_write(ADDR_CTRL, 32'h0000_0031);
      wait_config_valid(polls);
      wait_tile_done(next_id);
      check_quiet($sformatf("after the tile behind APB reset %0d", variant));
    endtask

    // The APB reset clears the core ENABLE at the third clk edge after P + 2.
    // A tile whose first word is taken at that edge does not start, and since
    // cov_ready falls one edge later its second word is taken too, so both
    // wait in the skid buffer until ENABLE 1 is captured again. The first word
    // is offered one edge early, on time and one edge late.
    static task automatic apb_reset_skid();
      int id;
      int held;
      int both_held = 0;

      for (int trial = 0; trial < 3; trial++) begin
        configure(2, 100);
        source_hold = 1'b1;
        id = queue_tile(plan_random(2, 100, 0, $sformatf("tile offered at edge %0d after P + 2", trial + 1)),
                        -1, 1, 255);

        // First word offered from edge trial + 1 after P + 2
        drive_apb_reset(1'b0, 0.45);
        model_apb_reset();
        repeat (3)
          @(posedge pclk);
        repeat (trial + 1)
          @(posedge clk);
        source_hold = 1'b0;
        wait_clk(60);
        held = tile_input_words[id];
        $display("NOTE APB reset against a tile start, first word at edge %0d after P + 2: %0d words taken",
                 trial + 1, held);
        if (held == 2)
          both_held++;

        // A waiting tile stays out with the reset values
        drive_apb_reset(1'b1, 0.5);
        u_apb.align();
        u_apb.idle_cycles(4);
        wait_clk(200);
        if (held <= 2)
          expect_true(tile_input_words[id] == held && current_tile == null, "reset",
                      $sformatf("tile behind the APB reset took %0d words with ENABLE 0, %0d held before",
                                tile_input_words[id], held));

        configure(1, 255);
        wait_tile_done(id);
        expect_true(tile_chosen[id] == (held <= 2 ? 1 : 0), "reset",
                    $sformatf("tile with %0d words taken in the APB reset used terms %0d", held,
                              tile_terms_used[id]));
        check_quiet($sformatf("after the APB reset against a tile start, trial %0d", trial));
      end
      expect_true(both_held > 0, "reset", "no trial left two words of a tile in the skid buffer");
    endtask

    // A SHORT_TILE event 25 to 55 ns ahead of an APB reset, in six phases of
    // the free-running status transfer. An event at least two pclk cycles
    // before edge P travels in a record that is captured before the reset, or
    // in the first record after it, which only sets the reference. ERROR must
    // therefore read 0, and TILES 1 for the tile that ends after the reset.
    static task automatic apb_reset_first_record();
      int      id;
      realtime reset_time;

      for (int phase = 0; phase < 6; phase++) begin
        for (int lead = 25; lead <= 55; lead += 10) begin
          configure(1, 50);
          apb_write(ADDR_ERROR, 32'h0000_0003);
          source_hold = 1'b1;
          id = queue_tile(plan_random(1, 50, 0, $sformatf("one-word tile %0d ns ahead of an APB reset", lead), 1));
          u_apb.align();
          #(10.0 * real'(phase));
          source_hold = 1'b0;
          wait (tile_first_seen[id]);

          // Assert between pclk edges
          reset_time = tile_first_time[id] + real'(lead);
          #(reset_time - $realtime);
          if ($realtime - pclk_edge_time < 0.15 || $realtime - pclk_edge_time > PCLK_PERIOD_NS - 0.15)
            #(0.3);
          set_apb_reset(1'b0);
          model_apb_reset();
          repeat (5)
            @(posedge pclk);
          drive_apb_reset(1'b1, 0.5);

          // The model sets SHORT_TILE when a short tile ends, but this
          // tile's event came before the reset
          wait_tile_done(id);
          model_error = 2'b00;
          check_quiet($sformatf("after an APB reset %0d ns behind a SHORT_TILE event, phase %0d", lead, phase));
        end
      end
    endtask

    // APB reset with scan_mode 1. The registers leave the reset state at edge
    // Q itself, so a read set up before Q completes at Q + 1 with no wait
    // state and returns the reset value.
    static task automatic apb_reset_test_mode();
      access_record_t record;
      int             id;

      configure(2, 77);
      u_apb.align();
      set_test_mode(1'b1);
      u_apb.idle_cycles(4);
      apb_read_check(ADDR_RATIO, 32'd77, "RATIO after scan_mode rose");

      drive_apb_reset(1'b0, 0.5);
      model_apb_reset();
      repeat (4)
        @(posedge pclk);
      u_apb.align();
      set_apb_reset(1'b1);
      record_access(1'b0, ADDR_RATIO, '0, record);
      expect_true(!record.timed_out && record.waits == 0 && record.data === 32'd0 && !record.error
                  && record.end_time > apb_q_time + PCLK_PERIOD_NS - 0.01
                  && record.end_time < apb_q_time + PCLK_PERIOD_NS + 0.01, "test mode",
                  $sformatf("read across an APB reset with scan_mode 1: %0d waits, data %h, end %0.1f ns, Q at %0.1f ns",
                            record.waits, record.data, record.end_time, apb_q_time));
      apb_read_check(ADDR_CTRL, CTRL_RESET, "CTRL after an APB reset with scan_mode 1");
      apb_read_check(ADDR_TILES, 32'h0000_0000, "TILES after an APB reset with scan_mode 1");

      u_apb.idle_cycles(4);
      set_test_mode(1'b0);
      configure(1, 77);
      id = queue_tile(plan_random(1, 77, 0, "tile after an APB reset in test mode"));
      wait_tile_done(id);
      check_quiet("after the APB reset in test mode");
    endtask

    static task automatic test_apb_reset();
      configure(1, 90);
      event_tile(1);
      event_tile(2);
      event_tile(0);
      check_quiet("before the APB resets");
      apb_reset_case(0, 0, 5, 4, 120, 0.30);
      apb_reset_case(1, 1, 0, 2, 33, 0.80);
      apb_reset_case(2, 0, 6, 3, 250, 0.55);
      apb_reset_skid();
      apb_reset_first_record();
      apb_reset_test_mode();
      check_quiet("at the end of the APB reset test");
    endtask

    // =========================================================================
    // Test: collisions
    // =========================================================================

    // A configuration write swept across the first word of a tile
    static task automatic tile_start_sweep();
      int         old_terms;
      int         old_ratio;
      int         new_terms;
      int         new_ratio;
      int         id;
      int         polls;
      real        offset_ns;
      realtime    write_time;
      int         took_old = 0;
      int         took_new = 0;
      tile_plan_t plan;

      configure(1, 40);
      for (int trial = 0; trial < 16; trial++) begin
        old_terms = model_terms;
        old_ratio = model_ratio;
        new_terms = (trial % 2 == 1) ? 3 - old_terms : old_terms;
        new_ratio = (trial % 2 == 0) ? (old_ratio + 37) % 256 : old_ratio;
        offset_ns = -24.0 + 8.0 * trial;

        plan = plan_random(old_terms, old_ratio, 0, $sformatf("tile against a write, offset %0.1f ns", offset_ns));
        source_hold = 1'b1;
        id = queue_tile(plan, -1, new_terms, new_ratio);
        u_apb.align();
        write_time = $realtime + 3.0 * PCLK_PERIOD_NS + 2.0 * PCLK_PERIOD_NS - DRIVE_NS;
        fork
          begin
            u_apb.idle_cycles(3);
            if (new_ratio != old_ratio)
              apb_write(ADDR_RATIO, 32'(new_ratio));
            else
              apb_write(ADDR_CTRL, {25'd0, 3'(new_terms), 3'd0, 1'b1});
          end
          begin
            #(write_time - $realtime + offset_ns);
            source_hold = 1'b0;
          end
        join
        wait_tile_done(id);
        wait_config_valid(polls);
        if (tile_chosen[id] == 0)
          took_old++;
        if (tile_chosen[id] == 1)
          took_new++;
        expect_true(!(tile_chosen[id] == 1 && tile_first_time[id] < write_time - 10.0), "collision",
                    $sformatf("tile %0d started %0.1f ns before the write ended but used it", id,
                              write_time - tile_first_time[id]));
      end
      $display("NOTE tile start against a write: %0d tiles took the old values, %0d the new", took_old, took_new);
      expect_true(took_old > 0 && took_new > 0, "collision", "the write sweep never crossed a tile start");
    endtask

    // W1C of SHORT_TILE swept across the arrival of a new short-tile event. A
    // read right behind the write returns the bit after the write's edge w: 1
    // only if the event set it at w itself, since an earlier event is cleared
    // and a later one has not arrived. A later read tells the last two apart.
    static task automatic clear_sweep();
      logic [31:0] data;
      logic [31:0] after_write;
      int          id;
      realtime     start;
      realtime     arrival;
      realtime     write_end;
      real         offset_ns;
      int          lead_cycles;
      int          early_count = 0;
      int          edge_count   = 0;
      int          late_count  = 0;

      configure(1, 60);
      apb_write(ADDR_ERROR, 32'h0000_0003);

      // Arrival of the event after the release of the first word
      source_hold = 1'b1;
      id = queue_tile(plan_random(1, 60, 0, "short tile of 4 words", 4));
      u_apb.align();
      start = $realtime;
      source_hold = 1'b0;
      do
        apb_read(ADDR_ERROR, data);
      while (data[0] == 1'b0 && $realtime - start < 5000.0);
      arrival = $realtime - start;
      expect_true(data[0] === 1'b1, "collision", "SHORT_TILE of a four-word tile never arrived");
      $display("NOTE SHORT_TILE seen %0.1f ns after the first word", arrival);
      wait_tile_done(id);
      apb_write(ADDR_ERROR, 32'h0000_0001);

      lead_cycles = $rtoi((arrival + 60.0) / PCLK_PERIOD_NS) + 2;
      for (int trial = 0; trial < 24; trial++) begin
        offset_ns = -40.0 + 3.37 * trial;
        source_hold = 1'b1;
        id = queue_tile(plan_random(1, 60, 0, "short tile of 4 words", 4));
        u_apb.align();
        write_end = $realtime - DRIVE_NS + PCLK_PERIOD_NS * (lead_cycles + 2);
        fork
          begin
            u_apb.idle_cycles(lead_cycles);
            apb_write(ADDR_ERROR, 32'h0000_0001);
            apb_read(ADDR_ERROR, after_write);
          end
          begin
            #(write_end - arrival + offset_ns - $realtime);
            source_hold = 1'b0;
          end
        join
        wait_tile_done(id);
        u_apb.idle_cycles(20);
        apb_read(ADDR_ERROR, data);
        if (after_write[0] && data[0])
          edge_count++;
        else if (!after_write[0] && data[0])
          late_count++;
        else if (!after_write[0] && !data[0])
          early_count++;
        else
          fail("collision", "SHORT_TILE fell with no write");
        expect_true(data[1] === 1'b0, "collision", "LONG_TILE set by short tiles");
        model_error = {1'b0, data[0]};
        if (data[0])
          apb_write(ADDR_ERROR, 32'h0000_0001);
      end
      $display("NOTE SHORT_TILE clear against a new event: %0d before the clear, %0d on its edge, %0d after",
               early_count, edge_count, late_count);
      expect_true(edge_count > 0, "collision", "no event met the clear on its edge, or the clear won");
      expect_true(early_count > 0 && late_count > 0, "collision", "the clear sweep did not cross the event's arrival");
      apb_read_check(ADDR_ERROR, 32'h0000_0000, "ERROR after the last clear");
    endtask

    static task automatic test_collisions();
      tile_start_sweep();
      clear_sweep();
      check_quiet("at the end of the collision test");
    endtask

  endclass

  // ===========================================================================
  // Processes
  // ===========================================================================

  // A run stops at the tenth error to keep the log readable
  always @(error_count) begin
    if (error_count >= MAX_ERRORS)
      bench::finish_run();
  end

  // Every output comes from a flop, so it may change only at an edge of its
  // own clock. A reset that gates a handshake output between edges, or any
  // path from an input, shows up here. The clk check is left out while
  // scan_mode is 1, because the reset gates then follow rst_n directly.
  always @(cov_ready or dose_valid or dose_last or dose_data) begin
    if (clk_edge_time >= 0.0 && $realtime != clk_edge_time && !test_mode_level)
      bench::fail("edge", $sformatf("clk port output changed %0.3f ns after a clk edge (cov_ready %0d dose_valid %0d)",
                                    $realtime - clk_edge_time, cov_ready, dose_valid));
  end

  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (pclk_edge_time >= 0.0 && $realtime != pclk_edge_time)
      bench::fail("edge", $sformatf("APB output changed %0.3f ns after a pclk edge (apb_pready %0d)",
                                    $realtime - pclk_edge_time, apb_pready));
  end

  // Bench steps just after each edge. The design inputs are written by these
  // processes and never by a class method, because Verilator does not wake the
  // design's combinational logic on a write made by a class method.
  always begin
    @(posedge clk);
    #(DRIVE_NS);
    bench::clk_step();
    cov_valid  = source_valid;
    cov_data   = source_data;
    cov_last   = source_last;
    dose_ready = sink_ready;
  end

  always @(reset_event) begin
    rst_n     = core_reset_level;
    presetn   = apb_reset_level;
    scan_mode = test_mode_level;
  end

  always begin
    @(posedge pclk);
    #(DRIVE_NS);
    bench::pclk_step();
  end

  // Watchdog
  initial begin
    #(RUN_LIMIT_NS);
    bench::watchdog_fail($sformatf("run exceeded %0.0f ns of simulated time", RUN_LIMIT_NS));
  end

  // Main
  initial begin
    #(0.0);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    $display("NOTE test=%s seed=%0d clk period %0.3f ns", test_name, seed, clk_cycle_ns);
    bench::load_cases();
    bench::initial_reset();

    case (test_name)
      "workload":   bench::test_workload();
      "terms":      bench::test_terms();
      "extremes":   bench::test_extremes();
      "stalls":     bench::test_stalls();
      "registers":  bench::test_registers();
      "framing":    bench::test_framing();
      "core_reset": bench::test_core_reset();
      "apb_reset":  bench::test_apb_reset();
      "collisions": bench::test_collisions();
      default:      bench::fail("bench", {"unknown test ", test_name});
    endcase

    bench::expect_true(expected_queue.size() == 0 && current_tile == null && source_queue.size() == 0,
                       "dose", $sformatf("%0d tiles still expected at the end", expected_queue.size()));
    bench::finish_run();
  end

endmodule
