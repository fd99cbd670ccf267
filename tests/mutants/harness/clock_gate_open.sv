// =====================================================================
// clock_gate_open.sv   clock gate held open, for windowed proofs
// =====================================================================

// Only for harnesses that show the real gate open on every edge they
// use, or where each register behind it loads a free value that is the
// same in both copies, so that the extra loads only add behaviour
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
