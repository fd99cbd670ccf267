// =====================================================================
// sync_bit.sv   two-flop synchronizer for a level
// =====================================================================

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
