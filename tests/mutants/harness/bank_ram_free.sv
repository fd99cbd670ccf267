// =====================================================================
// bank_ram_free.sv   estimate bank macro with a free read port
// =====================================================================

// A read returns word, which the harness drives with the same free value
// for macros on the same pins. After any other edge, writes included,
// the port takes loose, free in each macro.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
  wire [255:0] word;
  wire [255:0] loose;

  always_ff @(posedge clk) begin
    rd_out <= (ce_in && !we_in) ? word : loose;
  end
endmodule
