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

  logic         ready_q;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;
  logic [46:0]  skid_user;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;

  // in_tready comes straight from its register, so the port closes one cycle after accept
  // falls. A beat taken in that cycle is kept as any other.
  assign in_tready = ready_q;
  assign push = in_tvalid && in_tready;
  assign pop = ig_valid && ig_ready;

  always_comb begin
    count_next = 2'(ig_valid) + 2'(skid_valid) + 2'(push) - 2'(pop);
  end

  // HANDSHAKE STATE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_q <= 1'b0;
      ig_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= accept && (count_next < 2'd2);
      if (!ig_valid || pop) begin
        ig_valid <= skid_valid || push;
        skid_valid <= skid_valid && push;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (!ig_valid || pop) begin
      if (skid_valid) begin
        ig_data <= skid_data;
        ig_keep <= skid_keep;
        ig_last <= skid_last;
        ig_user <= skid_user;
      end else begin
        ig_data <= in_tdata;
        ig_keep <= in_tkeep;
        ig_last <= in_tlast;
        ig_user <= in_tuser;
      end
    end
    if (push && (skid_valid || (ig_valid && !pop))) begin
      skid_data <= in_tdata;
      skid_keep <= in_tkeep;
      skid_last <= in_tlast;
      skid_user <= in_tuser;
    end
  end

endmodule
