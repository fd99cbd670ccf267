// =====================================================================
// top107_skew.sv   top mutant 107, the skew buffer ring position
// =====================================================================
//
// soft_skew as written (a) against soft_skew whose write_word resets to
// 32 (b), every input free. From the first reset on, b writes every
// word of the ring 32 words further on than a, records every pass tag
// that a soft sop sets since the reset 32 words further on, and reads
// 32 words further on wherever the grid pass reads from such a tag.
// Every other register and every other SRAM pin agrees. The SRAM data
// is not modelled: these are the pins that decide what a read returns.

module top107_skew (
  input logic clk, rst,
  input logic soft_in_valid, soft_in_sop,
  input logic [1:0] soft_in_pass,
  input logic [95:0] soft_in_data,
  input logic ig_valid, ig_sop, ig_refine,
  input logic [1:0] ig_pass
);
  logic [95:0] x_a, x_b;
  soft_skew a (.clk, .rst, .scan_en(1'b0), .soft_in_valid, .soft_in_sop, .soft_in_pass, .soft_in_data,
    .ig_valid, .ig_sop, .ig_pass, .ig_refine, .soft_x(x_a));
  soft_skew_mut b (.clk, .rst, .scan_en(1'b0), .soft_in_valid, .soft_in_sop, .soft_in_pass, .soft_in_data,
    .ig_valid, .ig_sop, .ig_pass, .ig_refine, .soft_x(x_b));

  // Ghosts: a reset seen, tags set since the reset, and a read position
  // taken from such a tag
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

  // Before the first reset the copies are the same in every register,
  // for the mutation only changes a reset value
  logic same;
  assign same = a.read_slot == b.read_slot && a.port_valid == b.port_valid && a.port_sop == b.port_sop
                && a.port_pass == b.port_pass && a.port_data == b.port_data && a.in_pass == b.in_pass
                && a.sample == b.sample && a.pending == b.pending && a.hold_low == b.hold_low
                && a.hold_high == b.hold_high && a.drain == b.drain && a.sop_delay == b.sop_delay
                && a.late_phase == b.late_phase && a.write_word == b.write_word && a.tag1 == b.tag1
                && a.tag2 == b.tag2 && a.tag3 == b.tag3 && a.read_word == b.read_word
                && a.u_write_gate.u_icg.enable_latch == b.u_write_gate.u_icg.enable_latch
                && a.u_read_gate.u_icg.enable_latch == b.u_read_gate.u_icg.enable_latch;

  always_comb begin
    assert (armed || same);
    if (armed) begin
      // A late write takes the write slot after the read slot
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
      assert (!a.write_now || (b.ram_address == a.ram_address + 8'd32
                               && b.u_soft_ram0.wdata == a.u_soft_ram0.wdata
                               && b.u_soft_ram1.wdata == a.u_soft_ram1.wdata));
      assert (!(a.read_now && from_set) || b.ram_address == a.ram_address + 8'd32);
    end
  end
endmodule
