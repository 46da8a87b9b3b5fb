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

  // Each bank has two finders, one per half of its rows, so a bank can refill two cells per cycle.
  // The prefetch is sized so that a finder may fire on registered counts alone: the writer's take
  // does not reach the bitmap in the same cycle.
  localparam int DEPTH = PARTS + 3;

  logic clear;

  assign clear = core_rst || sweep_active;

  // FREE BITMAP
  logic [1:0][1:0][127:0] free_map;        // bank, row[7], row[6:0]
  logic [1:0][1:0][127:0] free_map_next;
  logic [1:0][1:0][127:0] set_mask;
  logic [1:0][1:0][127:0] pick_mask;

  // RETURNED CELLS
  logic [PARTS-1:0]       ret_valid;
  logic [PARTS-1:0][8:0]  ret_cell;
  logic                   ret_rel_valid;
  logic [8:0]             ret_rel_cell;

  // FINDERS
  logic [1:0][1:0]        pick_valid;      // registered picks, inserted next cycle
  logic [1:0][1:0][6:0]   pick_row;
  logic [1:0][1:0]        fire;
  logic [1:0][1:0][6:0]   found_row;
  logic [1:0][1:0]        found_any;

  // PREFETCH
  logic [1:0][DEPTH-1:0][7:0] prefetch;
  logic [1:0][3:0]            prefetch_count;
  logic [1:0][DEPTH-1:0][7:0] prefetch_next;
  logic [1:0][3:0]            prefetch_count_next;

  function automatic logic [127:0] prefix_or(input logic [127:0] bits);
    logic [127:0] acc;
    acc = bits;
    for (int s = 1; s < 128; s = s * 2)
      acc = acc | (acc << s);
    prefix_or = acc;
  endfunction

  function automatic logic [6:0] encode(input logic [127:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int i = 0; i < 128; i++)
      if (onehot[i])
        index = index | 7'(i);
    encode = index;
  endfunction

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      ret_valid     <= '0;
      ret_rel_valid <= 1'b0;
    end else begin
      ret_valid     <= se_free_valid;
      ret_rel_valid <= rel_free_valid;
    end
    ret_cell     <= se_free_cell;
    ret_rel_cell <= rel_free_cell;
  end

  always_comb begin
    set_mask = '0;
    for (int p = 0; p < PARTS; p++)
      if (ret_valid[p])
        set_mask[ret_cell[p][8]][ret_cell[p][7]][ret_cell[p][6:0]] = 1'b1;
    if (ret_rel_valid)
      set_mask[ret_rel_cell[8]][ret_rel_cell[7]][ret_rel_cell[6:0]] = 1'b1;
  end

  // FIND FIRST FREE
  // A finder fires only when the prefetch has room for every pick in flight, so a pick is never
  // dropped after its bit was cleared.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [3:0] room;
      room = 4'(DEPTH) - prefetch_count[b] - 4'(pick_valid[b][0]) - 4'(pick_valid[b][1]);
      for (int h = 0; h < 2; h++) begin
        logic [127:0] lowest;
        lowest             = free_map[b][h] & ~(prefix_or(free_map[b][h]) << 1);
        found_any[b][h]    = |free_map[b][h];
        found_row[b][h]    = encode(lowest);
        fire[b][h]         = found_any[b][h] && (room > 4'(h));
        pick_mask[b][h]    = fire[b][h] ? lowest : '0;
      end
    end
  end

  assign free_map_next = (free_map & ~pick_mask) | set_mask;

  always_ff @(posedge clk) begin
    if (clear) begin
      free_map   <= '1;
      pick_valid <= '0;
    end else begin
      free_map   <= free_map_next;
      pick_valid <= fire;
    end
    pick_row <= found_row;
  end

  // PREFETCH QUEUE
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [3:0] kept;
      logic [3:0] slot;
      kept = prefetch_count[b] - 4'(alloc_take[b]);
      prefetch_next[b] = prefetch[b];
      for (int i = 0; i < DEPTH; i++)
        if (i + int'(alloc_take[b]) < DEPTH)
          prefetch_next[b][i] = prefetch[b][i + int'(alloc_take[b])];
      slot = kept;
      for (int h = 0; h < 2; h++)
        if (pick_valid[b][h]) begin
          prefetch_next[b][slot] = {h[0], pick_row[b][h]};
          slot = slot + 4'd1;
        end
      prefetch_count_next[b] = slot;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      prefetch_count <= '0;
    else
      prefetch_count <= prefetch_count_next;
    prefetch <= prefetch_next;
  end

  // OFFER
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      alloc_avail[b] = (prefetch_count[b] > 4'(PARTS)) ? 3'(PARTS) : prefetch_count[b][2:0];
      for (int k = 0; k < PARTS; k++)
        alloc_cell[b][k] = {b[0], prefetch[b][k]};
    end
  end

  // COUNTS
  logic [9:0] returned;
  logic [9:0] taken;
  logic [8:0] held_added;

  always_comb begin
    returned = 10'(ret_rel_valid);
    for (int p = 0; p < PARTS; p++)
      returned = returned + 10'(ret_valid[p]);
    taken = 10'(alloc_take[0]) + 10'(alloc_take[1]);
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
