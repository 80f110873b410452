// Deskew registers of the four channels, driven to the channel pins.
module jpe_deskew (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,   // bits 31:16 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_rdata,
  output logic        bus_hit,
  output logic [63:0] deskew   // channel c on bits 16c+15:16c
);

  localparam logic [7:0] ADDR_DESKEW0 = 8'h20;

  logic deskew_address;

  assign deskew_address = bus_addr[7:2] == ADDR_DESKEW0[7:2];

  // DESKEW REGISTERS
  // A value changes in one edge from one bus write, so a channel never sees
  // a mix of an old and a new value.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        write_deskew;
    logic        deskew_clk;
    logic [15:0] value;

    assign write_deskew = bus_valid && bus_write && deskew_address && (bus_addr[1:0] == c);

    jpe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_deskew),
      .test_enable (scan_en),
      .gated_clk   (deskew_clk)
    );

    always_ff @(posedge deskew_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= '0;
      end else begin
        value <= bus_wdata[15:0];
      end
    end

    assign deskew[16*c+15:16*c] = value;
  end

  // READ BACK
  logic [15:0] read_value;

  assign read_value = deskew[16*bus_addr[1:0]+:16];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_hit <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_hit <= bus_valid && deskew_address;
      bus_rdata <= (bus_valid && !bus_write && deskew_address) ? {16'd0, read_value} : 32'd0;
    end
  end

endmodule
