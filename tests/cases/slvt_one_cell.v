// =====================================================================
// slvt_one_cell.v   netlist with one SLVT cell, for the SLVT counter
// =====================================================================

module slvt_one_cell (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire q
);

  wire n1;
  wire n2;

  NAND2x1_ASAP7_75t_R u_nand (
    .A (a),
    .B (b),
    .Y (n1)
  );

  INVx2_ASAP7_75t_SL u_inv (
    .A (n1),
    .Y (n2)
  );

  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK (clk),
    .D   (n2),
    .QN  (q)
  );

endmodule
