// =====================================================================
// grid_delay.sv   grid delay line on one 256x128 SRAM
// =====================================================================

module grid_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] ig_data,
  output logic [63:0] gd_data
);

  // ig_data of cycle c leaves on gd_data in cycle c + 348. A word holds
  // the samples of an even and the next odd cycle, is written two cycles
  // after its even sample and read 343 cycles after its write, when 172
  // more words have been written.
  localparam logic [7:0] READ_BACK = 8'd172;

  // =====================================================================
  // Cycle parity and word count
  // =====================================================================

  // Every cycle is written, valid or not, so gaps between passes leave the
  // delay and the port schedule as they are. Writes take the even cycles
  // and reads the odd ones.
  logic       odd;
  logic [7:0] write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      odd        <= 1'b0;
      write_word <= '0;
    end else begin
      odd <= ~odd;
      if (!odd) begin
        write_word <= write_word + 8'd1;
      end
    end
  end

  // =====================================================================
  // Word assembly
  // =====================================================================

  logic [63:0] word_low;
  logic [63:0] word_high;

  always_ff @(posedge clk) begin
    if (!odd) begin
      word_low <= ig_data;
    end else begin
      word_high <= ig_data;
    end
  end

  // =====================================================================
  // Delay SRAM
  // =====================================================================

  // The address is registered for the cycle it serves. A read cycle
  // follows the increment of write_word, hence READ_BACK - 1.
  logic [7:0]   ram_addr;
  logic [127:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_addr <= '0;
    end else if (odd) begin
      ram_addr <= write_word;
    end else begin
      ram_addr <= write_word - (READ_BACK - 8'd1);
    end
  end

  sram_256x128 u_grid_ram (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (1'b1),
    .we      (~odd),
    .addr    (ram_addr),
    .wdata   ({word_high, word_low}),
    .rdata   (ram_rdata)
  );

  // =====================================================================
  // Output halves
  // =====================================================================

  // The read word is held here for its second cycle, the write cycle.
  logic [127:0] read_word;

  always_ff @(posedge clk) begin
    if (odd) begin
      read_word <= ram_rdata;
    end
  end

  assign gd_data = odd ? read_word[127:64] : read_word[63:0];

endmodule
