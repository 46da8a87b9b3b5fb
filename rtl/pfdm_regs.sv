// Register file in the clk domain.
module pfdm_regs (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        sweep_active,
  input  logic        req_level,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        enable,
  output logic [23:0] init_stream_credit,
  output logic [31:0] init_conn_credit,
  output logic [8:0]  held_quota,
  output logic        arm_valid,         // held until both arm_done seen
  output logic [5:0]  arm_conn,
  output logic        arm_proto,
  output logic [31:0] arm_offset,
  input  logic        arm_done_walker,   // one-cycle pulses
  input  logic        arm_done_stream,
  output logic        close_valid,       // held until close_done
  output logic [7:0]  close_slot,
  input  logic        close_done,
  input  logic [3:0]  count_frames,      // increments this cycle
  input  logic [3:0]  count_drops,
  input  logic        count_packets,
  input  logic [8:0]  held_count,
  input  logic [9:0]  free_count
);

  // REGISTER MAP
  localparam logic [9:0] ADDR_ID                 = 10'h000;
  localparam logic [9:0] ADDR_CTRL               = 10'h001;
  localparam logic [9:0] ADDR_STATUS             = 10'h002;
  localparam logic [9:0] ADDR_INIT_STREAM_CREDIT = 10'h003;
  localparam logic [9:0] ADDR_INIT_CONN_CREDIT   = 10'h004;
  localparam logic [9:0] ADDR_HELD_QUOTA         = 10'h005;
  localparam logic [9:0] ADDR_ARM_OFFSET         = 10'h006;
  localparam logic [9:0] ADDR_ARM                = 10'h007;
  localparam logic [9:0] ADDR_CLOSE              = 10'h008;
  localparam logic [9:0] ADDR_FRAMES             = 10'h00C;
  localparam logic [9:0] ADDR_DROPS              = 10'h00D;
  localparam logic [9:0] ADDR_PACKETS            = 10'h00E;
  localparam logic [9:0] ADDR_HELD               = 10'h00F;
  localparam logic [9:0] ADDR_FREE               = 10'h010;

  localparam logic [31:0] ID_VALUE        = 32'h5046_4D31;
  localparam logic [31:0] HELD_QUOTA_MAX  = 32'd384;

  // REQUEST SYNCHRONIZER
  logic req_sync;

  pfdm_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // HANDSHAKE
  // A request is taken only after the level has been seen low since the last request or
  // the last core reset, because a level left high across a reset belongs to a transfer
  // that the bridge has already ended.
  logic req_armed;
  logic busy;
  logic take;
  logic fetch;          // held request loaded, copy it this cycle
  logic serve;          // copy loaded, decode this cycle
  logic respond;        // read value registered, answer this cycle
  logic done;
  logic starts_command;

  assign busy = arm_valid || close_valid;
  assign take = req_sync && req_armed && !ack_level && !busy;

  always_ff @(posedge clk) begin
    if (core_rst)
      req_armed <= 1'b0;
    else if (!req_sync)
      req_armed <= 1'b1;
    else if (take)
      req_armed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      ack_level <= 1'b0;
    else if (done)
      ack_level <= 1'b1;
    else if (!req_sync)
      ack_level <= 1'b0;
  end

  // An ARM or CLOSE whose request falls before it completes (an APB reset) is finished
  // without an acknowledge, which would otherwise answer the bridge's next request.
  logic answer_owed;

  always_ff @(posedge clk) begin
    if (core_rst)
      answer_owed <= 1'b0;
    else if (serve)
      answer_owed <= starts_command;
    else if (done || !req_sync)
      answer_owed <= 1'b0;
  end

  // REQUEST CAPTURE
  // The held request is registered when the synchronized level is taken, next to the
  // synchronizer, and copied in the next cycle to a second register beside the control
  // registers. Decode, reads and writes use the copy, so neither the crossing paths from the
  // bridge nor the capture enable have to reach across the block.
  logic        held_sweep;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_wdata;
  logic        copy_sweep;
  logic        copy_write;
  logic [9:0]  word;
  logic [31:0] copy_wdata;

  always_ff @(posedge clk) begin
    if (take) begin
      held_sweep <= sweep_active;
      held_write <= req_write;
      held_word  <= req_addr[11:2];
      held_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fetch   <= 1'b0;
      serve   <= 1'b0;
      respond <= 1'b0;
    end else begin
      fetch   <= take;
      serve   <= fetch;
      respond <= serve;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      copy_sweep <= held_sweep;
      copy_write <= held_write;
      word       <= held_word;
      copy_wdata <= held_wdata;
    end
  end

  // DECODE
  // The address check is registered with the copy from ranges rather than a case, which synthesis
  // would fold into a table with a register of its own that the RTL has no name for.
  logic copy_mapped;
  logic refused;

  always_ff @(posedge clk) begin
    if (fetch)
      copy_mapped <= (held_word <= ADDR_CLOSE) || (held_word >= ADDR_FRAMES && held_word <= ADDR_FREE);
  end

  assign refused = copy_sweep || !copy_mapped;

  // WRITE SELECTS
  // Each control register's write enable is a flop of its own, decoded from the held request
  // while it is copied, since the registers stand beside the units they drive (r5 placement:
  // -138 ps from the decode of word to the far registers). A flop is set exactly when the
  // request served next is a write of its address that is not refused.
  logic held_writes;
  logic write_ctrl;
  logic write_stream_credit;
  logic write_conn_credit;
  logic write_quota;
  logic write_arm_offset;
  logic write_arm;
  logic write_close;
  logic [8:0] copy_quota;      // the write data clamped to the quota's maximum

  assign held_writes = fetch && held_write && !held_sweep;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_ctrl          <= 1'b0;
      write_stream_credit <= 1'b0;
      write_conn_credit   <= 1'b0;
      write_quota         <= 1'b0;
      write_arm_offset    <= 1'b0;
      write_arm           <= 1'b0;
      write_close         <= 1'b0;
    end else begin
      write_ctrl          <= held_writes && held_word == ADDR_CTRL;
      write_stream_credit <= held_writes && held_word == ADDR_INIT_STREAM_CREDIT;
      write_conn_credit   <= held_writes && held_word == ADDR_INIT_CONN_CREDIT;
      write_quota         <= held_writes && held_word == ADDR_HELD_QUOTA;
      write_arm_offset    <= held_writes && held_word == ADDR_ARM_OFFSET;
      write_arm           <= held_writes && held_word == ADDR_ARM;
      write_close         <= held_writes && held_word == ADDR_CLOSE;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      copy_quota <= (held_wdata > HELD_QUOTA_MAX) ? HELD_QUOTA_MAX[8:0] : held_wdata[8:0];
  end

  // READ DATA
  logic [31:0] frames;
  logic [31:0] drops;
  logic [31:0] packets;
  logic [31:0] read_value;
  logic [31:0] read_held;
  logic        answer_zero;
  logic        answer_error;
  logic        answer_command;

  always_comb begin
    case (word)
      ADDR_ID:                 read_value = ID_VALUE;
      ADDR_CTRL:               read_value = {31'd0, enable};
      ADDR_STATUS:             read_value = {31'd0, busy};
      ADDR_INIT_STREAM_CREDIT: read_value = {8'd0, init_stream_credit};
      ADDR_INIT_CONN_CREDIT:   read_value = init_conn_credit;
      ADDR_HELD_QUOTA:         read_value = {23'd0, held_quota};
      ADDR_ARM_OFFSET:         read_value = arm_offset;
      ADDR_FRAMES:             read_value = frames;
      ADDR_DROPS:              read_value = drops;
      ADDR_PACKETS:            read_value = packets;
      ADDR_HELD:               read_value = {23'd0, held_count};
      ADDR_FREE:               read_value = {22'd0, free_count};
      default:                 read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      read_held      <= read_value;
      answer_zero    <= refused || copy_write;
      answer_error   <= refused;
      answer_command <= starts_command;
    end
  end

  // RESPONSE
  // Held without reset, so that a core reset cannot turn a read that the bridge is about to
  // take into a read of 0.
  always_ff @(posedge clk) begin
    if (respond) begin
      ack_error <= answer_error;
      ack_rdata <= answer_zero ? '0 : read_held;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      enable             <= 1'b0;
      init_stream_credit <= 24'd65535;
      init_conn_credit   <= 32'd65535;
      held_quota         <= 9'd256;
      arm_offset         <= '0;
    end else begin
      if (write_ctrl)
        enable <= copy_wdata[0];
      if (write_stream_credit)
        init_stream_credit <= copy_wdata[23:0];
      if (write_conn_credit)
        init_conn_credit <= copy_wdata;
      if (write_quota)
        held_quota <= copy_quota;
      if (write_arm_offset)
        arm_offset <= copy_wdata;
    end
  end

  // ARM AND CLOSE
  // The two arm acknowledges may arrive in different cycles, so each is kept until both are in.
  logic walker_done_seen;
  logic stream_done_seen;
  logic arm_complete;
  logic close_complete;

  assign arm_complete   = arm_valid && (walker_done_seen || arm_done_walker) && (stream_done_seen || arm_done_stream);
  assign close_complete = close_valid && close_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      arm_valid        <= 1'b0;
      arm_conn         <= '0;
      arm_proto        <= 1'b0;
      walker_done_seen <= 1'b0;
      stream_done_seen <= 1'b0;
    end else if (write_arm) begin
      arm_valid        <= 1'b1;
      arm_conn         <= copy_wdata[5:0];
      arm_proto        <= copy_wdata[8];
      walker_done_seen <= 1'b0;
      stream_done_seen <= 1'b0;
    end else if (arm_complete) begin
      arm_valid <= 1'b0;
    end else if (arm_valid) begin
      walker_done_seen <= walker_done_seen || arm_done_walker;
      stream_done_seen <= stream_done_seen || arm_done_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      close_valid <= 1'b0;
      close_slot  <= '0;
    end else if (write_close) begin
      close_valid <= 1'b1;
      close_slot  <= copy_wdata[7:0];
    end else if (close_complete) begin
      close_valid <= 1'b0;
    end
  end

  // A write to ARM or CLOSE is acknowledged when its unit reports completion, every other
  // request once its answer is registered. A request whose level has already fallen (an
  // APB reset) is not acknowledged, as for a command.
  assign starts_command = write_arm || write_close;
  assign done           = (respond && !answer_command && req_sync) || ((arm_complete || close_complete) && answer_owed && req_sync);

  // COUNTERS
  // The increments are registered first, to keep the other units' paths off the adders.
  logic [3:0] frames_step;
  logic [3:0] drops_step;
  logic       packets_step;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frames_step  <= '0;
      drops_step   <= '0;
      packets_step <= 1'b0;
      frames       <= '0;
      drops        <= '0;
      packets      <= '0;
    end else begin
      frames_step  <= count_frames;
      drops_step   <= count_drops;
      packets_step <= count_packets;
      frames       <= frames + 32'(frames_step);
      drops        <= drops + 32'(drops_step);
      packets      <= packets + 32'(packets_step);
    end
  end

endmodule
