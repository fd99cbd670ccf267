// =====================================================================
// bank_ram_shared.sv   estimate bank macro returning a harness word
// =====================================================================

// The harness drives word, the same free value for the same macro of
// both copies. Only sound where the copies are shown to drive the same
// macro pins.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
  wire [255:0] word;

  assign rd_out = word;
endmodule
