// Cell-link macro stand-in whose read data is free in every cycle.
module fakeram7_256x34 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [33:0] wd_in,
  output [33:0] rd_out
);

  (* anyseq *) wire [33:0] free_data;

  assign rd_out = free_data;

endmodule
