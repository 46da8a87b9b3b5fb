// Shared sizes, record formats and unit-to-unit types of Potoo-FDM.
package pfdm_pkg;

  // SIZES
  localparam int LANES      = 64;   // bytes per beat
  localparam int CONNS      = 64;
  localparam int SLOTS      = 256;  // stream slots, four per connection
  localparam int CELLS      = 512;  // 64-byte payload cells, 256 per bank
  localparam int CHANNELS   = 16;   // release channels
  localparam int EV_PORTS_W = 3;    // event ports of the frame walker (fixed, walker uses up to HEADERS_PER_BEAT + 1)
  localparam int EV_FIFO    = 32;   // event FIFO depth
  localparam int TURN_BYTES = 1024; // longest release turn

  // EVENT CODES
  localparam logic [3:0] EV_WINDOW_UPDATE = 4'h1;
  localparam logic [3:0] EV_STREAM_OPEN   = 4'h2;
  localparam logic [3:0] EV_STREAM_OPEN_HI = 4'h3;
  localparam logic [3:0] EV_STREAM_OVERRUN = 4'h4;
  localparam logic [3:0] EV_CONN_OVERRUN  = 4'h5;
  localparam logic [3:0] EV_NO_SLOT       = 4'h6;
  localparam logic [3:0] EV_DROPPED       = 4'h7;
  localparam logic [3:0] EV_OUT_OF_SYNC   = 4'h8;
  localparam logic [3:0] EV_FRAME_SKIPPED = 4'h9;
  localparam logic [3:0] EV_QUIC_OTHER    = 4'hA;
  localparam logic [3:0] EV_SLOT_FREE     = 4'hB;
  localparam logic [3:0] EV_PROTOCOL      = 4'hC;

  // EVENT
  typedef struct packed {
    logic [3:0]  code;
    logic [5:0]  conn;
    logic [7:0]  stream;
    logic [31:0] value;
  } event_t;

  // PAYLOAD PART
  // One frame's data bytes within one beat. Parts of one beat are in lane order.
  typedef struct packed {
    logic        valid;
    logic [5:0]  first;     // first data lane
    logic [5:0]  last;      // last data lane; last < first means no data bytes
    logic        start;     // first part of its frame
    logic        fend;      // holds the frame's last data byte (or ends an empty frame)
    logic        fin;       // END_STREAM or FIN, with fend
    logic [61:0] sid;       // stream ID (HTTP/2 uses 30:0)
    logic [31:0] offset;    // QUIC: stream offset of the part's first data byte
    logic [23:0] flen;      // with start: HTTP/2 frame length, QUIC data length when LEN is set
    logic        nolen;     // QUIC frame without LEN: runs to the packet end
    logic [8:0]  refund;    // with start: HTTP/2 pad length + 1 for a PADDED frame
    logic [8:0]  cell_id;   // payload cell, set by the payload writer
  } part_t;

  // CELL DESCRIPTOR
  typedef struct packed {
    logic [5:0] first;
    logic [5:0] last;       // last < first: an empty cell that only carries its flags
    logic       fend;
    logic       send;       // stream end
  } desc_t;

  // LINK WORD (34 bits)
  // A cell's word describes its successor, so an append is one write with no read.
  typedef struct packed {
    logic [1:0] spare;
    logic       held;       // successor came from a held chain
    logic [7:0] stream;     // successor's stream slot
    desc_t      desc;       // successor's byte range and flags
    logic [8:0] next;       // successor cell
  } link_t;

  // STREAM RECORD (128 bits, two 64-bit halves)
  typedef struct packed {
    logic        open;
    logic        ended;     // stream end seen in order
    logic        dropping;  // HTTP/2 frame in progress is being dropped
    logic [4:0]  spare;
    logic [31:0] expected;  // next in-order offset
    logic [23:0] window;    // credit limit minus expected
    logic [15:0] held_start;// held range start, from expected
    logic [15:0] held_len;  // 0: nothing held
    logic [8:0]  held_head;
    logic [8:0]  held_tail;
    desc_t       held_desc; // descriptor of held_head
  } stream_rec_t;

  // CONNECTION RECORD, STREAM-ENGINE HALF (64 bits)
  typedef struct packed {
    logic [3:0]  open;      // slot open bits
    logic [3:0]  finished;  // free slot whose stream ended, its ID still in the slot table
    logic [23:0] spare;
    logic [31:0] credit;    // connection credit left
  } conn_se_t;

  // STREAM-ENGINE DECISION, one per part
  typedef struct packed {
    logic       valid;
    logic       append;     // in-order cell to the release engine
    logic       drop;       // unused: the stream engine frees dropped cells itself
    logic [7:0] slot;
    logic [8:0] cell_id;
    desc_t      desc;       // trimmed range and flags
    logic       splice;     // after the append, the held chain follows
    logic [8:0] splice_head;
    desc_t      splice_desc;
    logic [8:0] splice_tail;
  } decision_t;

  // LINK WRITE
  typedef struct packed {
    logic       valid;
    logic [8:0] cell_id;       // word address: bank cell[8], row cell[7:0]
    link_t      word;
  } link_write_t;

  // HELD CHAIN DISCARD (stream close with cells held)
  typedef struct packed {
    logic       valid;
    logic [7:0] slot;
    logic [8:0] head;
    desc_t      head_desc;
    logic [8:0] tail;
  } discard_t;

  // A part takes a cell when it has data bytes, or when it ends a stream with none.
  function automatic logic part_has_cell(input part_t part);
    part_has_cell = part.valid && ((part.last >= part.first) || (part.fin && part.fend));
  endfunction

  // PART NEEDS OF THE PAYLOAD WRITER
  typedef struct packed {
    logic       valid;
    logic [2:0] state;      // one-hot: data bytes, an empty cell that ends its stream, no cell
    logic       low;        // data bytes in lanes 0 to 31
    logic       high;       // data bytes in lanes 32 to 63
  } part_need_t;

  // The lane compare comes in apart, so that a producer can form it before its last selects.
  function automatic part_need_t part_need_of(input part_t part, input logic bytes);
    part_need_of.valid    = part.valid;
    part_need_of.state[2] = part.valid && bytes;
    part_need_of.state[1] = part.valid && !bytes && part.fin && part.fend;
    part_need_of.state[0] = !part.valid || (!bytes && !(part.fin && part.fend));
    part_need_of.low      = part.valid && bytes && !part.first[5];
    part_need_of.high     = part.valid && bytes && part.last[5];
  endfunction

  function automatic part_need_t part_need(input part_t part);
    part_need = part_need_of(part, part.last >= part.first);
  endfunction

endpackage
