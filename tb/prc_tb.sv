// ==============================================================================
// prc_tb.sv   Self-checking top-level testbench of the precoder slice
// ==============================================================================

module prc_tb;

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

  prc dut (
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

  prc_bench bench (.*);

endmodule

// Stimulus, scoreboard and tests, also used by the one-unit build
module prc_bench #(
  parameter int UNITS = 2
) (
  output logic         clk_core,
  output logic         scan_clk,
  output logic         scan_mode,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out,
  output logic         div_sync,
  output logic         rst_core_n,
  output logic         rst_half_n,
  output logic         rst_q_n,
  output logic [63:0]  s_axis_tdata,
  output logic [7:0]   s_axis_tkeep,
  output logic [7:0]   s_axis_tuser,
  output logic         s_axis_tlast,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic [7:0]   slice_address,
  input  logic [31:0]  m_axis_tdata,
  input  logic [3:0]   m_axis_tuser,
  input  logic         m_axis_tlast,
  input  logic         m_axis_tvalid,
  output logic         m_axis_tready,
  output logic [255:0] rl_in_data,
  output logic         rl_in_valid,
  input  logic [255:0] rl_out_data,
  input  logic         rl_out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  import prc_model::*;

  // ============================================================================
  // Settings
  // ============================================================================

  localparam int          FRAME         = 64 / UNITS;
  localparam int          RESET_CYCLES  = 16;
  localparam int          NEVER         = 32'h7FFF_FFFF;
  localparam byte unsigned ADDRESS      = 8'h2A;
  localparam byte unsigned HOST         = 8'h01;

  // Bounds in clk_core cycles for timing that the interface leaves open
  localparam int EXEC_BOUND       = 4096;
  localparam int EVAL_BOUND       = 1200;
  localparam int MERGE_BOUND      = 256;
  localparam int READY_BOUND      = 256;
  localparam int VALID_FALL_BOUND = 6;

  // Vectors that may begin on the egress between a status request and its
  // packet, whatever the egress rate
  localparam int STATUS_WAIT_VECTORS = 6;

  // The parser sees a status packet's last beat offered up to two clk_q
  // cycles late, and a request that executes until then merges into it
  localparam int STATUS_SEEN_DELAY = 8;

  // A command has taken effect within SETTLE_BOUND of its packet's last beat,
  // which covers one engine evaluation or precoding boundary ahead of it. A
  // swap whose packet ended within SWAP_DROP_BOUND before rst_core_n is
  // asserted has not reached the units and is dropped.
  localparam int SETTLE_BOUND     = 2048;
  localparam int SWAP_DROP_BOUND  = 4;

  // Passes of status requests against rst_core_n, two core cycles apart
  localparam int CORE_RESET_PASSES = 32;

  // Configuration beats in ten frames, and the burst above that pace, that a
  // stream of weights or coefficients packets of any length may take without
  // a skipped frame. A paced source gains its pace in credit each clk_q cycle
  // and spends the clk_q cycles of ten frames on a beat.
  localparam int CONFIG_PACE      = 30;
  localparam int CONFIG_BEAT_COST = 10 * FRAME / 4;
  localparam int CONFIG_BURST     = 16;

  typedef bit [31:0] words_t [$];
  typedef bytes_t    payloads_t [$];

  localparam int CHANGE_WEIGHTS      = 0;
  localparam int CHANGE_COEFFICIENTS = 1;
  localparam int CHANGE_SEGMENT      = 2;
  localparam int CHANGE_BANK         = 3;
  localparam int CHANGE_RESET_Q      = 4;
  localparam int CHANGE_RESET_HALF   = 5;
  localparam int CHANGE_RESET_CORE   = 6;

  string test_name;
  real   period_ns;
  int    length_scale;

  // ============================================================================
  // Scoreboard types
  // ============================================================================

  class input_vector;
    int xi [8];
    int xq [8];
    int complete_edge;
  endclass

  class pending_change;
    int        kind;
    int        first_edge;
    int        last_edge;
    int        address;
    int        table_index;
    int        value;
    bit        swap;
    bit [63:0] words [$];
  endclass

  class hypothesis;
    slice_state state;
    int         next_input;
    int         next_change;
    int         declined_input;
    int         declined_change;
    int         pipeline_drops;
    int         out_i [8];
    int         out_q [8];

    function hypothesis copy();
      hypothesis other;
      other = new;
      other.state           = state.copy();
      other.next_input      = next_input;
      other.next_change     = next_change;
      other.declined_input  = declined_input;
      other.declined_change = declined_change;
      other.pipeline_drops      = pipeline_drops;
      return other;
    endfunction

    function string signature();
      return $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h %h %h %h %h",
                       next_input, next_change, pipeline_drops, state.vector_count, state.sample_count,
                       state.active_bank, state.active_set, state.armed, state.segment,
                       state.position, state.result_valid, state.phase[0], state.phase[7],
                       state.tau[0], state.omega[0], state.result_omega[0]);
    endfunction
  endclass

  class status_request;
    int          edge_index;
    byte unsigned source;
    bit          active_bank;
    bit          armed;
    int          segment;
    bit          segment_known;
    bit          shadow_written;
    bit          written_open;
    bit          droppable;
    int          earliest;
  endclass

  class reset_window;
    bit q;
    bit half;
    bit core;
    int assert_edge;
    int release_edge;
    bit shadow_written;
    bit written_open;
  endclass

  // ============================================================================
  // State
  // ============================================================================

  // Clock and divider model
  int core_edge;
  int sync_edge;
  int half_origin;
  int half_previous;
  int half_window;
  int q_origin;
  int q_previous;
  int q_window;
  int frame_origin;
  int frame_previous;
  int frame_window;
  int frame_edges [$];
  int resync_edges [$];
  event cycle_done;

  // Checks
  int  errors;
  bit  checking;
  bit  link_checking;

  // Port snapshot taken before each clk_core rising edge
  bit           snapshot_ready;
  logic         snap_s_valid;
  logic         snap_s_ready;
  logic [31:0]  snap_m_data;
  logic [3:0]   snap_m_user;
  logic         snap_m_last;
  logic         snap_m_valid;
  logic         snap_m_ready;
  logic [256:0] snap_link;
  logic [256:0] link_sampled [16];
  int           last_half_seen;

  // Ingress source
  beat_t sample_queue [$];
  beat_t config_queue [$];
  beat_t offered;
  bit    offering;
  bit    offered_config;
  bit    source_paced;
  int    pace_cycles;
  int    pace_count;
  int    sample_credit;
  int    config_pace;
  int    config_credit;
  int    gap_percent;
  bit    source_hold;
  bit    sample_hold;
  bit    config_hold;
  bit    config_turn;
  bit    config_first;
  int    samples_since_config;
  bit    random_sample_last;
  int    vectors_to_send;
  int    generated;
  real   tone_amplitude;
  real   tone_step [8];
  real   tone_phase [8];
  int    ingress_taken_count;
  int    ready_low_offered;

  // Egress sink
  int        ready_percent;
  bit        ready_masked;
  bit [15:0] ready_mask;
  int        half_count;

  // Model of the ingress side
  vector_assembler assembler;
  packet_framer    framer;
  input_vector     inputs [$];
  pending_change   changes [$];
  int              crc_edges [$];
  int              framing_edges [$];
  int              command_edges [$];
  int              vector_edges [$];
  int              clear_edges [$];
  bit              stream_bank;
  bit              stream_armed;
  int              stream_segment;
  bit              stream_segment_known;

  // Shadow bank written in stream order, open where a reset leaves either value
  bit              stream_written;
  bit              stream_written_open;
  int              weights_edge;
  int              swap_edge;
  int              previous_swap_edge;
  bit              swap_bank_before;
  bit              swap_written_before;
  bit              swap_open_before;
  int              config_last_edge;

  // Egress assembly and scoreboard
  hypothesis     hypotheses [$];
  int            out_beats_i [$];
  int            out_beats_q [$];
  int            out_first_edge;
  bytes_t        status_bytes;
  int            status_offer_edge;
  int            vector_offer_edge;
  int            cut_assert_edge;
  int            cut_release_edge;
  int            matched_vectors;
  int            output_edges [$];
  int            status_packets;
  byte unsigned  status_flags;
  int            status_skipped;
  int            saturated [8][4];

  // Status requests in stream order, from the first that some reading
  // leaves unanswered. Each reading is a count of requests answered or
  // dropped so far that agrees with every status packet seen.
  status_request requests [$];
  int            request_base;
  int            answered [$];
  int            last_beat_offer_edge;
  int            merge_deadline;
  int            execute_free;

  // Resets
  reset_window windows [$];
  int          half_release_edge;
  int          ready_deadline;

  // Latest egress of a vector after its last ingress beat, where the egress never stalls
  int latency_limit;

  // Throughput
  int measure_from;
  int measure_first_edge;
  int measure_last_edge;
  int measure_count;

  // ============================================================================
  // Reporting
  // ============================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH MISS [%s] core edge %0d, %0t: %s", test_name, core_edge, $realtime, text);
    end
  endfunction

  // ============================================================================
  // Clock, edge count and divider model
  // ============================================================================

  initial begin
    clk_core      = 1'b0;
    scan_clk      = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    div_sync      = 1'b0;
    rst_core_n    = 1'b0;
    rst_half_n    = 1'b0;
    rst_q_n       = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    slice_address = ADDRESS;
    m_axis_tready = 1'b0;
    rl_in_data    = '0;
    rl_in_valid   = 1'b0;
  end

  // Edges are placed on absolute times so that the mean period is exact
  initial begin
    longint unsigned half_periods;
    half_periods = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    forever begin
      half_periods++;
      #(real'(half_periods) * period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    link_sampled[core_edge % 16] = {rl_in_valid, rl_in_data};
    if (div_sync === 1'b1) begin
      sync_sampled(core_edge);
    end
  end

  // Divided clocks rise together four core edges after div_sync is sampled
  function automatic void sync_sampled(int edge_index);
    int origin;
    origin = edge_index + 4;
    if (frame_origin >= 0 && (origin - frame_origin) % FRAME == 0) begin
      return;
    end
    if (frame_origin >= 0) begin
      resync_edges.push_back(origin);
    end
    sync_edge = edge_index;
    if (half_origin < 0 || (origin - half_origin) % 2 != 0) begin
      half_previous = half_origin;
      half_origin   = origin;
      half_window   = edge_index + 1;
    end
    if (q_origin < 0 || (origin - q_origin) % 4 != 0) begin
      q_previous = q_origin;
      q_origin   = origin;
      q_window   = edge_index + 1;
    end
    frame_previous = frame_origin;
    frame_origin   = origin;
    frame_window   = edge_index + 1;
  endfunction

  // 1 on a divided edge, 0 off it, 2 where the phase is not defined
  function automatic int divided_edge(int edge_index, int ratio, int origin, int previous, int window);
    if (origin < 0) begin
      return 2;
    end
    if (edge_index >= origin) begin
      return int'((edge_index - origin) % ratio == 0);
    end
    if (edge_index >= window) begin
      return 2;
    end
    if (previous < 0) begin
      return 2;
    end
    return int'(edge_index >= previous && (edge_index - previous) % ratio == 0);
  endfunction

  function automatic int half_edge(int edge_index);
    return divided_edge(edge_index, 2, half_origin, half_previous, half_window);
  endfunction

  function automatic int q_edge(int edge_index);
    return divided_edge(edge_index, 4, q_origin, q_previous, q_window);
  endfunction

  function automatic int frame_edge(int edge_index);
    return divided_edge(edge_index, FRAME, frame_origin, frame_previous, frame_window);
  endfunction

  // ============================================================================
  // Per-cycle work at each clk_core falling edge
  // ============================================================================

  always @(negedge clk_core) begin
    int edge_index;
    edge_index = core_edge;
    if (snapshot_ready) begin
      observe(edge_index);
    end
    drive(edge_index);
    snap_s_valid   = s_axis_tvalid;
    snap_s_ready   = s_axis_tready;
    snap_m_data    = m_axis_tdata;
    snap_m_user    = m_axis_tuser;
    snap_m_last    = m_axis_tlast;
    snap_m_valid   = m_axis_tvalid;
    snap_m_ready   = m_axis_tready;
    snap_link      = {rl_out_valid, rl_out_data};
    snapshot_ready = 1'b1;
    -> cycle_done;
  end

  function automatic void observe(int edge_index);
    int on_q;
    int on_half;
    on_q    = q_edge(edge_index);
    on_half = half_edge(edge_index);
    if (frame_edge(edge_index) == 1) begin
      frame_edges.push_back(edge_index);
    end

    // Unknown values after reset
    if (checking) begin
      if ($isunknown(s_axis_tready)) begin
        fail("s_axis_tready is unknown");
      end
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid is unknown");
      end else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
        fail("m_axis beat has unknown bits");
      end
    end

    // Ports change only on an edge of their own clock
    if (checking) begin
      if (s_axis_tready !== snap_s_ready && on_q == 0) begin
        fail($sformatf("s_axis_tready changed on core edge %0d, which is no clk_q edge", edge_index));
      end
      if ({m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast}
          !== {snap_m_valid, snap_m_data, snap_m_user, snap_m_last} && on_half == 0) begin
        fail($sformatf("m_axis changed on core edge %0d, which is no clk_half edge", edge_index));
      end
    end

    // Transfers
    if (on_q == 1 && snap_s_valid && snap_s_ready === 1'b1) begin
      ingress_taken(edge_index);
    end
    if (on_half == 1 && snap_m_valid === 1'b1 && snap_m_ready) begin
      egress_taken(edge_index);
    end else if (on_half == 1 && snap_m_valid === 1'b1) begin
      egress_offered(edge_index);
    end

    // A stalled beat stays, except around rst_half_n
    if (checking && on_half == 1 && snap_m_valid === 1'b1 && !snap_m_ready
        && rst_half_n && edge_index > half_release_edge + 4) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tuser, m_axis_tlast}
          !== {snap_m_data, snap_m_user, snap_m_last}) begin
        fail("m_axis beat withdrawn or changed while m_axis_tready was low");
      end
    end

    // Ingress back-pressure seen while the source offered
    if (on_q == 1 && snap_s_valid && snap_s_ready === 1'b0 && !snap_m_ready) begin
      ready_low_offered++;
    end

    reset_checks(edge_index, on_q, on_half);
    link_check(edge_index, on_half);
  endfunction

  function automatic void drive(int edge_index);
    for (int word = 0; word < 8; word++) begin
      rl_in_data[32 * word +: 32] = $urandom;
    end
    rl_in_valid = $urandom_range(1, 0);
    if (q_edge(edge_index) == 1) begin
      ingress_drive();
    end
    if (half_edge(edge_index) == 1) begin
      m_axis_tready = ready_masked ? ready_mask[half_count % 16]
                    : ready_percent >= 100 ? 1'b1
                    : ready_percent <= 0 ? 1'b0
                    : ($urandom_range(99, 0) < ready_percent);
      half_count++;
    end
  endfunction

  // ============================================================================
  // Return link and divided clock phase
  // ============================================================================

  // rl_in changes every clk_core cycle, so rl_out changes on every clk_half edge
  // and its value tells which edge sampled it.
  function automatic void link_check(int edge_index, int on_half);
    logic [256:0] now;
    bit           changed;
    now     = {rl_out_valid, rl_out_data};
    changed = now !== snap_link;
    if (!link_checking) begin
      if (changed) begin
        last_half_seen = edge_index;
      end
      return;
    end
    if (changed) begin
      if (on_half == 0) begin
        fail($sformatf("rl_out changed on core edge %0d, which is no clk_half edge", edge_index));
      end
      if (edge_index - last_half_seen < 2) begin
        fail($sformatf("clk_half edges %0d and %0d are less than two core cycles apart",
                       last_half_seen, edge_index));
      end
      if (edge_index - last_half_seen < 16 && now !== link_sampled[last_half_seen % 16]) begin
        fail($sformatf("rl_out after core edge %0d is not rl_in of clk_half edge %0d", edge_index,
                       last_half_seen));
      end
      last_half_seen = edge_index;
    end else if (on_half == 1) begin
      fail($sformatf("no clk_half edge seen on core edge %0d", edge_index));
    end
  endfunction

  // ============================================================================
  // Reset windows
  // ============================================================================

  function automatic void reset_checks(int edge_index, int on_q, int on_half);
    foreach (windows[index]) begin
      // By the end of a minimum-length pulse the reset has reached s_axis_tready
      if (edge_index >= windows[index].assert_edge + RESET_CYCLES - 3
          && edge_index <= windows[index].release_edge && on_q == 1 && snap_s_ready !== 1'b0) begin
        fail("s_axis_tready high at the end of a reset pulse");
      end
      if (windows[index].half && edge_index >= windows[index].assert_edge + VALID_FALL_BOUND
          && edge_index <= windows[index].release_edge && on_half == 1 && snap_m_valid !== 1'b0) begin
        fail("m_axis_tvalid did not fall within three clk_half cycles of rst_half_n");
      end
    end
    if (ready_deadline > 0) begin
      if (snap_s_ready === 1'b1) begin
        ready_deadline = 0;
      end else if (edge_index > ready_deadline) begin
        fail("s_axis_tready did not rise after the reset ended");
        ready_deadline = 0;
      end
    end
  endfunction

  function automatic bit in_core_reset(int edge_index);
    foreach (windows[index]) begin
      if (windows[index].core && edge_index >= windows[index].assert_edge + RESET_CYCLES
          && edge_index <= windows[index].release_edge) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ============================================================================
  // Ingress source
  // ============================================================================

  function automatic void generate_vector();
    int    xi [8];
    int    xq [8];
    beat_t beat;
    real   angle;
    for (int beam = 0; beam < 8; beam++) begin
      angle     = tone_phase[beam] + tone_step[beam] * real'(generated);
      xi[beam]  = $rtoi(tone_amplitude * $cos(angle)) + $signed($urandom_range(600, 0)) - 300;
      xq[beam]  = $rtoi(tone_amplitude * $sin(angle)) + $signed($urandom_range(600, 0)) - 300;
    end
    generated++;
    for (int pair = 0; pair < 4; pair++) begin
      beat.data = {16'(xq[2 * pair + 1]), 16'(xi[2 * pair + 1]), 16'(xq[2 * pair]), 16'(xi[2 * pair])};
      beat.keep = 8'hFF;
      beat.user = {2'b00, 3'(2 * pair + 1), 3'(2 * pair)};
      beat.last = random_sample_last ? $urandom_range(1, 0) : 1'b0;
      sample_queue.push_back(beat);
    end
  endfunction

  function automatic void ingress_drive();
    bit sample_ready;
    bit config_ready;
    bit take_sample;
    if (source_paced) begin
      pace_count++;
      if (pace_count >= pace_cycles) begin
        pace_count = 0;
        sample_credit += 4;
      end
    end

    // Configuration credit, at most CONFIG_BURST beats
    if (config_pace > 0) begin
      config_credit += config_pace;
      if (config_credit > CONFIG_BURST * CONFIG_BEAT_COST) begin
        config_credit = CONFIG_BURST * CONFIG_BEAT_COST;
      end
    end
    if (offering) begin
      return;
    end
    if (sample_queue.size() < 4 && vectors_to_send > 0) begin
      vectors_to_send--;
      generate_vector();
    end
    sample_ready = sample_queue.size() > 0 && !sample_hold && (!source_paced || sample_credit > 0);
    config_ready = config_queue.size() > 0 && !config_hold
                   && (config_pace == 0 || config_credit >= CONFIG_BEAT_COST);
    if (source_hold || (gap_percent > 0 && $urandom_range(99, 0) < gap_percent)
        || !(sample_ready || config_ready)) begin
      s_axis_tvalid = 1'b0;
      return;
    end
    // A paced source sends samples first but lets one configuration beat
    // through after every four, or a backlog that the lane FIFOs cannot take
    // would hold configuration off for good. With config_first a packet goes
    // out back to back. Otherwise the two alternate.
    if (sample_ready && config_ready) begin
      take_sample = config_first ? 1'b0 : source_paced ? samples_since_config < 4 : !config_turn;
      config_turn = !config_turn;
    end else begin
      take_sample = sample_ready;
    end
    samples_since_config = take_sample ? samples_since_config + 1 : 0;
    if (take_sample) begin
      offered = sample_queue.pop_front();
      if (source_paced) begin
        sample_credit--;
      end
    end else begin
      offered = config_queue.pop_front();
      if (config_pace > 0) begin
        config_credit -= CONFIG_BEAT_COST;
      end
    end
    offering       = 1'b1;
    offered_config = !take_sample;
    s_axis_tdata   = offered.data;
    s_axis_tkeep   = offered.keep;
    s_axis_tuser   = offered.user;
    s_axis_tlast   = offered.last;
    s_axis_tvalid  = 1'b1;
  endfunction

  function automatic void ingress_taken(int edge_index);
    int            result;
    verdict_t      verdict;
    input_vector   vector;
    beat_t         beat;
    beat     = offered;
    offering = 1'b0;
    ingress_taken_count++;
    if (!beat.user[7]) begin
      result = assembler.push(beat);
      if (result == 1) begin
        vector = new;
        vector.xi            = assembler.vector_i;
        vector.xq            = assembler.vector_q;
        vector.complete_edge = edge_index;
        inputs.push_back(vector);
      end else if (result < 0) begin
        vector_edges.push_back(edge_index);
      end
      return;
    end
    if (beat.last) begin
      config_last_edge = edge_index;
    end
    verdict = framer.push(beat, ADDRESS);
    case (verdict)
      VERDICT_FRAMING: framing_edges.push_back(edge_index);
      VERDICT_CRC:     crc_edges.push_back(edge_index);
      VERDICT_GOOD:    execute_packet(edge_index);
      default: ;
    endcase
  endfunction

  function automatic void execute_packet(int edge_index);
    command        commands [$];
    pending_change change;
    status_request request;
    bytes_t        payload;
    byte unsigned  source;
    int            command_edge;
    int            next_edge;
    int            entries;
    source  = framer.bytes[2];
    payload = framer.payload();
    framer.clear();
    if (parse_commands(payload, commands)) begin
      command_edges.push_back(edge_index);
    end

    // Earliest execution of each command. Packets execute one at a time in
    // stream order, each for at least three clk_q cycles of its own and one
    // more for each command and each entry that a command reads.
    next_edge = edge_index > execute_free ? edge_index : execute_free;
    foreach (commands[index]) begin
      entries = commands[index].words.size();
      if (commands[index].kind == COMMAND_COEFFICIENTS) begin
        entries = 2 * entries;
      end
      command_edge = next_edge;
      next_edge    = next_edge + 4 * (1 + entries);
      if (commands[index].kind == COMMAND_STATUS) begin
        request = new;
        request.edge_index     = edge_index;
        request.source         = source;
        request.active_bank    = stream_bank;
        request.armed          = stream_armed;
        request.segment        = stream_segment;
        request.segment_known  = stream_segment_known;
        request.shadow_written = stream_written;
        request.written_open   = stream_written_open;
        request.droppable      = 1'b0;
        request.earliest       = command_edge;
        requests.push_back(request);
        if (command_edge <= merge_deadline) begin
          merge_late(request_base + requests.size() - 1);
        end
        continue;
      end
      change = new;
      change.first_edge  = edge_index;
      change.last_edge   = edge_index + EXEC_BOUND;
      change.address     = commands[index].address;
      change.table_index = commands[index].table_index;
      change.value       = commands[index].value;
      change.swap        = commands[index].swap;
      change.words       = commands[index].words;
      case (commands[index].kind)
        COMMAND_WEIGHTS: begin
          change.kind         = CHANGE_WEIGHTS;
          stream_written      = 1'b1;
          stream_written_open = 1'b0;
          weights_edge        = edge_index;
          foreach (windows[window]) begin
            if (windows[window].release_edge == NEVER) begin
              windows[window].written_open = 1'b1;
            end
          end
        end
        COMMAND_COEFFICIENTS: change.kind = CHANGE_COEFFICIENTS;
        COMMAND_SEGMENT: begin
          change.kind          = CHANGE_SEGMENT;
          stream_armed         = 1'b1;
          stream_segment       = commands[index].value;
          stream_segment_known = 1'b1;
        end
        default: begin
          change.kind = CHANGE_BANK;
          if (commands[index].swap) begin
            swap_bank_before    = stream_bank;
            swap_written_before = stream_written;
            swap_open_before    = stream_written_open;
            previous_swap_edge  = swap_edge;
            swap_edge           = edge_index;
            stream_written      = 1'b0;
            stream_written_open = 1'b0;
          end
          stream_bank = stream_bank ^ commands[index].swap;
        end
      endcase
      changes.push_back(change);
    end
    execute_free = next_edge + 12;
  endfunction

  // ============================================================================
  // Egress sink
  // ============================================================================

  function automatic void egress_offered(int edge_index);
    if (!snap_m_user[3] && out_beats_i.size() == 0 && snap_m_user[2:0] == 3'd0
        && vector_offer_edge < 0) begin
      vector_offer_edge = edge_index;
      if (in_core_reset(edge_index)) begin
        fail("a new vector was offered while rst_core_n was asserted");
      end
    end
    if (snap_m_user[3] && status_bytes.size() == 0 && status_offer_edge < 0) begin
      status_offer_edge = edge_index;
    end
    if (snap_m_user[3] && snap_m_last && last_beat_offer_edge < 0) begin
      last_beat_offer_edge = edge_index;
    end
  endfunction

  function automatic void egress_taken(int edge_index);
    int feed;
    egress_offered(edge_index);
    // rst_half_n may cut a vector or status packet short; the next start after
    // the release ends the allowance
    if (cut_assert_edge >= 0 && ((snap_m_user[3] && status_bytes.size() == 0)
                                 || (!snap_m_user[3] && snap_m_user[2:0] == 3'd0))) begin
      if (out_beats_i.size() > 0 || status_bytes.size() > 0) begin
        $display("BENCH INFO [%s] %0d egress beats cut short by rst_half_n", test_name,
                 out_beats_i.size() + status_bytes.size() / 4);
      end
      out_beats_i.delete();
      out_beats_q.delete();
      status_bytes.delete();
      if (edge_index > cut_release_edge) begin
        cut_assert_edge = -1;
      end
    end

    // Status packet beats
    if (snap_m_user[3]) begin
      if (snap_m_user[2:0] != 3'd0) begin
        fail($sformatf("status beat with m_axis_tuser %b", snap_m_user));
      end
      if (out_beats_i.size() > 0) begin
        fail("status beat inside a sample vector");
        out_beats_i.delete();
        out_beats_q.delete();
      end
      for (int octet = 0; octet < 4; octet++) begin
        status_bytes.push_back(snap_m_data[8 * octet +: 8]);
      end
      if (snap_m_last != (status_bytes.size() == 20)) begin
        fail("m_axis_tlast not on the fifth status beat");
      end
      if (snap_m_last || status_bytes.size() == 20) begin
        check_status(edge_index);
        status_bytes.delete();
        status_offer_edge    = -1;
        last_beat_offer_edge = -1;
      end
      return;
    end

    // Sample beats
    if (status_bytes.size() > 0) begin
      fail("sample beat inside a status packet");
      status_bytes.delete();
      status_offer_edge    = -1;
      last_beat_offer_edge = -1;
    end
    feed = snap_m_user[2:0];
    if (feed != out_beats_i.size()) begin
      fail($sformatf("feed %0d where feed %0d was due", feed, out_beats_i.size()));
      out_beats_i.delete();
      out_beats_q.delete();
      if (feed != 0) begin
        return;
      end
    end
    if (snap_m_last != (feed == 7)) begin
      fail($sformatf("m_axis_tlast %0d on feed %0d", snap_m_last, feed));
    end
    if (feed == 0) begin
      out_first_edge = edge_index;
    end
    out_beats_i.push_back(int'($signed(snap_m_data[15:0])));
    out_beats_q.push_back(int'($signed(snap_m_data[31:16])));
    if (out_beats_i.size() == 8) begin
      vector_offer_edge = -1;
      vector_out(out_first_edge);
      out_beats_i.delete();
      out_beats_q.delete();
    end
  endfunction

  function automatic void vector_out(int first_edge);
    int observed_i [8];
    int observed_q [8];
    foreach (observed_i[feed]) begin
      observed_i[feed] = out_beats_i[feed];
      observed_q[feed] = out_beats_q[feed];
    end
    output_edges.push_back(first_edge);
    foreach (observed_i[feed]) begin
      saturated[feed][0] += int'(observed_i[feed] == 32767);
      saturated[feed][1] += int'(observed_i[feed] == -32768);
      saturated[feed][2] += int'(observed_q[feed] == 32767);
      saturated[feed][3] += int'(observed_q[feed] == -32768);
    end
    match_vector(first_edge, observed_i, observed_q);
    if (matched_vectors >= measure_from) begin
      if (measure_count == 0) begin
        measure_first_edge = first_edge;
      end
      measure_last_edge = first_edge;
      measure_count++;
    end
  endfunction

  // ============================================================================
  // Scoreboard
  // ============================================================================

  // Ordering freedom is resolved by keeping every reading that still matches
  // the egress: a change may apply before any vector from its arrival on, and
  // must have applied once a vector completed after its last possible edge.

  function automatic void apply_change(hypothesis item, pending_change change);
    case (change.kind)
      CHANGE_WEIGHTS: item.state.write_weights(change.address, change.words);
      CHANGE_COEFFICIENTS: item.state.write_coefficients(change.table_index, change.address, change.words);
      CHANGE_SEGMENT: begin
        item.state.segment_command(change.value);
        item.state.result_ready = change.last_edge + EVAL_BOUND;
      end
      CHANGE_BANK: item.state.bank_command(change.swap, change.value);
      CHANGE_RESET_Q: begin
        item.state.vector_count = 0;
        item.state.armed        = 1'b0;
        item.state.result_valid = 1'b0;
        skip_inputs(item, change.last_edge);
      end
      CHANGE_RESET_HALF: begin
        item.state.clear_lanes();
        item.state.vector_count = 0;
        item.pipeline_drops     = 0;
        skip_inputs(item, change.last_edge);
      end
      default: begin
        item.state.active_bank = 0;
        item.state.active_set  = 0;
        item.pipeline_drops        = 0;
      end
    endcase
    item.next_change++;
  endfunction

  // Vectors that were in the lane FIFOs when they were cleared
  function automatic void skip_inputs(hypothesis item, int last_edge);
    while (item.next_input < inputs.size() && inputs[item.next_input].complete_edge <= last_edge) begin
      item.next_input++;
    end
  endfunction

  // rst_core_n drops the vectors in the precoder units and rst_half_n those in
  // the egress FIFO, while the other of the two stores keeps its vectors, so a
  // few vectors taken before either reset may vanish after the lanes.
  function automatic bit pipeline_drop_allowed(hypothesis item, input_vector vector, int first_edge);
    if (item.pipeline_drops >= 4) begin
      return 1'b0;
    end
    for (int index = item.next_change; index < changes.size(); index++) begin
      if ((changes[index].kind == CHANGE_RESET_CORE || changes[index].kind == CHANGE_RESET_HALF)
          && changes[index].first_edge < first_edge && vector.complete_edge <= changes[index].first_edge
          && changes[index].first_edge - vector.complete_edge < 64 * FRAME) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Takes one vector. A block start whose evaluation may still run gives two readings.
  function automatic void take_vector(hypothesis item, input_vector vector, ref hypothesis results [$]);
    hypothesis other;
    int        zi [8];
    int        zq [8];
    if (item.state.block_start()) begin
      if (item.state.result_valid && vector.complete_edge <= item.state.result_ready) begin
        other = item.copy();
        other.state.process_lanes(vector.xi, vector.xq, zi, zq);
        other.state.precode(zi, zq, other.out_i, other.out_q);
        other.next_input++;
        results.push_back(other);
      end
      item.state.apply_block();
    end
    item.state.process_lanes(vector.xi, vector.xq, zi, zq);
    item.state.precode(zi, zq, item.out_i, item.out_q);
    item.next_input++;
    results.push_back(item);
  endfunction

  function automatic void match_vector(int first_edge, int observed_i [8], int observed_q [8]);
    hypothesis     work [$];
    hypothesis     matched [$];
    hypothesis     taken [$];
    hypothesis     item;
    hypothesis     other;
    pending_change change;
    input_vector   vector;
    string         seen [$];
    string         key;
    int            expansions;
    bit            same;
    expansions = 0;
    foreach (hypotheses[index]) begin
      work.push_back(hypotheses[index].copy());
    end
    while (work.size() > 0) begin
      item = work.pop_front();
      expansions++;
      if (expansions > 4000) begin
        fail("scoreboard search limit reached");
        break;
      end

      // Next pending change
      if (item.next_change < changes.size()) begin
        change = changes[item.next_change];
        if (change.first_edge < first_edge
            && !(item.declined_input == item.next_input && item.declined_change == item.next_change)) begin
          if (change.kind == CHANGE_WEIGHTS || change.kind == CHANGE_COEFFICIENTS) begin
            apply_change(item, change);
            work.push_front(item);
            continue;
          end
          other = item.copy();
          apply_change(other, change);
          work.push_back(other);
          if (item.next_input < inputs.size() && inputs[item.next_input].complete_edge > change.last_edge) begin
            continue;
          end
          item.declined_input  = item.next_input;
          item.declined_change = item.next_change;
        end
      end
      if (item.next_input >= inputs.size()) begin
        continue;
      end
      vector = inputs[item.next_input];

      // With the egress always ready, an old vector cannot come out this late
      if (first_edge - vector.complete_edge > latency_limit) begin
        continue;
      end

      // Vector dropped after the lanes by rst_core_n or rst_half_n
      if (pipeline_drop_allowed(item, vector, first_edge)) begin
        other = item.copy();
        other.pipeline_drops++;
        taken.delete();
        take_vector(other, vector, taken);
        foreach (taken[index]) begin
          work.push_back(taken[index]);
        end
      end

      taken.delete();
      take_vector(item, vector, taken);
      foreach (taken[index]) begin
        same = !taken[index].state.unwritten_read;
        for (int feed = 0; feed < 8; feed++) begin
          if (taken[index].out_i[feed] != observed_i[feed] || taken[index].out_q[feed] != observed_q[feed]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          key  = taken[index].signature();
          same = 1'b0;
          foreach (seen[entry]) begin
            if (seen[entry] == key) begin
              same = 1'b1;
            end
          end
          if (!same) begin
            seen.push_back(key);
            matched.push_back(taken[index]);
          end
        end
      end
    end

    if (matched.size() > 0) begin
      hypotheses = matched;
      if (hypotheses.size() > 48) begin
        fail($sformatf("%0d readings of the egress stream at once; kept 48", hypotheses.size()));
        while (hypotheses.size() > 48) begin
          void'(hypotheses.pop_back());
        end
      end
      matched_vectors++;
      return;
    end
    report_mismatch(first_edge, observed_i, observed_q);
  endfunction

  // Reports against the reading that comes closest and continues from it
  function automatic void report_mismatch(int first_edge, int observed_i [8], int observed_q [8]);
    hypothesis item;
    hypothesis best;
    hypothesis taken [$];
    int        differ;
    int        fewest;
    fewest = 9;
    foreach (hypotheses[index]) begin
      item = hypotheses[index].copy();
      while (item.next_change < changes.size() && changes[item.next_change].first_edge < first_edge
             && item.next_input < inputs.size()
             && inputs[item.next_input].complete_edge > changes[item.next_change].last_edge) begin
        apply_change(item, changes[item.next_change]);
      end
      if (item.next_input >= inputs.size()) begin
        continue;
      end
      taken.delete();
      take_vector(item, inputs[item.next_input], taken);
      item   = taken[taken.size() - 1];
      differ = 0;
      for (int feed = 0; feed < 8; feed++) begin
        if (item.out_i[feed] != observed_i[feed] || item.out_q[feed] != observed_q[feed]) begin
          differ++;
        end
      end
      if (differ < fewest) begin
        fewest = differ;
        best   = item;
      end
    end
    matched_vectors++;
    if (fewest == 9) begin
      fail($sformatf("egress vector at core edge %0d with no input vector left (%0d inputs)", first_edge,
                     inputs.size()));
      return;
    end
    for (int feed = 0; feed < 8; feed++) begin
      if (best.out_i[feed] != observed_i[feed] || best.out_q[feed] != observed_q[feed]) begin
        fail($sformatf("egress vector %0d (input %0d, completed at core edge %0d, out at %0d) feed %0d: expected I %0d Q %0d, got I %0d Q %0d",
                       matched_vectors - 1, best.next_input - 1, inputs[best.next_input - 1].complete_edge,
                       first_edge, feed, best.out_i[feed], best.out_q[feed], observed_i[feed],
                       observed_q[feed]));
        break;
      end
    end
    hypotheses.delete();
    hypotheses.push_back(best);
  endfunction

  // ============================================================================
  // Status packets
  // ============================================================================

  function automatic int last_clear(int edge_index);
    int result;
    result = -1;
    foreach (clear_edges[index]) begin
      if (clear_edges[index] <= edge_index) begin
        result = clear_edges[index];
      end
    end
    return result;
  endfunction

  function automatic int count_between(int list [$], int low, int high);
    int result;
    result = 0;
    foreach (list[index]) begin
      if (list[index] > low && list[index] <= high) begin
        result++;
      end
    end
    return result;
  endfunction

  function automatic int count_inputs(int low, int high);
    int result;
    result = 0;
    foreach (inputs[index]) begin
      if (inputs[index].complete_edge > low && inputs[index].complete_edge <= high) begin
        result++;
      end
    end
    return result;
  endfunction

  // Requests execute in stream order, and each status packet answers a run
  // of them: the first made it and the rest merged into it. Requests that
  // wait in the packet buffer behind others execute at times the bench does
  // not know, so every count of answered requests that the packets seen so
  // far allow is kept as a reading, and each packet must extend one of them.
  function automatic void check_status(int done_edge);
    bytes_t        covered;
    status_request request;
    bit            reached [int];
    int            offer;
    int            last_offer;
    int            must;
    int            may;
    int            first;
    int            maker_edge;
    status_packets++;
    offer      = status_offer_edge >= 0 ? status_offer_edge : done_edge;
    last_offer = last_beat_offer_edge >= 0 ? last_beat_offer_edge : done_edge;

    // Frame
    if (status_bytes[0] != START_FLAG || status_bytes[2] != ADDRESS || status_bytes[3] != STATUS_PAYLOAD
        || status_bytes[19] != STOP_FLAG) begin
      fail($sformatf("status packet framing %p", status_bytes));
      return;
    end
    for (int index = 1; index <= STATUS_PAYLOAD + 3; index++) begin
      covered.push_back(status_bytes[index]);
    end
    if (crc16(covered) != {status_bytes[17], status_bytes[18]}) begin
      fail("status packet CRC does not match");
    end
    status_flags   = status_bytes[16];
    status_skipped = status_bytes[12] | (status_bytes[13] << 8);
    if (status_bytes[16][3]) begin
      fail($sformatf("status flags %h have bit 3 set", status_bytes[16]));
    end

    // A request executes within MERGE_BOUND of its earliest edge. Those that
    // executed before the last beat was offered have merged, and those that
    // may have executed before the parser saw it may have.
    must = request_base;
    may  = request_base;
    foreach (requests[index]) begin
      if (requests[index].earliest + MERGE_BOUND < last_offer) begin
        must = request_base + index + 1;
      end
      if (requests[index].earliest <= last_offer + STATUS_SEEN_DELAY) begin
        may = request_base + index + 1;
      end
    end

    // The request that made the packet executed before it was offered, and
    // only requests that a reset may have dropped can stand before it.
    // Readings are tried from the highest, and its maker is reported.
    first      = -1;
    maker_edge = -1;
    for (int reading = answered.size() - 1; reading >= 0; reading--) begin
      for (int maker = answered[reading]; maker < request_base + requests.size(); maker++) begin
        request = requests[maker - request_base];
        if (request.earliest >= offer) begin
          break;
        end
        if (first < 0) begin
          first = maker;
        end
        if (status_fits(request, offer, 1'b0)) begin
          if (maker_edge < 0) begin
            maker_edge = request.edge_index;
          end
          for (int count = maker + 1 > must ? maker + 1 : must; count <= may; count++) begin
            reached[count] = 1'b1;
          end
        end
        if (!request.droppable) begin
          break;
        end
      end
    end

    // With no reading left, report against the first request that could
    // have made the packet and go on as if it had
    if (reached.num() == 0) begin
      if (first < 0) begin
        fail("status packet without a request");
        return;
      end
      request = requests[first - request_base];
      void'(status_fits(request, offer, 1'b1));
      maker_edge = request.edge_index;
      for (int count = first + 1 > must ? first + 1 : must; count <= may; count++) begin
        reached[count] = 1'b1;
      end
    end
    answered.delete();
    foreach (reached[count]) begin
      answered.push_back(count);
    end
    while (request_base < answered[0]) begin
      void'(requests.pop_front());
      request_base++;
    end
    merge_deadline = last_offer + STATUS_SEEN_DELAY;
    $display("BENCH INFO [%s] status packet for the request of core edge %0d offered at %0d: counters %0d %0d %0d %0d %0d %0d, flags %h, %0d to %0d requests answered",
             test_name, maker_edge, offer, status_bytes[4], status_bytes[6], status_bytes[8],
             status_bytes[10], status_skipped, status_bytes[14], status_bytes[16], answered[0],
             answered[answered.size() - 1]);
  endfunction

  // A request taken before the parser saw the last packet's end may have
  // merged into it, where every request between it and a reading was dropped
  function automatic void merge_late(int index);
    bit reached [int];
    foreach (answered[reading]) begin
      reached[answered[reading]] = 1'b1;
      if (dropped_between(answered[reading], index)) begin
        reached[index + 1] = 1'b1;
      end
    end
    answered.delete();
    foreach (reached[count]) begin
      answered.push_back(count);
    end
  endfunction

  function automatic bit dropped_between(int low, int high);
    for (int index = low; index < high; index++) begin
      if (!requests[index - request_base].droppable) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Counters over the time the request may have executed, destination and flags
  function automatic bit status_fits(status_request request, int offer, bit report);
    int    clear;
    int    value;
    int    low [6];
    int    high [6];
    bit    fits;
    string names [6];
    names = '{"CRC errors", "framing errors", "command errors", "vector errors", "skipped frames",
              "resync frames"};
    clear = last_clear(request.edge_index);
    low[COUNT_CRC]      = count_between(crc_edges, clear, request.edge_index);
    high[COUNT_CRC]     = count_between(crc_edges, clear, offer);
    low[COUNT_FRAMING]  = count_between(framing_edges, clear, request.edge_index);
    high[COUNT_FRAMING] = count_between(framing_edges, clear, offer);
    low[COUNT_COMMAND]  = count_between(command_edges, clear, request.edge_index);
    high[COUNT_COMMAND] = count_between(command_edges, clear, offer);
    low[COUNT_VECTOR]   = count_between(vector_edges, clear, request.edge_index);
    high[COUNT_VECTOR]  = count_between(vector_edges, clear, offer);
    low[COUNT_RESYNC]   = count_between(resync_edges, clear, request.edge_index);
    high[COUNT_RESYNC]  = count_between(resync_edges, clear, offer);
    low[COUNT_SKIPPED]  = count_between(frame_edges, clear, request.edge_index)
                        - count_inputs(clear, offer) - high[COUNT_RESYNC] - 2;
    high[COUNT_SKIPPED] = count_between(frame_edges, clear, offer)
                        - count_between(output_edges, clear, request.edge_index) + 2;
    if (low[COUNT_SKIPPED] < 0) begin
      low[COUNT_SKIPPED] = 0;
    end
    fits = 1'b1;
    for (int counter = 0; counter < 6; counter++) begin
      value = status_bytes[4 + 2 * counter] | (status_bytes[5 + 2 * counter] << 8);
      if (value < low[counter] || value > high[counter]) begin
        fits = 1'b0;
        if (report) begin
          fail($sformatf("status %s %0d, expected %0d to %0d", names[counter], value, low[counter],
                         high[counter]));
        end
      end
    end

    if (status_bytes[1] != request.source || status_bytes[16][1] != request.armed
        || !banks_match(request, status_bytes[16], offer)
        || (request.segment_known && status_bytes[16][7:4] != request.segment[3:0])) begin
      fits = 1'b0;
      if (report) begin
        fail($sformatf("status destination %h flags %h, expected destination %h bank %0d armed %0d shadow written %s segment %0d%s",
                       status_bytes[1], status_bytes[16], request.source, request.active_bank,
                       request.armed, written_text(request.shadow_written, request.written_open),
                       request.segment, banks_after(request, offer)));
      end
    end
    return fits;
  endfunction

  // Bits 0 and 2 come from one sample. Where rst_core_n may have changed the
  // active bank between the request and its packet, the pair is that of
  // either side of the change, never the new bank with the old bit.
  function automatic bit banks_match(status_request request, byte unsigned flags, int offer);
    if (flags[0] == request.active_bank && (request.written_open || flags[2] == request.shadow_written)) begin
      return 1'b1;
    end
    foreach (windows[index]) begin
      if (core_change_between(windows[index], request, offer) && !flags[0]
          && (windows[index].written_open || flags[2] == windows[index].shadow_written)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_change_between(reset_window window, status_request request, int offer);
    return window.core && !window.q && window.assert_edge <= offer && window.release_edge > request.edge_index;
  endfunction

  function automatic string written_text(bit value, bit open);
    return open ? "0 or 1" : $sformatf("%0d", value);
  endfunction

  function automatic string banks_after(status_request request, int offer);
    string text;
    text = "";
    foreach (windows[index]) begin
      if (core_change_between(windows[index], request, offer)) begin
        text = {text, $sformatf(", or bank 0 shadow written %s after rst_core_n of core edge %0d",
                                written_text(windows[index].shadow_written, windows[index].written_open),
                                windows[index].assert_edge)};
      end
    end
    return text;
  endfunction

  // ============================================================================
  // Packets
  // ============================================================================

  function automatic void queue_packet(bytes_t bytes);
    beat_t beat;
    int    position;
    position = 0;
    while (position < bytes.size()) begin
      beat.data = '0;
      beat.keep = '0;
      beat.user = 8'h80;
      for (int octet = 0; octet < 8; octet++) begin
        if (position + octet < bytes.size()) begin
          beat.data[8 * octet +: 8] = bytes[position + octet];
          beat.keep[octet]          = 1'b1;
        end
      end
      position += 8;
      beat.last = position >= bytes.size();
      config_queue.push_back(beat);
    end
  endfunction

  function automatic void send(bytes_t payload, byte unsigned destination = ADDRESS,
                               byte unsigned source = HOST);
    if (payload.size() > 255) begin
      fail($sformatf("bench packet payload of %0d bytes", payload.size()));
    end
    queue_packet(make_packet(destination, source, payload));
  endfunction

  function automatic bytes_t weight_payload(int address, words_t words);
    bytes_t payload;
    payload.push_back(OPCODE_WEIGHTS);
    payload.push_back(address[7:0]);
    payload.push_back({6'b0, address[9:8]});
    payload.push_back(byte'(words.size()));
    foreach (words[index]) begin
      for (int octet = 0; octet < 4; octet++) begin
        payload.push_back(words[index][8 * octet +: 8]);
      end
    end
    return payload;
  endfunction

  // Weights of moderate size, with junk in the unused bits
  function automatic bit [31:0] random_weight(int scale);
    bit [31:0] word;
    word        = $urandom;
    word[13:0]  = 14'($signed($urandom_range(2 * scale, 0)) - scale);
    word[29:16] = 14'($signed($urandom_range(2 * scale, 0)) - scale);
    return word;
  endfunction

  function automatic words_t random_words(int count, int scale);
    words_t words;
    for (int index = 0; index < count; index++) begin
      words.push_back(random_weight(scale));
    end
    return words;
  endfunction

  // One precoding set into the shadow bank, in two packets
  function automatic void send_set_words(int set, words_t words);
    for (int half = 0; half < 2; half++) begin
      send(weight_payload(set * 64 + half * 32, words[32 * half : 32 * half + 31]));
    end
  endfunction

  function automatic void send_set(int set, int scale = 4000);
    send_set_words(set, random_words(64, scale));
  endfunction

  // Near full-scale weights that add the beams of a common tone in phase,
  // turned by a quarter of pi from one feed to the next
  function automatic words_t steering_words(real offset);
    words_t    words;
    bit [31:0] word;
    real       angle;
    for (int feed = 0; feed < 8; feed++) begin
      for (int beam = 0; beam < 8; beam++) begin
        angle       = offset + 0.7853982 * feed - 0.1 * beam;
        word        = $urandom;
        word[13:0]  = 14'($rtoi(8000.0 * $cos(angle)));
        word[29:16] = 14'($rtoi(8000.0 * $sin(angle)));
        words.push_back(word);
      end
    end
    return words;
  endfunction

  function automatic bytes_t coefficient_payload(int table_index, int address, bit [63:0] words [$]);
    bytes_t payload;
    payload.push_back(OPCODE_COEFFICIENTS);
    payload.push_back(byte'(table_index));
    payload.push_back(byte'(address));
    payload.push_back(byte'(words.size()));
    foreach (words[index]) begin
      for (int octet = 0; octet < 8; octet++) begin
        payload.push_back(words[index][8 * octet +: 8]);
      end
    end
    return payload;
  endfunction

  // A one-word weight write followed by a command cut off at the payload end.
  // The word is drawn until the CRC high byte, which is what a parser reading
  // past the end would take as the next operand, equals target.
  function automatic bytes_t cut_payload(int address, bytes_t cut, byte unsigned target);
    bytes_t payload;
    bytes_t packet;
    words_t words;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      words.delete();
      words.push_back(random_weight(4000));
      payload = append(weight_payload(address, words), cut);
      packet  = make_packet(ADDRESS, HOST, payload);
      if (packet[payload.size() + 4] == target) begin
        return payload;
      end
    end
    fail($sformatf("no weight word gives CRC high byte %h", target));
    return payload;
  endfunction

  function automatic bytes_t bank_payload(bit swap, int set);
    bytes_t payload;
    payload.push_back(OPCODE_BANK);
    payload.push_back({swap, 3'b000, set[3:0]});
    return payload;
  endfunction

  function automatic bytes_t segment_payload(int segment);
    bytes_t payload;
    payload.push_back(OPCODE_SEGMENT);
    payload.push_back(byte'(segment));
    return payload;
  endfunction

  function automatic bytes_t status_payload();
    bytes_t payload;
    payload.push_back(OPCODE_STATUS);
    return payload;
  endfunction

  function automatic bytes_t append(bytes_t first, bytes_t second);
    bytes_t result;
    result = first;
    foreach (second[index]) begin
      result.push_back(second[index]);
    end
    return result;
  endfunction

  // Doppler and delay coefficients of one segment for every beam. Beams 6 and
  // 7 sit beyond the delay clamp at either end.
  function automatic void send_coefficients(int segment, int variant = 0);
    bytes_t    payload;
    bit [31:0] c [4];
    bit [63:0] word;
    for (int table_index = 0; table_index < 2; table_index++) begin
      payload.delete();
      for (int beam = 0; beam < 8; beam++) begin
        if (table_index == 0) begin
          c[0] = 32'h0040_0000 * (beam + 1) + 32'h0123_4567 * variant;
          c[1] = 32'h2000_0000 + 32'h0345_6789 * beam;
          c[2] = 32'h0100_0000 * (beam + 1);
          c[3] = -32'sh0080_0000 * beam;
        end else begin
          c[0] = 32'h0300_0000 + 32'h00B3_3333 * beam + 32'h0055_5555 * variant;
          c[1] = 32'h4000_0000 - 32'h0800_0000 * beam;
          c[2] = 32'h0200_0000;
          c[3] = 32'h0100_0000 * beam;
          if (beam == 6) begin
            c[0] = 32'hFF00_0000;
          end
          if (beam == 7) begin
            c[0] = 32'h0100_0000;
            c[1] = 32'h0;
          end
        end
        payload.push_back(OPCODE_COEFFICIENTS);
        payload.push_back(byte'(table_index));
        payload.push_back(byte'(beam * 32 + segment * 2));
        payload.push_back(8'd2);
        for (int pair = 0; pair < 2; pair++) begin
          word = {c[2 * pair + 1], c[2 * pair]};
          for (int octet = 0; octet < 8; octet++) begin
            payload.push_back(word[8 * octet +: 8]);
          end
        end
      end
      send(payload);
    end
  endfunction

  // ============================================================================
  // Scenario helpers
  // ============================================================================

  // Bounded wait: counts a cycle and reports once the limit is passed
  function automatic bit stuck(ref int count, input int limit, input string what);
    count++;
    if (count == limit) begin
      fail($sformatf("gave up after %0d core cycles waiting for %s", limit, what));
    end
    return count >= limit;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic frames(int count);
    cycles(count * FRAME);
  endtask

  task automatic wait_frame_start();
    do begin
      @(cycle_done);
    end while (frame_edge(core_edge + 1) != 1);
  endtask

  task automatic wait_config_sent();
    int limit;
    limit = 0;
    while ((config_queue.size() > 0 || (offering && offered_config))
           && !stuck(limit, 400 * FRAME, "the configuration beats to be taken")) begin
      @(cycle_done);
    end
  endtask

  task automatic wait_samples_sent();
    int limit;
    limit = 0;
    while ((sample_queue.size() > 0 || vectors_to_send > 0 || (offering && !offered_config))
           && !stuck(limit, 4000 * FRAME, "the sample beats to be taken")) begin
      @(cycle_done);
    end
  endtask

  task automatic wait_vectors_out(int count, int limit_frames = 2000);
    int limit;
    limit = 0;
    while (matched_vectors < count && limit < limit_frames * FRAME) begin
      @(cycle_done);
      limit++;
    end
    if (matched_vectors < count) begin
      fail($sformatf("only %0d of %0d vectors came out", matched_vectors, count));
    end
  endtask

  task automatic wait_status(int count, int limit_frames = 400);
    int limit;
    limit = 0;
    while (status_packets < count && limit < limit_frames * FRAME) begin
      @(cycle_done);
      limit++;
    end
    if (status_packets < count) begin
      fail($sformatf("only %0d of %0d status packets came out", status_packets, count));
    end
  endtask

  task automatic pulse_sync();
    div_sync = 1'b1;
    cycles(1);
    div_sync = 1'b0;
  endtask

  // Shadow bank written after rst_core_n without rst_q_n. With no weights
  // command or swap close to the reset, the bit clears only if bank 1 was
  // active. The interface leaves open whether a swap that ended shortly
  // before applied or was dropped, and whether words issued around the
  // reset count, so those cases accept either value the rules allow.
  function automatic void written_after_core_reset(int assert_edge, output bit value, output bit open);
    bit swap_near;
    bit dropped_value;
    bit dropped_open;
    value = stream_written;
    open  = stream_written_open;
    swap_near = swap_edge >= assert_edge - SETTLE_BOUND;
    if (weights_edge >= assert_edge - SETTLE_BOUND || previous_swap_edge >= assert_edge - SETTLE_BOUND) begin
      open = 1'b1;
    end else if (!swap_near) begin
      if (stream_bank) begin
        value = 1'b0;
        open  = 1'b0;
      end
    end else begin
      // A dropped swap leaves the bank of before it, an applied one clears the bit
      dropped_value = swap_bank_before ? 1'b0 : swap_written_before;
      dropped_open  = swap_bank_before ? 1'b0 : swap_open_before;
      if (swap_edge >= assert_edge - SWAP_DROP_BOUND) begin
        value = dropped_value;
        open  = dropped_open;
      end else begin
        value = 1'b0;
        open  = dropped_value || dropped_open;
      end
    end
  endfunction

  function automatic void core_reset_written(reset_window window);
    written_after_core_reset(window.assert_edge, stream_written, stream_written_open);
    weights_edge       = -NEVER;
    swap_edge          = -NEVER;
    previous_swap_edge = -NEVER;
    if (stream_written_open) begin
      $display("BENCH INFO [%s] shadow bank written open after rst_core_n of core edge %0d",
               test_name, window.assert_edge);
    end
  endfunction

  // Asserts the chosen resets for length clk_core cycles
  task automatic pulse_reset(bit q, bit half, bit core, int length = RESET_CYCLES);
    reset_window   window;
    pending_change change;
    window = new;
    window.q            = q;
    window.half         = half;
    window.core         = core;
    window.assert_edge  = core_edge + 1;
    window.release_edge = NEVER;
    if (core && !q) begin
      written_after_core_reset(window.assert_edge, window.shadow_written, window.written_open);
    end
    windows.push_back(window);
    if (q) begin
      rst_q_n = 1'b0;
    end
    if (half) begin
      rst_half_n = 1'b0;
    end
    if (core) begin
      rst_core_n = 1'b0;
    end
    for (int kind = CHANGE_RESET_Q; kind <= CHANGE_RESET_CORE; kind++) begin
      if ((kind == CHANGE_RESET_Q && q) || (kind == CHANGE_RESET_HALF && half)
          || (kind == CHANGE_RESET_CORE && core)) begin
        change = new;
        change.kind       = kind;
        change.first_edge = window.assert_edge;
        change.last_edge  = NEVER;
        changes.push_back(change);
      end
    end
    if (half) begin
      cut_assert_edge  = window.assert_edge;
      cut_release_edge = NEVER;
    end
    if (q || half) begin
      foreach (requests[index]) begin
        requests[index].droppable = 1'b1;
      end
    end
    $display("BENCH INFO [%s] reset q %0d half %0d core %0d asserted for core edges %0d to %0d",
             test_name, q, half, core, window.assert_edge, window.assert_edge + length - 1);
    cycles(length);

    rst_q_n    = 1'b1;
    rst_half_n = 1'b1;
    rst_core_n = 1'b1;
    window.release_edge = core_edge + 1;
    foreach (changes[index]) begin
      if (changes[index].last_edge == NEVER) begin
        changes[index].last_edge = window.release_edge;
      end
    end
    if (q) begin
      framer.clear();
      assembler.clear();
      clear_edges.push_back(window.release_edge);
      execute_free         = -NEVER;
      stream_armed         = 1'b0;
      stream_segment_known = 1'b0;
      stream_written       = 1'b0;
      stream_written_open  = 1'b0;
      weights_edge         = -NEVER;
      swap_edge            = -NEVER;
      previous_swap_edge   = -NEVER;
    end else if (core) begin
      core_reset_written(window);
    end
    if (half) begin
      assembler.clear();
      half_release_edge    = window.release_edge;
      cut_release_edge     = window.release_edge;
      status_offer_edge    = -1;
      last_beat_offer_edge = -1;
    end
    if (core) begin
      stream_bank = 1'b0;
    end
  endtask

  // Every reset asserted from time zero, div_sync once, then release
  task automatic start_run();
    cycles(6);
    pulse_sync();
    cycles(40);
    rst_q_n    = 1'b1;
    rst_half_n = 1'b1;
    rst_core_n = 1'b1;
    clear_edges.push_back(core_edge + 1);
    half_release_edge = core_edge + 1;
    checking          = 1'b1;
    link_checking     = 1'b1;
    cycles(4 * FRAME);
  endtask

  // Bank 1 becomes active with set 0; bank 0 set 0 is loaded as shadow
  task automatic initial_weights();
    send_set(0);
    send(bank_payload(1'b1, 0));
    send_set(0);
    wait_config_sent();
  endtask

  task automatic full_rate(int lead = 5);
    source_paced  = 1'b1;
    pace_cycles   = FRAME / 4;
    pace_count    = 0;
    sample_credit = 4 * lead;
  endtask

  task automatic request_status(byte unsigned source = HOST);
    send(status_payload(), ADDRESS, source);
  endtask

  // Waits until every vector sent has come out and the egress is quiet
  task automatic drain(int limit_frames = 400);
    int quiet;
    int limit;
    int last_count;
    source_hold = 1'b0;
    wait_samples_sent();
    wait_config_sent();
    quiet      = 0;
    limit      = 0;
    last_count = -1;
    ready_percent = 100;
    while (quiet < 24 * FRAME && limit < limit_frames * FRAME) begin
      @(cycle_done);
      limit++;
      if (matched_vectors == last_count && status_bytes.size() == 0 && out_beats_i.size() == 0
          && !request_open()) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      last_count = matched_vectors;
    end
  endtask

  task automatic finish_run(int minimum_vectors);
    int left;
    int droppable;
    drain();
    left = inputs.size() - hypotheses[0].next_input;
    droppable = 0;
    for (int index = hypotheses[0].next_input; index < inputs.size(); index++) begin
      foreach (windows[window]) begin
        if (inputs[index].complete_edge <= windows[window].release_edge
            && inputs[index].complete_edge + 64 * FRAME >= windows[window].assert_edge) begin
          droppable++;
          break;
        end
      end
    end
    if (left > droppable) begin
      fail($sformatf("%0d input vectors never came out (%0d in, %0d out)", left, inputs.size(),
                     matched_vectors));
    end
    foreach (requests[index]) begin
      if (request_base + index >= answered[answered.size() - 1] && !requests[index].droppable) begin
        fail($sformatf("status request of core edge %0d never answered", requests[index].edge_index));
      end
    end
    if (out_beats_i.size() > 0 || status_bytes.size() > 0) begin
      fail("egress stopped inside a vector or status packet");
    end
    if (matched_vectors < minimum_vectors) begin
      fail($sformatf("only %0d vectors came out, %0d needed for the checks to mean anything",
                     matched_vectors, minimum_vectors));
    end
    $display("BENCH SUMMARY [%s] inputs %0d, vectors out %0d, status packets %0d, ingress beats %0d, core edges %0d, misses %0d",
             test_name, inputs.size(), matched_vectors, status_packets, ingress_taken_count, core_edge, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d misses)", errors);
    end
    $finish;
  endtask

  // ============================================================================
  // Model self-check
  // ============================================================================

  // Values worked out by hand
  task automatic model_check();
    bytes_t text;
    int     zi;
    int     zq;
    for (int index = 0; index < 9; index++) begin
      text.push_back(8'h31 + index);
    end
    if (crc16(text) != 16'h29B1) begin
      fail("model CRC of 123456789 is not 29B1");
    end
    if (sine_entry(64) != 8191 || sine_entry(32) != 5792 || sine_entry(192) != -8191 || sine_entry(128) != 0) begin
      fail("model sine table");
    end
    if (farrow(0, 100, 200, 300, 32768) != 300 || farrow(1000, 0, 1000, 4000, 32768) != 500) begin
      fail("model Farrow interpolator");
    end
    rotate(1000, 0, 32'h4000_0000, zi, zq);
    if (zi != 0 || zq != 125) begin
      fail("model rotation by a quarter turn");
    end
    if (horner(5, 256, 0, 0, 3) != 8 || delay_word(32'hFFFF_FFFF) != 24'hFA0000) begin
      fail("model polynomial");
    end
  endtask

  // ============================================================================
  // Tests
  // ============================================================================

  // Sustained full-rate traffic with delay and phase moving over three blocks
  task automatic test_workload();
    int  count;
    real rate;
    real frame_rate;
    count = 832 * length_scale / 4;
    start_run();
    initial_weights();
    send_coefficients(2);
    send(segment_payload(2));
    full_rate();
    vectors_to_send = count;
    measure_from    = 64;
    wait_vectors_out(count / 2);
    send_set(5);
    request_status();
    wait_vectors_out(count * 3 / 4);
    send(bank_payload(1'b1, 5));
    wait_vectors_out(count - 16);
    if (measure_count < 2) begin
      fail("no steady window to measure");
    end else begin
      rate       = real'(measure_count - 1) * 1000.0 / (real'(measure_last_edge - measure_first_edge) * period_ns);
      frame_rate = 1000.0 / (real'(FRAME) * period_ns);
      $display("FIGURE msps_per_beam %0.3f", rate);
      if (rate < 0.995 * frame_rate) begin
        fail($sformatf("%0.3f Msps per beam is below one vector a frame (%0.3f)", rate, frame_rate));
      end
    end
    request_status();
    finish_run(count - 8);
  endtask

  // Split vector, resets inside a vector, order and tag errors
  task automatic test_vectors();
    beat_t beats [4];
    int    latency;
    start_run();
    initial_weights();

    // First vector split across frames
    generate_vector();
    for (int pair = 0; pair < 4; pair++) begin
      beats[pair] = sample_queue.pop_front();
    end
    sample_queue.push_back(beats[0]);
    sample_queue.push_back(beats[1]);
    wait_samples_sent();
    frames(3);
    sample_queue.push_back(beats[2]);
    sample_queue.push_back(beats[3]);
    vectors_to_send = 12;
    wait_samples_sent();

    // A reset of each kind between the second and third beats of a vector
    for (int kind = 0; kind < 3; kind++) begin
      generate_vector();
      for (int pair = 0; pair < 4; pair++) begin
        beats[pair] = sample_queue.pop_front();
      end
      sample_queue.push_back(beats[0]);
      sample_queue.push_back(beats[1]);
      wait_samples_sent();
      cycles(3);
      sample_queue.push_back(beats[2]);
      sample_queue.push_back(beats[3]);
      pulse_reset(kind == 0, kind == 1, kind == 2);
      vectors_to_send = 10;
      wait_samples_sent();
      frames(12);
    end

    // Order and tag errors, each followed by good vectors
    vector_error_case(0);
    vector_error_case(1);
    vector_error_case(2);
    vector_error_case(3);
    vector_error_case(4);
    vector_error_case(5);

    // Configuration beats inside vectors
    source_paced = 1'b0;
    request_status();
    vectors_to_send = 6;
    wait_samples_sent();
    wait_config_sent();

    // Latency of a lone vector
    frames(12);
    vectors_to_send = 1;
    wait_samples_sent();
    wait_vectors_out(matched_vectors + 1, 20);
    latency = output_edges[output_edges.size() - 1] - inputs[inputs.size() - 1].complete_edge;
    if (latency > 5 * FRAME) begin
      fail($sformatf("lone vector took %0d core cycles to the egress, over five frames", latency));
    end
    request_status();
    finish_run(60);
  endtask

  // Vector error patterns, each counting exactly one error
  task automatic vector_error_case(int pattern);
    beat_t beats [4];
    beat_t bad;
    generate_vector();
    for (int pair = 0; pair < 4; pair++) begin
      beats[pair] = sample_queue.pop_front();
    end
    case (pattern)
      // Pair 2 after pair 0, then pair 3 while a pair-0 beat is awaited
      0: begin
        sample_queue.push_back(beats[0]);
        sample_queue.push_back(beats[2]);
        sample_queue.push_back(beats[3]);
      end
      // Tags swapped within a beat
      1: begin
        bad = beats[1];
        bad.user = {2'b00, 3'd2, 3'd3};
        sample_queue.push_back(beats[0]);
        sample_queue.push_back(bad);
      end
      // tuser[6] set
      2: begin
        bad = beats[1];
        bad.user[6] = 1'b1;
        sample_queue.push_back(beats[0]);
        sample_queue.push_back(bad);
      end
      // tkeep not all ones
      3: begin
        bad = beats[2];
        bad.keep = 8'h7F;
        sample_queue.push_back(beats[0]);
        sample_queue.push_back(beats[1]);
        sample_queue.push_back(bad);
      end
      // A run of pair-0 beats, each restarting the vector
      4: begin
        sample_queue.push_back(beats[0]);
        sample_queue.push_back(beats[0]);
        sample_queue.push_back(beats[0]);
        sample_queue.push_back(beats[0]);
        sample_queue.push_back(beats[1]);
        sample_queue.push_back(beats[2]);
        sample_queue.push_back(beats[3]);
      end
      // Pair 1 after a complete vector
      default: begin
        sample_queue.push_back(beats[1]);
      end
    endcase
    vectors_to_send = 4;
    wait_samples_sent();
    frames(6);
  endtask

  // Framing, CRC, foreign and command errors, seen through the weights
  task automatic test_packets();
    bytes_t    raw;
    bytes_t    inner;
    bytes_t    payload;
    bytes_t    packet;
    words_t    words;
    beat_t     beat;
    start_run();
    initial_weights();
    full_rate();
    random_sample_last = 1'b1;
    vectors_to_send = 400 * length_scale / 4;

    // Set 2 of shadow bank 0, then the same set with a bad CRC
    send_set(2);
    packet = make_packet(ADDRESS, HOST, weight_payload(128, random_words(32, 8000)));
    packet[20] = packet[20] ^ 8'h10;
    queue_packet(packet);

    // Foreign packet whose payload holds a packet for this slice
    inner   = make_packet(ADDRESS, HOST, append(append(bank_payload(1'b1, 2), segment_payload(5)),
                                              status_payload()));
    raw     = '{8'h00, 8'h00, 8'h00, 8'h00};
    payload = append(append(raw, inner), inner);
    send(payload, 8'h33);
    packet = make_packet(8'h33, HOST, inner);
    packet[6] = packet[6] ^ 8'h01;
    queue_packet(packet);

    // Byte count against tlast, both ways
    packet = make_packet(ADDRESS, HOST, bank_payload(1'b0, 0));
    packet[3] = 8'd9;
    queue_packet(packet);
    packet = make_packet(ADDRESS, HOST, append(status_payload(), append(status_payload(), status_payload())));
    packet[3] = 8'd1;
    queue_packet(packet);

    // Missing stop flag, then broken tkeep in a middle and a last beat
    packet = make_packet(ADDRESS, HOST, status_payload());
    packet[packet.size() - 1] = 8'h00;
    queue_packet(packet);
    packet = make_packet(ADDRESS, HOST, append(weight_payload(960, random_words(3, 100)), status_payload()));
    queue_packet(packet);
    config_queue[config_queue.size() - 3].keep = 8'h7F;
    packet = make_packet(ADDRESS, HOST, weight_payload(960, random_words(2, 100)));
    queue_packet(packet);
    config_queue[config_queue.size() - 1].keep = 8'h05;

    // 33 beats without tlast; the status request that ends the run is dropped with it
    for (int index = 0; index < 33; index++) begin
      beat.data = {$urandom, $urandom};
      beat.data[7:0] = (index == 0) ? START_FLAG : beat.data[7:0];
      beat.keep = 8'hFF;
      beat.user = 8'h80;
      beat.last = 1'b0;
      config_queue.push_back(beat);
    end
    queue_packet(make_packet(ADDRESS, HOST, status_payload()));
    wait_config_sent();

    // Command errors, one a packet. Those with data aim at set 15, never used.
    raw = '{OPCODE_WEIGHTS, 8'h00, 8'h00, 8'h00};
    send(raw);
    raw = '{OPCODE_WEIGHTS, 8'hC0, 8'h03, 8'd64, 8'd1, 8'd2, 8'd3, 8'd4};
    send(raw);
    raw = '{OPCODE_COEFFICIENTS, 8'h00, 8'h00, 8'd32};
    send(raw);
    raw = '{OPCODE_COEFFICIENTS, 8'h02, 8'h00, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
    send(raw);
    raw = '{OPCODE_SEGMENT, 8'd16};
    send(raw);
    raw = '{OPCODE_BANK, 8'h10};
    send(raw);
    raw = '{8'h09};
    send(raw);
    raw = '{OPCODE_WEIGHTS, 8'hC0, 8'h03, 8'd2, 8'd1, 8'd2, 8'd3, 8'd4};
    send(raw);
    raw = '{OPCODE_SEGMENT};
    send(raw);

    // In set 4 a write ahead of an error lands and the one behind it does not
    send(weight_payload(256, random_words(32, 4000)));
    send(weight_payload(304, random_words(16, 4000)));
    raw     = '{8'h00};
    payload = append(append(weight_payload(288, random_words(16, 4000)), raw),
                     weight_payload(256, random_words(16, 4000)));
    send(payload);

    // Broadcast from another host
    words = random_words(32, 4000);
    send(append(weight_payload(384, words), status_payload()), BROADCAST, 8'h22);
    send(weight_payload(416, words), BROADCAST, 8'h22);

    // 255-byte payload interleaved with samples
    words   = random_words(62, 4000);
    payload = append(append(weight_payload(320, words), bank_payload(1'b0, 0)), status_payload());
    if (payload.size() != 255) begin
      fail("long packet is not 255 bytes");
    end
    send(payload);
    send(weight_payload(382, random_words(2, 4000)));
    wait_config_sent();
    frames(40);
    long_packet_cases();
    rate_cases();

    // Make bank 0 active and walk the sets written above
    send(bank_payload(1'b1, 2));
    frames(16);
    send(bank_payload(1'b0, 4));
    frames(16);
    send(bank_payload(1'b0, 5));
    frames(16);
    send(bank_payload(1'b0, 6));
    frames(16);
    request_status();
    finish_run(300 * length_scale / 4);
  endtask

  // A request that no reading has answered, unless a reset may have dropped it
  function automatic bit request_open();
    foreach (requests[index]) begin
      if (request_base + index >= answered[answered.size() - 1] && !requests[index].droppable) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Skipped-frame counter from a status packet of its own. Earlier requests
  // are answered first, or their packet would be taken for this one and give
  // an older count.
  task automatic skipped_now(output int value);
    int start;
    int limit;
    wait_config_sent();
    limit = 0;
    while (request_open() && !stuck(limit, 400 * FRAME, "earlier status requests to be answered")) begin
      @(cycle_done);
    end
    start = status_packets;
    request_status();
    wait_status(start + 1);
    value = status_skipped;
  endtask

  // Configuration beats must fit the ingress beats that samples leave free,
  // so no frame may be skipped while the lane FIFOs sit at their ready limit.
  // A paced stream starts with full credit, so it opens with the largest
  // burst that the pace allows.
  task automatic long_packet_case(string name, payloads_t payloads, bit burst, int pace = 0);
    int earlier;
    int later;
    frames(10);
    skipped_now(earlier);
    config_first  = burst;
    config_pace   = pace;
    config_credit = CONFIG_BURST * CONFIG_BEAT_COST;
    foreach (payloads[index]) begin
      send(payloads[index]);
    end
    wait_config_sent();
    config_first = 1'b0;
    config_pace  = 0;
    frames(12);
    skipped_now(later);
    if (later != earlier) begin
      fail($sformatf("%s: skipped frames went from %0d to %0d", name, earlier, later));
    end
  endtask

  // Packets of 33 beats with a source that offers samples whenever it can.
  // Set 7 of bank 0 and beam 6 of the delay table are never read here.
  task automatic long_packet_cases();
    bytes_t    weights [2];
    bytes_t    coefficients;
    bytes_t    swap;
    bytes_t    status;
    bytes_t    single [2];
    bit [63:0] words [$];
    for (int index = 0; index < 31; index++) begin
      words.push_back({$urandom, $urandom});
    end
    weights[0]   = weight_payload(448, random_words(62, 4000));
    weights[1]   = weight_payload(448, random_words(62, 4000));
    coefficients = coefficient_payload(1, 8'hC0, words);
    if (weights[0].size() != 252 || coefficients.size() != 252) begin
      fail("maximum packets are not 252 payload bytes");
    end

    source_paced    = 1'b0;
    vectors_to_send = vectors_to_send + 280;
    frames(8);
    long_packet_case("weights of 62 words between samples", '{weights[0]}, 1'b0);
    long_packet_case("coefficients of 31 words between samples", '{coefficients}, 1'b0);
    long_packet_case("weights of 62 words back to back", '{weights[1]}, 1'b1);
    long_packet_case("coefficients of 31 words back to back", '{coefficients}, 1'b1);
    long_packet_case("weights and coefficients in a row", '{weights[0], coefficients}, 1'b0);
    long_packet_case("two weights packets in a row", '{weights[1], weights[0]}, 1'b0);

    // Bank 0 set 0 is active from the swap to the swap back, which leaves
    // bank 0 as the shadow for the last case and the rest of the test
    swap      = bank_payload(1'b1, 0);
    status    = status_payload();
    single[0] = weight_payload(510, random_words(1, 4000));
    single[1] = weight_payload(511, random_words(1, 4000));
    long_packet_case("weights, swap and status request in a row", '{weights[0], swap, status}, 1'b0);
    send(swap);
    long_packet_case("weights and two one-word packets in a row", '{weights[1], single[0], single[1]}, 1'b0);
    full_rate();
  endtask

  // A stream of one packet repeated, with configuration beats paced at pace
  // beats in ten frames, or at every spare beat where pace is 0
  task automatic rate_case(string name, bytes_t payload, int count, int pace);
    payloads_t payloads;
    repeat (count) begin
      payloads.push_back(payload);
    end
    long_packet_case(name, payloads, 1'b0, pace);
  endtask

  // Streams of about 200 frames at the rates that take a vector in every
  // frame. The paced ones run at CONFIG_PACE with bursts of up to
  // CONFIG_BURST beats in packets of any length. The rest use every spare
  // beat in packets of 28 beats that execute in two cycles a beat. They
  // write the same set and table as the long packets.
  task automatic rate_cases();
    bit [63:0] words [$];
    for (int index = 0; index < 31; index++) begin
      words.push_back({$urandom, $urandom});
    end

    source_paced    = 1'b0;
    vectors_to_send = vectors_to_send + 1300;
    rate_case("weights of 62 words at the configuration pace", weight_payload(448, random_words(62, 4000)),
              20, CONFIG_PACE);
    rate_case("one-word weights at the configuration pace", weight_payload(510, random_words(1, 4000)),
              320, CONFIG_PACE);
    rate_case("coefficients of 31 words at the configuration pace", coefficient_payload(1, 8'hC0, words),
              20, CONFIG_PACE);
    rate_case("weights of 52 words at every spare beat", weight_payload(448, random_words(52, 4000)), 28, 0);
    rate_case("coefficients of 26 words at every spare beat", coefficient_payload(1, 8'hC0, words[0:25]),
              28, 0);
    full_rate();
  endtask

  // Swap with status, a one-word write into set 0 of the new shadow bank and
  // a second swap, each in its own packet right behind the last
  task automatic swap_write_swap(int address);
    send(append(bank_payload(1'b1, 0), status_payload()));
    send(weight_payload(address, random_words(1, 4000)));
    send(bank_payload(1'b1, 0));
  endtask

  // Bank swaps with writes and swaps right behind them
  task automatic test_banks();
    bytes_t payload;
    int     start;
    start_run();
    initial_weights();
    send_set(1);
    send_set(2);
    send_set(3);
    wait_config_sent();

    // Swap, write and swap with no vector flowing; bank 1 set 0 keeps the word
    swap_write_swap(5);
    wait_config_sent();
    wait_status(1);
    full_rate();
    vectors_to_send = 460 * length_scale / 4;
    frames(24);

    // Bank 1 set 3 holds known values before the race below
    send(bank_payload(1'b1, 1));
    send_set(3);
    send(bank_payload(1'b1, 3));
    frames(24);

    // Swap, a weight packet and a second swap at once, after which bank 1
    // set 3 holds the new words
    send(bank_payload(1'b1, 1));
    send_set(3);
    send(bank_payload(1'b1, 3));
    frames(24);
    request_status();
    frames(16);

    // Two swaps in one packet, then a set change without a swap
    send(append(bank_payload(1'b1, 2), bank_payload(1'b1, 3)));
    frames(16);
    send(bank_payload(1'b0, 0));
    frames(16);

    // Swap and writes in one packet, the writes landing in the new shadow bank
    payload = append(bank_payload(1'b1, 1), weight_payload(64, random_words(32, 6000)));
    send(payload);
    send(weight_payload(96, random_words(32, 6000)));
    frames(16);
    send(bank_payload(1'b1, 1));
    frames(16);

    // The same with vectors flowing, started at six points of a frame. Each
    // write must land in bank 1 set 0 while bank 0 runs between the swaps.
    send(bank_payload(1'b0, 0));
    wait_config_sent();
    frames(8);
    for (int index = 0; index < 6; index++) begin
      start = status_packets;
      wait_frame_start();
      cycles(index * FRAME / 6);
      swap_write_swap(33 + 5 * index);
      wait_config_sent();
      wait_status(start + 1);
      frames(4);
    end
    request_status();
    finish_run(400 * length_scale / 4);
  endtask

  // Egress held low for long stretches and at random
  task automatic test_backpressure();
    int stall_start;
    start_run();
    initial_weights();
    source_paced    = 1'b0;
    gap_percent     = 20;
    ready_percent   = 50;
    vectors_to_send = 1000;
    frames(60);

    // Long stall with the source offering: s_axis_tready must fall
    stall_start = ready_low_offered;
    ready_percent = 0;
    frames(60);
    if (ready_low_offered - stall_start < 8) begin
      fail("s_axis_tready did not fall while the egress was stalled");
    end
    ready_percent = 100;
    frames(30);

    // Source stalled and released at every fill level while the egress is stalled
    ready_percent = 0;
    gap_percent   = 0;
    for (int level = 0; level < 10; level++) begin
      source_hold = 1'b1;
      cycles(37 * level + 11);
      source_hold = 1'b0;
      cycles(4 * 4);
    end
    request_status();
    ready_percent = 30;
    frames(80);
    ready_percent = 100;
    frames(20);
    ready_percent = 0;
    frames(50);
    ready_percent = 70;
    gap_percent   = 10;
    frames(60);
    vectors_to_send = 0;
    request_status();
    finish_run(150);
  endtask

  // Each reset alone in mid-traffic at its minimum length
  task automatic test_resets();
    int start;
    int waited;
    start_run();
    initial_weights();
    send_coefficients(4);
    send(segment_payload(4));
    full_rate();
    vectors_to_send = 2000;
    wait_vectors_out(300);

    // rst_core_n while a status packet is half sent and its beat is stalled
    request_status();
    start = status_packets;
    waited = 0;
    while (status_bytes.size() < 8 && !stuck(waited, 200 * FRAME, "a status packet to start")) begin
      @(cycle_done);
    end
    ready_percent = 0;
    cycles(4);
    pulse_reset(1'b0, 1'b0, 1'b1);
    cycles(6);
    ready_percent = 100;
    wait_status(start + 1);
    frames(30);

    // Bank 1 was active, so the shadow bank is now bank 1 and not written
    request_status();
    wait_status(start + 2);

    // rst_half_n with a pair-0 beat waiting
    waited = 0;
    while (!(offering && !offered_config && offered.user[2:0] == 3'd0)
           && !stuck(waited, 100 * FRAME, "a pair-0 beat on offer")) begin
      @(cycle_done);
    end
    source_hold = 1'b1;
    cycles(1);
    pulse_reset(1'b0, 1'b1, 1'b0);
    source_hold = 1'b0;
    ready_deadline = core_edge + READY_BOUND;
    frames(30);

    // rst_q_n in mid-packet; a status request is the first beat after it.
    // A word in set 15 sets the shadow bank written bit ahead of it.
    start = status_packets;
    send(append(weight_payload(961, random_words(1, 100)), status_payload()));
    wait_status(start + 1);
    send(append(weight_payload(960, random_words(6, 100)), status_payload()));
    waited = 0;
    while (config_queue.size() > 3 && !stuck(waited, 100 * FRAME, "a packet to start")) begin
      @(cycle_done);
    end
    config_hold = 1'b1;
    sample_hold = 1'b1;
    waited = 0;
    while (offering && !stuck(waited, 100 * FRAME, "the ingress to take a beat")) begin
      @(cycle_done);
    end
    config_queue.push_front(single_beat(make_packet(ADDRESS, HOST, status_payload())));
    pulse_reset(1'b1, 1'b0, 1'b0);
    ready_deadline = core_edge + READY_BOUND;
    config_hold = 1'b0;
    waited = 0;
    while ((offering || config_queue.size() > 3) && !stuck(waited, 100 * FRAME, "the first beat after rst_q_n")) begin
      @(cycle_done);
    end
    sample_hold = 1'b0;
    frames(40);
    request_status();
    frames(20);

    // Bank packet cut by rst_q_n, then a swap
    // The cut packet selects set 0, which is already active, because the
    // reset may cut its change or let it apply. It ends in each clk_q cycle of
    // a frame, and the reset follows zero to three clk_q cycles behind it.
    for (int index = 0; index < FRAME; index++) begin
      sample_hold = 1'b1;
      waited = 0;
      while (offering && !stuck(waited, 100 * FRAME, "the ingress to take a beat")) begin
        @(cycle_done);
      end
      wait_frame_start();
      cycles(4 * (index % (FRAME / 4)));
      send(bank_payload(1'b0, 0));
      wait_config_sent();
      cycles(4 * (index / (FRAME / 4)));
      send(bank_payload(1'b1, 0));
      config_hold = 1'b1;
      pulse_reset(1'b1, 1'b0, 1'b0);
      ready_deadline = core_edge + READY_BOUND;
      config_hold = 1'b0;
      wait_config_sent();
      sample_hold = 1'b0;
      frames(12);
    end
    request_status();
    frames(20);
    core_reset_cases();
    vectors_to_send = 0;
    finish_run(330);
  endtask

  // rst_core_n against the shadow bank written bit, in mid-traffic. Each
  // write is followed by more than SETTLE_BOUND before the reset.
  task automatic core_reset_cases();
    int start;
    start = status_packets;

    // Bank 0 active: the bit stays set
    send(append(weight_payload(962, random_words(1, 100)), status_payload()));
    wait_config_sent();
    frames(80);
    pulse_reset(1'b0, 1'b0, 1'b1);
    frames(12);
    request_status();
    frames(80);

    // A dropped swap leaves bank 0 active and the bit set
    drop_swap();
    frames(12);
    request_status();

    // With bank 1 active the bit clears, whether or not the swap applies
    send(bank_payload(1'b1, 0));
    send(append(weight_payload(963, random_words(1, 100)), status_payload()));
    wait_config_sent();
    frames(80);
    drop_swap();
    frames(12);
    request_status();
    wait_config_sent();
    wait_status(start + 5);
  endtask

  // A swap with rst_core_n asserted in the cycle after its packet's last beat
  task automatic drop_swap();
    int previous;
    int waited;
    wait_config_sent();
    previous = config_last_edge;
    send(bank_payload(1'b1, 0));
    waited = 0;
    while (config_last_edge == previous && !stuck(waited, 100 * FRAME, "the bank packet to be taken")) begin
      @(cycle_done);
    end
    pulse_reset(1'b0, 1'b0, 1'b1);
  endtask

  // A packet of at most eight bytes as one beat
  function automatic beat_t single_beat(bytes_t bytes);
    beat_t beat;
    beat.data = '0;
    beat.keep = '0;
    beat.user = 8'h80;
    beat.last = 1'b1;
    foreach (bytes[index]) begin
      beat.data[8 * index +: 8] = bytes[index];
      beat.keep[index]          = 1'b1;
    end
    return beat;
  endfunction

  // Resets at every core cycle of a frame, together and alone
  task automatic test_reset_sweep();
    int kind;
    start_run();
    initial_weights();
    full_rate();
    vectors_to_send = 4000;
    ready_percent   = 100;
    latency_limit   = 16 * FRAME;
    frames(12);
    for (int offset = 0; offset < FRAME * length_scale / 4; offset++) begin
      for (int pass = 0; pass < 4; pass++) begin
        kind = (offset + pass) % 4;
        wait_frame_start();
        cycles(offset % FRAME);
        pulse_reset(kind == 0 || kind == 1, kind == 0 || kind == 2, kind == 0 || kind == 3);
        frames(8);
      end
    end
    vectors_to_send = 0;
    frames(8);
    request_status();
    finish_run(100);
  endtask

  // div_sync aligned and misaligned in mid-traffic, then the clock root in scan mode
  function automatic int frame_phase(int edge_index);
    return ((edge_index - frame_origin) % FRAME + FRAME) % FRAME;
  endfunction

  function automatic logic [295:0] outputs_now();
    return {s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast, rl_out_valid, rl_out_data};
  endfunction

  task automatic test_div_sync();
    int           offsets [5];
    int           phase_before;
    int           phase_after;
    int           waited;
    logic [295:0] held;
    offsets = '{FRAME - 3, 5, FRAME / 2 + 3, 2, FRAME - 4};
    start_run();
    initial_weights();
    full_rate();
    vectors_to_send = 2000;
    frames(40);
    foreach (offsets[index]) begin
      phase_before  = frame_phase(output_edges[output_edges.size() - 1]);
      source_hold   = 1'b1;
      ready_percent = 0;
      waited = 0;
      while (offering && !stuck(waited, 100 * FRAME, "the ingress to take a beat")) begin
        @(cycle_done);
      end
      wait_frame_start();
      cycles(offsets[index] - 1);

      // The pulse is sampled offsets[index] edges after the frame start
      pulse_sync();
      cycles(12);
      source_hold   = 1'b0;
      ready_percent = 100;
      frames(24);
      phase_after = frame_phase(output_edges[output_edges.size() - 1]);
      if (phase_after != phase_before) begin
        fail($sformatf("egress moved from frame phase %0d to %0d after div_sync", phase_before,
                       phase_after));
      end
    end
    request_status();
    frames(20);
    vectors_to_send = 0;

    // Clock root on a still scan_clk
    // With scan_mode high no register may take a clk_core edge. The stop
    // lasts whole frames so that the divided phase is where the bench expects
    // it afterwards.
    drain();
    link_checking = 1'b0;
    scan_mode     = 1'b1;
    held          = outputs_now();
    for (int cycle = 0; cycle < 8 * FRAME; cycle++) begin
      @(cycle_done);
      if (outputs_now() !== held) begin
        fail("an output changed while scan_mode selected scan_clk, which stood still");
        break;
      end
    end
    scan_mode     = 1'b0;
    link_checking = 1'b1;
    finish_run(100);
  endtask

  // Status requests: plain, merged while one waits, while the egress is stalled
  task automatic test_status();
    int       start;
    int       waited;
    bit [3:0] expected_flags;
    start_run();
    initial_weights();
    request_status();
    wait_status(1);
    request_status(8'h44);
    wait_status(2);
    shadow_cases();
    core_reset_requests();

    // Fill the egress and the lane FIFOs, then open room for two vectors
    ready_percent   = 0;
    source_paced    = 1'b0;
    vectors_to_send = 40;
    frames(40);
    sample_hold   = 1'b1;
    ready_percent = 100;
    waited = 0;
    while (matched_vectors < 2 && !stuck(waited, 100 * FRAME, "two vectors")) begin
      @(cycle_done);
    end
    ready_percent = 0;
    frames(8);

    // Two requests while the first packet waits behind stalled vectors, with
    // a swap between them that applies at once, since no vector is taken
    start = status_packets;
    expected_flags = {1'b0, stream_written, stream_armed, stream_bank};
    request_status();
    wait_config_sent();
    frames(12);
    send(bank_payload(1'b1, 0));
    wait_config_sent();
    frames(4);
    request_status();
    wait_config_sent();
    frames(12);
    if (status_packets != start) begin
      fail("status packet sent while the egress was stalled");
    end
    ready_percent = 100;
    sample_hold   = 1'b0;
    frames(30);
    if (status_packets != start + 1) begin
      fail($sformatf("%0d status packets for two requests made while one waited, expected one",
                     status_packets - start));
    end else if (status_flags[3:0] != expected_flags) begin
      fail($sformatf("merged status packet flags %h, expected bits 3:0 %b from before the swap",
                     status_flags, expected_flags));
    end

    // Requests with traffic and random egress stalls
    ready_percent = 60;
    full_rate();
    vectors_to_send = 120;
    for (int index = 0; index < 4; index++) begin
      frames(15);
      request_status(8'h10 + index);
    end
    slow_egress_cases();
    finish_run(150);
  endtask

  // A status request with m_axis_tready high in high_cycles of every 16
  // clk_half cycles and the source offering vectors whenever it can. The
  // wait gives up once four times the bound has begun.
  task automatic slow_egress_status(int high_cycles);
    int start;
    int previous;
    int request_edge;
    int offer_edge;
    int mark;
    int begun;
    int waited;
    for (int cycle = 0; cycle < 16; cycle++) begin
      ready_mask[cycle] = (cycle + 1) * high_cycles / 16 > cycle * high_cycles / 16;
    end
    ready_masked    = 1'b1;
    vectors_to_send = 120;
    frames(24);

    start    = status_packets;
    previous = config_last_edge;
    request_status();
    waited = 0;
    while (config_last_edge == previous && !stuck(waited, 100 * FRAME, "the status request to be taken")) begin
      @(cycle_done);
    end
    request_edge = config_last_edge;
    mark         = output_edges.size();
    waited       = 0;
    while (status_offer_edge < 0 && status_packets == start && waited < 300 * FRAME
           && output_edges.size() - mark <= 4 * STATUS_WAIT_VECTORS) begin
      @(cycle_done);
      waited++;
    end
    offer_edge = status_offer_edge >= 0 ? status_offer_edge : core_edge + 1;
    begun      = 0;
    foreach (output_edges[index]) begin
      if (output_edges[index] > request_edge && output_edges[index] < offer_edge) begin
        begun++;
      end
    end

    if (status_offer_edge < 0) begin
      fail($sformatf("no status packet for the request of core edge %0d while %0d vectors left, m_axis_tready high in %0d of 16 clk_half cycles",
                     request_edge, begun, high_cycles));
    end else begin
      $display("BENCH INFO [%s] m_axis_tready high in %0d of 16: %0d vectors between the request and its status packet",
               test_name, high_cycles, begun);
      if (begun > STATUS_WAIT_VECTORS) begin
        fail($sformatf("%0d vectors between the status request of core edge %0d and its packet, at most %0d allowed, m_axis_tready high in %0d of 16 clk_half cycles",
                       begun, request_edge, STATUS_WAIT_VECTORS, high_cycles));
      end
    end

    // A starved packet leaves once the egress is free
    ready_masked    = 1'b0;
    vectors_to_send = 0;
    wait_status(start + 1);
  endtask

  task automatic slow_egress_cases();
    int high_counts [4];
    high_counts   = '{8, 6, 4, 2};
    ready_percent = 100;
    wait_config_sent();
    frames(20);
    source_paced = 1'b0;
    foreach (high_counts[index]) begin
      slow_egress_status(high_counts[index]);
    end
  endtask

  // Shadow bank written against swaps, set changes, rejected commands and
  // dropped packets. Bank 1 is active and its shadow written on entry.
  task automatic shadow_cases();
    bytes_t raw;
    bytes_t packet;
    int     start;
    start = status_packets;

    // A swap clears it
    send(append(bank_payload(1'b1, 0), status_payload()));

    // Rejected weights commands aimed at set 15 do not set it
    raw = '{OPCODE_WEIGHTS, 8'hC0, 8'h03, 8'h00};
    send(raw);
    raw = '{OPCODE_WEIGHTS, 8'hC0, 8'h03, 8'd64, 8'd1, 8'd2, 8'd3, 8'd4};
    send(raw);
    raw = '{OPCODE_WEIGHTS, 8'hC0, 8'h03, 8'd2, 8'd1, 8'd2, 8'd3, 8'd4};
    send(raw);

    // Nor do one-word writes in packets with a CRC error, a framing error
    // or a foreign destination
    packet = make_packet(ADDRESS, HOST, weight_payload(961, random_words(1, 4000)));
    packet[9] = packet[9] ^ 8'h20;
    queue_packet(packet);
    packet = make_packet(ADDRESS, HOST, weight_payload(961, random_words(1, 4000)));
    packet[packet.size() - 1] = 8'h00;
    queue_packet(packet);
    send(weight_payload(961, random_words(1, 4000)), 8'h33);
    wait_status(start + 1);
    request_status();

    // A word behind the status command shows only in the next packet. Each
    // request waits for the packet ahead of it, which would otherwise take it
    // in as a merged request.
    wait_status(start + 2);
    send(append(status_payload(), weight_payload(5, random_words(1, 4000))));
    wait_status(start + 3);
    request_status();

    // A set change keeps it, and swaps in dropped packets change nothing
    wait_status(start + 4);
    send(append(bank_payload(1'b0, 0), status_payload()));
    packet = make_packet(ADDRESS, HOST, bank_payload(1'b1, 0));
    packet[7] = packet[7] ^ 8'h01;
    queue_packet(packet);
    packet = make_packet(ADDRESS, HOST, bank_payload(1'b1, 0));
    packet[3] = 8'd3;
    queue_packet(packet);
    send(bank_payload(1'b1, 0), 8'h33);
    wait_status(start + 5);
    request_status();
    wait_config_sent();
    wait_status(start + 6);
  endtask

  // Status requests back to back across rst_core_n, with bank 1 active and
  // bank 0 written. Each pass asserts the reset two core cycles later
  // against the requests, which moves it through 16 clk_q cycles, so that
  // in some passes a request executes in the clk_q cycle in which the slice
  // sees bank 0 become active.
  task automatic core_reset_requests();
    for (int pass = 0; pass < CORE_RESET_PASSES; pass++) begin
      if (!stream_bank) begin
        send(bank_payload(1'b1, 0));
      end
      send(weight_payload(964, random_words(1, 100)));
      wait_config_sent();
      cycles(SETTLE_BOUND + FRAME);

      wait_frame_start();
      for (int index = 0; index < 8; index++) begin
        request_status();
      end
      cycles(2 * pass);
      pulse_reset(1'b0, 1'b0, 1'b1);
      wait_config_sent();
      frames(20);
    end
  endtask

  // A status command behind another command in the same packet, checked
  // against the whole of byte 12
  task automatic status_after(bytes_t commands, byte unsigned expected, string what);
    int start;
    wait_config_sent();
    start = status_packets;
    send(append(commands, status_payload()));
    wait_status(start + 1);
    if (status_packets > start && status_flags != expected) begin
      fail($sformatf("status behind %s: byte 12 %h, expected %h", what, status_flags, expected));
    end
  endtask

  // Polynomial blocks count taken vectors, with the source at half rate
  task automatic test_segments();
    bytes_t    packet;
    int        count;
    bit [63:0] doppler_words [$];
    bit [63:0] delay_words [$];
    start_run();

    // Status behind segment, swap and weights commands. Segment 12 is
    // replaced by segment 3 before any block starts.
    pulse_reset(1'b1, 1'b0, 1'b0);
    frames(4);
    status_after(segment_payload(12), 8'hC2, "segment 12 after rst_q_n");
    initial_weights();
    status_after(bank_payload(1'b1, 0), 8'hC2, "a swap to bank 0");
    status_after(bank_payload(1'b1, 0), 8'hC3, "a swap to bank 1");
    status_after(weight_payload(960, random_words(1, 4000)), 8'hC7, "a weights command");
    send_coefficients(3);
    send_coefficients(9, 1);

    // Coefficient data that reads as a command
    // Beam 2 of segment 3 is written again, both tables in one packet. Each
    // first c0 holds the bytes of a one-word coefficient command for the
    // other table.
    doppler_words = '{{32'h2345_6789, 32'h01C0_0102}, {32'hFF40_0000, 32'h0300_0000}};
    delay_words   = '{{32'h2000_0000, 32'h0180_0002}, {32'h0080_0000, 32'h0200_0000}};
    send(append(coefficient_payload(0, 2 * 32 + 3 * 2, doppler_words),
                coefficient_payload(1, 2 * 32 + 3 * 2, delay_words)));

    // Coefficients with a bad CRC must not land
    packet = make_packet(ADDRESS, HOST, '{OPCODE_COEFFICIENTS, 8'd1, 8'd6, 8'd1, 1, 2, 3, 4, 5, 6, 7, 8});
    packet[10] = packet[10] ^ 8'h80;
    queue_packet(packet);
    send(segment_payload(3));
    wait_config_sent();
    full_rate();
    count = 800;
    vectors_to_send = count;

    // Swaps that wait for a precoding boundary, well before block 256
    frames(12);
    status_after(bank_payload(1'b1, 0), 8'h32, "a swap to bank 0 with vectors flowing");
    status_after(bank_payload(1'b1, 0), 8'h33, "a swap to bank 1 with vectors flowing");
    wait_vectors_out(260);

    // Half rate over the second block, which still spans 256 vectors
    pace_cycles = FRAME / 2;
    wait_vectors_out(380);
    request_status();
    wait_vectors_out(500);
    pace_cycles = FRAME / 4;

    // Block 512 applies t = 1 of segment 3; a new segment then starts again
    // from t = 0 at block 768
    wait_vectors_out(530);
    send(segment_payload(9));
    wait_vectors_out(600);
    request_status();
    finish_run(count - 8);
  endtask

  // Sets 8 to 15 in both banks, with a loud common tone that drives every
  // feed into saturation on I and Q
  task automatic test_sets();
    start_run();
    initial_weights();
    tone_amplitude = 32000.0;
    for (int beam = 0; beam < 8; beam++) begin
      tone_step[beam]  = 0.045;
      tone_phase[beam] = 0.1 * beam;
    end

    // Bank 0 holds sets 8 and 12, bank 1 then sets 9, 13 and 15
    send_set_words(8, steering_words(0.3));
    send_set(12, 8191);
    wait_config_sent();
    full_rate();
    vectors_to_send = 720 * length_scale / 4;
    send(bank_payload(1'b1, 8));
    send_set_words(9, steering_words(1.1));
    send_set_words(13, steering_words(2.0));
    send_set(15, 8191);
    frames(150);
    send(bank_payload(1'b1, 9));
    frames(150);
    send(bank_payload(1'b0, 15));
    frames(40);

    // Back to bank 0 for set 12, then set 14 written there while bank 1 runs set 13
    send(bank_payload(1'b1, 12));
    frames(40);
    send(bank_payload(1'b1, 13));
    send_set_words(14, steering_words(2.9));
    frames(150);
    send(bank_payload(1'b1, 14));
    frames(150);
    request_status();
    drain();
    for (int feed = 0; feed < 8; feed++) begin
      $display("BENCH INFO [%s] feed %0d saturated %0d, %0d, %0d, %0d times (I high, I low, Q high, Q low)",
               test_name, feed, saturated[feed][0], saturated[feed][1], saturated[feed][2], saturated[feed][3]);
      if (saturated[feed][0] < 4 || saturated[feed][1] < 4 || saturated[feed][2] < 4
          || saturated[feed][3] < 4) begin
        fail($sformatf("feed %0d saturated %0d, %0d, %0d, %0d times (I high, I low, Q high, Q low), expected 4 each",
                       feed, saturated[feed][0], saturated[feed][1], saturated[feed][2],
                       saturated[feed][3]));
      end
    end
    finish_run(700 * length_scale / 4);
  endtask

  // Malformed commands and packets, seen through weights, coefficients and status
  task automatic test_commands();
    bytes_t      raw;
    bytes_t      empty;
    bytes_t      packet;
    bit [63:0]   coefficient_words [$];
    start_run();
    initial_weights();
    send_coefficients(7);
    for (int index = 0; index < 2; index++) begin
      coefficient_words.push_back({$urandom, $urandom});
    end

    // Each command runs past the payload. The filler word ahead of it lands in
    // bank 0 set 0, and a parser that read on would take the CRC high byte as
    // a swap, segment 7, a count of 1 or a coefficient address in segment 7.
    raw = '{OPCODE_BANK};
    send(cut_payload(8, raw, 8'h80));
    raw = '{OPCODE_SEGMENT};
    send(cut_payload(9, raw, 8'h07));
    raw = '{OPCODE_WEIGHTS};
    send(cut_payload(10, raw, 8'h20));
    raw = '{OPCODE_WEIGHTS, 8'h20, 8'h00};
    send(cut_payload(11, raw, 8'h01));
    raw = '{OPCODE_WEIGHTS, 8'h28, 8'h00, 8'h02, 8'h11, 8'h22, 8'h33, 8'h04};
    send(cut_payload(12, raw, 8'h05));
    raw = '{OPCODE_WEIGHTS, 8'h04, 8'h00, 8'h01, 8'h11, 8'h22, 8'h33};
    send(cut_payload(13, raw, 8'h05));
    raw = '{OPCODE_COEFFICIENTS};
    send(cut_payload(14, raw, 8'h01));
    raw = '{OPCODE_COEFFICIENTS, 8'h01};
    send(cut_payload(15, raw, 8'h4E));
    raw = '{OPCODE_COEFFICIENTS, 8'h00, 8'h2E};
    send(cut_payload(16, raw, 8'h01));
    raw = '{OPCODE_COEFFICIENTS, 8'h01, 8'h0E, 8'h01, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07};
    send(cut_payload(17, raw, 8'h08));
    raw = coefficient_payload(0, 8'h6E, coefficient_words);
    raw = raw[0 : raw.size() - 9];
    send(cut_payload(18, raw, 8'h00));
    void'(coefficient_words.pop_back());
    raw = coefficient_payload(1, 8'h2E, coefficient_words);
    void'(raw.pop_back());
    send(cut_payload(44, raw, 8'h00));

    // An error stops execution, so the write behind it must not land
    raw = '{OPCODE_BANK, 8'h90};
    send(append(raw, weight_payload(50, random_words(1, 4000))));
    raw = '{OPCODE_COEFFICIENTS, 8'h02, 8'h8E, 8'h01, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08};
    send(append(raw, coefficient_payload(0, 8'h8E, coefficient_words)));

    // A command that ends exactly at the payload end takes effect, and an
    // empty payload is no error
    send(coefficient_payload(0, 8'hAE, coefficient_words));
    send(empty);

    // Start flag errors with good CRC and length
    packet = make_packet(ADDRESS, HOST, append(bank_payload(1'b1, 0), status_payload()));
    packet[0] = 8'h7D;
    queue_packet(packet);
    packet = make_packet(ADDRESS, HOST, weight_payload(60, random_words(1, 4000)));
    packet[0] = 8'h00;
    queue_packet(packet);
    packet = make_packet(BROADCAST, HOST, segment_payload(7));
    packet[0] = STOP_FLAG;
    queue_packet(packet);

    // 130 one-beat packets with a bad CRC take the counter past 127
    for (int index = 0; index < 130; index++) begin
      packet = make_packet(ADDRESS, HOST, empty);
      packet[4 + index % 2] = packet[4 + index % 2] ^ (8'h01 << (index % 8));
      queue_packet(packet);
    end
    request_status();
    wait_config_sent();
    wait_status(1);

    // Segment 7 applies t = 0 at vector 256 and t = 1 at vector 512. Bank 0
    // set 0 turns active at about vector 200.
    send(segment_payload(7));
    request_status();
    wait_config_sent();
    full_rate();
    vectors_to_send = 640 * length_scale / 4;
    wait_vectors_out(200 * length_scale / 4);
    send(append(bank_payload(1'b1, 0), status_payload()));
    wait_vectors_out(560 * length_scale / 4);
    request_status();
    finish_run(630 * length_scale / 4);
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  initial begin
    hypothesis first;
    core_edge            = 0;
    sync_edge            = -1;
    half_origin          = -1;
    half_previous        = -1;
    half_window          = 0;
    q_origin             = -1;
    q_previous           = -1;
    q_window             = 0;
    frame_origin         = -1;
    frame_previous       = -1;
    frame_window         = 0;
    errors               = 0;
    checking             = 1'b0;
    link_checking        = 1'b0;
    snapshot_ready       = 1'b0;
    last_half_seen       = -100;
    offering             = 1'b0;
    offered_config       = 1'b0;
    source_paced         = 1'b0;
    pace_cycles          = FRAME / 4;
    pace_count           = 0;
    sample_credit        = 0;
    config_pace          = 0;
    config_credit        = 0;
    gap_percent          = 0;
    source_hold          = 1'b0;
    sample_hold          = 1'b0;
    config_hold          = 1'b0;
    config_turn          = 1'b0;
    config_first         = 1'b0;
    samples_since_config = 0;
    random_sample_last   = 1'b0;
    vectors_to_send      = 0;
    generated            = 0;
    ingress_taken_count  = 0;
    ready_low_offered    = 0;
    ready_percent        = 100;
    ready_masked         = 1'b0;
    ready_mask           = '0;
    half_count           = 0;
    stream_bank          = 1'b0;
    stream_armed         = 1'b0;
    stream_segment       = 0;
    stream_segment_known = 1'b1;
    stream_written       = 1'b0;
    stream_written_open  = 1'b0;
    weights_edge         = -NEVER;
    swap_edge            = -NEVER;
    previous_swap_edge   = -NEVER;
    swap_bank_before     = 1'b0;
    swap_written_before  = 1'b0;
    swap_open_before     = 1'b0;
    config_last_edge     = -1;
    status_flags         = 8'h00;
    status_skipped       = 0;
    out_first_edge       = 0;
    status_offer_edge    = -1;
    last_beat_offer_edge = -1;
    request_base         = 0;
    answered             = '{0};
    merge_deadline       = -NEVER;
    execute_free         = -NEVER;
    vector_offer_edge    = -1;
    cut_assert_edge      = -1;
    cut_release_edge     = NEVER;
    matched_vectors      = 0;
    status_packets       = 0;
    half_release_edge    = 0;
    ready_deadline       = 0;
    measure_from         = NEVER;
    latency_limit        = NEVER;
    measure_first_edge   = 0;
    measure_last_edge    = 0;
    measure_count        = 0;
    assembler            = new;
    framer               = new;
    first                 = new;
    first.state           = new;
    first.next_input      = 0;
    first.next_change     = 0;
    first.declined_input  = -1;
    first.declined_change = -1;
    first.pipeline_drops      = 0;
    hypotheses.push_back(first);
    tone_amplitude = 9000.0;
    for (int beam = 0; beam < 8; beam++) begin
      tone_step[beam]  = 0.031 + 0.017 * beam;
      tone_phase[beam] = 0.7 * beam;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("length=%d", length_scale)) begin
      length_scale = 4;
    end
    model_check();

    case (test_name)
      "workload":     test_workload();
      "vectors":      test_vectors();
      "packets":      test_packets();
      "banks":        test_banks();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "reset_sweep":  test_reset_sweep();
      "div_sync":     test_div_sync();
      "status":       test_status();
      "segments":     test_segments();
      "sets":         test_sets();
      "commands":     test_commands();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // Watchdog
  initial begin
    #(200_000.0);
    fail($sformatf("watchdog: test %s still running after 200 us", test_name));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
