// Realigner: packs the partial cells of a turn into full egress beats.
module pfdm_realign
  import pfdm_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         ports_open,
  input  logic         ra_valid,
  output logic         ra_ready,
  input  logic [511:0] ra_data,
  input  desc_t        ra_desc,
  input  logic [7:0]   ra_stream,
  input  logic         ra_turn_end,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic [9:0]   out_tuser
);
endmodule
