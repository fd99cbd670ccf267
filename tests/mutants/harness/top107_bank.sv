// =====================================================================
// top107_bank.sv   lemma: the bank ignores js_data of unset layers
// =====================================================================
//
// Two copies of est_bank as written, every input shared and free but
// js_data, which each copy takes from its own free input. Where the bank
// samples the broadcast result outside a reset, the two js_data agree on
// every layer whose js_ok bit is set. Every output of the two copies
// agrees, and so does every macro pin. Each macro returns a free word,
// the same for the same macro of both copies (bank_ram_shared.sv).

module top107_bank
  import dace_pkg::*;
#(
  parameter bit FREE = 1'b0
) (
  input logic clk, rst, ig_sop, f_valid, f_first,
  input logic [1:0] f_port,
  input logic [31:0] f_data,
  input logic [3:0] js_ok,
  input logic [127:0] js_data_a, js_data_b,
  input logic [3:0] cfg_weight,
  input logic [255:0] word0, word1
);
  logic valid_a, sow_a, dmrs_only_a, valid_b, sow_b, dmrs_only_b;
  logic [7:0] window_a, window_b;
  logic [63:0] data_a, data_b;
  est_bank a (.clk, .rst, .scan_en(1'b0), .ig_sop, .f_valid, .f_first, .f_port, .f_data, .js_ok, .js_data(js_data_a),
    .cfg_weight, .eb_valid(valid_a), .eb_sow(sow_a), .eb_window(window_a), .eb_dmrs_only(dmrs_only_a),
    .eb_data(data_a));
  est_bank b (.clk, .rst, .scan_en(1'b0), .ig_sop, .f_valid, .f_first, .f_port, .f_data, .js_ok, .js_data(js_data_b),
    .cfg_weight, .eb_valid(valid_b), .eb_sow(sow_b), .eb_window(window_b), .eb_dmrs_only(dmrs_only_b),
    .eb_data(data_b));

  // Shared macro words
  assign a.u_est_ram0.u_macro.word = word0;
  assign b.u_est_ram0.u_macro.word = word0;
  assign a.u_est_ram1.u_macro.word = word1;
  assign b.u_est_ram1.u_macro.word = word1;

  // Broadcast result
  // The schedule lemma of top mutant 91 says nothing of a cycle with rst
  // high, so the assumption leaves those out. A result sampled in a reset
  // is never read, because the reset stops the schedule and the next
  // window samples again before its first beat.
  logic sample;
  assign sample = a.active && a.offset == 8'd1;

  always_comb begin
    if (sample && !rst) begin
      for (int layer = 0; layer < 4; layer++) begin
        assume (!js_ok[layer] || js_data_a[32*layer +: 32] == js_data_b[32*layer +: 32]);
      end
    end
  end

  logic sampled_in_reset = 1'b0;
  always_ff @(posedge clk) begin
    if (sample) begin
      sampled_in_reset <= rst;
    end
  end

  logic outputs, pins, schedule, reads, terms, dropped;

  always_comb begin
    // Outputs
    outputs = valid_a == valid_b && sow_a == sow_b && window_a == window_b && dmrs_only_a == dmrs_only_b
              && data_a == data_b;

    // Macro pins
    pins = a.ram_ce == b.ram_ce && a.ram_we == b.ram_we && a.ram_addr == b.ram_addr
           && a.write_data == b.write_data;

    // Schedule and queue
    schedule = a.start_count == b.start_count && a.active == b.active && a.window == b.window
               && a.half == b.half && a.offset == b.offset && a.bank == b.bank && a.base == b.base
               && a.weight == b.weight && a.inverse == b.inverse && a.word_valid == b.word_valid
               && a.word_index == b.word_index && a.fifo_count == b.fifo_count && a.fifo == b.fifo
               && a.g_even.position == b.g_even.position;

    // Read sequence, beat tags and read data
    reads = a.read_active == b.read_active && a.read_layer == b.read_layer && a.read_index == b.read_index
            && a.tag_valid == b.tag_valid && a.tag_sow == b.tag_sow && a.tag_slice == b.tag_slice
            && a.tag_layer == b.tag_layer && a.tag_bank == b.tag_bank && a.ram_rdata == b.ram_rdata
            && a.u_est_ram0.read_taken == b.u_est_ram0.read_taken
            && a.u_est_ram1.read_taken == b.u_est_ram1.read_taken;

    // Broadcast terms, only for layers with js_ok set
    terms = a.layer_ok == b.layer_ok;
    for (int layer = 0; layer < 4; layer++) begin
      terms &= sampled_in_reset || !a.layer_ok[layer]
               || (a.data_term_i[layer] == b.data_term_i[layer] && a.data_term_q[layer] == b.data_term_q[layer]);
    end

    // A result sampled in a reset is never read
    dropped = !sampled_in_reset || ((!a.active || a.offset <= 8'd1) && !a.read_active && a.tag_valid == 3'd0);
  end

  // With FREE set the check starts from any state that satisfies every
  // relation and shows them on the next edges. The self-test runs it so.
  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (FREE && first) begin
      assume (outputs && pins && schedule && reads && terms && dropped);
    end else begin
      assert (outputs);
      assert (pins);
      assert (schedule);
      assert (reads);
      assert (terms);
      assert (dropped);
    end
  end
endmodule
