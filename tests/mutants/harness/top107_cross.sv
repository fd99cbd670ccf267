// =====================================================================
// top107_cross.sv   lemma: a solve takes its own window's broadcast
// =====================================================================
//
// Carrier 0 from the grid pins to the joint solve of partition 3, wired
// as in the top and the partition: grid port, broadcaster, ingress and
// joint solve, with both reset paths. Grid pins, core reset and inverses
// are free. From the first reset on, a fire that finds bcast_valid_q set
// takes beat 0 of the broadcast that started 5 cycles before. That
// broadcast's slot names the fired window and the pass number taken at
// its ig_sop, and that ig_sop came 2 cycles after the broadcaster's
// start of the pass.

module top107_cross (
  input logic clk, core_rst_n,
  input logic [1:0] pin_valid, pin_sop,
  input logic [3:0] pin_pass,
  input logic [511:0] pin_data,
  input logic [1:0] inv_valid,
  input logic [3:0] inv_pass,
  input logic [15:0] inv_window,
  input logic [609:0] inv_data,
  input logic [7:0] cfg_amp,
  input logic [159:0] corr_full, corr_half
);
  // =====================================================================
  // Design
  // =====================================================================

  // Top reset stage. Its ten copies take the same input, so one stands
  // for the grid port's and the broadcaster's.
  logic rst_stage, rst_top;
  always_ff @(posedge clk) begin
    rst_stage <= !core_rst_n;
    rst_top   <= rst_stage;
  end

  // Partition reset registers
  logic rst_n_hold, rst_part;
  always_ff @(posedge clk) begin
    rst_n_hold <= core_rst_n;
    rst_part   <= ~rst_n_hold;
  end

  logic [1:0] grid_valid, grid_sop;
  logic [3:0] grid_pass;
  logic [7:0] part_valid, part_sop;
  logic [15:0] part_pass;
  logic [511:0] grid_data;
  grid_port u_grid_port (.clk, .rst(rst_top), .in_valid(pin_valid), .in_sop(pin_sop), .in_pass(pin_pass),
    .in_data(pin_data), .valid(grid_valid), .sop(grid_sop), .pass(grid_pass), .part_valid, .part_sop, .part_pass,
    .data(grid_data));

  logic [7:0] bcast_valid;
  logic [639:0] bcast_data;
  logic [15:0] status_late, status_dropped;

  // Carrier 1 shares only the status counters with carrier 0, so its free
  // pins and inverses add behaviour and remove none.
  inv_bcast u_inv_bcast (.clk, .rst(rst_top), .scan_en(1'b0), .grid_valid, .grid_sop, .grid_pass, .inv_valid,
    .inv_pass, .inv_window, .inv_data, .bcast_valid, .bcast_data, .status_late, .status_dropped);

  logic ig_valid, ig_sop, ig_eop, ig_refine, ig_half, ig_sow, ig_eow;
  logic [1:0] ig_pass; logic [63:0] ig_data; logic [7:0] ig_win; logic [3:0] ig_sym, ig_pair;
  part_ingress u_part_ingress (.clk, .rst(rst_part), .scan_en(1'b0), .grid_in_valid(part_valid[3]),
    .grid_in_sop(part_sop[3]), .grid_in_pass(part_pass[7:6]), .grid_in_data(grid_data[255:192]), .ig_valid, .ig_sop,
    .ig_eop, .ig_pass, .ig_refine, .ig_data, .ig_win, .ig_half, .ig_sym, .ig_pair, .ig_sow, .ig_eow);

  logic [3:0] js_ok; logic [127:0] js_data;
  joint_solve u_joint_solve (.clk, .rst(rst_part), .scan_en(1'b0), .bcast_valid(bcast_valid[3]),
    .bcast_data(bcast_data[319:240]), .cfg_amp, .ig_valid, .ig_refine, .ig_sow, .ig_eow, .ig_half, .corr_full,
    .corr_half, .js_ok, .js_data);

  // Broadcaster, carrier 0
  logic in_pass, start, take, pass_last, after_active, slot, slot_inside_next, match;
  logic [7:0] window, offset, after_count, slot_window;
  logic [1:0] pass_now, pass_now_next, after_pass, slot_pass, beat;
  logic [2:0] phase;
  assign in_pass          = u_inv_bcast.g_carrier[0].in_pass;
  assign start            = u_inv_bcast.g_carrier[0].start;
  assign take             = u_inv_bcast.g_carrier[0].take;
  assign pass_last        = u_inv_bcast.g_carrier[0].pass_last;
  assign window           = u_inv_bcast.g_carrier[0].window;
  assign offset           = u_inv_bcast.g_carrier[0].offset;
  assign pass_now         = u_inv_bcast.g_carrier[0].pass_now;
  assign pass_now_next    = u_inv_bcast.g_carrier[0].pass_now_next;
  assign after_active     = u_inv_bcast.g_carrier[0].after_active;
  assign after_count      = u_inv_bcast.g_carrier[0].after_count;
  assign after_pass       = u_inv_bcast.g_carrier[0].after_pass;
  assign slot             = u_inv_bcast.g_carrier[0].slot;
  assign slot_inside_next = u_inv_bcast.g_carrier[0].slot_inside_next;
  assign slot_window      = u_inv_bcast.g_carrier[0].slot_window;
  assign slot_pass        = u_inv_bcast.g_carrier[0].slot_pass;
  assign match            = u_inv_bcast.g_carrier[0].match;
  assign phase            = u_inv_bcast.g_carrier[0].phase;
  assign beat             = u_inv_bcast.g_carrier[0].beat;

  // =====================================================================
  // Positions
  // =====================================================================

  // Sample position in a pass, 168 per window, up to 22931 in the half window
  localparam logic [14:0] LAST     = 15'd22931;
  localparam logic [14:0] SPAN_MAX = 15'd32767;
  localparam logic [11:0] AGE_MAX  = 12'd4095;

  function automatic logic [14:0] position(input logic [7:0] number, input logic [7:0] place);
    return 15'd168 * 15'(number) + 15'(place);
  endfunction

  function automatic logic [14:0] grow(input logic [14:0] value);
    return (value == SPAN_MAX) ? SPAN_MAX : value + 15'd1;
  endfunction

  function automatic logic [11:0] older(input logic [11:0] value, input logic [11:0] step);
    return (13'(value) + 13'(step) >= 13'(AGE_MAX)) ? AGE_MAX : value + step;
  endfunction

  function automatic logic [11:0] length(input logic [7:0] number);
    return (number == 8'd136) ? 12'd84 : 12'd168;
  endfunction

  logic [7:0] ig_place;
  logic [14:0] ig_position, position_now;
  assign ig_place    = 8'(ig_sym) * (ig_half ? 8'd6 : 8'd12) + 8'(ig_pair);
  assign ig_position  = position(ig_win, ig_place);
  assign position_now = position(window, offset);

  // =====================================================================
  // Ghosts
  // =====================================================================

  // A top reset edge seen; both reset paths agree from then on
  logic synced;
  always_ff @(posedge clk) begin
    if (rst_top) begin
      synced <= 1'b1;
    end
  end

  // The broadcaster's sample one and two cycles back, with the grid port
  // controls of the cycle before
  logic        taken1, began1, taken2, began2, grid_valid1, grid_sop1;
  logic [14:0] position1, position2;
  logic [1:0]  pass1, pass2, grid_pass1;

  always_ff @(posedge clk) begin
    taken1      <= take & !rst_top;
    began1      <= start & !rst_top;
    position1   <= position_now;
    pass1       <= pass_now_next;
    grid_valid1 <= grid_valid[0] & !rst_top;
    grid_sop1   <= grid_sop[0] & !rst_top;
    grid_pass1  <= grid_pass[1:0];
    taken2      <= taken1 & !rst_top;
    began2      <= began1 & !rst_top;
    position2   <= position1;
    pass2       <= pass1;
  end

  // Cycles since the broadcaster's start of its pass (G), and since G of
  // the pass whose after slots are counting
  logic [14:0] since_start, since_start_next, since_after, since_after_next, since_slot;
  assign since_start_next = (start & !rst_top) ? 15'd1 : grow(since_start);
  assign since_after_next = (take & pass_last) ? since_start_next : grow(since_after);

  always_ff @(posedge clk) begin
    since_start <= since_start_next;
    since_after <= since_after_next;
    since_slot  <= slot_inside_next ? since_start_next : since_after_next;
  end

  // The last broadcast started since the reset: its age, slot window,
  // slot pass and the age of its G
  logic        sent;
  logic [3:0]  sent_age;
  logic [7:0]  sent_window;
  logic [1:0]  sent_pass;
  logic [14:0] sent_since_start;

  always_ff @(posedge clk) begin
    sent_since_start <= (slot & match) ? since_slot + 15'd1 : grow(sent_since_start);
    if (rst_top) begin
      sent <= 1'b0;
    end else if (slot & match) begin
      sent        <= 1'b1;
      sent_age    <= 4'd1;
      sent_window <= slot_window;
      sent_pass   <= slot_pass;
    end else if (sent_age != 4'd15) begin
      sent_age <= sent_age + 4'd1;
    end
  end

  // Beat held in the partition's broadcast register and in bcast_data_q
  logic [1:0] beat_at_pins, beat_at_solve;
  always_ff @(posedge clk) begin
    beat_at_pins  <= beat;
    beat_at_solve <= beat_at_pins;
  end

  // The pass number at the last ig_sop and cycles since it
  logic [14:0] since_sop;
  logic [1:0]  sop_pass;
  always_ff @(posedge clk) begin
    since_sop <= (ig_valid & ig_sop) ? 15'd1 : grow(since_sop);
    if (ig_valid & ig_sop) begin
      sop_pass <= ig_pass;
    end
  end

  // The last four window starts at the ingress since the reset, newest
  // first: cycles since each, window and pass number
  logic        sow_seen   [4];
  logic [11:0] sow_age    [4];
  logic [7:0]  sow_window [4];
  logic [1:0]  sow_pass   [4];

  initial begin
    for (int i = 0; i < 4; i++) begin
      sow_seen[i]   = 1'b0;
      sow_age[i]    = AGE_MAX;
      sow_window[i] = '0;
      sow_pass[i]   = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sow_age[i] <= (sow_age[i] == AGE_MAX) ? AGE_MAX : sow_age[i] + 12'd1;
    end
    if (rst_part) begin
      for (int i = 0; i < 4; i++) begin
        sow_seen[i] <= 1'b0;
      end
    end else if (ig_valid & ig_sow) begin
      sow_seen[0]   <= 1'b1;
      sow_age[0]    <= 12'd1;
      sow_window[0] <= ig_win;
      sow_pass[0]   <= ig_pass;
      for (int i = 1; i < 4; i++) begin
        sow_seen[i]   <= sow_seen[i-1];
        sow_age[i]    <= (sow_age[i-1] == AGE_MAX) ? AGE_MAX : sow_age[i-1] + 12'd1;
        sow_window[i] <= sow_window[i-1];
        sow_pass[i]   <= sow_pass[i-1];
      end
    end
  end

  // The window waiting in each joint solve slot: number, pass number at
  // its ig_sop, and cycles since that ig_sop
  logic [7:0]  wait_window    [3];
  logic [1:0]  wait_pass      [3];
  logic [14:0] wait_since_sop [3];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (ig_valid & ig_sow & (u_joint_solve.slot_next == 2'(s))) begin
        wait_window[s]    <= ig_win;
        wait_pass[s]      <= ig_sop ? ig_pass : sop_pass;
        wait_since_sop[s] <= ig_sop ? 15'd1 : grow(since_sop);
      end else begin
        wait_since_sop[s] <= grow(wait_since_sop[s]);
      end
    end
  end

  // The last fire since the reset: cycles since it, saturating at 127, and
  // whether its solve runs
  logic       fired;
  logic       fire_ran;
  logic [6:0] since_fire;

  always_ff @(posedge clk) begin
    if (rst_part) begin
      fired <= 1'b0;
    end else if (u_joint_solve.fire) begin
      fired <= 1'b1;
    end
    if (u_joint_solve.fire) begin
      fire_ran   <= u_joint_solve.fire_refine & u_joint_solve.bcast_valid_q;
      since_fire <= '0;
    end else if (since_fire != 7'd127) begin
      since_fire <= since_fire + 7'd1;
    end
  end

  // =====================================================================
  // Claim
  // =====================================================================

  always_comb begin
    if (synced) begin
      // Fire with a broadcast at the port
      for (int s = 0; s < 3; s++) begin
        if (u_joint_solve.slot_fire[s] && u_joint_solve.bcast_valid_q) begin
          assert (sent && sent_age == 4'd5 && beat_at_solve == 2'd0);
          assert (sent_window == wait_window[s] && sent_pass == wait_pass[s]);
          assert (sent_since_start == wait_since_sop[s] + 15'd2);
        end
      end

      // Beats 1 to 3 on steps 0 to 2
      if (u_joint_solve.step_active && u_joint_solve.solve_ran && u_joint_solve.step <= 6'd2) begin
        assert (u_joint_solve.bcast_valid_q && beat_at_solve == 2'(u_joint_solve.step) + 2'd1);
      end
    end
  end

  // =====================================================================
  // Strengthening invariants
  // =====================================================================

  // All but the reset paths hold from the first reset on. Before it, a
  // zero start raises the partition's reset one edge ahead of the top's.

  // Reset paths
  always_comb begin
    assert (rst_stage == !rst_n_hold || !(rst_stage || rst_n_hold || rst_top || rst_part));
    assert (!rst_top || (rst_part && rst_stage == !rst_n_hold));
    assert (!synced || (rst_top == rst_part && rst_stage == !rst_n_hold));
    assert (u_grid_port.part_valid[3] == grid_valid[0] && u_grid_port.part_sop[3] == grid_sop[0]
            && u_grid_port.part_pass[7:6] == grid_pass[1:0]);
  end

  // Broadcaster position, and its last two samples
  always_comb begin
    if (synced) begin
      assert (window <= 8'd136 && offset <= ((window == 8'd136) ? 8'd83 : 8'd167));
      assert (in_pass || (window == 8'd0 && offset == 8'd0));
      assert (in_pass == (taken1 && position1 != LAST));
      assert (!in_pass || (position_now == position1 + 15'd1 && since_start == position_now));
      assert (pass_now == pass1);
      assert (!taken1 || position1 <= LAST);
      assert (!began1 || (taken1 && position1 == 15'd0 && pass1 == grid_pass1));
      assert (began1 == (grid_valid1 && grid_sop1 && !(taken2 && position2 != LAST)));
      assert ((taken1 && !began1) == (taken2 && position2 != LAST));
      assert (!(taken1 && !began1) || (position1 == position2 + 15'd1 && pass1 == pass2));
      assert (!taken2 || position2 <= LAST);
      assert (!began2 || (taken2 && position2 == 15'd0));
    end
  end

  // Slots and the after count
  always_comb begin
    if (synced) begin
      if (after_active) begin
        assert (after_count >= 8'd1 && after_count <= 8'd201);
        assert (since_after == LAST + 15'(after_count));
      end
      if (slot) begin
        assert ((in_pass && window >= 8'd1 && offset == 8'd116 && slot_window == window - 8'd1 && slot_pass == pass_now)
             || (after_active && after_count == 8'd33 && slot_window == 8'd135 && slot_pass == after_pass)
             || (after_active && after_count == 8'd201 && slot_window == 8'd136 && slot_pass == after_pass));
        assert (since_slot == position(slot_window, 8'd0) + 15'd284);
      end
    end
  end

  // Broadcast in flight
  always_comb begin
    if (synced) begin
      assert ((phase != 3'd0) == (sent && sent_age <= 4'd6));
      assert (phase == 3'd0 || phase == 3'(sent_age));
      assert (bcast_valid[3] == (sent && sent_age >= 4'd4 && sent_age <= 4'd7));
      assert (!(sent && sent_age >= 4'd4 && sent_age <= 4'd7) || beat_at_pins == 2'(sent_age - 4'd4));
      assert (!(sent && sent_age >= 4'd5 && sent_age <= 4'd8) || beat_at_solve == 2'(sent_age - 4'd5));
      if (sent) begin
        assert (sent_window <= 8'd136);
        assert (sent_age == 4'd15 || sent_since_start == position(sent_window, 8'd0) + 15'd284 + 15'(sent_age));
      end
    end
  end

  // Ingress position
  always_comb begin
    if (synced) begin
      if (ig_valid) begin
        assert (ig_win <= 8'd136);
        assert (ig_half == (ig_win == 8'd136));
        assert (ig_sym <= 4'd13);
        assert (ig_pair < (ig_half ? 4'd6 : 4'd12));
        assert (ig_sow == (ig_sym == 4'd0 && ig_pair == 4'd0));
        assert (ig_sop == (ig_sow && ig_win == 8'd0));
        assert (ig_eow == (ig_sym == 4'd13 && ig_pair == (ig_half ? 4'd5 : 4'd11)));
        assert (ig_eop == (ig_eow && ig_half));
        assert (ig_refine == (ig_pass != 2'd0));
        assert (ig_sop || (since_sop == ig_position && sop_pass == ig_pass));
        if (!ig_sow) begin
          assert (sow_seen[0] && sow_window[0] == ig_win && sow_pass[0] == ig_pass);
          assert (sow_age[0] == 12'(ig_place));
        end else if (ig_win != 8'd0) begin
          assert (sow_seen[0] && sow_window[0] == ig_win - 8'd1 && sow_pass[0] == ig_pass
                  && sow_age[0] == length(ig_win - 8'd1));
        end else begin
          assert (!sow_seen[0] || (sow_window[0] == 8'd136 && sow_age[0] >= 12'd84));
        end
      end else begin
        assert (!ig_sop && !ig_sow && !ig_eop && !ig_eow && !ig_half && !ig_refine && ig_pass == 2'd0
                && ig_win == 8'd0 && ig_sym == 4'd0 && ig_pair == 4'd0);
        assert (!sow_seen[0] || (sow_window[0] == 8'd136 && sow_age[0] >= 12'd84));
      end
    end
  end

  // Ingress two samples behind the broadcaster
  always_comb begin
    if (synced) begin
      assert (u_part_ingress.port_valid == grid_valid1 && u_part_ingress.port_sop == grid_sop1
              && u_part_ingress.port_pass == grid_pass1);
      assert (ig_valid == taken2);
      assert (!taken2 || (ig_position == position2 && ig_sop == began2 && ig_pass == pass2));
    end
  end

  // Window starts in order
  always_comb begin
    if (synced) begin
      for (int i = 0; i < 4; i++) begin
        if (sow_seen[i]) begin
          assert (sow_window[i] <= 8'd136);
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (!sow_seen[i]) begin
          assert (!sow_seen[i+1]);
        end else if (sow_window[i] != 8'd0) begin
          assert (sow_seen[i+1] && sow_window[i+1] == sow_window[i] - 8'd1 && sow_pass[i+1] == sow_pass[i]
                  && sow_age[i+1] == older(sow_age[i], length(sow_window[i+1])));
        end else if (sow_seen[i+1]) begin
          assert (sow_window[i+1] == 8'd136 && sow_age[i+1] >= older(sow_age[i], 12'd84));
        end
      end
    end
  end

  // Solve sequence
  always_comb begin
    if (synced) begin
      if (u_joint_solve.step_active) begin
        assert (fired && since_fire <= 7'd36 && u_joint_solve.step == 6'(since_fire)
                && u_joint_solve.solve_ran == fire_ran);
      end
      if (fired && fire_ran && since_fire <= 7'd2) begin
        assert (sent && sent_age == 4'(since_fire) + 4'd6);
      end
    end
  end

  // Joint solve slots, newest first from slot_next
  logic [1:0] slot_of [4];
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_of[i] = 2'((int'(u_joint_solve.slot_next) + 6 - 1 - i) % 3);
    end
  end

  always_comb begin
    if (synced) begin
      assert (u_joint_solve.slot_next <= 2'd2);
      for (int i = 0; i < 3; i++) begin
        assert (u_joint_solve.slot_busy[slot_of[i]] == (sow_seen[i] && sow_age[i] <= 12'd287));
        if (sow_seen[i] && sow_age[i] <= 12'd287) begin
          assert (u_joint_solve.slot_count[slot_of[i]] == 9'(sow_age[i]) + 9'd1);
          assert (wait_window[slot_of[i]] == sow_window[i] && wait_pass[slot_of[i]] == sow_pass[i]);
          assert (wait_since_sop[slot_of[i]] == position(sow_window[i], 8'd0) + 15'(sow_age[i]));
        end
      end
    end
  end

  // Broadcaster against the window starts. A slot, and the broadcast it
  // starts, belong to the window that started 282 cycles before the slot.
  // The after count runs 81 cycles behind the age of window 136.
  logic after_known, slot_known, sent_known;
  always_comb begin
    after_known = 1'b0;
    slot_known  = 1'b0;
    sent_known  = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (sow_seen[i] && sow_window[i] == 8'd136 && sow_pass[i] == after_pass
          && sow_age[i] == 12'(after_count) + 12'd81) begin
        after_known = 1'b1;
      end
      if (sow_seen[i] && sow_window[i] == slot_window && sow_pass[i] == slot_pass && sow_age[i] == 12'd282) begin
        slot_known = 1'b1;
      end
      if (sow_seen[i] && sow_window[i] == sent_window && sow_pass[i] == sent_pass
          && sow_age[i] == 12'd282 + 12'(sent_age)) begin
        sent_known = 1'b1;
      end
    end
    if (synced) begin
      assert (!after_active || after_known);
      assert (!slot || slot_known);
      assert (!(sent && sent_age <= 4'd8) || sent_known);
      assert (u_joint_solve.bcast_valid_q == (sent && sent_age >= 4'd5 && sent_age <= 4'd8));
    end
  end
endmodule
