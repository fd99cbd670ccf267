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

  // Per carrier control for the broadcaster
  output logic [1:0]   valid,
  output logic [1:0]   sop,
  output logic [3:0]   pass,

  // Per partition control and data
  output logic [7:0]   part_valid,
  output logic [7:0]   part_sop,
  output logic [15:0]  part_pass,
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

  // Partition copies
  // Each partition has its own copy of the control registers, which is
  // placed near its pins, because one register for four partitions and
  // the broadcaster spans the core.
  for (genvar p = 0; p < 8; p++) begin : g_part
    always_ff @(posedge clk) begin
      if (rst) begin
        part_valid[p] <= 1'b0;
        part_sop[p]   <= 1'b0;
      end else begin
        part_valid[p] <= in_valid[p / 4];
        part_sop[p]   <= in_sop[p / 4];
      end
    end

    always_ff @(posedge clk) begin
      part_pass[2 * p +: 2] <= in_pass[2 * (p / 4) +: 2];
    end
  end

endmodule
