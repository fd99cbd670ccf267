// =====================================================================
// fakeram_256x128.sv   simulation model of the 256x128 SRAM
// =====================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      // As the kit defines the macro family: no read without ce_in, and
      // the read port is unknown after such an edge
      rd_out <= 'x;
    end
  end

endmodule
