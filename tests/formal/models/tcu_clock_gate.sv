// ============================================================================
// tcu_clock_gate.sv : open clock gate for one-clock proofs
// ============================================================================

// One-clock proofs take every register on the same clock, so the gated clock
// is the clock itself. The head buffers, the formatter and the register
// block keep their load terms on the flops and read the same as with the
// gate. The output queue's entries and merged stream register and the
// export stage's skid slots then load on every edge, so a proof that uses
// this model must not judge them.
module tcu_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
