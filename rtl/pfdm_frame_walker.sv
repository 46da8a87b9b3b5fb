// Frame walker: finds frame boundaries and splits each beat into payload parts.
module pfdm_frame_walker
  import pfdm_pkg::*;
#(
  parameter int HEADERS_PER_BEAT = 2,
  parameter int PARTS = HEADERS_PER_BEAT + 1
) (
  input  logic                      clk,
  input  logic                      scan_en,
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
  output part_need_t [PARTS-1:0]    wk_needs,        // payload writer's decode of the parts
  output logic  [3:0][2:0]          wk_early_conn,   // s2's connection within its group of eight
  output logic                      wk_early_load,   // s3 loads from s2
  output logic  [3:0][5:0]          wk_ahead_conn,   // s3's connection, one copy per table column
  output logic                      wk_ahead_go,     // the output skid loads from s3
  output logic                      wk_ahead_load,   // the output register loads
  output logic                      wk_ahead_skid,   // and takes the skid's beat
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

  localparam int H = HEADERS_PER_BEAT;

  // Open-frame word of the walker half, used when no header bytes are parked. The stream ID is
  // written as zero when no data bytes follow, so that flag needs no bit of its own and the word
  // has room for the bytes from the packet end to the next header.
  localparam int W_REST    = 40;   // 24 bits, packet end to next header
  localparam int W_PAD     = 32;   // 8 bits, data end to next header
  localparam int W_FIN     = 31;

  // tkeep is contiguous from lane 0, so the count is the position of its last one plus one.
  function automatic logic [6:0] keep_count(input logic [63:0] keep);
    logic [64:0] edge_at;
    edge_at = {1'b0, keep} & ~{2'b00, keep[63:1]};
    keep_count = 7'd0;
    for (int i = 0; i < 64; i++) begin
      keep_count = keep_count | (edge_at[i] ? 7'(i + 1) : 7'd0);
    end
  endfunction

  // Byte window at a lane, shifted in steps so that every step keeps only the bytes still needed.
  // Each copy of the lane selects its own eighth of every step.
  function automatic logic [199:0] header_window(input logic [703:0] beat, input logic [47:0] lane);
    logic [47:0] step;
    logic [447:0] by32;
    logic [319:0] by16;
    logic [255:0] by8;
    logic [223:0] by4;
    logic [207:0] by2;
    for (int copy = 0; copy < 8; copy++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        step[bit_index*8+copy] = lane[copy*6+bit_index];
      end
    end
    for (int i = 0; i < 448; i++) begin
      by32[i] = step[5*8+i/56] ? beat[i+256] : beat[i];
    end
    for (int i = 0; i < 320; i++) begin
      by16[i] = step[4*8+i/40] ? by32[i+128] : by32[i];
    end
    for (int i = 0; i < 256; i++) begin
      by8[i] = step[3*8+i/32] ? by16[i+64] : by16[i];
    end
    for (int i = 0; i < 224; i++) begin
      by4[i] = step[2*8+i/28] ? by8[i+32] : by8[i];
    end
    for (int i = 0; i < 208; i++) begin
      by2[i] = step[1*8+i/26] ? by4[i+16] : by4[i];
    end
    for (int i = 0; i < 200; i++) begin
      header_window[i] = step[0*8+i/25] ? by2[i+8] : by2[i];
    end
  endfunction

  // Parked header bytes followed by the first bytes of the beat. Nine parked bytes are kept as
  // length, flags and stream ID, because the type of such a header is DATA.
  function automatic logic [79:0] virtual_window(input logic [63:0] word, input logic [3:0] parked,
                                                 input logic [79:0] beat);
    logic [7:0] parked_byte [9];
    if (parked == 4'd9) begin
      parked_byte[0] = word[63:56];
      parked_byte[1] = word[55:48];
      parked_byte[2] = word[47:40];
      parked_byte[3] = 8'd0;
      parked_byte[4] = word[39:32];
      parked_byte[5] = word[31:24];
      parked_byte[6] = word[23:16];
      parked_byte[7] = word[15:8];
      parked_byte[8] = word[7:0];
    end else begin
      for (int i = 0; i < 8; i++) begin
        parked_byte[i] = word[8*i +: 8];
      end
      parked_byte[8] = 8'd0;
    end
    virtual_window = {10{beat[7:0]}};
    for (int i = 0; i < 10; i++) begin
      for (int p = 0; p <= 9; p++) begin
        if (parked == 4'(p)) begin
          virtual_window[8*i +: 8] = (i < p) ? parked_byte[i] : beat[8*(i-p) +: 8];
        end
      end
    end
  endfunction

  // Offset plus a byte count. The upper bits are incremented from the register side and picked
  // by the low carry, because a late byte count otherwise ripples through all 32 bits.
  function automatic logic [31:0] add_bytes(input logic [31:0] base, input logic [7:0] bytes);
    logic [8:0]  low;
    logic [23:0] high_up;
    low = {1'b0, base[7:0]} + {1'b0, bytes};
    high_up = base[31:8] + 24'd1;
    add_bytes = {low[8] ? high_up : base[31:8], low[7:0]};
  endfunction

  // Carry-select difference, which keeps the mapped subtract to half its carry chain.
  function automatic logic [31:0] diff_select(input logic [31:0] a, input logic [31:0] b);
    logic [16:0] low;
    logic [15:0] high_borrow;
    logic [15:0] high_clear;
    low = {1'b0, a[15:0]} + {1'b0, ~b[15:0]} + 17'd1;
    high_clear = a[31:16] - b[31:16];
    high_borrow = a[31:16] - b[31:16] - 16'd1;
    diff_select = {low[16] ? high_clear : high_borrow, low[15:0]};
  endfunction

  function automatic logic [31:0] sum_select(input logic [31:0] a, input logic [31:0] b);
    logic [16:0] low;
    logic [15:0] high_clear;
    logic [15:0] high_carry;
    low = {1'b0, a[15:0]} + {1'b0, b[15:0]};
    high_clear = a[31:16] + b[31:16];
    high_carry = a[31:16] + b[31:16] + 16'd1;
    sum_select = {low[16] ? high_carry : high_clear, low[15:0]};
  endfunction

  // PIPELINE HANDSHAKES
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s0_free;
  logic s1_free;
  logic s2_free;
  logic s3_free;
  logic d_go;
  logic l_go;
  logic x_go;
  logic b_go;
  logic retake;
  logic wk_free;
  logic wk_skid_valid;
  logic ev_skid_valid;
  logic out_stall;   // an output or event skid entry is full

  // Copies of s0_valid, s1_valid and ig_skid_valid, one per eighth of the wide hold and decode
  // registers, so that the re-take decision reaches each eighth through a gate of its own
  localparam int DECODE_GROUPS = 8;
  logic [DECODE_GROUPS-1:0] s0_valid_copy;
  logic [DECODE_GROUPS-1:0] s1_valid_copy;
  logic [DECODE_GROUPS-1:0] skid_valid_copy;
  logic [DECODE_GROUPS-1:0] s0_free_copy;
  logic [DECODE_GROUPS-1:0] s1_free_copy;

  // Copies of s2_free and s3_free: one per slice of the beat data and of the header windows,
  // then one for each group of the narrower fields
  localparam int LOAD_COPIES = 8;
  logic [LOAD_COPIES:0]     s2_load;
  logic [LOAD_COPIES+2*H:0] s3_load;

  // The stages advance on the registered skid state. wk_ready and ev_space only move the output
  // and event registers.
  assign wk_free = !wk_valid || wk_ready;
  assign b_go = s3_valid && !out_stall;
  assign s3_free = !s3_valid || b_go;
  assign x_go = s2_valid && s3_free;
  assign s2_free = !s2_valid || x_go;
  assign l_go = s1_valid && s2_free;
  assign s1_free = !s1_valid || (l_go && !retake);

  // CONNECTION STATE
  logic        conn_sync   [64];
  logic        conn_proto  [64];
  logic [31:0] conn_next   [64];
  logic [3:0]  conn_parked [64];

  logic        wb_valid;
  logic [5:0]  wb_conn;
  logic [63:0] wb_word;
  logic        wa_valid;
  logic [5:0]  wa_conn;
  logic [31:0] wa_offset;
  logic signed [27:0] wa_next;
  logic signed [27:0] wa_dend;
  logic [6:0]  wa_limit;
  logic [3:0]  wa_parked;
  logic [63:0] wa_word;
  logic [31:0] wb_next_new;
  logic [63:0] wb_word_new;

  logic        desync;
  logic        desync_q;
  logic [5:0]  desync_conn;

  logic        arm_seen;
  logic        arm_write;

  logic        mem_wr_en;
  logic [5:0]  mem_wr_addr;
  logic [63:0] mem_wr_data;
  logic        mem_rd_en;
  logic [5:0]  mem_rd_addr;
  logic [63:0] mem_rd_data;

  // Arming waits for a cycle without write-back, because both use the one write port.
  assign arm_write = arm_valid && !arm_seen && !wb_valid && !sweep_active;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      arm_seen <= 1'b0;
      arm_done <= 1'b0;
    end else begin
      arm_done <= arm_write;
      arm_seen <= arm_valid && (arm_seen || arm_write);
    end
  end

  // The sweep runs through every core reset and clears the connection registers as well, so
  // core_rst is left off their wide enables.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (sweep_active) begin
        conn_sync[c] <= 1'b0;
      end else if (arm_write && arm_conn == 6'(c)) begin
        conn_sync[c] <= 1'b1;
      end else if (desync_q && desync_conn == 6'(c)) begin
        conn_sync[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (sweep_active) begin
        conn_parked[c] <= 4'd0;
      end else if (wa_valid && wa_conn == 6'(c)) begin
        conn_parked[c] <= wa_parked;
      end else if (arm_write && arm_conn == 6'(c)) begin
        conn_parked[c] <= 4'd0;
      end
    end
  end

  // The next-header registers take a write-back from the wa stage, a cycle ahead of the record,
  // so the read at the port needs no bypass of the wb stage. An arm in the same cycle is older
  // than that write-back.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (arm_write && arm_conn == 6'(c)) begin
        conn_proto[c] <= arm_proto;
      end
      if (wa_valid && wa_conn == 6'(c)) begin
        conn_next[c] <= wb_next_new;
      end else if (arm_write && arm_conn == 6'(c)) begin
        conn_next[c] <= arm_offset;
      end
    end
  end

  always_comb begin
    mem_wr_en = 1'b1;
    mem_wr_addr = wb_conn;
    mem_wr_data = wb_word;
    if (sweep_active) begin
      mem_wr_addr = sweep_addr[5:0];
      mem_wr_data = 64'd0;
    end else if (arm_write) begin
      mem_wr_addr = arm_conn;
      mem_wr_data = 64'd0;
    end else if (!wb_valid) begin
      mem_wr_en = 1'b0;
    end
  end

  pfdm_sram_64x64 u_walker_half (
    .clk     (clk),
    .wr_en   (mem_wr_en),
    .wr_addr (mem_wr_addr),
    .wr_data (mem_wr_data),
    .rd_en   (mem_rd_en),
    .rd_addr (mem_rd_addr),
    .rd_data (mem_rd_data)
  );

  // HOLD STAGE
  // A beat waits here until the next beat of its packet is visible, on ig or in the skid
  // entry, which gives the decode its look-ahead for headers that cross the beat end.
  // ig_ready is a flop. A beat taken while s0 stays goes to the skid entry, and ig_ready
  // falls until that entry has moved on. The beat registers load whenever s0 is free, so
  // their enable carries no ig_valid, and a load without a beat leaves s0 invalid.
  logic [511:0] s0_data;
  logic [6:0]   s0_count;
  logic         s0_last;
  logic         s0_more;     // inverse of s0_last, a second register for the look-ahead load
  logic [63:0]  s0_fill;     // lane holds a byte or the packet goes on, one flop per lane
  logic [46:0]  s0_user;
  logic         s0_first;
  logic         ig_first;
  logic         drop_rest;
  logic         take;
  logic         s0_load;
  logic         ready_q;
  logic [5:0]   s1_conn;
  logic [5:0]   s2_conn;
  logic [5:0]   s3_conn;
  logic [4:0][5:0] s3_conn_copy;   // four for the stream engine's table read, one for the walker

  logic         ig_skid_valid;
  logic         look_port;     // look-ahead on ig, the inverse of ig_skid_valid
  logic [511:0] ig_skid_data;
  logic [6:0]   ig_skid_count;
  logic [63:0]  ig_skid_keep;
  logic         ig_skid_last;
  logic [46:0]  ig_skid_user;
  logic         ig_skid_first;

  assign ig_ready = ready_q;
  assign take = ig_valid && ready_q;
  assign s0_load = s0_free && (ig_skid_valid || take);
  assign mem_rd_en = take && ig_first;
  assign mem_rd_addr = ig_user[45:40];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s0_valid <= 1'b0;
      ig_skid_valid <= 1'b0;
      look_port <= 1'b1;
      ready_q <= 1'b0;
      ig_first <= 1'b1;
      count_packets <= 1'b0;
    end else begin
      count_packets <= take && ig_first;
      if (take) begin
        ig_first <= ig_last;
      end
      if (s0_free) begin
        s0_valid <= ig_skid_valid || take;
      end
      ig_skid_valid <= !s0_free && (ig_skid_valid || take);
      look_port <= s0_free || !(ig_skid_valid || take);
      ready_q <= !sweep_active && (s0_free || !(ig_skid_valid || take));
    end
  end

  logic take_clk;

  pfdm_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    ig_skid_data <= ig_data;
    ig_skid_count <= keep_count(ig_keep);
    ig_skid_keep <= ig_keep;
    ig_skid_last <= ig_last;
    ig_skid_user <= ig_user;
    ig_skid_first <= ig_first;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < DECODE_GROUPS; g++) begin
      if (s0_free_copy[g]) begin
        s0_data[64*g +: 64] <= skid_valid_copy[g] ? ig_skid_data[64*g +: 64] : ig_data[64*g +: 64];
        s0_fill[8*g +: 8] <= skid_valid_copy[g] ? (ig_skid_keep[8*g +: 8] | {8{!ig_skid_last}}) :
                                                  (ig_keep[8*g +: 8] | {8{!ig_last}});
      end
    end
    if (s0_free) begin
      if (ig_skid_valid) begin
        s0_count <= ig_skid_count;
        s0_last <= ig_skid_last;
        s0_more <= !ig_skid_last;
        s0_user <= ig_skid_user;
        s0_first <= ig_skid_first;
      end else begin
        s0_count <= keep_count(ig_keep);
        s0_last <= ig_last;
        s0_more <= !ig_last;
        s0_user <= ig_user;
        s0_first <= ig_first;
      end
    end
  end

  // CONNECTION COPIES
  // Each held beat carries a copy of its connection's registers, read when the beat is taken
  // and updated by every later write, so that the decode reads no register array. A write-back
  // updates the copies one cycle early, from the wa stage, so the decode needs no bypass of the
  // write-back register. The walker half is read when a packet start is taken and its word is
  // copied on the next cycle, unless a newer write-back is known.
  typedef struct packed {
    logic [31:0] next;
    logic [3:0]  parked;
    logic        proto;
    logic        sync;
    logic        held;   // word is in the copy, else on the macro output
    logic [63:0] word;
  } conn_copy_t;

  conn_copy_t copy_hold;      // copy of the beat in s0
  conn_copy_t copy_skid;      // copy of the beat in the skid entry
  conn_copy_t hold_next;
  conn_copy_t skid_next;
  conn_copy_t ig_copy;
  logic [5:0] ig_conn;

  assign ig_conn = ig_user[45:40];

  // Later writes to a held copy
  function automatic conn_copy_t copy_update(input conn_copy_t current, input logic arm,
                                             input logic desync_hit, input logic wa_hit,
                                             input logic [31:0] arm_next, input logic arm_protocol,
                                             input logic [31:0] wa_next_offset, input logic [3:0] wa_parked_count,
                                             input logic [63:0] wa_record, input logic [63:0] read_word);
    copy_update = current;
    if (arm) begin
      copy_update.next = arm_next;
      copy_update.parked = 4'd0;
      copy_update.proto = arm_protocol;
      copy_update.sync = 1'b1;
    end else if (desync_hit) begin
      copy_update.sync = 1'b0;
    end
    if (wa_hit) begin
      copy_update.next = wa_next_offset;
      copy_update.parked = wa_parked_count;
      copy_update.held = 1'b1;
      copy_update.word = wa_record;
    end else if (!current.held) begin
      copy_update.held = 1'b1;
      copy_update.word = read_word;
    end
  endfunction

  always_comb begin
    ig_copy.next = conn_next[ig_conn];
    ig_copy.parked = conn_parked[ig_conn];
    ig_copy.proto = conn_proto[ig_conn];
    ig_copy.sync = conn_sync[ig_conn];
    ig_copy.held = wb_valid && wb_conn == ig_conn;
    ig_copy.word = wb_word;
    if (arm_write && arm_conn == ig_conn) begin
      ig_copy.next = arm_offset;
      ig_copy.parked = 4'd0;
      ig_copy.proto = arm_proto;
      ig_copy.sync = 1'b1;
    end else if (desync_q && desync_conn == ig_conn) begin
      ig_copy.sync = 1'b0;
    end
    if (wa_valid && wa_conn == ig_conn) begin
      ig_copy.next = wb_next_new;
      ig_copy.parked = wa_parked;
      ig_copy.held = 1'b1;
      ig_copy.word = wb_word_new;
    end
  end

  always_comb begin
    hold_next = copy_update(copy_hold, arm_write && arm_conn == s0_user[45:40],
                            desync_q && desync_conn == s0_user[45:40], wa_valid && wa_conn == s0_user[45:40],
                            arm_offset, arm_proto, wb_next_new, wa_parked, wb_word_new, mem_rd_data);
    skid_next = copy_update(copy_skid, arm_write && arm_conn == ig_skid_user[45:40],
                            desync_q && desync_conn == ig_skid_user[45:40], wa_valid && wa_conn == ig_skid_user[45:40],
                            arm_offset, arm_proto, wb_next_new, wa_parked, wb_word_new, mem_rd_data);
  end

  always_ff @(posedge clk) begin
    copy_skid <= take ? ig_copy : skid_next;
    if (s0_free && !ig_skid_valid) begin
      copy_hold <= ig_copy;
    end else if (s0_free) begin
      copy_hold <= skid_next;
    end else begin
      copy_hold <= hold_next;
    end
  end

  // A packet start waits until every earlier packet of its connection has left the wa stage.
  logic         start_wait;
  logic [63:0]  start_word;

  // The connection compares are registered for the next cycle, from the stage moves of this
  // one, so that the decode advance sees only flops here.
  logic [5:0]   enter_conn;
  logic         same_s1;
  logic         same_s2;
  logic         same_s3;
  logic         same_wa;

  assign enter_conn = ig_skid_valid ? ig_skid_user[45:40] : ig_user[45:40];

  always_ff @(posedge clk) begin
    if (s0_load) begin
      same_s1 <= s1_free ? (s0_user[45:40] == enter_conn) : (s1_conn == enter_conn);
      same_s2 <= l_go ? (s1_conn == enter_conn) : (s2_conn == enter_conn);
      same_s3 <= x_go ? (s2_conn == enter_conn) : (s3_conn == enter_conn);
      same_wa <= b_go ? (s3_conn == enter_conn) : (wa_conn == enter_conn);
    end else begin
      same_s1 <= s1_free || (s1_conn == s0_user[45:40]);
      same_s2 <= l_go ? (s1_conn == s0_user[45:40]) : (s2_conn == s0_user[45:40]);
      same_s3 <= x_go ? (s2_conn == s0_user[45:40]) : (s3_conn == s0_user[45:40]);
      same_wa <= b_go ? (s3_conn == s0_user[45:40]) : (wa_conn == s0_user[45:40]);
    end
  end

  assign start_wait = s0_valid && s0_first && !s0_user[46] &&
                      ((s1_valid && same_s1) || (s2_valid && same_s2) ||
                       (s3_valid && same_s3) || (wa_valid && same_wa));
  assign start_word = copy_hold.held ? copy_hold.word : mem_rd_data;

  // DECODE STAGE
  logic         look_ok;
  logic         look_last;
  logic [6:0]   look_keep;
  logic [6:0]   look_count;
  logic [6:0]   avail;
  logic [6:0]   limit;
  logic [7:0]   win [96];
  logic [95:0]  avail_fill;    // byte i of the window is inside the available bytes

  assign look_ok = s0_last || ig_skid_valid || ig_valid;
  assign d_go = s0_valid && s1_free && look_ok && !start_wait;
  assign s0_free = !s0_valid || d_go;

  for (genvar g = 0; g < DECODE_GROUPS; g++) begin : g_decode_copy
    (* keep *) always_ff @(posedge clk) begin
      if (core_rst) begin
        s0_valid_copy[g] <= 1'b0;
        s1_valid_copy[g] <= 1'b0;
        skid_valid_copy[g] <= 1'b0;
      end else begin
        if (s0_free) begin
          s0_valid_copy[g] <= ig_skid_valid || take;
        end
        if (s1_free) begin
          s1_valid_copy[g] <= d_go;
        end
        skid_valid_copy[g] <= !s0_free && (ig_skid_valid || take);
      end
    end

    assign s1_free_copy[g] = !s1_valid_copy[g] || (s2_free && !retake);
    assign s0_free_copy[g] = !s0_valid_copy[g] || (s1_free_copy[g] && look_ok && !start_wait);
  end

  // Look-ahead beat. Its select is a separate register, because the skid select of s0 and the
  // copies has a large load.
  assign look_last = look_port ? ig_last : ig_skid_last;
  assign look_keep = look_port ? keep_count(ig_keep) : ig_skid_count;

  // The look-ahead bytes of the window take their source and the s0_more gate from one-hot
  // copies, formed a cycle ahead, one pair per byte, because the bytes feed the deepest decode
  // paths. The copies carry no reset: after a reset s0 is empty, so the first cycle's look-ahead
  // is not used, and the next one is formed from the reset state.
  logic         s0_more_next;
  logic         look_port_next;
  logic [23:0]  look_from_port;
  logic [23:0]  look_from_skid;

  assign s0_more_next = !s0_free ? s0_more : ig_skid_valid ? !ig_skid_last : !ig_last;
  assign look_port_next = s0_free || !(ig_skid_valid || take);

  for (genvar c = 0; c < 24; c++) begin : g_look_select
    (* keep *) always_ff @(posedge clk) begin
      look_from_port[c] <= s0_more_next && look_port_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      look_from_skid[c] <= s0_more_next && !look_port_next;
    end
  end

  always_comb begin
    look_count = 7'd24;
    if (look_last && look_keep < 7'd24) begin
      look_count = look_keep;
    end
    avail = s0_last ? s0_count : 7'd64 + look_count;
    limit = s0_last ? s0_count : 7'd64;
    for (int i = 0; i < 96; i++) begin
      if (i < 64) begin
        avail_fill[i] = s0_fill[i];
      end else if (i < 88) begin
        avail_fill[i] = (look_from_port[i-64] && (!ig_last || ig_keep[i-64])) ||
                        (look_from_skid[i-64] && (!ig_skid_last || ig_skid_keep[i-64]));
      end else begin
        avail_fill[i] = 1'b0;
      end
    end
    for (int i = 0; i < 96; i++) begin
      if (i < 64) begin
        win[i] = s0_data[8*i +: 8];
      end else if (i < 88) begin
        win[i] = ({8{look_from_port[i-64]}} & ig_data[8*(i-64) +: 8]) |
                 ({8{look_from_skid[i-64]}} & ig_skid_data[8*(i-64) +: 8]);
      end else begin
        win[i] = 8'd0;
      end
    end
  end

  // Varint at every byte position, taken as the length field of a QUIC STREAM header: the frame
  // end lane, the value above 255, the header past the available bytes, and a frame end inside the
  // last beat at or past its end. The adds and compares are made per position, ahead of the selects
  // that find the length field of each lane. The available bytes are compared as a fill mask,
  // because a compare against the selected count puts s0_last on every position.
  //
  // The lanes are decoded twice. The second decode reads the look-ahead bytes and their fill as
  // zero and feeds only the continuation table. A lane that reads past the beat also ends its
  // frame past the beat, so it is never continued in either decode, and the table comes out the
  // same without the look-ahead select on its path.
  logic [1:0][63:0][5:0] view_next;
  logic [1:0][63:0][1:0] view_region;
  logic [1:0][63:0]      view_end;

  for (genvar v = 0; v < 2; v++) begin : g_view
    logic [95:0][7:0]  at;
    logic [95:0]       fill;
    logic [87:0][1:0]  vcode;
    logic [87:0][11:0] vinfo;
    logic [79:0][11:0] vnext;
    logic [71:0][11:0] vnext2;

    for (genvar i = 0; i < 96; i++) begin : g_at
      assign at[i] = (v == 1 && i >= 64) ? 8'd0 : win[i];
      assign fill[i] = (v == 1 && i >= 64) ? 1'b0 : avail_fill[i];
    end

    for (genvar j = 0; j < 88; j++) begin : g_varint
      logic [7:0][7:0] b;
      logic [7:0]      low;
      logic            high;
      logic [6:0]      after;
      logic            over;
      logic [8:0]      fend;

      for (genvar i = 0; i < 8; i++) begin : g_byte
        assign b[i] = (j + i < 96) ? at[j+i] : 8'd0;
      end

      assign vcode[j] = b[0][7:6];

      always_comb begin
        case (b[0][7:6])
          2'd0: begin
            low = {2'd0, b[0][5:0]};
            high = 1'b0;
            after = 7'(j + 1);
            over = !fill[j];
          end
          2'd1: begin
            low = b[1];
            high = (b[0][5:0] != 6'd0);
            after = 7'(j + 2);
            over = !fill[j+1];
          end
          2'd2: begin
            low = b[3];
            high = ({b[0][5:0], b[1], b[2]} != 22'd0);
            after = 7'(j + 4);
            over = !fill[j+3];
          end
          default: begin
            low = b[7];
            high = ({b[0][5:0], b[1], b[2], b[3], b[4], b[5], b[6]} != 54'd0);
            after = 7'(j + 8);
            over = !fill[j+7];
          end
        endcase
        fend = {2'd0, after} + {1'b0, low};
        vinfo[j] = {high, over, s0_last && (fend[8:6] == 3'd0) && ({1'b0, fend[5:0]} >= s0_count), fend};
      end
    end

    for (genvar j = 0; j < 80; j++) begin : g_vnext
      always_comb begin
        case (vcode[j])
          2'd0: vnext[j] = vinfo[j+1];
          2'd1: vnext[j] = vinfo[j+2];
          2'd2: vnext[j] = vinfo[j+4];
          default: vnext[j] = vinfo[j+8];
        endcase
      end
    end

    for (genvar j = 0; j < 72; j++) begin : g_vnext2
      always_comb begin
        case (vcode[j])
          2'd0: vnext2[j] = vnext[j+1];
          2'd1: vnext2[j] = vnext[j+2];
          2'd2: vnext2[j] = vnext[j+4];
          default: vnext2[j] = vnext[j+8];
        endcase
      end
    end

    // Next header for a header at every lane: lane within its beat, beats ahead (3 = far), end
    // of walk. A longer frame than the low eight length bits can reach is marked far.
    for (genvar l = 0; l < 64; l++) begin : g_lane
      logic [23:0] h2_len;
      logic        h2_padded;
      logic        h2_far;
      logic [8:0]  h2_sum;
      logic [7:0]  q_type;
      logic [11:0] q_len_info;

      assign h2_len = {at[l], at[l+1], at[l+2]};
      assign h2_padded = (at[l+3] == 8'd0) && at[l+4][3] && (h2_len != 24'd0);
      assign h2_far = (h2_len[23:8] != 16'd0);
      assign h2_sum = 9'(l + 9) + {1'b0, h2_len[7:0]};
      assign q_type = at[l];
      assign q_len_info = q_type[2] ? vnext2[l+1] : vnext[l+1];

      always_comb begin
        if (!s0_user[46]) begin
          view_next[v][l] = h2_sum[5:0];
          view_region[v][l] = (h2_far || h2_sum[8]) ? 2'd3 : h2_sum[7:6];
          view_end[v][l] = (h2_padded ? !fill[l+9] : !fill[l+8]) ||
                           (s0_last && !h2_far && h2_sum[8:6] == 3'd0 && {1'b0, h2_sum[5:0]} >= s0_count);
        end else begin
          view_next[v][l] = q_len_info[5:0];
          view_region[v][l] = (q_len_info[11] || q_len_info[8]) ? 2'd3 : q_len_info[7:6];
          view_end[v][l] = (q_type[7:3] != 5'b00001) || !q_type[1] || q_len_info[10] ||
                           (!q_len_info[11] && q_len_info[9]);
        end
      end
    end
  end

  logic [63:0][5:0] lane_next;
  logic [63:0][1:0] lane_region;
  logic [63:0]      lane_end;

  assign lane_next = view_next[0];
  assign lane_region = view_region[0];
  assign lane_end = view_end[0];

  // Packet start: connection checks and the header parked by the previous packet
  logic [5:0]  s0_conn;
  logic [31:0] s0_offset;
  logic [3:0]  start_parked;
  logic [5:0]  start_lane;
  logic [31:0] start_diff;
  logic        group_bad;
  logic        proto_bad;
  logic        s0_sync;
  logic        gap;
  logic        drop_now;
  logic        drop_sync;        // the drop raises OUT_OF_SYNC, else PROTOCOL
  logic [7:0]  vwin [10];
  logic [23:0] v_len;
  logic        v_padded;
  logic [7:0]  v_sum;
  logic [1:0]  v_high;
  logic [2:0]  v_beats;
  logic        v_cut;
  logic [5:0]  v_next;
  logic [1:0]  v_region;
  logic        v_end;

  assign s0_conn = s0_user[45:40];
  assign s0_offset = s0_user[31:0];
  // A TCP packet must start where the connection's last packet ended: after the parked bytes, or
  // the recorded rest before the next header.
  assign start_parked = copy_hold.parked;
  assign start_diff = diff_select(copy_hold.next, s0_offset);
  assign group_bad = (s0_user[39:34] != s0_conn) || (s0_user[33:32] != 2'd0);
  assign proto_bad = (copy_hold.proto != s0_user[46]);
  // The copy misses a desync of the previous cycle, which is applied to the registers only now.
  assign s0_sync = copy_hold.sync && !(desync_q && desync_conn == s0_conn);
  assign gap = !s0_user[46] && ((start_parked == 4'd0) ? (start_diff != {8'd0, start_word[W_REST +: 24]}) :
                                                        (start_diff != -32'(start_parked)));

  always_comb begin
    drop_now = 1'b1;
    drop_sync = 1'b0;
    if (group_bad) begin
      drop_sync = 1'b0;
    end else if (!s0_sync) begin
      drop_sync = 1'b1;
    end else if (proto_bad) begin
      drop_sync = 1'b0;
    end else if (gap) begin
      drop_sync = 1'b1;
    end else begin
      drop_now = 1'b0;
    end
  end

  assign desync = d_go && s0_first && !group_bad && s0_sync && !proto_bad && gap;

  // An arm in the same cycle wins over the desync, as it would in the registers. The flag has no
  // reset: s0 is empty from the first reset cycle on, and the sweep that follows clears conn_sync.
  always_ff @(posedge clk) begin
    desync_q <= desync && !(arm_write && arm_conn == s0_conn);
    desync_conn <= s0_conn;
  end

  // The joined window is also registered for the extraction of the first header.
  logic [79:0] joined;

  always_comb begin
    joined = virtual_window(start_word, start_parked, s0_data[79:0]);
    for (int i = 0; i < 10; i++) begin
      vwin[i] = joined[8*i +: 8];
    end
  end

  assign start_lane = (s0_user[46] || start_parked != 4'd0) ? 6'd0 : start_diff[5:0];
  assign v_len = {vwin[0], vwin[1], vwin[2]};
  assign v_padded = (vwin[3] == 8'd0) && vwin[4][3] && (v_len != 24'd0);
  assign v_sum = 8'(4'd9 - start_parked) + {2'd0, v_len[5:0]};
  assign v_high = (v_len[23:6] > 18'd3) ? 2'd3 : v_len[7:6];
  assign v_beats = {1'b0, v_high} + {1'b0, v_sum[7:6]};
  assign v_cut = ({4'd0, start_parked} + {1'b0, avail}) < (v_padded ? 8'd10 : 8'd9);
  assign v_next = v_sum[5:0];
  assign v_region = (v_beats > 3'd3) ? 2'd3 : v_beats[1:0];
  assign v_end = v_cut || (v_beats == 3'd0 && {1'b0, v_sum[6:0]} >= {1'b0, limit});

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drop_rest <= 1'b0;
    end else if (d_go) begin
      drop_rest <= !s0_last && (s0_first ? drop_now : drop_rest);
    end
  end

  // Lanes whose header and the next H-1 headers all stay inside the beat. The table is formed
  // here and registered, because the re-take decision in the header loop gates the decode
  // register. A header that stays inside the beat is followed by one at a higher lane, so only
  // those lanes are looked at. The shortest header is three bytes (a QUIC type, stream ID and
  // LEN), so a header at lane 61 or above is never followed by another in its beat, and only
  // lanes below CONT_LANES are registered.
  localparam int CONT_LANES = LANES - 3;

  logic [63:0] lane_cont [H+1];
  logic        v_cont;

  assign lane_cont[0] = '1;

  for (genvar k = 1; k <= H; k++) begin : g_cont
    for (genvar l = 0; l < 64; l++) begin : g_lane
      localparam logic [63:0] AHEAD = ~((64'd2 << l) - 64'd1);
      logic [63:0] ahead_cont;
      assign ahead_cont = lane_cont[k-1] & AHEAD;
      assign lane_cont[k][l] = !view_end[1][l] && (view_region[1][l] == 2'd0) && ahead_cont[view_next[1][l]];
    end
  end

  assign v_cont = !v_end && (v_region == 2'd0) && lane_cont[H-1][v_next];

  // DECODE REGISTER
  logic [511:0] s1_data;
  logic [191:0] s1_look;
  logic [6:0]   s1_avail;
  logic [6:0]   s1_limit;
  logic         s1_last;
  logic         s1_end_next;   // the next beat ends the packet
  logic [6:0]   s1_end_count;  // bytes of that beat
  logic         s1_proto;
  logic [31:0]  s1_offset;
  logic         s1_pkt_first;
  logic         s1_drop;
  logic         s1_drop_event;
  logic         s1_drop_sync;
  logic [3:0]   s1_parked;
  logic [63:0]  s1_word;
  logic [79:0]  s1_vwin;
  logic [27:0]  s1_init_gap;
  logic [5:0]   s1_window_lane;   // first header lane of a packet start
  logic         s1_resume;        // the packet start completes a parked header
  logic         s1_init_zero;
  logic [63:0][5:0] s1_next;
  logic [63:0][1:0] s1_region;
  logic [63:0]  s1_end;
  logic [5:0]   s1_v_next;
  logic [1:0]   s1_v_region;
  logic         s1_v_end;
  logic [CONT_LANES-1:0] s1_cont;
  logic         s1_v_cont;
  logic [CONT_LANES-1:0] s1_below; // lane is below the beat limit
  logic [5:0]   s1_init_lane;     // copy of s1_init_gap[5:0] for the re-take lookup

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= d_go;
    end
  end

  // The decode registers load whenever s1 is free, which keeps the hold-stage handshake and the
  // start wait off their enable. Without a beat s1 stays invalid. The wide fields load by eighths,
  // each from its own copy of the free flag.
  always_ff @(posedge clk) begin
    for (int g = 0; g < DECODE_GROUPS; g++) begin
      if (s1_free_copy[g]) begin
        s1_data[64*g +: 64] <= s0_data[64*g +: 64];
        for (int i = 0; i < 3; i++) begin
          s1_look[8*(3*g+i) +: 8] <= win[64+3*g+i];
        end
        for (int i = 0; i < 8; i++) begin
          s1_next[8*g+i] <= lane_next[8*g+i];
          s1_region[8*g+i] <= lane_region[8*g+i];
          s1_end[8*g+i] <= lane_end[8*g+i];
        end
      end
    end
    for (int l = 0; l < CONT_LANES; l++) begin
      if (s1_free_copy[l/8]) begin
        s1_cont[l] <= lane_cont[H][l];
        s1_below[l] <= (7'(l) < limit);
      end
    end
    if (s1_free) begin
      s1_avail <= avail;
      s1_limit <= limit;
      s1_last <= s0_last;
      s1_end_next <= !s0_last && look_last;
      s1_end_count <= look_keep;
      s1_conn <= s0_conn;
      s1_proto <= s0_user[46];
      s1_offset <= s0_offset;
      s1_pkt_first <= s0_first;
      s1_drop <= s0_first ? drop_now : drop_rest;
      s1_drop_event <= s0_first && drop_now;
      s1_drop_sync <= drop_sync;
      s1_parked <= s0_user[46] ? 4'd0 : start_parked;
      s1_word <= start_word;
      s1_vwin <= joined;
      s1_init_gap <= s0_user[46] ? 28'd0 : start_diff[27:0];
      s1_window_lane <= start_lane;
      s1_resume <= !s0_user[46] && (start_parked != 4'd0);
      s1_init_zero <= s0_user[46] || (start_diff[25:6] == 20'd0);
      s1_v_next <= v_next;
      s1_v_region <= v_region;
      s1_v_end <= v_end;
      s1_v_cont <= v_cont;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s1_free) begin
      s1_init_lane <= s0_user[46] ? 6'd0 : start_diff[5:0];
    end
  end

  // HEADER LOOP
  logic [19:0] st_beats;
  logic        st_zero;
  logic        far_zero;
  logic [5:0]  st_lane;
  logic        st_none;
  logic        st_far;
  logic [1:0]  st_wait;
  logic        st_far_ready;  // st_far with its wait over, from a flop of its own
  logic        s1_again;
  logic [19:0] far_beats;
  logic [5:0]  far_lane;
  logic        far_none;

  logic          start_pass;
  logic          virt;
  logic          use_far;
  logic [19:0]   eff_beats;
  logic [5:0]    eff_lane;
  logic          eff_none;
  logic          waiting;
  logic          hit;
  logic          more;
  logic [H-1:0]  hdr_valid;
  logic [5:0] hdr_lane [H];
  logic          any_hdr;
  logic [5:0]    last_next;
  logic [1:0]    last_region;
  logic          last_end;
  logic [5:0]    pos;


  // The hit and the table are looked up at each lane source in parallel and then picked, because
  // the re-take decision gates the decode register. The re-take looks up the table already
  // masked by the beat limit, through copies of the three lane registers that drive nothing else.
  logic        hit_start;
  logic        hit_far;
  logic        hit_state;
  logic [63:0] cont_room;
  logic        retake_start;
  logic        retake_far;
  logic        retake_state;
  logic [5:0]  st_lane_copy;
  logic [5:0]  far_lane_copy;

  always_comb begin
    start_pass = s1_pkt_first && !s1_again;
    virt = start_pass && s1_resume;
    use_far = st_far_ready;
    if (start_pass) begin
      eff_beats = s1_resume ? 20'd0 : s1_init_gap[25:6];
      eff_lane = s1_window_lane;
      eff_none = 1'b0;
      waiting = 1'b0;
    end else begin
      eff_beats = use_far ? far_beats : st_beats;
      eff_lane = use_far ? far_lane : st_lane;
      eff_none = st_none || (use_far && far_none);
      waiting = st_far && (st_wait != 2'd0);
    end

    hit_start = virt || (s1_init_zero && ({1'b0, s1_init_gap[5:0]} < s1_limit));
    hit_far = !far_none && far_zero && ({1'b0, far_lane} < s1_limit);
    hit_state = st_zero && ({1'b0, st_lane} < s1_limit);
    cont_room = 64'(s1_cont & s1_below);
    retake_start = virt ? s1_v_cont : (s1_init_zero && cont_room[s1_init_lane]);
    retake_far = (st_wait == 2'd0) && !far_none && far_zero && cont_room[far_lane_copy];
    retake_state = st_zero && cont_room[st_lane_copy];
    if (s1_drop) begin
      hit = 1'b0;
      retake = 1'b0;
    end else if (start_pass) begin
      hit = hit_start;
      retake = retake_start;
    end else if (st_none) begin
      hit = 1'b0;
      retake = 1'b0;
    end else if (st_far) begin
      hit = (st_wait == 2'd0) && hit_far;
      retake = retake_far;
    end else begin
      hit = hit_state;
      retake = retake_state;
    end

    more = hit;
    pos = eff_lane;
    any_hdr = 1'b0;
    last_next = 6'd0;
    last_region = 2'd0;
    last_end = 1'b0;
    for (int k = 0; k < H; k++) begin
      logic [5:0] n;
      logic [1:0] r;
      logic       e;
      logic [63:0] pos_hot;
      hdr_valid[k] = more;
      hdr_lane[k] = pos;
      pos_hot = 64'd1 << pos;
      if (k == 0 && virt) begin
        n = s1_v_next;
        r = s1_v_region;
        e = s1_v_end;
      end else begin
        n = 6'd0;
        r = 2'd0;
        e = 1'b0;
        for (int l = 0; l < 64; l++) begin
          n = n | (s1_next[l] & {6{pos_hot[l]}});
          r = r | (s1_region[l] & {2{pos_hot[l]}});
          e = e | (s1_end[l] & pos_hot[l]);
        end
      end
      if (more) begin
        any_hdr = 1'b1;
        last_next = n;
        last_region = r;
        last_end = e;
        more = !e && (r == 2'd0);
        pos = n;
      end
    end
  end

  // Header windows for the extraction, selected here where the lanes are known early. The lane
  // of the first window is formed one cycle ahead from the next loop state, which keeps the wide
  // select off the re-take path. A far lane is taken as the part build writes it, because the
  // build can load it in the cycle before the wait count reaches zero.
  logic [5:0]            st_lane_window;
  logic [5:0]            lane_window_next;
  logic                  again_next;
  logic                  far_next;
  logic [1:0]            wait_next;
  logic                  start_next;
  logic [5:0]            window_lane_pick;
  logic                  window_far_pick;
  logic [7:0][5:0]       window_lane;   // copies, one per eighth of the window select
  logic [703:0]          beat_window;
  logic [199:0] hdr_window [H];
  logic [4:0] hdr_avail [H];

  assign beat_window = {s1_look, s1_data};

  always_comb begin
    lane_window_next = st_lane_window;
    again_next = s1_again;
    far_next = st_far;
    wait_next = st_wait;
    if (l_go) begin
      again_next = retake;
      if (retake) begin
        lane_window_next = pos;
        far_next = 1'b0;
      end else if (any_hdr) begin
        lane_window_next = last_next;
        far_next = (last_region == 2'd3);
        wait_next = 2'd2;
      end else if (waiting) begin
        wait_next = st_wait - 2'd1;
      end else begin
        lane_window_next = eff_lane;
        far_next = 1'b0;
      end
    end
    start_next = (s1_free ? s0_first : s1_pkt_first) && !again_next;
  end

  assign window_far_pick = !start_next && far_next && (wait_next == 2'd0);
  assign window_lane_pick = !start_next ? lane_window_next : s1_free ? start_lane : s1_window_lane;

  always_ff @(posedge clk) begin
    st_lane_window <= lane_window_next;
  end

  // The far lane's select starts the header walk, so its condition comes straight from a flop
  always_ff @(posedge clk) begin
    if (core_rst)
      st_far_ready <= 1'b0;
    else
      st_far_ready <= far_next && (wait_next == 2'd0);
  end

  // The three flops are reset together, so the check starts at the first edge with core_rst high.
  logic far_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst)
      far_reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (far_reset_seen && !core_rst)
      assert (st_far_ready == (st_far && (st_wait == 2'd0)));
  end

  always_comb begin
    for (int k = 0; k < H; k++) begin
      logic [7:0] room;
      if (k == 0 && virt) begin
        hdr_window[k] = {120'd0, s1_vwin};
        room = {4'd0, s1_parked} + {1'b0, s1_avail};
      end else begin
        hdr_window[k] = header_window(beat_window, (k == 0) ? window_lane : {8{hdr_lane[k]}});
        room = {1'b0, s1_avail} - {2'd0, hdr_lane[k]};
      end
      hdr_avail[k] = (room > 8'd31) ? 5'd31 : room[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s1_again <= 1'b0;
      st_none <= 1'b1;
      st_far <= 1'b0;
      st_wait <= 2'd0;
    end else if (l_go) begin
      s1_again <= retake;
      if (retake) begin
        st_none <= 1'b0;
        st_far <= 1'b0;
      end else if (any_hdr) begin
        st_none <= last_end;
        st_far <= (last_region == 2'd3);
        st_wait <= 2'd2;
      end else if (waiting) begin
        st_wait <= st_wait - 2'd1;
      end else begin
        st_none <= eff_none;
        st_far <= 1'b0;
      end
    end
  end

  // The first beat after a reset starts a packet, which sets the position before it is read.
  always_ff @(posedge clk) begin
    if (l_go) begin
      if (retake) begin
        st_beats <= 20'd0;
        st_zero <= 1'b1;
        st_lane <= pos;
      end else if (any_hdr) begin
        st_lane <= last_next;
        st_beats <= (last_region == 2'd2) ? 20'd1 : 20'd0;
        st_zero <= (last_region != 2'd2);
      end else if (!waiting) begin
        st_lane <= eff_lane;
        st_beats <= eff_beats - 20'd1;
        st_zero <= (eff_beats == 20'd1);
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (l_go) begin
      if (retake) begin
        st_lane_copy <= pos;
      end else if (any_hdr) begin
        st_lane_copy <= last_next;
      end else if (!waiting) begin
        st_lane_copy <= eff_lane;
      end
    end
  end

  // LOOP REGISTER
  logic [511:0] s2_data;
  logic [6:0]   s2_limit;
  logic         s2_last;
  logic         s2_end_next;
  logic [6:0]   s2_end_count;
  logic         s2_proto;
  logic [31:0]  s2_offset;
  logic         s2_pkt_first;
  logic         s2_first_sub;
  logic         s2_last_sub;
  logic         s2_drop;
  logic         s2_drop_event;
  logic         s2_drop_sync;
  logic [3:0]   s2_parked;
  logic [39:0]  s2_word;
  logic         s2_data_follows;  // the open frame has data bytes in this packet
  logic [27:0]  s2_init_gap;
  logic [H-1:0] s2_hdr_valid;
  logic [5:0] s2_hdr_lane [H];
  logic [H-1:0][199:0] s2_window;   // packed: unpacked and loaded on several gated clocks, it was taken for a memory
  logic [4:0] s2_hdr_avail [H];
  logic         s2_virt;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s2_valid <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= l_go;
    end
  end

  // The loop registers load whenever s2 is free, so their enable carries no re-take or s1 state.
  // Without a beat s2 stays invalid.
  logic [LOAD_COPIES:0] s2_clk;

  for (genvar c = 0; c <= LOAD_COPIES; c++) begin : g_s2_gate
    pfdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (s2_load[c]),
      .test_enable (scan_en),
      .gated_clk   (s2_clk[c])
    );
  end

  for (genvar c = 0; c < LOAD_COPIES; c++) begin : g_s2_data
    always_ff @(posedge s2_clk[c]) begin
      s2_data[64*c +: 64] <= s1_data[64*c +: 64];
    end
  end

  for (genvar k = 0; k < H; k++) begin : g_s2_window
    for (genvar j = 0; j < 4; j++) begin : g_part
      always_ff @(posedge s2_clk[(4*k + j) % LOAD_COPIES]) begin
        s2_window[k][50*j +: 50] <= hdr_window[k][50*j +: 50];
      end
    end
  end

  // s2's connection and its low bits for the stream engine's table read, each kept, since a plain
  // register merges into a kept copy
  logic [3:0][2:0] s2_low_copy;

  (* keep *) always_ff @(posedge s2_clk[LOAD_COPIES]) begin
    s2_conn <= s1_conn;
  end

  for (genvar c = 0; c < 4; c++) begin : g_s2_low
    (* keep *) always_ff @(posedge s2_clk[LOAD_COPIES]) begin
      s2_low_copy[c] <= s1_conn[2:0];
    end
  end

  always_ff @(posedge s2_clk[LOAD_COPIES]) begin
    s2_limit <= s1_limit;
    s2_last <= s1_last;
    s2_end_next <= s1_end_next;
    s2_end_count <= s1_end_count;
    s2_proto <= s1_proto;
    s2_offset <= s1_offset;
    s2_pkt_first <= start_pass;
    s2_first_sub <= !s1_again;
    s2_last_sub <= !retake;
    s2_drop <= s1_drop;
    s2_drop_event <= s1_drop_event && !s1_again;
    s2_drop_sync <= s1_drop_sync;
    s2_parked <= s1_parked;
    s2_word <= s1_word[39:0];
    s2_data_follows <= (s1_word[30:0] != 31'd0) && (s1_word[W_REST +: 24] > 24'(s1_word[W_PAD +: 8]));
    s2_init_gap <= s1_init_gap;
    s2_hdr_valid <= hdr_valid;
    for (int k = 0; k < H; k++) begin
      s2_hdr_lane[k] <= hdr_lane[k];
      s2_hdr_avail[k] <= hdr_avail[k];
    end
    s2_virt <= virt;
  end

  // EXTRACTION
  logic [199:0] x_window [H];
  logic [4:0] x_avail [H];
  logic x_cut [H];
  logic x_deliver [H];
  logic x_skipped [H];
  logic x_other [H];
  logic x_padding [H];
  logic [4:0] x_hdr_len [H];
  logic [23:0] x_data_len [H];
  logic x_nolen [H];
  logic x_fin [H];
  logic [61:0] x_sid [H];
  logic [31:0] x_offset [H];
  logic [23:0] x_flen [H];
  logic [8:0] x_refund [H];
  logic [31:0] x_value [H];

  for (genvar k = 0; k < H; k++) begin : g_extract
    assign x_window[k] = s2_window[k];
    assign x_avail[k] = s2_hdr_avail[k];

    pfdm_header_extract u_extract (
      .proto    (s2_proto),
      .window   (x_window[k]),
      .avail    (x_avail[k]),
      .cut      (x_cut[k]),
      .deliver  (x_deliver[k]),
      .skipped  (x_skipped[k]),
      .other    (x_other[k]),
      .padding  (x_padding[k]),
      .hdr_len  (x_hdr_len[k]),
      .data_len (x_data_len[k]),
      .nolen    (x_nolen[k]),
      .fin      (x_fin[k]),
      .sid      (x_sid[k]),
      .offset   (x_offset[k]),
      .flen     (x_flen[k]),
      .refund   (x_refund[k]),
      .value    (x_value[k])
    );
  end

  // Room from the header lane to the end of this beat and to the packet end seen by the decode,
  // and the HTTP/2 frame size, so the part build starts from registers.
  logic signed [10:0] x_lane_room      [H];
  logic signed [10:0] x_lane_room_next [H];
  logic [24:0]        x_fsize          [H];

  always_comb begin
    for (int k = 0; k < H; k++) begin
      logic signed [10:0] hpos;
      hpos = (k == 0 && s2_virt) ? -11'(s2_parked) : 11'(s2_hdr_lane[k]);
      x_lane_room[k] = 11'(s2_limit) - hpos;
      x_lane_room_next[k] = 11'sd64 + 11'(s2_end_count) - hpos;
      x_fsize[k] = 25'd9 + 25'({x_window[k][7:0], x_window[k][15:8], x_window[k][23:16]});
    end
  end

  // EXTRACT REGISTER
  logic [511:0] s3_data;
  logic [6:0]   s3_limit;
  logic         s3_last;
  logic         s3_end_next;
  logic         s3_proto;
  logic [31:0]  s3_offset;
  logic         s3_pkt_first;
  logic         s3_first_sub;
  logic         s3_last_sub;
  logic         s3_drop;
  logic         s3_drop_event;
  logic         s3_drop_sync;
  logic [3:0]   s3_parked;
  logic [32:0]  s3_word;
  logic signed [27:0] s3_i_next;
  logic signed [27:0] s3_i_dend;
  logic               s3_i_below;    // s3_i_dend below the beat limit
  logic               s3_i_within;   // s3_i_dend at or below the beat limit
  logic               s3_i_grows;    // the open frame has bytes in the first beat
  logic signed [27:0] x_i_dend;
  logic signed [27:0] x_limit;
  logic [H-1:0] s3_hdr_valid;
  logic signed [7:0] s3_hdr_pos [H];  // header start, negative for parked bytes
  logic [4:0]         s3_hdr_len       [H];
  logic signed [10:0] s3_lane_room      [H];
  logic signed [10:0] s3_lane_room_next [H];
  logic [24:0]        s3_fsize          [H];
  logic [71:0] s3_hdr_bytes [H];
  logic [4:0] s3_hdr_avail [H];
  logic s3_cut [H];
  logic s3_deliver [H];
  logic s3_skipped [H];
  logic s3_other [H];
  logic s3_padding [H];
  logic [23:0] s3_data_len [H];
  logic s3_nolen [H];
  logic s3_fin [H];
  logic [61:0] s3_sid [H];
  logic [31:0] s3_qoffset [H];
  logic [23:0] s3_flen [H];
  logic [8:0] s3_refund [H];
  logic [31:0] s3_value [H];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s3_valid <= 1'b0;
    end else if (s3_free) begin
      s3_valid <= x_go;
    end
  end


  // The data end carried into a packet start is compared with the beat limit here, ahead of the
  // part build.
  assign x_i_dend = signed'(s2_init_gap) - 28'(s2_word[W_PAD +: 8]);
  assign x_limit = 28'(s2_limit);

  // Like the loop registers, the extract registers load whenever s3 is free.
  logic [LOAD_COPIES+2*H:0] s3_clk;

  for (genvar c = 0; c <= LOAD_COPIES + 2*H; c++) begin : g_s3_gate
    pfdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (s3_load[c]),
      .test_enable (scan_en),
      .gated_clk   (s3_clk[c])
    );
  end

  // Every copy is kept, the walker's own included, since synthesis merges a plain register into
  // a kept copy.
  for (genvar c = 0; c < 5; c++) begin : g_s3_conn
    (* keep *) always_ff @(posedge s3_clk[LOAD_COPIES+2*H]) begin
      s3_conn_copy[c] <= s2_conn;
    end
  end

  assign s3_conn = s3_conn_copy[4];

  for (genvar c = 0; c < LOAD_COPIES; c++) begin : g_s3_data
    always_ff @(posedge s3_clk[c]) begin
      s3_data[64*c +: 64] <= s2_data[64*c +: 64];
    end
  end

  always_ff @(posedge s3_clk[LOAD_COPIES+2*H]) begin
    s3_limit <= s2_limit;
    s3_last <= s2_last;
    s3_end_next <= s2_end_next;
    s3_proto <= s2_proto;
    s3_offset <= s2_offset;
    s3_pkt_first <= s2_pkt_first;
    s3_first_sub <= s2_first_sub;
    s3_last_sub <= s2_last_sub;
    s3_drop <= s2_drop;
    s3_drop_event <= s2_drop_event;
    s3_drop_sync <= s2_drop_sync;
    s3_parked <= s2_parked;
    s3_word <= {s2_data_follows, s2_word[W_FIN], s2_word[30:0]};
    s3_i_next <= s2_proto ? 28'sd0 : (s2_parked != 4'd0) ? -28'(s2_parked) : signed'(s2_init_gap);
    s3_i_dend <= x_i_dend;
    s3_i_below <= x_i_dend < x_limit;
    s3_i_within <= x_i_dend <= x_limit;
    s3_i_grows <= (x_i_dend < x_limit) ? (x_i_dend > 28'sd0) : (s2_limit != 7'd0);
    s3_hdr_valid <= s2_hdr_valid;
  end

  for (genvar k = 0; k < H; k++) begin : g_s3_header
    always_ff @(posedge s3_clk[LOAD_COPIES+2*k]) begin
      s3_hdr_pos[k] <= (k == 0 && s2_virt) ? -8'(s2_parked) : 8'(s2_hdr_lane[k]);
      s3_hdr_bytes[k] <= x_window[k][71:0];
      s3_hdr_avail[k] <= x_avail[k];
      s3_hdr_len[k] <= x_hdr_len[k];
      s3_lane_room[k] <= x_lane_room[k];
      s3_lane_room_next[k] <= x_lane_room_next[k];
      s3_fsize[k] <= x_fsize[k];
    end

    always_ff @(posedge s3_clk[LOAD_COPIES+2*k+1]) begin
      s3_cut[k] <= x_cut[k];
      s3_deliver[k] <= x_deliver[k];
      s3_skipped[k] <= x_skipped[k];
      s3_other[k] <= x_other[k];
      s3_padding[k] <= x_padding[k];
      s3_data_len[k] <= x_data_len[k];
      s3_nolen[k] <= x_nolen[k];
      s3_fin[k] <= x_fin[k];
      s3_sid[k] <= x_sid[k];
      s3_qoffset[k] <= x_offset[k];
      s3_flen[k] <= x_flen[k];
      s3_refund[k] <= x_refund[k];
      s3_value[k] <= x_value[k];
    end
  end

  // PART BUILD
  // Positions are signed and relative to the start of the current beat.
  logic               of_data;
  logic               of_pending;
  logic               of_fin;
  logic               of_nolen;
  logic [61:0]        of_sid;
  logic [31:0]        of_qoffset;
  logic [23:0]        of_flen;
  logic [8:0]         of_refund;
  logic signed [27:0] of_next;
  logic signed [27:0] of_dend;
  logic [6:0]         of_dstart;
  logic               of_skip;
  logic               of_parked;
  logic [3:0]         of_park_count;
  logic [71:0]        of_park_bytes;
  logic               parked;
  logic [3:0]         park_count;
  logic [71:0]        park_bytes;

  // Each header's next-header position, data end and QUIC offset are formed in parallel and
  // then picked by the last header that sets them, which keeps the adds off the select chain.
  // Entry 0 is the state carried into the beat.
  logic signed [27:0]      c_next     [H+1];
  logic signed [27:0]      c_next_m64 [H+1];
  logic signed [27:0]      c_dend     [H+1];
  logic signed [27:0]      c_dend_m64 [H+1];
  logic [31:0]             c_qoffset  [H+1];
  logic                    c_far      [H+1];
  logic [19:0]             c_far_beats[H+1];
  logic                    c_far_zero [H+1];
  logic                    b_far_zero;
  logic [H:0]              next_hit;
  logic [H:0]              dend_hit;
  logic signed [27:0]      p_next_m64;
  logic signed [27:0]      p_dend_m64;

  // The positions one and three beats on are summed from a moved lane in parallel, because a
  // subtract after the sum was the longest carry chain of the build.
  logic signed [27:0]      c_next_m192[H+1];

  // A frame without LEN whose bytes in the header's beat reach stream offset 2^32
  logic                    h_cross    [H];

  // Data start of each header and the room after it, in this beat and up to the packet end
  logic signed [9:0]       h_start     [H];
  logic signed [10:0]      h_room      [H];
  logic signed [10:0]      h_room_next [H];

  always_comb begin
    for (int k = 0; k < H; k++) begin
      h_start[k] = 10'(s3_hdr_pos[k]) + 10'(s3_hdr_len[k]);
      h_room[k] = s3_lane_room[k] - 11'(s3_hdr_len[k]);
      h_room_next[k] = s3_lane_room_next[k] - 11'(s3_hdr_len[k]);
    end
  end

  always_comb begin
    c_next[0] = s3_pkt_first ? s3_i_next : of_next;
    c_dend[0] = s3_pkt_first ? s3_i_dend : of_dend;
    c_next_m64[0] = s3_pkt_first ? s3_i_next - 28'sd64 : of_next - 28'sd64;
    c_dend_m64[0] = s3_pkt_first ? s3_i_dend - 28'sd64 : of_dend - 28'sd64;
    c_next_m192[0] = s3_pkt_first ? s3_i_next - 28'sd192 : of_next - 28'sd192;
    next_hit[0] = 1'b1;
    dend_hit[0] = 1'b1;
    for (int k = 0; k < H; k++) begin
      logic signed [27:0] hlane;
      logic signed [27:0] hlane_m64;
      logic signed [27:0] hlane_m192;
      logic [9:0]         q_low;
      logic [23:0]        q_high_up;
      hlane = 28'(s3_hdr_pos[k]);
      hlane_m64 = 28'(10'(s3_hdr_pos[k]) - 10'sd64);
      hlane_m192 = 28'(10'(s3_hdr_pos[k]) - 10'sd192);
      c_dend[k+1] = hlane + 28'(s3_hdr_len[k]) + 28'(s3_data_len[k]);
      c_dend_m64[k+1] = hlane_m64 + 28'(s3_hdr_len[k]) + 28'(s3_data_len[k]);
      if (s3_cut[k]) begin
        c_next[k+1] = hlane;
        c_next_m64[k+1] = hlane_m64;
        c_next_m192[k+1] = hlane_m192;
      end else if (s3_proto) begin
        c_next[k+1] = c_dend[k+1];
        c_next_m64[k+1] = c_dend_m64[k+1];
        c_next_m192[k+1] = hlane_m192 + 28'(s3_hdr_len[k]) + 28'(s3_data_len[k]);
      end else begin
        c_next[k+1] = hlane + 28'(s3_fsize[k]);
        c_next_m64[k+1] = hlane_m64 + 28'(s3_fsize[k]);
        c_next_m192[k+1] = hlane_m192 + 28'(s3_fsize[k]);
      end
      // QUIC offset after this header's bytes in the beat
      q_low = {2'd0, s3_qoffset[k][7:0]} + 10'(h_room[k]);
      q_high_up = s3_qoffset[k][31:8] + 24'd1;
      if (s3_proto && !h_room[k][10] && (h_room[k] != 11'sd0)) begin
        c_qoffset[k+1] = {q_low[8] ? q_high_up : s3_qoffset[k][31:8], q_low[7:0]};
      end else begin
        c_qoffset[k+1] = s3_qoffset[k];
      end
      h_cross[k] = s3_proto && s3_nolen[k] && (s3_qoffset[k][31:8] == 24'hffffff) && !h_room[k][10] && q_low[8];
      next_hit[k+1] = s3_hdr_valid[k] && !s3_drop;
      dend_hit[k+1] = s3_hdr_valid[k] && !s3_drop && !s3_cut[k] && s3_deliver[k];
    end
    for (int k = 0; k <= H; k++) begin
      c_far[k] = !c_next_m192[k][27];
      c_far_beats[k] = 20'(c_next_m192[k] >>> 6);
      c_far_zero[k] = (c_next_m192[k][27:6] == 22'd0);
    end
  end

  part_t [PARTS-1:0]       b_parts;
  logic  [PARTS-1:0]       b_bytes;     // last >= first, for a valid part
  logic  [EV_PORTS_W-1:0]  b_ev_valid;
  logic  [3:0]             b_ev_code  [EV_PORTS_W];
  logic  [31:0]            b_ev_value [EV_PORTS_W];
  logic                    b_wb;
  logic  [3:0]             b_wb_parked;
  logic                    b_far;
  logic  [19:0]            b_far_beats;
  logic  [5:0]             b_far_lane;
  logic                    b_far_none;

  logic                    n_data;
  logic                    n_pending;
  logic                    n_fin;
  logic                    n_nolen;
  logic  [61:0]            n_sid;
  logic  [31:0]            n_qoffset;
  logic  [23:0]            n_flen;
  logic  [8:0]             n_refund;
  logic signed [27:0]      n_next;
  logic signed [27:0]      n_dend;
  logic signed [27:0]      n_dstart;
  logic                    n_skip;

  always_comb begin
    logic signed [27:0] count;
    logic signed [27:0] top;
    logic signed [27:0] lane;
    logic signed [27:0] ds;
    logic signed [27:0] de;
    logic               ends;
    logic               empty;
    logic signed [27:0] last_pos;
    logic               below_first;
    logic               below_rest;
    logic               within_first;
    logic               within_rest;
    logic               grows_first;
    logic               grows_rest;
    logic               ends_rest;
    logic [8:0]         tail_low;
    logic               tail_cross;
    logic [H-1:0]       head_part;
    logic               grows;
    logic               quic_tail;
    logic [5:0]         last_lane;
    logic               last_seen;
    logic signed [9:0]  ds_short;
    logic               de_below;
    logic               de_within;
    part_t              part;
    logic               past;

    part = '0;
    count = 28'(s3_limit);
    ds_short = 10'sd0;
    de_below = 1'b0;
    de_within = 1'b0;
    past = 1'b0;
    top = 28'sd0;
    lane = 28'sd0;
    ds = 28'sd0;
    de = 28'sd0;
    ends = 1'b0;
    empty = 1'b0;
    b_parts = '0;
    b_bytes = '0;
    b_ev_valid = '0;
    for (int p = 0; p < EV_PORTS_W; p++) begin
      b_ev_code[p] = 4'd0;
      b_ev_value[p] = 32'd0;
    end
    parked = of_parked && !s3_pkt_first;
    park_count = of_park_count;
    park_bytes = of_park_bytes;
    last_pos = 28'sd0;
    grows = 1'b0;
    last_lane = 6'd0;
    last_seen = 1'b0;
    head_part = '0;

    // state at the start of this sub-beat
    n_data = of_data;
    n_pending = of_pending;
    n_fin = of_fin;
    n_nolen = of_nolen;
    n_sid = of_sid;
    n_qoffset = of_qoffset;
    n_flen = of_flen;
    n_refund = of_refund;
    n_next = of_next;
    n_dend = of_dend;
    n_dstart = 28'(of_dstart);
    n_skip = of_skip;
    if (s3_pkt_first) begin
      n_skip = 1'b0;
      n_nolen = 1'b0;
      n_qoffset = 32'd0;
      n_dstart = 28'sd0;
      n_sid = {31'd0, s3_word[30:0]};
      n_fin = s3_word[31];
      n_pending = 1'b0;
      n_next = s3_i_next;
      n_dend = s3_i_dend;
      n_data = !s3_proto && (s3_parked == 4'd0) && s3_word[32];
    end

    // TAIL OF THE OPEN FRAME
    // The compares are made for a packet start and for a later beat in parallel and then picked.
    below_first = s3_i_below;
    below_rest = of_dend < count;
    within_first = s3_i_within;
    within_rest = of_dend <= count;
    grows_first = s3_i_grows;
    grows_rest = (of_nolen || !below_rest) ? (count > 28'(of_dstart)) : (of_dend > 28'(of_dstart));
    ends_rest = of_nolen ? s3_last : within_rest;
    tail_low = {1'b0, of_qoffset[7:0]} + {1'b0, count[7:0] - {1'b0, of_dstart}};
    tail_cross = s3_proto && !s3_pkt_first && s3_first_sub && !s3_drop && !of_skip && of_data && of_nolen &&
                 grows_rest && (of_qoffset[31:8] == 24'hffffff) && tail_low[8];
    if (s3_first_sub && !s3_drop && !n_skip && n_data) begin
      top = n_nolen ? count : ((s3_pkt_first ? below_first : below_rest) ? n_dend : count);
      ends = s3_pkt_first ? within_first : ends_rest;
      grows = s3_pkt_first ? grows_first : grows_rest;
      if (s3_proto && s3_last && !ends) begin
        b_ev_valid[0] = 1'b1;
        b_ev_code[0] = EV_PROTOCOL;
        n_skip = 1'b1;
        n_data = 1'b0;
      end else if (grows || (n_pending && (ends || s3_last))) begin
        b_parts[0].valid = 1'b1;
        b_parts[0].first = grows ? n_dstart[5:0] : 6'd1;
        b_parts[0].last = grows ? 6'(top - 28'sd1) : 6'd0;
        b_bytes[0] = grows && (6'(top - 28'sd1) >= n_dstart[5:0]);
        b_parts[0].start = n_pending;
        b_parts[0].fend = ends;
        b_parts[0].fin = n_fin && ends;
        b_parts[0].sid = n_sid;
        b_parts[0].offset = n_qoffset;
        b_parts[0].flen = n_pending ? n_flen : 24'd0;
        b_parts[0].nolen = n_pending && n_nolen;
        b_parts[0].refund = n_pending ? n_refund : 9'd0;
        n_pending = 1'b0;
        n_data = !ends;
      end
    end

    // FRAMES STARTING IN THIS BEAT
    for (int k = 0; k < H; k++) begin
      if (s3_hdr_valid[k] && !s3_drop && !n_skip) begin
        lane = 28'(s3_hdr_pos[k]);
        last_seen = 1'b1;
        n_data = 1'b0;
        n_pending = 1'b0;
        if (s3_cut[k]) begin
          if (s3_proto) begin
            b_ev_valid[k] = 1'b1;
            b_ev_code[k] = EV_PROTOCOL;
            n_skip = 1'b1;
          end else begin
            parked = 1'b1;
            park_count = 4'(s3_hdr_avail[k]);
            park_bytes = s3_hdr_bytes[k];
            n_next = lane;
          end
        end else if (s3_proto && !s3_deliver[k]) begin
          b_ev_valid[k] = !s3_padding[k];
          b_ev_code[k] = s3_other[k] ? EV_QUIC_OTHER : EV_PROTOCOL;
          b_ev_value[k] = s3_value[k];
          n_skip = 1'b1;
        end else if (!s3_deliver[k]) begin
          b_ev_valid[k] = 1'b1;
          b_ev_code[k] = s3_skipped[k] ? EV_FRAME_SKIPPED : EV_PROTOCOL;
          b_ev_value[k] = s3_value[k];
        end else begin
          ds_short = h_start[k];
          de_below = !h_room[k][10] && (s3_data_len[k] < 24'(h_room[k][9:0]));
          de_within = !h_room[k][10] && (s3_data_len[k] <= 24'(h_room[k][9:0]));
          // A QUIC frame that runs past the packet is refused at its header when the packet ends
          // in this beat or the next, which the decode saw.
          past = s3_proto && !s3_nolen[k] &&
                 (s3_last ? !de_within : (s3_end_next && (h_room_next[k][10] ||
                                                          s3_data_len[k] > 24'(h_room_next[k][9:0]))));
          ds = 28'(ds_short);
          de = c_dend[k+1];
          n_sid = s3_sid[k];
          n_fin = s3_fin[k];
          n_nolen = s3_nolen[k];
          n_flen = s3_flen[k];
          n_refund = s3_refund[k];
          n_dend = de;
          n_dstart = ds;
          empty = s3_nolen[k] ? (s3_last && h_room[k] == 11'sd0) : (s3_data_len[k] == 24'd0);
          last_lane = (!s3_nolen[k] && de_below) ? 6'(h_start[k]) + 6'(s3_data_len[k]) - 6'd1 : 6'(count - 28'sd1);
          ends = s3_nolen[k] ? s3_last : de_within;
          part = '0;
          part.start = 1'b1;
          part.sid = s3_sid[k];
          part.offset = s3_qoffset[k];
          part.flen = s3_flen[k];
          part.nolen = s3_nolen[k];
          part.refund = s3_refund[k];
          if (empty && ds_short <= 10'sd64) begin
            part.valid = 1'b1;
            part.first = 6'd1;
            part.last = 6'd0;
            part.fend = 1'b1;
            part.fin = s3_fin[k];
            b_parts[k+1] = part;
          end else if (past) begin
            b_ev_valid[k] = 1'b1;
            b_ev_code[k] = EV_PROTOCOL;
            n_skip = 1'b1;
          end else if (!h_room[k][10] && h_room[k] != 11'sd0) begin
            part.valid = 1'b1;
            part.first = ds[5:0];
            part.last = last_lane;
            part.fend = ends;
            part.fin = s3_fin[k] && ends;
            b_parts[k+1] = part;
            b_bytes[k+1] = last_lane >= ds[5:0];
            n_data = !ends;
            head_part[k] = 1'b1;
          end else if (s3_last) begin
            // A TCP packet that ends at the data start still passes the frame's start as an empty
            // part, so its checks and refund do not wait for the connection's next packet.
            part.valid = 1'b1;
            part.first = 6'd1;
            part.last = 6'd0;
            b_parts[k+1] = part;
            n_data = 1'b1;
          end else begin
            n_data = 1'b1;
            n_pending = 1'b1;
          end
        end
        last_pos = n_next;
      end
    end

    // FRAMES WITHOUT LEN AT 2^32
    // The part of such a frame that reaches offset 2^32 is replaced by PROTOCOL here, after the
    // header loop, which keeps the offset test off the loop's chain. The frame ends the walk, so
    // no header follows it in the beat.
    if (tail_cross) begin
      b_parts[0].valid = 1'b0;
      b_ev_valid[0] = 1'b1;
      b_ev_code[0] = EV_PROTOCOL;
      n_skip = 1'b1;
      n_data = 1'b0;
    end
    for (int k = 0; k < H; k++) begin
      if (head_part[k] && h_cross[k]) begin
        part = b_parts[k+1];
        part.valid = 1'b0;
        b_parts[k+1] = part;
        b_ev_valid[k] = 1'b1;
        b_ev_code[k] = EV_PROTOCOL;
        n_skip = 1'b1;
        n_data = 1'b0;
      end
    end

    // PARALLEL POSITIONS
    // A QUIC tail is never in a packet's first beat.
    quic_tail = s3_proto && s3_first_sub && !s3_drop && !of_skip && of_data && !(s3_last && !ends_rest) &&
                (grows_rest || (of_pending && ends_rest));
    if (s3_pkt_first) begin
      c_qoffset[0] = 32'd0;
    end else begin
      c_qoffset[0] = quic_tail ? add_bytes(of_qoffset, count[7:0] - {1'b0, of_dstart}) : of_qoffset;
    end
    b_far = 1'b0;
    b_far_beats = 20'd0;
    b_far_zero = 1'b0;
    p_next_m64 = 28'sd0;
    p_dend_m64 = 28'sd0;
    for (int k = 0; k <= H; k++) begin
      if (next_hit[k]) begin
        n_next = c_next[k];
        p_next_m64 = c_next_m64[k];
        b_far = c_far[k];
        b_far_beats = c_far_beats[k];
        b_far_zero = c_far_zero[k];
      end
      if (dend_hit[k]) begin
        n_dend = c_dend[k];
        p_dend_m64 = c_dend_m64[k];
        n_qoffset = c_qoffset[k];
      end
    end
    last_pos = n_next;

    // PACKET DROP
    if (s3_first_sub && s3_drop_event) begin
      b_ev_valid[0] = 1'b1;
      b_ev_code[0] = s3_drop_sync ? EV_OUT_OF_SYNC : EV_PROTOCOL;
      b_ev_value[0] = s3_offset;
    end

    // far next header for the loop, counted from the third beat ahead
    b_far = s3_last_sub && last_seen && b_far;
    b_far_lane = last_pos[5:0];
    b_far_none = n_skip || parked;

    // write-back at the end of a TCP packet
    b_wb = s3_last && s3_last_sub && !s3_proto && !s3_drop;
    b_wb_parked = parked ? park_count : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      of_data <= 1'b0;
      of_pending <= 1'b0;
      of_skip <= 1'b1;
      of_parked <= 1'b0;
    end else if (b_go) begin
      of_data <= n_data;
      of_pending <= n_pending;
      of_skip <= n_skip;
      of_parked <= parked;
    end
  end

  logic b_go_clk;

  pfdm_clock_gate u_b_go_gate (
    .clk         (clk),
    .enable      (b_go),
    .test_enable (scan_en),
    .gated_clk   (b_go_clk)
  );

  always_ff @(posedge b_go_clk) begin
    of_fin <= n_fin;
    of_nolen <= n_nolen;
    of_sid <= n_sid;
    of_qoffset <= n_qoffset;
    of_flen <= n_flen;
    of_refund <= n_refund;
    of_park_count <= park_count;
    of_park_bytes <= park_bytes;
    if (s3_last_sub) begin
      of_next <= p_next_m64;
      of_dend <= p_dend_m64;
      of_dstart <= (n_pending && n_dstart > 28'sd64) ? 7'(n_dstart - 28'sd64) : 7'd0;
    end else begin
      of_next <= n_next;
      of_dend <= n_dend;
      of_dstart <= 7'(n_dstart);
    end
  end

  always_ff @(posedge clk) begin
    if (b_go && b_far) begin
      far_beats <= b_far_beats;
      far_zero <= b_far_zero;
      far_lane <= b_far_lane;
      far_none <= b_far_none;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (b_go && b_far) begin
      far_lane_copy <= b_far_lane;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_window_lane
    (* keep *) always_ff @(posedge clk) begin
      if (!window_far_pick) begin
        window_lane[c] <= window_lane_pick;
      end else if (b_go && b_far) begin
        window_lane[c] <= b_far_lane;
      end else begin
        window_lane[c] <= far_lane;
      end
    end
  end

  // OUTPUT REGISTERS
  // A beat built while the output register is stalled goes to the skid entry, which stops
  // the build until the output register has taken it. A build while ev_space is low keeps its
  // events in ev_data with their valid bits held, and they are sent when ev_space returns.
  logic [511:0]      wk_skid_data;
  logic [5:0]        wk_skid_conn;
  logic              wk_skid_proto;
  logic              wk_skid_pkt_start;
  logic              wk_skid_pkt_end;
  part_t [PARTS-1:0] wk_skid_parts;
  logic [EV_PORTS_W-1:0] ev_held;
  logic              wk_skid_next;
  logic              ev_skid_next;
  logic              out_stall_next;

  assign wk_skid_next = !wk_free && (wk_skid_valid || (b_go && !s3_drop));
  assign ev_skid_next = !ev_space && (ev_skid_valid || b_go);
  assign out_stall_next = wk_skid_next || ev_skid_next;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      wk_valid <= 1'b0;
      wk_skid_valid <= 1'b0;
      ev_skid_valid <= 1'b0;
      out_stall <= 1'b0;
      ev_valid <= '0;
      wa_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      if (wk_free) begin
        wk_valid <= wk_skid_valid || (b_go && !s3_drop);
      end
      wk_skid_valid <= wk_skid_next;
      ev_skid_valid <= ev_skid_next;
      out_stall <= out_stall_next;
      if (!ev_space) begin
        ev_valid <= '0;
      end else if (ev_skid_valid) begin
        ev_valid <= ev_held;
      end else begin
        ev_valid <= b_go ? b_ev_valid : '0;
      end
      wa_valid <= b_go && b_wb;
      wb_valid <= wa_valid;
    end
  end

  // STAGE LOAD COPIES
  // The wide extract and loop registers load whenever their stage is free, from copies of the
  // free flags formed a cycle ahead. The copies are kept apart in synthesis so that each one
  // drives a slice of its stage near that slice.
  logic s3_valid_next;
  logic s2_valid_next;

  assign s3_valid_next = s3_free ? x_go : s3_valid;
  assign s2_valid_next = s2_free ? l_go : s2_valid;

  for (genvar c = 0; c <= LOAD_COPIES + 2*H; c++) begin : g_s3_load
    (* keep *) always_ff @(posedge clk) begin
      s3_load[c] <= core_rst || !s3_valid_next || !out_stall_next;
    end
  end

  for (genvar c = 0; c <= LOAD_COPIES; c++) begin : g_s2_load
    (* keep *) always_ff @(posedge clk) begin
      s2_load[c] <= core_rst || !s2_valid_next || !s3_valid_next || !out_stall_next;
    end
  end

  // OUTPUT LOAD COPIES
  // The output and skid registers load from copies of b_go, wk_skid_valid and wk_valid, formed
  // a cycle ahead, one per slice of the beat data and one for the narrower fields. The output
  // registers sit far from the stage control, and a single stall flop drove all of them.
  localparam int OUT_COPIES = 8;
  logic [OUT_COPIES:0] out_go;
  logic [OUT_COPIES:0] out_skid;
  logic [OUT_COPIES:0] out_valid;
  logic [OUT_COPIES:0] out_load;
  logic                wk_valid_next;
  logic                b_go_next;

  assign wk_valid_next = wk_free ? (wk_skid_valid || (b_go && !s3_drop)) : wk_valid;
  assign b_go_next = s3_valid_next && !out_stall_next;

  for (genvar c = 0; c <= OUT_COPIES; c++) begin : g_out_copy
    (* keep *) always_ff @(posedge clk) begin
      if (core_rst) begin
        out_go[c] <= 1'b0;
        out_skid[c] <= 1'b0;
        out_valid[c] <= 1'b0;
      end else begin
        out_go[c] <= b_go_next;
        out_skid[c] <= wk_skid_next;
        out_valid[c] <= wk_valid_next;
      end
    end

    assign out_load[c] = (!out_valid[c] || wk_ready) && (out_skid[c] || out_go[c]);
  end

  logic [OUT_COPIES:0] out_go_clk;
  logic [OUT_COPIES:0] out_load_clk;

  for (genvar c = 0; c <= OUT_COPIES; c++) begin : g_out_gate
    pfdm_clock_gate u_go_gate (
      .clk         (clk),
      .enable      (out_go[c]),
      .test_enable (scan_en),
      .gated_clk   (out_go_clk[c])
    );

    pfdm_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (out_load[c]),
      .test_enable (scan_en),
      .gated_clk   (out_load_clk[c])
    );
  end

  for (genvar c = 0; c < OUT_COPIES; c++) begin : g_out_data
    always_ff @(posedge out_go_clk[c]) begin
      wk_skid_data[64*c +: 64] <= s3_data[64*c +: 64];
    end

    always_ff @(posedge out_load_clk[c]) begin
      wk_data[64*c +: 64] <= out_skid[c] ? wk_skid_data[64*c +: 64] : s3_data[64*c +: 64];
    end
  end

  always_ff @(posedge out_go_clk[OUT_COPIES]) begin
    wk_skid_conn <= s3_conn;
    wk_skid_proto <= s3_proto;
    wk_skid_pkt_start <= s3_pkt_first;
    wk_skid_pkt_end <= s3_last && s3_last_sub;
    wk_skid_parts <= b_parts;
  end

  // The stream engine reads its slot ID table at s2's and s3's connections and follows these loads.
  assign wk_early_conn = s2_low_copy;
  assign wk_early_load = s3_load[LOAD_COPIES+2*H];
  assign wk_ahead_conn = s3_conn_copy[3:0];
  assign wk_ahead_go   = out_go[OUT_COPIES];
  assign wk_ahead_load = out_load[OUT_COPIES];
  assign wk_ahead_skid = out_skid[OUT_COPIES];

  // OUTPUT PART FIELDS
  // The payload writer takes each part's cell state and halves from a register of its own, so that
  // the lane compare is not in front of the wires to the writer (r21: -62.7 ps from the fields'
  // copy into pay_wr_addr). The part build forms the compare beside each part's lanes, because the
  // fields reach these registers with under 100 ps to spare (r21). Both registers are kept.
  localparam int FIELD_BITS = 15;   // valid, first, last, fend, fin
  part_t [PARTS-1:0] out_parts;

  function automatic logic [FIELD_BITS-1:0] part_fields(input part_t part);
    part_fields = {part.valid, part.first, part.last, part.fend, part.fin};
  endfunction

  for (genvar p = 0; p < PARTS; p++) begin : g_out_fields
    logic [FIELD_BITS-1:0] engine_fields;
    part_need_t            write_need;
    logic                  fields_loaded = 1'b0;   // both registers loaded since power-up

    (* keep *) always_ff @(posedge out_load_clk[OUT_COPIES]) begin
      engine_fields <= part_fields(out_skid[OUT_COPIES] ? wk_skid_parts[p] : b_parts[p]);
    end

    (* keep *) always_ff @(posedge out_load_clk[OUT_COPIES]) begin
      write_need <= out_skid[OUT_COPIES] ? part_need(wk_skid_parts[p]) : part_need_of(b_parts[p], b_bytes[p]);
    end

    always_comb begin
      wk_parts[p] = out_parts[p];
      {wk_parts[p].valid, wk_parts[p].first, wk_parts[p].last, wk_parts[p].fend, wk_parts[p].fin} = engine_fields;
    end

    assign wk_needs[p] = write_need;

    // Neither register is reset, so they are compared only after their first load.
    always_ff @(posedge out_load_clk[OUT_COPIES]) begin
      fields_loaded <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (fields_loaded)
        assert (write_need === part_need(wk_parts[p]));
    end
  end

  always_ff @(posedge out_load_clk[OUT_COPIES]) begin
    if (out_skid[OUT_COPIES]) begin
      wk_conn <= wk_skid_conn;
      wk_proto <= wk_skid_proto;
      wk_pkt_start <= wk_skid_pkt_start;
      wk_pkt_end <= wk_skid_pkt_end;
      out_parts <= wk_skid_parts;
    end else begin
      wk_conn <= s3_conn;
      wk_proto <= s3_proto;
      wk_pkt_start <= s3_pkt_first;
      wk_pkt_end <= s3_last && s3_last_sub;
      out_parts <= b_parts;
    end
  end

  always_ff @(posedge b_go_clk) begin
    ev_held <= b_ev_valid;
    for (int p = 0; p < EV_PORTS_W; p++) begin
      ev_data[p] <= {b_ev_code[p], s3_conn, 8'd0, b_ev_value[p]};
    end
    wa_conn <= s3_conn;
    wa_offset <= s3_offset;
    wa_next <= n_next;
    wa_dend <= n_dend;
    wa_limit <= s3_limit;
    wa_parked <= b_wb_parked;
  end

  // WRITE-BACK REGISTER
  // The absolute offset is added one cycle after the part build, which keeps the 32-bit add
  // off the build path. A packet start of the same connection waits for this stage too.
  // The record word is formed here from the open-frame registers, which were loaded on the
  // same build cycle as the wa stage.
  always_comb begin
    if (of_parked) begin
      if (of_park_count == 4'd9) begin
        wa_word = {of_park_bytes[7:0], of_park_bytes[15:8], of_park_bytes[23:16], of_park_bytes[39:32],
                   of_park_bytes[47:40], of_park_bytes[55:48], of_park_bytes[63:56], of_park_bytes[71:64]};
      end else begin
        wa_word = of_park_bytes[63:0];
      end
    end else begin
      wa_word = 64'd0;
      wa_word[W_FIN] = of_fin;
      wa_word[30:0] = of_data ? of_sid[30:0] : 31'd0;
    end
  end

  always_comb begin
    wb_next_new = sum_select(wa_offset, 32'(wa_next));
    wb_word_new = wa_word;
    if (wa_parked == 4'd0) begin
      wb_word_new[W_REST +: 24] = 24'(wa_next - 28'(wa_limit));
      wb_word_new[W_PAD +: 8] = 8'(wa_next - wa_dend);
    end
  end

  always_ff @(posedge clk) begin
    wb_conn <= wa_conn;
    wb_word <= wb_word_new;
  end

endmodule
