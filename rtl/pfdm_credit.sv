// Credit return port.
module pfdm_credit (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        accept,
  input  logic        credit_valid,
  output logic        credit_ready,
  input  logic [7:0]  credit_stream,
  input  logic [15:0] credit_bytes,
  output logic        cu_valid,
  input  logic        cu_ready,
  output logic [7:0]  cu_slot,
  output logic [15:0] cu_bytes
);
endmodule
