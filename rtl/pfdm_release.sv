// Release engine: sixteen round-robin channels of in-order cells.
module pfdm_release
  import pfdm_pkg::*;
#(
  parameter int PARTS = 3
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        sweep_active,
  input  decision_t   [PARTS-1:0]     decisions,
  output logic                        rel_ready,
  input  link_write_t [PARTS-1:0]     link_writes,
  input  discard_t                    discard,
  output logic                        discard_ready,
  input  logic [3:0]                  pay_wr_en,     // writes win the macro this cycle
  output logic [3:0]                  pay_rd_en,
  output logic [3:0][7:0]             pay_rd_addr,
  input  logic [3:0][255:0]           pay_rd_data,
  output logic                        free_valid,
  output logic [8:0]                  free_cell,
  output logic                        held_dec,
  output logic                        ra_valid,
  input  logic                        ra_ready,
  output logic [511:0]                ra_data,       // cell bytes at their own lanes
  output desc_t                       ra_desc,
  output logic [7:0]                  ra_stream,
  output logic                        ra_turn_end
);

  localparam int APPEND_DEPTH = 2 * PARTS + 1;   // appends waiting for the channel update
  localparam int LINK_DEPTH   = PARTS + 7;       // link writes waiting per bank
  localparam int LINK_LIMIT   = LINK_DEPTH - PARTS - 2;
  localparam int TOKEN_DEPTH  = 4;           // cells between the link walk and the payload read
  localparam int WRITES       = PARTS + 2;   // link writes entering a bank queue per cycle

  typedef struct packed {
    logic [7:0] slot;
    logic [8:0] cell_id;
    desc_t      desc;
    logic       splice;
    logic [8:0] splice_head;
    desc_t      splice_desc;
    logic [8:0] splice_tail;
  } append_t;

  typedef struct packed {
    logic [8:0] cell_id;
    desc_t      desc;
    logic [7:0] slot;
    logic       held;
    logic       last;        // last cell of its turn
  } token_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] cell_id;
    link_t      word;
  } write_t;

  function automatic logic [6:0] byte_count(input desc_t desc);
    byte_count = (desc.last >= desc.first) ? 7'(desc.last - desc.first) + 7'd1 : 7'd0;
  endfunction

  function automatic logic [3:0] round_robin(input logic [15:0] request, input logic [3:0] after);
    logic [3:0] pick;
    pick = after;
    for (int k = 16; k >= 1; k--)
      if (request[4'(after + 4'(k))])
        pick = 4'(after + 4'(k));
    round_robin = pick;
  endfunction

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int c = 15; c >= 0; c--)
      if (bits[c])
        index = 4'(c);
    first_set = index;
  endfunction

  logic clear;

  assign clear = core_rst || sweep_active;

  // ---------------------------------------------------------------------------------------------
  // STATE
  // ---------------------------------------------------------------------------------------------

  // Append queue
  append_t [APPEND_DEPTH-1:0] append_queue;
  logic [3:0]                 append_count;

  // Link write queues, entry 0 oldest
  logic [1:0][LINK_DEPTH-1:0][7:0] link_row;
  link_t [1:0][LINK_DEPTH-1:0]     link_word;
  logic [1:0][3:0]                 link_count;
  logic [1:0]                      link_done;     // entry 0 reached the macro last cycle
  logic [1:0][3:0]                 link_live;     // entries not yet written
  logic [1:0][3:0]                 link_grow;     // live entries before this cycle's write-back

  // Channels
  logic [15:0]        chan_busy;     // holds at least one unread cell
  logic [15:0][7:0]   chan_slot;
  logic [15:0]        chan_head_valid;
  logic [15:0][8:0]   chan_head;
  desc_t [15:0]       chan_head_desc;
  logic [15:0]        chan_head_held;
  logic [15:0][8:0]   chan_tail;
  logic [15:0]        chan_waited;   // slot was given this channel from the wait queue

  // Wait queue
  logic               wait_head_valid;
  logic [8:0]         wait_head;
  desc_t              wait_head_desc;
  logic [7:0]         wait_head_slot;
  logic               wait_head_held;
  logic               wait_ask;      // link word of the moved head still to be read
  logic [8:0]         wait_ask_cell;
  logic               wait_fetch;    // next head arrives from the link macro this cycle
  logic               wait_fetch_bank;
  logic [8:0]         wait_tail;
  logic               wait_busy;

  // Link walk
  logic               serve_active;
  logic [3:0]         serve_chan;
  logic [10:0]        serve_bytes;
  logic               next_valid;
  logic [3:0]         next_chan;
  logic [3:0]         last_start;
  logic               walk_fetch;    // successor of the last taken cell arrives this cycle
  logic [3:0]         walk_fetch_chan;
  logic               walk_fetch_bank;
  logic [1:0]         starve;

  // Discard walk
  logic               drop_active;
  logic [8:0]         drop_cell;
  logic [8:0]         drop_tail;
  logic               drop_fetch;
  logic               drop_fetch_bank;

  // Update target
  logic               upd_chan_go;
  logic [3:0]         upd_chan;

  // Link read bypass from the write queues
  logic [1:0][7:0]    search_row;
  logic [1:0]         found_valid;
  link_t [1:0]        found_word;

  // Tokens, payload read, output
  token_t [TOKEN_DEPTH-1:0] tokens;
  logic [2:0]         token_write;
  logic [2:0]         token_read;
  logic [2:0]         token_done;
  logic               read_flight;
  logic               read_bank;
  logic               out_valid;
  token_t             out_token;
  logic [511:0]       out_data;

  assign wait_busy = wait_head_valid || wait_ask || wait_fetch;

  // ---------------------------------------------------------------------------------------------
  // LINK MACROS
  // ---------------------------------------------------------------------------------------------
  logic [1:0]         link_rd_en;
  logic [1:0][7:0]    link_rd_addr;
  logic [1:0]         link_wr_en;
  logic [1:0][33:0]   link_rd_data;
  link_t [1:0]        link_out;      // newest word of the cell read last cycle

  for (genvar b = 0; b < 2; b++) begin : g_link
    pfdm_sram_256x34 u_sram (
      .clk     (clk),
      .wr_en   (link_wr_en[b]),
      .wr_addr (link_done[b] ? link_row[b][1] : link_row[b][0]),
      .wr_data (link_done[b] ? link_word[b][1] : link_word[b][0]),
      .rd_en   (link_rd_en[b]),
      .rd_addr (link_rd_addr[b]),
      .rd_data (link_rd_data[b])
    );
    assign link_out[b] = found_valid[b] ? found_word[b] : link_t'(link_rd_data[b]);
  end

  // ---------------------------------------------------------------------------------------------
  // LINK WALK
  // ---------------------------------------------------------------------------------------------
  logic               eff_active;
  logic [3:0]         eff_chan;
  logic [10:0]        eff_bytes;
  logic               from_fetch;
  logic [8:0]         cand_cell;
  desc_t              cand_desc;
  logic               cand_held;
  logic               cand_valid;
  logic               cand_tail;
  logic               cand_last;
  logic               cand_fits;
  logic               token_room;
  logic               take;
  logic               dry;
  logic               trim;          // successor does not fit the turn: the last token ends it
  logic               turn_over;
  logic               pause;
  link_t              fetched;

  assign pause      = (starve == 2'd3);
  assign eff_active = serve_active || next_valid;
  assign eff_chan   = serve_active ? serve_chan : next_chan;
  assign eff_bytes  = serve_active ? serve_bytes : 11'd0;
  assign fetched    = link_out[walk_fetch_bank];
  assign from_fetch = walk_fetch && (walk_fetch_chan == eff_chan);

  always_comb begin
    if (from_fetch) begin
      cand_cell = fetched.next;
      cand_desc = fetched.desc;
      cand_held = fetched.held;
    end else begin
      cand_cell = chan_head[eff_chan];
      cand_desc = chan_head_desc[eff_chan];
      cand_held = chan_head_held[eff_chan];
    end
  end

  assign cand_valid = eff_active && (from_fetch || chan_head_valid[eff_chan]) && !pause;
  assign cand_tail  = cand_cell == chan_tail[eff_chan];
  assign cand_last  = cand_desc.fend || cand_tail;
  assign cand_fits  = (eff_bytes + 11'(byte_count(cand_desc))) <= 11'(TURN_BYTES);
  assign token_room = (token_write - token_done) != 3'(TOKEN_DEPTH);
  assign take       = cand_valid && cand_fits && token_room;
  assign dry        = take && cand_tail;
  assign trim       = from_fetch && serve_active && !cand_fits;
  assign turn_over  = (take && cand_last) || trim;

  // The link word of a candidate is read before it is known to fit, so the address comes straight
  // from the previous word. A word that is not needed is dropped next cycle.
  logic               walk_read;

  assign walk_read = cand_valid && token_room;

  // NEXT CHANNEL
  logic [15:0]        others;
  logic [3:0]         pick_stay;
  logic [3:0]         pick_switch;
  logic [3:0]         pick_idle;
  logic               any_stay;
  logic               any_switch;
  logic               switch_turn;

  always_comb begin
    others      = chan_busy & ~(16'd1 << eff_chan);
    any_stay    = |others;
    pick_stay   = round_robin(others, eff_chan);
    any_switch  = |(others & ~(16'd1 << next_chan));
    pick_switch = round_robin(others & ~(16'd1 << next_chan), next_chan);
    pick_idle   = round_robin(chan_busy, last_start);
    switch_turn = turn_over && next_valid && (next_chan != eff_chan);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      serve_active <= 1'b0;
      serve_bytes  <= '0;
      next_valid   <= 1'b0;
      walk_fetch   <= 1'b0;
      last_start   <= '0;
    end else begin
      if (!eff_active) begin
        serve_active <= 1'b0;
        next_valid   <= (|chan_busy) || upd_chan_go;
        next_chan    <= (|chan_busy) ? pick_idle : upd_chan;
      end else if (switch_turn) begin
        serve_active <= 1'b1;
        serve_chan   <= next_chan;
        serve_bytes  <= '0;
        last_start   <= next_chan;
        next_valid   <= any_switch;
        next_chan    <= pick_switch;
      end else begin
        serve_active <= !(turn_over && dry);
        serve_chan   <= eff_chan;
        serve_bytes  <= turn_over ? 11'd0 : eff_bytes + (take ? 11'(byte_count(cand_desc)) : 11'd0);
        if (!serve_active)
          last_start <= eff_chan;
        next_valid   <= any_stay;
        next_chan    <= pick_stay;
      end
      walk_fetch <= take && !cand_tail;
    end
    walk_fetch_chan <= eff_chan;
    walk_fetch_bank <= cand_cell[8];
  end

  // ---------------------------------------------------------------------------------------------
  // UPDATES: APPEND OR WAIT-QUEUE MOVE, ONE PER CYCLE
  // ---------------------------------------------------------------------------------------------
  logic               room;
  logic [15:0]        chan_free;
  logic               any_free;
  logic [3:0]         free_index;
  logic               prefer_move;

  // Wait-queue move
  logic [15:0]        move_match;
  logic               move_to_own;
  logic [3:0]         move_chan;
  logic               move_fetch;
  logic               wait_read;     // link word of the wait head wanted this cycle
  logic [8:0]         wait_read_cell;
  logic               wait_granted;
  logic               move_want;
  logic               move_go;

  // Append
  append_t            entry;
  logic [15:0]        append_match;
  logic               append_own;
  logic               append_to_chan;
  logic [3:0]         append_chan;
  logic               append_go;

  always_comb begin
    room = 1'b1;
    for (int b = 0; b < 2; b++)
      if (link_live[b] > 4'(LINK_LIMIT))
        room = 1'b0;
    chan_free  = ~chan_busy;
    any_free   = |chan_free;
    free_index = first_set(chan_free);
  end

  always_comb begin
    for (int c = 0; c < 16; c++)
      move_match[c] = chan_busy[c] && (chan_slot[c] == wait_head_slot);
    move_to_own  = |move_match;
    move_chan    = move_to_own ? first_set(move_match) : free_index;
    move_fetch   = wait_head != wait_tail;
    move_want    = wait_head_valid && (move_to_own || any_free) && room;
    move_go      = move_want && (append_count == 4'd0 || prefer_move);
  end

  always_comb begin
    entry = append_queue[0];
    for (int c = 0; c < 16; c++)
      append_match[c] = chan_busy[c] && (chan_slot[c] == entry.slot);
    append_own     = (|append_match) && !(chan_waited[first_set(append_match)] && wait_busy);
    append_to_chan = append_own || (!(|append_match) && !wait_busy && any_free);
    append_chan    = append_own ? first_set(append_match) : free_index;
    append_go      = (append_count != 4'd0) && room && !move_go;
  end

  // Target chain and its two link writes
  logic [8:0]         upd_cell;
  desc_t              upd_desc;
  logic [7:0]         upd_slot;
  logic               upd_held;
  logic               upd_splice;
  logic [8:0]         upd_end;
  logic               upd_wait_go;
  logic               chan_fresh;
  write_t [1:0]       upd_write;

  always_comb begin
    upd_chan_go = 1'b0;
    upd_wait_go = 1'b0;
    upd_chan    = move_chan;
    upd_cell    = wait_head;
    upd_desc    = wait_head_desc;
    upd_slot    = wait_head_slot;
    upd_held    = wait_head_held;
    upd_splice  = 1'b0;
    upd_end     = wait_head;
    if (move_go) begin
      upd_chan_go = 1'b1;
    end else if (append_go) begin
      upd_chan_go = append_to_chan;
      upd_wait_go = !append_to_chan;
      upd_chan    = append_chan;
      upd_cell    = entry.cell_id;
      upd_desc    = entry.desc;
      upd_slot    = entry.slot;
      upd_held    = 1'b0;
      upd_splice  = entry.splice;
      upd_end     = entry.splice ? entry.splice_tail : entry.cell_id;
    end

    // A chain whose last cell is taken this cycle starts afresh, with no link write.
    // When the walk takes the tail in the same cycle, the old tail's word is still written. Nothing
    // reads it, and a later write of that cell is queued behind it, but the write valid then needs
    // no wait for the walk.
    chan_fresh = !chan_busy[upd_chan] || (dry && (upd_chan == eff_chan));

    upd_write[0].valid      = (upd_chan_go && chan_busy[upd_chan]) || (upd_wait_go && wait_busy);
    upd_write[0].cell_id   = upd_chan_go ? chan_tail[upd_chan] : wait_tail;
    upd_write[0].word       = '0;
    upd_write[0].word.held  = upd_held;
    upd_write[0].word.stream = upd_slot;
    upd_write[0].word.desc  = upd_desc;
    upd_write[0].word.next  = upd_cell;

    upd_write[1].valid      = (upd_chan_go || upd_wait_go) && upd_splice;
    upd_write[1].cell_id   = entry.cell_id;
    upd_write[1].word       = '0;
    upd_write[1].word.held  = 1'b1;
    upd_write[1].word.stream = entry.slot;
    upd_write[1].word.desc  = entry.splice_desc;
    upd_write[1].word.next  = entry.splice_head;
  end

  // ---------------------------------------------------------------------------------------------
  // DISCARD WALK
  // ---------------------------------------------------------------------------------------------
  logic               capture;
  logic               drop_fetch_next;
  logic               drop_granted;
  logic               drop_want;
  logic               drop_go;

  always_comb begin
    drop_fetch_next = drop_cell != drop_tail;
    drop_granted    = !(walk_read && (cand_cell[8] == drop_cell[8])) &&
                      !(wait_read && (wait_read_cell[8] == drop_cell[8]));
    drop_want       = drop_active && !drop_fetch && !capture;
    drop_go         = drop_want && (!drop_fetch_next || drop_granted);
  end

  assign discard_ready = !clear && !drop_active;

  always_ff @(posedge clk) begin
    if (clear) begin
      drop_active <= 1'b0;
      drop_fetch  <= 1'b0;
    end else if (discard.valid && discard_ready) begin
      drop_active <= 1'b1;
      drop_cell   <= discard.head;
      drop_tail   <= discard.tail;
    end else if (drop_fetch) begin
      drop_fetch <= 1'b0;
      drop_cell  <= link_out[drop_fetch_bank].next;
    end else if (drop_go) begin
      drop_active     <= drop_fetch_next;
      drop_fetch      <= drop_fetch_next;
      drop_fetch_bank <= drop_cell[8];
    end
  end

  // A low-priority read that keeps losing to the link walk stops the walk for one cycle.
  always_ff @(posedge clk) begin
    if (clear || pause)
      starve <= '0;
    else if ((wait_read && !wait_granted) || (drop_want && drop_fetch_next && !drop_granted))
      starve <= starve + 2'd1;
    else
      starve <= '0;
  end

  // ---------------------------------------------------------------------------------------------
  // LINK PORTS AND WRITE QUEUES
  // ---------------------------------------------------------------------------------------------
  write_t [WRITES-1:0] incoming;

  always_comb begin
    incoming[0] = upd_write[0];
    incoming[1] = upd_write[1];
    for (int p = 0; p < PARTS; p++) begin
      incoming[2 + p].valid = link_writes[p].valid && rel_ready;
      incoming[2 + p].cell_id = link_writes[p].cell_id;
      incoming[2 + p].word  = link_writes[p].word;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      link_rd_en[b]   = 1'b0;
      link_rd_addr[b] = cand_cell[7:0];
      if (walk_read && cand_cell[8] == 1'(b)) begin
        link_rd_en[b] = 1'b1;
      end else if (wait_read && wait_read_cell[8] == 1'(b)) begin
        link_rd_en[b]   = 1'b1;
        link_rd_addr[b] = wait_read_cell[7:0];
      end else if (drop_go && drop_fetch_next && drop_cell[8] == 1'(b)) begin
        link_rd_en[b]   = 1'b1;
        link_rd_addr[b] = drop_cell[7:0];
      end
      link_live[b]  = link_count[b] - 4'(link_done[b]);
      link_wr_en[b] = (link_live[b] != 4'd0) && !link_rd_en[b];
    end
  end

  // A read's word is looked up in the queue in the cycle its data returns, from the registered
  // row, so the search starts at registers and runs beside the macro's access time. A bank that
  // was read wrote nothing in that cycle, so the queue still holds every older word of the row.
  // Words queued in the cycle of the read go only to a chain's last cell, whose word the walk
  // never uses, and entries are in age order, so the last match is the newest.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      search_row[b] <= link_rd_addr[b];
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      found_valid[b] = 1'b0;
      found_word[b]  = '0;
      for (int i = 0; i < LINK_DEPTH; i++)
        if (4'(i) < link_count[b] && link_row[b][i] == search_row[b]) begin
          found_valid[b] = 1'b1;
          found_word[b]  = link_word[b][i];
        end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      link_grow[b] = link_live[b];
      for (int w = 0; w < WRITES; w++)
        if (incoming[w].valid && incoming[w].cell_id[8] == 1'(b))
          link_grow[b] = link_grow[b] + 4'd1;
    end
  end

  // An entry leaves the queue in the cycle after its write, so the shift and the fill positions
  // come from registers and never wait for the link walk's read.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic [3:0] fill;
      if (link_done[b])
        for (int i = 0; i < LINK_DEPTH - 1; i++) begin
          link_row[b][i]  <= link_row[b][i + 1];
          link_word[b][i] <= link_word[b][i + 1];
        end
      fill = link_live[b];
      for (int w = 0; w < WRITES; w++)
        if (incoming[w].valid && incoming[w].cell_id[8] == 1'(b)) begin
          link_row[b][fill]  <= incoming[w].cell_id[7:0];
          link_word[b][fill] <= incoming[w].word;
          fill = fill + 4'd1;
        end
      if (clear) begin
        link_count[b] <= '0;
        link_done[b]  <= 1'b0;
      end else begin
        link_count[b] <= fill;
        link_done[b]  <= link_wr_en[b];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // APPEND QUEUE
  // ---------------------------------------------------------------------------------------------
  // READY REGISTER
  // rel_ready is set from the counts before this cycle's drains, so it never depends on the link
  // walk. One more entry in each queue makes up for the drain left out.
  logic [3:0] append_grow;

  always_comb begin
    append_grow = append_count;
    for (int p = 0; p < PARTS; p++)
      if (rel_ready && decisions[p].valid && decisions[p].append)
        append_grow = append_grow + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (clear)
      rel_ready <= 1'b0;
    else
      rel_ready <= (link_grow[0] <= 4'(LINK_LIMIT)) && (link_grow[1] <= 4'(LINK_LIMIT)) &&
                   (append_grow <= 4'(APPEND_DEPTH - PARTS));
  end

  always_ff @(posedge clk) begin
    logic [3:0] fill;
    fill = append_count - 4'(append_go);
    if (append_go)
      for (int i = 0; i < APPEND_DEPTH - 1; i++)
        append_queue[i] <= append_queue[i + 1];
    for (int p = 0; p < PARTS; p++)
      if (rel_ready && decisions[p].valid && decisions[p].append) begin
        append_queue[fill].slot        <= decisions[p].slot;
        append_queue[fill].cell_id     <= decisions[p].cell_id;
        append_queue[fill].desc        <= decisions[p].desc;
        append_queue[fill].splice      <= decisions[p].splice;
        append_queue[fill].splice_head <= decisions[p].splice_head;
        append_queue[fill].splice_desc <= decisions[p].splice_desc;
        append_queue[fill].splice_tail <= decisions[p].splice_tail;
        fill = fill + 4'd1;
      end
    if (clear)
      append_count <= '0;
    else
      append_count <= fill;
    if (clear)
      prefer_move <= 1'b0;
    else if (wait_head_valid && append_count != 4'd0 && (move_go || append_go))
      prefer_move <= !move_go;
  end

  // ---------------------------------------------------------------------------------------------
  // CHANNEL AND WAIT-QUEUE REGISTERS
  // ---------------------------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      chan_busy       <= '0;
      chan_head_valid <= '0;
      chan_waited     <= '0;
    end else begin
      // Taken by the walk
      if (take && !from_fetch)
        chan_head_valid[eff_chan] <= 1'b0;
      if (dry)
        chan_busy[eff_chan] <= 1'b0;

      // Successor parked when the walk does not take it
      if (walk_fetch && !(take && from_fetch)) begin
        chan_head_valid[walk_fetch_chan] <= 1'b1;
        chan_head[walk_fetch_chan]       <= fetched.next;
        chan_head_desc[walk_fetch_chan]  <= fetched.desc;
        chan_head_held[walk_fetch_chan]  <= fetched.held;
      end

      // Append or move
      if (upd_chan_go) begin
        chan_busy[upd_chan] <= 1'b1;
        chan_slot[upd_chan] <= upd_slot;
        chan_tail[upd_chan] <= upd_end;
        if (move_go)
          chan_waited[upd_chan] <= 1'b1;
        else if (!chan_busy[upd_chan])
          chan_waited[upd_chan] <= 1'b0;
        if (chan_fresh) begin
          chan_head_valid[upd_chan] <= 1'b1;
          chan_head[upd_chan]       <= upd_cell;
          chan_head_desc[upd_chan]  <= upd_desc;
          chan_head_held[upd_chan]  <= upd_held;
        end
      end

      if (!wait_busy)
        chan_waited <= '0;
    end
  end

  // A moved head's link word is read in the cycle of the move, or else in the first cycle that the
  // walk leaves its bank free, so the move itself never waits for the walk. Until the read no
  // append can reach that cell, since its channel waits while the wait queue is busy.
  assign wait_read      = wait_ask || (move_go && move_fetch);
  assign wait_read_cell = wait_ask ? wait_ask_cell : wait_head;
  assign wait_granted   = !(walk_read && (cand_cell[8] == wait_read_cell[8]));

  always_ff @(posedge clk) begin
    if (clear) begin
      wait_head_valid <= 1'b0;
      wait_ask        <= 1'b0;
      wait_fetch      <= 1'b0;
    end else begin
      if (wait_read && wait_granted) begin
        wait_ask        <= 1'b0;
        wait_fetch      <= 1'b1;
        wait_fetch_bank <= wait_read_cell[8];
      end else if (wait_read) begin
        wait_ask        <= 1'b1;
        wait_ask_cell   <= wait_read_cell;
      end
      if (wait_fetch) begin
        wait_fetch      <= 1'b0;
        wait_head_valid <= 1'b1;
        wait_head       <= link_out[wait_fetch_bank].next;
        wait_head_desc  <= link_out[wait_fetch_bank].desc;
        wait_head_slot  <= link_out[wait_fetch_bank].stream;
        wait_head_held  <= link_out[wait_fetch_bank].held;
      end
      if (move_go)
        wait_head_valid <= 1'b0;
      if (upd_wait_go) begin
        wait_tail <= upd_end;
        if (!wait_busy) begin
          wait_head_valid <= 1'b1;
          wait_head       <= upd_cell;
          wait_head_desc  <= upd_desc;
          wait_head_slot  <= upd_slot;
          wait_head_held  <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // TOKENS AND PAYLOAD READ
  // ---------------------------------------------------------------------------------------------
  // A read whose data finds the output register full is dropped and issued again, so the token
  // stays until its data is captured.
  token_t             new_token;
  logic               retry;
  logic [2:0]         issue_index;
  logic               issue_from_queue;
  logic               issue_direct;
  token_t             issue_token;
  logic               need_low;
  logic               need_high;
  logic               granted;
  logic               issue;

  always_comb begin
    new_token.cell_id = cand_cell;
    new_token.desc = cand_desc;
    new_token.slot = chan_slot[eff_chan];
    new_token.held = cand_held;
    new_token.last = cand_last;
  end

  assign capture          = read_flight && (!out_valid || ra_ready);
  assign retry            = read_flight && !capture;
  assign issue_index      = retry ? token_done : token_read;
  assign issue_from_queue = issue_index != token_write;
  assign issue_direct     = !issue_from_queue && take && !from_fetch;
  assign issue_token      = issue_from_queue ? tokens[issue_index[1:0]] : new_token;

  always_comb begin
    logic has_bytes;
    has_bytes = issue_token.desc.last >= issue_token.desc.first;
    need_low  = has_bytes && !issue_token.desc.first[5];
    need_high = has_bytes && issue_token.desc.last[5];
    granted   = !(need_low && pay_wr_en[{issue_token.cell_id[8], 1'b0}]) &&
                !(need_high && pay_wr_en[{issue_token.cell_id[8], 1'b1}]);
    issue     = (issue_from_queue || issue_direct) && granted;
    for (int m = 0; m < 4; m++) begin
      pay_rd_en[m]   = issue && (issue_token.cell_id[8] == m[1]) && (m[0] ? need_high : need_low);
      pay_rd_addr[m] = issue_token.cell_id[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      token_write <= '0;
      token_read  <= '0;
      token_done  <= '0;
      read_flight <= 1'b0;
    end else begin
      if (take)
        token_write <= token_write + 3'd1;
      token_read  <= issue ? issue_index + 3'd1 : issue_index;
      if (capture)
        token_done <= token_done + 3'd1;
      read_flight <= issue;
    end
    if (take)
      tokens[token_write[1:0]] <= new_token;
    if (trim)
      tokens[token_write[1:0] - 2'd1].last <= 1'b1;
    read_bank <= issue_token.cell_id[8];
  end

  // OUTPUT REGISTER AND CELL RETURN
  token_t done_token;

  assign done_token = tokens[token_done[1:0]];

  always_ff @(posedge clk) begin
    if (clear)
      out_valid <= 1'b0;
    else if (capture)
      out_valid <= 1'b1;
    else if (ra_ready)
      out_valid <= 1'b0;
    if (capture) begin
      out_token      <= done_token;
      out_token.last <= done_token.last || (trim && (token_done == token_write - 3'd1));
      out_data  <= read_bank ? {pay_rd_data[3], pay_rd_data[2]} : {pay_rd_data[1], pay_rd_data[0]};
    end
  end

  assign ra_valid    = out_valid;
  assign ra_data     = out_data;
  assign ra_desc     = out_token.desc;
  assign ra_stream   = out_token.slot;
  assign ra_turn_end = out_token.last;

  always_ff @(posedge clk) begin
    if (clear) begin
      free_valid <= 1'b0;
      held_dec   <= 1'b0;
    end else begin
      free_valid <= capture || drop_go;
      held_dec   <= capture ? done_token.held : drop_go;
    end
    free_cell <= capture ? done_token.cell_id : drop_cell;
  end

endmodule
