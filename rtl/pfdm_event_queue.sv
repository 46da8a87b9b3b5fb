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

  localparam int PTR_W   = $clog2(EV_FIFO);
  localparam int COUNT_W = $clog2(EV_FIFO + 1);
  localparam int STEP_W  = $clog2(PORTS + 1);

  event_t [EV_FIFO-1:0] entries;
  logic [PTR_W-1:0]     read_ptr;
  logic [COUNT_W-1:0]   count;

  // INPUT REGISTER
  // Events are registered as they arrive, so the sources' valid paths end here. In the same
  // cycle the entry that each event will take is worked out from the valid bits alone: the k-th
  // valid input goes to entry write_ptr + k, so entry j takes the input whose rank among the
  // valid inputs is j - write_ptr. The write cycle then only selects by registered indices.
  localparam int LANES_W = $clog2(PORTS);
  localparam int ROTATE  = 2 ** LANES_W;   // smallest power of two that holds PORTS lanes

  event_t [PORTS-1:0]               in_data;
  logic   [STEP_W-1:0]              arrivals;       // events in the input register
  logic   [STEP_W-1:0]              sent;           // events arriving now
  logic   [PTR_W-1:0]               write_ptr;      // first entry for the events sent now
  logic   [ROTATE-1:0][LANES_W-1:0] source;         // input of the k-th valid event
  logic   [ROTATE-1:0][LANES_W-1:0] pick;           // input for entries j mod ROTATE
  logic   [ROTATE-1:0][LANES_W-1:0] pick_q;
  logic   [EV_FIFO-1:0]             write_enable;
  logic   [EV_FIFO-1:0]             write_q;

  always_comb begin
    logic [STEP_W-1:0] rank;
    rank   = '0;
    source = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < PORTS; k++)
        if (ev_valid[i] && rank == STEP_W'(k))
          source[k] = source[k] | LANES_W'(i);
      rank = rank + STEP_W'(ev_valid[i]);
    end
    sent = rank;
    for (int r = 0; r < ROTATE; r++)
      pick[r] = source[LANES_W'(LANES_W'(r) - LANES_W'(write_ptr))];
    for (int j = 0; j < EV_FIFO; j++)
      write_enable[j] = PTR_W'(PTR_W'(j) - write_ptr) < PTR_W'(sent);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      arrivals <= '0;
      write_ptr <= '0;
      write_q  <= '0;
    end else begin
      arrivals <= sent;
      write_ptr <= write_ptr + PTR_W'(sent);
      write_q  <= write_enable;
    end
    in_data <= ev_data;
    pick_q  <= pick;
  end

  // ENTRY WRITE
  always_ff @(posedge clk) begin
    for (int j = 0; j < EV_FIFO; j++) begin
      if (write_q[j])
        entries[j] <= in_data[pick_q[j % ROTATE]];
    end
  end

  // OUTPUT REGISTER
  logic   output_valid;
  event_t output_event;
  logic   pop;
  logic   taken;

  assign taken = ports_open && output_valid && event_ready;
  assign pop   = ports_open && (count != '0) && (!output_valid || event_ready);

  always_ff @(posedge clk) begin
    if (core_rst)
      output_valid <= 1'b0;
    else if (pop)
      output_valid <= 1'b1;
    else if (taken)
      output_valid <= 1'b0;
  end

  // Head select as an explicit tree, one pointer bit per level.
  event_t [PTR_W:0][EV_FIFO-1:0] head;

  assign head[0] = entries;

  for (genvar s = 0; s < PTR_W; s++) begin : g_head
    for (genvar e = 0; e < (EV_FIFO >> (s + 1)); e++) begin : g_entry
      assign head[s + 1][e] = read_ptr[s] ? head[s][2 * e + 1] : head[s][2 * e];
    end
    for (genvar e = EV_FIFO >> (s + 1); e < EV_FIFO; e++) begin : g_unused
      assign head[s + 1][e] = '0;
    end
  end

  // The head is loaded whenever the output can move, so event_ready reaches the data register
  // through one select only. output_valid alone tells whether it holds an event.
  always_ff @(posedge clk) begin
    if (!output_valid || event_ready)
      output_event <= head[PTR_W][0];
  end

  // The gate drops event_valid in the first cycle of a core reset, before the register clears.
  assign event_valid  = output_valid && ports_open;
  assign event_code   = output_event.code;
  assign event_conn   = output_event.conn;
  assign event_stream = output_event.stream;
  assign event_value  = output_event.value;

  // POINTERS AND SPACE
  // The events sent in a cycle with ev_space are still in the input register when the entries
  // are counted, so such a cycle is charged with a full PORTS entries. The pop is left out of
  // the space sum to keep event_ready off that path, which costs at most one entry of headroom.
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W:0]   space_needed;

  assign count_next   = count + COUNT_W'(arrivals) - COUNT_W'(pop);
  assign space_needed = (COUNT_W + 1)'(count) + (COUNT_W + 1)'(arrivals) + (COUNT_W + 1)'(PORTS)
                      + (ev_space ? (COUNT_W + 1)'(PORTS) : '0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_ptr  <= '0;
      count     <= '0;
      ev_space  <= 1'b0;
    end else begin
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count_next;
      ev_space  <= space_needed <= (COUNT_W + 1)'(EV_FIFO);
    end
  end

endmodule
