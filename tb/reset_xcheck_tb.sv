`timescale 1ps/1ps
// Four-state reset run of the whole block: no control output may be unknown once reset is applied.
module reset_xcheck_tb;

  localparam int CLK_PS = 914;
  localparam int APB_PS = 10000;

  // CLOCKS
  logic clk     = 1'b0;
  logic apb_clk = 1'b0;

  always #(CLK_PS / 2) clk = !clk;

  initial begin
    #(APB_PS / 3);
    forever #(APB_PS / 2) apb_clk = !apb_clk;
  end

  // STIMULUS
  logic         rst_n       = 1'b0;
  logic         apb_rst_n   = 1'b0;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic         in_tvalid   = 1'b0;
  logic [511:0] in_tdata    = '0;
  logic [63:0]  in_tkeep    = '0;
  logic         in_tlast    = 1'b0;
  logic [46:0]  in_tuser    = '0;
  logic         out_tready  = 1'b1;
  logic         credit_valid = 1'b0;
  logic [7:0]   credit_stream = '0;
  logic [15:0]  credit_bytes = '0;
  logic         event_ready = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;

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

  potoo_fdm u_dut (.*);

  // CHECKS
  // Sampled away from the active edges, from the point where both resets have reached
  // every flop until the end of the run.
  bit checking = 1'b0;
  int failures = 0;
  int samples  = 0;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("reset_xcheck: %s is %b at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_known("in_tready", in_tready);
      expect_known("out_tvalid", out_tvalid);
      expect_known("out_tlast", out_tlast);
      expect_known("credit_ready", credit_ready);
      expect_known("event_valid", event_valid);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end
  end

  // SEQUENCE
  initial begin
    // both resets from power-up with clocks running
    #(6 * APB_PS);
    checking = 1'b1;
    #(4 * APB_PS);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // through the sweep and beyond
    #(400 * CLK_PS);

    // each reset alone
    rst_n = 1'b0;
    #(20 * CLK_PS);
    rst_n = 1'b1;
    #(300 * CLK_PS);
    apb_rst_n = 1'b0;
    #(3 * APB_PS);
    apb_rst_n = 1'b1;
    #(10 * APB_PS);

    if (samples == 0)
      $display("RESET XCHECK FAIL: no samples taken");
    else if (failures != 0)
      $display("RESET XCHECK FAIL: %0d unknown control output samples", failures);
    else
      $display("RESET XCHECK PASS: %0d clk samples, every control output known", samples);
    $finish;
  end

endmodule
