// =====================================================================
// clock_gate_open.sv   clock gate held open, for windowed proofs
// =====================================================================

// Only for harnesses that show the real gate open on every edge they use
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
