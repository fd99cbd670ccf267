// =====================================================================
// gram_inv.sv   LDL factorization of one carrier's Gram matrix
// =====================================================================

module gram_inv (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         gram_valid,
  input  logic [1:0]   gram_pass,
  input  logic [7:0]   gram_window,
  input  logic [14:0]  gram_pivot_min,
  input  logic [351:0] gram_data,
  output logic         inv_valid,
  output logic [1:0]   inv_pass,
  output logic [7:0]   inv_window,
  output logic [304:0] inv_data
);

  localparam int GRAM_BITS = 22;
  localparam int W_BITS    = 17;
  localparam int L_BITS    = 18;
  localparam int OP_BITS   = 18;
  localparam int ACC_BITS  = 38;
  localparam int D_BITS    = 25;

  localparam logic [6:0] STEP_DONE = 7'd81;

  // Micro-operation kinds
  localparam logic [1:0] KIND_DOT   = 2'd0;
  localparam logic [1:0] KIND_CROSS = 2'd1;
  localparam logic [1:0] KIND_L_RE  = 2'd2;
  localparam logic [1:0] KIND_L_IM  = 2'd3;

  // Write-back targets
  localparam logic [2:0] DEST_NONE  = 3'd0;
  localparam logic [2:0] DEST_PIVOT = 3'd1;
  localparam logic [2:0] DEST_W_RE  = 3'd2;
  localparam logic [2:0] DEST_W_IM  = 3'd3;
  localparam logic [2:0] DEST_L_RE  = 3'd4;
  localparam logic [2:0] DEST_L_IM  = 3'd5;

  // ===================================================================
  // Holding register
  // ===================================================================

  logic        hold_full;
  logic        busy;
  logic        start;
  logic        accept;
  logic [20:15] diag_or;
  logic [2:0]  gram_shift;

  logic [GRAM_BITS-1:0] hold_gram [16];
  logic [2:0]           hold_shift;
  logic [1:0]           hold_pass;
  logic [7:0]           hold_window;
  logic [14:0]          hold_pivot;

  assign start  = hold_full & !busy;
  assign accept = gram_valid & (!hold_full | start);

  // Normalization shift from the largest diagonal entry
  always_comb begin
    diag_or = gram_data[20:15] | gram_data[42:37] | gram_data[64:59] | gram_data[86:81];
    if (diag_or[20]) begin
      gram_shift = 3'd6;
    end else if (diag_or[19]) begin
      gram_shift = 3'd5;
    end else if (diag_or[18]) begin
      gram_shift = 3'd4;
    end else if (diag_or[17]) begin
      gram_shift = 3'd3;
    end else if (diag_or[16]) begin
      gram_shift = 3'd2;
    end else if (diag_or[15]) begin
      gram_shift = 3'd1;
    end else begin
      gram_shift = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_full <= 1'b0;
    end else if (accept) begin
      hold_full <= 1'b1;
    end else if (start) begin
      hold_full <= 1'b0;
    end
  end

  // ===================================================================
  // Clock gate
  // ===================================================================

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gram_valid | hold_full | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      for (int slot = 0; slot < 16; slot++) begin
        hold_gram[slot] <= gram_data[GRAM_BITS * slot +: GRAM_BITS];
      end
      hold_shift  <= gram_shift;
      hold_pass   <= gram_pass;
      hold_window <= gram_window;
      hold_pivot  <= gram_pivot_min;
    end
  end

  // ===================================================================
  // Sequencer
  // ===================================================================

  logic [6:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      step      <= '0;
      inv_valid <= 1'b0;
    end else begin
      inv_valid <= busy & (step == STEP_DONE - 7'd1);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= (step != STEP_DONE);
        step <= step + 7'd1;
      end
    end
  end

  // Fields: valid, kind, W entry, L entry, column, first, last, target, target entry
  logic [18:0] micro;

  // Lower entries are numbered 10, 20, 30, 21, 31, 32 as in the broadcast.
  // The table is decoded one step ahead of issue, so an entry at step t
  // reads its operands at step t + 1. The schedule assumes seven cycles
  // from issue to a readable result and ten from a pivot's write-back to
  // its reciprocal.
  always_comb begin
    case (step)
      // Column 0
      7'd8:    micro = op_l_factor(KIND_L_RE, 3'd0, 2'd0);
      7'd9:    micro = op_l_factor(KIND_L_IM, 3'd0, 2'd0);
      7'd10:   micro = op_l_factor(KIND_L_RE, 3'd1, 2'd0);
      7'd11:   micro = op_l_factor(KIND_L_IM, 3'd1, 2'd0);
      7'd12:   micro = op_l_factor(KIND_L_RE, 3'd2, 2'd0);
      7'd13:   micro = op_l_factor(KIND_L_IM, 3'd2, 2'd0);
      // Column 1
      7'd16:   micro = op_sum(KIND_DOT,   3'd0, 3'd0, 2'd1, 1'b1, DEST_PIVOT, 3'd0);
      7'd17:   micro = op_sum(KIND_DOT,   3'd1, 3'd0, 2'd1, 1'b1, DEST_W_RE,  3'd3);
      7'd18:   micro = op_sum(KIND_CROSS, 3'd1, 3'd0, 2'd1, 1'b1, DEST_W_IM,  3'd3);
      7'd19:   micro = op_sum(KIND_DOT,   3'd2, 3'd0, 2'd1, 1'b1, DEST_W_RE,  3'd4);
      7'd20:   micro = op_sum(KIND_CROSS, 3'd2, 3'd0, 2'd1, 1'b1, DEST_W_IM,  3'd4);
      7'd32:   micro = op_l_factor(KIND_L_RE, 3'd3, 2'd1);
      7'd33:   micro = op_l_factor(KIND_L_IM, 3'd3, 2'd1);
      7'd34:   micro = op_l_factor(KIND_L_RE, 3'd4, 2'd1);
      7'd35:   micro = op_l_factor(KIND_L_IM, 3'd4, 2'd1);
      // Column 2
      7'd39:   micro = op_sum(KIND_DOT,   3'd1, 3'd1, 2'd2, 1'b1, DEST_NONE,  3'd0);
      7'd40:   micro = op_sum(KIND_DOT,   3'd3, 3'd3, 2'd2, 1'b0, DEST_PIVOT, 3'd0);
      7'd41:   micro = op_sum(KIND_DOT,   3'd2, 3'd1, 2'd2, 1'b1, DEST_NONE,  3'd0);
      7'd42:   micro = op_sum(KIND_DOT,   3'd4, 3'd3, 2'd2, 1'b0, DEST_W_RE,  3'd5);
      7'd43:   micro = op_sum(KIND_CROSS, 3'd2, 3'd1, 2'd2, 1'b1, DEST_NONE,  3'd0);
      7'd44:   micro = op_sum(KIND_CROSS, 3'd4, 3'd3, 2'd2, 1'b0, DEST_W_IM,  3'd5);
      7'd56:   micro = op_l_factor(KIND_L_RE, 3'd5, 2'd2);
      7'd57:   micro = op_l_factor(KIND_L_IM, 3'd5, 2'd2);
      // Column 3
      7'd62:   micro = op_sum(KIND_DOT,   3'd2, 3'd2, 2'd3, 1'b1, DEST_NONE,  3'd0);
      7'd63:   micro = op_sum(KIND_DOT,   3'd4, 3'd4, 2'd3, 1'b0, DEST_NONE,  3'd0);
      7'd64:   micro = op_sum(KIND_DOT,   3'd5, 3'd5, 2'd3, 1'b0, DEST_PIVOT, 3'd0);
      default: micro = '0;
    endcase
  end

  // Issue register
  logic        op_valid;
  logic [1:0]  op_kind;
  logic [2:0]  op_w;
  logic [2:0]  op_l;
  logic [1:0]  op_col;
  logic        op_first;
  logic        op_last;
  logic [2:0]  op_dest;
  logic [2:0]  op_dest_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= busy & micro[18];
    end
  end

  always_ff @(posedge gated_clk) begin
    op_kind       <= micro[17:16];
    op_w          <= micro[15:13];
    op_l          <= micro[12:10];
    op_col        <= micro[9:8];
    op_first      <= micro[7];
    op_last       <= micro[6];
    op_dest       <= micro[5:3];
    op_dest_entry <= micro[2:0];
  end

  // ===================================================================
  // Working registers
  // ===================================================================

  logic        [2:0]        shift;
  logic        [1:0]        work_pass;
  logic        [7:0]        work_window;
  logic        [14:0]       pivot_min;
  logic        [14:0]       a_diag [4];
  logic signed [W_BITS-1:0] w_re [6];
  logic signed [W_BITS-1:0] w_im [6];
  logic signed [L_BITS-1:0] l_re [6];
  logic signed [L_BITS-1:0] l_im [6];
  logic        [15:0]       recip [4];
  logic        [3:0]        expo [4];
  logic        [3:0]        pivot_ok;
  logic signed [D_BITS-1:0] pivot;

  // Normalized Gram entries, the lower triangle stored as conj(A_ab)
  logic signed [GRAM_BITS-1:0] norm_part [16];
  logic                        norm_fits;

  always_comb begin
    norm_fits = 1'b1;
    for (int slot = 0; slot < 16; slot++) begin
      norm_part[slot] = $signed(hold_gram[slot]) >>> hold_shift;
      if (norm_part[slot] > 32768 || norm_part[slot] < -32768) begin
        norm_fits = 1'b0;
      end
    end
  end

  // ===================================================================
  // Multiply-accumulate pipeline
  // ===================================================================

  // Operand selection
  logic signed [W_BITS-1:0] w_re_op;
  logic signed [W_BITS-1:0] w_im_op;
  logic signed [L_BITS-1:0] l_re_op;
  logic signed [L_BITS-1:0] l_im_op;

  always_comb begin
    w_re_op = '0;
    w_im_op = '0;
    l_re_op = '0;
    l_im_op = '0;
    for (int p = 0; p < 6; p++) begin
      if (op_w == 3'(p)) begin
        w_re_op = w_re[p];
        w_im_op = w_im[p];
      end
      if (op_l == 3'(p)) begin
        l_re_op = l_re[p];
        l_im_op = l_im[p];
      end
    end
  end

  // Operand registers. The minus sign of the cross term is applied in the
  // sum stage, and an L factor takes the first product alone.
  logic signed [W_BITS-1:0]  m0a;
  logic signed [OP_BITS-1:0] m0b;
  logic signed [W_BITS-1:0]  m1a;
  logic signed [OP_BITS-1:0] m1b;

  always_ff @(posedge gated_clk) begin
    m0a <= op_kind[0] ? w_im_op : w_re_op;
    m0b <= op_kind[1] ? OP_BITS'({1'b0, recip[op_col]}) : l_re_op;
    m1a <= op_kind[0] ? w_re_op : w_im_op;
    m1b <= l_im_op;
  end

  // Control of each stage: valid, factor, cross, first, target, entry, column
  logic [5:0]  stage_valid;
  logic [2:0]  stage_factor;
  logic [2:0]  stage_cross;
  logic [3:0]  stage_first;
  logic [2:0]  stage_dest [6];
  logic [2:0]  stage_entry [6];
  logic [1:0]  stage_col [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], op_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_factor <= {stage_factor[1:0], op_kind[1]};
    stage_cross  <= {stage_cross[1:0], op_kind == KIND_CROSS};
    stage_first  <= {stage_first[2:0], op_first};
    stage_dest[0]  <= op_last ? op_dest : DEST_NONE;
    stage_entry[0] <= op_dest_entry;
    stage_col[0]   <= op_col;
    for (int stage = 1; stage < 6; stage++) begin
      stage_dest[stage]  <= stage_dest[stage - 1];
      stage_entry[stage] <= stage_entry[stage - 1];
    end
    for (int stage = 1; stage < 5; stage++) begin
      stage_col[stage] <= stage_col[stage - 1];
    end
  end

  // Each 17 x 18 product is formed from four pieces of up to 9 x 9 bits,
  // the low halves unsigned and the high halves signed.
  logic        [17:0]         piece0_ll;
  logic signed [17:0]         piece0_lh;
  logic signed [16:0]         piece0_hl;
  logic signed [16:0]         piece0_hh;
  logic        [17:0]         piece1_ll;
  logic signed [17:0]         piece1_lh;
  logic signed [16:0]         piece1_hl;
  logic signed [16:0]         piece1_hh;
  logic signed [34:0]         product0;
  logic signed [34:0]         product1;
  logic signed [35:0]         product_sum;
  logic signed [ACC_BITS-1:0] acc;
  logic        [15:0]         round_const;

  always_ff @(posedge gated_clk) begin
    piece0_ll <= m0a[8:0] * m0b[8:0];
    piece0_lh <= $signed({1'b0, m0a[8:0]}) * $signed(m0b[17:9]);
    piece0_hl <= $signed(m0a[16:9]) * $signed({1'b0, m0b[8:0]});
    piece0_hh <= $signed(m0a[16:9]) * $signed(m0b[17:9]);
    piece1_ll <= m1a[8:0] * m1b[8:0];
    piece1_lh <= $signed({1'b0, m1a[8:0]}) * $signed(m1b[17:9]);
    piece1_hl <= $signed(m1a[16:9]) * $signed({1'b0, m1b[8:0]});
    piece1_hh <= $signed(m1a[16:9]) * $signed(m1b[17:9]);
  end

  always_ff @(posedge gated_clk) begin
    product0 <= $signed({piece0_hh, piece0_ll}) + ((35'(piece0_hl) + 35'(piece0_lh)) <<< 9);
    product1 <= $signed({piece1_hh, piece1_ll}) + ((35'(piece1_hl) + 35'(piece1_lh)) <<< 9);
  end

  always_ff @(posedge gated_clk) begin
    if (stage_factor[2]) begin
      product_sum <= 36'(product0);
    end else if (stage_cross[2]) begin
      product_sum <= 36'(product0) - 36'(product1);
    end else begin
      product_sum <= 36'(product0) + 36'(product1);
    end
    round_const <= stage_factor[2] ? (16'd1 << expo[stage_col[2]]) : 16'd8192;
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      acc <= (stage_first[3] ? ACC_BITS'($signed({1'b0, round_const})) : acc) + ACC_BITS'(product_sum);
    end
  end

  // ===================================================================
  // Column update and rounding
  // ===================================================================

  logic signed [ACC_BITS-15:0] acc_round14;
  logic signed [ACC_BITS-1:0]  acc_factor;
  logic signed [W_BITS-1:0]    w_old;
  logic signed [W_BITS-1:0]    w_new;
  logic signed [D_BITS-1:0]    result;

  assign acc_round14 = acc[ACC_BITS-1:14];
  assign acc_factor  = acc >>> ({1'b0, expo[stage_col[4]]} + 5'd1);

  always_comb begin
    w_old = '0;
    for (int p = 0; p < 6; p++) begin
      if (stage_entry[4] == 3'(p)) begin
        w_old = (stage_dest[4] == DEST_W_IM) ? w_im[p] : w_re[p];
      end
    end
  end

  assign w_new = sat_w(27'(w_old) - 27'(acc_round14));

  always_ff @(posedge gated_clk) begin
    case (stage_dest[4])
      DEST_PIVOT: result <= D_BITS'(a_diag[stage_col[4]]) - D_BITS'(acc_round14);
      DEST_W_RE:  result <= D_BITS'(w_new);
      DEST_W_IM:  result <= D_BITS'(w_new);
      default:    result <= D_BITS'(sat_l(acc_factor));
    endcase
  end

  // ===================================================================
  // Write-back
  // ===================================================================

  logic [2:0] wb_dest;
  logic [2:0] wb_entry;
  logic       norm_go;
  logic       pivot_write;

  assign wb_dest     = stage_valid[5] ? stage_dest[5] : DEST_NONE;
  assign wb_entry    = stage_entry[5];
  assign pivot_write = (wb_dest == DEST_PIVOT);

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_go <= 1'b0;
    end else begin
      norm_go <= start | pivot_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      shift       <= hold_shift;
      work_pass   <= hold_pass;
      work_window <= hold_window;
      pivot_min   <= hold_pivot;
      for (int a = 0; a < 4; a++) begin
        a_diag[a] <= norm_part[a][14:0];
      end
      for (int p = 0; p < 6; p++) begin
        w_re[p] <= W_BITS'(norm_part[4 + 2 * p]);
        w_im[p] <= W_BITS'(-norm_part[5 + 2 * p]);
      end
      pivot <= D_BITS'(norm_part[0]);
    end else begin
      if (pivot_write) begin
        pivot <= result;
      end
      for (int p = 0; p < 6; p++) begin
        if (wb_entry == 3'(p)) begin
          if (wb_dest == DEST_W_RE) begin
            w_re[p] <= W_BITS'(result);
          end
          if (wb_dest == DEST_W_IM) begin
            w_im[p] <= W_BITS'(result);
          end
          if (wb_dest == DEST_L_RE) begin
            l_re[p] <= L_BITS'(result);
          end
          if (wb_dest == DEST_L_IM) begin
            l_im[p] <= L_BITS'(result);
          end
        end
      end
    end
  end

  // ===================================================================
  // Reciprocal of the pivot
  // ===================================================================

  // floor((2^31 - 1) / dn) equals min(floor(2^31 / dn), 65535) for every
  // normalized dn, so a plain radix-4 restoring division needs no clamp.
  logic [3:0]  pivot_len;
  logic [4:0]  pivot_norm;
  logic        pivot_pass;
  logic [16:0] pivot_triple;
  logic [15:0] div_d;
  logic [17:0] div_d3;
  logic [3:0]  div_e;
  logic        div_ok;
  logic [3:0]  div_count;
  logic [1:0]  div_col;
  logic [15:0] div_rem;
  logic [13:0] div_quo;
  logic [17:0] div_shifted;
  logic [18:0] diff1;
  logic [18:0] diff2;
  logic [18:0] diff3;
  logic [1:0]  digit;
  logic [17:0] rem_next;
  logic [3:0]  pivot_done;

  always_comb begin
    pivot_len = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (pivot[bit_index]) begin
        pivot_len = 4'(bit_index + 1);
      end
    end
  end

  assign pivot_norm   = 5'd16 - 5'(pivot_len);
  assign pivot_pass   = (pivot > 0) & (pivot >= $signed({10'd0, pivot_min}));
  assign pivot_triple = 17'(pivot[14:0]) + 17'({pivot[14:0], 1'b0});

  assign div_shifted = {div_rem, 2'b11};
  assign diff3       = {1'b0, div_shifted} - {1'b0, div_d3};
  assign diff2       = {1'b0, div_shifted} - {2'b0, div_d, 1'b0};
  assign diff1       = {1'b0, div_shifted} - {3'b0, div_d};

  always_comb begin
    if (!diff3[18]) begin
      digit    = 2'd3;
      rem_next = diff3[17:0];
    end else if (!diff2[18]) begin
      digit    = 2'd2;
      rem_next = diff2[17:0];
    end else if (!diff1[18]) begin
      digit    = 2'd1;
      rem_next = diff1[17:0];
    end else begin
      digit    = 2'd0;
      rem_next = div_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      div_count  <= '0;
      div_col    <= '0;
      pivot_done <= '0;
    end else if (start) begin
      div_count  <= '0;
      div_col    <= '0;
      pivot_done <= '0;
    end else if (norm_go) begin
      div_count <= 4'd8;
    end else if (div_count != 4'd0) begin
      div_count <= div_count - 4'd1;
      if (div_count == 4'd1) begin
        div_col <= div_col + 2'd1;
        for (int j = 0; j < 4; j++) begin
          if (div_col == 2'(j)) begin
            pivot_done[j] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (norm_go) begin
      div_d   <= 16'(pivot[15:0] << pivot_norm);
      div_d3  <= 18'(18'(pivot_triple) << pivot_norm);
      div_e   <= pivot_len;
      div_ok  <= pivot_pass;
      div_rem <= 16'h7fff;
      div_quo <= '0;
    end else if (div_count != 4'd0) begin
      div_rem <= rem_next[15:0];
      div_quo <= {div_quo[11:0], digit};
      for (int j = 0; j < 4; j++) begin
        if (div_count == 4'd1 && div_col == 2'(j)) begin
          recip[j]    <= div_ok ? {div_quo, digit} : 16'd0;
          expo[j]     <= div_ok ? div_e : 4'd0;
          pivot_ok[j] <= div_ok;
        end
      end
    end
  end

  // ===================================================================
  // Result
  // ===================================================================

  // Broadcast vector V, bits 304:0. The next matrix may overwrite the
  // factors on the cycle after inv_valid.

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      inv_data[36 * p +: 18]      = l_re[p];
      inv_data[36 * p + 18 +: 18] = l_im[p];
    end
    for (int j = 0; j < 4; j++) begin
      inv_data[216 + 16 * j +: 16] = recip[j];
      inv_data[280 + 4 * j +: 4]   = expo[j];
      inv_data[301 + j]            = pivot_ok[j];
    end
    inv_data[300:296] = {2'b00, shift};
  end

  assign inv_pass   = work_pass;
  assign inv_window = work_window;

  // ===================================================================
  // Assertions
  // ===================================================================

  // A Gram matrix keeps every normalized part within 2^15 (Cauchy-Schwarz)
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> norm_fits);

  // Every reciprocal is ready before its column is scaled
  assert property (@(posedge clk) disable iff (rst !== 1'b0) op_valid & op_kind[1] |-> pivot_done[op_col]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) inv_valid |-> (pivot_done == 4'hf));

  // The remainder of a passing pivot stays below the divisor
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (div_count != 4'd0) & div_ok |-> (rem_next < 18'(div_d)));

  // A pivot that passes stays below 2^15
  assert property (@(posedge clk) disable iff (rst !== 1'b0) norm_go & pivot_pass |-> (pivot < 32768));

  // ===================================================================
  // Micro-operation words
  // ===================================================================

  function automatic logic [18:0] op_sum(input logic [1:0] kind,
                                         input logic [2:0] w_entry,
                                         input logic [2:0] l_entry,
                                         input logic [1:0] col,
                                         input logic       first,
                                         input logic [2:0] dest,
                                         input logic [2:0] dest_entry);
    return {1'b1, kind, w_entry, l_entry, col, first, dest != DEST_NONE, dest, dest_entry};
  endfunction

  function automatic logic [18:0] op_l_factor(input logic [1:0] kind,
                                              input logic [2:0] entry,
                                              input logic [1:0] col);
    return {1'b1, kind, entry, 3'd0, col, 1'b1, 1'b1,
            (kind == KIND_L_RE) ? DEST_L_RE : DEST_L_IM, entry};
  endfunction

  function automatic logic signed [W_BITS-1:0] sat_w(input logic signed [26:0] value);
    if (value > 27'sd65535) begin
      return 17'sd65535;
    end else if (value < -27'sd65536) begin
      return -17'sd65536;
    end
    return W_BITS'(value);
  endfunction

  function automatic logic signed [L_BITS-1:0] sat_l(input logic signed [ACC_BITS-1:0] value);
    if (value > 38'sd131071) begin
      return 18'sd131071;
    end else if (value < -38'sd131072) begin
      return -18'sd131072;
    end
    return L_BITS'(value);
  endfunction

endmodule
