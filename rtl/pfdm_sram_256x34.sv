// Cell-link macro, 256 words of 34 bits, one access per cycle.
module pfdm_sram_256x34 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [33:0] wr_data,
  input  logic        rd_en,       // ignored while wr_en is high
  input  logic [7:0]  rd_addr,
  output logic [33:0] rd_data      // valid the cycle after a read
);

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (wr_en || rd_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
