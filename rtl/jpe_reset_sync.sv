// Two-flop synchronizer that a reset pin passes on both edges.
module jpe_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  // scan drives the reset straight from the pin
  assign rst_n = test_mode ? rst_n_raw : stage2;

endmodule
