package jpe_tb_pkg;

  import jpe_model_pkg::*;

  // NODES
  localparam int NODE_TOP = 0;
  localparam int CHANNELS = 4;

  // STATUS BYTE
  localparam bit [7:0] STATUS_ACK       = 8'h01;
  localparam bit [7:0] STATUS_NOT_READY = 8'h02;
  localparam bit [7:0] STATUS_LATE      = 8'h04;
  localparam bit [7:0] STATUS_NO_REG    = 8'h08;

  // EVERY NODE
  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_RING_STATUS = 8'h01;

  // TOP REGISTERS
  localparam bit [7:0] REG_SEQ_ARM      = 8'h10;
  localparam bit [7:0] REG_SEQ_STOP     = 8'h11;
  localparam bit [7:0] REG_SEQ_START    = 8'h12;
  localparam bit [7:0] REG_SEQ_COUNT    = 8'h13;
  localparam bit [7:0] REG_SEQ_STATUS   = 8'h14;
  localparam bit [7:0] REG_SEQ_FLAGS    = 8'h15;
  localparam bit [7:0] REG_DESKEW       = 8'h20;
  localparam bit [7:0] REG_LD_ADDR      = 8'h30;
  localparam bit [7:0] REG_LD_WDATA     = 8'h31;
  localparam bit [7:0] REG_LD_CMD       = 8'h32;
  localparam bit [7:0] REG_LD_RDATA     = 8'h33;
  localparam bit [7:0] REG_LD_STATUS    = 8'h34;
  localparam bit [7:0] REG_MBIST_STATUS = 8'h40;
  localparam bit [7:0] REG_MBIST_FAIL   = 8'h41;

  // CHANNEL REGISTERS
  localparam bit [7:0] REG_RATE      = 8'h10;
  localparam bit [7:0] REG_LOOP      = 8'h11;
  localparam bit [7:0] REG_BASE_A    = 8'h12;
  localparam bit [7:0] REG_BASE_B    = 8'h13;
  localparam bit [7:0] REG_MIN_PULSE = 8'h14;
  localparam bit [7:0] REG_CH_STATUS = 8'h18;
  localparam bit [7:0] REG_CH_FLAGS  = 8'h19;

  // LOADER TARGETS
  localparam int SELECT_RECORDS = 0;
  localparam int SELECT_TABLE_A = 1;
  localparam int SELECT_TABLE_B = 2;
  localparam int SELECT_NONE    = 3;

  localparam bit [31:0] LD_ALL_CHANNELS = 32'h0010_0000;
  localparam bit [31:0] LD_REFUSED      = 32'h0000_0100;
  localparam bit [31:0] LD_BUSY         = 32'h0000_0001;

  localparam bit [7:0]  BASE_VERSION   = 8'h03;
  localparam bit [3:0]  METAL_REVISION = 4'd0;
  localparam bit [31:0] ID_VALUE = {16'h4A50, BASE_VERSION, METAL_REVISION, 4'h0};
  localparam bit [31:0] KIND_TOP     = 32'd0;
  localparam bit [31:0] KIND_CHANNEL = 32'd1;

  function automatic bit [31:0] id_of(int node);
    return ID_VALUE | (node == NODE_TOP ? KIND_TOP : KIND_CHANNEL);
  endfunction

  typedef struct {
    int        node;
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit [7:0]  status;
    bit [31:0] read_data;
    int        gap;            // idle words sent ahead of the frame
    bit        returned;
    realtime   sent_time;
    realtime   status_time;
    realtime   return_time;
    longint    status_cycle;   // core cycle in which the status word entered ring_in
    longint    return_cycle;   // core cycle in which it came back
  } ring_frame_t;

  function automatic ring_frame_t write_frame(int node, bit [7:0] address, bit [31:0] data);
    ring_frame_t frame;
    frame = '{default: 0};
    frame.node    = node;
    frame.write   = 1;
    frame.address = address;
    frame.data    = data;
    return frame;
  endfunction

  function automatic ring_frame_t read_frame(int node, bit [7:0] address);
    ring_frame_t frame;
    frame = '{default: 0};
    frame.node    = node;
    frame.address = address;
    return frame;
  endfunction

  function automatic bit [31:0] ld_address(int channel, int select, int address);
    return {14'd0, 2'(channel), 2'd0, 2'(select), 2'd0, 10'(address)};
  endfunction

  // PATTERN MODES
  typedef enum int {
    PATTERN_ZERO,     // no edge
    PATTERN_FULL,     // both edges every cycle, random positions
    PATTERN_RANDOM,   // random enables
    PATTERN_SCRIPT    // vectors placed by the test, zero elsewhere
  } pattern_mode_t;

  // One playback of one channel, as the edge checker judges it.
  class jpe_playback;
    int               channel;
    string            name;
    jpe_channel_model model;
    longint           start;        // cycle of the first played vector
    longint           stop_low;     // the first vector that is not played lies in this range
    longint           stop_high;
    longint           driven_end;   // first vector whose edges the top replaces by zeros (MBIST mode)
    longint           window_begin; // output cycles judged
    longint           window_end;

    // DESKEW WRITTEN DURING THE PLAYBACK
    bit               deskew_change;
    shortint          deskew_new;
    longint           deskew_low;
    longint           deskew_high;

    // RESULTS
    longint           stop;
    longint           first_output;
    int               edges;
    bit [FLAGS-1:0]   flags;        // the model's flags once the playback has ended
    bit               every_edge;   // every played vector had both edges enabled

    function new(int channel, string name, jpe_channel_model model, longint start);
      this.channel       = channel;
      this.name          = name;
      this.model         = model;
      this.start         = start;
      this.stop_low      = start;
      this.stop_high     = longint'(1) << 40;
      this.driven_end    = longint'(1) << 40;
      this.window_begin  = 0;
      this.window_end    = 0;
      this.deskew_change = 0;
      this.stop          = -1;
      this.first_output  = -1;
      this.edges         = 0;
    this.flags         = model.flags;
      this.every_edge    = 1;
    endfunction
  endclass

endpackage
