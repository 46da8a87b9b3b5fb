// Payload writer: one cell per part, per-macro address and enable.
module pfdm_payload_write
  import pfdm_pkg::*;
#(
  parameter int PARTS = 3
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        wk_valid,
  output logic                        wk_ready,
  input  logic [511:0]                wk_data,
  input  logic [5:0]                  wk_conn,
  input  logic                        wk_proto,
  input  logic                        wk_pkt_start,
  input  logic                        wk_pkt_end,
  input  part_t [PARTS-1:0]           wk_parts,
  output logic [1:0][2:0]             alloc_take,
  input  logic [1:0][2:0]             alloc_avail,
  input  logic [1:0][PARTS-1:0][8:0]  alloc_cell,
  output logic [3:0]                  pay_wr_en,
  output logic [3:0][7:0]             pay_wr_addr,
  output logic [3:0][255:0]           pay_wr_data,
  output logic                        pw_valid,
  input  logic                        pw_ready,
  output logic [5:0]                  pw_conn,
  output logic                        pw_proto,
  output logic                        pw_pkt_start,
  output logic                        pw_pkt_end,
  output part_t [PARTS-1:0]           pw_parts
);
endmodule
