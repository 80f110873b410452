// Channel memory BIST port that drives the four macros' BIST pins and checks their read data.
module jpe_bist_port (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        bist_en,
  input  logic [3:0]  bist_men,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic        bist_cmp,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_bg,
  input  logic        bist_clr,
  output logic [3:0]  bist_fail,
  output logic        sram_bist_en,
  output logic [3:0]  sram_bist_men,    // bank 0, bank 1, table A, table B
  output logic        sram_bist_wen,
  output logic        sram_bist_ren,
  output logic [8:0]  sram_bist_addr,
  output logic [63:0] sram_bist_din,
  input  logic [31:0] bank0_q,
  input  logic [31:0] bank1_q,
  input  logic [63:0] table_a_q,
  input  logic [63:0] table_b_q
);

  // EDGE REGISTERS
  logic       edge_en;
  logic [3:0] edge_men;
  logic       edge_we;
  logic       edge_re;
  logic       edge_cmp;
  logic       edge_clr;
  logic [8:0] edge_addr;
  logic [1:0] edge_bg;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      edge_en <= 1'b0;
      edge_men <= 4'd0;
      edge_we <= 1'b0;
      edge_re <= 1'b0;
      edge_cmp <= 1'b0;
      edge_clr <= 1'b0;
    end else begin
      edge_en <= bist_en;
      edge_men <= bist_men;
      edge_we <= bist_we;
      edge_re <= bist_re;
      edge_cmp <= bist_cmp;
      edge_clr <= bist_clr;
    end
  end

  always_ff @(posedge clk_core) begin
    edge_addr <= bist_addr;
    edge_bg <= bist_bg;
  end

  // MACRO ROW REGISTERS
  logic macro_cmp;
  logic macro_clr;
  logic data_even;   // background of the even data bits
  logic data_odd;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_bist_en <= 1'b0;
      sram_bist_men <= 4'd0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
      macro_cmp <= 1'b0;
      macro_clr <= 1'b0;
    end else begin
      sram_bist_en <= edge_en;
      sram_bist_men <= edge_men;
      sram_bist_wen <= edge_we;
      sram_bist_ren <= edge_re;
      macro_cmp <= edge_cmp;
      macro_clr <= edge_clr;
    end
  end

  // bit i of a word is bg[0] ^ (bg[1] & (addr[0] ^ i[0]))
  always_ff @(posedge clk_core) begin
    sram_bist_addr <= edge_addr;
    data_even <= edge_bg[0] ^ (edge_bg[1] & edge_addr[0]);
    data_odd <= edge_bg[0] ^ (edge_bg[1] & ~edge_addr[0]);
  end

  assign sram_bist_din = {32{data_odd, data_even}};

  // READ CHECK
  // A read's word is in the capture register two cycles after its macro cycle.
  logic [3:0] check_delay;
  logic [3:0] check;
  logic [1:0] expect_delay;
  logic [1:0] expected;
  logic [3:0] mismatch;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_delay <= 4'd0;
      check <= 4'd0;
    end else begin
      check_delay <= sram_bist_men & {4{sram_bist_en && sram_bist_ren && macro_cmp}};
      check <= check_delay;
    end
  end

  always_ff @(posedge clk_core) begin
    expect_delay <= {data_odd, data_even};
    expected <= expect_delay;
  end

  assign mismatch[0] = bank0_q != {16{expected}};
  assign mismatch[1] = bank1_q != {16{expected}};
  assign mismatch[2] = table_a_q != {32{expected}};
  assign mismatch[3] = table_b_q != {32{expected}};

  // FAIL FLAGS
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_fail <= 4'd0;
    end else begin
      bist_fail <= (check & mismatch) | (bist_fail & ~{4{macro_clr}});
    end
  end

endmodule
