// =====================================================================
// corr.sv   two-lane soft-symbol correlator
// =====================================================================

module corr (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ig_valid,
  input  logic         ig_refine,
  input  logic         ig_sow,
  input  logic         ig_eow,
  input  logic         ig_half,
  input  logic [63:0]  ig_data,
  input  logic [95:0]  soft_x,
  output logic [159:0] corr_full,
  output logic [159:0] corr_half
);

  // =====================================================================
  // Clock gate
  // =====================================================================

  logic       corr_clk;
  logic       refine;
  logic [5:0] busy;

  assign refine = ig_valid & ig_refine;

  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (refine | (busy != 6'd0) | rst),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  // =====================================================================
  // Window control, delayed to the adders
  // =====================================================================

  logic [4:0] first_pipe;
  logic [5:0] close_full_pipe;
  logic [5:0] close_half_pipe;

  always_ff @(posedge corr_clk) begin
    if (rst) begin
      busy            <= '0;
      close_full_pipe <= '0;
      close_half_pipe <= '0;
    end else begin
      busy            <= {busy[4:0], refine};
      close_full_pipe <= {close_full_pipe[4:0], refine & ig_eow & ~ig_half};
      close_half_pipe <= {close_half_pipe[4:0], refine & ig_eow & ig_half};
    end
    first_pipe <= {first_pipe[3:0], ig_sow};
  end

  // =====================================================================
  // Grid delay to meet the soft samples
  // =====================================================================

  logic [63:0] grid_delay [4];

  always_ff @(posedge corr_clk) begin
    grid_delay[0] <= ig_data;
    grid_delay[1] <= grid_delay[0];
    grid_delay[2] <= grid_delay[1];
    grid_delay[3] <= grid_delay[2];
  end

  // =====================================================================
  // Products, rounded per lane
  // =====================================================================

  logic signed [19:0] term_i [2][4];
  logic signed [19:0] term_q [2][4];

  always_ff @(posedge corr_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int layer = 0; layer < 4; layer++) begin
        logic signed [15:0] y_i;
        logic signed [15:0] y_q;
        logic signed [5:0]  x_i;
        logic signed [5:0]  x_q;
        logic signed [22:0] sum_i;
        logic signed [22:0] sum_q;
        y_i   = grid_delay[3][32*lane +: 16];
        y_q   = grid_delay[3][32*lane + 16 +: 16];
        x_i   = soft_x[48*lane + 12*layer +: 6];
        x_q   = soft_x[48*lane + 12*layer + 6 +: 6];
        sum_i = y_i * x_i + y_q * x_q + 23'sd4;
        sum_q = y_q * x_i - y_i * x_q + 23'sd4;
        term_i[lane][layer] <= sum_i[22:3];
        term_q[lane][layer] <= sum_q[22:3];
      end
    end
  end

  // =====================================================================
  // Window accumulators
  // =====================================================================

  logic signed [27:0] acc_i [4];
  logic signed [27:0] acc_q [4];

  always_ff @(posedge corr_clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      if (first_pipe[4]) begin
        acc_i[layer] <= 28'(term_i[0][layer]) + 28'(term_i[1][layer]);
        acc_q[layer] <= 28'(term_q[0][layer]) + 28'(term_q[1][layer]);
      end else begin
        acc_i[layer] <= acc_i[layer] + 28'(term_i[0][layer]) + 28'(term_i[1][layer]);
        acc_q[layer] <= acc_q[layer] + 28'(term_q[0][layer]) + 28'(term_q[1][layer]);
      end
    end
  end

  // =====================================================================
  // Results, c = rnd(C, 8)
  // =====================================================================

  // The half window closes while window 135 still waits for its
  // broadcast, so it has a result register of its own.
  logic [159:0] rounded;

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      logic [27:0] sum_i;
      logic [27:0] sum_q;
      sum_i = acc_i[layer] + 28'sd128;
      sum_q = acc_q[layer] + 28'sd128;
      rounded[40*layer +: 20]      = sum_i[27:8];
      rounded[40*layer + 20 +: 20] = sum_q[27:8];
    end
  end

  always_ff @(posedge corr_clk) begin
    if (close_full_pipe[5]) begin
      corr_full <= rounded;
    end
    if (close_half_pipe[5]) begin
      corr_half <= rounded;
    end
  end

endmodule
