// =====================================================================
// top22_bank.sv   top mutant 22, bank 1 read after its own writes
// =====================================================================
//
// Ingress and estimate bank as wired in the partition, every input free,
// with the mutated bank 1 wrapper (shadow) beside u_est_ram1 on the same
// pins. A read returns the same free word to both macros, and each port
// is free after any other edge. Whenever the bank takes a beat from bank
// 1, the shadow's rdata equals that of u_est_ram1.

module top22_bank
  import dace_pkg::*;
#(
  parameter bit FREE = 1'b0
) (
  input logic clk, rst,
  input logic grid_in_valid, grid_in_sop,
  input logic [1:0] grid_in_pass,
  input logic [63:0] grid_in_data,
  input logic f_valid, f_first,
  input logic [1:0] f_port,
  input logic [31:0] f_data,
  input logic [3:0] js_ok,
  input logic [127:0] js_data,
  input logic [3:0] cfg_weight,
  input logic [255:0] word0, word1, loose0, loose1, loose_shadow
);
  logic ig_valid, ig_sop, ig_eop, ig_refine, ig_half, ig_sow, ig_eow;
  logic [1:0] ig_pass; logic [63:0] ig_data; logic [7:0] ig_win; logic [3:0] ig_sym, ig_pair;
  part_ingress u_part_ingress (.clk, .rst, .scan_en(1'b0), .grid_in_valid, .grid_in_sop, .grid_in_pass, .grid_in_data,
    .ig_valid, .ig_sop, .ig_eop, .ig_pass, .ig_refine, .ig_data, .ig_win, .ig_half, .ig_sym, .ig_pair, .ig_sow, .ig_eow);

  logic eb_valid, eb_sow, eb_dmrs_only; logic [7:0] eb_window; logic [63:0] eb_data;
  est_bank a (.clk, .rst, .scan_en(1'b0), .ig_sop, .f_valid, .f_first, .f_port, .f_data, .js_ok, .js_data,
    .cfg_weight, .eb_valid, .eb_sow, .eb_window, .eb_dmrs_only, .eb_data);

  logic [255:0] shadow_rdata;
  sram_64x256_mut shadow (.clk, .rst, .scan_en(1'b0), .ce(a.ram_ce[1]), .we(a.ram_we), .addr(a.ram_addr),
    .wdata(a.write_data), .rdata(shadow_rdata));

  // Read words and free ports
  assign a.u_est_ram0.u_macro.word  = word0;
  assign a.u_est_ram1.u_macro.word  = word1;
  assign shadow.u_macro.word        = word1;
  assign a.u_est_ram0.u_macro.loose = loose0;
  assign a.u_est_ram1.u_macro.loose = loose1;
  assign shadow.u_macro.loose       = loose_shadow;

  // =====================================================================
  // Window start ghosts
  // =====================================================================

  // The last four window starts since the reset (index 0 the newest):
  // cycles since each, saturating at MAX, and the window it started
  localparam logic [11:0] MAX = 12'd4095;

  logic        seen   [4];
  logic [11:0] age    [4];
  logic [7:0]  number [4];

  initial begin
    for (int i = 0; i < 4; i++) begin
      seen[i]   = 1'b0;
      age[i]    = MAX;
      number[i] = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      age[i] <= (age[i] == MAX) ? MAX : age[i] + 12'd1;
    end
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        seen[i] <= 1'b0;
      end
    end else if (ig_valid & ig_sow) begin
      seen[0]   <= 1'b1;
      age[0]    <= 12'd1;
      number[0] <= ig_win;
      for (int i = 1; i < 4; i++) begin
        seen[i]   <= seen[i-1];
        age[i]    <= (age[i-1] == MAX) ? MAX : age[i-1] + 12'd1;
        number[i] <= number[i-1];
      end
    end
  end

  function automatic logic [11:0] plus(input logic [11:0] value, input logic [11:0] step);
    return (13'(value) + 13'(step) >= 13'(MAX)) ? MAX : value + step;
  endfunction

  function automatic logic [11:0] length(input logic [7:0] window);
    return (window == 8'd136) ? 12'd84 : 12'd168;
  endfunction

  // =====================================================================
  // Relations
  // =====================================================================

  logic       ingress, starts, schedule, sequences, tags, claim;
  logic [7:0] words_last;
  logic [7:0] read_length;
  logic [3:0] layer_length;

  assign words_last   = a.half ? 8'd9 : 8'd13;
  assign read_length  = a.half ? 8'd24 : 8'd48;
  assign layer_length = a.half ? 4'd6 : 4'd12;

  always_comb begin
    // Ingress position, as in step schedule of top mutant 91
    ingress = 1'b1;
    if (ig_valid) begin
      ingress &= ig_win <= 8'd136 && ig_half == (ig_win == 8'd136) && ig_sym <= 4'd13
                 && ig_pair < (ig_half ? 4'd6 : 4'd12) && ig_sow == (ig_sym == 4'd0 && ig_pair == 4'd0)
                 && ig_sop == (ig_sow && ig_win == 8'd0)
                 && ig_eow == (ig_sym == 4'd13 && ig_pair == (ig_half ? 4'd5 : 4'd11))
                 && ig_eop == (ig_eow && ig_half);
      if (!ig_sow) begin
        ingress &= seen[0] && number[0] == ig_win
                   && age[0] == 12'(ig_sym) * (ig_half ? 12'd6 : 12'd12) + 12'(ig_pair);
      end else if (ig_win != 8'd0) begin
        ingress &= seen[0] && number[0] == ig_win - 8'd1 && age[0] == length(ig_win - 8'd1);
      end else begin
        ingress &= !seen[0] || (number[0] == 8'd136 && age[0] >= 12'd84);
      end
    end else begin
      ingress &= !ig_sop && !ig_sow && !ig_eop && !ig_eow && !ig_half && ig_win == 8'd0 && ig_sym == 4'd0
                 && ig_pair == 4'd0;
      ingress &= !seen[0] || (number[0] == 8'd136 && age[0] >= 12'd84);
    end

    // Window starts in order
    starts = 1'b1;
    for (int i = 0; i < 4; i++) begin
      starts &= !seen[i] || number[i] <= 8'd136;
    end
    for (int i = 0; i < 3; i++) begin
      if (!seen[i]) begin
        starts &= !seen[i+1];
      end else if (number[i] != 8'd0) begin
        starts &= seen[i+1] && number[i+1] == number[i] - 8'd1 && age[i+1] == plus(age[i], length(number[i+1]));
      end else if (seen[i+1]) begin
        starts &= number[i+1] == 8'd136 && age[i+1] >= plus(age[i], 12'd84);
      end
    end

    // Bank schedule
    schedule = 1'b1;
    if (a.start_count != 9'd0) begin
      schedule &= (seen[0] && number[0] == 8'd0 && age[0] < 12'd325 && a.start_count == 9'(12'd325 - age[0]))
                  || (seen[1] && number[1] == 8'd0 && age[1] < 12'd325 && a.start_count == 9'(12'd325 - age[1]));
    end else begin
      schedule &= !(seen[0] && number[0] == 8'd0 && age[0] < 12'd325);
      schedule &= !(seen[1] && number[1] == 8'd0 && age[1] < 12'd325);
    end
    if (a.active) begin
      schedule &= a.window <= 8'd136 && a.half == (a.window == 8'd136)
                  && a.offset <= (a.half ? 8'd83 : 8'd167);
      schedule &= (seen[0] && number[0] == a.window && age[0] == 12'd325 + 12'(a.offset))
                  || (seen[1] && number[1] == a.window && age[1] == 12'd325 + 12'(a.offset))
                  || (seen[2] && number[2] == a.window && age[2] == 12'd325 + 12'(a.offset))
                  || (seen[3] && number[3] == a.window && age[3] == 12'd325 + 12'(a.offset));
    end

    // Bank writes (offsets 2 on) and reads (offsets 19 on) of a window
    sequences = a.word_valid == (a.active && a.offset >= 8'd2 && a.offset <= words_last)
                && (!a.word_valid || 8'(a.word_index) == a.offset - 8'd2)
                && a.read_active == (a.active && a.offset >= 8'd19 && a.offset < 8'd19 + read_length);
    if (a.read_active) begin
      sequences &= 8'd19 + 8'(a.read_layer) * 8'(layer_length) + 8'(a.read_index) == a.offset
                   && a.read_index < layer_length;
    end else begin
      sequences &= a.read_layer == 2'd0 && a.read_index == 4'd0;
    end

    // Beat tags behind the requests of their word
    tags = 1'b1;
    if (a.read_active && a.read_index != 4'd0) begin
      tags &= a.tag_valid[0] && a.tag_slice[0] == a.read_index[1:0] - 2'd1 && a.tag_bank[0] == a.bank;
    end
    for (int k = 0; k < 2; k++) begin
      if (a.tag_valid[k] && a.tag_slice[k] != 2'd0) begin
        tags &= a.tag_valid[k+1] && a.tag_slice[k+1] == a.tag_slice[k] - 2'd1 && a.tag_bank[k+1] == a.tag_bank[k];
      end
    end
    if (a.tag_valid[0]) begin
      tags &= (a.tag_slice[0] == 2'd0) ? (a.ram_ce[a.tag_bank[0]] && !a.ram_we) : !a.ram_ce[a.tag_bank[0]];
    end
    if (a.u_est_ram1.read_taken) begin
      tags &= a.u_est_ram1.macro_rdata == shadow.macro_rdata;
    end
    if (a.tag_valid[1] && a.tag_bank[1]) begin
      if (a.tag_slice[1] == 2'd0) begin
        tags &= a.u_est_ram1.read_taken && shadow.read_taken;
      end else begin
        tags &= !a.u_est_ram1.read_taken && !shadow.read_taken && a.ram_rdata[1] == shadow_rdata;
      end
    end

    // A beat of bank 1 sees the same word behind both wrappers
    claim = !(a.tag_valid[2] && a.tag_bank[2]) || a.ram_rdata[1] == shadow_rdata;
  end

  // With FREE set the check starts from any state that satisfies every
  // relation and shows them on the next edges. The self-test runs it so.
  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (FREE && first) begin
      assume (ingress && starts && schedule && sequences && tags && claim);
    end else begin
      assert (ingress);
      assert (starts);
      assert (schedule);
      assert (sequences);
      assert (tags);
      assert (claim);
    end
  end
endmodule
