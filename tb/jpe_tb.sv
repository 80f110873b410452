module jpe_tb;

  import jpe_model_pkg::*;
  import jpe_tb_pkg::*;

  localparam real    RING_PERIOD     = 40.0;
  localparam real    WATCHDOG_NS     = 3.0e6;
  localparam int     MBIST_LIMIT     = 8750;    // cycles from the rise of mbist_en to mbist_done
  localparam int     MBIST_TIMEOUT   = 12000;
  localparam int     READY_CYCLES    = 48;
  localparam int     SURE_START      = 80;     // arm reaching the core domain this far ahead always starts
  localparam int     STOP_CYCLES     = 20;
  localparam int     RESPONSE_CYCLES = 8;      // handshake margin beyond the returned status word

  // CLOCKS
  real    core_period = 8.695;
  logic   clk_core = 1'b0;
  logic   ring_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // offset from the core clock
  initial begin
    #13.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // DESIGN
  logic         rst_core_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic         mbist_en   = 1'b0;
  logic [22:0]  scan_in    = '0;
  logic [79:0]  pat_in;
  logic [175:0] edge_out;
  logic [9:0]   ring_in;
  logic [9:0]   ring_out;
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

  jpe_ring_host host (
    .ring_clk   (ring_clk),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .core_cycle (cycle)
  );

  jpe_pattern_driver driver (
    .clk_core (clk_core),
    .cycle    (cycle),
    .pat_in   (pat_in)
  );

  jpe_edge_checker edge_check (
    .clk_core (clk_core),
    .cycle    (cycle),
    .pat_in   (pat_in),
    .edge_out (edge_out)
  );

  // EXPECTED STATE
  jpe_channel_model channel_model [CHANNELS];
  jpe_playback      playing [CHANNELS];     // armed, not yet judged
  jpe_playback      finished [CHANNELS];    // last judged playback
  longint           judged_until [CHANNELS];
  shortint          deskew [CHANNELS];
  bit [7:0]         seq_flags;
  longint           count_zero;             // cycle in which SEQ_COUNT is 0
  int               errors = 0;
  string            test;

  // REPORTS
  function automatic void fail(string text);
    errors++;
    $display("ERROR %s (cycle %0d)", text, cycle);
  endfunction

  function automatic void expect_value(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is %0h, expected %0h", what, actual, expected));
  endfunction

  int extra_lead = 0;

  function automatic int arm_lead();
    return int'((2 * 13 + 12) * RING_PERIOD / core_period) + READY_CYCLES + 60 + extra_lead;
  endfunction

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at)
      @(negedge clk_core);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // RESETS
  // A domain leaves reset at the second edge that samples its pin high, and SEQ_COUNT is 0
  // in the core cycle that starts there.
  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    count_zero = cycle + 2;
  endtask

  task automatic assert_core_reset(output longint entered);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    entered = cycle + 2;
  endtask

  function automatic void forget_settings();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_model[c].reset_registers();
      deskew[c] = 0;
    end
    seq_flags = 8'd0;
  endfunction

  task automatic power_on();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_model[c] = new();
      playing[c] = null;
    end
    forget_settings();

    // Both resets start high and then fall, so that the synchronized resets fall from whatever
    // value their flops start with, and every asynchronously cleared flop sees the edge.
    rst_core_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(3);
    rst_core_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(3);
    host.watching = 1;
    ring_rst_n = 1'b1;
    wait_ring(2);
    release_core_reset();
    wait_until(count_zero);
    edge_check.recording = 1;
    for (int c = 0; c < CHANNELS; c++)
      judged_until[c] = count_zero;
    wait_ring(4);
  endtask

  // RING ACCESS
  task automatic exchange(ref ring_frame_t frames[$]);
    host.exchange(frames);
  endtask

  // LATE is answered by sending the frame again, since the interface allows it at any time.
  // Accesses run in one process of their own, because Verilator copies a task into every caller
  // and the bench would then take minutes to compile. The loads and settings below do the same.
  localparam int CHECK_NONE   = 0;
  localparam int CHECK_ACK    = 1;
  localparam int CHECK_VALUE  = 2;
  localparam int CHECK_STATUS = 3;

  ring_frame_t access_frame;
  int          access_check;
  bit [31:0]   access_expected;
  bit [31:0]   access_mask;
  string       access_name;
  bit          access_waiting = 0;

  task automatic run_access(int node, bit write, bit [7:0] address, bit [31:0] data, int check, bit [31:0] expected, string name,
                            bit [31:0] mask = 32'hFFFF_FFFF);
    access_frame.node    = node;
    access_frame.write   = write;
    access_frame.address = address;
    access_frame.data    = data;
    access_check    = check;
    access_expected = expected;
    access_mask     = mask;
    access_name     = name;
    access_waiting  = 1;
    wait (!access_waiting);
  endtask

  initial
    forever begin
      ring_frame_t frames [$];
      wait (access_waiting);
      for (int attempt = 0; attempt < 4; attempt++) begin
        frames.delete();
        frames.push_back(access_frame.write ? write_frame(access_frame.node, access_frame.address, access_frame.data)
                                            : read_frame(access_frame.node, access_frame.address));
        exchange(frames);
        if (frames[0].status != (STATUS_ACK | STATUS_LATE))
          break;
      end
      access_frame = frames[0];
      case (access_check)
        CHECK_ACK, CHECK_VALUE:
          if (access_frame.status != STATUS_ACK)
            fail($sformatf("%s of node %0d address %h has status %h", access_frame.write ? "write" : "read",
                           access_frame.node, access_frame.address, access_frame.status));
          else if (access_check == CHECK_VALUE && (access_frame.read_data & access_mask) != access_expected)
            fail($sformatf("%s (node %0d address %h) reads %h, expected %h", access_name, access_frame.node,
                           access_frame.address, access_frame.read_data, access_expected));
        CHECK_STATUS:
          if (access_frame.status != access_expected[7:0])
            fail($sformatf("%s (node %0d address %h) has status %h, expected %h", access_name, access_frame.node,
                           access_frame.address, access_frame.status, access_expected[7:0]));
        default: ;
      endcase
      access_waiting = 0;
    end

  task automatic access(int node, bit write, bit [7:0] address, bit [31:0] data, output ring_frame_t result);
    run_access(node, write, address, data, CHECK_NONE, 0, "");
    result = access_frame;
  endtask

  task automatic write_register(int node, bit [7:0] address, bit [31:0] data);
    run_access(node, 1, address, data, CHECK_ACK, 0, "");
  endtask

  task automatic read_register(int node, bit [7:0] address, output bit [31:0] value);
    run_access(node, 0, address, 0, CHECK_ACK, 0, "");
    value = access_frame.read_data;
  endtask

  task automatic expect_register(int node, bit [7:0] address, bit [31:0] expected, string name);
    run_access(node, 0, address, 0, CHECK_VALUE, expected, name);
  endtask

  task automatic expect_masked(int node, bit [7:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    run_access(node, 0, address, 0, CHECK_VALUE, expected, name, mask);
  endtask

  task automatic expect_status(int node, bit write, bit [7:0] address, bit [7:0] expected, string name);
    run_access(node, write, address, 32'h5A5A_5A5A, CHECK_STATUS, 32'(expected), name);
  endtask

  // LOADER
  // A word answered LATE was not written, so the load resumes from it.
  bit [31:0] load_words [$];
  int        load_channel;
  bit        load_all;
  int        load_select;
  int        load_address;
  bit        load_waiting = 0;

  task automatic load(int channel, bit all, int select, int address, bit [31:0] words[$]);
    load_words   = words;
    load_channel = channel;
    load_all     = all;
    load_select  = select;
    load_address = address;
    load_waiting = 1;
    wait (!load_waiting);
  endtask

  initial
    forever begin
      ring_frame_t frames [$];
      int done;
      int rounds;
      wait (load_waiting);
      done = 0;
      rounds = 0;
      while (done < load_words.size() && rounds < 4) begin
        int taken;
        taken = load_words.size() - done;
        frames.delete();
        frames.push_back(write_frame(NODE_TOP, REG_LD_ADDR, ld_address(load_channel, load_select, (load_address + done) % WORDS)
                                                            | (load_all ? LD_ALL_CHANNELS : 32'd0)));
        for (int i = done; i < load_words.size(); i++)
          frames.push_back(write_frame(NODE_TOP, REG_LD_WDATA, load_words[i]));
        exchange(frames);
        foreach (frames[f]) begin
          if (frames[f].status == (STATUS_ACK | STATUS_LATE)) begin
            taken = (f == 0) ? 0 : f - 1;
            break;
          end
          if (frames[f].status != STATUS_ACK) begin
            fail($sformatf("load frame %0d (address %h) has status %h", f, frames[f].address, frames[f].status));
            taken = 0;
            rounds = 4;
            break;
          end
        end
        for (int i = done; i < done + taken; i++)
          for (int c = 0; c < CHANNELS; c++)
            if (load_all || c == load_channel) begin
              if (load_select == SELECT_RECORDS)
                channel_model[c].write_word((load_address + i) % WORDS, load_words[i]);
              else if (load_select != SELECT_NONE)
                channel_model[c].write_coefficient((load_address + i) % WORDS, load_words[i]);
            end
        done += taken;
        rounds++;
      end
      if (done < load_words.size() && rounds == 4)
        fail("a load was not taken after four rounds");
      load_waiting = 0;
    end

  // Coefficient rows are consecutive loader addresses, two halves each.
  task automatic load_rows(bit all, int channel, int first_row, bit [63:0] rows[$]);
    bit [31:0] words [$];
    foreach (rows[r]) begin
      words.push_back(rows[r][31:0]);
      words.push_back(rows[r][63:32]);
    end
    load(channel, all, SELECT_TABLE_A, 2 * first_row, words);
  endtask

  task automatic read_back(int channel, int select, int address, output bit [31:0] value, output bit refused, input bit all = 0);
    ring_frame_t frames [$];
    bit [31:0] status;
    frames.push_back(write_frame(NODE_TOP, REG_LD_ADDR, ld_address(channel, select, address) | (all ? LD_ALL_CHANNELS : 32'd0)));
    frames.push_back(write_frame(NODE_TOP, REG_LD_CMD, 32'd0));
    exchange(frames);
    foreach (frames[f])
      if (frames[f].status != STATUS_ACK)
        fail($sformatf("read-back frame %0d has status %h", f, frames[f].status));
    read_register(NODE_TOP, REG_LD_STATUS, status);
    if (status[0])
      fail("LD_STATUS.busy is still high a frame after a read-back");
    refused = status[8];
    read_register(NODE_TOP, REG_LD_RDATA, value);
  endtask

  task automatic expect_read_back(int channel, int select, int address, string name, bit all = 0);
    bit [31:0] value;
    bit [31:0] expected;
    bit refused;
    case (select)
      SELECT_RECORDS: expected = channel_model[channel].read_word(address);
      SELECT_TABLE_A: expected = channel_model[channel].read_coefficient(address, 0);
      SELECT_TABLE_B: expected = channel_model[channel].read_coefficient(address, 1);
      default:        expected = 32'd0;
    endcase
    read_back(channel, select, address, value, refused, all);
    if (refused)
      fail($sformatf("%s: read-back of channel %0d was refused", name, channel));
    else if (value != expected)
      fail($sformatf("%s: channel %0d select %0d address %0d reads back %h, expected %h", name, channel, select, address, value, expected));
  endtask

  task automatic expect_load_status(bit refused, string name);
    expect_register(NODE_TOP, REG_LD_STATUS, refused ? LD_REFUSED : 32'd0, name);
    if (refused)
      write_register(NODE_TOP, REG_LD_STATUS, LD_REFUSED);
  endtask

  // SETTINGS
  int        setting_channel;
  bit [31:0] setting_values [5];
  bit        setting_waiting = 0;

  task automatic configure(int channel, bit [31:0] rate, int first, int last, int base_a, int base_b, int min_pulse);
    setting_channel   = channel;
    setting_values[0] = rate;
    setting_values[1] = {5'd0, 11'(last), 5'd0, 11'(first)};
    setting_values[2] = 32'(base_a);
    setting_values[3] = 32'(base_b);
    setting_values[4] = 32'(min_pulse);
    setting_waiting = 1;
    wait (!setting_waiting);
  endtask

  initial
    forever begin
      ring_frame_t frames [$];
      bit [7:0] addresses [5] = '{REG_RATE, REG_LOOP, REG_BASE_A, REG_BASE_B, REG_MIN_PULSE};
      wait (setting_waiting);
      frames.delete();
      for (int i = 0; i < 5; i++)
        frames.push_back(write_frame(setting_channel + 1, addresses[i], setting_values[i]));
      exchange(frames);
      foreach (frames[f])
        if (frames[f].status != STATUS_ACK) begin
          // one at a time after LATE
          run_access(frames[f].node, 1, frames[f].address, frames[f].data, CHECK_ACK, 0, "");
        end
      channel_model[setting_channel].rate = setting_values[0];
      channel_model[setting_channel].write_loop(setting_values[1]);
      channel_model[setting_channel].base_a = setting_values[2][19:0];
      channel_model[setting_channel].base_b = setting_values[3][19:0];
      channel_model[setting_channel].min_pulse = setting_values[4][11:0];
      setting_waiting = 0;
    end

  task automatic set_deskew(int channel, int value);
    write_register(NODE_TOP, REG_DESKEW + 8'(channel), 32'(16'(value)));
    deskew[channel] = shortint'(value);
  endtask

  // PLAYBACK
  task automatic begin_playback(int channel, string name, longint start);
    jpe_channel_model snapshot;
    channel_model[channel].deskew = deskew[channel];
    if (!channel_model[channel].arm()) begin
      seq_flags[channel] = 1;
      return;
    end
    snapshot = new channel_model[channel];
    playing[channel] = new(channel, name, snapshot, start);
  endtask

  task automatic write_start(longint start_cycle);
    write_register(NODE_TOP, REG_SEQ_START, 32'(start_cycle - count_zero));
  endtask

  // start far enough ahead to be sure
  task automatic arm_and_start(bit [3:0] mask, string name, output longint start);
    ring_frame_t frames [$];
    start = cycle + arm_lead();
    frames.push_back(write_frame(NODE_TOP, REG_SEQ_START, 32'(start - count_zero)));
    frames.push_back(write_frame(NODE_TOP, REG_SEQ_ARM, 32'(mask)));
    exchange(frames);
    foreach (frames[f])
      if (frames[f].status != STATUS_ACK)
        fail($sformatf("%s: start frame %0d has status %h", name, f, frames[f].status));
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        begin_playback(c, name, start);
  endtask

  task automatic arm(bit [3:0] mask, string name, longint start);
    write_register(NODE_TOP, REG_SEQ_ARM, 32'(mask));
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        begin_playback(c, name, start);
  endtask

  task automatic stop_channels(bit [3:0] mask);
    ring_frame_t result;
    access(NODE_TOP, 1, REG_SEQ_STOP, 32'(mask), result);
    if (result.status != STATUS_ACK)
      fail($sformatf("SEQ_STOP has status %h", result.status));
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c] && playing[c] != null) begin
        playing[c].stop_low  = result.status_cycle;
        playing[c].stop_high = result.return_cycle + STOP_CYCLES + RESPONSE_CYCLES;
      end
  endtask

  // playback cut by a reset or MBIST
  function automatic void cut_playbacks(longint low, longint high);
    for (int c = 0; c < CHANNELS; c++)
      if (playing[c] != null) begin
        playing[c].stop_low  = low;
        playing[c].stop_high = high;
      end
  endfunction

  // every channel up to now
  task automatic judge();
    longint settle = cycle;
    for (int c = 0; c < CHANNELS; c++)
      if (playing[c] != null && playing[c].stop_high + LATENCY + 2 > settle)
        settle = playing[c].stop_high + LATENCY + 2;
    wait_until(settle);
    for (int c = 0; c < CHANNELS; c++) begin
      edge_check.judge(c, playing[c], judged_until[c], cycle);
      if (playing[c] != null) begin
        channel_model[c].flags = playing[c].flags;
        finished[c] = playing[c];
        playing[c] = null;
      end
      judged_until[c] = cycle;
    end
  endtask

  task automatic expect_channel_flags(int channel);
    expect_register(channel + 1, REG_CH_FLAGS, 32'(channel_model[channel].flags), $sformatf("CH_FLAGS of channel %0d", channel));
  endtask

  task automatic clear_channel_flags(int channel);
    write_register(channel + 1, REG_CH_FLAGS, 32'd7);
    channel_model[channel].flags = 3'd0;
  endtask

  task automatic expect_stopped(string name);
    for (int c = 0; c < CHANNELS; c++)
      expect_register(c + 1, REG_CH_STATUS, 32'd0, $sformatf("%s: CH_STATUS of channel %0d", name, c));
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'd0, $sformatf("%s: SEQ_STATUS", name));
  endtask

  task automatic expect_seq_flags(string name);
    expect_register(NODE_TOP, REG_SEQ_FLAGS, 32'(seq_flags), $sformatf("%s: SEQ_FLAGS", name));
    if (seq_flags != 0) begin
      write_register(NODE_TOP, REG_SEQ_FLAGS, 32'hFF);
      seq_flags = 8'd0;
      expect_register(NODE_TOP, REG_SEQ_FLAGS, 32'd0, $sformatf("%s: SEQ_FLAGS after clearing", name));
    end
  endtask

  // TEST DATA
  function automatic bit [15:0] random_record(int amplitude);
    return 16'(int'($urandom_range(2 * amplitude)) - amplitude);
  endfunction

  function automatic bit [31:0] random_word(int amplitude);
    return {random_record(amplitude), random_record(amplitude)};
  endfunction

  // about unity gain, random unused bits
  function automatic bit [63:0] random_row();
    bit [63:0] row = {$urandom, $urandom};
    int taps [4];
    taps[0] = 150 + int'($urandom_range(300));
    taps[1] = 500 + int'($urandom_range(300));
    taps[2] = int'($urandom_range(400)) - 100;
    taps[3] = int'($urandom_range(300)) - 200;
    for (int k = 0; k < TAPS; k++)
      row[12*k +: 12] = 12'(taps[k]);
    return row;
  endfunction

  function automatic bit [63:0] unity_row();
    return 64'd1024;
  endfunction

  task automatic load_random_words(bit all, int channel, int first, int count, int amplitude);
    bit [31:0] words [$];
    for (int w = 0; w < count; w++)
      words.push_back(random_word(amplitude));
    load(channel, all, SELECT_RECORDS, first, words);
  endtask

  function automatic bit [9:0] code(bit enable, bit level, int position);
    return {enable, level, 8'(position)};
  endfunction

  function automatic void full_patterns(bit [3:0] mask);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        driver.mode[c] = PATTERN_FULL;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    localparam int VECTORS = 1500;
    longint start;
    real    rate = 2.0;
    int     latency = -1;
    bit [63:0] rows [$];

    load_random_words(1, 0, 0, 24, 1500);
    rows.push_back(random_row());
    load_rows(1, 0, 0, rows);
    configure(0, 32'hFFFF_FFFF, 0, 7, 6000, 8000, 300);
    configure(1, 32'hFFFF_FFFF, 3, 20, 7000, 8700, 350);
    configure(2, 32'hFFFF_FFFF, 10, 41, 8000, 9400, 400);
    configure(3, 32'hFFFF_FFFF, 1, 46, 9000, 10100, 450);
    for (int c = 0; c < CHANNELS; c++)
      set_deskew(c, (c - 2) * 700);
    full_patterns(4'hF);

    // ready before the start
    extra_lead = 300;
    arm_and_start(4'hF, "workload", start);
    extra_lead = 0;
    wait_cycles(READY_CYCLES + RESPONSE_CYCLES);
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h00FF, "SEQ_STATUS when ready");
    expect_register(4, REG_CH_STATUS, 32'h3, "CH_STATUS of channel 3 when ready");
    if (cycle > start)
      fail("the status reads before the start came too late");

    // ready stays set while playing
    wait_until(start + 40);
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h0FFF, "SEQ_STATUS while playing");
    expect_register(2, REG_CH_STATUS, 32'h7, "CH_STATUS of channel 1 while playing");
    wait_until(start + VECTORS);
    stop_channels(4'hF);
    judge();

    for (int c = 0; c < CHANNELS; c++) begin
      jpe_playback play = finished[c];
      real channel_rate;
      if (play.stop <= play.start) begin
        fail($sformatf("channel %0d played nothing", c));
        continue;
      end
      if (!play.every_edge)
        fail($sformatf("channel %0d: a played vector had an edge disabled", c));
      channel_rate = real'(play.edges) / real'(play.stop - play.start);
      if (channel_rate < rate)
        rate = channel_rate;
      if (c == 0)
        latency = int'(play.first_output - play.start);
      else if (play.first_output - play.start != latency)
        fail($sformatf("channel %0d has a latency of %0d cycles, channel 0 of %0d", c, play.first_output - play.start, latency));
      if (play.stop != finished[0].stop)
        fail($sformatf("channel %0d stopped at cycle %0d, channel 0 at %0d", c, play.stop, finished[0].stop));
    end
    $display("FIGURE edge_rate %0.4f", rate);
    $display("FIGURE latency_cycles %0d", latency);

    for (int c = 0; c < CHANNELS; c++)
      expect_channel_flags(c);
    expect_stopped("workload");
    expect_seq_flags("workload");
  endtask

  // MEMORY BIST
  task automatic wait_mbist_done(longint rise, output longint done_at);
    while (mbist_done !== 1'b1 && cycle < rise + MBIST_TIMEOUT)
      @(negedge clk_core);
    done_at = cycle;
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done did not rise within %0d cycles", MBIST_TIMEOUT));
  endtask

  task automatic test_mbist(bit faulty);
    longint    entered;
    longint    rise;
    longint    done_at;
    string     fault;
    int        fault_channel = -1;
    bit [31:0] value;
    bit [31:0] fails;
    int        count = 0;

    if (faulty && $value$plusargs("sram_fault=%s", fault))
      for (int i = 0; i + 4 < fault.len(); i++)
        if (fault.substr(i, i + 3) == "u_ch")
          fault_channel = fault[i + 4] - "0";

    // first cycle after core reset
    assert_core_reset(entered);
    wait_cycles(6);
    release_core_reset();
    wait_until(count_zero);
    mbist_en = 1'b1;
    rise = cycle;
    for (int c = 0; c < CHANNELS; c++)
      channel_model[c].forget_memory();

    wait_cycles(200);
    expect_register(NODE_TOP, REG_MBIST_STATUS, 32'h1, "MBIST_STATUS while running");
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h1000, "SEQ_STATUS in MBIST mode");
    expect_value("mbist_done while running", mbist_done, 0);

    wait_mbist_done(rise, done_at);
    $display("FIGURE mbist_cycles %0d", done_at - rise);
    if (done_at - rise >= MBIST_LIMIT)
      fail($sformatf("the memory BIST took %0d cycles, the limit is under %0d", done_at - rise, MBIST_LIMIT));
    wait_cycles(2);
    expect_value("mbist_fail", mbist_fail, faulty);
    expect_register(NODE_TOP, REG_MBIST_STATUS, faulty ? 32'h6 : 32'h2, "MBIST_STATUS at the end");
    read_register(NODE_TOP, REG_MBIST_FAIL, fails);
    for (int bit_index = 0; bit_index < 16; bit_index++)
      count += fails[bit_index];
    if (fails[31:16] != 0)
      fail($sformatf("MBIST_FAIL has unused bits set: %h", fails));
    if (!faulty && fails != 0)
      fail($sformatf("MBIST_FAIL is %h with no fault", fails));
    if (faulty && count != 1)
      fail($sformatf("MBIST_FAIL is %h, expected exactly one failing macro", fails));
    if (faulty && fault_channel >= 0 && fails[4*fault_channel +: 4] == 0)
      fail($sformatf("MBIST_FAIL is %h, expected the failing macro in channel %0d", fails, fault_channel));
    if (faulty)
      $display("MBIST_FAIL %h", fails);
    write_register(NODE_TOP, REG_MBIST_STATUS, 32'hFFFF_FFFF);
    write_register(NODE_TOP, REG_MBIST_FAIL, 32'hFFFF_FFFF);
    expect_register(NODE_TOP, REG_MBIST_STATUS, faulty ? 32'h6 : 32'h2, "MBIST_STATUS after a write");
    expect_register(NODE_TOP, REG_MBIST_FAIL, fails, "MBIST_FAIL after a write");

    // result held after the fall
    mbist_en = 1'b0;
    wait_cycles(40);
    expect_value("mbist_done after mbist_en fell", mbist_done, 1);
    expect_value("mbist_fail after mbist_en fell", mbist_fail, faulty);
    expect_register(NODE_TOP, REG_MBIST_FAIL, fails, "MBIST_FAIL after mbist_en fell");
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h0, "SEQ_STATUS after MBIST mode");

    // second run, aborted
    mbist_en = 1'b1;
    rise = cycle;
    wait_cycles(100);
    expect_value("mbist_done in a second run", mbist_done, 0);
    expect_value("mbist_fail in a second run", mbist_fail, 0);
    expect_register(NODE_TOP, REG_MBIST_STATUS, 32'h1, "MBIST_STATUS in a second run");
    mbist_en = 1'b0;
    for (int i = 0; i < 200; i++) begin
      @(negedge clk_core);
      if (mbist_done !== 1'b0) begin
        fail("mbist_done rose after an aborted run");
        break;
      end
    end
    read_register(NODE_TOP, REG_MBIST_STATUS, value);
    expect_value("MBIST_STATUS done and running bits after an abort", value[1:0], 0);

    // result cleared by core reset
    mbist_en = 1'b1;
    rise = cycle;
    wait_mbist_done(rise, done_at);
    mbist_en = 1'b0;
    assert_core_reset(entered);
    wait_until(entered + 1);
    expect_value("mbist_done in core reset", mbist_done, 0);
    expect_value("mbist_fail in core reset", mbist_fail, 0);
    release_core_reset();
    forget_settings();
    wait_until(count_zero + 4);
    wait_ring(4);
    expect_register(NODE_TOP, REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after core reset");
    expect_register(NODE_TOP, REG_MBIST_FAIL, 32'h0, "MBIST_FAIL after core reset");
  endtask

  // LOOPS
  task automatic test_loops();
    bit [63:0] rows [$];
    longint start;
    int first [4];
    int last [4];

    load_random_words(1, 0, 0, 24, 2000);
    load_random_words(1, 0, 1016, 8, 2000);
    for (int phase = 0; phase < 64; phase += 16) begin
      rows.delete();
      rows.push_back(random_row());
      load_rows(1, 0, phase, rows);
    end
    full_patterns(4'hF);

    // four alignments at rate 1
    first = '{0, 5, 2, 3};
    last  = '{7, 12, 10, 13};
    for (int c = 0; c < CHANNELS; c++)
      configure(c, 32'hFFFF_FFFF, first[c], last[c], 5000 + 300 * c, 7000, 200);
    arm_and_start(4'hF, "loops at rate 1", start);
    wait_until(start + 150);
    stop_channels(4'hF);
    judge();

    // eight and nine records, top of memory
    first = '{3, 4, 1, 2039};
    last  = '{10, 11, 9, 2047};
    for (int c = 0; c < CHANNELS; c++)
      configure(c, c[0] ? 32'hFFFF_FFFF : 32'hBFFF_FFFF, first[c], last[c], 6000, 7000 + 250 * c, 150);
    arm_and_start(4'hF, "loops of 8 and 9 records", start);
    wait_until(start + 150);
    stop_channels(4'hF);
    judge();

    first = '{2040, 0, 6, 1};
    last  = '{2047, 8, 13, 8};
    for (int c = 0; c < CHANNELS; c++)
      configure(c, 32'hBFFF_FFFF, first[c], last[c], 6500, 7500, 100);
    arm_and_start(4'hF, "loops at rate 3/4", start);
    wait_until(start + 120);
    stop_channels(4'hF);
    judge();
    for (int c = 0; c < CHANNELS; c++)
      expect_channel_flags(c);

    // refused loops
    configure(1, 32'hFFFF_FFFF, 10, 16, 6000, 7000, 0);
    configure(2, 32'hFFFF_FFFF, 20, 12, 6000, 7000, 0);
    configure(0, 32'hFFFF_FFFF, 4, 11, 6000, 7000, 0);
    configure(3, 32'hFFFF_FFFF, 0, 23, 6000, 7000, 0);
    arm_and_start(4'hF, "refused loops", start);
    wait_until(start + 100);
    for (int c = 0; c < CHANNELS; c++)
      expect_register(c + 1, REG_CH_STATUS, c == 1 || c == 2 ? 32'h0 : 32'h7, $sformatf("CH_STATUS of channel %0d", c));
    stop_channels(4'b1001);
    judge();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_channel_flags(c);
      clear_channel_flags(c);
      expect_channel_flags(c);
    end
    expect_stopped("loops");
    expect_seq_flags("loops");
  endtask

  // RATES
  task automatic test_rates();
    bit [63:0] rows [$];
    longint start;
    bit [31:0] second [4];

    load_random_words(1, 0, 0, 40, 1500);
    for (int row = 0; row < ROWS; row++)
      rows.push_back(random_row());
    load_rows(1, 0, 0, rows);
    full_patterns(4'hF);

    configure(0, 32'hFFFF_FFFF, 0, 63, 6000, 8000, 100);
    configure(1, 32'h00FF_FFFF, 8, 23, 6000, 8000, 100);
    configure(2, 32'hBFFF_FFFF, 1, 60, 6000, 8000, 100);
    configure(3, 32'h1234_5678, 5, 30, 6000, 8000, 100);
    arm_and_start(4'hF, "first rates", start);

    // rates for the next arming
    second = '{32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h5555_5555, 32'hFFFF_FFFF};
    wait_until(start + 20);
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(c + 1, REG_RATE, second[c]);
      channel_model[c].rate = second[c];
    end
    wait_until(start + 280);
    stop_channels(4'hF);
    judge();
    for (int c = 0; c < CHANNELS; c++)
      expect_register(c + 1, REG_RATE, second[c], $sformatf("RATE of channel %0d", c));

    arm_and_start(4'hF, "second rates", start);
    wait_until(start + 280);
    stop_channels(4'hF);
    judge();

    // offsets beyond 16 bits, both ways
    load(1, 0, SELECT_RECORDS, 40, '{32'h7FFF_7FFF, 32'h7FFF_7FFF, 32'h7FFF_7FFF, 32'h7FFF_7FFF,
                                     32'h8000_8000, 32'h8000_8000, 32'h8000_8000, 32'h8000_8000});
    rows.delete();
    rows.push_back({28'h0, 12'h7FF, 12'h7FF, 12'h7FF});
    load_rows(0, 1, 0, rows);
    configure(1, 32'hFFFF_FFFF, 80, 95, 40000, 42000, 0);
    arm_and_start(4'b0010, "saturated offsets", start);
    wait_until(start + 60);
    stop_channels(4'b0010);
    judge();

    // Odd loop starts, long enough at slow rates for a full queue to drain. Record 2 has bit 7
    // low, so that the packing behind the odd start of channel 0 shows in its offsets.
    load(0, 0, SELECT_RECORDS, 1, '{32'h0A53_0F40});
    configure(0, 32'hFFFF_FFFF, 1, 10, 6000, 8000, 100);
    configure(1, 32'h2FFF_FFFF, 3, 36, 6000, 8000, 100);
    configure(2, 32'h0FFF_FFFF, 5, 52, 6000, 8000, 100);
    configure(3, 32'h17FF_FFFF, 7, 70, 6000, 8000, 100);
    arm_and_start(4'hF, "odd loop starts", start);
    wait_until(start + 500);
    stop_channels(4'hF);
    judge();
    for (int c = 0; c < CHANNELS; c++)
      expect_channel_flags(c);
    expect_stopped("rates");
    expect_seq_flags("rates");
  endtask

  // GUARD
  task automatic test_guard();
    bit [63:0] rows [$];
    bit [19:0] vectors [$];
    longint start;
    ring_frame_t result;

    // zero offsets except on channel 3
    load(0, 1, SELECT_RECORDS, 0, '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0});
    load_random_words(0, 3, 8, 16, 3000);
    rows.push_back(unity_row());
    load_rows(1, 0, 0, rows);

    // order, spacing and small bases
    configure(0, 32'hFFFF_FFFF, 0, 15, 0, 0, 1000);
    // empty cycles between close edges
    configure(1, 32'hFFFF_FFFF, 0, 15, 9000, 9000, 3000);
    // Each cycle needs 4200 against 4096, so channel 2 reaches the 20-bit limit within 21 cycles.
    configure(2, 32'hFFFF_FFFF, 0, 15, 1044395, 1044395, 2100);
    // lowest deskew
    configure(3, 32'hFFFF_FFFF, 16, 47, 20000, 30000, 500);
    set_deskew(3, -32768);

    vectors = '{{code(1, 0, 50), code(1, 1, 100)},    // B before A, then spaced by 1000
                {code(1, 1, 10), code(1, 0, 0)},      // B within 1000 of A
                20'd0,
                20'd0,
                {10'd0, code(1, 1, 0)},               // after two empty cycles
                {code(1, 0, 0), 10'd0},
                {code(1, 1, 255), code(1, 0, 255)},   // both at the end of the cycle
                {code(1, 0, 0), code(1, 1, 0)},
                {code(1, 1, 0), code(1, 0, 1)}};
    driver.mode[0] = PATTERN_SCRIPT;
    driver.mode[1] = PATTERN_SCRIPT;
    driver.mode[2] = PATTERN_SCRIPT;
    driver.mode[3] = PATTERN_RANDOM;
    driver.enable_percent[3] = 70;
    driver.clear(0);
    driver.clear(1);
    driver.clear(2);

    arm_and_start(4'hF, "guard spacing", start);
    driver.place(0, start, vectors);
    for (int i = 0; i < 60; i++)
      driver.place(0, start + 10 + 3 * i, '{{code($urandom_range(1), 1, $urandom_range(255)), code(1, 0, $urandom_range(255))}});
    vectors = '{{10'd0, code(1, 1, 255)},
                20'd0,
                {code(1, 0, 0), code(1, 1, 0)},
                20'd0,
                20'd0,
                {code(1, 1, 0), code(1, 0, 0)},
                20'd0,
                {code(1, 0, 255), 10'd0},
                {code(1, 1, 0), code(1, 1, 0)}};
    driver.place(1, start, vectors);
    for (int i = 0; i < 60; i++)
      driver.place(1, start + 10 + 2 * i, '{{code($urandom_range(1), 0, $urandom_range(255)), code($urandom_range(1), 1, $urandom_range(255))}});
    for (int i = 0; i < 60; i++)
      driver.place(2, start + i, '{{code(1, i % 2, 128), code(1, 1, 0)}});
    wait_until(start + 200);
    stop_channels(4'hF);
    judge();
    if (!channel_model[0].flags[FLAG_DELAYED] || !channel_model[1].flags[FLAG_DELAYED] || !channel_model[2].flags[FLAG_DROPPED])
      fail("the spacing playback did not delay and drop edges as intended");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_channel_flags(c);
      clear_channel_flags(c);
    end

    // saturation, highest deskew, deskew written while playing
    configure(0, 32'hFFFF_FFFF, 0, 15, 0, 100, 4095);
    configure(1, 32'hFFFF_FFFF, 0, 15, 1000, 1000, 700);
    set_deskew(1, 32767);
    configure(2, 32'hFFFF_FFFF, 0, 15, 20'hFFFFF, 0, 2100);
    set_deskew(3, 1000);
    driver.mode[0] = PATTERN_RANDOM;
    driver.enable_percent[0] = 60;
    driver.mode[1] = PATTERN_FULL;
    driver.clear(2);
    for (int c = 0; c < CHANNELS; c++)
      judged_until[c] = cycle;
    arm_and_start(4'hF, "guard limits", start);
    for (int i = 0; i < 40; i++)
      driver.place(2, start + i, '{{code(1, 1, 128), code(1, 0, 64)}});   // edge A above the 20-bit limit
    wait_until(start + 40);
    access(NODE_TOP, 1, REG_DESKEW + 3, 32'h0000_8000, result);
    if (result.status != STATUS_ACK)
      fail($sformatf("DESKEW3 write has status %h", result.status));
    playing[3].deskew_change = 1;
    playing[3].deskew_new    = -32768;
    playing[3].deskew_low    = result.status_cycle;
    playing[3].deskew_high   = result.return_cycle + RESPONSE_CYCLES;
    deskew[3] = -32768;
    wait_until(start + 160);
    stop_channels(4'hF);
    judge();
    if (!channel_model[2].flags[FLAG_DROPPED])
      fail("edge B was not dropped behind a saturated edge A");
    for (int c = 0; c < CHANNELS; c++)
      expect_channel_flags(c);
    expect_register(NODE_TOP, REG_DESKEW + 1, 32'h0000_7FFF, "DESKEW1");
    expect_register(NODE_TOP, REG_DESKEW + 3, 32'h0000_8000, "DESKEW3");
    expect_stopped("guard");
    expect_seq_flags("guard");
  endtask

  // LOADS
  task automatic ring_basics();
    bit [31:0] value;
    ring_frame_t result;
    for (int node = 0; node <= CHANNELS; node++) begin
      expect_register(node, REG_ID, id_of(node), $sformatf("ID of node %0d", node));
      expect_register(node, REG_RING_STATUS, 32'h1, $sformatf("RING_STATUS of node %0d", node));
    end
    for (int node = 5; node <= 7; node++) begin
      access(node, 0, REG_ID, 0, result);
      expect_value($sformatf("status from node %0d", node), result.status, 0);
      expect_value($sformatf("data from node %0d", node), result.read_data, 0);
    end
    expect_status(NODE_TOP, 0, 8'h77, STATUS_ACK | STATUS_NO_REG, "read of an unused top address");
    expect_status(NODE_TOP, 1, 8'h16, STATUS_ACK | STATUS_NO_REG, "write of an unused top address");
    expect_status(2, 0, 8'h15, STATUS_ACK | STATUS_NO_REG, "read of an unused channel address");
    access(3, 0, 8'hF0, 0, result);
    expect_value("read data of an unused address", result.read_data, 0);

    // reset values and access kinds
    expect_register(1, REG_RATE, 32'hFFFF_FFFF, "RATE reset value");
    expect_register(4, REG_LOOP, 32'h07FF_0000, "LOOP reset value");
    write_register(2, REG_LOOP, 32'hFFFF_FFFF);
    expect_register(2, REG_LOOP, 32'h07FF_07FF, "LOOP with every bit written");
    write_register(2, REG_MIN_PULSE, 32'hFFFF_FFFF);
    expect_register(2, REG_MIN_PULSE, 32'h0000_0FFF, "MIN_PULSE with every bit written");
    write_register(2, REG_BASE_B, 32'hFFFF_FFFF);
    expect_register(2, REG_BASE_B, 32'h000F_FFFF, "BASE_B with every bit written");
    write_register(NODE_TOP, REG_DESKEW + 2, 32'hFFFF_FFFF);
    expect_register(NODE_TOP, REG_DESKEW + 2, 32'h0000_FFFF, "DESKEW2 with every bit written");
    write_register(NODE_TOP, REG_DESKEW + 2, 32'h0);
    write_register(NODE_TOP, REG_LD_ADDR, 32'hFFFF_FFFF);
    expect_register(NODE_TOP, REG_LD_ADDR, 32'h0013_33FF, "LD_ADDR with every bit written");
    write_register(NODE_TOP, REG_ID, 32'h0);
    expect_register(NODE_TOP, REG_ID, ID_VALUE, "ID after a write");
    write_register(3, REG_CH_STATUS, 32'h7);
    expect_register(3, REG_CH_STATUS, 32'h0, "CH_STATUS after a write");
    expect_register(NODE_TOP, REG_SEQ_ARM, 32'h0, "SEQ_ARM read");
    expect_register(NODE_TOP, REG_SEQ_STOP, 32'h0, "SEQ_STOP read");
    expect_register(NODE_TOP, REG_LD_CMD, 32'h0, "LD_CMD read");
    access(NODE_TOP, 0, REG_SEQ_COUNT, 0, result);
    if (result.read_data < 32'(result.status_cycle - 13 * RING_PERIOD / core_period - count_zero) ||
        result.read_data > 32'(result.return_cycle - count_zero))
      fail($sformatf("SEQ_COUNT reads %0d between cycles %0d and %0d", result.read_data,
                     result.status_cycle - count_zero, result.return_cycle - count_zero));
    for (int c = 0; c < CHANNELS; c++)
      channel_model[c].reset_registers();
  endtask

  // RING ORDER
  // A read directly behind a write to the same node may be LATE, and eight idle words are enough.
  task automatic read_after_write(int node, bit [7:0] address, bit [31:0] first, bit [31:0] second, int gap);
    ring_frame_t frames [$];
    frames.push_back(write_frame(node, address, first));
    frames.push_back(read_frame(node, address));
    exchange(frames);
    expect_value($sformatf("status of a write to node %0d address %h", node, address), frames[0].status, STATUS_ACK);
    if (frames[1].status == (STATUS_ACK | STATUS_LATE))
      expect_value("data bytes of a LATE read", frames[1].read_data, 0);
    else if (frames[1].status != STATUS_ACK)
      fail($sformatf("read directly behind a write to node %0d address %h has status %h", node, address, frames[1].status));
    else
      expect_value("read directly behind a write", frames[1].read_data, first);

    frames.delete();
    frames.push_back(write_frame(node, address, second));
    frames.push_back(read_frame(node, address));
    frames[1].gap = gap;
    exchange(frames);
    expect_value($sformatf("status of a write to node %0d address %h", node, address), frames[0].status, STATUS_ACK);
    if (frames[1].status != STATUS_ACK)
      fail($sformatf("read %0d idle words behind a write to node %0d address %h has status %h", gap, node, address,
                     frames[1].status));
    else
      expect_value($sformatf("read %0d idle words behind a write", gap), frames[1].read_data, second);
  endtask

  // A write behind a write to the same node may be LATE, and a LATE write must leave the register as it was.
  task automatic write_after_write(int node, bit [7:0] address, bit [31:0] first, bit [31:0] second, int gap);
    ring_frame_t frames [$];
    bit [31:0] value;
    frames.push_back(write_frame(node, address, first));
    frames.push_back(write_frame(node, address, second));
    frames[1].gap = gap;
    exchange(frames);
    expect_value($sformatf("status of a write to node %0d address %h", node, address), frames[0].status, STATUS_ACK);
    wait_ring(8);
    read_register(node, address, value);
    if (frames[1].status == STATUS_ACK)
      expect_value($sformatf("register after a write %0d idle words behind a write", gap), value, second);
    else if (frames[1].status == (STATUS_ACK | STATUS_LATE))
      expect_value($sformatf("register after a LATE write %0d idle words behind a write", gap), value, first);
    else
      fail($sformatf("write %0d idle words behind a write to node %0d address %h has status %h", gap, node, address,
                     frames[1].status));
  endtask

  task automatic test_ring_order();
    localparam real SLOW_FACTOR = 4.0;
    ring_frame_t frames [$];
    bit [7:0] address;
    real nominal_period;

    // every node, with the clock phases that a few repeats give
    for (int repeat_index = 0; repeat_index < 3; repeat_index++)
      for (int node = 0; node <= CHANNELS; node++) begin
        address = (node == NODE_TOP) ? REG_SEQ_START : REG_MIN_PULSE;
        read_after_write(node, address, 32'(12 * node + repeat_index + 1), 32'(12 * node + repeat_index + 5), 8);
        wait_ring(repeat_index);
      end

    // two writes in order, and a read of another node behind a write
    frames.push_back(write_frame(2, REG_BASE_A, 32'h0001_1111));
    frames.push_back(write_frame(2, REG_BASE_A, 32'h0002_2222));
    frames.push_back(read_frame(3, REG_BASE_A));
    frames.push_back(write_frame(NODE_TOP, REG_DESKEW + 1, 32'h0000_1234));
    frames.push_back(read_frame(4, REG_MIN_PULSE));
    exchange(frames);
    foreach (frames[f])
      expect_value($sformatf("status of frame %0d to node %0d", f, frames[f].node), frames[f].status, STATUS_ACK);
    expect_value("BASE_A of channel 2 read behind a write to channel 1", frames[2].read_data, 0);
    expect_value("MIN_PULSE of channel 3 read behind a write to the top", frames[4].read_data, 32'(12 * 4 + 2 + 5));
    expect_register(2, REG_BASE_A, 32'h0002_2222, "BASE_A after two writes");
    expect_register(NODE_TOP, REG_DESKEW + 1, 32'h0000_1234, "DESKEW1");

    // Data bytes that arrive while the last write is still in its handshake must not be written
    // in part. At its own period the core ends that handshake before the next frame's data arrive,
    // so the core clock is slowed for this sweep, and the gaps move the data across the end.
    nominal_period = core_period;
    @(negedge clk_core);
    core_period = SLOW_FACTOR * nominal_period;
    for (int node = 0; node <= CHANNELS; node++) begin
      address = (node == NODE_TOP) ? REG_SEQ_START : REG_RATE;
      for (int gap = 0; gap < 8; gap++)
        write_after_write(node, address, 32'h1020_3040 * (gap + 1) + 32'(node),
                          32'hA5C3_E1F7 ^ (32'h0101_0101 * 32'(gap + 8 * node)), gap);
    end
    @(negedge clk_core);
    core_period = nominal_period;
    for (int c = 0; c < CHANNELS; c++)
      write_register(c + 1, REG_RATE, 32'hFFFF_FFFF);
  endtask

  task automatic test_loads();
    bit [31:0] value;
    bit [63:0] rows [$];
    bit refused;
    longint start;
    ring_frame_t frames [$];

    ring_basics();

    // broadcast and channel writes
    load_random_words(1, 0, 0, 8, 3000);
    load_random_words(0, 1, 2, 4, 3000);
    expect_read_back(1, SELECT_RECORDS, 3, "channel write");
    expect_read_back(0, SELECT_RECORDS, 3, "broadcast kept beside a channel write");
    expect_read_back(2, SELECT_RECORDS, 6, "broadcast");
    expect_read_back(3, SELECT_RECORDS, 0, "broadcast");
    expect_load_status(0, "LD_STATUS after loads");

    // both tables, select 3
    rows.push_back(random_row());
    load_rows(0, 2, 5, rows);
    load(2, 0, SELECT_TABLE_B, 13, '{32'h0123_4567});
    expect_read_back(2, SELECT_TABLE_A, 10, "table A after a write with select 1");
    expect_read_back(2, SELECT_TABLE_B, 11, "table B after a write with select 2");
    expect_read_back(2, SELECT_TABLE_A, 13, "table A after a write with select 2");
    load(2, 0, SELECT_NONE, 10, '{32'hFFFF_FFFF});
    expect_read_back(2, SELECT_TABLE_B, 10, "table B after a write with select 3");
    expect_read_back(2, SELECT_NONE, 10, "read-back with select 3");

    // address wrap
    load(3, 0, SELECT_RECORDS, 1023, '{32'hCAFE_0001, 32'hCAFE_0002});
    expect_register(NODE_TOP, REG_LD_ADDR, ld_address(3, SELECT_RECORDS, 1), "LD_ADDR after a wrap");
    expect_read_back(3, SELECT_RECORDS, 1023, "last word");
    expect_read_back(3, SELECT_RECORDS, 0, "word after the wrap");

    // load, then arm
    rows.delete();
    rows.push_back(unity_row());
    load_rows(1, 0, 0, rows);
    load_random_words(1, 0, 0, 8, 3000);
    configure(0, 32'hFFFF_FFFF, 0, 15, 5000, 7000, 0);
    configure(1, 32'hFFFF_FFFF, 0, 15, 5000, 7000, 0);
    full_patterns(4'b0011);
    start = cycle + 2 * arm_lead();
    write_start(start);
    frames.push_back(write_frame(NODE_TOP, REG_LD_ADDR, ld_address(0, SELECT_RECORDS, 1)));
    frames.push_back(write_frame(NODE_TOP, REG_LD_WDATA, 32'h7000_7000));
    frames.push_back(write_frame(NODE_TOP, REG_SEQ_ARM, 32'h1));
    exchange(frames);
    foreach (frames[f])
      expect_value($sformatf("status of load and arm frame %0d", f), frames[f].status, STATUS_ACK);
    channel_model[0].write_word(1, 32'h7000_7000);
    begin_playback(0, "load then arm", start);
    expect_load_status(0, "LD_STATUS after a load then an arm");

    // arm, then load
    frames.delete();
    frames.push_back(write_frame(NODE_TOP, REG_SEQ_ARM, 32'h2));
    frames.push_back(write_frame(NODE_TOP, REG_LD_ADDR, ld_address(1, SELECT_RECORDS, 1)));
    frames.push_back(write_frame(NODE_TOP, REG_LD_WDATA, 32'h6000_6000));
    exchange(frames);
    foreach (frames[f])
      expect_value($sformatf("status of arm and load frame %0d", f), frames[f].status, STATUS_ACK);
    begin_playback(1, "arm then load", start);
    expect_load_status(1, "LD_STATUS after an arm then a load");

    // refused while armed
    load(1, 0, SELECT_RECORDS, 2, '{32'h1111_1111});
    channel_model[1].write_word(2, channel_model[1].read_word(2));
    expect_load_status(1, "LD_STATUS after a load to an armed channel");
    write_register(NODE_TOP, REG_LD_ADDR, ld_address(0, SELECT_RECORDS, 3) | LD_ALL_CHANNELS);
    write_register(NODE_TOP, REG_LD_WDATA, 32'h2222_2222);
    expect_load_status(1, "LD_STATUS after a broadcast with channels armed");
    expect_read_back(2, SELECT_RECORDS, 5, "read-back with the broadcast bit set", 1);
    expect_load_status(0, "LD_STATUS after a read-back with the broadcast bit set");

    // refused while playing
    wait_until(start + 30);
    write_register(NODE_TOP, REG_LD_ADDR, ld_address(0, SELECT_TABLE_A, 0));
    write_register(NODE_TOP, REG_LD_WDATA, 32'h3333_3333);
    expect_load_status(1, "LD_STATUS after a load to a playing channel");
    wait_until(start + 200);
    stop_channels(4'h3);
    judge();
    expect_read_back(2, SELECT_RECORDS, 3, "word kept after a refused broadcast");
    expect_read_back(0, SELECT_TABLE_A, 0, "row kept after a refused load");
    expect_read_back(1, SELECT_RECORDS, 1, "word kept after a refused load");

    // second arm, settings kept for the next
    configure(2, 32'hFFFF_FFFF, 0, 15, 5000, 7000, 0);
    full_patterns(4'b0100);
    arm_and_start(4'b0100, "second arm", start);
    write_register(3, REG_BASE_A, 32'd9000);
    channel_model[2].base_a = 20'd9000;
    write_register(NODE_TOP, REG_SEQ_ARM, 32'h4);
    wait_until(start + 60);
    stop_channels(4'b0100);
    judge();
    arm_and_start(4'b0100, "settings of the next arming", start);
    wait_until(start + 60);
    stop_channels(4'b0100);
    judge();

    // every macro of every channel after playback
    for (int c = 0; c < CHANNELS; c++) begin
      expect_read_back(c, SELECT_RECORDS, 6, "even word after playback");
      expect_read_back(c, SELECT_RECORDS, 4, "second even word after playback");
      expect_read_back(c, SELECT_RECORDS, 7, "odd word after playback");
      expect_read_back(c, SELECT_RECORDS, 5, "second odd word after playback");
      for (int half = 0; half < 2; half++) begin
        expect_read_back(c, SELECT_TABLE_A, half, "table A after playback");
        expect_read_back(c, SELECT_TABLE_B, half, "table B after playback");
      end
    end

    // refused in MBIST mode
    mbist_en = 1'b1;
    wait_cycles(10);
    for (int c = 0; c < CHANNELS; c++)
      channel_model[c].forget_memory();
    load(0, 0, SELECT_RECORDS, 0, '{32'h4444_4444});
    expect_load_status(1, "LD_STATUS after a load in MBIST mode");
    read_back(0, SELECT_RECORDS, 0, value, refused);
    expect_value("LD_STATUS.refused after a read-back in MBIST mode", refused, 1);
    write_register(NODE_TOP, REG_LD_STATUS, LD_REFUSED);
    write_register(NODE_TOP, REG_SEQ_ARM, 32'h8);
    seq_flags[7] = 1;
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h1000, "SEQ_STATUS after an arm in MBIST mode");
    mbist_en = 1'b0;
    wait_cycles(20);
    expect_value("mbist_done after an aborted run", mbist_done, 0);
    expect_stopped("loads");
    expect_seq_flags("loads");
    expect_load_status(0, "LD_STATUS at the end");
    judge();
  endtask

  // CORE RESET
  // reads across a core reset
  realtime entered_time;
  realtime left_time;
  bit      traffic_stop;
  int      refused_in_reset;

  task automatic core_reset_traffic();
    int node = 0;
    bit [7:0] address;
    ring_frame_t frames [$];
    realtime settle = 10 * RING_PERIOD;   // the ring learns of a core reset through a synchronizer
    while (!traffic_stop) begin
      address = (node == 0) ? REG_SEQ_START : REG_RATE;
      frames.delete();
      frames.push_back(read_frame(node, address));
      frames.push_back(read_frame(node, REG_ID));
      exchange(frames);
      expect_value($sformatf("ID status of node %0d during core reset traffic", node), frames[1].status, STATUS_ACK);
      expect_value($sformatf("ID of node %0d during core reset traffic", node), frames[1].read_data, id_of(node));
      if (frames[0].sent_time > entered_time + settle && frames[0].return_time < left_time) begin
        if (frames[0].status != (STATUS_ACK | STATUS_NOT_READY))
          fail($sformatf("read of node %0d in core reset has status %h, expected NOT_READY", node, frames[0].status));
        refused_in_reset++;
      end else if (frames[0].sent_time > left_time + 8 * RING_PERIOD || frames[0].return_time < entered_time) begin
        if (frames[0].status != STATUS_ACK)
          fail($sformatf("read of node %0d sent %0.1f ring cycles after the core domain left reset has status %h", node,
                         (frames[0].sent_time - left_time) / RING_PERIOD, frames[0].status));
      end else if (!(frames[0].status inside {STATUS_ACK, STATUS_ACK | STATUS_NOT_READY, STATUS_ACK | STATUS_LATE})) begin
        fail($sformatf("read of node %0d across a core reset edge has status %h", node, frames[0].status));
      end
      node = (node + 1) % (CHANNELS + 1);
    end
  endtask

  task automatic test_core_reset();
    bit [63:0] rows [$];
    longint start;
    longint entered;
    ring_frame_t result;
    bit [31:0] value;

    ring_basics();
    load_random_words(1, 0, 0, 16, 2000);
    load_random_words(0, 2, 16, 8, 2000);
    rows.push_back(random_row());
    load_rows(1, 0, 0, rows);
    rows.delete();
    rows.push_back(random_row());
    load_rows(1, 0, 32, rows);
    for (int c = 0; c < CHANNELS; c++) begin
      configure(c, 32'h7FFF_FFFF, 2 * c, 2 * c + 20, 7000 + 100 * c, 8000, 250);
      set_deskew(c, 300 * c - 500);
    end
    full_patterns(4'hF);
    arm_and_start(4'hF, "before core reset", start);
    wait_until(start + 100);

    // reset in mid-traffic
    entered_time = 1.0e12;
    left_time = 1.0e12;
    traffic_stop = 0;
    refused_in_reset = 0;
    fork
      core_reset_traffic();
      begin
        wait_ring(7);
        assert_core_reset(entered);
        entered_time = $realtime + core_period;
        cut_playbacks(entered - LATENCY, entered - LATENCY);
        while (cycle < entered + 300) begin
          @(negedge clk_core);
          if (cycle >= entered && (mbist_done !== 1'b0 || mbist_fail !== 1'b0 || edge_out !== '0)) begin
            fail("edge_out, mbist_done or mbist_fail is not zero in core reset");
            break;
          end
        end
        left_time = $realtime + 2 * core_period;
        release_core_reset();
        wait_until(count_zero);
        wait_ring(60);
        traffic_stop = 1;
      end
    join
    if (refused_in_reset == 0)
      fail("no frame fell wholly inside the core reset");
    judge();
    forget_settings();

    // write right after the reset
    assert_core_reset(entered);
    wait_cycles(30);
    release_core_reset();
    wait_until(count_zero);
    access(1, 1, REG_BASE_A, 32'h000A_BCDE, result);
    if (result.status == STATUS_ACK)
      channel_model[0].base_a = 20'hABCDE;
    else if (result.status != (STATUS_ACK | STATUS_NOT_READY))
      fail($sformatf("write right after core reset has status %h", result.status));
    wait_ring(8);
    expect_register(1, REG_BASE_A, 32'(channel_model[0].base_a), "BASE_A written right after core reset");

    // settings cleared, SRAMs kept
    for (int c = 1; c < CHANNELS; c++) begin
      expect_register(c + 1, REG_RATE, 32'hFFFF_FFFF, $sformatf("RATE of channel %0d after core reset", c));
      expect_register(c + 1, REG_LOOP, 32'h07FF_0000, $sformatf("LOOP of channel %0d after core reset", c));
      expect_register(c + 1, REG_MIN_PULSE, 32'h0, $sformatf("MIN_PULSE of channel %0d after core reset", c));
      expect_register(NODE_TOP, REG_DESKEW + 8'(c), 32'h0, $sformatf("DESKEW%0d after core reset", c));
    end
    expect_register(NODE_TOP, REG_SEQ_START, 32'h0, "SEQ_START after core reset");
    expect_register(NODE_TOP, REG_LD_ADDR, 32'h0, "LD_ADDR after core reset");
    expect_stopped("core reset");
    expect_seq_flags("core reset");
    for (int c = 0; c < CHANNELS; c++)
      expect_channel_flags(c);
    expect_read_back(2, SELECT_RECORDS, 17, "record after core reset");
    expect_read_back(1, SELECT_TABLE_B, 65, "coefficient after core reset");

    for (int c = 0; c < CHANNELS; c++)
      configure(c, 32'h7FFF_FFFF, 2 * c + 1, 2 * c + 24, 6000, 9000, 150);
    arm_and_start(4'hF, "after core reset", start);
    wait_until(start + 100);

    // TEST MODE
    // With test_mode high the reset pin acts at once, so the outputs are zero in the cycle in which
    // it falls, and the ring refuses core registers from the next frame on.
    @(negedge clk_core);
    test_mode = 1'b1;
    wait_cycles(4);
    rst_core_n = 1'b0;
    #1;
    entered = cycle;
    cut_playbacks(entered - LATENCY, entered - LATENCY);
    if (edge_out !== '0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("edge_out, mbist_done or mbist_fail is not zero just after the reset pin fell in test mode");

    // A pulse between two clock edges must clear as much as a long one.
    #2;
    rst_core_n = 1'b1;
    forget_settings();
    wait_cycles(20);
    judge();
    for (int c = 0; c < CHANNELS; c++)
      expect_register(c + 1, REG_CH_STATUS, 32'h0, $sformatf("CH_STATUS of channel %0d after a short reset", c));
    expect_register(NODE_TOP, REG_SEQ_START, 32'h0, "SEQ_START after a short reset");

    @(negedge clk_core);
    rst_core_n = 1'b0;
    #1;
    access(2, 0, REG_RATE, 0, result);
    expect_value("status of a read in core reset in test mode", result.status, STATUS_ACK | STATUS_NOT_READY);
    release_core_reset();
    forget_settings();
    wait_ring(20);
    @(negedge clk_core);
    test_mode = 1'b0;
    expect_stopped("core reset in test mode");
    judge();
  endtask

  // RING RESET
  task automatic test_ring_reset();
    bit [63:0] rows [$];
    longint start;
    bit [31:0] old_rate;
    bit [31:0] new_rate;
    bit [31:0] value;
    ring_frame_t frames [$];

    load_random_words(1, 0, 0, 16, 2000);
    rows.push_back(random_row());
    load_rows(1, 0, 0, rows);
    for (int c = 0; c < CHANNELS; c++) begin
      configure(c, 32'hFFFF_FFFF, c, c + 12, 7000, 8000 + 100 * c, 200);
      set_deskew(c, 250 * c);
    end
    full_patterns(4'hF);
    arm_and_start(4'hF, "through ring resets", start);
    wait_until(start + 20);

    // resets across a write handshake
    for (int offset = 0; offset < 8; offset++) begin
      old_rate = channel_model[2].rate;
      new_rate = ~old_rate ^ (32'h0101_0101 << offset);   // every byte changes
      frames.delete();
      frames.push_back(write_frame(3, REG_RATE, new_rate));
      host.loss_allowed = 1;
      fork
        exchange(frames);
        begin
          // The status word passes node 3 about eight ring cycles after it was sent.
          wait_ring(12 + 6 + offset);
          ring_rst_n = 1'b0;

          // idle from the second rising edge that samples the pin low
          repeat (2) @(posedge ring_clk);
          repeat (6) begin
            #1;
            if (ring_out !== 10'd0)
              fail($sformatf("ring_out is %h in ring reset", ring_out));
            @(posedge ring_clk);
          end
        end
      join
      host.loss_allowed = 0;
      host.forget();
      ring_rst_n = 1'b1;

      // first ring cycle after the reset
      @(posedge ring_clk);
      @(posedge ring_clk);
      read_register(3, REG_RATE, value);
      if (value == new_rate)
        channel_model[2].rate = new_rate;
      else if (value != old_rate)
        fail($sformatf("RATE of channel 2 reads %h after a ring reset, neither %h nor %h", value, old_rate, new_rate));
      if (value == new_rate)
        $display("ring reset %0d cycles into the handshake: the write was performed", offset);
      else
        $display("ring reset %0d cycles into the handshake: the write was dropped", offset);
    end

    // A ring reset in test mode acts at once and cuts the frame in flight.
    @(negedge clk_core);
    test_mode = 1'b1;
    frames.delete();
    frames.push_back(read_frame(2, REG_ID));
    host.loss_allowed = 1;
    fork
      exchange(frames);
      begin
        wait_ring(16);
        if (ring_out === 10'd0)
          fail("no word on ring_out ahead of the ring reset in test mode");
        ring_rst_n = 1'b0;
        #1;
        if (ring_out !== 10'd0)
          fail($sformatf("ring_out is %h just after the ring reset pin fell in test mode", ring_out));
      end
    join
    host.loss_allowed = 0;
    host.forget();
    ring_rst_n = 1'b1;
    wait_ring(4);

    // The pin falls while the status word of a write sits in node 1, which takes it two ring cycles
    // after the top stop. The frame is lost before its status word has passed the node, so the write
    // must not be performed.
    old_rate = channel_model[0].rate;
    frames.delete();
    frames.push_back(write_frame(1, REG_RATE, ~old_rate));
    host.loss_allowed = 1;
    fork
      exchange(frames);
      begin
        wait_ring(12 + 4);
        ring_rst_n = 1'b0;
      end
    join
    host.loss_allowed = 0;
    host.forget();
    ring_rst_n = 1'b1;
    wait_ring(4);
    expect_register(1, REG_RATE, old_rate, "RATE of channel 0 after its write frame was cut in test mode");
    @(negedge clk_core);
    test_mode = 1'b0;

    expect_register(NODE_TOP, REG_RING_STATUS, 32'h1, "RING_STATUS after ring resets");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_register(c + 1, REG_BASE_B, 32'(8000 + 100 * c), $sformatf("BASE_B of channel %0d after ring resets", c));
      expect_register(NODE_TOP, REG_DESKEW + 8'(c), 32'(16'(250 * c)), $sformatf("DESKEW%0d after ring resets", c));
      expect_register(c + 1, REG_CH_STATUS, 32'h7, $sformatf("CH_STATUS of channel %0d after ring resets", c));
    end
    wait_until(start + 600);
    stop_channels(4'hF);
    judge();
    write_register(3, REG_RATE, 32'hFFFF_FFFF);
    channel_model[2].rate = 32'hFFFF_FFFF;
    arm_and_start(4'hF, "after ring resets", start);
    wait_until(start + 60);
    stop_channels(4'hF);
    judge();
    expect_stopped("ring reset");
  endtask

  // MBIST DURING PLAYBACK
  task automatic test_mbist_play();
    bit [63:0] rows [$];
    longint start;
    longint rise;
    longint done_at;

    load_random_words(1, 0, 0, 16, 2000);
    rows.push_back(random_row());
    load_rows(1, 0, 0, rows);
    for (int c = 0; c < CHANNELS; c++)
      configure(c, 32'hFFFF_FFFF, 2 * c, 2 * c + 9, 7000, 8000, 200);
    full_patterns(4'hF);
    arm_and_start(4'hF, "until MBIST", start);
    wait_until(start + 150);

    mbist_en = 1'b1;
    rise = cycle;
    cut_playbacks(rise - LATENCY, rise + STOP_CYCLES);
    for (int c = 0; c < CHANNELS; c++)
      channel_model[c].forget_memory();
    wait_cycles(60);
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h1000, "SEQ_STATUS after MBIST began during playback");
    judge();
    for (int c = 1; c < CHANNELS; c++)
      if (finished[c].stop != finished[0].stop)
        fail($sformatf("channel %0d stopped at cycle %0d, channel 0 at %0d", c, finished[c].stop, finished[0].stop));
    wait_mbist_done(rise, done_at);
    expect_value("mbist_fail", mbist_fail, 0);
    mbist_en = 1'b0;
    wait_cycles(100);
    expect_stopped("after MBIST");
    judge();

    load_random_words(1, 0, 0, 16, 2000);
    load_rows(1, 0, 0, rows);
    arm_and_start(4'hF, "after MBIST", start);
    wait_until(start + 100);
    stop_channels(4'hF);
    judge();
    for (int c = 0; c < CHANNELS; c++)
      expect_channel_flags(c);
  endtask

  // START
  task automatic test_start();
    bit [63:0] rows [$];
    bit [19:0] vectors [$];
    longint start;
    ring_frame_t frames [$];

    load_random_words(1, 0, 0, 16, 2000);
    load(2, 0, SELECT_RECORDS, 0, '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0});
    rows.push_back(random_row());
    load_rows(1, 0, 0, rows);
    rows.delete();
    rows.push_back(random_row());
    load_rows(1, 0, 32, rows);
    rows.delete();
    rows.push_back(unity_row());
    load_rows(0, 2, 0, rows);
    configure(0, 32'hFFFF_FFFF, 0, 15, 7000, 8000, 200);
    configure(1, 32'hFFFF_FFFF, 1, 14, 7500, 8500, 300);
    configure(2, 32'hFFFF_FFFF, 0, 15, 0, 0, 4095);
    configure(3, 32'hFFFF_FFFF, 2, 29, 6000, 9000, 100);
    full_patterns(4'b1011);

    // Channel 2 sees late edges in every cycle before its start, then edges at 0.
    driver.mode[2] = PATTERN_SCRIPT;
    driver.clear(2);
    start = cycle + 3 * arm_lead();
    for (longint at = cycle; at < start; at++)
      driver.place(2, at, '{{code(1, 0, 255), code(1, 1, 255)}});
    driver.place(2, start, '{{code(1, 0, 0), code(1, 1, 0)}, {code(1, 1, 0), code(1, 0, 3)}, 20'd0, {code(1, 1, 2), code(1, 1, 1)}});

    // Channels 0 and 2 armed in one frame, channel 1 in a later one; all start together.
    write_start(start);
    arm(4'b0101, "armed first", start);
    arm(4'b0010, "armed later", start);

    // A second SEQ_ARM of an armed channel has no effect, and RATE written meanwhile waits.
    write_register(1, REG_RATE, 32'h7FFF_FFFF);
    channel_model[0].rate = 32'h7FFF_FFFF;
    write_register(NODE_TOP, REG_SEQ_ARM, 32'h1);

    // Channel 3 is armed after the decision, which is taken 15 cycles ahead of the start. A write is
    // performed after its status word has passed the node, so a status word sent from start - 14 on
    // is late enough. The channel then stays armed for the next match, without a flag.
    wait_until(start - 8 - int'(12.5 * RING_PERIOD / core_period));
    frames.push_back(write_frame(NODE_TOP, REG_SEQ_ARM, 32'h8));
    exchange(frames);
    expect_value("status of the late arm", frames[0].status, STATUS_ACK);
    if (frames[0].status_cycle < start - 14 || frames[0].status_cycle > start)
      fail($sformatf("the late arm's status word was sent in cycle %0d, %0d cycles before the start", frames[0].status_cycle,
                     start - frames[0].status_cycle));
    wait_until(start + 30);
    expect_masked(4, REG_CH_STATUS, 32'h1, 32'h5, "CH_STATUS of a channel armed after the decision");
    wait_until(start + 80);
    expect_register(4, REG_CH_STATUS, 32'h3, "CH_STATUS of a channel waiting for the next match");
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h07FF, "SEQ_STATUS with three channels playing and one waiting");
    expect_seq_flags("start");
    stop_channels(4'b1111);
    judge();

    // The next arming takes the RATE written while channel 0 was armed. The arm is sent as late as
    // the bench can be sure that it reaches the core domain 80 cycles ahead of the start.
    start = cycle + 2 * arm_lead();
    write_start(start);
    wait_until(start - SURE_START - RESPONSE_CYCLES - int'(25 * RING_PERIOD / core_period));
    frames.delete();
    frames.push_back(write_frame(NODE_TOP, REG_SEQ_ARM, 32'h9));
    exchange(frames);
    expect_value("status of an arm just in time", frames[0].status, STATUS_ACK);
    if (frames[0].return_cycle + RESPONSE_CYCLES > start - SURE_START)
      fail($sformatf("the arm returned in cycle %0d, too late for a sure start in cycle %0d", frames[0].return_cycle, start));
    begin_playback(0, "after a second arm", start);
    begin_playback(3, "armed just in time", start);
    wait_until(start + 60);
    stop_channels(4'b1001);
    judge();
    expect_stopped("start");
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    power_on();
    case (test)
      "workload":    test_workload();
      "mbist":       test_mbist(0);
      "mbist_fault": test_mbist(1);
      "loops":       test_loops();
      "rates":       test_rates();
      "guard":       test_guard();
      "loads":       test_loads();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "mbist_play":  test_mbist_play();
      "start":       test_start();
      "ring_order":  test_ring_order();
      default:       fail($sformatf("no test named %s", test));
    endcase
    judge();
    errors += host.errors + edge_check.errors;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog: %s ran past %0.1f ms", test, WATCHDOG_NS / 1.0e6);
    $finish;
  end

endmodule
