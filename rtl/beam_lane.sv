// ==============================================================================
// beam_lane.sv   Delay, Farrow interpolation and phase rotation of one beam
// ==============================================================================

module beam_lane (
  input  logic        q_clk,
  input  logic        half_clk,
  input  logic        rst_half,
  input  logic        half_q_first,
  input  logic        fifo_write,
  input  logic [2:0]  fifo_write_index,
  input  logic [31:0] fifo_sample,
  input  logic        take,
  input  logic [2:0]  take_index,
  input  logic        poly_apply,
  input  logic [31:0] omega,
  input  logic [23:0] tau,
  output logic [13:0] lane_i,
  output logic [13:0] lane_q,
  output logic        lane_done
);
endmodule
