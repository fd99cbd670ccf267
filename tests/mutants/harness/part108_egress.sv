// =====================================================================
// part108_egress.sv   partition mutant 108, the east port registers
// =====================================================================
//
// part_egress as written (a) against part_egress with bit 1 of sample
// inverted where it is read (b); every input free. The mutant's count
// runs 0, 3, 2, 1, 4, 7, 6, 5 .. and reads 2, 1, 0, 3, 6, 5, 4, 7 ..,
// so it reads LAST_SAMPLE on the same cycle as the original. The last
// assertion states that relation for the induction.

module part108_egress (
  input logic clk, rst, scan_en, ig_sop,
  input logic [1:0] ig_pass,
  input logic [63:0] gd_data,
  input logic eb_valid, eb_sow, eb_dmrs_only,
  input logic [7:0] eb_window,
  input logic [63:0] eb_data
);
  logic [143:0] o_a, o_b;
  part_egress a (.clk, .rst, .scan_en, .ig_sop, .ig_pass, .gd_data, .eb_valid, .eb_sow, .eb_window, .eb_dmrs_only, .eb_data,
    .grid_out_valid(o_a[0]), .grid_out_sop(o_a[1]), .grid_out_pass(o_a[3:2]), .grid_out_data(o_a[67:4]),
    .est_out_valid(o_a[68]), .est_out_sow(o_a[69]), .est_out_window(o_a[77:70]), .est_out_dmrs_only(o_a[78]), .est_out_data(o_a[142:79]));
  part_egress_mut b (.clk, .rst, .scan_en, .ig_sop, .ig_pass, .gd_data, .eb_valid, .eb_sow, .eb_window, .eb_dmrs_only, .eb_data,
    .grid_out_valid(o_b[0]), .grid_out_sop(o_b[1]), .grid_out_pass(o_b[3:2]), .grid_out_data(o_b[67:4]),
    .est_out_valid(o_b[68]), .est_out_sow(o_b[69]), .est_out_window(o_b[77:70]), .est_out_dmrs_only(o_b[78]), .est_out_data(o_b[142:79]));
  assign o_a[143] = 1'b0;
  assign o_b[143] = 1'b0;
  always_comb assert (o_a == o_b);
  always_comb assert (a.start_count == b.start_count && a.start_pass == b.start_pass);
  always_comb assert (b.sample_q == {a.sample[14:2], 2'(-a.sample[1:0])});
endmodule
