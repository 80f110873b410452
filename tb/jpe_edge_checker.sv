module jpe_edge_checker (
  input  logic         clk_core,
  input  longint       cycle,
  input  logic [79:0]  pat_in,
  input  logic [175:0] edge_out
);

  import jpe_model_pkg::*;
  import jpe_tb_pkg::*;

  bit [79:0]  patterns [longint];
  bit [175:0] edges [longint];
  bit         recording = 0;
  int         errors = 0;
  int         reported = 0;

  // Both buses are read at the edge that ends the cycle, ahead of the design's own updates.
  always @(posedge clk_core)
    if (recording) begin
      patterns[cycle] = pat_in;
      edges[cycle]    = edge_out;
    end

  function automatic bit [19:0] pattern_of(int channel, longint at);
    return patterns.exists(at) ? patterns[at][20*channel +: 20] : 20'd0;
  endfunction

  function automatic bit [43:0] edge_of(int channel, longint at);
    return edges.exists(at) ? edges[at][44*channel +: 44] : 44'd0;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (reported < 40)
      $display("ERROR %s", text);
    reported++;
  endfunction

  function automatic string show(bit [43:0] value);
    return $sformatf("B {%b %b %0d} A {%b %b %0d}", value[43], value[42], value[41:22], value[21], value[20], value[19:0]);
  endfunction

  // QUIET CHANNELS
  function automatic void expect_quiet(int channel, longint from, longint to, string why);
    for (longint at = from; at < to; at++)
      if (edge_of(channel, at) != 44'd0) begin
        fail($sformatf("channel %0d: edge_out %s in cycle %0d, expected zero (%s)", channel, show(edge_of(channel, at)), at, why));
        return;
      end
  endfunction

  // Counts how many of the first vectors match with the start moved by shift and another latency.
  function automatic int alignment_score(jpe_playback play, int shift, int latency);
    jpe_channel_model trial = new play.model;
    int score = 0;
    for (int m = 0; m < 12; m++)
      if (trial.play(pattern_of(play.channel, play.start + shift + m)) == edge_of(play.channel, play.start + shift + m + latency))
        score++;
    return score;
  endfunction

  // Runs the model along the captured vectors and returns the first vector that does not match.
  function automatic longint first_mismatch(jpe_playback play, jpe_channel_model model, longint deskew_switch);
    longint at;
    for (at = play.start; at + LATENCY < play.window_end; at++) begin
      bit [FLAGS-1:0] flags = model.flags;
      if (play.deskew_change && at == deskew_switch)
        model.deskew = play.deskew_new;
      if (model.play(pattern_of(play.channel, at), at < play.driven_end) != edge_of(play.channel, at + LATENCY) || at > play.stop_high) begin
        model.flags = flags;
        return at;
      end
    end
    return at;
  endfunction

  // JUDGING
  // One process runs every check, which keeps the callers small. A null playback asks for a quiet channel.
  jpe_playback job_playback;
  int          job_channel;
  longint      job_from;
  longint      job_to;
  bit          job_waiting = 0;

  task automatic judge(int channel, jpe_playback play, longint from, longint to);
    job_playback = play;
    job_channel  = channel;
    job_from     = from;
    job_to       = to;
    job_waiting  = 1;
    wait (!job_waiting);
  endtask

  initial
    forever begin
      wait (job_waiting);
      if (job_playback == null) begin
        expect_quiet(job_channel, job_from, job_to, "no playback");
      end else begin
        job_playback.window_begin = job_from;
        job_playback.window_end   = job_to;
        check(job_playback);
      end
      job_waiting = 0;
    end

  // PLAYBACK CHECK
  // Judges the output cycles from window_begin to window_end of one channel: zero before the
  // first played vector comes out, the model's edges while it plays, and zero after the stop.
  function automatic void check(jpe_playback play);
    jpe_channel_model model;
    longint stop;
    longint deskew_switch = -1;
    int     channel = play.channel;
    int     unloaded;

    expect_quiet(channel, play.window_begin, play.start + LATENCY, $sformatf("%s before its start", play.name));

    // Tries every vector at which a deskew write may take effect, and keeps the one that matches longest.
    if (play.deskew_change) begin
      longint best = -1;
      for (longint candidate = play.deskew_low; candidate <= play.deskew_high; candidate++) begin
        jpe_channel_model trial = new play.model;
        longint reach = first_mismatch(play, trial, candidate);
        if (reach > best) begin
          best = reach;
          deskew_switch = candidate;
        end
      end
    end

    model = new play.model;
    unloaded = model.unloaded_uses;
    stop = first_mismatch(play, model, deskew_switch);
    play.stop  = stop;
    play.flags = model.flags;
    if (model.unloaded_uses != unloaded)
      fail($sformatf("channel %0d: %s uses %s, which the test never loaded", channel, play.name, model.unloaded_note));

    if (stop < play.stop_low) begin
      jpe_channel_model replay = new play.model;
      bit [19:0] pattern = pattern_of(channel, stop);
      bit [43:0] expected;
      for (longint at = play.start; at <= stop; at++) begin
        if (play.deskew_change && at == deskew_switch)
          replay.deskew = play.deskew_new;
        expected = replay.play(pattern_of(channel, at));
      end
      fail($sformatf("channel %0d: %s, vector %0d of the playback (cycle %0d, pattern %h) gave %s in cycle %0d, expected %s",
                     channel, play.name, stop - play.start, stop, pattern, show(edge_of(channel, stop + LATENCY)),
                     stop + LATENCY, show(expected)));
      $display("       edge A: %s", replay.explain(stop - play.start, 0, pattern[7:0]));
      $display("       edge B: %s", replay.explain(stop - play.start, 1, pattern[17:10]));
      for (int shift = -3; shift <= 3; shift++)
        for (int latency = 4; latency <= 16; latency++)
          if (!(shift == 0 && latency == LATENCY) && alignment_score(play, shift, latency) >= 10)
            $display("       the output matches a start %0d cycles off and a latency of %0d", shift, latency);
      return;
    end
    expect_quiet(channel, stop + LATENCY, play.window_end, $sformatf("%s after its stop at cycle %0d", play.name, stop));

    // Edges delivered, and the first output cycle.
    play.edges = 0;
    for (longint at = play.start; at < stop; at++) begin
      bit [19:0] pattern = pattern_of(channel, at);
      bit [43:0] output_edges = edge_of(channel, at + LATENCY);
      play.edges += int'(output_edges[21]) + int'(output_edges[43]);
      if (!(pattern[9] && pattern[19]))
        play.every_edge = 0;
    end
    for (longint at = play.window_begin; at < play.window_end; at++)
      if (edge_of(channel, at) != 44'd0) begin
        play.first_output = at;
        break;
      end
  endfunction

endmodule
