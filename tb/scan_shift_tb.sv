// Shifts a random stream through every scan chain of the layout netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA  = 200;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         in_tready;
  logic         out_tvalid;
  logic [511:0] out_tdata;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic [9:0]   out_tuser;
  logic         credit_ready;
  logic         event_valid;
  logic [3:0]   event_code;
  logic [5:0]   event_conn;
  logic [7:0]   event_stream;
  logic [31:0]  event_value;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Shift mode: scan_en and test_mode high, resets released, every other input low
  potoo_fdm dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_tvalid     (1'b0),
    .in_tready     (in_tready),
    .in_tdata      ('0),
    .in_tkeep      ('0),
    .in_tlast      (1'b0),
    .in_tuser      ('0),
    .out_tvalid    (out_tvalid),
    .out_tready    (1'b0),
    .out_tdata     (out_tdata),
    .out_tkeep     (out_tkeep),
    .out_tlast     (out_tlast),
    .out_tuser     (out_tuser),
    .credit_valid  (1'b0),
    .credit_ready  (credit_ready),
    .credit_stream ('0),
    .credit_bytes  ('0),
    .event_valid   (event_valid),
    .event_ready   (1'b0),
    .event_code    (event_code),
    .event_conn    (event_conn),
    .event_stream  (event_stream),
    .event_value   (event_value),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // Both domains shift at 10 ns
  always #5 clk = !clk;
  always #5 apb_clk = !apb_clk;

  int unsigned lengths [CHAINS];
  int unsigned longest;
  logic [15:0] sent [$];

  initial begin
    int unsigned compared [CHAINS];
    int unsigned wrong [CHAINS];
    int unsigned failures;
    int unsigned cycles;
    logic expected;

    $readmemh("chain_lengths.mem", lengths);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] == 0) begin
        $display("FAIL chain %0d has no length", c);
        $finish;
      end
      if (lengths[c] > longest) longest = lengths[c];
      compared[c] = 0;
      wrong[c] = 0;
    end
    cycles = longest + EXTRA;

    // Inputs change on the falling edge; scan_out is read just before the next one.
    for (int t = 1; t <= cycles; t++) begin
      @(negedge clk);
      scan_in = 16'($urandom);
      sent.push_back(scan_in);
      @(posedge clk);
      #4;
      // After rising edge t, chain c shows the bit sent before edge t - L + 1, inverted once per flop.
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= lengths[c]) begin
          expected = sent[t - lengths[c]][c] ^ lengths[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) wrong[c]++;
        end
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, lengths[c], compared[c], wrong[c]);
      if (wrong[c] != 0 || compared[c] == 0) failures++;
    end
    if (failures == 0) $display("PASS scan shift through %0d chains", CHAINS);
    else $display("FAIL scan shift: %0d chains wrong", failures);
    $finish;
  end

endmodule
