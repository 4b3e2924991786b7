// =============================================================================
// pec_bench_checks.sv : internal checks bound into the fault runs
// =============================================================================

// The sign-off bench must not reach inside the design, so these checks are
// compiled only by tb/faults/run.sh. Each one stops the run with an error, and
// +internal_checks_off switches all three off.

// -----------------------------------------------------------------------------
// Status record against its capture
// -----------------------------------------------------------------------------

// The APB side captures the record on the synchronized request, so the record
// must not have changed since the request last rose. A load while the core is
// in reset breaks this rule for a request that the reset cut. Both signals are
// sampled on clk, because Verilator does not wake a plain always block on a
// change of a bound port.
module pec_status_record_check (
  input logic       clk,
  input logic       pclk,
  input logic [4:0] status_data,
  input logic       status_request,
  input logic       status_capture
);

  logic [4:0] last_data    = '0;
  logic       last_request = 1'b0;
  realtime    clk_time     = 0.0;
  realtime    request_time = -1.0;
  realtime    change_time  = -1.0;
  bit         enabled      = 1'b1;

  initial
    if ($test$plusargs("internal_checks_off"))
      enabled = 1'b0;

  // A change seen now was made at the last clk edge
  function automatic void note_changes();
    if (status_data !== last_data)
      change_time = clk_time;
    if (status_request === 1'b1 && last_request !== 1'b1)
      request_time = clk_time;
    last_data    = status_data;
    last_request = status_request;
  endfunction

  always @(posedge clk) begin
    note_changes();
    clk_time = $realtime;
  end

  always @(posedge pclk) begin
    note_changes();
    if (enabled && status_capture)
      assert (change_time <= request_time)
      else $error("CHECK status record changed at %0.3f ns, after its request rose at %0.3f ns, and captured",
                  change_time, request_time);
  end

endmodule

// -----------------------------------------------------------------------------
// Skid buffer pop against a port word
// -----------------------------------------------------------------------------

module pec_skid_check (
  input logic       clk,
  input logic       rst_n,
  input logic       pop,
  input logic       port_word,
  input logic [1:0] skid_count
);

  bit enabled = 1'b1;

  initial
    if ($test$plusargs("internal_checks_off"))
      enabled = 1'b0;

  always @(posedge clk)
    if (enabled && rst_n === 1'b1)
      assert (!(pop && port_word && skid_count != 2'd0))
      else $error("CHECK skid buffer popped with %0d entries in a cycle with a port word", skid_count);

endmodule

// -----------------------------------------------------------------------------
// Row buffer loads against the ingest gate
// -----------------------------------------------------------------------------

// The row buffer behind the ingest gate loads only while s3_valid is high.
// Outside the INGEST phase the gate is open only through its reset term, so
// s3_valid must be low there.
module pec_row_buffer_check (
  input logic clk,
  input logic row_load,
  input logic ingest_phase
);

  bit enabled = 1'b1;

  initial
    if ($test$plusargs("internal_checks_off"))
      enabled = 1'b0;

  always @(posedge clk)
    if (enabled)
      assert (!row_load || ingest_phase)
      else $error("CHECK row buffer load outside the INGEST phase");

endmodule

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------

bind pec_apb_regs pec_status_record_check u_status_record_check (
  .clk            (clk),
  .pclk           (pclk),
  .status_data    (status_data),
  .status_request (status_request),
  .status_capture (status_capture)
);

bind pec_ingest pec_skid_check u_skid_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .pop        (pop),
  .port_word  (port_word),
  .skid_count (skid_count)
);

// Phase code 1 is INGEST in pec_sequencer
bind pec_engine pec_row_buffer_check u_row_buffer_check (
  .clk          (clk),
  .row_load     (u_ingest.s3_valid),
  .ingest_phase (u_sequencer.phase == 3'd1)
);
