// =====================================================================
// part110_bank.sv   partition mutant 110, est_bank read position reset
// =====================================================================
//
// est_bank as written (a) against est_bank whose read_index resets to 8
// (b), every input free. The two read positions differ only while no
// read sequence runs, from a reset up to the next read start, which loads
// 0 in both. In that time the position reaches the bank address and the
// first-beat tag alone, and neither is taken: the macros are not enabled
// and no beat is valid. The macros' data is not modelled. The harness
// compares the pins that decide what a macro holds and returns.

module part110_bank
  import dace_pkg::*;
(
  input logic clk, rst, ig_sop, f_valid, f_first,
  input logic [1:0] f_port,
  input logic [31:0] f_data,
  input logic [3:0] js_ok,
  input logic [127:0] js_data,
  input logic [3:0] cfg_weight
);
  logic valid_a, sow_a, dmrs_only_a, valid_b, sow_b, dmrs_only_b;
  logic [7:0] window_a, window_b;
  logic [63:0] data_a, data_b;
  est_bank a (.clk, .rst, .scan_en(1'b0), .ig_sop, .f_valid, .f_first, .f_port, .f_data, .js_ok, .js_data, .cfg_weight,
    .eb_valid(valid_a), .eb_sow(sow_a), .eb_window(window_a), .eb_dmrs_only(dmrs_only_a), .eb_data(data_a));
  est_bank_mut b (.clk, .rst, .scan_en(1'b0), .ig_sop, .f_valid, .f_first, .f_port, .f_data, .js_ok, .js_data,
    .cfg_weight, .eb_valid(valid_b), .eb_sow(sow_b), .eb_window(window_b), .eb_dmrs_only(dmrs_only_b),
    .eb_data(data_b));

  always_comb begin
    // Outputs
    assert (valid_a == valid_b && sow_a == sow_b && window_a == window_b && dmrs_only_a == dmrs_only_b
            && data_a == data_b);

    // Macro pins, the address only where a macro is enabled
    assert (a.ram_ce == b.ram_ce && a.ram_we == b.ram_we && a.write_data == b.write_data);
    assert (a.ram_ce == 2'b00 || a.ram_addr == b.ram_addr);

    // Read position
    assert (a.read_index == b.read_index || (!a.read_active && a.read_index == 4'd0 && b.read_index == 4'd8));
    assert (a.read_active == b.read_active && a.read_layer == b.read_layer);

    // Beat tags, the first-beat tag only with its beat
    assert (a.tag_valid == b.tag_valid && a.tag_slice == b.tag_slice && a.tag_layer == b.tag_layer
            && a.tag_bank == b.tag_bank);
    for (int stage = 0; stage < 3; stage++) begin
      assert (!a.tag_valid[stage] || a.tag_sow[stage] == b.tag_sow[stage]);
    end

    // Registers that the mutation does not reach
    assert (a.start_count == b.start_count && a.active == b.active && a.window == b.window && a.half == b.half
            && a.offset == b.offset && a.bank == b.bank && a.base == b.base && a.weight == b.weight
            && a.inverse == b.inverse);
    assert (a.word_valid == b.word_valid && a.word_index == b.word_index && a.fifo_count == b.fifo_count
            && a.fifo == b.fifo && a.g_even.position == b.g_even.position);
    assert (a.layer_ok == b.layer_ok && a.data_term_i == b.data_term_i && a.data_term_q == b.data_term_q);
    assert (a.ram_rdata == b.ram_rdata);
  end
endmodule
