// =====================================================================
// dmrs_descramble.sv   DMRS REs times the conjugate reference
// =====================================================================

module dmrs_descramble (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ig_valid,
  input  logic [7:0]  ig_win,
  input  logic        ig_half,
  input  logic [3:0]  ig_sym,
  input  logic [3:0]  ig_pair,
  input  logic [63:0] ig_data,
  input  logic        cfg_pos3,
  input  logic        dm_a,
  input  logic        dm_b,
  output logic        dd_valid,
  output logic        dd_odd,
  output logic        dd_first,
  output logic        dd_last,
  output logic [71:0] dd_z
);

  logic dmrs_pair;

  assign dmrs_pair = ig_valid & (ig_sym == (cfg_pos3 ? 4'd3 : 4'd2));

  // =====================================================================
  // Pair flags
  // =====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      dd_valid <= 1'b0;
    end else begin
      dd_valid <= dmrs_pair;
    end
    if (dmrs_pair) begin
      dd_odd   <= ig_pair[0];
      dd_first <= (ig_win == 8'd0) & (ig_pair[3:1] == 3'd0);
      dd_last  <= ig_half & (ig_pair[3:1] == 3'd2);
    end
  end

  // =====================================================================
  // zI = sa yI + sb yQ, zQ = sa yQ - sb yI, one lane per CDM group
  // =====================================================================

  // z keeps 18 bits because sa = sb = -1 on yI = yQ = -32768 gives 65,536.
  always_ff @(posedge clk) begin
    if (dmrs_pair) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic signed [17:0] y_i;
        logic signed [17:0] y_q;
        y_i = 18'(signed'(ig_data[32*lane +: 16]));
        y_q = 18'(signed'(ig_data[32*lane + 16 +: 16]));
        dd_z[36*lane +: 18]      <= (dm_a ? -y_i : y_i) + (dm_b ? -y_q : y_q);
        dd_z[36*lane + 18 +: 18] <= (dm_a ? -y_q : y_q) + (dm_b ? y_i : -y_i);
      end
    end
  end

endmodule
