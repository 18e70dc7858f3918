// ==============================================================================
// reset_x_tb.sv   Four-state check of the control outputs after reset
// ==============================================================================

module reset_x_tb;

  localparam int SETTLE_CYCLES  = 32;
  localparam int IDLE_CYCLES    = 200;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int SLICE_ADDRESS  = 8'h21;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  reg          clk_core;
  reg          scan_clk;
  reg          scan_mode;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;
  reg          div_sync;
  reg          rst_core_n;
  reg          rst_half_n;
  reg          rst_q_n;
  reg  [63:0]  s_axis_tdata;
  reg  [7:0]   s_axis_tkeep;
  reg  [7:0]   s_axis_tuser;
  reg          s_axis_tlast;
  reg          s_axis_tvalid;
  wire         s_axis_tready;
  reg  [7:0]   slice_address;
  wire [31:0]  m_axis_tdata;
  wire [3:0]   m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  reg          m_axis_tready;
  reg  [255:0] rl_in_data;
  reg          rl_in_valid;
  wire [255:0] rl_out_data;
  wire         rl_out_valid;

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

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // Time unit is a quarter of a clk_core period; scan_clk runs unrelated
  initial begin
    clk_core = 1'b0;
    forever #2 clk_core = ~clk_core;
  end

  initial begin
    scan_clk = 1'b0;
    forever #45 scan_clk = ~scan_clk;
  end

  // Edge count, and the divided clock edges as the specification places them
  // after div_sync (clk_half and clk_q first rise at the fourth edge after the
  // sampling edge)
  integer core_edge;
  integer sync_edge;

  initial begin
    core_edge = 0;
    sync_edge = -1;
  end


  function is_half_edge(input integer edge_number);
    is_half_edge = sync_edge >= 0 && edge_number >= sync_edge + 4 && (edge_number - sync_edge) % 2 == 0;
  endfunction

  function is_q_edge(input integer edge_number);
    is_q_edge = sync_edge >= 0 && edge_number >= sync_edge + 4 && (edge_number - sync_edge) % 4 == 0;
  endfunction

  // ----------------------------------------------------------------------------
  // CRC-16/CCITT-FALSE of the packet check
  // ----------------------------------------------------------------------------

  function [15:0] crc_byte(input [15:0] crc, input [7:0] data);
    integer bit_index;
    reg [15:0] value;
    begin
      value = crc ^ {data, 8'h00};
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
      end
      crc_byte = value;
    end
  endfunction

  // Status command to this slice: start, destination, source, N = 1, opcode
  // 0x05, CRC and stop in one beat
  function [63:0] status_packet(input dummy);
    reg [15:0] crc;
    begin
      crc = 16'hFFFF;
      crc = crc_byte(crc, SLICE_ADDRESS);
      crc = crc_byte(crc, 8'h10);
      crc = crc_byte(crc, 8'h01);
      crc = crc_byte(crc, 8'h05);
      status_packet = {8'h7F, crc[7:0], crc[15:8], 8'h05, 8'h01, 8'h10, SLICE_ADDRESS[7:0], 8'h7E};
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Stimulus, changed on falling clk_core edges
  // ----------------------------------------------------------------------------

  integer phase;
  integer beats_sent;
  integer vectors_sent;
  integer status_sent;
  integer egress_beats;
  reg     ingress_taken;
  reg     egress_taken;

  // Transfers are seen on the rising edge that ends the cycle
  always @(posedge clk_core) begin
    core_edge     = core_edge + 1;
    ingress_taken = is_q_edge(core_edge) && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    egress_taken  = is_half_edge(core_edge) && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    if (egress_taken) begin
      egress_beats = egress_beats + 1;
    end
  end

  // Four sample beats a vector, with the status command after the third vector
  task next_beat;
    begin
      if (vectors_sent == 3 && status_sent == 0 && beats_sent % 4 == 0) begin
        s_axis_tdata  = status_packet(1'b0);
        s_axis_tkeep  = 8'hFF;
        s_axis_tuser  = 8'h80;
        s_axis_tlast  = 1'b1;
        s_axis_tvalid = 1'b1;
        status_sent   = 1;
      end else begin
        s_axis_tdata  = {$random, $random};
        s_axis_tkeep  = 8'hFF;
        s_axis_tuser  = {2'b00, 3'(2 * (beats_sent % 4) + 1), 3'(2 * (beats_sent % 4))};
        s_axis_tlast  = 1'b0;
        s_axis_tvalid = 1'b1;
        beats_sent    = beats_sent + 1;
        if (beats_sent % 4 == 0) begin
          vectors_sent = vectors_sent + 1;
        end
      end
    end
  endtask

  initial begin
    phase         = 0;
    beats_sent    = 0;
    vectors_sent  = 0;
    status_sent   = 0;
    egress_beats  = 0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 16'h0000;
    div_sync      = 1'b0;
    rst_core_n    = 1'b0;
    rst_half_n    = 1'b0;
    rst_q_n       = 1'b0;
    s_axis_tdata  = 64'h0;
    s_axis_tkeep  = 8'h00;
    s_axis_tuser  = 8'h00;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    slice_address = SLICE_ADDRESS;
    m_axis_tready = 1'b0;
    rl_in_data    = {256{1'bx}};
    rl_in_valid   = 1'bx;

    // One div_sync pulse with every reset asserted
    repeat (8) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    sync_edge = core_edge;
    div_sync  = 1'b0;
    rl_in_valid = 1'b0;
    rl_in_data  = 256'h0;

    // Resets released together once the divided clocks have run
    repeat (4 + SETTLE_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_q_n    = 1'b1;
    phase      = 1;

    // Idle, then samples and one status command
    repeat (IDLE_CYCLES) @(negedge clk_core);
    phase = 2;
    next_beat;
    repeat (TRAFFIC_CYCLES) @(negedge clk_core);
    phase = 3;
  end

  always @(negedge clk_core) begin
    if (is_half_edge(core_edge) && sync_edge >= 0) begin
      m_axis_tready = phase == 0 ? 1'b0 : $random;
      rl_in_valid   = $random;
      rl_in_data    = {8{$random}};
    end
    if (phase == 2 && ingress_taken) begin
      next_beat;
    end
  end

  // ----------------------------------------------------------------------------
  // Checks, in the middle of every clk_core cycle after the resets end
  // ----------------------------------------------------------------------------

  integer checked_cycles;
  integer rl_checked;
  integer unknown_cycles;
  integer first_unknown;
  reg     reported [0:5];
  integer index;

  initial begin
    checked_cycles = 0;
    rl_checked     = 0;
    unknown_cycles = 0;
    first_unknown  = -1;
    for (index = 0; index < 6; index = index + 1) begin
      reported[index] = 1'b0;
    end
  end

  task check_known(input integer signal_index, input [31:0] value, input [8*16-1:0] name);
    begin
      if (^value === 1'bx) begin
        if (!reported[signal_index]) begin
          $display("reset_x: %0s unknown (%b) at clk_core cycle %0d after reset", name, value, checked_cycles);
          reported[signal_index] = 1'b1;
        end
        unknown_cycles = unknown_cycles + 1;
      end
    end
  endtask

  // rl_out_valid is checked from the second clk_half edge after rl_in_valid
  // became known
  always @(negedge clk_core) begin
    if (phase == 1 || phase == 2) begin
      checked_cycles = checked_cycles + 1;
      check_known(0, {31'h0, s_axis_tready}, "s_axis_tready");
      check_known(1, {31'h0, m_axis_tvalid}, "m_axis_tvalid");
      check_known(2, {31'h0, m_axis_tlast}, "m_axis_tlast");
      check_known(3, {28'h0, m_axis_tuser}, "m_axis_tuser");
      check_known(4, {16'h0, scan_out}, "scan_out");
      if (core_edge >= sync_edge + 4 + 2 * 2) begin
        check_known(5, {31'h0, rl_out_valid}, "rl_out_valid");
        rl_checked = rl_checked + 1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  initial begin
    wait (phase == 3);
    $display("reset_x: %0d clk_core cycles checked, %0d ingress beats sent, %0d egress beats taken", checked_cycles, beats_sent + status_sent, egress_beats);
    if (checked_cycles < IDLE_CYCLES + TRAFFIC_CYCLES || rl_checked == 0) begin
      $display("reset_x: FAIL, checks did not run");
    end else if (unknown_cycles != 0) begin
      $display("reset_x: FAIL, %0d unknown control output samples", unknown_cycles);
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule
