// =====================================================================
// part_cfg.sv   configuration registers and their per-pass copy
// =====================================================================

module part_cfg
  import dace_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     cfg_wr,
  input  logic [7:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  input  logic                     ig_sop,
  output logic [15:0]              cfg_nid,
  output logic [4:0]               cfg_slot,
  output logic                     cfg_nscid,
  output logic                     cfg_pos3,
  output logic [FIR_TAPS*12-1:0]   cfg_coef,
  output logic [3:0]               cfg_weight,
  output logic [7:0]               cfg_amp
);

  // =====================================================================
  // Configuration bus registers
  // =====================================================================

  // No field is wider than 16 bits, so the upper data bits are not taken.
  logic        bus_wr;
  logic [7:0]  bus_addr;
  logic [15:0] bus_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_wr <= 1'b0;
    end else begin
      bus_wr <= cfg_wr;
    end
    bus_addr <= cfg_addr;
    bus_data <= cfg_wdata[15:0];
  end

  // =====================================================================
  // Register copy
  // =====================================================================

  logic [15:0]            reg_nid;
  logic [4:0]             reg_slot;
  logic                   reg_nscid;
  logic                   reg_pos3;
  logic [FIR_TAPS*12-1:0] reg_coef;
  logic [3:0]             reg_weight;
  logic [7:0]             reg_amp;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_nid    <= '0;
      reg_slot   <= '0;
      reg_nscid  <= 1'b0;
      reg_pos3   <= 1'b0;
      reg_coef   <= {FIR_TAPS{FIR_COEF_DEFAULT}};
      reg_weight <= COMB_DEFAULT;
      reg_amp    <= SOFT_AMP_DEFAULT;
    end else if (bus_wr) begin
      if (bus_addr == REG_DMRS_NID) begin
        reg_nid <= bus_data;
      end
      if (bus_addr == REG_DMRS_SLOT) begin
        reg_slot <= bus_data[4:0];
      end
      if (bus_addr == REG_DMRS_CFG) begin
        reg_nscid <= bus_data[0];
        reg_pos3  <= bus_data[4];
      end
      for (int tap = 0; tap < FIR_TAPS; tap++) begin
        if (bus_addr == REG_FIR_COEF0 + 8'(tap)) begin
          reg_coef[12*tap +: 12] <= bus_data[11:0];
        end
      end
      if (bus_addr == REG_COMB) begin
        reg_weight <= bus_data[3:0];
      end
      if (bus_addr == REG_SOFT_AMP) begin
        reg_amp <= bus_data[7:0];
      end
    end
  end

  // =====================================================================
  // Working copy, taken at each accepted grid sop
  // =====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_nid    <= '0;
      cfg_slot   <= '0;
      cfg_nscid  <= 1'b0;
      cfg_pos3   <= 1'b0;
      cfg_coef   <= {FIR_TAPS{FIR_COEF_DEFAULT}};
      cfg_weight <= COMB_DEFAULT;
      cfg_amp    <= SOFT_AMP_DEFAULT;
    end else if (ig_sop) begin
      cfg_nid    <= reg_nid;
      cfg_slot   <= reg_slot;
      cfg_nscid  <= reg_nscid;
      cfg_pos3   <= reg_pos3;
      cfg_coef   <= reg_coef;
      cfg_weight <= reg_weight;
      cfg_amp    <= reg_amp;
    end
  end

endmodule
