// ==============================================================================
// clock_reset_tb.sv   Divider phase, resync and qualifier checks
// ==============================================================================

`timescale 1ps/1ps

module clock_reset_tb;

  localparam int PERIOD = 888;

  logic clk_core = 1'b0;
  logic div_sync = 1'b0;
  logic rst_n    = 1'b0;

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

  clock_reset #(.NUM_UNITS(2)) dut (
    .clk_core        (clk_core),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .div_sync        (div_sync),
    .rst_core_n      (rst_n),
    .rst_half_n      (rst_n),
    .rst_q_n         (rst_n),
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

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Edge bookkeeping
  int edge_count = 0;
  int last_half  = -100;
  int last_q     = -100;
  int last_frame = -100;
  int sync_edge  = -1;
  int errors     = 0;
  int lost_seen  = 0;
  int frames     = 0;
  bit checking   = 1'b0;
  bit expect_aligned_after = 1'b0;
  int frame_expected = -1;

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    if (div_sync) begin
      sync_edge = edge_count;
    end
  end

  always @(posedge half_clk) begin
    #1;
    if (checking && edge_count - last_half < 2) begin
      $display("FAIL short clk_half period at edge %0d", edge_count);
      errors++;
    end
    last_half = edge_count;
  end

  always @(posedge q_clk) begin
    #1;
    if (checking && edge_count - last_q < 4) begin
      $display("FAIL short clk_q period at edge %0d", edge_count);
      errors++;
    end
    if (checking && (edge_count - last_half) != 0) begin
      $display("FAIL clk_q edge %0d without clk_half edge", edge_count);
      errors++;
    end
    last_q = edge_count;
    if (q_frame_start) begin
      frames++;
      if (checking && last_frame >= 0 && edge_count - last_frame < 32) begin
        $display("FAIL frames %0d cycles apart at edge %0d", edge_count - last_frame, edge_count);
        errors++;
      end
      if (frame_expected >= 0 && edge_count != frame_expected) begin
        $display("FAIL frame start at edge %0d, expected %0d", edge_count, frame_expected);
        errors++;
      end
      frame_expected = -1;
      last_frame = edge_count;
    end
    if (q_frame_lost) begin
      lost_seen++;
    end
  end

  // Qualifiers against the observed edges
  always @(posedge clk_core) begin
    #2;
    if (checking && core_half_first !== (last_half == edge_count)) begin
      $display("FAIL core_half_first %b at edge %0d", core_half_first, edge_count);
      errors++;
    end
    if (checking && core_q_first !== (last_q == edge_count)) begin
      $display("FAIL core_q_first %b at edge %0d", core_q_first, edge_count);
      errors++;
    end
  end

  always @(posedge half_clk) begin
    #2;
    if (checking && half_q_first !== (last_q == edge_count)) begin
      $display("FAIL half_q_first %b at edge %0d", half_q_first, edge_count);
      errors++;
    end
  end

  task automatic pulse_sync(input int settle);
    int e0;
    @(negedge clk_core);
    div_sync = 1'b1;
    @(posedge clk_core);
    #1;
    e0 = edge_count;
    @(negedge clk_core);
    div_sync = 1'b0;
    // Both divided clocks rise four edges after the sampling edge
    wait (edge_count == e0 + 4);
    #5;
    if (settle == 0 && (last_q != e0 + 4 || last_half != e0 + 4)) begin
      $display("FAIL divided edges not at E0+4 (E0 %0d, half %0d, q %0d)", e0, last_half, last_q);
      errors++;
    end
  endtask

  task automatic wait_frame();
    forever begin
      @(posedge q_clk);
      #2;
      if (q_frame_start) begin
        break;
      end
    end
  endtask

  initial begin : stimulus
    int lost_before;
    repeat (3) @(posedge clk_core);
    pulse_sync(0);
    repeat (40) @(posedge clk_core);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (200) @(posedge clk_core);
    if (frames < 6) begin
      $display("FAIL only %0d frame starts", frames);
      errors++;
    end

    // Aligned resync: no lost frame and no change of phase
    lost_before = lost_seen;
    wait_frame();
    // Sampled 28 edges after a frame start, so the next frame is unchanged
    repeat (27) @(posedge clk_core);
    pulse_sync(0);
    repeat (100) @(posedge clk_core);
    if (lost_seen != lost_before) begin
      $display("FAIL aligned div_sync counted a lost frame");
      errors++;
    end

    // Misaligned resyncs at every offset
    for (int offset = 0; offset < 32; offset++) begin
      if (offset == 27) begin
        continue;
      end
      lost_before = lost_seen;
      wait_frame();
      repeat (offset) @(posedge clk_core);
      pulse_sync(1);
      frame_expected = -1;
      repeat (120) @(posedge clk_core);
      if (lost_seen != lost_before + 1) begin
        $display("FAIL offset %0d: %0d lost frames counted", offset, lost_seen - lost_before);
        errors++;
      end
      if ((last_frame - sync_edge - 4) % 32 != 0) begin
        $display("FAIL offset %0d: frame phase not E0+4 mod 32", offset);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("clock_reset: PASS");
    end else begin
      $display("clock_reset: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
