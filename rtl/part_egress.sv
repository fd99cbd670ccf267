// =====================================================================
// part_egress.sv   east port registers and grid stream rebuild
// =====================================================================

module part_egress
  import dace_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ig_sop,
  input  logic [1:0]  ig_pass,
  input  logic [63:0] gd_data,
  input  logic        eb_valid,
  input  logic        eb_sow,
  input  logic [7:0]  eb_window,
  input  logic        eb_dmrs_only,
  input  logic [63:0] eb_data,
  output logic        grid_out_valid,
  output logic        grid_out_sop,
  output logic [1:0]  grid_out_pass,
  output logic [63:0] grid_out_data,
  output logic        est_out_valid,
  output logic        est_out_sow,
  output logic [7:0]  est_out_window,
  output logic        est_out_dmrs_only,
  output logic [63:0] est_out_data
);

  // ig_sop shows after edge T0 + 1 and the first sample is taken at
  // edge T0 + 350
  localparam logic [8:0]  START_DELAY = 9'(EGRESS_FIRST - 2);
  localparam logic [14:0] LAST_SAMPLE = 15'(PASS_SAMPLES - 1);

  // =====================================================================
  // Record of the accepted sop
  // =====================================================================

  // Passes are longer than the delay, so one record is enough.
  logic [8:0] start_count;
  logic [1:0] start_pass;
  logic       start;

  assign start = start_count == 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
    end else if (ig_sop) begin
      start_count <= START_DELAY;
    end else if (start_count != 9'd0) begin
      start_count <= start_count - 9'd1;
    end
    if (ig_sop) begin
      start_pass <= ig_pass;
    end
  end

  // =====================================================================
  // Grid port registers
  // =====================================================================

  logic [14:0] sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_out_valid <= 1'b0;
      grid_out_sop   <= 1'b0;
      grid_out_pass  <= '0;
      sample         <= '0;
    end else if (start) begin
      grid_out_valid <= 1'b1;
      grid_out_sop   <= 1'b1;
      grid_out_pass  <= start_pass;
      sample         <= '0;
    end else if (grid_out_valid && sample != LAST_SAMPLE) begin
      grid_out_sop <= 1'b0;
      sample       <= sample + 15'd1;
    end else begin
      grid_out_valid <= 1'b0;
      grid_out_sop   <= 1'b0;
      grid_out_pass  <= '0;
      sample         <= '0;
    end
  end

  always_ff @(posedge clk) begin
    grid_out_data <= gd_data;
  end

  // =====================================================================
  // Estimate port registers
  // =====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      est_out_valid <= 1'b0;
    end else begin
      est_out_valid <= eb_valid;
    end
    est_out_sow       <= eb_sow;
    est_out_window    <= eb_window;
    est_out_dmrs_only <= eb_dmrs_only;
    est_out_data      <= eb_data;
  end

endmodule
