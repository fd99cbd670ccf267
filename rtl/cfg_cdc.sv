// =====================================================================
// cfg_cdc.sv   request and acknowledge crossing of APB accesses
// =====================================================================

module cfg_cdc (
  // APB clock domain
  input  logic        pclk,
  input  logic        prst,
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // Core clock domain
  input  logic        clk,
  input  logic        rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    SETTLE,
    DRAIN
  } state_t;

  state_t      state;
  logic        req_apb;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_apb;
  logic        error_apb;

  logic        req_core;
  logic        ack_core;
  logic        fire;
  logic        error_core;
  logic [31:0] rdata_core;
  logic [4:0]  reset_settle;
  logic        in_reset;

  // ===================================================================
  // APB side
  // ===================================================================

  // The reset state waits for the acknowledge of an access that an APB
  // reset abandoned, so that it is never taken for the next one.
  always_ff @(posedge pclk) begin
    if (prst) begin
      state   <= DRAIN;
      req_apb <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state   <= WAIT;
            req_apb <= 1'b1;
          end
        end
        WAIT: begin
          if (ack_apb) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state   <= DRAIN;
          req_apb <= 1'b0;
        end
        default: begin
          if (!ack_apb) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Access held for the core
  always_ff @(posedge pclk) begin
    if (state == IDLE && request) begin
      hold_write <= request_write;
      hold_addr  <= request_addr;
      hold_wdata <= request_wdata;
    end
  end

  sync_bit u_ack_sync (
    .clk (pclk),
    .d   (ack_core),
    .q   (ack_apb)
  );

  sync_bit u_error_sync (
    .clk (pclk),
    .d   (error_core),
    .q   (error_apb)
  );

  // The error level can rise after the acknowledge, when a core reset
  // overtakes an answered access, so it is read one cycle after the
  // acknowledge arrived. Read data is stable for the whole acknowledge.
  assign response       = (state == SETTLE);
  assign response_error = error_apb;
  assign response_rdata = rdata_core;

  // ===================================================================
  // Core side
  // ===================================================================

  sync_bit u_req_sync (
    .clk (clk),
    .d   (req_apb),
    .q   (req_core)
  );

  // The handshake keeps running through a core reset and answers every
  // access seen in reset with an error, so an access never waits for the
  // end of a reset and none raised before it is carried out after it.
  always_ff @(posedge clk) begin
    ack_core <= req_core;
  end

  assign fire = req_core && !ack_core;

  // A request raised late in a reset reaches the core only after the
  // reset has ended, up to three pclk cycles and the synchronizer later.
  // Every access that fires within 32 cycles of the end of reset is
  // therefore taken as raised in reset and refused.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_settle <= 5'd31;
    end else if (reset_settle != 5'd0) begin
      reset_settle <= reset_settle - 5'd1;
    end
  end

  assign in_reset = rst || (reset_settle != 5'd0);

  always_ff @(posedge clk) begin
    if (fire) begin
      error_core <= in_reset || access_error;
      rdata_core <= access_rdata;
    end else begin
      error_core <= error_core || rst;
    end
  end

  assign access_valid = fire && !in_reset;
  assign access_write = hold_write;
  assign access_addr  = hold_addr;
  assign access_wdata = hold_wdata;

endmodule
