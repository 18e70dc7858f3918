// ==============================================================================
// egress_tb.sv   Self-checking testbench of the egress unit
// ==============================================================================

module egress_tb;

  parameter int NUM_UNITS   = 2;
  parameter int LATENCY_MIN = 64 / NUM_UNITS;
  parameter int LATENCY_MAX = 3 * 64 / NUM_UNITS;

  localparam int FEEDS      = 8 / NUM_UNITS;
  localparam int FRAME_CORE = 64 / NUM_UNITS;
  localparam int SLOTS      = 6;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // All three clocks rise on a clk_core edge and stay high for one clk_core
  // high phase, as the clock root makes them
  logic   core_clk = 1'b0;
  logic   half_clk = 1'b0;
  logic   q_clk    = 1'b0;
  longint core_count = 0;

  always begin
    #1;
    core_clk = 1'b1;
    half_clk = (core_count % 2 == 0);
    q_clk    = (core_count % 4 == 0);
    #1;
    core_clk = 1'b0;
    half_clk = 1'b0;
    q_clk    = 1'b0;
    core_count++;
  end

  logic half_q_first = 1'b0;

  always @(posedge half_clk) begin
    half_q_first <= (core_count % 4 == 0);
  end

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic                 rst_half = 1'b1;
  logic                 rst_core = 1'b1;
  logic                 rst_core_half = 1'b1;
  logic                 rst_core_q = 1'b1;
  logic                 rst_half_q = 1'b1;
  logic                 take = 1'b0;
  logic [8*32-1:0]      results = '0;
  logic [NUM_UNITS-1:0] result_toggle = '0;
  logic                 status_toggle = 1'b0;
  logic [159:0]         status_words = '0;
  logic                 status_taken_toggle;
  logic                 vector_room;
  logic [31:0]          m_axis_tdata;
  logic [3:0]           m_axis_tuser;
  logic                 m_axis_tlast;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready;

  axis_egress #(.NUM_UNITS(NUM_UNITS)) dut (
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

  // ----------------------------------------------------------------------------
  // Scenario controls, changed only on falling clk_half edges
  // ----------------------------------------------------------------------------

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALLS, READY_MANUAL} ready_mode_t;

  ready_mode_t ready_mode        = READY_ALWAYS;
  logic        manual_ready      = 1'b0;
  bit          source_on         = 1'b0;
  int          status_period     = 0;
  bit          status_now        = 1'b0;
  bit          reset_core_now    = 1'b0;
  bit          reset_half_now    = 1'b0;
  int          survivor_percent  = 50;
  int          inject_late       = 0;
  int          errors            = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at clk_core %0d: %s", core_count, message);
    end
  endtask

  function automatic logic [31:0] feed_word(input int number, input int feed);
    return {number[20:0], feed[2:0], 8'hA5};
  endfunction

  // ----------------------------------------------------------------------------
  // Resets, registered into each domain like the clock root does
  // ----------------------------------------------------------------------------

  always @(posedge half_clk) begin
    rst_half      <= reset_half_now;
    rst_core_half <= rst_core;
  end

  always @(posedge core_clk) begin
    rst_core <= reset_core_now;
  end

  always @(posedge q_clk) begin
    rst_core_q <= rst_core;
    rst_half_q <= rst_half;
  end

  // ----------------------------------------------------------------------------
  // Ingress model: one take a frame while the egress grants room
  // ----------------------------------------------------------------------------

  typedef struct {
    int     number;
    longint due;
    bit     may_drop;
  } flight_t;

  flight_t flight [$];
  logic    vector_room_q = 1'b0;
  int      take_count    = 0;
  int      room_skips    = 0;
  longint  last_due      = 0;

  always @(posedge q_clk) begin
    vector_room_q <= vector_room;
    take          <= 1'b0;
    if (core_count % FRAME_CORE == 4 && source_on && !rst_half_q && !rst_core_q) begin
      if (vector_room_q) begin
        flight_t item;
        longint  due;
        due = core_count + $urandom_range(LATENCY_MAX, LATENCY_MIN);
        if (due < last_due + FRAME_CORE) begin
          due = last_due + FRAME_CORE;
        end
        last_due      = due;
        item.number = take_count;
        item.due      = due;
        item.may_drop = rst_core || rst_half || reset_half_now;
        flight.push_back(item);
        take_count++;
        take <= 1'b1;
      end else begin
        room_skips++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Precoder model: result sets in take order, one toggle per unit
  // ----------------------------------------------------------------------------

  typedef struct {
    int number;
    bit may_drop;
  } expected_t;

  expected_t            expected_vectors [$];
  bit                   delivering = 1'b0;
  flight_t              delivery;
  longint               delivery_start = 0;
  longint               last_start = -1000;
  int                   skew [NUM_UNITS];
  logic [NUM_UNITS-1:0] flipped;
  bit                   core_in_reset = 1'b0;
  longint               last_push = 0;
  int                   late_number = 100000;

  flight_t kept [$];

  always @(posedge core_clk) begin
    if (rst_core) begin
      result_toggle <= '0;
      delivering = 1'b0;
      if (!core_in_reset) begin
        // A set completed just before the reset can be lost with it
        if (expected_vectors.size() > 0 && core_count - last_push <= 4) begin
          expected_vectors[$].may_drop = 1'b1;
        end

        // Vectors still in the lanes come out after the reset
        kept.delete();
        foreach (flight[index]) begin
          if ($urandom_range(99) < survivor_percent) begin
            flight[index].may_drop = 1'b1;
            kept.push_back(flight[index]);
          end
        end
        flight = kept;
      end
      core_in_reset = 1'b1;
    end else begin
      // Sets due inside the reset were held by the units and are lost
      if (core_in_reset) begin
        kept.delete();
        foreach (flight[index]) begin
          if (flight[index].due >= core_count) begin
            kept.push_back(flight[index]);
          end
        end
        flight = kept;
      end
      core_in_reset = 1'b0;

      if (inject_late > 0 && !delivering) begin
        flight_t item;
        item.number   = late_number;
        item.due      = core_count;
        item.may_drop = 1'b1;
        flight.push_front(item);
        late_number++;
        inject_late--;
      end

      if (!delivering && flight.size() > 0 && core_count >= flight[0].due && core_count >= last_start + FRAME_CORE) begin
        delivery       = flight.pop_front();
        delivering     = 1'b1;
        delivery_start = core_count;
        last_start     = core_count;
        flipped        = '0;
        foreach (skew[unit]) begin
          skew[unit] = $urandom_range(3);
        end
      end

      if (delivering) begin
        for (int unit = 0; unit < NUM_UNITS; unit++) begin
          if (!flipped[unit] && core_count >= delivery_start + skew[unit]) begin
            for (int feed = unit * FEEDS; feed < (unit + 1) * FEEDS; feed++) begin
              results[32*feed +: 32] <= feed_word(delivery.number, feed);
            end
            result_toggle[unit] <= ~result_toggle[unit];
            flipped[unit] = 1'b1;
          end
        end
        if (&flipped) begin
          expected_t entry;
          entry.number = delivery.number;
          entry.may_drop = delivery.may_drop || reset_half_now || rst_half;
          expected_vectors.push_back(entry);
          last_push  = core_count;
          delivering = 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Parser model: four-phase status request
  // ----------------------------------------------------------------------------

  typedef struct {
    logic [159:0] words;
    bit           may_drop;
  } status_t;

  status_t expected_status [$];
  logic    taken_q = 1'b0;
  int      status_state = 0;
  int      status_requests = 0;

  always @(posedge q_clk) begin
    taken_q <= status_taken_toggle;
    case (status_state)
      0: begin
        if (status_now || (status_period > 0 && $urandom_range(status_period - 1) == 0)) begin
          status_t entry;
          entry.words    = {$urandom, $urandom, $urandom, $urandom, $urandom};
          entry.may_drop = reset_half_now || rst_half || rst_half_q;
          expected_status.push_back(entry);
          status_words  <= entry.words;
          status_toggle <= 1'b1;
          status_requests++;
          status_state = 1;
        end
      end
      1: begin
        if (taken_q) begin
          status_toggle <= 1'b0;
          status_words  <= {$urandom, $urandom, $urandom, $urandom, $urandom};
          status_state = 2;
        end
      end
      default: begin
        if (!taken_q) begin
          status_state = 0;
        end
      end
    endcase
  end

  // ----------------------------------------------------------------------------
  // Receiver: ready pattern
  // ----------------------------------------------------------------------------

  logic ready_register = 1'b1;
  int   stall_left = 0;
  int   run_left = 0;

  always @(posedge half_clk) begin
    case (ready_mode)
      READY_ALWAYS: begin
        ready_register <= 1'b1;
      end
      READY_RANDOM: begin
        ready_register <= $urandom_range(1);
      end
      READY_STALLS: begin
        if (stall_left > 0) begin
          ready_register <= 1'b0;
          stall_left--;
        end else if (run_left > 0) begin
          ready_register <= $urandom_range(3) != 0;
          run_left--;
        end else begin
          stall_left = $urandom_range(1500, 100);
          run_left   = $urandom_range(300, 50);
        end
      end
      default: begin
      end
    endcase
  end

  assign m_axis_tready = (ready_mode == READY_MANUAL) ? manual_ready : ready_register;

  // ----------------------------------------------------------------------------
  // Receiver: stream rules and beat order
  // ----------------------------------------------------------------------------

  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [36:0] previous_beat = '0;
  logic        previous_rst_half = 1'b0;
  logic        previous_rst_core = 1'b0;
  int          vector_beat = 0;
  int          vector_number = 0;
  int          status_beat = 0;
  status_t     status_current;
  int          vectors_received = 0;
  int          vectors_lost = 0;
  int          status_received = 0;
  int          beats_received = 0;
  int          beats_in_core_reset = 0;

  always @(posedge half_clk) begin
    logic [36:0] beat;
    bit          new_beat;
    beat     = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    new_beat = m_axis_tvalid && (!previous_valid || previous_ready);

    // Held beat
    if (previous_valid && !previous_ready && !previous_rst_half) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid withdrawn before the beat was taken");
      end else if (beat !== previous_beat) begin
        fail($sformatf("beat changed while stalled: %h to %h", previous_beat, beat));
      end
    end

    // In clk_core reset only a status packet already begun goes on
    if (new_beat && previous_rst_core && !previous_rst_half) begin
      if (m_axis_tuser != 4'b1000 || status_beat == 0) begin
        fail("new beat offered during rst_core_half");
      end
    end

    if (m_axis_tvalid && m_axis_tready) begin
      beats_received++;
      if (rst_core_half) begin
        beats_in_core_reset++;
      end
      if (m_axis_tuser[3]) begin
        if (m_axis_tuser != 4'b1000) begin
          fail($sformatf("status beat with tuser %b", m_axis_tuser));
        end
        if (vector_beat != 0) begin
          fail("status beat inside a vector");
        end
        if (status_beat == 0) begin
          while (expected_status.size() > 0 && expected_status[0].may_drop && expected_status[0].words[31:0] != m_axis_tdata) begin
            void'(expected_status.pop_front());
          end
          if (expected_status.size() == 0) begin
            fail("status packet without a request");
            status_current.words = 'x;
          end else begin
            status_current = expected_status.pop_front();
          end
        end
        if (m_axis_tdata !== status_current.words[32*status_beat +: 32]) begin
          fail($sformatf("status beat %0d is %h, expected %h", status_beat, m_axis_tdata, status_current.words[32*status_beat +: 32]));
        end
        if (m_axis_tlast != (status_beat == 4)) begin
          fail($sformatf("status beat %0d with tlast %b", status_beat, m_axis_tlast));
        end
        status_beat = (status_beat == 4) ? 0 : status_beat + 1;
        if (status_beat == 0) begin
          status_received++;
        end
      end else begin
        if (status_beat != 0) begin
          fail("vector beat inside a status packet");
        end
        if (m_axis_tuser[2:0] != vector_beat[2:0]) begin
          fail($sformatf("feed %0d where feed %0d was due", m_axis_tuser[2:0], vector_beat));
        end
        if (vector_beat == 0) begin
          while (expected_vectors.size() > 0 && expected_vectors[0].may_drop && feed_word(expected_vectors[0].number, 0) != m_axis_tdata) begin
            void'(expected_vectors.pop_front());
            vectors_lost++;
          end
          if (expected_vectors.size() == 0) begin
            fail($sformatf("vector %h without a result set", m_axis_tdata));
            vector_number = -1;
          end else begin
            vector_number = expected_vectors[0].number;
            void'(expected_vectors.pop_front());
          end
        end
        if (m_axis_tdata !== feed_word(vector_number, vector_beat)) begin
          fail($sformatf("feed %0d is %h, expected %h", vector_beat, m_axis_tdata, feed_word(vector_number, vector_beat)));
        end
        if (m_axis_tlast != (vector_beat == 7)) begin
          fail($sformatf("feed %0d with tlast %b", vector_beat, m_axis_tlast));
        end
        vector_beat = (vector_beat == 7) ? 0 : vector_beat + 1;
        if (vector_beat == 0) begin
          vectors_received++;
        end
      end
    end

    // rst_half abandons a vector or status packet in progress
    if (rst_half) begin
      vector_beat = 0;
      status_beat = 0;
    end

    previous_valid    = m_axis_tvalid;
    previous_ready    = m_axis_tready;
    previous_beat     = beat;
    previous_rst_half = rst_half;
    previous_rst_core = rst_core_half;
  end

  // The acknowledge rises with the last beat of the packet
  logic previous_taken = 1'b0;

  always @(posedge half_clk) begin
    if (status_taken_toggle && !previous_taken && !previous_rst_half && !rst_half) begin
      if (!(m_axis_tvalid && m_axis_tuser == 4'b1000 && m_axis_tlast)) begin
        fail("status acknowledged before its last beat");
      end
    end
    previous_taken <= status_taken_toggle;
  end

  // ----------------------------------------------------------------------------
  // FIFO bound and result loss, from the unit's own counters
  // ----------------------------------------------------------------------------

  int  late_drops = 0;
  bit  drops_allowed = 1'b0;

  always @(posedge half_clk) begin
    if (!rst_half) begin
      if (int'(dut.used_slots) + int'(dut.reserved_slots) > SLOTS) begin
        fail($sformatf("%0d slots used and %0d reserved", dut.used_slots, dut.reserved_slots));
      end
      if (dut.slot_write && !dut.slot_read && dut.used_slots == SLOTS) begin
        fail("write into a full FIFO");
      end
      if (dut.results_arrived && !dut.result_write && !rst_core_half) begin
        late_drops++;
        if (!drops_allowed) begin
          fail("result set dropped");
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Scenario steps
  // ----------------------------------------------------------------------------

  task automatic wait_half(input int cycles);
    repeat (cycles) @(negedge half_clk);
  endtask

  task automatic wait_frames(input int frames);
    wait_half(frames * FRAME_CORE / 2);
  endtask

  // Lets everything in flight drain with the receiver always ready
  task automatic drain();
    source_on     = 1'b0;
    status_period = 0;
    ready_mode    = READY_ALWAYS;
    for (int cycle = 0; cycle < 400 * FRAME_CORE; cycle++) begin
      @(negedge half_clk);
      if (flight.size() == 0 && !delivering && core_count - last_push > 8 && status_state == 0 && !m_axis_tvalid && dut.used_slots == 0) begin
        break;
      end
    end
    foreach (expected_vectors[index]) begin
      if (!expected_vectors[index].may_drop) begin
        fail($sformatf("vector %0d never sent", expected_vectors[index].number));
      end
      vectors_lost++;
    end
    foreach (expected_status[index]) begin
      if (!expected_status[index].may_drop) begin
        fail("status packet never sent");
      end
    end
    if (flight.size() != 0 || dut.used_slots != 0) begin
      fail($sformatf("no drain: %0d in flight, %0d slots used", flight.size(), dut.used_slots));
    end
    expected_vectors.delete();
    expected_status.delete();
  endtask

  task automatic pulse_core_reset(input int core_cycles);
    @(negedge half_clk);
    reset_core_now = 1'b1;
    wait_half((core_cycles + 1) / 2);
    reset_core_now = 1'b0;
  endtask

  // Waits for a beat of the given kind to be offered with the receiver stalled
  task automatic wait_offer(input bit status_kind, input string what);
    for (int cycle = 0; cycle < 100 * FRAME_CORE; cycle++) begin
      @(negedge half_clk);
      if (m_axis_tvalid && m_axis_tuser[3] == status_kind) begin
        return;
      end
    end
    fail($sformatf("no %s offered", what));
  endtask

  task automatic take_beats(input int count);
    int target;
    target = beats_received + count;
    manual_ready = 1'b1;
    for (int cycle = 0; cycle < 4 * count && beats_received < target; cycle++) begin
      @(negedge half_clk);
    end
    manual_ready = 1'b0;
    if (beats_received != target) begin
      fail($sformatf("%0d of %0d beats taken", count - (target - beats_received), count));
    end
  endtask

  task automatic wait_used(input int slots);
    for (int cycle = 0; cycle < 100 * FRAME_CORE && dut.used_slots < slots; cycle++) begin
      @(negedge half_clk);
    end
    if (dut.used_slots < slots) begin
      fail($sformatf("FIFO never reached %0d slots", slots));
    end
  endtask

  // A hung scenario fails instead of running on
  initial begin
    #(2 * 64'd400000 * FRAME_CORE / 32);
    $display("FAIL egress_tb NUM_UNITS=%0d: timeout", NUM_UNITS);
    $fatal(1);
  end

  // ----------------------------------------------------------------------------
  // Scenarios
  // ----------------------------------------------------------------------------

  int takes_before;
  int skips_before;
  int status_before;
  int requests_before;
  int beats_before;

  initial begin
    // Start-up reset
    reset_half_now = 1'b1;
    reset_core_now = 1'b1;
    wait_half(16);
    reset_half_now = 1'b0;
    reset_core_now = 1'b0;
    wait_half(8);

    // Full rate: one take a frame and a status packet now and then
    source_on     = 1'b1;
    status_period = 64;
    ready_mode    = READY_ALWAYS;
    wait_frames(20);
    takes_before    = take_count;
    skips_before    = room_skips;
    status_before   = status_received;
    requests_before = status_requests;
    wait_frames(300);
    $display("full rate: %0d takes and %0d of %0d status packets in 300 frames, %0d frames refused for room", take_count - takes_before, status_received - status_before, status_requests - requests_before, room_skips - skips_before);
    if (room_skips != skips_before) begin
      fail("frames refused for room with the receiver always ready");
    end
    if (status_received - status_before < 10 || status_received - status_before + 1 < status_requests - requests_before) begin
      fail("status packets held back at full rate");
    end

    // Random and long receiver stalls
    ready_mode    = READY_RANDOM;
    status_period = 24;
    skips_before  = room_skips;
    wait_frames(300);
    ready_mode = READY_STALLS;
    wait_frames(600);
    $display("stalls: %0d frames refused for room", room_skips - skips_before);
    if (room_skips == skips_before) begin
      fail("stalls never filled the FIFO");
    end
    drain();

    // rst_core with a vector half sent and its beat stalled
    ready_mode   = READY_MANUAL;
    manual_ready = 1'b0;
    source_on    = 1'b1;
    wait_offer(1'b0, "vector beat");
    wait_frames(6);
    take_beats(3);
    survivor_percent = 0;
    beats_before     = beats_in_core_reset;
    reset_core_now   = 1'b1;
    wait_half(6);
    if (!rst_core_half || !m_axis_tvalid || m_axis_tuser != 4'd3) begin
      fail("stalled feed 3 not held in rst_core");
    end
    manual_ready = 1'b1;
    wait_half(8);
    reset_core_now = 1'b0;
    wait_half(1);
    if (beats_in_core_reset - beats_before != 1) begin
      fail($sformatf("%0d beats taken in rst_core, expected the held one only", beats_in_core_reset - beats_before));
    end
    drain();

    // rst_core with a status packet half sent and vectors queued behind it
    ready_mode   = READY_MANUAL;
    manual_ready = 1'b0;
    status_now   = 1'b1;
    wait_offer(1'b1, "status beat");
    status_now = 1'b0;
    source_on  = 1'b1;
    wait_frames(5);
    take_beats(2);
    status_before = status_received;
    beats_before  = beats_in_core_reset;
    reset_core_now = 1'b1;
    wait_half(5);
    if (!rst_core_half || !m_axis_tvalid || m_axis_tuser != 4'b1000) begin
      fail("stalled status beat not held in rst_core");
    end
    manual_ready = 1'b1;
    wait_half(14);
    if (status_received - status_before != 1) begin
      fail("status packet not finished in rst_core");
    end
    reset_core_now = 1'b0;
    wait_half(1);
    if (beats_in_core_reset - beats_before != 3) begin
      fail($sformatf("%0d beats taken in rst_core, expected the last three of the status packet", beats_in_core_reset - beats_before));
    end
    wait_frames(4);
    drain();

    // rst_core with the receiver stalled: sets from the lanes come out after
    // it and must not take the room of vectors taken after it
    ready_mode       = READY_MANUAL;
    manual_ready     = 1'b0;
    source_on        = 1'b1;
    survivor_percent = 100;
    drops_allowed    = 1'b1;
    wait_used(2);
    reset_core_now = 1'b1;
    wait_half(8);
    reset_core_now = 1'b0;
    wait_frames(12);
    manual_ready = 1'b1;
    wait_frames(4);
    drain();
    drops_allowed = 1'b0;

    // Result sets without a reservation after rst_core: dropped when the FIFO
    // is full, kept when it has room
    ready_mode     = READY_MANUAL;
    manual_ready   = 1'b0;
    source_on      = 1'b1;
    wait_frames(20);
    source_on        = 1'b0;
    survivor_percent = 100;
    drops_allowed    = 1'b1;
    pulse_core_reset(16);
    wait_half(4);
    inject_late = 2;
    wait_frames(8);
    $display("late result sets: %0d dropped with the FIFO full", late_drops);
    if (late_drops == 0) begin
      fail("late result sets not dropped with the FIFO full");
    end
    manual_ready = 1'b1;
    wait_frames(4);
    inject_late = 1;
    wait_frames(4);
    drain();
    drops_allowed = 1'b0;

    // rst_half in mid-traffic, and each reset alone at random points
    for (int round = 0; round < 40; round++) begin
      ready_mode       = READY_RANDOM;
      source_on        = 1'b1;
      status_period    = 16;
      survivor_percent = 50;
      drops_allowed    = 1'b1;
      wait_half($urandom_range(200, 20));
      if (round % 2 == 0) begin
        reset_half_now = 1'b1;
        foreach (expected_vectors[index]) begin
          expected_vectors[index].may_drop = 1'b1;
        end
        foreach (flight[index]) begin
          flight[index].may_drop = 1'b1;
        end
        delivery.may_drop = 1'b1;
        foreach (expected_status[index]) begin
          expected_status[index].may_drop = 1'b1;
        end
        wait_half(8);
        reset_half_now = 1'b0;
      end else begin
        pulse_core_reset(16 + $urandom_range(32));
      end
    end
    wait_frames(20);
    drain();
    drops_allowed = 1'b0;

    $display("%0d takes, %0d vectors and %0d status packets received, %0d status requests, %0d vectors lost to resets", take_count, vectors_received, status_received, status_requests, vectors_lost);
    if (errors == 0) begin
      $display("PASS egress_tb NUM_UNITS=%0d", NUM_UNITS);
      $finish;
    end
    $display("FAIL egress_tb NUM_UNITS=%0d: %0d errors", NUM_UNITS, errors);
    $fatal(1);
  end

endmodule
