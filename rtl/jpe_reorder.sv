// Record queue that presents the sample window at edge A's record.
module jpe_reorder #(
  parameter int TAPS = 3,
  // Depth holds the window, one record for edge A's carry, the 8 records that
  // rate 1 drains in the 4 cycles from a fetch decision to the queue, and the
  // record missing after a single-word fetch at a loop end.
  localparam int DEPTH = TAPS + 11
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   restart,

  input  logic [2:0]             fill_count,
  input  logic [3:0][15:0]       fill_record,

  input  logic                   carry_a,        // edge A's record after the pointer
  input  logic [1:0]             carry_b,        // pointer advance of the vector
  input  logic                   step,           // the vector is played

  output logic [1:0]             consume,
  output logic                   filled,
  output logic [TAPS-1:0][15:0]  window_a,       // taps of edge A
  output logic [TAPS-1:0][15:0]  window_b        // taps of edge B
);

  // CARRY ALIGNMENT
  // The carries leave the accumulator with the table addresses and are used here
  // one cycle later, in the cycle the tables read.
  logic       carry_a_queue;
  logic [1:0] carry_b_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_a_queue <= 1'b0;
      carry_b_queue <= '0;
    end else begin
      carry_a_queue <= carry_a;
      carry_b_queue <= carry_b;
    end
  end

  // CONSUMED RECORDS
  // The shift select is registered from the carry and the step, one copy for
  // the prefetch and the queue's clock gate and one for each pair of entries,
  // so that no gate drives the whole queue. The copies are equal by
  // construction. Synthesis merges equal registers, and only a keep attribute
  // on the process itself stops it; one on the variables does not.
  localparam int GROUPS = (DEPTH + 1) / 2;

  logic [1:0] consume_port;
  logic [1:0] consume_group [GROUPS];

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_port <= '0;
    end else begin
      consume_port <= step ? carry_b : 2'd0;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_consume
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        consume_group[g] <= '0;
      end else begin
        consume_group[g] <= step ? carry_b : 2'd0;
      end
    end
  end

  assign consume = consume_port;

  // Simulation stops on the first cycle in which a copy differs. It checks
  // only once a reset has been seen, because netlist runs start the
  // registers at random values.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      for (int g = 0; g < GROUPS; g++) begin
        assert (consume_group[g] == consume_port)
          else $fatal(1, "reorder advance copy %0d is %b, the port copy %b", g, consume_group[g], consume_port);
      end
    end
  end
`endif

  // QUEUE
  // Entry 0 is the record at the pointer. Each cycle the queue shifts by the
  // consumed records and the fetched records are written behind the survivors.
  // Occupancy is kept as a thermometer code, so that every select in the loop is
  // a few gates from a register instead of a subtract and compare.
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] kept;                // entry keeps a shifted record
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] occupied_next;
  logic [15:0]      entry      [DEPTH];
  logic [15:0]      entry_next [DEPTH];
  logic             queue_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [15:0] shifted;
    logic [15:0] filling;
    logic        filled_here;
    logic [1:0]  shift;

    assign shift = consume_group[i / 2];

    if (i + 2 < DEPTH) begin : g_two
      assign shifted = shift[1] ? entry[i + 2] : (shift[0] ? entry[i + 1] : entry[i]);
      assign kept[i] = shift[1] ? occupied[i + 2] : (shift[0] ? occupied[i + 1] : occupied[i]);
    end else if (i + 1 < DEPTH) begin : g_one
      assign shifted = shift[0] ? entry[i + 1] : entry[i];
      assign kept[i] = shift[0] ? occupied[i + 1] : (!shift[1] && occupied[i]);
    end else begin : g_none
      assign shifted = entry[i];
      assign kept[i] = shift == 2'd0 && occupied[i];
    end

    if (i == 0) begin : g_head
      assign first_free[i] = !kept[i];
    end else begin : g_body
      assign first_free[i] = kept[i - 1] && !kept[i];
    end

    // fill record j lands j entries behind the first free entry
    always_comb begin
      filling = fill_record[0];
      filled_here = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j <= i && first_free[i - j]) begin
          filling = fill_record[j];
          filled_here = j < fill_count;
        end
      end
    end

    assign entry_next[i] = kept[i] ? shifted : filling;
    assign occupied_next[i] = kept[i] || filled_here;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (restart) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
    end
  end

  jpe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (consume != 2'd0 || fill_count != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  assign filled = occupied[TAPS + 1];

  // WINDOW
  // The TAPS+1 records from edge A's record are registered as the two edges'
  // tap sets, so that no select sits ahead of edge B's multipliers. Edge B's
  // first record is the pointer plus the vector's whole advance.
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      window_a[k] <= carry_a_queue ? entry[k + 1] : entry[k];
      window_b[k] <= carry_b_queue[1] ? entry[k + 2] : (carry_b_queue[0] ? entry[k + 1] : entry[k]);
    end
  end

endmodule
