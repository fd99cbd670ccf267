// =====================================================================
// top108_fir.sv   top mutant 108, est_fir without the reset of flush_left
// =====================================================================
//
// est_fir as written (a) against est_fir whose flush_left ignores rst
// (b), with two assumptions on its inputs that lemmas prove for the
// design: a reset lasts two edges at least (reset_two_edges.sv, for the
// partition's rst as the top drives it) and the first LS position after
// a reset is the first of a pass (first_after_reset.sv). The mutant's
// flush_left may be left at 1 by the first reset edge and spent by the
// second, which shifts the taps once more; the next first position of a
// pass overwrites every tap before any is read.
//
// The control outputs, the operand registers (selected, coef) and the
// gate enables are compared; behind the operand registers the data path
// is the same in both and sees the same operands and edges, so f_data
// agrees too.

module top108_fir
  import dace_pkg::*;
(
  input logic clk, rst, scan_en, ig_valid, ls_valid, ls_first, ls_last,
  input logic [127:0] ls_data,
  input logic [FIR_TAPS*12-1:0] cfg_coef
);
  logic f_valid_a, f_first_a, f_valid_b, f_first_b;
  logic [1:0] f_port_a, f_port_b;
  logic [31:0] f_data_a, f_data_b;
  est_fir a (.clk, .rst, .scan_en(1'b0), .ig_valid, .ls_valid, .ls_first, .ls_last, .ls_data, .cfg_coef,
    .f_valid(f_valid_a), .f_first(f_first_a), .f_port(f_port_a), .f_data(f_data_a));
  est_fir_mut b (.clk, .rst, .scan_en(1'b0), .ig_valid, .ls_valid, .ls_first, .ls_last, .ls_data, .cfg_coef,
    .f_valid(f_valid_b), .f_first(f_first_b), .f_port(f_port_b), .f_data(f_data_b));

  // Ghosts, on the core clock: the last two reset samples, an LS position
  // taken since the last reset edge, and taps that may differ
  logic p1 = 1'b0, p2 = 1'b0, seen = 1'b0, g = 1'b0;
  always_ff @(posedge clk) begin
    p1   <= rst;
    p2   <= p1;
    seen <= rst ? 1'b0 : (seen | ls_valid);
    g    <= rst ? 1'b1 : ((a.take_queue & a.head[128]) ? 1'b0 : g);
  end

  // Environment: a reset lasts two edges at least (lemma reset_two_edges),
  // and the first LS position after a reset is the first of a pass
  // (lemma first_after_reset)
  always_ff @(posedge clk) begin
    assume (!(!p2 && p1 && !rst));
    assume (rst || !ls_valid || seen || ls_first);
  end


  // Helper invariants for the induction
  always_comb begin
    // Registers that the mutation does not reach are equal
    assert (a.busy == b.busy && a.beat == b.beat && a.warm == b.warm && a.first_pending == b.first_pending
            && a.current_first == b.current_first && a.queue_count == b.queue_count && a.queue == b.queue);
    assert (a.select_valid == b.select_valid && a.select_beat == b.select_beat && a.select_first == b.select_first
            && a.selected == b.selected && a.coef == b.coef);
    assert (a.product_valid == b.product_valid && a.product_beat == b.product_beat && a.product_first == b.product_first);
    assert (a.tree_valid == b.tree_valid && a.tree_beat == b.tree_beat && a.tree_first == b.tree_first);
    // flush_left differs only after the first edge of a reset, and is 0 or 1
    assert (a.flush_left == b.flush_left || (p1 && !p2));
    assert (a.flush_left <= 3'd1 && b.flush_left <= 3'd1);
    // After a reset edge everything is cleared
    assert (!p1 || (a.busy == 1'b0 && a.beat == '0 && a.warm == '0 && a.flush_left == '0 && !a.first_pending
                    && !a.current_first && a.queue_count == '0 && !a.select_valid && !a.product_valid
                    && a.tree_valid == '0 && !a.f_valid));
    assert (!p1 || (g && !seen));
    // Taps differ only until the first position of a pass after a reset
    assert (g || a.taps == b.taps);
    assert (!g || (a.busy == 1'b0 && a.warm == '0 && a.flush_left == '0 && !a.first_pending && !a.current_first
                   && !a.select_valid && !a.product_valid && a.tree_valid == '0 && !a.f_valid));
    assert (!g || (p1 && !p2) || b.flush_left == '0);
    assert (!g || seen || a.queue_count == '0);
    assert (!g || !seen || p1 || (a.queue_count != '0 && a.queue[0][128]));
  end

  // The clock gates open on the same edges, so the data path behind the
  // operand registers sees the same edges in both
  always_ff @(posedge clk) begin
    assert ((a.fir_enable | rst) == (b.fir_enable | rst));
  end

  always_comb begin
    assert (f_valid_a == f_valid_b && f_first_a == f_first_b && f_port_a == f_port_b);
  end
endmodule
