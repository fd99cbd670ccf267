// =====================================================================
// top91_schedule.sv   lemma: the bank samples 38 cycles after a fire
// =====================================================================
//
// Ingress, joint solve and estimate bank of one partition, wired as in
// the partition, with every input free. In any cycle in which the bank
// takes the broadcast result, the last fire of the joint solve was 38
// cycles earlier, with neither another fire nor a reset in between.

module top91_schedule
  import dace_pkg::*;
(
  input logic clk, rst,
  input logic grid_in_valid, grid_in_sop,
  input logic [1:0] grid_in_pass,
  input logic [63:0] grid_in_data,
  input logic bcast_valid,
  input logic [79:0] bcast_data,
  input logic [7:0] cfg_amp,
  input logic [3:0] cfg_weight,
  input logic [159:0] corr_full, corr_half,
  input logic f_valid, f_first,
  input logic [1:0] f_port,
  input logic [31:0] f_data
);
  logic ig_valid, ig_sop, ig_eop, ig_refine, ig_half, ig_sow, ig_eow;
  logic [1:0] ig_pass; logic [63:0] ig_data; logic [7:0] ig_win; logic [3:0] ig_sym, ig_pair;
  part_ingress u_part_ingress (.clk, .rst, .scan_en(1'b0), .grid_in_valid, .grid_in_sop, .grid_in_pass, .grid_in_data,
    .ig_valid, .ig_sop, .ig_eop, .ig_pass, .ig_refine, .ig_data, .ig_win, .ig_half, .ig_sym, .ig_pair, .ig_sow, .ig_eow);

  logic [3:0] js_ok; logic [127:0] js_data;
  joint_solve u_joint_solve (.clk, .rst, .scan_en(1'b0), .bcast_valid, .bcast_data, .cfg_amp, .ig_valid, .ig_refine,
    .ig_sow, .ig_eow, .ig_half, .corr_full, .corr_half, .js_ok, .js_data);

  logic eb_valid, eb_sow, eb_dmrs_only; logic [7:0] eb_window; logic [63:0] eb_data;
  est_bank u_est_bank (.clk, .rst, .scan_en(1'b0), .ig_sop, .f_valid, .f_first, .f_port, .f_data, .js_ok, .js_data,
    .cfg_weight, .eb_valid, .eb_sow, .eb_window, .eb_dmrs_only, .eb_data);

  // Cycles since the last fire, 127 for none since a reset
  logic [6:0] since = 7'd127;
  always_ff @(posedge clk) begin
    since <= rst ? 7'd127 : u_joint_solve.fire ? 7'd0 : (since == 7'd127) ? 7'd127 : since + 7'd1;
  end

  always_comb begin
    assert (rst || !(u_est_bank.active && u_est_bank.offset == 8'd1) || since == 7'd38);
  end

  // =====================================================================
  // Strengthening invariants
  // =====================================================================

  // The last four window starts since the reset (index 0 the newest):
  // cycles since each, saturating at MAX, and the window it started
  localparam logic [11:0] MAX   = 12'd4095;

  logic       seen   [4];
  logic [11:0] age   [4];
  logic [7:0] number [4];

  initial begin
    for (int i = 0; i < 4; i++) begin
      seen[i] = 1'b0;
      age[i]  = MAX;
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

  // Ingress position
  always_comb begin
    begin
      if (ig_valid) begin
        assert (ig_win <= 8'd136);
        assert (ig_half == (ig_win == 8'd136));
        assert (ig_sym <= 4'd13);
        assert (ig_pair < (ig_half ? 4'd6 : 4'd12));
        assert (ig_sow == (ig_sym == 4'd0 && ig_pair == 4'd0));
        assert (ig_sop == (ig_sow && ig_win == 8'd0));
        assert (ig_eow == (ig_sym == 4'd13 && ig_pair == (ig_half ? 4'd5 : 4'd11)));
        assert (ig_eop == (ig_eow && ig_half));
        if (!ig_sow) begin
          assert (seen[0] && number[0] == ig_win);
          assert (age[0] == 12'(ig_sym) * (ig_half ? 12'd6 : 12'd12) + 12'(ig_pair));
        end else if (ig_win != 8'd0) begin
          assert (seen[0] && number[0] == ig_win - 8'd1 && age[0] == length(ig_win - 8'd1));
        end else begin
          assert (!seen[0] || (number[0] == 8'd136 && age[0] >= 12'd84));
        end
      end else begin
        assert (!ig_sop && !ig_sow && !ig_eop && !ig_eow && !ig_half && ig_win == 8'd0 && ig_sym == 4'd0 && ig_pair == 4'd0);
        assert (!seen[0] || (number[0] == 8'd136 && age[0] >= 12'd84));
      end
    end
  end

  // Window starts in order
  always_comb begin
    begin
      for (int i = 0; i < 4; i++) begin
        if (seen[i]) begin
          assert (number[i] <= 8'd136);
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (!seen[i]) begin
          assert (!seen[i+1]);
        end else if (number[i] != 8'd0) begin
          assert (seen[i+1] && number[i+1] == number[i] - 8'd1 && age[i+1] == plus(age[i], length(number[i+1])));
        end else if (seen[i+1]) begin
          assert (number[i+1] == 8'd136 && age[i+1] >= plus(age[i], 12'd84));
        end
      end
    end
  end

  // Slots, newest first from slot_next
  logic [1:0] slot_of [4];
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_of[i] = 2'((int'(u_joint_solve.slot_next) + 6 - 1 - i) % 3);
    end
  end

  always_comb begin
    begin
      assert (u_joint_solve.slot_next <= 2'd2);
      for (int i = 0; i < 3; i++) begin
        assert (u_joint_solve.slot_busy[slot_of[i]] == (seen[i] && age[i] <= 12'd287));
        if (seen[i] && age[i] <= 12'd287) begin
          assert (u_joint_solve.slot_count[slot_of[i]] == 9'(age[i]) + 9'd1);
        end
      end
    end
  end

  // Last fire
  always_comb begin
    begin
      if (seen[0] && age[0] >= 12'd288) begin
        assert (since == ((age[0] - 12'd288 >= 12'd127) ? 7'd127 : 7'(age[0] - 12'd288)));
      end else if (seen[1] && age[1] >= 12'd288) begin
        assert (since == ((age[1] - 12'd288 >= 12'd127) ? 7'd127 : 7'(age[1] - 12'd288)));
      end else if (seen[2] && age[2] >= 12'd288) begin
        assert (since == ((age[2] - 12'd288 >= 12'd127) ? 7'd127 : 7'(age[2] - 12'd288)));
      end else if (seen[3] && age[3] >= 12'd288) begin
        assert (since == ((age[3] - 12'd288 >= 12'd127) ? 7'd127 : 7'(age[3] - 12'd288)));
      end else begin
        assert (since == 7'd127);
      end
    end
  end

  // Bank schedule
  always_comb begin
    begin
      if (u_est_bank.start_count != 9'd0) begin
        assert ((seen[0] && number[0] == 8'd0 && age[0] < 12'd325 && u_est_bank.start_count == 9'(12'd325 - age[0]))
             || (seen[1] && number[1] == 8'd0 && age[1] < 12'd325 && u_est_bank.start_count == 9'(12'd325 - age[1])));
      end else begin
        assert (!(seen[0] && number[0] == 8'd0 && age[0] < 12'd325));
        assert (!(seen[1] && number[1] == 8'd0 && age[1] < 12'd325));
      end
      if (u_est_bank.active) begin
        assert (u_est_bank.window <= 8'd136);
        assert (u_est_bank.half == (u_est_bank.window == 8'd136));
        assert (u_est_bank.offset <= (u_est_bank.half ? 8'd83 : 8'd167));
        assert ((seen[0] && number[0] == u_est_bank.window && age[0] == 12'd325 + 12'(u_est_bank.offset))
             || (seen[1] && number[1] == u_est_bank.window && age[1] == 12'd325 + 12'(u_est_bank.offset))
             || (seen[2] && number[2] == u_est_bank.window && age[2] == 12'd325 + 12'(u_est_bank.offset))
             || (seen[3] && number[3] == u_est_bank.window && age[3] == 12'd325 + 12'(u_est_bank.offset)));
      end
    end
  end
endmodule
