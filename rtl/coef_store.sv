// ==============================================================================
// coef_store.sv   Doppler and delay coefficient memories
// ==============================================================================

module coef_store (
  input  logic        q_clk,
  input  logic        engine_read,
  input  logic [7:0]  engine_address,
  output logic [63:0] doppler_word,
  output logic [63:0] delay_word,
  input  logic        coef_write,
  input  logic        coef_table,
  input  logic [7:0]  coef_address,
  input  logic [63:0] coef_data,
  output logic        coef_accept
);
endmodule
