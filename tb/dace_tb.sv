// =====================================================================
// dace_tb.sv   self-checking top-level testbench
// =====================================================================

`timescale 1ns/1ps

module dace_tb;

  import dace_pkg::*;
  import dace_ref_pkg::*;

  localparam int     LATENCY        = 352;
  localparam int     HISTORY        = 1024;
  localparam int     WINDOW_LAST    = WINDOWS - 1;
  localparam longint NEVER          = 64'h3fff_ffff_ffff_ffff;
  localparam int     APB_WAIT       = 64;
  localparam int     MAX_REPORTS    = 40;
  localparam int     MAX_ERRORS     = 2000;
  localparam longint WATCHDOG       = 120_000;

  // Core reset timing, in clk edges
  localparam int     RESET_DELAY    = 2;
  localparam int     SWEEP_STEPS    = 56;
  localparam int     SWEEP_LAUNCH   = 44;

  // Accesses raised up to 32 clk cycles after the end of a core reset may be
  // refused, so every access that must succeed waits six pclk cycles
  localparam int     APB_OPEN_AFTER = 32;
  localparam int     APB_SETTLE     = 36;

  // =================================================================
  // Pass record of the bench
  // =================================================================

  class bench_pass extends dace_ref_pass;
    bit          soft_accepted;
    longint      soft_start;
    int          soft_epoch;
    int unsigned soft_pivot;

    function new();
      super.new();
      soft_accepted = 0;
      soft_start    = 0;
      soft_epoch    = -1;
      soft_pivot    = 0;
    endfunction
  endclass

  class segment;
    longint    start;
    int        length;
    int        pass_num;
    bit        sop;
    bit        valid;
    bit        accept;
    bit        sop_noise;
    bench_pass obj;
  endclass

  class out_rec;
    longint    start;
    longint    cut;
    int        pass_num;
    bench_pass obj;
  endclass

  // =================================================================
  // Ports
  // =================================================================

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

  logic [1:0]   grid_in_valid;
  logic [1:0]   grid_in_sop;
  logic [3:0]   grid_in_pass;
  logic [511:0] grid_in_data;
  logic [1:0]   soft_in_valid;
  logic [1:0]   soft_in_sop;
  logic [3:0]   soft_in_pass;
  logic [191:0] soft_in_data;

  logic [7:0]   grid_out_valid;
  logic [7:0]   grid_out_sop;
  logic [15:0]  grid_out_pass;
  logic [511:0] grid_out_data;
  logic [7:0]   est_out_valid;
  logic [7:0]   est_out_sow;
  logic [63:0]  est_out_window;
  logic [7:0]   est_out_dmrs_only;
  logic [511:0] est_out_data;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic [dace_pkg::SCAN_PORTS-1:0] scan_in = '0;
  logic [dace_pkg::SCAN_PORTS-1:0] scan_out;

  dace_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .grid_in_valid     (grid_in_valid),
    .grid_in_sop       (grid_in_sop),
    .grid_in_pass      (grid_in_pass),
    .grid_in_data      (grid_in_data),
    .soft_in_valid     (soft_in_valid),
    .soft_in_sop       (soft_in_sop),
    .soft_in_pass      (soft_in_pass),
    .soft_in_data      (soft_in_data),
    .grid_out_valid    (grid_out_valid),
    .grid_out_sop      (grid_out_sop),
    .grid_out_pass     (grid_out_pass),
    .grid_out_data     (grid_out_data),
    .est_out_valid     (est_out_valid),
    .est_out_sow       (est_out_sow),
    .est_out_window    (est_out_window),
    .est_out_dmrs_only (est_out_dmrs_only),
    .est_out_data      (est_out_data),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // =================================================================
  // Clocks
  // =================================================================

  real    period_ns = 1.111;
  real    clk_high_ns;
  real    clk_low_ns;
  real    clk_period_ns;
  real    pclk_half_ns = 3.333;
  longint cyc  = 0;
  longint pcyc = 0;
  bit     clocks_on = 0;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps     = int'(period_ns * 1000.0);
    clk_high_ns   = (period_ps / 2) / 1000.0;
    clk_low_ns    = (period_ps - period_ps / 2) / 1000.0;
    clk_period_ns = period_ps / 1000.0;
    clocks_on     = 1;
    forever begin
      #(clk_low_ns)  clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Odd phase offset keeps the edges of the two clocks apart
  initial begin
    #0.777;
    forever begin
      pclk = 1'b1;
      #(pclk_half_ns) pclk = 1'b0;
      #(pclk_half_ns);
    end
  end

  always @(posedge pclk) pcyc++;

  // =================================================================
  // Bench state
  // =================================================================

  string       test_name = "workload";
  int unsigned seed;
  int          errors  = 0;
  int          reports = 0;
  bit          finished = 0;

  // Stimulus generators
  int unsigned grid_state [8];
  int unsigned soft_state [2];
  int unsigned noise_state = 32'h1234_5678;

  // Stream plans and accepted passes
  segment      grid_plan [2][$];
  segment      soft_plan [2][$];
  out_rec      out_queue [2][$];
  out_rec      out_all   [2][$];
  longint      grid_busy [2];
  longint      soft_busy [2];

  // Reset bookkeeping, in core clock edges
  bit          in_reset         = 1;
  longint      reset_first      = NEVER;
  longint      reset_end        = NEVER;
  realtime     reset_end_at     = 0.0;
  longint      data_check_from  = NEVER;
  longint      check_from       = 6;
  int          reset_epoch      = 0;

  // Edge count and time of the end of reset
  always @(posedge clk) begin
    cyc++;
    if (cyc == reset_end) reset_end_at = $realtime;
  end

  // Configuration and status as the bench expects them
  cfg_t        cfg_model;
  int          late_expected    = 0;
  int          dropped_expected = 0;

  // Grid input history by sample edge
  logic [511:0] grid_history [HISTORY];

  // Figures
  longint      latency_min = NEVER;
  longint      latency_max = -1;
  longint      last_valid_seen = -1;
  bit          figures_latency = 0;

  // Expected beats read from the vector set
  bit          use_vectors = 0;
  logic [64:0] vector_beats [longint];
  int          vector_pass_index [2][$];
  int          vector_checked = 0;
  int          vector_disagree = 0;

  // =================================================================
  // Reporting
  // =================================================================

  function automatic void fail(string what);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("MISMATCH %s", what);
    end
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic string where(int p, longint e);
    return $sformatf("test=%s cycle=%0d part=%0d", test_name, e, p);
  endfunction

  // =================================================================
  // Stimulus
  // =================================================================

  function automatic int unsigned draw(inout int unsigned s);
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    return s;
  endfunction

  function automatic int unsigned nonzero(int unsigned s);
    return (s == 0) ? 32'd1 : s;
  endfunction

  function automatic void seed_generators(int unsigned base);
    for (int p = 0; p < 8; p++)
      grid_state[p] = nonzero(base ^ ((p + 1) * 32'h9E37_79B9));
    for (int c = 0; c < 2; c++)
      soft_state[c] = nonzero(base ^ ((c + 1) * 32'h85EB_CA6B));
  endfunction

  function automatic bench_pass new_pass(int c, bit with_soft);
    bench_pass b = new();
    for (int a = 0; a < 4; a++)
      for (int n = 0; n < PASS_SAMPLES; n++) begin
        logic [31:0] lane0 = draw(grid_state[4*c+a]);
        logic [31:0] lane1 = draw(grid_state[4*c+a]);
        b.grid[a][n] = {lane1, lane0};
      end
    if (with_soft)
      for (int n = 0; n < PASS_SAMPLES; n++) begin
        logic [31:0] w0 = draw(soft_state[c]);
        logic [31:0] w1 = draw(soft_state[c]);
        logic [31:0] w2 = draw(soft_state[c]);
        b.soft_samples[n] = {w2, w1, w0};
      end
    return b;
  endfunction

  // Flat channel h on every DMRS RE, so every LS estimate of ports 0 and 2 is h
  function automatic void make_flat(bench_pass b, cfg_t c, int h_re, int h_im);
    logic [2*PAIRS-1:0] ref_bits = gold(gold_init(c));
    int l0 = dmrs_symbol(c);
    for (int m = 0; m < PAIRS; m++) begin
      int n  = pair_sample(m, l0);
      int sa = ref_bits[2*m]   ? -1 : 1;
      int sb = ref_bits[2*m+1] ? -1 : 1;
      logic [15:0] yr = 16'(h_re * sa - h_im * sb);
      logic [15:0] yi = 16'(h_re * sb + h_im * sa);
      for (int a = 0; a < 4; a++)
        b.grid[a][n] = {yi, yr, yi, yr};
    end
  endfunction

  // Full-scale rank-1 window: every RE at -32768(1 + j), every soft symbol at -32(1 + j)
  function automatic void make_rank1(bench_pass b, int w);
    for (int n = window_start(w); n < window_start(w) + window_length(w); n++) begin
      for (int a = 0; a < 4; a++)
        b.grid[a][n] = {2{32'h8000_8000}};
      b.soft_samples[n] = {8{12'h820}};
    end
  endfunction

  function automatic void clear_layers_2_3(bench_pass b);
    for (int n = 0; n < PASS_SAMPLES; n++)
      for (int g = 0; g < 2; g++)
        b.soft_samples[n][48*g + 24 +: 24] = '0;
  endfunction

  // =================================================================
  // Crafted soft windows
  // =================================================================

  int unsigned craft_state = 32'h2468_ACE1;

  function automatic int craft(int amplitude);
    if (amplitude <= 0) return 0;
    return int'(draw(craft_state) % 32'(2 * amplitude + 1)) - amplitude;
  endfunction

  function automatic int slot_count(int w);
    return 2 * window_length(w);
  endfunction

  // Slot t of a window is sample t / 2, lane t % 2
  function automatic void put_symbol(bench_pass b, int w, int slot, int layer, int re, int im);
    int n = window_start(w) + slot / 2;
    int g = slot % 2;
    b.soft_samples[n][48*g + 12*layer +: 12] = {6'(clamp(im, -32, 31)), 6'(clamp(re, -32, 31))};
  endfunction

  function automatic void clear_window(bench_pass b, int w);
    for (int n = window_start(w); n < window_start(w) + window_length(w); n++)
      b.soft_samples[n] = '0;
  endfunction

  function automatic void clear_layer(bench_pass b, int w, int layer);
    for (int n = window_start(w); n < window_start(w) + window_length(w); n++)
      for (int g = 0; g < 2; g++)
        b.soft_samples[n][48*g + 12*layer +: 12] = '0;
  endfunction

  // Exact energy of one layer in its own slots, largest squares first
  function automatic bit put_energy(bench_pass b, int w, int layer, int first, int count,
                                    longint energy);
    int slot = first;
    int part [2];
    int k = 0;
    while (energy > 0) begin
      int m = 32;
      while (m * m > energy) m--;
      if (slot >= first + count) return 0;
      part[k] = (m == 32 || draw(craft_state) % 2 == 0) ? -m : m;
      energy -= m * m;
      k++;
      if (k == 2 || energy == 0) begin
        put_symbol(b, w, slot, layer, part[0], (k == 2) ? part[1] : 0);
        slot++;
        k = 0;
      end
    end
    return 1;
  endfunction

  // Layers 1 to 3 as complex multiples of layer 0 plus a small difference
  function automatic void put_correlated(bench_pass b, int w, int count, int variant,
                                         int amplitude, int spread);
    int mult_re [5][4] = '{'{1,  1, -1,  0}, '{1, -2,  3,  0}, '{1, 9, -9, 0},
                           '{1,  1, -1, -2}, '{1, -1,  0,  0}};
    int mult_im [5][4] = '{'{0,  0,  0,  1}, '{0,  0,  0, -2}, '{0, 0,  0, 9},
                           '{0,  1,  1, -1}, '{0,  0,  1, -1}};
    for (int slot = 0; slot < count; slot++) begin
      int x_re = craft(amplitude);
      int x_im = craft(amplitude);
      for (int l = 0; l < 4; l++) begin
        int re = mult_re[variant][l] * x_re - mult_im[variant][l] * x_im;
        int im = mult_re[variant][l] * x_im + mult_im[variant][l] * x_re;
        if (l > 0) begin
          re += craft(spread);
          im += craft(spread);
        end
        put_symbol(b, w, slot, l, re, im);
      end
    end
  endfunction

  function automatic bit pivots_are(bench_pass b, int w, longint target [4]);
    b.make_gram(w);
    b.factor();
    if (b.shift != 0) return 0;
    for (int l = 0; l < 4; l++)
      if (b.pivot_d[l] != target[l]) return 0;
    return 1;
  endfunction

  // Uncorrelated layers, so every pivot equals its own Gram diagonal
  function automatic void shape_disjoint(bench_pass b, int w, longint target [4]);
    int share = slot_count(w) / 4;
    clear_window(b, w);
    for (int l = 0; l < 4; l++)
      if (!put_energy(b, w, l, share * l, share, target[l]))
        fail($sformatf("test=%s bench plan: pivot %0d of window %0d does not fit", test_name, target[l], w));
    if (!pivots_are(b, w, target))
      fail($sformatf("test=%s bench plan: window %0d misses its pivots", test_name, w));
  endfunction

  // Correlated layers, then each pivot in turn raised to its target with
  // energy in slots that no other layer uses, which moves no other entry of
  // the Gram matrix. Smaller starts are tried until the pivots fit.
  function automatic void shape_pivots(bench_pass b, int w, int variant, longint target [4]);
    int amplitudes [4] = '{15, 9, 3, 10};
    int total   = slot_count(w);
    int reserve = total / 8;
    int base    = total - 4 * reserve;
    for (int attempt = 0; attempt < 12; attempt++) begin
      int active    = (base >> attempt) < 4 ? 4 : base >> attempt;
      int amplitude = amplitudes[variant] >> (attempt > 5 ? attempt - 5 : 0);
      bit fits      = 1;
      clear_window(b, w);
      put_correlated(b, w, active, variant, amplitude < 1 ? 1 : amplitude, attempt >= 9 ? 0 : 1);
      for (int l = 0; l < 4 && fits; l++) begin
        b.make_gram(w);
        b.factor();
        if (b.shift != 0 || b.pivot_d[l] > target[l]) fits = 0;
        else fits = put_energy(b, w, l, base + reserve * l, reserve, target[l] - b.pivot_d[l]);
      end
      if (fits && pivots_are(b, w, target)) return;
    end
    shape_disjoint(b, w, target);
  endfunction

  // Grid REs proportional to the soft symbol of their slot, so the data
  // estimate of every uncorrelated layer is near its gain and stays clear of
  // both rounding to zero and saturation, whatever the pivot
  function automatic void match_grid(bench_pass b, int w);
    int peak [4] = '{0, 0, 0, 0};
    for (int slot = 0; slot < slot_count(w); slot++)
      for (int l = 0; l < 4; l++) begin
        int n = window_start(w) + slot / 2;
        int g = slot % 2;
        int m = soft_re(b.soft_samples[n], g, l) < 0 ? -soft_re(b.soft_samples[n], g, l) : soft_re(b.soft_samples[n], g, l);
        int q = soft_im(b.soft_samples[n], g, l) < 0 ? -soft_im(b.soft_samples[n], g, l) : soft_im(b.soft_samples[n], g, l);
        if (m > peak[l]) peak[l] = m;
        if (q > peak[l]) peak[l] = q;
      end
    for (int slot = 0; slot < slot_count(w); slot++) begin
      int n = window_start(w) + slot / 2;
      int g = slot % 2;
      for (int l = 0; l < 4; l++)
        if (b.soft_samples[n][48*g + 12*l +: 12] != '0)
          for (int a = 0; a < 4; a++) begin
            int gain = 1200 - 250 * a;
            if (gain * peak[l] > 32767) gain = 32767 / peak[l];
            b.grid[a][n][32*g +: 32] = pack16(gain * soft_re(b.soft_samples[n], g, l),
                                              gain * soft_im(b.soft_samples[n], g, l));
          end
    end
  endfunction

  // Every fourth window: pivots at the minimum and one or two either side, with
  // and without correlated layers; pivots of every bit length; strongly
  // correlated layers, some at full scale
  function automatic void shape_pivot_pass(bench_pass b, int unsigned minimum);
    int offsets [8] = '{-1, 0, 1, -2, 2, 0, -1, 1};
    b.pivot = minimum;
    for (int w = 0; w < WINDOWS; w++) begin
      longint target [4];
      int     round = w / 4;
      case (w % 4)
        0, 1: begin
          for (int l = 0; l < 4; l++) begin
            target[l] = longint'(minimum) + offsets[(3 * round + l + (w % 4)) % 8];
            if (target[l] < 0) target[l] = 0;
          end
          if (w % 4 == 0) begin
            shape_disjoint(b, w, target);
            match_grid(b, w);
          end else shape_pivots(b, w, round % 4, target);
        end
        2: begin
          for (int l = 0; l < 4; l++) begin
            int e = (4 * round + l) % 15 + 1;
            case (round % 3)
              0: target[l] = longint'(1) << (e - 1);
              1: target[l] = (longint'(1) << e) - 1;
              default: target[l] = (longint'(1) << (e - 1)) + draw(craft_state) % (32'(1) << (e - 1));
            endcase
          end
          shape_disjoint(b, w, target);
          match_grid(b, w);
        end
        default: begin
          int variant = round % 5;
          clear_window(b, w);
          put_correlated(b, w, slot_count(w), variant, variant == 4 ? 31 : (variant == 2 ? 3 : 9), 2);
        end
      endcase
    end
  endfunction

  // Windows with absent layers between windows with all four
  function automatic void shape_absent_layers(bench_pass b, int c);
    for (int w = 0; w < WINDOWS; w++)
      case ((w + c) % 3)
        1: clear_layer(b, w, 3);
        2: begin
          clear_layer(b, w, 0);
          clear_layer(b, w, 2);
        end
        default: ;
      endcase
  endfunction

  // =================================================================
  // Stream plans
  // =================================================================

  function automatic segment add_segment(bit on_soft, int c, longint start, int length,
                                         int pass_num, bit sop, bit valid, bit accept,
                                         bench_pass obj);
    segment s = new();
    if (start <= cyc + 1)
      fail($sformatf("test=%s bench plan: segment at edge %0d is not ahead of edge %0d",
                     test_name, start, cyc + 1));
    s.start     = start;
    s.length    = length;
    s.pass_num  = pass_num;
    s.sop       = sop;
    s.valid     = valid;
    s.accept    = accept;
    s.sop_noise = 0;
    s.obj       = obj;
    if (on_soft) soft_plan[c].push_back(s);
    else      grid_plan[c].push_back(s);
    return s;
  endfunction

  // One accepted pass on grid and, for refinement with lead >= 0, soft
  function automatic void plan_pass(int c, bench_pass b, int pass_num, longint start, int lead);
    void'(add_segment(0, c, start, PASS_SAMPLES, pass_num, 1, 1, 1, b));
    if (pass_num != 0 && lead >= 0)
      void'(add_segment(1, c, start - lead, PASS_SAMPLES, pass_num, 1, 1, 1, b));
  endfunction

  function automatic longint plan_end();
    longint last = 0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < grid_plan[c].size(); i++)
        if (grid_plan[c][i].start + grid_plan[c][i].length > last)
          last = grid_plan[c][i].start + grid_plan[c][i].length;
      for (int i = 0; i < soft_plan[c].size(); i++)
        if (soft_plan[c][i].start + soft_plan[c][i].length > last)
          last = soft_plan[c][i].start + soft_plan[c][i].length;
    end
    return last;
  endfunction

  // Cut every segment still running at the given sample edge
  function automatic void truncate_streams(longint edge_stop);
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < grid_plan[c].size(); i++)
        if (grid_plan[c][i].start + grid_plan[c][i].length > edge_stop)
          grid_plan[c][i].length = int'(edge_stop - grid_plan[c][i].start);
      for (int i = 0; i < soft_plan[c].size(); i++)
        if (soft_plan[c][i].start + soft_plan[c][i].length > edge_stop)
          soft_plan[c][i].length = int'(edge_stop - soft_plan[c][i].start);
    end
  endfunction

  // =================================================================
  // Input drive, half a cycle ahead of the sampling edge
  // =================================================================

  function automatic void accept_grid(int c, segment s, longint d);
    bit        rule = !in_reset && d >= reset_end && d >= grid_busy[c];
    out_rec    r;
    bit        bcast;
    bench_pass b = s.obj;
    if (rule != s.accept)
      fail($sformatf("test=%s bench plan: grid sop at edge %0d on carrier %0d %s",
                     test_name, d, c, rule ? "would be accepted" : "would be ignored"));
    if (!rule || b == null) return;
    grid_busy[c] = d + PASS_SAMPLES;
    bcast = s.pass_num != 0 && b.soft_accepted && b.soft_epoch == reset_epoch &&
            d - b.soft_start >= 8 && d - b.soft_start <= 500;
    b.start(cfg_model, s.pass_num, bcast, b.soft_pivot);
    if (s.pass_num != 0 && !bcast) late_expected += WINDOWS;
    r = new();
    r.start    = d;
    r.cut      = NEVER;
    r.pass_num = s.pass_num;
    r.obj      = b;
    out_queue[c].push_back(r);
    out_all[c].push_back(r);
  endfunction

  function automatic void accept_soft(int c, segment s, longint d);
    bit rule = !in_reset && d >= reset_end && d >= soft_busy[c] && s.pass_num != 0;
    if (rule != s.accept)
      fail($sformatf("test=%s bench plan: soft sop at edge %0d on carrier %0d %s",
                     test_name, d, c, rule ? "would be accepted" : "would be ignored"));
    if (!rule || s.obj == null) return;
    soft_busy[c]          = d + PASS_SAMPLES;
    s.obj.soft_accepted   = 1;
    s.obj.soft_start      = d;
    s.obj.soft_epoch      = reset_epoch;
    s.obj.soft_pivot      = cfg_model.pivot;
  endfunction

  function automatic void drive_inputs(longint d);
    for (int c = 0; c < 2; c++) begin
      segment s;

      // Grid
      while (grid_plan[c].size() > 0 && grid_plan[c][0].start + grid_plan[c][0].length <= d)
        void'(grid_plan[c].pop_front());
      if (grid_plan[c].size() > 0 && grid_plan[c][0].start <= d) begin
        int n;
        s = grid_plan[c][0];
        n = int'(d - s.start);
        grid_in_valid[c]      = s.valid;
        grid_in_sop[c]        = (n == 0) ? s.sop : (s.sop_noise ? draw(noise_state) % 7 == 0 : 1'b0);
        grid_in_pass[2*c +: 2] = 2'(s.pass_num);
        // if, not ?:, because Verilator can read the object arm of ?: when it is null
        for (int a = 0; a < 4; a++)
          if (s.obj != null && n < PASS_SAMPLES)
            grid_in_data[64*(4*c+a) +: 64] = s.obj.grid[a][n];
          else
            grid_in_data[64*(4*c+a) +: 64] = {draw(noise_state), draw(noise_state)};
        if (n == 0 && s.sop && s.valid) accept_grid(c, s, d);
      end else begin
        grid_in_valid[c]       = 1'b0;
        grid_in_sop[c]         = draw(noise_state) % 3 == 0;
        grid_in_pass[2*c +: 2] = 2'(draw(noise_state));
        for (int a = 0; a < 4; a++)
          grid_in_data[64*(4*c+a) +: 64] = {draw(noise_state), draw(noise_state)};
      end

      // Soft
      while (soft_plan[c].size() > 0 && soft_plan[c][0].start + soft_plan[c][0].length <= d)
        void'(soft_plan[c].pop_front());
      if (soft_plan[c].size() > 0 && soft_plan[c][0].start <= d) begin
        int n;
        s = soft_plan[c][0];
        n = int'(d - s.start);
        soft_in_valid[c]       = s.valid;
        soft_in_sop[c]         = (n == 0) ? s.sop : (s.sop_noise ? draw(noise_state) % 7 == 0 : 1'b0);
        soft_in_pass[2*c +: 2] = 2'(s.pass_num);
        if (s.obj != null && n < PASS_SAMPLES)
          soft_in_data[96*c +: 96] = s.obj.soft_samples[n];
        else
          soft_in_data[96*c +: 96] = {draw(noise_state), draw(noise_state), draw(noise_state)};
        if (n == 0 && s.sop && s.valid) accept_soft(c, s, d);
      end else begin
        soft_in_valid[c]         = 1'b0;
        soft_in_sop[c]           = draw(noise_state) % 3 == 0;
        soft_in_pass[2*c +: 2]   = 2'(draw(noise_state));
        soft_in_data[96*c +: 96] = {draw(noise_state), draw(noise_state), draw(noise_state)};
      end
    end
    grid_history[d % HISTORY] = grid_in_data;
  endfunction

  // =================================================================
  // Output checks, half a cycle after the edge that registered them
  // =================================================================

  function automatic void check_partition(int p, longint e, out_rec r);
    int          c = p / 4;
    int          a = p % 4;
    longint      x = e - LATENCY;
    bit          exp_valid = 0;
    bit          exp_sop   = 0;
    logic [1:0]  exp_pass  = '0;
    bit          beat_valid = 0;
    bit          exp_sow   = 0;
    logic [7:0]  exp_window = '0;
    bit          exp_only  = 0;
    logic [63:0] exp_data  = '0;
    int          w = 0;
    int          b = 0;

    if (r != null) begin
      int n = int'(x - r.start);
      exp_valid = 1;
      exp_sop   = (n == 0);
      exp_pass  = 2'(r.pass_num);
      if (n < HALF_START) begin
        w = n / WINDOW_SAMPLES;
        b = n % WINDOW_SAMPLES;
        beat_valid = b < 48;
      end else begin
        w = WINDOW_LAST;
        b = n - HALF_START;
        beat_valid = b < 24;
      end
      if (beat_valid) begin
        int per_layer = (w < WINDOW_LAST) ? 12 : 6;
        int layer = b / per_layer;
        int u     = 2 * (b % per_layer);
        r.obj.window(w);
        exp_sow    = (b == 0);
        exp_window = 8'(w);
        exp_only   = r.obj.dmrs_only(layer);
        exp_data   = {r.obj.est[a][layer][u+1], r.obj.est[a][layer][u]};
        if (use_vectors) begin
          int     k   = vector_index(c, r);
          longint key = (longint'(k * 8 + p) * WINDOWS + w) * 48 + b;
          if (k >= 0 && vector_beats.exists(key)) begin
            logic [64:0] v = vector_beats[key];
            vector_checked++;
            if (v !== {exp_only, exp_data}) begin
              vector_disagree++;
              fail($sformatf("%s window=%0d beat=%0d reference model disagrees with vector set: ref=%0d/%016h vectors=%0d/%016h",
                             where(p, e), w, b, exp_only, exp_data, v[64], v[63:0]));
            end
            exp_only = v[64];
            exp_data = v[63:0];
          end
        end
      end
    end

    // East registers leave reset at A + 2, so at A and A + 1 either stream may already be idle
    if (e >= reset_first && e < reset_first + RESET_DELAY) begin
      if (grid_out_valid[p] === 1'b0) begin
        exp_valid = 0;
        exp_sop   = 0;
        exp_pass  = '0;
      end
      if (est_out_valid[p] === 1'b0) begin
        beat_valid = 0;
        exp_sow    = 0;
        exp_window = '0;
        exp_only   = 0;
        exp_data   = '0;
      end
    end

    // Grid stream
    if (grid_out_valid[p] !== exp_valid) begin
      string sample = "";
      if (r != null) sample = $sformatf(" sample=%0d", x - r.start);
      fail($sformatf("%s grid_out_valid expected=%0d got=%0b%s", where(p, e), exp_valid,
                     grid_out_valid[p], sample));
    end
    if (grid_out_sop[p] !== exp_sop)
      fail($sformatf("%s grid_out_sop expected=%0d got=%0b", where(p, e), exp_sop, grid_out_sop[p]));
    if (grid_out_pass[2*p +: 2] !== exp_pass)
      fail($sformatf("%s grid_out_pass expected=%0d got=%0b", where(p, e), exp_pass, grid_out_pass[2*p +: 2]));
    if (e >= data_check_from && grid_out_data[64*p +: 64] !== grid_history[x % HISTORY][64*p +: 64])
      fail($sformatf("%s grid_out_data expected=%016h got=%016h", where(p, e),
                     grid_history[x % HISTORY][64*p +: 64], grid_out_data[64*p +: 64]));

    // Estimate stream
    if (est_out_valid[p] !== beat_valid)
      fail($sformatf("%s window=%0d beat=%0d est_out_valid expected=%0d got=%0b",
                     where(p, e), w, b, beat_valid, est_out_valid[p]));
    if (est_out_sow[p] !== exp_sow)
      fail($sformatf("%s window=%0d beat=%0d est_out_sow expected=%0d got=%0b",
                     where(p, e), w, b, exp_sow, est_out_sow[p]));
    if (est_out_window[8*p +: 8] !== exp_window)
      fail($sformatf("%s window=%0d beat=%0d est_out_window expected=%0d got=%0d",
                     where(p, e), w, b, exp_window, est_out_window[8*p +: 8]));
    if (est_out_dmrs_only[p] !== exp_only)
      fail($sformatf("%s pass=%0d window=%0d beat=%0d est_out_dmrs_only expected=%0d got=%0b",
                     where(p, e), exp_pass, w, b, exp_only, est_out_dmrs_only[p]));
    if (est_out_data[64*p +: 64] !== exp_data)
      fail($sformatf("%s pass=%0d window=%0d beat=%0d est_out_data expected=%016h got=%016h",
                     where(p, e), exp_pass, w, b, exp_data, est_out_data[64*p +: 64]));

    // Latency of every pass
    if (grid_out_sop[p] === 1'b1) begin
      longint start = -1;
      for (int i = 0; i < out_all[c].size(); i++)
        if (out_all[c][i].start <= e) start = out_all[c][i].start;
      if (start < 0) fail($sformatf("%s grid_out_sop without an accepted pass", where(p, e)));
      else begin
        if (e - start < latency_min) latency_min = e - start;
        if (e - start > latency_max) latency_max = e - start;
      end
    end
    if (grid_out_valid[p] === 1'b1 && e > last_valid_seen) last_valid_seen = e;
  endfunction

  function automatic void check_outputs(longint e);
    out_rec active [2];
    if (e < check_from) return;
    for (int c = 0; c < 2; c++) begin
      longint x = e - LATENCY;
      while (out_queue[c].size() > 0 &&
             (x >= out_queue[c][0].start + PASS_SAMPLES || e >= out_queue[c][0].cut))
        void'(out_queue[c].pop_front());
      active[c] = null;
      if (out_queue[c].size() > 0 && out_queue[c][0].start <= x)
        active[c] = out_queue[c][0];
    end
    for (int p = 0; p < 8; p++)
      check_partition(p, e, active[p/4]);
  endfunction

  always @(negedge clk) begin
    check_outputs(cyc);
    drive_inputs(cyc + 1);
  end

  // =================================================================
  // Resets
  // =================================================================

  // Assert a little after the falling edge, so the next rising edge is A
  task automatic core_reset_assert();
    @(negedge clk);
    #0.1;
    rst_n       = 1'b0;
    in_reset    = 1;
    reset_first = cyc + 1;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < out_queue[c].size(); i++)
        if (out_queue[c][i].cut > reset_first + RESET_DELAY)
          out_queue[c][i].cut = reset_first + RESET_DELAY;
      grid_busy[c] = 0;
      soft_busy[c] = 0;
    end
    reset_epoch++;
    data_check_from  = NEVER;
    reset_end        = NEVER;
    reset_end_at     = NEVER;
    cfg_model        = cfg_default();
    late_expected    = 0;
    dropped_expected = 0;
  endtask

  // Release a little after the next falling edge, so the rising edge after it is K
  task automatic core_reset_release();
    @(negedge clk);
    #0.1;
    rst_n            = 1'b1;
    in_reset         = 0;
    reset_end        = cyc + 1 + 4;
    data_check_from  = reset_end + LATENCY;
    $display("core reset: A %0d, K %0d, end of reset %0d", reset_first, cyc + 1, reset_end);
  endtask

  task automatic core_reset(int low_cycles);
    core_reset_assert();
    repeat (low_cycles - 1) @(negedge clk);
    core_reset_release();
  endtask

  task automatic wait_edge(longint edge_count);
    while (cyc < edge_count) @(negedge clk);
  endtask

  // Returns the first pclk edge at which the APB side is out of reset
  task automatic apb_reset(int low_cycles, output longint apb_ready_edge);
    @(negedge pclk);
    #0.1;
    presetn = 1'b0;
    repeat (low_cycles) begin
      @(posedge pclk);
      #0.1;
      if (apb_pready !== 1'b0)
        fail($sformatf("test=%s pclk=%0d apb_pready high during the APB reset", test_name, pcyc));
      @(negedge pclk);
    end
    #0.1;
    presetn = 1'b1;
    apb_ready_edge = pcyc + 1 + 4;
  endtask

  // =================================================================
  // APB master
  // =================================================================

  longint  apb_raised_edge = 0;
  realtime apb_raised_at   = 0.0;
  longint  apb_setup_edge  = 0;
  longint  apb_done_edge   = 0;

  // Samples the slave 50 ps before each rising edge
  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err, output bit done);
    done  = 0;
    err   = 0;
    rdata = '0;
    @(negedge pclk);
    apb_psel        = 1'b1;
    apb_penable     = 1'b0;
    apb_raised_edge = cyc;
    apb_raised_at   = $realtime;
    apb_setup_edge  = pcyc + 1;
    apb_pwrite      = write;
    apb_paddr       = addr;
    apb_pwdata      = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int i = 0; i < APB_WAIT && !done; i++) begin
      #(pclk_half_ns - 0.05);
      if (presetn !== 1'b1) break;
      if (apb_pready === 1'b1) begin
        done  = 1;
        rdata = apb_prdata;
        err   = apb_pslverr;
        apb_done_edge = pcyc + 1;
      end
      @(negedge pclk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (!done && presetn === 1'b1)
      fail($sformatf("test=%s APB access to 0x%03h got no response", test_name, addr));
  endtask

  function automatic bit reg_lookup(logic [11:0] addr, output logic [31:0] value,
                                    output bit writable);
    writable = 1;
    value    = '0;
    if (addr >= 12'h020 && addr < 12'h020 + 4 * FIR_TAPS && addr[1:0] == 2'b00) begin
      value = {20'(0), cfg_model.coef[(addr - 12'h020) / 4]};
      return 1;
    end
    case (addr)
      12'h000: begin value = ID_VALUE;                writable = 0; end
      12'h004: begin value = 32'(FIR_TAPS);           writable = 0; end
      12'h010: value = {16'(0), cfg_model.n_id};
      12'h014: value = {27'(0), cfg_model.n_s};
      12'h018: value = {27'(0), cfg_model.pos3, 3'(0), cfg_model.n_scid};
      12'h050: value = {28'(0), cfg_model.weight};
      12'h054: value = {24'(0), cfg_model.amp};
      12'h058: value = {17'(0), cfg_model.pivot};
      12'h060: begin
        value    = {16'(dropped_expected), 16'(late_expected)};
        writable = 0;
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  function automatic void reg_update(logic [11:0] addr, logic [31:0] data);
    if (addr >= 12'h020 && addr < 12'h020 + 4 * FIR_TAPS)
      cfg_model.coef[(addr - 12'h020) / 4] = data[11:0];
    case (addr)
      12'h010: cfg_model.n_id   = data[15:0];
      12'h014: cfg_model.n_s    = data[4:0];
      12'h018: begin
        cfg_model.n_scid = data[0];
        cfg_model.pos3   = data[4];
      end
      12'h050: cfg_model.weight = data[3:0];
      12'h054: cfg_model.amp    = data[7:0];
      12'h058: cfg_model.pivot  = data[14:0];
      default: ;
    endcase
  endfunction

  // Write with the expected outcome taken from the register model
  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata, model;
    bit          err, done, writable, mapped;
    mapped = reg_lookup(addr, model, writable);
    apb_transfer(1, addr, data, rdata, err, done);
    if (!done) return;
    if (err !== !(mapped && writable))
      fail($sformatf("test=%s APB write 0x%03h=0x%08h pslverr expected=%0d got=%0b",
                     test_name, addr, data, !(mapped && writable), err));
    if (!err && mapped && writable) reg_update(addr, data);
  endtask

  task automatic apb_check(logic [11:0] addr);
    logic [31:0] rdata, model;
    bit          err, done, writable, mapped;
    mapped = reg_lookup(addr, model, writable);
    apb_transfer(0, addr, '0, rdata, err, done);
    if (!done) return;
    if (err !== !mapped)
      fail($sformatf("test=%s cycle=%0d APB read 0x%03h pslverr expected=%0d got=%0b",
                     test_name, cyc, addr, !mapped, err));
    if (rdata !== (mapped ? model : 32'h0))
      fail($sformatf("test=%s cycle=%0d APB read 0x%03h expected=0x%08h got=0x%08h",
                     test_name, cyc, addr, mapped ? model : 32'h0, rdata));
  endtask

  // Access with an explicit expected error, for accesses around a core reset
  task automatic apb_expect_error(bit write, logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          err, done;
    apb_transfer(write, addr, data, rdata, err, done);
    if (done && err !== 1'b1)
      fail($sformatf("test=%s cycle=%0d APB %s 0x%03h raised at edge %0d, end of reset %0d: pslverr expected=1 got=%0b",
                     test_name, cyc, write ? "write" : "read", addr, apb_raised_edge, reset_end, err));
    if (done && rdata !== 32'h0)
      fail($sformatf("test=%s APB access 0x%03h with error: prdata expected=0 got=0x%08h",
                     test_name, addr, rdata));
  endtask

  task automatic check_all_registers();
    apb_check(12'h000);
    apb_check(12'h004);
    apb_check(12'h010);
    apb_check(12'h014);
    apb_check(12'h018);
    for (int t = 0; t < FIR_TAPS; t++) apb_check(12'(12'h020 + 4 * t));
    apb_check(12'h050);
    apb_check(12'h054);
    apb_check(12'h058);
    apb_check(12'h060);
  endtask

  task automatic write_config(cfg_t c);
    apb_write(12'h010, {16'(0), c.n_id});
    apb_write(12'h014, {27'(0), c.n_s});
    apb_write(12'h018, {27'(0), c.pos3, 3'(0), c.n_scid});
    for (int t = 0; t < FIR_TAPS; t++) apb_write(12'(12'h020 + 4 * t), {20'(0), c.coef[t]});
    apb_write(12'h050, {28'(0), c.weight});
    apb_write(12'h054, {24'(0), c.amp});
    apb_write(12'h058, {17'(0), c.pivot});
  endtask

  // =================================================================
  // Vector set
  // =================================================================

  function automatic int vector_index(int c, out_rec r);
    for (int i = 0; i < out_all[c].size(); i++)
      if (out_all[c][i] == r) return (i < vector_pass_index[c].size()) ? vector_pass_index[c][i] : -1;
    return -1;
  endfunction

  // =================================================================
  // Run control
  // =================================================================

  task automatic wait_idle();
    longint last = plan_end() + LATENCY;
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < out_all[c].size(); i++)
        if (out_all[c][i].start + PASS_SAMPLES + LATENCY > last)
          last = out_all[c][i].start + PASS_SAMPLES + LATENCY;
    wait_edge(last + 24);
  endtask

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (figures_latency) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max || latency_max != LATENCY)
        fail($sformatf("test=%s latency spread: min=%0d max=%0d expected=%0d",
                       test_name, latency_min, latency_max, LATENCY));
    end
    if (use_vectors)
      $display("vector beats checked: %0d, reference disagreements: %0d", vector_checked, vector_disagree);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    cfg_model = cfg_default();
    for (int c = 0; c < 2; c++) begin
      grid_busy[c] = 0;
      soft_busy[c] = 0;
    end
    repeat (10) @(negedge clk);
    #0.1;
    rst_n   = 1'b1;
    in_reset = 0;
    reset_end       = cyc + 1 + 4;
    data_check_from = reset_end + LATENCY;
    @(negedge pclk);
    #0.1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    wait_edge(reset_end + APB_SETTLE);
    $asserton;
  endtask

  // =================================================================
  // Tests
  // =================================================================


  // Nondefault FIR coefficients, the centre tap bringing the sum near 2,896
  function automatic cfg_t cfg_variant(int which);
    cfg_t c = cfg_default();
    int   sum = 0;
    int   centre;
    for (int t = 0; t < FIR_TAPS; t++)
      if (t != FIR_TAPS / 2) begin
        int h = (which == 0) ? ((t * 397 + 123) % 900) - 250 : ((t * 733 + 41) % 1300) - 420;
        c.coef[t] = 12'(h);
        sum += h;
      end
    centre = clamp(2896 - sum, -2048, 2047);
    c.coef[FIR_TAPS/2] = 12'(centre);
    if (which == 0) begin
      c.n_id   = 16'h03F1;
      c.n_s    = 5'd19;
      c.n_scid = 1'b0;
      c.pos3   = 1'b1;
      c.weight = 4'd0;
      c.amp    = 8'd23;
      c.pivot  = 15'd64;
    end else begin
      c.n_id   = 16'hBEEF;
      c.n_s    = 5'd2;
      c.n_scid = 1'b1;
      c.pos3   = 1'b0;
      c.weight = 4'd12;
      c.amp    = 8'd77;
      c.pivot  = 15'd28600;
    end
    return c;
  endfunction

  // ---------------------------------------------------------------
  // Full slot on both carriers
  // ---------------------------------------------------------------

  task automatic test_workload();
    longint    t0 = cyc + 16;
    bench_pass b;
    figures_latency = 1;
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 3; k++) begin
        b = new_pass(c, k != 0);
        plan_pass(c, b, k, t0 + k * PASS_SAMPLES, 500);
      end
    wait_edge(t0 + 30000);
    check_all_registers();
    wait_idle();
    apb_check(12'h060);
    $display("FIGURE slot_cycles %0d", last_valid_seen - t0 + 1);
  endtask

  // ---------------------------------------------------------------
  // Committed vector set from the Python model
  // ---------------------------------------------------------------

  task automatic test_vectors();
    string       path = "tests/cases/vectors.txt";
    string       line, word;
    int          fd, lead = 300, count = 0;
    int unsigned file_seed = 0;
    int          pass_list [$];
    logic [31:0] stim_first [longint];
    longint      t0;

    void'($value$plusargs("vectors=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("test=%s cannot open %s", test_name, path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      int          k, p, w, bt, flag;
      logic [31:0] addr, value;
      logic [63:0] data;
      if (line.len() == 0 || line[0] == "#") continue;
      void'($sscanf(line, "%s", word));
      case (word)
        "seed": void'($sscanf(line, "seed %h", file_seed));
        "lead": void'($sscanf(line, "lead %d", lead));
        "cfg": begin
          void'($sscanf(line, "cfg %h %h", addr, value));
          apb_write(addr[11:0], value);
        end
        "pass": begin
          void'($sscanf(line, "pass %d %d", k, p));
          pass_list.push_back(p);
        end
        "stim": begin
          void'($sscanf(line, "stim %d %d %h", k, p, value));
          stim_first[k * 8 + p] = value;
        end
        "beat": begin
          void'($sscanf(line, "beat %d %d %d %d %d %h", k, p, w, bt, flag, data));
          vector_beats[(longint'(k * 8 + p) * WINDOWS + w) * 48 + bt] = {flag[0], data};
          count++;
        end
        default: ;
      endcase
    end
    $fclose(fd);
    $display("vector set %s: seed 0x%08h, lead %0d, %0d passes, %0d beats",
             path, file_seed, lead, pass_list.size(), count);
    if (count == 0) fail($sformatf("test=%s vector set holds no beats", test_name));

    use_vectors     = 1;
    figures_latency = 1;
    seed_generators(file_seed);
    t0 = cyc + lead + 16;
    for (int c = 0; c < 2; c++) begin
      longint start = t0;
      foreach (pass_list[k]) begin
        bench_pass b = new_pass(c, pass_list[k] != 0);
        for (int a = 0; a < 4; a++)
          if (stim_first.exists(k * 8 + 4 * c + a) && stim_first[k * 8 + 4 * c + a] !== b.grid[a][0][31:0])
            fail($sformatf("test=%s stimulus of pass %0d part %0d differs from the vector set: 0x%08h against 0x%08h",
                           test_name, k, 4 * c + a, b.grid[a][0][31:0], stim_first[k * 8 + 4 * c + a]));
        plan_pass(c, b, pass_list[k], start, lead);
        vector_pass_index[c].push_back(k);
        start += PASS_SAMPLES;
      end
    end
    wait_idle();
    if (vector_checked != count)
      fail($sformatf("test=%s %0d of %0d vector beats were compared", test_name, vector_checked, count));
  endtask

  // ---------------------------------------------------------------
  // Core reset in mid-traffic
  // ---------------------------------------------------------------

  task automatic test_core_reset();
    cfg_t      c = cfg_variant(1);
    longint    t0, k;
    bench_pass b;
    figures_latency = 1;
    c.pivot  = 15'd200;
    c.weight = 4'd6;
    write_config(c);

    t0 = cyc + 320;
    b = new_pass(0, 1);
    plan_pass(0, b, 1, t0, 300);
    b = new_pass(1, 1);
    plan_pass(1, b, 2, t0 + 50, 100);
    wait_edge(t0 + 2100);
    core_reset(5);

    // Both streams stay valid up to K + 2, sop at K + 3 is ignored, sop at K + 4 is accepted
    k = reset_end - 4;
    truncate_streams(k + 3);
    void'(add_segment(0, 0, k + 3, 1, 0, 1, 1, 0, null));
    b = new_pass(0, 0);
    plan_pass(0, b, 0, k + 4, -1);
    void'(add_segment(1, 1, k + 3, 1, 1, 1, 1, 0, null));
    void'(add_segment(0, 1, k + 3, 201, 2, 0, 1, 0, null));
    b = new_pass(1, 1);
    void'(add_segment(1, 1, k + 4, PASS_SAMPLES, 1, 1, 1, 1, b));
    void'(add_segment(0, 1, k + 204, PASS_SAMPLES, 1, 1, 1, 1, b));

    wait_edge(reset_end + APB_SETTLE);
    check_all_registers();
    wait_idle();
    apb_check(12'h060);
  endtask

  // ---------------------------------------------------------------
  // APB reset in mid-traffic
  // ---------------------------------------------------------------

  task automatic test_apb_reset();
    cfg_t        c = cfg_variant(0);
    longint      t0, ready;
    bench_pass   b;
    int          applied = 0;
    int          abandoned = 0;
    figures_latency = 1;
    c.weight = 4'd5;
    write_config(c);

    t0 = cyc + 20;
    b = new_pass(1, 0);
    plan_pass(1, b, 0, t0, -1);
    wait_edge(t0 + 300);

    // Reset alone, then an access in the first cycle after it ends
    apb_reset(3, ready);
    while (pcyc < ready - 1) @(posedge pclk);
    apb_check(12'h010);
    check_all_registers();

    // Reset while a write crosses into the core, at several points of the crossing
    for (int attempt = 0; attempt < 8; attempt++) begin
      logic [31:0] old_value, new_value, rdata;
      bit          writable, err, done;
      void'(reg_lookup(12'h010, old_value, writable));
      new_value = 32'h0000_1000 * (attempt + 1) + 32'h0000_0A5A + attempt;
      fork
        apb_transfer(1, 12'h010, new_value, rdata, err, done);
        begin
          @(posedge apb_psel);
          repeat (attempt / 2 + 1) @(posedge pclk);
          #(0.4 + 2.9 * (attempt % 2));
          presetn = 1'b0;
          repeat (3) begin
            @(posedge pclk);
            #0.1;
            if (apb_pready !== 1'b0)
              fail($sformatf("test=%s pclk=%0d apb_pready high during the APB reset", test_name, pcyc));
          end
          @(negedge pclk);
          #0.1;
          presetn = 1'b1;
          ready   = pcyc + 1 + 4;
        end
      join
      if (done)
        fail($sformatf("test=%s write abandoned by the APB reset still got a response", test_name));
      while (pcyc < ready - 1) @(posedge pclk);
      apb_transfer(0, 12'h010, '0, rdata, err, done);
      if (err || !done)
        fail($sformatf("test=%s read after the APB reset failed", test_name));
      else if (rdata === new_value[15:0]) begin
        reg_update(12'h010, new_value);
        applied++;
      end else if (rdata === old_value) abandoned++;
      else
        fail($sformatf("test=%s DMRS_NID after the abandoned write: expected 0x%08h or 0x%08h, got 0x%08h",
                       test_name, old_value, new_value[15:0], rdata));
    end
    $display("abandoned writes: %0d took effect, %0d did not", applied, abandoned);
    check_all_registers();
    apb_reset_edges();
    check_all_registers();

    // A refinement pass on the configuration read back
    t0 = cyc + 420;
    b = new_pass(0, 1);
    plan_pass(0, b, 1, t0, 400);
    wait_idle();
    apb_check(12'h060);
  endtask

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------

  task automatic test_cfg();
    logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h01C, 12'h05C, 12'h064, 12'h068, 12'h400, 12'hFFC};
    cfg_t        c;
    longint      t0;
    bench_pass   b;
    figures_latency = 1;

    // Defaults, unmapped words, read-only registers
    check_all_registers();
    foreach (unmapped[i]) begin
      apb_check(unmapped[i]);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
    end
    for (int t = FIR_TAPS; t < 12; t++) apb_write(12'(12'h020 + 4 * t), 32'h0000_0123);
    apb_write(12'h000, 32'h1234_5678);
    apb_write(12'h004, 32'h0000_0003);
    apb_write(12'h060, 32'hFFFF_FFFF);
    check_all_registers();

    // Bits that are not named
    apb_write(12'h010, 32'hFFFF_FFFF);
    apb_write(12'h014, 32'hFFFF_FFFF);
    apb_write(12'h018, 32'hFFFF_FFFF);
    for (int t = 0; t < FIR_TAPS; t++) apb_write(12'(12'h020 + 4 * t), 32'hFFFF_F800 + t);
    apb_write(12'h050, 32'hFFFF_FFF3);
    apb_write(12'h054, 32'hFFFF_FF81);
    apb_write(12'h058, 32'hFFFF_FFFF);
    check_all_registers();

    // Access raised while the core is in reset
    apb_write(12'h050, 32'h0000_0007);
    fork
      core_reset(60);
      begin
        wait (rst_n === 1'b0);
        @(posedge pclk);
        apb_expect_error(1, 12'h010, 32'h0000_5555);
      end
    join
    wait_edge(reset_end + APB_SETTLE);
    check_all_registers();

    // Access that straddles a short core reset
    fork
      apb_expect_error(1, 12'h014, 32'h0000_0009);
      begin
        @(posedge apb_psel);
        @(posedge pclk);
        core_reset(2);
      end
    join
    wait_edge(reset_end + APB_SETTLE);
    check_all_registers();

    // Write raised early in a short core reset and still crossing when it ends
    core_reset_assert();
    repeat (4) @(negedge clk);
    fork
      apb_expect_error(1, 12'h014, 32'h0000_000A);
      begin
        @(posedge apb_psel);
        repeat (2) @(negedge clk);
        core_reset_release();
      end
    join
    wait_edge(reset_end + APB_SETTLE);
    check_all_registers();

    // Writes around the end of a core reset
    reset_end_sweep();
    check_all_registers();

    // Configuration change between passes
    c = cfg_variant(0);
    write_config(c);
    t0 = cyc + 600;
    b = new_pass(0, 1);
    plan_pass(0, b, 1, t0, 250);
    b = new_pass(0, 1);
    plan_pass(0, b, 2, t0 + PASS_SAMPLES + 40, 250);
    b = new_pass(1, 0);
    plan_pass(1, b, 0, t0 + 13, -1);
    b = new_pass(1, 1);
    plan_pass(1, b, 1, t0 + 13 + PASS_SAMPLES + 7, 480);
    wait_edge(t0 + 8000);
    c = cfg_variant(1);
    write_config(c);
    check_all_registers();
    wait_idle();
    check_all_registers();
  endtask

  // Writes raised at clk steps around the end of a core reset. The release
  // moves one clk cycle a step while the write is launched at a fixed point, so
  // the rising edge of apb_psel falls from inside the reset to more than 32
  // cycles after its end. In between, either outcome is accepted and only its
  // effect on DMRS_SLOT is checked.
  task automatic reset_end_sweep();
    int performed      = 0;
    int refused        = 0;
    int in_reset_count = 0;
    int late_count     = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      logic [31:0] value = 32'(step + 1);
      logic [31:0] rdata, readback;
      bit          err, done, read_err, read_done;
      bit          raised_in_reset, raised_late;
      string       outcome;
      longint      raised_edge;
      realtime     raised_at, offset_ns;

      core_reset_assert();
      repeat (5) @(negedge clk);
      fork
        begin
          repeat (SWEEP_LAUNCH) @(negedge clk);
          apb_transfer(1, 12'h014, value, rdata, err, done);
        end
        begin
          repeat (step) @(negedge clk);
          core_reset_release();
        end
      join
      raised_edge = apb_raised_edge;
      raised_at   = apb_raised_at;
      wait_edge(reset_end + APB_SETTLE);

      // Offset of the rising edge of apb_psel from edge K + 4
      offset_ns       = raised_at - reset_end_at;
      raised_in_reset = offset_ns < 0.0;
      raised_late     = offset_ns > APB_OPEN_AFTER * clk_period_ns;
      in_reset_count += raised_in_reset;
      late_count     += raised_late;
      apb_transfer(0, 12'h014, '0, readback, read_err, read_done);
      outcome = err ? "refused" : "performed";
      $display("sweep step %0d: write raised %.3f clk cycles after the end of reset, %s",
               step, offset_ns / clk_period_ns, outcome);
      if (!done || !read_done || read_err) begin
        fail($sformatf("test=%s step=%0d write or read back of DMRS_SLOT got no clean response",
                       test_name, step));
        continue;
      end

      if (err) begin
        refused++;
        if (raised_late)
          fail($sformatf("test=%s step=%0d write raised at edge %0d (%.3f clk cycles after the end of reset %0d): pslverr expected=0 got=1",
                         test_name, step, raised_edge, offset_ns / clk_period_ns, reset_end));
        if (rdata !== 32'h0 || readback !== {27'(0), cfg_model.n_s})
          fail($sformatf("test=%s step=%0d refused write changed DMRS_SLOT or returned data: prdata=0x%08h readback expected=0x%08h got=0x%08h",
                         test_name, step, rdata, {27'(0), cfg_model.n_s}, readback));
      end else begin
        performed++;
        reg_update(12'h014, value);
        if (raised_in_reset)
          fail($sformatf("test=%s step=%0d write raised at edge %0d (%.3f clk cycles before the end of reset %0d): pslverr expected=1 got=0",
                         test_name, step, raised_edge, -offset_ns / clk_period_ns, reset_end));
        if (readback !== value)
          fail($sformatf("test=%s step=%0d performed write: DMRS_SLOT expected=0x%08h got=0x%08h",
                         test_name, step, value, readback));
      end
    end
    $display("writes around the end of reset: %0d raised in reset, %0d raised late, %0d between; %0d performed, %0d refused",
             in_reset_count, late_count, SWEEP_STEPS - in_reset_count - late_count, performed, refused);
    if (in_reset_count == 0 || late_count == 0)
      fail($sformatf("test=%s sweep reached %0d writes in reset and %0d late writes, expected some of each",
                     test_name, in_reset_count, late_count));
  endtask

  // ---------------------------------------------------------------
  // Soft leads at the edges of the allowed range
  // ---------------------------------------------------------------

  task automatic test_soft_leads();
    longint    t0 = cyc + 900;
    longint    t1 = t0 + 29;
    bench_pass b;
    int        leads0 [3] = '{500, 157, 8};
    int        leads1 [3] = '{9, 158, 420};
    int        passes1 [3] = '{1, 2, 1};
    longint    gaps1 [3] = '{0, 150, 263};
    longint    start;
    longint    soft_end;
    figures_latency = 1;

    // Soft samples with valid and no sop outside a pass are ignored, so each
    // soft pass is preceded by some, with a refinement pass number
    void'(add_segment(1, 0, cyc + 40, 300, 1, 0, 1, 0, null));
    for (int k = 0; k < 3; k++) begin
      if (k > 0)
        void'(add_segment(1, 0, soft_end, int'(t0 + k * PASS_SAMPLES - leads0[k] - soft_end),
                          k == 1 ? 3 : 2, 0, 1, 0, null));
      b = new_pass(0, 1);
      plan_pass(0, b, k + 1, t0 + k * PASS_SAMPLES, leads0[k]);
      soft_end = t0 + k * PASS_SAMPLES - leads0[k] + PASS_SAMPLES;
    end

    // A soft sop of pass 0 is ignored, so the real soft pass starts right behind it
    void'(add_segment(1, 1, t1 - leads1[0] - 360, 300, 2, 0, 1, 0, null));
    void'(add_segment(1, 1, t1 - leads1[0] - 60, 60, 0, 1, 1, 0, null));
    start = t1;
    for (int k = 0; k < 3; k++) begin
      start += gaps1[k];
      if (k > 0 && start - leads1[k] > soft_end)
        void'(add_segment(1, 1, soft_end, int'(start - leads1[k] - soft_end), passes1[k], 0, 1, 0, null));
      b = new_pass(1, 1);
      plan_pass(1, b, passes1[k], start, leads1[k]);
      soft_end = start - leads1[k] + PASS_SAMPLES;
      start += PASS_SAMPLES;
    end
    wait_idle();
    apb_check(12'h060);
  endtask

  // ---------------------------------------------------------------
  // Corner data and gaps
  // ---------------------------------------------------------------

  function automatic void check_flat(bench_pass b, int h_re, int h_im);
    logic [31:0] first, middle, last;
    b.window(0);
    first = b.est[0][0][0];
    b.window(60);
    middle = b.est[0][0][5];
    b.window(WINDOW_LAST);
    last = b.est[0][0][11];
    if (first !== middle || last !== middle || b.est[0][1][11] !== 32'h0)
      fail($sformatf("test=%s flat channel (%0d, %0d): reference gain not flat: %08h %08h %08h",
                     test_name, h_re, h_im, first, middle, last));
    else
      $display("flat channel (%0d, %0d): estimate %08h at both band edges", h_re, h_im, middle);
  endfunction

  task automatic test_corner_data();
    longint    t0 = cyc + 20;
    longint    t1 = t0 + 3;
    longint    s;
    bench_pass b;
    bench_pass flat0, flat1;
    segment    g;
    figures_latency = 1;

    // Carrier 0: flat, gap 1, two layers with a rank-1 window, gap 2, in-pass sop noise
    flat0 = new_pass(0, 0);
    make_flat(flat0, cfg_model, 20000, -9000);
    plan_pass(0, flat0, 0, t0, -1);
    s = t0 + PASS_SAMPLES + 1;
    b = new_pass(0, 1);
    clear_layers_2_3(b);
    make_rank1(b, 0);
    plan_pass(0, b, 1, s, 300);
    s += PASS_SAMPLES + 2;
    b = new_pass(0, 1);
    g = add_segment(0, 0, s, PASS_SAMPLES, 2, 1, 1, 1, b);
    g.sop_noise = 1;
    g = add_segment(1, 0, s - 8, PASS_SAMPLES, 2, 1, 1, 1, b);
    g.sop_noise = 1;

    // Carrier 1: flat, gap 151, rank-1 windows 70 and 136, gap 1, in-pass sop noise
    flat1 = new_pass(1, 0);
    make_flat(flat1, cfg_model, -16384, 12345);
    plan_pass(1, flat1, 0, t1, -1);
    s = t1 + PASS_SAMPLES + 151;
    b = new_pass(1, 1);
    make_rank1(b, 70);
    make_rank1(b, WINDOW_LAST);
    plan_pass(1, b, 2, s, 500);
    s += PASS_SAMPLES + 1;
    b = new_pass(1, 1);
    g = add_segment(0, 1, s, PASS_SAMPLES, 1, 1, 1, 1, b);
    g.sop_noise = 1;
    g = add_segment(1, 1, s - 64, PASS_SAMPLES, 1, 1, 1, 1, b);
    g.sop_noise = 1;

    wait_edge(t1 + 2);
    check_flat(flat0, 20000, -9000);
    check_flat(flat1, -16384, 12345);
    wait_idle();
    apb_check(12'h060);
  endtask

  // ---------------------------------------------------------------
  // Late and dropped inverses
  // ---------------------------------------------------------------

  task automatic test_status();
    longint    t0 = cyc + 40;
    bench_pass b;
    figures_latency = 1;

    // Refinement pass without soft samples: no broadcast in any window
    b = new_pass(0, 0);
    plan_pass(0, b, 1, t0, -1);

    // Soft pass without a grid pass: the queue fills after four inverses
    b = new_pass(1, 1);
    void'(add_segment(1, 1, t0 + 5, PASS_SAMPLES, 2, 1, 1, 1, b));
    wait_idle();
    dropped_expected = WINDOWS - 4;
    apb_check(12'h060);

    // The four inverses left queued are dropped at window 0's slot of the
    // next pass, here a DMRS-only one, so the refinement pass behind it
    // finds an empty queue and is broadcast in full
    t0 = cyc + 40;
    b = new_pass(1, 0);
    plan_pass(1, b, 0, t0, -1);
    b = new_pass(1, 1);
    plan_pass(1, b, 1, t0 + PASS_SAMPLES, 300);
    wait_idle();
    apb_check(12'h060);
    core_reset(3);
    wait_edge(reset_end + APB_SETTLE);
    apb_check(12'h060);
  endtask

  // ---------------------------------------------------------------
  // APB reset at every edge of a read, then an access from Kp + 2
  // ---------------------------------------------------------------

  task automatic apb_reset_edges();
    logic [31:0] rdata;
    bit          err, done;
    longint      response;

    apb_transfer(0, 12'h000, '0, rdata, err, done);
    response = apb_done_edge - apb_setup_edge;
    $display("APB read answered %0d pclk edges after its setup edge", response);

    for (int j = 0; j <= response; j++) begin
      longint p_edge = NEVER;
      longint kp     = NEVER;
      fork
        apb_transfer(0, 12'h000, '0, rdata, err, done);
        begin
          @(posedge apb_psel);
          p_edge = apb_setup_edge + j;
          if (j > 0) begin
            wait (pcyc >= p_edge - 1);
            @(negedge pclk);
          end
          #0.4;
          if (pcyc != p_edge - 1)
            fail($sformatf("test=%s bench plan: presetn falls after pclk edge %0d, not %0d",
                           test_name, pcyc, p_edge - 1));
          presetn = 1'b0;
          repeat (3) begin
            @(posedge pclk);
            #0.1;
            if (apb_pready !== 1'b0)
              fail($sformatf("test=%s pclk=%0d P=%0d setup=%0d apb_pready expected=0 got=%b",
                             test_name, pcyc, p_edge, apb_setup_edge, apb_pready));
            @(negedge pclk);
            #0.1;
            if (apb_pready !== 1'b0)
              fail($sformatf("test=%s pclk=%0d P=%0d setup=%0d apb_pready expected=0 got=%b",
                             test_name, pcyc, p_edge, apb_setup_edge, apb_pready));
          end
          presetn = 1'b1;
          kp      = pcyc + 1;
        end
      join

      // First access with its setup phase at Kp + 2
      wait (pcyc >= kp + 1);
      if (j == response) begin
        apb_write(12'h010, 32'h0000_7E5A);
        if (apb_setup_edge != kp + 2)
          fail($sformatf("test=%s bench plan: write set up at pclk %0d, not Kp + 2 = %0d",
                         test_name, apb_setup_edge, kp + 2));
        apb_check(12'h010);
      end else begin
        apb_transfer(0, 12'h000, '0, rdata, err, done);
        if (apb_setup_edge != kp + 2)
          fail($sformatf("test=%s bench plan: read set up at pclk %0d, not Kp + 2 = %0d",
                         test_name, apb_setup_edge, kp + 2));
        if (!done || err || rdata !== ID_VALUE)
          fail($sformatf("test=%s Kp=%0d read of ID set up at Kp + 2: expected done=1 pslverr=0 prdata=0x%08h got done=%0d pslverr=%0d prdata=0x%08h",
                         test_name, kp, ID_VALUE, done, err, rdata));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Pivots near INV_PIVOT_MIN and correlated layers
  // ---------------------------------------------------------------

  task automatic test_pivots();
    localparam int LEAD    = 300;
    localparam int STAGGER = 700;
    int unsigned minima [2][4] = '{'{64, 21845, 10922, 1}, '{72, 200, 1, 21845}};
    bench_pass   passes [2][4];
    longint      first_sop;
    figures_latency = 1;

    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 4; k++) begin
        passes[c][k] = new_pass(c, 1);
        shape_pivot_pass(passes[c][k], minima[c][k]);
      end
    // A small amplitude keeps the data estimate of a pivot of 1 out of saturation
    apb_write(12'h054, 32'd11);
    first_sop = cyc + 400;
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 4; k++)
        plan_pass(c, passes[c][k], k % 2 + 1, first_sop + c * STAGGER + k * PASS_SAMPLES + LEAD, LEAD);

    // INV_PIVOT_MIN is taken at each soft sop, so it is written between them
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 2; c++) begin
        longint sop = first_sop + c * STAGGER + k * PASS_SAMPLES;
        if (k > 0 || c > 0) wait_edge(sop - STAGGER + 4);
        apb_write(12'h058, minima[c][k]);
        if (cyc + 2 >= sop)
          fail($sformatf("test=%s bench plan: INV_PIVOT_MIN written at edge %0d, soft sop at %0d",
                         test_name, cyc, sop));
      end
    wait_idle();
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 4; k++)
        if (passes[c][k].soft_pivot != minima[c][k] || !passes[c][k].bcast)
          fail($sformatf("test=%s bench plan: carrier %0d pass %0d took minimum %0d, not %0d",
                         test_name, c, k, passes[c][k].soft_pivot, minima[c][k]));
    apb_check(12'h060);
  endtask

  // ---------------------------------------------------------------
  // Joint solve followed by windows without one
  // ---------------------------------------------------------------

  task automatic test_solve_schedule();
    int        passes0 [4] = '{2, 0, 1, 2};
    bit        soft0   [4] = '{1, 0, 1, 0};
    int        passes1 [4] = '{1, 2, 1, 0};
    bit        soft1   [4] = '{1, 1, 0, 0};
    longint    t0 = cyc + 520;
    bench_pass b;
    figures_latency = 1;

    // Back to back on both carriers, carrier 1 thirteen cycles behind
    for (int k = 0; k < 4; k++) begin
      b = new_pass(0, soft0[k]);
      if (soft0[k]) shape_absent_layers(b, 0);
      plan_pass(0, b, passes0[k], t0 + k * PASS_SAMPLES, soft0[k] ? 480 : -1);
      b = new_pass(1, soft1[k]);
      if (soft1[k]) shape_absent_layers(b, 1);
      plan_pass(1, b, passes1[k], t0 + 13 + k * PASS_SAMPLES, soft1[k] ? 40 : -1);
    end
    wait_idle();
    apb_check(12'h060);
  endtask

  // ---------------------------------------------------------------
  // Core reset in the FIR's tail after a pass
  // ---------------------------------------------------------------

  task automatic test_tail_reset();
    // Cycles from the end of the pass to the edge A + 2 of the reset. The
    // third reset falls 44 to 46 cycles before the end, while the FIR
    // shifts the band edge in after the last LS position.
    int        tail0 [3] = '{1, 3, -46};
    int        tail1 [3] = '{6, 14, -44};
    int        kinds0 [4] = '{0, 2, 2, 1};
    int        kinds1 [4] = '{1, 0, 1, 2};
    int        leads0 [4] = '{300, 200, 250, 100};
    int        leads1 [4] = '{300, 200, 350, 450};
    longint    start = cyc + 480;
    bench_pass b;
    figures_latency = 1;

    for (int round = 0; round < 4; round++) begin
      int     ahead = (round < 3) ? tail1[round] - tail0[round] : 7;
      longint reset_at;

      b = new_pass(0, kinds0[round] != 0);
      plan_pass(0, b, kinds0[round], start, leads0[round]);
      b = new_pass(1, kinds1[round] != 0);
      plan_pass(1, b, kinds1[round], start - ahead, leads1[round]);
      if (round == 3) break;

      reset_at = start + PASS_SAMPLES + tail0[round] - RESET_DELAY;
      wait_edge(reset_at - 2);
      core_reset_assert();
      if (reset_first != reset_at)
        fail($sformatf("test=%s bench plan: reset at edge %0d, not %0d", test_name, reset_first, reset_at));
      $display("core reset %0d and %0d cycles from the end of the passes on carriers 0 and 1",
               reset_first + RESET_DELAY - start - PASS_SAMPLES,
               reset_first + RESET_DELAY - start + ahead - PASS_SAMPLES);
      repeat (2) @(negedge clk);
      core_reset_release();
      start = reset_end + 480;
    end
    wait_idle();
    apb_check(12'h060);
  endtask

  initial begin
    // The design's assertions judge states reached from a reset. From a
    // random start the registers hold any values until both resets have
    // acted, so the assertions are turned on at the end of power_on.
    $assertoff;
    grid_in_valid = '0;
    grid_in_sop   = '0;
    grid_in_pass  = '0;
    grid_in_data  = '0;
    soft_in_valid = '0;
    soft_in_sop   = '0;
    soft_in_pass  = '0;
    soft_in_data  = '0;
    void'($value$plusargs("test=%s", test_name));
    seed = 32'h0DAC_E5ED;
    void'($value$plusargs("seed=%d", seed));
    seed_generators(seed);
    wait (clocks_on);
    fork
      begin
        wait_edge(WATCHDOG);
        fail($sformatf("test=%s watchdog expired at cycle %0d", test_name, cyc));
        finish_run();
      end
    join_none
    power_on();
    case (test_name)
      "workload":    test_workload();
      "vectors":     test_vectors();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "cfg":         test_cfg();
      "soft_leads":  test_soft_leads();
      "corner_data": test_corner_data();
      "status":      test_status();
      "pivots":      test_pivots();
      "solve_schedule": test_solve_schedule();
      "tail_reset":  test_tail_reset();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
