// ==============================================================================
// clock_reset.sv   Clock root, divider phase chain and reset synchronizers
// ==============================================================================

module clock_reset #(
  parameter int NUM_UNITS = 2
) (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic div_sync,
  input  logic rst_core_n,
  input  logic rst_half_n,
  input  logic rst_q_n,
  output logic core_clk,
  output logic half_clk,
  output logic q_clk,
  output logic rst_core,
  output logic rst_half,
  output logic rst_q,
  output logic rst_core_half,
  output logic rst_core_q,
  output logic rst_half_q,
  output logic core_half_first,
  output logic core_q_first,
  output logic half_q_first,
  output logic q_frame_start,
  output logic q_frame_lost
);

  localparam int FRAME_CYCLES = 64 / NUM_UNITS;
  localparam int COUNT_BITS   = $clog2(FRAME_CYCLES);

  // Count loaded by div_sync, so that the frame and both divided clocks
  // start on the fourth clk_core edge after the sampling edge
  localparam logic [COUNT_BITS-1:0] SYNC_LOAD = COUNT_BITS'(FRAME_CYCLES - 3);

  // ----------------------------------------------------------------------------
  // Clock root: mux and three branch cells
  // ----------------------------------------------------------------------------

  logic root_clk;
  logic half_enable;
  logic q_enable;

  clock_mux u_root_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (root_clk)
  );

  clock_buffer u_core_branch (
    .clk_in  (root_clk),
    .clk_out (core_clk)
  );

  clock_gate u_half_gate (
    .clk         (root_clk),
    .enable      (half_enable),
    .test_enable (scan_en),
    .gclk        (half_clk)
  );

  clock_gate u_q_gate (
    .clk         (root_clk),
    .enable      (q_enable),
    .test_enable (scan_en),
    .gclk        (q_clk)
  );

  // ----------------------------------------------------------------------------
  // Phase chain on the clk_core tree
  // ----------------------------------------------------------------------------

  // phase_count holds the count of the clk_core edge that began this cycle.
  // An edge with a count that is 0 mod 2 is a clk_half edge, 0 mod 4 a clk_q
  // edge, and 0 a frame start. The enables are registers that predict the
  // count of the next edge, so a load reaches them one cycle after the chain.

  logic                  sync_sample;
  logic [COUNT_BITS-1:0] phase_count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] count_ahead;
  logic                  misaligned;
  logic                  q_skip_load;
  logic                  q_skip;
  logic                  half_enable_next;
  logic                  q_enable_next;
  logic                  resync_hold;
  logic                  lost_pending;
  logic                  frame_next;

  always_ff @(posedge core_clk) begin
    sync_sample <= div_sync;
  end

  assign count_next  = sync_sample ? SYNC_LOAD : phase_count + 1'b1;
  assign count_ahead = count_next + 1'b1;
  assign misaligned  = sync_sample && (phase_count + 1'b1 != SYNC_LOAD);

  // After a phase change the last edge of the old phase can fall one cycle
  // before the first clk_half edge and three before the first clk_q edge of
  // the new phase. Those new edges are skipped, so that no divided period is
  // ever shorter than its nominal length.
  always_ff @(posedge core_clk) begin
    q_skip_load <= misaligned && q_enable;
    q_skip      <= q_skip_load;
  end

  assign q_enable_next    = (count_ahead[1:0] == 2'd0) && !q_skip;
  assign half_enable_next = !count_ahead[0] && !(misaligned && half_enable);
  assign frame_next       = (count_ahead == '0) && q_enable_next && !resync_hold;

  always_ff @(posedge core_clk) begin
    phase_count <= count_next;
    q_enable    <= q_enable_next;
    half_enable <= half_enable_next;
  end

  // A phase change withholds the first frame of the new phase and reports it
  // once to the clk_q domain
  always_ff @(posedge core_clk) begin
    if (misaligned) begin
      resync_hold <= 1'b1;
    end else if (count_next == '0) begin
      resync_hold <= 1'b0;
    end

    if (misaligned) begin
      lost_pending <= 1'b1;
    end else if (q_enable) begin
      lost_pending <= 1'b0;
    end
  end

  logic frame_flag;

  always_ff @(posedge core_clk) begin
    frame_flag      <= frame_next;
    core_half_first <= half_enable;
    core_q_first    <= q_enable;
  end

  always_ff @(posedge half_clk) begin
    half_q_first <= q_enable;
  end

  always_ff @(posedge q_clk) begin
    q_frame_start <= frame_flag;
    q_frame_lost  <= lost_pending;
  end

  // ----------------------------------------------------------------------------
  // Reset synchronizers and registered copies in the other domains
  // ----------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  reset_sync u_half_reset (
    .clk   (half_clk),
    .rst_n (rst_half_n),
    .rst   (rst_half)
  );

  reset_sync u_q_reset (
    .clk   (q_clk),
    .rst_n (rst_q_n),
    .rst   (rst_q)
  );

  always_ff @(posedge half_clk) begin
    rst_core_half <= rst_core;
  end

  always_ff @(posedge q_clk) begin
    rst_core_q <= rst_core;
    rst_half_q <= rst_half;
  end

endmodule
