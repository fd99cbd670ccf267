// =====================================================================
// cfg_bus.sv   core register file and partition configuration bus
// =====================================================================

module cfg_bus
  import dace_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Access from the crossing
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // Counters of the inverse broadcaster
  input  logic [15:0] status_late,
  input  logic [15:0] status_dropped,

  // Partition configuration bus, one copy for each partition
  output logic [7:0]   cfg_wr,
  output logic [63:0]  cfg_addr,
  output logic [255:0] cfg_wdata,

  // Top settings
  output logic [14:0] pivot_min
);

  logic [7:0]  word;
  logic        aligned;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;
  logic        write_enable;

  logic [15:0] dmrs_nid;
  logic [4:0]  dmrs_slot;
  logic        dmrs_nscid;
  logic        dmrs_pos3;
  logic [11:0] fir_coef [FIR_TAPS];
  logic [3:0]  comb_weight;
  logic [7:0]  soft_amp;

  // Address decode
  assign word    = access_addr[9:2];
  assign aligned = (access_addr[11:10] == 2'b00) && (access_addr[1:0] == 2'b00);

  always_comb begin
    mapped     = 1'b1;
    writable   = 1'b1;
    read_value = '0;
    case (word)
      REG_ID: begin
        writable   = 1'b0;
        read_value = ID_VALUE;
      end
      REG_PARAM: begin
        writable        = 1'b0;
        read_value[3:0] = 4'(FIR_TAPS);
      end
      REG_DMRS_NID: begin
        read_value[15:0] = dmrs_nid;
      end
      REG_DMRS_SLOT: begin
        read_value[4:0] = dmrs_slot;
      end
      REG_DMRS_CFG: begin
        read_value[0] = dmrs_nscid;
        read_value[4] = dmrs_pos3;
      end
      REG_COMB: begin
        read_value[3:0] = comb_weight;
      end
      REG_SOFT_AMP: begin
        read_value[7:0] = soft_amp;
      end
      REG_PIVOT_MIN: begin
        read_value[14:0] = pivot_min;
      end
      REG_STATUS: begin
        writable   = 1'b0;
        read_value = {status_dropped, status_late};
      end
      default: begin
        mapped = 1'b0;
        for (int t = 0; t < FIR_TAPS; t++) begin
          if (word == REG_FIR_COEF0 + 8'(t)) begin
            mapped           = 1'b1;
            read_value[11:0] = fir_coef[t];
          end
        end
      end
    endcase
  end

  // Access outcome
  assign access_error = !aligned || !mapped || (access_write && !writable);
  assign access_rdata = (access_error || access_write) ? '0 : read_value;
  assign write_enable = access_valid && access_write && !access_error;

  // Register file
  always_ff @(posedge clk) begin
    if (rst) begin
      dmrs_nid    <= '0;
      dmrs_slot   <= '0;
      dmrs_nscid  <= 1'b0;
      dmrs_pos3   <= 1'b0;
      comb_weight <= COMB_DEFAULT;
      soft_amp    <= SOFT_AMP_DEFAULT;
      pivot_min   <= PIVOT_MIN_DEFAULT;
    end else if (write_enable) begin
      case (word)
        REG_DMRS_NID: begin
          dmrs_nid <= access_wdata[15:0];
        end
        REG_DMRS_SLOT: begin
          dmrs_slot <= access_wdata[4:0];
        end
        REG_DMRS_CFG: begin
          dmrs_nscid <= access_wdata[0];
          dmrs_pos3  <= access_wdata[4];
        end
        REG_COMB: begin
          comb_weight <= access_wdata[3:0];
        end
        REG_SOFT_AMP: begin
          soft_amp <= access_wdata[7:0];
        end
        REG_PIVOT_MIN: begin
          pivot_min <= access_wdata[14:0];
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar t = 0; t < FIR_TAPS; t++) begin : g_coef
    always_ff @(posedge clk) begin
      if (rst) begin
        fir_coef[t] <= FIR_COEF_DEFAULT;
      end else if (write_enable && (word == REG_FIR_COEF0 + 8'(t))) begin
        fir_coef[t] <= access_wdata[11:0];
      end
    end
  end

  // Configuration bus
  // Address and data load on a write only, because their source is held
  // in the APB clock domain and is stable only around an access.
  logic        bus_wr;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_wr <= 1'b0;
    end else begin
      bus_wr <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      bus_addr  <= word;
      bus_wdata <= access_wdata;
    end
  end

  // Partition stage
  // Each partition has its own copy of the last stage, which is placed at
  // its pins, so that the bus crosses the core in a cycle of its own.
  // Every partition still sees a write on the same cycle.
  for (genvar p = 0; p < 8; p++) begin : g_part
    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_wr[p] <= 1'b0;
      end else begin
        cfg_wr[p] <= bus_wr;
      end
    end

    // The copies follow the first stage on every cycle, because an
    // enable would be one more net across the core.
    always_ff @(posedge clk) begin
      cfg_addr[8 * p +: 8]    <= bus_addr;
      cfg_wdata[32 * p +: 32] <= bus_wdata;
    end
  end

endmodule
