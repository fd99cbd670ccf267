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
  localparam int QUEUE  = 3;
  localparam int LEVELS = $clog2(FIR_TAPS);
  localparam int TERMS1 = (FIR_TAPS + 1) / 2;
  localparam int TERMS2 = (TERMS1 + 1) / 2;
  localparam int TERMS3 = (TERMS2 + 1) / 2;

  // =====================================================================
  // Clock gate
  // =====================================================================

  logic              fir_clk;
  logic              fir_enable;
  logic [1:0]        queue_count;
  logic              busy;
  logic [2:0]        flush_left;
  logic              select_valid;
  logic              product_valid;
  logic [LEVELS-1:0] tree_valid;
  logic              pipe_busy;

  assign pipe_busy  = select_valid | product_valid | (tree_valid != '0) | f_valid;
  assign fir_enable = ig_valid | ls_valid | (queue_count != 2'd0) | busy | (flush_left != 3'd0) | pipe_busy;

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
  // engine takes four cycles for each, so up to three wait here.
  logic [129:0] queue [QUEUE];
  logic [129:0] head;
  logic         advance;
  logic         take_flush;
  logic         take_queue;
  logic [1:0]   queue_tail;

  assign head       = queue[0];
  assign take_flush = advance & (flush_left != 3'd0);
  assign take_queue = advance & (flush_left == 3'd0) & (queue_count != 2'd0);
  assign queue_tail = queue_count - {1'b0, take_queue};

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_tail + {1'b0, ls_valid};
    end
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (ls_valid && queue_tail == 2'(entry)) begin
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
  logic [1:0]  port;
  logic [2:0]  warm;
  logic [2:0]  warm_next;
  logic        first_pending;
  logic        current_first;

  assign advance   = ~busy | (port == 2'd3);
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

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      busy          <= 1'b0;
      port          <= '0;
      warm          <= '0;
      flush_left    <= '0;
      first_pending <= 1'b0;
      current_first <= 1'b0;
    end else if (take_flush) begin
      busy          <= 1'b1;
      port          <= '0;
      flush_left    <= flush_left - 3'd1;
      current_first <= 1'b0;
    end else if (take_queue && head[128]) begin
      busy          <= 1'b0;
      port          <= '0;
      warm          <= '0;
      first_pending <= 1'b1;
      current_first <= 1'b0;
    end else if (take_queue) begin
      busy          <= warm_next == 3'(AHEAD);
      port          <= '0;
      warm          <= warm_next;
      flush_left    <= head[129] ? 3'(AHEAD) : 3'd0;
      first_pending <= first_pending & (warm_next != 3'(AHEAD));
      current_first <= first_pending & (warm_next == 3'(AHEAD));
    end else if (advance) begin
      busy <= 1'b0;
    end else begin
      port <= port + 2'd1;
    end
  end

  // =====================================================================
  // Port select
  // =====================================================================

  logic [31:0] selected [FIR_TAPS];
  logic [1:0]  select_port;
  logic        select_first;

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= busy;
    end
    if (busy) begin
      select_port  <= port;
      select_first <= current_first;
      for (int tap = 0; tap < FIR_TAPS; tap++) begin
        selected[tap] <= taps[port][tap];
      end
    end
  end

  // =====================================================================
  // Products, tap k against h(FIR_TAPS - 1 - k)
  // =====================================================================

  logic signed [27:0] product_i [FIR_TAPS];
  logic signed [27:0] product_q [FIR_TAPS];
  logic [1:0]         product_port;
  logic               product_first;

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
    if (select_valid) begin
      product_port  <= select_port;
      product_first <= select_first;
      for (int tap = 0; tap < FIR_TAPS; tap++) begin
        logic signed [11:0] coef;
        coef = cfg_coef[12*(FIR_TAPS - 1 - tap) +: 12];
        product_i[tap] <= signed'(selected[tap][15:0]) * coef;
        product_q[tap] <= signed'(selected[tap][31:16]) * coef;
      end
    end
  end

  // =====================================================================
  // Adder tree, one pairwise level per stage
  // =====================================================================

  logic signed [28:0] sum1_i [TERMS1];
  logic signed [28:0] sum1_q [TERMS1];
  logic signed [29:0] sum2_i [TERMS2];
  logic signed [29:0] sum2_q [TERMS2];
  logic [1:0]         tree_port [LEVELS];
  logic [LEVELS-1:0]  tree_first;
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;
  logic [1:0]         total_port;
  logic               total_first;
  logic               total_valid;

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      tree_valid <= '0;
    end else begin
      tree_valid <= {tree_valid[LEVELS-2:0], product_valid};
    end
    tree_port[0]  <= product_port;
    tree_first[0] <= product_first;
    for (int level = 1; level < LEVELS; level++) begin
      tree_port[level]  <= tree_port[level - 1];
      tree_first[level] <= tree_first[level - 1];
    end
  end

  always_ff @(posedge fir_clk) begin
    for (int term = 0; term < TERMS1; term++) begin
      if (2 * term + 1 < FIR_TAPS) begin
        sum1_i[term] <= 29'(product_i[2*term]) + 29'(product_i[(2*term + 1) % FIR_TAPS]);
        sum1_q[term] <= 29'(product_q[2*term]) + 29'(product_q[(2*term + 1) % FIR_TAPS]);
      end else begin
        sum1_i[term] <= 29'(product_i[2*term]);
        sum1_q[term] <= 29'(product_q[2*term]);
      end
    end
  end

  always_ff @(posedge fir_clk) begin
    for (int term = 0; term < TERMS2; term++) begin
      if (2 * term + 1 < TERMS1) begin
        sum2_i[term] <= 30'(sum1_i[2*term]) + 30'(sum1_i[(2*term + 1) % TERMS1]);
        sum2_q[term] <= 30'(sum1_q[2*term]) + 30'(sum1_q[(2*term + 1) % TERMS1]);
      end else begin
        sum2_i[term] <= 30'(sum1_i[2*term]);
        sum2_q[term] <= 30'(sum1_q[2*term]);
      end
    end
  end

  assign total_port  = tree_port[LEVELS-1];
  assign total_first = tree_first[LEVELS-1];
  assign total_valid = tree_valid[LEVELS-1];

  generate
    if (LEVELS == 2) begin : g_total2
      assign total_i = 32'(sum2_i[0]);
      assign total_q = 32'(sum2_q[0]);
    end else begin : g_level3
      logic signed [30:0] sum3_i [TERMS3];
      logic signed [30:0] sum3_q [TERMS3];

      always_ff @(posedge fir_clk) begin
        for (int term = 0; term < TERMS3; term++) begin
          if (2 * term + 1 < TERMS2) begin
            sum3_i[term] <= 31'(sum2_i[2*term]) + 31'(sum2_i[(2*term + 1) % TERMS2]);
            sum3_q[term] <= 31'(sum2_q[2*term]) + 31'(sum2_q[(2*term + 1) % TERMS2]);
          end else begin
            sum3_i[term] <= 31'(sum2_i[2*term]);
            sum3_q[term] <= 31'(sum2_q[2*term]);
          end
        end
      end

      if (LEVELS == 3) begin : g_total3
        assign total_i = 32'(sum3_i[0]);
        assign total_q = 32'(sum3_q[0]);
      end else begin : g_level4
        logic signed [31:0] sum4_i;
        logic signed [31:0] sum4_q;

        always_ff @(posedge fir_clk) begin
          sum4_i <= 32'(sum3_i[0]) + 32'(sum3_i[1]);
          sum4_q <= 32'(sum3_q[0]) + 32'(sum3_q[1]);
        end

        assign total_i = sum4_i;
        assign total_q = sum4_q;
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

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= total_valid;
    end
    if (total_valid) begin
      f_port  <= total_port;
      f_first <= total_first;
      f_data  <= {round_sat(total_q), round_sat(total_i)};
    end
  end

  // =====================================================================
  // Checks
  // =====================================================================

  always_ff @(posedge fir_clk) begin
    if (!rst) begin
      assert (!(ls_valid && queue_tail == 2'(QUEUE)))
        else $error("LS queue overflow");
    end
  end

endmodule
