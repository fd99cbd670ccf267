// =====================================================================
// top107_unran.sv   lemma: a solve that does not run clears js_ok
// =====================================================================
//
// joint_solve as written, every input free. A fire without a broadcast
// for its window (no refinement window, or bcast_valid low at the fire)
// leaves js_ok at 0 from 37 cycles after the fire until the next fire.

module top107_unran #(
  parameter bit FREE = 1'b0
) (
  input logic clk, rst, bcast_valid,
  input logic [79:0] bcast_data,
  input logic [7:0] cfg_amp,
  input logic ig_valid, ig_refine, ig_sow, ig_eow, ig_half,
  input logic [159:0] corr_full, corr_half
);
  logic [3:0] js_ok;
  logic [127:0] js_data;
  joint_solve u_joint_solve (.clk, .rst, .scan_en(1'b0), .bcast_valid, .bcast_data, .cfg_amp, .ig_valid, .ig_refine,
    .ig_sow, .ig_eow, .ig_half, .corr_full, .corr_half, .js_ok, .js_data);

  // Last fire since the reset: cycles since it, saturating at 127, and
  // whether its solve runs
  logic       fired = 1'b0;
  logic       ran   = 1'b0;
  logic [6:0] since = 7'd127;

  always_ff @(posedge clk) begin
    if (rst) begin
      fired <= 1'b0;
      ran   <= 1'b0;
      since <= 7'd127;
    end else if (u_joint_solve.fire) begin
      fired <= 1'b1;
      ran   <= u_joint_solve.fire_refine & u_joint_solve.bcast_valid_q;
      since <= '0;
    end else if (since != 7'd127) begin
      since <= since + 7'd1;
    end
  end

  logic claim, known;
  assign claim = !(fired && !ran && since >= 7'd37) || js_ok == 4'd0;
  assign known = (u_joint_solve.step_active
                  ? (fired && since <= 7'd36 && u_joint_solve.step == 6'(since) && u_joint_solve.solve_ran == ran)
                  : (!fired || since >= 7'd37))
                 && (fired || js_ok == 4'd0);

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
