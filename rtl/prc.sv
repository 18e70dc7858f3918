// ==============================================================================
// prc.sv   Top level of the eight-beam precoder slice
// ==============================================================================

module prc #(
  parameter int NUM_UNITS = 2
) (
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         div_sync,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_q_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [7:0]   slice_address,

  output logic [31:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [255:0] rl_in_data,
  input  logic         rl_in_valid,
  output logic [255:0] rl_out_data,
  output logic         rl_out_valid
);

  localparam int FEEDS_PER_UNIT = 8 / NUM_UNITS;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic core_clk;
  logic half_clk;
  logic q_clk;
  logic rst_core;
  logic rst_half;
  logic rst_q;
  logic rst_core_half;
  logic rst_core_q;
  logic rst_half_q;
  logic core_half_first;
  logic core_q_first;
  logic half_q_first;
  logic q_frame_start;
  logic q_frame_lost;

  clock_reset #(.NUM_UNITS(NUM_UNITS)) u_clock_reset (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .div_sync        (div_sync),
    .rst_core_n      (rst_core_n),
    .rst_half_n      (rst_half_n),
    .rst_q_n         (rst_q_n),
    .core_clk        (core_clk),
    .half_clk        (half_clk),
    .q_clk           (q_clk),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .rst_q           (rst_q),
    .rst_core_half   (rst_core_half),
    .rst_core_q      (rst_core_q),
    .rst_half_q      (rst_half_q),
    .core_half_first (core_half_first),
    .core_q_first    (core_q_first),
    .half_q_first    (half_q_first),
    .q_frame_start   (q_frame_start),
    .q_frame_lost    (q_frame_lost)
  );

  // ----------------------------------------------------------------------------
  // Ingress and configuration
  // ----------------------------------------------------------------------------

  logic         cfg_valid;
  logic [63:0]  cfg_data;
  logic [7:0]   cfg_keep;
  logic         cfg_last;
  logic         cfg_room;
  logic         cfg_alone;
  logic         fifo_write;
  logic [2:0]   fifo_write_index;
  logic [255:0] fifo_vector;
  logic         take;
  logic [2:0]   take_index;
  logic         take_block_start;
  logic         vector_room;
  logic [15:0]  vector_errors;
  logic [15:0]  skipped_frames;
  logic [15:0]  resync_frames;

  axis_ingress u_ingress (
    .q_clk            (q_clk),
    .rst_q            (rst_q),
    .rst_half_q       (rst_half_q),
    .rst_core_q       (rst_core_q),
    .q_frame_start    (q_frame_start),
    .q_frame_lost     (q_frame_lost),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_keep         (cfg_keep),
    .cfg_last         (cfg_last),
    .cfg_room         (cfg_room),
    .cfg_alone        (cfg_alone),
    .fifo_write       (fifo_write),
    .fifo_write_index (fifo_write_index),
    .fifo_vector      (fifo_vector),
    .take             (take),
    .take_index       (take_index),
    .take_block_start (take_block_start),
    .vector_room      (vector_room),
    .vector_errors    (vector_errors),
    .skipped_frames   (skipped_frames),
    .resync_frames    (resync_frames)
  );

  logic         coef_write;
  logic         coef_table;
  logic [7:0]   coef_address;
  logic [63:0]  coef_data;
  logic         coef_accept;
  logic         weight_write;
  logic [9:0]   weight_address;
  logic [31:0]  weight_data;
  logic         bank_request;
  logic         bank_swap;
  logic [3:0]   bank_set;
  logic         bank_done;
  logic         segment_write;
  logic [3:0]   segment_value;
  logic         engine_ready;
  logic         engine_armed;
  logic [3:0]   engine_segment;
  logic         active_bank;
  logic         status_toggle;
  logic [159:0] status_words;
  logic         status_taken_toggle;

  cfg_parser u_parser (
    .q_clk               (q_clk),
    .rst_q               (rst_q),
    .rst_core_q          (rst_core_q),
    .slice_address       (slice_address),
    .cfg_valid           (cfg_valid),
    .cfg_data            (cfg_data),
    .cfg_keep            (cfg_keep),
    .cfg_last            (cfg_last),
    .cfg_room            (cfg_room),
    .cfg_alone           (cfg_alone),
    .coef_write          (coef_write),
    .coef_table          (coef_table),
    .coef_address        (coef_address),
    .coef_data           (coef_data),
    .coef_accept         (coef_accept),
    .weight_write        (weight_write),
    .weight_address      (weight_address),
    .weight_data         (weight_data),
    .bank_request        (bank_request),
    .bank_swap           (bank_swap),
    .bank_set            (bank_set),
    .bank_done           (bank_done),
    .segment_write       (segment_write),
    .segment_value       (segment_value),
    .engine_ready        (engine_ready),
    .vector_errors       (vector_errors),
    .skipped_frames      (skipped_frames),
    .resync_frames       (resync_frames),
    .engine_armed        (engine_armed),
    .engine_segment      (engine_segment),
    .active_bank         (active_bank),
    .status_toggle       (status_toggle),
    .status_words        (status_words),
    .status_taken_toggle (status_taken_toggle)
  );

  // ----------------------------------------------------------------------------
  // Polynomial engine and coefficient memories
  // ----------------------------------------------------------------------------

  logic         engine_read;
  logic [7:0]   engine_address;
  logic [63:0]  doppler_word;
  logic [63:0]  delay_word;
  logic         poly_apply;
  logic [255:0] omega_all;
  logic [191:0] tau_all;

  coef_store u_coef_store (
    .q_clk          (q_clk),
    .scan_en        (scan_en),
    .engine_read    (engine_read),
    .engine_address (engine_address),
    .doppler_word   (doppler_word),
    .delay_word     (delay_word),
    .coef_write     (coef_write),
    .coef_table     (coef_table),
    .coef_address   (coef_address),
    .coef_data      (coef_data),
    .coef_accept    (coef_accept)
  );

  poly_engine u_poly_engine (
    .q_clk            (q_clk),
    .rst_q            (rst_q),
    .take             (take),
    .take_block_start (take_block_start),
    .segment_write    (segment_write),
    .segment_value    (segment_value),
    .engine_ready     (engine_ready),
    .engine_read      (engine_read),
    .engine_address   (engine_address),
    .doppler_word     (doppler_word),
    .delay_word       (delay_word),
    .poly_apply       (poly_apply),
    .omega_all        (omega_all),
    .tau_all          (tau_all),
    .engine_armed     (engine_armed),
    .engine_segment   (engine_segment)
  );

  // ----------------------------------------------------------------------------
  // Beam lanes
  // ----------------------------------------------------------------------------

  logic [8*28-1:0] lane_outputs;
  logic [7:0]      lane_done;

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    beam_lane u_lane (
      .q_clk            (q_clk),
      .half_clk         (half_clk),
      .scan_en          (scan_en),
      .rst_half         (rst_half),
      .half_q_first     (half_q_first),
      .fifo_write       (fifo_write),
      .fifo_write_index (fifo_write_index),
      .fifo_sample      (fifo_vector[32*lane +: 32]),
      .take             (take),
      .take_index       (take_index),
      .poly_apply       (poly_apply),
      .omega            (omega_all[32*lane +: 32]),
      .tau              (tau_all[24*lane +: 24]),
      .lane_i           (lane_outputs[28*lane +: 14]),
      .lane_q           (lane_outputs[28*lane + 14 +: 14]),
      .lane_done        (lane_done[lane])
    );
  end

  // ----------------------------------------------------------------------------
  // Crossbar and precoder units
  // ----------------------------------------------------------------------------

  logic [NUM_UNITS*3-1:0]                lane_select;
  logic [NUM_UNITS*28-1:0]               operands;
  logic [NUM_UNITS*FEEDS_PER_UNIT*32-1:0] results;
  logic [NUM_UNITS-1:0]                  result_toggle;
  logic [NUM_UNITS-1:0]                  unit_bank_done;
  logic [NUM_UNITS-1:0]                  unit_active_bank;

  lane_xbar #(.NUM_UNITS(NUM_UNITS)) u_xbar (
    .core_clk     (core_clk),
    .lane_outputs (lane_outputs),
    .lane_select  (lane_select),
    .operands     (operands)
  );

  for (genvar unit = 0; unit < NUM_UNITS; unit++) begin : units
    precoder_unit #(.UNIT(unit), .NUM_UNITS(NUM_UNITS)) u_unit (
      .core_clk        (core_clk),
      .scan_en         (scan_en),
      .rst_core        (rst_core),
      .core_half_first (core_half_first),
      .core_q_first    (core_q_first),
      .lane_done       (lane_done[0]),
      .lane_select     (lane_select[3*unit +: 3]),
      .operand         (operands[28*unit +: 28]),
      .weight_write    (weight_write),
      .weight_address  (weight_address),
      .weight_data     (weight_data),
      .bank_request    (bank_request),
      .bank_swap       (bank_swap),
      .bank_set        (bank_set),
      .bank_done       (unit_bank_done[unit]),
      .active_bank     (unit_active_bank[unit]),
      .results         (results[FEEDS_PER_UNIT*32*unit +: FEEDS_PER_UNIT*32]),
      .result_toggle   (result_toggle[unit])
    );
  end

  assign bank_done   = &unit_bank_done;
  assign active_bank = unit_active_bank[0];

  // ----------------------------------------------------------------------------
  // Egress and return link
  // ----------------------------------------------------------------------------

  axis_egress #(.NUM_UNITS(NUM_UNITS)) u_egress (
    .half_clk            (half_clk),
    .rst_half            (rst_half),
    .rst_core_half       (rst_core_half),
    .half_q_first        (half_q_first),
    .take                (take),
    .results             (results),
    .result_toggle       (result_toggle),
    .status_toggle       (status_toggle),
    .status_words        (status_words),
    .status_taken_toggle (status_taken_toggle),
    .vector_room         (vector_room),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready)
  );

  return_link u_return_link (
    .half_clk     (half_clk),
    .rl_in_data   (rl_in_data),
    .rl_in_valid  (rl_in_valid),
    .rl_out_data  (rl_out_data),
    .rl_out_valid (rl_out_valid)
  );

endmodule
