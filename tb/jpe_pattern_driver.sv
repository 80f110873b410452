module jpe_pattern_driver (
  input  logic        clk_core,
  input  longint      cycle,
  output logic [79:0] pat_in
);

  import jpe_tb_pkg::*;

  pattern_mode_t mode [CHANNELS];
  int            enable_percent [CHANNELS];   // PATTERN_RANDOM
  int            position_low [CHANNELS];
  int            position_high [CHANNELS];
  bit [19:0]     script [CHANNELS][longint];  // PATTERN_SCRIPT, by cycle

  initial begin
    pat_in = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      mode[c]           = PATTERN_ZERO;
      enable_percent[c] = 50;
      position_low[c]   = 0;
      position_high[c]  = 255;
    end
  end

  function automatic bit [9:0] random_code(int channel, bit enable);
    int position = position_low[channel] + int'($urandom_range(position_high[channel] - position_low[channel]));
    return {enable, 1'($urandom_range(1)), 8'(position)};
  endfunction

  function automatic bit [19:0] vector(int channel, longint at);
    case (mode[channel])
      PATTERN_FULL:
        return {random_code(channel, 1), random_code(channel, 1)};
      PATTERN_RANDOM:
        return {random_code(channel, $urandom_range(99) < enable_percent[channel]),
                random_code(channel, $urandom_range(99) < enable_percent[channel])};
      PATTERN_SCRIPT:
        return script[channel].exists(at) ? script[channel][at] : 20'd0;
      default:
        return 20'd0;
    endcase
  endfunction

  // Vectors change in the middle of the cycle, away from both clock edges.
  always @(negedge clk_core)
    for (int c = 0; c < CHANNELS; c++)
      pat_in[20*c +: 20] <= vector(c, cycle);

  // Places vectors from cycle at on, one a cycle.
  task automatic place(int channel, longint at, bit [19:0] vectors[$]);
    foreach (vectors[i])
      script[channel][at + i] = vectors[i];
  endtask

  task automatic clear(int channel);
    script[channel].delete();
  endtask

endmodule
