// Record prefetch and load port of the two record banks and the coefficient tables.
module jpe_prefetch #(
  parameter int TAPS = 3,
  localparam int DEPTH = TAPS + 11,       // record queue depth
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   armed,          // arm pin register
  input  logic                   check,          // first cycle of the active settings
  input  logic [10:0]            loop_first,
  input  logic [10:0]            loop_last,
  input  logic [1:0]             consume,
  output logic                   loop_refused,
  output logic                   restart,
  output logic                   fetching,

  input  logic                   ld_req,
  input  logic                   ld_we,
  input  logic [1:0]             ld_sel,
  input  logic [9:0]             ld_addr,
  input  logic [31:0]            ld_wdata,
  output logic                   readback_valid,
  output logic [31:0]            readback_data,

  output logic                   bank0_men,
  output logic                   bank0_wen,
  output logic                   bank0_ren,
  output logic [8:0]             bank0_addr,
  output logic                   bank1_men,
  output logic                   bank1_wen,
  output logic                   bank1_ren,
  output logic [8:0]             bank1_addr,
  output logic [31:0]            bank_din,
  input  logic [31:0]            bank0_q,
  input  logic [31:0]            bank1_q,

  output logic                   table_load_a,   // table A takes the load access
  output logic                   table_load_b,
  output logic                   table_load_write,
  output logic [5:0]             table_load_addr,
  output logic [63:0]            table_din,
  output logic [63:0]            table_bm,
  input  logic [63:0]            table_a_q,
  input  logic [63:0]            table_b_q,

  output logic [2:0]             fill_count,
  output logic [3:0][15:0]       fill_record
);

  // LOOP CHECK
  logic        loop_short;
  logic        loop_reversed;

  assign loop_reversed = loop_last < loop_first;
  assign loop_short = (loop_last - loop_first) < 11'd7;

  // Restart clears the queue and the accumulator one cycle after the check. That is
  // at least four cycles after arm fell, when the last played vector of a previous
  // playback has taken its records from the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_refused <= 1'b0;
      restart <= 1'b0;
      fetching <= 1'b0;
    end else begin
      loop_refused <= check && (loop_reversed || loop_short);
      restart <= check && !loop_reversed && !loop_short;
      fetching <= armed && (fetching || restart);
    end
  end

  // FETCH DECISION
  logic [9:0]             first_word;
  logic [9:0]             last_word;
  logic [9:0]             word;             // next word of the loop to fetch
  logic [9:0]             word_plus_one;
  logic                   at_last;
  logic                   next_is_last;
  logic [1:0]             word_records;
  logic [1:0]             next_records;
  logic [2:0]             fetch_records;
  logic [COUNT_WIDTH-1:0] reserved;         // queued and in flight
  logic [COUNT_WIDTH:0]   reserved_after;
  logic                   load_bank;
  logic                   issue;

  assign first_word = loop_first[10:1];
  assign last_word = loop_last[10:1];
  assign word_plus_one = word + 10'd1;
  assign at_last = word == last_word;
  assign next_is_last = word_plus_one == last_word;

  // A loop has at least four words, so its first word is never its last.
  always_comb begin
    if (at_last) begin
      word_records = loop_last[0] ? 2'd2 : 2'd1;
    end else if (word == first_word && loop_first[0]) begin
      word_records = 2'd1;
    end else begin
      word_records = 2'd2;
    end
  end

  assign next_records = (next_is_last && !loop_last[0]) ? 2'd1 : 2'd2;
  assign fetch_records = at_last ? {1'b0, word_records} : word_records + next_records;

  assign reserved_after = {1'b0, reserved} + (COUNT_WIDTH + 1)'(fetch_records);
  assign load_bank = ld_req && ld_sel == 2'd0;
  assign issue = fetching && armed && !ld_req && reserved_after <= (COUNT_WIDTH + 1)'(DEPTH) + (COUNT_WIDTH + 1)'(consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      reserved <= '0;
    end else if (restart) begin
      word <= first_word;
      reserved <= '0;
    end else begin
      if (issue) begin
        word <= (at_last || next_is_last) ? first_word : word + 10'd2;
      end
      reserved <= reserved - COUNT_WIDTH'(consume) + (issue ? COUNT_WIDTH'(fetch_records) : '0);
    end
  end

  // BANK INPUT REGISTERS
  // Word w sits in bank w[0] at row w[9:1]. Two words are read together unless the
  // fetch starts at the last word of the loop.
  logic fetch_bank0;
  logic fetch_bank1;
  logic [8:0] row_bank0;

  assign fetch_bank0 = issue && (!at_last || !word[0]);
  assign fetch_bank1 = issue && (!at_last || word[0]);
  assign row_bank0 = word[0] ? word_plus_one[9:1] : word[9:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_men <= 1'b0;
      bank0_wen <= 1'b0;
      bank0_ren <= 1'b0;
      bank0_addr <= '0;
      bank1_men <= 1'b0;
      bank1_wen <= 1'b0;
      bank1_ren <= 1'b0;
      bank1_addr <= '0;
    end else begin
      bank0_men <= load_bank ? !ld_addr[0] : fetch_bank0;
      bank0_wen <= load_bank && ld_we && !ld_addr[0];
      bank0_ren <= !(load_bank && ld_we);
      bank0_addr <= load_bank ? ld_addr[9:1] : row_bank0;
      bank1_men <= load_bank ? ld_addr[0] : fetch_bank1;
      bank1_wen <= load_bank && ld_we && ld_addr[0];
      bank1_ren <= !(load_bank && ld_we);
      bank1_addr <= load_bank ? ld_addr[9:1] : word[9:1];
    end
  end

  // LOAD DATA REGISTERS
  logic write_clk;
  logic mask_high;
  logic mask_low;
  logic [31:0] table_word;

  jpe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ld_req && ld_we),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_din <= ld_wdata;
    table_word <= ld_wdata;
    mask_high <= ld_addr[0];
    mask_low <= !ld_addr[0];
  end

  assign table_din = {table_word, table_word};
  assign table_bm = {{32{mask_high}}, {32{mask_low}}};

  // TABLE LOAD PATH
  // A coefficient write goes to both tables, a read-back to the selected one.
  logic coefficient_write;

  assign coefficient_write = ld_req && ld_we && (ld_sel == 2'd1 || ld_sel == 2'd2);
  assign table_load_a = coefficient_write || (ld_req && !ld_we && ld_sel == 2'd1);
  assign table_load_b = coefficient_write || (ld_req && !ld_we && ld_sel == 2'd2);
  assign table_load_write = ld_we;
  assign table_load_addr = ld_addr[6:1];

  // FILL TAGS
  // The tags follow each fetch to the capture registers, two cycles behind the
  // bank input registers.
  logic [2:0]      tag_count [3];
  logic [2:0]      tag_first_bank;
  logic [2:0]      tag_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count[0] <= '0;
      tag_count[1] <= '0;
      tag_count[2] <= '0;
    end else begin
      tag_count[0] <= issue ? fetch_records : 3'd0;
      tag_count[1] <= tag_count[0];
      tag_count[2] <= tag_count[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_first_bank <= {tag_first_bank[1:0], word[0]};
    tag_skip <= {tag_skip[1:0], word == first_word && loop_first[0]};
  end

  // PACKING
  logic [31:0]      leading_word;
  logic [31:0]      trailing_word;
  logic [4:0][15:0] fetched;

  assign leading_word = tag_first_bank[2] ? bank1_q : bank0_q;
  assign trailing_word = tag_first_bank[2] ? bank0_q : bank1_q;
  assign fetched = {16'd0, trailing_word, leading_word};
  assign fill_count = tag_count[2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fill_record[k] = tag_skip[2] ? fetched[k + 1] : fetched[k];
    end
  end

  // READ-BACK
  logic [2:0]      readback_pending;
  logic [1:0]      readback_sel [3];
  logic [2:0]      readback_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_pending <= '0;
    end else begin
      readback_pending <= {readback_pending[1:0], ld_req && !ld_we};
    end
  end

  always_ff @(posedge clk) begin
    readback_sel[0] <= ld_sel;
    readback_sel[1] <= readback_sel[0];
    readback_sel[2] <= readback_sel[1];
    readback_half <= {readback_half[1:0], ld_addr[0]};
  end

  assign readback_valid = readback_pending[2];

  always_comb begin
    case (readback_sel[2])
      2'd0:    readback_data = readback_half[2] ? bank1_q : bank0_q;
      2'd1:    readback_data = readback_half[2] ? table_a_q[63:32] : table_a_q[31:0];
      2'd2:    readback_data = readback_half[2] ? table_b_q[63:32] : table_b_q[31:0];
      default: readback_data = 32'd0;
    endcase
  end

endmodule
