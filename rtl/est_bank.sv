// =====================================================================
// est_bank.sv   interpolation, combination and ping-pong estimate banks
// =====================================================================

module est_bank
  import dace_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ig_sop,
  input  logic         f_valid,
  input  logic         f_first,
  input  logic [1:0]   f_port,
  input  logic [31:0]  f_data,
  input  logic [3:0]   js_ok,
  input  logic [127:0] js_data,
  input  logic [3:0]   cfg_weight,
  output logic         eb_valid,
  output logic         eb_sow,
  output logic [7:0]   eb_window,
  output logic         eb_dmrs_only,
  output logic [63:0]  eb_data
);

  // An even tap count centres F[q] half a position early, so a window
  // needs positions 6w to 6w + 6 and the last F of a pass is queued twice
  // to stand for position P. An odd count needs 6w - 1 to 6w + 6, and the
  // first F of a pass is queued twice to stand for position -1. Either
  // way the half window holds four entries and every pop takes two.
  localparam int ODD        = FIR_TAPS % 2;
  localparam int AHEAD      = FIR_TAPS - 1 - FIR_TAPS / 2;
  localparam int SHIFT      = 2 - 2 * ODD;
  localparam int SLOTS      = 3 + ODD;
  localparam int NEEDED     = 7 + ODD;
  localparam int HALF_NEED  = 4;

  // The worst case is a pass that follows the last one with no gap. The
  // last two windows then wait beside the first two of the next pass.
  localparam int DEPTH = 16 + ODD - AHEAD;

  // The schedule's first cycle follows edge T0 + 326, two edges before
  // the broadcast result is sampled, and ig_sop shows after edge T0 + 1.
  localparam logic [8:0] START_DELAY = 9'(BANK_WRITE - 4);

  // Words go out part by part (subcarriers 8t to 8t + 7 of every layer),
  // from offset 2 so that the bank takes them at T0 + 330 to T0 + 341
  localparam logic [7:0] WORD_FIRST = 8'd2;

  // =====================================================================
  // Window schedule
  // =====================================================================

  logic [8:0] start_count;
  logic       start;
  logic       active;
  logic [7:0] window;
  logic       half;
  logic [7:0] offset;
  logic       window_end;
  logic       bank;
  logic [5:0] base;
  logic [3:0] weight;
  logic [3:0] inverse;

  assign start      = start_count == 9'd1;
  assign window_end = active & (offset == (half ? 8'd83 : 8'd167));

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
    end else if (ig_sop) begin
      start_count <= START_DELAY;
    end else if (start_count != 9'd0) begin
      start_count <= start_count - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      window <= '0;
      half   <= 1'b0;
      offset <= '0;
    end else if (start) begin
      active <= 1'b1;
      window <= '0;
      half   <= 1'b0;
      offset <= '0;
    end else if (window_end) begin
      active <= ~half;
      window <= window + 8'd1;
      half   <= window == 8'd135;
      offset <= '0;
    end else if (active) begin
      offset <= offset + 8'd1;
    end
  end

  // Bank N mod 2 at word 12 ((N div 2) mod 5), N counting windows
  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= 1'b0;
      base <= '0;
    end else if (window_end) begin
      bank <= ~bank;
      if (bank) begin
        base <= (base == 6'd48) ? 6'd0 : base + 6'd12;
      end
    end
  end

  // The pass's weight, taken when its schedule starts because the last
  // windows are read after the next pass has taken its configuration
  always_ff @(posedge clk) begin
    if (start) begin
      weight  <= (cfg_weight > 4'd8) ? 4'd8 : cfg_weight;
      inverse <= 4'd8 - ((cfg_weight > 4'd8) ? 4'd8 : cfg_weight);
    end
  end

  // =====================================================================
  // Word sequence
  // =====================================================================

  logic [3:0] word_index;
  logic [1:0] word_layer;
  logic [1:0] word_part;
  logic       word_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_index <= '0;
    end else if (active && offset == WORD_FIRST - 8'd1) begin
      word_valid <= 1'b1;
      word_index <= '0;
    end else if (word_valid) begin
      word_valid <= word_index != (half ? 4'd7 : 4'd11);
      word_index <= word_index + 4'd1;
    end
  end

  assign word_layer = word_index[1:0];
  assign word_part  = word_index[3:2];

  // =====================================================================
  // F queue
  // =====================================================================

  // Entry 0 holds the first position that the next word needs. Each entry
  // is filled port by port as the FIR delivers, and two positions leave
  // after each part of the window.
  logic [31:0] fifo [DEPTH][4];
  logic [4:0]  fifo_count;
  logic [4:0]  fifo_tail;
  logic        pop;
  logic        twice;
  logic [1:0]  push_count;

  generate
    if (ODD == 1) begin : g_odd
      assign twice = f_first;
    end else begin : g_even
      logic [9:0] position;
      logic       f_last;

      always_ff @(posedge clk) begin
        if (f_valid && f_port == 2'd3) begin
          position <= f_first ? 10'd1 : position + 10'd1;
        end
      end

      assign f_last = ~f_first & (position == 10'(LS_POSITIONS - 1));
      assign twice  = f_last;
    end
  endgenerate

  assign pop        = word_valid & (word_layer == 2'd3);
  assign fifo_tail  = fifo_count - (pop ? 5'd2 : 5'd0);
  assign push_count = (f_valid && f_port == 2'd3) ? (twice ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_tail + 5'(push_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int lane_port = 0; lane_port < 4; lane_port++) begin
        if (f_valid && f_port == 2'(lane_port)
            && (fifo_tail == 5'(entry) || (twice && fifo_tail + 5'd1 == 5'(entry)))) begin
          fifo[entry][lane_port] <= f_data;
        end else if (pop && entry + 2 < DEPTH) begin
          fifo[entry][lane_port] <= fifo[(entry + 2) % DEPTH][lane_port];
        end
      end
    end
  end

  // =====================================================================
  // Broadcast result, sampled at T0 + 328
  // =====================================================================

  // wgt D + 4 per layer, so that the mix at the read is a single sum
  logic [3:0]         layer_ok;
  logic signed [20:0] data_term_i [4];
  logic signed [20:0] data_term_q [4];

  always_ff @(posedge clk) begin
    if (active && offset == 8'd1) begin
      layer_ok <= js_ok;
      for (int layer = 0; layer < 4; layer++) begin
        data_term_i[layer] <= 21'(signed'({1'b0, weight})) * 21'(signed'(js_data[32*layer +: 16])) + 21'sd4;
        data_term_q[layer] <= 21'(signed'({1'b0, weight})) * 21'(signed'(js_data[32*layer + 16 +: 16])) + 21'sd4;
      end
    end
  end

  // =====================================================================
  // Interpolation into the bank word
  // =====================================================================

  // Slots are entries 0 up of the word's layer. In the half window the
  // position after the last one of the pass repeats it.
  logic [31:0] slot_value [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (ODD == 1 && half && word_part == 2'd1 && slot == 2) begin
        slot_value[slot] = fifo[1][word_layer];
      end else begin
        slot_value[slot] = fifo[slot][word_layer];
      end
    end
  end

  // Value v is subcarrier 8t + v and weighs its nearest position against
  // the one below (phase 0, 1) or above (phase 2, 3)
  logic [255:0] write_data;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int value = 0; value < 8; value++) begin
        for (int comp = 0; comp < 2; comp++) begin
          int phase;
          int near_slot;
          int far_slot;
          int far_weight;
          logic signed [18:0] near;
          logic signed [18:0] far;
          logic signed [18:0] sum;
          phase      = (value + SHIFT) % 4;
          near_slot  = (value + SHIFT) / 4 + ODD;
          far_slot   = (phase < 2) ? near_slot - 1 : near_slot + 1;
          far_weight = (phase == 0 || phase == 3) ? 3 : 1;
          near       = 19'(signed'(slot_value[near_slot % SLOTS][16*comp +: 16]));
          far        = 19'(signed'(slot_value[far_slot % SLOTS][16*comp +: 16]));
          sum        = near * 19'(8 - far_weight) + far * 19'(far_weight) + 19'sd4;
          write_data[32*value + 16*comp +: 16] <= sum[18:3];
        end
      end
    end
  end

  // =====================================================================
  // Read sequence, beat b requested at T0 + 346 + b
  // =====================================================================

  logic       read_active;
  logic [1:0] read_layer;
  logic [3:0] read_index;
  logic       read_word_start;
  logic       read_last;

  assign read_last       = read_index == (half ? 4'd5 : 4'd11);
  assign read_word_start = read_active & (read_index[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_layer  <= '0;
      read_index  <= '0;
    end else if (active && offset == 8'd18) begin
      read_active <= 1'b1;
      read_layer  <= '0;
      read_index  <= '0;
    end else if (read_active) begin
      if (read_last) begin
        read_index  <= '0;
        read_layer  <= read_layer + 2'd1;
        read_active <= read_layer != 2'd3;
      end else begin
        read_index <= read_index + 4'd1;
      end
    end
  end

  // =====================================================================
  // Bank requests
  // =====================================================================

  logic [1:0]   ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_rdata [2];

  // Write requests are loaded beside the interpolated data of the same word
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= '0;
    end else begin
      ram_ce[0] <= (word_valid | read_word_start) & ~bank;
      ram_ce[1] <= (word_valid | read_word_start) & bank;
    end
    ram_we <= word_valid;
    if (word_valid) begin
      ram_addr <= base + 6'(word_layer) * 6'd3 + 6'(word_part);
    end else begin
      ram_addr <= base + 6'(read_layer) * 6'd3 + 6'(read_index[3:2]);
    end
  end

  sram_64x256 u_est_ram0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (write_data),
    .rdata   (ram_rdata[0])
  );

  sram_64x256 u_est_ram1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (write_data),
    .rdata   (ram_rdata[1])
  );

  // =====================================================================
  // Beat register and combination
  // =====================================================================

  // Beat tags follow the request to the SRAM output register, and the
  // bank select is taken after that register.
  logic [2:0] tag_valid;
  logic [2:0] tag_sow;
  logic [1:0] tag_slice [3];
  logic [1:0] tag_layer [3];
  logic [2:0] tag_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_active};
    end
    tag_sow      <= {tag_sow[1:0], (read_layer == 2'd0) & (read_index == 4'd0)};
    tag_slice[0] <= read_index[1:0];
    tag_slice[1] <= tag_slice[0];
    tag_slice[2] <= tag_slice[1];
    tag_layer[0] <= read_layer;
    tag_layer[1] <= tag_layer[0];
    tag_layer[2] <= tag_layer[1];
    tag_bank     <= {tag_bank[1:0], bank};
  end

  // The bank holds I. E = ((8 - wgt) I + wgt D + 4) >> 3 where the layer
  // has a broadcast, else E = I. The mix is convex, so no saturation is
  // needed.
  logic [63:0] beat_value;
  logic        beat_ok;
  logic [63:0] beat_mix;

  assign beat_value = ram_rdata[tag_bank[2]][64*tag_slice[2] +: 64];
  assign beat_ok    = layer_ok[tag_layer[2]];

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      for (int comp = 0; comp < 2; comp++) begin
        logic signed [20:0] estimate;
        logic signed [20:0] scaled_high;
        logic signed [20:0] scaled_mid;
        logic signed [20:0] scaled_low;
        logic signed [20:0] data_term;
        logic signed [20:0] mix;
        estimate    = 21'(signed'(beat_value[32*value + 16*comp +: 16]));
        scaled_high = inverse[3] ? (estimate <<< 3) : (inverse[2] ? (estimate <<< 2) : 21'sd0);
        scaled_mid  = inverse[1] ? (estimate <<< 1) : 21'sd0;
        scaled_low  = inverse[0] ? estimate : 21'sd0;
        data_term   = (comp == 0) ? data_term_i[tag_layer[2]] : data_term_q[tag_layer[2]];
        mix         = scaled_high + scaled_mid + scaled_low + data_term;
        beat_mix[32*value + 16*comp +: 16] = beat_ok ? mix[18:3] : estimate[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eb_valid <= 1'b0;
    end else begin
      eb_valid <= tag_valid[2];
    end
    if (tag_valid[2]) begin
      eb_sow       <= tag_sow[2];
      eb_window    <= window;
      eb_dmrs_only <= ~beat_ok;
      eb_data      <= beat_mix;
    end else begin
      eb_sow       <= 1'b0;
      eb_window    <= '0;
      eb_dmrs_only <= 1'b0;
      eb_data      <= '0;
    end
  end

  // =====================================================================
  // Checks
  // =====================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(active && offset == WORD_FIRST) || fifo_count >= (half ? 5'(HALF_NEED) : 5'(NEEDED)))
        else $error("F queue short of a window at its write");
      assert (5'(fifo_tail) + 5'(push_count) <= 5'(DEPTH))
        else $error("F queue overflow");
      assert (!(word_valid && read_word_start))
        else $error("bank write and read on one cycle");
    end
  end

endmodule
