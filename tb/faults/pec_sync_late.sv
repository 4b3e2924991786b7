// =============================================================================
// pec_sync_late.sv : synchronizer model with a random extra cycle
// =============================================================================

// This module replaces rtl/pec_sync.sv in the fault runs, where it is compiled
// ahead of the RTL. Each change of d reaches q after two or three clk edges.
// The delay is drawn only while no change is on its way, so a level is never
// lost, reordered or glitched, and a late percentage of 0 gives the RTL's
// two-flop behaviour.
module pec_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first        = 1'b0;
  logic second       = 1'b0;
  logic third        = 1'b0;
  logic late         = 1'b0;
  int   late_percent = 50;

  initial
    void'($value$plusargs("sync_late_percent=%d", late_percent));

  always @(posedge clk) begin
    first  <= d;
    second <= first;
    third  <= second;
    if (first == second && second == third)
      late <= ($urandom_range(99) < late_percent);
  end

  assign q = late ? third : second;

endmodule
