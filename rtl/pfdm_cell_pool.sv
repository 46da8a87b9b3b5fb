// Free-cell bitmap with a short prefetch of free cells per bank.
module pfdm_cell_pool
  import pfdm_pkg::*;
#(
  parameter int PARTS = 3
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        sweep_active,
  input  logic [1:0][2:0]             alloc_take,    // cells taken from each bank's offer
  output logic [1:0][2:0]             alloc_avail,   // cells offered by each bank, at most PARTS
  output logic [1:0][PARTS-1:0][8:0]  alloc_cell,
  input  logic [PARTS-1:0]            se_free_valid,
  input  logic [PARTS-1:0][8:0]       se_free_cell,
  input  logic                        rel_free_valid,
  input  logic [8:0]                  rel_free_cell,
  input  logic [PARTS-1:0]            held_inc,
  input  logic                        held_dec,
  output logic [8:0]                  held_count,
  output logic [9:0]                  free_count
);
endmodule
