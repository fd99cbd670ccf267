// =====================================================================
// sram_64x256.sv   64x256 single-port SRAM with output register
// =====================================================================

// A request presented in cycle c is taken by the macro at the end of
// cycle c; the word of a read shows on rdata in cycle c + 2 and stays
// there until the word of the next read replaces it.
module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The macro's read port is defined only after an edge that takes a
  // read (ce high, we low). The output register therefore loads only in
  // the cycle after such an edge and holds the word until the next read.
  logic read_taken;

  always_ff @(posedge clk) begin
    read_taken <= ce & ~we;
  end

  // Output register beside the macro
  always_ff @(posedge clk) begin
    if (read_taken) begin
      rdata <= macro_rdata;
    end
  end

endmodule
