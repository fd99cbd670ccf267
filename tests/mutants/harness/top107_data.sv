// =====================================================================
// top107_data.sv   top mutant 107, data read from the skew buffers
// =====================================================================
//
// soft_skew as written (a) against soft_skew whose write_word resets to
// 32 (b), every input free, with each SRAM macro replaced by one watched
// word (skew_ram_watch). a watches the word at the free address watch
// and b the word at watch + 32. From the first reset on, once a has
// written its word since the last reset, b holds the same data. A read
// by a of that word from a tag set since the reset returns the same data
// to b, and every sample of soft_x taken from that read agrees. As watch
// is free, this holds for every word. The relations of step skew are
// asserted again here, because the induction needs them.

module top107_data (
  input logic clk, rst,
  input logic soft_in_valid, soft_in_sop,
  input logic [1:0] soft_in_pass,
  input logic [95:0] soft_in_data,
  input logic ig_valid, ig_sop, ig_refine,
  input logic [1:0] ig_pass,
  input logic [7:0] watch,
  input logic [127:0] other_a0, other_a1, other_b0, other_b1
);
  logic [95:0] x_a, x_b;
  soft_skew a (.clk, .rst, .scan_en(1'b0), .soft_in_valid, .soft_in_sop, .soft_in_pass, .soft_in_data,
    .ig_valid, .ig_sop, .ig_pass, .ig_refine, .soft_x(x_a));
  soft_skew_mut b (.clk, .rst, .scan_en(1'b0), .soft_in_valid, .soft_in_sop, .soft_in_pass, .soft_in_data,
    .ig_valid, .ig_sop, .ig_pass, .ig_refine, .soft_x(x_b));

  // Watched words
  // The front end ignores the anyconst attribute, so watch is a free
  // input held from the first edge on. The words are only compared after
  // a reset, which comes after that edge.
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

  // Ghosts of step skew
  logic       armed = 1'b0;
  logic [3:1] set = '0;
  logic       rotated = 1'b0;
  logic [1:0] tag_index;
  logic       from_set;

  assign tag_index = ig_pass[1] ? (ig_pass[0] ? 2'd3 : 2'd2) : 2'd1;
  assign from_set  = ig_sop ? set[tag_index] : rotated;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
    if (rst) begin
      set <= '0;
    end else if (a.write_enable && a.start) begin
      set[a.port_pass] <= 1'b1;
    end
    if (rst) begin
      rotated <= 1'b0;
    end else if (a.read_enable) begin
      rotated <= from_set;
    end
  end

  // Ghosts of the data: X written since the reset, and whether the
  // macro output, the SRAM output register, the read holding register
  // and soft_x hold a word of X that both copies read alike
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

    // Data
    assert (!armed || fixed);
    assert (!(good_macro || good_rdata || good_hold || good_x) || armed);
    assert (!written || (armed && a.u_soft_ram0.u_macro.word == b.u_soft_ram0.u_macro.word
                         && a.u_soft_ram1.u_macro.word == b.u_soft_ram1.u_macro.word));
    assert (!good_macro || (a.u_soft_ram0.macro_rdata == b.u_soft_ram0.macro_rdata
                            && a.u_soft_ram1.macro_rdata == b.u_soft_ram1.macro_rdata));
    assert (!good_rdata || (a.ram_rdata[0] == b.ram_rdata[0] && a.ram_rdata[1] == b.ram_rdata[1]));
    assert (!good_hold || (a.hold_read[0] == b.hold_read[0] && a.hold_read[1] == b.hold_read[1]));
    assert (!good_x || x_a == x_b);
  end
endmodule
