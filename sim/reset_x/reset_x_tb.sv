// =====================================================================
// reset_x_tb.sv   four-state check of control outputs after reset
// =====================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import dace_pkg::*;

  localparam real CLK_HALF_NS     = 0.5555;
  localparam real PCLK_HALF_NS    = 3.333;
  localparam int  RESET_PCLK      = 4;
  localparam int  CORE_SETTLE     = 48;
  localparam int  CHECK_CYCLES    = 400;
  localparam int  APB_WAIT        = 64;
  localparam int  MAX_REPORTS     = 20;

  // =================================================================
  // Ports, every input known from time 0
  // =================================================================

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

  logic [1:0]   grid_in_valid = '0;
  logic [1:0]   grid_in_sop   = '0;
  logic [3:0]   grid_in_pass  = '0;
  logic [511:0] grid_in_data  = '0;
  logic [1:0]   soft_in_valid = '0;
  logic [1:0]   soft_in_sop   = '0;
  logic [3:0]   soft_in_pass  = '0;
  logic [191:0] soft_in_data  = '0;

  logic [7:0]   grid_out_valid;
  logic [7:0]   grid_out_sop;
  logic [15:0]  grid_out_pass;
  logic [511:0] grid_out_data;
  logic [7:0]   est_out_valid;
  logic [7:0]   est_out_sow;
  logic [63:0]  est_out_window;
  logic [7:0]   est_out_dmrs_only;
  logic [511:0] est_out_data;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic                  scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  dace_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .grid_in_valid     (grid_in_valid),
    .grid_in_sop       (grid_in_sop),
    .grid_in_pass      (grid_in_pass),
    .grid_in_data      (grid_in_data),
    .soft_in_valid     (soft_in_valid),
    .soft_in_sop       (soft_in_sop),
    .soft_in_pass      (soft_in_pass),
    .soft_in_data      (soft_in_data),
    .grid_out_valid    (grid_out_valid),
    .grid_out_sop      (grid_out_sop),
    .grid_out_pass     (grid_out_pass),
    .grid_out_data     (grid_out_data),
    .est_out_valid     (est_out_valid),
    .est_out_sow       (est_out_sow),
    .est_out_window    (est_out_window),
    .est_out_dmrs_only (est_out_dmrs_only),
    .est_out_data      (est_out_data),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // =================================================================
  // Clocks
  // =================================================================

  always #(CLK_HALF_NS) clk = ~clk;

  // Odd phase offset keeps the edges of the two clocks apart
  initial begin
    #0.777;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS) pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // =================================================================
  // Checks
  // =================================================================

  int  errors      = 0;
  int  data_checks = 0;
  int  cycle       = 0;
  int  pcycle      = 0;
  bit  core_live   = 0;
  bit  apb_live    = 0;

  function automatic void unknown(string port, logic [511:0] value, int width, string clock_name, int count);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("X on %s after reset: %s cycle %0d, value %0h", port, clock_name, count,
               value & ((512'd1 << width) - 1));
  endfunction

  always @(negedge clk) begin
    if (core_live) begin
      cycle++;
      if ($isunknown(grid_out_valid)) unknown("grid_out_valid", grid_out_valid, 8,  "clk", cycle);
      if ($isunknown(grid_out_sop))   unknown("grid_out_sop",   grid_out_sop,   8,  "clk", cycle);
      if ($isunknown(grid_out_pass))  unknown("grid_out_pass",  grid_out_pass,  16, "clk", cycle);
      if ($isunknown(est_out_valid))  unknown("est_out_valid",  est_out_valid,  8,  "clk", cycle);
      if ($isunknown(est_out_sow))    unknown("est_out_sow",    est_out_sow,    8,  "clk", cycle);
    end
  end

  always @(negedge pclk) begin
    if (apb_live) begin
      pcycle++;
      if ($isunknown(apb_pready))  unknown("apb_pready",  apb_pready,  1, "pclk", pcycle);
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", apb_pslverr, 1, "pclk", pcycle);
      if (apb_pready === 1'b1) begin
        data_checks++;
        if ($isunknown(apb_prdata)) unknown("apb_prdata", apb_prdata, 32, "pclk", pcycle);
      end
    end
  end

  // =================================================================
  // APB master
  // =================================================================

  int responses = 0;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data,
                            output logic [31:0] rdata);
    bit done = 0;
    rdata = 'x;
    @(negedge pclk);
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int i = 0; i < APB_WAIT && !done; i++) begin
      #(PCLK_HALF_NS - 0.05);
      done  = (apb_pready === 1'b1);
      rdata = apb_prdata;
      @(negedge pclk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (done) responses++;
    else begin
      errors++;
      $display("APB %s of 0x%03h got no response", write ? "write" : "read", addr);
    end
  endtask

  // =================================================================
  // Sequence
  // =================================================================

  initial begin
    logic [31:0] rdata;
    repeat (RESET_PCLK) @(posedge pclk);

    @(negedge clk);
    rst_n     = 1'b1;
    core_live = 1;
    @(negedge pclk);
    presetn  = 1'b1;
    apb_live = 1;

    // Reads, a write and an unmapped word once the core has settled. The
    // ID read must return data, so that one prdata check is of real data.
    repeat (CORE_SETTLE) @(negedge clk);
    apb_access(0, 12'h000, '0, rdata);
    if (rdata !== ID_VALUE) begin
      errors++;
      $display("ID read returned %h, expected %h", rdata, ID_VALUE);
    end
    apb_access(1, 12'h010, 32'h0000_1234, rdata);
    apb_access(0, 12'h010, '0, rdata);
    apb_access(0, 12'h008, '0, rdata);

    while (cycle < CHECK_CYCLES) @(negedge clk);
    $display("reset X check: %0d clk and %0d pclk cycles, %0d responses with prdata checked, %0d errors",
             cycle, pcycle, data_checks, errors);
    if (responses != 4) $error("RESET X FAIL: %0d of 4 APB accesses answered", responses);
    else if (errors == 0) $display("RESET X PASS");
    else $error("RESET X FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(20 * CHECK_CYCLES * 2 * CLK_HALF_NS);
    $error("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
