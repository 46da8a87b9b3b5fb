// Event FIFO that merges every event source of one cycle.
module pfdm_event_queue
  import pfdm_pkg::*;
#(
  parameter int PORTS = 10
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                ports_open,
  input  logic   [PORTS-1:0]  ev_valid,
  input  event_t [PORTS-1:0]  ev_data,
  output logic                ev_space,     // room for PORTS events next cycle
  output logic                event_valid,
  input  logic                event_ready,
  output logic [3:0]          event_code,
  output logic [5:0]          event_conn,
  output logic [7:0]          event_stream,
  output logic [31:0]         event_value
);
endmodule
