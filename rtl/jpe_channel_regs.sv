// Channel register file with the settings, their active copies, status and flags.
module jpe_channel_regs (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  output logic        bus_hit,
  input  logic        arm_pulse,
  output logic [31:0] rate,
  output logic [10:0] loop_first,
  output logic [10:0] loop_last,
  output logic [19:0] base_a,
  output logic [19:0] base_b,
  output logic [11:0] min_pulse,
  input  logic        armed,
  input  logic        ready,
  input  logic        playing,
  input  logic        set_delayed,
  input  logic        set_dropped,
  input  logic        set_loop_refused,
  input  logic        set_clamped
);

  localparam logic [7:0] ADDR_RATE      = 8'h10;
  localparam logic [7:0] ADDR_LOOP      = 8'h11;
  localparam logic [7:0] ADDR_BASE_A    = 8'h12;
  localparam logic [7:0] ADDR_BASE_B    = 8'h13;
  localparam logic [7:0] ADDR_MIN_PULSE = 8'h14;
  localparam logic [7:0] ADDR_STATUS    = 8'h18;
  localparam logic [7:0] ADDR_FLAGS     = 8'h19;

  // ADDRESS DECODE
  logic write_access;
  logic write_rate;
  logic write_loop;
  logic write_base_a;
  logic write_base_b;
  logic write_min_pulse;
  logic write_flags;

  assign write_access = bus_valid && bus_write;
  assign write_rate = write_access && (bus_addr == ADDR_RATE);
  assign write_loop = write_access && (bus_addr == ADDR_LOOP);
  assign write_base_a = write_access && (bus_addr == ADDR_BASE_A);
  assign write_base_b = write_access && (bus_addr == ADDR_BASE_B);
  assign write_min_pulse = write_access && (bus_addr == ADDR_MIN_PULSE);
  assign write_flags = write_access && (bus_addr == ADDR_FLAGS);

  // WRITTEN SETTINGS
  logic        rate_clk;
  logic        loop_clk;
  logic        base_a_clk;
  logic        base_b_clk;
  logic        min_pulse_clk;
  logic [31:0] rate_written;
  logic [10:0] loop_first_written;
  logic [10:0] loop_last_written;
  logic [19:0] base_a_written;
  logic [19:0] base_b_written;
  logic [11:0] min_pulse_written;

  jpe_clock_gate u_rate_gate (
    .clk         (clk_core),
    .enable      (write_rate),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  jpe_clock_gate u_loop_gate (
    .clk         (clk_core),
    .enable      (write_loop),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  jpe_clock_gate u_base_a_gate (
    .clk         (clk_core),
    .enable      (write_base_a),
    .test_enable (scan_en),
    .gated_clk   (base_a_clk)
  );

  jpe_clock_gate u_base_b_gate (
    .clk         (clk_core),
    .enable      (write_base_b),
    .test_enable (scan_en),
    .gated_clk   (base_b_clk)
  );

  jpe_clock_gate u_min_pulse_gate (
    .clk         (clk_core),
    .enable      (write_min_pulse),
    .test_enable (scan_en),
    .gated_clk   (min_pulse_clk)
  );

  always_ff @(posedge rate_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rate_written <= 32'hFFFF_FFFF;
    end else begin
      rate_written <= bus_wdata;
    end
  end

  always_ff @(posedge loop_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loop_first_written <= 11'd0;
      loop_last_written <= 11'h7FF;
    end else begin
      loop_first_written <= bus_wdata[10:0];
      loop_last_written <= bus_wdata[26:16];
    end
  end

  always_ff @(posedge base_a_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      base_a_written <= '0;
    end else begin
      base_a_written <= bus_wdata[19:0];
    end
  end

  always_ff @(posedge base_b_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      base_b_written <= '0;
    end else begin
      base_b_written <= bus_wdata[19:0];
    end
  end

  always_ff @(posedge min_pulse_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      min_pulse_written <= '0;
    end else begin
      min_pulse_written <= bus_wdata[11:0];
    end
  end

  // ACTIVE COPIES
  logic active_clk;

  jpe_clock_gate u_active_gate (
    .clk         (clk_core),
    .enable      (arm_pulse),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rate <= 32'hFFFF_FFFF;
      loop_first <= 11'd0;
      loop_last <= 11'h7FF;
      base_a <= '0;
      base_b <= '0;
      min_pulse <= '0;
    end else begin
      rate <= rate_written;
      loop_first <= loop_first_written;
      loop_last <= loop_last_written;
      base_a <= base_a_written;
      base_b <= base_b_written;
      min_pulse <= min_pulse_written;
    end
  end

  // FLAGS
  logic [3:0] flags;
  logic [3:0] flags_set;
  logic [3:0] flags_clear;

  assign flags_set = {set_clamped, set_loop_refused, set_dropped, set_delayed};
  assign flags_clear = write_flags ? bus_wdata[3:0] : 4'd0;

  // a set in the same cycle as its clear wins
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // READ BACK
  logic [31:0] read_value;
  logic        address_hit;

  always_comb begin
    read_value = 32'd0;
    address_hit = 1'b1;
    case (bus_addr)
      ADDR_RATE:      read_value = rate_written;
      ADDR_LOOP:      read_value = {5'd0, loop_last_written, 5'd0, loop_first_written};
      ADDR_BASE_A:    read_value = {12'd0, base_a_written};
      ADDR_BASE_B:    read_value = {12'd0, base_b_written};
      ADDR_MIN_PULSE: read_value = {20'd0, min_pulse_written};
      ADDR_STATUS:    read_value = {29'd0, playing, ready, armed};
      ADDR_FLAGS:     read_value = {28'd0, flags};
      default:        address_hit = 1'b0;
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
