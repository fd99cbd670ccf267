// =====================================================================
// top91_solve.sv   top mutant 91, the solve that follows a fire
// =====================================================================
//
// joint_solve as written (a) against joint_solve whose step_active reads
// 1 everywhere (b). Run as a bounded check from a free start: the
// registers of the gated solve clock start at any values, different in
// the two copies, and those of the ungated clock start equal (lemma
// top91_shared). 38 cycles after a fire, with neither another fire nor a
// reset in between, js_ok agrees and so does js_data on every layer
// whose js_ok bit is set. The estimate bank reads them at that cycle
// only (lemma top91_schedule).

module top91_solve (
  input logic clk, rst, bcast_valid,
  input logic [79:0] bcast_data,
  input logic [7:0] cfg_amp,
  input logic ig_valid, ig_refine, ig_sow, ig_eow, ig_half,
  input logic [159:0] corr_full, corr_half
);
  logic [3:0] ok_a, ok_b;
  logic [127:0] data_a, data_b;
  joint_solve a (.clk, .rst, .scan_en(1'b0), .bcast_valid, .bcast_data, .cfg_amp, .ig_valid, .ig_refine, .ig_sow,
    .ig_eow, .ig_half, .corr_full, .corr_half, .js_ok(ok_a), .js_data(data_a));
  joint_solve_mut b (.clk, .rst, .scan_en(1'b0), .bcast_valid, .bcast_data, .cfg_amp, .ig_valid, .ig_refine, .ig_sow,
    .ig_eow, .ig_half, .corr_full, .corr_half, .js_ok(ok_b), .js_data(data_b));

  // Cycles since the last fire, as in lemma top91_schedule
  logic [6:0] since = 7'd127;
  logic       first = 1'b1;
  always_ff @(posedge clk) begin
    since <= rst ? 7'd127 : a.fire ? 7'd0 : (since == 7'd127) ? 7'd127 : since + 7'd1;
    first <= 1'b0;
  end

  logic shared;
  assign shared = a.bcast_valid_q == b.bcast_valid_q && a.bcast_data_q == b.bcast_data_q
                  && a.slot_busy == b.slot_busy && a.slot_next == b.slot_next && a.slot_refine == b.slot_refine
                  && a.slot_half == b.slot_half && a.slot_count[0] == b.slot_count[0]
                  && a.slot_count[1] == b.slot_count[1] && a.slot_count[2] == b.slot_count[2]
                  && a.amp_full == b.amp_full && a.amp_half == b.amp_half;

  always_comb begin
    if (first) begin
      assume (shared);
    end
    assert (shared);
    if (since == 7'd38 && !rst) begin
      assert (ok_a == ok_b);
      for (int layer = 0; layer < 4; layer++) begin
        assert (!ok_a[layer] || data_a[32*layer +: 32] == data_b[32*layer +: 32]);
      end
    end
  end
endmodule
