// Free-cell bitmap with a short prefetch of free cells per bank.
module pfdm_cell_pool
  import pfdm_pkg::*;
#(
  parameter int PARTS = 3
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        sweep_active,
  input  logic [1:0][2:0]             alloc_take,    // cells taken from each bank's offer
  output logic [1:0][2:0]             alloc_avail,   // cells offered by each bank, at most PARTS
  output logic [1:0][PARTS-1:0][8:0]  alloc_cell,
  input  logic [PARTS-1:0]            se_free_valid,
  input  logic [PARTS-1:0][8:0]       se_free_cell,
  input  logic                        rel_free_valid,
  input  logic [8:0]                  rel_free_cell,
  input  logic [PARTS-1:0]            held_inc,
  input  logic                        held_dec,
  output logic [8:0]                  held_count,
  output logic [9:0]                  free_count
);

  // Each bank finds one free cell per cycle in the 8-bit group that its pointer names. The pointer
  // stays while the group has more free cells and otherwise moves to the lowest other group with
  // one, so the group select comes from a register and the find is short. A finder fires on
  // registered counts alone: the writer's take never reaches the bitmap in the same cycle, and the
  // prefetch keeps one entry of room for the pick in flight.
  localparam int DEPTH   = PARTS + 2;
  localparam int SOURCES = PARTS + 1;
  localparam int SLOT_W  = $clog2(DEPTH);
  localparam int ROOM    = 1 << SLOT_W;   // prefetch storage, a power of two for the pointer

  logic clear;

  assign clear = core_rst || sweep_active;

  // FREE BITMAP
  logic [1:0][31:0][7:0] free_map;        // bank, row[7:3], row[2:0]
  logic [1:0][31:0][7:0] free_map_next;

  // RETURNED CELLS
  logic [SOURCES-1:0]      ret_valid;
  logic [SOURCES-1:0][8:0] ret_cell;

  // FINDERS
  logic [1:0][4:0]        group;           // group each finder looks at
  logic [1:0][4:0]        group_next;
  logic [1:0][31:0]       group_hot;       // one-hot copy of group, for the row select
  logic [1:0][31:0]       group_hot_next;
  logic [1:0]             pick_valid;      // registered picks, inserted next cycle
  logic [1:0][7:0]        pick_row;
  logic [1:0]             fire;
  logic [1:0][7:0]        lowest;
  logic [1:0][2:0]        found_bit;
  logic [1:0]             moved;           // pointer leaves the group
  logic [1:0]             pending;         // last pick (clear_bit), still set in the map of the same group

  // PREFETCH
  // A ring per bank: the writer's take moves only the head pointer and the count, and a pick is
  // stored behind the last entry, so the stored rows never wait for the take. The take is
  // registered and reaches the pointers a cycle later, so the writer's late take ends at a few
  // flops next to the pool. The finders use the pointers with that take applied.
  logic [1:0][ROOM-1:0][7:0]  prefetch;
  logic [1:0][SLOT_W-1:0]     prefetch_head;
  logic [1:0][3:0]            prefetch_count;
  logic [1:0][2:0]            take_q;
  logic [1:0][PARTS:0]        take_hot;        // one-hot copy of take_q
  logic [1:0][SLOT_W-1:0]     offer_head;
  logic [1:0][3:0]            offer_count;
  logic [1:0][PARTS:0]        room_after;      // room for a pick after a take of t cells
  logic [1:0]                 room;
  logic [1:0][3:0]            filled;          // prefetch count next cycle, before this cycle's pick

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      offer_head[b]  = prefetch_head[b] + SLOT_W'(take_q[b]);
      offer_count[b] = prefetch_count[b] - 4'(take_q[b]);
      filled[b]      = offer_count[b] + 4'(pick_valid[b]);
      room[b]        = |(take_hot[b] & room_after[b]);
    end
  end

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (clear)
      ret_valid <= '0;
    else
      ret_valid <= {rel_free_valid, se_free_valid};
    ret_cell <= {rel_free_cell, se_free_cell};
  end

  // FIND FREE CELL
  // The row is selected by the one-hot copy of the pointer, so no decode sits ahead of the 32-way
  // select. The group to move to comes from the map alone and is ready beside the select.
  logic [1:0][7:0] clear_bit;              // registered pick decodes

  for (genvar b = 0; b < 2; b++) begin : g_find
    always_comb begin
      logic [7:0]  row;
      logic [7:0]  bits;
      logic [7:0]  rest;
      logic        any;
      logic        several;
      logic        leave;
      logic [31:0] others;
      logic [31:0] other_hot;
      logic [4:0]  other_group;
      row = '0;
      for (int g = 0; g < 32; g++)
        row = row | (group_hot[b][g] ? free_map[b][g] : 8'd0);
      bits = row & ~(pending[b] ? clear_bit[b] : 8'd0);

      lowest[b]    = '0;
      found_bit[b] = '0;
      for (int i = 7; i >= 0; i--)
        if (bits[i]) begin
          lowest[b]    = 8'd1 << i;
          found_bit[b] = 3'(i);
        end
      rest    = bits & ~lowest[b];
      any     = |bits;
      several = |rest;
      fire[b] = any && room[b];
      leave   = !any || (room[b] && !several);

      for (int g = 0; g < 32; g++)
        others[g] = (|free_map[b][g]) && !group_hot[b][g];
      other_hot   = '0;
      other_group = '0;
      for (int g = 31; g >= 0; g--)
        if (others[g]) begin
          other_hot   = 32'd1 << g;
          other_group = 5'(g);
        end

      moved[b]          = leave && (|others);
      group_next[b]     = moved[b] ? other_group : group[b];
      group_hot_next[b] = moved[b] ? other_hot : group_hot[b];
    end
  end

  // RETURN AND PICK DECODE
  // The decodes are shared by all cells, so each bit only combines one-hot terms. A pick clears its
  // bit a cycle late, from registered decodes, so the finder never reaches the 512 map bits. Until
  // then the finder masks the bit with pending, and a group it has left cannot show the bit.
  logic [SOURCES-1:0][63:0] ret_group;     // bank and group of each returned cell
  logic [SOURCES-1:0][7:0]  ret_bit;
  logic [1:0][31:0]         clear_group;   // group of the last pick, valid with pick_valid

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic [8:0] entry;
      entry        = ret_cell[s];
      ret_group[s] = ret_valid[s] ? (64'd1 << entry[8:3]) : '0;
      ret_bit[s]   = 8'd1 << entry[2:0];
    end
  end

  // A returned cell is never free, so its set bit cannot meet a pick.
  for (genvar b = 0; b < 2; b++) begin : g_map
    always_comb begin
      logic [SOURCES-1:0][31:0] returns;
      logic [63:0]              both;
      logic [31:0]              picks;
      for (int s = 0; s < SOURCES; s++) begin
        both       = ret_group[s];
        returns[s] = both[32 * b +: 32];
      end
      picks = pick_valid[b] ? clear_group[b] : 32'd0;
      for (int g = 0; g < 32; g++) begin
        logic [7:0]  set_bits;
        logic [31:0] hits;
        set_bits = '0;
        for (int s = 0; s < SOURCES; s++) begin
          hits     = returns[s];
          set_bits = set_bits | (hits[g] ? ret_bit[s] : 8'd0);
        end
        free_map_next[b][g] = (free_map[b][g] & ~(picks[g] ? clear_bit[b] : 8'd0)) | set_bits;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      free_map   <= '1;
      pick_valid <= '0;
      group      <= '0;
      pending    <= '0;
      for (int b = 0; b < 2; b++)
        group_hot[b] <= 32'd1;
    end else begin
      free_map   <= free_map_next;
      pick_valid <= fire;
      group      <= group_next;
      group_hot  <= group_hot_next;
      pending    <= fire & ~moved;
    end
    for (int b = 0; b < 2; b++) begin
      pick_row[b]  <= {group[b], found_bit[b]};
      clear_bit[b] <= lowest[b];
    end
    clear_group <= group_hot;
  end

  // PREFETCH QUEUE AND OFFER
  // The offer for every take the writer can make is registered, as a count and as a window of the
  // ring from the new head, and the one-hot take selects it. The writer's decision then starts
  // from a single AND-OR level instead of the subtract and the ring select.
  localparam int WINDOW = 2 * PARTS;

  logic [1:0][PARTS:0][2:0]      avail_after;   // offer count after a take of t cells
  logic [1:0][WINDOW-1:0][7:0]   window;        // ring entries from the head, before the take

  for (genvar b = 0; b < 2; b++) begin : g_prefetch
    logic [SLOT_W-1:0] head_next;
    logic [3:0]        count_next;
    logic [SLOT_W-1:0] write_slot;

    assign head_next  = clear ? '0 : offer_head[b];
    assign count_next = clear ? '0 : filled[b];
    assign write_slot = SLOT_W'(prefetch_head[b] + SLOT_W'(prefetch_count[b]));

    always_ff @(posedge clk) begin
      if (clear) begin
        prefetch_head[b]  <= '0;
        prefetch_count[b] <= '0;
        take_q[b]         <= '0;
        take_hot[b]       <= (PARTS + 1)'(1);
        room_after[b]     <= '1;
      end else begin
        prefetch_head[b]  <= offer_head[b];
        prefetch_count[b] <= filled[b];
        take_q[b]         <= alloc_take[b];
        for (int t = 0; t <= PARTS; t++) begin
          take_hot[b][t]   <= alloc_take[b] == 3'(t);
          room_after[b][t] <= fire[b] ? (filled[b] + 4'd1 < 4'(DEPTH + t)) : (filled[b] < 4'(DEPTH + t));
        end
      end
      if (pick_valid[b])
        prefetch[b][write_slot] <= pick_row[b];
    end

    // Offer registers
    // The window takes the pick written in the same cycle, and follows the ring through a clear
    // as well, so the offered cells match the ring exactly.
    always_ff @(posedge clk) begin
      for (int t = 0; t <= PARTS; t++) begin
        logic [3:0] left;
        left               = count_next - 4'(t);
        avail_after[b][t] <= (left > 4'(PARTS)) ? 3'(PARTS) : left[2:0];
      end
      for (int j = 0; j < WINDOW; j++) begin
        logic [SLOT_W-1:0] slot;
        slot = SLOT_W'(head_next + SLOT_W'(j));
        window[b][j] <= (pick_valid[b] && write_slot == slot) ? pick_row[b] : prefetch[b][slot];
      end
    end

    always_comb begin
      alloc_avail[b] = '0;
      for (int t = 0; t <= PARTS; t++)
        alloc_avail[b] = alloc_avail[b] | (take_hot[b][t] ? avail_after[b][t] : 3'd0);
      for (int k = 0; k < PARTS; k++) begin
        logic [7:0] row;
        row = '0;
        for (int t = 0; t <= PARTS; t++)
          row = row | (take_hot[b][t] ? window[b][t + k] : 8'd0);
        alloc_cell[b][k] = {1'(b), row};
      end
    end
  end

  // COUNTS
  // The free count takes the cells taken in the cycle before, from the registered take.
  logic [9:0] returned;
  logic [9:0] taken;
  logic [8:0] held_added;

  always_comb begin
    returned = '0;
    for (int s = 0; s < SOURCES; s++)
      returned = returned + 10'(ret_valid[s]);
    taken = 10'(take_q[0]) + 10'(take_q[1]);
    held_added = '0;
    for (int p = 0; p < PARTS; p++)
      held_added = held_added + 9'(held_inc[p]);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      free_count <= 10'(CELLS);
      held_count <= '0;
    end else begin
      free_count <= free_count + returned - taken;
      held_count <= held_count + held_added - 9'(held_dec);
    end
  end

endmodule
