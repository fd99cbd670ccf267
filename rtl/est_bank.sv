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

  // An even tap count centres F[q] half a position early, so the
  // interpolation reads two subcarriers further on and a window needs
  // positions 6w to 6w + 6. An odd count needs 6w - 1 to 6w + 6, and the
  // first F of a pass is queued twice to stand for position -1.
  localparam int ODD        = FIR_TAPS % 2;
  localparam int AHEAD      = FIR_TAPS - 1 - FIR_TAPS / 2;
  localparam int SHIFT      = 2 - 2 * ODD;
  localparam int SLOTS      = 3 + ODD;
  localparam int NEEDED     = 7 + ODD;
  localparam int FIRST_PUSH = 1 + ODD;
  localparam int HALF_POP   = 3 + ODD;
  localparam int CLAMP_SLOT = 1 + ODD;

  // The worst case is a pass that follows the last one with no gap. The
  // last two windows then wait beside the first two of the next pass.
  localparam int DEPTH = 15 + 2 * ODD - AHEAD;

  // The schedule's first cycle follows edge T0 + 326, two edges before
  // the broadcast result is sampled, and ig_sop shows after edge T0 + 1.
  localparam logic [8:0] START_DELAY = 9'(BANK_WRITE - 4);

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
  // windows are combined after the next pass has taken its configuration
  always_ff @(posedge clk) begin
    if (start) begin
      weight  <= (cfg_weight > 4'd8) ? 4'd8 : cfg_weight;
      inverse <= 4'd8 - ((cfg_weight > 4'd8) ? 4'd8 : cfg_weight);
    end
  end

  // =====================================================================
  // F queue
  // =====================================================================

  // Entry 0 holds the first position of the window being written. Each
  // entry is filled port by port as the FIR delivers, and a window's
  // positions leave with its last word.
  logic [31:0] fifo [DEPTH][4];
  logic [4:0]  fifo_count;
  logic [4:0]  fifo_tail;
  logic        pop;
  logic [2:0]  pop_count;
  logic [1:0]  push_count;

  assign pop        = active & (offset == 8'd11);
  assign pop_count  = half ? 3'(HALF_POP) : 3'd6;
  assign fifo_tail  = fifo_count - (pop ? 5'(pop_count) : 5'd0);
  assign push_count = (f_valid && f_port == 2'd3) ? (f_first ? 2'(FIRST_PUSH) : 2'd1) : 2'd0;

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
            && (fifo_tail == 5'(entry) || (FIRST_PUSH == 2 && f_first && fifo_tail + 5'd1 == 5'(entry)))) begin
          fifo[entry][lane_port] <= f_data;
        end else if (pop && half && entry + HALF_POP < DEPTH) begin
          fifo[entry][lane_port] <= fifo[(entry + HALF_POP) % DEPTH][lane_port];
        end else if (pop && !half && entry + 6 < DEPTH) begin
          fifo[entry][lane_port] <= fifo[(entry + 6) % DEPTH][lane_port];
        end
      end
    end
  end

  // =====================================================================
  // Broadcast result, sampled at T0 + 328
  // =====================================================================

  // wgt D + 4 per layer, so that the mix below is a single sum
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
  // Write pipeline: select, interpolate, combine
  // =====================================================================

  logic [1:0] word_layer;
  logic [1:0] word_part;
  logic       word_valid;

  always_comb begin
    word_layer = 2'd0;
    word_part  = 2'd0;
    for (int word = 0; word < 12; word++) begin
      if (offset[3:0] == 4'(word)) begin
        word_layer = 2'(word / 3);
        word_part  = 2'(word % 3);
      end
    end
  end

  assign word_valid = active & (offset < 8'd12) & ~(half & (word_part == 2'd2));

  // Word t of a layer starts at entry 2t. In the half window the position
  // after the last one of the pass repeats it.
  logic        select_valid;
  logic [3:0]  select_word;
  logic [1:0]  select_layer;
  logic [31:0] select_slot [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= word_valid;
    end
    if (word_valid) begin
      select_word  <= offset[3:0];
      select_layer <= word_layer;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (half && word_part == 2'd1 && slot == CLAMP_SLOT) begin
          select_slot[slot] <= fifo[2 + CLAMP_SLOT - 1][word_layer];
        end else begin
          select_slot[slot] <= fifo[2*word_part + 2'(slot)][word_layer];
        end
      end
    end
  end

  // Value v is subcarrier 8t + v and weighs its nearest position against
  // the one below (phase 0, 1) or above (phase 2, 3)
  logic        interp_valid;
  logic [3:0]  interp_word;
  logic [1:0]  interp_layer;
  logic [31:0] interp_value [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= select_valid;
    end
    if (select_valid) begin
      interp_word  <= select_word;
      interp_layer <= select_layer;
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
          near       = 19'(signed'(select_slot[near_slot % SLOTS][16*comp +: 16]));
          far        = 19'(signed'(select_slot[far_slot % SLOTS][16*comp +: 16]));
          sum        = near * 19'(8 - far_weight) + far * 19'(far_weight) + 19'sd4;
          interp_value[value][16*comp +: 16] <= sum[18:3];
        end
      end
    end
  end

  // E = ((8 - wgt) I + wgt D + 4) >> 3 where the layer has a broadcast,
  // else E = I. The mix is convex, so no saturation is needed.
  logic [255:0] write_data;

  always_ff @(posedge clk) begin
    if (interp_valid) begin
      for (int value = 0; value < 8; value++) begin
        for (int comp = 0; comp < 2; comp++) begin
          logic signed [20:0] estimate;
          logic signed [20:0] scaled_high;
          logic signed [20:0] scaled_mid;
          logic signed [20:0] scaled_low;
          logic signed [20:0] data_term;
          logic signed [20:0] mix;
          estimate    = 21'(signed'(interp_value[value][16*comp +: 16]));
          scaled_high = inverse[3] ? (estimate <<< 3) : (inverse[2] ? (estimate <<< 2) : 21'sd0);
          scaled_mid  = inverse[1] ? (estimate <<< 1) : 21'sd0;
          scaled_low  = inverse[0] ? estimate : 21'sd0;
          data_term   = (comp == 0) ? data_term_i[interp_layer] : data_term_q[interp_layer];
          mix         = scaled_high + scaled_mid + scaled_low + data_term;
          if (layer_ok[interp_layer]) begin
            write_data[32*value + 16*comp +: 16] <= mix[18:3];
          end else begin
            write_data[32*value + 16*comp +: 16] <= estimate[15:0];
          end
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

  // Write requests are loaded beside the combined data of the same word
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= '0;
    end else begin
      ram_ce[0] <= (interp_valid | read_word_start) & ~bank;
      ram_ce[1] <= (interp_valid | read_word_start) & bank;
    end
    ram_we <= interp_valid;
    if (interp_valid) begin
      ram_addr <= base + 6'(interp_word);
    end else begin
      ram_addr <= base + 6'(read_layer) * 6'd3 + 6'(read_index[3:2]);
    end
  end

  sram_64x256 u_est_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (write_data),
    .rdata (ram_rdata[0])
  );

  sram_64x256 u_est_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (write_data),
    .rdata (ram_rdata[1])
  );

  // =====================================================================
  // Beat register
  // =====================================================================

  // Beat tags follow the request to the SRAM output register, and the
  // bank select is taken after that register.
  logic [2:0] tag_valid;
  logic [2:0] tag_sow;
  logic [1:0] tag_slice [3];
  logic [2:0] tag_dmrs_only;
  logic [2:0] tag_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_active};
    end
    tag_sow       <= {tag_sow[1:0], (read_layer == 2'd0) & (read_index == 4'd0)};
    tag_slice[0]  <= read_index[1:0];
    tag_slice[1]  <= tag_slice[0];
    tag_slice[2]  <= tag_slice[1];
    tag_dmrs_only <= {tag_dmrs_only[1:0], ~layer_ok[read_layer]};
    tag_bank      <= {tag_bank[1:0], bank};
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
      eb_dmrs_only <= tag_dmrs_only[2];
      eb_data      <= ram_rdata[tag_bank[2]][64*tag_slice[2] +: 64];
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
      assert (!(active && offset == 8'd0) || fifo_count >= (half ? 5'(HALF_POP) : 5'(NEEDED)))
        else $error("F queue short of a window at its write");
      assert (5'(fifo_tail) + 5'(push_count) <= 5'(DEPTH))
        else $error("F queue overflow");
      assert (!(interp_valid && read_word_start))
        else $error("bank write and read on one cycle");
    end
  end

endmodule
