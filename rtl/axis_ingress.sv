// ==============================================================================
// axis_ingress.sv   Sample and configuration ingress, vector take
// ==============================================================================

module axis_ingress (
  input  logic         q_clk,
  input  logic         rst_q,
  input  logic         rst_half_q,
  input  logic         rst_core_q,
  input  logic         q_frame_start,
  input  logic         q_frame_lost,
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         cfg_valid,
  output logic [63:0]  cfg_data,
  output logic [7:0]   cfg_keep,
  output logic         cfg_last,
  input  logic         cfg_done,
  output logic         fifo_write,
  output logic [2:0]   fifo_write_index,
  output logic [255:0] fifo_vector,
  output logic         take,
  output logic [2:0]   take_index,
  output logic         take_block_start,
  input  logic         vector_room,
  output logic [15:0]  vector_errors,
  output logic [15:0]  skipped_frames,
  output logic [15:0]  resync_frames
);
endmodule
