// =====================================================================
// top91_window.sv   top mutant 91, one cycle of the solve window
// =====================================================================
//
// joint_solve as written (a) against joint_solve whose step_active reads
// 1 everywhere (b). Both copies have their solve clock gate held open
// (clock_gate_open.sv) and their eight partial products cut (edit
// solve-cut): each product is a free input, equal in the two copies
// whenever their operands are, which every pair of real multipliers
// satisfies. The gate of b is open on every edge. That of a is shown
// open from the fire to the edge that loads js_ok, and on the one later
// edge that the check uses, a writes neither js_ok nor js_data.
//
// since counts the cycles after a fire, and window holds what is known
// of the two copies at each value of since. Each check starts from a
// free state, with the registers of the ungated clock equal (lemma
// shared). With K = -1 a state with a fire leads to window one cycle
// later, and with K >= 0 window at since K leads to window at since
// K + 1 unless a reset or a fire comes between. Together the checks for
// K = -1 to 37 give window on every cycle up to 38 cycles after a fire,
// where js_ok agrees and js_data agrees on every layer with its js_ok
// bit set. Each check runs once with a solve that runs (RAN = 1) and
// once with one that does not, so that every condition of window is a
// constant in a check.

module top91_window #(
  parameter int K = -1,
  parameter int D = 1,
  parameter bit RAN = 1'b1
) (
  input logic clk, rst, bcast_valid,
  input logic [79:0] bcast_data,
  input logic [7:0] cfg_amp,
  input logic ig_valid, ig_refine, ig_sow, ig_eow, ig_half,
  input logic [159:0] corr_full, corr_half,
  input logic [239:0] cut_a, cut_b
);
  logic [3:0] ok_a, ok_b;
  logic [127:0] data_a, data_b;
  joint_solve a (.clk, .rst, .scan_en(1'b0), .bcast_valid, .bcast_data, .cfg_amp, .ig_valid, .ig_refine, .ig_sow,
    .ig_eow, .ig_half, .corr_full, .corr_half, .js_ok(ok_a), .js_data(data_a));
  joint_solve_mut b (.clk, .rst, .scan_en(1'b0), .bcast_valid, .bcast_data, .cfg_amp, .ig_valid, .ig_refine, .ig_sow,
    .ig_eow, .ig_half, .corr_full, .corr_half, .js_ok(ok_b), .js_data(data_b));

  // Cut products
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
  logic [6:0] since;
  logic [3:0] cycle = 4'd0;
  always_ff @(posedge clk) begin
    since <= rst ? 7'd127 : a.fire ? 7'd0 : (since == 7'd127) ? 7'd127 : since + 7'd1;
    cycle <= (cycle == 4'd15) ? cycle : cycle + 4'd1;
  end

  logic shared;
  assign shared = a.bcast_valid_q == b.bcast_valid_q && a.bcast_data_q == b.bcast_data_q
                  && a.slot_busy == b.slot_busy && a.slot_next == b.slot_next && a.slot_refine == b.slot_refine
                  && a.slot_half == b.slot_half && a.slot_count[0] == b.slot_count[0]
                  && a.slot_count[1] == b.slot_count[1] && a.slot_count[2] == b.slot_count[2]
                  && a.amp_full == b.amp_full && a.amp_half == b.amp_half;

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
  logic window;

  always_comb begin
    known = 1'b1;

    // The gate of a is open from the fire to the load of js_ok
    known &= (since > 7'd36 || (a.fire | a.step_active | rst));

    // Sequence
    known &= (since > 7'd37 || (a.step == 6'(since) && b.step == a.step));
    known &= (a.step_active == (since <= 7'd36));
    known &= (ran == RAN && a.solve_ran == b.solve_ran && a.solve_half == b.solve_half);
    known &= (!RAN || a.factors[79:0] == b.factors[79:0]);
    known &= (!RAN || since < 7'd1 || a.factors[159:80] == b.factors[159:80]);
    known &= (!RAN || since < 7'd2 || a.factors[239:160] == b.factors[239:160]);
    known &= (!RAN || since < 7'd3 || a.factors[304:240] == b.factors[304:240]);

    // Pipeline, from the first operation of the solve on
    known &= (since < 7'd1 || (a.valid1 == b.valid1 && a.valid1 == (RAN && ISSUES[6'(since - 7'd1)])));
    known &= (since < 7'd2 || (a.valid2 == b.valid2 && a.valid2 == (RAN && ISSUES[6'(since - 7'd2)])));
    known &= (since < 7'd3 || (a.valid3 == b.valid3 && a.valid3 == (RAN && ISSUES[6'(since - 7'd3)])));
    known &= (since < 7'd4 || (a.valid4 == b.valid4 && a.valid4 == (RAN && ISSUES[6'(since - 7'd4)])));
    known &= (since < 7'd5 || (a.valid5 == b.valid5 && a.valid5 == (RAN && ISSUES[6'(since - 7'd5)])));

    // Each stage holds the fields of the last operation it took
    known &= (!RAN || since < 7'd1 || (a.kind1 == KINDS[2*6'(since - 7'd1) +: 2] && a.dest1 == DESTS[2*6'(since - 7'd1) +: 2]
              && a.first1 == FIRSTS[6'(since - 7'd1)] && a.last1 == LASTS[6'(since - 7'd1)] && a.conj1 == CONJS[6'(since - 7'd1)]));
    known &= (!RAN || since < 7'd2 || (a.kind2 == KINDS[2*6'(since - 7'd2) +: 2] && a.dest2 == DESTS[2*6'(since - 7'd2) +: 2]
              && a.first2 == FIRSTS[6'(since - 7'd2)] && a.last2 == LASTS[6'(since - 7'd2)] && a.conj2 == CONJS[6'(since - 7'd2)]));
    known &= (!RAN || since < 7'd3 || (a.kind3 == KINDS[2*6'(since - 7'd3) +: 2] && a.dest3 == DESTS[2*6'(since - 7'd3) +: 2]
              && a.first3 == FIRSTS[6'(since - 7'd3)] && a.last3 == LASTS[6'(since - 7'd3)]));
    known &= (!RAN || since < 7'd4 || (a.kind4 == KINDS[2*6'(since - 7'd4) +: 2] && a.dest4 == DESTS[2*6'(since - 7'd4) +: 2]
              && a.last4 == LASTS[6'(since - 7'd4)]));
    known &= (!RAN || since < 7'd5 || (a.kind5 == KINDS[2*6'(since - 7'd5) +: 2] && a.dest5 == DESTS[2*6'(since - 7'd5) +: 2]));
    known &= (!RAN || since < 7'd1 || (a.kind1 == b.kind1 && a.conj1 == b.conj1 && a.first1 == b.first1
              && a.last1 == b.last1 && a.dest1 == b.dest1 && a.a_i1 == b.a_i1 && a.a_q1 == b.a_q1
              && a.b_i1 == b.b_i1 && a.b_q1 == b.b_q1 && a.base_i1 == b.base_i1 && a.base_q1 == b.base_q1));
    known &= (!RAN || since < 7'd2 || (a.kind2 == b.kind2 && a.conj2 == b.conj2 && a.first2 == b.first2
              && a.last2 == b.last2 && a.dest2 == b.dest2 && a.base_i2 == b.base_i2 && a.base_q2 == b.base_q2
              && a.product_ii_low == b.product_ii_low && a.product_ii_high == b.product_ii_high
              && a.product_qq_low == b.product_qq_low && a.product_qq_high == b.product_qq_high
              && a.product_iq_low == b.product_iq_low && a.product_iq_high == b.product_iq_high
              && a.product_qi_low == b.product_qi_low && a.product_qi_high == b.product_qi_high));
    known &= (!RAN || since < 7'd3 || (a.kind3 == b.kind3 && a.first3 == b.first3 && a.last3 == b.last3
              && a.dest3 == b.dest3 && a.high_i3 == b.high_i3 && a.low_i3 == b.low_i3 && a.high_q3 == b.high_q3
              && a.low_q3 == b.low_q3 && a.start_i3 == b.start_i3 && a.start_q3 == b.start_q3));
    known &= (!RAN || since < 7'd4 || (a.kind4 == b.kind4 && a.last4 == b.last4 && a.dest4 == b.dest4
              && a.low_sum_i4 == b.low_sum_i4 && a.low_sum_q4 == b.low_sum_q4
              && a.high_sum_i4 == b.high_sum_i4 && a.high_sum_q4 == b.high_sum_q4));
    known &= (!RAN || since < 7'd5 || (a.kind5 == b.kind5 && a.dest5 == b.dest5
              && a.sum_i == b.sum_i && a.sum_q == b.sum_q));

    // Work registers, once the solve has written them
    known &= (!RAN || since < 7'd5 || (a.work_i[1] == b.work_i[1] && a.work_q[1] == b.work_q[1]));
    known &= (!RAN || since < 7'd9 || (a.work_i[2] == b.work_i[2] && a.work_q[2] == b.work_q[2]));
    known &= (!RAN || since < 7'd12 || (a.work_i[0] == b.work_i[0] && a.work_q[0] == b.work_q[0]));
    known &= (!RAN || since < 7'd14 || (a.work_i[3] == b.work_i[3] && a.work_q[3] == b.work_q[3]));

    // Estimates, in the order of the schedule
    known &= (!RAN || since < 7'd25 || a.js_data[127:96] == b.js_data[127:96]);
    known &= (!RAN || since < 7'd30 || a.js_data[95:64] == b.js_data[95:64]);
    known &= (!RAN || since < 7'd34 || a.js_data[63:32] == b.js_data[63:32]);
    known &= (!RAN || since < 7'd37 || a.js_data[31:0] == b.js_data[31:0]);

    // js_ok, loaded at step 36
    known &= (since < 7'd37 || (a.js_ok == b.js_ok && (RAN || a.js_ok == 4'd0)));
    window = since > 7'd38 || known;
  end

  always_comb begin
    if (cycle == 4'd0) begin
      assume (shared && !rst);
      if (K < 0) begin
        assume (a.fire && (a.fire_refine & a.bcast_valid_q) == RAN);
      end else begin
        assume (since == 7'(K) && window);
      end
    end else if (cycle <= 4'(D)) begin
      assert (shared);
      if (K < 0 || (cycle == 4'(D) && since == 7'(K + D))) begin
        assert (window);
      end
      if (since == 7'd38) begin
        assert (ok_a == ok_b);
        for (int layer = 0; layer < 4; layer++) begin
          assert (!ok_a[layer] || data_a[32*layer +: 32] == data_b[32*layer +: 32]);
        end
      end
    end
  end
endmodule
