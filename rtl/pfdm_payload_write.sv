// Payload writer: one cell per part, per-macro address and enable.
module pfdm_payload_write
  import pfdm_pkg::*;
#(
  parameter int PARTS = 3
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        wk_valid,
  output logic                        wk_ready,
  input  logic [511:0]                wk_data,
  input  logic [5:0]                  wk_conn,
  input  logic                        wk_proto,
  input  logic                        wk_pkt_start,
  input  logic                        wk_pkt_end,
  input  part_t [PARTS-1:0]           wk_parts,
  output logic [1:0][2:0]             alloc_take,
  input  logic [1:0][2:0]             alloc_avail,
  input  logic [1:0][PARTS-1:0][8:0]  alloc_cell,
  output logic [3:0]                  pay_wr_en,
  output logic [3:0][7:0]             pay_wr_addr,
  output logic [3:0][255:0]           pay_wr_data,
  output logic                        pw_valid,
  input  logic                        pw_ready,
  output logic [5:0]                  pw_conn,
  output logic                        pw_proto,
  output logic                        pw_pkt_start,
  output logic                        pw_pkt_end,
  output part_t [PARTS-1:0]           pw_parts
);

  localparam int CHOICES = 1 << PARTS;   // one bank bit per part

  // PART NEEDS
  logic [PARTS-1:0] written;            // parts of the current beat written in earlier cycles
  logic [PARTS-1:0][8:0] written_cell;
  logic [PARTS-1:0] pending;
  logic [PARTS-1:0] low_half;
  logic [PARTS-1:0] high_half;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      logic has_bytes;
      has_bytes    = wk_parts[p].last >= wk_parts[p].first;
      pending[p]   = wk_valid && part_has_cell(wk_parts[p]) && !written[p];
      low_half[p]  = has_bytes && !wk_parts[p].first[5];
      high_half[p] = has_bytes && wk_parts[p].last[5];
    end
  end

  // BANK CHOICES
  // Every bank assignment is tried at once; each gives the longest run of parts, in lane order,
  // that fits the free macros and the offered cells.
  logic [CHOICES-1:0][PARTS-1:0] fits;

  always_comb begin
    for (int c = 0; c < CHOICES; c++) begin
      logic [1:0][1:0] macro_used;
      logic [1:0][2:0] cells_used;
      logic            still;
      macro_used = '0;
      cells_used = '0;
      still      = 1'b1;
      for (int p = 0; p < PARTS; p++) begin
        logic bank;
        bank = c[p];
        if (pending[p]) begin
          if (low_half[p] && macro_used[bank][0])
            still = 1'b0;
          if (high_half[p] && macro_used[bank][1])
            still = 1'b0;
          if (cells_used[bank] >= alloc_avail[bank])
            still = 1'b0;
          macro_used[bank][0] = macro_used[bank][0] || low_half[p];
          macro_used[bank][1] = macro_used[bank][1] || high_half[p];
          cells_used[bank]    = cells_used[bank] + 3'd1;
        end
        fits[c][p] = still;
      end
    end
  end

  // BEST CHOICE
  // The bank written last is tried last, so a long frame alternates banks and the release engine
  // can read the other bank's macros between its writes.
  logic                   last_bank;
  logic [PARTS-1:0]       flip;
  logic [PARTS-1:0]       reach;        // some choice fits parts 0 to p
  logic [PARTS-1:0]       depth;        // one-hot longest run
  logic [CHOICES-1:0]     chosen;
  logic [PARTS-1:0]       bank_of;
  logic [PARTS-1:0]       write_now;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      reach[p] = 1'b0;
      for (int c = 0; c < CHOICES; c++)
        reach[p] = reach[p] || fits[c][p];
    end
    for (int p = 0; p < PARTS; p++)
      depth[p] = reach[p] && ((p == PARTS - 1) || !reach[(p + 1) % PARTS]);
    chosen = '0;
    for (int k = CHOICES - 1; k >= 0; k--)
      if (|(fits[PARTS'(k) ^ flip] & depth))
        chosen = CHOICES'(1) << (PARTS'(k) ^ flip);
    bank_of = '0;
    for (int c = 0; c < CHOICES; c++)
      if (chosen[c])
        bank_of = bank_of | PARTS'(c);
    for (int p = 0; p < PARTS; p++)
      write_now[p] = pending[p] && reach[p];
  end

  assign flip = last_bank ? '0 : '1;

  always_ff @(posedge clk) begin
    if (core_rst)
      last_bank <= 1'b0;
    else
      for (int p = 0; p < PARTS; p++)
        if (write_now[p])
          last_bank <= bank_of[p];
  end

  // CELLS AND TAKES
  logic [PARTS-1:0][8:0] new_cell;
  logic                  all_written;
  logic                  beat_done;

  always_comb begin
    logic [1:0][2:0] used;
    used = '0;
    for (int p = 0; p < PARTS; p++) begin
      new_cell[p] = alloc_cell[bank_of[p]][0];
      for (int k = 0; k < PARTS; k++)
        if (used[bank_of[p]] == 3'(k))
          new_cell[p] = alloc_cell[bank_of[p]][k];
      if (write_now[p])
        used[bank_of[p]] = used[bank_of[p]] + 3'd1;
    end
    alloc_take = used;
  end

  always_comb begin
    all_written = 1'b1;
    for (int p = 0; p < PARTS; p++)
      if (pending[p] && !write_now[p])
        all_written = 1'b0;
  end

  assign beat_done = wk_valid && all_written && (!pw_valid || pw_ready);
  assign wk_ready  = beat_done;

  always_ff @(posedge clk) begin
    if (core_rst || beat_done)
      written <= '0;
    else
      written <= written | write_now;
    for (int p = 0; p < PARTS; p++)
      if (write_now[p])
        written_cell[p] <= new_cell[p];
  end

  // MACRO WRITES
  logic [3:0]      write_en;
  logic [3:0][7:0] write_addr;

  always_comb begin
    write_en   = '0;
    write_addr = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (write_now[p] && low_half[p]) begin
        write_en[{bank_of[p], 1'b0}]   = 1'b1;
        write_addr[{bank_of[p], 1'b0}] = new_cell[p][7:0];
      end
      if (write_now[p] && high_half[p]) begin
        write_en[{bank_of[p], 1'b1}]   = 1'b1;
        write_addr[{bank_of[p], 1'b1}] = new_cell[p][7:0];
      end
    end
  end

  // Both banks take a half from the same register, since a half always lands at its own lanes.
  logic [1:0][255:0] write_half;

  always_ff @(posedge clk) begin
    if (core_rst)
      pay_wr_en <= '0;
    else
      pay_wr_en <= write_en;
    pay_wr_addr <= write_addr;
    if (|write_en)
      write_half <= wk_data;
  end

  assign pay_wr_data[0] = write_half[0];
  assign pay_wr_data[1] = write_half[1];
  assign pay_wr_data[2] = write_half[0];
  assign pay_wr_data[3] = write_half[1];

  // BEAT TO THE STREAM ENGINE
  always_ff @(posedge clk) begin
    if (core_rst)
      pw_valid <= 1'b0;
    else if (beat_done)
      pw_valid <= 1'b1;
    else if (pw_ready)
      pw_valid <= 1'b0;
    if (beat_done) begin
      pw_conn      <= wk_conn;
      pw_proto     <= wk_proto;
      pw_pkt_start <= wk_pkt_start;
      pw_pkt_end   <= wk_pkt_end;
      for (int p = 0; p < PARTS; p++) begin
        pw_parts[p]         <= wk_parts[p];
        pw_parts[p].cell_id <= !part_has_cell(wk_parts[p]) ? 9'd0 :
                               write_now[p] ? new_cell[p] : written_cell[p];
      end
    end
  end

endmodule
