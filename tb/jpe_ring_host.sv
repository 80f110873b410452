module jpe_ring_host (
  input  logic       ring_clk,
  output logic [9:0] ring_in,
  input  logic [9:0] ring_out,
  input  longint     core_cycle
);

  import jpe_tb_pkg::*;

  localparam int FRAME_WORDS  = 13;
  localparam int RING_LATENCY = 11;
  localparam int DATA_WORD    = 8;   // first data byte
  localparam int STATUS_WORD  = 12;
  localparam int STOPS        = 5;

  // WORD KINDS
  localparam bit [1:0] KIND_IDLE    = 2'd0;
  localparam bit [1:0] KIND_HEADER  = 2'd1;
  localparam bit [1:0] KIND_PAYLOAD = 2'd2;
  localparam bit [1:0] KIND_STATUS  = 2'd3;

  longint cycle = 0;
  bit     watching = 0;       // set once the ring reset has acted
  bit     loss_allowed = 0;   // a ring reset may cut frames
  int     errors = 0;
  int     reported = 0;

  function automatic void report(string text);
    errors++;
    if (reported < 30)
      $display("ERROR ring: %s (ring cycle %0d)", text, cycle);
    reported++;
  endfunction

  typedef struct {
    bit [9:0] word;
    longint   cycle;
    realtime  time_stamp;
    longint   core_cycle;
  } arrival_t;

  arrival_t arrivals [$];
  int       outstanding = 0;

  initial ring_in = '0;

  always @(posedge ring_clk)
    cycle <= cycle + 1;

  // RECEIVER
  // Every word that is not idle must belong to a frame that the host sent.
  always @(negedge ring_clk) begin
    if (watching && ring_out !== 10'd0) begin
      if (outstanding == 0 && !loss_allowed) begin
        report($sformatf("word %h on ring_out with no frame in flight", ring_out));
      end
      arrivals.push_back('{ring_out, cycle, $realtime, core_cycle});
    end
  end

  function automatic bit [9:0] frame_word(ring_frame_t frame, int index);
    if (index == 0)
      return {KIND_HEADER, frame.node[2:0], frame.write, 4'd0};
    if (index == 1)
      return {KIND_PAYLOAD, frame.address};
    if (index >= DATA_WORD && index < STATUS_WORD)
      return {KIND_PAYLOAD, frame.write ? frame.data[8*(STATUS_WORD-1-index) +: 8] : 8'd0};
    if (index == STATUS_WORD)
      return {KIND_STATUS, 8'd0};
    return {KIND_PAYLOAD, 8'd0};
  endfunction

  // Every stop counts the node field down by one, so the header returns five below.
  function automatic bit [9:0] returned_word(ring_frame_t frame, int index);
    bit [9:0] word = frame_word(frame, index);
    if (index == 0)
      word[7:5] = word[7:5] - 3'(STOPS);
    return word;
  endfunction

  // EXCHANGE
  // One process serves every exchange, which keeps the callers small.
  ring_frame_t request [$];
  bit          requested = 0;

  task automatic exchange(ref ring_frame_t frames[$]);
    while (requested)
      @(negedge ring_clk);
    request = frames;
    requested = 1;
    wait (!requested);
    frames = request;
  endtask

  initial
    forever begin
      wait (requested);
      serve(request);
      requested = 0;
    end

  // Sends the frames back to back, waits for all of them and checks every word that comes back.
  task automatic serve(ref ring_frame_t frames[$]);
    longint sent [$];
    int     expected = FRAME_WORDS * frames.size();
    longint deadline;

    outstanding += frames.size();
    foreach (frames[f]) begin
      frames[f].returned = 0;
      repeat (frames[f].gap) begin
        @(negedge ring_clk);
        ring_in = '0;
      end
      for (int w = 0; w < FRAME_WORDS; w++) begin
        @(negedge ring_clk);
        ring_in = frame_word(frames[f], w);
        if (w == 0) begin
          sent.push_back(cycle);
          frames[f].sent_time = $realtime;
        end
        if (w == STATUS_WORD) begin
          frames[f].status_time  = $realtime;
          frames[f].status_cycle = core_cycle;
        end
      end
    end
    @(negedge ring_clk);
    ring_in = '0;

    deadline = sent[$] + FRAME_WORDS + RING_LATENCY + 4;
    while (cycle < deadline && arrivals.size() < expected)
      @(negedge ring_clk);
    outstanding -= frames.size();

    foreach (frames[f]) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        arrival_t arrival;

        // A ring reset cuts a frame anywhere and a later frame of the same exchange still comes
        // back whole, so words are then matched by the cycle in which they are due.
        if (loss_allowed) begin
          while (arrivals.size() != 0 && arrivals[0].cycle < sent[f] + w + RING_LATENCY)
            void'(arrivals.pop_front());
          if (arrivals.size() == 0 || arrivals[0].cycle != sent[f] + w + RING_LATENCY)
            continue;
        end
        if (arrivals.size() == 0) begin
          if (!loss_allowed) begin
            report($sformatf("frame to node %0d address %h lost after %0d words", frames[f].node, frames[f].address, w));
          end
          break;
        end
        arrival = arrivals.pop_front();
        if (arrival.cycle != sent[f] + w + RING_LATENCY && !loss_allowed) begin
          report($sformatf("word %0d of a frame to node %0d came back after %0d ring cycles, expected %0d", w, frames[f].node,
                           arrival.cycle - sent[f] - w, RING_LATENCY));
        end
        if (w == STATUS_WORD) begin
          if (arrival.word[9:8] != KIND_STATUS) begin
            report($sformatf("status word of a frame to node %0d is %h", frames[f].node, arrival.word));
          end
          frames[f].status   = arrival.word[7:0];
          frames[f].returned = 1;
          frames[f].return_time  = arrival.time_stamp;
          frames[f].return_cycle = arrival.core_cycle;
        end else if (w >= DATA_WORD) begin
          if (arrival.word[9:8] != KIND_PAYLOAD) begin
            report($sformatf("data word %0d of a frame to node %0d is %h", w, frames[f].node, arrival.word));
          end
          frames[f].read_data[8*(STATUS_WORD-1-w) +: 8] = arrival.word[7:0];
        end else if (arrival.word != returned_word(frames[f], w)) begin
          report($sformatf("word %0d of a frame to node %0d came back as %h, expected %h", w, frames[f].node, arrival.word,
                           returned_word(frames[f], w)));
        end
      end
    end
    foreach (frames[f]) begin
      if (frames[f].write && frames[f].returned && frames[f].read_data != frames[f].data) begin
        report($sformatf("data bytes of a write to node %0d address %h came back as %h, sent %h", frames[f].node,
                         frames[f].address, frames[f].read_data, frames[f].data));
      end
    end
    if (!loss_allowed && arrivals.size() != 0) begin
      report($sformatf("%0d words more than were sent", arrivals.size()));
    end
    arrivals.delete();
  endtask

  // Drops what a lost frame left behind, once the ring is quiet.
  task automatic forget();
    arrivals.delete();
  endtask

endmodule
