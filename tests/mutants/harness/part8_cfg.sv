// =====================================================================
// part8_cfg.sv   partition mutant 8 in the top's reset and bus context
// =====================================================================
//
// part_cfg as written (a) against part_cfg with the reset of bus_wr
// removed (b). Their cfg_wr, cfg_addr and cfg_wdata come from the top's
// cfg_bus, whose rst is the top's copy of the synchronized core reset,
// and their rst from the partition's own two reset registers, both fed
// by the top's reset synchronizer, as in dace_top.sv and dace_part.sv.
// The APB side and ig_sop are free. Run with multiclock, so that rst_n
// may fall between clock edges.

module part8_cfg (
  input logic clk, rst_n,
  input logic access_valid, access_write,
  input logic [11:0] access_addr,
  input logic [31:0] access_wdata,
  input logic [15:0] status_late, status_dropped,
  input logic ig_sop, scan_en
);
  import dace_pkg::*;
  // Top: synchronizer and second reset stage (dace_top.sv)
  logic core_rst_n, rst_stage, rst4;
  reset_sync u_core_reset (.clk(clk), .rst_in_n(rst_n), .rst_out_n(core_rst_n));
  always_ff @(posedge clk) begin
    rst_stage <= !core_rst_n;
    rst4      <= rst_stage;
  end
  logic [7:0] cfg_wr; logic [63:0] cfg_addr; logic [255:0] cfg_wdata;
  logic access_error; logic [31:0] access_rdata; logic [14:0] pivot_min;
  cfg_bus u_cfg_bus (.clk, .rst(rst4), .access_valid, .access_write, .access_addr, .access_wdata,
    .access_error, .access_rdata, .status_late, .status_dropped, .cfg_wr, .cfg_addr, .cfg_wdata, .pivot_min);
  // Partition: its own two reset registers (dace_part.sv)
  logic rst_n_hold, rst;
  always_ff @(posedge clk) begin
    rst_n_hold <= core_rst_n;
    rst        <= ~rst_n_hold;
  end
  logic [82:0] o_a, o_b;
  part_cfg a (.clk, .rst, .scan_en, .cfg_wr(cfg_wr[0]), .cfg_addr(cfg_addr[7:0]), .cfg_wdata(cfg_wdata[31:0]), .ig_sop,
    .cfg_nid(o_a[15:0]), .cfg_slot(o_a[20:16]), .cfg_nscid(o_a[21]), .cfg_pos3(o_a[22]), .cfg_coef(o_a[70:23]), .cfg_weight(o_a[74:71]), .cfg_amp(o_a[82:75]));
  part_cfg_mut b (.clk, .rst, .scan_en, .cfg_wr(cfg_wr[0]), .cfg_addr(cfg_addr[7:0]), .cfg_wdata(cfg_wdata[31:0]), .ig_sop,
    .cfg_nid(o_b[15:0]), .cfg_slot(o_b[20:16]), .cfg_nscid(o_b[21]), .cfg_pos3(o_b[22]), .cfg_coef(o_b[70:23]), .cfg_weight(o_b[74:71]), .cfg_amp(o_b[82:75]));
  always_comb assert (o_a == o_b);
endmodule
