// ==============================================================================
// return_link.sv   Two clk_half flop ranks of the return-link bus
// ==============================================================================

module return_link (
  input  logic         half_clk,
  input  logic [255:0] rl_in_data,
  input  logic         rl_in_valid,
  output logic [255:0] rl_out_data,
  output logic         rl_out_valid
);

  logic [255:0] rank1_data;
  logic         rank1_valid;

  // No reset, so the neighbour's traffic passes through a slice reset
  always_ff @(posedge half_clk) begin
    rank1_data   <= rl_in_data;
    rank1_valid  <= rl_in_valid;
    rl_out_data  <= rank1_data;
    rl_out_valid <= rank1_valid;
  end

endmodule
