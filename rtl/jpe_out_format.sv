// Output formatter with the transport and output registers of all 176 edge bits.
module jpe_out_format (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         mbist_mode,
  input  logic [175:0] edge_in,   // channel edge_out pins, channel c on bits 44c+43:44c
  output logic [175:0] edge_out
);

  logic [175:0] transport;

  // The force sits on the output stage so that edge_out is zero from the
  // first cycle after mbist_mode rises.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transport <= '0;
      edge_out <= '0;
    end else begin
      transport <= edge_in;
      edge_out <= mbist_mode ? 176'd0 : transport;
    end
  end

endmodule
