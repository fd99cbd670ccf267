// =====================================================================
// unit_sizes_unmapped.v   partition netlist with two cells of no unit
// =====================================================================
// Faults: the flop u_trace.flag belongs to no partition unit, and _000003_
// sees only ports, so neither name nor connectivity gives it a unit.

module dace_part (clk, a, b, c, q, r, s);
  input clk;
  input a;
  input b;
  input c;
  output q;
  output r;
  output s;
  wire _000001_;
  wire _000002_;
  wire _000004_;

  // Mapped: a register of the correlator and its output inverter
  NAND2x1_ASAP7_75t_R _000005_ (
    .A(a),
    .B(_000002_),
    .Y(_000004_)
  );
  DFFHQNx1_ASAP7_75t_R \u_corr.acc[0]$_DFF_P_  (
    .QN(_000001_),
    .CLK(clk),
    .D(_000004_)
  );
  INVx1_ASAP7_75t_R _000006_ (
    .A(_000001_),
    .Y(_000002_)
  );
  BUFx2_ASAP7_75t_R _000007_ (
    .A(_000002_),
    .Y(q)
  );

  // Unmapped
  DFFHQNx1_ASAP7_75t_R \u_trace.flag$_DFF_P_  (
    .QN(r),
    .CLK(clk),
    .D(b)
  );
  NOR2x1_ASAP7_75t_R _000003_ (
    .A(b),
    .B(c),
    .Y(s)
  );
endmodule
