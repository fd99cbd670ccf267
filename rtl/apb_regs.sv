// =====================================================================
// apb_regs.sv   APB slave that forwards every access to the core
// =====================================================================

module apb_regs (
  input  logic        pclk,
  input  logic        prst,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Access to the crossing
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  // A transfer is forwarded from its setup phase until it completes
  assign request       = apb_psel && !apb_pready;
  assign request_write = apb_pwrite;
  assign request_addr  = apb_paddr;
  assign request_wdata = apb_pwdata;

  // Completion
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= response;
      apb_pslverr <= response && response_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (response && !response_error) begin
      apb_prdata <= response_rdata;
    end else begin
      apb_prdata <= '0;
    end
  end

  // Master holds the transfer until it completes
  completes_in_access_phase: assert property (
    @(posedge pclk) disable iff (prst)
    apb_pready |-> (apb_psel && apb_penable)
  );

endmodule
