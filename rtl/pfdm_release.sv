// Release engine: sixteen round-robin channels of in-order cells.
module pfdm_release
  import pfdm_pkg::*;
#(
  parameter int PARTS = 3
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        sweep_active,
  input  decision_t   [PARTS-1:0]     decisions,
  output logic                        rel_ready,
  input  link_write_t [PARTS-1:0]     link_writes,
  input  discard_t                    discard,
  output logic                        discard_ready,
  input  logic [3:0]                  pay_wr_en,     // writes win the macro this cycle
  output logic [3:0]                  pay_rd_en,
  output logic [3:0][7:0]             pay_rd_addr,
  input  logic [3:0][255:0]           pay_rd_data,
  output logic                        free_valid,
  output logic [8:0]                  free_cell,
  output logic                        held_dec,
  output logic                        ra_valid,
  input  logic                        ra_ready,
  output logic [511:0]                ra_data,       // cell bytes at their own lanes
  output desc_t                       ra_desc,
  output logic [7:0]                  ra_stream,
  output logic                        ra_turn_end
);
endmodule
