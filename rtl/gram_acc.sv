// =====================================================================
// gram_acc.sv   Gram matrix accumulation of one carrier
// =====================================================================

module gram_acc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         soft_valid,
  input  logic         soft_sop,
  input  logic [1:0]   soft_pass,
  input  logic [95:0]  soft_data,
  input  logic [14:0]  pivot_min,
  output logic         gram_valid,
  output logic [1:0]   gram_pass,
  output logic [7:0]   gram_window,
  output logic [14:0]  gram_pivot_min,
  output logic [351:0] gram_data
);

  localparam int ACC_BITS  = 22;
  localparam int TERM_BITS = 14;
  localparam int LANE_BITS = 13;

  // ===================================================================
  // Input registers
  // ===================================================================

  logic        in_valid;
  logic        in_sop;
  logic [1:0]  in_pass_tag;
  logic [95:0] in_data;
  logic [14:0] in_pivot;
  logic        in_pass;
  logic        lane_valid;
  logic        term_valid;
  logic        gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= soft_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    in_sop      <= soft_sop;
    in_pass_tag <= soft_pass;
    in_data     <= soft_data;
    in_pivot    <= pivot_min;
  end

  // ===================================================================
  // Clock gate
  // ===================================================================

  clock_gate u_gate (
    .clk         (clk),
    .enable      (soft_valid | in_valid | in_pass | lane_valid | term_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ===================================================================
  // Pass and window position
  // ===================================================================

  logic [7:0] window;
  logic [7:0] offset;
  logic       start;
  logic       take;
  logic       pass_last;
  logic       window_last;

  assign start       = in_valid & in_sop & (in_pass_tag != 2'd0) & !in_pass;
  assign take        = start | in_pass;
  assign pass_last   = (window == 8'd136) & (offset == 8'd83);
  assign window_last = (offset == 8'd167) | pass_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pass <= 1'b0;
      window  <= '0;
      offset  <= '0;
    end else if (take) begin
      if (pass_last) begin
        in_pass <= 1'b0;
        window  <= '0;
        offset  <= '0;
      end else if (window_last) begin
        in_pass <= 1'b1;
        window  <= window + 8'd1;
        offset  <= '0;
      end else begin
        in_pass <= 1'b1;
        offset  <= offset + 8'd1;
      end
    end
  end

  // ===================================================================
  // Products of each lane
  // ===================================================================

  logic signed [LANE_BITS-1:0] sym_i [2][4];
  logic signed [LANE_BITS-1:0] sym_q [2][4];
  logic signed [LANE_BITS-1:0] lane_comb [2][16];
  logic signed [LANE_BITS-1:0] lane_term [2][16];
  logic                        lane_first;
  logic                        lane_last;
  logic        [7:0]           lane_window;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int layer = 0; layer < 4; layer++) begin
        sym_i[lane][layer] = LANE_BITS'($signed(in_data[48 * lane + 12 * layer +: 6]));
        sym_q[lane][layer] = LANE_BITS'($signed(in_data[48 * lane + 12 * layer + 6 +: 6]));
      end
    end
  end

  // conj(x_a) x_b for every slot of the matrix
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int a = 0; a < 4; a++) begin
        lane_comb[lane][a] = sym_i[lane][a] * sym_i[lane][a]
                           + sym_q[lane][a] * sym_q[lane][a];
      end
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          lane_comb[lane][4 + 2 * pair_index(a, b)] = sym_i[lane][a] * sym_i[lane][b]
                                                    + sym_q[lane][a] * sym_q[lane][b];
          lane_comb[lane][5 + 2 * pair_index(a, b)] = sym_i[lane][a] * sym_q[lane][b]
                                                    - sym_q[lane][a] * sym_i[lane][b];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    lane_term   <= lane_comb;
    lane_first  <= (offset == 8'd0);
    lane_last   <= window_last;
    lane_window <= window;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= take;
    end
  end

  // ===================================================================
  // Lane sum
  // ===================================================================

  logic signed [TERM_BITS-1:0] term [16];
  logic                        term_first;
  logic                        term_last;

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      term[slot] <= TERM_BITS'(lane_term[0][slot]) + TERM_BITS'(lane_term[1][slot]);
    end
    term_first <= lane_first;
    term_last  <= lane_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= lane_valid;
    end
  end

  // ===================================================================
  // Accumulation
  // ===================================================================

  logic signed [ACC_BITS-1:0] acc [16];
  logic        [1:0]          pass_tag;
  logic        [14:0]         pivot_tag;

  always_ff @(posedge gated_clk) begin
    if (term_valid) begin
      for (int slot = 0; slot < 16; slot++) begin
        acc[slot] <= (term_first ? ACC_BITS'(0) : acc[slot]) + ACC_BITS'(term[slot]);
      end
    end
  end

  // Tags of the window in flight
  // The output tags load one cycle ahead of gram_valid and hold until the
  // next close. A new pass can start before the last lane sum is done, so
  // pass_tag may already hold the next pass when gram_valid rises.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      pass_tag  <= in_pass_tag;
      pivot_tag <= in_pivot;
    end
    if (lane_valid & lane_last) begin
      gram_window    <= lane_window;
      gram_pass      <= pass_tag;
      gram_pivot_min <= pivot_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_valid <= 1'b0;
    end else begin
      gram_valid <= term_valid & term_last;
    end
  end

  // Slots 0 to 3 hold G_aa, then G_01, G_02, G_03, G_12, G_13 and G_23, I before Q
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      gram_data[ACC_BITS * slot +: ACC_BITS] = acc[slot];
    end
  end

  // Index of the pair (a, b), a < b, in the order 01, 02, 03, 12, 13, 23
  function automatic int pair_index(input int a, input int b);
    return (a == 0) ? b - 1 : a + b;
  endfunction

endmodule
