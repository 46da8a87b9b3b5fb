// Ingress skid register.
module pfdm_ingress (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         accept,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [511:0] in_tdata,
  input  logic [63:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [46:0]  in_tuser,
  output logic         ig_valid,
  input  logic         ig_ready,
  output logic [511:0] ig_data,
  output logic [63:0]  ig_keep,
  output logic         ig_last,
  output logic [46:0]  ig_user
);
endmodule
