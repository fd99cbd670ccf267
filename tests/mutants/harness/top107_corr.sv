// =====================================================================
// top107_corr.sv   lemma: agreeing soft samples give equal corr results
// =====================================================================
//
// Two copies of corr as written behind one part_ingress with free grid
// inputs, so the windows are the real ones. Each copy takes soft_x from
// its own free input. Sample t of a refinement window (ig_valid and
// ig_refine on ingress cycle t) meets soft_x of cycle t + 4, four grid
// delay registers later. A full (half) window every sample of which
// agreed, from ig_sow to ig_eow, loads the same corr_full (corr_half)
// into both copies, and the two stay equal up to the next load. The
// rounded products of both copies are cut (edit corr-cut) and taken
// from free inputs, equal in the two copies whenever their operands
// are, as those of any pair of real multipliers are.

module top107_corr #(
  parameter bit FREE = 1'b0
) (
  input logic clk, rst,
  input logic grid_in_valid, grid_in_sop,
  input logic [1:0] grid_in_pass,
  input logic [63:0] grid_in_data,
  input logic [95:0] soft_x_a, soft_x_b,
  input logic [159:0] cut_i_a, cut_q_a, cut_i_b, cut_q_b
);
  logic ig_valid, ig_sop, ig_eop, ig_refine, ig_half, ig_sow, ig_eow;
  logic [1:0] ig_pass; logic [63:0] ig_data; logic [7:0] ig_win; logic [3:0] ig_sym, ig_pair;
  part_ingress u_part_ingress (.clk, .rst, .scan_en(1'b0), .grid_in_valid, .grid_in_sop, .grid_in_pass, .grid_in_data,
    .ig_valid, .ig_sop, .ig_eop, .ig_pass, .ig_refine, .ig_data, .ig_win, .ig_half, .ig_sym, .ig_pair, .ig_sow, .ig_eow);

  logic [159:0] full_a, half_a, full_b, half_b;
  corr a (.clk, .rst, .scan_en(1'b0), .ig_valid, .ig_refine, .ig_sow, .ig_eow, .ig_half, .ig_data, .soft_x(soft_x_a),
    .corr_full(full_a), .corr_half(half_a));
  corr b (.clk, .rst, .scan_en(1'b0), .ig_valid, .ig_refine, .ig_sow, .ig_eow, .ig_half, .ig_data, .soft_x(soft_x_b),
    .corr_full(full_b), .corr_half(half_b));

  // Cut products
  assign a.cut_term_i = cut_i_a;
  assign a.cut_term_q = cut_q_a;
  assign b.cut_term_i = cut_i_b;
  assign b.cut_term_q = cut_q_b;

  always_comb begin
    assume (!(a.grid_delay[3] == b.grid_delay[3] && soft_x_a == soft_x_b)
            || (cut_i_a == cut_i_b && cut_q_a == cut_q_b));
  end

  // =====================================================================
  // Window ghosts
  // =====================================================================

  // Bit k of each age vector describes ingress cycle now - k. A reset
  // clears them, as it clears corr's own close pipelines.
  logic [6:1] refine_age, sow_age, eow_age, half_age;
  logic       sample_agreed;
  logic       window_agreed;

  always_ff @(posedge clk) begin
    refine_age    <= rst ? '0 : {refine_age[5:1], ig_valid & ig_refine};
    sow_age       <= {sow_age[5:1], ig_sow};
    eow_age       <= {eow_age[5:1], ig_eow};
    half_age      <= {half_age[5:1], ig_half};
    sample_agreed <= soft_x_a == soft_x_b;
    window_agreed <= refine_age[5] && (sow_age[5] || window_agreed) && sample_agreed;
  end

  // sample_agreed is that of sample now - 5, and window_agreed holds when
  // every sample from the last window start up to sample now - 6 agreed.
  // The results are loaded on the gated clock, six cycles after ig_eow.
  logic full_agreed = 1'b0;
  logic half_agreed = 1'b0;

  always_ff @(posedge a.corr_clk) begin
    if (a.close_full_pipe[5]) begin
      full_agreed <= window_agreed && refine_age[6] && eow_age[6] && !half_age[6];
    end
    if (a.close_half_pipe[5]) begin
      half_agreed <= window_agreed && refine_age[6] && eow_age[6] && half_age[6];
    end
  end

  // =====================================================================
  // Relations
  // =====================================================================

  logic results, control, pipelines, terms, sums;

  always_comb begin
    // Results
    results = (!full_agreed || full_a == full_b) && (!half_agreed || half_a == half_b);

    // Shared control and grid delay
    control = a.busy == b.busy && a.first_pipe == b.first_pipe && a.close_full_pipe == b.close_full_pipe
              && a.close_half_pipe == b.close_half_pipe && a.grid_delay == b.grid_delay
              && a.u_corr_gate.u_icg.enable_latch == b.u_corr_gate.u_icg.enable_latch;

    // Window pipelines against the ingress
    pipelines = 1'b1;
    for (int k = 1; k <= 6; k++) begin
      pipelines &= a.busy[k-1] == refine_age[k];
      pipelines &= a.close_full_pipe[k-1] == (refine_age[k] && eow_age[k] && !half_age[k]);
      pipelines &= a.close_half_pipe[k-1] == (refine_age[k] && eow_age[k] && half_age[k]);
    end
    for (int k = 1; k <= 5; k++) begin
      pipelines &= !refine_age[k] || a.first_pipe[k-1] == sow_age[k];
    end

    // Products and sums of agreeing samples
    terms = !(refine_age[5] && sample_agreed) || (a.term_i == b.term_i && a.term_q == b.term_q);
    sums  = !window_agreed || (a.acc_i == b.acc_i && a.acc_q == b.acc_q);
  end

  // With FREE set the check starts from any state that satisfies every
  // relation and shows them on the next edges. The self-test runs it so.
  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (FREE && first) begin
      assume (results && control && pipelines && terms && sums);
    end else begin
      assert (results);
      assert (control);
      assert (pipelines);
      assert (terms);
      assert (sums);
    end
  end
endmodule
