// =====================================================================
// top107_lockstep.sv   lemma: Gram accumulator and skew buffer start together
// =====================================================================
//
// Soft port, the Gram accumulator of carrier 0 and the skew buffer of
// u_part3, each with the reset it has in the design: the top's two
// stages for the first two, the partition's two registers for the last.
// The synchronized core reset and every soft pin are free, and the soft
// data is tied low because it steers no control.

module top107_lockstep (
  input logic clk, core_rst_n,
  input logic [1:0] soft_in_valid, soft_in_sop,
  input logic [3:0] soft_in_pass,
  input logic [14:0] pivot_min,
  input logic ig_valid, ig_sop, ig_refine,
  input logic [1:0] ig_pass
);
  // Top: second reset stage, one copy per unit (dace_top.sv)
  logic       rst_stage;
  logic [9:0] rst;
  always_ff @(posedge clk) begin
    rst_stage <= !core_rst_n;
    rst       <= {10{rst_stage}};
  end

  // Partition: its own two reset registers (dace_part.sv)
  logic rst_n_hold, part_rst;
  always_ff @(posedge clk) begin
    rst_n_hold <= core_rst_n;
    part_rst   <= ~rst_n_hold;
  end

  // Soft port and fan-out
  logic [1:0] port_valid, port_sop; logic [3:0] port_pass; logic [191:0] port_data;
  logic [7:0] fanout_valid, fanout_sop; logic [15:0] fanout_pass; logic [767:0] fanout_data;
  soft_port u_soft_port (.clk, .rst(rst[1]), .scan_en(1'b0), .in_valid(soft_in_valid), .in_sop(soft_in_sop),
    .in_pass(soft_in_pass), .in_data(192'd0), .port_valid, .port_sop, .port_pass, .port_data,
    .fanout_valid, .fanout_sop, .fanout_pass, .fanout_data);

  // Gram accumulator of carrier 0
  logic gram_valid; logic [1:0] gram_pass; logic [7:0] gram_window; logic [14:0] gram_pivot_min;
  logic [351:0] gram_data;
  gram_acc u_gram_acc (.clk, .rst(rst[5]), .scan_en(1'b0), .soft_valid(port_valid[0]), .soft_sop(port_sop[0]),
    .soft_pass(port_pass[1:0]), .soft_data(96'd0), .pivot_min, .gram_valid, .gram_pass, .gram_window,
    .gram_pivot_min, .gram_data);

  // Skew buffer of u_part3, fed from fan-out copy 3
  logic [95:0] soft_x;
  soft_skew u_soft_skew (.clk, .rst(part_rst), .scan_en(1'b0), .soft_in_valid(fanout_valid[3]),
    .soft_in_sop(fanout_sop[3]), .soft_in_pass(fanout_pass[7:6]), .soft_in_data(96'd0), .ig_valid, .ig_sop,
    .ig_pass, .ig_refine, .soft_x);

  // =====================================================================
  // Ghosts
  // =====================================================================

  // Clock edges since power-up, saturating at 2
  logic [1:0] edges = '0;
  always_ff @(posedge clk) begin
    edges <= (edges == 2'd2) ? 2'd2 : edges + 2'd1;
  end

  // A start of the accumulator outside reset, one cycle late, and the
  // passes that each side has started since its last reset
  logic       skew_start;
  logic       gram_start_late = 1'b0;
  logic [1:0] gram_tag_late = '0;
  logic [3:0] gram_seen = '0;
  logic [3:0] gram_seen_late = '0;
  logic [3:0] skew_seen = '0;

  assign skew_start = u_soft_skew.write_enable & u_soft_skew.start;

  always_ff @(posedge clk) begin
    gram_start_late <= u_gram_acc.start & !rst[5];
    gram_tag_late   <= u_gram_acc.in_pass_tag;
    if (rst[5]) begin
      gram_seen <= '0;
    end else if (u_gram_acc.start) begin
      gram_seen[u_gram_acc.in_pass_tag] <= 1'b1;
    end
    gram_seen_late <= rst[5] ? 4'd0 : gram_seen;
    if (part_rst) begin
      skew_seen <= '0;
    end else if (skew_start) begin
      skew_seen[u_soft_skew.port_pass] <= 1'b1;
    end
  end

  // =====================================================================
  // Claims
  // =====================================================================

  always_comb begin
    assert (edges != 2'd2 || rst == {10{part_rst}});
    assert (skew_start == gram_start_late);
    assert (!skew_start || u_soft_skew.port_pass == gram_tag_late);
    assert (skew_seen == gram_seen_late);
    assert (!gram_valid || (gram_pass != 2'd0 && skew_seen[gram_pass]));
  end

  // =====================================================================
  // Strengthening invariants
  // =====================================================================

  logic [14:0] position;
  logic [3:0]  skew_starting;
  assign position      = 15'(u_gram_acc.window) * 15'd168 + 15'(u_gram_acc.offset);
  assign skew_starting = skew_start ? 4'(1) << u_soft_skew.port_pass : 4'd0;

  // Power-up, before the two reset paths agree
  always_comb begin
    assert (edges != 2'd3 && rst == {10{rst[0]}});
    if (edges == 2'd0) begin
      assert (!rst_stage && rst == 10'd0 && !rst_n_hold && !part_rst);
      assert (!port_valid[0] && !fanout_valid[3]);
    end
    if (edges == 2'd1) begin
      assert (rst == 10'd0 && part_rst && !fanout_valid[3]);
    end
    if (edges != 2'd2) begin
      assert (!u_gram_acc.in_valid && !u_gram_acc.in_pass && !u_gram_acc.lane_valid
              && !u_gram_acc.term_valid && !gram_valid);
      assert (!u_soft_skew.port_valid && !u_soft_skew.in_pass);
      assert (!gram_start_late && gram_seen == 4'd0 && gram_seen_late == 4'd0 && skew_seen == 4'd0);
    end
    if (edges != 2'd0) begin
      assert (rst_stage == !rst_n_hold);
    end
  end

  // Accumulator position and input registers
  always_comb begin
    if (u_gram_acc.in_pass) begin
      assert (u_gram_acc.window <= 8'd136 && u_gram_acc.offset <= 8'd167 && position != 15'd0);
      assert (u_gram_acc.window != 8'd136 || u_gram_acc.offset <= 8'd83);
    end else begin
      assert (u_gram_acc.window == 8'd0 && u_gram_acc.offset == 8'd0);
    end
    assert (u_gram_acc.in_valid == fanout_valid[3]);
    if (u_gram_acc.in_valid) begin
      assert (u_gram_acc.in_sop == fanout_sop[3] && u_gram_acc.in_pass_tag == fanout_pass[7:6]);
    end
    assert (gram_start_late == (u_gram_acc.in_pass && position == 15'd1));
    assert (!gram_start_late || u_gram_acc.pass_tag == gram_tag_late);
  end

  // The skew buffer's sample trails the accumulator's position by one
  always_comb begin
    if (u_soft_skew.in_pass) begin
      assert (u_soft_skew.sample != 15'd0 && u_soft_skew.sample <= 15'd22931);
      if (u_soft_skew.sample == 15'd22931) begin
        assert (!u_gram_acc.in_pass);
      end else begin
        assert (u_gram_acc.in_pass && position == u_soft_skew.sample + 15'd1);
      end
    end
    if (u_gram_acc.in_pass && position != 15'd1) begin
      assert (u_soft_skew.in_pass);
    end
  end

  // Passes seen, and the tags that follow a window to gram_valid
  always_comb begin
    assert (!gram_seen[0] && !skew_seen[0]);
    assert (gram_seen == (skew_seen | skew_starting));
    if (u_gram_acc.in_pass || u_gram_acc.lane_valid) begin
      assert (u_gram_acc.pass_tag != 2'd0 && gram_seen[u_gram_acc.pass_tag]);
    end
    if (u_gram_acc.lane_valid && u_gram_acc.lane_last) begin
      assert (u_gram_acc.offset == 8'd0);
    end
    if (u_gram_acc.term_valid && u_gram_acc.term_last) begin
      assert (gram_pass != 2'd0 && gram_seen[gram_pass]);
      assert (!(u_gram_acc.lane_valid && u_gram_acc.lane_last));
    end
  end
endmodule
