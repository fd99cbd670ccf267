// =====================================================================
// out_port.sv   east port registers of grid and estimates
// =====================================================================

module out_port (
  input  logic         clk,
  input  logic         rst,

  // From the partitions
  input  logic [7:0]   grid_valid,
  input  logic [7:0]   grid_sop,
  input  logic [15:0]  grid_pass,
  input  logic [511:0] grid_data,
  input  logic [7:0]   est_valid,
  input  logic [7:0]   est_sow,
  input  logic [63:0]  est_window,
  input  logic [7:0]   est_dmrs_only,
  input  logic [511:0] est_data,

  // East ports
  output logic [7:0]   grid_out_valid,
  output logic [7:0]   grid_out_sop,
  output logic [15:0]  grid_out_pass,
  output logic [511:0] grid_out_data,
  output logic [7:0]   est_out_valid,
  output logic [7:0]   est_out_sow,
  output logic [63:0]  est_out_window,
  output logic [7:0]   est_out_dmrs_only,
  output logic [511:0] est_out_data
);

  // Everything that must read 0 without valid is cleared on the first
  // reset edge, together with the partitions' own east registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      grid_out_valid    <= '0;
      grid_out_sop      <= '0;
      grid_out_pass     <= '0;
      est_out_valid     <= '0;
      est_out_sow       <= '0;
      est_out_window    <= '0;
      est_out_dmrs_only <= '0;
      est_out_data      <= '0;
    end else begin
      grid_out_valid    <= grid_valid;
      grid_out_sop      <= grid_sop;
      grid_out_pass     <= grid_pass;
      est_out_valid     <= est_valid;
      est_out_sow       <= est_sow;
      est_out_window    <= est_window;
      est_out_dmrs_only <= est_dmrs_only;
      est_out_data      <= est_data;
    end
  end

  // Delayed grid, a fixed number of cycles in every cycle
  always_ff @(posedge clk) begin
    grid_out_data <= grid_data;
  end

endmodule
