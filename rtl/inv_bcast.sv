// =====================================================================
// inv_bcast.sv   inverse queues and broadcast to the partitions
// =====================================================================

// Carrier c uses bit c of the per-carrier controls, inv_data[305c +: 305]
// and inv_window[8c +: 8]. Partition p takes bcast_valid[p] and
// bcast_data[80p +: 80] from carrier p div 4.
module inv_bcast (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   grid_valid,
  input  logic [1:0]   grid_sop,
  input  logic [3:0]   grid_pass,
  input  logic [1:0]   inv_valid,
  input  logic [3:0]   inv_pass,
  input  logic [15:0]  inv_window,
  input  logic [609:0] inv_data,
  output logic [7:0]   bcast_valid,
  output logic [639:0] bcast_data,
  output logic [15:0]  status_late,
  output logic [15:0]  status_dropped
);

  localparam int DEPTH       = 4;
  localparam int FACTOR_BITS = 305;

  // Slot offsets: window w's slot comes 284 cycles after its first grid
  // sample, at offset 116 of window w + 1 inside the pass, and 33 and
  // 201 cycles after the last sample for windows 135 and 136.
  localparam logic [7:0] SLOT_OFFSET   = 8'd116;
  localparam logic [7:0] SLOT_AFTER_135 = 8'd33;
  localparam logic [7:0] SLOT_AFTER_136 = 8'd201;

  // Beat 0 is read three cycles after the slot
  localparam logic [2:0] PHASE_BEAT0 = 3'd3;
  localparam logic [2:0] PHASE_BEAT3 = 3'd6;

  logic [1:0] late;
  logic [1:0] dropped;

  for (genvar c = 0; c < 2; c++) begin : g_carrier

    // =================================================================
    // Grid window tracking
    // =================================================================

    logic       in_pass;
    logic [7:0] window;
    logic [7:0] offset;
    logic [1:0] pass_now;
    logic       start;
    logic       take;
    logic       pass_last;
    logic       window_last;
    logic       in_pass_next;
    logic [7:0] window_next;
    logic [7:0] offset_next;
    logic [1:0] pass_now_next;

    assign start         = grid_valid[c] & grid_sop[c] & !in_pass;
    assign take          = start | in_pass;
    assign pass_last     = (window == 8'd136) & (offset == 8'd83);
    assign window_last   = (offset == 8'd167) | pass_last;
    assign pass_now_next = start ? grid_pass[2 * c +: 2] : pass_now;

    always_comb begin
      in_pass_next = in_pass;
      window_next  = window;
      offset_next  = offset;
      if (take) begin
        if (pass_last) begin
          in_pass_next = 1'b0;
          window_next  = '0;
          offset_next  = '0;
        end else if (window_last) begin
          in_pass_next = 1'b1;
          window_next  = window + 8'd1;
          offset_next  = '0;
        end else begin
          in_pass_next = 1'b1;
          offset_next  = offset + 8'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        in_pass <= 1'b0;
        window  <= '0;
        offset  <= '0;
      end else begin
        in_pass <= in_pass_next;
        window  <= window_next;
        offset  <= offset_next;
      end
    end

    always_ff @(posedge clk) begin
      pass_now <= pass_now_next;
    end

    // Slots of the last two windows fall after the pass
    logic       after_active;
    logic [7:0] after_count;
    logic [1:0] after_pass;
    logic       after_active_next;
    logic [7:0] after_count_next;
    logic [1:0] after_pass_next;

    assign after_pass_next = (take & pass_last) ? pass_now : after_pass;

    always_comb begin
      after_active_next = after_active;
      after_count_next  = after_count;
      if (take & pass_last) begin
        after_active_next = 1'b1;
        after_count_next  = 8'd1;
      end else if (after_active) begin
        after_active_next = (after_count != SLOT_AFTER_136);
        after_count_next  = after_count + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        after_active <= 1'b0;
        after_count  <= '0;
      end else begin
        after_active <= after_active_next;
        after_count  <= after_count_next;
      end
    end

    always_ff @(posedge clk) begin
      after_pass <= after_pass_next;
    end

    // Slot compare, made on the next state and registered
    logic       slot;
    logic [1:0] slot_pass;
    logic [7:0] slot_window;
    logic       slot_inside_next;
    logic       slot_135_next;
    logic       slot_136_next;

    assign slot_inside_next = in_pass_next & (window_next != 8'd0) & (offset_next == SLOT_OFFSET);
    assign slot_135_next    = after_active_next & (after_count_next == SLOT_AFTER_135);
    assign slot_136_next    = after_active_next & (after_count_next == SLOT_AFTER_136);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot <= 1'b0;
      end else begin
        slot <= slot_inside_next | slot_135_next | slot_136_next;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_inside_next) begin
        slot_pass   <= pass_now_next;
        slot_window <= window_next - 8'd1;
      end else begin
        slot_pass   <= after_pass_next;
        slot_window <= slot_135_next ? 8'd135 : 8'd136;
      end
    end

    // =================================================================
    // Queue
    // =================================================================

    logic [DEPTH-1:0]       entry_valid;
    logic [1:0]             read_index;
    logic [2:0]             count;
    logic [1:0]             write_index;
    logic                   full;
    logic                   write;
    logic [FACTOR_BITS-1:0] entry_data [DEPTH];
    logic [1:0]             entry_pass [DEPTH];
    logic [7:0]             entry_window [DEPTH];

    assign write_index = read_index + count[1:0];
    assign full        = (count == 3'(DEPTH));
    assign write       = inv_valid[c] & !full;
    assign dropped[c]  = inv_valid[c] & full;

    // Each entry is clocked only when it is written
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic                   entry_clk;
      logic [FACTOR_BITS-1:0] factors;
      logic [1:0]             pass_tag;
      logic [7:0]             window_tag;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((write & (write_index == 2'(i))) | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        factors    <= inv_data[FACTOR_BITS * c +: FACTOR_BITS];
        pass_tag   <= inv_pass[2 * c +: 2];
        window_tag <= inv_window[8 * c +: 8];
      end

      assign entry_data[i]   = factors;
      assign entry_pass[i]   = pass_tag;
      assign entry_window[i] = window_tag;
    end

    // =================================================================
    // Slot decision
    // =================================================================

    // Entries are examined in age order from read_index. At window 0's
    // slot every entry of another pass is dropped: the start of pass
    // takes effect there, after the previous pass's last two slots.
    logic [DEPTH-1:0] drop_mask;
    logic             found;
    logic [1:0]       head;
    logic             match;
    logic [DEPTH-1:0] same_pass;
    logic [DEPTH-1:0] same_window;
    logic [DEPTH-1:0] older;

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        same_pass[i]   = (entry_pass[i] == slot_pass);
        same_window[i] = (entry_window[i] == slot_window);
        older[i]       = (entry_window[i] < slot_window);
      end
    end

    always_comb begin
      logic [1:0] index;
      logic       live;
      drop_mask = '0;
      found     = 1'b0;
      head      = '0;
      match     = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        index = read_index + 2'(k);
        live  = entry_valid[index];
        if (live & (slot_window == 8'd0) & !same_pass[index]) begin
          drop_mask[index] = 1'b1;
          live             = 1'b0;
        end
        if (live & !found) begin
          if (same_pass[index] & older[index]) begin
            drop_mask[index] = 1'b1;
          end else begin
            found = 1'b1;
            head  = 2'(k);
            match = same_pass[index] & same_window[index];
          end
        end
      end
    end

    logic [1:0] head_index;

    assign head_index = read_index + head;
    assign late[c]    = slot & !match & (slot_pass != 2'd0);

    // =================================================================
    // Beats
    // =================================================================

    logic [2:0] phase;
    logic [1:0] send_index;
    logic       pop;
    logic [1:0] beat;
    logic [319:0] send_vector;

    assign pop         = (phase == PHASE_BEAT3);
    assign beat        = 2'(phase - PHASE_BEAT0);
    assign send_vector = {15'd0, entry_data[send_index]};

    always_ff @(posedge clk) begin
      if (rst) begin
        phase <= '0;
      end else if (slot & match) begin
        phase <= 3'd1;
      end else if (phase != 3'd0) begin
        phase <= pop ? 3'd0 : phase + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (slot & match) begin
        send_index <= head_index;
      end
    end

    // Each partition of the carrier has its own copy of the broadcast
    // register, which is placed above its pins.
    for (genvar q = 0; q < 4; q++) begin : g_part
      localparam int P = 4 * c + q;

      always_ff @(posedge clk) begin
        if (rst) begin
          bcast_valid[P] <= 1'b0;
        end else begin
          bcast_valid[P] <= (phase >= PHASE_BEAT0);
        end
      end

      always_ff @(posedge clk) begin
        if (phase >= PHASE_BEAT0) begin
          bcast_data[80 * P +: 80] <= send_vector[80 * beat +: 80];
        end
      end
    end

    // =================================================================
    // Queue pointers
    // =================================================================

    // The entry in flight stays in the queue until its last beat is read
    logic [1:0]       front_index;
    logic [2:0]       front_count;
    logic [DEPTH-1:0] clear_mask;

    always_comb begin
      front_index = read_index;
      front_count = count;
      clear_mask  = '0;
      if (slot) begin
        clear_mask = drop_mask;
        if (found) begin
          front_index = head_index;
          front_count = count - 3'(head);
        end else begin
          front_index = write_index;
          front_count = '0;
        end
      end else if (pop) begin
        clear_mask[read_index] = 1'b1;
        front_index            = read_index + 2'd1;
        front_count            = count - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid <= '0;
        read_index  <= '0;
        count       <= '0;
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          if (write & (write_index == 2'(i))) begin
            entry_valid[i] <= 1'b1;
          end else if (clear_mask[i]) begin
            entry_valid[i] <= 1'b0;
          end
        end
        read_index <= front_index;
        count      <= front_count + 3'(write);
      end
    end

    // A slot never meets a broadcast in flight, because slots are at
    // least 84 cycles apart
    assert property (@(posedge clk) disable iff (rst !== 1'b0) slot |-> (phase == 3'd0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> (send_index == read_index));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({slot_inside_next, slot_135_next, slot_136_next}));

  end

  // ===================================================================
  // Status counters
  // ===================================================================

  // Each carrier's events pass two registers on their way to the shared
  // counters, because the counters are placed far from the slot logic. The
  // counts lag the events by two cycles.
  logic [1:0]  late_event;
  logic [1:0]  dropped_event;
  logic [1:0]  late_pending;
  logic [1:0]  dropped_pending;
  logic [16:0] late_sum;
  logic [16:0] dropped_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_event      <= '0;
      dropped_event   <= '0;
      late_pending    <= '0;
      dropped_pending <= '0;
    end else begin
      late_event      <= late;
      dropped_event   <= dropped;
      late_pending    <= late_event;
      dropped_pending <= dropped_event;
    end
  end

  assign late_sum    = 17'(status_late) + 17'(late_pending[0]) + 17'(late_pending[1]);
  assign dropped_sum = 17'(status_dropped) + 17'(dropped_pending[0]) + 17'(dropped_pending[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_late    <= '0;
      status_dropped <= '0;
    end else begin
      status_late    <= late_sum[16] ? 16'hffff : late_sum[15:0];
      status_dropped <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
    end
  end

endmodule
