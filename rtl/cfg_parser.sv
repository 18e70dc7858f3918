// ==============================================================================
// cfg_parser.sv   Configuration packet check, buffer and command execution
// ==============================================================================

module cfg_parser (
  input  logic         q_clk,
  input  logic         rst_q,
  input  logic         rst_core_q,
  input  logic [7:0]   slice_address,
  input  logic         cfg_valid,
  input  logic [63:0]  cfg_data,
  input  logic [7:0]   cfg_keep,
  input  logic         cfg_last,
  output logic         cfg_done,
  output logic         coef_write,
  output logic         coef_table,
  output logic [7:0]   coef_address,
  output logic [63:0]  coef_data,
  input  logic         coef_accept,
  output logic         weight_write,
  output logic [9:0]   weight_address,
  output logic [31:0]  weight_data,
  output logic         bank_request,
  output logic         bank_swap,
  output logic [3:0]   bank_set,
  input  logic         bank_done,
  output logic         segment_write,
  output logic [3:0]   segment_value,
  input  logic         engine_ready,
  input  logic [15:0]  vector_errors,
  input  logic [15:0]  skipped_frames,
  input  logic [15:0]  resync_frames,
  input  logic         engine_armed,
  input  logic [3:0]   engine_segment,
  input  logic         active_bank,
  output logic         status_toggle,
  output logic [159:0] status_words,
  input  logic         status_taken_toggle
);
endmodule
