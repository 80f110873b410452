// Memory BIST controller running March C- and MATS+ on every channel's banks and then tables.
module jpe_mbist (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  output logic [31:0] bus_rdata,
  output logic        bus_hit,
  input  logic        mbist_request,   // mbist_en after its synchronizer
  input  logic [3:0]  load_busy,
  output logic        mbist_mode,
  output logic        bist_en,
  output logic [3:0]  bist_men,
  output logic        bist_we,
  output logic        bist_re,
  output logic        bist_cmp,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_bg,
  output logic        bist_clr,
  input  logic [15:0] bist_fail,       // channel c, macro m at bit 4c+m
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam logic [7:0] ADDR_STATUS = 8'h40;
  localparam logic [7:0] ADDR_FAIL = 8'h41;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_SETTLE = 3'd1;
  localparam logic [2:0] STATE_ENABLE = 3'd2;
  localparam logic [2:0] STATE_MARCH = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;
  localparam logic [2:0] STATE_HOLD = 3'd5;
  localparam logic [2:0] STATE_RELEASE = 3'd6;

  // Channels are disarmed in the first cycle of MBIST mode and their prefetch is
  // idle four cycles after arm falls at their pins, so 12 cycles leave margin.
  localparam logic [4:0] SETTLE_CYCLES = 5'd12;
  // A_BIST_EN changes with A_MEN and A_BIST_MEN low at the macro for a cycle
  // on each side, so enables move two cycles apart.
  localparam logic [4:0] ENABLE_CYCLES = 5'd2;
  // Last read at the controller in cycle L sets its flag at the channel pin
  // in cycle L+6.
  localparam logic [4:0] DRAIN_CYCLES = 5'd8;
  localparam logic [4:0] RELEASE_CYCLES = 5'd6;

  localparam logic [3:0] LAST_ELEMENT = 4'd8;
  localparam logic [3:0] MACROS_BANKS = 4'b0011;
  localparam logic [3:0] MACROS_TABLES = 4'b1100;

  // MARCH ELEMENTS
  // March C- on solid data: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  // MATS+ on a checkerboard: up(w0) up(r0,w1) down(r1,w0)
  logic [3:0] element;
  logic       second;            // second operation of a two-operation element
  logic       group;             // 0 banks, 1 tables
  logic [8:0] address;
  logic       element_down;
  logic       element_pair;
  logic       first_read;
  logic       first_value;
  logic       checkerboard;

  always_comb begin
    element_down = 1'b0;
    element_pair = 1'b1;
    first_read = 1'b1;
    first_value = 1'b0;
    case (element)
      4'd0: begin
        element_pair = 1'b0;
        first_read = 1'b0;
      end
      4'd1: first_value = 1'b0;
      4'd2: first_value = 1'b1;
      4'd3: element_down = 1'b1;
      4'd4: begin
        element_down = 1'b1;
        first_value = 1'b1;
      end
      4'd5: element_pair = 1'b0;
      4'd6: begin
        element_pair = 1'b0;
        first_read = 1'b0;
      end
      4'd7: first_value = 1'b0;
      default: begin
        element_down = 1'b1;
        first_value = 1'b1;
      end
    endcase
  end

  assign checkerboard = element >= 4'd6;

  // ADDRESS SEQUENCE
  logic [8:0] last_address;
  logic       element_end;
  logic       march_end;
  logic       operation_last;

  assign last_address = group ? 9'd63 : 9'd511;
  assign element_end = element_down ? (address == 9'd0) : (address == last_address);
  assign operation_last = !element_pair || second;
  assign march_end = operation_last && element_end && element == LAST_ELEMENT;

  // CONTROL
  logic [2:0] state;
  logic [4:0] count;
  logic       running;
  logic [15:0] fail_flags;
  logic       count_zero;
  logic       abort;

  assign count_zero = count == 5'd0;
  assign abort = !mbist_request && (state == STATE_SETTLE || state == STATE_ENABLE
                                    || state == STATE_MARCH || state == STATE_DRAIN);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      count <= 5'd0;
      running <= 1'b0;
      mbist_mode <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      fail_flags <= 16'd0;
      element <= 4'd0;
      second <= 1'b0;
      group <= 1'b0;
      address <= 9'd0;
      bist_en <= 1'b0;
      bist_men <= 4'd0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_cmp <= 1'b0;
      bist_addr <= 9'd0;
      bist_bg <= 2'd0;
      bist_clr <= 1'b0;
    end else begin
      bist_clr <= 1'b0;
      if (!count_zero) begin
        count <= count - 5'd1;
      end

      if (abort) begin
        state <= STATE_RELEASE;
        count <= RELEASE_CYCLES;
        running <= 1'b0;
        bist_men <= 4'd0;
        bist_we <= 1'b0;
        bist_re <= 1'b0;
        bist_cmp <= 1'b0;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (mbist_request) begin
              state <= STATE_SETTLE;
              count <= SETTLE_CYCLES;
              running <= 1'b1;
              mbist_mode <= 1'b1;
              mbist_done <= 1'b0;
              mbist_fail <= 1'b0;
              fail_flags <= 16'd0;
              bist_clr <= 1'b1;
            end
          end

          // wait for the channels to stop and any load to finish
          STATE_SETTLE: begin
            if (count_zero && load_busy == 4'd0) begin
              state <= STATE_ENABLE;
              count <= ENABLE_CYCLES;
              bist_en <= 1'b1;
              element <= 4'd0;
              second <= 1'b0;
              group <= 1'b0;
              address <= 9'd0;
            end
          end

          STATE_ENABLE: begin
            if (count_zero) begin
              state <= STATE_MARCH;
            end
          end

          // one operation a cycle
          STATE_MARCH: begin
            bist_men <= group ? MACROS_TABLES : MACROS_BANKS;
            bist_we <= second || !first_read;
            bist_re <= !second && first_read;
            bist_cmp <= !second && first_read;
            bist_addr <= address;
            bist_bg <= {checkerboard, second ? !first_value : first_value};

            if (!operation_last) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              if (!element_end) begin
                address <= element_down ? address - 9'd1 : address + 9'd1;
              end else if (march_end) begin
                element <= 4'd0;
                address <= 9'd0;
                group <= 1'b1;
                if (group) begin
                  state <= STATE_DRAIN;
                  count <= DRAIN_CYCLES;
                end
              end else begin
                element <= element + 4'd1;
                // elements 3, 4 and 8 run downwards
                address <= (element == 4'd2 || element == 4'd3 || element == 4'd7) ? last_address : 9'd0;
              end
            end
          end

          STATE_DRAIN: begin
            bist_men <= 4'd0;
            bist_we <= 1'b0;
            bist_re <= 1'b0;
            bist_cmp <= 1'b0;
            if (count == DRAIN_CYCLES - ENABLE_CYCLES) begin
              bist_en <= 1'b0;
            end
            if (count_zero) begin
              state <= STATE_HOLD;
              running <= 1'b0;
              mbist_done <= 1'b1;
              mbist_fail <= bist_fail != 16'd0;
              fail_flags <= bist_fail;
            end
          end

          // results held while mbist_en stays high
          STATE_HOLD: begin
            if (!mbist_request) begin
              state <= STATE_IDLE;
              mbist_mode <= 1'b0;
            end
          end

          // BIST enable drops only after the memory enables, and the mode is left
          // only once the macros are back on their functional pins.
          STATE_RELEASE: begin
            if (count == RELEASE_CYCLES - ENABLE_CYCLES) begin
              bist_en <= 1'b0;
            end
            if (count_zero) begin
              state <= STATE_IDLE;
              mbist_mode <= 1'b0;
            end
          end

          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_rdata <= 32'd0;
      bus_hit <= 1'b0;
    end else begin
      bus_rdata <= 32'd0;
      bus_hit <= 1'b0;
      if (bus_valid && bus_addr == ADDR_STATUS) begin
        bus_hit <= 1'b1;
        if (!bus_write) begin
          bus_rdata <= {29'd0, mbist_fail, mbist_done, running};
        end
      end
      if (bus_valid && bus_addr == ADDR_FAIL) begin
        bus_hit <= 1'b1;
        if (!bus_write) begin
          bus_rdata <= {16'd0, fail_flags};
        end
      end
    end
  end

endmodule
