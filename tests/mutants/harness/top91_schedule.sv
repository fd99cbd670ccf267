// =====================================================================
// top91_schedule.sv   lemma: the bank samples 38 cycles after a fire
// =====================================================================
//
// Ingress, joint solve and estimate bank of one partition, wired as in
// the partition, with every input free. In any cycle in which the bank
// takes the broadcast result, the last fire of the joint solve was 38
// cycles earlier, with neither another fire nor a reset in between.

module top91_schedule
  import dace_pkg::*;
(
  input logic clk, rst,
  input logic grid_in_valid, grid_in_sop,
  input logic [1:0] grid_in_pass,
  input logic [63:0] grid_in_data,
  input logic bcast_valid,
  input logic [79:0] bcast_data,
  input logic [7:0] cfg_amp,
  input logic [3:0] cfg_weight,
  input logic [159:0] corr_full, corr_half,
  input logic f_valid, f_first,
  input logic [1:0] f_port,
  input logic [31:0] f_data
);
  logic ig_valid, ig_sop, ig_eop, ig_refine, ig_half, ig_sow, ig_eow;
  logic [1:0] ig_pass; logic [63:0] ig_data; logic [7:0] ig_win; logic [3:0] ig_sym, ig_pair;
  part_ingress u_part_ingress (.clk, .rst, .scan_en(1'b0), .grid_in_valid, .grid_in_sop, .grid_in_pass, .grid_in_data,
    .ig_valid, .ig_sop, .ig_eop, .ig_pass, .ig_refine, .ig_data, .ig_win, .ig_half, .ig_sym, .ig_pair, .ig_sow, .ig_eow);

  logic [3:0] js_ok; logic [127:0] js_data;
  joint_solve u_joint_solve (.clk, .rst, .scan_en(1'b0), .bcast_valid, .bcast_data, .cfg_amp, .ig_valid, .ig_refine,
    .ig_sow, .ig_eow, .ig_half, .corr_full, .corr_half, .js_ok, .js_data);

  logic eb_valid, eb_sow, eb_dmrs_only; logic [7:0] eb_window; logic [63:0] eb_data;
  est_bank u_est_bank (.clk, .rst, .scan_en(1'b0), .ig_sop, .f_valid, .f_first, .f_port, .f_data, .js_ok, .js_data,
    .cfg_weight, .eb_valid, .eb_sow, .eb_window, .eb_dmrs_only, .eb_data);

  // Cycles since the last fire, 127 for none since a reset
  logic [6:0] since = 7'd127;
  always_ff @(posedge clk) begin
    since <= rst ? 7'd127 : u_joint_solve.fire ? 7'd0 : (since == 7'd127) ? 7'd127 : since + 7'd1;
  end

  always_comb begin
    assert (rst || !(u_est_bank.active && u_est_bank.offset == 8'd1) || since == 7'd38);
  end
endmodule
