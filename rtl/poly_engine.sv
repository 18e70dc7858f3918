// ==============================================================================
// poly_engine.sv   Cubic Doppler and delay polynomial evaluation
// ==============================================================================

module poly_engine (
  input  logic         q_clk,
  input  logic         rst_q,
  input  logic         take,
  input  logic         take_block_start,
  input  logic         segment_write,
  input  logic [3:0]   segment_value,
  output logic         engine_ready,
  output logic         engine_read,
  output logic [7:0]   engine_address,
  input  logic [63:0]  doppler_word,
  input  logic [63:0]  delay_word,
  output logic         poly_apply,
  output logic [255:0] omega_all,
  output logic [191:0] tau_all,
  output logic         engine_armed,
  output logic [3:0]   engine_segment
);
endmodule
