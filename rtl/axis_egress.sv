// ==============================================================================
// axis_egress.sv   Result FIFO, status packets and egress stream
// ==============================================================================

module axis_egress #(
  parameter int NUM_UNITS = 2
) (
  input  logic                 half_clk,
  input  logic                 rst_half,
  input  logic                 rst_core_half,
  input  logic                 half_q_first,
  input  logic                 take,
  input  logic [8*32-1:0]      results,
  input  logic [NUM_UNITS-1:0] result_toggle,
  input  logic                 status_toggle,
  input  logic [159:0]         status_words,
  output logic                 status_taken_toggle,
  output logic                 vector_room,
  output logic [31:0]          m_axis_tdata,
  output logic [3:0]           m_axis_tuser,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready
);
endmodule
