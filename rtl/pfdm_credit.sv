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

  // SKID REGISTER
  // credit_ready depends only on registers, and a return taken while cu_ready is low waits
  // in the skid register.
  logic        skid_valid;
  logic [7:0]  skid_slot;
  logic [15:0] skid_bytes;
  logic        take;
  logic        advance;

  assign credit_ready = accept && !skid_valid;
  assign take         = credit_valid && credit_ready;
  assign advance      = !cu_valid || cu_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cu_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      cu_valid   <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // The data registers load without looking at credit_valid, so the port inputs reach them
  // through one select. The valid bits tell which contents count.
  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        cu_slot  <= skid_slot;
        cu_bytes <= skid_bytes;
      end else begin
        cu_slot  <= credit_stream;
        cu_bytes <= credit_bytes;
      end
    end
    if (!skid_valid) begin
      skid_slot  <= credit_stream;
      skid_bytes <= credit_bytes;
    end
  end

endmodule
