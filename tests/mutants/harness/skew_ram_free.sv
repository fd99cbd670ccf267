// =====================================================================
// skew_ram_free.sv   skew buffer macro with a free read port
// =====================================================================

// A read returns word, which the harness drives with the same free value
// for the same lane of both copies. After any other edge the port takes
// loose, free in each copy. Only sound where the copies are shown to
// drive the same macro pins.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  wire [127:0] word;
  wire [127:0] loose;

  always_ff @(posedge clk) begin
    rd_out <= (ce_in && !we_in) ? word : loose;
  end
endmodule
