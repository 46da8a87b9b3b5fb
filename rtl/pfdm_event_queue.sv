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
  output logic [31:0]         event_value,
  output logic                open_sent,    // last open event of a slot left the port last cycle
  output logic [7:0]          open_sent_slot
);

  localparam int PTR_W   = $clog2(EV_FIFO);
  localparam int COUNT_W = $clog2(EV_FIFO + 1);
  localparam int STEP_W  = $clog2(PORTS + 1);

  event_t [EV_FIFO-1:0] entries;
  logic [PTR_W-1:0]     write_ptr;
  logic [PTR_W-1:0]     read_ptr;
  logic [COUNT_W-1:0]   count;

  // INPUT COMPACTION
  // Each valid input moves down by the number of idle inputs below it, one bit of that
  // distance per stage from the lowest, which never puts two inputs on one lane. Lane k
  // then holds the k-th valid input.
  localparam int LANES_W = $clog2(PORTS);
  localparam int ROTATE  = 2 ** LANES_W;   // smallest power of two that holds PORTS lanes

  logic   [STEP_W-1:0]                         arrivals;
  logic   [LANES_W-1:0][PORTS-1:0]             move_valid;
  logic   [LANES_W-1:0][PORTS-1:0][STEP_W-1:0] move_distance;
  event_t [LANES_W:0][PORTS-1:0]               move_data;
  event_t [ROTATE-1:0]                         lane;

  logic   [PORTS-1:0][STEP_W-1:0]              idle_below;

  always_comb begin
    arrivals = '0;
    for (int i = 0; i < PORTS; i++) begin
      idle_below[i] = STEP_W'(i) - arrivals;
      arrivals      = arrivals + STEP_W'(ev_valid[i]);
    end
  end

  assign move_distance[0] = idle_below;
  assign move_valid[0]    = ev_valid;
  assign move_data[0]  = ev_data;

  for (genvar s = 0; s < LANES_W; s++) begin : g_compact
    for (genvar b = 0; b < PORTS; b++) begin : g_lane
      // The last stage needs only data, because arrivals gives the lanes in use.
      if (b + (1 << s) < PORTS) begin : g_upper
        logic arrive;

        assign arrive = move_valid[s][b + (1 << s)] && move_distance[s][b + (1 << s)][s];
        assign move_data[s + 1][b] = arrive ? move_data[s][b + (1 << s)] : move_data[s][b];
        if (s + 1 < LANES_W) begin : g_next
          assign move_valid[s + 1][b]    = (move_valid[s][b] && !move_distance[s][b][s]) || arrive;
          assign move_distance[s + 1][b] = arrive ? move_distance[s][b + (1 << s)] : move_distance[s][b];
        end
      end else begin : g_top
        assign move_data[s + 1][b] = move_data[s][b];
        if (s + 1 < LANES_W) begin : g_next
          assign move_valid[s + 1][b]    = move_valid[s][b] && !move_distance[s][b][s];
          assign move_distance[s + 1][b] = move_distance[s][b];
        end
      end
    end
  end

  always_comb begin
    lane = '0;
    for (int k = 0; k < PORTS; k++)
      lane[k] = move_data[LANES_W][k];
  end

  // ROTATION TO THE WRITE POINTER
  // Entry j can only take lane (j - write_ptr) mod ROTATE, so one rotation by the low
  // pointer bits replaces a PORTS-way select at every entry.
  event_t [LANES_W:0][ROTATE-1:0] rotation;

  assign rotation[0] = lane;

  for (genvar s = 0; s < LANES_W; s++) begin : g_rotate
    for (genvar b = 0; b < ROTATE; b++) begin : g_lane
      assign rotation[s + 1][b] = write_ptr[s] ? rotation[s][(b - (1 << s)) & (ROTATE - 1)] : rotation[s][b];
    end
  end

  // ENTRY WRITE
  logic [EV_FIFO-1:0] write_enable;

  always_comb begin
    for (int j = 0; j < EV_FIFO; j++)
      write_enable[j] = PTR_W'(PTR_W'(j) - write_ptr) < PTR_W'(arrivals);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < EV_FIFO; j++) begin
      if (write_enable[j])
        entries[j] <= rotation[LANES_W][j % ROTATE];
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

  // OPEN EVENTS SENT
  // STREAM_OPEN_HI enters in the cycle of its STREAM_OPEN from the next port, so it is always the
  // next entry, and a STREAM_OPEN followed by one is not the slot's last open event.
  event_t next_event;
  logic   next_high;     // next entry is the STREAM_OPEN_HI of the same slot
  logic   open_last;

  assign next_event = head[PTR_W][0];
  assign next_high  = count != '0 && next_event.code == EV_STREAM_OPEN_HI &&
                      next_event.stream == output_event.stream;
  assign open_last  = output_event.code == EV_STREAM_OPEN_HI ||
                      (output_event.code == EV_STREAM_OPEN && !next_high);

  always_ff @(posedge clk) begin
    if (core_rst)
      open_sent <= 1'b0;
    else
      open_sent <= taken && open_last;
    open_sent_slot <= output_event.stream;
  end

  // POINTERS AND SPACE
  // The sources see ev_space one cycle late, so a cycle in which they were allowed to send
  // is charged with a full PORTS entries. The pop is left out of the space sum to keep
  // event_ready off that path, which costs at most one entry of headroom.
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W:0]   space_needed;

  assign count_next   = count + COUNT_W'(arrivals) - COUNT_W'(pop);
  assign space_needed = (COUNT_W + 1)'(count) + (COUNT_W + 1)'(arrivals) + (COUNT_W + 1)'(PORTS)
                      + (ev_space ? (COUNT_W + 1)'(PORTS) : '0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      ev_space  <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(arrivals);
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count_next;
      ev_space  <= space_needed <= (COUNT_W + 1)'(EV_FIFO);
    end
  end

endmodule
