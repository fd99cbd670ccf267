// =====================================================================
// est_fir.sv   frequency-domain FIR over the LS estimates
// =====================================================================

module est_fir
  import dace_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   ig_valid,
  input  logic                   ls_valid,
  input  logic                   ls_first,
  input  logic                   ls_last,
  input  logic [127:0]           ls_data,
  input  logic [FIR_TAPS*12-1:0] cfg_coef,
  output logic                   f_valid,
  output logic                   f_first,
  output logic [1:0]             f_port,
  output logic [31:0]            f_data
);

  localparam int AHEAD  = FIR_TAPS - 1 - FIR_TAPS / 2;
  localparam int QUEUE  = 4;
  localparam int LEVELS = $clog2(FIR_TAPS);
  localparam int TERMS1 = (FIR_TAPS + 1) / 2;
  localparam int TERMS2 = (TERMS1 + 1) / 2;
  localparam int TERMS3 = (TERMS2 + 1) / 2;

  // =====================================================================
  // Clock gate
  // =====================================================================

  logic              fir_clk;
  logic              fir_enable;
  logic [2:0]        queue_count;
  logic              busy;
  logic [2:0]        flush_left;
  logic              select_valid;
  logic              product_valid;
  logic [LEVELS-1:0] tree_valid;
  logic              pipe_busy;

  assign pipe_busy  = select_valid | product_valid | (tree_valid != '0) | f_valid;
  assign fir_enable = ig_valid | ls_valid | (queue_count != 3'd0) | busy | (flush_left != 3'd0) | pipe_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fir_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (fir_clk)
  );

  // =====================================================================
  // LS queue
  // =====================================================================

  // Positions arrive every second cycle during the DMRS symbol and the
  // engine takes eight cycles for each, so up to four wait here.
  logic [129:0] queue [QUEUE];
  logic [129:0] head;
  logic         advance;
  logic         take_flush;
  logic         take_queue;
  logic [2:0]   queue_tail;

  assign head       = queue[0];
  assign take_flush = advance & (flush_left != 3'd0);
  assign take_queue = advance & (flush_left == 3'd0) & (queue_count != 3'd0);
  assign queue_tail = queue_count - {2'b00, take_queue};

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_tail + {2'b00, ls_valid};
    end
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (ls_valid && queue_tail == 3'(entry)) begin
        queue[entry] <= {ls_last, ls_first, ls_data};
      end else if (take_queue && entry < QUEUE - 1) begin
        queue[entry] <= queue[(entry + 1) % QUEUE];
      end
    end
  end

  // =====================================================================
  // Tap lines, tap 0 the newest position
  // =====================================================================

  // The first position of a pass fills every tap and each later one
  // shifts in, so clamping at the low edge is free. After the last
  // position the line shifts AHEAD more times with the edge value held in
  // tap 0. Outputs start once AHEAD positions lie ahead of the centre.
  logic [31:0] taps [4][FIR_TAPS];
  logic [2:0]  beat;
  logic [2:0]  warm;
  logic [2:0]  warm_next;
  logic        first_pending;
  logic        current_first;

  assign advance   = ~busy | (beat == 3'd7);
  assign warm_next = (warm == 3'(AHEAD)) ? warm : warm + 3'd1;

  always_ff @(posedge fir_clk) begin
    for (int lane_port = 0; lane_port < 4; lane_port++) begin
      for (int tap = 0; tap < FIR_TAPS; tap++) begin
        if (take_queue && head[128]) begin
          taps[lane_port][tap] <= head[32*lane_port +: 32];
        end else if (take_queue && tap == 0) begin
          taps[lane_port][tap] <= head[32*lane_port +: 32];
        end else if ((take_queue || take_flush) && tap != 0) begin
          taps[lane_port][tap] <= taps[lane_port][(tap + FIR_TAPS - 1) % FIR_TAPS];
        end
      end
    end
  end

  // Beat b of a position is port b div 2, I on even beats and Q on odd
  always_ff @(posedge fir_clk) begin
    if (rst) begin
      busy          <= 1'b0;
      beat          <= '0;
      warm          <= '0;
      flush_left    <= '0;
      first_pending <= 1'b0;
      current_first <= 1'b0;
    end else if (take_flush) begin
      busy          <= 1'b1;
      beat          <= '0;
      flush_left    <= flush_left - 3'd1;
      current_first <= 1'b0;
    end else if (take_queue && head[128]) begin
      busy          <= 1'b0;
      beat          <= '0;
      warm          <= '0;
      first_pending <= 1'b1;
      current_first <= 1'b0;
    end else if (take_queue) begin
      busy          <= warm_next == 3'(AHEAD);
      beat          <= '0;
      warm          <= warm_next;
      flush_left    <= head[129] ? 3'(AHEAD) : 3'd0;
      first_pending <= first_pending & (warm_next != 3'(AHEAD));
      current_first <= first_pending & (warm_next == 3'(AHEAD));
    end else if (advance) begin
      busy <= 1'b0;
    end else begin
      beat <= beat + 3'd1;
    end
  end

  // =====================================================================
  // Operand select
  // =====================================================================

  logic [15:0] selected [FIR_TAPS];
  logic [2:0]  select_beat;
  logic        select_first;

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= busy;
    end
    if (busy) begin
      select_beat  <= beat;
      select_first <= current_first;
      for (int tap = 0; tap < FIR_TAPS; tap++) begin
        selected[tap] <= taps[beat[2:1]][tap][16*beat[0] +: 16];
      end
    end
  end

  // =====================================================================
  // Products, tap k against h(FIR_TAPS - 1 - k)
  // =====================================================================

  // The coefficients are registered here because the product fills the
  // cycle. They change only at a pass start, well before the first
  // product of the pass.
  logic [FIR_TAPS*12-1:0] coef;
  logic signed [27:0]     product [FIR_TAPS];
  logic [2:0]             product_beat;
  logic                   product_first;

  always_ff @(posedge fir_clk) begin
    coef <= cfg_coef;
  end

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
    if (select_valid) begin
      product_beat  <= select_beat;
      product_first <= select_first;
      for (int tap = 0; tap < FIR_TAPS; tap++) begin
        product[tap] <= signed'(selected[tap]) * signed'(coef[12*(FIR_TAPS - 1 - tap) +: 12]);
      end
    end
  end

  // =====================================================================
  // Adder tree, one pairwise level per stage
  // =====================================================================

  logic signed [28:0] sum1 [TERMS1];
  logic signed [29:0] sum2 [TERMS2];
  logic [2:0]         tree_beat [LEVELS];
  logic [LEVELS-1:0]  tree_first;
  logic signed [31:0] total;
  logic [2:0]         total_beat;
  logic               total_first;
  logic               total_valid;

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      tree_valid <= '0;
    end else begin
      tree_valid <= {tree_valid[LEVELS-2:0], product_valid};
    end
    tree_beat[0]  <= product_beat;
    tree_first[0] <= product_first;
    for (int level = 1; level < LEVELS; level++) begin
      tree_beat[level]  <= tree_beat[level - 1];
      tree_first[level] <= tree_first[level - 1];
    end
  end

  always_ff @(posedge fir_clk) begin
    for (int term = 0; term < TERMS1; term++) begin
      if (2 * term + 1 < FIR_TAPS) begin
        sum1[term] <= 29'(product[2*term]) + 29'(product[(2*term + 1) % FIR_TAPS]);
      end else begin
        sum1[term] <= 29'(product[2*term]);
      end
    end
  end

  always_ff @(posedge fir_clk) begin
    for (int term = 0; term < TERMS2; term++) begin
      if (2 * term + 1 < TERMS1) begin
        sum2[term] <= 30'(sum1[2*term]) + 30'(sum1[(2*term + 1) % TERMS1]);
      end else begin
        sum2[term] <= 30'(sum1[2*term]);
      end
    end
  end

  assign total_beat  = tree_beat[LEVELS-1];
  assign total_first = tree_first[LEVELS-1];
  assign total_valid = tree_valid[LEVELS-1];

  generate
    if (LEVELS == 2) begin : g_total2
      assign total = 32'(sum2[0]);
    end else begin : g_level3
      logic signed [30:0] sum3 [TERMS3];

      always_ff @(posedge fir_clk) begin
        for (int term = 0; term < TERMS3; term++) begin
          if (2 * term + 1 < TERMS2) begin
            sum3[term] <= 31'(sum2[2*term]) + 31'(sum2[(2*term + 1) % TERMS2]);
          end else begin
            sum3[term] <= 31'(sum2[2*term]);
          end
        end
      end

      if (LEVELS == 3) begin : g_total3
        assign total = 32'(sum3[0]);
      end else begin : g_level4
        logic signed [31:0] sum4;

        always_ff @(posedge fir_clk) begin
          sum4 <= 32'(sum3[0]) + 32'(sum3[1]);
        end

        assign total = sum4;
      end
    end
  endgenerate

  // =====================================================================
  // F = sat(rnd(sum, 11), 16)
  // =====================================================================

  function automatic logic [15:0] round_sat(input logic signed [31:0] sum);
    logic signed [20:0] rounded;
    rounded = 21'((sum + 32'sd1024) >>> 11);
    if (rounded > 21'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -21'sd32768) begin
      return 16'h8000;
    end
    return 16'(rounded);
  endfunction

  // I waits one beat for the Q of the same port
  logic [15:0] f_low;

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= total_valid & total_beat[0];
    end
    if (total_valid & ~total_beat[0]) begin
      f_low <= round_sat(total);
    end
    if (total_valid & total_beat[0]) begin
      f_port  <= total_beat[2:1];
      f_first <= total_first;
      f_data  <= {round_sat(total), f_low};
    end
  end

  // =====================================================================
  // Checks
  // =====================================================================

  always_ff @(posedge fir_clk) begin
    if (!rst) begin
      assert (!(ls_valid && queue_tail == 3'(QUEUE)))
        else $error("LS queue overflow");
    end
  end

endmodule
