// Reset synchronizers and the record sweep that follows a core reset.
module pfdm_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       test_mode,
  output logic       core_rst,      // synchronous, clk domain
  output logic       apb_rst,       // synchronous, apb_clk domain
  output logic       sweep_active,  // records are being cleared
  output logic [7:0] sweep_addr,
  output logic       ports_open     // neither in reset nor sweeping
);
endmodule
