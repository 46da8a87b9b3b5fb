-- Reassembly protocol of one connection: peer, payload writer, stream engine, release engine, host.
-- One unit stands for one 64-byte cell of data, and a unit's stream offset stands for its bytes.
-- The connection is HTTP/2 or QUIC, chosen at the start. A slot's next stream is sent only once the
-- slot has been freed or closed, because before that the design would give it another slot.

const
  SLOTS: 2;
  CELLS: 3;
  LEN: 3;                  -- stream length in units, FIN on the last
  STREAMS: 2;              -- streams of a slot, one after another
  NEXT_LEN: 1;             -- length of a slot's later streams
  REOPENS: 1;              -- next streams in one run, over all slots
  INIT_W: 3;               -- INIT_STREAM_CREDIT in units
  INIT_C: 3;               -- INIT_CONN_CREDIT in units
  QUOTA: 1;                -- HELD_QUOTA in cells
  CHANNELS: 1;
  TURN_MAX: 2;             -- longest release turn in units
  ING_DEPTH: 1;            -- ingress frames not yet given a cell
  PIPE_DEPTH: 1;           -- written parts waiting for the stream engine
  LQ_DEPTH: 2;             -- link write queue
  EQ_DEPTH: 1;             -- egress beats not yet taken by the host
  RESENDS: 0;              -- resends per slot beyond the one at the receiver's next offset

  -- rule variants, true is the specified design
  DRY_ENDS_TURN: true;     -- a channel that runs dry ends its turn and is freed
  QUEUE_FIRST: true;       -- an append passes a busy wait queue only to a channel that took none of it
  QUOTA_ON_EXTEND: true;   -- extending a held range also needs the quota
  REMEMBER_ENDED: true;    -- a freed slot remembers its stream and discards its late frames
  OPEN_AFTER_DRAIN: true;  -- after CLOSE the slot's next open waits for empty release and egress
  REFUND_HELD: true;       -- CLOSE also refunds the held range with its gap
  H2_WINDOW_AT_START: true; -- HTTP/2 lowers the window for a whole frame at its start

type
  slot_t: scalarset(SLOTS);
  cell_t: scalarset(CELLS);
  gen_t: 0..STREAMS-1;
  chan_t: 0..CHANNELS-1;
  off_t: 0..LEN-1;
  pos_t: 0..LEN;
  cnt_t: 0..CELLS;
  window_t: 0..INIT_W + LEN;
  credit_t: 0..INIT_C + SLOTS * STREAMS * LEN;

  desc_t: record
    slot: slot_t;
    gen: gen_t;
    off: off_t;
    fend: boolean;
    send: boolean;
    held: boolean;         -- came from a held chain, counts against the quota
  end;

  part_t: record
    slot: slot_t;
    gen: gen_t;
    off: off_t;
    start: boolean;
    fend: boolean;
    fin: boolean;
  end;

  written_t: record
    part: part_t;
    cell: cell_t;
  end;

  decision_t: record
    cell: cell_t;
    desc: desc_t;
    splice: boolean;
    splice_head: cell_t;
    splice_desc: desc_t;
    splice_tail: cell_t;
    splice_len: cnt_t;
  end;

  word_t: record
    next: cell_t;
    desc: desc_t;          -- the successor's descriptor
  end;

  link_write_t: record
    cell: cell_t;
    word: word_t;
  end;

  chain_t: record
    count: cnt_t;
    slot: slot_t;
    head: cell_t;
    head_desc: desc_t;
    tail: cell_t;
  end;

  stream_t: record
    open: boolean;
    gen: gen_t;
    ended: boolean;        -- FIN accepted, in order or at the end of the held range
    expected: pos_t;
    window: window_t;
    held_start: pos_t;     -- from expected
    held_len: pos_t;
    held_head: cell_t;
    held_tail: cell_t;
    held_desc: desc_t;
  end;

  egress_t: record
    slot: slot_t;
    gen: gen_t;
    off: off_t;
    fend: boolean;
    send: boolean;
    last: boolean;
  end;

  return_t: record
    slot: slot_t;
    gen: gen_t;
  end;

  owner_t: enum { POOL, INGRESS, DECISION, HELD, CHANNEL, WAITING, DISCARDING };

var
  http2: boolean;

  -- peer
  peer_gen: array [slot_t] of gen_t;
  peer_limit: array [slot_t] of window_t;     -- stream limit learnt from window updates
  peer_high: array [slot_t] of pos_t;         -- highest offset sent
  peer_conn: credit_t;                        -- connection credit left, as the peer knows it
  reopens_left: 0..REOPENS;
  peer_next: array [slot_t] of pos_t;         -- second unit of a two-unit frame, still to send
  peer_next_valid: array [slot_t] of boolean;
  peer_stopped: array [slot_t] of boolean;    -- stream reset by CLOSE
  peer_spare: array [slot_t] of 0..RESENDS;   -- resends left

  ingress: array [0..ING_DEPTH-1] of part_t;
  ingress_count: 0..ING_DEPTH;
  pipe: array [0..PIPE_DEPTH-1] of written_t;
  pipe_count: 0..PIPE_DEPTH;

  -- stream engine
  record_of: array [slot_t] of stream_t;
  conn_credit: credit_t;
  held_count: cnt_t;
  decisions: array [0..0] of decision_t;
  decision_count: 0..1;
  remembered: array [slot_t] of boolean;      -- free slot that remembers its ended stream
  remembered_gen: array [slot_t] of gen_t;
  closing: array [slot_t] of boolean;         -- open waits for empty release and egress

  -- cell pool and link memory
  pool: array [cell_t] of boolean;
  link: array [cell_t] of word_t;
  link_queue: array [0..LQ_DEPTH-1] of link_write_t;
  link_count: 0..LQ_DEPTH;

  -- release engine
  channel: array [chan_t] of chain_t;
  channel_busy: array [chan_t] of boolean;
  channel_waited: array [chan_t] of boolean;  -- took cells from the wait queue while it is busy
  waiting: chain_t;
  turn_open: boolean;
  turn_channel: chan_t;
  turn_units: 0..TURN_MAX;
  discard: chain_t;
  discard_valid: boolean;

  -- host
  egress: array [0..EQ_DEPTH-1] of egress_t;
  egress_count: 0..EQ_DEPTH;
  host_gen: array [slot_t] of gen_t;          -- stream of the slot's last STREAM_OPEN
  host_next: array [slot_t] of pos_t;
  host_unreturned: array [slot_t] of pos_t;
  credit_queue: array [0..0] of return_t;
  credit_count: 0..1;

  -- ghost state for the checks
  owner: array [cell_t] of owner_t;
  owner_slot: array [cell_t] of slot_t;
  owner_channel: array [cell_t] of chan_t;
  counted: array [cell_t] of boolean;         -- held, and counted against the quota
  closed: array [slot_t] of boolean;
  gone: array [slot_t] of array [gen_t] of boolean;  -- stream freed or closed

function stream_len(g: gen_t): pos_t;
begin
  return (g = 0 ? LEN : NEXT_LEN);
end;

-- LINK WORD LOOKUP
-- A read takes the newest queued write of the cell before the memory word.
function newest_word(c: cell_t): word_t;
begin
  for i := LQ_DEPTH - 1 to 0 by -1 do
    if i < link_count & link_queue[i].cell = c then
      return link_queue[i].word;
    end;
  end;
  return link[c];
end;

function link_queued(c: cell_t): boolean;
begin
  for i := 0 to LQ_DEPTH - 1 do
    if i < link_count & link_queue[i].cell = c then
      return true;
    end;
  end;
  return false;
end;

procedure push_link(c: cell_t; w: word_t);
begin
  assert link_count < LQ_DEPTH "link queue overflow";
  link_queue[link_count].cell := c;
  link_queue[link_count].word := w;
  link_count := link_count + 1;
end;

procedure set_owner(c: cell_t; o: owner_t; s: slot_t);
begin
  owner[c] := o;
  owner_slot[c] := s;
  undefine owner_channel[c];
end;

-- CELL RETURN
procedure free_cell(c: cell_t);
begin
  assert !pool[c] "cell returned twice";
  pool[c] := true;
  owner[c] := POOL;
  counted[c] := false;
  undefine owner_slot[c];
  undefine owner_channel[c];
  if !link_queued(c) then
    undefine link[c];
  end;
end;

-- CHAIN WALK
-- Follows the newest words from head for count cells, checks each cell's owner and that the
-- offsets of one slot follow each other, and returns the number of cells walked.
function walk(head: cell_t; head_desc: desc_t; tail: cell_t; count: cnt_t;
              o: owner_t; k: chan_t; per_slot: boolean): cnt_t;
var c: cell_t; d: desc_t; w: word_t; n: cnt_t; last_off: array [slot_t] of pos_t;
    last_gen: array [slot_t] of gen_t;
begin
  for s: slot_t do
    last_off[s] := 0;
    last_gen[s] := 0;
  end;
  c := head;
  d := head_desc;
  n := 0;
  while n < count do
    assert owner[c] = o "cell in a chain it does not belong to";
    if o = CHANNEL then
      assert owner_channel[c] = k "cell in another channel's chain";
    end;
    if per_slot then
      if last_off[d.slot] > 0 & last_gen[d.slot] = d.gen then
        assert d.off = last_off[d.slot] "chain out of stream order";
      end;
      last_off[d.slot] := d.off + 1;
      last_gen[d.slot] := d.gen;
    end;
    n := n + 1;
    if n < count then
      w := newest_word(c);
      assert !isundefined(w.next) "chain broken";
      c := w.next;
      d := w.desc;
    end;
  end;
  assert c = tail "chain does not end at its tail";
  return n;
end;

-- One pass over the cells: the pool flag, and the cells of each owner against that owner's count.
function ownership_agrees(): boolean;
var n: array [owner_t] of cnt_t; held: cnt_t; in_channel: array [chan_t] of cnt_t;
begin
  for o: owner_t do
    n[o] := 0;
  end;
  for k: chan_t do
    in_channel[k] := 0;
  end;
  held := 0;
  for c: cell_t do
    if pool[c] != (owner[c] = POOL) then
      return false;
    end;
    n[owner[c]] := n[owner[c]] + 1;
    if counted[c] then
      held := held + 1;
    end;
    if owner[c] = CHANNEL then
      in_channel[owner_channel[c]] := in_channel[owner_channel[c]] + 1;
    end;
  end;
  return n[INGRESS] = pipe_count
       & n[DECISION] = decision_count
       & n[WAITING] = waiting.count
       & n[DISCARDING] = (discard_valid ? discard.count : 0)
       & held_count = held
       & (forall k: chan_t do in_channel[k] = channel[k].count end);
end;

-- Parts still ahead of the stream engine are left out: they are late resends. So are discarded
-- cells, which may belong to the slot's closed stream.
function slot_has_cells(s: slot_t): boolean;
begin
  for c: cell_t do
    if owner[c] != POOL & owner[c] != INGRESS & owner[c] != DISCARDING & owner_slot[c] = s then
      return true;
    end;
  end;
  return false;
end;

function slot_in_flight(s: slot_t): boolean;
begin
  for i := 0 to ING_DEPTH - 1 do
    if i < ingress_count & ingress[i].slot = s then return true; end;
  end;
  for i := 0 to PIPE_DEPTH - 1 do
    if i < pipe_count & pipe[i].part.slot = s then return true; end;
  end;
  -- the rest of an HTTP/2 frame may come in a later packet, a QUIC frame's rest is in this one
  return peer_next_valid[s] & !http2;
end;

function slot_egress(s: slot_t): boolean;
begin
  for i := 0 to EQ_DEPTH - 1 do
    if i < egress_count & egress[i].slot = s then return true; end;
  end;
  return false;
end;

function conn_charged(): credit_t;
var n: credit_t; r: stream_t;
begin
  n := 0;
  for s: slot_t do
    r := record_of[s];
    if r.open then
      -- charged to the highest accepted offset, less what the host returned
      n := n + INIT_W - r.window;
      if r.held_len > 0 then
        n := n + r.held_start + r.held_len;
      end;
    end;
  end;
  return n;
end;

function release_empty(): boolean;
begin
  return waiting.count = 0 & !turn_open & egress_count = 0
       & (forall k: chan_t do !channel_busy[k] end);
end;

function drained(): boolean;
begin
  return ingress_count = 0 & pipe_count = 0 & decision_count = 0 & release_empty()
       & credit_count = 0 & !discard_valid
       & (forall s: slot_t do !record_of[s].open & !peer_next_valid[s] end)
       & (forall c: cell_t do pool[c] end);
end;

-- Connection credit that a send up to offset top on slot s uses.
function peer_charge(s: slot_t; top: pos_t): credit_t;
begin
  return (top > peer_high[s] ? top - peer_high[s] : 0);
end;

function resend_at_expected(s: slot_t; o: off_t): boolean;
begin
  return record_of[s].open & record_of[s].gen = peer_gen[s] & o = record_of[s].expected;
end;

-- A part that finds its slot free takes it, unless the slot remembers the part's stream as ended
-- or the part does not start a frame.
function remembers(p: part_t): boolean;
begin
  return REMEMBER_ENDED & !record_of[p.slot].open & remembered[p.slot]
       & remembered_gen[p.slot] = p.gen;
end;

function opens_slot(p: part_t): boolean;
begin
  return !record_of[p.slot].open & p.start & !remembers(p);
end;

-- SLOT FREE
procedure try_free(s: slot_t);
var r: stream_t;
begin
  r := record_of[s];
  if r.open & r.ended & r.held_len = 0 & r.window = INIT_W then
    assert r.expected = stream_len(r.gen) "slot freed before its last unit";
    assert !slot_has_cells(s) "freed slot still owns cells";
    assert host_next[s] = stream_len(r.gen) & host_unreturned[s] = 0 "freed slot has bytes the host has not returned";
    assert !slot_egress(s) "freed slot has egress in flight";
    undefine record_of[s];
    record_of[s].open := false;
    gone[s][r.gen] := true;
    remembered[s] := true;
    remembered_gen[s] := r.gen;
  end;
end;

ruleset h2: boolean do
startstate
begin
  http2 := h2;
  for s: slot_t do
    peer_gen[s] := 0;
    peer_limit[s] := INIT_W;
    peer_high[s] := 0;
    undefine peer_next[s];
    peer_next_valid[s] := false;
    peer_stopped[s] := false;
    peer_spare[s] := RESENDS;
    undefine record_of[s];
    record_of[s].open := true;
    record_of[s].gen := 0;
    record_of[s].ended := false;
    record_of[s].expected := 0;
    record_of[s].window := INIT_W;
    record_of[s].held_start := 0;
    record_of[s].held_len := 0;
    remembered[s] := false;
    undefine remembered_gen[s];
    closing[s] := false;
    host_gen[s] := 0;
    host_next[s] := 0;
    host_unreturned[s] := 0;
    closed[s] := false;
    for g: gen_t do
      gone[s][g] := false;
    end;
  end;
  peer_conn := INIT_C;
  reopens_left := REOPENS;
  conn_credit := INIT_C;
  held_count := 0;
  undefine ingress;
  ingress_count := 0;
  undefine pipe;
  pipe_count := 0;
  undefine decisions;
  decision_count := 0;
  for c: cell_t do
    pool[c] := true;
    owner[c] := POOL;
    undefine owner_slot[c];
    undefine owner_channel[c];
    counted[c] := false;
  end;
  undefine link;
  undefine link_queue;
  link_count := 0;
  undefine channel;
  for k: chan_t do
    channel_busy[k] := false;
    channel_waited[k] := false;
    channel[k].count := 0;
  end;
  undefine waiting;
  waiting.count := 0;
  turn_open := false;
  undefine turn_channel;
  undefine turn_units;
  undefine discard;
  discard_valid := false;
  undefine egress;
  egress_count := 0;
  undefine credit_queue;
  credit_count := 0;
end;
end;

-- PEER
-- The peer keeps within the stream and connection limits it has been told, and sends any
-- offset below them in any order. Loss recovery may always resend from the receiver's next
-- offset; any other resend or duplicate takes one of a few spare sends, which keeps the
-- state space finite in depth so that a stuck state is a deadlock. An HTTP/2 peer sends every
-- byte once and in order.
ruleset s: slot_t; o: off_t; n: 1..2 do
  rule "peer sends frame"
    !peer_stopped[s] & !peer_next_valid[s] & ingress_count < ING_DEPTH
    & peer_limit[s] < INIT_W + stream_len(peer_gen[s])
    & o + n <= stream_len(peer_gen[s]) & o + n <= peer_limit[s]
    & peer_charge(s, o + n) <= peer_conn
    & (http2 -> o = peer_high[s])
    & (o + n > peer_high[s] | peer_spare[s] > 0 | resend_at_expected(s, o))
  ==>
  begin
    if o + n > peer_high[s] then
      peer_conn := peer_conn - peer_charge(s, o + n);
      peer_high[s] := o + n;
    elsif !resend_at_expected(s, o) then
      peer_spare[s] := peer_spare[s] - 1;
    end;
    ingress[ingress_count].slot := s;
    ingress[ingress_count].gen := peer_gen[s];
    ingress[ingress_count].off := o;
    ingress[ingress_count].start := true;
    ingress[ingress_count].fend := (n = 1);
    ingress[ingress_count].fin := (n = 1 & o + 1 = stream_len(peer_gen[s]));
    ingress_count := ingress_count + 1;
    if n = 2 then
      peer_next[s] := o + 1;
      peer_next_valid[s] := true;
    end;
  end;
end;

ruleset s: slot_t do
  rule "peer sends second part"
    peer_next_valid[s] & ingress_count < ING_DEPTH
  ==>
  begin
    ingress[ingress_count].slot := s;
    ingress[ingress_count].gen := peer_gen[s];
    ingress[ingress_count].off := peer_next[s];
    ingress[ingress_count].start := false;
    ingress[ingress_count].fend := true;
    ingress[ingress_count].fin := (peer_next[s] + 1 = stream_len(peer_gen[s]));
    ingress_count := ingress_count + 1;
    undefine peer_next[s];
    peer_next_valid[s] := false;
  end;
end;

ruleset s: slot_t do
  rule "peer starts the slot's next stream"
    reopens_left > 0 & peer_gen[s] + 1 < STREAMS & host_gen[s] = peer_gen[s]
    & !record_of[s].open & !peer_next_valid[s]
  ==>
  begin
    reopens_left := reopens_left - 1;
    peer_gen[s] := peer_gen[s] + 1;
    peer_limit[s] := INIT_W;
    peer_high[s] := 0;
    peer_stopped[s] := false;
    peer_spare[s] := RESENDS;
  end;
end;

-- PAYLOAD WRITER
-- A part takes a cell before the stream engine decides; with the pool empty, ingress stalls.
ruleset c: cell_t do
  rule "writer takes cell"
    ingress_count > 0 & pipe_count < PIPE_DEPTH & pool[c]
  ==>
  var i: 0..ING_DEPTH;
  begin
    pool[c] := false;
    set_owner(c, INGRESS, ingress[0].slot);
    pipe[pipe_count].part := ingress[0];
    pipe[pipe_count].cell := c;
    pipe_count := pipe_count + 1;
    i := 0;
    while i + 1 < ING_DEPTH do
      ingress[i] := ingress[i + 1];
      i := i + 1;
    end;
    undefine ingress[ING_DEPTH - 1];
    ingress_count := ingress_count - 1;
  end;
end;

-- STREAM ENGINE
rule "stream engine places part"
  pipe_count > 0 & decision_count = 0 & link_count < LQ_DEPTH
  & !(OPEN_AFTER_DRAIN & opens_slot(pipe[0].part) & closing[pipe[0].part.slot])
==>
var p: part_t; c: cell_t; s: slot_t; r: stream_t; rel: pos_t; d: desc_t; w: word_t;
    high: pos_t; charge: credit_t; held_end: pos_t; place: boolean; i: 0..PIPE_DEPTH;
    frame: 1..2;
begin
  p := pipe[0].part;
  c := pipe[0].cell;
  s := p.slot;
  i := 0;
  while i + 1 < PIPE_DEPTH do
    pipe[i] := pipe[i + 1];
    i := i + 1;
  end;
  undefine pipe[PIPE_DEPTH - 1];
  pipe_count := pipe_count - 1;

  -- STREAM_OPEN, which the host sees before any byte of the new stream
  if opens_slot(p) then
    undefine record_of[s];
    record_of[s].open := true;
    record_of[s].gen := p.gen;
    record_of[s].ended := false;
    record_of[s].expected := 0;
    record_of[s].window := INIT_W;
    record_of[s].held_start := 0;
    record_of[s].held_len := 0;
    remembered[s] := false;
    undefine remembered_gen[s];
    closed[s] := false;
    host_gen[s] := p.gen;
    host_next[s] := 0;
  end;

  r := record_of[s];
  if !r.open then
    -- a late frame of the ended stream, or the rest of a frame cut by CLOSE
    assert remembers(p) | !p.start "frame start dropped on a free slot";
    free_cell(c);
  else
    assert r.gen = p.gen "part of an older stream reached its slot's next stream";
    d.slot := s;
    d.gen := p.gen;
    d.off := p.off;
    d.fend := p.fend;
    d.send := p.fin;
    d.held := false;
  end;

  if r.open & http2 then
    -- HTTP/2: in order, a frame charged whole at its start
    assert p.off = r.expected & r.held_len = 0 "HTTP/2 part out of order";
    if p.start then
      frame := (p.fend ? 1 : 2);
      assert frame <= r.window "honest peer overran the stream window";
      assert frame <= conn_credit "honest peer overran the connection credit";
      conn_credit := conn_credit - frame;
      if H2_WINDOW_AT_START then
        r.window := r.window - frame;
      end;
    end;
    if !H2_WINDOW_AT_START then
      r.window := r.window - 1;
    end;
    decisions[0].cell := c;
    decisions[0].desc := d;
    decisions[0].splice := false;
    undefine decisions[0].splice_head;
    undefine decisions[0].splice_desc;
    undefine decisions[0].splice_tail;
    undefine decisions[0].splice_len;
    set_owner(c, DECISION, s);
    decision_count := 1;
    r.expected := r.expected + 1;
    if p.fin then
      r.ended := true;
    end;
    record_of[s] := r;
    try_free(s);
  elsif r.open then
    -- QUIC credit checks
    assert p.off < r.expected + r.window "honest peer overran the stream window";
    if r.held_len > 0 then
      held_end := r.expected + r.held_start + r.held_len;
    else
      held_end := r.expected;
    end;
    high := held_end;
    charge := (p.off + 1 > high ? p.off + 1 - high : 0);

    if p.off < r.expected then
      -- duplicate
      free_cell(c);
    elsif p.off = r.expected then
      -- in order, with the held range behind it when delivery reaches it
      assert charge <= conn_credit "honest peer overran the connection credit";
      conn_credit := conn_credit - charge;
      decisions[0].cell := c;
      decisions[0].desc := d;
      set_owner(c, DECISION, s);
      if r.held_len > 0 & r.held_start = 1 then
        decisions[0].splice := true;
        decisions[0].splice_head := r.held_head;
        decisions[0].splice_desc := r.held_desc;
        decisions[0].splice_tail := r.held_tail;
        decisions[0].splice_len := r.held_len;
        r.expected := r.expected + 1 + r.held_len;
        r.window := r.window - 1 - r.held_len;
        r.held_start := 0;
        r.held_len := 0;
        undefine r.held_head;
        undefine r.held_tail;
        undefine r.held_desc;
      else
        decisions[0].splice := false;
        undefine decisions[0].splice_head;
        undefine decisions[0].splice_desc;
        undefine decisions[0].splice_tail;
        undefine decisions[0].splice_len;
        r.expected := r.expected + 1;
        r.window := r.window - 1;
        if r.held_len > 0 then
          r.held_start := r.held_start - 1;
        end;
      end;
      if p.fin then
        r.ended := true;
      end;
      decision_count := 1;
    else
      -- beyond the gap
      rel := p.off - r.expected;
      place := false;
      d.held := true;
      if r.held_len = 0 then
        if held_count < QUOTA then
          r.held_start := rel;
          r.held_len := 1;
          r.held_head := c;
          r.held_tail := c;
          r.held_desc := d;
          place := true;
        end;
      elsif held_count < QUOTA | !QUOTA_ON_EXTEND then
        if rel + 1 = r.held_start then
          -- prepend: the new cell's word points at the old head
          w.next := r.held_head;
          w.desc := r.held_desc;
          push_link(c, w);
          r.held_head := c;
          r.held_desc := d;
          r.held_start := rel;
          r.held_len := r.held_len + 1;
          place := true;
        elsif rel = r.held_start + r.held_len then
          w.next := c;
          w.desc := d;
          push_link(r.held_tail, w);
          r.held_tail := c;
          r.held_len := r.held_len + 1;
          place := true;
        end;
      end;
      if place then
        assert charge <= conn_credit "honest peer overran the connection credit";
        conn_credit := conn_credit - charge;
        held_count := held_count + 1;
        set_owner(c, HELD, s);
        counted[c] := true;
        if p.fin then
          r.ended := true;
        end;
      else
        -- DROPPED: second gap, overlap with the held range, or quota reached
        free_cell(c);
      end;
    end;
    record_of[s] := r;
    try_free(s);
  end;
end;

rule "stream engine applies credit return"
  credit_count > 0
==>
var t: return_t; s: slot_t;
begin
  t := credit_queue[0];
  s := t.slot;
  undefine credit_queue[0];
  credit_count := 0;
  if record_of[s].open then
    assert record_of[s].gen = t.gen "credit return counted for the slot's next stream";
    record_of[s].window := record_of[s].window + 1;
    conn_credit := conn_credit + 1;
    -- WINDOW_UPDATE reaches the peer
    peer_limit[s] := peer_limit[s] + 1;
    peer_conn := peer_conn + 1;
    try_free(s);
  end;
end;

-- CLOSE
-- Software closes a slot with no packet in flight, on an empty stream engine. The held chain goes
-- to the release engine to be discarded, and the connection gets back what the stream was charged
-- and not returned. Stored in-order bytes still leave, so the slot's next open waits until the
-- release engine and egress are empty. The host returns no credit for the stream afterwards, and
-- the peer sends nothing more of it but the rest of an HTTP/2 frame that the CLOSE cut.
ruleset s: slot_t do
  rule "software closes slot"
    record_of[s].open & !slot_in_flight(s) & !discard_valid & decision_count = 0 & credit_count = 0
  ==>
  var r: stream_t; n: cnt_t; refund: credit_t;
  begin
    r := record_of[s];
    refund := INIT_W - r.window;
    if r.held_len > 0 then
      if REFUND_HELD then
        refund := refund + r.held_start + r.held_len;
      end;
      discard.count := r.held_len;
      discard.slot := s;
      discard.head := r.held_head;
      discard.head_desc := r.held_desc;
      discard.tail := r.held_tail;
      discard_valid := true;
      n := walk(r.held_head, r.held_desc, r.held_tail, r.held_len, HELD, 0, true);
      for c: cell_t do
        if owner[c] = HELD & owner_slot[c] = s then
          owner[c] := DISCARDING;
        end;
      end;
    end;
    conn_credit := conn_credit + refund;
    peer_conn := peer_conn + refund;
    gone[s][r.gen] := true;
    undefine record_of[s];
    record_of[s].open := false;
    closed[s] := true;
    closing[s] := true;
    peer_stopped[s] := true;
    peer_limit[s] := INIT_W;
    peer_high[s] := 0;
    host_unreturned[s] := 0;
  end;
end;

-- RELEASE ENGINE
-- Appending cell b after tail a writes word a; a splice then writes word b.
procedure append_chain(var ch: chain_t; b: cell_t; d: desc_t; dec: decision_t);
var w: word_t;
begin
  if ch.count = 0 then
    ch.head := b;
    ch.head_desc := d;
  else
    w.next := b;
    w.desc := d;
    push_link(ch.tail, w);
  end;
  ch.tail := b;
  ch.count := ch.count + 1;
  if dec.splice then
    w.next := dec.splice_head;
    w.desc := dec.splice_desc;
    push_link(b, w);
    ch.tail := dec.splice_tail;
    ch.count := ch.count + dec.splice_len;
  end;
end;

procedure mark_chain(b: cell_t; dec: decision_t; o: owner_t; k: chan_t);
var c: cell_t; w: word_t;
begin
  owner[b] := o;
  if o = CHANNEL then owner_channel[b] := k; end;
  if dec.splice then
    c := dec.splice_head;
    for i := 1 to LEN do
      if i <= dec.splice_len then
        assert owner[c] = HELD "spliced cell was not held";
        owner[c] := o;
        if o = CHANNEL then owner_channel[c] := k; end;
        if i < dec.splice_len then
          w := newest_word(c);
          c := w.next;
        end;
      end;
    end;
    assert c = dec.splice_tail "spliced chain does not end at the held tail";
  end;
end;

-- While the wait queue holds cells, an append may pass them only to its slot's busy channel, and
-- only when that channel took none of them. Any other append waits in the decision register.
function passes_wait_queue(s: slot_t): boolean;
begin
  return exists k: chan_t do
           channel_busy[k] & channel[k].slot = s & !(QUEUE_FIRST & channel_waited[k])
         end;
end;

rule "release takes decision"
  decision_count > 0 & link_count + 2 <= LQ_DEPTH
  & (waiting.count = 0 | passes_wait_queue(decisions[0].desc.slot))
==>
var dec: decision_t; s: slot_t; target: chan_t; found: boolean;
begin
  dec := decisions[0];
  s := dec.desc.slot;
  found := false;
  for k: chan_t do
    if !found & channel_busy[k] & channel[k].slot = s then
      found := true;
      target := k;
    end;
  end;
  if waiting.count = 0 then
    for k: chan_t do
      if !found & !channel_busy[k] then
        found := true;
        target := k;
      end;
    end;
  end;
  if found then
    if !channel_busy[target] then
      channel_busy[target] := true;
      channel[target].slot := s;
      channel[target].count := 0;
    end;
    append_chain(channel[target], dec.cell, dec.desc, dec);
    mark_chain(dec.cell, dec, CHANNEL, target);
  else
    append_chain(waiting, dec.cell, dec.desc, dec);
    mark_chain(dec.cell, dec, WAITING, 0);
  end;
  undefine decisions[0];
  decision_count := 0;
end;

function waiting_can_move(): boolean;
begin
  return exists k: chan_t do
           !channel_busy[k] | channel[k].slot = waiting.head_desc.slot
         end;
end;

rule "release moves waiting cell"
  waiting.count > 0 & link_count < LQ_DEPTH & waiting_can_move()
==>
var h: cell_t; d: desc_t; s: slot_t; target: chan_t; found: boolean; w: word_t;
begin
  h := waiting.head;
  d := waiting.head_desc;
  s := d.slot;
  found := false;
  for k: chan_t do
    if !found & channel_busy[k] & channel[k].slot = s then
      found := true;
      target := k;
    end;
  end;
  for k: chan_t do
    if !found & !channel_busy[k] then
      found := true;
      target := k;
    end;
  end;
  if found then
    if waiting.count = 1 then
      undefine waiting;
      waiting.count := 0;
    else
      w := newest_word(h);
      waiting.head := w.next;
      waiting.head_desc := w.desc;
      waiting.count := waiting.count - 1;
    end;
    if !channel_busy[target] then
      channel_busy[target] := true;
      channel[target].slot := s;
      channel[target].count := 0;
    end;
    if channel[target].count = 0 then
      channel[target].head := h;
      channel[target].head_desc := d;
    else
      w.next := h;
      w.desc := d;
      push_link(channel[target].tail, w);
    end;
    channel[target].tail := h;
    channel[target].count := channel[target].count + 1;
    owner[h] := CHANNEL;
    owner_channel[h] := target;
    channel_waited[target] := true;
    if waiting.count = 0 then
      for k: chan_t do
        channel_waited[k] := false;
      end;
    end;
  end;
end;

-- One cell per read: the head leaves as one egress beat and returns to the pool.
ruleset k: chan_t do
  rule "release reads cell"
    channel_busy[k] & channel[k].count > 0 & egress_count < EQ_DEPTH
    & (turn_open -> turn_channel = k)
  ==>
  var h: cell_t; d: desc_t; w: word_t; units: 0..TURN_MAX; dry: boolean; last: boolean;
  begin
    h := channel[k].head;
    d := channel[k].head_desc;
    units := (turn_open ? turn_units : 0) + 1;
    dry := (channel[k].count = 1);
    if dry then
      undefine channel[k].head;
      undefine channel[k].head_desc;
      undefine channel[k].tail;
      channel[k].count := 0;
    else
      w := newest_word(h);
      assert !isundefined(w.next) "release read a stale link word";
      channel[k].head := w.next;
      channel[k].head_desc := w.desc;
      channel[k].count := channel[k].count - 1;
    end;
    last := d.fend | units = TURN_MAX | (dry & DRY_ENDS_TURN);

    egress[egress_count].slot := d.slot;
    egress[egress_count].gen := d.gen;
    egress[egress_count].off := d.off;
    egress[egress_count].fend := d.fend;
    egress[egress_count].send := d.send;
    egress[egress_count].last := last;
    egress_count := egress_count + 1;

    if d.held then
      assert held_count > 0 "held count underflow";
      held_count := held_count - 1;
    end;
    free_cell(h);

    if last then
      turn_open := false;
      undefine turn_channel;
      undefine turn_units;
    else
      turn_open := true;
      turn_channel := k;
      turn_units := units;
    end;
    if channel[k].count = 0 & !turn_open then
      undefine channel[k];
      channel[k].count := 0;
      channel_busy[k] := false;
      channel_waited[k] := false;
    end;
  end;
end;

rule "release discards held chain"
  discard_valid
==>
var c: cell_t; d: desc_t; w: word_t;
begin
  c := discard.head;
  d := discard.head_desc;
  for i := 1 to LEN do
    if i <= discard.count then
      assert owner[c] = DISCARDING "discarded cell was not held";
      assert held_count > 0 "held count underflow";
      held_count := held_count - 1;
      if i < discard.count then
        w := newest_word(c);
        free_cell(c);
        c := w.next;
      else
        assert c = discard.tail "discarded chain does not end at its tail";
        free_cell(c);
      end;
    end;
  end;
  undefine discard;
  discard_valid := false;
end;

rule "release engine and egress empty"
  (exists s: slot_t do closing[s] end) & release_empty()
==>
begin
  for s: slot_t do
    closing[s] := false;
  end;
end;

rule "link queue drains"
  link_count > 0
==>
var i: 0..LQ_DEPTH;
begin
  if owner[link_queue[0].cell] = POOL then
    undefine link[link_queue[0].cell];
  else
    link[link_queue[0].cell] := link_queue[0].word;
  end;
  i := 0;
  while i + 1 < LQ_DEPTH do
    link_queue[i] := link_queue[i + 1];
    i := i + 1;
  end;
  undefine link_queue[LQ_DEPTH - 1];
  link_count := link_count - 1;
end;

-- HOST
rule "host takes egress beat"
  egress_count > 0
==>
var e: egress_t; i: 0..EQ_DEPTH;
begin
  e := egress[0];
  assert e.off = host_next[e.slot] "egress out of stream order, gap or duplicate";
  assert e.send = (e.off + 1 = stream_len(e.gen)) "stream end on the wrong beat";
  assert e.fend -> e.last "turn went past a frame end";
  host_next[e.slot] := host_next[e.slot] + 1;
  if !closed[e.slot] then
    host_unreturned[e.slot] := host_unreturned[e.slot] + 1;
  end;
  i := 0;
  while i + 1 < EQ_DEPTH do
    egress[i] := egress[i + 1];
    i := i + 1;
  end;
  undefine egress[EQ_DEPTH - 1];
  egress_count := egress_count - 1;
end;

ruleset s: slot_t do
  rule "host returns credit"
    host_unreturned[s] > 0 & credit_count = 0
  ==>
  begin
    credit_queue[0].slot := s;
    credit_queue[0].gen := host_gen[s];
    credit_count := 1;
    host_unreturned[s] := host_unreturned[s] - 1;
  end;
end;

rule "all drained"
  drained()
==>
begin
end;

-- CHECKS
invariant "every cell has exactly one owner"
  ownership_agrees();

invariant "held cells within quota"
  held_count <= QUOTA;

invariant "chains are linked in stream order"
  (forall s: slot_t do
     (record_of[s].open & record_of[s].held_len > 0)
       -> walk(record_of[s].held_head, record_of[s].held_desc, record_of[s].held_tail,
               record_of[s].held_len, HELD, 0, true) = record_of[s].held_len
   end)
  & (forall k: chan_t do
       channel[k].count > 0
         -> walk(channel[k].head, channel[k].head_desc, channel[k].tail, channel[k].count,
                 CHANNEL, k, true) = channel[k].count
     end)
  & (waiting.count > 0
       -> walk(waiting.head, waiting.head_desc, waiting.tail, waiting.count,
               WAITING, 0, true) = waiting.count);

invariant "connection credit accounts for every open stream"
  conn_credit + conn_charged() = INIT_C;

invariant "window never above its initial value"
  forall s: slot_t do
    record_of[s].open -> record_of[s].window <= INIT_W
  end;

invariant "credit back at initial when drained"
  drained() -> (conn_credit = INIT_C & held_count = 0);

invariant "host sees no byte of a stream after its slot's next open"
  forall i: 0..EQ_DEPTH-1 do
    i < egress_count -> egress[i].gen = host_gen[egress[i].slot]
  end;

invariant "a freed or closed stream never opens again"
  forall s: slot_t do
    record_of[s].open -> !gone[s][record_of[s].gen]
  end;

cover "late part of a stream whose slot is free"
  pipe_count > 0 & remembers(pipe[0].part);

cover "rest of a frame with END_STREAM after CLOSE"
  pipe_count > 0 & !pipe[0].part.start & pipe[0].part.fin & closed[pipe[0].part.slot];

cover "next open waits for the bytes of a closed stream"
  pipe_count > 0 & opens_slot(pipe[0].part) & closing[pipe[0].part.slot]
  & (exists i: 0..EQ_DEPTH-1 do i < egress_count & egress[i].slot = pipe[0].part.slot end);

cover "held chain spliced"
  exists k: chan_t do channel[k].count >= 2 end;
