// =====================================================================
// part102_front.sv   partition mutant 102, the LS stream
// =====================================================================
//
// The partition's front end as wired in dace_part.sv (ingress,
// configuration, descrambler) feeds occ_despread as written (a) and
// with the load condition of ls_last inverted (b). Grid and
// configuration inputs, rst and the reference bits are free. The LS
// stream must agree, and ls_last wherever ls_valid is high.

module part102_front (
  input logic clk, rst, scan_en,
  input logic grid_in_valid, grid_in_sop,
  input logic [1:0] grid_in_pass,
  input logic [63:0] grid_in_data,
  input logic cfg_wr,
  input logic [7:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic dm_a, dm_b
);
  import dace_pkg::*;
  logic ig_valid, ig_sop, ig_eop, ig_refine, ig_half, ig_sow, ig_eow;
  logic [1:0] ig_pass; logic [63:0] ig_data; logic [7:0] ig_win; logic [3:0] ig_sym, ig_pair;
  part_ingress u_part_ingress (.clk, .rst, .scan_en, .grid_in_valid, .grid_in_sop, .grid_in_pass, .grid_in_data,
    .ig_valid, .ig_sop, .ig_eop, .ig_pass, .ig_refine, .ig_data, .ig_win, .ig_half, .ig_sym, .ig_pair, .ig_sow, .ig_eow);
  logic [15:0] cfg_nid; logic [4:0] cfg_slot; logic cfg_nscid, cfg_pos3; logic [FIR_TAPS*12-1:0] cfg_coef;
  logic [3:0] cfg_weight; logic [7:0] cfg_amp;
  part_cfg u_part_cfg (.clk, .rst, .scan_en, .cfg_wr, .cfg_addr, .cfg_wdata, .ig_sop,
    .cfg_nid, .cfg_slot, .cfg_nscid, .cfg_pos3, .cfg_coef, .cfg_weight, .cfg_amp);
  logic dd_valid, dd_odd, dd_first, dd_last; logic [71:0] dd_z;
  dmrs_descramble u_dmrs_descramble (.clk, .rst, .scan_en, .ig_valid, .ig_win, .ig_half, .ig_sym, .ig_pair, .ig_data,
    .cfg_pos3, .dm_a, .dm_b, .dd_valid, .dd_odd, .dd_first, .dd_last, .dd_z);
  logic ls_valid_a, ls_first_a, ls_last_a; logic [127:0] ls_data_a;
  logic ls_valid_b, ls_first_b, ls_last_b; logic [127:0] ls_data_b;
  occ_despread a (.clk, .rst, .scan_en, .dd_valid, .dd_odd, .dd_first, .dd_last, .dd_z,
    .ls_valid(ls_valid_a), .ls_first(ls_first_a), .ls_last(ls_last_a), .ls_data(ls_data_a));
  occ_despread_mut b (.clk, .rst, .scan_en, .dd_valid, .dd_odd, .dd_first, .dd_last, .dd_z,
    .ls_valid(ls_valid_b), .ls_first(ls_first_b), .ls_last(ls_last_b), .ls_data(ls_data_b));
  always_comb begin
    assert (ls_valid_a == ls_valid_b && ls_first_a == ls_first_b && ls_data_a == ls_data_b);
    assert (!ls_valid_a || ls_last_a == ls_last_b);
  end
endmodule
