// =====================================================================
// skew_ram_watch.sv   skew buffer macro holding one watched word
// =====================================================================

// Only the word at watch is kept, and a read of any other word returns
// other. The harness drives both, watch with its symbolic address and
// other with a free input, so a proof for that word holds for every word.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  wire  [7:0]   watch;
  wire  [127:0] other;
  logic [127:0] word;

  // Read before write, as in the macro's model. After an edge without
  // ce_in the kit leaves the read port undefined, so it takes other.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in && addr_in == watch) begin
        word <= wd_in;
      end
      rd_out <= (addr_in == watch) ? word : other;
    end else begin
      rd_out <= other;
    end
  end
endmodule
