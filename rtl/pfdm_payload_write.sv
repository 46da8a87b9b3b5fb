// Payload writer: one cell per part, per-macro address and enable.
module pfdm_payload_write
  import pfdm_pkg::*;
#(
  parameter int PARTS = 3
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        core_rst,
  input  logic                        wk_valid,
  output logic                        wk_ready,
  input  logic [511:0]                wk_data,
  input  part_need_t [PARTS-1:0]      wk_needs,
  output logic [1:0][2:0]             alloc_take,
  input  logic [1:0][2:0]             alloc_avail,
  input  logic [1:0][PARTS-1:0][8:0]  alloc_cell,
  output logic [3:0]                  pay_wr_en,
  input  logic [3:0]                  pay_rd_en,     // release reads at the macros this cycle
  input  logic                        early_valid,   // a read requested now, at the macros next cycle
  input  logic                        early_bank,
  output logic [3:0][7:0]             pay_wr_addr,
  output logic [3:0][255:0]           pay_wr_data,
  output logic                        pw_valid,
  input  logic                        pw_ready,
  input  logic [1:0]                  pw_taken,      // pw_ready of the last cycle, [1] for wk_ready alone
  output logic [PARTS-1:0][8:0]       pw_cell
);

  localparam int CHOICES = 1 << PARTS;   // one bank bit per part

  // INPUT SKID
  // A beat that is not finished in its first cycle moves to the skid register, so wk_ready is a
  // register. The skid loads whenever it is empty and only counts when the beat stays. Its data
  // stays in the macro write register, which the skid holds.
  logic                  skid_valid;
  logic [PARTS-1:0]      skid_has_cell;
  logic [PARTS-1:0]      skid_low;
  logic [PARTS-1:0]      skid_high;
  logic [PARTS-1:0]      skid_any;
  logic                  beat_valid;
  logic                  beat_any;     // the beat has a part, so the stream engine looks it up

  assign beat_valid = skid_valid || wk_valid;

  // PART NEEDS
  logic [PARTS-1:0] written;            // parts of the current beat written in earlier cycles
  logic [PARTS-1:0][8:0] written_cell;
  logic [PARTS-1:0] low_half;
  logic [PARTS-1:0] high_half;

  logic [PARTS-1:0] wk_has_cell;
  logic [PARTS-1:0] wk_low;
  logic [PARTS-1:0] wk_high;
  logic [PARTS-1:0] wk_any;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      wk_any[p]      = wk_needs[p].valid;
      wk_has_cell[p] = !wk_needs[p].state[0];
      wk_low[p]      = wk_needs[p].low;
      wk_high[p]     = wk_needs[p].high;
      low_half[p]    = skid_valid ? skid_low[p] : wk_low[p];
      high_half[p]   = skid_valid ? skid_high[p] : wk_high[p];
    end
  end

  // CHOICE FOR EVERY PART STATE
  // The part states of a new beat come last, from the walker's register across the die, so the
  // bank choice is made for each state of its parts (no cell, a cell without bytes, bytes) and the
  // state selects the result. The walker forms the states and halves before its register.
  // One more copy serves a skid beat from the skid registers, so that skid_valid only selects
  // among the results.
  localparam int LIVE     = 3 ** PARTS;
  localparam int OUTCOMES = LIVE + 1;
  localparam int SKID     = LIVE;

  logic                   last_bank;
  logic                   read_now;
  logic                   read_bank;
  logic                   read_lost;
  logic                   prefer;       // bank tried first
  logic [2:0]             live_state [PARTS];   // one-hot state of each part of a new beat

  // Results that the preference changes are kept for both preferred banks.
  logic [OUTCOMES-1:0][PARTS-1:0]            case_write_now;
  logic [OUTCOMES-1:0][1:0][PARTS-1:0]       case_bank_of;
  logic [OUTCOMES-1:0][1:0][PARTS-1:0][8:0]  case_new_cell;
  logic [OUTCOMES-1:0][1:0][1:0][2:0]        case_used;
  logic [OUTCOMES-1:0]                       case_all_written;
  logic [OUTCOMES-1:0][1:0][PARTS-1:0][8:0]  case_cell_id;     // cell_id of the beat sent on

  // BANK PREFERENCE
  // The write lands in the next cycle, so the bank tried first is the one that the release engine's
  // next read is least likely to need. A read that lost its macro to a write is repeated, so the
  // other bank goes first. After any other read the next one is mostly in the other bank, so the
  // bank being read goes first. Without a read the bank written last goes last. A read that the
  // stream engine requests for a hand-off lands beside this write, so its bank goes last, since a
  // loss there costs a frame's first beat a cycle of latency.
  // The hand-off's read valid comes late from the stream engine's compare stage, so every result
  // is formed for both preferred banks and the preference is the last select before the registers.
  assign read_now  = |pay_rd_en;
  assign read_bank = |pay_rd_en[3:2];
  assign read_lost = |(pay_rd_en & pay_wr_en);
  assign prefer    = early_valid ? !early_bank :
                     read_now ? (read_lost ? !read_bank : read_bank) : !last_bank;

  always_comb begin
    for (int p = 0; p < PARTS; p++)
      live_state[p] = wk_needs[p].state;
  end

  for (genvar a = 0; a < OUTCOMES; a++) begin : g_outcome
    logic [PARTS-1:0] pending;
    logic [PARTS-1:0] low;
    logic [PARTS-1:0] high;

    // Nothing of a new beat is written yet, because written clears when a beat is done and a beat
    // that stays moves to the skid. A new beat's pending bits are therefore constant here.
    always_comb begin
      for (int p = 0; p < PARTS; p++) begin
        int state;
        state = (a / (3 ** p)) % 3;
        if (a == SKID) begin
          pending[p] = skid_has_cell[p] && !written[p];
          low[p]     = skid_low[p];
          high[p]    = skid_high[p];
        end else begin
          pending[p] = state != 0;
          low[p]     = state == 2 && wk_needs[p].low;
          high[p]    = state == 2 && wk_needs[p].high;
        end
      end
    end

    // BANK CHOICES
    // Every bank assignment is tried at once; each gives the longest run of parts, in lane order,
    // that fits the free macros and the offered cells. A part's rank among the earlier parts of
    // its bank gives its cell under that choice, so the cell select waits only for the choice.
    logic [CHOICES-1:0][PARTS-1:0]      fits;
    logic [CHOICES-1:0][PARTS-1:0][8:0] choice_cell;

    for (genvar c = 0; c < CHOICES; c++) begin : g_choice
      logic [PARTS-1:0]      choice_fits;
      logic [PARTS-1:0][8:0] choice_cells;

      always_comb begin
        logic still;
        still = 1'b1;
        for (int p = 0; p < PARTS; p++) begin
          logic [2:0]            rank;
          logic                  clash;
          logic [PARTS-1:0][8:0] offered;
          rank  = '0;
          clash = 1'b0;
          for (int q = 0; q < p; q++)
            if (pending[q] && ((c >> q) & 1) == ((c >> p) & 1)) begin
              rank  = rank + 3'd1;
              clash = clash || (low[q] && low[p]) || (high[q] && high[p]);
            end
          if (pending[p] && (clash || rank >= alloc_avail[(c >> p) & 1]))
            still = 1'b0;
          offered         = alloc_cell[(c >> p) & 1];
          choice_fits[p]  = still;
          choice_cells[p] = offered[rank];
        end
      end

      assign fits[c]        = choice_fits;
      assign choice_cell[c] = choice_cells;
    end

    // LONGEST RUN
    logic [PARTS-1:0]      reach;        // some choice fits parts 0 to p
    logic [PARTS-1:0]      depth;        // one-hot longest run
    logic [PARTS-1:0]      write_now;
    logic                  all_written;

    always_comb begin
      reach = '0;
      for (int c = 0; c < CHOICES; c++)
        reach = reach | fits[c];
      for (int p = 0; p < PARTS; p++)
        depth[p] = reach[p] && ((p == PARTS - 1) || !reach[(p + 1) % PARTS]);
      for (int p = 0; p < PARTS; p++)
        write_now[p] = pending[p] && reach[p];
      all_written = 1'b1;
      for (int p = 0; p < PARTS; p++)
        if (pending[p] && !write_now[p])
          all_written = 1'b0;
    end

    // CELLS AND TAKES
    // The cells that each run takes from each bank depend on the pending parts alone, so they are
    // counted beside the choice, and the run and pick select the count.
    logic [1:0][2:0] run_used [PARTS][CHOICES];

    always_comb begin
      for (int p = 0; p < PARTS; p++)
        for (int c = 0; c < CHOICES; c++) begin
          logic [1:0][2:0] count;
          count = '0;
          for (int q = 0; q <= p; q++)
            if (pending[q]) begin
              if ((c >> q) & 1)
                count[1] = count[1] + 3'd1;
              else
                count[0] = count[0] + 3'd1;
            end
          run_used[p][c] = count;
        end
    end

    // BEST CHOICE FOR EACH PREFERENCE
    // The choice that puts every part in the preferred bank is tried first.
    for (genvar f = 0; f < 2; f++) begin : g_prefer
      localparam logic [PARTS-1:0] FLIP = {PARTS{1'(f)}};

      logic [CHOICES-1:0]    run_pick [PARTS];
      logic [CHOICES-1:0]    chosen;
      logic [PARTS-1:0]      bank_of;
      logic [PARTS-1:0][8:0] new_cell;
      logic [1:0][2:0]       used;
      logic [PARTS-1:0][8:0] cell_id;

      // The pick for every run length is made beside the run length itself.
      always_comb begin
        chosen = '0;
        for (int p = 0; p < PARTS; p++) begin
          logic [CHOICES-1:0] pick;
          logic [CHOICES-1:0] fit_at;
          for (int c = 0; c < CHOICES; c++) begin
            logic [PARTS-1:0] run;
            run       = fits[c];
            fit_at[c] = run[p];
          end
          pick = '0;
          for (int k = CHOICES - 1; k >= 0; k--)
            if (fit_at[PARTS'(k) ^ FLIP])
              pick = CHOICES'(1) << (PARTS'(k) ^ FLIP);
          run_pick[p] = pick;
          if (depth[p])
            chosen = chosen | pick;
        end
        bank_of = '0;
        for (int c = 0; c < CHOICES; c++)
          if (chosen[c])
            bank_of = bank_of | PARTS'(c);
      end

      always_comb begin
        used     = '0;
        new_cell = '0;
        for (int c = 0; c < CHOICES; c++)
          if (chosen[c])
            new_cell = new_cell | choice_cell[c];
        for (int p = 0; p < PARTS; p++)
          for (int c = 0; c < CHOICES; c++)
            if (depth[p] && run_pick[p][c])
              used = used | run_used[p][c];
        for (int p = 0; p < PARTS; p++) begin
          logic has_cell;
          has_cell   = (a == SKID) ? skid_has_cell[p] : pending[p];
          cell_id[p] = !has_cell ? 9'd0 : write_now[p] ? new_cell[p] : written_cell[p];
        end
      end

      assign case_bank_of[a][f]  = bank_of;
      assign case_new_cell[a][f] = new_cell;
      assign case_used[a][f]     = used;
      assign case_cell_id[a][f]  = cell_id;
    end

    assign case_write_now[a]   = write_now;
    assign case_all_written[a] = all_written;
  end

  // OUTCOME SELECT
  // Without a beat no outcome is selected, so nothing is written or taken.
  logic [OUTCOMES-1:0]        selected;
  logic [1:0][PARTS-1:0]      bank_by;      // by preferred bank
  logic [1:0][PARTS-1:0][8:0] new_cell_by;
  logic [1:0][1:0][2:0]       take_by;
  logic [1:0][PARTS-1:0][8:0] cell_id_by;
  logic [PARTS-1:0]           bank_of;
  logic [PARTS-1:0]           write_now;
  logic [PARTS-1:0][8:0]      new_cell;
  logic                       all_written;
  logic [PARTS-1:0][8:0]      cell_id;

  always_comb begin
    for (int a = 0; a < LIVE; a++) begin
      selected[a] = !skid_valid && wk_valid;
      for (int p = 0; p < PARTS; p++)
        selected[a] = selected[a] && live_state[p][(a / (3 ** p)) % 3];
    end
    selected[SKID] = skid_valid;
  end

  always_comb begin
    bank_by     = '0;
    write_now   = '0;
    new_cell_by = '0;
    take_by     = '0;
    all_written = 1'b0;
    cell_id_by  = '0;
    for (int a = 0; a < OUTCOMES; a++)
      if (selected[a]) begin
        bank_by     = bank_by | case_bank_of[a];
        write_now   = write_now | case_write_now[a];
        new_cell_by = new_cell_by | case_new_cell[a];
        take_by     = take_by | case_used[a];
        all_written = all_written | case_all_written[a];
        cell_id_by  = cell_id_by | case_cell_id[a];
      end
  end

  // PREFERENCE SELECT
  assign bank_of    = bank_by[prefer];
  assign new_cell   = new_cell_by[prefer];
  assign alloc_take = take_by[prefer];
  assign cell_id    = cell_id_by[prefer];

  always_ff @(posedge clk) begin
    if (core_rst)
      last_bank <= 1'b0;
    else
      for (int p = 0; p < PARTS; p++)
        if (write_now[p])
          last_bank <= bank_of[p];
  end

  // The skid fields and the write data below load on one gate.
  logic skid_clk;

  pfdm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_has_cell <= wk_has_cell;
    skid_low      <= wk_low;
    skid_high     <= wk_high;
    skid_any      <= wk_any;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++)
      if (write_now[p])
        written_cell[p] <= new_cell[p];
  end

  // MACRO WRITES
  // Every macro input comes straight from a register, so the registers can sit beside the macros.
  logic [3:0]        write_en;
  logic [3:0][7:0]   write_addr;

  // Macro m is bank m[1], high half when m[0] is set. Enable and address are formed for both
  // preferred banks and selected last, as above.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [1:0]      enable_by;
    logic [1:0][7:0] addr_by;

    for (genvar f = 0; f < 2; f++) begin : g_prefer
      logic [PARTS-1:0] macro_pick;
      logic [7:0]       addr;

      always_comb begin
        for (int p = 0; p < PARTS; p++)
          macro_pick[p] = write_now[p] && (bank_by[f][p] == 1'(m >> 1)) &&
                          ((m % 2 == 1) ? high_half[p] : low_half[p]);
        addr = '0;
        for (int p = 0; p < PARTS; p++)
          if (macro_pick[p])
            addr = addr | 8'(new_cell_by[f][p]);
      end

      assign enable_by[f] = |macro_pick;
      assign addr_by[f]   = addr;
    end

    assign write_en[m]   = enable_by[prefer];
    assign write_addr[m] = addr_by[prefer];
  end

  // Both banks take a half from the same register, since a half always lands at its own lanes.
  // The register takes every beat that arrives, because the data pins only count with an enable.
  logic [1:0][255:0] write_half;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pay_wr_en   <= '0;
      pay_wr_addr <= '0;
    end else begin
      pay_wr_en   <= write_en;
      pay_wr_addr <= write_addr;
    end
  end

  always_ff @(posedge skid_clk) begin
    write_half <= wk_data;
  end

  assign pay_wr_data[0] = write_half[0];
  assign pay_wr_data[1] = write_half[1];
  assign pay_wr_data[2] = write_half[0];
  assign pay_wr_data[3] = write_half[1];

  // CELL NUMBERS TO THE STREAM ENGINE
  // The stream engine takes each beat from the walker beside this writer and joins these cell
  // numbers when the beat leaves its lookup, which also frees the register. A beat without parts
  // never enters the lookup, so it leaves nothing here.
  // The register takes out_cell whenever it is free, so its load does not wait for the bank choice.
  // Each outcome forms its own cell_id. Without a beat the register still loads, and then shows
  // the cells written for a part with a cell.
  logic                  idle;
  logic [PARTS-1:0][8:0] out_cell;

  assign idle     = !skid_valid && !wk_valid;
  assign beat_any = skid_valid ? |skid_any : |wk_any;

  always_comb begin
    for (int p = 0; p < PARTS; p++)
      out_cell[p] = cell_id[p] | ((idle && !live_state[p][0]) ? written_cell[p] : 9'd0);
  end

  // HAND-OVER STATE
  // The stream engine's take of the cell numbers (pw_ready) comes late from its lookup, across
  // the die. The state that the take decides is therefore registered for both outcomes, and the
  // take, registered in the stream engine (pw_taken), selects between them in the next cycle
  // (r19: -149.8 ps from the lookup into wk_ready). An empty cell register counts as taken.
  // wk_ready stays apart from skid_valid, as its inverse, and takes a select copy of its own.
  typedef struct packed {
    logic                  skid_valid;
    logic                  wk_ready;
    logic [PARTS-1:0]      written;
    logic                  pw_valid;
    logic [PARTS-1:0][8:0] pw_cell;
  } hand_state_t;

  function automatic hand_state_t hand_next(input logic free, input logic reset, input logic valid,
                                            input logic done_if_free, input logic any,
                                            input logic [PARTS-1:0] written_now,
                                            input logic cells_valid,
                                            input logic [PARTS-1:0][8:0] cells,
                                            input logic [PARTS-1:0][8:0] cells_in);
    hand_state_t next;
    logic        done;
    done             = done_if_free && free;
    next.skid_valid  = !reset && valid && !done;
    next.wk_ready    = reset || !(valid && !done);
    next.written     = (reset || done) ? '0 : written_now;
    next.pw_valid    = !reset && (free ? done && any : cells_valid);
    next.pw_cell     = free ? cells_in : cells;
    return next;
  endfunction

  hand_state_t taken_state;   // the cell register was taken, or was empty
  hand_state_t kept_state;    // the cell register was kept
  hand_state_t hand_state;

  always_ff @(posedge clk) begin
    taken_state <= hand_next(1'b1, core_rst, beat_valid, beat_valid && all_written, beat_any, written | write_now,
                             pw_valid, pw_cell, out_cell);
    kept_state  <= hand_next(!pw_valid, core_rst, beat_valid, beat_valid && all_written, beat_any,
                             written | write_now, pw_valid, pw_cell, out_cell);
  end

  always_comb begin
    hand_state = pw_taken[0] ? taken_state : kept_state;
    hand_state.wk_ready = pw_taken[1] ? taken_state.wk_ready : kept_state.wk_ready;
  end

  assign skid_valid = hand_state.skid_valid;
  assign wk_ready   = hand_state.wk_ready;
  assign written    = hand_state.written;
  assign pw_valid   = hand_state.pw_valid;
  assign pw_cell    = hand_state.pw_cell;

  // The selected state against the registers as they were, loaded with pw_ready itself and
  // holding the selected state, from the first edge on
  hand_state_t expected;
  logic        expected_free;
  logic        expected_done;
  logic        checking = 1'b0;   // an edge has passed since power-up

  assign expected_free = !pw_valid || pw_ready;
  assign expected_done = beat_valid && all_written && expected_free;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      expected.skid_valid <= 1'b0;
      expected.wk_ready   <= 1'b1;
    end else begin
      expected.skid_valid <= beat_valid && !expected_done;
      expected.wk_ready   <= !(beat_valid && !expected_done);
    end
    if (core_rst || expected_done)
      expected.written <= '0;
    else
      expected.written <= written | write_now;
    if (core_rst)
      expected.pw_valid <= 1'b0;
    else if (expected_free)
      expected.pw_valid <= expected_done && beat_any;
    else
      expected.pw_valid <= pw_valid;
    expected.pw_cell <= expected_free ? out_cell : pw_cell;
    checking <= 1'b1;
    if (checking)
      assert (hand_state === expected);
  end

endmodule
