// Edge accumulator that turns pattern codes and offsets into 20-bit edge times.
module jpe_edge_acc (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [9:0]  code_a,        // stage 2, from the channel input register
  input  logic [9:0]  code_b,
  input  logic [19:0] base_a,
  input  logic [19:0] base_b,
  input  logic [15:0] deskew,
  input  logic        played,        // stage 3 timing from here on
  input  logic        first,
  input  logic [15:0] offset_a,
  input  logic [15:0] offset_b,
  output logic        en_a,
  output logic        level_a,
  output logic [19:0] time_a,
  output logic        en_b,
  output logic        level_b,
  output logic [19:0] time_b,
  output logic        first_q,
  output logic        clamped        // an enabled edge left 0..1,048,575, stage 4 timing
);

  // TRANSPORT STAGE
  // The pattern enters at the west pins and the offsets and guard sit at the
  // east end, so the nominal time base + deskew + (position << 4) is formed in
  // the transport stage and only the offset is added in the next one.
  logic               enable_a;
  logic               enable_b;
  logic               level_transport_a;
  logic               level_transport_b;
  logic signed [21:0] nominal_a;
  logic signed [21:0] nominal_b;

  always_ff @(posedge clk_core) begin
    enable_a <= code_a[9];
    level_transport_a <= code_a[8];
    nominal_a <= $signed({2'b00, base_a}) + $signed({{6{deskew[15]}}, deskew}) + $signed({10'd0, code_a[7:0], 4'd0});
    enable_b <= code_b[9];
    level_transport_b <= code_b[8];
    nominal_b <= $signed({2'b00, base_b}) + $signed({{6{deskew[15]}}, deskew}) + $signed({10'd0, code_b[7:0], 4'd0});
  end

  // nominal + offset, clamped to 0..1,048,575
  function automatic logic [19:0] edge_time(
    input logic signed [21:0] nominal,
    input logic [15:0]        offset
  );
    logic signed [21:0] sum;
    sum = nominal + $signed({{6{offset[15]}}, offset});
    if (sum[21]) begin
      edge_time = 20'd0;
    end else if (sum[20]) begin
      edge_time = 20'hFFFFF;
    end else begin
      edge_time = sum[19:0];
    end
  endfunction

  // the two clamp conditions of edge_time, bits 21 and 20 of the sum
  function automatic logic out_of_range(
    input logic signed [21:0] nominal,
    input logic [15:0]        offset
  );
    logic signed [21:0] sum;
    sum = nominal + $signed({{6{offset[15]}}, offset});
    out_of_range = sum[21] || sum[20];
  endfunction

  // ACCUMULATOR STAGE
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      en_a <= 1'b0;
      level_a <= 1'b0;
      time_a <= '0;
      en_b <= 1'b0;
      level_b <= 1'b0;
      time_b <= '0;
      first_q <= 1'b0;
      clamped <= 1'b0;
    end else begin
      en_a <= enable_a && played;
      level_a <= level_transport_a;
      time_a <= edge_time(nominal_a, offset_a);
      en_b <= enable_b && played;
      level_b <= level_transport_b;
      time_b <= edge_time(nominal_b, offset_b);
      first_q <= first;
      clamped <= (enable_a && played && out_of_range(nominal_a, offset_a))
              || (enable_b && played && out_of_range(nominal_b, offset_b));
    end
  end

endmodule
