// Ring stop with the ring-domain registers and a four-phase handshake into the core register bus.
module jpe_ring_node #(
  parameter logic [2:0] KIND = 3'd0   // 0 top stop, 1 channel stop
) (
  input  logic        ring_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ring_rst_sync_n,   // also sampled as data by the core domain
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  ring_in,
  output logic [9:0]  ring_out,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bus_hit
);

  localparam logic [1:0]  KIND_HEADER = 2'd1;
  localparam logic [3:0]  POSITION_ADDRESS = 4'd1;
  localparam logic [3:0]  POSITION_SAMPLE = 4'd7;    // last wait word of a read
  localparam logic [3:0]  POSITION_DATA = 4'd8;
  localparam logic [3:0]  POSITION_LAST_DATA = 4'd11;
  localparam logic [3:0]  POSITION_STATUS = 4'd12;
  localparam logic [3:0]  POSITION_NONE = 4'd13;
  localparam logic [15:0] ID_IDENTIFIER = 16'h4A50;
  localparam logic [7:0]  ID_VERSION = 8'h03;
    localparam logic [7:0]  STATUS_ACK = 8'h01;
  localparam logic [7:0]  STATUS_NOT_READY = 8'h02;
  localparam logic [7:0]  STATUS_LATE = 8'h04;
  localparam logic [7:0]  STATUS_NO_REG = 8'h08;

  // Core registers that accept a write. A write is answered before it reaches
  // the core bus, so its NO_REG status is decided here and must match the
  // decoders of the register units at this level.
  function automatic logic core_register(input logic [7:0] address);
    if (KIND == 3'd0) begin
      core_register = (address >= 8'h10 && address <= 8'h15)
                   || (address >= 8'h20 && address <= 8'h23)
                   || (address >= 8'h30 && address <= 8'h34)
                   || (address >= 8'h40 && address <= 8'h41);
    end else begin
      core_register = (address >= 8'h10 && address <= 8'h14)
                   || (address >= 8'h18 && address <= 8'h19);
    end
  endfunction

  // CROSSINGS
  // Each domain raises its side of the link after its own reset in three steps,
  // each taken only after the other domain has answered the step before:
  //   1. wait until the other side reports that it has seen this side down and
  //      holds nothing of the handshake (the "down" echo),
  //   2. raise "ready" and wait until that echo falls, which the other side does
  //      only once it has seen "ready",
  //   3. raise "armed". Only an armed side takes part in the handshake.
  // An echo can be stale from before the reset in step 1, but nothing can be in
  // flight then, because launching a request (ring) or starting an access (core)
  // needs the other side's "armed", which is raised only after step 2 has seen a
  // fresh answer. So a request launched before the ring side saw a core reset is
  // never taken after it, and an acknowledge given before the core side saw a
  // ring reset never completes a later request, for any ratio of the clocks.
  logic core_ready;          // core steps 2 and 3
  logic core_armed;
  logic core_down;           // echo to the ring: ring seen down, core idle
  logic ring_ready;          // ring steps 2 and 3
  logic ring_armed;
  logic ring_down;           // echo to the core: core seen down, no request
  logic core_ready_synced;
  logic core_armed_synced;
  logic core_down_synced;
  logic ring_ready_synced;
  logic ring_armed_synced;
  logic ring_down_synced;
  logic core_ready_ring;     // the core side is armed, as the ring sees it
  logic ring_ready_core;     // the ring side is armed, as the core sees it
  logic ring_link;           // the ring side itself is armed
  logic core_link;           // the core side itself is armed
  logic request;
  logic request_synced;
  logic acknowledge;
  logic acknowledge_ring;

  jpe_sync u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (core_ready),
    .q     (core_ready_synced)
  );

  jpe_sync u_core_armed_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (core_armed),
    .q     (core_armed_synced)
  );

  jpe_sync u_core_down_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (core_down),
    .q     (core_down_synced)
  );

  jpe_sync u_ring_ready_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ring_ready),
    .q     (ring_ready_synced)
  );

  jpe_sync u_ring_armed_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ring_armed),
    .q     (ring_armed_synced)
  );

  jpe_sync u_ring_down_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ring_down),
    .q     (ring_down_synced)
  );

  jpe_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  jpe_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // scan drives the other domain's reset straight from its pin
  assign core_ready_ring = test_mode ? core_rst_n : core_armed_synced;
  assign ring_ready_core = test_mode ? ring_rst_sync_n : ring_armed_synced;
  assign ring_link = test_mode || ring_armed;
  assign core_link = test_mode || core_armed;

  // RING WORD PATH
  logic [9:0]  in_word;
  logic [9:0]  out_word;
  logic [3:0]  next_position;   // position of the following word in its frame
  logic [3:0]  position;
  logic        header;
  logic        frame_mine;
  logic        frame_write;
  logic        own;
  logic [7:0]  frame_address;
  logic [7:0]  address;
  logic        ring_register;

  assign header = in_word[9:8] == KIND_HEADER;
  assign position = header ? 4'd0 : next_position;
  assign own = frame_mine && !header && next_position != POSITION_NONE;
  assign address = (position == POSITION_ADDRESS) ? in_word[7:0] : frame_address;
  assign ring_register = address[7:1] == 7'd0;

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      in_word <= 10'd0;
      next_position <= POSITION_NONE;
      frame_mine <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      in_word <= ring_in;
      if (header) begin
        next_position <= 4'd1;
        frame_mine <= in_word[7:5] == 3'd0;
        frame_write <= in_word[4];
      end else if (next_position != POSITION_NONE) begin
        next_position <= next_position + 4'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own && position == POSITION_ADDRESS) begin
      frame_address <= in_word[7:0];
    end
  end

  // REQUEST LAUNCH
  logic        idle;
  logic        read_window;
  logic        write_data_window;
  logic        status_word;
  logic        launch_read;
  logic        launch_write;
  logic        launch;
  logic        complete;
  logic        frame_launched;
  logic        read_done;
  logic        read_refused;      // core side seen down during the read window
  logic        write_data_lost;
  logic [7:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;

  assign idle = ring_link && !request && !acknowledge_ring;   // LATE until the ring side is armed
  assign read_window = own && !frame_write && position <= POSITION_SAMPLE && !ring_register;
  assign write_data_window = own && frame_write && position >= POSITION_DATA && position <= POSITION_LAST_DATA;
  assign status_word = own && position == POSITION_STATUS;
  assign launch_read = read_window && !frame_launched && idle && core_ready_ring;
  assign launch_write = status_word && frame_write && !ring_register && core_ready_ring
                     && core_register(address) && idle && !write_data_lost;
  assign launch = launch_read || launch_write;
  assign complete = request && acknowledge_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      request <= 1'b0;
      frame_launched <= 1'b0;
      read_done <= 1'b0;
      read_refused <= 1'b0;
      write_data_lost <= 1'b0;
    end else begin
      if (!core_ready_ring) begin
        request <= 1'b0;
      end else if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end

      if (header) begin
        frame_launched <= 1'b0;
        read_done <= 1'b0;
        read_refused <= 1'b0;
        write_data_lost <= 1'b0;
      end else begin
        if (launch) begin
          frame_launched <= 1'b1;
        end
        if (complete && frame_launched) begin
          read_done <= 1'b1;
        end
        if (read_window && !core_ready_ring) begin
          read_refused <= 1'b1;
        end
        if (write_data_window && !idle) begin
          write_data_lost <= 1'b1;
        end
      end
    end
  end

  // ring side of the link
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_down <= 1'b0;
      ring_ready <= 1'b0;
      ring_armed <= 1'b0;
    end else begin
      ring_down <= !core_ready_synced && !core_armed_synced && !request;
      if (!ring_ready) begin
        ring_ready <= core_down_synced;
      end else if (!ring_armed) begin
        ring_armed <= !core_down_synced;
      end
    end
  end

  // held for the core while the handshake runs
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      request_address <= address;
      request_write <= frame_write;
    end
    if (write_data_window && idle) begin
      request_wdata <= {request_wdata[23:0], in_word[7:0]};
    end
  end

  // READ ANSWER
  logic        answer_ready;
  logic        sample;
  logic        sample_done;
  logic        read_answered;
  logic        read_local;
  logic        read_not_ready;
  logic        read_late;
  logic        read_no_reg;
  logic        read_status_bit;
  logic [31:0] held_rdata;
  logic        held_hit;
  logic [31:0] local_value;
  logic [31:0] read_value;
  logic [7:0]  read_byte;

  assign sample = own && !frame_write && position == POSITION_SAMPLE;
  assign sample_done = read_done || (complete && frame_launched);
  assign answer_ready = ring_register || sample_done;

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      read_answered <= 1'b0;
      read_local <= 1'b0;
      read_not_ready <= 1'b0;
      read_late <= 1'b0;
      read_no_reg <= 1'b0;
      read_status_bit <= 1'b0;
    end else if (sample) begin
      read_answered <= answer_ready;
      read_local <= ring_register;
      read_not_ready <= !answer_ready && (read_refused || !core_ready_ring);
      read_late <= !answer_ready && !read_refused && core_ready_ring;
      read_no_reg <= !ring_register && sample_done && !held_hit;
      read_status_bit <= core_ready_ring;
    end
  end

  // ID: identifier, version, the level's metal revision (bits 7:4, from its
  // revision cells) and kind
  logic [3:0]  metal_revision;
  logic [31:0] id_value;

  jpe_metal_rev u_metal_rev (
    .revision (metal_revision)
  );

  assign id_value = {ID_IDENTIFIER, ID_VERSION, metal_revision, 1'b0, KIND};
  assign local_value = frame_address[0] ? {31'd0, read_status_bit} : id_value;
  assign read_value = read_local ? local_value : (read_no_reg ? 32'd0 : held_rdata);
  assign read_byte = read_value[{~position[1:0], 3'd0} +: 8];   // most significant byte first

  // STATUS AND OUTPUT WORD
  logic [7:0] write_status;
  logic [7:0] read_status;
  logic [7:0] status;

  always_comb begin
    if (ring_register) begin
      write_status = STATUS_ACK;
    end else if (!core_ready_ring) begin
      write_status = STATUS_ACK | STATUS_NOT_READY;
    end else if (!core_register(address)) begin
      write_status = STATUS_ACK | STATUS_NO_REG;
    end else if (!idle || write_data_lost) begin
      write_status = STATUS_ACK | STATUS_LATE;
    end else begin
      write_status = STATUS_ACK;
    end
  end

  assign read_status = {4'd0, read_no_reg, read_late, read_not_ready, 1'b1};
  assign status = frame_write ? write_status : read_status;

  // Every stop counts the header's node field down, so the hardened channel
  // needs no number of its own: a stop takes the frame whose field is 0.
  always_comb begin
    out_word = in_word;
    if (header) begin
      out_word[7:5] = in_word[7:5] - 3'd1;
    end
    if (own && !frame_write && read_answered && position >= POSITION_DATA && position <= POSITION_LAST_DATA) begin
      out_word[7:0] = read_byte;
    end
    if (status_word) begin
      out_word[7:0] = status;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_out <= 10'd0;
    end else begin
      ring_out <= out_word;
    end
  end

  // CORE SIDE OF THE LINK AND HANDSHAKE
  logic request_seen_low;
  logic access_start;
  logic response_due;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      core_armed <= 1'b0;
      core_down <= 1'b0;
    end else begin
      if (!core_ready) begin
        core_ready <= ring_down_synced;
      end else if (!core_armed) begin
        core_armed <= !ring_down_synced;
      end
      core_down <= !ring_ready_synced && !ring_armed_synced
                && !acknowledge && !bus_valid && !response_due;
    end
  end

  // A request is taken only after it has been seen low while both sides are
  // armed, so one request is never performed twice.
  assign access_start = ring_ready_core && core_link && request_synced && request_seen_low;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen_low <= 1'b0;
      acknowledge <= 1'b0;
      bus_valid <= 1'b0;
      response_due <= 1'b0;
    end else begin
      bus_valid <= access_start;
      response_due <= bus_valid;

      if (!ring_ready_core || !core_link || access_start) begin
        request_seen_low <= 1'b0;
      end else if (!request_synced) begin
        request_seen_low <= 1'b1;
      end

      if (!ring_ready_core) begin
        acknowledge <= 1'b0;
      end else if (response_due) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CORE BUS REGISTERS
  logic request_clk;
  logic response_clk;

  jpe_clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  jpe_clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (response_due),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // captured from the held ring registers once the request is synchronized
  always_ff @(posedge request_clk) begin
    bus_write <= request_write;
    bus_addr <= request_address;
    bus_wdata <= request_wdata;
  end

  always_ff @(posedge response_clk) begin
    held_rdata <= bus_rdata;
    held_hit <= bus_hit;
  end

endmodule
