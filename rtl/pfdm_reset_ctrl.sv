// Reset synchronizers and the record sweep that follows a core reset.
module pfdm_reset_ctrl #(
  parameter int RESET_COPIES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       test_mode,
  output logic [RESET_COPIES-1:0] core_rst,  // synchronous, clk domain, one copy per unit
  output logic       apb_rst_n_sync, // apb_clk domain, asserted asynchronously
  output logic       sweep_active,  // records are being cleared
  output logic [7:0] sweep_addr,
  output logic       ports_open,    // neither in reset nor sweeping
  output logic       ports_open_next, // ports_open of the next cycle
  output logic       ready_level    // ports_open from a flop, for the APB side's synchronizer
);

  localparam int SWEEP_CYCLES = 128;

  // CORE RESET
  logic core_rst_n_sync;
  logic core_rst_stage;

  pfdm_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  // Two plain flops turn the synchronizer output into a synchronous reset, so that its
  // asynchronous assertion reaches only the ready level below. The second is kept as one copy per
  // unit, so that each copy is placed with its unit and no single flop drives the whole block.
  always_ff @(posedge clk) begin
    core_rst_stage <= !core_rst_n_sync;
  end

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_core_rst
    (* keep *) always_ff @(posedge clk) begin
      core_rst[copy] <= core_rst_stage;
    end
  end

  // APB RESET
  pfdm_reset_sync u_apb_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n_sync)
  );

  // RECORD SWEEP
  // The sweep is held at address 0 through the reset, then walks 0 to 127 once.
  logic [6:0] sweep_count;
  logic       sweep_local;  // copy of sweep_active for the port gate

  always_ff @(posedge clk) begin
    if (core_rst[0])
      sweep_count <= '0;
    else if (sweep_active)
      sweep_count <= sweep_count + 7'd1;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (core_rst[0])
      sweep_active <= 1'b1;
    else if (sweep_active && sweep_count == 7'(SWEEP_CYCLES - 1))
      sweep_active <= 1'b0;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (core_rst[0])
      sweep_local <= 1'b1;
    else if (sweep_local && sweep_count == 7'(SWEEP_CYCLES - 1))
      sweep_local <= 1'b0;
  end

  assign sweep_addr = {1'b0, sweep_count};

  // PORT GATE
  // The gate is a flop loaded with the next values of the reset copy and the sweep, so it equals
  // !core_rst && !sweep_active in every cycle without a gate after the reset copies. The APB side
  // synchronizes it through a flop of its own.
  logic sweep_next;

  assign sweep_next = core_rst[0] || (sweep_active && sweep_count != 7'(SWEEP_CYCLES - 1));

  logic open_next;

  assign open_next = !core_rst_stage && !sweep_next;

  always_ff @(posedge clk) begin
    ports_open <= open_next;
  end

  // The realigner reads ports_open_next from a flop of its own, formed a cycle ahead from the
  // synchronizer output and the sweep's state, since the combined term crossed the die from the
  // south pins (r19: -147.7 ps into u_realign.ra_ready_copy). The sweep's last two counts open
  // the gate a cycle ahead. It takes the sweep flag from a copy, because sweep_active's buffer tree
  // over the block took 350 ps (r20: -39.1 ps).
  always_ff @(posedge clk) begin
    ports_open_next <= core_rst_n_sync && !core_rst_stage && !core_rst[0] &&
                       (!sweep_local || sweep_count >= 7'(SWEEP_CYCLES - 2));
  end

  // Both sides are formed from flops without reset, so they agree only from the second edge after
  // power-up. The synchronizer term also skips the cycles in which it is unknown in four-state
  // simulation.
  logic clocked = 1'b0;   // an edge has passed since power-up

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
    if (clocked && (core_rst_stage || core_rst_n_sync))
      assert (ports_open_next == open_next);
  end

  // The ready level is cleared as rst_n falls, so that the APB side never takes an acknowledge
  // raised in the cycles before the reset copies act as a normal answer.
  always_ff @(posedge clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync)
      ready_level <= 1'b0;
    else
      ready_level <= ports_open;
  end

endmodule
