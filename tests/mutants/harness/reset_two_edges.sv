// =====================================================================
// reset_two_edges.sv   lemma: the partition's rst lasts two edges
// =====================================================================
//
// The top's reset synchronizer drives every partition's rst_n, and the
// partition registers it twice (dace_top.sv, dace_part.sv). Whatever
// rst_n does between edges, rst is never high on one edge alone. Run
// with multiclock, from a start of zeros.

module reset_two_edges (input logic clk, rst_n);
  logic core_rst_n;
  reset_sync u_core_reset (.clk(clk), .rst_in_n(rst_n), .rst_out_n(core_rst_n));
  // The partition's two reset registers (dace_part.sv)
  logic rst_n_hold, rst;
  always_ff @(posedge clk) begin
    rst_n_hold <= core_rst_n;
    rst        <= ~rst_n_hold;
  end
  logic p1, p2;
  always_ff @(posedge clk) begin
    p1 <= rst;
    p2 <= p1;
    assert (!(!p2 && p1 && !rst));
  end
endmodule
