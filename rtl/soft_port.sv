// =====================================================================
// soft_port.sv   north port and fan-out registers of soft symbols
// =====================================================================

module soft_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // North ports
  input  logic [1:0]   in_valid,
  input  logic [1:0]   in_sop,
  input  logic [3:0]   in_pass,
  input  logic [191:0] in_data,

  // Port register, to the Gram accumulators
  output logic [1:0]   port_valid,
  output logic [1:0]   port_sop,
  output logic [3:0]   port_pass,
  output logic [191:0] port_data,

  // Fan-out register, one copy for each partition
  output logic [7:0]   fanout_valid,
  output logic [7:0]   fanout_sop,
  output logic [15:0]  fanout_pass,
  output logic [767:0] fanout_data
);

  // Control of the port stage
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
      port_sop   <= '0;
    end else begin
      port_valid <= in_valid;
      port_sop   <= in_sop;
    end
  end

  // Gated symbol registers of each carrier
  // Each stage is clocked only on a valid sample. The gates stay open
  // in reset like every other gate of the design.
  for (genvar c = 0; c < 2; c++) begin : g_carrier
    logic        port_clk;
    logic [1:0]  port_pass_q;
    logic [95:0] port_data_q;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (in_valid[c] || rst),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_pass_q <= in_pass[2*c +: 2];
      port_data_q <= in_data[96*c +: 96];
    end

    assign port_pass[2*c +: 2]   = port_pass_q;
    assign port_data[96*c +: 96] = port_data_q;

    // Partition copies
    // Each partition of the carrier has its own fan-out stage, which is
    // placed above its pins, so that every wire to a partition is a single
    // drop rather than a trunk along the channel between the rows.
    for (genvar q = 0; q < 4; q++) begin : g_part
      localparam int P = 4 * c + q;

      logic fanout_clk;

      always_ff @(posedge clk) begin
        if (rst) begin
          fanout_valid[P] <= 1'b0;
          fanout_sop[P]   <= 1'b0;
        end else begin
          fanout_valid[P] <= port_valid[c];
          fanout_sop[P]   <= port_sop[c];
        end
      end

      clock_gate u_fanout_gate (
        .clk         (clk),
        .enable      (port_valid[c] || rst),
        .test_enable (scan_en),
        .gated_clk   (fanout_clk)
      );

      always_ff @(posedge fanout_clk) begin
        fanout_pass[2*P +: 2]   <= port_pass_q;
        fanout_data[96*P +: 96] <= port_data_q;
      end
    end
  end

endmodule
