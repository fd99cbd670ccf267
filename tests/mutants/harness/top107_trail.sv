// =====================================================================
// top107_trail.sv   top mutant 107, grid reads trail the soft writes
// =====================================================================
//
// The harness of step same_data, with ig_valid, ig_sop, ig_pass and
// ig_refine taken from the ingress of the partition on free grid inputs.
// The soft stream stays free, except for the soft lead at a grid pass's
// sop: no soft start of the same pass number in that cycle or the seven
// before it. In a refinement pass whose tag was set since the reset at
// its sop, every read of the watched word finds a word written since the
// reset, and every sample whose soft_x comes from that word agrees in a
// and b. For every refinement sample, soft_x four cycles later comes
// from a read of the same pass and from the half of the word that the
// sample's parity selects.

module top107_trail (
  input logic clk, rst,
  input logic soft_in_valid, soft_in_sop,
  input logic [1:0] soft_in_pass,
  input logic [95:0] soft_in_data,
  input logic grid_in_valid, grid_in_sop,
  input logic [1:0] grid_in_pass,
  input logic [63:0] grid_in_data,
  input logic [7:0] watch,
  input logic [127:0] other_a0, other_a1, other_b0, other_b1
);
  logic ig_valid, ig_sop, ig_eop, ig_refine, ig_half, ig_sow, ig_eow;
  logic [1:0] ig_pass; logic [63:0] ig_data; logic [7:0] ig_win; logic [3:0] ig_sym, ig_pair;
  part_ingress u_part_ingress (.clk, .rst, .scan_en(1'b0), .grid_in_valid, .grid_in_sop, .grid_in_pass, .grid_in_data,
    .ig_valid, .ig_sop, .ig_eop, .ig_pass, .ig_refine, .ig_data, .ig_win, .ig_half, .ig_sym, .ig_pair, .ig_sow, .ig_eow);

  logic [95:0] x_a, x_b;
  soft_skew a (.clk, .rst, .scan_en(1'b0), .soft_in_valid, .soft_in_sop, .soft_in_pass, .soft_in_data,
    .ig_valid, .ig_sop, .ig_pass, .ig_refine, .soft_x(x_a));
  soft_skew_mut b (.clk, .rst, .scan_en(1'b0), .soft_in_valid, .soft_in_sop, .soft_in_pass, .soft_in_data,
    .ig_valid, .ig_sop, .ig_pass, .ig_refine, .soft_x(x_b));

  // Watched words
  // The front end ignores the anyconst attribute, so watch is a free
  // input held from the first edge on.
  logic [7:0] watch_q;
  logic       fixed = 1'b0;

  always_ff @(posedge clk) begin
    watch_q <= watch;
    fixed   <= 1'b1;
  end

  always_comb begin
    assume (!fixed || watch == watch_q);
  end

  assign a.u_soft_ram0.u_macro.watch = watch;
  assign a.u_soft_ram1.u_macro.watch = watch;
  assign b.u_soft_ram0.u_macro.watch = watch + 8'd32;
  assign b.u_soft_ram1.u_macro.watch = watch + 8'd32;
  assign a.u_soft_ram0.u_macro.other = other_a0;
  assign a.u_soft_ram1.u_macro.other = other_a1;
  assign b.u_soft_ram0.u_macro.other = other_b0;
  assign b.u_soft_ram1.u_macro.other = other_b1;

  // =====================================================================
  // Soft lead
  // =====================================================================

  // Cycles since the last soft start of each pass number, held at 8.
  // They start at 8, for no start came before the first edge.
  logic       soft_start;
  logic [3:1][3:0] start_age = {3{4'd8}};
  logic [1:0] tag_index;

  assign soft_start = a.write_enable && a.start;
  assign tag_index  = ig_pass[1] ? (ig_pass[0] ? 2'd3 : 2'd2) : 2'd1;

  always_ff @(posedge clk) begin
    for (int q = 1; q <= 3; q++) begin
      if (soft_start && a.port_pass == 2'(q)) begin
        start_age[q] <= 4'd1;
      end else if (start_age[q] != 4'd8) begin
        start_age[q] <= start_age[q] + 4'd1;
      end
    end
  end

  always_comb begin
    if (ig_valid && ig_sop && ig_refine) begin
      assume (start_age[tag_index] == 4'd8 && !(soft_start && a.port_pass == ig_pass));
    end
  end

  // =====================================================================
  // Ghosts of step skew
  // =====================================================================

  logic       armed = 1'b0;
  logic [3:1] set = '0;
  logic       rotated = 1'b0;
  logic       from_set;

  assign from_set = ig_sop ? set[tag_index] : rotated;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
    if (rst) begin
      set <= '0;
    end else if (soft_start) begin
      set[a.port_pass] <= 1'b1;
    end
    if (rst) begin
      rotated <= 1'b0;
    end else if (a.read_enable) begin
      rotated <= from_set;
    end
  end

  // =====================================================================
  // Ghosts of step same_data
  // =====================================================================

  logic written = 1'b0;
  logic good_macro = 1'b0;
  logic good_rdata = 1'b0;
  logic good_hold = 1'b0;
  logic good_x = 1'b0;
  logic good_access;

  assign good_access = armed && written && a.ram_address == watch && (a.write_now || (a.read_now && from_set));

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else if (armed && a.write_now && a.ram_address == watch) begin
      written <= 1'b1;
    end
    good_macro <= a.ram_ce && good_access;
    if (a.u_soft_ram0.read_taken || rst) begin
      good_rdata <= good_macro;
    end
    if (a.read_enable) begin
      if (a.read_slot) begin
        good_hold <= good_rdata;
      end
      if (a.read_slot & a.late_phase) begin
        good_x <= good_rdata;
      end else begin
        good_x <= good_hold;
      end
    end
  end

  // =====================================================================
  // Words written since the reset
  // =====================================================================

  // Writes since the reset, held at 256. Until then the first soft pass
  // is the only one, it started at word 0, and the words written are
  // exactly those below the count.
  logic [8:0] filled = '0;
  logic       full;

  assign full = filled == 9'd256;

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else if (armed && a.write_now && !full) begin
      filled <= filled + 9'd1;
    end
  end

  // =====================================================================
  // Tracked pass
  // =====================================================================

  // A refinement pass whose tag was set since the reset at its sop, up
  // to its last sample
  logic lead = 1'b0;
  logic tracked;

  assign tracked = armed && ig_valid && ig_refine && (ig_sop ? set[tag_index] : lead);

  always_ff @(posedge clk) begin
    lead <= !rst && tracked;
  end

  // =====================================================================
  // Where each word in the read pipeline came from
  // =====================================================================

  // Position of the ingress in its pass
  logic [14:0] position;

  assign position = ig_half ? 15'(dace_pkg::HALF_START) + 15'(ig_sym) * 15'd6 + 15'(ig_pair)
                            : 15'(ig_win) * 15'(dace_pkg::WINDOW_SAMPLES) + 15'(ig_sym) * 15'd12 + 15'(ig_pair);

  // Refinement samples, four cycles deep: valid, epoch, position and
  // whether the pass is tracked. Every refinement sop starts a new
  // epoch. A reset clears the samples, because corr drops the window
  // that a reset cuts.
  logic [3:0]  pipe_valid = '0;
  logic [3:0]  pipe_epoch = '0;
  logic [14:0] pipe_position [4];
  logic [3:0]  pipe_tracked = '0;
  logic        refine_now;
  logic        epoch_now;

  assign refine_now = ig_valid && ig_refine;
  assign epoch_now  = pipe_epoch[0] ^ (refine_now && ig_sop);

  always_ff @(posedge clk) begin
    pipe_epoch <= {pipe_epoch[2:0], epoch_now};
    pipe_position[0] <= position;
    for (int i = 1; i < 4; i++) begin
      pipe_position[i] <= pipe_position[i-1];
    end
    if (rst) begin
      pipe_valid   <= '0;
      pipe_tracked <= '0;
    end else begin
      pipe_valid   <= {pipe_valid[2:0], refine_now};
      pipe_tracked <= {pipe_tracked[2:0], tracked};
    end
  end

  // Reads of the pass so far, and for the macro output, the SRAM output
  // register, the read holding register and soft_x: whether the word came
  // from a read, its epoch, its number in the pass, whether it was the
  // watched word, and for soft_x which half it took
  logic [13:0] read_count = '0;
  logic [13:0] count_now;

  assign count_now = ig_sop ? '0 : read_count;

  always_ff @(posedge clk) begin
    read_count <= count_now + 14'(a.read_now);
  end

  logic        macro_read = 1'b0, macro_epoch = 1'b0, macro_watch = 1'b0;
  logic        rdata_read = 1'b0, rdata_epoch = 1'b0, rdata_watch = 1'b0;
  logic        hold_read = 1'b0, hold_epoch = 1'b0, hold_watch = 1'b0;
  logic        x_read = 1'b0, x_epoch = 1'b0, x_watch = 1'b0, x_high = 1'b0;
  logic [13:0] macro_count = '0, rdata_count = '0, hold_count = '0, x_count = '0;

  always_ff @(posedge clk) begin
    macro_read  <= a.read_now && !a.write_now;
    macro_epoch <= epoch_now;
    macro_count <= count_now;
    macro_watch <= a.ram_address == watch;
    if (a.u_soft_ram0.read_taken || rst) begin
      rdata_read  <= macro_read;
      rdata_epoch <= macro_epoch;
      rdata_count <= macro_count;
      rdata_watch <= macro_watch;
    end
    if (a.read_enable) begin
      if (a.read_slot) begin
        hold_read  <= rdata_read;
        hold_epoch <= rdata_epoch;
        hold_count <= rdata_count;
        hold_watch <= rdata_watch;
      end
      if (a.read_slot & a.late_phase) begin
        x_read  <= rdata_read;
        x_epoch <= rdata_epoch;
        x_count <= rdata_count;
        x_watch <= rdata_watch;
        x_high  <= 1'b0;
      end else begin
        x_read  <= hold_read;
        x_epoch <= hold_epoch;
        x_count <= hold_count;
        x_watch <= hold_watch;
        x_high  <= a.read_slot | a.late_phase;
      end
    end
  end

  // =====================================================================
  // Properties
  // =====================================================================

  // Both lanes of both copies load their output registers together
  logic rdata_gates_agree;
  assign rdata_gates_agree = a.u_soft_ram0.read_taken == b.u_soft_ram0.read_taken
                             && a.u_soft_ram1.read_taken == a.u_soft_ram0.read_taken
                             && b.u_soft_ram1.read_taken == a.u_soft_ram0.read_taken
                             && a.u_soft_ram0.u_rdata_gate.u_icg.enable_latch == b.u_soft_ram0.u_rdata_gate.u_icg.enable_latch
                             && a.u_soft_ram1.u_rdata_gate.u_icg.enable_latch == a.u_soft_ram0.u_rdata_gate.u_icg.enable_latch
                             && b.u_soft_ram1.u_rdata_gate.u_icg.enable_latch == a.u_soft_ram0.u_rdata_gate.u_icg.enable_latch;

  logic same;
  assign same = a.read_slot == b.read_slot && a.port_valid == b.port_valid && a.port_sop == b.port_sop
                && a.port_pass == b.port_pass && a.port_data == b.port_data && a.in_pass == b.in_pass
                && a.sample == b.sample && a.pending == b.pending && a.hold_low == b.hold_low
                && a.hold_high == b.hold_high && a.drain == b.drain && a.sop_delay == b.sop_delay
                && a.late_phase == b.late_phase && a.write_word == b.write_word && a.tag1 == b.tag1
                && a.tag2 == b.tag2 && a.tag3 == b.tag3 && a.read_word == b.read_word
                && a.u_write_gate.u_icg.enable_latch == b.u_write_gate.u_icg.enable_latch
                && a.u_read_gate.u_icg.enable_latch == b.u_read_gate.u_icg.enable_latch
                && rdata_gates_agree;

  always_comb begin
    // Address relation, as in step skew
    assert (armed || same);
    if (armed) begin
      assert (!(a.pending && a.read_slot));
      assert (b.write_word == a.write_word + 8'd32);
      assert (b.tag1 == (set[1] ? a.tag1 + 8'd32 : a.tag1));
      assert (b.tag2 == (set[2] ? a.tag2 + 8'd32 : a.tag2));
      assert (b.tag3 == (set[3] ? a.tag3 + 8'd32 : a.tag3));
      assert (!rotated || b.read_word == a.read_word + 8'd32);
      assert (a.read_slot == b.read_slot && a.port_valid == b.port_valid && a.port_sop == b.port_sop
              && a.port_pass == b.port_pass && a.port_data == b.port_data && a.in_pass == b.in_pass
              && a.sample == b.sample && a.pending == b.pending && a.hold_low == b.hold_low
              && a.hold_high == b.hold_high && a.drain == b.drain && a.sop_delay == b.sop_delay
              && a.late_phase == b.late_phase);
      assert (a.ram_ce == b.ram_ce && a.write_now == b.write_now && a.read_now == b.read_now);
      assert (a.write_enable == b.write_enable && a.read_enable == b.read_enable);
      assert (a.u_write_gate.u_icg.enable_latch == b.u_write_gate.u_icg.enable_latch
              && a.u_read_gate.u_icg.enable_latch == b.u_read_gate.u_icg.enable_latch);
      assert (rdata_gates_agree);
      assert (!a.write_now || (b.ram_address == a.ram_address + 8'd32
                               && b.u_soft_ram0.wdata == a.u_soft_ram0.wdata
                               && b.u_soft_ram1.wdata == a.u_soft_ram1.wdata));
      assert (!(a.read_now && from_set) || b.ram_address == a.ram_address + 8'd32);
    end

    // Data, as in step same_data
    assert (!armed || fixed);
    assert (!(good_macro || good_rdata || good_hold || good_x) || armed);
    assert (!written || (armed && a.u_soft_ram0.u_macro.word == b.u_soft_ram0.u_macro.word
                         && a.u_soft_ram1.u_macro.word == b.u_soft_ram1.u_macro.word));
    assert (!good_macro || (a.u_soft_ram0.macro_rdata == b.u_soft_ram0.macro_rdata
                            && a.u_soft_ram1.macro_rdata == b.u_soft_ram1.macro_rdata));
    assert (!good_rdata || (a.ram_rdata[0] == b.ram_rdata[0] && a.ram_rdata[1] == b.ram_rdata[1]));
    assert (!good_hold || (a.hold_read[0] == b.hold_read[0] && a.hold_read[1] == b.hold_read[1]));
    assert (!good_x || x_a == x_b);

    // Claims
    assert (!(tracked && a.read_now && a.ram_address == watch) || good_access);
    if (pipe_valid[3]) begin
      assert (x_read && x_epoch == pipe_epoch[3] && x_count == pipe_position[3][14:1]
              && x_high == pipe_position[3][0]);
      assert (!(pipe_tracked[3] && x_watch) || (good_x && x_a == x_b));
    end
  end

  // =====================================================================
  // Strengthening invariants
  // =====================================================================

  logic [15:0] soft_position;
  logic [15:0] read_position;

  assign soft_position = 16'(a.sample);
  assign read_position = 16'(a.read_word) * 16'd2 + (a.read_slot ? 16'd8 : 16'd7);

  always_comb begin
    // Ingress position
    assert (ig_refine == (ig_pass != 2'd0));
    if (ig_valid) begin
      assert (ig_win <= 8'd136);
      assert (ig_half == (ig_win == 8'd136));
      assert (ig_sym <= 4'd13);
      assert (ig_pair < (ig_half ? 4'd6 : 4'd12));
      assert (ig_sow == (ig_sym == 4'd0 && ig_pair == 4'd0));
      assert (ig_sop == (ig_sow && ig_win == 8'd0));
      assert (ig_eow == (ig_sym == 4'd13 && ig_pair == (ig_half ? 4'd5 : 4'd11)));
      assert (ig_eop == (ig_eow && ig_half));
    end else begin
      assert (!ig_sop && !ig_sow && !ig_eop && !ig_eow && !ig_half && !ig_refine && ig_pass == 2'd0
              && ig_win == 8'd0 && ig_sym == 4'd0 && ig_pair == 4'd0);
    end

    // Soft pass counter
    assert (!a.in_pass || (a.sample != 15'd0 && a.sample <= 15'(dace_pkg::PASS_SAMPLES - 1)));
    assert (!(a.pending && a.in_pass && a.sample[0]));

    if (armed) begin
      // Words written since the reset
      assert (filled <= 9'd256);
      assert (written == (full || 9'(watch) < filled));
      if (!full) begin
        assert (a.write_word == 8'(filled) + 8'(a.pending));
        if (set == '0) begin
          assert (filled == '0 && !a.pending && !a.in_pass);
        end else begin
          assert ((set & (set - 3'd1)) == 3'd0 && a.in_pass);
          assert (a.sample[14:1] == 14'(filled) + 14'(a.pending));
          for (int q = 1; q <= 3; q++) begin
            if (set[q]) begin
              assert (16'(start_age[q]) <= soft_position);
            end
          end
          assert (!set[1] || a.tag1 == 8'd0);
          assert (!set[2] || a.tag2 == 8'd0);
          assert (!set[3] || a.tag3 == 8'd0);
        end
      end

      // Reads trail the writes
      if (lead && ig_valid && !ig_sop) begin
        assert (rotated && set[tag_index]);
        assert (full || read_position <= soft_position);
      end
    end
    for (int q = 1; q <= 3; q++) begin
      assert (start_age[q] != 4'd0 && start_age[q] <= 4'd8);
    end
  end

  // Read pipeline
  // Sample t at position j of its pass takes half j % 2 of the pass's
  // read number j / 2. That read is made on t if t is a read slot, else
  // on t - 1 if the pass started on a read slot and on t + 1 if it
  // started on a write slot (late_phase). At an age of 1 to 4 cycles its
  // word sits in the macro output, the SRAM output register, and then
  // the read holding register.
  always_comb begin
    assert (lead == pipe_tracked[0]);
    assert (macro_read == a.u_soft_ram0.read_taken && !(a.pending && a.read_slot));
    assert ((pipe_tracked & ~pipe_valid) == '0 && (pipe_tracked == '0 || armed));
    assert (a.drain == pipe_valid[2:0]);
    assert (a.sop_delay == {pipe_valid[1] && pipe_position[1] == '0, pipe_valid[0] && pipe_position[0] == '0});
    if (refine_now) begin
      assert (count_now == position[14:1] + 14'(position[0] && !a.read_slot));
      if (!ig_sop) begin
        assert (pipe_valid[0] && position == pipe_position[0] + 15'd1 && epoch_now == pipe_epoch[0]);
      end
    end
    if (pipe_valid[0] && pipe_position[0] != 15'(dace_pkg::PASS_SAMPLES - 1)) begin
      assert (refine_now && !ig_sop);
    end
    for (int i = 0; i < 3; i++) begin
      if (pipe_valid[i] && pipe_position[i] != '0) begin
        assert (pipe_valid[i+1] && pipe_position[i] == pipe_position[i+1] + 15'd1
                && pipe_epoch[i] == pipe_epoch[i+1] && pipe_tracked[i] == pipe_tracked[i+1]);
      end
    end
    for (int i = 0; i < 3; i++) begin
      logic        slot_then;
      logic        late_then;
      int          age;
      logic [13:0] word;
      slot_then = a.read_slot ^ !i[0];
      late_then = !(slot_then ^ pipe_position[i][0]);
      age       = slot_then ? i + 1 : late_then ? i : i + 2;
      word      = pipe_position[i][14:1];
      if (pipe_valid[i]) begin
        if (i == 2) begin
          assert (a.late_phase == late_then);
        end
        case (age)
          0: assert (a.read_now && epoch_now == pipe_epoch[i] && count_now == word
                     && (!(pipe_tracked[i] && a.ram_address == watch) || good_access));
          1: assert (macro_read && macro_epoch == pipe_epoch[i] && macro_count == word
                     && (!(pipe_tracked[i] && macro_watch) || good_macro));
          2: assert (rdata_read && rdata_epoch == pipe_epoch[i] && rdata_count == word
                     && (!(pipe_tracked[i] && rdata_watch) || good_rdata));
          default: assert (hold_read && hold_epoch == pipe_epoch[i] && hold_count == word
                           && (!(pipe_tracked[i] && hold_watch) || good_hold));
        endcase
      end
    end
  end
endmodule
