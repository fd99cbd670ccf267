// =====================================================================
// top91_shared.sv   lemma: the ungated registers of both copies agree
// =====================================================================
//
// joint_solve as written (a) and with step_active reading 1 (b), from one
// common start. The registers of the ungated clock (broadcast port,
// window slots, soft amplitude) read nothing of the gated solve, so they
// stay equal in the two copies.

module top91_shared (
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

  logic first = 1'b1;
  always_ff @(posedge clk) begin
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
  end
endmodule
