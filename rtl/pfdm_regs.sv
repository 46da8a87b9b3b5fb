// Register file in the clk domain.
module pfdm_regs (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        sweep_active,
  input  logic        req_level,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        enable,
  output logic [23:0] init_stream_credit,
  output logic [31:0] init_conn_credit,
  output logic [8:0]  held_quota,
  output logic        arm_valid,         // held until both arm_done seen
  output logic [5:0]  arm_conn,
  output logic        arm_proto,
  output logic [31:0] arm_offset,
  input  logic        arm_done_walker,   // one-cycle pulses
  input  logic        arm_done_stream,
  output logic        close_valid,       // held until close_done
  output logic [7:0]  close_slot,
  input  logic        close_done,
  input  logic [3:0]  count_frames,      // increments this cycle
  input  logic [3:0]  count_drops,
  input  logic        count_packets,
  input  logic [8:0]  held_count,
  input  logic [9:0]  free_count
);
endmodule
