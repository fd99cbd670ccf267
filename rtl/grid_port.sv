// =====================================================================
// grid_port.sv   west port registers of the grid stream
// =====================================================================

module grid_port (
  input  logic         clk,
  input  logic         rst,

  // West ports
  input  logic [1:0]   in_valid,
  input  logic [1:0]   in_sop,
  input  logic [3:0]   in_pass,
  input  logic [511:0] in_data,

  // Per carrier control, per partition data
  output logic [1:0]   valid,
  output logic [1:0]   sop,
  output logic [3:0]   pass,
  output logic [511:0] data
);

  // Control is cleared in reset, so that a sop on edge K + 3 is lost
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      sop   <= '0;
    end else begin
      valid <= in_valid;
      sop   <= in_sop;
    end
  end

  // The grid delay line takes every cycle, valid or not
  always_ff @(posedge clk) begin
    pass <= in_pass;
    data <= in_data;
  end

endmodule
