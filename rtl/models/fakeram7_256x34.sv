// Behavioural model of the fakeram7_256x34 macro for simulation.
module fakeram7_256x34 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [33:0]     wd_in,
  output logic [33:0]     rd_out
);

  logic [33:0] mem [2**8];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
