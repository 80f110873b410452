// Edge accumulator that turns pattern codes and offsets into 20-bit edge times.
module jpe_edge_acc (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [9:0]  code_a,
  input  logic [9:0]  code_b,
  input  logic        played,
  input  logic        first,
  input  logic [19:0] base_a,
  input  logic [19:0] base_b,
  input  logic [15:0] deskew,
  input  logic [15:0] offset_a,
  input  logic [15:0] offset_b,
  output logic        en_a,
  output logic        level_a,
  output logic [19:0] time_a,
  output logic        en_b,
  output logic        level_b,
  output logic [19:0] time_b,
  output logic        first_q
);

  // base + deskew + (position << 4) + offset, clamped to 0..1,048,575
  function automatic logic [19:0] edge_time(
    input logic [19:0] base,
    input logic [15:0] skew,
    input logic [7:0]  position,
    input logic [15:0] offset
  );
    logic [21:0] sum;
    sum = {2'b00, base} + {{6{skew[15]}}, skew} + {10'd0, position, 4'd0} + {{6{offset[15]}}, offset};
    if (sum[21]) begin
      edge_time = 20'd0;
    end else if (sum[20]) begin
      edge_time = 20'hFFFFF;
    end else begin
      edge_time = sum[19:0];
    end
  endfunction

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      en_a <= 1'b0;
      level_a <= 1'b0;
      time_a <= '0;
      en_b <= 1'b0;
      level_b <= 1'b0;
      time_b <= '0;
      first_q <= 1'b0;
    end else begin
      en_a <= code_a[9] && played;
      level_a <= code_a[8];
      time_a <= edge_time(base_a, deskew, code_a[7:0], offset_a);
      en_b <= code_b[9] && played;
      level_b <= code_b[8];
      time_b <= edge_time(base_b, deskew, code_b[7:0], offset_b);
      first_q <= first;
    end
  end

endmodule
