// Scan shift through all 23 chains of the stitched jpe_top netlist.
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 23;
  localparam int BITS   = 96;     // pattern bits checked per chain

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

  // SHIFT CLOCKS
  // Both clocks run at the 25 MHz shift rate and in phase. Each chain holds
  // flops of one clock only, so the phase between them does not matter. They
  // start high, so that the first falling edge comes before the first rising
  // edge that shifts a pattern bit.
  initial clk_core = 1'b1;
  always #20 clk_core = ~clk_core;
  initial ring_clk = 1'b1;
  always #20 ring_clk = ~ring_clk;

  // CHAIN LENGTHS
  // Read from the stitching reports. Bit 5c+k is chain k of channel c, and
  // bits 20 to 22 are the top's own chains.
  integer length [0:CHAINS-1];
  integer channel_length [0:4];

  task automatic read_report(input string path, input bit top);
    integer file;
    integer bit_number;
    integer flops;
    integer fields;
    string  line;
    string  domain;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot read %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      fields = $sscanf(line, "chain %d %s %d flops", bit_number, domain, flops);
      if (fields != 3) continue;
      if (top)
        length[bit_number] = flops;
      else
        channel_length[bit_number] = flops;
    end
    $fclose(file);
  endtask

  // PATTERN
  // A 16-bit LFSR with a different seed per chain, so that a chain that is
  // one flop short or long cannot match.
  logic [BITS-1:0] pattern [0:CHAINS-1];

  function automatic logic [BITS-1:0] make_pattern(input integer seed);
    logic [15:0] state;
    state = 16'hACE1 ^ (16'h1F35 * (seed + 1));
    for (int i = 0; i < BITS; i++) begin
      make_pattern[i] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  // SHIFT AND COMPARE
  // The bit driven before rising edge j is at scan_out after edge j+L-1 of a
  // chain of L flops.
  string  channel_report;
  string  top_report;
  integer longest;
  integer errors;
  integer wrong [0:CHAINS-1];
  integer expect_at;

  initial begin
    errors = 0;
    for (int b = 0; b < CHAINS; b++) begin
      length[b] = -1;
      wrong[b] = 0;
      pattern[b] = make_pattern(b);
    end
    for (int k = 0; k < 5; k++)
      channel_length[k] = -1;
    if (!$value$plusargs("channel_chains=%s", channel_report) ||
        !$value$plusargs("top_chains=%s", top_report)) begin
      $display("SCAN FAIL +channel_chains and +top_chains must name the reports");
      $finish;
    end
    read_report(channel_report, 0);
    read_report(top_report, 1);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 5; k++)
        length[5 * c + k] = channel_length[k];
    longest = 0;
    for (int b = 0; b < CHAINS; b++) begin
      if (length[b] < 1) begin
        $display("SCAN FAIL chain %0d has no length in the reports", b);
        $finish;
      end
      if (length[b] > longest)
        longest = length[b];
    end

    test_mode  = 1'b1;
    scan_en    = 1'b1;
    mbist_en   = 1'b0;
    rst_core_n = 1'b1;
    ring_rst_n = 1'b1;
    pat_in     = '0;
    ring_in    = '0;
    scan_in    = '0;

    for (int edge_number = 0; edge_number < longest + BITS; edge_number++) begin
      @(negedge clk_core);
      for (int b = 0; b < CHAINS; b++) begin
        scan_in[b] = edge_number < BITS ? pattern[b][edge_number] : 1'b0;
        expect_at = edge_number - length[b];
        if (expect_at >= 0 && expect_at < BITS) begin
          if (scan_out[b] !== pattern[b][expect_at]) begin
            if (wrong[b] == 0)
              $display("SCAN FAIL chain %0d: bit %0d out as %b after %0d edges, expected %b",
                       b, expect_at, scan_out[b], edge_number, pattern[b][expect_at]);
            wrong[b] = wrong[b] + 1;
          end
        end
      end
      @(posedge clk_core);
    end

    for (int b = 0; b < CHAINS; b++) begin
      if (wrong[b] == 0)
        $display("SCAN chain %0d: %0d flops, %0d bits out after exactly %0d edges", b, length[b], BITS, length[b]);
      else
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong for a length of %0d", b, wrong[b], BITS, length[b]);
      errors = errors + wrong[b];
    end
    if (errors == 0)
      $display("SCAN PASS all %0d chains", CHAINS);
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
