// SRAM loader that writes and reads back record and coefficient words through the channel load ports.
module jpe_loader (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [7:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic [31:0]  bus_rdata,
  output logic         bus_hit,
  input  logic         mbist_mode,
  input  logic [3:0]   channel_active,   // armed or playing
  output logic [3:0]   load_busy,
  output logic [3:0]   ld_req,
  output logic         ld_we,
  output logic [1:0]   ld_sel,
  output logic [9:0]   ld_addr,
  output logic [31:0]  ld_wdata,
  input  logic [127:0] ld_rdata          // channel c on bits 32c+31:32c
);

  localparam logic [7:0] ADDR_ADDRESS = 8'h30;
  localparam logic [7:0] ADDR_WDATA = 8'h31;
  localparam logic [7:0] ADDR_CMD = 8'h32;
  localparam logic [7:0] ADDR_RDATA = 8'h33;
  localparam logic [7:0] ADDR_STATUS = 8'h34;

  // ld_req at the channel pin in cycle l returns its word from cycle l+6, so an
  // access stays busy for seven cycles after ld_req and is read on the last.
  localparam logic [2:0] ACCESS_CYCLES = 3'd7;

  // BUS REQUESTS
  // Writes are decoded into registers and act one cycle after the bus cycle,
  // so that the ring node's address register does not reach the access
  // decision and ld_req in the same cycle. The bus data is held until the next
  // access, which is many cycles away behind the ring handshake.
  logic address_write;
  logic write_request;
  logic read_request;
  logic refused_clear;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address_write <= 1'b0;
      write_request <= 1'b0;
      read_request <= 1'b0;
      refused_clear <= 1'b0;
    end else begin
      address_write <= bus_valid && bus_write && bus_addr == ADDR_ADDRESS;
      write_request <= bus_valid && bus_write && bus_addr == ADDR_WDATA;
      read_request <= bus_valid && bus_write && bus_addr == ADDR_CMD;
      refused_clear <= bus_valid && bus_write && bus_addr == ADDR_STATUS && bus_wdata[8];
    end
  end

  // LD_ADDR
  logic [9:0] address;
  logic [1:0] select;
  logic [1:0] channel;
  logic       broadcast;

  // ACCESS DECISION
  logic [3:0] targets;
  logic [3:0] channel_bit;
  logic       refuse;
  logic       issue;
  logic       busy;

  assign channel_bit = 4'd1 << channel;
  assign targets = (write_request && broadcast) ? 4'b1111 : channel_bit;
  assign refuse = mbist_mode || busy || (channel_active & targets) != 4'd0;
  assign issue = (write_request || read_request) && !refuse;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address <= 10'd0;
      select <= 2'd0;
      channel <= 2'd0;
      broadcast <= 1'b0;
    end else if (address_write) begin
      address <= bus_wdata[9:0];
      select <= bus_wdata[13:12];
      channel <= bus_wdata[17:16];
      broadcast <= bus_wdata[20];
    end else if (issue && write_request) begin
      address <= address + 10'd1;
    end
  end

  // LD_WDATA
  // The register drives ld_wdata directly. It is written only by ring frames,
  // which come far less often than the channel takes the word.
  logic write_data_clk;

  jpe_clock_gate u_write_data_gate (
    .clk         (clk_core),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ld_wdata <= 32'd0;
    end else begin
      ld_wdata <= bus_wdata;
    end
  end

  // LOAD PORT
  logic [2:0] access_count;
  logic       access_read;
  logic       access_null;      // select 3 makes no access
  logic [1:0] access_channel;
  logic       capture;

  assign busy = access_count != 3'd0;
  assign capture = access_read && access_count == 3'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_count <= 3'd0;
      access_read <= 1'b0;
      access_null <= 1'b0;
      access_channel <= 2'd0;
      load_busy <= 4'd0;
      ld_req <= 4'd0;
      ld_we <= 1'b0;
      ld_sel <= 2'd0;
      ld_addr <= 10'd0;
    end else begin
      ld_req <= 4'd0;
      if (issue) begin
        access_count <= ACCESS_CYCLES;
        access_read <= read_request;
        access_null <= select == 2'd3;
        access_channel <= channel;
        load_busy <= targets;
        ld_req <= (select == 2'd3) ? 4'd0 : targets;
        ld_we <= write_request;
        ld_sel <= select;
        ld_addr <= address;
      end else if (busy) begin
        access_count <= access_count - 3'd1;
        if (access_count == 3'd1) begin
          load_busy <= 4'd0;
        end
      end
    end
  end

  // LD_RDATA
  logic        read_data_clk;
  logic [31:0] read_data;

  jpe_clock_gate u_read_data_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= access_null ? 32'd0 : ld_rdata[32 * access_channel +: 32];
    end
  end

  // LD_STATUS
  logic refused;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      refused <= 1'b0;
    end else if ((write_request || read_request) && refuse) begin
      refused <= 1'b1;
    end else if (refused_clear) begin
      refused <= 1'b0;
    end
  end

  // REGISTER READ
  logic        hit;
  logic [31:0] read_value;

  assign hit = bus_addr >= ADDR_ADDRESS && bus_addr <= ADDR_STATUS;

  always_comb begin
    case (bus_addr)
      ADDR_ADDRESS: read_value = {11'd0, broadcast, 2'd0, channel, 2'd0, select, 2'd0, address};
      ADDR_WDATA: read_value = ld_wdata;
      ADDR_RDATA: read_value = read_data;
      ADDR_STATUS: read_value = {23'd0, refused, 7'd0, busy};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_rdata <= 32'd0;
      bus_hit <= 1'b0;
    end else begin
      bus_hit <= bus_valid && hit;
      bus_rdata <= (bus_valid && !bus_write && hit) ? read_value : 32'd0;
    end
  end

endmodule
