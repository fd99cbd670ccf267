// =====================================================================
// dace_part.sv   hardened partition, one antenna of one carrier
// =====================================================================

module dace_part
  import dace_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grid_in_valid,
  input  logic        grid_in_sop,
  input  logic [1:0]  grid_in_pass,
  input  logic [63:0] grid_in_data,
  input  logic        cfg_wr,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,
  input  logic        soft_in_valid,
  input  logic        soft_in_sop,
  input  logic [1:0]  soft_in_pass,
  input  logic [95:0] soft_in_data,
  input  logic        bcast_valid,
  input  logic [79:0] bcast_data,
  output logic        grid_out_valid,
  output logic        grid_out_sop,
  output logic [1:0]  grid_out_pass,
  output logic [63:0] grid_out_data,
  output logic        est_out_valid,
  output logic        est_out_sow,
  output logic [7:0]  est_out_window,
  output logic        est_out_dmrs_only,
  output logic [63:0] est_out_data
);

  // =====================================================================
  // Reset registers
  // =====================================================================

  logic rst_n_hold;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_hold <= rst_n;
    rst        <= ~rst_n_hold;
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // =====================================================================
  // Ingress and configuration
  // =====================================================================

  logic        ig_valid;
  logic        ig_sop;
  logic        ig_eop;
  logic [1:0]  ig_pass;
  logic        ig_refine;
  logic [63:0] ig_data;
  logic [7:0]  ig_win;
  logic        ig_half;
  logic [3:0]  ig_sym;
  logic [3:0]  ig_pair;
  logic        ig_sow;
  logic        ig_eow;

  part_ingress u_part_ingress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .grid_in_valid (grid_in_valid),
    .grid_in_sop   (grid_in_sop),
    .grid_in_pass  (grid_in_pass),
    .grid_in_data  (grid_in_data),
    .ig_valid      (ig_valid),
    .ig_sop        (ig_sop),
    .ig_eop        (ig_eop),
    .ig_pass       (ig_pass),
    .ig_refine     (ig_refine),
    .ig_data       (ig_data),
    .ig_win        (ig_win),
    .ig_half       (ig_half),
    .ig_sym        (ig_sym),
    .ig_pair       (ig_pair),
    .ig_sow        (ig_sow),
    .ig_eow        (ig_eow)
  );

  logic [15:0]            cfg_nid;
  logic [4:0]             cfg_slot;
  logic                   cfg_nscid;
  logic                   cfg_pos3;
  logic [FIR_TAPS*12-1:0] cfg_coef;
  logic [3:0]             cfg_weight;
  logic [7:0]             cfg_amp;

  part_cfg u_part_cfg (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .cfg_wr     (cfg_wr),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .ig_sop     (ig_sop),
    .cfg_nid    (cfg_nid),
    .cfg_slot   (cfg_slot),
    .cfg_nscid  (cfg_nscid),
    .cfg_pos3   (cfg_pos3),
    .cfg_coef   (cfg_coef),
    .cfg_weight (cfg_weight),
    .cfg_amp    (cfg_amp)
  );

  // =====================================================================
  // DMRS estimate
  // =====================================================================

  logic dm_a;
  logic dm_b;

  dmrs_gen u_dmrs_gen (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ig_valid  (ig_valid),
    .ig_sop    (ig_sop),
    .ig_sym    (ig_sym),
    .cfg_nid   (cfg_nid),
    .cfg_slot  (cfg_slot),
    .cfg_nscid (cfg_nscid),
    .cfg_pos3  (cfg_pos3),
    .dm_a      (dm_a),
    .dm_b      (dm_b)
  );

  logic        dd_valid;
  logic        dd_odd;
  logic        dd_first;
  logic        dd_last;
  logic [71:0] dd_z;

  dmrs_descramble u_dmrs_descramble (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .ig_valid (ig_valid),
    .ig_win   (ig_win),
    .ig_half  (ig_half),
    .ig_sym   (ig_sym),
    .ig_pair  (ig_pair),
    .ig_data  (ig_data),
    .cfg_pos3 (cfg_pos3),
    .dm_a     (dm_a),
    .dm_b     (dm_b),
    .dd_valid (dd_valid),
    .dd_odd   (dd_odd),
    .dd_first (dd_first),
    .dd_last  (dd_last),
    .dd_z     (dd_z)
  );

  logic         ls_valid;
  logic         ls_first;
  logic         ls_last;
  logic [127:0] ls_data;

  occ_despread u_occ_despread (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .dd_valid (dd_valid),
    .dd_odd   (dd_odd),
    .dd_first (dd_first),
    .dd_last  (dd_last),
    .dd_z     (dd_z),
    .ls_valid (ls_valid),
    .ls_first (ls_first),
    .ls_last  (ls_last),
    .ls_data  (ls_data)
  );

  logic        f_valid;
  logic        f_first;
  logic [1:0]  f_port;
  logic [31:0] f_data;

  est_fir u_est_fir (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .ig_valid (ig_valid),
    .ls_valid (ls_valid),
    .ls_first (ls_first),
    .ls_last  (ls_last),
    .ls_data  (ls_data),
    .cfg_coef (cfg_coef),
    .f_valid  (f_valid),
    .f_first  (f_first),
    .f_port   (f_port),
    .f_data   (f_data)
  );

  // =====================================================================
  // Grid delay line
  // =====================================================================

  logic [63:0] gd_data;

  grid_delay u_grid_delay (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ig_data (ig_data),
    .gd_data (gd_data)
  );

  // =====================================================================
  // Refinement
  // =====================================================================

  logic [95:0]  soft_x;
  logic [159:0] corr_full;
  logic [159:0] corr_half;
  logic [3:0]   js_ok;
  logic [127:0] js_data;

  soft_skew u_soft_skew (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .soft_in_valid (soft_in_valid),
    .soft_in_sop   (soft_in_sop),
    .soft_in_pass  (soft_in_pass),
    .soft_in_data  (soft_in_data),
    .ig_valid      (ig_valid),
    .ig_sop        (ig_sop),
    .ig_pass       (ig_pass),
    .ig_refine     (ig_refine),
    .soft_x        (soft_x)
  );

  corr u_corr (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ig_valid  (ig_valid),
    .ig_refine (ig_refine),
    .ig_sow    (ig_sow),
    .ig_eow    (ig_eow),
    .ig_half   (ig_half),
    .ig_data   (ig_data),
    .soft_x    (soft_x),
    .corr_full (corr_full),
    .corr_half (corr_half)
  );

  joint_solve u_joint_solve (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .cfg_amp     (cfg_amp),
    .ig_valid    (ig_valid),
    .ig_refine   (ig_refine),
    .ig_sow      (ig_sow),
    .ig_eow      (ig_eow),
    .ig_half     (ig_half),
    .corr_full   (corr_full),
    .corr_half   (corr_half),
    .js_ok       (js_ok),
    .js_data     (js_data)
  );

  // =====================================================================
  // Estimate banks and egress
  // =====================================================================

  logic        eb_valid;
  logic        eb_sow;
  logic [7:0]  eb_window;
  logic        eb_dmrs_only;
  logic [63:0] eb_data;

  est_bank u_est_bank (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ig_sop       (ig_sop),
    .f_valid      (f_valid),
    .f_first      (f_first),
    .f_port       (f_port),
    .f_data       (f_data),
    .js_ok        (js_ok),
    .js_data      (js_data),
    .cfg_weight   (cfg_weight),
    .eb_valid     (eb_valid),
    .eb_sow       (eb_sow),
    .eb_window    (eb_window),
    .eb_dmrs_only (eb_dmrs_only),
    .eb_data      (eb_data)
  );

  part_egress u_part_egress (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ig_sop            (ig_sop),
    .ig_pass           (ig_pass),
    .gd_data           (gd_data),
    .eb_valid          (eb_valid),
    .eb_sow            (eb_sow),
    .eb_window         (eb_window),
    .eb_dmrs_only      (eb_dmrs_only),
    .eb_data           (eb_data),
    .grid_out_valid    (grid_out_valid),
    .grid_out_sop      (grid_out_sop),
    .grid_out_pass     (grid_out_pass),
    .grid_out_data     (grid_out_data),
    .est_out_valid     (est_out_valid),
    .est_out_sow       (est_out_sow),
    .est_out_window    (est_out_window),
    .est_out_dmrs_only (est_out_dmrs_only),
    .est_out_data      (est_out_data)
  );

endmodule
