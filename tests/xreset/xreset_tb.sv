// Four-state reset check: no output of jpe_top is unknown once both resets have acted.
`timescale 1ns/1ps
module xreset_tb;

  logic         clk_core;
  logic         ring_clk;
  logic         rst_core_n;
  logic         ring_rst_n;
  logic [79:0]  pat_in;
  logic [175:0] edge_out;
  logic [9:0]   ring_in;
  logic [9:0]   ring_out;
  logic         test_mode;
  logic         scan_en;
  logic         mbist_en;
  logic [22:0]  scan_in;
  logic [22:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  jpe_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pat_in     (pat_in),
    .edge_out   (edge_out),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_en   (mbist_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // CLOCKS
  initial clk_core = 1'b0;
  always #4.3475 clk_core = ~clk_core;
  initial ring_clk = 1'b0;
  always #20 ring_clk = ~ring_clk;

  // STIMULUS
  // Data inputs stay unknown through reset, so an output that depends on
  // them before reset has acted shows up as X.
  integer errors;
  integer cycle;
  initial begin
    errors = 0;
    pat_in = 'x;
    ring_in = 'x;
    scan_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_en = 1'b0;
    rst_core_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    pat_in = '0;
    ring_in = '0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // CHECK
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk_core);
      if ($isunknown(edge_out)) begin
        $display("XRESET FAIL edge_out unknown: %b", edge_out);
        errors = errors + 1;
      end
      if ($isunknown({mbist_done, mbist_fail})) begin
        $display("XRESET FAIL mbist_done/mbist_fail unknown");
        errors = errors + 1;
      end
      if ($isunknown(ring_out)) begin
        $display("XRESET FAIL ring_out unknown: %b", ring_out);
        errors = errors + 1;
      end
      if ($isunknown(scan_out)) begin
        $display("XRESET FAIL scan_out unknown: %b", scan_out);
        errors = errors + 1;
      end
    end
    if (errors == 0)
      $display("XRESET PASS");
    else
      $display("XRESET FAIL %0d checks", errors);
    $finish;
  end

endmodule
