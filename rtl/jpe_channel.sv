// Channel partition that plays a timing-error waveform onto one pin's edges.
module jpe_channel #(
  parameter int TAPS = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out,

  input  logic [19:0] pat_in,
  input  logic [15:0] deskew,
  input  logic        ld_req,
  input  logic        ld_we,
  input  logic [1:0]  ld_sel,
  input  logic [9:0]  ld_addr,
  input  logic [31:0] ld_wdata,
  output logic [31:0] ld_rdata,
  input  logic        arm,
  input  logic        start,
  output logic        ready,
  output logic        playing,
  input  logic [9:0]  ring_in,
  output logic [9:0]  ring_out,

  output logic [43:0] edge_out,
  input  logic        bist_en,
  input  logic [3:0]  bist_men,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic        bist_cmp,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_bg,
  input  logic        bist_clr,
  output logic [3:0]  bist_fail,
  input  logic        mbist_mode
);

  // RESETS
  logic core_rst_n;
  logic ring_rst_sync_n;

  jpe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  jpe_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic [19:0] pattern_input;        // stage 2, stage 3 is in the edge accumulator
  logic [15:0] deskew_input;
  logic        ld_req_input;
  logic        ld_we_input;
  logic [1:0]  ld_sel_input;
  logic [9:0]  ld_addr_input;
  logic [31:0] ld_wdata_input;
  logic        arm_input;
  logic        start_input;
  logic        mbist_input;

  always_ff @(posedge clk_core) begin
    pattern_input <= pat_in;
    deskew_input <= deskew;
    ld_we_input <= ld_we;
    ld_sel_input <= ld_sel;
    ld_addr_input <= ld_addr;
    ld_wdata_input <= ld_wdata;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ld_req_input <= 1'b0;
      arm_input <= 1'b0;
      start_input <= 1'b0;
      mbist_input <= 1'b0;
    end else begin
      ld_req_input <= ld_req;
      arm_input <= arm;
      start_input <= start;
      mbist_input <= mbist_mode;
    end
  end

  // ARM AND PLAY CONTROL
  // play_delay[k] holds the play state of the pin cycle k+3 cycles back. Stage 0
  // steps the phase accumulator, and stage 7 marks the vector at the edge
  // accumulator's inputs as played.
  logic       arm_previous;
  logic       arm_pulse;
  logic       check;
  logic       fetching;
  logic       filled;
  logic [8:0] play_delay;
  logic       played;
  logic       first;

  assign arm_pulse = arm_input && !arm_previous;
  assign played = play_delay[7];
  assign first = play_delay[7] && !play_delay[8];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arm_previous <= 1'b0;
      check <= 1'b0;
      ready <= 1'b0;
      playing <= 1'b0;
      play_delay <= '0;
    end else begin
      arm_previous <= arm_input;
      check <= arm_pulse;
      ready <= arm_input && fetching && (ready || filled);
      playing <= arm_input && (start_input || playing);
      play_delay <= {play_delay[7:0], playing};
    end
  end

  // REGISTER BUS
  logic        bus_valid;
  logic        bus_write;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic        bus_hit;

  jpe_ring_node #(
    .KIND (3'd1)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_rdata       (bus_rdata),
    .bus_hit         (bus_hit)
  );

  // SETTINGS
  logic [31:0] rate;
  logic [10:0] loop_first;
  logic [10:0] loop_last;
  logic [19:0] base_a;
  logic [19:0] base_b;
  logic [11:0] min_pulse;
  logic        delayed_pulse;
  logic        dropped_pulse;
  logic        loop_refused;
  logic        set_clamped;

  jpe_channel_regs u_regs (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_rdata        (bus_rdata),
    .bus_hit          (bus_hit),
    .arm_pulse        (arm_pulse),
    .rate             (rate),
    .loop_first       (loop_first),
    .loop_last        (loop_last),
    .base_a           (base_a),
    .base_b           (base_b),
    .min_pulse        (min_pulse),
    .armed            (arm_input),
    .ready            (ready),
    .playing          (playing),
    .set_delayed      (delayed_pulse),
    .set_dropped      (dropped_pulse),
    .set_loop_refused (loop_refused),
    .set_clamped      (set_clamped)
  );

  // MEMORIES
  logic        bank0_men;
  logic        bank0_wen;
  logic        bank0_ren;
  logic [8:0]  bank0_addr;
  logic        bank1_men;
  logic        bank1_wen;
  logic        bank1_ren;
  logic [8:0]  bank1_addr;
  logic [31:0] bank_din;
  logic [31:0] bank0_q;
  logic [31:0] bank1_q;
  logic        table_a_men;
  logic        table_a_wen;
  logic        table_a_ren;
  logic [5:0]  table_a_addr;
  logic        table_b_men;
  logic        table_b_wen;
  logic        table_b_ren;
  logic [5:0]  table_b_addr;
  logic [63:0] table_din;
  logic [63:0] table_bm;
  logic [63:0] table_a_q;
  logic [63:0] table_b_q;
  logic        sram_bist_en;
  logic [3:0]  sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [8:0]  sram_bist_addr;
  logic [63:0] sram_bist_din;

  jpe_sram_bank u_bank0 (
    .clk       (clk_core),
    .men       (bank0_men),
    .wen       (bank0_wen),
    .ren       (bank0_ren),
    .addr      (bank0_addr),
    .din       (bank_din),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[0]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din[31:0]),
    .q         (bank0_q)
  );

  jpe_sram_bank u_bank1 (
    .clk       (clk_core),
    .men       (bank1_men),
    .wen       (bank1_wen),
    .ren       (bank1_ren),
    .addr      (bank1_addr),
    .din       (bank_din),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[1]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din[31:0]),
    .q         (bank1_q)
  );

  jpe_sram_table u_table_a (
    .clk       (clk_core),
    .men       (table_a_men),
    .wen       (table_a_wen),
    .ren       (table_a_ren),
    .addr      (table_a_addr),
    .din       (table_din),
    .bm        (table_bm),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[2]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr[5:0]),
    .bist_din  (sram_bist_din),
    .q         (table_a_q)
  );

  jpe_sram_table u_table_b (
    .clk       (clk_core),
    .men       (table_b_men),
    .wen       (table_b_wen),
    .ren       (table_b_ren),
    .addr      (table_b_addr),
    .din       (table_din),
    .bm        (table_bm),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[3]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr[5:0]),
    .bist_din  (sram_bist_din),
    .q         (table_b_q)
  );

  // MEMORY BIST PORT
  logic [3:0] bist_fail_port;

  jpe_bist_port u_bist_port (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_cmp       (bist_cmp),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_clr       (bist_clr),
    .bist_fail      (bist_fail_port),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .bank0_q        (bank0_q),
    .bank1_q        (bank1_q),
    .table_a_q      (table_a_q),
    .table_b_q      (table_b_q)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail_port;
    end
  end

  // RECORD PREFETCH
  logic                   restart;
  logic [1:0]             consume;
  logic                   readback_valid;
  logic [31:0]            readback_data;
  logic                   table_load_a;
  logic                   table_load_b;
  logic                   table_load_write;
  logic [5:0]             table_load_addr;
  logic [2:0]             fill_count;
  logic [3:0][15:0]       fill_record;

  jpe_prefetch #(
    .TAPS (TAPS)
  ) u_prefetch (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .armed            (arm_input),
    .check            (check),
    .loop_first       (loop_first),
    .loop_last        (loop_last),
    .consume          (consume),
    .loop_refused     (loop_refused),
    .restart          (restart),
    .fetching         (fetching),
    .ld_req           (ld_req_input),
    .ld_we            (ld_we_input),
    .ld_sel           (ld_sel_input),
    .ld_addr          (ld_addr_input),
    .ld_wdata         (ld_wdata_input),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data),
    .bank0_men        (bank0_men),
    .bank0_wen        (bank0_wen),
    .bank0_ren        (bank0_ren),
    .bank0_addr       (bank0_addr),
    .bank1_men        (bank1_men),
    .bank1_wen        (bank1_wen),
    .bank1_ren        (bank1_ren),
    .bank1_addr       (bank1_addr),
    .bank_din         (bank_din),
    .bank0_q          (bank0_q),
    .bank1_q          (bank1_q),
    .table_load_a     (table_load_a),
    .table_load_b     (table_load_b),
    .table_load_write (table_load_write),
    .table_load_addr  (table_load_addr),
    .table_din        (table_din),
    .table_bm         (table_bm),
    .table_a_q        (table_a_q),
    .table_b_q        (table_b_q),
    .fill_count       (fill_count),
    .fill_record      (fill_record)
  );

  // READ-BACK REGISTER
  logic readback_clk;

  jpe_clock_gate u_readback_gate (
    .clk         (clk_core),
    .enable      (readback_valid),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ld_rdata <= '0;
    end else begin
      ld_rdata <= readback_data;
    end
  end

  // REORDER AND INTERPOLATION
  logic                   carry_a;
  logic [1:0]             carry_b;
  logic                   step;
  logic [TAPS-1:0][15:0]  window_a;
  logic [TAPS-1:0][15:0]  window_b;
  logic [15:0]            offset_a;
  logic [15:0]            offset_b;

  jpe_reorder #(
    .TAPS (TAPS)
  ) u_reorder (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .fill_count  (fill_count),
    .fill_record (fill_record),
    .carry_a     (carry_a),
    .carry_b     (carry_b),
    .step        (step),
    .consume     (consume),
    .filled      (filled),
    .window_a    (window_a),
    .window_b    (window_b)
  );

  jpe_interp #(
    .TAPS (TAPS)
  ) u_interp (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .restart          (restart),
    .advance          (play_delay[0]),
    .rate             (rate),
    .table_load_a     (table_load_a),
    .table_load_b     (table_load_b),
    .table_load_write (table_load_write),
    .table_load_addr  (table_load_addr),
    .table_a_men      (table_a_men),
    .table_a_wen      (table_a_wen),
    .table_a_ren      (table_a_ren),
    .table_a_addr     (table_a_addr),
    .table_b_men      (table_b_men),
    .table_b_wen      (table_b_wen),
    .table_b_ren      (table_b_ren),
    .table_b_addr     (table_b_addr),
    .table_a_q        (table_a_q),
    .table_b_q        (table_b_q),
    .carry_a          (carry_a),
    .carry_b          (carry_b),
    .step             (step),
    .window_a         (window_a),
    .window_b         (window_b),
    .offset_a         (offset_a),
    .offset_b         (offset_b)
  );

  // EDGE PATH
  logic        en_a;
  logic        level_a;
  logic [19:0] time_a;
  logic        en_b;
  logic        level_b;
  logic [19:0] time_b;
  logic        first_q;
  logic [21:0] edge_a;
  logic [21:0] edge_b;
  logic        clamped;

  jpe_edge_acc u_edge_acc (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .code_a     (pattern_input[9:0]),
    .code_b     (pattern_input[19:10]),
    .base_a     (base_a),
    .base_b     (base_b),
    .deskew     (deskew_input),
    .played     (played),
    .first      (first),
    .offset_a   (offset_a),
    .offset_b   (offset_b),
    .en_a       (en_a),
    .level_a    (level_a),
    .time_a     (time_a),
    .en_b       (en_b),
    .level_b    (level_b),
    .time_b     (time_b),
    .first_q    (first_q),
    .clamped    (clamped)
  );

  jpe_edge_guard u_edge_guard (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .en_a          (en_a),
    .level_a       (level_a),
    .time_a        (time_a),
    .en_b          (en_b),
    .level_b       (level_b),
    .time_b        (time_b),
    .first_q       (first_q),
    .min_pulse     (min_pulse),
    .edge_a        (edge_a),
    .edge_b        (edge_b),
    .delayed_pulse (delayed_pulse),
    .dropped_pulse (dropped_pulse)
  );

  // CLAMP FLAG
  // The clamp of the vector on pat_in in cycle p travels beside its edges and
  // is qualified in cycle p+8 by mbist_mode of cycle p+7, the level on which
  // the top's output register decides whether the edges reach edge_out.
  // Edges that MBIST mode forces to zero at the top so never set the flag.
  logic [4:0] clamp_delay;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clamp_delay <= '0;
    end else begin
      clamp_delay <= {clamp_delay[3:0], clamped};
    end
  end

  assign set_clamped = clamp_delay[4] && !mbist_input;

  // OUTPUT REGISTER
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      edge_out <= '0;
    end else begin
      edge_out <= {edge_b, edge_a};
    end
  end

endmodule
