// Jitter playback engine with four channel partitions and the shared ring, loader, sequencer and memory BIST.
module jpe_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [79:0]  pat_in,
  output logic [175:0] edge_out,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [9:0]   ring_in,
  output logic [9:0]   ring_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [22:0]  scan_in,      // bits 22:20 are stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [22:0]  scan_out,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // RESETS
  logic core_rst_n;
  logic ring_rst_sync_n;

  jpe_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  jpe_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // MBIST ENABLE
  logic mbist_request;
  logic mbist_mode;

  jpe_sync u_mbist_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (mbist_en),
    .q     (mbist_request)
  );

  // PATTERN INPUT REGISTERS
  logic [79:0] pattern;   // stage 1, one group per channel

  always_ff @(posedge clk_core) begin
    pattern <= pat_in;
  end

  // REGISTER BUS
  logic        bus_valid;
  logic        bus_write;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic        bus_hit;
  logic [31:0] sequencer_rdata;
  logic        sequencer_hit;
  logic [31:0] deskew_rdata;
  logic        deskew_hit;
  logic [31:0] loader_rdata;
  logic        loader_hit;
  logic [31:0] mbist_rdata;
  logic        mbist_hit;

  assign bus_rdata = sequencer_rdata | deskew_rdata | loader_rdata | mbist_rdata;
  assign bus_hit = sequencer_hit | deskew_hit | loader_hit | mbist_hit;

  // RING
  logic [39:0] channel_ring_in;
  logic [39:0] channel_ring_out;

  jpe_ring_master u_ring_master (
    .ring_clk         (ring_clk),
    .ring_rst_sync_n  (ring_rst_sync_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .channel_ring_in  (channel_ring_in),
    .channel_ring_out (channel_ring_out),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_rdata        (bus_rdata),
    .bus_hit          (bus_hit)
  );

  // SEQUENCER
  logic [3:0] ready;
  logic [3:0] playing;
  logic [3:0] arm;
  logic [3:0] start;
  logic [3:0] channel_active;
  logic [3:0] load_busy;

  jpe_sequencer u_sequencer (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (sequencer_rdata),
    .bus_hit        (sequencer_hit),
    .mbist_mode     (mbist_mode),
    .load_busy      (load_busy),
    .ready          (ready),
    .playing        (playing),
    .arm            (arm),
    .start          (start),
    .channel_active (channel_active)
  );

  // DESKEW
  logic [63:0] deskew;

  jpe_deskew u_deskew (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rdata  (deskew_rdata),
    .bus_hit    (deskew_hit),
    .deskew     (deskew)
  );

  // LOADER
  logic [3:0]   ld_req;
  logic         ld_we;
  logic [1:0]   ld_sel;
  logic [9:0]   ld_addr;
  logic [31:0]  ld_wdata;
  logic [127:0] ld_rdata;

  jpe_loader u_loader (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (loader_rdata),
    .bus_hit        (loader_hit),
    .mbist_mode     (mbist_mode),
    .channel_active (channel_active),
    .load_busy      (load_busy),
    .ld_req         (ld_req),
    .ld_we          (ld_we),
    .ld_sel         (ld_sel),
    .ld_addr        (ld_addr),
    .ld_wdata       (ld_wdata),
    .ld_rdata       (ld_rdata)
  );

  // MEMORY BIST
  logic        bist_en;
  logic [3:0]  bist_men;
  logic        bist_we;
  logic        bist_re;
  logic        bist_cmp;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_bg;
  logic        bist_clr;
  logic [15:0] bist_fail;

  // mbist_mode rises with the synchronized mbist_en and falls only once the
  // macros are back on their functional pins, so every unit takes it from here.
  jpe_mbist u_mbist (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_rdata     (mbist_rdata),
    .bus_hit       (mbist_hit),
    .mbist_request (mbist_request),
    .load_busy     (load_busy),
    .mbist_mode    (mbist_mode),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_cmp      (bist_cmp),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_clr      (bist_clr),
    .bist_fail     (bist_fail),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // CHANNELS
  logic [175:0] channel_edges;

  jpe_channel u_ch0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4:0]),
    .scan_out   (scan_out[4:0]),
    .pat_in     (pattern[19:0]),
    .deskew     (deskew[15:0]),
    .ld_req     (ld_req[0]),
    .ld_we      (ld_we),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_rdata   (ld_rdata[31:0]),
    .arm        (arm[0]),
    .start      (start[0]),
    .ready      (ready[0]),
    .playing    (playing[0]),
    .ring_in    (channel_ring_in[9:0]),
    .ring_out   (channel_ring_out[9:0]),
    .edge_out   (channel_edges[43:0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_cmp   (bist_cmp),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clr   (bist_clr),
    .bist_fail  (bist_fail[3:0]),
    .mbist_mode (mbist_mode)
  );

  jpe_channel u_ch1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:5]),
    .scan_out   (scan_out[9:5]),
    .pat_in     (pattern[39:20]),
    .deskew     (deskew[31:16]),
    .ld_req     (ld_req[1]),
    .ld_we      (ld_we),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_rdata   (ld_rdata[63:32]),
    .arm        (arm[1]),
    .start      (start[1]),
    .ready      (ready[1]),
    .playing    (playing[1]),
    .ring_in    (channel_ring_in[19:10]),
    .ring_out   (channel_ring_out[19:10]),
    .edge_out   (channel_edges[87:44]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_cmp   (bist_cmp),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clr   (bist_clr),
    .bist_fail  (bist_fail[7:4]),
    .mbist_mode (mbist_mode)
  );

  jpe_channel u_ch2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:10]),
    .scan_out   (scan_out[14:10]),
    .pat_in     (pattern[59:40]),
    .deskew     (deskew[47:32]),
    .ld_req     (ld_req[2]),
    .ld_we      (ld_we),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_rdata   (ld_rdata[95:64]),
    .arm        (arm[2]),
    .start      (start[2]),
    .ready      (ready[2]),
    .playing    (playing[2]),
    .ring_in    (channel_ring_in[29:20]),
    .ring_out   (channel_ring_out[29:20]),
    .edge_out   (channel_edges[131:88]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_cmp   (bist_cmp),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clr   (bist_clr),
    .bist_fail  (bist_fail[11:8]),
    .mbist_mode (mbist_mode)
  );

  jpe_channel u_ch3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:15]),
    .scan_out   (scan_out[19:15]),
    .pat_in     (pattern[79:60]),
    .deskew     (deskew[63:48]),
    .ld_req     (ld_req[3]),
    .ld_we      (ld_we),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_rdata   (ld_rdata[127:96]),
    .arm        (arm[3]),
    .start      (start[3]),
    .ready      (ready[3]),
    .playing    (playing[3]),
    .ring_in    (channel_ring_in[39:30]),
    .ring_out   (channel_ring_out[39:30]),
    .edge_out   (channel_edges[175:132]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_cmp   (bist_cmp),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clr   (bist_clr),
    .bist_fail  (bist_fail[15:12]),
    .mbist_mode (mbist_mode)
  );

  // OUTPUT
  jpe_out_format u_out_format (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .mbist_mode (mbist_mode),
    .edge_in    (channel_edges),
    .edge_out   (edge_out)
  );

  // SCAN
  // The top's own chains are stitched in the layout flow.
  assign scan_out[22:20] = 3'd0;

endmodule
