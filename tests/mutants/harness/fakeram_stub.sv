// =====================================================================
// fakeram_stub.sv   estimate bank macro with its data tied low
// =====================================================================

// Proofs of the bank's schedule read no bank data
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
  assign rd_out = '0;
endmodule

// Proofs of the skew buffers' addresses read no buffer data
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  assign rd_out = '0;
endmodule
