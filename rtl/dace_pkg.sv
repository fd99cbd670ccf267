// =====================================================================
// dace_pkg.sv   shared sizes and stream constants
// =====================================================================

package dace_pkg;

  // FIR size, set from the first synthesis (4 to 10)
  localparam int FIR_TAPS = 4;

  // Scan chains of at most 1,000 flops
  localparam int PART_CHAINS = 12;
  localparam int TOP_CHAINS  = 14;
  localparam int SCAN_PORTS  = TOP_CHAINS + 8 * PART_CHAINS;

  // Stream geometry
  localparam int PASS_SAMPLES   = 22932;
  localparam int WINDOW_SAMPLES = 168;
  localparam int HALF_START     = 22848;
  localparam int WINDOWS        = 137;
  localparam int LS_POSITIONS   = 819;

  // Fixed schedule, cycles after the ingress takes a window's first sample
  localparam int BCAST_BEAT0  = 288;
  localparam int BANK_WRITE   = 328;
  localparam int EGRESS_FIRST = 350;

  // Register word addresses (byte address / 4)
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_PARAM     = 8'h01;
  localparam logic [7:0] REG_DMRS_NID  = 8'h04;
  localparam logic [7:0] REG_DMRS_SLOT = 8'h05;
  localparam logic [7:0] REG_DMRS_CFG  = 8'h06;
  localparam logic [7:0] REG_FIR_COEF0 = 8'h08;
  localparam logic [7:0] REG_COMB      = 8'h14;
  localparam logic [7:0] REG_SOFT_AMP  = 8'h15;
  localparam logic [7:0] REG_PIVOT_MIN = 8'h16;
  localparam logic [7:0] REG_STATUS    = 8'h18;

  // Register defaults
  localparam logic [31:0] ID_VALUE          = 32'h4441_4345;
  localparam logic [11:0] FIR_COEF_DEFAULT  = 12'((2896 + FIR_TAPS / 2) / FIR_TAPS);
  localparam logic [3:0]  COMB_DEFAULT      = 4'd4;
  localparam logic [7:0]  SOFT_AMP_DEFAULT  = 8'd23;
  localparam logic [14:0] PIVOT_MIN_DEFAULT = 15'd64;

endpackage
