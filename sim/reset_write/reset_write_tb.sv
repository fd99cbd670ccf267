// =====================================================================
// reset_write_tb.sv   a core reset undoes a write performed before it
// =====================================================================
//
// Interface description, section 6.3: a transfer that the core performs
// at edge X <= A + 1 is undone by the core reset, and after any core
// reset the configuration holds its reset values. The partitions keep a
// copy of the configuration that has no read-back, so this bench judges
// it by its effect at the ports of dace_top: the estimates of a pass-0
// grid pass after the reset must equal those of the same pass after a
// reset with no transfer around it.
//
// Every trial starts with a core reset, which also cuts the previous
// pass, and then sends the same pass-0 grid pass on both carriers and
// keeps the beats of its first WINDOWS windows in every partition.
//
//   trial 0     reset with no transfer around it: the reference
//   trial 1     reset, then a write of DMRS_NID after the reset: its
//               estimates must differ from the reference in every
//               partition, which shows that the pass sees DMRS_NID
//   trial 2+m   a write of DMRS_NID captured at pclk edge C, with rst_n
//               falling after the m-th clk edge after C (m = 0 to 4).
//               The core performs the write at the third clk edge after
//               C (interface description, section 4.1), so m = 1 puts it
//               at A + 1, the last edge before reset at which a write is
//               performed, m = 0 at A + 2, where it is refused, and
//               m = 2 to 4 before A + 1. The estimates must equal the
//               reference.
//
// After each pass DMRS_NID is read back: 0 after trials 0 and 2 to 6,
// the written value after trial 1.

`timescale 1ns/1ps

module reset_write_tb;

  import dace_pkg::*;

  localparam real CLK_HALF_NS    = 0.5555;
  localparam real PCLK_HALF_NS   = 3.333;
  localparam int  APB_WAIT       = 64;
  localparam int  IDLE_PCLK      = 12;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SETTLE_CYCLES  = 64;
  localparam int  WINDOWS        = 3;
  localparam int  BEATS          = 48 * WINDOWS;
  localparam int  COLLECT_CYCLES = 352 + 168 * WINDOWS + 32;
  localparam int  OFFSETS        = 5;
  localparam int  TRIALS         = 2 + OFFSETS;
  localparam int  MAX_REPORTS    = 20;

  localparam logic [11:0] ADDR_DMRS_NID = 12'h010;
  localparam logic [31:0] NID_WRITTEN   = 32'h0000_1234;

  // =================================================================
  // Ports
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

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("reset write check: %s", text);
  endfunction

  // =================================================================
  // Grid stream: the same pass-0 samples in every trial
  // =================================================================

  bit pass_on = 0;
  int sample  = 0;

  function automatic logic [31:0] grid_word(int p, int n, int lane);
    logic [31:0] x;
    x = 32'h9E37_79B9 ^ (32'(p) * 32'h0100_0193) ^ (32'(2 * n + lane) * 32'h85EB_CA6B);
    for (int i = 0; i < 3; i++) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
    end
    return x;
  endfunction

  always @(negedge clk) begin
    if (pass_on) begin
      grid_in_valid <= 2'b11;
      grid_in_sop   <= (sample == 0) ? 2'b11 : 2'b00;
      grid_in_pass  <= '0;
      for (int p = 0; p < 8; p++) begin
        grid_in_data[64 * p +: 32]      <= grid_word(p, sample, 0);
        grid_in_data[64 * p + 32 +: 32] <= grid_word(p, sample, 1);
      end
      sample <= sample + 1;
    end else begin
      grid_in_valid <= '0;
      grid_in_sop   <= '0;
      grid_in_data  <= '0;
      sample        <= 0;
    end
  end

  // =================================================================
  // Estimate beats of each trial
  // =================================================================

  typedef struct packed {
    logic        sow;
    logic        dmrs_only;
    logic [7:0]  window;
    logic [63:0] data;
  } beat_t;

  beat_t beat_log [TRIALS][8][BEATS];
  int    beat_count [TRIALS][8];
  bit    collecting = 0;
  int    trial      = 0;

  always @(negedge clk) begin
    if ($isunknown(est_out_valid) && rst_n === 1'b1 && collecting)
      fail($sformatf("trial %0d: est_out_valid unknown (%b)", trial, est_out_valid));
    if (collecting) begin
      for (int p = 0; p < 8; p++) begin
        if (est_out_valid[p] === 1'b1 && est_out_window[8 * p +: 8] < WINDOWS) begin
          if (beat_count[trial][p] < BEATS)
            beat_log[trial][p][beat_count[trial][p]] = '{sow:       est_out_sow[p],
                                                         dmrs_only: est_out_dmrs_only[p],
                                                         window:    est_out_window[8 * p +: 8],
                                                         data:      est_out_data[64 * p +: 64]};
          beat_count[trial][p]++;
        end
      end
    end
  end

  // =================================================================
  // APB master
  // =================================================================

  task automatic apb_finish(bit write, logic [11:0] addr, output logic [31:0] rdata,
                            output bit error);
    bit done = 0;
    rdata = 'x;
    error = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int i = 0; i < APB_WAIT && !done; i++) begin
      #(PCLK_HALF_NS - 0.05);
      done  = (apb_pready === 1'b1);
      rdata = apb_prdata;
      error = (apb_pslverr === 1'b1);
      @(negedge pclk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (!done) fail($sformatf("APB %s of 0x%03h got no response", write ? "write" : "read", addr));
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    @(negedge pclk);
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = addr;
    apb_pwdata = data;
    apb_finish(write, addr, rdata, error);
  endtask

  // =================================================================
  // Trial steps
  // =================================================================

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A write of DMRS_NID on an idle slave, with rst_n falling after the
  // m-th clk edge after the capture edge C. The idle cycles put the setup
  // phase well after edge C + 8 of the previous transfer, so that the
  // slave captures the write at the first edge that samples apb_psel
  // high (interface description, section 4.1).
  task automatic write_across_reset(int m, logic [31:0] data, output bit error);
    logic [31:0] rdata;
    repeat (IDLE_PCLK) @(negedge pclk);
    apb_psel   = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr  = ADDR_DMRS_NID;
    apb_pwdata = data;
    @(posedge pclk);
    fork
      begin
        repeat (m) @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      apb_finish(1'b1, ADDR_DMRS_NID, rdata, error);
    join
  endtask

  task automatic run_pass();
    repeat (SETTLE_CYCLES) @(negedge clk);
    collecting = 1;
    pass_on    = 1;
    repeat (COLLECT_CYCLES) @(negedge clk);
    pass_on    = 0;
    collecting = 0;
  endtask

  task automatic read_nid(logic [31:0] expected);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b0, ADDR_DMRS_NID, '0, rdata, error);
    if (error || rdata !== expected)
      fail($sformatf("trial %0d: DMRS_NID read 0x%08h (error %0d), expected 0x%08h",
                     trial, rdata, error, expected));
  endtask

  // Beats of a trial against the reference; returns the partitions whose
  // beats differ anywhere
  function automatic logic [7:0] differs(int t);
    logic [7:0] parts = '0;
    for (int p = 0; p < 8; p++) begin
      if (beat_count[t][p] != beat_count[0][p]) parts[p] = 1'b1;
      for (int b = 0; b < BEATS && b < beat_count[t][p]; b++)
        if (beat_log[t][p][b] !== beat_log[0][p][b]) parts[p] = 1'b1;
    end
    return parts;
  endfunction

  function automatic void report_first_difference(int t);
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < BEATS && b < beat_count[t][p]; b++) begin
        if (beat_log[t][p][b] !== beat_log[0][p][b]) begin
          $display("reset write check: trial %0d partition %0d beat %0d: window %0d data %016h, reference window %0d data %016h",
                   t, p, b, beat_log[t][p][b].window, beat_log[t][p][b].data,
                   beat_log[0][p][b].window, beat_log[0][p][b].data);
          return;
        end
      end
    end
  endfunction

  // The reference must hold the whole first WINDOWS windows of a pass-0
  // pass in every partition, or the comparison would say nothing
  function automatic void check_reference();
    for (int p = 0; p < 8; p++) begin
      if (beat_count[0][p] != BEATS) begin
        fail($sformatf("reference: partition %0d gave %0d beats, expected %0d",
                       p, beat_count[0][p], BEATS));
        continue;
      end
      for (int b = 0; b < BEATS; b++) begin
        if (beat_log[0][p][b].window !== 8'(b / 48) || beat_log[0][p][b].sow !== (b % 48 == 0)
            || beat_log[0][p][b].dmrs_only !== 1'b1 || $isunknown(beat_log[0][p][b].data)) begin
          fail($sformatf("reference: partition %0d beat %0d has window %0d, sow %b, dmrs_only %b, data %016h",
                         p, b, beat_log[0][p][b].window, beat_log[0][p][b].sow,
                         beat_log[0][p][b].dmrs_only, beat_log[0][p][b].data));
          break;
        end
      end
    end
  endfunction

  // The edge X at which the core meets the write, against A
  function automatic string edge_name(int m);
    if (m <= 2) return $sformatf("A + %0d", 2 - m);
    return $sformatf("A - %0d", m - 2);
  endfunction

  // =================================================================
  // Sequence
  // =================================================================

  initial begin
    logic [31:0] rdata;
    bit          error;
    logic [7:0]  parts;

    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    // Trial 0: the reference
    trial = 0;
    @(negedge clk);
    rst_n = 1'b1;
    run_pass();
    read_nid('0);
    check_reference();
    $display("reset write check: trial 0, reset alone: %0d beats in partition 0", beat_count[0][0]);

    // Trial 1: the control, a write after the reset
    trial = 1;
    core_reset();
    repeat (SETTLE_CYCLES) @(negedge clk);
    apb_access(1'b1, ADDR_DMRS_NID, NID_WRITTEN, rdata, error);
    if (error) fail("trial 1: write of DMRS_NID answered with an error");
    run_pass();
    read_nid(NID_WRITTEN);
    parts = differs(1);
    if (parts != 8'hFF)
      fail($sformatf("trial 1: DMRS_NID 0x%04h left the estimates of partitions %b as the reference",
                     NID_WRITTEN[15:0], ~parts));
    $display("reset write check: trial 1, write after reset: estimates differ in partitions %b", parts);

    // Trials 2 to 6: a write in flight when the reset falls
    for (int m = 0; m < OFFSETS; m++) begin
      trial = 2 + m;
      write_across_reset(m, NID_WRITTEN + 32'(m + 1), error);
      run_pass();
      read_nid('0);
      parts = differs(trial);
      if (parts != '0) begin
        fail($sformatf("trial %0d: write met by the core at %0s, estimates after the reset differ from the reference in partitions %b",
                       trial, edge_name(m), parts));
        report_first_difference(trial);
      end
      $display("reset write check: trial %0d, write met at %0s, answered with error %0d: estimates differ in partitions %b",
               trial, edge_name(m), error, parts);
    end

    $display("reset write check: %0d trials, %0d errors", TRIALS, errors);
    if (errors == 0) $display("RESET WRITE PASS");
    else $error("RESET WRITE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(TRIALS * 4000 * 2 * CLK_HALF_NS);
    $error("RESET WRITE FAIL: watchdog");
    $finish;
  end

endmodule
