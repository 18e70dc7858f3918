// ==============================================================================
// one_unit_tb.sv   Top-level bench of the one-unit build
// ==============================================================================

module one_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk_core;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         div_sync;
  logic         rst_core_n;
  logic         rst_half_n;
  logic         rst_q_n;
  logic [63:0]  s_axis_tdata;
  logic [7:0]   s_axis_tkeep;
  logic [7:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [7:0]   slice_address;
  logic [31:0]  m_axis_tdata;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] rl_in_data;
  logic         rl_in_valid;
  logic [255:0] rl_out_data;
  logic         rl_out_valid;

  prc #(.NUM_UNITS(1)) dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_q_n       (rst_q_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .slice_address (slice_address),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .rl_in_data    (rl_in_data),
    .rl_in_valid   (rl_in_valid),
    .rl_out_data   (rl_out_data),
    .rl_out_valid  (rl_out_valid)
  );

  prc_bench #(.UNITS(1)) bench (.*);

endmodule
