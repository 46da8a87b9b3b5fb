// APB slave in the apb_clk domain with a four-phase crossing to the register file.
module pfdm_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_ready,   // clk domain: out of reset and sweep, synchronized here
  output logic        req_level,    // four-phase request
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,    // four-phase acknowledge from the clk domain
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);
endmodule
