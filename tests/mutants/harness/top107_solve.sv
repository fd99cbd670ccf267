// =====================================================================
// top107_solve.sv   two solves that read equal correlations agree
// =====================================================================
//
// joint_solve as written in two copies, a and b, which share every input
// but the correlation registers. 38 cycles after a fire, with neither
// another fire nor a reset in between, js_ok agrees and js_data agrees
// on every layer whose js_ok bit is set. The correlation register that
// the solve reads is assumed equal in a and b only on the cycles after
// the fire on which that solve runs.

module top107_solve #(
  parameter bit FREE = 1'b0,
  parameter bit READS = 1'b0
) (
  input logic clk, rst, bcast_valid,
  input logic [79:0] bcast_data,
  input logic [7:0] cfg_amp,
  input logic ig_valid, ig_refine, ig_sow, ig_eow, ig_half,
  input logic [159:0] corr_full_a, corr_half_a, corr_full_b, corr_half_b,
  input logic [239:0] cut_a, cut_b
);
  logic [3:0] ok_a, ok_b;
  logic [127:0] data_a, data_b;
  joint_solve a (.clk, .rst, .scan_en(1'b0), .bcast_valid, .bcast_data, .cfg_amp, .ig_valid, .ig_refine, .ig_sow,
    .ig_eow, .ig_half, .corr_full(corr_full_a), .corr_half(corr_half_a), .js_ok(ok_a), .js_data(data_a));
  joint_solve b (.clk, .rst, .scan_en(1'b0), .bcast_valid, .bcast_data, .cfg_amp, .ig_valid, .ig_refine, .ig_sow,
    .ig_eow, .ig_half, .corr_full(corr_full_b), .corr_half(corr_half_b), .js_ok(ok_b), .js_data(data_b));

  // Cut products. Each product is a free input, equal in the two copies
  // whenever its operands are, as real multipliers are. Without the cut
  // the induction gave no answer in 900 s.
  assign {a.cut_ii_low, a.cut_ii_high, a.cut_qq_low, a.cut_qq_high,
          a.cut_iq_low, a.cut_iq_high, a.cut_qi_low, a.cut_qi_high} = cut_a;
  assign {b.cut_ii_low, b.cut_ii_high, b.cut_qq_low, b.cut_qq_high,
          b.cut_iq_low, b.cut_iq_high, b.cut_qi_low, b.cut_qi_high} = cut_b;

  logic same_ii_low, same_ii_high, same_qq_low, same_qq_high;
  logic same_iq_low, same_iq_high, same_qi_low, same_qi_high;

  assign same_ii_low  = a.a_i1 == b.a_i1 && a.b_i_low == b.b_i_low;
  assign same_ii_high = a.a_i1 == b.a_i1 && a.b_i_high == b.b_i_high;
  assign same_qq_low  = a.a_q1 == b.a_q1 && a.b_q_low == b.b_q_low;
  assign same_qq_high = a.a_q1 == b.a_q1 && a.b_q_high == b.b_q_high;
  assign same_iq_low  = a.a_i1 == b.a_i1 && a.b_q_low == b.b_q_low;
  assign same_iq_high = a.a_i1 == b.a_i1 && a.b_q_high == b.b_q_high;
  assign same_qi_low  = a.a_q1 == b.a_q1 && a.b_i_low == b.b_i_low;
  assign same_qi_high = a.a_q1 == b.a_q1 && a.b_i_high == b.b_i_high;

  always_comb begin
    assume (!same_ii_low || a.cut_ii_low == b.cut_ii_low);
    assume (!same_ii_high || a.cut_ii_high == b.cut_ii_high);
    assume (!same_qq_low || a.cut_qq_low == b.cut_qq_low);
    assume (!same_qq_high || a.cut_qq_high == b.cut_qq_high);
    assume (!same_iq_low || a.cut_iq_low == b.cut_iq_low);
    assume (!same_iq_high || a.cut_iq_high == b.cut_iq_high);
    assume (!same_qi_low || a.cut_qi_low == b.cut_qi_low);
    assume (!same_qi_high || a.cut_qi_high == b.cut_qi_high);
  end

  // Cycles since the last fire, 127 for none since a reset
  logic [6:0] since = 7'd127;
  always_ff @(posedge clk) begin
    since <= rst ? 7'd127 : a.fire ? 7'd0 : (since == 7'd127) ? 7'd127 : since + 7'd1;
  end

  // Correlations equal while the solve runs
  logic [159:0] read_a, read_b;
  logic         reading;
  assign read_a = a.solve_half ? corr_half_a : corr_full_a;
  assign read_b = b.solve_half ? corr_half_b : corr_full_b;

  // With READS set only steps 0, 2, 5 and 6 count. Their reads are the
  // start values of the forward sums and the operand c of layer 0, and
  // every other read of c is dropped by the pipeline.
  assign reading = since <= 7'd38 && a.step_active && a.solve_ran
                   && (!READS || a.step inside {6'd0, 6'd2, 6'd5, 6'd6});

  always_comb begin
    if (reading) begin
      assume (read_a == read_b);
    end
  end

  // =====================================================================
  // Claim
  // =====================================================================

  logic claim;
  always_comb begin
    claim = ok_a == ok_b;
    for (int layer = 0; layer < 4; layer++) begin
      claim &= !ok_a[layer] || data_a[32*layer +: 32] == data_b[32*layer +: 32];
    end
    claim |= since != 7'd38;
  end

  // =====================================================================
  // Strengthening invariants
  // =====================================================================

  // Registers that read no correlation. The window counts are a
  // memory, which the zero start leaves free, so they agree only in
  // busy slots.
  logic control;
  assign control = a.bcast_valid_q == b.bcast_valid_q && a.bcast_data_q == b.bcast_data_q
                   && a.slot_busy == b.slot_busy && a.slot_next == b.slot_next && a.slot_refine == b.slot_refine
                   && a.slot_half == b.slot_half && (!a.slot_busy[0] || a.slot_count[0] == b.slot_count[0])
                   && (!a.slot_busy[1] || a.slot_count[1] == b.slot_count[1])
                   && (!a.slot_busy[2] || a.slot_count[2] == b.slot_count[2])
                   && a.amp_full == b.amp_full && a.amp_half == b.amp_half
                   && a.u_solve_gate.u_icg.enable_latch == b.u_solve_gate.u_icg.enable_latch
                   && a.step_active == b.step_active && a.step == b.step && a.solve_ran == b.solve_ran
                   && a.solve_half == b.solve_half && a.factors == b.factors && a.js_ok == b.js_ok
                   && a.valid1 == b.valid1 && a.valid2 == b.valid2 && a.valid3 == b.valid3
                   && a.valid4 == b.valid4 && a.valid5 == b.valid5
                   && a.kind1 == b.kind1 && a.conj1 == b.conj1 && a.first1 == b.first1 && a.last1 == b.last1
                   && a.dest1 == b.dest1 && a.a_i1 == b.a_i1 && a.a_q1 == b.a_q1
                   && a.kind2 == b.kind2 && a.conj2 == b.conj2 && a.first2 == b.first2 && a.last2 == b.last2
                   && a.dest2 == b.dest2 && a.kind3 == b.kind3 && a.first3 == b.first3 && a.last3 == b.last3
                   && a.dest3 == b.dest3 && a.kind4 == b.kind4 && a.last4 == b.last4 && a.dest4 == b.dest4
                   && a.kind5 == b.kind5 && a.dest5 == b.dest5;

  // Steps of the schedule that issue an operation
  localparam logic [63:0] ISSUES = 64'h9BDC2EF5;

  // Kind, destination, first and last term and conjugate of the last
  // operation issued at or before each step
  localparam logic [127:0] KINDS  = 128'hAAAAAAAAAAAAAAAAAA02008555501000;
  localparam logic [127:0] DESTS  = 128'h150215EFFE9FCEA5;
  localparam logic [63:0]  FIRSTS = 64'hFFFFFFFFF1BFFC6F;
  localparam logic [63:0]  LASTS  = 64'hFFFFFFFFF94FFE53;
  localparam logic [63:0]  CONJS  = 64'hEF40000;

  logic ran;
  assign ran = a.solve_ran;

  logic known;
  always_comb begin
    known = control;

    // Sequence
    known &= (since > 7'd37 || a.step == 6'(since));
    known &= (a.step_active == (since <= 7'd36));

    // Pipeline, from the first operation of the solve on
    known &= (since > 7'd38 || since < 7'd1 || a.valid1 == (ran && ISSUES[6'(since - 7'd1)]));
    known &= (since > 7'd38 || since < 7'd2 || a.valid2 == (ran && ISSUES[6'(since - 7'd2)]));
    known &= (since > 7'd38 || since < 7'd3 || a.valid3 == (ran && ISSUES[6'(since - 7'd3)]));
    known &= (since > 7'd38 || since < 7'd4 || a.valid4 == (ran && ISSUES[6'(since - 7'd4)]));
    known &= (since > 7'd38 || since < 7'd5 || a.valid5 == (ran && ISSUES[6'(since - 7'd5)]));

    if (ran && since <= 7'd38) begin
      // Each stage holds the fields of the last operation it took
      known &= (since < 7'd1 || (a.kind1 == KINDS[2*6'(since - 7'd1) +: 2] && a.dest1 == DESTS[2*6'(since - 7'd1) +: 2]
                && a.first1 == FIRSTS[6'(since - 7'd1)] && a.last1 == LASTS[6'(since - 7'd1)]
                && a.conj1 == CONJS[6'(since - 7'd1)]));
      known &= (since < 7'd2 || (a.kind2 == KINDS[2*6'(since - 7'd2) +: 2] && a.dest2 == DESTS[2*6'(since - 7'd2) +: 2]
                && a.first2 == FIRSTS[6'(since - 7'd2)] && a.last2 == LASTS[6'(since - 7'd2)]
                && a.conj2 == CONJS[6'(since - 7'd2)]));
      known &= (since < 7'd3 || (a.kind3 == KINDS[2*6'(since - 7'd3) +: 2] && a.dest3 == DESTS[2*6'(since - 7'd3) +: 2]
                && a.first3 == FIRSTS[6'(since - 7'd3)] && a.last3 == LASTS[6'(since - 7'd3)]));
      known &= (since < 7'd4 || (a.kind4 == KINDS[2*6'(since - 7'd4) +: 2] && a.dest4 == DESTS[2*6'(since - 7'd4) +: 2]
                && a.last4 == LASTS[6'(since - 7'd4)]));
      known &= (since < 7'd5 || (a.kind5 == KINDS[2*6'(since - 7'd5) +: 2] && a.dest5 == DESTS[2*6'(since - 7'd5) +: 2]));

      // Operands and partial results of the new solve
      known &= (since < 7'd1 || (a.b_i1 == b.b_i1 && a.b_q1 == b.b_q1));
      known &= (since < 7'd1 || !a.first1 || a.kind1 != 2'd0 || (a.base_i1 == b.base_i1 && a.base_q1 == b.base_q1));
      known &= (since < 7'd2 || !a.first2 || a.kind2 != 2'd0 || (a.base_i2 == b.base_i2 && a.base_q2 == b.base_q2));
      known &= (since < 7'd2 || (a.product_ii_low == b.product_ii_low && a.product_ii_high == b.product_ii_high
                && a.product_qq_low == b.product_qq_low && a.product_qq_high == b.product_qq_high
                && a.product_iq_low == b.product_iq_low && a.product_iq_high == b.product_iq_high
                && a.product_qi_low == b.product_qi_low && a.product_qi_high == b.product_qi_high));
      known &= (since < 7'd3 || (a.high_i3 == b.high_i3 && a.low_i3 == b.low_i3 && a.high_q3 == b.high_q3
                && a.low_q3 == b.low_q3));
      known &= (since < 7'd3 || !a.first3 || (a.start_i3 == b.start_i3 && a.start_q3 == b.start_q3));
      known &= (since < 7'd4 || (a.low_sum_i4 == b.low_sum_i4 && a.low_sum_q4 == b.low_sum_q4
                && a.high_sum_i4 == b.high_sum_i4 && a.high_sum_q4 == b.high_sum_q4));
      known &= (since < 7'd5 || (a.sum_i == b.sum_i && a.sum_q == b.sum_q));

      // Work registers, once the solve has written them
      known &= (since < 7'd5 || (a.work_i[1] == b.work_i[1] && a.work_q[1] == b.work_q[1]));
      known &= (since < 7'd9 || (a.work_i[2] == b.work_i[2] && a.work_q[2] == b.work_q[2]));
      known &= (since < 7'd12 || (a.work_i[0] == b.work_i[0] && a.work_q[0] == b.work_q[0]));
      known &= (since < 7'd14 || (a.work_i[3] == b.work_i[3] && a.work_q[3] == b.work_q[3]));

      // Estimates, in the order of the schedule
      known &= (since < 7'd25 || a.js_data[127:96] == b.js_data[127:96]);
      known &= (since < 7'd30 || a.js_data[95:64] == b.js_data[95:64]);
      known &= (since < 7'd34 || a.js_data[63:32] == b.js_data[63:32]);
      known &= (since < 7'd37 || a.js_data[31:0] == b.js_data[31:0]);
    end

    // js_ok, loaded at step 36
    known &= (since < 7'd37 || since > 7'd38 || ran || a.js_ok == 4'd0);
  end

  // With FREE set the check starts from any state that satisfies both
  // and shows them on the next edges. The self-test runs it that way.
  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (FREE && first) begin
      assume (claim && known);
    end else begin
      assert (claim);
      assert (known);
    end
  end
endmodule
