// =====================================================================
// soft_skew.sv   soft-symbol skew buffers on two SRAMs
// =====================================================================

module soft_skew (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        soft_in_valid,
  input  logic        soft_in_sop,
  input  logic [1:0]  soft_in_pass,
  input  logic [95:0] soft_in_data,
  input  logic        ig_valid,
  input  logic        ig_sop,
  input  logic [1:0]  ig_pass,
  input  logic        ig_refine,
  output logic [95:0] soft_x
);

  import dace_pkg::*;

  localparam logic [14:0] LAST_SAMPLE = 15'(PASS_SAMPLES - 1);

  // =====================================================================
  // Slot parity
  // =====================================================================

  // Free running, so the write and read slots never move. Reads take the
  // odd cycles and writes the even ones.
  logic read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // =====================================================================
  // Write side
  // =====================================================================

  logic        write_clk;
  logic        write_enable;
  logic        port_valid;
  logic        port_sop;
  logic [1:0]  port_pass;
  logic [95:0] port_data;
  logic        in_pass;
  logic [14:0] sample;
  logic        start;
  logic        take;
  logic        odd;
  logic        pending;
  logic [7:0]  write_word;
  logic [7:0]  tag1;
  logic [7:0]  tag2;
  logic [7:0]  tag3;
  logic [47:0] hold_low [2];
  logic [47:0] hold_high [2];

  assign start = port_valid & port_sop & (port_pass != 2'd0) & ~in_pass;
  assign take  = start | in_pass;
  assign odd   = in_pass & sample[0];

  assign write_enable = soft_in_valid | port_valid | in_pass | pending | rst;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // North port registers
  always_ff @(posedge write_clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= soft_in_valid;
    end
    port_sop  <= soft_in_sop;
    port_pass <= soft_in_pass;
    port_data <= soft_in_data;
  end

  // Soft pass counter
  always_ff @(posedge write_clk) begin
    if (rst) begin
      in_pass <= 1'b0;
      sample  <= '0;
    end else if (start) begin
      in_pass <= 1'b1;
      sample  <= 15'd1;
    end else if (in_pass) begin
      in_pass <= (sample != LAST_SAMPLE);
      sample  <= sample + 15'd1;
    end
  end

  // Ring position and pass tags
  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_word <= '0;
      pending    <= 1'b0;
      tag1       <= '0;
      tag2       <= '0;
      tag3       <= '0;
    end else begin
      if (take & odd) begin
        write_word <= write_word + 8'd1;
      end
      pending <= take & odd & read_slot;
      if (start & (port_pass == 2'd1)) begin
        tag1 <= write_word;
      end
      if (start & (port_pass == 2'd2)) begin
        tag2 <= write_word;
      end
      if (start & (port_pass == 2'd3)) begin
        tag3 <= write_word;
      end
    end
  end

  // Holding registers
  always_ff @(posedge write_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (take & ~odd) begin
        hold_low[lane] <= port_data[48*lane +: 48];
      end
      if (take & odd) begin
        hold_high[lane] <= port_data[48*lane +: 48];
      end
    end
  end

  // =====================================================================
  // Read side
  // =====================================================================

  logic        read_clk;
  logic        read_enable;
  logic        refine;
  logic [2:0]  drain;
  logic        read_now;
  logic [7:0]  read_word;
  logic [7:0]  read_tag;
  logic [7:0]  read_address;
  logic        late_phase;
  logic [95:0] hold_read [2];
  logic [127:0] ram_rdata [2];

  assign refine       = ig_valid & ig_refine;
  assign read_now     = refine & read_slot;
  assign read_tag     = ig_pass[1] ? (ig_pass[0] ? tag3 : tag2) : tag1;
  assign read_address = ig_sop ? read_tag : read_word;
  assign read_enable  = refine | (drain != 3'd0) | rst;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The phase of a new pass takes effect two cycles after its sop, once
  // the previous pass's last samples have left through the alignment mux.
  logic [1:0] sop_delay;

  always_ff @(posedge read_clk) begin
    if (rst) begin
      drain     <= '0;
      sop_delay <= '0;
    end else begin
      drain     <= {drain[1:0], refine};
      sop_delay <= {sop_delay[0], refine & ig_sop};
    end
    read_word <= read_address + {7'd0, read_now};
    if (sop_delay[1]) begin
      late_phase <= ~read_slot;
    end
  end

  // Sample alignment
  // A word read on an odd cycle shows on rdata two cycles later. When the
  // grid pass started on a write slot its even sample is taken straight
  // from rdata, otherwise from the read holding register. The parity two
  // cycles after sop equals the parity of the sop cycle.
  always_ff @(posedge read_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (read_slot) begin
        hold_read[lane] <= ram_rdata[lane][95:0];
      end
      if (read_slot & late_phase) begin
        soft_x[48*lane +: 48] <= ram_rdata[lane][47:0];
      end else if (read_slot | late_phase) begin
        soft_x[48*lane +: 48] <= hold_read[lane][95:48];
      end else begin
        soft_x[48*lane +: 48] <= hold_read[lane][47:0];
      end
    end
  end

  // =====================================================================
  // Skew buffer SRAMs, one lane each
  // =====================================================================

  logic       write_now;
  logic [7:0] ram_address;
  logic       ram_ce;

  assign write_now   = (take & odd & ~read_slot) | pending;
  assign ram_ce      = write_now | read_now;
  assign ram_address = read_slot ? read_address : (write_word - {7'd0, pending});

  sram_256x128 u_soft_ram0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (write_now),
    .addr    (ram_address),
    .wdata   ({32'd0, (pending ? hold_high[0] : port_data[47:0]), hold_low[0]}),
    .rdata   (ram_rdata[0])
  );

  sram_256x128 u_soft_ram1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (write_now),
    .addr    (ram_address),
    .wdata   ({32'd0, (pending ? hold_high[1] : port_data[95:48]), hold_low[1]}),
    .rdata   (ram_rdata[1])
  );

  // Writes and reads must keep to their own slots
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(write_now & read_slot));

endmodule
