// Frame walker: finds frame boundaries and splits each beat into payload parts.
module pfdm_frame_walker
  import pfdm_pkg::*;
#(
  parameter int HEADERS_PER_BEAT = 2,
  parameter int PARTS = HEADERS_PER_BEAT + 1
) (
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      sweep_active,
  input  logic [7:0]                sweep_addr,
  input  logic                      ig_valid,
  output logic                      ig_ready,
  input  logic [511:0]              ig_data,
  input  logic [63:0]               ig_keep,
  input  logic                      ig_last,
  input  logic [46:0]               ig_user,
  output logic                      wk_valid,
  input  logic                      wk_ready,
  output logic [511:0]              wk_data,
  output logic [5:0]                wk_conn,
  output logic                      wk_proto,
  output logic                      wk_pkt_start,
  output logic                      wk_pkt_end,
  output part_t [PARTS-1:0]         wk_parts,
  input  logic                      arm_valid,
  input  logic [5:0]                arm_conn,
  input  logic                      arm_proto,
  input  logic [31:0]               arm_offset,
  output logic                      arm_done,
  output logic   [EV_PORTS_W-1:0]   ev_valid,
  output event_t [EV_PORTS_W-1:0]   ev_data,
  input  logic                      ev_space,
  output logic                      count_packets
);
endmodule
