// =====================================================================
// part_ingress.sv   west port registers and pass position counters
// =====================================================================

module part_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        grid_in_valid,
  input  logic        grid_in_sop,
  input  logic [1:0]  grid_in_pass,
  input  logic [63:0] grid_in_data,
  output logic        ig_valid,
  output logic        ig_sop,
  output logic        ig_eop,
  output logic [1:0]  ig_pass,
  output logic        ig_refine,
  output logic [63:0] ig_data,
  output logic [7:0]  ig_win,
  output logic        ig_half,
  output logic [3:0]  ig_sym,
  output logic [3:0]  ig_pair,
  output logic        ig_sow,
  output logic        ig_eow
);

  // =====================================================================
  // West port registers
  // =====================================================================

  logic        port_valid;
  logic        port_sop;
  logic [1:0]  port_pass;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_sop   <= 1'b0;
    end else begin
      port_valid <= grid_in_valid;
      port_sop   <= grid_in_sop;
    end
    port_pass <= grid_in_pass;
    port_data <= grid_in_data;
  end

  // =====================================================================
  // Pass position
  // =====================================================================

  // The pass runs on its own once started, so valid and sop are only
  // looked at between passes.
  logic running;
  logic start;
  logic last_pair;
  logic last_sym;
  logic next_last_pair;

  assign running        = ig_valid & ~ig_eop;
  assign start          = ~running & port_valid & port_sop;
  assign last_pair      = ig_pair == (ig_half ? 4'd5 : 4'd11);
  assign last_sym       = ig_sym == 4'd13;
  assign next_last_pair = ig_pair == (ig_half ? 4'd4 : 4'd10);

  always_ff @(posedge clk) begin
    if (rst) begin
      ig_valid  <= 1'b0;
      ig_sop    <= 1'b0;
      ig_eop    <= 1'b0;
      ig_pass   <= '0;
      ig_refine <= 1'b0;
      ig_win    <= '0;
      ig_half   <= 1'b0;
      ig_sym    <= '0;
      ig_pair   <= '0;
      ig_sow    <= 1'b0;
      ig_eow    <= 1'b0;
    end else if (running) begin
      ig_sop <= 1'b0;
      ig_sow <= last_pair & last_sym;
      ig_eow <= last_sym & next_last_pair;
      ig_eop <= last_sym & next_last_pair & ig_half;
      if (last_pair) begin
        ig_pair <= '0;
        if (last_sym) begin
          ig_sym  <= '0;
          ig_win  <= ig_win + 8'd1;
          ig_half <= ig_win == 8'd135;
        end else begin
          ig_sym <= ig_sym + 4'd1;
        end
      end else begin
        ig_pair <= ig_pair + 4'd1;
      end
    end else if (start) begin
      ig_valid  <= 1'b1;
      ig_sop    <= 1'b1;
      ig_eop    <= 1'b0;
      ig_pass   <= port_pass;
      ig_refine <= port_pass != 2'd0;
      ig_win    <= '0;
      ig_half   <= 1'b0;
      ig_sym    <= '0;
      ig_pair   <= '0;
      ig_sow    <= 1'b1;
      ig_eow    <= 1'b0;
    end else begin
      ig_valid  <= 1'b0;
      ig_sop    <= 1'b0;
      ig_eop    <= 1'b0;
      ig_pass   <= '0;
      ig_refine <= 1'b0;
      ig_win    <= '0;
      ig_half   <= 1'b0;
      ig_sym    <= '0;
      ig_pair   <= '0;
      ig_sow    <= 1'b0;
      ig_eow    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ig_data <= port_data;
  end

endmodule
