// Release engine: sixteen round-robin channels of in-order cells.
module pfdm_release
  import pfdm_pkg::*;
#(
  parameter int PARTS = 3
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        core_rst,
  input  logic                        sweep_active,
  input  decision_t   [PARTS-1:0]     decisions,
  output logic                        rel_ready,
  output logic [2:0]                  rel_ready_copy, // copies of rel_ready for the stream engine's stage groups
  input  link_write_t [PARTS-1:0]     link_writes,
  input  discard_t                    discard,
  input  logic                        open_valid,    // STREAM_OPEN enters the event FIFO
  input  logic [7:0]                  open_slot,
  input  logic                        open_sent,     // last open event of the slot left the port
  input  logic [7:0]                  open_sent_slot,
  input  logic                        hand_valid,    // in-order cell handed over by the compare stage
  input  logic [7:0]                  hand_slot,
  input  logic [8:0]                  hand_cell,
  input  desc_t                       hand_desc,
  input  logic                        early_valid,   // payload read ahead of the hand-off decision
  input  logic [8:0]                  early_cell,
  input  logic                        early_low,
  input  logic                        early_high,
  output logic                        idle,          // no cell anywhere between append and capture
  output logic                        empty,         // no cell anywhere between append and the realigner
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
  input  logic [7:0]                  ra_ready_copy, // ra_ready from flops, by slice
  output logic [511:0]                ra_data,       // cell bytes at their own lanes
  output desc_t                       ra_desc,
  output logic [7:0]                  ra_stream,
  output logic                        ra_turn_end
);

  localparam int APPEND_DEPTH = 2 * PARTS + 1;   // appends waiting for the channel update
  localparam int LINK_DEPTH   = PARTS + 7;       // link writes waiting per bank
  localparam int LINK_LIMIT   = LINK_DEPTH - PARTS - 2;
  localparam int TOKEN_DEPTH  = 4;           // cells between the link walk and the payload read
  localparam int TOKEN_BITS   = $clog2(TOKEN_DEPTH);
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
    logic       low;         // bytes in the low half of the cell
    logic       high;        // bytes in the high half
    logic       blocked;     // open event of the slot not yet sent
  } token_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] cell_id;
    link_t      word;
  } write_t;

  function automatic append_t to_append(input decision_t decision);
    to_append.slot        = decision.slot;
    to_append.cell_id     = decision.cell_id;
    to_append.desc        = decision.desc;
    to_append.splice      = decision.splice;
    to_append.splice_head = decision.splice_head;
    to_append.splice_desc = decision.splice_desc;
    to_append.splice_tail = decision.splice_tail;
  endfunction

  // A cell fits the turn when the turn has 64 bytes of room or more, or when last < first + left,
  // which also holds for a cell with no bytes. The compare is first + left + ~last >= 64, summed
  // carry-save so that one carry chain remains.
  function automatic logic fits_turn(input desc_t desc, input logic open, input logic [5:0] left);
    logic [5:0] inverse;
    logic [5:0] sum;
    logic [5:0] carry;
    logic [6:0] total;
    inverse   = ~desc.last;
    sum       = desc.first ^ left ^ inverse;
    carry     = (desc.first & left) | (desc.first & inverse) | (left & inverse);
    total     = 7'(sum) + 7'({carry[4:0], 1'b0});
    fits_turn = open || carry[5] || total[6];
  endfunction

  // Room left after a cell, room - (last - first + 1). The low six bits are room[5:0] + first +
  // ~last - 64, summed carry-save, and a borrow from them takes one from the upper bits, which are
  // prepared from the register. A cell with no bytes leaves the room unchanged.
  function automatic logic [10:0] room_after(input desc_t desc, input logic [10:0] room);
    logic [5:0] inverse;
    logic [5:0] sum;
    logic [5:0] carry;
    logic [6:0] low;
    logic [4:0] upper;
    inverse    = ~desc.last;
    sum        = room[5:0] ^ desc.first ^ inverse;
    carry      = (room[5:0] & desc.first) | (room[5:0] & inverse) | (desc.first & inverse);
    low        = 7'(sum) + {carry, 1'b0};
    upper      = low[6] ? room[10:6] : room[10:6] - 5'd1;
    room_after = (desc.last >= desc.first) ? {upper, low[5:0]} : room;
  endfunction

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] result;
    for (int c = 0; c < 16; c++)
      result[c] = bits[c] && !(|(bits & 16'((17'd1 << c) - 17'd1)));
    lowest_one = result;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    for (int k = 0; k < 4; k++) begin
      logic [15:0] select;
      for (int c = 0; c < 16; c++)
        select[c] = ((c >> k) & 1) == 1;
      index[k] = |(onehot & select);
    end
    encode = index;
  endfunction

  // Round-robin pick as two parallel priority selects: the lowest request above the pointer,
  // else the lowest request overall.
  function automatic logic [15:0] round_robin(input logic [15:0] request, input logic [3:0] after);
    logic [15:0] above;
    logic [15:0] upper;
    for (int c = 0; c < 16; c++)
      above[c] = 4'(c) > after;
    upper = request & above;
    round_robin = (|upper) ? lowest_one(upper) : lowest_one(request);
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
  logic [1:0][LINK_DEPTH-1:0]      link_valid;    // entry holds a write, else it is a hole
  logic [1:0][3:0]                 link_count;
  logic [1:0]                      link_done;     // entry 0 left for the macro last cycle
  logic [1:0][3:0]                 link_live;     // entries not yet written
  logic [1:0]                      link_leave;    // entry 0 leaves this cycle

  // Channels
  logic [15:0]        chan_busy;     // holds at least one unread cell
  logic [15:0][7:0]   chan_slot;
  logic [15:0]        chan_head_valid;
  logic [15:0][8:0]   chan_head;
  desc_t [15:0]       chan_head_desc;
  logic [15:0]        chan_head_held;
  logic [15:0][8:0]   chan_tail;
  logic [15:0]        chan_waited;   // slot was given this channel from the wait queue

  // Open events
  logic [255:0]       open_pending;  // by slot, open event not yet sent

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
  logic [3:0]         eff_chan;      // channel in service or about to start a turn
  logic [15:0]        eff_onehot;
  logic [10:0]        turn_room;     // bytes the turn in service may still take
  logic               next_valid;
  logic [3:0]         last_start;
  logic               walk_fetch;    // successor of the last taken cell arrives this cycle
  logic [3:0]         walk_fetch_chan;
  logic               walk_fetch_bank;
  logic               walk_fetch_beside; // successor is the update's cell, from beside_word
  link_t              beside_word;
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
  logic [15:0]        upd_onehot;
  logic [15:0]        upd_load;      // free channel takes the update as its head
  logic               upd_beside_any; // update to the busy channel in service
  write_t [1:0]       upd_write;

  // Link read bypass from the write queues
  logic [1:0][LINK_DEPTH-1:0] search_hit;   // newest queued word of the row read last cycle
  logic [1:0]         found_valid;   // search_hit has a bit set
  link_t [1:0]        found_word;

  // Tokens, payload read, output
  token_t [TOKEN_DEPTH-1:0] tokens;
  logic [TOKEN_BITS:0] token_write;
  logic [TOKEN_BITS:0] token_read;
  logic [TOKEN_BITS:0] token_done;
  logic               request_valid; // read at the macros this cycle
  logic [TOKEN_BITS:0] request_index;
  logic               request_bank;
  logic               read_flight;   // read data arrives this cycle
  logic [TOKEN_BITS:0] read_index;
  logic               rewind;        // last cycle's data was not captured
  logic               out_valid;
  token_t             out_token;
  logic [511:0]       out_data;
  logic               skid_valid;    // second output entry, loaded while the output is stalled
  token_t             skid_token;
  logic [511:0]       skid_data;

  assign wait_busy = wait_head_valid || wait_ask || wait_fetch;

  // IDLE FLAG
  // Formed from registers, so an append or a hand-off of the last cycle or two is not yet in it;
  // the stream engine covers those cycles itself.
  always_ff @(posedge clk) begin
    if (clear)
      idle <= 1'b0;
    else
      idle <= !(|chan_busy) && append_count == 4'd0 && !wait_busy && !serve_active && !next_valid &&
              token_write == token_done;
  end

  // EMPTY FLAG
  // The idle flag's terms and the output register with its skid entry, from registers as well
  always_ff @(posedge clk) begin
    if (clear)
      empty <= 1'b0;
    else
      empty <= !(|chan_busy) && append_count == 4'd0 && !wait_busy && !serve_active && !next_valid &&
               token_write == token_done && !out_valid && !skid_valid;
  end

  // ---------------------------------------------------------------------------------------------
  // LINK MACROS
  // ---------------------------------------------------------------------------------------------
  logic [1:0]         link_rd_en;
  logic [1:0][7:0]    link_rd_addr;
  logic [1:0]         link_wr_en;
  logic [1:0][33:0]   link_rd_data;
  link_t [1:0]        link_out;      // newest word of the cell read last cycle

  // Both address ports carry the read address in a read cycle and the queue's row otherwise, so
  // the macro's address follows the read enable and never waits for the write enable.
  logic [1:0][7:0]    link_addr;

  for (genvar b = 0; b < 2; b++) begin : g_link
    assign link_addr[b] = link_rd_en[b] ? link_rd_addr[b] : (link_done[b] ? link_row[b][1] : link_row[b][0]);

    pfdm_sram_256x34 u_sram (
      .clk     (clk),
      .wr_en   (link_wr_en[b]),
      .wr_addr (link_addr[b]),
      .wr_data (link_done[b] ? link_word[b][1] : link_word[b][0]),
      .rd_en   (link_rd_en[b]),
      .rd_addr (link_addr[b]),
      .rd_data (link_rd_data[b])
    );
    assign link_out[b] = found_valid[b] ? found_word[b] : link_t'(link_rd_data[b]);
  end

  // ---------------------------------------------------------------------------------------------
  // LINK WALK
  // ---------------------------------------------------------------------------------------------
  // The candidate is worked out twice, from the channel's head registers and from the word that
  // arrives from the link macro, and the two are selected at the end, so the macro's data passes
  // only the fetched word's own checks. A fetched word is taken while the turn has 64 bytes of room
  // or more, or when its last lane is below the room, and a full cell ends a turn with less room,
  // so none of these needs a byte count. Any other fetched word waits one cycle in the head
  // registers, where the fit is checked from registers and a cell that does not fit ends the turn.
  logic               eff_active;
  logic [10:0]        eff_room;
  logic               from_fetch;
  logic               turn_open;     // any cell fits the turn
  logic [5:0]         turn_left;     // room when the turn is not open
  logic               token_room;
  logic               pause;
  link_t              fetched;

  assign pause      = (starve == 2'd3);
  assign eff_active = serve_active || next_valid;
  assign eff_room   = serve_active ? turn_room : 11'(TURN_BYTES);
  assign fetched    = walk_fetch_beside ? beside_word : link_out[walk_fetch_bank];
  assign from_fetch = walk_fetch && (walk_fetch_chan == eff_chan);
  assign turn_open  = eff_room[10:6] != 5'd0;
  assign turn_left  = eff_room[5:0];
  assign token_room = (token_write - token_done) != (TOKEN_BITS + 1)'(TOKEN_DEPTH);

  // Head registers of the channel in service, with the checks done for every channel beside the
  // select
  logic [15:0]        chan_is_tail;
  logic [15:0]        chan_fits;
  logic [15:0]        chan_low;
  logic [15:0]        chan_high;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      chan_is_tail[c] = chan_head[c] == chan_tail[c];
      chan_fits[c]    = fits_turn(chan_head_desc[c], turn_open, turn_left);
      chan_low[c]     = (chan_head_desc[c].last >= chan_head_desc[c].first) && !chan_head_desc[c].first[5];
      chan_high[c]    = (chan_head_desc[c].last >= chan_head_desc[c].first) && chan_head_desc[c].last[5];
    end
  end

  logic [8:0]         head_cell;
  desc_t              head_desc;
  logic               head_held;
  logic               head_valid;
  logic [8:0]         head_tail;
  logic [7:0]         head_slot;
  logic               head_is_tail;
  logic               head_fits;
  logic               head_low;
  logic               head_high;
  logic [10:0]        head_room;

  // One-hot selects, so each select bit drives only its own channel's registers
  always_comb begin
    head_cell  = '0;
    head_desc  = '0;
    head_held  = 1'b0;
    head_valid = 1'b0;
    head_tail  = '0;
    head_slot  = '0;
    for (int c = 0; c < 16; c++) begin
      head_cell  = head_cell | (eff_onehot[c] ? chan_head[c] : 9'd0);
      head_desc  = head_desc | (eff_onehot[c] ? chan_head_desc[c] : desc_t'(0));
      head_held  = head_held | (eff_onehot[c] && chan_head_held[c]);
      head_valid = head_valid | (eff_onehot[c] && chan_head_valid[c]);
      head_tail  = head_tail | (eff_onehot[c] ? chan_tail[c] : 9'd0);
      head_slot  = head_slot | (eff_onehot[c] ? chan_slot[c] : 8'd0);
    end
  end
  assign head_is_tail = |(eff_onehot & chan_is_tail);
  assign head_fits    = !serve_active || (|(eff_onehot & chan_fits));
  assign head_low     = |(eff_onehot & chan_low);
  assign head_high    = |(eff_onehot & chan_high);
  assign head_room    = room_after(head_desc, eff_room);

  // Word fetched for the channel in service
  logic               fetch_is_tail;
  logic               fetch_small;   // last lane below the room: fits
  logic               fetch_full;    // 64 bytes: fits only an open turn
  logic               fetch_low;
  logic               fetch_high;
  logic [10:0]        fetch_room;

  // Each bank's macro word and queued word, and the update's word beside them, is checked on its
  // own, and a one-hot select from registers picks the results.
  logic [8:0]         fetch_tail;
  link_t [4:0]        word;           // by bank and source (1: queued word), then beside_word
  logic [4:0]         word_select;
  logic [4:0]         word_is_tail;
  logic [4:0][10:0]   word_room;
  logic [4:0]         word_small;
  logic [4:0]         word_full;

  assign fetch_tail = chan_tail[walk_fetch_chan];

  assign word[0] = link_t'(link_rd_data[0]);
  assign word[1] = found_word[0];
  assign word[2] = link_t'(link_rd_data[1]);
  assign word[3] = found_word[1];
  assign word[4] = beside_word;

  always_comb begin
    for (int w = 0; w < 4; w++)
      word_select[w] = !walk_fetch_beside && walk_fetch_bank == 1'(w / 2) && found_valid[w / 2] == 1'(w % 2);
    word_select[4] = walk_fetch_beside;
  end

  // A queued word's tail, small and full checks are made on every queue entry and picked by
  // search_hit, so they do not wait for the queued word's own select.
  logic [1:0][LINK_DEPTH-1:0] entry_is_tail;
  logic [1:0][LINK_DEPTH-1:0] entry_small;
  logic [1:0][LINK_DEPTH-1:0] entry_full;

  for (genvar b = 0; b < 2; b++) begin : g_entry_check
    for (genvar i = 0; i < LINK_DEPTH; i++) begin : g_entry
      link_t check;

      assign check               = link_word[b][i];
      assign entry_is_tail[b][i] = check.next == fetch_tail;
      assign entry_small[b][i]   = check.desc.last < turn_left;
      assign entry_full[b][i]    = check.desc.first == 6'd0 && check.desc.last == 6'd63;
    end
  end

  always_comb begin
    fetch_is_tail = 1'b0;
    fetch_room    = '0;
    fetch_small   = 1'b0;
    fetch_full    = 1'b0;
    for (int w = 0; w < 5; w++) begin
      link_t check;
      check           = word[w];
      word_room[w]    = room_after(check.desc, eff_room);
      if (w == 1 || w == 3) begin
        word_is_tail[w] = |(search_hit[w / 2] & entry_is_tail[w / 2]);
        word_small[w]   = |(search_hit[w / 2] & entry_small[w / 2]);
        word_full[w]    = |(search_hit[w / 2] & entry_full[w / 2]);
      end else begin
        word_is_tail[w] = check.next == fetch_tail;
        word_small[w]   = check.desc.last < turn_left;
        word_full[w]    = check.desc.first == 6'd0 && check.desc.last == 6'd63;
      end
      fetch_is_tail   = fetch_is_tail | (word_select[w] && word_is_tail[w]);
      fetch_room      = fetch_room | (word_select[w] ? word_room[w] : 11'd0);
      fetch_small     = fetch_small | (word_select[w] && word_small[w]);
      fetch_full      = fetch_full | (word_select[w] && word_full[w]);
    end
  end

  assign fetch_low  = (fetched.desc.last >= fetched.desc.first) && !fetched.desc.first[5];
  assign fetch_high = (fetched.desc.last >= fetched.desc.first) && fetched.desc.last[5];

  // Candidate and take
  logic [8:0]         cand_cell;
  desc_t              cand_desc;
  logic               cand_held;
  logic               cand_valid;
  logic               cand_tail;
  logic               cand_last;
  logic               cand_fits;
  logic               head_take;     // the head registers' cell is taken
  logic               take;
  logic               dry;
  logic               trim;          // head does not fit the turn: the last token ends it
  logic               turn_over;

  assign cand_cell  = from_fetch ? fetched.next : head_cell;
  assign cand_desc  = from_fetch ? fetched.desc : head_desc;
  assign cand_held  = from_fetch ? fetched.held : head_held;
  assign cand_valid = eff_active && (from_fetch || head_valid) && !pause;
  assign cand_tail  = from_fetch ? fetch_is_tail : head_is_tail;
  assign cand_last  = cand_desc.fend || cand_tail;
  assign cand_fits  = from_fetch ? (turn_open || fetch_small) : head_fits;
  assign head_take  = !from_fetch && eff_active && head_valid && !pause && head_fits && token_room;
  assign take       = cand_valid && cand_fits && token_room;
  assign dry        = take && cand_tail;
  assign trim       = from_fetch ? (serve_active && !turn_open && fetch_full) :
                                     (cand_valid && serve_active && !head_fits);
  assign turn_over  = (take && cand_last) || trim;

  // The link word of a candidate is read before it is known to fit, so the address comes straight
  // from the previous word. A word that is not needed is dropped next cycle.
  logic               walk_read;

  assign walk_read = cand_valid && token_room;

  // NEXT CHANNEL
  // The picks need only registers; the turn end selects among them. A turn that ends with cells
  // left counts its own channel last. Every turn starts with serve_active low, which gives the
  // full room through eff_room, so the turn end never reaches the room register.
  logic [15:0]        others;
  logic [15:0]        pick_keep;
  logic [15:0]        pick_stay;
  logic [15:0]        pick_idle;
  logic               any_busy;
  logic               any_stay;

  always_comb begin
    others    = chan_busy & ~eff_onehot;
    any_busy  = |chan_busy;
    any_stay  = |others;
    pick_keep = round_robin(chan_busy, eff_chan);
    pick_stay = round_robin(others, eff_chan);
    pick_idle = round_robin(chan_busy, last_start);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      serve_active <= 1'b0;
      next_valid   <= 1'b0;
      walk_fetch   <= 1'b0;
      last_start   <= '0;
    end else begin
      if (!eff_active) begin
        serve_active <= 1'b0;
        next_valid   <= any_busy || upd_chan_go;
      end else if (turn_over) begin
        serve_active <= 1'b0;
        next_valid   <= !dry || any_stay;
      end else begin
        serve_active <= 1'b1;
      end
      if (eff_active && !serve_active)
        last_start <= eff_chan;
      walk_fetch <= take && (!cand_tail || upd_beside_any);
    end
    if (!take)
      turn_room <= eff_room;
    else if (from_fetch)
      turn_room <= fetch_room;
    else
      turn_room <= head_room;
    walk_fetch_chan   <= eff_chan;
    walk_fetch_bank   <= cand_cell[8];
    walk_fetch_beside <= upd_beside_any && cand_tail;
    beside_word       <= upd_write[0].word;
  end

  // The channel in service, or the next one while the walk is idle, is kept in a register of its
  // own, so the head selects start at a flop. Its value matters only while the walk is active.
  always_ff @(posedge clk) begin
    if (!eff_active) begin
      eff_onehot <= any_busy ? pick_idle : upd_onehot;
      eff_chan   <= any_busy ? encode(pick_idle) : upd_chan;
    end else if (turn_over && dry) begin
      eff_onehot <= pick_stay;
      eff_chan   <= encode(pick_stay);
    end else if (turn_over) begin
      eff_onehot <= pick_keep;
      eff_chan   <= encode(pick_keep);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // UPDATES: APPEND OR WAIT-QUEUE MOVE, ONE PER CYCLE
  // ---------------------------------------------------------------------------------------------
  // A slot is in at most one busy channel, so the slot matches are one-hot and need no priority.
  logic               room;          // both link queues keep room for an update, registered
  logic [15:0]        free_onehot;   // lowest free channel, registered from the busy bits' next value
  logic               any_free;

  // Wait-queue move
  logic [15:0]        move_match;
  logic               move_to_own;
  logic [15:0]        move_onehot;
  logic               move_fetch;
  logic               wait_read;     // link word of the wait head wanted this cycle
  logic [8:0]         wait_read_cell;
  logic               wait_granted;
  logic               move_go;

  // Slot compares of the channels with the wait head and the append queue's first entry, kept in
  // registers from the values that those registers take next
  logic [15:0]        wait_slot_match;
  logic [15:0]        entry_slot_match;
  logic [7:0]         wait_slot_next;
  append_t [APPEND_DEPTH-1:0] append_next;

  // Append
  append_t            entry;
  logic [15:0]        append_match;
  logic               append_hit;
  logic               append_own;
  logic               append_to_chan;
  logic [15:0]        append_onehot;
  logic               append_go;

  always_comb begin
    for (int c = 0; c < 16; c++)
      move_match[c] = chan_busy[c] && wait_slot_match[c];
    move_to_own = |move_match;
    move_onehot = move_to_own ? move_match : free_onehot;
    move_fetch  = wait_head != wait_tail;
    move_go     = wait_head_valid && (move_to_own || any_free) && room;
  end

  // While the wait queue holds cells, moves go first and only an append to its slot's own channel
  // may pass them. An append behind a busy queue would cost every later cell a second update, and
  // at more than one append every other cycle the queue would never empty again.
  always_comb begin
    entry = append_queue[0];
    for (int c = 0; c < 16; c++)
      append_match[c] = chan_busy[c] && entry_slot_match[c];
    append_hit     = |append_match;
    append_own     = append_hit && !((|(append_match & chan_waited)) && wait_busy);
    append_to_chan = append_own || (!append_hit && !wait_busy && any_free);
    append_onehot  = append_own ? append_match : free_onehot;
    append_go      = (append_count != 4'd0) && room && !move_go && (append_own || !wait_busy);
  end

  // Target chain and its two link writes
  logic [8:0]         upd_cell;
  desc_t              upd_desc;
  logic [7:0]         upd_slot;
  logic               upd_held;
  logic [8:0]         upd_end;
  logic               upd_wait_go;
  logic               upd_busy;
  logic [8:0]         upd_tail;

  always_comb begin
    upd_onehot  = move_go ? move_onehot : append_onehot;
    upd_chan    = encode(upd_onehot);
    upd_chan_go = move_go || (append_go && append_to_chan);
    upd_wait_go = append_go && !append_to_chan;
    upd_cell    = move_go ? wait_head : entry.cell_id;
    upd_desc    = move_go ? wait_head_desc : entry.desc;
    upd_slot    = move_go ? wait_head_slot : entry.slot;
    upd_held    = move_go && wait_head_held;
    upd_end     = move_go ? wait_head : (entry.splice ? entry.splice_tail : entry.cell_id);
    upd_busy    = |(upd_onehot & chan_busy);
    upd_beside_any = upd_chan_go && (|(upd_onehot & chan_busy & eff_onehot));
    upd_tail    = '0;
    for (int c = 0; c < 16; c++)
      upd_tail = upd_tail | (upd_onehot[c] ? chan_tail[c] : 9'd0);

    // When the walk takes the tail in the same cycle, the old tail's word is still written. Nothing
    // reads it, and a later write of that cell is queued behind it, but the write valid then needs
    // no wait for the walk.
    upd_write[0].valid       = upd_chan_go && upd_busy;
    upd_write[0].cell_id     = upd_tail;
    upd_write[0].word        = '0;
    upd_write[0].word.held   = upd_held;
    upd_write[0].word.stream = upd_slot;
    upd_write[0].word.desc   = upd_desc;
    upd_write[0].word.next   = upd_cell;

    upd_write[1].valid       = append_go && entry.splice;
    upd_write[1].cell_id     = entry.cell_id;
    upd_write[1].word        = '0;
    upd_write[1].word.held   = 1'b1;
    upd_write[1].word.stream = entry.slot;
    upd_write[1].word.desc   = entry.splice_desc;
    upd_write[1].word.next   = entry.splice_head;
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
  // The stream engine's writes come first in a cycle's order. The update's two writes follow at
  // fixed lanes, so their late valids never select data; when only the second is in a bank, the
  // first lane stays as a hole that leaves the queue without a write.
  write_t [WRITES-1:0] incoming;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      write_t write;
      write.valid   = link_writes[p].valid && rel_ready;
      write.cell_id = link_writes[p].cell_id;
      write.word    = link_writes[p].word;
      incoming[p]   = write;
    end
    incoming[PARTS]     = upd_write[0];
    incoming[PARTS + 1] = upd_write[1];
  end

  // Reads in priority order: walk, wait-queue move, discard. A discard read needs no grant here,
  // since a bank that a higher read takes is enabled anyway and then has that read's address.
  logic [1:0] walk_bank;
  logic [1:0] wait_bank;
  logic [1:0] drop_bank;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign walk_bank[b]    = walk_read && cand_cell[8] == 1'(b);
    assign wait_bank[b]    = wait_read && wait_read_cell[8] == 1'(b);
    assign drop_bank[b]    = drop_want && drop_fetch_next && drop_cell[8] == 1'(b);
    assign link_rd_en[b]   = walk_bank[b] || wait_bank[b] || drop_bank[b];
    assign link_rd_addr[b] = walk_bank[b] ? cand_cell[7:0] : wait_bank[b] ? wait_read_cell[7:0] : drop_cell[7:0];
    assign link_live[b]    = link_count[b] - 4'(link_done[b]);
    assign link_leave[b]   = (link_live[b] != 4'd0) && !link_rd_en[b];
    assign link_wr_en[b]   = link_leave[b] && (link_done[b] ? link_valid[b][1] : link_valid[b][0]);
  end

  // A read's row is matched against the queue in the cycle of the read, at the positions that the
  // entries take after this cycle's shift, and the newest match of each reader is found before the
  // bank's reader is chosen. The data-return cycle then only selects a word beside the macro's
  // access time. A bank that was read writes nothing
  // in that cycle, so the queue still holds every older word of the row. Words queued in the cycle
  // of the read go only to a chain's last cell, whose word no reader uses.
  for (genvar b = 0; b < 2; b++) begin : g_search
    logic [LINK_DEPTH-1:0][7:0] row;
    logic [LINK_DEPTH-1:0]      live;
    logic [LINK_DEPTH-1:0]      row_last;   // no newer live entry holds the same row
    logic [LINK_DEPTH-1:0]      walk_hit;
    logic [LINK_DEPTH-1:0]      wait_hit;
    logic [LINK_DEPTH-1:0]      drop_hit;
    link_t                      found;

    // Entries after this cycle's shift
    always_comb begin
      for (int i = 0; i < LINK_DEPTH; i++) begin
        logic shifted;
        shifted = link_done[b] && i + 1 < LINK_DEPTH;
        row[i]  = shifted ? link_row[b][(i + 1) % LINK_DEPTH] : link_row[b][i];
        live[i] = 4'(i) < link_live[b] && (shifted ? link_valid[b][(i + 1) % LINK_DEPTH] : link_valid[b][i]);
      end
    end

    // Every hit of one reader is on the row that it reads, so a hit is the newest exactly when no
    // newer live entry holds the same row. This mask needs only the queue registers, which keeps
    // the priority select of the newest hit out of the walk's loop.
    always_comb begin
      for (int i = 0; i < LINK_DEPTH; i++) begin
        row_last[i] = 1'b1;
        for (int k = i + 1; k < LINK_DEPTH; k++)
          if (live[k] && row[k] == row[i])
            row_last[i] = 1'b0;
      end
    end

    // The walk's row is compared once for each source of the candidate cell, and the candidate's
    // own selects then pick one bit per entry, so the successor field from the last search does
    // not pass the candidate muxes before its compare.
    always_comb begin
      for (int i = 0; i < LINK_DEPTH; i++) begin
        logic       head_hit;
        logic       beside_hit;
        logic [1:0] out_hit;
        head_hit    = row[i] == head_cell[7:0];
        beside_hit  = row[i] == beside_word.next[7:0];
        out_hit[0]  = row[i] == link_out[0].next[7:0];
        out_hit[1]  = row[i] == link_out[1].next[7:0];
        walk_hit[i] = live[i] && (from_fetch ? (walk_fetch_beside ? beside_hit : out_hit[walk_fetch_bank]) : head_hit);
        wait_hit[i] = live[i] && (row[i] == wait_read_cell[7:0]);
        drop_hit[i] = live[i] && (row[i] == drop_cell[7:0]);
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      search_hit[b] <= (walk_bank[b] ? walk_hit : wait_bank[b] ? wait_hit : drop_hit) & row_last;
    end

    // The found flag is a flop of its own, loaded from the OR of the same hits, since the OR of
    // search_hit and its fanout started the walk's loop (r20: -46.1 ps from search_hit to itself).
    (* keep *) always_ff @(posedge clk) begin
      found_valid[b] <= walk_bank[b] ? |walk_hit : wait_bank[b] ? |wait_hit : |drop_hit;
    end

    // Both load at every edge, so the check starts at the second edge after power-up.
    logic found_loaded = 1'b0;

    always_ff @(posedge clk) begin
      found_loaded <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (found_loaded && !core_rst)
        assert (found_valid[b] == |search_hit[b]);
    end

    always_comb begin
      found = '0;
      for (int i = 0; i < LINK_DEPTH; i++)
        found = found | (search_hit[b][i] ? link_word[b][i] : '0);
    end

    assign found_word[b] = found;
  end

  // Queue fill: entry i, when it is past the live entries, takes lane i - live. Lanes hold the
  // stream engine's writes of the bank packed in order, then the two update writes.
  logic [1:0][WRITES-1:0]   bank_in;
  write_t [1:0][WRITES-1:0] bank_lane;
  logic [1:0][3:0]          bank_early;   // stream engine's writes in the bank
  logic [1:0][1:0]          bank_late;    // lanes that the update takes
  logic [1:0][3:0]          bank_added;

  for (genvar b = 0; b < 2; b++) begin : g_fill
    logic [WRITES-1:0]   lane_in;
    write_t [WRITES-1:0] lane;
    logic [3:0]          position;
    write_t              first;    // update writes with their bank's valids
    write_t              second;

    always_comb begin
      for (int w = 0; w < WRITES; w++)
        lane_in[w] = incoming[w].valid && incoming[w].cell_id[8] == 1'(b);
      first        = incoming[PARTS];
      first.valid  = lane_in[PARTS];
      second       = incoming[PARTS + 1];
      second.valid = lane_in[PARTS + 1];
      lane     = '0;
      position = '0;
      for (int p = 0; p < PARTS; p++) begin
        for (int k = 0; k < PARTS; k++)
          if (lane_in[p] && position == 4'(k))
            lane[k] = incoming[p];
        position = position + 4'(lane_in[p]);
      end
      for (int k = 0; k <= PARTS; k++)
        if (position == 4'(k)) begin
          lane[k]     = first;
          lane[k + 1] = second;
        end
    end

    assign bank_in[b]    = lane_in;
    assign bank_lane[b]  = lane;
    assign bank_early[b] = position;
    assign bank_late[b]  = lane_in[PARTS + 1] ? 2'd2 : 2'(lane_in[PARTS]);
    assign bank_added[b] = position + 4'(bank_late[b]);

    always_ff @(posedge clk) begin
      for (int i = 0; i < LINK_DEPTH; i++) begin
        logic [3:0] index;
        write_t     write;
        index = 4'(i) - link_live[b];
        write = lane[index[$clog2(WRITES)-1:0]];
        if (4'(i) < link_live[b]) begin
          if (link_done[b] && i + 1 < LINK_DEPTH) begin
            link_row[b][i]   <= link_row[b][(i + 1) % LINK_DEPTH];
            link_word[b][i]  <= link_word[b][(i + 1) % LINK_DEPTH];
            link_valid[b][i] <= link_valid[b][(i + 1) % LINK_DEPTH];
          end
        end else if (index < 4'(WRITES)) begin
          link_row[b][i]   <= write.cell_id[7:0];
          link_word[b][i]  <= write.word;
          link_valid[b][i] <= write.valid;
        end
      end
      if (clear) begin
        link_count[b] <= '0;
        link_done[b]  <= 1'b0;
      end else begin
        link_count[b] <= link_live[b] + bank_added[b];
        link_done[b]  <= link_leave[b];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // APPEND QUEUE
  // ---------------------------------------------------------------------------------------------
  // READY REGISTER
  // rel_ready is set from the counts before this cycle's drains, so it never depends on the link
  // walk. One more entry in each queue makes up for the drain left out. The update's own writes
  // are counted last, as a choice among bounds worked out from the other terms.
  logic [3:0] append_grow;
  logic [PARTS-1:0]      append_in;        // decision p enters the queue
  logic [PARTS-1:0][3:0] append_position;  // its entry when nothing drains
  logic [3:0]            append_stay;
  logic [1:0] link_fit;

  always_comb begin
    append_grow = append_stay;
    for (int b = 0; b < 2; b++) begin
      logic [3:0] base;
      base = link_live[b] + bank_early[b];
      link_fit[b] = (bank_late[b] == 2'd0) ? (base <= 4'(LINK_LIMIT)) :
                    (bank_late[b] == 2'd1) ? (base <= 4'(LINK_LIMIT - 1)) :
                                             (base <= 4'(LINK_LIMIT - 2));
    end
  end

  // The flag and its copies for the stream engine are kept apart, so that synthesis merges none of them.
  (* keep *) always_ff @(posedge clk) begin
    if (clear) begin
      rel_ready      <= 1'b0;
      rel_ready_copy <= '0;
    end else begin
      rel_ready      <= (&link_fit) && (append_grow <= 4'(APPEND_DEPTH - PARTS));
      rel_ready_copy <= {3{(&link_fit) && (append_grow <= 4'(APPEND_DEPTH - PARTS))}};
    end
  end

  // LINK ROOM REGISTER
  // The updates wait while a link queue holds more than LINK_LIMIT live entries. The check is
  // registered from next cycle's live count, base + late - leave, as a choice among compares of
  // base with fixed bounds, so the late update writes and the drain only select. The update's
  // selects and its writes then start from this flop instead of the queue counts.
  logic [1:0] room_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [4:0] base;
      logic [3:0] fits_bound;    // base <= LINK_LIMIT - 2 + m
      base = 5'(link_live[b]) + 5'(bank_early[b]);
      for (int m = 0; m < 4; m++)
        fits_bound[m] = base <= 5'(LINK_LIMIT - 2 + m);
      case (bank_late[b])
        2'd0:    room_next[b] = link_leave[b] ? fits_bound[3] : fits_bound[2];
        2'd1:    room_next[b] = link_leave[b] ? fits_bound[2] : fits_bound[1];
        default: room_next[b] = link_leave[b] ? fits_bound[1] : fits_bound[0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      room <= 1'b1;
    else
      room <= &room_next;
  end

  // Entry positions come from the count, for both outcomes of this cycle's drain, which chooses.

  always_comb begin
    append_stay = append_count;
    for (int p = 0; p < PARTS; p++) begin
      append_in[p]       = rel_ready && decisions[p].valid && decisions[p].append;
      append_position[p] = append_stay;
      append_stay        = append_stay + 4'(append_in[p]);
    end
    for (int i = 0; i < APPEND_DEPTH; i++) begin
      append_next[i] = append_queue[i];
      if (append_go && i + 1 < APPEND_DEPTH)
        append_next[i] = append_queue[(i + 1) % APPEND_DEPTH];
      for (int p = 0; p < PARTS; p++)
        if (append_in[p] && (append_go ? append_position[p] == 4'(i + 1) : append_position[p] == 4'(i)))
          append_next[i] = to_append(decisions[p]);
    end
  end

  always_ff @(posedge clk) begin
    append_queue <= append_next;
    if (clear)
      append_count <= '0;
    else
      append_count <= append_stay - 4'(append_go);
  end

  // ---------------------------------------------------------------------------------------------
  // CHANNEL AND WAIT-QUEUE REGISTERS
  // ---------------------------------------------------------------------------------------------
  // A fetched successor is written to its channel's head registers whenever it arrives, and kept
  // valid when the walk does not take it. While a successor is in flight the head is not valid,
  // so a taken word leaves nothing behind. An update to the channel in service while the walk
  // takes its tail comes back next cycle as the fetched successor (beside_word), so that no head
  // register waits for the walk's take.
  logic [15:0] fetch_onehot;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      fetch_onehot[c] = walk_fetch && walk_fetch_chan == 4'(c);
      upd_load[c]     = upd_chan_go && upd_onehot[c] && !chan_busy[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (upd_load[c]) begin
        chan_head[c]      <= upd_cell;
        chan_head_desc[c] <= upd_desc;
        chan_head_held[c] <= upd_held;
      end else if (fetch_onehot[c]) begin
        chan_head[c]      <= fetched.next;
        chan_head_desc[c] <= fetched.desc;
        chan_head_held[c] <= fetched.held;
      end
    end
  end

  // The busy bits' next value is formed for both outcomes of the walk's dry, which comes last.
  logic [1:0][15:0] busy_after;    // by dry
  logic [15:0]      busy_next;

  // The free-channel registers leave the clear out. After a clear cycle no update can go, so their
  // next value is not used, and they are exact again one cycle later.
  for (genvar d = 0; d < 2; d++) begin : g_busy
    always_comb begin
      for (int c = 0; c < 16; c++) begin
        busy_after[d][c] = chan_busy[c];
        if (upd_chan_go && upd_onehot[c])
          busy_after[d][c] = 1'b1;
        else if (d == 1 && eff_onehot[c])
          busy_after[d][c] = 1'b0;
      end
    end
  end

  assign busy_next = clear ? 16'd0 : busy_after[dry];

  always_ff @(posedge clk) begin
    any_free    <= dry ? !(&busy_after[1]) : !(&busy_after[0]);
    free_onehot <= dry ? lowest_one(~busy_after[1]) : lowest_one(~busy_after[0]);
  end

  always_ff @(posedge clk) begin
    chan_busy <= busy_next;
    if (clear) begin
      chan_head_valid <= '0;
      chan_waited     <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (upd_load[c])
          chan_head_valid[c] <= 1'b1;
        else if (fetch_onehot[c])
          chan_head_valid[c] <= !(take && from_fetch);
        else if (head_take && eff_onehot[c])
          chan_head_valid[c] <= 1'b0;

        if (upd_chan_go && upd_onehot[c]) begin
          chan_slot[c] <= upd_slot;
          chan_tail[c] <= upd_end;
          if (move_go)
            chan_waited[c] <= 1'b1;
          else if (!chan_busy[c])
            chan_waited[c] <= 1'b0;
        end
      end

      if (!wait_busy)
        chan_waited <= '0;
    end
  end

  // OPEN EVENTS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      open_pending <= '0;
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (open_valid && open_slot == 8'(s))
          open_pending[s] <= 1'b1;
        else if (open_sent && open_sent_slot == 8'(s))
          open_pending[s] <= 1'b0;
      end
    end
  end

  // SLOT MATCH REGISTERS
  // The match registers are formed again in every cycle and are read only beside busy channels,
  // so they take no clear: a value formed in a clear cycle meets no busy channel in the next cycle.
  // This keeps core_rst off the compares.
  always_comb begin
    wait_slot_next = wait_head_slot;
    if (upd_wait_go)
      wait_slot_next = upd_slot;
    else if (wait_fetch)
      wait_slot_next = link_out[wait_fetch_bank].stream;
  end

  // The append queue's next first slot is compared for both outcomes of this cycle's append, which
  // selects last. A move never appends, and an update that appends always pops the queue.
  logic [7:0]  first_slot_go;       // append_next[0].slot when the queue pops
  logic [7:0]  first_slot_stay;
  logic [15:0] chan_match_go;
  logic [15:0] chan_match_stay;
  logic        upd_match;

  always_comb begin
    first_slot_go   = append_queue[1].slot;
    first_slot_stay = append_queue[0].slot;
    for (int p = 0; p < PARTS; p++) begin
      if (append_in[p] && append_position[p] == 4'd1)
        first_slot_go = decisions[p].slot;
      if (append_in[p] && append_position[p] == 4'd0)
        first_slot_stay = decisions[p].slot;
    end
    for (int c = 0; c < 16; c++) begin
      chan_match_go[c]   = chan_slot[c] == first_slot_go;
      chan_match_stay[c] = chan_slot[c] == first_slot_stay;
    end
    upd_match = move_go ? (wait_head_slot == first_slot_stay) : (append_queue[0].slot == first_slot_go);
  end

  // A channel that the update writes is compared through upd_slot, so its select comes last.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (upd_chan_go && upd_onehot[c]) begin
        wait_slot_match[c]  <= upd_slot == wait_slot_next;
        entry_slot_match[c] <= upd_match;
      end else begin
        wait_slot_match[c]  <= chan_slot[c] == wait_slot_next;
        entry_slot_match[c] <= append_go ? chan_match_go[c] : chan_match_stay[c];
      end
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
        wait_ask   <= 1'b0;
        wait_fetch <= 1'b1;
      end else if (wait_read) begin
        wait_ask <= 1'b1;
      end
      if (wait_fetch) begin
        wait_fetch      <= 1'b0;
        wait_head_valid <= 1'b1;
      end
      if (move_go)
        wait_head_valid <= 1'b0;
      if (upd_wait_go)
        wait_head_valid <= 1'b1;
    end
  end

  // The wait queue's data registers load without the clear, since they are read only while
  // wait_busy is set, and the clear leaves it low.
  always_ff @(posedge clk) begin
    if (wait_read && wait_granted)
      wait_fetch_bank <= wait_read_cell[8];
    else if (wait_read)
      wait_ask_cell <= wait_read_cell;
    if (wait_fetch) begin
      wait_head      <= link_out[wait_fetch_bank].next;
      wait_head_desc <= link_out[wait_fetch_bank].desc;
      wait_head_slot <= link_out[wait_fetch_bank].stream;
      wait_head_held <= link_out[wait_fetch_bank].held;
    end
    if (upd_wait_go) begin
      wait_tail      <= upd_end;
      wait_head      <= upd_cell;
      wait_head_desc <= upd_desc;
      wait_head_slot <= upd_slot;
      wait_head_held <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // TOKENS AND PAYLOAD READ
  // ---------------------------------------------------------------------------------------------
  // A read is chosen one cycle ahead of its macro access and waits in the request registers, one
  // copy beside each macro. Its data arrives two cycles after the choice and is captured when its
  // token is the oldest, the output register or its skid entry has room, and the slot's open event
  // has left the event port. Data that is not captured makes the next choice start again from the
  // oldest token, one cycle later so that ra_ready never reaches the request registers, and the
  // reads still in flight behind it are dropped by their token index. A request that loses its
  // macro to a write stays in the request registers and is repeated in the next cycle.
  // A cell taken from the head registers is chosen in the cycle of its take when no older token
  // waits and the turn keeps 64 bytes of room. A cell that leaves less is chosen a cycle later, so
  // its token is still held when a head that does not fit ends the turn and marks it last.
  token_t             new_token;
  token_t             done_token;
  logic               done_blocked;  // open event of the slot still waits at the event port
  logic               done_arrived;  // data of the oldest token arrives
  logic               out_free;
  logic               retry;
  logic [TOKEN_BITS:0] issue_index;
  logic               issue_from_queue;
  logic               issue_direct;
  token_t             queue_token;
  logic [8:0]         issue_cell;
  logic               need_low;
  logic               need_high;
  logic               issue;
  logic               head_open;     // turn keeps 64 bytes after the head
  logic [3:0]         issue_half;    // macros that the chosen cell needs
  logic [3:0]         issue_macro;
  logic               lost;          // request lost a macro to a write
  logic               hold;
  logic               request_early; // the request is a read ahead of a hand-off decision
  logic               early_issue;
  logic               early_drop;    // its decision was no
  logic               adopt;         // the handed cell's token takes over the read
  logic [3:0]         early_macro;
  token_t             hand_token;

  always_comb begin
    new_token.cell_id = cand_cell;
    new_token.desc    = cand_desc;
    new_token.slot    = head_slot;
    new_token.held    = cand_held;
    new_token.last    = cand_last;
    new_token.low     = from_fetch ? fetch_low : head_low;
    new_token.high    = from_fetch ? fetch_high : head_high;
    new_token.blocked = open_pending[head_slot] && !(open_sent && open_sent_slot == head_slot);
  end

  assign done_arrived     = read_flight && read_index == token_done;
  assign capture          = done_arrived && (out_free || !skid_valid) && !done_blocked;
  assign retry            = done_arrived && !capture;
  assign issue_index      = rewind ? token_done : token_read;
  assign issue_from_queue = issue_index != token_write;
  assign issue_direct     = !issue_from_queue && head_open && !from_fetch && eff_active && head_valid && !pause &&
                            token_room;
  assign queue_token      = tokens[issue_index[TOKEN_BITS-1:0]];
  assign issue_cell       = issue_from_queue ? queue_token.cell_id : head_cell;
  assign need_low         = issue_from_queue ? queue_token.low : head_low;
  assign need_high        = issue_from_queue ? queue_token.high : head_high;
  assign issue            = issue_from_queue || issue_direct;
  assign lost             = |(pay_rd_en & pay_wr_en);
  assign early_drop       = request_early && !hand_valid;
  assign adopt            = request_early && hand_valid;
  assign hold             = lost && !rewind && !early_drop;

  // EARLY READ
  // The stream engine asks for a cell's read one cycle before it decides the hand-off, and only
  // while this engine is idle, so the read finds the request registers free. The decision comes
  // in the cycle of the macro access: a yes makes the cell's token, which takes over the read, and
  // a no drops the read. The handed cell is a chain of one cell, so its turn ends with it.
  assign early_issue = early_valid && !issue && !hold && !rewind;

  always_comb begin
    for (int m = 0; m < 4; m++)
      early_macro[m] = (early_cell[8] == m[1]) && (m[0] ? early_high : early_low);
  end

  always_comb begin
    hand_token.cell_id = hand_cell;
    hand_token.desc    = hand_desc;
    hand_token.slot    = hand_slot;
    hand_token.held    = 1'b0;
    hand_token.last    = 1'b1;
    hand_token.low     = (hand_desc.last >= hand_desc.first) && !hand_desc.first[5];
    hand_token.high    = (hand_desc.last >= hand_desc.first) && hand_desc.last[5];
    hand_token.blocked = open_pending[hand_slot] && !(open_sent && open_sent_slot == hand_slot);
  end

  // A cell of 64 bytes or less leaves 64 when the room is 128 or more, and then it also fits, so
  // the direct read needs neither the byte count nor the fit.
  assign head_open = eff_room[10:7] != 4'd0;

  // Open-event checks for every token, so the output enables select a finished bit
  logic [TOKEN_DEPTH-1:0] token_sent;
  logic [TOKEN_DEPTH-1:0] token_waits;

  always_comb begin
    for (int t = 0; t < TOKEN_DEPTH; t++) begin
      token_sent[t]  = open_sent && open_sent_slot == tokens[t].slot;
      token_waits[t] = tokens[t].blocked && !token_sent[t];
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      issue_half[m]  = (issue_cell[8] == m[1]) && (m[0] ? need_high : need_low);
      issue_macro[m] = issue && issue_half[m];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      token_write   <= '0;
      token_read    <= '0;
      token_done    <= '0;
      request_valid <= 1'b0;
      request_early <= 1'b0;
      read_flight   <= 1'b0;
      rewind        <= 1'b0;
    end else begin
      if (take || hand_valid)
        token_write <= token_write + 1'b1;
      if (!hold) begin
        token_read    <= issue ? issue_index + 1'b1 : issue_index;
        request_valid <= issue || early_issue;
        request_early <= early_issue;
      end else if (adopt) begin
        request_early <= 1'b0;
      end
      if (adopt)
        token_read <= token_write + 1'b1;
      if (capture)
        token_done <= token_done + 1'b1;
      read_flight <= request_valid && !lost && !early_drop;
      rewind      <= retry;
    end
    if (!hold) begin
      request_index <= early_issue ? token_write : issue_index;
      request_bank  <= early_issue ? early_cell[8] : issue_cell[8];
    end
    read_index <= request_index;
    // The entry past the last token is written whenever it is free; only the pointer waits for the
    // take.
    for (int t = 0; t < TOKEN_DEPTH; t++) begin
      token_t token;
      token = tokens[t];
      if (token_room && token_write[TOKEN_BITS-1:0] == TOKEN_BITS'(t))
        token = hand_valid ? hand_token : new_token;
      else if (token_sent[t])
        token.blocked = 1'b0;
      if (trim && token_write[TOKEN_BITS-1:0] == TOKEN_BITS'(t + 1))
        token.last = 1'b1;
      tokens[t] <= token;
    end
  end

  // REQUEST REGISTERS
  // Each macro's address loads only when the chosen cell needs that macro, whether or not it is
  // read, so the four copies stay apart and each can be placed beside its macro. They need no reset, since no read is chosen from the second cycle
  // of a reset on and no write is held, so the enables fall a cycle later.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!hold)
        pay_rd_en[m] <= issue_macro[m] || (early_issue && early_macro[m]);
      if (!hold && early_issue && early_macro[m])
        pay_rd_addr[m] <= early_cell[7:0];
      else if (!hold && issue_half[m])
        pay_rd_addr[m] <= issue_cell[7:0];
    end
  end

  // OUTPUT REGISTER AND CELL RETURN
  // Data that meets a stalled output register waits in the skid entry, so a one-cycle stall of
  // ra_ready costs no read. Only data that finds both entries full is read again.
  // The wide registers load whenever they are free, even with nothing to hold, so each 64-bit slice
  // has its enable from two flops of its own (a copy of !out_valid and the realigner's registered
  // copy of ra_ready) and its selects from flops of its own.
  localparam int SLICES = 8;

  token_t            captured;
  logic              to_skid;
  logic              out_valid_next;
  logic              skid_valid_next;
  logic [SLICES-1:0] out_open;      // copies of !out_valid
  logic [SLICES-1:0] skid_open;     // copies of !skid_valid
  logic [SLICES-1:0] bank_pick;     // bank of the read data, by slice
  logic [SLICES-1:0] out_clk;
  logic [SLICES-1:0] skid_clk;

  assign done_token   = tokens[token_done[TOKEN_BITS-1:0]];
  assign done_blocked = token_waits[token_done[TOKEN_BITS-1:0]];
  assign out_free     = !out_valid || ra_ready;
  assign to_skid      = capture && (skid_valid || !out_free);

  always_comb begin
    captured      = done_token;
    captured.last = done_token.last || (trim && (token_done == token_write - 1'b1));
  end

  // Valids and their copies
  always_comb begin
    out_valid_next  = out_valid;
    skid_valid_next = skid_valid;
    if (out_free) begin
      out_valid_next  = skid_valid || capture;
      skid_valid_next = 1'b0;
    end
    if (to_skid)
      skid_valid_next = 1'b1;
    if (clear) begin
      out_valid_next  = 1'b0;
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    out_valid  <= out_valid_next;
    skid_valid <= skid_valid_next;
    out_open   <= {SLICES{!out_valid_next}};
    skid_open  <= {SLICES{!skid_valid_next}};
    bank_pick  <= {SLICES{request_bank}};
  end

  // Wide registers by slice
  // The skid entry is never full while the output register is empty, so it may load whenever
  // ra_ready is high: the output register then takes the skid entry's word.
  for (genvar k = 0; k < SLICES; k++) begin : g_out
    logic [63:0] read_slice;
    logic        out_load;
    logic        skid_load;

    assign read_slice = bank_pick[k] ? pay_rd_data[2 + k / 4][64 * (k % 4) +: 64] : pay_rd_data[k / 4][64 * (k % 4) +: 64];
    assign out_load   = out_open[k] || ra_ready_copy[k];
    assign skid_load  = skid_open[k] || ra_ready_copy[k];

    pfdm_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk[k])
    );

    pfdm_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[k])
    );

    always_ff @(posedge out_clk[k]) begin
      out_data[64 * k +: 64] <= skid_open[k] ? read_slice : skid_data[64 * k +: 64];
    end

    always_ff @(posedge skid_clk[k]) begin
      skid_data[64 * k +: 64] <= read_slice;
    end
  end

  // The tokens share slice 0's gates.
  always_ff @(posedge out_clk[0]) begin
    out_token <= skid_open[0] ? captured : skid_token;
  end

  always_ff @(posedge skid_clk[0]) begin
    skid_token <= captured;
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
