// =====================================================================
// joint_solve.sv   substitution solve with the broadcast factors
// =====================================================================

module joint_solve (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bcast_valid,
  input  logic [79:0]  bcast_data,
  input  logic [7:0]   cfg_amp,
  input  logic         ig_valid,
  input  logic         ig_refine,
  input  logic         ig_sow,
  input  logic         ig_eow,
  input  logic         ig_half,
  input  logic [159:0] corr_full,
  input  logic [159:0] corr_half,
  output logic [3:0]   js_ok,
  output logic [127:0] js_data
);

  localparam logic [1:0] FORWARD_BACK = 2'd0;
  localparam logic [1:0] SCALE        = 2'd1;
  localparam logic [1:0] ESTIMATE     = 2'd2;

  localparam logic [8:0] BEAT0_COUNT = 9'd288;
  localparam logic [4:0] SCALE_SHIFT = 5'd4;
  localparam logic [5:0] LOAD_STEP   = 6'd36;

  function automatic logic [23:0] sat24(input logic signed [44:0] value);
    if (value > 45'sd8388607) begin
      return 24'h7F_FFFF;
    end else if (value < -45'sd8388608) begin
      return 24'h80_0000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [15:0] sat16(input logic signed [44:0] value);
    if (value > 45'sd32767) begin
      return 16'h7FFF;
    end else if (value < -45'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // =====================================================================
  // Broadcast port registers
  // =====================================================================

  logic        bcast_valid_q;
  logic [79:0] bcast_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
    end
    bcast_data_q <= bcast_data;
  end

  // =====================================================================
  // Window slots
  // =====================================================================

  // Up to three windows wait for their broadcast slot at once (window
  // 135, the half window and the next pass's window 0).
  logic [2:0] slot_busy;
  logic [8:0] slot_count [3];
  logic [2:0] slot_refine;
  logic [2:0] slot_half;
  logic [1:0] slot_next;
  logic [2:0] slot_fire;
  logic       fire;
  logic       fire_refine;
  logic       fire_half;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_fire[slot] = slot_busy[slot] & (slot_count[slot] == BEAT0_COUNT);
    end
  end

  assign fire        = slot_fire != 3'd0;
  assign fire_refine = (slot_fire & slot_refine) != 3'd0;
  assign fire_half   = (slot_fire & slot_half) != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_next <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (ig_valid & ig_sow & (slot_next == 2'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end else if (slot_fire[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
      end
      if (ig_valid & ig_sow) begin
        slot_next <= (slot_next == 2'd2) ? 2'd0 : slot_next + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (ig_valid & ig_sow & (slot_next == 2'(slot))) begin
        slot_count[slot]  <= 9'd2;
        slot_refine[slot] <= ig_refine;
        slot_half[slot]   <= ig_half;
      end else if (slot_busy[slot]) begin
        slot_count[slot] <= slot_count[slot] + 9'd1;
      end
    end
  end

  // Soft amplitude of each kind of window, taken before the next pass
  // can change it
  logic [7:0] amp_full;
  logic [7:0] amp_half;

  always_ff @(posedge clk) begin
    if (ig_valid & ig_eow & ~ig_half) begin
      amp_full <= cfg_amp;
    end
    if (ig_valid & ig_eow & ig_half) begin
      amp_half <= cfg_amp;
    end
  end

  // =====================================================================
  // Solve sequence
  // =====================================================================

  logic         solve_clk;
  logic         step_active;
  logic [5:0]   step;
  logic         solve_ran;
  logic         solve_half;
  logic [304:0] factors;

  clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (fire | step_active | rst),
    .test_enable (scan_en),
    .gated_clk   (solve_clk)
  );

  always_ff @(posedge solve_clk) begin
    if (rst) begin
      step_active <= 1'b0;
      solve_ran   <= 1'b0;
    end else if (fire) begin
      step_active <= 1'b1;
      solve_ran   <= fire_refine & bcast_valid_q;
    end else if (step_active & (step == LOAD_STEP)) begin
      step_active <= 1'b0;
    end
  end

  always_ff @(posedge solve_clk) begin
    if (fire) begin
      step       <= '0;
      solve_half <= fire_half;
    end else if (step_active) begin
      step <= step + 6'd1;
    end
  end

  // Broadcast beats 0 to 3
  always_ff @(posedge solve_clk) begin
    if (fire & fire_refine & bcast_valid_q) begin
      factors[79:0] <= bcast_data_q;
    end
    if (step_active & solve_ran & (step == 6'd0)) begin
      factors[159:80] <= bcast_data_q;
    end
    if (step_active & solve_ran & (step == 6'd1)) begin
      factors[239:160] <= bcast_data_q;
    end
    if (step_active & solve_ran & (step == 6'd2)) begin
      factors[304:240] <= bcast_data_q[64:0];
    end
  end

  // Factor fields
  logic [35:0] factor_l [6];
  logic [15:0] factor_r [4];
  logic [3:0]  factor_e [4];
  logic [4:0]  factor_s;
  logic [3:0]  factor_ok;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      factor_l[index] = factors[36*index +: 36];
    end
    for (int layer = 0; layer < 4; layer++) begin
      factor_r[layer] = factors[216 + 16*layer +: 16];
      factor_e[layer] = factors[280 + 4*layer +: 4];
    end
    factor_s  = factors[300:296];
    factor_ok = factors[304:301];
  end

  // Correlations c_l of the window
  logic [23:0] corr_i [4];
  logic [23:0] corr_q [4];
  logic [7:0]  amp;

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      logic signed [19:0] value_i;
      logic signed [19:0] value_q;
      value_i = solve_half ? corr_half[40*layer +: 20] : corr_full[40*layer +: 20];
      value_q = solve_half ? corr_half[40*layer + 20 +: 20] : corr_full[40*layer + 20 +: 20];
      corr_i[layer] = 24'(value_i);
      corr_q[layer] = 24'(value_q);
    end
  end

  assign amp = solve_half ? amp_half : amp_full;

  // =====================================================================
  // Operation schedule
  // =====================================================================

  // One complex multiply-add is issued a cycle. A sum of several terms
  // is issued two cycles apart, so each term meets the partial sum of
  // the one before it. Results come back 4 cycles after issue (5 for
  // scale and estimate), and the table keeps a scale result and a
  // substitution result from finishing on the same cycle.
  localparam logic [2:0] B_RESULT = 3'd4;
  localparam logic [2:0] B_CORR0  = 3'd5;

  logic       issue;
  logic [1:0] issue_kind;
  logic       issue_conj;
  logic       issue_first;
  logic       issue_last;
  logic [1:0] issue_dest;
  logic [2:0] issue_factor;
  logic [2:0] issue_operand;

  always_comb begin
    issue         = 1'b1;
    issue_kind    = FORWARD_BACK;
    issue_conj    = 1'b0;
    issue_first   = 1'b1;
    issue_last    = 1'b1;
    issue_dest    = 2'd0;
    issue_factor  = 3'd0;
    issue_operand = B_CORR0;
    case (step)
      // forward substitution
      6'd0: begin
        issue_dest = 2'd1;
        issue_factor = 3'd0;
      end
      6'd2: begin
        issue_dest = 2'd2;
        issue_factor = 3'd1;
        issue_last = 1'b0;
      end
      6'd4: begin
        issue_dest = 2'd2;
        issue_factor = 3'd3;
        issue_first = 1'b0;
        issue_operand = B_RESULT;
      end
      6'd5: begin
        issue_dest = 2'd3;
        issue_factor = 3'd2;
        issue_last = 1'b0;
      end
      6'd7: begin
        issue_dest = 2'd3;
        issue_factor = 3'd4;
        issue_first = 1'b0;
        issue_last = 1'b0;
        issue_operand = 3'd1;
      end
      6'd9: begin
        issue_dest = 2'd3;
        issue_factor = 3'd5;
        issue_first = 1'b0;
        issue_operand = 3'd2;
      end
      // pivot scaling
      6'd6: begin
        issue_kind = SCALE;
        issue_dest = 2'd0;
      end
      6'd10: begin
        issue_kind = SCALE;
        issue_dest = 2'd1;
        issue_operand = 3'd1;
      end
      6'd11: begin
        issue_kind = SCALE;
        issue_dest = 2'd2;
        issue_operand = 3'd2;
      end
      6'd13: begin
        issue_kind = SCALE;
        issue_dest = 2'd3;
        issue_operand = B_RESULT;
      end
      // back substitution
      6'd18: begin
        issue_conj = 1'b1;
        issue_dest = 2'd2;
        issue_factor = 3'd5;
        issue_operand = B_RESULT;
      end
      6'd20: begin
        issue_conj = 1'b1;
        issue_dest = 2'd1;
        issue_factor = 3'd4;
        issue_last = 1'b0;
        issue_operand = 3'd3;
      end
      6'd22: begin
        issue_conj = 1'b1;
        issue_dest = 2'd1;
        issue_factor = 3'd3;
        issue_first = 1'b0;
        issue_operand = B_RESULT;
      end
      6'd23: begin
        issue_conj = 1'b1;
        issue_dest = 2'd0;
        issue_factor = 3'd2;
        issue_last = 1'b0;
        issue_operand = 3'd3;
      end
      6'd25: begin
        issue_conj = 1'b1;
        issue_dest = 2'd0;
        issue_factor = 3'd1;
        issue_first = 1'b0;
        issue_last = 1'b0;
        issue_operand = 3'd2;
      end
      6'd27: begin
        issue_conj = 1'b1;
        issue_dest = 2'd0;
        issue_factor = 3'd0;
        issue_first = 1'b0;
        issue_operand = 3'd1;
      end
      // data estimates
      6'd19: begin
        issue_kind = ESTIMATE;
        issue_dest = 2'd3;
        issue_operand = 3'd3;
      end
      6'd24: begin
        issue_kind = ESTIMATE;
        issue_dest = 2'd2;
        issue_operand = 3'd2;
      end
      6'd28: begin
        issue_kind = ESTIMATE;
        issue_dest = 2'd1;
        issue_operand = 3'd1;
      end
      6'd31: begin
        issue_kind = ESTIMATE;
        issue_dest = 2'd0;
        issue_operand = B_RESULT;
      end
      default: issue = 1'b0;
    endcase
    issue = issue & step_active & solve_ran;
  end

  // =====================================================================
  // Operand select
  // =====================================================================

  // Each layer's register holds u, then v, then h in turn
  logic [23:0] work_i [4];
  logic [23:0] work_q [4];
  logic        result_valid;
  logic [1:0]  result_dest;
  logic [23:0] result_i;
  logic [23:0] result_q;

  logic              valid1;
  logic [1:0]        kind1;
  logic              conj1;
  logic              first1;
  logic              last1;
  logic [1:0]        dest1;
  logic signed [17:0] a_i1;
  logic signed [17:0] a_q1;
  logic [23:0]       b_i1;
  logic [23:0]       b_q1;
  logic [23:0]       base_i1;
  logic [23:0]       base_q1;

  always_ff @(posedge solve_clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= issue;
    end
  end

  always_ff @(posedge solve_clk) begin
    if (issue) begin
      kind1  <= issue_kind;
      conj1  <= issue_conj;
      first1 <= issue_first;
      last1  <= issue_last;
      dest1  <= issue_dest;

      case (issue_kind)
        SCALE: begin
          a_i1 <= {2'b00, factor_r[issue_dest]};
          a_q1 <= '0;
        end
        ESTIMATE: begin
          a_i1 <= {10'd0, amp};
          a_q1 <= '0;
        end
        default: begin
          a_i1 <= factor_l[issue_factor][17:0];
          a_q1 <= factor_l[issue_factor][35:18];
        end
      endcase

      case (issue_operand)
        B_RESULT: begin
          b_i1 <= result_i;
          b_q1 <= result_q;
        end
        B_CORR0: begin
          b_i1 <= corr_i[0];
          b_q1 <= corr_q[0];
        end
        default: begin
          b_i1 <= work_i[issue_operand[1:0]];
          b_q1 <= work_q[issue_operand[1:0]];
        end
      endcase

      // forward sums start from c, back sums from v
      if (issue_conj) begin
        base_i1 <= work_i[issue_dest];
        base_q1 <= work_q[issue_dest];
      end else begin
        base_i1 <= corr_i[issue_dest];
        base_q1 <= corr_q[issue_dest];
      end
    end
  end

  // =====================================================================
  // Stage 1, partial products of 18 x 12 bits
  // =====================================================================

  logic              valid2;
  logic [1:0]        kind2;
  logic              conj2;
  logic              first2;
  logic              last2;
  logic [1:0]        dest2;
  logic [23:0]       base_i2;
  logic [23:0]       base_q2;
  logic signed [29:0] product_ii_low;
  logic signed [29:0] product_ii_high;
  logic signed [29:0] product_qq_low;
  logic signed [29:0] product_qq_high;
  logic signed [29:0] product_iq_low;
  logic signed [29:0] product_iq_high;
  logic signed [29:0] product_qi_low;
  logic signed [29:0] product_qi_high;

  logic signed [12:0] b_i_low;
  logic signed [11:0] b_i_high;
  logic signed [12:0] b_q_low;
  logic signed [11:0] b_q_high;

  assign b_i_low  = {1'b0, b_i1[11:0]};
  assign b_i_high = b_i1[23:12];
  assign b_q_low  = {1'b0, b_q1[11:0]};
  assign b_q_high = b_q1[23:12];

  always_ff @(posedge solve_clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
    kind2   <= kind1;
    conj2   <= conj1;
    first2  <= first1;
    last2   <= last1;
    dest2   <= dest1;
    base_i2 <= base_i1;
    base_q2 <= base_q1;
    product_ii_low  <= a_i1 * b_i_low;
    product_ii_high <= a_i1 * b_i_high;
    product_qq_low  <= a_q1 * b_q_low;
    product_qq_high <= a_q1 * b_q_high;
    product_iq_low  <= a_i1 * b_q_low;
    product_iq_high <= a_i1 * b_q_high;
    product_qi_low  <= a_q1 * b_i_low;
    product_qi_high <= a_q1 * b_i_high;
  end

  // =====================================================================
  // Stage 2, complex parts and the start value
  // =====================================================================

  // Substitution terms are subtracted, so their signs are folded in here.
  // A sum then starts from c * 2^14 + 2^13 - 1, which gives
  // c - rnd(S, 14) after the final shift by 14.
  logic              valid3;
  logic [1:0]        kind3;
  logic              first3;
  logic              last3;
  logic [1:0]        dest3;
  logic signed [30:0] high_i3;
  logic signed [30:0] low_i3;
  logic signed [30:0] high_q3;
  logic signed [30:0] low_q3;
  logic [44:0]       start_i3;
  logic [44:0]       start_q3;

  logic subtract2;
  logic negate_qq2;
  logic negate_qi2;
  logic [44:0] round_start2;

  assign subtract2  = (kind2 == FORWARD_BACK);
  assign negate_qq2 = subtract2 ^ ~conj2;
  assign negate_qi2 = subtract2 ^ conj2;

  always_comb begin
    round_start2 = '0;
    if (kind2 == SCALE) begin
      round_start2[6'(SCALE_SHIFT) - 6'd1 + 6'(factor_e[dest2])] = 1'b1;
    end else if (factor_s != 5'd0) begin
      round_start2[6'(factor_s) - 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge solve_clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
    kind3  <= kind2;
    first3 <= first2;
    last3  <= last2;
    dest3  <= dest2;
    high_i3 <= (subtract2 ? -31'(product_ii_high) : 31'(product_ii_high))
             + (negate_qq2 ? -31'(product_qq_high) : 31'(product_qq_high));
    low_i3  <= (subtract2 ? -31'(product_ii_low) : 31'(product_ii_low))
             + (negate_qq2 ? -31'(product_qq_low) : 31'(product_qq_low));
    high_q3 <= (subtract2 ? -31'(product_iq_high) : 31'(product_iq_high))
             + (negate_qi2 ? -31'(product_qi_high) : 31'(product_qi_high));
    low_q3  <= (subtract2 ? -31'(product_iq_low) : 31'(product_iq_low))
             + (negate_qi2 ? -31'(product_qi_low) : 31'(product_qi_low));
    if (subtract2) begin
      start_i3 <= {{7{base_i2[23]}}, base_i2, 14'h1FFF};
      start_q3 <= {{7{base_q2[23]}}, base_q2, 14'h1FFF};
    end else begin
      start_i3 <= round_start2;
      start_q3 <= round_start2;
    end
  end

  // =====================================================================
  // Stage 3, accumulate, low 24 bits and the upper partial sum
  // =====================================================================

  logic        valid4;
  logic [1:0]  kind4;
  logic        last4;
  logic [1:0]  dest4;
  logic [25:0] low_sum_i4;
  logic [25:0] low_sum_q4;
  logic [20:0] high_sum_i4;
  logic [20:0] high_sum_q4;
  logic [44:0] sum_i;
  logic [44:0] sum_q;
  logic [44:0] into_i3;
  logic [44:0] into_q3;

  assign into_i3 = first3 ? start_i3 : sum_i;
  assign into_q3 = first3 ? start_q3 : sum_q;

  always_ff @(posedge solve_clk) begin
    if (rst) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
    kind4 <= kind3;
    last4 <= last3;
    dest4 <= dest3;
    low_sum_i4  <= {2'b00, into_i3[23:0]} + {2'b00, high_i3[11:0], 12'd0} + {2'b00, low_i3[23:0]};
    low_sum_q4  <= {2'b00, into_q3[23:0]} + {2'b00, high_q3[11:0], 12'd0} + {2'b00, low_q3[23:0]};
    high_sum_i4 <= into_i3[44:24] + {{2{high_i3[30]}}, high_i3[30:12]} + {{14{low_i3[30]}}, low_i3[30:24]};
    high_sum_q4 <= into_q3[44:24] + {{2{high_q3[30]}}, high_q3[30:12]} + {{14{low_q3[30]}}, low_q3[30:24]};
  end

  // =====================================================================
  // Stage 4, carry in, substitution result
  // =====================================================================

  logic [44:0] total_i4;
  logic [44:0] total_q4;
  logic        valid5;
  logic [1:0]  kind5;
  logic [1:0]  dest5;

  assign total_i4 = {high_sum_i4 + {19'd0, low_sum_i4[25:24]}, low_sum_i4[23:0]};
  assign total_q4 = {high_sum_q4 + {19'd0, low_sum_q4[25:24]}, low_sum_q4[23:0]};

  always_ff @(posedge solve_clk) begin
    if (rst) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
    kind5 <= kind4;
    dest5 <= dest4;
    sum_i <= total_i4;
    sum_q <= total_q4;
  end

  // =====================================================================
  // Stage 5, scale and estimate results
  // =====================================================================

  logic [4:0]        shift5;
  logic signed [44:0] shifted_i5;
  logic signed [44:0] shifted_q5;

  assign shift5     = (kind5 == SCALE) ? SCALE_SHIFT + 5'(factor_e[dest5]) : factor_s;
  assign shifted_i5 = signed'(sum_i) >>> shift5;
  assign shifted_q5 = signed'(sum_q) >>> shift5;

  // =====================================================================
  // Results
  // =====================================================================

  logic substitution_done;
  logic scale_done;
  logic estimate_done;

  assign substitution_done = valid4 & (kind4 == FORWARD_BACK) & last4;
  assign scale_done        = valid5 & (kind5 == SCALE);
  assign estimate_done     = valid5 & (kind5 == ESTIMATE);

  always_comb begin
    result_valid = substitution_done | scale_done;
    if (substitution_done) begin
      result_dest = dest4;
      result_i    = sat24(45'(signed'(total_i4) >>> 14));
      result_q    = sat24(45'(signed'(total_q4) >>> 14));
    end else begin
      result_dest = dest5;
      result_i    = factor_ok[dest5] ? sat24(shifted_i5) : 24'd0;
      result_q    = factor_ok[dest5] ? sat24(shifted_q5) : 24'd0;
    end
  end

  always_ff @(posedge solve_clk) begin
    if (result_valid) begin
      work_i[result_dest] <= result_i;
      work_q[result_dest] <= result_q;
    end
  end

  always_ff @(posedge solve_clk) begin
    if (rst) begin
      js_ok <= '0;
    end else if (step_active & (step == LOAD_STEP)) begin
      js_ok <= solve_ran ? factor_ok : 4'd0;
    end
  end

  // Each layer's estimate is written as it finishes, the last one at
  // the same edge as js_ok
  always_ff @(posedge solve_clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      if (estimate_done && dest5 == 2'(layer)) begin
        js_data[32*layer +: 16]      <= sat16(shifted_i5);
        js_data[32*layer + 16 +: 16] <= sat16(shifted_q5);
      end
    end
  end

  // Substitution and scale results never finish together
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(substitution_done & scale_done));

endmodule
