// =====================================================================
// top107_bcast.sv   lemma, a broadcast needs an inverse of its pass
// =====================================================================
//
// inv_bcast as written, every input free. Per carrier, seen[p] records
// an inverse of pass p taken into the queue since the last reset. A
// broadcast starts only at a slot whose pass has such an inverse, so a
// grid pass of a number without one gets no broadcast.

module top107_bcast (
  input logic clk, rst,
  input logic [1:0] grid_valid, grid_sop,
  input logic [3:0] grid_pass,
  input logic [1:0] inv_valid,
  input logic [3:0] inv_pass,
  input logic [15:0] inv_window,
  input logic [609:0] inv_data
);
  logic [7:0] bcast_valid;
  logic [639:0] bcast_data;
  logic [15:0] status_late, status_dropped;

  inv_bcast dut (.clk, .rst, .scan_en(1'b0), .grid_valid, .grid_sop, .grid_pass, .inv_valid, .inv_pass,
    .inv_window, .inv_data, .bcast_valid, .bcast_data, .status_late, .status_dropped);

  // Carrier 0
  logic [3:0] seen0 = '0;
  logic [3:0] entry0;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen0 <= '0;
    end else if (dut.g_carrier[0].write) begin
      seen0[inv_pass[1:0]] <= 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry0[i] = !dut.g_carrier[0].entry_valid[i] || seen0[dut.g_carrier[0].entry_pass[i]];
    end
    assert (&entry0);
    assert (!(dut.g_carrier[0].slot && dut.g_carrier[0].match) || seen0[dut.g_carrier[0].slot_pass]);
  end

  // Carrier 1
  logic [3:0] seen1 = '0;
  logic [3:0] entry1;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen1 <= '0;
    end else if (dut.g_carrier[1].write) begin
      seen1[inv_pass[3:2]] <= 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry1[i] = !dut.g_carrier[1].entry_valid[i] || seen1[dut.g_carrier[1].entry_pass[i]];
    end
    assert (&entry1);
    assert (!(dut.g_carrier[1].slot && dut.g_carrier[1].match) || seen1[dut.g_carrier[1].slot_pass]);
  end
endmodule
