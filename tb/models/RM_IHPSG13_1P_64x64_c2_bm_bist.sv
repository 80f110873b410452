module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire         A_CLK,
  input  wire         A_MEN,
  input  wire         A_WEN,
  input  wire         A_REN,
  input  wire [5:0]   A_ADDR,
  input  wire [63:0]  A_DIN,
  input  wire         A_DLY,
  output wire [63:0]  A_DOUT,
  input  wire [63:0]  A_BM,
  input  wire         A_BIST_CLK,
  input  wire         A_BIST_EN,
  input  wire         A_BIST_MEN,
  input  wire         A_BIST_WEN,
  input  wire         A_BIST_REN,
  input  wire [5:0]   A_BIST_ADDR,
  input  wire [63:0]  A_BIST_DIN,
  input  wire [63:0]  A_BIST_BM
);

  localparam int WORDS = 64;
  localparam int WIDTH = 64;

  reg [WIDTH-1:0] memory [0:WORDS-1];
  reg [WIDTH-1:0] read_data;

  // STUCK-AT CELL
  // +sram_fault=TEXT puts one stuck cell into every instance whose path contains TEXT.
  // +sram_fault_address, +sram_fault_bit and +sram_fault_value place it (default row 5, bit 3, stuck at 1).
  bit          fault_on;
  int          fault_address;
  int          fault_bit;
  bit          fault_value;

  // A netlist spells the path of its macros in its own way (u_ch2.u_u_table_b.u_macro), so the
  // parts of TEXT between dots are found in order instead of as one string.
  function automatic bit path_contains(string path, string text);
    int from = 0;
    int first = 0;
    for (int last = 0; last <= text.len(); last++)
      if (last == text.len() || text[last] == ".") begin
        string part = text.substr(first, last - 1);
        int found = -1;
        for (int i = from; i + part.len() <= path.len() && found < 0; i++)
          if (path.substr(i, i + part.len() - 1) == part)
            found = i;
        if (found < 0)
          return 0;
        from = found + part.len();
        first = last + 1;
      end
    return 1;
  endfunction

  initial begin
    string text;
    string path;
    fault_on      = 0;
    fault_address = 5;
    fault_bit     = 3;
    fault_value   = 1;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", text) && text.len() > 0 && path_contains(path, text)) begin
      fault_on = 1;
      void'($value$plusargs("sram_fault_address=%d", fault_address));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      fault_address = fault_address % WORDS;
      fault_bit     = fault_bit % WIDTH;
      $display("SRAM fault in %s: row %0d bit %0d stuck at %0d", path, fault_address, fault_bit, fault_value);
    end
  end

  function automatic [WIDTH-1:0] stuck(input integer address, input [WIDTH-1:0] word);
    stuck = word;
    if (fault_on && address == fault_address)
      stuck[fault_bit] = fault_value;
  endfunction

  // BIST MULTIPLEXER
  wire [5:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;

  // ACCESS
  // A write with the read enable also high passes the written word to A_DOUT.
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stuck(address, (memory[address] & ~mask) | (data & mask));
      if (read)
        read_data <= stuck(address, (memory[address] & ~mask) | (data & mask));
    end else if (enable && read) begin
      read_data <= stuck(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule
