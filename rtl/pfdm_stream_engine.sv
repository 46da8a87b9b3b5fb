// Stream engine: slot lookup and the stream-record read-modify-write.
module pfdm_stream_engine
  import pfdm_pkg::*;
#(
  parameter int PARTS = 3,
  parameter int EV_SE = 2 * PARTS + 1
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        core_rst,
  input  logic                        sweep_active,
  input  logic [7:0]                  sweep_addr,
  input  logic                        wk_valid,
  output logic                        wk_ready,
  input  logic [5:0]                  wk_conn,
  input  logic [3:0][2:0]             wk_early_conn,  // the walker's s2 connection within its group of eight
  input  logic                        wk_early_load,
  input  logic [3:0][5:0]             wk_ahead_conn,  // the walker's next beat, one copy per table column
  input  logic                        wk_ahead_go,
  input  logic                        wk_ahead_load,
  input  logic                        wk_ahead_skid,
  input  logic                        wk_proto,
  input  part_t [PARTS-1:0]           wk_parts,
  input  logic                        pw_valid,      // cell numbers of the lookup's beat
  output logic                        pw_ready,
  output logic [1:0]                  pw_taken,      // pw_ready of the last cycle, in copies
  input  logic [PARTS-1:0][8:0]       pw_cell,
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
  input  logic [2:0]                  rel_ready_copy,
  input  logic                        rel_idle,
  output logic                        hand_valid,    // in-order part handed to the release engine
  output logic [7:0]                  hand_slot,
  output logic [8:0]                  hand_cell,
  output desc_t                       hand_desc,
  output logic                        early_valid,   // its payload read, a cycle ahead
  output logic [8:0]                  early_cell,
  output logic                        early_low,
  output logic                        early_high,
  output link_write_t [PARTS-1:0]     link_writes,
  output discard_t                    discard,
  input  logic                        discard_ready,
  output logic [PARTS-1:0]            free_valid,
  output logic [PARTS-1:0][8:0]       free_cell,
  output logic [PARTS-1:0]            held_inc,
  output logic   [EV_SE-1:0]          ev_valid,
  output event_t [EV_SE-1:0]          ev_data,
  input  logic                        ev_space,
  input  logic [2:0]                  ev_space_copy,
  input  logic                        end_left,      // a stream's last beat left egress
  input  logic [7:0]                  end_left_slot,
  input  logic                        egress_empty,  // no in-order byte between the release engine and egress
  output logic [3:0]                  count_frames,
  output logic [3:0]                  count_drops
);

  localparam logic [23:0] WINDOW_MAX = 24'hFFFFFF;

  // Fixed event ports of the update lane, in the order of their causes within one slot
  localparam int EV_OPEN    = 0;
  localparam int EV_OPEN_HI = 1;
  localparam int EV_FIRST   = 2;
  localparam int EV_SECOND  = 3;
  localparam int EV_FREE    = 4;

  // LOCAL TYPES
  typedef struct packed {
    logic       hit;        // stream found in a slot
    logic       fresh;      // slot allocated by this part
    logic       noslot;     // frame start with no slot
    logic [1:0] index;      // slot within the connection
  } route_t;

  // Ended streams of one ID class, by index (stream ID bits 61:2): newest is the newest ended stream,
  // bit j of seen marks index newest - 1 - j, and every index more than FLOOR_MARKS below newest has
  // ended. valid is clear until a stream of the class ends.
  localparam int FLOOR_MARKS = 16;

  typedef struct packed {
    logic                   valid;
    logic [59:0]            newest;
    logic [FLOOR_MARKS-1:0] seen;
  } floor_t;

  typedef struct packed {
    floor_t [3:0] kinds;    // by stream ID bits 1:0
  } conn_floor_t;

  // A stream ID as the floors take it
  typedef struct packed {
    logic [1:0]  kind;      // ID bits 1:0
    logic [59:0] index;     // ID bits 61:2
  } end_key_t;

  // One beat, or what is left of it, or a credit return, in the lookup. The rest of its fields
  // wait in the lookup data banks.
  typedef struct packed {
    logic               valid;
    logic               credit;
    logic [5:0]         conn;
    logic               proto;
    logic [PARTS-1:0]   mask;
    part_t  [PARTS-1:0] parts;
    logic [7:0]         cu_slot;
    logic               cu_side;
    logic [7:0]         cu_side_slot;
  } lookup_t;

  // The same in the split
  typedef struct packed {
    logic               valid;
    logic               credit;
    logic [5:0]         conn;
    logic               proto;
    logic [PARTS-1:0]   mask;
    part_t  [PARTS-1:0] parts;
    route_t [PARTS-1:0] routes;
    logic [7:0]         cu_slot;
    logic [15:0]        cu_bytes;    // last return of the op
    logic               cu_may_free; // the slot's stream end has left the split
    logic               cu_pair;     // two returns of one slot
    logic [15:0]        cu_lead;     // first return of a pair
    logic [16:0]        cu_total;
    logic               cu_side;     // a return of the other bank's slot rides along
    logic [7:0]         cu_side_slot;
    logic [15:0]        cu_side_bytes;
    logic               cu_side_early; // the side return came ahead of the pair's second return
    logic [PARTS-1:0][6:0]  bytes;
    logic [PARTS-1:0][32:0] end_offset;
    logic [PARTS-1:0][32:0] frame_end;
    logic [PARTS-1:0][31:0] charge;
  } op_t;

  // One part or one credit return past the split: only what the update needs.
  typedef struct packed {
    logic        valid;
    logic        credit;
    logic        uses_record;
    logic [7:0]  slot;
    logic [5:0]  conn;
    logic        proto;
    route_t      route;
    logic        start;
    logic        fend;
    logic        fin_here;   // stream end with this part
    logic        has_cell;
    logic        nolen;
    logic [5:0]  first;
    logic [5:0]  last;
    logic [6:0]  bytes;
    logic [61:0] sid;
    logic [31:0] offset;
    logic [32:0] end_offset;
    logic [32:0] frame_end;
    logic [23:0] flen;
    logic [8:0]  refund;
    logic [31:0] charge;     // HTTP/2 frame length less the refund, 0 on a part after the start
    logic [8:0]  cell_id;
    logic [15:0] cu_bytes;
    logic        cu_may_free;
    logic        cu_pair;
    logic [15:0] cu_lead;
    logic [16:0] cu_total;
    logic        side;
    logic [7:0]  side_slot;
    logic [15:0] side_bytes;
    logic        side_early;
    logic        lead_armed;  // pair whose first return fits below the initial window
    logic        lead_max;    // initial window at its largest, so the window saturates there
    logic [23:0] lead_target; // window at which the first return brings it back to the initial one
  } lane_t;

  // Stream record inside the pipeline. The limit and the held range are kept as absolute
  // offsets, so that the update only compares and selects; the window is kept beside them.
  typedef struct packed {
    logic        open;
    logic        ended;
    logic        dropping;
    logic [31:0] expected;
    logic [23:0] window;
    logic [32:0] limit;      // expected + window
    logic        held_any;
    logic [32:0] held_from;
    logic [32:0] held_to;
    logic [8:0]  held_head;
    logic [8:0]  held_tail;
    desc_t       held_desc;
  } loop_rec_t;

  // Comparisons and differences of a QUIC part or a credit return against its record, made
  // one stage ahead of the update.
  typedef struct packed {
    logic        truncated;         // frame end past the limit
    logic [6:0]  bytes;             // after truncation
    logic [5:0]  last;              // last lane after truncation
    logic [5:0]  last_splice;       // last lane when a splice cuts the part at the held range
    logic [32:0] end_offset;        // after truncation
    logic        start_below;
    logic        start_at;
    logic        start_above;
    logic        end_above;
    logic        end_at;
    logic        end_reaches_held;
    logic        end_past_from;
    logic        end_at_from;
    logic        end_past_held;
    logic        start_at_to;
    logic        in_range;          // end less than 64 KB past expected
    logic [5:0]  skip;              // duplicate bytes at the start
    logic [16:0] charge_expected;   // end - expected
    logic [16:0] charge_held;       // end - held_to
    logic [23:0] window_end;        // limit - end
    logic [23:0] window_held;       // limit - held_to
    logic        free_expected;     // window would equal the initial window
    logic        free_end;
    logic        free_held;
    logic [23:0] window_paid;       // HTTP/2: initial window + charge
    logic [23:0] credit_window;
    logic        credit_free;
    logic        lead_free;         // the first return of a pair frees the slot
    logic [17:0] credit_bytes;      // returned bytes that reach the connection credit
  } pre_t;

  // Upper half of a stream record, the part that a side return reads and writes
  typedef struct packed {
    logic        open;
    logic        ended;
    logic        dropping;
    logic [4:0]  spare;
    logic [31:0] expected;
    logic [23:0] window;
  } rec_upper_t;

  // Result of an operation that left the update stage.
  typedef struct packed {
    logic        valid;
    logic        used;
    logic        pred_ok;   // QUIC part that moved expected to its end and left the rest
    logic [7:0]  slot;
    loop_rec_t   rec;
    logic [5:0]  conn;
    conn_se_t    word;
    logic        free;      // slot freed: the record reads as zero
    logic [3:0]  freed;
  } result_t;

  // PIPELINE CONTROL
  // Every stage moves on advance. The outputs of a cycle are taken by the event queue, the cell
  // pool and the release engine. When the release engine is not ready, an output stage whose
  // append or link write needs it leaves them in the release skid, and only a full skid stalls.
  // A stage-ahead comparison made against a predicted record that turns out wrong costs one
  // cycle: the pipeline holds while it is redone from the actual record.
  logic go;
  logic advance;
  logic d_fix;
  logic idle;

  logic o_valid;
  logic [EV_SE-1:0] o_ev_valid;
  logic [1:0] open_ev_valid;     // open events of the split, registered
  logic o_release;       // the output stage holds an append or a link write
  logic release_skid_valid;

  // The split's open register takes the first two event ports, which the output stage also uses
  // for the side and pair returns of a credit operation. When both hold events, the open goes
  // first and the whole pipeline holds for that cycle.
  logic open_clash;

  assign open_clash = open_ev_valid[0] && o_valid && (o_ev_valid[EV_OPEN] || o_ev_valid[EV_OPEN_HI]);
  assign go         = ev_space && (rel_ready || !o_release || !release_skid_valid) && !open_clash;
  assign advance = go && !d_fix;

  // The wide loads of the later stages take go and advance from copies of their own, each formed
  // from its own flops of ev_space and rel_ready, so no single flop drives every stage enable:
  // copy 0 for the x and p stages, 1 for the compare stage, 2 for the results and the output
  // stage. The copies equal go and advance in every cycle.
  logic [2:0] go_copy;
  logic [2:0] advance_copy;

  for (genvar k = 0; k < 3; k++) begin : g_go
    assign go_copy[k]      = ev_space_copy[k] && (rel_ready_copy[k] || !o_release || !release_skid_valid) &&
                             !open_clash;
    assign advance_copy[k] = go_copy[k] && !d_fix;
  end

  // REGISTER FILE SETTINGS
  // The quota and the initial stream window are copied into local flops, so that the far register
  // file does not start the update paths. A write then takes effect one cycle later, which cannot
  // be seen, because the write already takes several apb_clk cycles to cross into this domain.
  logic [8:0]  held_quota_copy;
  logic [8:0]  held_quota_less;   // quota less one, zero for a zero quota
  logic [23:0] init_stream_copy;

  always_ff @(posedge clk) begin
    held_quota_copy  <= held_quota;
    held_quota_less  <= (held_quota == '0) ? '0 : held_quota - 9'd1;
    init_stream_copy <= init_stream_credit;
  end

  // HELPERS
  function automatic logic lane_may_free(input lane_t lane);
    return lane.valid && (lane.credit ? lane.cu_may_free : lane.fin_here);
  endfunction

  // An operation that leaves the update stage passes its connection credit and its freed
  // slots to every younger operation of that connection still in flight.
  function automatic conn_se_t snoop(input conn_se_t word, input logic hit, input result_t last);
    conn_se_t result;
    result = word;
    if (hit) begin
      result.credit   = last.word.credit;
      result.open     = word.open & ~last.freed;
      result.finished = word.finished | last.freed;
    end
    return result;
  endfunction

  // A stream as the floors take it: its class and its index, ID bits 61:2. Indices are compared
  // over their whole width.
  function automatic end_key_t end_key(input logic [61:0] sid);
    end_key_t key;
    key.kind  = sid[1:0];
    key.index = sid[61:2];
    return key;
  endfunction

  // Whether index lies above newest
  function automatic logic index_above(input logic [59:0] newest, input logic [59:0] index);
    return index > newest;
  endfunction

  // The mark of an index one to FLOOR_MARKS below newest: bit j for newest - 1 - j, none otherwise
  function automatic logic [FLOOR_MARKS-1:0] mark_of(input logic [59:0] newest, input logic [59:0] index);
    logic [60:0] gap;       // newest - index - 1, negative when index is at or above newest
    gap = {1'b0, newest} + {1'b1, ~index};
    return (gap[60:4] == '0) ? FLOOR_MARKS'(1) << gap[3:0] : '0;
  endfunction

  // The marks of a class seen from an index above its newest: the newest and its marks move down by
  // the distance, and those more than FLOOR_MARKS below the index leave the marks.
  function automatic logic [FLOOR_MARKS-1:0] marks_from(input floor_t state, input logic [59:0] index);
    logic [60:0] gap;       // index - newest - 1, negative when index is at or below newest
    logic [2*FLOOR_MARKS-1:0] moved;
    gap   = {1'b0, index} + {1'b1, ~state.newest};
    moved = (2*FLOOR_MARKS)'({state.seen, 1'b1}) << gap[3:0];
    return (state.valid && gap[60:4] == '0) ? moved[FLOOR_MARKS-1:0] : '0;
  endfunction

  // A freed stream above the newest becomes the newest; one at or below it marks its bit when it is
  // one to FLOOR_MARKS below, and is covered already when it is further below.
  function automatic floor_t floor_record(input floor_t state, input logic [59:0] index);
    floor_t next;
    next = state;
    if (!state.valid || index_above(state.newest, index)) begin
      next.valid  = 1'b1;
      next.newest = index;
      next.seen   = marks_from(state, index);
    end else begin
      next.seen = state.seen | mark_of(state.newest, index);
    end
    return next;
  endfunction

  // Whether a stream of the class has ended by its floor: the newest, a marked stream, or one more
  // than FLOOR_MARKS below the newest
  function automatic logic floor_covers(input floor_t state, input logic [59:0] index);
    return state.valid && !index_above(state.newest, index) && (mark_of(state.newest, index) & ~state.seen) == '0;
  endfunction

  function automatic logic key_covered(input conn_floor_t floors, input logic [61:0] sid);
    end_key_t     key;
    floor_t [3:0] kinds;
    floor_t       state;
    key   = end_key(sid);
    kinds = floors.kinds;
    state = kinds[0];
    for (int k = 1; k < 4; k++) begin
      if (key.kind == 2'(k))
        state = kinds[k];
    end
    return floor_covers(state, key.index);
  endfunction

  function automatic conn_floor_t floors_record(input conn_floor_t floors, input logic valid, input end_key_t key);
    floor_t [3:0] kinds;
    kinds = floors.kinds;
    for (int k = 0; k < 4; k++) begin
      if (valid && key.kind == 2'(k))
        kinds[k] = floor_record(kinds[k], key.index);
    end
    return kinds;
  endfunction

  // Two records of one class in order, equal to floor_record applied twice. The newest after the
  // pair is the old newest or one of the two indices, chosen by three compares that run side by
  // side; the marks are those of the old state seen from it, with the other index's mark.
  function automatic floor_t floor_record_pair(input floor_t state,
                                               input logic first_valid, input logic [59:0] first_index,
                                               input logic second_valid, input logic [59:0] second_index);
    floor_t next;
    logic   first_new;      // the first index lies above the newest, or the class has none
    logic   second_new;
    logic   second_over;    // the second index lies above the first
    logic   take_first;     // the first index is the newest after the pair
    logic   take_second;
    first_new   = first_valid && (!state.valid || index_above(state.newest, first_index));
    second_new  = second_valid && (!state.valid || index_above(state.newest, second_index));
    second_over = index_above(first_index, second_index);
    take_second = second_valid && (first_new ? second_over : second_new);
    take_first  = first_new && !take_second;
    next.valid  = state.valid || first_valid || second_valid;
    if (take_second) begin
      next.newest = second_index;
      next.seen   = marks_from(state, second_index) | (first_valid ? mark_of(second_index, first_index) : '0);
    end else if (take_first) begin
      next.newest = first_index;
      next.seen   = marks_from(state, first_index) | (second_valid ? mark_of(first_index, second_index) : '0);
    end else begin
      next.newest = state.newest;
      next.seen   = state.seen | (first_valid ? mark_of(state.newest, first_index) : '0) |
                    (second_valid ? mark_of(state.newest, second_index) : '0);
    end
    return next;
  endfunction

  function automatic conn_floor_t floors_record_pair(input conn_floor_t floors,
                                                     input logic first_valid, input end_key_t first_key,
                                                     input logic second_valid, input end_key_t second_key);
    floor_t [3:0] kinds;
    kinds = floors.kinds;
    for (int k = 0; k < 4; k++) begin
      kinds[k] = floor_record_pair(kinds[k], first_valid && first_key.kind == 2'(k), first_key.index,
                                   second_valid && second_key.kind == 2'(k), second_key.index);
    end
    return kinds;
  endfunction

  function automatic floor_t kind_of(input conn_floor_t floors, input int kind);
    floor_t [3:0] kinds;
    kinds = floors.kinds;
    return kinds[kind];
  endfunction

  // A copy of one connection's floors with the write of this cycle taken in
  function automatic conn_floor_t floors_after(input conn_floor_t copy, input logic [5:0] conn, input logic write,
                                               input logic [5:0] write_conn, input conn_floor_t write_data);
    return (write && write_conn == conn) ? write_data : copy;
  endfunction

  function automatic logic [6:0] part_bytes(input part_t part);
    return (part.last >= part.first) ? 7'(part.last) - 7'(part.first) + 7'd1 : 7'd0;
  endfunction

  // Offset plus a part length, with the upper bits incremented beside the low add
  function automatic logic [32:0] add_bytes(input logic [31:0] offset, input logic [6:0] bytes);
    logic [7:0]  low;
    logic [25:0] high;
    low  = {1'b0, offset[6:0]} + {1'b0, bytes};
    high = low[7] ? {1'b0, offset[31:7]} + 26'd1 : {1'b0, offset[31:7]};
    return {high, low[6:0]};
  endfunction

  // Offset plus a window, with the upper bits incremented beside the low add
  function automatic logic [32:0] add_window(input logic [31:0] offset, input logic [23:0] window);
    logic [24:0] low;
    logic [8:0]  high;
    low  = {1'b0, offset[23:0]} + {1'b0, window};
    high = low[24] ? {1'b0, offset[31:24]} + 9'd1 : {1'b0, offset[31:24]};
    return {high, low[23:0]};
  endfunction

  function automatic loop_rec_t result_rec(input result_t result);
    return result.free ? '0 : result.rec;
  endfunction

  function automatic conn_se_t result_word(input result_t result);
    conn_se_t word;
    word          = result.word;
    word.open     = word.open & ~result.freed;
    word.finished = word.finished | result.freed;
    return word;
  endfunction

  function automatic loop_rec_t new_loop_record(input logic [23:0] window);
    loop_rec_t rec;
    rec          = '0;
    rec.open     = 1'b1;
    rec.window   = window;
    rec.limit    = 33'(window);
    return rec;
  endfunction

  // The low sums of the limit and the held range are formed in four-bit parts, each with and
  // without a carry in, and the carries into the parts are found by lookahead. The limit is
  // completed here, because its compares are the longest paths of the compare stage. The held
  // range goes out as parts beside the carries into them, and the compare stage selects them.
  // The carries into the upper bits go out beside the incremented upper bits of the expected offset.
  typedef struct packed {
    logic [16:0] plain;      // bits 16:4 without the carries into their parts, bits 3:0 final
    logic [12:0] plus;       // bits 16:4 with them
    logic [3:0]  carry_in;   // into bits 4, 8, 12 and 16
    logic        carry_out;  // into bit 17
  } split_sum_t;

  typedef struct packed {
    loop_rec_t        rec;
    logic [2:0]       carries;    // limit, held_from, held_to
    logic [15:0]      limit_up;
    logic [15:0]      held_up;
    logic [1:0][12:0] plus;       // held_from, held_to
    logic [1:0][3:0]  carry_in;
  } read_rec_t;

  // Four-bit part of a sum, without and with a carry in
  typedef struct packed {
    logic       carry_plus;
    logic [3:0] plus;
    logic       carry_plain;
    logic [3:0] plain;
  } part_sum_t;

  function automatic part_sum_t add_part(input logic [3:0] a, input logic [3:0] b);
    part_sum_t  part;
    logic [4:0] plain;
    logic [5:0] plus;
    plain            = {1'b0, a} + {1'b0, b};
    plus             = {1'b0, a, 1'b1} + {1'b0, b, 1'b1};
    part.carry_plain = plain[4];
    part.plain       = plain[3:0];
    part.carry_plus  = plus[5];
    part.plus        = plus[4:1];
    return part;
  endfunction

  // Sum of two values whose sum is below 2^18. A plain add behind the record macro's output maps
  // to a carry chain too long for the read stage.
  function automatic split_sum_t add_deferred(input logic [17:0] a, input logic [17:0] b);
    split_sum_t sum;
    logic [4:0] low;
    part_sum_t  part1;
    part_sum_t  part2;
    part_sum_t  part3;
    logic [1:0] top_plain;
    logic [2:0] top_plus;
    logic [3:0] carry;

    low       = {1'b0, a[3:0]} + {1'b0, b[3:0]};
    part1     = add_part(a[7:4], b[7:4]);
    part2     = add_part(a[11:8], b[11:8]);
    part3     = add_part(a[15:12], b[15:12]);
    top_plain = a[17:16] + b[17:16];
    top_plus  = {a[17:16], 1'b1} + {b[17:16], 1'b1};

    // Lookahead over the parts
    carry[0] = low[4];
    carry[1] = part1.carry_plain | (part1.carry_plus & carry[0]);
    carry[2] = part2.carry_plain | (part2.carry_plus & part1.carry_plain) |
               (part2.carry_plus & part1.carry_plus & carry[0]);
    carry[3] = part3.carry_plain | (part3.carry_plus & part2.carry_plain) |
               (part3.carry_plus & part2.carry_plus & part1.carry_plain) |
               (part3.carry_plus & part2.carry_plus & part1.carry_plus & carry[0]);

    sum.plain     = {top_plain[0], part3.plain, part2.plain, part1.plain, low[3:0]};
    sum.plus      = {top_plus[1], part3.plus, part2.plus, part1.plus};
    sum.carry_in  = carry;
    sum.carry_out = carry[3] ? top_plus[2] : top_plain[1];
    return sum;
  endfunction

  // Low bits of a sum from its parts and their carries in
  function automatic logic [16:0] add_complete(input logic [16:0] plain, input logic [12:0] plus,
                                               input logic [3:0] carry_in);
    logic [16:0] sum;
    sum = plain;
    for (int k = 0; k < 3; k++) begin
      if (carry_in[k])
        sum[4*k+4 +: 4] = plus[4*k +: 4];
    end
    if (carry_in[3])
      sum[16] = plus[12];
    return sum;
  endfunction

  function automatic read_rec_t expand(input stream_rec_t rec);
    read_rec_t   read;
    loop_rec_t   result;
    logic [17:0] expected_low;
    logic [17:0] csa_sum;
    logic [17:0] csa_carry;
    split_sum_t  to_low;
    split_sum_t  from_low;
    split_sum_t  limit_low;
    logic [7:0]  window_mid;
    logic [8:0]  window_mid_up;
    logic [7:0]  expected_mid_up;
    logic [8:0]  top;
    logic [8:0]  top_up;

    // Low 17 bits, with their carries given out
    expected_low = {1'b0, rec.expected[16:0]};
    csa_sum      = expected_low ^ 18'(rec.held_start) ^ 18'(rec.held_len);
    csa_carry    = {(expected_low[16:0] & 17'(rec.held_start)) | (expected_low[16:0] & 17'(rec.held_len)) |
                    (17'(rec.held_start) & 17'(rec.held_len)), 1'b0};
    to_low       = add_deferred(csa_sum, csa_carry);
    from_low     = add_deferred(expected_low, 18'(rec.held_start));
    limit_low    = add_deferred(expected_low, {1'b0, rec.window[16:0]});

    // Upper bits: window bits 23:17 into expected bits 23:17, then an increment of the top byte
    window_mid      = {1'b0, rec.expected[23:17]} + {1'b0, rec.window[23:17]};
    window_mid_up   = {1'b0, rec.expected[23:17], 1'b1} + {1'b0, rec.window[23:17], 1'b1};
    expected_mid_up = {1'b0, rec.expected[23:17]} + 8'd1;
    top             = {1'b0, rec.expected[31:24]};
    top_up          = {1'b0, rec.expected[31:24]} + 9'd1;

    result.open      = rec.open;
    result.ended     = rec.ended;
    result.dropping  = rec.dropping;
    result.expected  = rec.expected;
    result.window    = rec.window;
    result.limit     = {window_mid[7] ? top_up : top, window_mid[6:0],
                        add_complete(limit_low.plain, limit_low.plus, limit_low.carry_in)};
    result.held_any  = rec.held_len != '0;
    result.held_from = {1'b0, rec.expected[31:17], from_low.plain};
    result.held_to   = {1'b0, rec.expected[31:17], to_low.plain};
    result.held_head = rec.held_head;
    result.held_tail = rec.held_tail;
    result.held_desc = rec.held_desc;
    read.rec         = result;
    read.carries     = {limit_low.carry_out, from_low.carry_out, to_low.carry_out};
    read.plus        = {from_low.plus, to_low.plus};
    read.carry_in    = {from_low.carry_in, to_low.carry_in};
    read.limit_up    = {window_mid_up[8] ? top_up : top, window_mid_up[7:1]};
    read.held_up     = {expected_mid_up[7] ? top_up : top, expected_mid_up[6:0]};
    return read;
  endfunction

  function automatic stream_rec_t compress(input loop_rec_t rec);
    stream_rec_t result;
    result.open       = rec.open;
    result.ended      = rec.ended;
    result.dropping   = rec.dropping;
    result.spare      = '0;
    result.expected   = rec.expected;
    result.window     = rec.window;
    result.held_start = rec.held_any ? 16'(rec.held_from - 33'(rec.expected)) : '0;
    result.held_len   = rec.held_any ? 16'(rec.held_to - rec.held_from) : '0;
    result.held_head  = rec.held_head;
    result.held_tail  = rec.held_tail;
    result.held_desc  = rec.held_desc;
    return result;
  endfunction

  // Every comparison is made for each candidate end offset (untruncated end, limit, start)
  // and then selected, so that no wide compare waits for another.
  function automatic pre_t precompute(input lane_t lane, input loop_rec_t rec, input logic [23:0] init,
                                      input logic [32:0] end_init);
    pre_t        pre;
    logic [32:0] start;
    logic [32:0] expected;
    logic        over;
    logic        start_past;
    logic        use_limit;
    logic        use_start;
    logic [32:0] end_less_expected;
    logic [32:0] limit_less_expected;
    logic [32:0] end_less_to;
    logic [32:0] limit_less_to;

    start      = 33'(lane.offset);
    expected   = 33'(rec.expected);
    over       = lane.end_offset > rec.limit;
    start_past = start >= rec.limit;

    pre.truncated = lane.frame_end > rec.limit;
    use_limit     = pre.truncated && over && !start_past;
    use_start     = pre.truncated && over && start_past;

    // Truncation
    pre.bytes      = use_start ? 7'd0 : use_limit ? 7'(rec.limit - start) : lane.bytes;
    pre.last       = use_limit ? lane.last - 6'(lane.end_offset - rec.limit) : lane.last;
    pre.end_offset = use_start ? start : use_limit ? rec.limit : lane.end_offset;

    // Start against expected and held range
    pre.start_below = start < expected;
    pre.start_at    = start == expected;
    pre.start_above = start > expected;
    pre.start_at_to = start == rec.held_to;
    pre.skip        = 6'(expected - start);

    // End against expected and held range
    if (use_start) begin
      pre.end_above        = start > expected;
      pre.end_at           = pre.start_at;
      pre.end_reaches_held = start >= rec.held_from;
      pre.end_past_from    = start > rec.held_from;
      pre.end_at_from      = start == rec.held_from;
      pre.end_past_held    = start > rec.held_to;
    end else if (use_limit) begin
      pre.end_above        = rec.limit > expected;
      pre.end_at           = rec.limit == expected;
      pre.end_reaches_held = rec.limit >= rec.held_from;
      pre.end_past_from    = rec.limit > rec.held_from;
      pre.end_at_from      = rec.limit == rec.held_from;
      pre.end_past_held    = rec.limit > rec.held_to;
    end else begin
      pre.end_above        = lane.end_offset > expected;
      pre.end_at           = lane.end_offset == expected;
      pre.end_reaches_held = lane.end_offset >= rec.held_from;
      pre.end_past_from    = lane.end_offset > rec.held_from;
      pre.end_at_from      = lane.end_offset == rec.held_from;
      pre.end_past_held    = lane.end_offset > rec.held_to;
    end

    // Differences
    end_less_expected   = lane.end_offset - expected;
    limit_less_expected = rec.limit - expected;
    end_less_to         = lane.end_offset - rec.held_to;
    limit_less_to       = rec.limit - rec.held_to;
    pre.in_range            = use_limit ? limit_less_expected < 33'h10000 : end_less_expected < 33'h10000;
    pre.charge_expected = use_limit ? limit_less_expected[16:0] : end_less_expected[16:0];
    pre.charge_held     = use_limit ? limit_less_to[16:0] : end_less_to[16:0];
    pre.last_splice     = lane.last - 6'(lane.end_offset - rec.held_from);
    pre.window_end      = use_limit ? 24'd0 : 24'(rec.limit - lane.end_offset);
    pre.window_held     = 24'(limit_less_to);

    // Slot free: the window after the part equals the initial window
    pre.free_expected = rec.window == init;
    pre.free_end      = use_limit ? init == '0 : rec.limit == end_init;
    pre.free_held     = pre.window_held == init;
    pre.window_paid   = init + 24'(lane.charge);

    pre.credit_window = '0;
    pre.credit_free   = 1'b0;
    pre.lead_free     = 1'b0;
    pre.credit_bytes  = '0;
    return pre;
  endfunction

  // Credit return, saturating at the largest window
  typedef struct packed {
    logic [23:0] window;
    logic        free;
  } credit_pre_t;

  function automatic credit_pre_t credit_sums(input loop_rec_t rec, input logic [16:0] bytes, input logic [23:0] init);
    credit_pre_t result;
    logic [24:0] window_sum;
    window_sum    = {1'b0, rec.window} + 25'(bytes);
    result.window = window_sum[24] ? WINDOW_MAX : window_sum[23:0];
    result.free   = result.window == init;
    return result;
  endfunction

  function automatic event_t make_event(input logic [3:0] code, input logic [5:0] conn,
                                        input logic [7:0] stream, input logic [31:0] value);
    event_t ev;
    ev.code   = code;
    ev.conn   = conn;
    ev.stream = stream;
    ev.value  = value;
    return ev;
  endfunction

  // STAGE REGISTERS
  lookup_t  b_op;
  conn_se_t b_word;
  logic     b_first;    // first cycle in lookup: the connection word is on the macro output
  op_t      r_op;
  conn_se_t r_word;
  logic     r_done;     // the split has taken the last part
  logic     r_load;     // the split's wide fields take the lookup's
  logic     r_free;     // the split is empty or gives up its last part, from a register
  lane_t    r_lane;
  lane_t    x_lane;
  lane_t    x_lane_load;  // x_lane apart from its valid bit
  logic     x_valid;
  conn_se_t x_word;
  lane_t    p_lane;
  lane_t    p_lane_load;
  logic     p_valid;
  conn_se_t p_word;
  loop_rec_t p_rec;      // upper carries and the held range part carries still to apply
  logic [2:0]  p_carries;
  logic [15:0] p_limit_up;
  logic [15:0] p_held_up;
  logic [1:0][12:0] p_plus;    // held range low parts with carries in
  logic [1:0][3:0]  p_carry_in;
  logic     p_bypass;   // record taken from a result not yet in the macro
  loop_rec_t p_bypass_rec;
  loop_rec_t p_rec_read;
  logic [32:0] p_end_init; // end offset plus the initial window
  logic     p_same;     // the update holds an operation of the same slot
  logic     p_last;     // the newest result is of the same slot
  logic [32:0] d_end_init;
  lane_t    d_lane;
  lane_t    d_lane_load;
  logic     d_valid;
  conn_se_t d_word;
  loop_rec_t d_rec;
  pre_t     d_pre;
  logic     d_chain;    // record comes from the operation now leaving the update
  result_t  u_result;
  result_t [2:0] last;  // last[0] newest
  logic     last_new;   // last[0] left the update stage since the last go
  logic        floor_write;      // the floors of one connection are written at the next edge
  logic [5:0]  floor_write_conn;
  conn_floor_t floor_write_data;
  logic [3:0]  floor_write_freed; // the slots whose frees it records
  logic [PARTS-1:0] b_floor_hit; // part k's stream has ended by its connection's floors
  logic        side_pend_valid;  // side record of last[0] to write
  logic [7:0]  side_pend_slot;
  rec_upper_t  side_pend_upper;

  conn_se_t b_word_eff;
  conn_se_t r_word_eff;
  conn_se_t x_word_eff;
  conn_se_t p_word_eff;
  conn_se_t d_word_eff;

  // Connection matches with the newest result are registered one cycle ahead.
  logic b_snoop;
  logic r_snoop;
  logic x_snoop;
  logic p_snoop;

  assign r_word_eff = snoop(r_word, r_snoop && last_new, last[0]);
  assign x_word_eff = snoop(x_word, x_snoop && last_new, last[0]);
  assign p_word_eff = snoop(p_word, p_snoop && last_new, last[0]);
  // The update's connection match with the result ahead of it is registered.
  logic d_conn_chain;

  assign d_word_eff = snoop(d_word, d_conn_chain && last_new, last[0]);

  // MEMORIES
  logic             conn_wr_en;
  logic [5:0]       conn_wr_addr;
  logic [63:0]      conn_wr_data;
  logic             conn_rd_en;
  logic [5:0]       conn_rd_addr;
  logic [63:0]      conn_rd_data;

  logic [1:0]       rec_wr_en;
  logic [1:0]       rec_wr_low;   // the write takes the lower half too
  logic [1:0][1:0]  rec_wr_half;  // bank, half
  logic [1:0][6:0]  rec_wr_addr;
  logic [1:0][127:0] rec_wr_data;
  logic [1:0]       rec_rd_en;
  logic [1:0][6:0]  rec_rd_addr;
  logic [1:0][127:0] rec_rd_data;

  // A side record writes only the upper half, which holds the flags and the window.
  assign rec_wr_half = {rec_wr_en[1], rec_wr_en[1] && rec_wr_low[1], rec_wr_en[0], rec_wr_en[0] && rec_wr_low[0]};

  pfdm_sram_64x64 u_conn (
    .clk     (clk),
    .wr_en   (conn_wr_en),
    .wr_addr (conn_wr_addr),
    .wr_data (conn_wr_data),
    .rd_en   (conn_rd_en),
    .rd_addr (conn_rd_addr),
    .rd_data (conn_rd_data)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_record
    for (genvar half = 0; half < 2; half++) begin : g_half
      pfdm_sram_128x64 u_sram (
        .clk     (clk),
        .wr_en   (rec_wr_half[bank][half]),
        .wr_addr (rec_wr_addr[bank]),
        .wr_data (rec_wr_data[bank][64*half +: 64]),
        .rd_en   (rec_rd_en[bank]),
        .rd_addr (rec_rd_addr[bank]),
        .rd_data (rec_rd_data[bank][64*half +: 64])
      );
    end
  end

  // ARM AND CLOSE
  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_READ,
    JOB_LATCH,
    JOB_DISCARD,
    JOB_WRITE,
    JOB_EVENT,
    JOB_DONE,
    JOB_RELEASE
  } job_state_t;

  // Only what the jobs use of a record is latched, to keep the load on the macro outputs small.
  typedef struct packed {
    logic        open;
    logic        held;
    logic [8:0]  head;
    logic [8:0]  tail;
    desc_t       desc;
    logic [23:0] window;
    logic [15:0] held_start;
    logic [15:0] held_len;
  } job_rec_t;

  function automatic job_rec_t job_view(input stream_rec_t rec);
    job_rec_t result;
    result.open       = rec.open;
    result.held       = rec.held_len != '0;
    result.head       = rec.held_head;
    result.tail       = rec.held_tail;
    result.desc       = rec.held_desc;
    result.window     = rec.window;
    result.held_start = rec.held_start;
    result.held_len   = rec.held_len;
    return result;
  endfunction

  // Connection credit that a closed stream was charged and has not had back: the window's
  // shortfall from the initial window, and the held range with the gap below it
  function automatic logic [24:0] job_refund(input job_rec_t rec, input logic [23:0] init);
    logic [24:0] shortfall;
    logic [16:0] held_end;
    shortfall = {1'b0, init} - {1'b0, rec.window};
    held_end  = rec.held ? 17'(rec.held_start) + 17'(rec.held_len) : 17'd0;
    return (shortfall[24] ? 25'd0 : shortfall) + 25'(held_end);
  endfunction

  job_state_t        job_state;
  logic              job_arm;
  logic              job_pair;      // arm: second pair of slots
  logic              job_bank;      // bank being discarded
  logic [1:0]        job_mask;      // banks of the current pair
  job_rec_t [1:0]    job_rec;
  conn_se_t          job_word;
  logic              job_request;
  logic              job_active;

  assign job_request = arm_valid || close_valid;
  assign job_active  = job_state != JOB_IDLE;

  // CHECKED STATE
  // core_rst is a plain flop and starts at any value, so the assertions that skip a reset start
  // only once it has been high at two edges in a row, as in every reset from the synchronizer. From
  // the second edge on, every unit's copy of core_rst agrees with this one.
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= core_rst;
    if (core_rst && reset_last)
      reset_seen <= 1'b1;
  end

  // INTAKE
  // wk_ready and cu_ready are flops. A beat accepted while the lookup stage cannot take it waits
  // in its own skid register, and its port closes until the skid drains. Credit returns enter the
  // credit hold, and a return that cannot join the hold waits in the credit skid.
  // A job request closes both ports one cycle later, so the job also waits for empty skids.
  logic              beat_skid_valid;
  logic [5:0]        beat_skid_conn;
  logic              beat_skid_proto;
  part_t [PARTS-1:0] beat_skid_parts;
  logic              credit_skid_valid;
  logic [7:0]        credit_skid_slot;
  logic [15:0]       credit_skid_bytes;

  logic              beat_in;
  logic [5:0]        beat_conn;
  logic              beat_proto;
  part_t [PARTS-1:0] beat_parts;
  logic              credit_in;

  assign beat_in      = beat_skid_valid || (wk_valid && wk_ready);
  assign beat_conn    = beat_skid_valid ? beat_skid_conn : wk_conn;
  assign beat_proto   = beat_skid_valid ? beat_skid_proto : wk_proto;
  assign beat_parts   = beat_skid_valid ? beat_skid_parts : wk_parts;

  // ENDED SLOTS
  // A slot's bit is set when a part that ends its stream leaves the split, and cleared when a part
  // that opens the slot leaves it. Only a credit operation of a slot whose stream has ended can
  // free it, so an operation marks a possible free only when the bit is set as it moves into the
  // split, or a part that ends the stream leaves the split in that cycle.
  logic [SLOTS-1:0] stream_ended;
  logic             credit_may_free;

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active)
      stream_ended <= '0;
    else if (advance && r_lane.valid && r_lane.uses_record && !r_lane.credit) begin
      if (r_lane.fin_here)
        stream_ended[r_lane.slot] <= 1'b1;
      else if (r_lane.route.fresh)
        stream_ended[r_lane.slot] <= 1'b0;
    end
  end

  assign credit_may_free = stream_ended[b_op.cu_slot] ||
                           (r_lane.valid && !r_lane.credit && r_lane.fin_here && r_lane.slot == b_op.cu_slot);

  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst && advance && d_lane.valid && d_lane.credit && u_result.free)
      assert (d_lane.cu_may_free);
  end

  // CREDIT HOLD
  // A return waits in the hold for a second return of its slot and for a return of a slot of its
  // connection in the other bank, and they then take one turn at the lookup, because a return
  // costs the pipeline a whole cycle however few bytes it adds. A return of the other bank joins
  // only while neither the lookup nor the split holds a beat of the connection, because a side
  // return holds back the later beats and credit operations of its slot until its record is
  // written, which costs more cycles than it saves while the connection's streams are sending.
  // The hold is offered once both have joined, once another return waits behind it, or after
  // CREDIT_WAIT cycles. The offer is a flop formed from the next state. An offered hold takes no
  // return, which then waits in the credit skid, so the hold's registers load without the
  // lookup's take, which comes late.
  localparam logic [1:0] CREDIT_WAIT = 2'd3;

  logic        hold_valid;
  logic        hold_pair;
  logic [7:0]  hold_slot;
  logic [15:0] hold_lead;     // first return
  logic [15:0] hold_bytes;    // last return
  logic [16:0] hold_total;
  logic        hold_side;
  logic [7:0]  hold_side_slot;
  logic [15:0] hold_side_bytes;
  logic        hold_side_early;
  logic [1:0]  hold_age;
  logic        hold_offer;
  logic        cu_take;
  logic        hold_open;     // holds returns and is not offered, so a return may join it
  logic        hold_merge;
  logic        hold_conn_busy; // the lookup or the split holds a beat of the hold's connection
  logic        hold_load;
  logic        hold_next;
  logic        side_merge;
  logic        pair_next;
  logic        side_next;
  logic [1:0]  age_next;

  // Beats and credit returns alternate when both wait, so neither side starves.
  logic take_beat;
  logic take_credit;
  logic credit_turn;
  logic credit_pick;
  logic b_leaves;
  logic b_moves;      // the lookup passes a beat, or its first parts, to the split
  logic b_room;
  logic b_cut;        // a frame start follows a stream end in the lookup's beat
  logic [PARTS-1:0] b_now_mask;
  logic [PARTS-1:0] b_rest_mask;
  logic open_for_input;
  logic load_open;      // open_for_input without the reset terms, for the data registers

  assign load_open      = !job_active && advance;
  assign open_for_input = !core_rst && !sweep_active && load_open;
  assign b_room         = !b_op.valid || b_leaves;
  assign credit_pick    = credit_in && (!beat_in || credit_turn);
  assign take_beat      = open_for_input && b_room && beat_in && !credit_pick;
  assign take_credit    = open_for_input && b_room && credit_pick;

  always_ff @(posedge clk) begin
    if (core_rst)
      credit_turn <= 1'b0;
    else if (take_beat && credit_in)
      credit_turn <= 1'b1;
    else if (take_credit)
      credit_turn <= 1'b0;
  end

  logic beat_skid_next;
  logic credit_skid_next;
  logic ports_open_next;

  assign beat_skid_next   = beat_in && !take_beat;
  assign hold_conn_busy   = (b_op.valid && !b_op.credit && b_op.conn == hold_slot[7:2]) ||
                            (r_op.valid && !r_op.credit && r_op.conn == hold_slot[7:2]);
  assign cu_take          = cu_valid && cu_ready;
  assign hold_open        = hold_valid && !hold_offer;
  assign hold_merge       = cu_take && hold_open && !hold_pair && cu_slot == hold_slot;
  assign hold_load        = !hold_valid && (credit_skid_valid || cu_take);
  assign hold_next        = (hold_valid && !take_credit) || hold_load;
  assign side_merge       = cu_take && hold_open && !hold_side && cu_slot[7:2] == hold_slot[7:2] &&
                            cu_slot[0] != hold_slot[0] && !hold_conn_busy;
  assign pair_next        = !hold_load && (hold_pair || hold_merge);
  assign side_next        = !hold_load && (hold_side || side_merge);
  assign age_next         = hold_load ? 2'd0 : (hold_age == CREDIT_WAIT) ? hold_age : hold_age + 2'd1;
  assign credit_skid_next = credit_skid_valid ? hold_valid : (cu_take && hold_valid && !hold_merge && !side_merge);
  assign credit_in        = hold_offer;
  assign ports_open_next  = !core_rst && !sweep_active && !job_request && !job_active;

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active) begin
      beat_skid_valid   <= 1'b0;
      credit_skid_valid <= 1'b0;
      hold_valid        <= 1'b0;
      hold_offer        <= 1'b0;
      wk_ready          <= 1'b0;
      cu_ready          <= 1'b0;
    end else begin
      beat_skid_valid   <= beat_skid_next;
      credit_skid_valid <= credit_skid_next;
      hold_valid        <= hold_next;
      hold_offer        <= hold_next && ((pair_next && side_next) || credit_skid_next || age_next == CREDIT_WAIT);
      wk_ready          <= ports_open_next && !beat_skid_next;
      cu_ready          <= ports_open_next && !credit_skid_next;
    end
  end

  // Hold data; a load takes the skid's return, which is older than the port's
  always_ff @(posedge clk) begin
    hold_age  <= age_next;
    hold_pair <= pair_next;
    hold_side <= side_next;
    if (side_merge) begin
      hold_side_slot  <= cu_slot;
      hold_side_bytes <= cu_bytes;
      hold_side_early <= !hold_pair;
    end
    if (hold_load) begin
      hold_slot  <= credit_skid_valid ? credit_skid_slot : cu_slot;
      hold_lead  <= credit_skid_valid ? credit_skid_bytes : cu_bytes;
      hold_bytes <= credit_skid_valid ? credit_skid_bytes : cu_bytes;
      hold_total <= 17'(credit_skid_valid ? credit_skid_bytes : cu_bytes);
    end else if (hold_merge) begin
      hold_bytes <= cu_bytes;
      hold_total <= hold_total + 17'(cu_bytes);
    end
  end

  // Skid data follows the port while the skid is empty
  logic beat_skid_clk;
  logic credit_skid_clk;

  pfdm_clock_gate u_beat_skid_gate (
    .clk         (clk),
    .enable      (!beat_skid_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_skid_clk)
  );

  pfdm_clock_gate u_credit_skid_gate (
    .clk         (clk),
    .enable      (!credit_skid_valid),
    .test_enable (scan_en),
    .gated_clk   (credit_skid_clk)
  );

  always_ff @(posedge beat_skid_clk) begin
    beat_skid_conn  <= wk_conn;
    beat_skid_proto <= wk_proto;
    beat_skid_parts <= wk_parts;
  end

  always_ff @(posedge credit_skid_clk) begin
    credit_skid_slot  <= cu_slot;
    credit_skid_bytes <= cu_bytes;
  end

  logic [PARTS-1:0] beat_mask;

  always_comb begin
    for (int k = 0; k < PARTS; k++)
      beat_mask[k] = beat_parts[k].valid;
  end

  // LOOKUP STAGE
  // The connection word is taken from the youngest older operation of the connection that
  // the macro read could not see, else from the macro.
  // The matches are made at intake against the operations that will sit ahead of it.
  conn_se_t   b_word_in;
  logic       take;
  logic       b_load;   // take, or a take lost to a reset
  logic [5:0] take_conn;
  logic       b_match_r;
  logic       b_match_x;
  logic       b_match_p;
  logic       b_match_d;
  logic       b_match_newest;
  logic       b_match_older;

  assign take      = take_beat || take_credit;
  assign b_load    = load_open && b_room && (beat_in || credit_in);
  assign take_conn = credit_pick ? hold_slot[7:2] : beat_conn;

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_match_r      <= b_leaves ? b_op.valid && b_op.conn == take_conn :
                                   r_op.valid && !r_done && r_op.conn == take_conn;
      b_match_x      <= r_lane.valid && r_op.conn == take_conn;
      b_match_p      <= x_lane.valid && x_lane.conn == take_conn;
      b_match_d      <= p_lane.valid && p_lane.conn == take_conn;
      b_match_newest <= d_lane.valid ? d_lane.conn == take_conn : last[0].valid && last[0].conn == take_conn;
      b_match_older  <= d_lane.valid ? last[0].valid && last[0].conn == take_conn :
                                       last[1].valid && last[1].conn == take_conn;
    end else if (b_moves && b_cut) begin
      b_match_r      <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active) begin
      b_snoop <= 1'b0;
      r_snoop <= 1'b0;
      x_snoop <= 1'b0;
      p_snoop <= 1'b0;
    end else if (go) begin
      b_snoop <= advance && d_lane.valid && d_lane.conn == (take ? take_conn : b_op.conn);
      r_snoop <= advance && d_lane.valid && d_lane.conn == (r_load ? b_op.conn : r_op.conn);
      x_snoop <= advance && d_lane.valid && d_lane.conn == r_op.conn;
      p_snoop <= advance && d_lane.valid && d_lane.conn == x_lane.conn;
    end
  end

  // The bypass word is chosen among registers first, so that the macro's late read data passes
  // one select rather than the whole priority chain.
  conn_se_t b_word_bypass;
  logic     b_bypass;
  logic     b_from_macro;

  always_comb begin
    b_word_bypass = b_word;
    if (b_first) begin
      if (b_match_older)
        b_word_bypass = result_word(last[1]);
      if (b_match_newest)
        b_word_bypass = result_word(last[0]);
      if (b_match_d)
        b_word_bypass = d_word_eff;
      if (b_match_p)
        b_word_bypass = p_word_eff;
      if (b_match_x)
        b_word_bypass = x_word_eff;
      if (b_match_r)
        b_word_bypass = r_word_eff;
    end
  end

  assign b_bypass     = b_match_older || b_match_newest || b_match_d || b_match_p || b_match_x || b_match_r;
  assign b_from_macro = b_first && !b_bypass;
  assign b_word_in    = b_from_macro ? conn_se_t'(conn_rd_data) : b_word_bypass;

  assign b_word_eff = snoop(b_word_in, b_snoop && last_new, last[0]);

  // BEAT CUT
  // A frame start behind a stream end in one beat is looked up apart from it, because the end
  // may free the slot that the start must take. The parts up to the first stream end go on, and
  // the rest stay in lookup as a beat of their own, which waits there for the end to leave the
  // update like any lookup behind a possible free. The rest takes its connection word from the
  // split stage, as a new beat behind it would, so the routed word never loops back into lookup.
  always_comb begin
    logic [PARTS-1:0] mask;
    part_t [PARTS-1:0] parts;
    part_t            part;
    logic             ended;
    logic             start_behind;

    mask         = b_op.mask;
    parts        = b_op.parts;
    ended        = 1'b0;
    start_behind = 1'b0;
    b_rest_mask  = '0;
    for (int k = 0; k < PARTS; k++) begin
      part = parts[k];
      if (ended) begin
        b_rest_mask[k] = mask[k];
        if (mask[k] && part.start)
          start_behind = 1'b1;
      end
      if (mask[k] && part.fin && part.fend)
        ended = 1'b1;
    end
    b_cut      = start_behind;
    b_now_mask = b_cut ? mask & ~b_rest_mask : mask;
  end

  // Slot match and allocation, in frame order so that two new streams of one beat take
  // slots in that order. A frame of a stream that a free slot or the connection's floors remember
  // as ended opens nothing.
  logic [4*PARTS-1:0]     b_id_equal;  // part k's stream ID equals slot s's, bit 4k+s (SLOT ID TABLE)
  logic [PARTS*PARTS-1:0] b_same_id;   // parts k and j of the beat have one stream ID, bit PARTS*k+j
  route_t [PARTS-1:0] b_routes;
  conn_se_t           b_word_routed;
  logic               b_alone_fresh;  // a lone part in the lookup opens a slot
  logic [1:0]         b_alone_index;

  always_comb begin
    logic [PARTS-1:0]      word_hit;
    logic [PARTS-1:0][1:0] word_index;
    logic [PARTS-1:0]      fresh;
    logic [3:0][1:0]       free_list;
    logic [2:0]            free_total;
    logic [2:0]            used;
    logic                  new_hit;
    logic [1:0]            new_index;
    logic [PARTS-1:0]      ended_any;
    logic [PARTS-1:0][1:0] ended_rank;
    logic [1:0]            free_below;
    logic [1:0]            slot_index;
    logic [PARTS-1:0]      mask;
    part_t [PARTS-1:0]     parts;
    part_t                 part;
    logic [3:0]            open;
    logic [3:0]            finished;
    route_t [PARTS-1:0]    routes;
    route_t                route;
    route_t                earlier;

    mask     = b_now_mask;
    parts    = b_op.parts;
    open     = b_word_eff.open;
    finished = b_word_eff.finished;

    // Every part against the open slots, all at once
    for (int k = 0; k < PARTS; k++) begin
      word_hit[k]   = 1'b0;
      word_index[k] = '0;
      for (int s = 3; s >= 0; s--) begin
        if (open[s] && b_id_equal[4*k + s]) begin
          word_hit[k]   = 1'b1;
          word_index[k] = 2'(s);
        end
      end
    end

    // Free slots that remember a part's stream, with the number of free slots below them. The
    // earlier parts of a beat take the lowest free slots, so their count alone tells whether they
    // took the one that a later part finds.
    ended_any  = '0;
    ended_rank = '0;
    for (int k = 0; k < PARTS; k++) begin
      free_below = '0;
      for (int s = 0; s < 4; s++) begin
        if (finished[s] && b_id_equal[4*k + s]) begin
          ended_any[k]  = 1'b1;
          ended_rank[k] = free_below;
        end
        if (!open[s])
          free_below = free_below + 2'd1;
      end
    end

    // Free slots, lowest first
    free_list  = '0;
    free_total = '0;
    for (int s = 0; s < 4; s++) begin
      if (!open[s]) begin
        free_list[free_total[1:0]] = 2'(s);
        free_total = free_total + 3'd1;
      end
    end

    // The split's free flag needs only the route of a lone part, formed here apart from the
    // allocation chain
    b_alone_fresh = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      part = parts[k];
      if (mask[k])
        b_alone_fresh = !b_op.credit && part.start && !word_hit[k] && !ended_any[k] && !b_floor_hit[k] &&
                        free_total != '0;
    end
    b_alone_index = free_list[0];

    // Allocation; a part may find the stream that an earlier part of the beat opened
    fresh  = '0;
    used   = '0;
    routes = '0;
    for (int k = 0; k < PARTS; k++) begin
      part      = parts[k];
      route     = '0;
      new_hit   = 1'b0;
      new_index = '0;
      for (int j = 0; j < PARTS; j++) begin
        earlier = routes[j];
        if (j < k && fresh[j] && b_same_id[PARTS*k + j]) begin
          new_hit   = 1'b1;
          new_index = earlier.index;
        end
      end
      slot_index = free_list[used[1:0]];
      if (!b_op.credit && mask[k]) begin
        if (word_hit[k]) begin
          route.hit   = 1'b1;
          route.index = word_index[k];
        end else if (new_hit) begin
          route.hit   = 1'b1;
          route.index = new_index;
        end else if ((ended_any[k] && 3'(ended_rank[k]) >= used) || b_floor_hit[k]) begin
          route = '0;
        end else if (part.start && used < free_total) begin
          fresh[k]    = 1'b1;
          route.fresh = 1'b1;
          route.index = slot_index;
          open[slot_index] = 1'b1;
          used = used + 3'd1;
        end else if (part.start) begin
          route.noslot = 1'b1;
        end
      end
      routes[k] = route;
    end

    b_routes               = routes;
    b_word_routed          = b_word_eff;
    b_word_routed.open     = open;
    b_word_routed.finished = finished & ~open;
  end

  // PENDING FREES
  // A lookup waits while an older operation of its connection that may free a slot is still
  // ahead of the update, but only if that free can change its routes: a frame start that finds
  // no open slot, or a part that finds a slot about to close. The open bits come from the
  // bypass word, which is the source whenever an operation of the connection is ahead, so the
  // macro's read data stays off the stage's enables.
  logic [3:0] free_mask;    // slots of the lookup's connection that an operation ahead may free
  logic [3:0] side_mask;    // side returns ahead, which may free, until their records are written
  logic [3:0] use_mask;     // records ahead, until they are in the memory
  logic [3:0] wait_mask;
  logic       b_lookup;
  logic       b_credit_wait;
  logic       b_needs_frees;
  logic       b_hazard;
  conn_se_t   b_word_check;

  always_comb begin
    part_t [PARTS-1:0] parts;
    part_t             part;
    route_t [PARTS-1:0] routes;
    route_t             route;
    logic   [PARTS-1:0] mask;
    lane_t  [2:0]       lanes;
    lane_t              lane;
    free_mask = '0;
    side_mask = '0;
    use_mask  = '0;
    parts     = r_op.parts;
    routes    = r_op.routes;
    mask      = r_op.mask;
    if (r_op.valid && r_op.conn == b_op.conn) begin
      if (r_op.credit) begin
        if (r_op.cu_may_free)
          free_mask[r_op.cu_slot[1:0]] = 1'b1;
        use_mask[r_op.cu_slot[1:0]] = 1'b1;
        if (r_op.cu_side)
          side_mask[r_op.cu_side_slot[1:0]] = 1'b1;
      end
      for (int k = 0; k < PARTS; k++) begin
        part = parts[k];
        route = routes[k];
        if (mask[k] && part.fin && part.fend)
          free_mask[route.index] = 1'b1;
        if (mask[k] && (route.hit || route.fresh))
          use_mask[route.index] = 1'b1;
      end
    end

    lanes = {d_lane, p_lane, x_lane};
    for (int k = 0; k < 3; k++) begin
      lane = lanes[k];
      if (lane.valid && lane.conn == b_op.conn) begin
        if (lane_may_free(lane))
          free_mask[lane.slot[1:0]] = 1'b1;
        if (lane.uses_record)
          use_mask[lane.slot[1:0]] = 1'b1;
        if (lane.side)
          side_mask[lane.side_slot[1:0]] = 1'b1;
      end
    end

    // The floors take a free two cycles after it leaves the update, so it counts two cycles more.
    if (last_new && last[0].valid && last[0].conn == b_op.conn)
      free_mask = free_mask | last[0].freed;
    if (floor_write && floor_write_conn == b_op.conn)
      free_mask = free_mask | floor_write_freed;

    // The newest result is written a cycle later, so it counts one cycle more.
    if (last_new && last[0].valid && last[0].used && last[0].conn == b_op.conn)
      use_mask[last[0].slot[1:0]] = 1'b1;
    if (last_new && side_pend_valid && side_pend_slot[7:2] == b_op.conn)
      side_mask[side_pend_slot[1:0]] = 1'b1;
  end

  assign wait_mask = free_mask | side_mask;

  assign b_word_check = snoop(b_word_bypass, b_snoop && last_new, last[0]);

  always_comb begin
    part_t [PARTS-1:0] parts;
    part_t             part;
    logic              hit;
    logic [1:0]        index;
    logic [3:0]        open;
    logic [PARTS-1:0]  mask;
    parts         = b_op.parts;
    open          = b_word_check.open;
    mask          = b_now_mask;
    b_needs_frees = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      part  = parts[k];
      hit   = 1'b0;
      index = '0;
      for (int s = 3; s >= 0; s--) begin
        if (open[s] && b_id_equal[4*k + s]) begin
          hit   = 1'b1;
          index = 2'(s);
        end
      end
      if (mask[k] && ((part.start && !hit) || (hit && wait_mask[index])))
        b_needs_frees = 1'b1;
    end
  end

  assign b_lookup = b_op.valid && !b_op.credit && (b_op.mask != '0);
  // A credit operation waits while a side return of its slot is ahead, and one with a side return
  // while any record of the side slot is ahead, so that the side record is read current from the
  // memory and never needs the bypass.
  assign b_credit_wait = b_op.valid && b_op.credit &&
                         (side_mask[b_op.cu_slot[1:0]] ||
                          (b_op.cu_side && (use_mask[b_op.cu_side_slot[1:0]] || side_mask[b_op.cu_side_slot[1:0]])));

  assign b_hazard = (b_lookup && (wait_mask != '0) && (b_from_macro || b_needs_frees)) || b_credit_wait;

  // A beat reaches the lookup a cycle before the payload writer has its cell numbers, and joins
  // them on its move into the split. The writer holds them until the move that takes the beat's
  // last part, so the rest of a cut beat finds them too.
  logic              b_cells;
  part_t [PARTS-1:0] b_parts_cells;

  assign b_cells  = b_op.credit || pw_valid;
  assign b_moves  = advance && b_op.valid && !b_hazard && b_cells && r_free;
  assign b_leaves = b_moves && !b_cut;
  assign pw_ready = b_leaves && !b_op.credit;

  // The payload writer forms its state for both outcomes of the take and selects it in the next
  // cycle with these copies, one for its state and one for wk_ready, which is placed apart.
  for (genvar k = 0; k < 2; k++) begin : g_pw_taken
    (* keep *) always_ff @(posedge clk) begin
      pw_taken[k] <= pw_ready;
    end
  end

  // LOOKUP DATA BANKS
  // The lookup register keeps only what its own stage reads (flags, connection and the credit
  // slots). The rest of its beat or credit operation waits in one of two banks. The bank
  // that the lookup does not use loads the intake's beat and the credit hold in every cycle with
  // an input, and a load of the lookup only turns b_bank to it, so the lookup's late load drives
  // one flop and the narrow fields instead of some 400 enables.
  typedef struct packed {
    part_t [PARTS-1:0] parts;
    logic [15:0]       cu_bytes;
    logic              cu_pair;
    logic [15:0]       cu_lead;
    logic [16:0]       cu_total;
    logic [15:0]       cu_side_bytes;
    logic              cu_side_early;
  } lookup_data_t;

  lookup_data_t [1:0] b_bank_data;
  lookup_data_t       b_data;      // the lookup's bank
  logic               b_bank;
  logic [PARTS:0]     b_bank_copy; // one per part and one for the credit fields

  for (genvar j = 0; j < 2; j++) begin : g_lookup_bank
    logic bank_clk;

    pfdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (b_bank != 1'(j) && (beat_in || credit_in)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      b_bank_data[j].parts         <= beat_parts;
      b_bank_data[j].cu_bytes      <= hold_bytes;
      b_bank_data[j].cu_pair       <= hold_pair;
      b_bank_data[j].cu_lead       <= hold_lead;
      b_bank_data[j].cu_total      <= hold_total;
      b_bank_data[j].cu_side_bytes <= hold_side_bytes;
      b_bank_data[j].cu_side_early <= hold_side_early;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active)
      b_bank <= 1'b0;
    else if (b_load)
      b_bank <= !b_bank;
  end

  // Each part's select and the credit fields' select take a copy of the bank flop of their own,
  // which synthesis must not merge, so no single flop drives the 400 selects.
  (* keep *) always_ff @(posedge clk) begin
    if (core_rst || sweep_active)
      b_bank_copy <= '0;
    else if (b_load)
      b_bank_copy <= ~b_bank_copy;
  end

  always_comb begin
    lookup_data_t      data0;
    lookup_data_t      data1;
    part_t [PARTS-1:0] parts0;
    part_t [PARTS-1:0] parts1;
    part_t [PARTS-1:0] parts;
    data0  = b_bank_data[0];
    data1  = b_bank_data[1];
    parts0 = data0.parts;
    parts1 = data1.parts;
    for (int k = 0; k < PARTS; k++)
      parts[k] = b_bank_copy[k] ? parts1[k] : parts0[k];
    b_data.parts         = parts;
    b_data.cu_bytes      = b_bank_copy[PARTS] ? data1.cu_bytes : data0.cu_bytes;
    b_data.cu_pair       = b_bank_copy[PARTS] ? data1.cu_pair : data0.cu_pair;
    b_data.cu_lead       = b_bank_copy[PARTS] ? data1.cu_lead : data0.cu_lead;
    b_data.cu_total      = b_bank_copy[PARTS] ? data1.cu_total : data0.cu_total;
    b_data.cu_side_bytes = b_bank_copy[PARTS] ? data1.cu_side_bytes : data0.cu_side_bytes;
    b_data.cu_side_early = b_bank_copy[PARTS] ? data1.cu_side_early : data0.cu_side_early;
  end

  always_comb begin
    part_t [PARTS-1:0] parts;
    part_t             part;
    parts = b_data.parts;
    for (int k = 0; k < PARTS; k++) begin
      part             = parts[k];
      part.cell_id     = pw_cell[k];
      b_parts_cells[k] = part;
    end
  end

  // The reset clears only the valid bits, so the loads are enabled without it. Of the parts, the
  // lookup reads only the flags, and synthesis keeps only those flops. The connection word is
  // only read after the lookup's first cycle, so it loads in every cycle.
  always_ff @(posedge clk) begin
    if (b_load) begin
      b_op.credit     <= credit_pick;
      b_op.conn       <= take_conn;
      b_op.proto      <= beat_proto;
      b_op.mask       <= credit_pick ? '0 : beat_mask;
      b_op.parts      <= beat_parts;
      b_op.cu_slot    <= hold_slot;
      b_op.cu_side    <= hold_side;
      b_op.cu_side_slot  <= hold_side_slot;
    end else if (b_moves && b_cut) begin
      b_op.mask <= b_rest_mask;
    end
    b_word <= b_word_eff;

    if (take) begin
      b_op.valid <= take_credit || (beat_mask != '0);
      b_first    <= 1'b1;
    end else begin
      if (b_leaves)
        b_op.valid <= 1'b0;
      b_first <= b_moves && b_cut;
    end
    if (core_rst || sweep_active) begin
      b_op.valid <= 1'b0;
      b_first    <= 1'b0;
    end
  end

  // SLOT ID TABLE
  // Every slot's full stream ID is kept in flops, because neither context memory has room for it.
  // A part that opens a slot writes its ID from the split. The parts of a beat are compared with
  // their connection's four IDs at intake, so the lookup reads registered matches and the macro's
  // late word meets only the open and finished bits. An operation that moves into the split as a
  // beat enters the lookup writes the table a cycle too late for that beat, which therefore takes
  // the new slots of that operation from compares with its parts, registered beside it. The
  // matches are carried over while the beat waits in the lookup.
  // The table's flops take plain enables, not clock gates. Its gates' clones came out of the tree
  // about 80 ps later than the other registers, which cost setup and hold across the block.
  logic [SLOTS-1:0][61:0]      slot_id;
  logic [3:0]                  id_write;       // the split writes this slot of its connection
  logic [3:0][61:0]            id_write_data;
  logic [3:0][61:0]            table_ids;      // the intake connection's four slots
  logic [4*PARTS-1:0]          b_id_table;
  logic [PARTS*PARTS-1:0]      b_split_id;     // against the parts of the operation that entered the split
  logic                        b_split_check;  // that operation entered the split as this one entered the lookup

  always_comb begin
    route_t [PARTS-1:0] routes;
    part_t  [PARTS-1:0] parts;
    routes        = r_op.routes;
    parts         = r_op.parts;
    id_write      = '0;
    id_write_data = '0;
    for (int k = 0; k < PARTS; k++) begin
      if (r_op.valid && !r_op.credit && routes[k].fresh) begin
        id_write[routes[k].index]      = 1'b1;
        id_write_data[routes[k].index] = parts[k].sid;
      end
    end
  end

  // The split's write reaches the table a cycle later, from registers beside it. Its slot decode
  // ends in a flop per slot, so the split's routes no longer drive 15,872 enables across the table.
  // A read of the table takes the write still in flight.
  logic [SLOTS-1:0] id_slot_load;   // one flop per slot, written from id_late_data
  logic [3:0]       id_late;        // slot s of id_late_conn is written this cycle
  logic [5:0]       id_late_conn;
  logic [3:0][61:0] id_late_data;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++)
      id_slot_load[slot] <= id_write[slot % 4] && r_op.conn == 6'(slot / 4);
    id_late      <= id_write;
    id_late_conn <= r_op.conn;
    id_late_data <= id_write_data;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_id
    logic [61:0] id;

    always_ff @(posedge clk) begin
      if (id_slot_load[slot])
        id <= id_late_data[slot % 4];
    end

    assign slot_id[slot] = id;
  end

  // The table as the split has written it, the write in flight included
  function automatic logic [61:0] table_entry(input logic [5:0] conn, input logic [1:0] s);
    logic [61:0] entry;
    entry = slot_id[{conn, s}];
    if (id_late[s] && id_late_conn == conn)
      entry = id_late_data[s];
    return entry;
  endfunction

  // TABLE COPIES
  // The 64-to-1 read takes two cycles. While a beat moves from the walker's s2 stage into s3, an
  // 8-to-1 select in each group of eight connections loads near_ids, which then holds the four
  // entries of s3's connection in every group. While the beat moves on to the walker's output or
  // skid, an 8-to-1 select among the groups loads copies that follow those registers, and the beat
  // skid keeps a third copy. Every copy takes the split's writes of its own connection, so at
  // intake it equals the table.
  logic [3:0][61:0] near_ids [8];   // group g: slots of connection {g, s3's low bits}
  logic [3:0][61:0] near_next [8];
  logic [3:0][61:0] ahead_ids;      // slots of the walker's s3 connection
  logic [3:0][61:0] wk_ids;         // slots of wk_conn
  logic [3:0][61:0] wk_skid_ids;    // slots of the walker's skid connection
  logic [3:0][61:0] beat_skid_ids;  // slots of beat_skid_conn while the skid holds
  logic [5:0]       wk_skid_conn;
  logic [3:0][61:0] wk_ids_now;     // the copies with the split's write of this cycle
  logic [3:0][61:0] wk_skid_ids_now;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int s = 0; s < 4; s++) begin
        logic [5:0] early;
        logic [5:0] ahead;
        early = {3'(g), wk_early_conn[s]};
        ahead = wk_ahead_conn[s];
        ahead[5:3] = 3'(g);
        if (wk_early_load) begin
          near_next[g][s] = table_entry(early, 2'(s));
          if (id_write[s] && r_op.conn == early)
            near_next[g][s] = id_write_data[s];
        end else begin
          near_next[g][s] = near_ids[g][s];
          if (id_write[s] && r_op.conn == ahead)
            near_next[g][s] = id_write_data[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++)
      near_ids[g] <= near_next[g];
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [5:0]       ahead;
      logic [3:0][61:0] group;
      ahead = wk_ahead_conn[s];
      group = near_ids[ahead[5:3]];
      ahead_ids[s] = group[s];
      if (id_write[s] && r_op.conn == ahead)
        ahead_ids[s] = id_write_data[s];
      wk_ids_now[s] = wk_ids[s];
      if (id_write[s] && r_op.conn == wk_conn)
        wk_ids_now[s] = id_write_data[s];
      wk_skid_ids_now[s] = wk_skid_ids[s];
      if (id_write[s] && r_op.conn == wk_skid_conn)
        wk_skid_ids_now[s] = id_write_data[s];
    end
  end

  // Neither the table nor its copies are reset. The copies match the table once s3 has loaded
  // twice after the first edge, since from that edge on every s3 load is also an s2 load.
  logic       ids_clocked = 1'b0;
  logic [1:0] ids_loads = '0;   // s3 loads after the first edge, up to two

  always_ff @(posedge clk) begin
    ids_clocked <= 1'b1;
    if (ids_clocked && wk_early_load && ids_loads != 2'd2)
      ids_loads <= ids_loads + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (ids_loads == 2'd2 && !core_rst) begin
      for (int g = 0; g < 8; g++) begin
        for (int s = 0; s < 4; s++) begin
          logic [5:0]       ahead;
          logic [3:0][61:0] group;
          ahead = wk_ahead_conn[s];
          ahead[5:3] = 3'(g);
          group = near_ids[g];
          assert (group[s] === table_entry(ahead, 2'(s)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wk_ahead_go) begin
      wk_skid_conn <= wk_ahead_conn[0];
      wk_skid_ids  <= ahead_ids;
    end else begin
      wk_skid_ids  <= wk_skid_ids_now;
    end
    if (wk_ahead_load)
      wk_ids <= wk_ahead_skid ? wk_skid_ids_now : ahead_ids;
    else
      wk_ids <= wk_ids_now;
  end

  // An empty skid loads the IDs of the port's beat with its data, and a full one takes the writes
  // of its own connection, which is what table_ids gives in both cases.
  always_ff @(posedge clk) begin
    beat_skid_ids <= table_ids;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      table_ids[s] = beat_skid_valid ? beat_skid_ids[s] : wk_ids[s];
      if (id_write[s] && r_op.conn == beat_conn)
        table_ids[s] = id_write_data[s];
    end
  end

  // Copies against a direct read of the table
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst && beat_in) begin
      for (int s = 0; s < 4; s++)
        assert ((id_write[s] && r_op.conn == beat_conn) || table_ids[s] === table_entry(beat_conn, 2'(s)));
    end
  end

  // INTAKE COMPARES
  // The walker's beat and the skid's beat are compared apart, each with its own table copy and
  // with the split's write, and the results are picked after the compares. Picking the IDs first
  // put beat_skid_valid's buffer tree and the write's connection match ahead of 62-bit compares
  // (r21: -229.8 ps from wk_conn, -141.8 ps from beat_skid_valid).
  // A lookup that loads takes over from an operation that leaves it, so only a move sets the check.
  // Its compares load in every cycle, because they are read only behind a move.
  logic [3:0]             wk_write_hit;     // the split writes slot s of the walker's connection
  logic [3:0]             skid_write_hit;
  logic [4*PARTS-1:0]     wk_id_match;
  logic [4*PARTS-1:0]     skid_id_match;
  logic [PARTS*PARTS-1:0] wk_same_id;
  logic [PARTS*PARTS-1:0] skid_same_id;
  logic [PARTS*PARTS-1:0] wk_leaving_id;
  logic [PARTS*PARTS-1:0] skid_leaving_id;
  logic [4*PARTS-1:0]     intake_id_table;
  logic [PARTS*PARTS-1:0] intake_same_id;
  logic [PARTS*PARTS-1:0] leaving_id;       // the intake's parts against the lookup's

  always_comb begin
    part_t [PARTS-1:0] leaving;
    leaving = b_data.parts;
    for (int s = 0; s < 4; s++) begin
      wk_write_hit[s]   = id_write[s] && r_op.conn == wk_conn;
      skid_write_hit[s] = id_write[s] && r_op.conn == beat_skid_conn;
    end
    for (int k = 0; k < PARTS; k++) begin
      for (int s = 0; s < 4; s++) begin
        wk_id_match[4*k + s]   = wk_write_hit[s] ? wk_parts[k].sid == id_write_data[s] :
                                                   wk_parts[k].sid == wk_ids[s];
        skid_id_match[4*k + s] = skid_write_hit[s] ? beat_skid_parts[k].sid == id_write_data[s] :
                                                     beat_skid_parts[k].sid == beat_skid_ids[s];
      end
      for (int j = 0; j < PARTS; j++) begin
        wk_same_id[PARTS*k + j]      = wk_parts[k].sid == wk_parts[j].sid;
        skid_same_id[PARTS*k + j]    = beat_skid_parts[k].sid == beat_skid_parts[j].sid;
        wk_leaving_id[PARTS*k + j]   = wk_parts[k].sid == leaving[j].sid;
        skid_leaving_id[PARTS*k + j] = beat_skid_parts[k].sid == leaving[j].sid;
      end
    end
    intake_id_table = beat_skid_valid ? skid_id_match : wk_id_match;
    intake_same_id  = beat_skid_valid ? skid_same_id : wk_same_id;
    leaving_id      = beat_skid_valid ? skid_leaving_id : wk_leaving_id;
  end

  // The picked matches against compares of the beat's parts as the lookup reads them
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      part_t [PARTS-1:0] leaving;
      leaving = b_data.parts;
      for (int k = 0; k < PARTS; k++) begin
        for (int s = 0; s < 4; s++)
          assert ($isunknown({beat_parts[k].sid, table_ids[s]}) || intake_id_table[4*k + s] == (beat_parts[k].sid == table_ids[s]));
        for (int j = 0; j < PARTS; j++) begin
          assert ($isunknown({beat_parts[k].sid, beat_parts[j].sid}) || intake_same_id[PARTS*k + j] == (beat_parts[k].sid == beat_parts[j].sid));
          assert ($isunknown({beat_parts[k].sid, leaving[j].sid}) || leaving_id[PARTS*k + j] == (beat_parts[k].sid == leaving[j].sid));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    b_split_id <= b_cut ? b_same_id : leaving_id;
    if (b_load) begin
      b_id_table <= intake_id_table;
      b_same_id  <= intake_same_id;
    end else begin
      b_id_table <= b_id_equal;
    end
    if (core_rst || sweep_active)
      b_split_check <= 1'b0;
    else
      b_split_check <= b_moves && (b_cut || b_op.conn == beat_conn);
  end

  always_comb begin
    route_t [PARTS-1:0] routes;
    routes     = r_op.routes;
    b_id_equal = b_id_table;
    if (b_split_check) begin
      for (int j = 0; j < PARTS; j++) begin
        if (routes[j].fresh) begin
          for (int k = 0; k < PARTS; k++)
            b_id_equal[4*k + 32'(routes[j].index)] = b_split_id[PARTS*k + j];
        end
      end
    end
  end

  // ENDED STREAM FLOORS
  // Each connection keeps, per stream ID class, its newest ended stream and marks of the
  // FLOOR_MARKS streams below it, in flops on enables; every stream further below has ended. Every stream is
  // recorded when its slot is freed, two cycles after the free leaves the update, and ARM and the
  // sweep clear the connection's floors.
  // The floors are read like the slot ID table, over two cycles into copies that take every write
  // of their own connection, one from the walker's connection for the lookup and one from the
  // split's for the record. Class k's copies select with the walker's column-k connection copy.
  conn_floor_t [CONNS-1:0] floor_table;

  for (genvar conn = 0; conn < CONNS; conn++) begin : g_floor
    conn_floor_t entry;

    always_ff @(posedge clk) begin
      if (floor_write && floor_write_conn == 6'(conn))
        entry <= floor_write_data;
    end

    assign floor_table[conn] = entry;
  end

  // Lookup copies
  conn_floor_t near_floor [8];       // group g: connection {g, s3's low bits}
  conn_floor_t near_floor_next [8];
  conn_floor_t ahead_floor;
  conn_floor_t wk_floor;
  conn_floor_t wk_skid_floor;
  conn_floor_t beat_skid_floor;
  conn_floor_t table_floor;
  conn_floor_t table_floor_now;
  conn_floor_t b_floor;
  conn_floor_t b_floor_now;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      floor_t [3:0] kinds;
      for (int k = 0; k < 4; k++) begin
        logic [5:0]  early;
        logic [5:0]  ahead;
        conn_floor_t entry;
        early = {3'(g), wk_early_conn[k]};
        ahead = wk_ahead_conn[k];
        ahead[5:3] = 3'(g);
        entry = wk_early_load ? floors_after(floor_table[early], early, floor_write, floor_write_conn, floor_write_data) :
                                floors_after(near_floor[g], ahead, floor_write, floor_write_conn, floor_write_data);
        kinds[k] = kind_of(entry, k);
      end
      near_floor_next[g] = kinds;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++)
      near_floor[g] <= near_floor_next[g];
  end

  always_comb begin
    floor_t [3:0] kinds;
    for (int k = 0; k < 4; k++) begin
      logic [5:0]  ahead;
      conn_floor_t entry;
      ahead = wk_ahead_conn[k];
      entry = floors_after(near_floor[ahead[5:3]], ahead, floor_write, floor_write_conn, floor_write_data);
      kinds[k] = kind_of(entry, k);
    end
    ahead_floor = kinds;
  end

  always_ff @(posedge clk) begin
    if (wk_ahead_go)
      wk_skid_floor <= ahead_floor;
    else
      wk_skid_floor <= floors_after(wk_skid_floor, wk_skid_conn, floor_write, floor_write_conn, floor_write_data);
    if (wk_ahead_load && !wk_ahead_skid)
      wk_floor <= ahead_floor;
    else if (wk_ahead_load)
      wk_floor <= floors_after(wk_skid_floor, wk_skid_conn, floor_write, floor_write_conn, floor_write_data);
    else
      wk_floor <= floors_after(wk_floor, wk_conn, floor_write, floor_write_conn, floor_write_data);
    beat_skid_floor <= table_floor_now;
  end

  assign table_floor     = beat_skid_valid ? beat_skid_floor : wk_floor;
  assign table_floor_now = floors_after(table_floor, beat_conn, floor_write, floor_write_conn, floor_write_data);
  assign b_floor_now     = floors_after(b_floor, b_op.conn, floor_write, floor_write_conn, floor_write_data);

  // The lookup's matches are registered from the next floors, at intake and while a beat waits.
  // As for the slot IDs, the walker's and the skid's beats are matched apart and picked after.
  logic [PARTS-1:0] wk_floor_hit;
  logic [PARTS-1:0] skid_floor_hit;

  always_comb begin
    logic wk_floor_write;
    logic skid_floor_write;
    wk_floor_write   = floor_write && floor_write_conn == wk_conn;
    skid_floor_write = floor_write && floor_write_conn == beat_skid_conn;
    for (int k = 0; k < PARTS; k++) begin
      wk_floor_hit[k]   = wk_floor_write ? key_covered(floor_write_data, wk_parts[k].sid) :
                                           key_covered(wk_floor, wk_parts[k].sid);
      skid_floor_hit[k] = skid_floor_write ? key_covered(floor_write_data, beat_skid_parts[k].sid) :
                                             key_covered(beat_skid_floor, beat_skid_parts[k].sid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      for (int k = 0; k < PARTS; k++)
        assert ($isunknown({beat_parts[k].sid, table_floor_now}) ||
                (beat_skid_valid ? skid_floor_hit[k] : wk_floor_hit[k]) == key_covered(table_floor_now, beat_parts[k].sid));
    end
  end

  always_ff @(posedge clk) begin
    part_t [PARTS-1:0] waiting;
    waiting = b_data.parts;
    b_floor <= b_load ? table_floor_now : b_floor_now;
    for (int k = 0; k < PARTS; k++)
      b_floor_hit[k] <= b_load ? (beat_skid_valid ? skid_floor_hit[k] : wk_floor_hit[k]) :
                                 key_covered(b_floor_now, waiting[k].sid);
  end

  // Copies against a direct read of the floors. Neither is reset, so the near copies are checked
  // from the point at which the ID table's copies are, and the rest after a reset.
  always_ff @(posedge clk) begin
    if (ids_loads == 2'd2 && !core_rst) begin
      for (int g = 0; g < 8; g++) begin
        for (int k = 0; k < 4; k++) begin
          logic [5:0] ahead;
          ahead = wk_ahead_conn[k];
          ahead[5:3] = 3'(g);
          assert (kind_of(near_floor[g], k) === kind_of(floor_table[ahead], k));
        end
      end
    end
    if (reset_seen && !core_rst) begin
      if (beat_in)
        assert (table_floor === floor_table[beat_conn]);
      if (b_op.valid && !b_op.credit) begin
        part_t [PARTS-1:0] waiting;
        logic [PARTS-1:0]  mask;
        waiting = b_data.parts;
        mask    = b_op.mask;
        assert (b_floor === floor_table[b_op.conn]);
        for (int k = 0; k < PARTS; k++)
          assert (!mask[k] || b_floor_hit[k] == key_covered(floor_table[b_op.conn], waiting[k].sid));
      end
    end
  end

  // Record copies. The split's connection selects within each group of eight, and the record stage's
  // among the groups, so a free finds its connection's floors and its slots' keys in the update. No
  // slot that an operation may free is allocated again before the free has left the update, so the
  // keys need none of the table's writes.
  conn_floor_t    x_floor_group [8];  // group g: connection {g, x's low bits}
  end_key_t [3:0] x_key_group [8];
  conn_floor_t    p_floor;
  end_key_t [3:0] p_keys;
  conn_floor_t    d_floor;
  end_key_t [3:0] d_keys;
  end_key_t       d_part_key;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      logic [5:0] from;
      logic [5:0] kept;
      from = {3'(g), r_lane.conn[2:0]};
      kept = {3'(g), x_lane.conn[2:0]};
      if (advance_copy[0]) begin
        end_key_t [3:0] keys;
        for (int s = 0; s < 4; s++) begin
          logic [61:0] id;
          id = table_entry(from, 2'(s));
          keys[s] = end_key(id);
        end
        x_floor_group[g] <= floors_after(floor_table[from], from, floor_write, floor_write_conn, floor_write_data);
        x_key_group[g]   <= keys;
      end else begin
        x_floor_group[g] <= floors_after(x_floor_group[g], kept, floor_write, floor_write_conn, floor_write_data);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_copy[0]) begin
      p_floor <= floors_after(x_floor_group[x_lane.conn[5:3]], x_lane.conn, floor_write, floor_write_conn,
                              floor_write_data);
      p_keys  <= x_key_group[x_lane.conn[5:3]];
    end else begin
      p_floor <= floors_after(p_floor, p_lane.conn, floor_write, floor_write_conn, floor_write_data);
    end
    if (advance_copy[1]) begin
      d_floor    <= floors_after(p_floor, p_lane.conn, floor_write, floor_write_conn, floor_write_data);
      d_keys     <= p_keys;
      d_part_key <= end_key(p_lane.sid);
    end else begin
      d_floor    <= floors_after(d_floor, d_lane.conn, floor_write, floor_write_conn, floor_write_data);
    end
  end

  // SPLIT STAGE
  // One part goes on per cycle, the lowest that is left. A part that opens a stream in a slot
  // whose previous stream's end is still on its way to egress waits here until that end has left,
  // so that the new STREAM_OPEN cannot reach the host ahead of the old stream's last beat. The
  // slot is already chosen, so the wait changes no route.
  // The split raises a new stream's open events when the part leaves it.
  logic [PARTS-1:0] r_pick;      // lowest part left, from flops alone
  logic [PARTS-1:0] r_take;
  logic [SLOTS-1:0] ending;      // the stream's end is delivered and not yet out of egress
  logic [SLOTS-1:0] closing;     // ending set by ARM or CLOSE over stored bytes of the stream
  logic [3:0]       r_ending;    // ending bits of the split's connection
  logic [3:0]       b_ending_now;  // ending and closing bits of the lookup's and the split's
  logic [3:0]       b_closing_now; // connections, registered a cycle ahead
  logic [3:0]       r_ending_now;
  logic [3:0]       r_closing_now;
  logic             r_end_wait;
  route_t           r_route;

  always_comb begin
    logic [PARTS-1:0] below;
    logic [PARTS-1:0] mask;
    route_t [PARTS-1:0] routes;
    below   = '0;
    mask    = r_op.mask;
    routes  = r_op.routes;
    r_route = '0;
    for (int k = 0; k < PARTS; k++) begin
      r_pick[k] = mask[k] && (below == '0);
      if (r_pick[k])
        r_route = routes[k];
      below[k] = mask[k];
    end
    r_end_wait = r_route.fresh && r_ending[r_route.index];
    for (int k = 0; k < PARTS; k++)
      r_take[k] = r_pick[k] && !r_end_wait;
  end

  // The split reads its connection's four ending bits from a register, which keeps the 256-bit
  // select off the split's advance and its open events. The register misses a bit set in the
  // cycle before, which is harmless because a part reaches the split with a fresh slot only after
  // every operation ahead that could free that slot, and with it every end cell of the slot's old
  // stream, has left the update.
  logic [3:0] b_ending_next;
  logic [3:0] r_ending_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      b_ending_next[i] = b_ending_now[i] && !(end_left && end_left_slot == {b_op.conn, 2'(i)}) &&
                         !(egress_empty && b_closing_now[i]);
      r_ending_next[i] = r_ending_now[i] && !(end_left && end_left_slot == {r_op.conn, 2'(i)}) &&
                         !(egress_empty && r_closing_now[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active)
      r_ending <= '0;
    else
      r_ending <= r_load ? b_ending_next : r_ending_next;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst && r_op.valid && !r_op.credit && r_route.fresh)
      assert (r_ending[r_route.index] == ending[{r_op.conn, r_route.index}]);
  end

  assign r_done = r_op.credit || ((r_op.mask & ~r_take) == '0);

  // SPLIT FREE FLAG
  // Whether the split will be free is registered a cycle ahead, so the lookup's move and the
  // split's wide load take a flop instead of the split's pick and end wait. After reset the flag
  // equals !r_op.valid || r_done in every cycle. A beat that moves in can leave the split at once
  // only with a lone part, so the flag takes that part's route, which the lookup forms beside its
  // allocation from the macro's read data.
  logic r_free_next;

  function automatic logic first_part_waits(input logic [PARTS-1:0] mask, input route_t [PARTS-1:0] routes,
                                            input logic [3:0] ending4);
    logic found;
    logic waits;
    found = 1'b0;
    waits = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      if (mask[k] && !found) begin
        found = 1'b1;
        waits = routes[k].fresh && ending4[routes[k].index];
      end
    end
    return waits;
  endfunction

  always_comb begin
    logic [PARTS-1:0] held_mask;
    logic [PARTS-1:0] left_mask;
    logic             free_held;
    logic             free_left;
    logic             free_taken;

    held_mask  = r_op.mask;
    left_mask  = r_op.mask & ~r_take;
    free_held  = !r_op.valid || r_op.credit ||
                 ((held_mask & (held_mask - PARTS'(1))) == '0 &&
                  !first_part_waits(held_mask, r_op.routes, r_ending_next));
    free_left  = !r_op.valid || r_done ||
                 ((left_mask & (left_mask - PARTS'(1))) == '0 &&
                  !first_part_waits(left_mask, r_op.routes, r_ending_next));
    free_taken = b_op.credit ||
                 ((b_now_mask & (b_now_mask - PARTS'(1))) == '0 &&
                  !(b_alone_fresh && b_ending_next[b_alone_index]));
    if (!advance)
      r_free_next = free_held;
    else if (b_moves)
      r_free_next = free_taken;
    else
      r_free_next = free_left;
  end

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active)
      r_free <= 1'b1;
    else
      r_free <= r_free_next;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst && r_op.valid)
      assert (r_free == r_done);
  end

  always_comb begin
    part_t                  part;
    route_t                 route;
    logic [32:0]            frame_end;
    part_t  [PARTS-1:0]     parts;
    route_t [PARTS-1:0]     routes;
    logic [PARTS-1:0][6:0]  bytes;
    logic [PARTS-1:0][32:0] end_offsets;
    logic [PARTS-1:0][32:0] frame_ends;
    logic [PARTS-1:0][31:0] charges;
    logic [24:0]            lead_diff;

    parts       = r_op.parts;
    routes      = r_op.routes;
    bytes       = r_op.bytes;
    end_offsets = r_op.end_offset;
    frame_ends  = r_op.frame_end;
    charges     = r_op.charge;
    part        = '0;
    route       = '0;
    frame_end   = '0;
    for (int k = 0; k < PARTS; k++) begin
      if (r_pick[k]) begin
        part  = part | parts[k];
        route = route | routes[k];
      end
    end

    r_lane             = '0;
    r_lane.valid       = r_op.valid && (r_op.credit || r_take != '0);
    r_lane.credit      = r_op.credit;
    r_lane.uses_record = r_op.credit || route.hit || route.fresh;
    r_lane.slot        = r_op.credit ? r_op.cu_slot : {r_op.conn, route.index};
    r_lane.conn        = r_op.conn;
    r_lane.proto       = r_op.proto;
    r_lane.route       = route;
    r_lane.start       = part.start;
    r_lane.fend        = part.fend;
    r_lane.fin_here    = part.fin && part.fend;
    r_lane.has_cell    = part_has_cell(part);
    r_lane.nolen       = part.nolen;
    r_lane.first       = part.first;
    r_lane.last        = part.last;
    r_lane.bytes       = '0;
    r_lane.sid         = part.sid;
    r_lane.offset      = part.offset;
    r_lane.end_offset  = '0;
    r_lane.charge      = '0;
    for (int k = 0; k < PARTS; k++) begin
      if (r_pick[k]) begin
        r_lane.bytes      = r_lane.bytes | bytes[k];
        r_lane.end_offset = r_lane.end_offset | end_offsets[k];
        frame_end         = frame_end | frame_ends[k];
        r_lane.charge     = r_lane.charge | charges[k];
      end
    end
    r_lane.frame_end   = (part.start && !part.nolen) ? frame_end : r_lane.end_offset;
    r_lane.flen        = part.flen;
    r_lane.refund      = part.refund;
    r_lane.cell_id     = part.cell_id;
    r_lane.cu_bytes    = r_op.cu_bytes;
    r_lane.cu_may_free = r_op.cu_may_free;
    r_lane.cu_pair     = r_op.cu_pair;
    r_lane.cu_lead     = r_op.cu_lead;
    r_lane.cu_total    = r_op.cu_total;
    r_lane.side        = r_op.credit && r_op.cu_side;
    r_lane.side_slot   = r_op.cu_side_slot;
    r_lane.side_bytes  = r_op.cu_side_bytes;
    r_lane.side_early  = r_op.cu_side_early;
    lead_diff          = {1'b0, init_stream_copy} - 25'(r_op.cu_lead);
    r_lane.lead_armed  = r_op.cu_pair && !lead_diff[24];
    r_lane.lead_max    = init_stream_copy == WINDOW_MAX;
    r_lane.lead_target = lead_diff[23:0];
  end

  // Open events of a part that leaves the split
  logic               split_open;       // the split holds a part that opens a stream
  logic [1:0]         split_open_valid;
  logic [5:0]         open_ev_conn;
  logic [7:0]         open_ev_slot;
  logic [61:0]        open_ev_sid;

  assign split_open          = r_lane.valid && !r_lane.credit && r_lane.route.fresh;
  assign split_open_valid[0] = advance && split_open;
  assign split_open_valid[1] = advance && split_open && r_lane.proto;

  // The open events leave from a register a cycle after the part leaves the split, so the split's
  // advance stays inside the engine. The event queue passes an open that finds it empty straight
  // to its output register, which wins that cycle back. Only the fields that vary are registered.
  always_ff @(posedge clk) begin
    if (core_rst || sweep_active)
      open_ev_valid <= '0;
    else
      open_ev_valid <= split_open_valid;
    open_ev_conn <= r_lane.conn;
    open_ev_slot <= r_lane.slot;
    open_ev_sid  <= r_lane.sid;
  end

  // Part sizes and ends, formed per part ahead of the split register
  logic [PARTS-1:0][6:0]  b_bytes;
  logic [PARTS-1:0][32:0] b_end_offset;
  logic [PARTS-1:0][32:0] b_frame_end;
  logic [PARTS-1:0][31:0] b_charge;

  always_comb begin
    part_t [PARTS-1:0] parts;
    part_t             part;
    parts = b_data.parts;
    for (int k = 0; k < PARTS; k++) begin
      part            = parts[k];
      b_bytes[k]      = part_bytes(part);
      b_end_offset[k] = add_bytes(part.offset, part_bytes(part));
      b_frame_end[k]  = 33'(part.offset) + 33'(part.flen);
      b_charge[k]     = 32'(part.flen) - 32'(part.refund);
    end
  end

  // The split register's wide fields load whenever the split is free, whether or not the lookup
  // passes its beat, so their gate's enable leaves out the lookup's hazards. The valid bit and the
  // mask follow the move itself on the free clock, and nothing reads the other fields of an empty
  // split.
  op_t              r_op_load;
  logic             r_valid;
  logic [PARTS-1:0] r_mask;
  logic             split_clk;

  assign r_load = advance && r_free;

  pfdm_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (r_load),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    r_op_load.credit        <= b_op.credit;
    r_op_load.conn          <= b_op.conn;
    r_op_load.proto         <= b_op.proto;
    r_op_load.parts         <= b_parts_cells;
    r_op_load.routes        <= b_routes;
    r_op_load.cu_slot       <= b_op.cu_slot;
    r_op_load.cu_bytes      <= b_data.cu_bytes;
    r_op_load.cu_may_free   <= credit_may_free;
    r_op_load.cu_pair       <= b_data.cu_pair;
    r_op_load.cu_lead       <= b_data.cu_lead;
    r_op_load.cu_total      <= b_data.cu_total;
    r_op_load.cu_side       <= b_op.cu_side;
    r_op_load.cu_side_slot  <= b_op.cu_side_slot;
    r_op_load.cu_side_bytes <= b_data.cu_side_bytes;
    r_op_load.cu_side_early <= b_data.cu_side_early;
    r_op_load.bytes         <= b_bytes;
    r_op_load.end_offset    <= b_end_offset;
    r_op_load.frame_end     <= b_frame_end;
    r_op_load.charge        <= b_charge;
  end

  always_ff @(posedge clk) begin
    r_word <= r_load ? b_word_routed : r_word_eff;

    if (advance) begin
      if (b_moves) begin
        r_valid <= 1'b1;
        r_mask  <= b_now_mask;
      end else begin
        if (r_valid && r_done)
          r_valid <= 1'b0;
        r_mask <= r_mask & ~r_take;
      end
    end
    if (core_rst || sweep_active)
      r_valid <= 1'b0;
  end

  always_comb begin
    r_op       = r_op_load;
    r_op.valid = r_valid;
    r_op.mask  = r_mask;
  end

  // The lane registers of the x, p and d stages load on gated clocks. Their valid bits are reset
  // and so stay on the free clock, beside the rest of each lane.
  logic [1:0] stage_clk;

  for (genvar k = 0; k < 2; k++) begin : g_stage_gate
    pfdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance_copy[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  always_ff @(posedge clk) begin
    if (advance_copy[0]) begin
      x_word <= r_word_eff;
    end else begin
      x_word <= x_word_eff;
    end
    if (core_rst || sweep_active)
      x_valid <= 1'b0;
    else if (advance_copy[0])
      x_valid <= r_lane.valid;
  end

  always_ff @(posedge stage_clk[0]) begin
    x_lane_load <= r_lane;
  end

  always_comb begin
    x_lane       = x_lane_load;
    x_lane.valid = x_valid;
  end

  // RECORD READ STAGE
  // A record written by the three newest results may not yet be in the macro. Since the macro's
  // read data arrives late, the bypass record is registered beside it and selected in the compare
  // stage, and the limit and held range are completed there from their registered carries.
  loop_rec_t   x_rec;
  logic [2:0]  x_carries;
  logic [15:0] x_limit_up;
  logic [15:0] x_held_up;
  logic [1:0][12:0] x_plus;
  logic [1:0][3:0]  x_carry_in;
  logic        x_bypass;
  loop_rec_t   x_bypass_rec;

  // The bank is chosen by flops of their own, loaded with the read, so that the select sits with
  // the macros rather than coming from the lane register. Each 16-bit slice of the record has its
  // own copy, kept apart in synthesis, because one flop for all 128 bits needed four buffer levels.
  localparam int READ_SLICES = 8;

  logic                   read_bank_next;
  logic [READ_SLICES-1:0] read_bank;       // copies, one per 16-bit slice
  logic [127:0]           read_bits;
  stream_rec_t            read_data;
  logic [127:0]           side_bits;       // the other bank, for a side return
  stream_rec_t            side_data;
  rec_upper_t             p_side_upper;
  logic                   p_side_held;

  assign read_bank_next = advance ? r_lane.slot[0] : x_lane.slot[0];

  for (genvar k = 0; k < READ_SLICES; k++) begin : g_read_bank
    (* keep *) always_ff @(posedge clk) begin
      read_bank[k] <= read_bank_next;
    end

    assign read_bits[16*k +: 16] = read_bank[k] ? rec_rd_data[1][16*k +: 16] : rec_rd_data[0][16*k +: 16];
    assign side_bits[16*k +: 16] = read_bank[k] ? rec_rd_data[0][16*k +: 16] : rec_rd_data[1][16*k +: 16];
  end

  assign read_data = stream_rec_t'(read_bits);
  assign side_data = stream_rec_t'(side_bits);

  always_comb begin
    read_rec_t read;
    read       = expand(read_data);
    x_rec      = read.rec;
    x_carries  = read.carries;
    x_limit_up = read.limit_up;
    x_held_up  = read.held_up;
    x_plus     = read.plus;
    x_carry_in = read.carry_in;
  end

  always_comb begin
    x_bypass     = 1'b0;
    x_bypass_rec = result_rec(last[2]);
    for (int k = 2; k >= 0; k--) begin
      if (last[k].valid && last[k].used && last[k].slot == x_lane.slot) begin
        x_bypass     = 1'b1;
        x_bypass_rec = result_rec(last[k]);
      end
    end
  end

  // The reset clears only the valid bit, so the wide loads are enabled by advance alone.
  always_ff @(posedge clk) begin
    if (advance_copy[0])
      p_word <= x_word_eff;
    else
      p_word <= p_word_eff;
    if (core_rst || sweep_active)
      p_valid <= 1'b0;
    else if (advance_copy[0])
      p_valid <= x_lane.valid;
  end

  always_comb begin
    p_lane       = p_lane_load;
    p_lane.valid = p_valid;
  end

  always_ff @(posedge stage_clk[0]) begin
    p_lane_load   <= x_lane;
    p_rec         <= x_rec;
    p_carries     <= x_carries;
    p_limit_up    <= x_limit_up;
    p_held_up     <= x_held_up;
    p_plus        <= x_plus;
    p_carry_in    <= x_carry_in;
    p_bypass      <= x_bypass;
    p_bypass_rec  <= x_bypass_rec;
    p_end_init    <= x_lane.end_offset + 33'(init_stream_copy);
    p_same        <= p_lane.valid && p_lane.uses_record && x_lane.uses_record && !x_lane.route.fresh &&
                     p_lane.slot == x_lane.slot;
    p_last        <= d_lane.valid && d_lane.uses_record && d_lane.slot == x_lane.slot;
    p_side_upper  <= rec_upper_t'(side_bits[127:64]);
    p_side_held   <= side_data.held_len != '0;
  end

  // SIDE RETURN
  // The side record comes from the memory alone, so its sums are made here once and registered
  // for the update, which only selects the events and the write.
  logic        p_side_open;
  logic        p_side_free;
  rec_upper_t  p_side_new;
  logic [15:0] p_side_add;       // bytes that reach the connection credit

  always_comb begin
    logic [24:0] window_sum;
    window_sum        = {1'b0, p_side_upper.window} + 25'(p_lane.side_bytes);
    p_side_new        = p_side_upper;
    p_side_new.window = window_sum[24] ? WINDOW_MAX : window_sum[23:0];
    p_side_open       = p_lane.side && p_side_upper.open;
    p_side_free       = p_side_open && p_side_upper.ended && !p_side_held && p_side_new.window == init_stream_copy;
    p_side_add        = p_side_open ? p_lane.side_bytes : '0;
    if (p_side_free)
      p_side_new = '0;
  end

  logic        d_side_open;
  logic        d_side_free;
  rec_upper_t  d_side_new;
  logic [15:0] d_side_add;

  always_ff @(posedge stage_clk[1]) begin
    d_side_open <= p_side_open;
    d_side_free <= p_side_free;
    d_side_new  <= p_side_new;
    d_side_add  <= p_side_add;
  end

  // COMPARE STAGE
  // The record is the one read, or the newest result of its slot, or, when the operation
  // now in the update has the same slot, that record with expected moved to the part's end.
  logic      p_pred_fits;
  loop_rec_t d_rec_now;
  loop_rec_t p_rec_now;
  loop_rec_t pre_rec;
  lane_t     pre_lane;
  pre_t      pre;

  assign d_rec_now = d_chain ? result_rec(last[0]) : d_rec;

  always_comb begin
    p_rec_read                 = p_rec;
    p_rec_read.held_from[16:0] = add_complete(p_rec.held_from[16:0], p_plus[1], p_carry_in[1]);
    p_rec_read.held_to[16:0]   = add_complete(p_rec.held_to[16:0], p_plus[0], p_carry_in[0]);
    if (p_carries[2])
      p_rec_read.limit[32:17] = p_limit_up;
    if (p_carries[1])
      p_rec_read.held_from[32:17] = p_held_up;
    if (p_carries[0])
      p_rec_read.held_to[32:17] = p_held_up;
    if (p_bypass)
      p_rec_read = p_bypass_rec;
  end

  always_comb begin
    p_pred_fits = p_lane.proto && !p_lane.credit && d_lane.proto && !d_lane.credit;
    p_rec_now   = p_rec_read;
    if (p_last)
      p_rec_now = result_rec(last[0]);
    if (p_same) begin
      p_rec_now          = d_rec_now;
      p_rec_now.expected = d_pre.end_offset[31:0];
      p_rec_now.window   = d_pre.window_end;
    end
    if (p_lane.route.fresh)
      p_rec_now = new_loop_record(init_stream_copy);
  end

  // The comparisons take the newest result before its free mask. A freed record reads as
  // closed in the update, and every use of the comparisons there needs an open record.
  loop_rec_t p_rec_compare;

  always_comb begin
    p_rec_compare = p_rec_read;
    if (p_last)
      p_rec_compare = last[0].rec;
    if (p_same) begin
      p_rec_compare          = d_chain ? last[0].rec : d_rec;
      p_rec_compare.expected = d_pre.end_offset[31:0];
      p_rec_compare.window   = d_pre.window_end;
    end
    if (p_lane.route.fresh)
      p_rec_compare = new_loop_record(init_stream_copy);
  end

  // The comparisons are redone for the update's own operation while it holds.
  assign pre_lane = d_fix ? d_lane : p_lane;
  assign pre_rec  = d_fix ? last[0].rec : p_rec_compare;

  // A credit return never takes the record predicted from the update, since a hold always
  // follows it, so its sums are made from the two registered records and selected last.
  pre_t        pre_all;
  credit_pre_t credit_registered_pre;
  credit_pre_t credit_newest_pre;

  assign pre_all               = precompute(pre_lane, pre_rec, init_stream_copy, d_fix ? d_end_init : p_end_init);
  assign credit_registered_pre = credit_sums(p_rec_read, p_lane.cu_total, init_stream_copy);
  assign credit_newest_pre     = credit_sums(last[0].rec, d_fix ? d_lane.cu_total : p_lane.cu_total, init_stream_copy);

  // The first return of a pair frees the slot when it alone brings the window of an ended stream
  // with nothing held back to the initial window. The second return then finds the slot closed.
  // The window is compared with a target formed at the split, so no sum stands before the compare.
  function automatic logic lead_frees(input loop_rec_t rec, input lane_t lane);
    logic reaches;
    reaches = lane.lead_max ? rec.window >= lane.lead_target : rec.window == lane.lead_target;
    return lane.lead_armed && rec.ended && !rec.held_any && reaches;
  endfunction

  logic lead_registered;
  logic lead_newest;

  assign lead_registered = lead_frees(p_rec_read, p_lane);
  assign lead_newest     = lead_frees(last[0].rec, pre_lane);

  // The bytes for the connection credit are summed for each outcome of the main slot and
  // selected last. A return that finds its slot closed adds nothing.
  always_comb begin
    credit_pre_t sums;
    logic        lead;
    logic        open;
    logic [15:0] side_add;
    logic [17:0] lead_sum;
    logic [17:0] total_sum;
    sums              = (d_fix || p_last) ? credit_newest_pre : credit_registered_pre;
    lead              = (d_fix || p_last) ? lead_newest : lead_registered;
    open              = (d_fix || p_last) ? last[0].rec.open && !last[0].free : p_rec_read.open;
    side_add          = d_fix ? d_side_add : p_side_add;
    lead_sum          = 18'(pre_lane.cu_lead) + 18'(side_add);
    total_sum         = 18'(pre_lane.cu_total) + 18'(side_add);
    pre               = pre_all;
    pre.credit_window = sums.window;
    pre.credit_free   = sums.free;
    pre.lead_free     = lead;
    pre.credit_bytes  = !open ? 18'(side_add) : lead ? lead_sum : total_sum;
  end

  // The hold is known a cycle ahead, when an operation that needs the comparisons enters the
  // update behind one of its slot whose result breaks the prediction.
  always_ff @(posedge clk) begin
    if (core_rst || sweep_active)
      d_fix <= 1'b0;
    else if (go)
      d_fix <= advance && p_lane.valid && p_same && (p_lane.credit || p_lane.proto) &&
               !(p_pred_fits && u_result.pred_ok);
  end

  // EARLY HAND-OFF
  // A part that the compare stage finds in order goes to an idle release engine two cycles ahead
  // of its update, and its payload read starts at once. The update still charges it and raises
  // its events, but appends nothing for it. The decision uses only values that no operation still
  // ahead of the part can lower: the update holds no part and no operation of the part's slot,
  // and nothing that appends is on its way to the release engine. The release engine's idle flag
  // lags by a cycle, and a hand-off reaches it two cycles late, so the output stage's last cycle
  // and the two hand-offs before are checked here.
  logic        hand_room;      // the pipeline and the release engine allow a hand-off
  logic        hand_order;     // the part is in order against its record and the connection credit
  logic        hand_go;
  logic        hand_before;    // hand_valid of the last cycle
  logic        release_sent;   // the output stage or the release skid held an append or link write
  logic        d_handed;       // the part in the update was handed over

  logic        p_hand_fit;     // the compare stage's part could be handed over
  logic        d_hand_block;   // the update's operation keeps the compare stage's part back

  // The part's own terms and its slot compares with the update are registered as the two stages
  // load, because hand_room reaches the payload writer's bank preference and the cell pool's takes
  // in the same cycle (r19: -68.9 ps from d_lane.slot into u_cell_pool.take_hot).
  always_ff @(posedge stage_clk[0]) begin
    p_hand_fit <= !x_lane.credit && x_lane.has_cell && (x_lane.last >= x_lane.first) &&
                  (x_lane.route.hit || x_lane.route.fresh);
  end

  always_ff @(posedge stage_clk[1]) begin
    d_hand_block <= !p_lane.credit || p_lane.slot == x_lane.slot ||
                    (p_lane.side && p_lane.side_slot == x_lane.slot);
  end

  assign hand_room = p_lane.valid && p_hand_fit && !(d_lane.valid && d_hand_block) &&
                     !d_fix && !(o_valid && o_release) && !release_skid_valid && !release_sent &&
                     rel_idle && !hand_valid && !hand_before;

  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst)
      assert (hand_room == (p_lane.valid && !p_lane.credit && p_lane.has_cell && (p_lane.last >= p_lane.first) &&
                            (p_lane.route.hit || p_lane.route.fresh) &&
                            !(d_lane.valid && (!d_lane.credit || d_lane.slot == p_lane.slot ||
                                               (d_lane.side && d_lane.side_slot == p_lane.slot))) &&
                            !d_fix && !(o_valid && o_release) && !release_skid_valid && !release_sent &&
                            rel_idle && !hand_valid && !hand_before));
  end

  always_comb begin
    loop_rec_t   rec;
    logic        open;
    logic [31:0] credit;
    logic        http_ok;
    logic        quic_ok;
    rec     = p_rec_compare;
    open    = rec.open && !(p_last && last[0].free);
    credit  = p_word_eff.credit;
    http_ok = !p_lane.proto &&
              (!p_lane.start || (p_lane.flen <= rec.window && 32'(p_lane.flen) <= credit));
    quic_ok = p_lane.proto && pre_all.start_at && !pre_all.truncated && pre_all.end_above &&
              !((credit[31:17] == '0) && (pre_all.charge_expected > credit[16:0]));
    hand_order = open && !rec.held_any && !rec.dropping && (http_ok || quic_ok);
  end

  assign hand_go = advance_copy[1] && hand_room && hand_order;

  // The read needs no decision, so its valid comes from the stage flops alone.
  assign early_valid = hand_room;
  assign early_cell  = p_lane.cell_id;
  assign early_low   = !p_lane.first[5];
  assign early_high  = p_lane.last[5];

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active) begin
      hand_valid   <= 1'b0;
      hand_before  <= 1'b0;
      release_sent <= 1'b0;
    end else begin
      hand_valid   <= hand_go;
      hand_before  <= hand_valid;
      release_sent <= (o_valid && o_release) || release_skid_valid;
    end
    if (core_rst || sweep_active)
      d_handed <= 1'b0;
    else if (advance_copy[1])
      d_handed <= hand_go;
  end

  // The handed part sits in the update register in the cycle of hand_valid, so the release engine
  // takes its fields from there. Its slot comes from a copy of its own, which the release engine's
  // 256-to-1 select of open_pending reads (r19: -106.5 ps from d_lane.slot into u_release.tokens,
  // with 500 ps of repeaters ahead of the select). The copy and d_lane's slot are kept apart.
  assign hand_cell       = d_lane.cell_id;
  assign hand_desc.first = d_lane.first;
  assign hand_desc.last  = d_lane.last;
  assign hand_desc.fend  = d_lane.fend;
  assign hand_desc.send  = d_lane.fin_here;

  always_ff @(posedge clk) begin
    if (advance_copy[1]) begin
      d_valid      <= p_lane.valid;
      d_word       <= p_word_eff;
      d_rec        <= p_rec_now;
      d_pre        <= pre;
      d_chain      <= p_same;
      d_conn_chain <= p_lane.valid && d_lane.valid && p_lane.conn == d_lane.conn;
    end else begin
      d_word <= d_word_eff;
      if (d_fix) begin
        d_rec   <= result_rec(last[0]);
        d_pre   <= pre;
        d_chain <= 1'b0;
      end
    end
    if (core_rst || sweep_active) begin
      d_valid      <= 1'b0;
      d_conn_chain <= 1'b0;
    end
  end

  logic [7:0] d_slot;
  logic       slot_loaded = 1'b0;   // hand_slot and d_slot loaded since power-up

  always_ff @(posedge stage_clk[1]) begin
    d_lane_load <= p_lane;
    d_end_init  <= p_end_init;
  end

  (* keep *) always_ff @(posedge stage_clk[1]) begin
    d_slot <= p_lane.slot;
  end

  (* keep *) always_ff @(posedge stage_clk[1]) begin
    hand_slot <= p_lane.slot;
  end

  always_comb begin
    d_lane       = d_lane_load;
    d_lane.valid = d_valid;
    d_lane.slot  = d_slot;
  end

  // Neither copy is reset, so they are compared only after their first load.
  always_ff @(posedge stage_clk[1]) begin
    slot_loaded <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (slot_loaded)
      assert (hand_slot === d_lane.slot);
  end

  // UPDATE STAGE
  decision_t          u_decision;
  link_write_t        u_link;
  logic               u_free_valid;
  logic               u_held_inc;
  logic [EV_SE-1:0]   u_ev_valid;
  event_t [EV_SE-1:0] u_ev_data;
  logic               u_frame;
  logic               u_drop;

  logic               o_held_inc;
  logic               quota_ok;

  // A credit return always reaches the update with its own record, since one that follows
  // an operation of its slot is held and redone, so its new limit is summed from registers.
  logic [32:0] credit_limit;

  assign credit_limit = add_window(d_rec.expected, d_pre.credit_window);

  // Connection credit checks
  // Both candidates for the credit (the registered word and the result leaving the update)
  // are checked in parallel and selected last, so the bypass select is off the compare path.
  typedef struct packed {
    logic        over_expected;
    logic        over_held;
    logic        over_frame;
    logic [31:0] credit;
    logic [31:0] credit_return;
    logic [31:0] credit_frame;
    logic [31:0] credit_expected;
    logic [31:0] credit_held;
  } credit_check_t;

  function automatic credit_check_t check_credit(input logic [31:0] credit, input lane_t lane, input pre_t pre);
    credit_check_t result;
    logic [32:0]   credit_sum;
    credit_sum             = {1'b0, credit} + 33'(pre.credit_bytes);
    result.credit          = credit;
    result.over_expected   = (credit[31:17] == '0) && (pre.charge_expected > credit[16:0]);
    result.over_held       = (credit[31:17] == '0) && (pre.charge_held > credit[16:0]);
    result.over_frame      = 32'(lane.flen) > credit;
    result.credit_return   = credit_sum[32] ? 32'hFFFFFFFF : credit_sum[31:0];
    result.credit_frame    = credit - lane.charge;
    result.credit_expected = credit - 32'(pre.charge_expected);
    result.credit_held     = credit - 32'(pre.charge_held);
    return result;
  endfunction

  // Record sums and compares of the update, made for both record sources and selected last
  typedef struct packed {
    logic        window_short;   // frame longer than the window
    logic        window_paid;    // window equals the initial window plus the charge
    logic        window_initial;
    logic [31:0] expected_paid;
    logic [23:0] window_left;
  } rec_check_t;

  function automatic rec_check_t check_record(input loop_rec_t rec, input lane_t lane, input pre_t pre,
                                              input logic [23:0] init);
    rec_check_t result;
    result.window_short   = lane.flen > rec.window;
    result.window_paid    = rec.window == pre.window_paid;
    result.window_initial = rec.window == init;
    result.expected_paid  = rec.expected + 32'(lane.bytes);
    result.window_left    = rec.window - 24'(lane.charge);
    return result;
  endfunction

  rec_check_t rec_checked;

  assign rec_checked = d_chain ? check_record(result_rec(last[0]), d_lane, d_pre, init_stream_copy) :
                                 check_record(d_rec, d_lane, d_pre, init_stream_copy);

  credit_check_t credit_registered;
  credit_check_t credit_bypassed;
  credit_check_t credit_checked;
  logic          credit_snoop;

  assign credit_snoop      = d_conn_chain && last_new;
  assign credit_registered = check_credit(d_word.credit, d_lane, d_pre);
  assign credit_bypassed   = check_credit(last[0].word.credit, d_lane, d_pre);
  assign credit_checked    = credit_snoop ? credit_bypassed : credit_registered;

  // A held cell reported last cycle is not yet in held_count. Both cases are compared from the
  // port and selected by the output stage. The case with that cell compares against the quota
  // less one, so no increment sits behind the port.
  logic quota_above;
  logic quota_above_next;

  assign quota_above      = held_quota_copy > held_count;
  assign quota_above_next = held_quota_less > held_count;
  assign quota_ok         = (o_valid && o_held_inc) ? quota_above_next : quota_above;

  // Placement of a QUIC part outside the expected offset, and what it is charged. The held count
  // comes from the cell pool late in the cycle, so both outcomes of the quota check are formed
  // and the check selects one.
  typedef struct packed {
    logic hold_new;
    logic prepend;
    logic append_held;
    logic place_drop;
    logic charge_expected;
    logic charge_held;
    logic overrun;
    logic q_ok;
    logic q_deliver;
    logic q_held;
  } placement_t;

  function automatic placement_t place(input logic quota, input logic outside, input logic covers,
                                       input logic q_active, input logic held_any, input logic empty,
                                       input logic has_cell, input pre_t compare, input credit_check_t credit);
    placement_t result;
    result.hold_new    = outside && !held_any && quota && compare.in_range;
    result.prepend     = outside && held_any && compare.end_at_from && quota;
    result.append_held = outside && held_any && !result.prepend && compare.start_at_to && quota && compare.in_range;
    result.place_drop  = (outside && !result.hold_new && !result.prepend && !result.append_held) ||
                         (!covers && compare.start_above && empty && has_cell && !compare.truncated);

    // Only bytes above the highest offset seen are charged
    result.charge_expected = !held_any && (covers || result.hold_new);
    result.charge_held     = held_any && result.append_held;
    result.overrun         = q_active && ((result.charge_expected && credit.over_expected) ||
                                          (result.charge_held && credit.over_held));
    result.q_ok            = q_active && !result.overrun;
    result.q_deliver       = result.q_ok && covers;
    result.q_held          = result.q_ok && (result.hold_new || result.prepend || result.append_held);
    return result;
  endfunction

  always_comb begin
    loop_rec_t   rec;
    loop_rec_t   rec_new;
    logic [31:0] credit;
    logic [31:0] credit_return;
    logic [31:0] credit_frame;
    logic [31:0] credit_expected;
    logic [31:0] credit_held;
    logic [7:0]  slot;
    logic [6:0]  bytes;
    desc_t       desc;
    logic        is_credit;
    logic        is_part;
    logic        found;
    logic        matched;
    logic        http;
    logic        quic;
    logic        fin_here;
    logic        return_ok;
    logic        h2_over_stream;
    logic        h2_over_conn;
    logic        h2_start_ok;
    logic        h2_accept;
    logic        h2_hold_drop;
    logic        q_skip;
    logic        q_active;
    logic        covers;
    logic        splice;
    logic        outside;
    logic        hold_new;
    logic        prepend;
    logic        append_held;
    logic        place_drop;
    logic        charge_expected;
    logic        charge_held;
    logic        overrun;
    logic        q_ok;
    logic        q_deliver;
    logic        q_held;
    logic        accept;
    placement_t  with_quota;
    placement_t  without_quota;
    placement_t  placed;
    logic        ended;
    logic        dropping;
    logic        free_window;
    logic        free;

    rec        = d_rec_now;
    credit     = credit_checked.credit;
    slot       = d_lane.slot;
    is_credit  = d_lane.valid && d_lane.credit;
    is_part    = d_lane.valid && !d_lane.credit;
    found      = d_lane.route.hit || d_lane.route.fresh;
    matched    = is_part && found && rec.open;
    http       = matched && !d_lane.proto;
    quic       = matched && d_lane.proto;

    // Connection credit after each possible outcome
    credit_return   = credit_checked.credit_return;
    credit_frame    = credit_checked.credit_frame;
    credit_expected = credit_checked.credit_expected;
    credit_held     = credit_checked.credit_held;

    // Credit return
    return_ok = is_credit && rec.open;

    // HTTP/2: the frame is checked at its start, then every part follows it
    h2_over_stream = rec_checked.window_short;
    h2_over_conn   = credit_checked.over_frame;
    h2_start_ok    = !h2_over_stream && !h2_over_conn;
    h2_accept      = http && (d_lane.start ? h2_start_ok : !rec.dropping);
    h2_hold_drop   = http && !d_lane.start && rec.dropping;

    // QUIC: bytes past the limit are dropped with the rest of the frame, bytes below it are
    // still placed
    q_skip   = quic && !d_lane.start && rec.dropping;
    q_active = quic && !q_skip;
    fin_here = d_lane.fin_here && !d_pre.truncated;
    bytes    = d_pre.bytes;
    covers   = (d_pre.start_below || d_pre.start_at) &&
               (d_pre.end_above || (d_pre.end_at && fin_here && d_lane.has_cell && !rec.ended));
    splice   = covers && rec.held_any && d_pre.end_reaches_held;
    outside  = !covers && d_pre.start_above && bytes != '0;
    with_quota      = place(1'b1, outside, covers, q_active, rec.held_any, bytes == '0, d_lane.has_cell, d_pre,
                            credit_checked);
    without_quota   = place(1'b0, outside, covers, q_active, rec.held_any, bytes == '0, d_lane.has_cell, d_pre,
                            credit_checked);
    placed          = quota_ok ? with_quota : without_quota;
    hold_new        = placed.hold_new;
    prepend         = placed.prepend;
    append_held     = placed.append_held;
    place_drop      = placed.place_drop;
    charge_expected = placed.charge_expected;
    charge_held     = placed.charge_held;
    overrun         = placed.overrun;
    q_ok            = placed.q_ok;
    q_deliver       = placed.q_deliver;
    q_held          = placed.q_held;

    accept = h2_accept || q_deliver || q_held ||
             (q_ok && bytes == '0 && !d_lane.has_cell && !d_pre.truncated);

    // Flags
    dropping = rec.dropping;
    if (http && d_lane.start)
      dropping = !h2_start_ok && !d_lane.fend;
    else if (h2_hold_drop || q_skip)
      dropping = rec.dropping && !d_lane.fend;
    else if (q_active)
      dropping = (d_pre.truncated || overrun) && !d_lane.fend;
    ended = rec.ended || ((h2_accept || q_deliver || q_held) && fin_here) ||
            (h2_accept && d_lane.fin_here);

    // Slot free: stream ended, nothing held, window back at its initial value
    if (is_credit)
      free_window = d_pre.credit_free || d_pre.lead_free;
    else if (h2_accept)
      free_window = rec_checked.window_paid;
    else if (http)
      free_window = rec_checked.window_initial;
    else if (q_deliver)
      free_window = splice ? d_pre.free_held : d_pre.free_end;
    else
      free_window = d_pre.free_expected;
    free = (return_ok || http || quic) && ended && free_window &&
           (q_held ? 1'b0 : (rec.held_any && !(q_deliver && splice)) ? 1'b0 : 1'b1);

    // Record
    rec_new          = rec;
    rec_new.dropping = dropping;
    rec_new.ended    = ended;
    if (return_ok) begin
      rec_new.window = d_pre.credit_window;
      rec_new.limit  = credit_limit;
    end else if (h2_accept) begin
      rec_new.expected = rec_checked.expected_paid;
      rec_new.window   = rec_checked.window_left;
    end else if (q_deliver && splice) begin
      rec_new.expected = rec.held_to[31:0];
      rec_new.window   = d_pre.window_held;
    end else if (q_deliver) begin
      rec_new.expected = d_pre.end_offset[31:0];
      rec_new.window   = d_pre.window_end;
    end
    if (q_deliver && splice) begin
      rec_new.held_any  = 1'b0;
      rec_new.held_from = '0;
      rec_new.held_to   = '0;
      rec_new.held_head = '0;
      rec_new.held_tail = '0;
      rec_new.held_desc = '0;
    end
    if (q_held && (hold_new || prepend))
      rec_new.held_from = 33'(d_lane.offset);
    if (q_held && (hold_new || append_held))
      rec_new.held_to = d_pre.end_offset;
    if (q_held && hold_new)
      rec_new.held_any = 1'b1;
    if (q_held && (hold_new || prepend))
      rec_new.held_head = d_lane.cell_id;
    if (q_held && (hold_new || append_held))
      rec_new.held_tail = d_lane.cell_id;

    // Descriptor
    desc.first = d_lane.first;
    desc.last  = (quic && d_pre.truncated) ? d_pre.last : d_lane.last;
    desc.fend  = d_lane.fend && !(quic && d_pre.truncated);
    desc.send  = d_lane.fin_here && !(quic && d_pre.truncated);
    if (quic) begin
      if (d_pre.start_below)
        desc.first = d_lane.first + d_pre.skip;
      if (splice && d_pre.end_past_from)
        desc.last = d_pre.last_splice;
      if (covers && d_pre.end_at) begin
        desc.first = 6'd1;
        desc.last  = 6'd0;
      end
    end
    if (q_held && (hold_new || prepend))
      rec_new.held_desc = desc;

    // Decision, cell and link
    u_decision         = '0;
    u_decision.valid   = is_part;
    u_decision.slot    = slot;
    u_decision.cell_id = d_lane.cell_id;
    u_decision.append  = (h2_accept && d_lane.has_cell) || q_deliver;
    u_decision.desc    = desc;
    u_decision.splice      = q_deliver && splice;
    u_decision.splice_head = rec.held_head;
    u_decision.splice_desc = rec.held_desc;
    u_decision.splice_tail = rec.held_tail;
    u_held_inc   = q_held;
    u_free_valid = is_part && d_lane.has_cell && !u_decision.append && !q_held;
    u_drop       = is_part && !accept;
    u_frame      = (http && d_lane.start && h2_start_ok) ||
                   (q_active && d_lane.start && !d_pre.truncated && !overrun);

    u_link             = '0;
    u_link.valid       = q_held && (prepend || append_held);
    u_link.cell_id     = prepend ? d_lane.cell_id : rec.held_tail;
    u_link.word.held   = 1'b1;
    u_link.word.stream = slot;
    u_link.word.desc   = prepend ? rec.held_desc : desc;
    u_link.word.next   = prepend ? rec.held_head : d_lane.cell_id;

    // Events
    u_ev_valid = '0;
    u_ev_data  = '0;
    // A side return takes the part's open port, and the first return of a pair the port ahead of
    // the second's.
    if (is_credit) begin
      u_ev_valid[EV_OPEN]    = d_lane.side;
      u_ev_data[EV_OPEN]     = make_event(d_side_open ? EV_WINDOW_UPDATE : EV_PROTOCOL, d_lane.conn,
                                          d_lane.side_slot, 32'(d_lane.side_bytes));
      u_ev_valid[EV_OPEN_HI] = d_lane.cu_pair;
      u_ev_data[EV_OPEN_HI]  = make_event(return_ok ? EV_WINDOW_UPDATE : EV_PROTOCOL, d_lane.conn, slot,
                                          32'(d_lane.cu_lead));
    end

    if (is_credit) begin
      u_ev_valid[EV_FIRST] = 1'b1;
      u_ev_data[EV_FIRST]  = make_event((return_ok && !d_pre.lead_free) ? EV_WINDOW_UPDATE : EV_PROTOCOL,
                                        d_lane.conn, slot, 32'(d_lane.cu_bytes));
    end else if (is_part && (d_lane.route.noslot || (found && !matched && d_lane.start))) begin
      u_ev_valid[EV_FIRST] = 1'b1;
      u_ev_data[EV_FIRST]  = make_event(EV_NO_SLOT, d_lane.conn, 8'd0, d_lane.sid[31:0]);
    end else if (http && d_lane.start) begin
      u_ev_valid[EV_FIRST] = !h2_start_ok || d_lane.refund != '0;
      u_ev_data[EV_FIRST]  = make_event(h2_over_stream ? EV_STREAM_OVERRUN :
                                        h2_over_conn ? EV_CONN_OVERRUN : EV_WINDOW_UPDATE,
                                        d_lane.conn, slot,
                                        h2_start_ok ? 32'(d_lane.refund) : 32'(d_lane.flen));
    end else begin
      u_ev_valid[EV_FIRST] = q_active && d_pre.truncated;
      u_ev_data[EV_FIRST]  = make_event(EV_STREAM_OVERRUN, d_lane.conn, slot, d_lane.frame_end[31:0]);
    end

    u_ev_valid[EV_SECOND] = overrun || (q_ok && place_drop) || (q_deliver && splice && d_pre.end_past_held);
    u_ev_data[EV_SECOND]  = make_event(overrun ? EV_CONN_OVERRUN : EV_DROPPED, d_lane.conn, slot,
                                       overrun ? d_lane.frame_end[31:0] :
                                       place_drop ? 32'(bytes) : 32'(d_pre.charge_held[6:0]));
    if (is_credit) begin
      u_ev_valid[EV_SECOND] = d_side_free;
      u_ev_data[EV_SECOND]  = make_event(EV_SLOT_FREE, d_lane.conn, d_lane.side_slot, '0);
    end

    u_ev_valid[EV_FREE] = free;
    u_ev_data[EV_FREE]  = make_event(EV_SLOT_FREE, d_lane.conn, slot, '0);

    // Write-back; a freed record and its slot tag are cleared where the result is read
    u_result.valid   = d_lane.valid;
    u_result.used    = d_lane.uses_record;
    u_result.pred_ok = q_deliver && !splice && !rec.ended && !d_lane.fin_here;
    u_result.slot    = slot;
    u_result.rec     = rec_new;
    u_result.conn    = d_lane.conn;
    u_result.free    = free;
    u_result.freed   = (free ? 4'b0001 << slot[1:0] : 4'b0000) |
                       ((is_credit && d_side_free) ? 4'b0001 << d_lane.side_slot[1:0] : 4'b0000);
    u_result.word    = d_word_eff;
    if (is_credit)
      u_result.word.credit = credit_return;
    else if (http && d_lane.start && h2_start_ok)
      u_result.word.credit = credit_frame;
    else if (q_ok && charge_expected)
      u_result.word.credit = credit_expected;
    else if (q_ok && charge_held)
      u_result.word.credit = credit_held;
    else
      u_result.word.credit = credit;
  end

  // The update of a handed-over part must reach the same decision.
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst && d_lane.valid && d_handed)
      assert (u_decision.append && !u_decision.splice && u_decision.cell_id == hand_cell &&
              u_decision.desc == hand_desc);
  end

  // OUTPUT STAGE
  decision_t          o_decision;
  link_write_t        o_link;
  logic               o_free_valid;
  logic [8:0]         o_free_cell;
  event_t [EV_SE-1:0] o_ev_data;
  logic               o_frame;
  logic               o_drop;

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active) begin
      o_valid   <= 1'b0;
      o_release <= 1'b0;
    end else if (go) begin
      o_valid   <= d_lane.valid && !d_fix;
      o_release <= d_lane.valid && !d_fix && ((u_decision.append && !d_handed) || u_link.valid);
    end
  end

  // STREAM ENDS IN FLIGHT
  // A slot's bit is set when the update hands its stream's end cell to the release engine, alone
  // or at the end of a spliced held chain, and cleared when the egress beat that ends the stream
  // has left.
  // ARM and CLOSE set the bit of every open slot that they clear, and its closing bit beside it,
  // because the stream's in-order bytes may still be stored with no end beat to clear it. Those
  // bits clear once the release engine and the realigner are empty, or at the stream's end beat.
  // The job runs on an empty pipeline, so every stored byte of the stream is in the release engine
  // by then, and the slot takes no new cell while its bit is set.
  logic             u_end_sent;
  logic [SLOTS-1:0] job_ending;
  logic [SLOTS-1:0] ending_next;
  logic [SLOTS-1:0] closing_next;

  assign u_end_sent = u_decision.append && (u_decision.desc.send || (u_decision.splice && d_rec_now.ended));

  always_comb begin
    job_ending = '0;
    for (int b = 0; b < 2; b++)
      if (job_state == JOB_WRITE && job_mask[b] && job_rec[b].open)
        job_ending[{job_arm ? {arm_conn, job_pair} : close_slot[7:1], 1'(b)}] = 1'b1;
  end

  always_comb begin
    ending_next  = ending;
    closing_next = closing;
    if (egress_empty) begin
      ending_next  = ending & ~closing;
      closing_next = '0;
    end
    if (end_left) begin
      ending_next[end_left_slot]  = 1'b0;
      closing_next[end_left_slot] = 1'b0;
    end
    if (advance && u_end_sent)
      ending_next[d_lane.slot] = 1'b1;
    ending_next  = ending_next | job_ending;
    closing_next = closing_next | job_ending;
  end

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active) begin
      ending  <= '0;
      closing <= '0;
    end else begin
      ending  <= ending_next;
      closing <= closing_next;
    end
  end

  // The four bits of the lookup's and the split's connections are registered from their next
  // state for the connection that each stage holds next, so that the split's free flag and its
  // ending register read flops rather than a 64-to-1 select by the connection (r19: -70.3 ps from
  // r_op.conn into r_free). The bits of a connection that a stage keeps come from these registers,
  // and only the lookup's intake connections are selected from the 256 bits.
  typedef struct packed {
    logic [3:0] ending;
    logic [3:0] closing;
  } ends_t;

  logic [7:1] job_pair_slot;   // the slot pair that a job's write marks
  logic [1:0] job_marks;       // the slots of that pair that it marks
  logic       end_set;
  ends_t      take_ends;
  ends_t      b_stay_ends;
  ends_t      r_stay_ends;

  assign job_pair_slot = job_arm ? {arm_conn, job_pair} : close_slot[7:1];
  assign end_set       = advance && u_end_sent;

  always_comb begin
    for (int b = 0; b < 2; b++)
      job_marks[b] = job_state == JOB_WRITE && job_mask[b] && job_rec[b].open;
  end

  // The same steps as ending_next and closing_next, for the four slots of one connection
  function automatic ends_t ends_after(input logic [3:0] ending4, input logic [3:0] closing4,
                                       input logic [5:0] conn, input logic empty, input logic left,
                                       input logic [7:0] left_slot, input logic set,
                                       input logic [7:0] set_slot, input logic [1:0] marks,
                                       input logic [7:1] mark_pair);
    ends_t      result;
    logic [3:0] ending_new;
    logic [3:0] closing_new;
    logic [7:0] slot;
    for (int i = 0; i < 4; i++) begin
      slot = {conn, 2'(i)};
      ending_new[i]  = ending4[i];
      closing_new[i] = closing4[i];
      if (empty) begin
        ending_new[i]  = ending4[i] && !closing4[i];
        closing_new[i] = 1'b0;
      end
      if (left && left_slot == slot) begin
        ending_new[i]  = 1'b0;
        closing_new[i] = 1'b0;
      end
      if (set && set_slot == slot)
        ending_new[i] = 1'b1;
      if (marks[i % 2] && mark_pair == slot[7:1]) begin
        ending_new[i]  = 1'b1;
        closing_new[i] = 1'b1;
      end
    end
    result.ending  = ending_new;
    result.closing = closing_new;
    return result;
  endfunction

  // The intake's connection comes late, behind the payload writer's ready and the credit pick, so
  // the bits of both of its candidates are selected and credit_pick chooses last.
  logic [5:0] hold_conn;

  assign hold_conn = hold_slot[7:2];

  always_comb begin
    logic [3:0] beat_ending;
    logic [3:0] beat_closing;
    logic [3:0] hold_ending;
    logic [3:0] hold_closing;
    ends_t      beat_ends;
    ends_t      hold_ends;
    for (int i = 0; i < 4; i++) begin
      beat_ending[i]  = ending[{beat_conn, 2'(i)}];
      beat_closing[i] = closing[{beat_conn, 2'(i)}];
      hold_ending[i]  = ending[{hold_conn, 2'(i)}];
      hold_closing[i] = closing[{hold_conn, 2'(i)}];
    end
    beat_ends   = ends_after(beat_ending, beat_closing, beat_conn, egress_empty, end_left, end_left_slot,
                             end_set, d_lane.slot, job_marks, job_pair_slot);
    hold_ends   = ends_after(hold_ending, hold_closing, hold_conn, egress_empty, end_left, end_left_slot,
                             end_set, d_lane.slot, job_marks, job_pair_slot);
    take_ends   = credit_pick ? hold_ends : beat_ends;
    b_stay_ends = ends_after(b_ending_now, b_closing_now, b_op.conn, egress_empty, end_left, end_left_slot,
                             end_set, d_lane.slot, job_marks, job_pair_slot);
    r_stay_ends = ends_after(r_ending_now, r_closing_now, r_op.conn, egress_empty, end_left, end_left_slot,
                             end_set, d_lane.slot, job_marks, job_pair_slot);
  end

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active) begin
      b_ending_now  <= '0;
      b_closing_now <= '0;
      r_ending_now  <= '0;
      r_closing_now <= '0;
    end else begin
      {b_ending_now, b_closing_now} <= b_load ? take_ends : b_stay_ends;
      {r_ending_now, r_closing_now} <= r_load ? b_stay_ends : r_stay_ends;
    end
  end

  // A connection field that no load has reached yet is unknown in four-state simulation, where the
  // registers already read zero, so such a cycle is not compared.
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      for (int i = 0; i < 4; i++) begin
        if ((^b_op.conn) !== 1'bx)
          assert (b_ending_now[i] === ending[{b_op.conn, 2'(i)}] && b_closing_now[i] === closing[{b_op.conn, 2'(i)}]);
        if ((^r_op.conn) !== 1'bx)
          assert (r_ending_now[i] === ending[{r_op.conn, 2'(i)}] && r_closing_now[i] === closing[{r_op.conn, 2'(i)}]);
      end
    end
  end

  // RELEASE SKID
  // An append or link write that the release engine cannot take waits here and goes first when it
  // is ready again, beside the next output, since the release engine takes PARTS of each per cycle.
  // The events, cell frees and held count of the same part leave at once.
  decision_t   release_skid_decision;
  link_write_t release_skid_link;
  logic        release_park;

  assign release_park = o_valid && go && o_release && !rel_ready;

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active)
      release_skid_valid <= 1'b0;
    else if (rel_ready)
      release_skid_valid <= 1'b0;
    else if (release_park)
      release_skid_valid <= 1'b1;
  end

  logic release_skid_clk;
  logic output_clk;

  pfdm_clock_gate u_release_skid_gate (
    .clk         (clk),
    .enable      (!release_skid_valid),
    .test_enable (scan_en),
    .gated_clk   (release_skid_clk)
  );

  pfdm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (go_copy[2]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge release_skid_clk) begin
    release_skid_decision <= o_decision;
    release_skid_link     <= o_link;
  end

  always_ff @(posedge output_clk) begin
    o_decision        <= u_decision;
    o_decision.append <= u_decision.append && !d_handed;
    o_link            <= u_link;
    o_free_valid <= u_free_valid;
    o_free_cell  <= d_lane.cell_id;
    o_held_inc   <= u_held_inc;
    o_ev_valid   <= u_ev_valid;
    o_ev_data    <= u_ev_data;
    o_frame      <= u_frame;
    o_drop       <= u_drop;
  end

  // Results, newest first, for the bypasses and the write-back. A side return that writes its
  // record takes the older results of that slot out of the bypass, since the memory will hold a
  // newer record than theirs.
  logic side_writes;

  assign side_writes = d_lane.valid && d_lane.credit && d_side_open;

  // The results load on a gated clock, and their valid bits, which are reset, on the free clock.
  logic          result_load;
  logic          result_clk;
  result_t [2:0] last_load;
  logic    [2:0] last_valid;

  assign result_load = advance_copy[2] && d_lane.valid;

  pfdm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    last_load[0] <= u_result;
    last_load[1] <= last[0];
    last_load[2] <= last[1];
    if (side_writes && last[0].slot == d_lane.side_slot)
      last_load[1].used <= 1'b0;
    if (side_writes && last[1].slot == d_lane.side_slot)
      last_load[2].used <= 1'b0;
    side_pend_slot  <= d_lane.side_slot;
    side_pend_upper <= d_side_new;
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      last_valid      <= {last[1].valid, last[0].valid, u_result.valid};
      side_pend_valid <= side_writes;
    end
    if (core_rst || sweep_active || job_state == JOB_DONE) begin
      last_valid      <= '0;
      side_pend_valid <= 1'b0;
    end
  end

  always_comb begin
    last          = last_load;
    last[0].valid = last_valid[0];
    last[1].valid = last_valid[1];
    last[2].valid = last_valid[2];
  end

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active || job_state == JOB_DONE)
      last_new <= 1'b0;
    else if (go)
      last_new <= advance && d_lane.valid;
  end

  logic out_go;
  logic job_event;
  event_t job_event_data;

  assign out_go = o_valid && go;

  always_comb begin
    decisions   = '0;
    link_writes = '0;
    free_valid  = '0;
    free_cell   = '0;
    held_inc    = '0;

    decisions[0]         = o_decision;
    decisions[0].valid   = o_decision.valid && out_go;
    decisions[0].append  = o_decision.append && out_go;
    decisions[0].splice  = o_decision.splice && out_go;
    // Fields that are the same in every word of a port are set here and not taken from the output
    // registers, whose flops for them synthesis would turn into constants: the stream engine's
    // link words are all held-chain links, the free port carries only SLOT_FREE with value 0, and
    // every code of the second port (CONN_OVERRUN, DROPPED, SLOT_FREE) is odd.
    link_writes[0]           = o_link;
    link_writes[0].valid     = o_link.valid && out_go;
    link_writes[0].word.held = 1'b1;
    if (release_skid_valid) begin
      decisions[1]             = decisions[0];
      link_writes[1]           = link_writes[0];
      decisions[0]             = release_skid_decision;
      link_writes[0]           = release_skid_link;
      link_writes[0].word.held = 1'b1;
    end
    free_valid[0]        = o_free_valid && out_go;
    free_cell[0]         = o_free_cell;
    held_inc[0]          = o_held_inc && out_go;

    for (int e = 0; e < EV_SE; e++) begin
      ev_valid[e] = o_ev_valid[e] && out_go;
      ev_data[e]  = o_ev_data[e];
    end
    // The open register and the output stage never drive the first two ports in one cycle.
    if (open_ev_valid[0]) begin
      ev_valid[EV_OPEN]    = 1'b1;
      ev_data[EV_OPEN]     = make_event(EV_STREAM_OPEN, open_ev_conn, open_ev_slot, open_ev_sid[31:0]);
      ev_valid[EV_OPEN_HI] = open_ev_valid[1];
      ev_data[EV_OPEN_HI]  = make_event(EV_STREAM_OPEN_HI, open_ev_conn, open_ev_slot, {2'b00, open_ev_sid[61:32]});
    end
    ev_data[EV_SECOND].code[0] = 1'b1;
    ev_data[EV_FREE].code      = EV_SLOT_FREE;
    ev_data[EV_FREE].value     = '0;
    if (job_event) begin
      ev_valid[0] = 1'b1;
      ev_data[0]  = job_event_data;
    end
    count_frames = 4'(o_frame && out_go);
    count_drops  = 4'(o_drop && out_go);
  end

  // FLOOR WRITE
  // The freed streams of the newest result are recorded in the order of the returns that freed them:
  // the side slot first when its return came between the two returns of a pair whose second one
  // freed the slot. The new floors are registered before the write, so that the records and the
  // write's fan-out to the floors and their copies take a cycle each. The next record of the
  // connection takes them from the register meanwhile.
  conn_floor_t record_base;
  end_key_t    record_main_key;
  end_key_t    record_side_key;
  logic        record_side_free;
  logic        record_side_first;
  conn_floor_t record_state;
  logic        record_write;
  logic        arm_floor_write;

  always_ff @(posedge clk) begin
    if (result_load) begin
      record_base       <= (record_write && last[0].conn == d_lane.conn) ? record_state :
                           floors_after(d_floor, d_lane.conn, floor_write, floor_write_conn, floor_write_data);
      record_main_key   <= d_lane.credit ? d_keys[d_lane.slot[1:0]] : d_part_key;
      record_side_key   <= d_keys[d_lane.side_slot[1:0]];
      record_side_free  <= d_lane.credit && d_side_free;
      record_side_first <= d_lane.cu_pair && d_lane.side_early && !d_pre.lead_free;
    end
  end

  always_comb begin
    logic     first_valid;
    end_key_t first_key;
    logic     second_valid;
    end_key_t second_key;
    first_valid  = record_side_first ? record_side_free : last[0].free;
    first_key    = record_side_first ? record_side_key : record_main_key;
    second_valid = record_side_first ? last[0].free : record_side_free;
    second_key   = record_side_first ? record_main_key : record_side_key;
    record_state = floors_record_pair(record_base, first_valid, first_key, second_valid, second_key);
  end

  // The pair against the two records in series. The check skips inputs that are still unknown in
  // four-state simulation, since the base and keys load only with the first result.
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      conn_floor_t serial;
      serial = record_base;
      if (record_side_first) begin
        serial = floors_record(serial, record_side_free, record_side_key);
        serial = floors_record(serial, last[0].free, record_main_key);
      end else begin
        serial = floors_record(serial, last[0].free, record_main_key);
        serial = floors_record(serial, record_side_free, record_side_key);
      end
      assert ($isunknown({record_base, record_main_key, record_side_key, record_side_free, record_side_first,
                          last[0].free}) || record_state == serial);
    end
  end

  assign record_write    = last_new && last[0].valid && (last[0].free || record_side_free);
  assign arm_floor_write = job_state == JOB_WRITE && job_arm && job_pair;

  always_ff @(posedge clk) begin
    if (core_rst)
      floor_write <= 1'b0;
    else
      floor_write <= sweep_active || arm_floor_write || record_write;
    floor_write_conn  <= sweep_active ? sweep_addr[5:0] : arm_floor_write ? arm_conn : last[0].conn;
    floor_write_data  <= (sweep_active || arm_floor_write) ? '0 : record_state;
    floor_write_freed <= (sweep_active || arm_floor_write) ? '0 : last[0].freed;
  end

  // The keys and floors that a free takes against the table
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst && d_lane.valid) begin
      logic [61:0] id;
      logic [61:0] side_id;
      id      = slot_id[d_lane.slot];
      side_id = slot_id[d_lane.side_slot];
      assert (d_floor === floor_table[d_lane.conn]);
      if (result_load && u_result.free)
        assert ((d_lane.credit ? d_keys[d_lane.slot[1:0]] : d_part_key) == end_key(id));
      if (result_load && d_lane.credit && d_side_free)
        assert (d_keys[d_lane.side_slot[1:0]] == end_key(side_id));
    end
  end

  // RECORD WRITE-BACK
  // The record of the newest result is compressed into a register and written a cycle later,
  // so the macro's write data comes from flops. This is why three results are bypassed.
  logic        write_valid;
  logic [7:0]  write_slot;
  stream_rec_t write_rec;

  logic        side_write_valid;
  logic [7:0]  side_write_slot;
  rec_upper_t  side_write_upper;

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active) begin
      write_valid      <= 1'b0;
      side_write_valid <= 1'b0;
    end else begin
      write_valid      <= last_new && last[0].valid && last[0].used;
      side_write_valid <= last_new && side_pend_valid;
    end
    write_slot       <= last[0].slot;
    write_rec        <= compress(result_rec(last[0]));
    side_write_slot  <= side_pend_slot;
    side_write_upper <= side_pend_upper;
  end

  assign idle = !wk_ready && !cu_ready && !beat_skid_valid && !credit_skid_valid && !hold_valid &&
                !b_op.valid && !r_op.valid && !x_lane.valid && !p_lane.valid && !d_lane.valid && !o_valid && !last_new && !write_valid &&
                !side_write_valid && !release_skid_valid;

  // ARM AND CLOSE SEQUENCE
  // Both wait for an empty pipeline, then work on the macros directly. ARM clears the
  // connection's four slots in two pairs, one per bank each; CLOSE clears one slot. After
  // the done pulse the request is left to fall, since ARM also waits for the walker.
  logic [7:0] job_slot;
  logic       job_discard_pending;

  assign job_slot = job_arm ? {arm_conn, job_pair, job_bank} : close_slot;
  assign job_discard_pending = job_mask[job_bank] && job_rec[job_bank].open && job_rec[job_bank].held;

  always_comb begin
    discard           = '0;
    discard.valid     = job_state == JOB_DISCARD && job_discard_pending;
    discard.slot      = job_slot;
    discard.head      = job_rec[job_bank].head;
    discard.head_desc = job_rec[job_bank].desc;
    discard.tail      = job_rec[job_bank].tail;
  end

  // The read data is latched under a flop of its own, so that neither the resets nor the state
  // decode reach the enable of the wide job registers.
  logic job_latch;

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active)
      job_latch <= 1'b0;
    else
      job_latch <= job_state == JOB_READ;
  end

  logic job_clk;

  pfdm_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_latch),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_rec[0] <= job_view(stream_rec_t'(rec_rd_data[0]));
    job_rec[1] <= job_view(stream_rec_t'(rec_rd_data[1]));
    job_word   <= conn_se_t'(conn_rd_data);
  end

  // The refund is registered in JOB_DISCARD, so the write of the connection word adds it with one
  // sum from flops. A CLOSE job selects the bank by job_bank, which holds close_slot[0] from
  // JOB_LATCH on, to keep the register block's far flops off the refund. CLOSE cannot be written
  // again while its job runs, so the two agree.
  logic [24:0] job_refund_bytes;
  logic [32:0] job_credit;

  always_ff @(posedge clk) begin
    job_refund_bytes <= job_rec[job_bank].open ? job_refund(job_rec[job_bank], init_stream_copy) : 25'd0;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst && !job_arm && (job_state == JOB_DISCARD || job_state == JOB_WRITE))
      assert (job_bank == close_slot[0]);
  end

  assign job_credit = {1'b0, job_word.credit} + 33'(job_refund_bytes);

  assign job_event      = job_state == JOB_EVENT && ev_space;
  assign job_event_data = make_event(EV_SLOT_FREE, close_slot[7:2], close_slot, '0);

  // Job operands are read only outside JOB_IDLE, so they need no reset.
  always_ff @(posedge clk) begin
    case (job_state)
      JOB_IDLE: begin
        if (job_request && idle) begin
          job_arm  <= arm_valid;
          job_pair <= 1'b0;
        end
      end
      JOB_LATCH: begin
        job_mask <= job_arm ? 2'b11 : (close_slot[0] ? 2'b10 : 2'b01);
        job_bank <= job_arm ? 1'b0 : close_slot[0];
      end
      JOB_DISCARD: begin
        if ((!job_discard_pending || discard_ready) && job_arm)
          job_bank <= 1'b1;
      end
      JOB_WRITE: begin
        if (job_arm)
          job_pair <= 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst || sweep_active) begin
      job_state  <= JOB_IDLE;
      arm_done   <= 1'b0;
      close_done <= 1'b0;
    end else begin
      arm_done   <= 1'b0;
      close_done <= 1'b0;
      case (job_state)
        JOB_IDLE: begin
          if (job_request && idle)
            job_state <= JOB_READ;
        end
        JOB_READ: begin
          job_state <= JOB_LATCH;
        end
        JOB_LATCH: begin
          job_state <= JOB_DISCARD;
        end
        JOB_DISCARD: begin
          if (!job_discard_pending || discard_ready) begin
            if (!(job_arm && !job_bank))
              job_state <= JOB_WRITE;
          end
        end
        JOB_WRITE: begin
          if (job_arm && !job_pair) begin
            job_state <= JOB_READ;
          end else if (!job_arm && job_rec[job_bank].open) begin
            job_state <= JOB_EVENT;
          end else begin
            job_state <= JOB_DONE;
          end
        end
        JOB_EVENT: begin
          if (ev_space)
            job_state <= JOB_DONE;
        end
        JOB_DONE: begin
          arm_done   <= job_arm;
          close_done <= !job_arm;
          job_state  <= JOB_RELEASE;
        end
        JOB_RELEASE: begin
          if (job_arm ? !arm_valid : !close_valid)
            job_state <= JOB_IDLE;
        end
        default: job_state <= JOB_IDLE;
      endcase
    end
  end

  // MACRO PORTS
  // Reads: the connection word at intake; records when an operation leaves the split, or
  // again for the operation in the read stage while the pipeline stalls, because the macro
  // output is only good for one cycle.
  always_comb begin
    conn_rd_en   = b_load;
    conn_rd_addr = take_conn;
    for (int b = 0; b < 2; b++) begin
      if (advance) begin
        rec_rd_en[b]   = r_lane.valid && ((r_lane.uses_record && r_lane.slot[0] == 1'(b)) ||
                                          (r_lane.side && r_lane.side_slot[0] == 1'(b)));
        rec_rd_addr[b] = (r_lane.side && r_lane.side_slot[0] == 1'(b)) ? r_lane.side_slot[7:1] : r_lane.slot[7:1];
      end else begin
        rec_rd_en[b]   = x_lane.valid && ((x_lane.uses_record && x_lane.slot[0] == 1'(b)) ||
                                          (x_lane.side && x_lane.side_slot[0] == 1'(b)));
        rec_rd_addr[b] = (x_lane.side && x_lane.side_slot[0] == 1'(b)) ? x_lane.side_slot[7:1] : x_lane.slot[7:1];
      end
    end

    conn_wr_en   = last_new && last[0].valid;
    conn_wr_addr = last[0].conn;
    conn_wr_data = result_word(last[0]);
    // A side record is written beside the main one, always in the other bank.
    for (int b = 0; b < 2; b++) begin
      rec_wr_en[b]   = write_valid && write_slot[0] == 1'(b);
      rec_wr_low[b]  = 1'b1;
      rec_wr_addr[b] = write_slot[7:1];
      rec_wr_data[b] = write_rec;
      if (side_write_valid && side_write_slot[0] == 1'(b)) begin
        rec_wr_en[b]    = 1'b1;
        rec_wr_low[b]   = 1'b0;
        rec_wr_addr[b]  = side_write_slot[7:1];
        rec_wr_data[b]  = {side_write_upper, write_rec[63:0]};
      end
    end

    if (job_state == JOB_READ) begin
      conn_rd_en   = 1'b1;
      conn_rd_addr = job_arm ? arm_conn : close_slot[7:2];
      for (int b = 0; b < 2; b++) begin
        rec_rd_en[b]   = 1'b1;
        rec_rd_addr[b] = job_arm ? {arm_conn, job_pair} : close_slot[7:1];
      end
    end

    if (job_state == JOB_WRITE) begin
      for (int b = 0; b < 2; b++) begin
        rec_wr_en[b]   = job_mask[b];
        rec_wr_low[b]  = 1'b1;
        rec_wr_addr[b] = job_arm ? {arm_conn, job_pair} : close_slot[7:1];
        rec_wr_data[b] = '0;
      end
      if (job_arm) begin
        conn_wr_en   = job_pair;
        conn_wr_addr = arm_conn;
        conn_wr_data = {4'b0000, 28'd0, init_conn_credit};
      end else begin
        conn_wr_en   = 1'b1;
        conn_wr_addr = close_slot[7:2];
        conn_wr_data = job_word;
        conn_wr_data[31:0] = job_credit[32] ? 32'hFFFFFFFF : job_credit[31:0];
        conn_wr_data[60 + 32'(close_slot[1:0])] = 1'b0;
        conn_wr_data[56 + 32'(close_slot[1:0])] = 1'b0;
      end
    end

    if (sweep_active) begin
      conn_wr_en   = 1'b1;
      conn_wr_addr = sweep_addr[5:0];
      conn_wr_data = '0;
      for (int b = 0; b < 2; b++) begin
        rec_wr_en[b]   = 1'b1;
        rec_wr_low[b]  = 1'b1;
        rec_wr_addr[b] = sweep_addr[6:0];
        rec_wr_data[b] = '0;
      end
    end
  end

endmodule
