// =====================================================================
// dace_top.sv   channel estimator top with eight partitions
// =====================================================================

module dace_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // West, grid in
  input  logic [1:0]   grid_in_valid,
  input  logic [1:0]   grid_in_sop,
  input  logic [3:0]   grid_in_pass,
  input  logic [511:0] grid_in_data,

  // North, soft symbols in
  input  logic [1:0]   soft_in_valid,
  input  logic [1:0]   soft_in_sop,
  input  logic [3:0]   soft_in_pass,
  input  logic [191:0] soft_in_data,

  // East, grid and estimates out
  output logic [7:0]   grid_out_valid,
  output logic [7:0]   grid_out_sop,
  output logic [15:0]  grid_out_pass,
  output logic [511:0] grid_out_data,
  output logic [7:0]   est_out_valid,
  output logic [7:0]   est_out_sow,
  output logic [63:0]  est_out_window,
  output logic [7:0]   est_out_dmrs_only,
  output logic [511:0] est_out_data,

  // South, APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // South, scan
  input  logic         scan_en,
  input  logic [dace_pkg::SCAN_PORTS-1:0] scan_in,
  output logic [dace_pkg::SCAN_PORTS-1:0] scan_out
);

  // ===================================================================
  // Resets
  // ===================================================================

  logic core_rst_n;
  logic rst_stage;
  logic [9:0] rst;
  logic apb_rst_n;
  logic prst;

  // The partitions take the synchronized core reset and register it
  // twice, so the top registers it twice too and both levels leave
  // reset on the same edge. Each unit of the top has its own copy of the
  // second stage, placed among its registers, so that no reset path
  // crosses the core in one cycle.
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    rst_stage <= !core_rst_n;
    rst       <= {10{rst_stage}};
  end

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  assign prst = !apb_rst_n;

  // ===================================================================
  // Stream ports
  // ===================================================================

  logic [1:0]   grid_valid;
  logic [1:0]   grid_sop;
  logic [3:0]   grid_pass;
  logic [7:0]   grid_part_valid;
  logic [7:0]   grid_part_sop;
  logic [15:0]  grid_part_pass;
  logic [511:0] grid_data;

  logic [1:0]   port_valid;
  logic [1:0]   port_sop;
  logic [3:0]   port_pass;
  logic [191:0] port_data;
  logic [7:0]   fanout_valid;
  logic [7:0]   fanout_sop;
  logic [15:0]  fanout_pass;
  logic [767:0] fanout_data;

  logic [7:0]   part_grid_valid;
  logic [7:0]   part_grid_sop;
  logic [15:0]  part_grid_pass;
  logic [511:0] part_grid_data;
  logic [7:0]   part_est_valid;
  logic [7:0]   part_est_sow;
  logic [63:0]  part_est_window;
  logic [7:0]   part_est_dmrs_only;
  logic [511:0] part_est_data;

  grid_port u_grid_port (
    .clk        (clk),
    .rst        (rst[0]),
    .in_valid   (grid_in_valid),
    .in_sop     (grid_in_sop),
    .in_pass    (grid_in_pass),
    .in_data    (grid_in_data),
    .valid      (grid_valid),
    .sop        (grid_sop),
    .pass       (grid_pass),
    .part_valid (grid_part_valid),
    .part_sop   (grid_part_sop),
    .part_pass  (grid_part_pass),
    .data       (grid_data)
  );

  soft_port u_soft_port (
    .clk          (clk),
    .rst          (rst[1]),
    .scan_en      (scan_en),
    .in_valid     (soft_in_valid),
    .in_sop       (soft_in_sop),
    .in_pass      (soft_in_pass),
    .in_data      (soft_in_data),
    .port_valid   (port_valid),
    .port_sop     (port_sop),
    .port_pass    (port_pass),
    .port_data    (port_data),
    .fanout_valid (fanout_valid),
    .fanout_sop   (fanout_sop),
    .fanout_pass  (fanout_pass),
    .fanout_data  (fanout_data)
  );

  out_port u_out_port (
    .clk               (clk),
    .rst               (rst[2]),
    .grid_valid        (part_grid_valid),
    .grid_sop          (part_grid_sop),
    .grid_pass         (part_grid_pass),
    .grid_data         (part_grid_data),
    .est_valid         (part_est_valid),
    .est_sow           (part_est_sow),
    .est_window        (part_est_window),
    .est_dmrs_only     (part_est_dmrs_only),
    .est_data          (part_est_data),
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

  // ===================================================================
  // Configuration
  // ===================================================================

  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        response;
  logic        response_error;
  logic [31:0] response_rdata;

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_error;
  logic [31:0] access_rdata;

  logic [7:0]   cfg_wr;
  logic [63:0]  cfg_addr;
  logic [255:0] cfg_wdata;
  logic [14:0] pivot_min;
  logic [15:0] status_late;
  logic [15:0] status_dropped;

  apb_regs u_apb_regs (
    .pclk           (pclk),
    .prst           (prst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response       (response),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  cfg_cdc u_cfg_cdc (
    .pclk           (pclk),
    .prst           (prst),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response       (response),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .clk            (clk),
    .rst            (rst[3]),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  cfg_bus u_cfg_bus (
    .clk            (clk),
    .rst            (rst[4]),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .status_late    (status_late),
    .status_dropped (status_dropped),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .pivot_min      (pivot_min)
  );

  // ===================================================================
  // Gram matrices and factored inverses
  // ===================================================================

  logic [1:0]   gram_valid;
  logic [3:0]   gram_pass;
  logic [15:0]  gram_window;
  logic [29:0]  gram_pivot_min;
  logic [703:0] gram_data;
  logic [1:0]   inv_valid;
  logic [3:0]   inv_pass;
  logic [15:0]  inv_window;
  logic [609:0] inv_data;
  logic [7:0]   bcast_valid;
  logic [639:0] bcast_data;

  for (genvar c = 0; c < 2; c++) begin : g_carrier
    gram_acc u_gram_acc (
      .clk            (clk),
      .rst            (rst[5 + c]),
      .scan_en        (scan_en),
      .soft_valid     (port_valid[c]),
      .soft_sop       (port_sop[c]),
      .soft_pass      (port_pass[2*c +: 2]),
      .soft_data      (port_data[96*c +: 96]),
      .pivot_min      (pivot_min),
      .gram_valid     (gram_valid[c]),
      .gram_pass      (gram_pass[2*c +: 2]),
      .gram_window    (gram_window[8*c +: 8]),
      .gram_pivot_min (gram_pivot_min[15*c +: 15]),
      .gram_data      (gram_data[352*c +: 352])
    );

    gram_inv u_gram_inv (
      .clk            (clk),
      .rst            (rst[7 + c]),
      .scan_en        (scan_en),
      .gram_valid     (gram_valid[c]),
      .gram_pass      (gram_pass[2*c +: 2]),
      .gram_window    (gram_window[8*c +: 8]),
      .gram_pivot_min (gram_pivot_min[15*c +: 15]),
      .gram_data      (gram_data[352*c +: 352]),
      .inv_valid      (inv_valid[c]),
      .inv_pass       (inv_pass[2*c +: 2]),
      .inv_window     (inv_window[8*c +: 8]),
      .inv_data       (inv_data[305*c +: 305])
    );
  end

  inv_bcast u_inv_bcast (
    .clk            (clk),
    .rst            (rst[9]),
    .scan_en        (scan_en),
    .grid_valid     (grid_valid),
    .grid_sop       (grid_sop),
    .grid_pass      (grid_pass),
    .inv_valid      (inv_valid),
    .inv_pass       (inv_pass),
    .inv_window     (inv_window),
    .inv_data       (inv_data),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .status_late    (status_late),
    .status_dropped (status_dropped)
  );

  // ===================================================================
  // Partitions
  // ===================================================================

  // Partition p serves carrier p div 4. Its chain i is top chain
  // 14 + 12 p + i.
  dace_part u_part0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grid_in_valid     (grid_part_valid[0]),
    .grid_in_sop       (grid_part_sop[0]),
    .grid_in_pass      (grid_part_pass[1:0]),
    .grid_in_data      (grid_data[63:0]),
    .cfg_wr            (cfg_wr[0]),
    .cfg_addr          (cfg_addr[7:0]),
    .cfg_wdata         (cfg_wdata[31:0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[25:14]),
    .scan_out          (scan_out[25:14]),
    .soft_in_valid     (fanout_valid[0]),
    .soft_in_sop       (fanout_sop[0]),
    .soft_in_pass      (fanout_pass[1:0]),
    .soft_in_data      (fanout_data[95:0]),
    .bcast_valid       (bcast_valid[0]),
    .bcast_data        (bcast_data[79:0]),
    .grid_out_valid    (part_grid_valid[0]),
    .grid_out_sop      (part_grid_sop[0]),
    .grid_out_pass     (part_grid_pass[1:0]),
    .grid_out_data     (part_grid_data[63:0]),
    .est_out_valid     (part_est_valid[0]),
    .est_out_sow       (part_est_sow[0]),
    .est_out_window    (part_est_window[7:0]),
    .est_out_dmrs_only (part_est_dmrs_only[0]),
    .est_out_data      (part_est_data[63:0])
  );

  dace_part u_part1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grid_in_valid     (grid_part_valid[1]),
    .grid_in_sop       (grid_part_sop[1]),
    .grid_in_pass      (grid_part_pass[3:2]),
    .grid_in_data      (grid_data[127:64]),
    .cfg_wr            (cfg_wr[1]),
    .cfg_addr          (cfg_addr[15:8]),
    .cfg_wdata         (cfg_wdata[63:32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[37:26]),
    .scan_out          (scan_out[37:26]),
    .soft_in_valid     (fanout_valid[1]),
    .soft_in_sop       (fanout_sop[1]),
    .soft_in_pass      (fanout_pass[3:2]),
    .soft_in_data      (fanout_data[191:96]),
    .bcast_valid       (bcast_valid[1]),
    .bcast_data        (bcast_data[159:80]),
    .grid_out_valid    (part_grid_valid[1]),
    .grid_out_sop      (part_grid_sop[1]),
    .grid_out_pass     (part_grid_pass[3:2]),
    .grid_out_data     (part_grid_data[127:64]),
    .est_out_valid     (part_est_valid[1]),
    .est_out_sow       (part_est_sow[1]),
    .est_out_window    (part_est_window[15:8]),
    .est_out_dmrs_only (part_est_dmrs_only[1]),
    .est_out_data      (part_est_data[127:64])
  );

  dace_part u_part2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grid_in_valid     (grid_part_valid[2]),
    .grid_in_sop       (grid_part_sop[2]),
    .grid_in_pass      (grid_part_pass[5:4]),
    .grid_in_data      (grid_data[191:128]),
    .cfg_wr            (cfg_wr[2]),
    .cfg_addr          (cfg_addr[23:16]),
    .cfg_wdata         (cfg_wdata[95:64]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[49:38]),
    .scan_out          (scan_out[49:38]),
    .soft_in_valid     (fanout_valid[2]),
    .soft_in_sop       (fanout_sop[2]),
    .soft_in_pass      (fanout_pass[5:4]),
    .soft_in_data      (fanout_data[287:192]),
    .bcast_valid       (bcast_valid[2]),
    .bcast_data        (bcast_data[239:160]),
    .grid_out_valid    (part_grid_valid[2]),
    .grid_out_sop      (part_grid_sop[2]),
    .grid_out_pass     (part_grid_pass[5:4]),
    .grid_out_data     (part_grid_data[191:128]),
    .est_out_valid     (part_est_valid[2]),
    .est_out_sow       (part_est_sow[2]),
    .est_out_window    (part_est_window[23:16]),
    .est_out_dmrs_only (part_est_dmrs_only[2]),
    .est_out_data      (part_est_data[191:128])
  );

  dace_part u_part3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grid_in_valid     (grid_part_valid[3]),
    .grid_in_sop       (grid_part_sop[3]),
    .grid_in_pass      (grid_part_pass[7:6]),
    .grid_in_data      (grid_data[255:192]),
    .cfg_wr            (cfg_wr[3]),
    .cfg_addr          (cfg_addr[31:24]),
    .cfg_wdata         (cfg_wdata[127:96]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[61:50]),
    .scan_out          (scan_out[61:50]),
    .soft_in_valid     (fanout_valid[3]),
    .soft_in_sop       (fanout_sop[3]),
    .soft_in_pass      (fanout_pass[7:6]),
    .soft_in_data      (fanout_data[383:288]),
    .bcast_valid       (bcast_valid[3]),
    .bcast_data        (bcast_data[319:240]),
    .grid_out_valid    (part_grid_valid[3]),
    .grid_out_sop      (part_grid_sop[3]),
    .grid_out_pass     (part_grid_pass[7:6]),
    .grid_out_data     (part_grid_data[255:192]),
    .est_out_valid     (part_est_valid[3]),
    .est_out_sow       (part_est_sow[3]),
    .est_out_window    (part_est_window[31:24]),
    .est_out_dmrs_only (part_est_dmrs_only[3]),
    .est_out_data      (part_est_data[255:192])
  );

  dace_part u_part4 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grid_in_valid     (grid_part_valid[4]),
    .grid_in_sop       (grid_part_sop[4]),
    .grid_in_pass      (grid_part_pass[9:8]),
    .grid_in_data      (grid_data[319:256]),
    .cfg_wr            (cfg_wr[4]),
    .cfg_addr          (cfg_addr[39:32]),
    .cfg_wdata         (cfg_wdata[159:128]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[73:62]),
    .scan_out          (scan_out[73:62]),
    .soft_in_valid     (fanout_valid[4]),
    .soft_in_sop       (fanout_sop[4]),
    .soft_in_pass      (fanout_pass[9:8]),
    .soft_in_data      (fanout_data[479:384]),
    .bcast_valid       (bcast_valid[4]),
    .bcast_data        (bcast_data[399:320]),
    .grid_out_valid    (part_grid_valid[4]),
    .grid_out_sop      (part_grid_sop[4]),
    .grid_out_pass     (part_grid_pass[9:8]),
    .grid_out_data     (part_grid_data[319:256]),
    .est_out_valid     (part_est_valid[4]),
    .est_out_sow       (part_est_sow[4]),
    .est_out_window    (part_est_window[39:32]),
    .est_out_dmrs_only (part_est_dmrs_only[4]),
    .est_out_data      (part_est_data[319:256])
  );

  dace_part u_part5 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grid_in_valid     (grid_part_valid[5]),
    .grid_in_sop       (grid_part_sop[5]),
    .grid_in_pass      (grid_part_pass[11:10]),
    .grid_in_data      (grid_data[383:320]),
    .cfg_wr            (cfg_wr[5]),
    .cfg_addr          (cfg_addr[47:40]),
    .cfg_wdata         (cfg_wdata[191:160]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[85:74]),
    .scan_out          (scan_out[85:74]),
    .soft_in_valid     (fanout_valid[5]),
    .soft_in_sop       (fanout_sop[5]),
    .soft_in_pass      (fanout_pass[11:10]),
    .soft_in_data      (fanout_data[575:480]),
    .bcast_valid       (bcast_valid[5]),
    .bcast_data        (bcast_data[479:400]),
    .grid_out_valid    (part_grid_valid[5]),
    .grid_out_sop      (part_grid_sop[5]),
    .grid_out_pass     (part_grid_pass[11:10]),
    .grid_out_data     (part_grid_data[383:320]),
    .est_out_valid     (part_est_valid[5]),
    .est_out_sow       (part_est_sow[5]),
    .est_out_window    (part_est_window[47:40]),
    .est_out_dmrs_only (part_est_dmrs_only[5]),
    .est_out_data      (part_est_data[383:320])
  );

  dace_part u_part6 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grid_in_valid     (grid_part_valid[6]),
    .grid_in_sop       (grid_part_sop[6]),
    .grid_in_pass      (grid_part_pass[13:12]),
    .grid_in_data      (grid_data[447:384]),
    .cfg_wr            (cfg_wr[6]),
    .cfg_addr          (cfg_addr[55:48]),
    .cfg_wdata         (cfg_wdata[223:192]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[97:86]),
    .scan_out          (scan_out[97:86]),
    .soft_in_valid     (fanout_valid[6]),
    .soft_in_sop       (fanout_sop[6]),
    .soft_in_pass      (fanout_pass[13:12]),
    .soft_in_data      (fanout_data[671:576]),
    .bcast_valid       (bcast_valid[6]),
    .bcast_data        (bcast_data[559:480]),
    .grid_out_valid    (part_grid_valid[6]),
    .grid_out_sop      (part_grid_sop[6]),
    .grid_out_pass     (part_grid_pass[13:12]),
    .grid_out_data     (part_grid_data[447:384]),
    .est_out_valid     (part_est_valid[6]),
    .est_out_sow       (part_est_sow[6]),
    .est_out_window    (part_est_window[55:48]),
    .est_out_dmrs_only (part_est_dmrs_only[6]),
    .est_out_data      (part_est_data[447:384])
  );

  dace_part u_part7 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grid_in_valid     (grid_part_valid[7]),
    .grid_in_sop       (grid_part_sop[7]),
    .grid_in_pass      (grid_part_pass[15:14]),
    .grid_in_data      (grid_data[511:448]),
    .cfg_wr            (cfg_wr[7]),
    .cfg_addr          (cfg_addr[63:56]),
    .cfg_wdata         (cfg_wdata[255:224]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[109:98]),
    .scan_out          (scan_out[109:98]),
    .soft_in_valid     (fanout_valid[7]),
    .soft_in_sop       (fanout_sop[7]),
    .soft_in_pass      (fanout_pass[15:14]),
    .soft_in_data      (fanout_data[767:672]),
    .bcast_valid       (bcast_valid[7]),
    .bcast_data        (bcast_data[639:560]),
    .grid_out_valid    (part_grid_valid[7]),
    .grid_out_sop      (part_grid_sop[7]),
    .grid_out_pass     (part_grid_pass[15:14]),
    .grid_out_data     (part_grid_data[511:448]),
    .est_out_valid     (part_est_valid[7]),
    .est_out_sow       (part_est_sow[7]),
    .est_out_window    (part_est_window[63:56]),
    .est_out_dmrs_only (part_est_dmrs_only[7]),
    .est_out_data      (part_est_data[511:448])
  );

  // Top chains are stitched after synthesis
  assign scan_out[dace_pkg::TOP_CHAINS-1:0] = '0;

endmodule
