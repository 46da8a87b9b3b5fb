// HTTP/2 and QUIC frame demultiplexer with per-stream reassembly.
module potoo_fdm
  import pfdm_pkg::*;
#(
  parameter int HEADERS_PER_BEAT = 1
) (
  // CLOCKS, RESETS, TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // INGRESS
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [511:0] in_tdata,
  input  logic [63:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [46:0]  in_tuser,

  // EGRESS
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic [9:0]   out_tuser,

  // CREDIT RETURN
  input  logic         credit_valid,
  output logic         credit_ready,
  input  logic [7:0]   credit_stream,
  input  logic [15:0]  credit_bytes,

  // EVENTS
  output logic         event_valid,
  input  logic         event_ready,
  output logic [3:0]   event_code,
  output logic [5:0]   event_conn,
  output logic [7:0]   event_stream,
  output logic [31:0]  event_value,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int PARTS    = HEADERS_PER_BEAT + 1;
  localparam int EV_SE    = 2 * PARTS + 1;
  localparam int EV_PORTS = EV_PORTS_W + EV_SE;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESETS AND SWEEP
  // Each unit takes its own copy of the core reset register.
  localparam int RST_SWEEP   = 0;
  localparam int RST_REGS    = 1;
  localparam int RST_EVENTS  = 2;
  localparam int RST_INGRESS = 3;
  localparam int RST_WALKER  = 4;
  localparam int RST_POOL    = 5;
  localparam int RST_PAYLOAD = 6;
  localparam int RST_CREDIT  = 7;
  localparam int RST_STREAM  = 8;
  localparam int RST_RELEASE = 9;
  localparam int RST_REALIGN = 10;
  localparam int RESET_COPIES = 11;

  logic [RESET_COPIES-1:0] core_rst;
  logic       apb_rst_n_sync;
  logic       sweep_active;
  logic [7:0] sweep_addr;
  logic       ports_open;
  logic       ports_open_next;
  logic       ready_level;

  pfdm_reset_ctrl #(
    .RESET_COPIES (RESET_COPIES)
  ) u_reset_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .test_mode    (test_mode),
    .core_rst     (core_rst),
    .apb_rst_n_sync (apb_rst_n_sync),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .ports_open   (ports_open),
    .ports_open_next (ports_open_next),
    .ready_level  (ready_level)
  );

  // REGISTERS
  logic        enable;
  logic [23:0] init_stream_credit;
  logic [31:0] init_conn_credit;
  logic [8:0]  held_quota;
  logic        arm_valid;
  logic [5:0]  arm_conn;
  logic        arm_proto;
  logic [31:0] arm_offset;
  logic        arm_done_walker;
  logic        arm_done_stream;
  logic        close_valid;
  logic [7:0]  close_slot;
  logic        close_done;
  logic [3:0]  count_frames;
  logic [3:0]  count_drops;
  logic        count_packets;
  logic [8:0]  held_count;
  logic [9:0]  free_count;

  logic        req_level;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        ack_error;

  pfdm_apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n_sync (apb_rst_n_sync),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_ready  (ready_level),
    .req_level  (req_level),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_level  (ack_level),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  pfdm_regs u_regs (
    .clk                (clk),
    .core_rst           (core_rst[RST_REGS]),
    .sweep_active       (sweep_active),
    .req_level         (req_level),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack_level         (ack_level),
    .ack_rdata          (ack_rdata),
    .ack_error          (ack_error),
    .enable             (enable),
    .init_stream_credit (init_stream_credit),
    .init_conn_credit   (init_conn_credit),
    .held_quota         (held_quota),
    .arm_valid          (arm_valid),
    .arm_conn           (arm_conn),
    .arm_proto          (arm_proto),
    .arm_offset         (arm_offset),
    .arm_done_walker    (arm_done_walker),
    .arm_done_stream    (arm_done_stream),
    .close_valid        (close_valid),
    .close_slot         (close_slot),
    .close_done         (close_done),
    .count_frames       (count_frames),
    .count_drops        (count_drops),
    .count_packets      (count_packets),
    .held_count         (held_count),
    .free_count         (free_count)
  );

  // EVENTS
  logic   [EV_PORTS-1:0] ev_valid;
  event_t [EV_PORTS-1:0] ev_data;
  logic                  ev_space;
  logic [2:0]            ev_space_copy;
  logic                  open_sent;         // last open event of a slot has left
  logic [7:0]            open_sent_slot;

  pfdm_event_queue #(
    .PORTS (EV_PORTS)
  ) u_event_queue (
    .clk            (clk),
    .scan_en        (scan_en),
    .core_rst       (core_rst[RST_EVENTS]),
    .ports_open     (ports_open),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data),
    .ev_space       (ev_space),
    .ev_space_copy  (ev_space_copy),
    .event_valid    (event_valid),
    .event_ready    (event_ready),
    .event_code     (event_code),
    .event_conn     (event_conn),
    .event_stream   (event_stream),
    .event_value    (event_value),
    .open_sent      (open_sent),
    .open_sent_slot (open_sent_slot)
  );

  // INGRESS
  logic         ig_valid;
  logic         ig_ready;
  logic [511:0] ig_data;
  logic [63:0]  ig_keep;
  logic         ig_last;
  logic [46:0]  ig_user;

  pfdm_ingress u_ingress (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_rst   (core_rst[RST_INGRESS]),
    .accept     (ports_open && enable),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_tuser   (in_tuser),
    .ig_valid   (ig_valid),
    .ig_ready   (ig_ready),
    .ig_data    (ig_data),
    .ig_keep    (ig_keep),
    .ig_last    (ig_last),
    .ig_user    (ig_user)
  );

  // FRAME WALKER AND HEADER EXTRACTORS
  logic                wk_valid;
  logic                wk_ready;
  logic                wk_write_valid;
  logic                wk_write_ready;   // both readies are flops, and the beat goes to both at once
  logic                wk_lookup_valid;
  logic                wk_lookup_ready;
  logic [511:0]        wk_data;
  logic [5:0]          wk_conn;
  logic                wk_proto;
  logic                wk_pkt_start;
  logic                wk_pkt_end;
  part_t [PARTS-1:0]   wk_parts;
  part_need_t [PARTS-1:0] wk_needs;
  logic [3:0][2:0]     wk_early_conn;
  logic                wk_early_load;
  logic [3:0][5:0]     wk_ahead_conn;
  logic                wk_ahead_go;
  logic                wk_ahead_load;
  logic                wk_ahead_skid;

  pfdm_frame_walker #(
    .HEADERS_PER_BEAT (HEADERS_PER_BEAT)
  ) u_frame_walker (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_rst     (core_rst[RST_WALKER]),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .ig_valid     (ig_valid),
    .ig_ready     (ig_ready),
    .ig_data      (ig_data),
    .ig_keep      (ig_keep),
    .ig_last      (ig_last),
    .ig_user      (ig_user),
    .wk_valid     (wk_valid),
    .wk_ready     (wk_ready),
    .wk_data      (wk_data),
    .wk_conn      (wk_conn),
    .wk_proto     (wk_proto),
    .wk_pkt_start (wk_pkt_start),
    .wk_pkt_end   (wk_pkt_end),
    .wk_parts     (wk_parts),
    .wk_needs       (wk_needs),
    .wk_early_conn  (wk_early_conn),
    .wk_early_load  (wk_early_load),
    .wk_ahead_conn  (wk_ahead_conn),
    .wk_ahead_go    (wk_ahead_go),
    .wk_ahead_load  (wk_ahead_load),
    .wk_ahead_skid  (wk_ahead_skid),
    .arm_valid    (arm_valid),
    .arm_conn     (arm_conn),
    .arm_proto    (arm_proto),
    .arm_offset   (arm_offset),
    .arm_done     (arm_done_walker),
    .ev_valid     (ev_valid[EV_PORTS_W-1:0]),
    .ev_data      (ev_data[EV_PORTS_W-1:0]),
    .ev_space     (ev_space),
    .count_packets(count_packets)
  );

  // CELL POOL
  logic [1:0][2:0]   alloc_avail;  // free cells offered by each bank, at most PARTS
  logic [1:0][PARTS-1:0][8:0] alloc_cell;
  logic [1:0][2:0]   alloc_take;   // cells taken from each bank this cycle
  logic [PARTS-1:0]  se_free_valid;
  logic [PARTS-1:0][8:0] se_free_cell;
  logic              rel_free_valid;
  logic [8:0]        rel_free_cell;
  logic [PARTS-1:0]  held_inc;
  logic              held_dec;

  pfdm_cell_pool #(
    .PARTS (PARTS)
  ) u_cell_pool (
    .clk            (clk),
    .core_rst       (core_rst[RST_POOL]),
    .sweep_active   (sweep_active),
    .alloc_take     (alloc_take),
    .alloc_avail    (alloc_avail),
    .alloc_cell     (alloc_cell),
    .se_free_valid  (se_free_valid),
    .se_free_cell   (se_free_cell),
    .rel_free_valid (rel_free_valid),
    .rel_free_cell  (rel_free_cell),
    .held_inc       (held_inc),
    .held_dec       (held_dec),
    .held_count     (held_count),
    .free_count     (free_count)
  );

  // PAYLOAD WRITER AND PAYLOAD MEMORY
  logic                  pw_valid;
  logic                  pw_ready;
  logic [1:0]            pw_taken;
  logic [PARTS-1:0][8:0] pw_cell;
  logic                  early_valid;   // the stream engine's read for a hand-off
  logic [8:0]            early_cell;

  assign wk_ready        = wk_write_ready && wk_lookup_ready;
  assign wk_write_valid  = wk_valid && wk_lookup_ready;
  assign wk_lookup_valid = wk_valid && wk_write_ready;

  // Macro m: bank m[1], half m[0] (0 lanes 0-31, 1 lanes 32-63).
  logic [3:0]        pay_wr_en;
  logic [3:0][7:0]   pay_wr_addr;
  logic [3:0][255:0] pay_wr_data;
  logic [3:0]        pay_rd_en;
  logic [3:0][7:0]   pay_rd_addr;
  logic [3:0][255:0] pay_rd_data;

  pfdm_payload_write #(
    .PARTS (PARTS)
  ) u_payload_write (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_rst     (core_rst[RST_PAYLOAD]),
    .wk_valid     (wk_write_valid),
    .wk_ready     (wk_write_ready),
    .wk_data      (wk_data),
    .wk_needs     (wk_needs),
    .alloc_take   (alloc_take),
    .alloc_avail  (alloc_avail),
    .alloc_cell   (alloc_cell),
    .pay_wr_en    (pay_wr_en),
    .pay_rd_en    (pay_rd_en),
    .early_valid  (early_valid),
    .early_bank   (early_cell[8]),
    .pay_wr_addr  (pay_wr_addr),
    .pay_wr_data  (pay_wr_data),
    .pw_valid     (pw_valid),
    .pw_ready     (pw_ready),
    .pw_taken     (pw_taken),
    .pw_cell      (pw_cell)
  );

  for (genvar m = 0; m < 4; m++) begin : g_payload
    pfdm_sram_256x256 u_sram (
      .clk     (clk),
      .wr_en   (pay_wr_en[m]),
      .wr_addr (pay_wr_addr[m]),
      .wr_data (pay_wr_data[m]),
      .rd_en   (pay_rd_en[m]),
      .rd_addr (pay_rd_addr[m]),
      .rd_data (pay_rd_data[m])
    );
  end

  // CREDIT RETURN
  logic        cu_valid;
  logic        cu_ready;
  logic [7:0]  cu_slot;
  logic [15:0] cu_bytes;

  pfdm_credit u_credit (
    .clk           (clk),
    .core_rst      (core_rst[RST_CREDIT]),
    .accept        (ports_open),
    .credit_valid  (credit_valid),
    .credit_ready  (credit_ready),
    .credit_stream (credit_stream),
    .credit_bytes  (credit_bytes),
    .cu_valid      (cu_valid),
    .cu_ready      (cu_ready),
    .cu_slot       (cu_slot),
    .cu_bytes      (cu_bytes)
  );

  // STREAM ENGINE
  decision_t   [PARTS-1:0] se_decisions;
  link_write_t [PARTS-1:0] se_link_writes;
  discard_t                se_discard;
  logic                    se_discard_ready;
  logic                    rel_ready;
  logic [2:0]              rel_ready_copy;
  logic                    end_left;         // from the realigner: a stream's last beat left egress
  logic [7:0]              end_left_slot;
  logic                    rel_idle;
  logic                    rel_empty;
  logic                    ra_empty;
  logic                    hand_valid;
  logic [7:0]              hand_slot;
  logic [8:0]              hand_cell;
  desc_t                   hand_desc;
  logic                    early_low;
  logic                    early_high;

  pfdm_stream_engine #(
    .PARTS (PARTS)
  ) u_stream_engine (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_rst           (core_rst[RST_STREAM]),
    .sweep_active       (sweep_active),
    .sweep_addr         (sweep_addr),
    .wk_valid           (wk_lookup_valid),
    .wk_ready           (wk_lookup_ready),
    .wk_conn            (wk_conn),
    .wk_early_conn      (wk_early_conn),
    .wk_early_load      (wk_early_load),
    .wk_ahead_conn      (wk_ahead_conn),
    .wk_ahead_go        (wk_ahead_go),
    .wk_ahead_load      (wk_ahead_load),
    .wk_ahead_skid      (wk_ahead_skid),
    .wk_proto           (wk_proto),
    .wk_parts           (wk_parts),
    .pw_valid           (pw_valid),
    .pw_ready           (pw_ready),
    .pw_taken           (pw_taken),
    .pw_cell            (pw_cell),
    .cu_valid           (cu_valid),
    .cu_ready           (cu_ready),
    .cu_slot            (cu_slot),
    .cu_bytes           (cu_bytes),
    .init_stream_credit (init_stream_credit),
    .init_conn_credit   (init_conn_credit),
    .held_quota         (held_quota),
    .held_count         (held_count),
    .arm_valid          (arm_valid),
    .arm_conn           (arm_conn),
    .arm_done           (arm_done_stream),
    .close_valid        (close_valid),
    .close_slot         (close_slot),
    .close_done         (close_done),
    .decisions          (se_decisions),
    .rel_ready          (rel_ready),
    .rel_ready_copy     (rel_ready_copy),
    .rel_idle           (rel_idle),
    .hand_valid         (hand_valid),
    .hand_slot          (hand_slot),
    .hand_cell          (hand_cell),
    .hand_desc          (hand_desc),
    .early_valid        (early_valid),
    .early_cell         (early_cell),
    .early_low          (early_low),
    .early_high         (early_high),
    .link_writes        (se_link_writes),
    .discard            (se_discard),
    .discard_ready      (se_discard_ready),
    .free_valid         (se_free_valid),
    .free_cell          (se_free_cell),
    .held_inc           (held_inc),
    .ev_valid           (ev_valid[EV_PORTS-1:EV_PORTS_W]),
    .ev_data            (ev_data[EV_PORTS-1:EV_PORTS_W]),
    .ev_space           (ev_space),
    .ev_space_copy      (ev_space_copy),
    .end_left           (end_left),
    .end_left_slot      (end_left_slot),
    .egress_empty       (rel_empty && ra_empty),
    .count_frames       (count_frames),
    .count_drops        (count_drops)
  );

  // RELEASE ENGINE AND REALIGNER
  logic         ra_valid;
  logic         ra_ready;
  logic [7:0]   ra_ready_copy;
  logic [511:0] ra_data;
  desc_t        ra_desc;
  logic [7:0]   ra_stream;
  logic         ra_turn_end;
  logic         se_open_valid;   // STREAM_OPEN comes on the stream engine's first event port

  assign se_open_valid = ev_valid[EV_PORTS_W] && ev_data[EV_PORTS_W].code == EV_STREAM_OPEN;

  pfdm_release #(
    .PARTS (PARTS)
  ) u_release (
    .clk            (clk),
    .scan_en        (scan_en),
    .core_rst       (core_rst[RST_RELEASE]),
    .sweep_active   (sweep_active),
    .decisions      (se_decisions),
    .rel_ready      (rel_ready),
    .rel_ready_copy (rel_ready_copy),
    .link_writes    (se_link_writes),
    .discard        (se_discard),
    .discard_ready  (se_discard_ready),
    .open_valid     (se_open_valid),
    .open_slot      (ev_data[EV_PORTS_W].stream),
    .open_sent      (open_sent),
    .open_sent_slot (open_sent_slot),
    .hand_valid     (hand_valid),
    .hand_slot      (hand_slot),
    .hand_cell      (hand_cell),
    .hand_desc      (hand_desc),
    .early_valid    (early_valid),
    .early_cell     (early_cell),
    .early_low      (early_low),
    .early_high     (early_high),
    .idle           (rel_idle),
    .empty          (rel_empty),
    .pay_wr_en      (pay_wr_en),
    .pay_rd_en      (pay_rd_en),
    .pay_rd_addr    (pay_rd_addr),
    .pay_rd_data    (pay_rd_data),
    .free_valid     (rel_free_valid),
    .free_cell      (rel_free_cell),
    .held_dec       (held_dec),
    .ra_valid       (ra_valid),
    .ra_ready       (ra_ready),
    .ra_ready_copy  (ra_ready_copy),
    .ra_data        (ra_data),
    .ra_desc        (ra_desc),
    .ra_stream      (ra_stream),
    .ra_turn_end    (ra_turn_end)
  );

  pfdm_realign u_realign (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_rst    (core_rst[RST_REALIGN]),
    .ports_open  (ports_open),
    .ports_open_next (ports_open_next),
    .ra_valid    (ra_valid),
    .ra_ready    (ra_ready),
    .ra_ready_copy (ra_ready_copy),
    .ra_data     (ra_data),
    .ra_desc     (ra_desc),
    .ra_stream   (ra_stream),
    .ra_turn_end (ra_turn_end),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .end_left    (end_left),
    .end_left_slot (end_left_slot),
    .empty       (ra_empty)
  );

endmodule
