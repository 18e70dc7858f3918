// ==============================================================================
// frontend_tb.sv   Ingress, parser and command execution checks
// ==============================================================================

`timescale 1ns/1ps

module frontend_tb;

  localparam logic [7:0] SLICE  = 8'h23;
  localparam logic [7:0] SOURCE = 8'h41;

  localparam int RING_ENTRIES = 64;
  localparam int ROOM_LIMIT   = 59;
  localparam int STORED_BEATS = 33;
  localparam int CYCLE_LIMIT  = 100000;
  localparam int ERROR_LIMIT  = 100;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic [7:0]  user;
    logic        last;
    int          packet;
  } beat_t;

  typedef byte unsigned byte_list_t [$];

  typedef enum int {
    CLEAN,
    BAD_CRC,
    BAD_START,
    BAD_STOP,
    COUNT_LOW,
    COUNT_HIGH,
    BAD_KEEP,
    LATE_LAST
  } fault_t;

  typedef enum int {
    GOOD,
    FRAMING,
    CRC,
    FOREIGN
  } verdict_t;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic         q_clk = 1'b0;
  logic         rst_q = 1'b1;
  logic         rst_half_q = 1'b1;
  logic         rst_core_q = 1'b1;
  logic         q_frame_start = 1'b0;
  logic         q_frame_lost = 1'b0;
  logic [63:0]  s_axis_tdata = '0;
  logic [7:0]   s_axis_tkeep = '0;
  logic [7:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         vector_room = 1'b1;
  logic         bank_done = 1'b0;
  logic         status_taken_toggle = 1'b0;
  logic         active_bank = 1'b0;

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
  logic [15:0]  vector_errors;
  logic [15:0]  skipped_frames;
  logic [15:0]  resync_frames;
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
  logic         segment_write;
  logic [3:0]   segment_value;
  logic         engine_ready;
  logic         engine_armed;
  logic [3:0]   engine_segment;
  logic         status_toggle;
  logic [159:0] status_words;
  logic         engine_read;
  logic [7:0]   engine_address;
  logic [63:0]  doppler_word;
  logic [63:0]  delay_word;
  logic         poly_apply;
  logic [255:0] omega_all;
  logic [191:0] tau_all;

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

  cfg_parser u_parser (
    .q_clk               (q_clk),
    .rst_q               (rst_q),
    .rst_core_q          (rst_core_q),
    .slice_address       (SLICE),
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

  coef_store u_coef_store (
    .q_clk          (q_clk),
    .scan_en        (1'b0),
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

  always #2 q_clk = ~q_clk;

  int    cycle = 0;
  int    errors = 0;
  string test_name = "reset";

  task automatic fail(input string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    errors++;
    if (errors == ERROR_LIMIT) begin
      $display("frontend: FAIL (stopped after %0d errors, in %s)", errors, test_name);
      $finish;
    end
  endtask

  // Watchdog
  always @(posedge q_clk) begin
    if (cycle == CYCLE_LIMIT) begin
      $display("FAIL cycle %0d: watchdog, %s did not finish (%0d beats to send, %0d entries taken, %0d packets waiting, parser %s)",
               cycle, test_name, cfg_queue.size(), used_now, ring_waiting, u_parser.state.name());
      $display("frontend: FAIL (watchdog)");
      $finish;
    end
  end

  // ----------------------------------------------------------------------------
  // Bit-serial CRC-16/CCITT-FALSE
  // ----------------------------------------------------------------------------

  function automatic logic [15:0] crc_serial(input byte_list_t bytes);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    foreach (bytes[index]) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[15] ^ bytes[index][bit_index];
        crc      = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h1021;
        end
      end
    end
    return crc;
  endfunction

  // ----------------------------------------------------------------------------
  // Expected effects, filled in stream order by the packet model
  // ----------------------------------------------------------------------------

  // Every command gets a number in stream order, and each effect carries
  // the number of its command
  typedef struct {
    logic [9:0]  address;
    logic [31:0] data;
    int          command;
  } weight_t;

  typedef struct {
    logic        table_select;
    logic [7:0]  address;
    logic [63:0] data;
    int          command;
  } coef_t;

  typedef struct {
    logic [3:0] value;
    int         command;
  } segment_t;

  typedef struct {
    logic [4:0] control;
    int         command;
  } bank_t;

  typedef struct {
    logic [7:0]  destination;
    logic [15:0] command_errors;
    logic [7:0]  flags;
    int          packet;
    int          command;
  } status_t;

  weight_t     weight_expected [$];
  coef_t       coef_expected [$];
  segment_t    segment_expected [$];
  bank_t       bank_expected [$];
  status_t     status_expected [$];

  int          model_crc_errors = 0;
  int          model_framing_errors = 0;
  int          model_command_errors = 0;
  bit          model_armed = 1'b0;
  int          model_segment = 0;
  bit          model_bank = 1'b0;
  bit          model_shadow_written = 1'b0;
  bit          merge_status = 1'b0;
  int          packets_sent = 0;
  int          packets_judged = 0;
  int          commands = 0;

  function automatic int little(input byte_list_t payload, input int position, input int count);
    int value;
    value = 0;
    for (int index = count - 1; index >= 0; index--) begin
      value = (value << 8) | payload[position + index];
    end
    return value;
  endfunction

  // Commands of section 6.3, executed on a packet that passed
  task automatic execute_model(input byte_list_t payload, input logic [7:0] source, input bit merge);
    int  pointer;
    int  length;
    bit  status_seen;
    length      = payload.size();
    pointer     = 0;
    status_seen = merge;
    while (pointer < length) begin
      int opcode;
      int remaining;
      opcode    = payload[pointer];
      remaining = length - pointer;
      commands++;
      case (opcode)
        1: begin
          int address;
          int count;
          if (remaining < 4) begin
            model_command_errors++;
            return;
          end
          address = payload[pointer + 1] | ((payload[pointer + 2] & 3) << 8);
          count   = payload[pointer + 3];
          if (count == 0 || count > 63 || remaining < 4 + 4 * count) begin
            model_command_errors++;
            return;
          end
          for (int word = 0; word < count; word++) begin
            weight_t entry;
            entry.address = 10'((address + word) % 1024);
            entry.data    = 32'(little(payload, pointer + 4 + 4 * word, 4));
            entry.command = commands;
            weight_expected.push_back(entry);
          end
          model_shadow_written = 1'b1;
          pointer += 4 + 4 * count;
        end
        2: begin
          int table_number;
          int address;
          int count;
          if (remaining < 4) begin
            model_command_errors++;
            return;
          end
          table_number = payload[pointer + 1];
          address      = payload[pointer + 2];
          count        = payload[pointer + 3];
          if (count == 0 || count > 31 || table_number > 1 || remaining < 4 + 8 * count) begin
            model_command_errors++;
            return;
          end
          for (int word = 0; word < count; word++) begin
            coef_t entry;
            entry.table_select = 1'(table_number);
            entry.address      = 8'((address + word) % 256);
            entry.data         = {32'(little(payload, pointer + 8 + 8 * word, 4)), 32'(little(payload, pointer + 4 + 8 * word, 4))};
            entry.command      = commands;
            coef_expected.push_back(entry);
          end
          pointer += 4 + 8 * count;
        end
        3: begin
          segment_t entry;
          if (remaining < 2 || payload[pointer + 1] > 15) begin
            model_command_errors++;
            return;
          end
          entry.value   = 4'(payload[pointer + 1]);
          entry.command = commands;
          segment_expected.push_back(entry);
          model_armed   = 1'b1;
          model_segment = payload[pointer + 1];
          pointer += 2;
        end
        4: begin
          logic [7:0] control;
          bank_t      entry;
          if (remaining < 2) begin
            model_command_errors++;
            return;
          end
          control = payload[pointer + 1];
          if (control[6:4] != 3'd0) begin
            model_command_errors++;
            return;
          end
          entry.control = {control[7], control[3:0]};
          entry.command = commands;
          bank_expected.push_back(entry);
          model_bank ^= control[7];
          if (control[7]) begin
            model_shadow_written = 1'b0;
          end
          pointer += 2;
        end
        5: begin
          if (!status_seen) begin
            status_t entry;
            entry.destination    = source;
            entry.command_errors = 16'(model_command_errors);
            entry.flags          = {4'(model_segment), 1'b0, model_shadow_written, model_armed, model_bank};
            entry.packet         = packets_judged;
            entry.command        = commands;
            status_expected.push_back(entry);
          end
          status_seen = 1'b1;
          pointer += 1;
        end
        default: begin
          model_command_errors++;
          return;
        end
      endcase
    end
  endtask

  // ----------------------------------------------------------------------------
  // Packet judgement of section 6.2, on the beats that reach the parser
  // ----------------------------------------------------------------------------

  function automatic verdict_t judge(input beat_t beats [$], output byte_list_t payload, output logic [7:0] source);
    byte_list_t  bytes;
    byte_list_t  covered;
    int          length;
    logic [7:0]  destination;
    payload = {};
    source  = 8'd0;
    if (beats.size() > STORED_BEATS) begin
      return FRAMING;
    end
    foreach (beats[index]) begin
      logic [7:0] keep;
      keep = beats[index].keep;
      if (index < beats.size() - 1 && keep != 8'hFF) begin
        return FRAMING;
      end
      if (index == beats.size() - 1 && !(keep inside {8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF})) begin
        return FRAMING;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (keep[lane]) begin
          bytes.push_back(beats[index].data[8*lane +: 8]);
        end
      end
    end
    if (bytes.size() < 4 || bytes[0] != 8'h7E) begin
      return FRAMING;
    end
    length = bytes[3];
    if (bytes.size() != length + 7 || bytes[length + 6] != 8'h7F) begin
      return FRAMING;
    end
    for (int index = 1; index < length + 4; index++) begin
      covered.push_back(bytes[index]);
    end
    if (crc_serial(covered) != {bytes[length + 4], bytes[length + 5]}) begin
      return CRC;
    end
    destination = bytes[1];
    source      = bytes[2];
    if (destination != SLICE && destination != 8'hFF) begin
      return FOREIGN;
    end
    for (int index = 4; index < length + 4; index++) begin
      payload.push_back(bytes[index]);
    end
    return GOOD;
  endfunction

  // ----------------------------------------------------------------------------
  // Beat sources
  // ----------------------------------------------------------------------------

  beat_t    sample_queue [$];
  beat_t    cfg_queue [$];
  verdict_t packet_verdict [int];
  bit       packet_merge [int];

  task automatic send_packet(input logic [7:0] destination, input byte_list_t payload, input fault_t fault);
    byte_list_t  bytes;
    byte_list_t  covered;
    logic [15:0] crc;
    int          count_field;
    int          beats;
    if (payload.size() > 255) begin
      fail("test payload over 255 bytes");
    end
    count_field = payload.size();
    if (fault == COUNT_LOW) count_field--;
    if (fault == COUNT_HIGH) count_field++;
    bytes.push_back((fault == BAD_START) ? 8'h7D : 8'h7E);
    bytes.push_back(destination);
    bytes.push_back(SOURCE);
    bytes.push_back(8'(count_field));
    foreach (payload[index]) begin
      bytes.push_back(payload[index]);
    end
    covered = bytes[1:$];
    crc = crc_serial(covered);
    if (fault == BAD_CRC) crc ^= 16'h0100;
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
    bytes.push_back((fault == BAD_STOP) ? 8'h7E : 8'h7F);
    if (fault == LATE_LAST) begin
      repeat (24) bytes.push_back(8'h7F);
    end

    beats = (bytes.size() + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      beat_t entry;
      entry.data   = '0;
      entry.keep   = '0;
      entry.user   = 8'h80;
      entry.last   = (beat == beats - 1);
      entry.packet = packets_sent;
      for (int lane = 0; lane < 8; lane++) begin
        if (8 * beat + lane < bytes.size()) begin
          entry.data[8*lane +: 8] = bytes[8 * beat + lane];
          entry.keep[lane]        = 1'b1;
        end
      end
      if (fault == BAD_KEEP && beat == 1) begin
        entry.keep = 8'h7F;
      end
      cfg_queue.push_back(entry);
    end

    // Outcome that the packet was built for, held against the judgement
    if (fault inside {BAD_START, BAD_STOP, COUNT_LOW, COUNT_HIGH, BAD_KEEP, LATE_LAST}) begin
      packet_verdict[packets_sent] = FRAMING;
    end else if (fault == BAD_CRC) begin
      packet_verdict[packets_sent] = CRC;
    end else if (destination == SLICE || destination == 8'hFF) begin
      packet_verdict[packets_sent] = GOOD;
    end else begin
      packet_verdict[packets_sent] = FOREIGN;
    end
    packet_merge[packets_sent] = merge_status;
    packets_sent++;
  endtask

  // Four beats a vector, pair by pair
  int vectors_queued = 0;

  task automatic queue_vectors(input int count);
    for (int vector = 0; vector < count; vector++) begin
      for (int pair = 0; pair < 4; pair++) begin
        beat_t entry;
        entry.data   = {$urandom, $urandom};
        entry.keep   = 8'hFF;
        entry.user   = {2'b00, 3'(2 * pair + 1), 3'(2 * pair)};
        entry.last   = 1'b0;
        entry.packet = -1;
        sample_queue.push_back(entry);
      end
      vectors_queued++;
    end
  endtask

  task automatic queue_sample_beat(input logic [7:0] user, input logic [7:0] keep);
    beat_t entry;
    entry.data   = {$urandom, $urandom};
    entry.keep   = keep;
    entry.user   = user;
    entry.last   = 1'b0;
    entry.packet = -1;
    sample_queue.push_back(entry);
  endtask

  int  idle_percent = 20;
  bit  offering = 1'b0;
  bit  offer_cfg = 1'b0;
  bit  beat_accepted = 1'b0;

  always @(negedge q_clk) begin
    if (beat_accepted) begin
      if (offer_cfg) begin
        void'(cfg_queue.pop_front());
      end else begin
        void'(sample_queue.pop_front());
      end
      offering = 1'b0;
    end
    if (!offering && ($urandom_range(99) >= idle_percent)) begin
      if (cfg_queue.size() > 0 && (sample_queue.size() == 0 || $urandom_range(1))) begin
        offering  = 1'b1;
        offer_cfg = 1'b1;
      end else if (sample_queue.size() > 0) begin
        offering  = 1'b1;
        offer_cfg = 1'b0;
      end
    end
    s_axis_tvalid <= offering;
    if (offering) begin
      beat_t entry;
      entry = offer_cfg ? cfg_queue[0] : sample_queue[0];
      s_axis_tdata <= entry.data;
      s_axis_tkeep <= entry.keep;
      s_axis_tuser <= entry.user;
      s_axis_tlast <= entry.last;
    end else begin
      s_axis_tdata <= {$urandom, $urandom};
      s_axis_tuser <= 8'($urandom);
      s_axis_tlast <= 1'($urandom);
    end
  end

  // ----------------------------------------------------------------------------
  // Frame phase, egress room, bank and status partners
  // ----------------------------------------------------------------------------

  bit frames_on = 1'b1;
  bit lose_frame = 1'b0;
  int room_percent = 100;
  int frame_phase = 0;

  always @(negedge q_clk) begin
    frame_phase   = (frame_phase + 1) % 8;
    q_frame_start <= 1'b0;
    q_frame_lost  <= 1'b0;
    if (frame_phase == 0) begin
      if (lose_frame) begin
        q_frame_lost <= 1'b1;
        lose_frame   = 1'b0;
      end else begin
        q_frame_start <= frames_on;
      end
    end
    vector_room <= ($urandom_range(99) < room_percent);
  end

  bit bank_hold = 1'b0;
  int bank_delay = 0;
  int bank_applied = 0;

  always @(negedge q_clk) begin
    if (rst_core_q) begin
      bank_done   <= 1'b0;
      active_bank <= 1'b0;
      bank_delay  = 0;
    end else if (bank_request && !bank_done && !bank_hold) begin
      if (bank_delay == 0) begin
        bank_delay = $urandom_range(40, 3);
      end else if (--bank_delay == 0) begin
        bank_done <= 1'b1;
        bank_applied++;
        if (bank_swap) begin
          active_bank <= !active_bank;
        end
      end
    end else if (!bank_request && bank_done) begin
      if (bank_delay == 0) begin
        bank_delay = $urandom_range(6, 1);
      end else if (--bank_delay == 0) begin
        bank_done <= 1'b0;
      end
    end
  end

  bit          status_hold = 1'b0;
  int          status_delay = 0;
  int          status_packets = 0;
  logic [15:0] snapshot [int][3];

  always @(negedge q_clk) begin
    if (status_toggle && !status_taken_toggle && !status_hold) begin
      if (status_delay == 0) begin
        status_delay = $urandom_range(30, 8);
      end else if (--status_delay == 0) begin
        status_taken_toggle <= 1'b1;
      end
    end else if (!status_toggle && status_taken_toggle) begin
      if (status_delay == 0) begin
        status_delay = $urandom_range(6, 1);
      end else if (--status_delay == 0) begin
        status_taken_toggle <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Checks, sampled at the rising edge before the registers move
  // ----------------------------------------------------------------------------

  // Sample model of sections 5.2 and 5.3
  logic [255:0] vector_expected [$];
  logic [255:0] partial;
  int           next_pair = 0;
  bit           pair_wait = 1'b1;
  beat_t        held_beat;
  bit           beat_held = 1'b0;
  int           writes = 0;
  int           takes = 0;
  int           vectors_taken = 0;
  bit           take_expected = 1'b0;
  bit           room_previous = 1'b0;
  bit           ready_expected = 1'b0;
  int           model_vector_errors = 0;
  int           model_skipped = 0;
  int           model_resync = 0;
  int           block_starts = 0;
  int           max_fill = 0;
  int           all_writes = 0;
  int           all_takes = 0;
  int           all_vector_errors = 0;
  int           all_resync = 0;
  int           weights_seen = 0;
  int           coefs_seen = 0;
  int           segments_seen = 0;
  int           ready_first_taken = 0;
  bit           ready_previous = 1'b0;
  logic [4:0]   bank_held;
  bit           request_previous = 1'b0;
  bit           done_previous = 1'b0;
  bit           status_previous = 1'b0;
  logic [159:0] status_held;
  logic [159:0] status_before_rise;

  // Packet buffer model of section 5.3: beats of each packet in the ring,
  // oldest first, the head executing or waiting
  bit           relay_valid = 1'b0;
  beat_t        relay_beat;
  beat_t        receive_beats [$];
  int           receive_stored = 0;
  bit           cut_packets [int];
  int           ring_beats [$];
  int           ring_waiting = 0;
  bit           ring_executing = 1'b0;
  bit           room_model = 1'b1;
  bit           room_model_previous = 1'b1;
  bit           alone_model = 1'b0;
  int           used_now = 0;
  int           ring_total = 0;
  int           most_entries = 0;
  int           most_waiting = 0;
  int           waiting_samples = 0;
  bit           entries_free = 1'b0;
  int           free_low_cycles = 0;
  int           room_low_cycles = 0;
  int           room_falls = 0;
  int           alone_cycles = 0;
  int           ending_holds = 0;
  int           room_endings = 0;
  int           segment_room_low = 0;
  int           packets_good = 0;
  int           packets_started = 0;
  int           packets_dropped = 0;

  // Command order and open bank commands
  int           last_command = 0;
  int           bank_open [$];
  bit           coef_previous = 1'b0;
  bit           accept_previous = 1'b0;

  // Parser error counters as the model holds them in each cycle, and the
  // cycle in which the parser sampled them for a status packet
  int           crc_history [int];
  int           framing_history [int];
  bit           sample_seen = 1'b0;
  int           sample_cycle = 0;
  bit           status_low_previous = 1'b0;
  int           status_beats_low = 0;
  int           status_beats_high = 0;

  // A packet of B beats takes 2B entries from its header entry, the odd
  // entry before its even base, and its beats write all of them in order.
  // At 33 beats the low half of the last beat lands on the header entry
  // again and the high half is not stored, so the packet counts 66 entries
  // but spans 65 from its header entry, and 64 from its base once the header
  // is overwritten.
  function automatic int packet_entries(input int beats);
    return 2 * beats;
  endfunction

  function automatic int packet_written(input int beats);
    return (beats >= STORED_BEATS) ? RING_ENTRIES + 1 : 2 * beats;
  endfunction

  task automatic model_sample_beat(input beat_t entry, input bit clear);
    bit clean;
    bit first;
    bit next;
    if (clear) begin
      return;
    end
    clean = !entry.user[6] && entry.keep == 8'hFF;
    first = clean && entry.user[5:0] == 6'o10;
    next  = clean && entry.user[2:0] == 3'(2 * next_pair) && entry.user[5:3] == 3'(2 * next_pair + 1);
    if (pair_wait) begin
      if (first) begin
        partial[63:0] = entry.data;
        next_pair     = 1;
        pair_wait     = 1'b0;
      end
    end else if (next) begin
      partial[64*next_pair +: 64] = entry.data;
      if (next_pair == 3) begin
        vector_expected.push_back(partial);
        next_pair = 0;
      end else begin
        next_pair++;
      end
    end else begin
      model_vector_errors++;
      all_vector_errors++;
      if (first) begin
        partial[63:0] = entry.data;
        next_pair     = 1;
      end else begin
        pair_wait = 1'b1;
      end
    end
  endtask

  // Commands take effect in stream order, and none after an open bank command
  task automatic check_order(input int command, input string name);
    if (command < last_command) begin
      fail($sformatf("%s of command %0d after an effect of command %0d", name, command, last_command));
    end else begin
      last_command = command;
    end
    if (bank_open.size() > 0 && bank_open[0] < command) begin
      fail($sformatf("%s of command %0d while bank command %0d is open", name, command, bank_open[0]));
    end
  endtask

  // A configuration beat at the parser input
  task automatic receive_beat(input beat_t beat);
    byte_list_t payload;
    logic [7:0] source;
    verdict_t   verdict;
    bit         whole;
    receive_beats.push_back(beat);
    if (!beat.last) begin
      if (receive_stored < STORED_BEATS) begin
        receive_stored++;
      end
      return;
    end

    verdict = judge(receive_beats, payload, source);
    whole   = !cut_packets.exists(beat.packet);
    foreach (receive_beats[index]) begin
      whole &= receive_beats[index].packet == beat.packet;
    end
    if (whole && packet_verdict[beat.packet] != verdict) begin
      fail($sformatf("bench judged packet %0d as %s, built as %s", beat.packet, verdict.name(), packet_verdict[beat.packet].name()));
    end

    snapshot[packets_judged][0] = vector_errors;
    snapshot[packets_judged][1] = skipped_frames;
    snapshot[packets_judged][2] = resync_frames;
    case (verdict)
      FRAMING: model_framing_errors++;
      CRC:     model_crc_errors++;
      GOOD: begin
        ring_beats.push_back(receive_beats.size());
        ring_waiting++;
        ring_total += packet_entries(receive_beats.size());
        packets_good++;
        execute_model(payload, source, whole && packet_merge[beat.packet]);
      end
      default: begin
      end
    endcase
    packets_judged++;
    receive_beats.delete();
    receive_stored = 0;
  endtask

  always @(posedge q_clk) begin
    bit           clear;
    bit           resets;
    bit           ending;
    bit           status_low;
    int           fill;
    int           used;
    int           held;
    int           read;
    int           oldest_beats;
    cycle++;
    clear  = rst_q || rst_half_q;
    resets = rst_q || rst_half_q || rst_core_q;
    crc_history[cycle]     = model_crc_errors;
    framing_history[cycle] = model_framing_errors;
    if (u_parser.crc_errors !== 16'(model_crc_errors) || u_parser.framing_errors !== 16'(model_framing_errors)) begin
      fail($sformatf("parser CRC and framing errors %0d %0d, expected %0d %0d", u_parser.crc_errors, u_parser.framing_errors,
                     model_crc_errors, model_framing_errors));
      model_crc_errors     = u_parser.crc_errors;
      model_framing_errors = u_parser.framing_errors;
    end

    // Counters seen now hold every event up to the last cycle
    if (vector_errors !== 16'(model_vector_errors) || skipped_frames !== 16'(model_skipped) || resync_frames !== 16'(model_resync)) begin
      fail($sformatf("counters %0d %0d %0d, expected %0d %0d %0d", vector_errors, skipped_frames, resync_frames,
                     model_vector_errors, model_skipped, model_resync));
      model_vector_errors = vector_errors;
      model_skipped       = skipped_frames;
      model_resync        = resync_frames;
    end

    // Ready
    if (s_axis_tready !== ready_expected) begin
      fail($sformatf("s_axis_tready %b, expected %b", s_axis_tready, ready_expected));
    end
    if (s_axis_tready && !ready_previous && s_axis_tvalid) begin
      ready_first_taken++;
    end
    if (!s_axis_tready && entries_free) begin
      free_low_cycles++;
    end
    if (s_axis_tvalid && s_axis_tready && !s_axis_tuser[7] && ring_waiting >= 2) begin
      waiting_samples++;
    end
    ready_previous = s_axis_tready;

    // Vectors into the lane FIFOs
    if (fifo_write) begin
      if (vector_expected.size() == 0) begin
        fail("unexpected FIFO write");
      end else begin
        logic [255:0] vector;
        vector = vector_expected.pop_front();
        if (fifo_vector !== vector) begin
          fail("FIFO vector differs");
        end
      end
      if (fifo_write_index !== 3'(writes)) begin
        fail($sformatf("FIFO write slot %0d, expected %0d", fifo_write_index, writes % 8));
      end
      writes++;
      all_writes++;
    end

    // Takes
    if (take !== take_expected) begin
      fail($sformatf("take %b, expected %b", take, take_expected));
    end
    if (take) begin
      if (take_index !== 3'(takes)) begin
        fail($sformatf("take slot %0d, expected %0d", take_index, takes % 8));
      end
      if (take_block_start !== (vectors_taken > 0 && vectors_taken % 256 == 0)) begin
        fail($sformatf("take_block_start %b at vector %0d", take_block_start, vectors_taken));
      end
      if (take_block_start) begin
        block_starts++;
      end
      takes++;
      vectors_taken++;
      all_takes++;
    end
    fill = writes - takes;
    if (fill > max_fill) begin
      max_fill = fill;
    end
    if (fill > 8 || fill < 0) begin
      fail($sformatf("FIFO fill %0d", fill));
    end
    take_expected = q_frame_start && !q_frame_lost && fill > 0 && room_previous && !resets;
    if (!rst_q) begin
      if (q_frame_start && !q_frame_lost && !take_expected) model_skipped++;
      if (q_frame_lost) model_resync++;
      if (q_frame_lost) all_resync++;
    end
    room_previous = vector_room;

    // Sample beats are assembled one cycle after they are taken
    if (beat_held) begin
      model_sample_beat(held_beat, clear);
    end
    beat_held = 1'b0;
    if (s_axis_tvalid && s_axis_tready && !s_axis_tuser[7]) begin
      held_beat.data = s_axis_tdata;
      held_beat.keep = s_axis_tkeep;
      held_beat.user = s_axis_tuser;
      beat_held      = 1'b1;
    end

    // Configuration beats reach the parser one cycle after they are taken
    if (cfg_valid !== relay_valid) begin
      fail($sformatf("cfg_valid %b, expected %b", cfg_valid, relay_valid));
    end else if (relay_valid && (cfg_data !== relay_beat.data || cfg_keep !== relay_beat.keep || cfg_last !== relay_beat.last)) begin
      fail($sformatf("configuration beat %h %h %b, expected %h %h %b", cfg_data, cfg_keep, cfg_last,
                     relay_beat.data, relay_beat.keep, relay_beat.last));
    end

    // Packet buffer room. The executing packet holds its header entry for
    // the header cycle, and after it the parser's read pointer marks the
    // payload entries that execution has read past. A packet leaves the ring
    // when its execution ends. The room rule counts the header entry and two
    // entries for every beat of the packet being received, one more than its
    // beats have written.
    if (ring_executing && u_parser.state == 0) begin
      void'(ring_beats.pop_front());
      ring_executing = 1'b0;
    end
    read = (ring_executing && u_parser.state.name() != "HEADER") ? 1 + int'(u_parser.pointer) / 4 : 0;
    used = 1 + 2 * receive_stored - read;
    held = -read;
    foreach (ring_beats[index]) begin
      used += packet_entries(ring_beats[index]);
      held += packet_entries(ring_beats[index]);
    end

    // The entries held run from the oldest one still to be read up to the
    // last one written. A 33-beat packet that has not started needs no
    // header entry, because its last beat has overwritten it.
    if (receive_stored > 0) begin
      held += packet_written(receive_stored);
    end else if (ring_beats.size() > 0) begin
      held -= packet_entries(ring_beats[$]) - packet_written(ring_beats[$]);
    end
    oldest_beats = (ring_beats.size() > 0) ? ring_beats[0] : receive_stored;
    if (read == 0 && oldest_beats >= STORED_BEATS) begin
      held--;
    end
    used_now    = used;
    room_model  = used <= ROOM_LIMIT;
    alone_model = !ring_executing && (ring_waiting == 0) && !(relay_valid && relay_beat.last);
    if (cfg_room !== room_model) begin
      fail($sformatf("cfg_room %b with %0d entries taken and %0d packets waiting", cfg_room, used, ring_waiting));
    end
    if (cfg_alone !== alone_model) begin
      fail($sformatf("cfg_alone %b, expected %b with %0d packets executing, %0d waiting and last beat %b", cfg_alone,
                     alone_model, ring_executing, ring_waiting, relay_valid && relay_beat.last));
    end
    if (held > RING_ENTRIES) begin
      fail($sformatf("packet buffer holds %0d entries", held));
    end
    if (!room_model && u_parser.state.name() == "SEGMENT") begin
      segment_room_low++;
    end
    if (used > most_entries) begin
      most_entries = used;
    end
    if (ring_waiting > most_waiting) begin
      most_waiting = ring_waiting;
    end
    if (!room_model) begin
      room_low_cycles++;
      if (room_model_previous) begin
        room_falls++;
      end
    end
    room_model_previous = room_model;

    // Parser events at this edge
    if (rst_q) begin
      foreach (receive_beats[index]) begin
        cut_packets[receive_beats[index].packet] = 1'b1;
      end
      if (relay_valid) begin
        cut_packets[relay_beat.packet] = 1'b1;
      end
      if (s_axis_tvalid && s_axis_tready && s_axis_tuser[7]) begin
        cut_packets[cfg_queue[0].packet] = 1'b1;
      end
      packets_dropped += ring_waiting;
      receive_beats.delete();
      receive_stored = 0;
      ring_beats.delete();
      ring_waiting   = 0;
      ring_executing = 1'b0;
    end else begin
      if (u_parser.execute_start) begin
        if (ring_executing) begin
          void'(ring_beats.pop_front());
        end
        if (ring_waiting == 0) begin
          fail("parser started a packet that the model does not hold");
          ring_executing = 1'b0;
        end else begin
          ring_waiting--;
          ring_executing = 1'b1;
          packets_started++;
        end
      end
      if (cfg_valid) begin
        beat_t beat;
        beat.data   = cfg_data;
        beat.keep   = cfg_keep;
        beat.user   = 8'h80;
        beat.last   = cfg_last;
        beat.packet = relay_beat.packet;
        receive_beat(beat);
      end
    end

    relay_valid = s_axis_tvalid && s_axis_tready && s_axis_tuser[7] && !rst_q;
    if (relay_valid) begin
      relay_beat.data   = s_axis_tdata;
      relay_beat.keep   = s_axis_tkeep;
      relay_beat.last   = s_axis_tlast;
      relay_beat.packet = cfg_queue[0].packet;
    end

    // A packet alone in the ring may finish without room, and then the beat
    // after its last beat is held for a cycle. With room nothing is held.
    ending         = s_axis_tvalid && s_axis_tready && s_axis_tuser[7] && s_axis_tlast;
    ready_expected = !resets && fill <= 6 && (room_model || (alone_model && !ending));
    entries_free   = !resets && fill <= 6 && used <= ROOM_LIMIT;
    if (!resets && fill <= 6 && !room_model && alone_model) begin
      if (ending) begin
        ending_holds++;
      end else begin
        alone_cycles++;
      end
    end
    if (!resets && fill <= 6 && room_model && ending) begin
      room_endings++;
    end

    // Command effects
    if (weight_write) begin
      weights_seen++;
      if (bank_request) begin
        fail("weight write while a bank command is open");
      end
      if (weight_expected.size() == 0) begin
        fail($sformatf("unexpected weight write %h %h", weight_address, weight_data));
      end else begin
        weight_t expected;
        expected = weight_expected.pop_front();
        if ({weight_address, weight_data} !== {expected.address, expected.data}) begin
          fail($sformatf("weight write %h %h, expected %h %h", weight_address, weight_data, expected.address, expected.data));
        end
        check_order(expected.command, "weight write");
      end
    end
    if (coef_write && (!coef_previous || accept_previous) && coef_expected.size() > 0) begin
      check_order(coef_expected[0].command, "coefficient word");
    end
    if (coef_write && coef_accept) begin
      coefs_seen++;
      if (coef_expected.size() == 0) begin
        fail("unexpected coefficient write");
      end else begin
        coef_t expected;
        expected = coef_expected.pop_front();
        if ({coef_table, coef_address, coef_data} !== {expected.table_select, expected.address, expected.data}) begin
          fail($sformatf("coefficient write %b %h %h, expected %b %h %h", coef_table, coef_address, coef_data,
                         expected.table_select, expected.address, expected.data));
        end
      end
    end
    coef_previous   = coef_write;
    accept_previous = coef_write && coef_accept;
    if (segment_write) begin
      segments_seen++;
      if (!engine_ready) begin
        fail("segment write while the engine is busy");
      end
      if (segment_expected.size() == 0) begin
        fail("unexpected segment write");
      end else begin
        segment_t expected;
        expected = segment_expected.pop_front();
        if (segment_value !== expected.value) begin
          fail("segment value differs");
        end
        check_order(expected.command, "segment write");
      end
    end

    // Bank handshake
    if (bank_request && !request_previous) begin
      if (bank_done) begin
        fail("bank request raised before done fell");
      end
      bank_held = {bank_swap, bank_set};
      if (bank_expected.size() == 0) begin
        fail("unexpected bank request");
      end else begin
        bank_t expected;
        expected = bank_expected.pop_front();
        if (bank_held !== expected.control) begin
          fail("bank command differs");
        end
        check_order(expected.command, "bank request");
        bank_open.push_back(expected.command);
      end
    end
    if (bank_request && request_previous && {bank_swap, bank_set} !== bank_held) begin
      fail("bank command changed while requested");
    end
    if (!bank_request && request_previous && !bank_done && !rst_core_q) begin
      fail("bank request fell before done");
    end
    if (bank_done && !done_previous && bank_request && bank_open.size() > 0) begin
      void'(bank_open.pop_front());
    end
    if (rst_core_q) begin
      bank_open.delete();
    end
    request_previous = bank_request;
    done_previous    = bank_done;

    // Status packets. A request that does not merge samples the counters
    // in the cycle before the parser enters STATUS_LOW. Its CRC steps wait
    // while configuration beats arrive.
    status_low = u_parser.state.name() == "STATUS_LOW";
    if (status_low && !status_low_previous) begin
      sample_seen  = 1'b1;
      sample_cycle = cycle - 1;
      if (status_expected.size() > 0) begin
        check_order(status_expected[0].command, "status sample");
      end
    end
    status_low_previous = status_low;
    if (status_low && cfg_valid) begin
      status_beats_low++;
    end
    if (u_parser.state.name() == "STATUS_HIGH" && cfg_valid) begin
      status_beats_high++;
    end
    // The egress writes status_words without a sample of its own, so they
    // must be settled before status_toggle rises and hold until it falls
    if (status_toggle && !status_previous) begin
      if (status_words !== status_before_rise) begin
        fail("status words changed as status_toggle rose");
      end
      check_status();
      status_held = status_words;
    end
    if (status_toggle && status_previous && status_words !== status_held) begin
      fail("status words changed while requested");
    end
    status_previous    = status_toggle;
    status_before_rise = status_words;

    // Resets clear the lanes and the model with them
    if (clear) begin
      vector_expected.delete();
      next_pair = 0;
      pair_wait = 1'b1;
      writes    = 0;
      takes     = 0;
      vectors_taken = 0;
    end
    if (rst_q) begin
      model_vector_errors  = 0;
      model_skipped        = 0;
      model_resync         = 0;
      model_crc_errors     = 0;
      model_framing_errors = 0;
      model_command_errors = 0;
      model_armed          = 1'b0;
      model_segment        = 0;
      model_shadow_written = 1'b0;
      sample_seen          = 1'b0;
      weight_expected.delete();
      coef_expected.delete();
      segment_expected.delete();
      bank_expected.delete();
      status_expected.delete();
      // A bank command that already waits for its boundary still applies
      model_bank = active_bank ^ (bank_request && !bank_done && bank_swap);
    end
  end

  task automatic check_status();
    byte_list_t  bytes;
    byte_list_t  covered;
    status_t     entry;
    logic [15:0] crc;
    status_packets++;
    for (int index = 0; index < 20; index++) begin
      bytes.push_back(status_words[8*index +: 8]);
    end
    covered = bytes[1:16];
    crc = crc_serial(covered);
    if ({bytes[17], bytes[18]} !== crc) begin
      fail($sformatf("status CRC %h, expected %h", {bytes[17], bytes[18]}, crc));
    end
    if (bytes[0] != 8'h7E || bytes[2] != SLICE || bytes[3] != 8'd13 || bytes[19] != 8'h7F) begin
      fail("status framing bytes differ");
    end
    if (status_expected.size() == 0) begin
      fail("unexpected status packet");
      sample_seen = 1'b0;
      return;
    end
    entry = status_expected.pop_front();
    if (bytes[1] != entry.destination) begin
      fail("status destination differs");
    end
    if (status_words[79:64] !== entry.command_errors) begin
      fail($sformatf("status command errors %0d, expected %0d", status_words[79:64], entry.command_errors));
    end

    // CRC and framing errors count at each packet's last beat, so a request
    // sees those of packets received up to its execution
    if (!sample_seen) begin
      fail("status packet without a sample");
    end else if (status_words[47:32] !== 16'(crc_history[sample_cycle]) || status_words[63:48] !== 16'(framing_history[sample_cycle])) begin
      fail($sformatf("status CRC and framing errors %0d %0d, expected %0d %0d at cycle %0d", status_words[47:32], status_words[63:48],
                     crc_history[sample_cycle], framing_history[sample_cycle], sample_cycle));
    end
    sample_seen = 1'b0;

    if (bytes[16] != entry.flags) begin
      fail($sformatf("status flags %h, expected %h", bytes[16], entry.flags));
    end
    for (int counter = 0; counter < 3; counter++) begin
      logic [15:0] value;
      logic [15:0] current;
      value   = status_words[80 + 16*counter +: 16];
      current = (counter == 0) ? vector_errors : (counter == 1) ? skipped_frames : resync_frames;
      if (value < snapshot[entry.packet][counter] || value > current) begin
        fail($sformatf("status ingress counter %0d is %0d, outside %0d to %0d", counter, value, snapshot[entry.packet][counter], current));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge q_clk);
  endtask

  task automatic wait_config_idle();
    do begin
      @(negedge q_clk);
    end while (cfg_queue.size() > 0 || offer_cfg && offering || relay_valid || receive_beats.size() > 0 ||
               ring_beats.size() > 0 || u_parser.state != 0 || coef_write ||
               status_toggle || status_taken_toggle || bank_request || bank_done);
    wait_cycles(4);
  endtask

  task automatic wait_samples_idle();
    do begin
      @(negedge q_clk);
    end while (sample_queue.size() > 0 || offering);
    wait_cycles(4);
  endtask

  task automatic pulse_reset(input int which);
    bit bank_before_reset;
    int words_waiting;
    @(negedge q_clk);
    bank_before_reset = active_bank;
    words_waiting     = weight_expected.size();
    if (which == 0) rst_q = 1'b1;
    if (which == 1) rst_half_q = 1'b1;
    if (which == 2) rst_core_q = 1'b1;
    wait_cycles(4);
    rst_q      = 1'b0;
    rst_half_q = 1'b0;
    rst_core_q = 1'b0;
    // A core reset clears the flag only where it changes the active bank:
    // the bank that the bench's handshake shows, since an open swap command
    // ends with the reset unapplied. Words that were still to be written
    // land in the new shadow bank after the change and set it again.
    if (which == 2) begin
      if (bank_before_reset) begin
        model_shadow_written = words_waiting > 0;
      end
      model_bank = 1'b0;
    end
  endtask

  function automatic byte_list_t weights_command(input int address, input int count);
    byte_list_t bytes;
    bytes.push_back(8'h01);
    bytes.push_back(8'(address));
    bytes.push_back(8'(address >> 8));
    bytes.push_back(8'(count));
    for (int index = 0; index < 4 * count; index++) begin
      bytes.push_back(8'($urandom));
    end
    return bytes;
  endfunction

  function automatic byte_list_t coefs_command(input int table_number, input int address, input int count);
    byte_list_t bytes;
    bytes.push_back(8'h02);
    bytes.push_back(8'(table_number));
    bytes.push_back(8'(address));
    bytes.push_back(8'(count));
    for (int index = 0; index < 8 * count; index++) begin
      bytes.push_back(8'($urandom));
    end
    return bytes;
  endfunction

  function automatic byte_list_t concat(input byte_list_t first, input byte_list_t second);
    byte_list_t bytes;
    bytes = first;
    foreach (second[index]) begin
      bytes.push_back(second[index]);
    end
    return bytes;
  endfunction

  byte_list_t segment_5 = '{8'h03, 8'h05};
  byte_list_t bank_swap_3 = '{8'h04, 8'h83};
  byte_list_t bank_set_9 = '{8'h04, 8'h09};
  byte_list_t status_command = '{8'h05};

  // Packets of one to 33 beats, weights and coefficients mostly
  task automatic send_mixed(input int count);
    for (int packet = 0; packet < count; packet++) begin
      byte_list_t payload;
      byte_list_t bank;
      bank = '{8'h04, 8'($urandom_range(15))};
      case ($urandom_range(11))
        0, 1, 2, 3: payload = weights_command($urandom_range(1023), $urandom_range(62, 1));
        4, 5:       payload = coefs_command($urandom_range(1), $urandom_range(255), $urandom_range(31, 1));
        6:          payload = concat(concat(weights_command($urandom_range(1023), $urandom_range(12, 1)),
                                            coefs_command($urandom_range(1), $urandom_range(255), $urandom_range(6, 1))), bank);
        7:          payload = '{};
        8:          payload = concat(weights_command($urandom_range(1023), $urandom_range(3, 1)), bank_swap_3);
        9:          payload = '{8'h03, 8'($urandom_range(15))};
        10:         payload = weights_command($urandom_range(1023), 62);
        default:    payload = weights_command($urandom_range(1023), $urandom_range(2, 1));
      endcase
      send_packet(($urandom_range(7) == 0) ? 8'hFF : SLICE, payload, CLEAN);
    end
  endtask

  initial begin
    byte_list_t payload;
    byte_list_t check;
    int         baseline;
    int         falls_before;
    int         effects_before;
    int         alone_before;
    int         holds_before;
    int         status_before;
    int         lows_before;
    int         samples_before;

    // Check value of the CRC model
    check = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc_serial(check) != 16'h29B1) begin
      fail("CRC model check value");
    end

    wait_cycles(6);
    rst_q      = 1'b0;
    rst_half_q = 1'b0;
    rst_core_q = 1'b0;

    // Samples alone, through the first block start, with errors between
    test_name = "samples alone";
    room_percent = 80;
    queue_vectors(100);
    queue_sample_beat(8'o32, 8'hFF);
    queue_vectors(2);
    queue_sample_beat(8'o10, 8'hFF);
    queue_sample_beat(8'o10, 8'hFF);
    queue_vectors(1);
    queue_sample_beat(8'o10, 8'h7F);
    queue_sample_beat(8'o32, 8'hFF);
    queue_vectors(1);
    queue_sample_beat(8'o10 | 8'h40, 8'hFF);
    queue_vectors(200);
    wait_samples_idle();
    room_percent = 100;
    queue_vectors(20);
    wait_samples_idle();
    wait_cycles(40);
    if (block_starts == 0) begin
      fail("no block start seen");
    end

    // Configuration interleaved with samples
    test_name = "configuration with samples";
    queue_vectors(300);
    send_packet(8'hFF, weights_command(10'h3FE, 5), CLEAN);
    send_packet(SLICE, coefs_command(0, 8'hFE, 3), CLEAN);
    send_packet(SLICE, coefs_command(1, 8'h10, 2), CLEAN);
    send_packet(SLICE, concat(segment_5, bank_swap_3), CLEAN);
    send_packet(SLICE, weights_command(10'h100, 8), CLEAN);
    send_packet(SLICE, concat(bank_set_9, bank_swap_3), CLEAN);
    send_packet(SLICE, weights_command(10'h200, 2), CLEAN);
    wait_config_idle();
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();

    // Packets that fail, each followed by a good one
    test_name = "failing packets";
    send_packet(SLICE, weights_command(10'h000, 4), BAD_CRC);
    send_packet(SLICE, weights_command(10'h010, 4), BAD_START);
    send_packet(SLICE, weights_command(10'h020, 4), BAD_STOP);
    send_packet(SLICE, weights_command(10'h030, 4), COUNT_LOW);
    send_packet(SLICE, weights_command(10'h040, 4), COUNT_HIGH);
    send_packet(SLICE, weights_command(10'h050, 4), BAD_KEEP);
    send_packet(SLICE, weights_command(10'h060, 60), LATE_LAST);
    send_packet(SLICE, weights_command(10'h070, 1), CLEAN);

    // A foreign packet that carries a whole packet for this slice
    payload = weights_command(10'h080, 2);
    check = '{8'h7E, SLICE, SOURCE, 8'd10};
    payload = concat(concat(check, weights_command(10'h090, 1)), payload);
    send_packet(8'h24, payload, CLEAN);
    send_packet(8'hFF, weights_command(10'h0A0, 1), CLEAN);
    send_packet(SLICE, '{}, CLEAN);
    wait_config_idle();
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();

    // Command errors, with a good command before and after
    test_name = "command errors";
    check = '{8'h01, 8'h00, 8'h00, 8'h00};
    send_packet(SLICE, concat(concat(weights_command(10'h0B0, 1), check), weights_command(10'h0C0, 1)), CLEAN);
    check = '{8'h01, 8'hB8, 8'h00, 8'd64};
    send_packet(SLICE, concat(concat(concat(weights_command(10'h0B1, 1), check), weights_command(10'h0C1, 10)), segment_5), CLEAN);
    check = '{8'h02, 8'h00, 8'h20, 8'd32};
    send_packet(SLICE, concat(concat(concat(weights_command(10'h0B2, 1), check), weights_command(10'h0C2, 10)), segment_5), CLEAN);
    send_packet(SLICE, concat(concat(weights_command(10'h0B3, 1), coefs_command(2, 8'h20, 1)), segment_5), CLEAN);
    check = '{8'h03, 8'h10};
    send_packet(SLICE, concat(concat(weights_command(10'h0B4, 1), check), segment_5), CLEAN);
    check = '{8'h04, 8'h10};
    send_packet(SLICE, concat(concat(weights_command(10'h0B5, 1), check), segment_5), CLEAN);
    check = '{8'h06};
    send_packet(SLICE, concat(concat(weights_command(10'h0B6, 1), check), segment_5), CLEAN);
    check = '{8'h00};
    send_packet(SLICE, concat(concat(weights_command(10'h0B7, 1), check), segment_5), CLEAN);
    payload = weights_command(10'h0B9, 3);
    void'(payload.pop_back());
    send_packet(SLICE, concat(weights_command(10'h0BA, 1), payload), CLEAN);
    check = '{8'h04};
    send_packet(SLICE, concat(weights_command(10'h0BB, 1), check), CLEAN);
    wait_config_idle();
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();

    // Longest payload: 255 bytes
    test_name = "longest payload";
    payload = concat(concat(weights_command(10'h300, 62), segment_5), status_command);
    if (payload.size() != 255) begin
      fail("long payload is not 255 bytes");
    end
    send_packet(SLICE, payload, CLEAN);
    wait_config_idle();

    // Requests that merge: two in one packet, and one behind a waiting packet
    test_name = "merged requests";
    send_packet(SLICE, concat(status_command, concat(weights_command(10'h3C0, 2), status_command)), CLEAN);
    wait_config_idle();
    status_hold = 1'b1;
    send_packet(SLICE, status_command, CLEAN);
    merge_status = 1'b1;
    send_packet(SLICE, concat(weights_command(10'h3D0, 1), status_command), CLEAN);
    merge_status = 1'b0;
    wait_cycles(300);
    status_hold = 1'b0;
    wait_config_idle();
    wait_samples_idle();

    // Mixed packets back to back, so that the ring wraps many times
    test_name    = "mixed packets";
    idle_percent = 0;
    baseline     = ring_total;
    falls_before = room_falls;
    queue_vectors(150);
    send_mixed(70);
    wait_config_idle();
    wait_samples_idle();
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();
    if (ring_total - baseline < 16 * RING_ENTRIES) begin
      fail($sformatf("mixed packets took %0d entries, under 16 turns of the ring", ring_total - baseline));
    end
    if (room_falls == falls_before) begin
      fail("mixed packets never filled the packet buffer");
    end

    // A maximum packet (33 beats) alone in an empty ring finishes on
    // cfg_alone, and the packet behind it waits for room. Weights back to
    // back, then coefficients with gaps and samples alongside.
    test_name = "maximum packet alone";
    for (int round = 0; round < 2; round++) begin
      alone_before = alone_cycles;
      holds_before = ending_holds;
      if (round == 0) begin
        idle_percent = 0;
        payload      = weights_command($urandom_range(1023), 62);
      end else begin
        idle_percent = 40;
        payload      = coefs_command(1, $urandom_range(255), 31);
        queue_vectors(20);
      end
      if (ring_beats.size() != 0 || receive_beats.size() != 0) begin
        fail("ring not empty before the maximum packet");
      end
      send_packet(SLICE, payload, CLEAN);
      send_packet(SLICE, weights_command($urandom_range(1023), 1), CLEAN);
      wait_config_idle();
      wait_samples_idle();
      if (alone_cycles == alone_before || ending_holds == holds_before) begin
        fail($sformatf("maximum packet took %0d beats on cfg_alone and held %0d after its last (round %0d)",
                       alone_cycles - alone_before, ending_holds - holds_before, round));
      end
    end
    idle_percent = 0;

    // Short packets right behind a packet of 62 weight words (33 beats). The
    // six good ones of a round all wait while it executes, and the next
    // maximum packet behind them stops ready on entries alone.
    test_name    = "short packets behind a maximum packet";
    most_waiting = 0;
    lows_before  = free_low_cycles;
    for (int round = 0; round < 3; round++) begin
      send_packet(SLICE, weights_command($urandom_range(1023), 62), CLEAN);
      send_packet(SLICE, weights_command($urandom_range(1023), 1), CLEAN);
      send_packet(SLICE, '{}, CLEAN);
      send_packet(SLICE, bank_set_9, CLEAN);
      send_packet(SLICE, coefs_command(round % 2, $urandom_range(255), 1), CLEAN);
      send_packet(8'hFF, weights_command($urandom_range(1023), 2), CLEAN);
      send_packet(SLICE, weights_command($urandom_range(1023), 1), BAD_CRC);
      send_packet(SLICE, weights_command($urandom_range(1023), 3), CLEAN);
    end
    wait_config_idle();
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();
    if (most_waiting < 6) begin
      fail($sformatf("at most %0d of 6 short packets waited behind a maximum packet", most_waiting));
    end
    if (free_low_cycles != lows_before) begin
      fail($sformatf("s_axis_tready low in %0d cycles with ring entries free behind a maximum packet",
                     free_low_cycles - lows_before));
    end

    // Samples go on while packets wait behind a maximum packet: a bank
    // command and a status request, then two weights packets of one word
    test_name = "samples with packets waiting";
    for (int round = 0; round < 2; round++) begin
      queue_vectors(60);
      most_waiting   = 0;
      lows_before    = free_low_cycles;
      samples_before = waiting_samples;
      send_packet(SLICE, weights_command($urandom_range(1023), 62), CLEAN);
      if (round == 0) begin
        send_packet(SLICE, bank_swap_3, CLEAN);
        send_packet(SLICE, status_command, CLEAN);
      end else begin
        send_packet(SLICE, weights_command($urandom_range(1023), 1), CLEAN);
        send_packet(SLICE, weights_command($urandom_range(1023), 1), CLEAN);
      end
      wait_config_idle();
      wait_samples_idle();
      if (most_waiting < 2) begin
        fail($sformatf("%0d packets waited behind the maximum packet (round %0d)", most_waiting, round));
      end
      if (waiting_samples - samples_before < 8) begin
        fail($sformatf("%0d sample beats taken while two packets waited (round %0d)", waiting_samples - samples_before, round));
      end
      if (free_low_cycles != lows_before) begin
        fail($sformatf("s_axis_tready low in %0d cycles with ring entries free (round %0d)", free_low_cycles - lows_before, round));
      end
    end

    // A status command executes while configuration beats arrive in every
    // cycle, and a packet with a bad CRC follows. Then each request meets
    // beats with random gaps, so that the second step waits too.
    test_name     = "status under configuration beats";
    status_before = status_beats_low;
    send_packet(SLICE, status_command, CLEAN);
    send_packet(SLICE, weights_command($urandom_range(1023), 40), CLEAN);
    send_packet(SLICE, weights_command($urandom_range(1023), 2), BAD_CRC);
    wait_config_idle();
    if (status_beats_low - status_before < 16) begin
      fail($sformatf("first status CRC step held by %0d configuration beats", status_beats_low - status_before));
    end
    idle_percent  = 40;
    status_before = status_beats_high;
    for (int round = 0; round < 12; round++) begin
      send_packet(SLICE, status_command, CLEAN);
      send_packet(SLICE, weights_command($urandom_range(1023), 40), CLEAN);
      wait_config_idle();
    end
    if (status_beats_high - status_before < 4) begin
      fail($sformatf("second status CRC step held by %0d configuration beats", status_beats_high - status_before));
    end
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();
    idle_percent = 0;

    // Buffer full behind a bank command that waits, samples alongside. The
    // packets of one beat in the first round are all stored, and in both
    // rounds the weights packets behind them run the ring out of entries.
    test_name = "buffer full behind a bank command";
    for (int round = 0; round < 2; round++) begin
      queue_vectors(60);
      falls_before = room_falls;
      most_entries = 0;
      bank_hold    = 1'b1;
      send_packet(SLICE, bank_swap_3, CLEAN);
      if (round == 0) begin
        repeat (12) send_packet(SLICE, '{}, CLEAN);
      end
      repeat (6) send_packet(SLICE, weights_command($urandom_range(1023), 40), CLEAN);
      wait_cycles(300);
      if (room_falls == falls_before || cfg_room || s_axis_tready) begin
        fail($sformatf("buffer not full behind the bank command (round %0d)", round));
      end
      if (round == 0 && (ring_waiting != 12 || used_now <= ROOM_LIMIT)) begin
        fail($sformatf("%0d of 12 packets of one beat wait behind the bank command with %0d entries taken", ring_waiting, used_now));
      end
      if (round == 1 && (most_entries <= ROOM_LIMIT || used_now <= ROOM_LIMIT)) begin
        fail($sformatf("entries not filled behind the bank command: %0d, at most %0d", used_now, most_entries));
      end
      bank_hold = 1'b0;
      wait_config_idle();
      wait_samples_idle();
    end

    // Buffer full behind segment commands that wait for the engine
    test_name    = "buffer full behind segment commands";
    queue_vectors(60);
    falls_before = room_falls;
    baseline     = segment_room_low;
    payload = '{8'h03, 8'h01, 8'h03, 8'h02, 8'h03, 8'h03, 8'h03, 8'h04, 8'h03, 8'h05, 8'h03, 8'h06};
    send_packet(SLICE, payload, CLEAN);
    repeat (8) send_packet(SLICE, weights_command($urandom_range(1023), 40), CLEAN);
    wait_config_idle();
    wait_samples_idle();
    if (room_falls == falls_before || segment_room_low - baseline < 100) begin
      fail($sformatf("buffer full for %0d cycles behind the segment commands", segment_room_low - baseline));
    end
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();

    // rst_q drops the packets that wait behind a bank command. Packets of
    // one beat fill the entries that the others leave, and those that find
    // the ring full wait at the ingress until the reset has cleared it.
    test_name = "rst_q with packets waiting";
    bank_hold = 1'b1;
    send_packet(SLICE, bank_swap_3, CLEAN);
    send_packet(SLICE, concat(concat(weights_command(10'h2A0, 20), coefs_command(1, 8'h40, 4)), segment_5), CLEAN);
    send_packet(SLICE, concat(bank_set_9, weights_command(10'h2C0, 2)), CLEAN);
    send_packet(SLICE, status_command, CLEAN);
    repeat (12) send_packet(SLICE, '{}, CLEAN);
    wait_cycles(150);
    if (ring_waiting < 4 || used_now <= ROOM_LIMIT || !bank_request || cfg_queue.size() == 0 || s_axis_tready) begin
      fail($sformatf("%0d packets wait behind the bank command before rst_q with %0d entries taken, %0d beats left to send, s_axis_tready %b",
                     ring_waiting, used_now, cfg_queue.size(), s_axis_tready));
    end
    effects_before = weights_seen + coefs_seen + segments_seen + status_packets + bank_applied;
    pulse_reset(0);
    bank_hold = 1'b0;
    wait_cycles(150);
    if (weights_seen + coefs_seen + segments_seen + status_packets + bank_applied != effects_before + 1) begin
      fail("packets dropped by rst_q took effect, or the open bank command did not apply");
    end
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();

    // rst_q in mid-execution keeps the words written before it
    test_name = "rst_q in mid-execution";
    baseline = weights_seen;
    send_packet(SLICE, weights_command(10'h100, 62), CLEAN);
    send_packet(SLICE, weights_command(10'h140, 4), CLEAN);
    while (weights_seen < baseline + 20) begin
      @(negedge q_clk);
    end
    pulse_reset(0);
    wait_cycles(100);
    if (weights_seen - baseline >= 62) begin
      fail($sformatf("%0d words written across rst_q", weights_seen - baseline));
    end
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();
    idle_percent = 20;

    // rst_core_q ends an open bank command
    test_name = "rst_core_q with an open bank command";
    bank_hold = 1'b1;
    send_packet(SLICE, concat(bank_swap_3, weights_command(10'h3E0, 2)), CLEAN);
    wait_cycles(150);
    if (!bank_request) begin
      fail("bank request not raised");
    end
    if (weight_expected.size() != 2) begin
      fail("weights ran ahead of the bank command");
    end
    bank_hold = 1'b0;
    pulse_reset(2);
    wait_config_idle();
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();

    // rst_q in mid-packet and mid-vector, with no source pause. The rest of
    // the cut packet is a framing error.
    test_name = "rst_q in mid-packet";
    queue_vectors(40);
    payload = weights_command(10'h010, 40);
    payload[0] = 8'h7E;
    send_packet(SLICE, payload, CLEAN);
    wait_cycles(12);
    pulse_reset(0);
    wait_config_idle();
    wait_samples_idle();
    if (model_framing_errors != 1) begin
      fail("rst_q did not cut the packet");
    end
    send_packet(SLICE, status_command, CLEAN);
    wait_config_idle();

    // A bank command that waits through rst_q goes ahead of later commands
    test_name = "bank command across rst_q";
    bank_hold = 1'b1;
    send_packet(SLICE, bank_swap_3, CLEAN);
    while (!bank_request) begin
      @(negedge q_clk);
    end
    pulse_reset(0);
    send_packet(SLICE, weights_command(10'h3F0, 2), CLEAN);
    send_packet(SLICE, status_command, CLEAN);
    wait_cycles(80);
    bank_hold = 1'b0;
    wait_config_idle();

    // rst_half_q in mid-traffic, and a resync frame
    test_name = "rst_half_q and resync";
    queue_vectors(60);
    wait_cycles(60);
    pulse_reset(1);
    wait_cycles(30);
    lose_frame = 1'b1;
    wait_cycles(30);
    lose_frame = 1'b1;
    wait_samples_idle();

    // FIFO full: the egress stops reserving room
    test_name = "FIFO full";
    room_percent = 0;
    idle_percent = 0;
    queue_vectors(30);
    wait_cycles(200);
    room_percent = 100;
    wait_samples_idle();
    wait_cycles(40);

    if (weight_expected.size() != 0 || coef_expected.size() != 0 || segment_expected.size() != 0 ||
        bank_expected.size() != 0 || status_expected.size() != 0) begin
      fail($sformatf("effects left over: %0d weights, %0d coefficients, %0d segments, %0d banks, %0d status",
                     weight_expected.size(), coef_expected.size(), segment_expected.size(), bank_expected.size(),
                     status_expected.size()));
    end
    if (ring_beats.size() != 0 || receive_beats.size() != 0 || packets_started + packets_dropped != packets_good) begin
      fail($sformatf("%0d good packets, %0d started, %0d dropped by rst_q, %0d still held", packets_good, packets_started,
                     packets_dropped, ring_beats.size()));
    end
    if (u_parser.crc_errors != 16'(model_crc_errors) || u_parser.framing_errors != 16'(model_framing_errors) ||
        u_parser.command_errors != 16'(model_command_errors)) begin
      fail("parser counters differ");
    end

    $display("frontend: %0d vectors written, %0d taken, %0d block starts, fill at most %0d, %0d vector errors, %0d resync frames",
             all_writes, all_takes, block_starts, max_fill, all_vector_errors, all_resync);
    $display("frontend: %0d packets, %0d weight words, %0d coefficient words, %0d bank changes, %0d status packets, %0d beats taken as ready rose",
             packets_sent, weights_seen, coefs_seen, bank_applied, status_packets, ready_first_taken);
    $display("frontend: ring turned %0d times, room low %0d times for %0d cycles, %0d of them behind a segment command",
             ring_total / RING_ENTRIES, room_falls, room_low_cycles, segment_room_low);
    $display("frontend: %0d beats taken on cfg_alone, %0d held after a last beat alone and %0d not held with room, status CRC held by %0d and %0d beats, %0d cycles",
             alone_cycles, ending_holds, room_endings, status_beats_low, status_beats_high, cycle);
    if (errors == 0) begin
      $display("frontend: PASS");
    end else begin
      $display("frontend: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Monitor of the driver's handshake, after the checks of this edge
  always @(posedge q_clk) begin
    beat_accepted <= s_axis_tvalid && s_axis_tready;
  end

endmodule
