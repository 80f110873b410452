// Phase accumulator and polyphase interpolator for the two edges of a channel.
module jpe_interp #(
  parameter int TAPS = 3,
  localparam int SUM_WIDTH = 28 + $clog2(TAPS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,
  input  logic                   advance,        // the vector in the accumulator is played
  input  logic [31:0]            rate,

  input  logic                   table_load_a,
  input  logic                   table_load_b,
  input  logic                   table_load_write,
  input  logic [5:0]             table_load_addr,
  output logic                   table_a_men,
  output logic                   table_a_wen,
  output logic                   table_a_ren,
  output logic [5:0]             table_a_addr,
  output logic                   table_b_men,
  output logic                   table_b_wen,
  output logic                   table_b_ren,
  output logic [5:0]             table_b_addr,
  input  logic [63:0]            table_a_q,
  input  logic [63:0]            table_b_q,

  output logic                   carry_a,
  output logic [1:0]             carry_b,
  output logic                   step,
  input  logic [TAPS-1:0][15:0]  window_a,
  input  logic [TAPS-1:0][15:0]  window_b,

  output logic [15:0]            offset_a,
  output logic [15:0]            offset_b
);

  // PHASE ACCUMULATOR
  // The accumulator holds the fraction before edge A of the vector. Edge A adds
  // the step and edge B twice the step, each with the one on the carry-in.
  logic [31:0] fraction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] sum_a;                // low bits only feed the carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0] sum_b;

  assign sum_a = {1'b0, fraction} + {1'b0, rate} + 33'd1;
  assign sum_b = {2'b0, fraction} + {1'b0, rate, 1'b1} + 34'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
    end else if (restart) begin
      fraction <= '0;
    end else if (advance) begin
      fraction <= sum_b[31:0];
    end
  end

  // TABLE INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_a_men <= 1'b0;
      table_a_wen <= 1'b0;
      table_a_ren <= 1'b0;
      table_a_addr <= '0;
      table_b_men <= 1'b0;
      table_b_wen <= 1'b0;
      table_b_ren <= 1'b0;
      table_b_addr <= '0;
      carry_a <= 1'b0;
      carry_b <= '0;
      step <= 1'b0;
    end else begin
      table_a_men <= table_load_a || advance;
      table_a_wen <= table_load_a && table_load_write;
      table_a_ren <= !(table_load_a && table_load_write);
      table_a_addr <= table_load_a ? table_load_addr : sum_a[31:26];
      table_b_men <= table_load_b || advance;
      table_b_wen <= table_load_b && table_load_write;
      table_b_ren <= !(table_load_b && table_load_write);
      table_b_addr <= table_load_b ? table_load_addr : sum_b[31:26];
      carry_a <= sum_a[32];
      carry_b <= sum_b[33:32];
      step <= advance;
    end
  end

  // PARTIAL PRODUCTS
  // Each coefficient is split into a signed upper and an unsigned lower half of six
  // bits, so that a record takes two narrow products in one cycle and the full
  // product is only formed in the sum.
  logic signed [21:0] upper_a [TAPS];
  logic signed [21:0] lower_a [TAPS];
  logic signed [21:0] upper_b [TAPS];
  logic signed [21:0] lower_b [TAPS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      upper_a[k] <= $signed(window_a[k]) * $signed(table_a_q[12*k+6 +: 6]);
      lower_a[k] <= $signed(window_a[k]) * $signed({1'b0, table_a_q[12*k +: 6]});
      upper_b[k] <= $signed(window_b[k]) * $signed(table_b_q[12*k+6 +: 6]);
      lower_b[k] <= $signed(window_b[k]) * $signed({1'b0, table_b_q[12*k +: 6]});
    end
  end

  // SUM
  // The rounding constant of 512 enters the sum as one more term.
  logic signed [SUM_WIDTH-1:0] total_a;
  logic signed [SUM_WIDTH-1:0] total_b;
  logic signed [SUM_WIDTH-1:0] sum_taps_a;
  logic signed [SUM_WIDTH-1:0] sum_taps_b;

  always_comb begin
    total_a = SUM_WIDTH'(512);
    total_b = SUM_WIDTH'(512);
    for (int k = 0; k < TAPS; k++) begin
      total_a = total_a + (SUM_WIDTH'(upper_a[k]) <<< 6) + SUM_WIDTH'(lower_a[k]);
      total_b = total_b + (SUM_WIDTH'(upper_b[k]) <<< 6) + SUM_WIDTH'(lower_b[k]);
    end
  end

  always_ff @(posedge clk) begin
    sum_taps_a <= total_a;
    sum_taps_b <= total_b;
  end

  // SATURATION
  logic [15:0] saturated_a;
  logic [15:0] saturated_b;

  always_ff @(posedge clk) begin
    saturated_a <= saturate(sum_taps_a);
    saturated_b <= saturate(sum_taps_b);
  end

  // The offset leaves one cycle after saturation, in the cycle of its vector at
  // the edge accumulator.
  always_ff @(posedge clk) begin
    offset_a <= saturated_a;
    offset_b <= saturated_b;
  end

  function automatic logic [15:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    logic [SUM_WIDTH-26:0] upper;
    upper = value[SUM_WIDTH-1:25];
    if (upper == '0 || upper == '1) begin
      saturate = value[25:10];
    end else begin
      saturate = value[SUM_WIDTH-1] ? 16'h8000 : 16'h7FFF;
    end
  endfunction

endmodule
