// Stream engine: slot lookup and the stream-record read-modify-write.
module pfdm_stream_engine
  import pfdm_pkg::*;
#(
  parameter int PARTS = 3,
  parameter int EV_SE = 2 * PARTS + 1
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        sweep_active,
  input  logic [7:0]                  sweep_addr,
  input  logic                        pw_valid,
  output logic                        pw_ready,
  input  logic [5:0]                  pw_conn,
  input  logic                        pw_proto,
  input  logic                        pw_pkt_start,
  input  logic                        pw_pkt_end,
  input  part_t [PARTS-1:0]           pw_parts,
  input  logic                        cu_valid,
  output logic                        cu_ready,
  input  logic [7:0]                  cu_slot,
  input  logic [15:0]                 cu_bytes,
  input  logic [23:0]                 init_stream_credit,
  input  logic [31:0]                 init_conn_credit,
  input  logic [8:0]                  held_quota,
  input  logic [8:0]                  held_count,
  input  logic                        arm_valid,
  input  logic [5:0]                  arm_conn,
  output logic                        arm_done,
  input  logic                        close_valid,
  input  logic [7:0]                  close_slot,
  output logic                        close_done,
  output decision_t   [PARTS-1:0]     decisions,
  input  logic                        rel_ready,
  output link_write_t [PARTS-1:0]     link_writes,
  output discard_t                    discard,
  input  logic                        discard_ready,
  output logic [PARTS-1:0]            free_valid,
  output logic [PARTS-1:0][8:0]       free_cell,
  output logic [PARTS-1:0]            held_inc,
  output logic   [EV_SE-1:0]          ev_valid,
  output event_t [EV_SE-1:0]          ev_data,
  input  logic                        ev_space,
  output logic [3:0]                  count_frames,
  output logic [3:0]                  count_drops
);
endmodule
