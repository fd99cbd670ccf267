// =====================================================================
// top107_corrtime.sv   lemma: a solve reads its own window's correlation
// =====================================================================
//
// Ingress, correlator and joint solve as wired in the partition, with
// every input free. On every cycle of a solve that runs, the correlation
// register it reads was last loaded at the close of the window whose
// slot fired, from exactly the refinement samples of that window.

module top107_corrtime
  import dace_pkg::*;
#(
  parameter bit FREE = 1'b0
) (
  input logic clk, rst,
  input logic grid_in_valid, grid_in_sop,
  input logic [1:0] grid_in_pass,
  input logic [63:0] grid_in_data,
  input logic [95:0] soft_x,
  input logic bcast_valid,
  input logic [79:0] bcast_data,
  input logic [7:0] cfg_amp
);
  logic ig_valid, ig_sop, ig_eop, ig_refine, ig_half, ig_sow, ig_eow;
  logic [1:0] ig_pass; logic [63:0] ig_data; logic [7:0] ig_win; logic [3:0] ig_sym, ig_pair;
  part_ingress u_part_ingress (.clk, .rst, .scan_en(1'b0), .grid_in_valid, .grid_in_sop, .grid_in_pass, .grid_in_data,
    .ig_valid, .ig_sop, .ig_eop, .ig_pass, .ig_refine, .ig_data, .ig_win, .ig_half, .ig_sym, .ig_pair, .ig_sow, .ig_eow);

  logic [159:0] corr_full, corr_half;
  corr u_corr (.clk, .rst, .scan_en(1'b0), .ig_valid, .ig_refine, .ig_sow, .ig_eow, .ig_half, .ig_data, .soft_x,
    .corr_full, .corr_half);

  logic [3:0] js_ok; logic [127:0] js_data;
  joint_solve u_joint_solve (.clk, .rst, .scan_en(1'b0), .bcast_valid, .bcast_data, .cfg_amp, .ig_valid, .ig_refine,
    .ig_sow, .ig_eow, .ig_half, .corr_full, .corr_half, .js_ok, .js_data);

  // =====================================================================
  // Window starts
  // =====================================================================

  // Ghosts start from zeros like the design. With FREE set every
  // register starts free, and the checks are assumed until the first
  // edge and shown after it. The self-tests run it that way.
  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

`define CHECK(property) begin if (FREE && first) assume (property); else assert (property); end

  // The last four window starts since the reset (index 0 the newest):
  // cycles since each, saturating at MAX, its window number and pass
  // kind. Every window start counts modulo 8, so window i is called
  // count - 1 - i.
  localparam logic [11:0] MAX = 12'd4095;

  logic [3:0]       seen;
  logic [3:0][11:0] age;
  logic [3:0][7:0]  number;
  logic [3:0]       refine;
  logic [2:0]       count;

  always_ff @(posedge clk) begin
    if (ig_valid & ig_sow) begin
      count <= count + 3'd1;
    end
    for (int i = 0; i < 4; i++) begin
      age[i] <= (age[i] == MAX) ? MAX : age[i] + 12'd1;
    end
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        seen[i] <= 1'b0;
      end
    end else if (ig_valid & ig_sow) begin
      seen[0]   <= 1'b1;
      age[0]    <= 12'd1;
      number[0] <= ig_win;
      refine[0] <= ig_refine;
      for (int i = 1; i < 4; i++) begin
        seen[i]   <= seen[i-1];
        age[i]    <= (age[i-1] == MAX) ? MAX : age[i-1] + 12'd1;
        number[i] <= number[i-1];
        refine[i] <= refine[i-1];
      end
    end
  end

  function automatic logic [2:0] name_of(input logic [2:0] newest, input int i);
    return newest - 3'd1 - 3'(i);
  endfunction

  function automatic logic [11:0] plus(input logic [11:0] value, input logic [11:0] step);
    return (13'(value) + 13'(step) >= 13'(MAX)) ? MAX : value + step;
  endfunction

  function automatic logic [11:0] length(input logic [7:0] window);
    return (window == 8'd136) ? 12'd84 : 12'd168;
  endfunction

  // =====================================================================
  // Samples and their way to the accumulator
  // =====================================================================

  // A refinement sample carries its window and its position in the
  // window. history[j] is the sample of j + 1 cycles ago.
  typedef struct packed {
    logic       valid;
    logic       sow;
    logic       eow;
    logic       half;
    logic [2:0] window;
    logic [7:0] position;
  } sample_tag;

  sample_tag current;
  sample_tag [5:0]  history;
  logic [3:0][63:0] data_history;

  assign current.valid    = ig_valid & ig_refine;
  assign current.sow      = ig_sow;
  assign current.eow      = ig_eow;
  assign current.half     = ig_half;
  assign current.window   = ig_sow ? count : count - 3'd1;
  assign current.position = ig_sow ? 8'd0 : 8'(age[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 6; j++) begin
        history[j] <= '0;
      end
    end else begin
      history[0] <= current;
      for (int j = 1; j < 6; j++) begin
        history[j] <= history[j-1];
      end
    end
    data_history[0] <= ig_data;
    for (int k = 1; k < 4; k++) begin
      data_history[k] <= data_history[k-1];
    end
  end

  // What the accumulator holds. Its tag is valid while every term since
  // the restart was the next sample of one window. The reference sums
  // the same terms from the first sample of the window, as the tags
  // mark it.
  typedef struct packed {
    logic       valid;
    logic [2:0] window;
    logic [7:0] first;
    logic [7:0] last;
  } accumulator_tag;

  typedef struct packed {
    logic       complete;
    logic       half;
    logic [2:0] window;
  } result_tag;

  accumulator_tag accumulated;
  result_tag      full_source;
  result_tag      half_source;

  logic [3:0][27:0] reference_i;
  logic [3:0][27:0] reference_q;

  always_ff @(posedge u_corr.corr_clk) begin
    if (u_corr.first_pipe[4]) begin
      accumulated.valid  <= history[4].valid;
      accumulated.window <= history[4].window;
      accumulated.first  <= history[4].position;
    end else begin
      accumulated.valid  <= accumulated.valid && history[4].valid && history[4].window == accumulated.window
                            && history[4].position == accumulated.last + 8'd1;
    end
    accumulated.last <= history[4].position;

    for (int layer = 0; layer < 4; layer++) begin
      if (history[4].valid && history[4].sow) begin
        reference_i[layer] <= 28'(u_corr.term_i[0][layer]) + 28'(u_corr.term_i[1][layer]);
        reference_q[layer] <= 28'(u_corr.term_q[0][layer]) + 28'(u_corr.term_q[1][layer]);
      end else begin
        reference_i[layer] <= reference_i[layer] + 28'(u_corr.term_i[0][layer]) + 28'(u_corr.term_i[1][layer]);
        reference_q[layer] <= reference_q[layer] + 28'(u_corr.term_q[0][layer]) + 28'(u_corr.term_q[1][layer]);
      end
    end

    if (u_corr.close_full_pipe[5]) begin
      full_source.complete <= accumulated.valid && accumulated.first == 8'd0 && accumulated.last == 8'd167;
      full_source.half     <= history[5].half;
      full_source.window   <= accumulated.window;
    end
    if (u_corr.close_half_pipe[5]) begin
      half_source.complete <= accumulated.valid && accumulated.first == 8'd0 && accumulated.last == 8'd83;
      half_source.half     <= history[5].half;
      half_source.window   <= accumulated.window;
    end
  end

  // Cycles since each result register was loaded, saturating
  localparam logic [8:0] SATURATED = 9'd511;

  logic [8:0] full_since;
  logic [8:0] half_since;

  always_ff @(posedge clk) begin
    if (u_corr.close_full_pipe[5] && u_corr.u_corr_gate.enable) begin
      full_since <= '0;
    end else if (full_since != SATURATED) begin
      full_since <= full_since + 9'd1;
    end
    if (u_corr.close_half_pipe[5] && u_corr.u_corr_gate.enable) begin
      half_since <= '0;
    end else if (half_since != SATURATED) begin
      half_since <= half_since + 9'd1;
    end
  end

  // =====================================================================
  // Slots and the fired window
  // =====================================================================

  logic [2:0][2:0] slot_window;
  logic [2:0] fired_window;
  logic [8:0] fired_since;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (ig_valid & ig_sow & (u_joint_solve.slot_next == 2'(s))) begin
        slot_window[s] <= count;
      end
      if (u_joint_solve.slot_fire[s]) begin
        fired_window <= slot_window[s];
      end
    end
    if (u_joint_solve.fire) begin
      fired_since <= '0;
    end else if (fired_since != SATURATED) begin
      fired_since <= fired_since + 9'd1;
    end
  end

  // =====================================================================
  // Claim
  // =====================================================================

  // The register was last loaded 6 cycles after the eow of the fired
  // window, which is 114 cycles before the fire for a full window and
  // 198 for the half window.
  always_comb begin
    if (u_joint_solve.step_active && u_joint_solve.solve_ran) begin
      if (u_joint_solve.solve_half) begin
        `CHECK(half_source.complete && half_source.half && half_source.window == fired_window)
        `CHECK(half_since == fired_since + 9'd198)
      end else begin
        `CHECK(full_source.complete && !full_source.half && full_source.window == fired_window)
        `CHECK(full_since == fired_since + 9'd114)
      end
    end
  end

  // ig_data of cycle t reaches grid_delay[3] at t + 4 with the gate
  // open, so it meets soft_x of t + 4
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (history[k].valid) begin
        `CHECK(u_corr.grid_delay[k] == data_history[k])
      end
    end
    if (history[3].valid) begin
      `CHECK(u_corr.u_corr_gate.enable)
    end
  end

  // The accumulator restarts at each window's first sample
  always_comb begin
    if (history[5].valid) begin
      `CHECK(accumulated.valid && accumulated.first == 8'd0 && accumulated.window == history[5].window
              && accumulated.last == history[5].position)
      for (int layer = 0; layer < 4; layer++) begin
        `CHECK(u_corr.acc_i[layer] == reference_i[layer] && u_corr.acc_q[layer] == reference_q[layer])
      end
    end
  end

  // =====================================================================
  // Strengthening invariants
  // =====================================================================

  // Ingress position
  always_comb begin
    if (ig_valid) begin
      `CHECK(ig_win <= 8'd136)
      `CHECK(ig_half == (ig_win == 8'd136))
      `CHECK(ig_sym <= 4'd13)
      `CHECK(ig_pair < (ig_half ? 4'd6 : 4'd12))
      `CHECK(ig_sow == (ig_sym == 4'd0 && ig_pair == 4'd0))
      `CHECK(ig_sop == (ig_sow && ig_win == 8'd0))
      `CHECK(ig_eow == (ig_sym == 4'd13 && ig_pair == (ig_half ? 4'd5 : 4'd11)))
      `CHECK(ig_eop == (ig_eow && ig_half))
      if (!ig_sow) begin
        `CHECK(seen[0] && number[0] == ig_win && refine[0] == ig_refine)
        `CHECK(age[0] == 12'(ig_sym) * (ig_half ? 12'd6 : 12'd12) + 12'(ig_pair))
      end else if (ig_win != 8'd0) begin
        `CHECK(seen[0] && number[0] == ig_win - 8'd1 && age[0] == length(ig_win - 8'd1) && refine[0] == ig_refine)
      end else begin
        `CHECK(!seen[0] || (number[0] == 8'd136 && age[0] >= 12'd84))
      end
    end else begin
      `CHECK(!ig_sop && !ig_sow && !ig_eop && !ig_eow && !ig_half && !ig_refine && ig_win == 8'd0
              && ig_sym == 4'd0 && ig_pair == 4'd0)
      `CHECK(!seen[0] || (number[0] == 8'd136 && age[0] >= 12'd84))
    end
  end

  // Window starts in order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (seen[i]) begin
        `CHECK(number[i] <= 8'd136)
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (!seen[i]) begin
        `CHECK(!seen[i+1])
      end else if (number[i] != 8'd0) begin
        `CHECK(seen[i+1] && number[i+1] == number[i] - 8'd1 && age[i+1] == plus(age[i], length(number[i+1]))
                && refine[i+1] == refine[i])
      end else if (seen[i+1]) begin
        `CHECK(number[i+1] == 8'd136 && age[i+1] >= plus(age[i], 12'd84))
      end
    end
  end

  // Recent samples, from the window they fall in
  sample_tag expected [6];
  logic      in_window [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      expected[j]  = '0;
      in_window[j] = 1'b0;
      for (int i = 1; i >= 0; i--) begin
        if (seen[i] && age[i] >= 12'(j + 1) && age[i] - 12'(j + 1) < length(number[i])) begin
          in_window[j]         = 1'b1;
          expected[j].valid    = refine[i];
          expected[j].half     = number[i] == 8'd136;
          expected[j].window   = name_of(count, i);
          expected[j].position = 8'(age[i] - 12'(j + 1));
          expected[j].sow      = age[i] == 12'(j + 1);
          expected[j].eow      = age[i] - 12'(j + 1) == length(number[i]) - 12'd1;
        end
      end
      `CHECK(history[j].valid == (in_window[j] && expected[j].valid))
      if (history[j].valid) begin
        `CHECK(history[j] == expected[j])
      end
    end
  end

  // Correlator pipelines
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      `CHECK(u_corr.busy[k] == history[k].valid)
      `CHECK(u_corr.close_full_pipe[k] == (history[k].valid && history[k].eow && !history[k].half))
      `CHECK(u_corr.close_half_pipe[k] == (history[k].valid && history[k].eow && history[k].half))
    end
    for (int k = 0; k < 5; k++) begin
      if (history[k].valid) begin
        `CHECK(u_corr.first_pipe[k] == history[k].sow)
      end
    end
  end

  // Correlation results of the windows waiting for or in their solve
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (seen[i] && refine[i] && number[i] != 8'd136 && age[i] >= 12'd174 && age[i] <= 12'd324) begin
        `CHECK(full_source.complete && !full_source.half && full_source.window == name_of(count, i))
        `CHECK(full_since == 9'(age[i] - 12'd174))
      end
      if (seen[i] && refine[i] && number[i] == 8'd136 && age[i] >= 12'd90 && age[i] <= 12'd324) begin
        `CHECK(half_source.complete && half_source.half && half_source.window == name_of(count, i))
        `CHECK(half_since == 9'(age[i] - 12'd90))
      end
    end
  end

  // Slots, newest first from slot_next
  logic [1:0] slot_of [4];
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_of[i] = 2'((int'(u_joint_solve.slot_next) + 6 - 1 - i) % 3);
    end
  end

  always_comb begin
    `CHECK(u_joint_solve.slot_next <= 2'd2)
    for (int i = 0; i < 3; i++) begin
      `CHECK(u_joint_solve.slot_busy[slot_of[i]] == (seen[i] && age[i] <= 12'd287))
      if (seen[i] && age[i] <= 12'd287) begin
        `CHECK(u_joint_solve.slot_count[slot_of[i]] == 9'(age[i]) + 9'd1)
        `CHECK(u_joint_solve.slot_half[slot_of[i]] == (number[i] == 8'd136))
        `CHECK(u_joint_solve.slot_refine[slot_of[i]] == refine[i])
        `CHECK(slot_window[slot_of[i]] == name_of(count, i))
      end
    end
  end

  // Solve sequence, from the fire at age 287 to step 36
  logic solving;

  always_comb begin
    solving = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (seen[i] && age[i] >= 12'd288 && age[i] <= 12'd324) begin
        solving = 1'b1;
        `CHECK(u_joint_solve.step_active && u_joint_solve.step == 6'(age[i] - 12'd288))
        `CHECK(u_joint_solve.solve_half == (number[i] == 8'd136))
        `CHECK(!u_joint_solve.solve_ran || refine[i])
        `CHECK(fired_window == name_of(count, i) && fired_since == 9'(age[i] - 12'd288))
      end
    end
    `CHECK(u_joint_solve.step_active == solving)
  end
endmodule

`undef CHECK
