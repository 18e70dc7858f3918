// ==============================================================================
// scan_shift_tb.sv   Shift-mode flush and pattern test of the chains
// ==============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS        = 16;
  localparam int BALANCE       = 1;
  localparam int PERIOD_NS     = 10;
  localparam int INPUT_DELAY   = 1;
  localparam int OUTPUT_SAMPLE = 6;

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
  // Tester clock
  // ----------------------------------------------------------------------------

  initial begin
    scan_clk = 1'b0;
    forever #(PERIOD_NS / 2) scan_clk = ~scan_clk;
  end

  // ----------------------------------------------------------------------------
  // Shift cycle
  // ----------------------------------------------------------------------------

  // scan_out is sampled before the edge that takes this cycle's scan_in, so a
  // chain of length L returns the input of cycle c in cycle c + L
  task automatic shift_cycle(input logic [15:0] data, output logic [15:0] sampled);
    scan_in = data;
    #(OUTPUT_SAMPLE - INPUT_DELAY);
    sampled = scan_out;
    @(posedge scan_clk);
    #(INPUT_DELAY);
  endtask

  // ----------------------------------------------------------------------------
  // Flush measurement
  // ----------------------------------------------------------------------------

  // Fills every chain with one value, then sends its complement for one cycle
  // and counts the cycles until each scan_out moves
  task automatic flush(input logic fill, input int limit,
                       output int length [CHAINS], output logic polarity [CHAINS]);
    logic [15:0] fill_word;
    logic [15:0] sampled;
    logic [15:0] settled;
    logic [15:0] moved;

    fill_word = {16{fill}};
    for (int cycle = 0; cycle < limit; cycle++) begin
      shift_cycle(fill_word, sampled);
    end
    settled = sampled;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]   = 0;
      polarity[chain] = settled[chain] ^ fill;
    end

    moved = '0;
    for (int cycle = 0; cycle <= limit; cycle++) begin
      shift_cycle(cycle == 0 ? ~fill_word : fill_word, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!moved[chain] && sampled[chain] !== settled[chain]) begin
          moved[chain]  = 1'b1;
          length[chain] = cycle;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------------------

  int          flops;
  int          limit;
  int          seed;
  int          errors;
  int          length_zeros [CHAINS];
  int          length_ones  [CHAINS];
  logic        polarity_zeros [CHAINS];
  logic        polarity_ones  [CHAINS];
  int          mismatches [CHAINS];
  int          total;
  int          shortest;
  int          longest;
  int          pattern_cycles;
  logic [15:0] pattern [];
  logic [15:0] sampled;
  logic        expected;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("scan_shift: FAIL, no +flops count given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Twice the balanced length bounds every chain that can pass
    limit = 2 * flops / CHAINS + 16;

    // Shift mode, functional clock still, other inputs at random
    clk_core      = 1'b0;
    scan_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    div_sync      = $urandom;
    rst_core_n    = $urandom;
    rst_half_n    = $urandom;
    rst_q_n       = $urandom;
    s_axis_tdata  = {$urandom, $urandom};
    s_axis_tkeep  = $urandom;
    s_axis_tuser  = $urandom;
    s_axis_tlast  = $urandom;
    s_axis_tvalid = $urandom;
    slice_address = $urandom;
    m_axis_tready = $urandom;
    rl_in_valid   = $urandom;
    for (int word = 0; word < 8; word++) begin
      rl_in_data[word * 32 +: 32] = $urandom;
    end
    $display("scan_shift: %0d scan flops, flush limit %0d cycles, seed %0d, resets %b%b%b",
             flops, limit, seed, rst_core_n, rst_half_n, rst_q_n);

    @(posedge scan_clk);
    #(INPUT_DELAY);

    // Lengths and polarity
    flush(1'b0, limit, length_zeros, polarity_zeros);
    flush(1'b1, limit, length_ones, polarity_ones);

    // Random pattern through every chain
    pattern_cycles = 2 * limit;
    pattern = new[pattern_cycles];
    for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
      pattern[cycle] = $urandom;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
      shift_cycle(pattern[cycle], sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length_zeros[chain] > 0 && cycle >= length_zeros[chain]) begin
          expected = pattern[cycle - length_zeros[chain]][chain] ^ polarity_zeros[chain];
          if (sampled[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
    end

    // Report and checks
    errors   = 0;
    total    = 0;
    shortest = length_zeros[0];
    longest  = length_zeros[0];
    $display("scan_shift: chain  length  polarity  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: %5d  %6d  %8s  %10d", chain, length_zeros[chain],
               polarity_zeros[chain] ? "inverted" : "true", mismatches[chain]);
      total += length_zeros[chain];
      if (length_zeros[chain] < shortest) shortest = length_zeros[chain];
      if (length_zeros[chain] > longest)  longest  = length_zeros[chain];

      if (length_zeros[chain] == 0) begin
        $display("scan_shift: chain %0d has no flop, or no flush pulse came out within %0d cycles", chain, limit);
        errors++;
      end
      if (length_ones[chain] != length_zeros[chain] || polarity_ones[chain] !== polarity_zeros[chain]) begin
        $display("scan_shift: chain %0d flushed with ones gives length %0d, polarity %b",
                 chain, length_ones[chain], polarity_ones[chain]);
        errors++;
      end
      if (mismatches[chain] != 0) begin
        $display("scan_shift: chain %0d changed %0d bits of the random pattern", chain, mismatches[chain]);
        errors++;
      end
    end

    if (longest - shortest > BALANCE) begin
      $display("scan_shift: chain lengths run from %0d to %0d, more than %0d apart", shortest, longest, BALANCE);
      errors++;
    end
    if (total != flops) begin
      $display("scan_shift: chains hold %0d flops, the netlist has %0d", total, flops);
      errors++;
    end
    $display("scan_shift: %0d flops on %0d chains of %0d to %0d, %0d pattern cycles",
             total, CHAINS, shortest, longest, pattern_cycles);

    if (errors == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
