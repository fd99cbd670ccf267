// =====================================================================
// dace_ref_pkg.sv   bit-exact reference of the estimator arithmetic
// =====================================================================

package dace_ref_pkg;

  import dace_pkg::*;

  localparam int PAIRS       = 12 * 136 + 6;
  localparam int SUBCARRIERS = 24 * 136 + 12;
  localparam int GOLD_NC     = 1600;
  localparam int MAX_TAPS    = 10;

  // Scale shift of the pivot step, 4 + e in the reference model
  localparam int SOLVE_V_SHIFT = 4;

  typedef struct packed {
    logic [15:0]                 n_id;
    logic [4:0]                  n_s;
    logic                        n_scid;
    logic                        pos3;
    logic [MAX_TAPS-1:0][11:0]   coef;
    logic [3:0]                  weight;
    logic [7:0]                  amp;
    logic [14:0]                 pivot;
  } cfg_t;

  // =================================================================
  // Number operators
  // =================================================================

  function automatic longint rnd(longint x, int s);
    if (s <= 0) return x;
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint asr(longint x, int s);
    return x >>> s;
  endfunction

  function automatic longint sat(longint x, int b);
    longint top    = (longint'(1) <<< (b - 1)) - 1;
    longint bottom = -(longint'(1) <<< (b - 1));
    if (x > top)    return top;
    if (x < bottom) return bottom;
    return x;
  endfunction

  function automatic int bitlen(longint x);
    int n = 0;
    while (x > 0) begin
      n++;
      x = x >>> 1;
    end
    return n;
  endfunction

  function automatic int clamp(int x, int low, int high);
    if (x < low)  return low;
    if (x > high) return high;
    return x;
  endfunction

  function automatic longint re16(logic [31:0] v);
    return longint'($signed(v[15:0]));
  endfunction

  function automatic longint im16(logic [31:0] v);
    return longint'($signed(v[31:16]));
  endfunction

  function automatic logic [31:0] pack16(longint re, longint im);
    logic [15:0] i16 = re[15:0];
    logic [15:0] q16 = im[15:0];
    return {q16, i16};
  endfunction

  // Soft symbol of one lane and layer
  function automatic longint soft_re(logic [95:0] v, int lane, int layer);
    logic [5:0] f = v[48 * lane + 12 * layer +: 6];
    return longint'($signed(f));
  endfunction

  function automatic longint soft_im(logic [95:0] v, int lane, int layer);
    logic [5:0] f = v[48 * lane + 12 * layer + 6 +: 6];
    return longint'($signed(f));
  endfunction

  // =================================================================
  // Configuration
  // =================================================================

  function automatic cfg_t cfg_default();
    cfg_t c;
    c = '0;
    for (int t = 0; t < MAX_TAPS; t++)
      c.coef[t] = (t < FIR_TAPS) ? FIR_COEF_DEFAULT : 12'd0;
    c.weight = COMB_DEFAULT;
    c.amp    = SOFT_AMP_DEFAULT;
    c.pivot  = PIVOT_MIN_DEFAULT;
    return c;
  endfunction

  function automatic int dmrs_symbol(cfg_t c);
    return c.pos3 ? 3 : 2;
  endfunction

  function automatic logic [30:0] gold_init(cfg_t c);
    longint unsigned v;
    v = (longint'(1) << 17) * (14 * longint'(c.n_s) + dmrs_symbol(c) + 1)
        * (2 * longint'(c.n_id) + 1) + 2 * longint'(c.n_id) + longint'(c.n_scid);
    return v[30:0];
  endfunction

  // Gold sequence c(0) to c(2 PAIRS - 1)
  function automatic logic [2*PAIRS-1:0] gold(logic [30:0] c_init);
    localparam int N = GOLD_NC + 2 * PAIRS;
    bit x1 [N];
    bit x2 [N];
    logic [2*PAIRS-1:0] c;
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = c_init[n];
    end
    for (int n = 0; n + 31 < N; n++) begin
      x1[n+31] = x1[n+3] ^ x1[n];
      x2[n+31] = x2[n+3] ^ x2[n+2] ^ x2[n+1] ^ x2[n];
    end
    for (int i = 0; i < 2 * PAIRS; i++)
      c[i] = x1[i+GOLD_NC] ^ x2[i+GOLD_NC];
    return c;
  endfunction

  // Sample index of DMRS pair m within the pass
  function automatic int pair_sample(int m, int l0);
    int w = m / 12;
    int j = m % 12;
    if (w < 136) return WINDOW_SAMPLES * w + 12 * l0 + j;
    return HALF_START + 6 * l0 + j;
  endfunction

  function automatic int window_start(int w);
    return (w < 136) ? WINDOW_SAMPLES * w : HALF_START;
  endfunction

  function automatic int window_length(int w);
    return (w < 136) ? WINDOW_SAMPLES : WINDOW_SAMPLES / 2;
  endfunction

  // =================================================================
  // One pass of one carrier
  // =================================================================

  class dace_ref_pass;

    int          pass_num;
    cfg_t        cfg;
    int unsigned pivot;
    bit          bcast;

    bit [63:0]   grid [4][PASS_SAMPLES];
    bit [95:0]   soft_samples [PASS_SAMPLES];

    logic [2*PAIRS-1:0] gold_c;
    int          l0;

    // LS cache per partition, port and position
    bit          ls_done [4][LS_POSITIONS];
    longint      ls_re   [4][4][LS_POSITIONS];
    longint      ls_im   [4][4][LS_POSITIONS];

    // Window results
    int          cur_window;
    bit [31:0]   est [4][4][24];
    bit          ok  [4];
    longint      gram_re [4][4];
    longint      gram_im [4][4];
    longint      l_re [4][4];
    longint      l_im [4][4];
    longint      recip [4];
    int          expo [4];
    longint      pivot_d [4];
    int          shift;

    function new();
      cur_window = -1;
    endfunction

    // Latch the configuration of the grid sop
    function void start(cfg_t c, int num, bit has_bcast, int unsigned pivot_min);
      cfg      = c;
      pass_num = num;
      bcast    = has_bcast && (num != 0);
      pivot    = pivot_min;
      l0       = dmrs_symbol(c);
      gold_c   = gold(gold_init(c));
      cur_window = -1;
      foreach (ls_done[a, q]) ls_done[a][q] = 0;
    endfunction

    // -------------------------------------------------------------
    // Descrambling and despreading
    // -------------------------------------------------------------

    function void make_ls(int a, int q);
      longint zr [2][2];
      longint zi [2][2];
      for (int h = 0; h < 2; h++) begin
        int     m  = 2 * q + h;
        int     n  = pair_sample(m, l0);
        longint sa = gold_c[2*m]   ? -1 : 1;
        longint sb = gold_c[2*m+1] ? -1 : 1;
        for (int g = 0; g < 2; g++) begin
          longint yr = re16(grid[a][n][32*g +: 32]);
          longint yi = im16(grid[a][n][32*g +: 32]);
          zr[g][h] = sa * yr + sb * yi;
          zi[g][h] = sa * yi - sb * yr;
        end
      end
      for (int g = 0; g < 2; g++) begin
        ls_re[a][2*g][q]   = sat(rnd(zr[g][0] + zr[g][1], 2), 16);
        ls_im[a][2*g][q]   = sat(rnd(zi[g][0] + zi[g][1], 2), 16);
        ls_re[a][2*g+1][q] = sat(rnd(zr[g][0] - zr[g][1], 2), 16);
        ls_im[a][2*g+1][q] = sat(rnd(zi[g][0] - zi[g][1], 2), 16);
      end
      ls_done[a][q] = 1;
    endfunction

    // -------------------------------------------------------------
    // FIR with edge clamping
    // -------------------------------------------------------------

    function void fir(int a, int port, int q, output longint fr, output longint fi);
      longint sr = 0;
      longint si = 0;
      int     o  = FIR_TAPS / 2;
      for (int t = 0; t < FIR_TAPS; t++) begin
        int     qq = clamp(q + t - o, 0, LS_POSITIONS - 1);
        longint h  = longint'($signed(cfg.coef[t]));
        if (!ls_done[a][qq]) make_ls(a, qq);
        sr += h * ls_re[a][port][qq];
        si += h * ls_im[a][port][qq];
      end
      fr = sat(rnd(sr, 11), 16);
      fi = sat(rnd(si, 11), 16);
    endfunction

    // -------------------------------------------------------------
    // Interpolation
    // -------------------------------------------------------------

    // An even tap count centres F[q] half a position early, so the phase moves by two
    function void interp(int a, int port, int k, output longint ir, output longint ii);
      int     shifted = k + ((FIR_TAPS % 2 == 0) ? 2 : 0);
      int     q       = shifted / 4;
      int     phase   = shifted % 4;
      int     last    = LS_POSITIONS - 1;
      int     w_far   = (phase == 0 || phase == 3) ? 3 : 1;
      int     w_near  = 8 - w_far;
      longint nr, ni, fr, fi;
      fir(a, port, clamp(q, 0, last), nr, ni);
      if (phase < 2) fir(a, port, clamp(q - 1, 0, last), fr, fi);
      else           fir(a, port, clamp(q + 1, 0, last), fr, fi);
      ir = rnd(w_near * nr + w_far * fr, 3);
      ii = rnd(w_near * ni + w_far * fi, 3);
    endfunction

    // -------------------------------------------------------------
    // Gram matrix and factored inverse
    // -------------------------------------------------------------

    function void make_gram(int w);
      int n0 = window_start(w);
      for (int x = 0; x < 4; x++)
        for (int y = 0; y < 4; y++) begin
          gram_re[x][y] = 0;
          gram_im[x][y] = 0;
        end
      for (int n = n0; n < n0 + window_length(w); n++)
        for (int g = 0; g < 2; g++)
          for (int x = 0; x < 4; x++)
            for (int y = x; y < 4; y++) begin
              longint ar = soft_re(soft_samples[n], g, x);
              longint ai = soft_im(soft_samples[n], g, x);
              longint br = soft_re(soft_samples[n], g, y);
              longint bi = soft_im(soft_samples[n], g, y);
              gram_re[x][y] += ar * br + ai * bi;
              gram_im[x][y] += ar * bi - ai * br;
            end
    endfunction

    function void factor();
      longint a_re [4][4];
      longint a_im [4][4];
      longint w_re [4][4];
      longint w_im [4][4];
      longint top = 0;

      // Normalization
      for (int x = 0; x < 4; x++)
        if (gram_re[x][x] > top) top = gram_re[x][x];
      shift = bitlen(top) - 15;
      if (shift < 0) shift = 0;
      for (int x = 0; x < 4; x++)
        for (int y = x; y < 4; y++) begin
          a_re[x][y] = asr(gram_re[x][y], shift);
          a_im[x][y] = (x == y) ? 0 : asr(gram_im[x][y], shift);
          a_re[y][x] = a_re[x][y];
          a_im[y][x] = -a_im[x][y];
        end
      for (int x = 0; x < 4; x++)
        for (int y = 0; y < 4; y++) begin
          l_re[x][y] = 0;
          l_im[x][y] = 0;
          w_re[x][y] = 0;
          w_im[x][y] = 0;
        end

      // LDL, column by column
      for (int j = 0; j < 4; j++) begin
        longint acc = 0;
        longint d;
        for (int k = 0; k < j; k++)
          acc += w_re[j][k] * l_re[j][k] + w_im[j][k] * l_im[j][k];
        d     = a_re[j][j] - rnd(acc, 14);
        pivot_d[j] = d;
        // A zero pivot is flagged even at a zero minimum
        ok[j] = (d >= longint'(pivot)) && (d > 0);
        if (ok[j]) begin
          expo[j]  = bitlen(d);
          recip[j] = (longint'(1) <<< 31) / (d <<< (16 - expo[j]));
          if (recip[j] > 65535) recip[j] = 65535;
        end else begin
          expo[j]  = 0;
          recip[j] = 0;
        end
        for (int i = j + 1; i < 4; i++) begin
          longint sr = 0;
          longint si = 0;
          for (int k = 0; k < j; k++) begin
            sr += w_re[i][k] * l_re[j][k] + w_im[i][k] * l_im[j][k];
            si += w_im[i][k] * l_re[j][k] - w_re[i][k] * l_im[j][k];
          end
          w_re[i][j] = sat(a_re[i][j] - rnd(sr, 14), 17);
          w_im[i][j] = sat(a_im[i][j] - rnd(si, 14), 17);
          if (ok[j]) begin
            l_re[i][j] = sat(rnd(w_re[i][j] * recip[j], expo[j] + 1), 18);
            l_im[i][j] = sat(rnd(w_im[i][j] * recip[j], expo[j] + 1), 18);
          end
        end
      end
    endfunction

    // -------------------------------------------------------------
    // Correlation and joint solve of one partition
    // -------------------------------------------------------------

    function void joint_solve(int a, int w, output longint d_re[4], output longint d_im[4]);
      longint c_re [4];
      longint c_im [4];
      longint u_re [4];
      longint u_im [4];
      longint v_re [4];
      longint v_im [4];
      longint h_re [4];
      longint h_im [4];
      int     n0 = window_start(w);

      for (int l = 0; l < 4; l++) begin
        c_re[l] = 0;
        c_im[l] = 0;
      end
      for (int n = n0; n < n0 + window_length(w); n++)
        for (int g = 0; g < 2; g++) begin
          longint yr = re16(grid[a][n][32*g +: 32]);
          longint yi = im16(grid[a][n][32*g +: 32]);
          for (int l = 0; l < 4; l++) begin
            longint xr = soft_re(soft_samples[n], g, l);
            longint xi = soft_im(soft_samples[n], g, l);
            c_re[l] += rnd(yr * xr + yi * xi, 3);
            c_im[l] += rnd(yi * xr - yr * xi, 3);
          end
        end
      for (int l = 0; l < 4; l++) begin
        c_re[l] = rnd(c_re[l], 8);
        c_im[l] = rnd(c_im[l], 8);
      end

      // Forward
      for (int i = 0; i < 4; i++) begin
        longint sr = 0;
        longint si = 0;
        for (int k = 0; k < i; k++) begin
          sr += l_re[i][k] * u_re[k] - l_im[i][k] * u_im[k];
          si += l_re[i][k] * u_im[k] + l_im[i][k] * u_re[k];
        end
        if (i == 0) begin
          u_re[i] = c_re[i];
          u_im[i] = c_im[i];
        end else begin
          u_re[i] = sat(c_re[i] - rnd(sr, 14), 24);
          u_im[i] = sat(c_im[i] - rnd(si, 14), 24);
        end
      end

      // Scale
      for (int i = 0; i < 4; i++) begin
        v_re[i] = ok[i] ? sat(rnd(u_re[i] * recip[i], SOLVE_V_SHIFT + expo[i]), 24) : 0;
        v_im[i] = ok[i] ? sat(rnd(u_im[i] * recip[i], SOLVE_V_SHIFT + expo[i]), 24) : 0;
      end

      // Back
      for (int i = 3; i >= 0; i--) begin
        longint sr = 0;
        longint si = 0;
        for (int k = i + 1; k < 4; k++) begin
          sr += l_re[k][i] * h_re[k] + l_im[k][i] * h_im[k];
          si += l_re[k][i] * h_im[k] - l_im[k][i] * h_re[k];
        end
        if (i == 3) begin
          h_re[i] = v_re[i];
          h_im[i] = v_im[i];
        end else begin
          h_re[i] = sat(v_re[i] - rnd(sr, 14), 24);
          h_im[i] = sat(v_im[i] - rnd(si, 14), 24);
        end
      end

      // Data estimate
      for (int i = 0; i < 4; i++) begin
        d_re[i] = sat(rnd(h_re[i] * longint'(cfg.amp), shift), 16);
        d_im[i] = sat(rnd(h_im[i] * longint'(cfg.amp), shift), 16);
      end
    endfunction

    // -------------------------------------------------------------
    // Estimates of one window on all four partitions
    // -------------------------------------------------------------

    function void window(int w);
      int     count  = (w < 136) ? 24 : 12;
      longint weight = (cfg.weight > 8) ? 8 : longint'(cfg.weight);
      if (w == cur_window) return;
      cur_window = w;
      for (int l = 0; l < 4; l++) ok[l] = 0;
      if (bcast) begin
        make_gram(w);
        factor();
      end
      for (int a = 0; a < 4; a++) begin
        longint d_re [4];
        longint d_im [4];
        if (bcast) joint_solve(a, w, d_re, d_im);
        for (int l = 0; l < 4; l++)
          for (int u = 0; u < count; u++) begin
            longint ir, ii, er, ei;
            interp(a, l, 24 * w + u, ir, ii);
            if (bcast && ok[l]) begin
              er = sat(rnd((8 - weight) * ir + weight * d_re[l], 3), 16);
              ei = sat(rnd((8 - weight) * ii + weight * d_im[l], 3), 16);
            end else begin
              er = ir;
              ei = ii;
            end
            est[a][l][u] = pack16(er, ei);
          end
      end
    endfunction

    function bit dmrs_only(int layer);
      return !(bcast && ok[layer]);
    endfunction

  endclass

endpackage
