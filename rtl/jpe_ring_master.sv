// Top ring stop and the ring path through the four channel stops to ring_out.
module jpe_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_sync_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  ring_in,
  output logic [9:0]  ring_out,
  output logic [39:0] channel_ring_in,    // channel c on bits 10c+9:10c
  input  logic [39:0] channel_ring_out,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bus_hit
);

  // TOP STOP
  logic [9:0] top_ring_out;

  jpe_ring_node #(
    .KIND (3'd0)
  ) u_node (
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_out        (top_ring_out),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_rdata       (bus_rdata),
    .bus_hit         (bus_hit)
  );

  // CHANNEL STOPS
  // Each channel registers its ring port on both sides, so the hops are plain wires.
  assign channel_ring_in = {channel_ring_out[29:0], top_ring_out};

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_out <= 10'd0;
    end else begin
      ring_out <= channel_ring_out[39:30];
    end
  end

endmodule
