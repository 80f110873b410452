// Edge guard that keeps enabled edges in order and at least MIN_PULSE apart.
module jpe_edge_guard (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        en_a,
  input  logic        level_a,
  input  logic [19:0] time_a,
  input  logic        en_b,
  input  logic        level_b,
  input  logic [19:0] time_b,
  input  logic        first_q,
  input  logic [11:0] min_pulse,
  output logic [21:0] edge_a,
  output logic [21:0] edge_b,
  output logic        delayed_pulse,
  output logic        dropped_pulse
);

  // The guard stage works on anchor = max(R - 4096, -4096) + 4096, which is
  // max(R, 0) and needs no adder. Every threshold that a time is compared
  // against is moved into the precompute stage, so the loop holds only
  // adders on the anchor, compares against registers and the selection.

  // PRECOMPUTE STAGE
  logic        restart;
  logic        a_enable;
  logic        a_level;
  logic [19:0] a_time;
  logic        b_enable;
  logic        b_level;
  logic [19:0] b_time;
  logic [20:0] a_limit;          // A keeps its time while anchor <= a_limit
  logic [20:0] b_limit;          // same for B after an idle A
  logic signed [21:0] b_limit_late;  // same for B after a delayed A
  logic [19:0] a_follow;         // time of A plus MIN_PULSE
  logic        a_follow_over;    // a_follow passes 1,048,575
  logic        b_clears_a;       // B keeps its time after an undelayed A
  logic [20:0] late_drop_limit;  // B after a delayed A drops from here
  logic [11:0] pulse;            // MIN_PULSE of this vector

  logic [12:0] twice_pulse;

  assign twice_pulse = {min_pulse, 1'b0};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart <= 1'b0;
      a_enable <= 1'b0;
      a_level <= 1'b0;
      a_time <= '0;
      b_enable <= 1'b0;
      b_level <= 1'b0;
      b_time <= '0;
      a_limit <= '0;
      b_limit <= '0;
      b_limit_late <= '0;
      a_follow <= '0;
      a_follow_over <= 1'b0;
      b_clears_a <= 1'b0;
      late_drop_limit <= '0;
      pulse <= '0;
    end else begin
      restart <= first_q;
      a_enable <= en_a;
      a_level <= level_a;
      a_time <= time_a;
      b_enable <= en_b;
      b_level <= level_b;
      b_time <= time_b;
      a_limit <= {1'b0, time_a} + 21'd4096 - {9'd0, min_pulse};
      b_limit <= {1'b0, time_b} + 21'd4096 - {9'd0, min_pulse};
      b_limit_late <= $signed({2'b00, time_b}) + 22'sd4096 - $signed({9'd0, twice_pulse});
      {a_follow_over, a_follow} <= {1'b0, time_a} + {9'd0, min_pulse};
      b_clears_a <= {1'b0, time_b} >= {1'b0, time_a} + {9'd0, min_pulse};
      late_drop_limit <= 21'd1052672 - {8'd0, twice_pulse};
      pulse <= min_pulse;
    end
  end

  // GUARD STAGE
  // R lies in -4096 to 1,048,575, so 21 signed bits hold it
  logic signed [20:0] reference;  // R, time of the last emitted edge
  logic [19:0]        anchor;
  logic signed [20:0] moved;
  logic [19:0]        step_once;
  logic [19:0]        step_twice;
  logic [19:0]        a_delayed;
  logic [19:0]        b_delayed;

  assign anchor = (restart || reference[20]) ? 20'd0 : reference[19:0];

  // MIN_PULSE - 4096 and 2 * MIN_PULSE - 4096 as bit patterns
  assign step_once = {8'hFF, pulse};
  assign step_twice = {{8{~pulse[11]}}, pulse[10:0], 1'b0};

  // A delayed time is used only while it lies in 0 to 1,048,575, so the sums
  // are taken modulo 2^20.
  assign moved = $signed({1'b0, anchor}) - 21'sd4096;
  assign a_delayed = anchor + step_once;
  assign b_delayed = anchor + step_twice;

  // Edge A
  logic        a_on_time;
  logic [19:0] a_guarded;

  // R - 4096 + MIN_PULSE stays below 1,048,575, so edge A is never dropped
  assign a_on_time = {1'b0, anchor} <= a_limit;
  assign a_guarded = a_on_time ? a_time : a_delayed;

  // Edge B, by the outcome of edge A
  logic        b_on_time;
  logic [19:0] b_candidate;
  logic        b_over;
  logic        b_drop;
  logic        b_emit;
  logic [19:0] b_guarded;

  always_comb begin
    if (!a_enable) begin
      b_on_time = {1'b0, anchor} <= b_limit;
      b_candidate = a_delayed;
      b_over = 1'b0;
    end else if (a_on_time) begin
      b_on_time = b_clears_a;
      b_candidate = a_follow;
      b_over = a_follow_over;
    end else begin
      b_on_time = $signed({2'b00, anchor}) <= b_limit_late;
      b_candidate = b_delayed;
      b_over = {1'b0, anchor} >= late_drop_limit;
    end
  end

  assign b_drop = b_enable && !b_on_time && b_over;
  assign b_emit = b_enable && !b_drop;
  assign b_guarded = b_on_time ? b_time : b_candidate;

  // Reference update
  logic signed [20:0] after_a;
  logic signed [20:0] reference_next;

  assign after_a = a_enable ? $signed({1'b0, a_guarded}) : moved;
  assign reference_next = b_emit ? $signed({1'b0, b_guarded}) : after_a;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reference <= -21'sd4096;
      edge_a <= '0;
      edge_b <= '0;
      delayed_pulse <= 1'b0;
      dropped_pulse <= 1'b0;
    end else begin
      reference <= reference_next;
      edge_a <= a_enable ? {1'b1, a_level, a_guarded} : 22'd0;
      edge_b <= b_emit ? {1'b1, b_level, b_guarded} : 22'd0;
      delayed_pulse <= (a_enable && !a_on_time) || (b_emit && !b_on_time);
      dropped_pulse <= b_drop;
    end
  end

endmodule
