// =====================================================================
// sram_256x128.sv   256x128 single-port SRAM with output register
// =====================================================================

// A request presented in cycle c is taken by the macro at the end of
// cycle c; the word of a read shows on rdata in cycle c + 2 and stays
// there until the word of the next read replaces it.
module sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The macro's read port is defined only after an edge that takes a
  // read (ce high, we low). The output register's clock therefore runs
  // only in the cycle after such an edge, and while the core reset is
  // asserted, so the register holds the word until the next read.
  logic read_taken;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    read_taken <= ce & ~we;
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // Output register beside the macro
  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
