// =====================================================================
// part14_skew.sv   soft samples behind an open output register gate
// =====================================================================
//
// soft_skew as written (a) against a copy whose lane 1 output register
// loads on other edges (b, partition mutant 14 or 15), behind one
// part_ingress with free grid inputs. Each read returns the same free
// word to the same lane of both copies, and the port is free in each
// copy after any other edge. For every refinement sample t, soft_x of
// cycle t + 4, which corr takes for it, agrees in a and b.

module part14_skew #(
  parameter bit FREE = 1'b0
) (
  input logic clk, rst,
  input logic soft_in_valid, soft_in_sop,
  input logic [1:0] soft_in_pass,
  input logic [95:0] soft_in_data,
  input logic grid_in_valid, grid_in_sop,
  input logic [1:0] grid_in_pass,
  input logic [63:0] grid_in_data,
  input logic [127:0] word0, word1,
  input logic [127:0] loose_a0, loose_a1, loose_b0, loose_b1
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

  // Read words and free ports
  assign a.u_soft_ram0.u_macro.word  = word0;
  assign a.u_soft_ram1.u_macro.word  = word1;
  assign b.u_soft_ram0.u_macro.word  = word0;
  assign b.u_soft_ram1.u_macro.word  = word1;
  assign a.u_soft_ram0.u_macro.loose = loose_a0;
  assign a.u_soft_ram1.u_macro.loose = loose_a1;
  assign b.u_soft_ram0.u_macro.loose = loose_b0;
  assign b.u_soft_ram1.u_macro.loose = loose_b1;

  // =====================================================================
  // Refinement samples
  // =====================================================================

  // Position of the ingress in its pass
  logic [14:0] position;
  logic        refine_now;

  assign position = ig_half ? 15'(dace_pkg::HALF_START) + 15'(ig_sym) * 15'd6 + 15'(ig_pair)
                            : 15'(ig_win) * 15'(dace_pkg::WINDOW_SAMPLES) + 15'(ig_sym) * 15'd12 + 15'(ig_pair);
  assign refine_now = ig_valid && ig_refine;

  // Bit i describes ingress cycle now - 1 - i. A reset clears them, as
  // it clears corr's close pipelines.
  logic [3:0]  pipe_valid = '0;
  logic [14:0] pipe_position [4];

  always_ff @(posedge clk) begin
    pipe_position[0] <= position;
    for (int i = 1; i < 4; i++) begin
      pipe_position[i] <= pipe_position[i-1];
    end
    pipe_valid <= rst ? '0 : {pipe_valid[2:0], refine_now};
  end

  // =====================================================================
  // Agreement ghosts
  // =====================================================================

  // The macro outputs agree after a read edge. An output register agrees
  // when both copies load it after such an edge, and keeps agreeing while
  // neither loads. The gate enables are sampled as the latches take them.
  logic       macro_read = 1'b0;
  logic [1:0] rdata_same = '0;
  logic [1:0] hold_same = '0;
  logic [1:0] x_same = '0;
  logic [1:0] load_a, load_b;

  assign load_a = {a.u_soft_ram1.u_rdata_gate.enable | a.u_soft_ram1.u_rdata_gate.test_enable,
                   a.u_soft_ram0.u_rdata_gate.enable | a.u_soft_ram0.u_rdata_gate.test_enable};
  assign load_b = {b.u_soft_ram1.u_rdata_gate.enable | b.u_soft_ram1.u_rdata_gate.test_enable,
                   b.u_soft_ram0.u_rdata_gate.enable | b.u_soft_ram0.u_rdata_gate.test_enable};

  always_ff @(posedge clk) begin
    macro_read <= a.ram_ce && !a.write_now;
    for (int lane = 0; lane < 2; lane++) begin
      if (load_a[lane] && load_b[lane]) begin
        rdata_same[lane] <= macro_read;
      end else if (load_a[lane] || load_b[lane]) begin
        rdata_same[lane] <= 1'b0;
      end
    end
    if (a.read_enable) begin
      if (a.read_slot) begin
        hold_same <= rdata_same;
      end
      if (a.read_slot & a.late_phase) begin
        x_same <= rdata_same;
      end else begin
        x_same <= hold_same;
      end
    end
  end

  // =====================================================================
  // Relations
  // =====================================================================

  logic control, pins, data, ingress, reads;

  always_comb begin
    // Shared control
    control = a.read_slot == b.read_slot && a.port_valid == b.port_valid && a.port_sop == b.port_sop
              && a.port_pass == b.port_pass && a.port_data == b.port_data && a.in_pass == b.in_pass
              && a.sample == b.sample && a.pending == b.pending && a.hold_low == b.hold_low
              && a.hold_high == b.hold_high && a.drain == b.drain && a.sop_delay == b.sop_delay
              && a.late_phase == b.late_phase && a.write_word == b.write_word && a.tag1 == b.tag1
              && a.tag2 == b.tag2 && a.tag3 == b.tag3 && a.read_word == b.read_word
              && a.u_write_gate.u_icg.enable_latch == b.u_write_gate.u_icg.enable_latch
              && a.u_read_gate.u_icg.enable_latch == b.u_read_gate.u_icg.enable_latch
              && a.u_soft_ram0.read_taken == b.u_soft_ram0.read_taken
              && a.u_soft_ram1.read_taken == b.u_soft_ram1.read_taken
              && a.u_soft_ram0.u_rdata_gate.u_icg.enable_latch == b.u_soft_ram0.u_rdata_gate.u_icg.enable_latch
              && !(a.pending && a.read_slot);

    // Macro pins, which make the shared read words sound
    pins = a.ram_ce == b.ram_ce && a.write_now == b.write_now && a.ram_address == b.ram_address
           && a.u_soft_ram0.wdata == b.u_soft_ram0.wdata && a.u_soft_ram1.wdata == b.u_soft_ram1.wdata;

    // Data behind the ghosts
    data = (!macro_read || (a.u_soft_ram0.macro_rdata == b.u_soft_ram0.macro_rdata
                            && a.u_soft_ram1.macro_rdata == b.u_soft_ram1.macro_rdata))
           && macro_read == a.u_soft_ram0.read_taken && macro_read == a.u_soft_ram1.read_taken;
    for (int lane = 0; lane < 2; lane++) begin
      data &= !rdata_same[lane] || a.ram_rdata[lane] == b.ram_rdata[lane];
      data &= !hold_same[lane] || a.hold_read[lane] == b.hold_read[lane];
      data &= !x_same[lane] || x_a[48*lane +: 48] == x_b[48*lane +: 48];
    end

    // Ingress position and its sample pipeline
    ingress = ig_refine == (ig_pass != 2'd0);
    if (ig_valid) begin
      ingress &= ig_win <= 8'd136 && ig_half == (ig_win == 8'd136) && ig_sym <= 4'd13
                 && ig_pair < (ig_half ? 4'd6 : 4'd12) && ig_sow == (ig_sym == 4'd0 && ig_pair == 4'd0)
                 && ig_sop == (ig_sow && ig_win == 8'd0)
                 && ig_eow == (ig_sym == 4'd13 && ig_pair == (ig_half ? 4'd5 : 4'd11))
                 && ig_eop == (ig_eow && ig_half);
    end else begin
      ingress &= !ig_sop && !ig_sow && !ig_eop && !ig_eow && !ig_half && !ig_refine && ig_pass == 2'd0
                 && ig_win == 8'd0 && ig_sym == 4'd0 && ig_pair == 4'd0;
    end
    ingress &= a.drain == pipe_valid[2:0];
    ingress &= a.sop_delay == {pipe_valid[1] && pipe_position[1] == '0, pipe_valid[0] && pipe_position[0] == '0};
    if (refine_now && !ig_sop) begin
      ingress &= pipe_valid[0] && position == pipe_position[0] + 15'd1;
    end
    if (pipe_valid[0] && pipe_position[0] != 15'(dace_pkg::PASS_SAMPLES - 1)) begin
      ingress &= refine_now && !ig_sop;
    end
    for (int i = 0; i < 3; i++) begin
      if (pipe_valid[i] && pipe_position[i] != '0) begin
        ingress &= pipe_valid[i+1] && pipe_position[i] == pipe_position[i+1] + 15'd1;
      end
    end

    // Read pipeline
    // Sample t at position j of its pass takes half j % 2 of the pass's
    // read j / 2, made on t if t is a read slot, else on t - 1 if the
    // pass started on a read slot and on t + 1 if it started on a write
    // slot (late_phase). At an age of 1 to 4 cycles the word sits in the
    // macro output, the SRAM output register and the read holding register.
    reads = 1'b1;
    for (int i = 0; i < 3; i++) begin
      logic slot_then;
      logic late_then;
      int   age;
      slot_then = a.read_slot ^ !i[0];
      late_then = !(slot_then ^ pipe_position[i][0]);
      age       = slot_then ? i + 1 : late_then ? i : i + 2;
      if (pipe_valid[i]) begin
        if (i == 2) begin
          reads &= a.late_phase == late_then;
        end
        case (age)
          0:       reads &= a.read_now && !a.write_now;
          1:       reads &= macro_read;
          2:       reads &= rdata_same == 2'b11;
          default: reads &= hold_same == 2'b11;
        endcase
      end
    end
  end

  // With FREE set the check starts from any state that satisfies every
  // relation and shows them on the next edges. The self-test runs it so.
  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (FREE && first) begin
      assume (control && pins && data && ingress && reads);
    end else begin
      assert (control);
      assert (pins);
      assert (data);
      assert (ingress);
      assert (reads);
      assert (!pipe_valid[3] || (x_same == 2'b11 && x_a == x_b));
    end
  end
endmodule
