// =====================================================================
// top107_topinv.sv   lemma, a broadcast needs an early soft pass
// =====================================================================
//
// Carrier 0 of the top as wired in dace_top: gram_acc, gram_inv and
// inv_bcast on one free rst, with the soft and grid inputs free. At every
// broadcast start (slot & match), gram_acc has started a pass of number
// slot_pass since the reset, at most C cycles after the grid start that
// began the slot's pass. For the slots of windows 135 and 136 that is the
// pass that has just ended.

module top107_topinv #(
  parameter bit FREE = 1'b0
) (
  input logic clk, rst,
  input logic soft_valid, soft_sop,
  input logic [1:0] soft_pass,
  input logic [95:0] soft_data,
  input logic [14:0] pivot_min,
  input logic [1:0] grid_valid, grid_sop,
  input logic [3:0] grid_pass,
  input logic [351:0] gram_data_cut,
  input logic [304:0] inv_data_cut,
  input logic other_valid,
  input logic [1:0] other_pass,
  input logic [7:0] other_window,
  input logic [304:0] other_data
);
  // Window 136 holds 84 samples, so its Gram closes 84 cycles after that
  // of window 135 while its slot comes the usual 168 after. Its broadcast
  // allows a soft start 114 cycles after the grid start, and every other
  // window's allows 30.
  localparam logic [15:0] C   = 16'd114;
  localparam logic [14:0] MAX = 15'h7fff;

  // Carrier 0
  logic gram_valid;
  logic [1:0] gram_pass;
  logic [7:0] gram_window;
  logic [14:0] gram_pivot_min;
  logic [351:0] gram_data;
  gram_acc u_gram_acc (.clk, .rst, .scan_en(1'b0), .soft_valid, .soft_sop, .soft_pass, .soft_data, .pivot_min,
    .gram_valid, .gram_pass, .gram_window, .gram_pivot_min, .gram_data);

  // The Gram and factor data steer no control of gram_inv or inv_bcast,
  // so both are cut here and taken from free inputs.
  logic inv_valid;
  logic [1:0] inv_pass;
  logic [7:0] inv_window;
  logic [304:0] inv_data;
  gram_inv u_gram_inv (.clk, .rst, .scan_en(1'b0), .gram_valid, .gram_pass, .gram_window, .gram_pivot_min,
    .gram_data(gram_data_cut), .inv_valid, .inv_pass, .inv_window, .inv_data);

  // Carrier 1 stays free. Its queue, slots and beats are its own, and the
  // shared status counters feed nothing of carrier 0.
  logic [7:0] bcast_valid;
  logic [639:0] bcast_data;
  logic [15:0] status_late, status_dropped;
  inv_bcast u_inv_bcast (.clk, .rst, .scan_en(1'b0), .grid_valid, .grid_sop, .grid_pass,
    .inv_valid({other_valid, inv_valid}), .inv_pass({other_pass, inv_pass}),
    .inv_window({other_window, inv_window}), .inv_data({other_data, inv_data_cut}),
    .bcast_valid, .bcast_data, .status_late, .status_dropped);

  // =====================================================================
  // Ghosts
  // =====================================================================

  // First gram_acc start of each pass number since the reset
  logic [3:0]       seen;
  logic [3:0][14:0] first_age;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      first_age[p] <= (first_age[p] == MAX) ? MAX : first_age[p] + 15'd1;
      if (rst) begin
        seen[p] <= 1'b0;
      end else if (u_gram_acc.start && u_gram_acc.in_pass_tag == 2'(p) && !seen[p]) begin
        seen[p]      <= 1'b1;
        first_age[p] <= 15'd1;
      end
    end
  end

  // Grid starts of carrier 0: the pass running now, and the pass whose
  // last sample went by last, which owns the slots of windows 135 and 136
  logic [14:0] pass_age;
  logic [1:0]  pass_number;
  logic [14:0] ended_age;
  logic [1:0]  ended_number;

  always_ff @(posedge clk) begin
    pass_age  <= (pass_age == MAX) ? MAX : pass_age + 15'd1;
    ended_age <= (ended_age == MAX) ? MAX : ended_age + 15'd1;
    if (!rst && u_inv_bcast.g_carrier[0].start) begin
      pass_age    <= 15'd1;
      pass_number <= grid_pass[1:0];
    end
    if (!rst && u_inv_bcast.g_carrier[0].take && u_inv_bcast.g_carrier[0].pass_last) begin
      ended_age    <= pass_age + 15'd1;
      ended_number <= pass_number;
    end
  end

  // =====================================================================
  // Claim
  // =====================================================================

  logic [1:0]  slot_pass;
  logic [7:0]  slot_window;
  logic [14:0] grid_age;
  logic        claim;

  assign slot_pass   = u_inv_bcast.g_carrier[0].slot_pass;
  assign slot_window = u_inv_bcast.g_carrier[0].slot_window;
  assign grid_age    = (slot_window >= 8'd135) ? ended_age : pass_age;

  always_comb begin
    claim = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (u_inv_bcast.g_carrier[0].slot && u_inv_bcast.g_carrier[0].match && slot_pass == 2'(q)) begin
        claim &= seen[q] && 16'(grid_age) <= 16'(first_age[q]) + C;
      end
    end
  end

  // =====================================================================
  // Strengthening invariants
  // =====================================================================

  // Cycles from a pass start to the lane stage of window w's last sample
  function automatic logic [15:0] close(input logic [7:0] w);
    return 16'd168 * 16'(w) + ((w == 8'd136) ? 16'd84 : 16'd168);
  endfunction

  // A valid item of pass p needs the first start of p at least so many
  // cycles ago. It is written as one implication per pass number because
  // with first_age indexed by p the induction did not end in 10 minutes.
  function automatic logic held(input logic valid, input logic [1:0] p, input logic [15:0] cycles);
    logic result;
    result = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (valid && p == 2'(q)) begin
        result &= seen[q] && 16'(first_age[q]) >= cycles;
      end
    end
    return result;
  endfunction

  localparam int KNOWN = 19;
  logic [KNOWN-1:0] known;

  // gram_acc position and pipeline
  logic lane_close, term_close;
  assign lane_close = u_gram_acc.lane_valid && u_gram_acc.lane_last;
  assign term_close = u_gram_acc.term_valid && u_gram_acc.term_last;

  assign known[0] = u_gram_acc.in_pass
                    ? (u_gram_acc.window <= 8'd136
                       && u_gram_acc.offset <= ((u_gram_acc.window == 8'd136) ? 8'd83 : 8'd167)
                       && held(1'b1, u_gram_acc.pass_tag, 16'd168 * 16'(u_gram_acc.window) + 16'(u_gram_acc.offset)))
                    : (u_gram_acc.window == 8'd0 && u_gram_acc.offset == 8'd0);
  assign known[1] = !lane_close || (u_gram_acc.lane_window <= 8'd136 && u_gram_acc.offset == 8'd0
                                     && held(lane_close, u_gram_acc.pass_tag, close(u_gram_acc.lane_window)));
  assign known[2] = !term_close || (!lane_close && gram_window <= 8'd136
                                     && held(term_close, gram_pass, close(gram_window) + 16'd1));
  assign known[3] = (!gram_valid || gram_window <= 8'd136) && held(gram_valid, gram_pass, close(gram_window) + 16'd2);

  // gram_inv holding register and sequencer
  assign known[4] = (!u_gram_inv.hold_full || u_gram_inv.hold_window <= 8'd136)
                    && held(u_gram_inv.hold_full, u_gram_inv.hold_pass, close(u_gram_inv.hold_window) + 16'd3);
  assign known[5] = (!u_gram_inv.busy || (u_gram_inv.step <= 7'd81 && inv_window <= 8'd136))
                    && held(u_gram_inv.busy, inv_pass, close(inv_window) + 16'd4 + 16'(u_gram_inv.step));
  assign known[6] = !inv_valid || (u_gram_inv.busy && u_gram_inv.step == 7'd81);

  // inv_bcast queue of carrier 0
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      known[7 + i] = (!u_inv_bcast.g_carrier[0].entry_valid[i] || u_inv_bcast.g_carrier[0].entry_window[i] <= 8'd136)
                     && held(u_inv_bcast.g_carrier[0].entry_valid[i], u_inv_bcast.g_carrier[0].entry_pass[i],
                             close(u_inv_bcast.g_carrier[0].entry_window[i]) + 16'd86);
    end
  end

  // inv_bcast grid position of carrier 0
  assign known[11] = u_inv_bcast.g_carrier[0].in_pass
                     ? (u_inv_bcast.g_carrier[0].window <= 8'd136
                        && u_inv_bcast.g_carrier[0].offset
                           <= ((u_inv_bcast.g_carrier[0].window == 8'd136) ? 8'd83 : 8'd167)
                        && 16'(pass_age) == 16'd168 * 16'(u_inv_bcast.g_carrier[0].window)
                                            + 16'(u_inv_bcast.g_carrier[0].offset)
                        && u_inv_bcast.g_carrier[0].pass_now == pass_number)
                     : (u_inv_bcast.g_carrier[0].window == 8'd0 && u_inv_bcast.g_carrier[0].offset == 8'd0);
  assign known[12] = !u_inv_bcast.g_carrier[0].after_active
                     || (u_inv_bcast.g_carrier[0].after_count >= 8'd1
                         && u_inv_bcast.g_carrier[0].after_count <= 8'd201
                         && 16'(ended_age) == 16'd22931 + 16'(u_inv_bcast.g_carrier[0].after_count)
                         && u_inv_bcast.g_carrier[0].after_pass == ended_number);

  // Slots of carrier 0
  assign known[13] = !u_inv_bcast.g_carrier[0].slot
                     || (slot_window <= 8'd134 && u_inv_bcast.g_carrier[0].in_pass
                         && u_inv_bcast.g_carrier[0].window == slot_window + 8'd1
                         && u_inv_bcast.g_carrier[0].offset == 8'd116 && slot_pass == pass_number)
                     || (slot_window == 8'd135 && u_inv_bcast.g_carrier[0].after_active
                         && u_inv_bcast.g_carrier[0].after_count == 8'd33 && slot_pass == ended_number)
                     || (slot_window == 8'd136 && u_inv_bcast.g_carrier[0].after_active
                         && u_inv_bcast.g_carrier[0].after_count == 8'd201 && slot_pass == ended_number);
  assign known[14] = !u_inv_bcast.g_carrier[0].slot
                     || 16'(grid_age) == 16'd168 * 16'(slot_window) + 16'd284;

  // Ages of the passes seen
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      known[15 + p] = !seen[p] || first_age[p] != 15'd0;
    end
  end

  // With FREE set the check starts from any state that satisfies the
  // claim and the invariants, and shows them on the next edges. The
  // self-test runs it that way.
  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (FREE && first) begin
      assume (claim && &known);
    end else begin
      assert (claim);
      for (int i = 0; i < KNOWN; i++) begin
        assert (known[i]);
      end
    end
  end
endmodule
