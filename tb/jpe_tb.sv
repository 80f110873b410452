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

  task automatic clear_channel_flags(int channel, bit [FLAGS-1:0] mask = '1);
    write_register(channel + 1, REG_CH_FLAGS, 32'(mask));
    channel_model[channel].flags &= ~mask;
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

  // SHORT CORE RESETS
  // A frame's status word leaves node n 13 + 2n ring cycles after node 0 took its header, because
  // every stop takes two ring cycles.
  localparam int PULSE_LONGEST = 7;       // core cycles low
  localparam int LEAD_FIRST    = 16;      // core cycles from the reset to the status word leaving its node
  localparam int LEAD_LAST     = 4;
  localparam int PULSE_LOAD    = 0;
  localparam int PULSE_ARM     = 1;
  localparam int PULSE_SETTING = 2;

  localparam bit [31:0] PULSE_WORD_0   = 32'h1111_1111;   // channel 0 word 0
  localparam bit [31:0] PULSE_WORD_500 = 32'h2222_2222;   // channel 2 word 500
  localparam bit [31:0] PULSE_DATA     = 32'hCAFE_0000;
  localparam bit [31:0] PULSE_RATE     = 32'h1234_5678;

  int pulse_cycles;
  int pulse_lead;
  int pulse_node;
  int pulse_channel = 2;   // channel of the RATE write
  int pulse_performed;
  int pulse_cases;

  // The pin falls on a falling clock edge and stays low for whole cycles, so that exactly
  // pulse_cycles rising edges sample it low, the first pulse_lead cycles (within half a cycle)
  // before the status word leaves its node.
  task automatic pulse_core_reset();
    realtime leaves;
    do
      @(posedge ring_clk);
    while (ring_in[9:8] != 2'd1);
    leaves = $realtime + (13 + 2 * pulse_node) * RING_PERIOD;
    #(leaves - (pulse_lead + 1) * core_period - $realtime);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (pulse_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    count_zero = cycle + 2;
  endtask

  task automatic core_pulse_case(int kind);
    ring_frame_t frames [$];
    string       name;
    bit [31:0]   value;
    bit          refused;

    case (kind)
      PULSE_LOAD: name = "LD_WDATA";
      PULSE_ARM:  name = "SEQ_ARM";
      default:    name = $sformatf("RATE of channel %0d", pulse_channel);
    endcase
    if (pulse_lead >= 0)
      name = $sformatf("%s caught by a core reset of %0d cycles %0d cycles ahead of its status word", name, pulse_cycles, pulse_lead);
    else
      name = $sformatf("%s caught by a core reset of %0d cycles %0d cycles after its status word", name, pulse_cycles, -pulse_lead);
    pulse_node = (kind == PULSE_SETTING) ? pulse_channel + 1 : NODE_TOP;
    if (kind == PULSE_LOAD) begin
      write_register(NODE_TOP, REG_LD_ADDR, ld_address(2, SELECT_RECORDS, 500));
      wait_ring(8);
    end
    case (kind)
      PULSE_LOAD: frames.push_back(write_frame(NODE_TOP, REG_LD_WDATA, PULSE_DATA));
      PULSE_ARM:  frames.push_back(write_frame(NODE_TOP, REG_SEQ_ARM, 32'h4));
      default:    frames.push_back(write_frame(pulse_channel + 1, REG_RATE, PULSE_RATE));
    endcase
    fork
      exchange(frames);
      pulse_core_reset();
    join
    forget_settings();
    wait_until(count_zero);
    wait_ring(8);
    pulse_cases++;
    if (!(frames[0].status inside {STATUS_ACK, STATUS_ACK | STATUS_NOT_READY, STATUS_ACK | STATUS_LATE}))
      fail($sformatf("%s: status %h", name, frames[0].status));

    // made before the reset or not at all
    case (kind)
      PULSE_LOAD: begin
        expect_register(NODE_TOP, REG_LD_ADDR, 32'h0, $sformatf("%s: LD_ADDR", name));
        read_back(0, SELECT_RECORDS, 0, value, refused);
        if (refused)
          fail($sformatf("%s: the read-back of channel 0 word 0 was refused", name));
        else if (value != channel_model[0].read_word(0)) begin
          fail($sformatf("%s: channel 0 word 0 reads back %h, expected %h", name, value, channel_model[0].read_word(0)));
          load(0, 0, SELECT_RECORDS, 0, '{channel_model[0].read_word(0)});
        end
        read_back(2, SELECT_RECORDS, 500, value, refused);
        if (refused)
          fail($sformatf("%s: the read-back of channel 2 word 500 was refused", name));
        else if (value == PULSE_DATA) begin
          pulse_performed++;
          if (frames[0].status != STATUS_ACK)
            fail($sformatf("%s: the load was made although its status was %h", name, frames[0].status));
          load(2, 0, SELECT_RECORDS, 500, '{PULSE_WORD_500});
        end else if (value != channel_model[2].read_word(500)) begin
          fail($sformatf("%s: channel 2 word 500 reads back %h, expected %h or %h", name, value, channel_model[2].read_word(500),
                         PULSE_DATA));
          load(2, 0, SELECT_RECORDS, 500, '{PULSE_WORD_500});
        end
      end
      PULSE_ARM: begin
        read_register(NODE_TOP, REG_SEQ_STATUS, value);
        if (value != 32'h0)
          fail($sformatf("%s: SEQ_STATUS reads %h after the reset, expected 0", name, value));
        for (int c = 0; c < CHANNELS; c++)
          expect_register(c + 1, REG_CH_STATUS, 32'h0, $sformatf("%s: CH_STATUS of channel %0d", name, c));
        expect_register(NODE_TOP, REG_SEQ_FLAGS, 32'h0, $sformatf("%s: SEQ_FLAGS", name));
        if (value != 32'h0)
          write_register(NODE_TOP, REG_SEQ_STOP, 32'hF);
      end
      default: begin
        read_register(pulse_channel + 1, REG_RATE, value);
        if (value != channel_model[pulse_channel].rate) begin
          fail($sformatf("%s: RATE of channel %0d reads %h after the reset, expected %h", name, pulse_channel, value,
                         channel_model[pulse_channel].rate));
          write_register(pulse_channel + 1, REG_RATE, channel_model[pulse_channel].rate);
        end
      end
    endcase
  endtask

  task automatic test_core_reset_pulse();
    load(0, 0, SELECT_RECORDS, 0, '{PULSE_WORD_0});
    load(2, 0, SELECT_RECORDS, 500, '{PULSE_WORD_500});
    pulse_performed = 0;
    pulse_cases = 0;
    for (int kind = PULSE_LOAD; kind <= PULSE_SETTING; kind++)
      for (pulse_cycles = 1; pulse_cycles <= PULSE_LONGEST; pulse_cycles++)
        for (pulse_lead = LEAD_FIRST; pulse_lead >= LEAD_LAST; pulse_lead--)
          core_pulse_case(kind);

    // resets in the write's handshake, after its status word
    pulse_cycles = 1;
    for (pulse_lead = 0; pulse_lead >= -40; pulse_lead -= 4)
      core_pulse_case(PULSE_LOAD);
    $display("core_reset_pulse: %0d cases, the load was made before the reset in %0d", pulse_cases, pulse_performed);
    expect_read_back(0, SELECT_RECORDS, 0, "channel 0 word 0 after short core resets");
    expect_read_back(2, SELECT_RECORDS, 500, "channel 2 word 500 after short core resets");
    expect_register(NODE_TOP, REG_LD_ADDR, ld_address(2, SELECT_RECORDS, 500), "LD_ADDR after the last read-back");
    expect_stopped("core_reset_pulse");
    expect_seq_flags("core_reset_pulse");

    every_node_in_reset();

    // short resets at the last node
    pulse_channel = CHANNELS - 1;
    pulse_cycles = 1;
    for (pulse_lead = LEAD_FIRST; pulse_lead >= LEAD_LAST; pulse_lead -= 2)
      core_pulse_case(PULSE_SETTING);
    pulse_channel = 2;
    expect_register(CHANNELS, REG_RATE, 32'hFFFF_FFFF, "RATE of channel 3 after short core resets");
    expect_stopped("core_reset_pulse at node 4");
  endtask

  // LONG CORE RESET AT EVERY NODE
  // Every frame is sent and answered inside the reset, and frames to one node are five frames
  // apart, so that no frame follows a write at its own node.
  localparam bit [31:0] RESET_DESKEW = 32'h0000_0123;

  function automatic bit [7:0] reset_probe(int node);
    return (node == NODE_TOP) ? REG_DESKEW : REG_RATE;
  endfunction

  function automatic bit [31:0] probe_reset_value(int node);
    return (node == NODE_TOP) ? 32'h0 : 32'hFFFF_FFFF;
  endfunction

  task automatic every_node_in_reset();
    ring_frame_t frames [$];
    longint      entered;
    realtime     settle = 10 * RING_PERIOD;   // the ring learns of a core reset through a synchronizer
    realtime     reset_begin;
    realtime     released;
    realtime     reset_end;
    string       kind;

    for (int node = 0; node <= CHANNELS; node++)
      frames.push_back(read_frame(node, reset_probe(node)));
    for (int node = 0; node <= CHANNELS; node++)
      frames.push_back(read_frame(node, REG_ID));
    for (int node = 0; node <= CHANNELS; node++)
      frames.push_back(write_frame(node, reset_probe(node), (node == NODE_TOP) ? RESET_DESKEW : PULSE_RATE));

    assert_core_reset(entered);
    wait_until(entered);
    reset_begin = $realtime;
    wait_ring(10);
    exchange(frames);
    wait_ring(4);
    released = $realtime;
    release_core_reset();
    forget_settings();

    // answers in reset
    foreach (frames[f]) begin
      kind = (frames[f].address == REG_ID) ? "read of ID" : (frames[f].write ? "write" : "read");
      if (frames[f].sent_time < reset_begin + settle || frames[f].return_time > released)
        fail($sformatf("%s of node %0d was not wholly inside the core reset", kind, frames[f].node));
      if (frames[f].address == REG_ID) begin
        expect_value($sformatf("status of the ID read of node %0d in core reset", frames[f].node), frames[f].status, STATUS_ACK);
        expect_value($sformatf("ID of node %0d in core reset", frames[f].node), frames[f].read_data, id_of(frames[f].node));
      end else begin
        if (frames[f].status != (STATUS_ACK | STATUS_NOT_READY))
          fail($sformatf("%s of node %0d address %h in core reset has status %h, expected NOT_READY", kind, frames[f].node,
                         frames[f].address, frames[f].status));
        if (!frames[f].write && frames[f].read_data != 32'h0)
          fail($sformatf("read of node %0d address %h in core reset returns %h, expected 0", frames[f].node,
                         frames[f].address, frames[f].read_data));
      end
    end
    $display("core_reset_pulse: %0d frames answered in a core reset of %0.1f ring cycles", frames.size(),
             (released - reset_begin) / RING_PERIOD);

    // first reads after the window
    wait_until(count_zero);
    reset_end = $realtime - core_period / 2.0;
    wait_ring(8);
    frames.delete();
    for (int node = 0; node <= CHANNELS; node++)
      frames.push_back(read_frame(node, reset_probe(node)));
    exchange(frames);
    foreach (frames[f]) begin
      if (frames[f].status != STATUS_ACK)
        fail($sformatf("read of node %0d address %h %0.1f ring cycles after the core reset has status %h, expected ACK",
                       frames[f].node, frames[f].address, (frames[f].sent_time - reset_end) / RING_PERIOD, frames[f].status));
      else if (frames[f].read_data != probe_reset_value(frames[f].node))
        fail($sformatf("node %0d address %h reads %h after the core reset, expected its reset value %h", frames[f].node,
                       frames[f].address, frames[f].read_data, probe_reset_value(frames[f].node)));
    end
  endtask

  // SHORT RING RESETS
  // The pin is low for one ring cycle, so the ring domain is in reset for the one cycle that
  // ends at the third rising edge after the fall, and the first frame after it has its header
  // taken at the fourth. Frames are sent from falling edges, so that header leaves the host
  // three ring cycles after the pin fell.
  localparam int RELINK_CYCLES      = 5;    // ring cycles after the reset in which a frame may be LATE
  localparam int RELINK_SLOW_CYCLES = 10;   // the same with a core clock slower than 115 MHz

  int        relink_cycles;
  int        ring_pulse_offset;   // ring cycles from the header of the cut frame to the fall of the pin
  int        ring_pulse_delay;    // ring cycles from the end of the reset to the next header, at least 1
  bit [31:0] start_register;      // SEQ_START as written
  bit [31:0] cut_data;
  int        relink_seen;         // latest header of a LATE read, except those allowed only by the frame ahead
  int        late_behind_late;    // second reads LATE behind a LATE first read
  int        late_behind_seen;    // latest header of such a second read
  realtime   ring_pulse_fall;
  int        next_status [int];

  task automatic pulse_ring_reset();
    do
      @(posedge ring_clk);
    while (ring_in[9:8] != 2'd1);
    repeat (ring_pulse_offset) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_pulse_fall = $realtime;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  function automatic bit [31:0] register_value(int node, bit [7:0] address);
    if (address == REG_ID)
      return id_of(node);
    if (node == NODE_TOP)
      return (address == REG_SEQ_START) ? start_register : 32'(16'(deskew[int'(address - REG_DESKEW)]));
    case (address)
      REG_RATE:   return channel_model[node - 1].rate;
      REG_LOOP:   return channel_model[node - 1].loop_register();
      REG_BASE_A: return 32'(channel_model[node - 1].base_a);
      REG_BASE_B: return 32'(channel_model[node - 1].base_b);
      default:    return 32'(channel_model[node - 1].min_pulse);
    endcase
  endfunction

  // The header is counted in ring cycles from the end of the reset to the edge at which node 0
  // takes it.
  function automatic int header_after_reset(ring_frame_t frame);
    return int'((frame.sent_time - ring_pulse_fall) / RING_PERIOD) - 2;
  endfunction

  function automatic int idle_words(ring_frame_t earlier, ring_frame_t later);
    return int'((later.sent_time - earlier.sent_time) / RING_PERIOD) - 13;
  endfunction

  // A frame fewer than eight idle words behind a write or a LATE read at its node may be LATE,
  // because that access's handshake must first return to idle. The cut frame counts as well, but it
  // is that close to the first read only when the read lies in the relink time anyway.
  function automatic bit handshake_ahead(ring_frame_t previous, ring_frame_t frame);
    if (previous.node != frame.node || idle_words(previous, frame) >= 8)
      return 0;
    return previous.write || (previous.returned && (previous.status & STATUS_LATE) != 0);
  endfunction

  // A read may be LATE, with its data bytes unchanged, in the relink time or close behind a write
  // or a LATE read. An answered read returns its own register.
  function automatic void check_pulse_read(ring_frame_t frame, ring_frame_t previous, bit [31:0] expected, bit [31:0] other,
                                           string name);
    int    header = header_after_reset(frame);
    string ahead = previous.write ? "write" : "read";
    if (!frame.returned) begin
      fail($sformatf("%s: the read of %h taken %0d ring cycles after the reset did not come back", name, frame.address, header));
      return;
    end
    if (frame.status != STATUS_ACK) begin
      if (frame.status != (STATUS_ACK | STATUS_LATE))
        fail($sformatf("%s: the read of %h taken %0d ring cycles after the reset has status %h", name, frame.address, header,
                       frame.status));
      else if (header > relink_cycles && !handshake_ahead(previous, frame))
        fail($sformatf("%s: the read of %h taken %0d ring cycles after the reset is LATE, %0d idle words behind a %s with status %h",
                       name, frame.address, header, idle_words(previous, frame), ahead, previous.status));
      else if (frame.read_data != 32'h0)
        fail($sformatf("%s: the read of %h is LATE with data %h", name, frame.address, frame.read_data));
      if (header > relink_seen && (header <= relink_cycles || !handshake_ahead(previous, frame)))
        relink_seen = header;
    end else if (frame.read_data != expected && frame.read_data != other) begin
      fail($sformatf("%s: the read of %h taken %0d ring cycles after the reset returns %h, expected %h", name, frame.address,
                     header, frame.read_data, expected));
    end
  endfunction

  function automatic bit later_answered(ring_frame_t frame, string name);
    if (!frame.returned || frame.status == STATUS_ACK)
      return 1;
    fail($sformatf("%s: the later read of %h has status %h, expected ACK", name, frame.address, frame.status));
    return 0;
  endfunction

  // The cut access, a read of another register in the first ring cycle after the reset (or
  // ring_pulse_delay cycles later), the cut register right behind it, and both again well after.
  task automatic ring_pulse_case(int node, bit write, bit [7:0] cut_address, bit [7:0] next_address);
    ring_frame_t frames [$];
    ring_frame_t last;
    bit [31:0]   old_value;
    bit [31:0]   outcome;
    bit          outcome_seen = 0;
    string       name;

    name = write ? "write" : "read";
    name = $sformatf("node %0d, %s of %h cut by a ring reset %0d ring cycles after its header", node, name, cut_address,
                     ring_pulse_offset);
    old_value = register_value(node, cut_address);
    cut_data++;
    frames.push_back(write ? write_frame(node, cut_address, cut_data) : read_frame(node, cut_address));
    frames.push_back(read_frame(node, next_address));
    frames.push_back(read_frame(node, cut_address));
    frames[1].gap = ring_pulse_offset - 11 + ring_pulse_delay;
    host.loss_allowed = 1;
    fork
      exchange(frames);
      pulse_ring_reset();
    join
    host.loss_allowed = 0;
    host.forget();

    // first pair
    if (ring_pulse_delay == 1) begin
      if (!next_status.exists(frames[1].status))
        next_status[frames[1].status] = 0;
      next_status[frames[1].status]++;
    end
    if (header_after_reset(frames[1]) != ring_pulse_delay)
      fail($sformatf("%s: the next frame was sent %0.1f ring cycles after the pin fell", name,
                     (frames[1].sent_time - ring_pulse_fall) / RING_PERIOD));
    check_pulse_read(frames[1], frames[0], register_value(node, next_address), register_value(node, next_address), name);
    check_pulse_read(frames[2], frames[1], old_value, write ? cut_data : old_value, name);
    if (frames[1].status == (STATUS_ACK | STATUS_LATE) && frames[2].status == (STATUS_ACK | STATUS_LATE)) begin
      late_behind_late++;
      if (header_after_reset(frames[2]) > late_behind_seen)
        late_behind_seen = header_after_reset(frames[2]);
    end
    if (frames[2].status == STATUS_ACK) begin
      outcome = frames[2].read_data;
      outcome_seen = 1;
    end

    // later pair, which must be answered
    last = frames[2];
    frames.delete();
    frames.push_back(read_frame(node, next_address));
    frames.push_back(read_frame(node, cut_address));
    exchange(frames);
    if (idle_words(last, frames[0]) <= 8)
      fail($sformatf("%s: the later pair was sent only %0d idle words behind the first", name, idle_words(last, frames[0])));
    if (later_answered(frames[0], name))
      check_pulse_read(frames[0], last, register_value(node, next_address), register_value(node, next_address), name);
    if (later_answered(frames[1], name))
      check_pulse_read(frames[1], frames[0], old_value, write ? cut_data : old_value, name);
    if (frames[1].status == STATUS_ACK) begin
      outcome = frames[1].read_data;
      outcome_seen = 1;
    end

    // A cut write whose outcome no read has shown is written again, so that the model knows the register.
    if (write && !outcome_seen) begin
      write_register(node, cut_address, old_value);
      outcome = old_value;
    end
    if (write && node == NODE_TOP)
      start_register = outcome;
    else if (write)
      channel_model[node - 1].rate = outcome;
  endtask

  task automatic test_ring_reset_pulse();
    int launch;
    int nodes [2] = '{NODE_TOP, 4};

    // a value of its own in every register
    for (int c = 0; c < CHANNELS; c++) begin
      configure(c, 32'h5A00_0000 + 32'h0101_0101 * c, 16 + c, 200 + c, 20'h1_2300 + 20'h11 * c, 20'h4_5600 + 20'h11 * c,
                12'h780 + c);
      set_deskew(c, 16'h0C00 + 16'h0011 * c);
    end
    start_register = 32'h3BAD_0000;
    write_register(NODE_TOP, REG_SEQ_START, start_register);
    cut_data = 32'hC0DE_0000;
    relink_seen = 0;
    late_behind_late = 0;
    late_behind_seen = 0;
    relink_cycles = (core_period > 8.695) ? RELINK_SLOW_CYCLES : RELINK_CYCLES;
    next_status.delete();

    // A read is taken at the node with the address word, a write with the status word. The reset
    // comes after the cut frame has entered the ring and sweeps the handshake. With a core period
    // of 30 ns every third ring edge meets the core clock in the same phase, so each case is run
    // from three ring cycle alignments.
    ring_pulse_delay = 1;
    for (int phase = 0; phase < 3; phase++)
      foreach (nodes[n])
        for (int write = 0; write < 2; write++) begin
          launch = 2 * nodes[n] + (write ? 12 : 1);
          for (ring_pulse_offset = (launch > 12 ? launch - 1 : 12); ring_pulse_offset <= launch + 12; ring_pulse_offset++) begin
            do
              wait_ring(1);
            while (host.cycle % 3 != phase);
            ring_pulse_case(nodes[n], write, nodes[n] == NODE_TOP ? REG_SEQ_START : REG_RATE,
                            nodes[n] == NODE_TOP ? REG_DESKEW + 1 : REG_BASE_B);
          end
        end

    // The relink time, from a reset with no access in flight and from one in a write's handshake.
    ring_pulse_offset = 14;
    for (int phase = 0; phase < 3; phase++)
      for (ring_pulse_delay = 2; ring_pulse_delay <= relink_cycles + 2; ring_pulse_delay++) begin
        do
          wait_ring(1);
        while (host.cycle % 3 != phase);
        ring_pulse_case(NODE_TOP, 0, REG_ID, REG_DESKEW + 2);
        do
          wait_ring(1);
        while (host.cycle % 3 != phase);
        ring_pulse_case(NODE_TOP, 1, REG_SEQ_START, REG_DESKEW + 2);
      end
    foreach (next_status[status])
      $display("ring_reset_pulse: %0d reads taken in the first ring cycle after the reset have status %h", next_status[status],
               8'(status));
    $display("ring_reset_pulse: the latest LATE read was taken %0d ring cycles after the reset (limit %0d)", relink_seen,
             relink_cycles);
    $display("ring_reset_pulse: %0d second reads were LATE behind a LATE first read, the latest taken %0d ring cycles after the reset",
             late_behind_late, late_behind_seen);

    // every register at every node
    expect_register(NODE_TOP, REG_SEQ_START, start_register, "SEQ_START after short ring resets");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_register(NODE_TOP, REG_DESKEW + 8'(c), register_value(NODE_TOP, REG_DESKEW + 8'(c)),
                      $sformatf("DESKEW%0d after short ring resets", c));
      expect_register(c + 1, REG_RATE, register_value(c + 1, REG_RATE), $sformatf("RATE of channel %0d after short ring resets", c));
      expect_register(c + 1, REG_LOOP, register_value(c + 1, REG_LOOP), $sformatf("LOOP of channel %0d after short ring resets", c));
      expect_register(c + 1, REG_BASE_A, register_value(c + 1, REG_BASE_A), $sformatf("BASE_A of channel %0d after short ring resets", c));
      expect_register(c + 1, REG_BASE_B, register_value(c + 1, REG_BASE_B), $sformatf("BASE_B of channel %0d after short ring resets", c));
      expect_register(c + 1, REG_MIN_PULSE, register_value(c + 1, REG_MIN_PULSE),
                      $sformatf("MIN_PULSE of channel %0d after short ring resets", c));
    end
    for (int node = 0; node <= CHANNELS; node++)
      expect_register(node, REG_RING_STATUS, 32'h1, $sformatf("RING_STATUS of node %0d after short ring resets", node));
    expect_stopped("ring_reset_pulse");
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

  // CLAMP FLAG
  localparam bit [FLAGS-1:0] CLAMPED = 4'b1000;

  // For the vector on pat_in in cycle n, the guard's flags are seen from cycle n+7 and bit 3 from
  // n+10, and bit 3 is set only if the top is not in MBIST mode in cycle n+8.
  localparam int GUARD_FLAGS_SEEN = 7;
  localparam int CLAMP_FLAG_SEEN  = 10;
  localparam int DRIVEN_DECISION  = 8;
  localparam int LAST_PLAYED      = 7;    // MBIST mode from cycle k still plays the vectors up to k+7

  // One setting of a channel, played in every vector: every record of the case's loop holds the
  // same two offsets, so that at rate 1 with the unity row each edge gets its own offset.
  typedef struct {
    string    name;
    int       base_a;
    int       base_b;
    int       deskew;
    int       offset_a;
    int       offset_b;
    bit [9:0] code_a;
    bit [9:0] code_b;
    bit       clamps;
  } clamp_case_t;

  task automatic script_patterns(bit [3:0] mask);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        driver.mode[c] = PATTERN_SCRIPT;
        driver.clear(c);
      end
  endtask

  task automatic place_repeated(bit [3:0] mask, longint from, int count, bit [19:0] vector);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        for (int i = 0; i < count; i++)
          driver.place(c, from + i, '{vector});
  endtask

  task automatic expect_flags(int channel, bit [FLAGS-1:0] expected, string name);
    expect_register(channel + 1, REG_CH_FLAGS, 32'(expected), $sformatf("%s: CH_FLAGS of channel %0d", name, channel));
  endtask

  // The model's flags after a playback against what the test built the playback to give
  function automatic void expect_model_flags(int channel, bit [FLAGS-1:0] expected, string name);
    if (channel_model[channel].flags != expected)
      fail($sformatf("%s: the model gives channel %0d the flags %b, the test expects %b", name, channel,
                     channel_model[channel].flags, expected));
  endfunction

  // Case k takes records 8k to 8k+7 with its two offsets, and row 0 is the unity row.
  task automatic load_clamp_records(clamp_case_t cases[$]);
    bit [31:0] words [$];
    bit [63:0] rows [$];
    foreach (cases[k])
      repeat (4)
        words.push_back({16'(cases[k].offset_a), 16'(cases[k].offset_b)});
    load(0, 1, SELECT_RECORDS, 0, words);
    rows.push_back(unity_row());
    load_rows(1, 0, 0, rows);
  endtask

  // Every channel plays every case once, starting at another case, so channel 0 meets all of them.
  task automatic play_clamp_cases(string name, clamp_case_t cases[$]);
    localparam int VECTORS = 16;
    longint start;

    load_clamp_records(cases);
    script_patterns(4'hF);
    for (int phase = 0; phase < cases.size(); phase++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int k = (phase + c) % cases.size();
        configure(c, 32'hFFFF_FFFF, 8 * k, 8 * k + 7, cases[k].base_a, cases[k].base_b, 0);
        set_deskew(c, cases[k].deskew);
        driver.clear(c);
      end
      arm_and_start(4'hF, $sformatf("%s, round %0d", name, phase), start);
      for (int c = 0; c < CHANNELS; c++) begin
        int k = (phase + c) % cases.size();
        place_repeated(4'(1 << c), start, VECTORS, {cases[k].code_b, cases[k].code_a});
      end
      wait_until(start + VECTORS + 4);
      stop_channels(4'hF);
      judge();

      for (int c = 0; c < CHANNELS; c++) begin
        int k = (phase + c) % cases.size();
        string what = $sformatf("%s, %s", name, cases[k].name);
        expect_model_flags(c, cases[k].clamps ? CLAMPED : '0, what);
        expect_flags(c, channel_model[c].flags, what);
        if (channel_model[c].flags != 0) begin
          clear_channel_flags(c);
          expect_flags(c, 0, $sformatf("%s, after clearing", what));
        end
      end
    end
  endtask

  // CLAMPS ABOVE AND BELOW
  // Base, deskew, position and offset each decide one case. The partner edge stays within the
  // cycle of the clamped one, or is disabled, so that the guard neither delays nor drops an edge.
  task automatic test_clamp_edges();
    clamp_case_t cases [$];
    cases.push_back('{"edge A above by its offset", 1040000, 500000, 2000, 6000, 0, code(1, 0, 255), code(0, 1, 0), 1});
    cases.push_back('{"edge A below by the deskew", 3000, 5000, -5000, 0, 0, code(1, 1, 10), code(1, 0, 100), 1});
    cases.push_back('{"edge B above by its position", 1046000, 1048000, 0, 0, 0, code(1, 0, 0), code(1, 1, 40), 1});
    cases.push_back('{"edge B below by its offset", 0, 0, 1000, 0, -3000, code(0, 0, 0), code(1, 1, 0), 1});
    cases.push_back('{"edge A at the largest sum", 1048575, 1015808, 32767, 32767, 0, code(1, 1, 255), code(1, 0, 0), 1});
    cases.push_back('{"edge B at the smallest sum", 0, 0, -32768, 0, -32768, code(0, 1, 0), code(1, 0, 0), 1});
    play_clamp_cases("clamp_edges", cases);
  endtask

  // EDGES ON THE LIMITS
  // Sums of exactly 0 and 1048575 set nothing, some of them from a nominal time beyond the limit
  // that the offset brings back. One step further on either side sets the flag.
  task automatic test_clamp_bounds();
    clamp_case_t cases [$];
    cases.push_back('{"both edges at 0", 2000, 3000, -3000, 1000, 0, code(1, 0, 0), code(1, 1, 0), 0});
    cases.push_back('{"both edges at 1048575", 1046575, 1048575, 2000, 0, -2000, code(1, 1, 0), code(1, 0, 0), 0});
    cases.push_back('{"edge A at -1", 0, 0, 0, -1, 0, code(1, 0, 0), code(1, 1, 0), 1});
    cases.push_back('{"edge B at 1048576", 1048575, 1048560, 0, 0, 0, code(1, 0, 0), code(1, 1, 1), 1});
    cases.push_back('{"edge B at -1", 0, 0, -1, 0, 0, code(0, 1, 0), code(1, 0, 0), 1});
    cases.push_back('{"edge A at 1048576", 1048575, 0, 1, 0, 0, code(1, 1, 0), code(0, 0, 0), 1});
    play_clamp_cases("clamp_bounds", cases);
  endtask

  // SETTINGS FOR THE FLAG TESTS
  // Zero offsets, BASE_A 1044000, BASE_B 1048575 and MIN_PULSE 4095. Edge B at position 0 sits
  // exactly on the limit and clamps from position 1 on. The five flag vectors, the first in cycle n,
  // give a clamp in cycle n, a delay in cycle n+2 and a drop in cycle n+4, so bits 0, 3 and 1 are
  // first seen in cycles n+9, n+10 and n+11.
  localparam bit [19:0] CLAMP_VECTOR = {1'b1, 1'b1, 8'd1, 10'd0};   // edge B at position 1

  task automatic place_flag_vectors(bit [3:0] mask, longint first);
    bit [19:0] vectors [$];
    vectors = '{CLAMP_VECTOR,
                20'd0,
                {10'd0, code(1, 0, 0)},
                20'd0,
                {code(1, 1, 0), code(1, 0, 255)}};
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        driver.place(c, first, vectors);
  endtask

  task automatic prepare_flag_playback(bit [3:0] mask);
    bit [63:0] rows [$];
    load(0, 1, SELECT_RECORDS, 0, '{32'd0, 32'd0, 32'd0, 32'd0});
    rows.push_back(unity_row());
    load_rows(1, 0, 0, rows);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        configure(c, 32'hFFFF_FFFF, 0, 7, 1044000, 1048575, 4095);
    script_patterns(mask);
  endtask

  // ENABLES
  // Clamping codes with the enable set reach the channel while it is idle, while it is armed up to
  // the vector before its start, and after its stop. Played vectors clamp only in the disabled edge.
  task automatic test_clamp_masked();
    bit [63:0] rows [$];
    bit [19:0] clamping;
    bit [19:0] played [3];
    longint start;

    load(0, 1, SELECT_RECORDS, 0, '{32'd0, 32'd0, 32'd0, 32'd0});
    rows.push_back(unity_row());
    load_rows(1, 0, 0, rows);
    for (int c = 0; c < CHANNELS; c++)
      configure(c, 32'hFFFF_FFFF, 0, 7, 1048000, 1048000, 0);
    script_patterns(4'hF);

    // Both edges clamp from position 36 on.
    clamping  = {code(1, 1, 255), code(1, 0, 255)};
    played[0] = {code(0, 1, 255), code(1, 0, 20)};
    played[1] = {code(1, 1, 30), code(0, 0, 255)};
    played[2] = {code(1, 1, 10), code(1, 0, 0)};

    place_repeated(4'hF, cycle + 1, 6 * arm_lead(), clamping);
    wait_cycles(100);
    for (int c = 0; c < CHANNELS; c++)
      expect_flags(c, 0, "clamp_masked, idle channel");

    extra_lead = 200;
    arm_and_start(4'hF, "clamp_masked", start);
    extra_lead = 0;
    for (int i = 0; i < 30; i++)
      place_repeated(4'hF, start + i, 1, played[i % 3]);
    place_repeated(4'hF, start + 30, 2 * arm_lead(), played[2]);
    expect_flags(0, 0, "clamp_masked, armed before the start");
    if (cycle >= start)
      fail("clamp_masked: the read of an armed channel came after its start");
    wait_until(start + 40);
    stop_channels(4'hF);
    place_repeated(4'hF, playing[0].stop_high + 1, 200, clamping);
    wait_until(playing[0].stop_high + 150);
    for (int c = 0; c < CHANNELS; c++)
      expect_flags(c, 0, "clamp_masked, after the stop");
    judge();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_model_flags(c, 0, "clamp_masked");
      expect_channel_flags(c);
    end

    // The same codes set the flag once they are played.
    script_patterns(4'hF);
    arm_and_start(4'hF, "clamp_masked, played", start);
    place_repeated(4'hF, start, 4, clamping);
    wait_until(start + 20);
    stop_channels(4'hF);
    judge();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_model_flags(c, CLAMPED, "clamp_masked, played clamping codes");
      expect_channel_flags(c);
    end
  endtask

  // WRITE ONE TO CLEAR
  task automatic test_clamp_flags();
    longint start;

    for (int c = 0; c < CHANNELS; c++)
      expect_flags(c, 0, "clamp_flags, reset value");
    prepare_flag_playback(4'hF);

    // loop refused, bit 2
    for (int c = 0; c < CHANNELS; c++)
      configure(c, 32'hFFFF_FFFF, 0, 6, 1044000, 1048575, 4095);
    arm_and_start(4'hF, "clamp_flags, loop refused", start);
    wait_until(start + 20);
    expect_seq_flags("clamp_flags");

    // delay, drop and clamp, bits 0, 1 and 3
    for (int c = 0; c < CHANNELS; c++)
      configure(c, 32'hFFFF_FFFF, 0, 7, 1044000, 1048575, 4095);
    arm_and_start(4'hF, "clamp_flags, every flag", start);
    place_flag_vectors(4'hF, start + 10);
    wait_until(start + 30);
    stop_channels(4'hF);
    judge();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_model_flags(c, 4'b1111, "clamp_flags, every flag");
      expect_channel_flags(c);
    end

    // bit 3 alone
    for (int c = 0; c < CHANNELS; c++) begin
      clear_channel_flags(c, CLAMPED);
      expect_flags(c, 4'b0111, "clamp_flags, 1 written to bit 3");
      clear_channel_flags(c, 0);
      expect_flags(c, 4'b0111, "clamp_flags, 0 written");
    end
    arm_and_start(4'hF, "clamp_flags, clamp again", start);
    place_repeated(4'hF, start, 8, CLAMP_VECTOR);
    wait_until(start + 20);
    stop_channels(4'hF);
    judge();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_model_flags(c, 4'b1111, "clamp_flags, clamp again");
      expect_channel_flags(c);
      clear_channel_flags(c, 4'b0111);
      expect_flags(c, CLAMPED, "clamp_flags, 1 written to bits 0 to 2");
      write_register(c + 1, REG_CH_FLAGS, 32'hFFFF_FFF0);
      expect_flags(c, CLAMPED, "clamp_flags, 1 written to bits 31 to 4");
    end

    // A clear while clamps go on leaves bit 3 set and clears bit 0 of the same write.
    arm_and_start(4'hF, "clamp_flags, clear while clamping", start);
    place_flag_vectors(4'hF, start + 10);
    place_repeated(4'hF, start + 20, 6 * arm_lead(), CLAMP_VECTOR);
    wait_until(start + 40);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_flags(c, 4'b1011, "clamp_flags, before a clear while clamping");
      write_register(c + 1, REG_CH_FLAGS, 32'(4'b1001));
      expect_flags(c, 4'b1010, "clamp_flags, bits 0 and 3 cleared while clamping");
    end
    stop_channels(4'hF);
    judge();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_model_flags(c, 4'b1011, "clamp_flags, clear while clamping");
      channel_model[c].flags = 4'b1010;
      clear_channel_flags(c, CLAMPED);
      expect_flags(c, 4'b0010, "clamp_flags, bit 3 cleared after the stop");
      clear_channel_flags(c);
      expect_channel_flags(c);
    end

    same_cycle_clear();
  endtask

  // SET AND CLEAR IN ONE CYCLE
  // A clamp in cycle first and a delay in cycle first+lag set bits 3 and 0 in one cycle when lag is
  // the number of cycles by which bit 3 follows the guard's flags of its own vector.
  localparam int CLAMP_LAG = CLAMP_FLAG_SEEN - GUARD_FLAGS_SEEN;

  task automatic place_paired_vectors(longint first, int lag);
    driver.place(0, first, '{CLAMP_VECTOR});
    driver.place(0, first + lag - 1, '{{10'd0, code(1, 0, 255)}, {10'd0, code(1, 0, 0)}});
  endtask

  // Moves delay by step towards the boundary, and halves the step at every turn.
  function automatic void walk(inout int delay, inout int step, inout int direction, input int towards);
    if (direction != 0 && towards != direction && step > 1)
      step /= 2;
    direction = towards;
    delay += towards * step;
  endfunction

  // The lag is first found from reads alone: with the wrong lag, a read near the rise of the two
  // bits sees one without the other. Then a W1C write of both bits is moved across their set, and
  // both must always end alike, so that in the cycle in which they meet bit 3 stays set like bit 0.
  task automatic same_cycle_clear();
    localparam int TRIALS = 100;
    localparam int SETTLED = 16;
    longint start;
    int lag = CLAMP_LAG;
    int delay = 20;
    int step = 8;
    int direction = 0;
    int settled = 0;
    bit broken = 0;
    bit [1:0] seen = 2'b00;
    bit [FLAGS-1:0] value;
    ring_frame_t result;
    ring_frame_t frames [$];

    arm_and_start(4'b0001, "clamp_flags, set and clear in one cycle", start);
    wait_until(start + 4);
    for (int trial = 0; trial < TRIALS && settled < SETTLED; trial++) begin
      access(1, 1, REG_CH_FLAGS, 32'(4'b1001), result);
      wait_cycles(RESPONSE_CYCLES);
      @(negedge ring_clk);
      place_paired_vectors(cycle + delay, lag);
      access(1, 0, REG_CH_FLAGS, 0, result);
      value = result.read_data[FLAGS-1:0];
      case ({value[3], value[0]})
        2'b00: begin
          seen[0] = 1;
          walk(delay, step, direction, -1);
        end
        2'b11: begin
          seen[1] = 1;
          walk(delay, step, direction, 1);
        end
        2'b10: begin
          lag--;
          seen = 2'b00;
          settled = 0;
        end
        default: begin
          lag++;
          seen = 2'b00;
          settled = 0;
        end
      endcase
      if (seen == 2'b11)
        settled++;

      // A lag of 1 would place the delay's first vector on the clamp.
      if (lag < 2 || lag > 5) begin
        fail($sformatf("clamp_flags: no lag from 2 to 5 cycles sets bit 0 and bit 3 in one cycle (CH_FLAGS %b)", value));
        broken = 1;
        break;
      end
    end
    if (!broken && settled < SETTLED) begin
      fail("clamp_flags: the reads did not settle on one cycle for bits 0 and 3");
      broken = 1;
    end
    if (!broken)
      $display("clamp_flags: bit 3 follows the guard's flags of its own vector by %0d cycles", lag);
    if (!broken && lag != CLAMP_LAG)
      fail($sformatf("clamp_flags: bit 3 follows the guard's flags of its own vector by %0d cycles, expected %0d", lag, CLAMP_LAG));

    delay = 64;
    step = 8;
    direction = 0;
    seen = 2'b00;
    settled = 0;
    for (int trial = 0; trial < TRIALS && settled < SETTLED && !broken; trial++) begin
      access(1, 1, REG_CH_FLAGS, 32'(4'b1001), result);
      wait_cycles(RESPONSE_CYCLES);
      @(negedge ring_clk);
      place_paired_vectors(cycle + delay, lag);
      frames.delete();
      frames.push_back(write_frame(1, REG_CH_FLAGS, 32'(4'b1001)));
      frames.push_back(read_frame(1, REG_CH_FLAGS));
      frames[1].gap = 8;
      exchange(frames);
      if (frames[0].status != STATUS_ACK || frames[1].status != STATUS_ACK) begin
        fail($sformatf("clamp_flags: W1C write and read have status %h and %h", frames[0].status, frames[1].status));
        broken = 1;
        break;
      end
      value = frames[1].read_data[FLAGS-1:0];
      case ({value[3], value[0]})
        2'b00: begin
          seen[0] = 1;
          walk(delay, step, direction, 1);
        end
        2'b11: begin
          seen[1] = 1;
          walk(delay, step, direction, -1);
        end
        default: begin
          fail($sformatf("clamp_flags: bits 0 and 3, set in one cycle and cleared by one write, read %b and %b",
                         value[0], value[3]));
          broken = 1;
          break;
        end
      endcase
      if (seen == 2'b11)
        settled++;
    end
    if (!broken && settled < SETTLED)
      fail("clamp_flags: the W1C write never met the set of bits 0 and 3");
    stop_channels(4'b0001);
    judge();
    expect_model_flags(0, 4'b1001, "clamp_flags, set and clear in one cycle");
    if (!broken) begin
      channel_model[0].flags = value;
      expect_channel_flags(0);
    end
  endtask

  // CORE AND RING RESETS
  task automatic test_clamp_reset();
    longint start;
    longint entered;
    ring_frame_t result;

    for (int c = 0; c < CHANNELS; c++)
      expect_flags(c, 0, "clamp_reset, after power-on");
    prepare_flag_playback(4'hF);
    arm_and_start(4'hF, "clamp_reset, clamping", start);
    place_repeated(4'hF, start, 3 * arm_lead(), CLAMP_VECTOR);
    wait_until(start + 40);
    for (int c = 0; c < CHANNELS; c++)
      expect_flags(c, CLAMPED, "clamp_reset, while clamping");
    stop_channels(4'hF);
    judge();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_model_flags(c, CLAMPED, "clamp_reset, clamping");
      expect_channel_flags(c);
    end

    // A ring reset alone keeps the flag, and the first frame after it is served.
    wait_ring(4);
    ring_rst_n = 1'b0;
    wait_ring(6);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    for (int c = 0; c < CHANNELS; c++)
      expect_channel_flags(c);

    // A core reset in mid-playback clears it, with clamping codes still arriving.
    script_patterns(4'hF);
    arm_and_start(4'hF, "clamp_reset, until a core reset", start);
    place_repeated(4'hF, start, 6 * arm_lead(), CLAMP_VECTOR);
    wait_until(start + 40);
    assert_core_reset(entered);
    cut_playbacks(entered - LATENCY, entered - LATENCY);
    wait_cycles(30);
    release_core_reset();
    access(1, 0, REG_CH_FLAGS, 0, result);
    if (result.status == STATUS_ACK)
      expect_value("clamp_reset: CH_FLAGS of channel 0 read right after the core reset", result.read_data, 0);
    else if (result.status != (STATUS_ACK | STATUS_NOT_READY))
      fail($sformatf("clamp_reset: CH_FLAGS read right after the core reset has status %h", result.status));
    wait_ring(8);
    for (int c = 0; c < CHANNELS; c++)
      expect_flags(c, 0, "clamp_reset, after the core reset");
    wait_cycles(100);
    for (int c = 0; c < CHANNELS; c++)
      expect_flags(c, 0, "clamp_reset, stopped with clamping codes");
    judge();
    forget_settings();
  endtask

  // MEMORY BIST
  // Channels 1 and 3 enter MBIST mode with the flag set and channels 0 and 2 with it clear. Clamping
  // codes with the enable set arrive on every channel through the whole run.
  task automatic test_clamp_mbist();
    longint start;
    longint rise;
    longint done_at;
    bit [63:0] rows [$];

    prepare_flag_playback(4'hF);
    arm_and_start(4'b1010, "clamp_mbist, before MBIST", start);
    place_repeated(4'b1010, start, 8, CLAMP_VECTOR);
    wait_until(start + 20);
    stop_channels(4'b1010);
    judge();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_model_flags(c, c[0] ? CLAMPED : '0, "clamp_mbist, before MBIST");
      expect_channel_flags(c);
    end

    script_patterns(4'hF);
    place_repeated(4'hF, cycle + 1, MBIST_TIMEOUT, CLAMP_VECTOR);
    mbist_en = 1'b1;
    rise = cycle;
    for (int c = 0; c < CHANNELS; c++)
      channel_model[c].forget_memory();
    wait_cycles(200);
    for (int c = 0; c < CHANNELS; c++)
      expect_flags(c, channel_model[c].flags, "clamp_mbist, while the run goes on");
    wait_mbist_done(rise, done_at);
    expect_value("clamp_mbist: mbist_fail", mbist_fail, 0);
    for (int c = 0; c < CHANNELS; c++)
      expect_flags(c, channel_model[c].flags, "clamp_mbist, run done");
    mbist_en = 1'b0;
    wait_cycles(40);
    for (int c = 0; c < CHANNELS; c++)
      expect_flags(c, channel_model[c].flags, "clamp_mbist, after MBIST mode");
    judge();

    // The flag works again once records and coefficients are loaded again.
    for (int c = 0; c < CHANNELS; c++)
      clear_channel_flags(c);
    prepare_flag_playback(4'hF);
    arm_and_start(4'hF, "clamp_mbist, after MBIST", start);
    place_repeated(4'hF, start, 8, CLAMP_VECTOR);
    wait_until(start + 20);
    stop_channels(4'hF);
    judge();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_model_flags(c, CLAMPED, "clamp_mbist, after MBIST");
      expect_channel_flags(c);
    end
  endtask

  // ENTRY INTO MBIST MODE
  // With k the first cycle of MBIST mode, the vectors up to cycle k+7 are still played, but the top
  // drives zeros from cycle k+1, so only a clamp of cycle k-9 or earlier sets bit 3. k is found at
  // the pins: every vector has edge A enabled and the guard never moves an edge, so edge_out is
  // nonzero up to cycle k and all zero from k+1.
  localparam bit [19:0] PLAIN_VECTOR    = {10'd0, 1'b1, 1'b0, 8'd255};                  // edge A at 1048080
  localparam bit [19:0] CLAMPING_VECTOR = {1'b1, 1'b1, 8'd1, 1'b1, 1'b0, 8'd255};      // and edge B clamped

  task automatic prepare_entry_playback();
    bit [63:0] rows [$];
    load(0, 1, SELECT_RECORDS, 0, '{32'd0, 32'd0, 32'd0, 32'd0});
    rows.push_back(unity_row());
    load_rows(1, 0, 0, rows);
    for (int c = 0; c < CHANNELS; c++)
      configure(c, 32'hFFFF_FFFF, 0, 7, 1044000, 1048575, 0);
    script_patterns(4'hF);
  endtask

  task automatic find_mbist_entry(longint rise, output longint entered);
    localparam int SEARCH_CYCLES = 20;
    entered = -1;
    for (int i = 0; i < SEARCH_CYCLES && entered < 0; i++) begin
      int quiet = 0;
      wait_cycles(1);
      for (int c = 0; c < CHANNELS; c++)
        if (edge_out[44*c +: 44] === 44'd0)
          quiet++;
      if (quiet == CHANNELS)
        entered = cycle - 1;
      else if (quiet != 0)
        fail($sformatf("clamp_mbist_entry: edge_out of %0d channels fell to zero in cycle %0d, of the others not", quiet, cycle));
    end
    if (entered < 0)
      fail($sformatf("clamp_mbist_entry: edge_out is not all zero within %0d cycles of the rise of mbist_en", SEARCH_CYCLES));
    else if (entered < rise + 2)
      fail($sformatf("clamp_mbist_entry: MBIST mode began in cycle %0d, ahead of the synchronized mbist_en (pin raised in cycle %0d)",
                     entered, rise));
  endtask

  // A first entry measures k against the rise of mbist_en. Each later entry places one clamp per
  // channel around the boundary, and the four roles turn over the channels from entry to entry:
  // cycle k-9, the last driven vector, sets bit 3; cycle k-8, the first undriven one, cycle k+7,
  // the last played one, and every cycle from k-8 on, into the SRAM march, leave it clear.
  localparam int ENTRY_VECTORS = 600;

  task automatic place_entry_clamps(int channel, int role, longint boundary);
    case (role)
      0:       place_repeated(4'(1 << channel), boundary - DRIVEN_DECISION - 1, 1, CLAMPING_VECTOR);
      1:       place_repeated(4'(1 << channel), boundary - DRIVEN_DECISION, 1, CLAMPING_VECTOR);
      2:       place_repeated(4'(1 << channel), boundary + LAST_PLAYED, 1, CLAMPING_VECTOR);
      default: place_repeated(4'(1 << channel), boundary - DRIVEN_DECISION, ENTRY_VECTORS, CLAMPING_VECTOR);
    endcase
  endtask

  task automatic test_clamp_mbist_entry();
    longint start;
    longint rise;
    longint entered;
    longint boundary;
    int     entry_delay;

    prepare_entry_playback();
    arm_and_start(4'hF, "clamp_mbist_entry, first entry", start);
    place_repeated(4'hF, start, ENTRY_VECTORS, PLAIN_VECTOR);
    wait_until(start + 40);
    mbist_en = 1'b1;
    rise = cycle;
    cut_playbacks(rise - LATENCY, rise + STOP_CYCLES);
    for (int c = 0; c < CHANNELS; c++)
      channel_model[c].forget_memory();
    find_mbist_entry(rise, entered);
    if (entered < 0) begin
      mbist_en = 1'b0;
      return;
    end
    entry_delay = int'(entered - rise);
    $display("clamp_mbist_entry: MBIST mode began in cycle %0d, %0d cycles after mbist_en rose", entered, entry_delay);

    // Held past cycle k+15, so that no played vector leaves after an early abort.
    wait_cycles(40);
    mbist_en = 1'b0;
    wait_cycles(40);
    judge();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_model_flags(c, '0, "clamp_mbist_entry, first entry");
      expect_channel_flags(c);
    end

    for (int round = 0; round < CHANNELS; round++) begin
      string name = $sformatf("clamp_mbist_entry, round %0d", round);
      prepare_entry_playback();
      arm_and_start(4'hF, name, start);
      place_repeated(4'hF, start, ENTRY_VECTORS, PLAIN_VECTOR);
      rise = start + 40;
      boundary = rise + entry_delay;
      for (int c = 0; c < CHANNELS; c++)
        place_entry_clamps(c, (c + round) % CHANNELS, boundary);
      wait_until(rise);
      mbist_en = 1'b1;
      cut_playbacks(rise - LATENCY, rise + STOP_CYCLES);
      for (int c = 0; c < CHANNELS; c++)
        channel_model[c].forget_memory();
      find_mbist_entry(rise, entered);
      if (entered != boundary) begin
        fail($sformatf("%s: MBIST mode began in cycle %0d, %0d cycles after mbist_en rose, against %0d on the first entry", name,
                       entered, entered - rise, entry_delay));
        mbist_en = 1'b0;
        return;
      end
      for (int c = 0; c < CHANNELS; c++)
        playing[c].driven_end = boundary - DRIVEN_DECISION;
      wait_until(boundary + CLAMP_FLAG_SEEN + 2);
      judge();
      for (int c = 0; c < CHANNELS; c++) begin
        expect_model_flags(c, (c + round) % CHANNELS == 0 ? CLAMPED : '0, $sformatf("%s, vectors seen at edge_out", name));
        expect_flags(c, channel_model[c].flags, $sformatf("%s, after the played vectors", name));
      end

      wait_cycles(200);
      for (int c = 0; c < CHANNELS; c++)
        expect_flags(c, channel_model[c].flags, $sformatf("%s, during the march", name));

      // aborted run
      mbist_en = 1'b0;
      wait_cycles(40);
      for (int c = 0; c < CHANNELS; c++)
        expect_flags(c, channel_model[c].flags, $sformatf("%s, after MBIST mode", name));
      expect_stopped(name);
      judge();
      for (int c = 0; c < CHANNELS; c++)
        clear_channel_flags(c);
    end
  endtask

  // CYCLE OF THE FLAG
  // A ring read samples CH_FLAGS in one cycle somewhere between its header and its first data byte,
  // and the guard's flags of the flag vectors fix that cycle. With the flag vectors starting in cycle
  // n, a read sampled in cycle s gives bit 0 from s = n+9 and bit 1 from n+11, so bit 3 from n+10
  // lets it read only 0000, 0001, 1001 or 1011, and 1001 only when s is n+10. The test moves n
  // against the read until it has seen both 0001 and 1001. Bit 3 from n+9 or earlier never reads
  // 0001, and from n+11 or later never reads 1001.
  task automatic test_clamp_timing();
    localparam int TRIALS = 60;
    longint start;
    longint first;
    longint frame_start;
    int     delay = 20;
    int     step = 8;
    int     direction = 0;
    bit     seen_before = 0;
    bit     seen_first = 0;
    int     seen [2**FLAGS];
    ring_frame_t result;

    prepare_flag_playback(4'b0001);
    arm_and_start(4'b0001, "clamp_timing", start);
    wait_until(start + 4);
    for (int trial = 0; trial < TRIALS && !(seen_before && seen_first); trial++) begin
      bit [FLAGS-1:0] value;
      access(1, 1, REG_CH_FLAGS, 32'(4'b1011), result);
      if (result.status != STATUS_ACK)
        fail($sformatf("clamp_timing: CH_FLAGS clear has status %h", result.status));
      wait_cycles(RESPONSE_CYCLES);

      @(negedge ring_clk);
      frame_start = cycle;
      first = frame_start + delay;
      place_flag_vectors(4'b0001, first);
      access(1, 0, REG_CH_FLAGS, 0, result);
      value = result.read_data[FLAGS-1:0];
      seen[value]++;
      if (result.status != STATUS_ACK || result.read_data[31:FLAGS] != 0) begin
        fail($sformatf("clamp_timing: CH_FLAGS read has status %h and value %h", result.status, result.read_data));
        break;
      end
      case (value)
        4'b0000: walk(delay, step, direction, -1);
        4'b0001: begin
          seen_before = 1;
          walk(delay, step, direction, -1);
        end
        4'b1001: begin
          seen_first = 1;

          // from the header at node 1 to the status word
          if (first + CLAMP_FLAG_SEEN < result.status_cycle - int'(11 * RING_PERIOD / core_period) - 2 ||
              first + CLAMP_FLAG_SEEN > result.status_cycle)
            fail($sformatf("clamp_timing: a read whose status word entered in cycle %0d sampled cycle %0d", result.status_cycle,
                           first + CLAMP_FLAG_SEEN));
          walk(delay, step, direction, 1);
        end
        4'b1011: walk(delay, step, direction, 1);
        default: begin
          fail($sformatf("clamp_timing: CH_FLAGS reads %b with the flag vectors starting %0d cycles after the read was sent, %s",
                         value, delay, "expected 0000, 0001, 1001 or 1011"));
          break;
        end
      endcase
      wait_cycles(4);
    end
    if (!seen_before)
      fail("clamp_timing: no read gave 0001, so bit 3 of a clamp in cycle n is seen before cycle n+10");
    if (!seen_first)
      fail("clamp_timing: no read gave 1001, so bit 3 of a clamp in cycle n is seen after cycle n+10");
    if (!(seen_before && seen_first))
      $display("clamp_timing: reads gave 0000 %0d times, 0001 %0d, 1001 %0d, 1011 %0d", seen[0], seen[1], seen[9], seen[11]);
    stop_channels(4'b0001);
    judge();
    expect_model_flags(0, 4'b1011, "clamp_timing");
    expect_channel_flags(0);
  endtask

  // RUN
  // +test takes a list such as "loops,rates", since the sign-off bench allows twelve runs. Each test
  // starts from power-on.
  task automatic run_test(string name);
    case (name)
      "workload":          test_workload();
      "mbist":             test_mbist(0);
      "mbist_fault":       test_mbist(1);
      "loops":             test_loops();
      "rates":             test_rates();
      "guard":             test_guard();
      "loads":             test_loads();
      "core_reset":        test_core_reset();
      "ring_reset":        test_ring_reset();
      "core_reset_pulse":  test_core_reset_pulse();
      "ring_reset_pulse":  test_ring_reset_pulse();
      "mbist_play":        test_mbist_play();
      "start":             test_start();
      "ring_order":        test_ring_order();
      "clamp_edges":       test_clamp_edges();
      "clamp_bounds":      test_clamp_bounds();
      "clamp_masked":      test_clamp_masked();
      "clamp_flags":       test_clamp_flags();
      "clamp_reset":       test_clamp_reset();
      "clamp_mbist":       test_clamp_mbist();
      "clamp_timing":      test_clamp_timing();
      "clamp_mbist_entry": test_clamp_mbist_entry();
      default:             fail($sformatf("no test named %s", name));
    endcase
  endtask

  function automatic int all_errors();
    return errors + host.errors + edge_check.errors;
  endfunction

  initial begin
    string names [$];
    int    from = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(from, i - 1));
        from = i + 1;
      end

    foreach (names[t]) begin
      int errors_before = all_errors();
      if (t > 0) begin
        script_patterns(4'hF);
        for (int c = 0; c < CHANNELS; c++)
          driver.mode[c] = PATTERN_ZERO;
        extra_lead = 0;
      end
      power_on();
      run_test(names[t]);
      judge();
      if (names.size() > 1)
        $display("TEST %s %s", names[t], all_errors() == errors_before ? "PASS" : "FAIL");
    end
    $display("FIGURE cycles %0d", cycle);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", all_errors(), test);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog: %s ran past %0.1f ms", test, WATCHDOG_NS / 1.0e6);
    $finish;
  end

endmodule
