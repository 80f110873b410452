// Playback sequencer with the cycle count, the arm bits and the start pulses.
module jpe_sequencer (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  output logic        bus_hit,
  input  logic        mbist_mode,
  input  logic [3:0]  load_busy,
  input  logic [3:0]  ready,           // channel pins
  input  logic [3:0]  playing,         // channel pins
  output logic [3:0]  arm,             // to the channel pins
  output logic [3:0]  start,           // to the channel pins
  output logic [3:0]  channel_active   // armed or playing
);

  localparam logic [7:0] ADDR_ARM    = 8'h10;
  localparam logic [7:0] ADDR_STOP   = 8'h11;
  localparam logic [7:0] ADDR_START  = 8'h12;
  localparam logic [7:0] ADDR_COUNT  = 8'h13;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [7:0] ADDR_FLAGS  = 8'h15;

  // A channel decides to start 16 cycles ahead of the start cycle n and its
  // start pulse leaves 7 cycles ahead of it, because the channel pin is one
  // stage behind the top pattern input and plays from its own start plus 8.
  localparam logic [31:0] DECIDE_LEAD = 32'd16;
  localparam logic [2:0]  LAUNCH_WAIT = 3'd6;

  // ADDRESS DECODE
  // Writes are decoded into registers and act one cycle after the bus cycle,
  // so that the ring node's address register does not reach the arm and start
  // logic in the same cycle. The bus data is held until the next access, which
  // is many cycles away behind the ring handshake.
  logic       write_access;
  logic       write_start;
  logic [3:0] arm_write;
  logic [3:0] stop_write;
  logic [7:0] flags_clear;

  assign write_access = bus_valid && bus_write;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_start <= 1'b0;
      arm_write <= '0;
      stop_write <= '0;
      flags_clear <= '0;
    end else begin
      write_start <= write_access && (bus_addr == ADDR_START);
      arm_write <= (write_access && (bus_addr == ADDR_ARM)) ? bus_wdata[3:0] : 4'd0;
      stop_write <= (write_access && (bus_addr == ADDR_STOP)) ? bus_wdata[3:0] : 4'd0;
      flags_clear <= (write_access && (bus_addr == ADDR_FLAGS)) ? bus_wdata[7:0] : 8'd0;
    end
  end

  // CHANNEL PIN REGISTERS
  logic [3:0] ready_seen;
  logic [3:0] playing_seen;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_seen <= '0;
      playing_seen <= '0;
    end else begin
      ready_seen <= ready;
      playing_seen <= playing;
    end
  end

  // CYCLE COUNT
  logic [31:0] count;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

  // START COUNT
  // SEQ_START is held as the count of the decision cycle, SEQ_START - 16, so
  // that the compare needs no adder. A read adds the 16 back.
  logic        decide_clk;
  logic [31:0] decide_count;

  jpe_clock_gate u_decide_gate (
    .clk         (clk_core),
    .enable      (write_start),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decide_count <= 32'd0 - DECIDE_LEAD;
    end else begin
      decide_count <= bus_wdata - DECIDE_LEAD;
    end
  end

  // START DECISION
  logic       decide;
  logic [2:0] launch_wait;
  logic [3:0] launch;
  logic [3:0] missed;
  logic       fire;

  // one cycle after the match, with the ready pins of the match cycle
  assign missed = decide ? (arm & ~ready_seen & ~playing_seen) : 4'd0;
  assign fire = (launch_wait == 3'd0) && (launch != 4'd0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decide <= 1'b0;
      launch_wait <= '0;
      launch <= '0;
    end else begin
      decide <= count == decide_count;
      if (decide) begin
        launch_wait <= LAUNCH_WAIT;
        launch <= arm & ready_seen & ~playing_seen;
      end else if (launch_wait != 3'd0) begin
        launch_wait <= launch_wait - 3'd1;
      end else begin
        launch <= 4'd0;
      end
    end
  end

  // ARM AND START
  logic [3:0] arm_blocked;
  logic [3:0] arm_accept;
  logic [3:0] arm_refuse;
  logic [3:0] arm_next;

  assign arm_blocked = {4{mbist_mode}} | load_busy;
  assign arm_accept = arm_write & ~arm_blocked & ~arm & ~playing_seen;
  assign arm_refuse = arm_write & arm_blocked;

  // MBIST mode clears every arm bit in its first cycle
  assign arm_next = mbist_mode ? 4'd0 : ((arm & ~stop_write & ~missed) | arm_accept);

  // a start goes only to a channel that stays armed
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arm <= '0;
      start <= '0;
    end else begin
      arm <= arm_next;
      start <= fire ? (launch & arm_next) : 4'd0;
    end
  end

  assign channel_active = arm | playing_seen;

  // FLAGS
  logic [3:0] start_missed;
  logic [3:0] arm_refused;

  // a set in the same cycle as its clear wins
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_missed <= '0;
      arm_refused <= '0;
    end else begin
      start_missed <= (start_missed & ~flags_clear[3:0]) | missed;
      arm_refused <= (arm_refused & ~flags_clear[7:4]) | arm_refuse;
    end
  end

  // READ BACK
  logic [31:0] read_value;
  logic        address_hit;

  always_comb begin
    read_value = 32'd0;
    address_hit = 1'b1;
    case (bus_addr)
      ADDR_ARM:    read_value = 32'd0;
      ADDR_STOP:   read_value = 32'd0;
      ADDR_START:  read_value = decide_count + DECIDE_LEAD;
      ADDR_COUNT:  read_value = count;
      ADDR_STATUS: read_value = {19'd0, mbist_mode, playing_seen, ready_seen, arm};
      ADDR_FLAGS:  read_value = {24'd0, arm_refused, start_missed};
      default:     address_hit = 1'b0;
    endcase
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_hit <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_hit <= bus_valid && address_hit;
      bus_rdata <= (bus_valid && !bus_write) ? read_value : 32'd0;
    end
  end

endmodule
