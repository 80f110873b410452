package jpe_model_pkg;

  localparam int TAPS      = 3;
  localparam int RECORDS   = 2048;
  localparam int WORDS     = 1024;
  localparam int ROWS      = 64;
  localparam int CYCLE     = 4096;
  localparam int TIME_MAX  = 1048575;
  localparam int LATENCY   = 9;
  localparam int LOOP_MIN  = 8;

  // FLAG BITS
  localparam int FLAG_DELAYED      = 0;
  localparam int FLAG_DROPPED      = 1;
  localparam int FLAG_LOOP_REFUSED = 2;
  localparam int FLAG_CLAMPED      = 3;
  localparam int FLAGS             = 4;

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  class jpe_channel_model;

    // MEMORY IMAGE
    logic [15:0] records [RECORDS];
    bit          record_loaded [RECORDS];
    logic [63:0] table_a [ROWS];
    logic [63:0] table_b [ROWS];
    bit   [1:0]  row_loaded [ROWS];   // halves written, bit 1 for bits 63:32

    // CHANNEL REGISTERS
    bit [31:0] rate;
    bit [10:0] loop_first;
    bit [10:0] loop_last;
    bit [19:0] base_a;
    bit [19:0] base_b;
    bit [11:0] min_pulse;
    bit [FLAGS-1:0] flags;

    // TOP DESKEW
    shortint deskew;

    // SETTINGS COPIED AT ARMING
    bit [31:0] play_rate;
    bit [10:0] play_first;
    bit [10:0] play_last;
    bit [19:0] play_base_a;
    bit [19:0] play_base_b;
    bit [11:0] play_min_pulse;

    // PLAYBACK STATE
    int unsigned vector_index;
    longint      reference;
    int          unloaded_uses;
    string       unloaded_note;

    function new();
      for (int i = 0; i < RECORDS; i++)
        record_loaded[i] = 0;
      for (int row = 0; row < ROWS; row++)
        row_loaded[row] = 2'b00;
      reset_registers();
      deskew = 0;
      unloaded_uses = 0;
    endfunction

    function void reset_registers();
      rate       = 32'hFFFF_FFFF;
      loop_first = 11'd0;
      loop_last  = 11'd2047;
      base_a     = 20'd0;
      base_b     = 20'd0;
      min_pulse  = 12'd0;
      flags      = '0;
    endfunction

    // REGISTER IMAGES
    function bit [31:0] loop_register();
      return {5'd0, loop_last, 5'd0, loop_first};
    endfunction

    function void write_loop(bit [31:0] value);
      loop_first = value[10:0];
      loop_last  = value[26:16];
    endfunction

    // LOADER ACCESSES
    function void write_word(int address, bit [31:0] data);
      int record = 2 * (address % WORDS);
      records[record]           = data[15:0];
      records[record + 1]       = data[31:16];
      record_loaded[record]     = 1;
      record_loaded[record + 1] = 1;
    endfunction

    function bit word_loaded(int address);
      int record = 2 * (address % WORDS);
      return record_loaded[record] && record_loaded[record + 1];
    endfunction

    function bit [31:0] read_word(int address);
      int record = 2 * (address % WORDS);
      return {records[record + 1], records[record]};
    endfunction

    // A coefficient write fills that half of the row in both tables.
    function void write_coefficient(int address, bit [31:0] data);
      int row  = (address >> 1) % ROWS;
      int half = address % 2;
      table_a[row][32*half +: 32] = data;
      table_b[row][32*half +: 32] = data;
      row_loaded[row][half] = 1;
    endfunction

    function bit coefficient_loaded(int address);
      return row_loaded[(address >> 1) % ROWS][address % 2];
    endfunction

    function bit [31:0] read_coefficient(int address, bit edge_b);
      int row  = (address >> 1) % ROWS;
      int half = address % 2;
      return edge_b ? table_b[row][32*half +: 32] : table_a[row][32*half +: 32];
    endfunction

    // A memory BIST run leaves every macro with its own data.
    function void forget_memory();
      for (int i = 0; i < RECORDS; i++)
        record_loaded[i] = 0;
      for (int row = 0; row < ROWS; row++)
        row_loaded[row] = 2'b00;
    endfunction

    // ARMING
    function bit loop_valid();
      return loop_last >= loop_first && int'(loop_last) - int'(loop_first) + 1 >= LOOP_MIN;
    endfunction

    // Returns 1 when the channel can get ready, 0 when the loop is refused.
    function bit arm();
      play_rate      = rate;
      play_first     = loop_first;
      play_last      = loop_last;
      play_base_a    = base_a;
      play_base_b    = base_b;
      play_min_pulse = min_pulse;
      vector_index   = 0;
      reference      = -CYCLE;
      if (!loop_valid()) begin
        flags[FLAG_LOOP_REFUSED] = 1;
        return 0;
      end
      return 1;
    endfunction

    // INTERPOLATION
    function longint record_at(longint unsigned index);
      int length = int'(play_last) - int'(play_first) + 1;
      int record = int'(play_first) + int'(index % length);
      if (!record_loaded[record]) begin
        unloaded_uses++;
        unloaded_note = $sformatf("record %0d", record);
      end
      return longint'($signed(records[record]));
    endfunction

    function longint coefficient(bit edge_b, int phase, int tap);
      logic [63:0] row = edge_b ? table_b[phase] : table_a[phase];
      int low = 12 * tap;
      if (!row_loaded[phase][low / 32] || !row_loaded[phase][(low + 11) / 32]) begin
        unloaded_uses++;
        unloaded_note = $sformatf("coefficient row %0d tap %0d", phase, tap);
      end
      return longint'($signed(row[low +: 12]));
    endfunction

    function longint unsigned step_product(longint unsigned step);
      longint unsigned increment = longint'(play_rate) + 1;
      return step * increment;
    endfunction

    function longint offset(longint unsigned step, bit edge_b);
      longint unsigned product = step_product(step);
      longint unsigned pointer = product >> 32;
      int phase = int'(product[31:26]);
      longint sum = 0;
      for (int tap = 0; tap < TAPS; tap++)
        sum += record_at(pointer + tap) * coefficient(edge_b, phase, tap);
      return clamp((sum + 512) >>> 10, -32768, 32767);
    endfunction

    // EDGE ACCUMULATOR
    function longint edge_sum(longint unsigned step, bit edge_b, bit [7:0] position);
      longint base = edge_b ? longint'(play_base_b) : longint'(play_base_a);
      return base + longint'(deskew) + (longint'(position) << 4) + offset(step, edge_b);
    endfunction

    function longint edge_time(longint unsigned step, bit edge_b, bit [7:0] position);
      return clamp(edge_sum(step, edge_b, position), 0, TIME_MAX);
    endfunction

    // GUARD AND OUTPUT
    // driven is 0 for a played vector whose edges the top replaces by zeros, which is one that
    // reaches the edge accumulator while MBIST mode begins. Its clamps leave bit 3 as it is.
    function bit [43:0] play(bit [19:0] pattern, bit driven = 1);
      bit [43:0] result = '0;
      if (vector_index > 0)
        reference = (reference - CYCLE < -CYCLE) ? -CYCLE : reference - CYCLE;
      for (int e = 0; e < 2; e++) begin
        bit [9:0] code = pattern[10*e +: 10];
        longint unsigned step = 2 * longint'(vector_index) + 1 + e;
        if (code[9]) begin
          longint sum = edge_sum(step, e[0], code[7:0]);
          longint t = clamp(sum, 0, TIME_MAX);
          longint earliest = reference + longint'(play_min_pulse);
          longint g = (t > earliest) ? t : earliest;
          if (driven && (sum < 0 || sum > TIME_MAX))
            flags[FLAG_CLAMPED] = 1;
          if (g > TIME_MAX) begin
            flags[FLAG_DROPPED] = 1;
          end else begin
            result[22*e +: 22] = {1'b1, code[8], g[19:0]};
            reference = g;
            if (g > t)
              flags[FLAG_DELAYED] = 1;
          end
        end
      end
      vector_index++;
      return result;
    endfunction

    // Describes the edge that vector m would give, for mismatch reports.
    function string explain(int unsigned m, bit edge_b, bit [7:0] position);
      longint unsigned step = 2 * longint'(m) + 1 + edge_b;
      longint unsigned product = step_product(step);
      return $sformatf("step %0d record pointer %0d phase %0d offset %0d sum %0d time %0d (before the guard)",
                       step, product >> 32, product[31:26], offset(step, edge_b), edge_sum(step, edge_b, position),
                       edge_time(step, edge_b, position));
    endfunction

  endclass

endpackage
